FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = salu_bank
export DESIGN_NICKNAME = salu_bank

# design
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/salu_bank/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/salu_bank_func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Flops, latches and clock gates stay LVT in every repair. The platform sets
# its own list after this file, so the whole list is given here with override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL \
  DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export BANK_WIDTH ?= 148
export BANK_HEIGHT ?= 112.86
export CORE_MARGIN_UM = 1.08
export DIE_AREA = 0 0 $(BANK_WIDTH) $(BANK_HEIGHT)
export CORE_AREA = $(shell awk 'BEGIN { m = $(CORE_MARGIN_UM); print m, m, $(BANK_WIDTH) - m, $(BANK_HEIGHT) - m }')

# monitor keep-out in the bank's own frame, and the reserved area around it
export MONITOR_KEEPOUT = 42.2 60 72.2 90
export RESERVED_MARGIN_UM = 2

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_CHANNEL_UM = 7.2
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1.0 1.0

export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/floorplan_repair.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

# scan
export SCAN_FIRST_CHAIN = 0
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk clk clk clk
export SCAN_CHAIN_LIMIT = 2000
export SCAN_EXCLUDE =
export SCAN_ENABLE_FANOUT = 48
# A BUFx4f driving a group spread over half the bank came out at 346 ps at
# the slow corner in sign-off, against a limit of 320 ps, while the router's
# timer read 171 ps and left the net alone.
export SCAN_ENABLE_BUFFER = BUFx6f_ASAP7_75t_L
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl

# placement
export PLACE_DENSITY ?= 0.62
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/write_placed_def.tcl
