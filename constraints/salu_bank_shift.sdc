source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# the chains shift, and test_mode is held at 1 as in the top's shift mode,
# although the bank does not read it
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] salu_bank_common.sdc]

set outside [at_mean_arrival clk]

# every port, scan ports included, has 30% of the shift period outside
set inputs [get_ports {iss_* cmt_commit rst_n scan_in*}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {rtn_* scan_out*}]
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs

source [file join [file dirname [info script]] salu_bank_drivers.sdc]
