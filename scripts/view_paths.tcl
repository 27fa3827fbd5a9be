set side $::env(PATHS_SIDE)
set title "port paths $side"
set here [file dirname [info script]]

# The flat side is the top with its four banks on their extracted wires.
# The view side is the top's Liberty view alone, in a wrapper that has the
# top's ports, and read with the same constraints.
if { $side eq "flat" } {
  source [file join $here flat_load.tcl]
} else {
  source [file join $here timer_common.tcl]
  read_corner_libraries $::env(FLAT_CORNER) {fakeram7_64x256}
  need_file "view" $::env(PATHS_VIEW)
  read_liberty $::env(PATHS_VIEW)

  need_file "top netlist" $::env(FLAT_TOP_NETLIST)
  set channel [open $::env(FLAT_TOP_NETLIST)]
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} [read $channel]]
  close $channel
  set names [lmap declaration $declarations { lindex [string trimright $declaration ";"] end }]
  if { [llength $names] == 0 } {
    verdict 0 "wrapper" "no port declared in $::env(FLAT_TOP_NETLIST)"
    finish $title
  }
  set wrapper [file join $::env(PATHS_DIR) view_wrapper.v]
  set channel [open $wrapper w]
  puts $channel "module salu_view ([join $names {, }]);"
  foreach declaration $declarations {
    puts $channel "  [string trim $declaration]"
  }
  puts $channel "  salu u_unit ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design salu_view

  need_file "constraints" $::env(FLAT_SDC)
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
}

proc numbers { values } {
  lmap value $values { expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : [continue]} }
}

# For every port bit, the figures that the port delay leaves alone, from
# the clock edge at the unit's clock port: for an input the latest and the
# earliest arrival that its paths allow, for an output the latest and the
# earliest arrival at it.
set table [open $::env(PATHS_TABLE) w]
puts $table "port\tdirection\tlate_ps\tearly_ps\tsetup_slack_ps\thold_slack_ps"
set timed 0
set clock_ports [lsort [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if { $port in $clock_ports } {
    continue
  }
  set object [get_ports $port]
  set direction [get_property $object direction]
  set figures {}
  foreach side {max min} {
    set values {}
    foreach edge {rise fall} {
      set arrival [get_property $object arrival_${side}_$edge]
      set slack [get_property $object slack_${side}_$edge]
      if { [llength [numbers [list $arrival $slack]]] != 2 } {
        continue
      }
      if { $direction eq "output" } {
        lappend values $arrival
      } elseif { $side eq "max" } {
        lappend values [expr {$arrival + $slack}]
      } else {
        lappend values [expr {$arrival - $slack}]
      }
    }
    if { [llength $values] == 0 } {
      lappend figures -
      continue
    }
    if { ($direction eq "input") == ($side eq "max") } {
      lappend figures [format %.1f [tcl::mathfunc::min {*}$values]]
    } else {
      lappend figures [format %.1f [tcl::mathfunc::max {*}$values]]
    }
  }
  foreach side {max min} {
    set slack [numbers [list [get_property $object slack_$side]]]
    lappend figures [expr {[llength $slack] ? [format %.1f $slack] : "-"}]
  }
  puts $table [join [concat [list $port $direction] $figures] \t]
  if { [lindex $figures 0] ne "-" } {
    incr timed
  }
}
close $table
verdict [expr {$timed > 0}] "port paths" \
  "$timed port bits with a timed path, clock ports [join $clock_ports ,] left out, in $::env(PATHS_TABLE)"

finish $title
