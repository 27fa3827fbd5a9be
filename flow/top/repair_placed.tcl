source $::env(PROJECT_ROOT)/flow/top/region_members.tcl

# Repair on legal places belongs to placement here: the top's paths cross
# the die, and the slew repair before legalization leaves long wires on
# weak or displaced buffers. New buffers join the fenced groups before they
# are legalized.
# The detailed placement step reads no don't-use list, and without it the
# repair moved 90% of the top's flops to RVT.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_remap -skip_gate_cloning -verbose
join_region_groups nearest
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/common/write_placed_def.tcl
