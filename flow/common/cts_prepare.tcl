# clock wires are priced on M5 (19 ohm/um), not at the platform's 51 ohm/um
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Macro clock pins leave the clock net, so that the tree is built for the
# registers alone. macro_clock.tcl hangs them on that tree once it stands.
set detached 0
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach {group_master pins lead} $::env(MACRO_CLOCK_GROUPS) {
    if { $master_name ne $group_master } {
      continue
    }
    foreach name $pins {
      set iterm [$inst findITerm $name]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        $iterm disconnect
        incr detached
      }
    }
  }
}
utl::info FLW 971 "$detached macro clock pins taken off the clock net"
