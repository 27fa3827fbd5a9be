set title "port budgets"
source [file join [file dirname [info script]] flat_load.tcl]

# budgets as the bank's own constraints give them
set budget_sdc $::env(BUDGET_SDC)
need_file "bank constraints" $budget_sdc
set channel [open $budget_sdc]
set constraints [read $channel]
close $channel
set found [expr {[regexp {set_clock_uncertainty -setup ([0-9.]+)} $constraints -> uncertainty]
  && [regexp {set from_top \[get_ports \{([^\}]+)\}\]} $constraints -> input_ports]
  && [regexp {set_input_delay \S+ -max ([0-9.]+) \$from_top} $constraints -> input_budget]
  && [regexp {set_output_delay \S+ -max ([0-9.]+) \[get_ports (\S+)\]} $constraints -> output_budget output_ports]}]
if { !$found } {
  verdict 0 "budgets" "no setup uncertainty, input budget on from_top or output budget in $budget_sdc"
  finish $title
}
verdict 1 "budgets" "inputs $input_ports $input_budget ps, outputs $output_ports $output_budget ps,\
  setup uncertainty $uncertainty ps, from $budget_sdc"
set period [get_property [get_clocks clk] period]

# Mean arrival, as the bank's constraints take it: for every register of the
# bank on the rising edge of clk, the register files and clock gates left
# out, the midpoint of the early and the late arrival of that edge at its
# clock pin, and the average of these over the bank. Flat, the arrival
# includes the top's tree up to the bank's clock pin.
proc mean_arrival { bank } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if { ![string match $bank/* $name] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { [string match fakeregfile* [get_property $cell ref_name]] || [string match ICG* [get_property $cell ref_name]] } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] } {
      continue
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  return [list [expr {$count > 0 ? $sum / $count : ""}] $count]
}

proc numbers { values } {
  lmap value $values { expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : [continue]} }
}

file mkdir [file dirname $::env(BUDGET_TABLE)]
set table [open $::env(BUDGET_TABLE) w]
puts $table "bank\tport\tdirection\tuse_ps\tbudget_ps"

foreach bank $banks {
  lassign [mean_arrival $bank] mean registers
  if { $mean eq "" } {
    verdict 0 "$bank clock" "no register of the bank has a clock arrival"
    continue
  }
  puts [format "INFO  %s clock: mean arrival %.1f ps over %d registers" $bank $mean $registers]

  # the bank's pins in the flat design are the hierarchical pins of its instance
  set worst(input) {}
  set worst(output) {}
  set untimed(input) {}
  set untimed(output) {}
  set unloaded 0
  foreach pin [get_pins -of_objects [get_cells $bank]] {
    set port [string range [get_full_name $pin] [string length $bank/] end]
    set direction [get_property $pin direction]
    set patterns [expr {$direction eq "input" ? $input_ports : $output_ports}]
    set matched 0
    foreach pattern $patterns {
      if { [string match $pattern $port] } {
        set matched 1
      }
    }
    if { !$matched } {
      continue
    }
    set inside [get_nets -quiet $bank/$port]
    if { $inside eq "" } {
      lappend untimed($direction) $port
      continue
    }

    # An input is read at the bank's first cell, so the bank's short wire
    # from its pin to that cell counts against the top.
    if { $direction eq "input" } {
      set loads [get_pins -quiet -of_objects $inside -filter "direction == input"]
      if { [llength $loads] == 0 } {
        incr unloaded
        continue
      }
      set arrivals [numbers [concat {*}[lmap load $loads {
        list [get_property $load arrival_max_rise] [get_property $load arrival_max_fall]
      }]]]
      if { [llength $arrivals] == 0 } {
        lappend untimed(input) $port
        continue
      }
      set use [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
      set budget $input_budget

    # An output is the latest time at which the bank's last cell may switch
    # for the top's capture register, counted back from the next edge at the
    # mean arrival. The setup uncertainty is left out of it, as the bank's
    # constraints leave it out of their budget.
    } else {
      set driver [get_pins -quiet -of_objects $inside -filter "direction == output"]
      if { [llength $driver] != 1 } {
        lappend untimed(output) $port
        continue
      }
      set required {}
      foreach edge {rise fall} {
        set arrival [get_property $driver arrival_max_$edge]
        set slack [get_property $driver slack_max_$edge]
        if { [llength [numbers [list $arrival $slack]]] == 2 } {
          lappend required [expr {$arrival + $slack}]
        }
      }
      if { [llength $required] == 0 } {
        lappend untimed(output) $port
        continue
      }
      set use [expr {$period + $mean - $uncertainty - [tcl::mathfunc::min {*}$required]}]
      set budget $output_budget
    }
    puts $table [format "%s\t%s\t%s\t%.1f\t%s" $bank $port $direction $use $budget]
    if { $worst($direction) eq "" || $use > [lindex $worst($direction) 0] } {
      set worst($direction) [list $use $port]
    }
    dict incr timed $bank,$direction
  }

  foreach direction {input output} {
    set budget [expr {$direction eq "input" ? $input_budget : $output_budget}]
    if { $worst($direction) eq "" } {
      verdict 0 "$bank ${direction}s" "no port timed"
      continue
    }
    lassign $worst($direction) use port
    set detail [format "worst %.1f ps of %s ps at %s, %d ports timed" $use $budget $port [dict get $timed $bank,$direction]]
    if { $direction eq "input" && $unloaded > 0 } {
      append detail ", $unloaded without a load"
    }
    if { [llength $untimed($direction)] > 0 } {
      append detail ", [llength $untimed($direction)] not timed [lrange $untimed($direction) 0 3]"
    }
    verdict [expr {$use <= $budget && [llength $untimed($direction)] == 0}] "$bank ${direction}s" $detail
  }
}
close $table

finish $title
