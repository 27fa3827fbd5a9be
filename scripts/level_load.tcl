source [file join [file dirname [info script]] timer_common.tcl]

# one level alone at one corner, the banks of the top by their views
set corner $::env(LEVEL_CORNER)
set design $::env(LEVEL_DESIGN)
read_corner_libraries $corner $::env(LEVEL_MACROS)
foreach view $::env(LEVEL_VIEWS) {
  need_file "view" $view
  read_liberty $view
}

need_file "$design netlist" $::env(LEVEL_NETLIST)
need_file "$design parasitics" $::env(LEVEL_SPEF)
need_file "constraints" $::env(LEVEL_SDC)
read_verilog $::env(LEVEL_NETLIST)
link_design $design
read_spef $::env(LEVEL_SPEF)

# constraints of the mode, on the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
