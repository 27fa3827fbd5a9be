source [file join [file dirname [info script]] timer_common.tcl]

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set banks $::env(FLAT_BANKS)

read_corner_libraries $corner {fakeregfile_128x64 fakeram7_64x256}

# netlists, the bank's once for all its copies
need_file "top netlist" $::env(FLAT_TOP_NETLIST)
need_file "bank netlist" $::env(FLAT_BANK_NETLIST)
need_file "bank parasitics" $::env(FLAT_BANK_SPEF)
need_file "constraints" $::env(FLAT_SDC)
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design salu

# parasitics, each bank copy under its own instance
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
set top_spef $::env(FLAT_TOP_SPEF)
set have_top_spef [expr {$top_spef ne "" && [file readable $top_spef] && [file size $top_spef] > 0}]
verdict $have_top_spef "top parasitics" \
  [expr {$have_top_spef ? $top_spef : "none at '$top_spef', so the top's wires are not timed"}]
if { $have_top_spef } {
  read_spef $top_spef
}

# constraints of the mode, on the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints name no register file, which only the bank's own
# constraints derate. Flat, the register files are the top's cells, so
# their typical-only view gets the same 10% here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
