# Synchronous clocks with trees of their own.
#
# axi_clk is divided from the source of clk outside the unit, and data cross
# between the two on every control access. The tree builder balances each
# clock alone, and the control clock's tree of some 700 registers came out
# 110 ps shorter than the core clock's: every crossing from the control
# side then needed that much hold padding (worst -131 ps at
# control_program_word[434], release 1.0). For each pair of CLOCK_BALANCE
# (clock, reference) the clock's port gets a chain of CLOCK_BALANCE_BUFFER
# ahead of its tree until its registers' mean early arrival comes within
# half a stage of the reference's.

proc balance_register_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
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

proc balance_mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc balance_clock { clock reference } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
  set port [$block findBTerm [get_full_name [get_ports $clock]]]
  set clock_pins [balance_register_pins $clock]
  set reference_pins [balance_register_pins $reference]
  set target [balance_mean_arrival $reference_pins]
  set start [balance_mean_arrival $clock_pins]
  set mean $start
  set stages 0

  set step 0.0
  while { $stages < 64 && $mean < $target - $step / 2 } {
    set port_net [$port getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    set anchor [lindex $loads 0]
    lassign [[$anchor getInst] getLocation] x y

    set name ${clock}_balance_[incr stages]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement

    set previous $mean
    set mean [balance_mean_arrival $clock_pins]
    set step [expr {$mean - $previous}]
  }
  utl::info FLW 956 [format "%s: %d buffers ahead of its tree, registers' mean early arrival %.1f, %.1f before; %s %.1f" \
    $clock $stages $mean $start $reference $target]
}

foreach {clock reference} $::env(CLOCK_BALANCE) {
  balance_clock $clock $reference
}
