source /opt/signoff/sdc.tcl

# clocks
# axi_clk is divided by two from the source of clk outside the unit, so both
# rise together at 0 and are timed as one synchronous pair
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name axi_clk -period 1481.4 [get_ports axi_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# shift is timed in its own mode, so scan and the reset bypass are held off here
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] salu_common.sdc]

set core [at_mean_arrival clk]
set control [at_mean_arrival axi_clk]

# request link, west edge
set request [get_ports {req_valid req_index* req_program* req_operand* req_tag*}]
set_input_delay {*}$core -max 300 $request
set_input_delay {*}$core -min 0 $request
set_output_delay {*}$core -max 300 [get_ports req_credit]
set_output_delay {*}$core -min 0 [get_ports req_credit]

# result link, east edge
set_output_delay {*}$core -max 330 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# control port, north edge
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$control -max 740 $axi_inputs
set_input_delay {*}$control -min 0 $axi_inputs
set_output_delay {*}$control -max 740 $axi_outputs
set_output_delay {*}$control -min 0 $axi_outputs

# resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]

# both resets are asserted asynchronously and, with test_mode low, matter
# only at the first stage of their two-flop synchronizers, so each wire is
# bounded by one period of its clock and hold is not checked
set_max_delay -ignore_clock_latency 740.7 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1481.4 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# scan ports, with the shift budget so that they count as constrained; the
# last chain holds the axi_clk flops, so its ports count from that clock
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set control_scan_in [get_ports "scan_in\[$last_chain\]"]
set control_scan_out [get_ports "scan_out\[$last_chain\]"]
set core_scan_in [delete_from_list [get_ports scan_in*] $control_scan_in]
set core_scan_out [delete_from_list [get_ports scan_out*] $control_scan_out]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$control -max 3000 $control_scan_in
set_input_delay {*}$control -min 0 $control_scan_in
set_output_delay {*}$control -max 3000 $control_scan_out
set_output_delay {*}$control -min 0 $control_scan_out

# with scan_en low nothing that the scan ports carry is sampled, so their
# paths are false in this mode
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

source [file join [file dirname [info script]] salu_drivers.sdc]
