source [file join [file dirname [info script]] timer_common.tcl]
set title "hold correlation"

# A routed level at one corner, timed twice: on the flow's placement
# estimate of its wires, then on sign-off's extraction. Register inputs
# are compared where sign-off reads little hold, split into the change of
# the data's early arrival and of the capture clock's late arrival.
set corner $::env(HOLD_CORNER)
if { ![info exists ::env(HOLD_DB)] } {
  foreach lef $::env(HOLD_LEFS) {
    need_file "lef" $lef
    read_lef $lef
  }
}
read_corner_libraries $corner $::env(HOLD_MACROS)
foreach view $::env(HOLD_VIEWS) {
  need_file "view" $view
  read_liberty $view
}
# the flow's database of a stage keeps its global routes; a DEF has the
# final wires only
if { [info exists ::env(HOLD_DB)] } {
  need_file "layout" $::env(HOLD_DB)
  read_db $::env(HOLD_DB)
} else {
  need_file "layout" $::env(HOLD_DEF)
  read_def $::env(HOLD_DEF)
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer $::env(HOLD_CLOCK_LAYER)

proc register_inputs { } {
  set pins {}
  foreach pin [concat [get_pins -hierarchical */SI] [get_pins -hierarchical */D]] {
    if { [string match "SDF*" [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_pin_of { pin } {
  return [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
}

# slack, early data arrival, late capture clock arrival
proc readings { pins } {
  set values [dict create]
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if { ![string is double -strict $slack] } {
      continue
    }
    set data [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set clock [get_property [clock_pin_of $pin] arrival_max_rise]
    dict set values [get_full_name $pin] [list $slack $data $clock]
  }
  return $values
}

# whether the worst early path to a pin starts at a register on the same
# clock net as the pin's own register
proc shares_leaf { name } {
  set path [find_timing_paths -path_delay min -to [get_pins $name]]
  set start [get_property $path startpoint]
  if { [get_property $start direction] ne "output" } {
    return 0
  }
  set launch [get_nets -of_objects [clock_pin_of $start]]
  set capture [get_nets -of_objects [clock_pin_of [get_pins $name]]]
  return [expr {[llength $launch] == 1 && [get_full_name $launch] eq [get_full_name $capture]}]
}

proc percentile { values share } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

set pins [register_inputs]
if { [info exists ::env(HOLD_ESTIMATE_HOOK)] } {
  source $::env(HOLD_ESTIMATE_HOOK)
}
estimate_parasitics -$::env(HOLD_ESTIMATE)
set estimated [readings $pins]

need_file "parasitics" $::env(HOLD_SPEF)
read_spef $::env(HOLD_SPEF)
set extracted [readings $pins]

set limit $::env(HOLD_WINDOW)
set rows {}
dict for {name reading} $extracted {
  lassign $reading slack data clock
  if { $slack >= $limit || ![dict exists $estimated $name] } {
    continue
  }
  lassign [dict get $estimated $name] estimated_slack estimated_data estimated_clock
  lappend rows [list $name $slack [expr {$slack - $estimated_slack}] [expr {$data - $estimated_data}] \
    [expr {$clock - $estimated_clock}] [string match "*/SI" $name] [shares_leaf $name]]
}
verdict [expr {[llength $rows] > 0}] "endpoints" \
  [format "%d register inputs under %.1f ps of hold on the extraction, of %d timed" \
    [llength $rows] $limit [dict size $extracted]]
if { [llength $rows] == 0 } {
  finish $title
}

puts [format "%-14s %9s %9s %9s %9s" "change (ps)" "slack" "data" "capture" "scan in"]
foreach share {0.05 0.25 0.5 0.75 0.95} {
  puts [format "%-14s %9.1f %9.1f %9.1f" "[expr {int($share * 100)}]th" \
    [percentile [lmap row $rows { lindex $row 2 }] $share] \
    [percentile [lmap row $rows { lindex $row 3 }] $share] \
    [percentile [lmap row $rows { lindex $row 4 }] $share]]
}
set scan [llength [lsearch -all -index 5 $rows 1]]
puts [format "scan inputs %d of %d" $scan [llength $rows]]
foreach shared {1 0} label {"launch on the capture's clock net" "launch on another clock net"} {
  set subset [lsearch -all -inline -index 6 $rows $shared]
  if { [llength $subset] == 0 } {
    puts "$label: none"
    continue
  }
  puts [format "%s: %d, slack change 5th %.1f, median %.1f, 95th %.1f ps" $label [llength $subset] \
    [percentile [lmap row $subset { lindex $row 2 }] 0.05] [percentile [lmap row $subset { lindex $row 2 }] 0.5] \
    [percentile [lmap row $subset { lindex $row 2 }] 0.95]]
}
puts "worst on the extraction:"
foreach row [lrange [lsort -real -index 1 $rows] 0 19] {
  lassign $row name slack delta data clock
  puts [format "  %-70s %7.1f %+7.1f (data %+6.1f, capture clock %+6.1f)" $name $slack $delta $data $clock]
}
finish $title
