include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The program table's clock pins get a tree of their own that leads the
# registers by 25 ps, for the macros' hold. Each bank's clock pin leads
# them by the bank's insertion delay at the fast corner, as its view gives
# it, so that the registers on both sides of its edge are balanced.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/top/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts_repair.tcl
export CLOCK_WIRE_LAYER = M5
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
export CTS_MAX_SKEW = 20

BANK_INSERTION = $(shell awk '/timing_type : min_clock_tree_path/ { found = 1 } \
  found && /values/ { gsub(/[^0-9.,]/, ""); split($$0, value, ","); print value[3]; exit }' \
  $(BANK_VIEWS)/salu_bank_fast.lib)
export MACRO_CLOCK_GROUPS = fakeram7_64x256 clk 25 salu_bank clk $(BANK_INSERTION)
export MACRO_CLOCK_PORT = clk
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export MACRO_CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
export MACRO_CTS_MAX_SKEW = 15
export MACRO_CTS_MAX_SLEW = 70

# axi_clk's tree is delayed to clk's mean arrival, since the two are
# synchronous and cross on every control access
export CLOCK_BALANCE = axi_clk clk
export CLOCK_BALANCE_BUFFER = BUFx4f_ASAP7_75t_L

# scan chains taken leaf by leaf once the tree stands
export SCAN_REORDER = 1

# no buffers for crosstalk, which no limit asks for, and a repair of the
# routed wires on their extraction (tools/README.rst)
ROUTER_CROSSTALK_CURES = 0
ROUTED_REPAIR_ROUNDS = 3
include $(PROJECT_ROOT)/tools/layout.mk

# timing repair after the tree, against the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC_FILE = $(SDC_FILE)
export SHIFT_HOLD_INPUTS = scan_in*
export SHIFT_HOLD_OUTPUTS = scan_out*
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# Slew is repaired to 10% under each limit from the tree on: a net into
# bank 3's half of the channel read 0.3215 ns in sign-off at SS against
# 0.32 ns, where the repair on the extracted wires read it under the limit
# (layout B6 of Release 1.1 closure).
export SLEW_MARGIN = 10

# routing
# Global routing may end with some tracks over capacity along the channel
# between the rows, and the detailed router is left to resolve them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -allow_congestion
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/macro_pin_access.tcl
# after the repairs, the buffers on bank outputs over 300 ps are made the
# smallest (flow/top/global_route.tcl)
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top/global_route.tcl
export BANK_OUTPUT_SLEW = 300
export HOLD_BUFFER_MARGIN = 16
export HOLD_BUFFER_SETUP = 150
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_L
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# final: M8 and M9 get resistance for the drop analysis, and the banks'
# layout is merged into the top's.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/top/upper_layers.tcl
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/salu_bank/final.gds
export GDS_ALLOW_EMPTY = fake.*
