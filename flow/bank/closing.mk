include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts_repair.tcl
export CLOCK_WIRE_LAYER = M5
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
export CTS_MAX_SKEW = 20

# register files on a tree of their own, ahead of the registers
export MACRO_CLOCK_GROUPS = fakeregfile_128x64 {rclk wclk} 25
export MACRO_CLOCK_PORT = clk
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export MACRO_CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_size 4 -distance_between_buffers 100
export MACRO_CTS_MAX_SKEW = 15
export MACRO_CTS_MAX_SLEW = 70
include $(PROJECT_ROOT)/tools/layout.mk

# timing repair after the tree, against the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC_FILE = $(SDC_FILE)
export SHIFT_HOLD_INPUTS = scan_in*
export SHIFT_HOLD_OUTPUTS = scan_out*
export SETUP_SLACK_MARGIN = 10
# The bank keeps 10 ps of hold at sign-off for flat timing, which reads 4 to
# 6 ps less than the bank alone.
export HOLD_SLACK_MARGIN = 17

# scan chains taken leaf by leaf once the tree stands
export SCAN_REORDER = 1

# routing
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/macro_pin_access.tcl
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# final
export GDS_ALLOW_EMPTY = fake.*
