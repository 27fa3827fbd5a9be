# Macro clock pins that cts_prepare.tcl took off the clock net get a tree
# of their own for each group of MACRO_CLOCK_GROUPS (master, pins, lead),
# under one buffer that taps the register tree where the group's clock then
# leads the registers' mean by the lead at the fast corner. Every memory
# input needs about 50 ps of hold, which a small lead gives without
# padding. A hardened block leads by its own insertion delay, so that its
# registers and the top's are balanced. The register tree is left as it
# was built.

proc pin_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc point_distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# early arrival at the fast corner, late at the slow one
proc early_arrival { pin } {
  return [get_property $pin arrival_min_rise]
}

proc late_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

# clock pins of the registers, macros and clock gates left out
proc register_clock_pins { } {
  set pins {}
  foreach pin [all_registers -clock $::env(MACRO_CLOCK_PORT) -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      continue
    }
    if { [llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]] > 0 } {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# nets reached from the clock port through buffers alone, with the early
# arrival at their driver and the places of their pins
proc ungated_tree_nets { port } {
  set block [ord::get_db_block]
  set found {}
  set pending [list [get_nets -of_objects [get_ports $port]]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set points {}
    if { [llength $driver] == 0 } {
      set arrival [early_arrival [get_ports $port]]
      set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set arrival [early_arrival [lindex $driver 0]]
      lappend points [pin_point [sta::sta_to_db_pin [lindex $driver 0]]]
    }
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend points [pin_point [sta::sta_to_db_pin $pin]]
      set cell [$pin instance]
      if { [get_property [get_lib_cells -of_objects $cell] is_buffer] } {
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    lappend found [list [get_full_name $net] $arrival $points]
  }
  return $found
}

# the net whose arrival plus the macro tree's latency comes nearest the
# target, and the place of its pin nearest to point; a net whose pins lie
# further away pays a little for the longer wire
proc choose_tap { nets point latency target } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set chosen ""
  set best 1e18
  foreach entry $nets {
    lassign $entry name arrival points
    foreach candidate $points {
      set distance [expr {[point_distance $candidate $point] / double($dbu)}]
      set cost [expr {abs($arrival + $latency - $target) + 0.05 * $distance}]
      if { $cost < $best } {
        set best $cost
        set chosen [list $name $candidate]
      }
    }
  }
  return $chosen
}

proc hang_macro_clocks { master_name pins lead } {
  set block [ord::get_db_block]
  set port $::env(MACRO_CLOCK_PORT)

  # free macro clock pins
  set sinks {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    foreach name $pins {
      set iterm [$inst findITerm $name]
      if { $iterm ne "NULL" && [$iterm getNet] eq "NULL" } {
        lappend sinks $iterm
      }
    }
  }
  set center [list [expr {round([mean [lmap iterm $sinks { lindex [pin_point $iterm] 0 }]])}] \
    [expr {round([mean [lmap iterm $sinks { lindex [pin_point $iterm] 1 }]])}]]

  set registers [register_clock_pins]
  set register_early [mean [lmap pin $registers { early_arrival $pin }]]
  set target [expr {$register_early - $lead}]
  set nets [ungated_tree_nets $port]

  # root buffer on the port's net, where it comes nearest the macros
  set root_net [get_full_name [get_nets -of_objects [get_ports $port]]]
  lassign [choose_tap [list [lsearch -inline -index 0 $nets $root_net]] $center 0 0] tap place
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] \
    ${master_name}_clock_root]
  set net [odb::dbNet_create $block ${master_name}_clock]
  $net setSigType CLOCK
  [$root findITerm A] connect [$block findNet $tap]
  [$root findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm connect $net
  }
  $root setLocation {*}$place
  $root setPlacementStatus PLACED

  clock_tree_synthesis -clk_nets ${master_name}_clock {*}$::env(MACRO_CTS_ARGS)
  estimate_parasitics -placement

  # the tap that gives the lead, with the wire to the root kept short
  set input [sta::db_to_sta_pin [$root findITerm A]]
  set latency [expr {[mean [lmap iterm $sinks { early_arrival [sta::db_to_sta_pin $iterm] }]] \
    - [early_arrival $input]}]
  set tap [lindex [choose_tap $nets $place $latency $target] 0]
  if { $tap ne [[[$root findITerm A] getNet] getName] } {
    [$root findITerm A] disconnect
    [$root findITerm A] connect [$block findNet $tap]
    estimate_parasitics -placement
  }

  set early [lmap iterm $sinks { early_arrival [sta::db_to_sta_pin $iterm] }]
  set late [lmap iterm $sinks { late_arrival [sta::db_to_sta_pin $iterm] }]
  set register_late [mean [lmap pin $registers { late_arrival $pin }]]
  utl::info FLW 972 [format "%d clock pins of %s on %s: early arrival %.1f to %.1f, registers' mean %.1f; late %.1f to %.1f, registers' mean %.1f" \
    [llength $sinks] $master_name $tap [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [mean [lmap pin $registers { early_arrival $pin }]] [tcl::mathfunc::min {*}$late] \
    [tcl::mathfunc::max {*}$late] $register_late]
}

foreach {master_name pins lead} $::env(MACRO_CLOCK_GROUPS) {
  hang_macro_clocks $master_name $pins $lead
}
