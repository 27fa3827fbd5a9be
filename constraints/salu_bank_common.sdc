# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register file macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# loads
set_load 5 [all_outputs]

# The return buses leave up to 130 um of the bank's own wire behind their
# drivers, and the top adds its wire to that: rtn_value[83] reached 316 ps
# of the cells' 320 ps at the top (layout W). The bank keeps its outputs
# well inside the limit, so the top's wire does not decide it.
set_max_transition 200 [get_ports rtn_*]
