SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
TOOL_THREADS ?= 4
SYNTH_EFFORT ?= high

# the router's summary lines of a netlist update, for the ECO's log
ECO_NETLIST_SUMMARY = ECO-002

# the stock flow runs its OpenROAD steps on the router
ifeq ($(origin OPENROAD_EXE),undefined)
export OPENROAD_EXE := $(shell command -v $(PNR_EXE))
endif

# slow-corner cells, lvt first since the first library read sets the units
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELL_LIBS ?= $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
REGFILE_LIB ?= $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
PROGRAM_RAM_LIB ?= $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
BANK_SLOW_VIEW ?= $(abspath build/salu_bank/views/salu_bank_slow.lib)

BANK_RTL := rtl/salu_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/bank/*.sv)
TOP_RTL := $(BANK_RTL) $(wildcard rtl/top/*.sv)
BANK_SDC := $(wildcard constraints/salu_bank_*.sdc)
TOP_SDC := $(filter-out $(BANK_SDC),$(wildcard constraints/salu_*.sdc))

# an including makefile keeps its own default goal
tools_previous_goal := $(.DEFAULT_GOAL)

# synthesis: level, sources, libraries, constraints, black boxes
define synthesize
	mkdir -p $(@D)
	rm -rf $(@D)/synth_stages
	$(SYNTH_EXE) tools/synth.tcl top $(1) rtl "$(2)" liberty "$(3)" sdc $(4) blackbox "$(5)" \
	  netlist $@ stages $(@D)/synth_stages threads $(TOOL_THREADS) effort $(SYNTH_EFFORT) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/synth_vt.txt
endef

build/salu_bank/synth.v: tools/synth.tcl $(BANK_RTL) $(BANK_SDC)
	$(call synthesize,salu_bank,$(BANK_RTL),$(SLOW_CELL_LIBS) $(REGFILE_LIB),constraints/salu_bank_func.sdc,)

# the banks are black boxes, timed by the routed bank's slow view
build/salu/synth.v: tools/synth.tcl $(TOP_RTL) $(TOP_SDC) $(BANK_SLOW_VIEW)
	$(call synthesize,salu,$(TOP_RTL),$(SLOW_CELL_LIBS) $(PROGRAM_RAM_LIB) $(BANK_SLOW_VIEW),constraints/salu_func.sdc,salu_bank)

# equivalence of NETLIST (by default the level's synthesis) with the RTL
EQUIV_RTL_salu_bank = $(BANK_RTL)
EQUIV_RTL_salu = $(TOP_RTL)
EQUIV_LIBS_salu_bank = $(SLOW_CELL_LIBS) $(REGFILE_LIB)
EQUIV_LIBS_salu = $(SLOW_CELL_LIBS) $(PROGRAM_RAM_LIB)
EQUIV_BOXES_salu = salu_bank
EQUIV_CLOCKS_salu_bank = clk
EQUIV_CLOCKS_salu = clk axi_clk
EQUIV_WALL_S ?= 3600

# an x of the RTL must match whatever it holds; where the findings name x and a
# point fails on it, dont_care lets it take any value
EQUIV_GOLDEN_X ?= free

empty :=
space := $(empty) $(empty)
comma := ,
quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# scan is compared in functional mode: its controls are held at 0 and the
# scan outputs leave both designs. With two clocks the glitch and crossing
# rule is off, since the clocks are synchronous and crossings have their own check.
# The synthesis stages that guide the search name the black boxes, so each
# gets their declarations. The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with the inputs one level down.
.PHONY: equivalence-salu_bank equivalence-salu
equivalence-salu_bank equivalence-salu: equivalence-%: $(if $(NETLIST),,build/%/synth.v)
	set -e; folder=$$(readlink -f build)/$*/eqcheck; rm -rf $$folder; mkdir -p $$folder/in; \
	$(SYNTH_EXE) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS_$*)) $(addprefix --blackbox ,$(EQUIV_BOXES_$*)) \
	  --remove-port scan_out --findings $$folder/findings.txt -o $$folder/in/reference.v $(EQUIV_RTL_$*) > $$folder/reference.log 2>&1 \
	  || { tail -20 $$folder/reference.log; exit 1; }; \
	python3 scripts/drop_port.py $* scan_out $(or $(NETLIST),build/$*/synth.v) $$folder/in/netlist.v; \
	if [ -d build/$*/synth_stages ]; then cp -r build/$*/synth_stages $$folder/in/stages; fi; \
	if [ -d $$folder/in/stages ] && [ -n "$(EQUIV_BOXES_$*)" ]; then \
	  for stage in $$folder/in/stages/*.v; do cat $$folder/in/reference.v.boxes >> $$stage; done; \
	fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(call quoted,$(EQUIV_LIBS_$*))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQUIV_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted,$(EQUIV_CLOCKS_$*))]"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  if [ "$(words $(EQUIV_CLOCKS_$*))" -gt 1 ]; then echo "control_rule: off"; fi; \
	  if [ -d $$folder/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $$folder/job.yaml; \
	cd $$folder && $(EQUIV_EXE) --config job.yaml

.DEFAULT_GOAL := $(tools_previous_goal)

# four-state simulation: file list, top, seed, plusargs
sim_four_state = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) $(4)

# gate-level simulation of layout netlists, without their timing: file list, top, seed, plusargs, threads
sim_gate = $(SIM_EXE) sim -nospecify --threads $(5) --build-threads $(5) -f $(1) --top $(2) --seed $(3) $(4)
