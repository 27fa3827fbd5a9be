# A repair round of a level's ECO on OpenROAD's extraction, which sign-off
# reads: slew and load, then setup and hold, with the flow's margins. Only
# what changes is placed and routed again. ECO 1's bank ran the same round
# (bank_repair.tcl, kept as release 1.3 built it).
source $::env(ECO_ROUTE_TCL)
source $::env(ECO_REPAIR_TCL)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_REPAIR_IN) $::env(ECO_SDC)

set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_multicycle_path 0 -hold -reset_path -from [get_ports $::env(SHIFT_HOLD_INPUTS)]
set_multicycle_path 0 -hold -reset_path -to [get_ports $::env(SHIFT_HOLD_OUTPUTS)]
set_propagated_clock [all_clocks]
read_spef $::env(ECO_REPAIR_SPEF)

proc write_status { word } {
  set channel [open $::env(ECO_REPAIR_STATUS) w]
  puts $channel $word
  close $channel
}

# Misses against the round's aims: setup slack of ECO_SETUP_AIM, hold slack
# of ECO_HOLD_AIM, and no slew or load miss.
proc misses {} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  utl::info FLW 970 [format "setup %.1f ps, hold %.1f ps, %d slew and %d load misses" $setup $hold $slews $loads]
  return [expr {$setup < $::env(ECO_SETUP_AIM) || $hold < $::env(ECO_HOLD_AIM) || $slews + $loads > 0}]
}

foreach corner $::env(CORNERS) {
  report_check_types -corner $corner -max_delay -min_delay -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

if { ![misses] } {
  write_status clean
  exit 0
}
if { $::env(ECO_REPAIR_CHECK) } {
  write_status over
  exit 0
}

set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}

eco_repair_settings
eco_route_begin
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Only new and resized cells are placed. The repair legalizes as it goes
# and shifts neighbours of a grown cell, or leaves a cell moved after
# sizing it up and back: the unchanged cells go back to their places and
# stay locked while the changes are placed.
set resized {}
set removed {}
set returned 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    lappend removed $name
    continue
  }
  lassign $place master x y orient status
  if { [[$inst getMaster] getName] ne $master } {
    lappend resized $name
    continue
  }
  if { [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient } {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr returned
  }
  $inst setPlacementStatus LOCKED
}
utl::info FLW 973 "$returned unchanged cells returned to their places"
set channel [open $::env(ECO_REPAIR_RESIZED) w]
puts $channel [join [lsort [concat $resized $removed]] "\n"]
close $channel

set result [eco_route_finish $::env(ECO_RULES)]
dict for {name place} $places {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus [lindex $place end]
  }
}
utl::info FLW 971 "repair round placed and routed: $result, [llength $resized] cells resized, [llength $removed] removed"
if { [dict get $result violations] > 0 } {
  utl::error FLW 972 "[dict get $result violations] router violations after the repair round"
}

write_db $::env(ECO_REPAIR_OUT)
write_def $::env(ECO_REPAIR_DEF)
write_status repaired
