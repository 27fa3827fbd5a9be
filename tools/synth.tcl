set options [dict merge {blackbox {} threads 4 effort medium stages {}} $argv]
foreach key {top rtl liberty sdc netlist} {
  if {![dict exists $options $key]} {
    error "synth.tcl needs '$key NAME' among its words"
  }
}
set top [dict get $options top]
set netlist [dict get $options netlist]
set reports [file dirname $netlist]

set_thread_count [dict get $options threads]

# libraries
# the first one sets the units, so the caller lists the lvt cells first and the macros last
foreach library [dict get $options liberty] {
  read_liberty $library
}

# cells
# flops stay in lvt and have a scan twin, since the scan swap after the
# floorplan only turns DFFHQN into SDFH
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# registers
# constant and equal registers stay under their own names, so that the RTL
# check pairs every register, and none holds its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set words [list -top $top]
foreach module [dict get $options blackbox] {
  lappend words -blackbox $module
}
read_rtl {*}$words {*}[dict get $options rtl]

# the constraints source the port-budget helper of the sign-off install
read_sdc -read_dir /opt/signoff [dict get $options sdc]

set words [list -effort [dict get $options effort]]
if {[dict get $options stages] ne ""} {
  lappend words -stages [dict get $options stages]
}
synthesize {*}$words

# reports
report_results > [file join $reports synth_results.txt]
report_cell_usage > [file join $reports synth_cells.txt]
report_estimate > [file join $reports synth_estimate.txt]
report_checks -path_count 20 > [file join $reports synth_paths.txt]
write_register_record [file join $reports synth_registers.tsv]

# threshold mix
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavor]} {
    set flavor other
  }
  dict incr counts $flavor
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set mix [open [file join $reports synth_vt.txt] w]
dict for {flavor count} $counts {
  puts $mix [format "%-6s %7d  %5.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
close $mix
set slvt_share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
if {$slvt_share > 35.0} {
  flow_warning [format "SLVT cells are %.1f%% of the netlist, over the specification's 35%%" $slvt_share]
}

write_netlist $netlist
