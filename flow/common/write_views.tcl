set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${process}_nldm_2*.lib*]] {
  if { ![string match "*SRAM*" $lib] } {
    read_liberty $lib
  }
}
# in file names %c stands for the corner's name and %p for its process
set names [list %c $corner %p $process]
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty [string map $names $lib]
}
read_db $::env(VIEW_DB)

# the top drives the bank's inputs itself, and a driving cell here would be
# counted into every arc of the view
proc set_driving_cell { args } {}

# a routed bank is timed on its extracted wires and its clock tree
if { [info exists ::env(VIEW_SPEF)] } {
  read_spef [string map $names $::env(VIEW_SPEF)]
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(VIEW_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

set design $::env(VIEW_DESIGN)
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
