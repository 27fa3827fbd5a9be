source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# shift is timed in its own mode, so scan is held off here
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] salu_bank_common.sdc]

set outside [at_mean_arrival clk]

# issue bus, commit and reset, from the top's registers at the pin edge
set from_top [get_ports {iss_* cmt_commit rst_n}]
set_input_delay {*}$outside -max 296.3 $from_top
set_input_delay {*}$outside -min 0 $from_top

# return buses, to the top's capture registers
set_output_delay {*}$outside -max 259.2 [get_ports rtn_*]
set_output_delay {*}$outside -min 0 [get_ports rtn_*]

# scan ports, with the shift budget so that they count as constrained
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# with scan_en low nothing that the scan ports carry is sampled, so their
# paths are false in this mode
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

source [file join [file dirname [info script]] salu_bank_drivers.sdc]
