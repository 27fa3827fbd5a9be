source $::env(PROJECT_ROOT)/flow/common/macro_clock.tcl
if { [info exists ::env(CLOCK_BALANCE)] } {
  source $::env(PROJECT_ROOT)/flow/common/clock_balance.tcl
}
if { [info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER) } {
  source $::env(PROJECT_ROOT)/flow/common/scan_reorder.tcl
}

# port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)

# The functional constraints take the scan ports out of timing, but their
# hold in shift mode does not depend on the period, so the hold side is
# timed again here and repaired with the rest.
set_multicycle_path 0 -hold -reset_path -from [get_ports $::env(SHIFT_HOLD_INPUTS)]
set_multicycle_path 0 -hold -reset_path -to [get_ports $::env(SHIFT_HOLD_OUTPUTS)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_closing { stage } {
  puts "== $stage"
  report_tns -max -digits 1
  report_tns -min -digits 1
  foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_check_types -corner $corner -max_delay -min_delay -digits 1
  }
  puts "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
}

report_closing "tree built"
set cells_before [llength [[ord::get_db_block] getInsts]]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
utl::info FLW 974 "timing repair after the tree added $added cells"
report_closing "tree repaired"
foreach corner $::env(CORNERS) {
  report_clock_skew -corner $corner -digits 1
}
report_clock_latency -digits 1
report_design_area
