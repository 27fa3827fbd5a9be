source /opt/signoff/sdc.tcl

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# the chains shift, and test_mode takes the resets past their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] salu_common.sdc]

set core [at_mean_arrival clk]
set control [at_mean_arrival axi_clk]

# every port has 30% of the shift period outside; the last scan chain is
# the control port's
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set control_scan_in [get_ports "scan_in\[$last_chain\]"]
set control_scan_out [get_ports "scan_out\[$last_chain\]"]

set core_inputs [get_ports {req_valid req_index* req_program* req_operand* req_tag* scan_in*}]
set core_inputs [delete_from_list $core_inputs $control_scan_in]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports {req_credit res_* scan_out*}]
set core_outputs [delete_from_list $core_outputs $control_scan_out]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set control_inputs [concat [get_ports -filter "direction == input" s_axi_*] $control_scan_in]
set_input_delay {*}$control -max 3000 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs

set control_outputs [concat [get_ports -filter "direction == output" s_axi_*] $control_scan_out]
set_output_delay {*}$control -max 3000 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs

# resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]

# both resets are asserted asynchronously, and test_mode takes them past the
# synchronizers straight to the logic, so they are bounded to the 70% of the
# shift period left inside the unit and hold is not checked
set_max_delay -ignore_clock_latency 7000 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

source [file join [file dirname [info script]] salu_drivers.sdc]
