set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The fast corner has two releases of the RVT simple cells. The flow and
# sign-off read the older one, and with both loaded the later one read gives
# the delays, so only the first release of each group is read.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]]
    if { [llength $found] == 0 } {
      error "no $group $vt library at $process in $lib_dir"
    }
    read_liberty [lindex $found 0]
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

# the constraints as the session holds them, which must set no driver
set design $::env(VIEW_DESIGN)
write_sdc $::env(VIEW_DIR)/${design}_$corner.sdc
set channel [open $::env(VIEW_DIR)/${design}_$corner.sdc]
set held [read $channel]
close $channel
if { [regexp -line {^set_driving_cell .*$} $held line] } {
  error "the view's constraints still set a driver: $line"
}

write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
