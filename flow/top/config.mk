FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = salu
export DESIGN_NICKNAME = salu

# design, with the placed bank as a hardened block
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/salu/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/salu_func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Flops, latches and clock gates stay LVT in every repair. The platform sets
# its own list after this file, so the whole list is given here with override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL \
  DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL

BANK_VIEWS = $(PROJECT_ROOT)/build/salu_bank/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BANK_VIEWS)/salu_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(BANK_VIEWS)/salu_bank_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(BANK_VIEWS)/salu_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(BANK_VIEWS)/salu_bank_fast.lib

# floorplan
export DIE_SIZE ?= 316
export DIE_AREA = 0 0 $(DIE_SIZE) $(DIE_SIZE)
export CORE_MARGIN_UM = 3.78
export CORE_AREA = $(shell awk 'BEGIN { m = $(CORE_MARGIN_UM); print m, m, $(DIE_SIZE) - m, $(DIE_SIZE) - m }')
export BANK_ORIGINS = u_bank0 4 128.86 MY u_bank1 164 128.86 R0 u_bank2 4 4 MY u_bank3 164 4 R0
export MONITOR_KEEPOUT = 206.2 64 236.2 94
export BAND_HEIGHT = 74.28

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1.0 1.0

export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/floorplan_repair.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing: signals up to M7, M8 and M9 for power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

# scan: the top's own chains follow the banks' 32
export SCAN_FIRST_CHAIN = 32
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk clk clk axi_clk
export SCAN_CHAIN_LIMIT = 2000
export SCAN_EXCLUDE = *u_core_sync.* *u_axi_sync.*
export SCAN_ENABLE_FANOUT = 24
# With BUFx4f, 428 scan-enable pins of the top's flops came out at 0.38 ns
# in sign-off at the slow corner, against a limit of 0.32 ns.
export SCAN_ENABLE_BUFFER = BUFx6f_ASAP7_75t_L
# The top builds its tree again by bisection (flow/top/scan_enable_tree.tcl):
# first-level parts of at most SCAN_ENABLE_FANOUT loads within 40 um
# (half-perimeter), clusters of at most 8 first-level buffers within 80 um,
# a buffer for each pair above them, and repeaters every 80 um to the port.
export SCAN_ENABLE_LEAF_SPAN = 40
export SCAN_ENABLE_UPPER_FANOUT = 8
export SCAN_ENABLE_UPPER_SPAN = 80
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# the registers that take the banks' outputs, fixed at their pins before
# the first global placement, with two sites free on each side
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/capture_registers.tcl
export CAPTURE_ROWS = 8
export CAPTURE_GAP = 2

# placement, with the channel regions' buffers and setup repair
export PLACE_DENSITY ?= 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/repair_placed.tcl
