CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifeq ($(origin PNR_EXE),undefined)
include $(CHECKS_ROOT)/tools/tools.mk
endif

CHECK_THREADS ?= 2
CHECK_DIR = $(CHECKS_ROOT)/build/checks
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7

# sign-off runs whose outputs the checks read
TOP_SIGNOFF_DIR ?= build/signoff/salu
BANK_SIGNOFF_DIR ?= build/signoff/salu_bank
TOP_FINAL_NETLIST ?= $(TOP_SIGNOFF_DIR)/layout/final.v
BANK_FINAL_NETLIST ?= $(BANK_SIGNOFF_DIR)/layout/final.v
BANK_INSTANCES = u_bank0 u_bank1 u_bank2 u_bank3

# the bank's views that the top's checks read
CHECK_BANK_VIEWS ?= build/salu_bank/views

.PHONY: flat-timing port-budgets vt-share layout-check

# one timer session for a mode and corner: mode, corner, constraints,
# report folder, script, other settings
define flat_session
	cd $(CHECKS_ROOT) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_REPORTS=$(4) \
	  FLAT_BANKS="$(BANK_INSTANCES)" FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_BANK_NETLIST=$(BANK_FINAL_NETLIST) \
	  FLAT_TOP_SPEF=$(TOP_SIGNOFF_DIR)/parasitics/$(2).spef FLAT_BANK_SPEF=$(BANK_SIGNOFF_DIR)/parasitics/$(2).spef \
	  $(6) $(PNR_EXE) -no_splash -threads $(CHECK_THREADS) -exit $(5)
endef

# flat timing of the top and four banks, a session for each mode and corner
FLAT_MODES = func shift
FLAT_CORNERS = SS FF

flat-timing:
	@mkdir -p $(CHECK_DIR)/flat; failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(CHECK_DIR)/flat/$${mode}_$$corner.log; \
	    $(call flat_session,$$mode,$$corner,constraints/salu_$$mode.sdc,$(CHECK_DIR)/flat/$${mode}_$$corner,scripts/flat_timing.tcl) \
	      > $$log 2>&1; \
	    grep -E "^(PASS|FAIL|INFO|      |flat timing)" $$log; \
	    if ! grep -q "^flat timing $$mode $$corner: " $$log; then \
	      echo "FAIL  flat timing $$mode $$corner: the session stopped"; tail -3 $$log; failed=$$((failed + 1)); \
	    elif ! grep -q "^flat timing $$mode $$corner: PASS" $$log; then \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	if [ $$failed -gt 0 ]; then echo "flat timing: FAIL, $$failed sessions failed"; exit 1; fi; \
	echo "flat timing: PASS"

# the top's use of each bank port, at the slow corner in func
BUDGET_DIR = $(CHECK_DIR)/port_budgets

port-budgets:
	@mkdir -p $(BUDGET_DIR); log=$(BUDGET_DIR)/port_budgets.log; \
	$(call flat_session,func,SS,constraints/salu_func.sdc,$(BUDGET_DIR),scripts/port_budgets.tcl,\
	  BUDGET_SDC=constraints/salu_bank_func.sdc BUDGET_TABLE=$(BUDGET_DIR)/ports.tsv) > $$log 2>&1; \
	grep -E "^(PASS|FAIL|INFO|port budgets)" $$log; \
	if ! grep -q "^port budgets: " $$log; then echo "FAIL  port budgets: the session stopped"; tail -3 $$log; exit 1; fi; \
	grep -q "^port budgets: PASS" $$log

# threshold-voltage mix of each level, synthesized and final
SLVT_LIMIT_PERCENT = 35
VT_BANK_SYNTH ?= build/salu_bank/synth.v
VT_TOP_SYNTH ?= build/salu/synth.v

vt-share:
	@cd $(CHECKS_ROOT) && tclsh scripts/vt_share.tcl $(SLVT_LIMIT_PERCENT) \
	  "bank synthesized" $(VT_BANK_SYNTH) "bank final" $(BANK_FINAL_NETLIST) \
	  "top synthesized" $(VT_TOP_SYNTH) "top final" $(TOP_FINAL_NETLIST)

# the floorplan check on the routed layouts, which adds their wires
CHECK_CELL_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_BANK_DEF ?= build/salu_bank/final.def
LAYOUT_TOP_DEF ?= build/salu/final.def
LAYOUT_BANK_LEFS ?= $(CHECK_CELL_LEFS) $(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef
LAYOUT_TOP_LEFS ?= $(CHECK_CELL_LEFS) $(CHECK_PLATFORM)/lef/fakeram7_64x256.lef $(CHECK_BANK_VIEWS)/salu_bank.lef
LAYOUT_BANK_VARS ?= build/salu_bank/flow/objects/asap7/salu_bank/base/vars.tcl
LAYOUT_TOP_VARS ?= build/salu/flow/objects/asap7/salu/base/vars.tcl

# a level's routed layout: level, DEF, LEFs, flow settings, targets
define layout_level
	log=$(CHECK_DIR)/layout/$(1).log; \
	if [ ! -s $(2) ]; then \
	  echo "FAIL  $(1) routed layout: cannot read '$(2)'"; failed=$$((failed + 1)); \
	else \
	  CHECK_DEF=$(2) CHECK_LEFS="$(3)" CHECK_VARS=$(4) CHECK_TARGETS=$(5) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $$log 2>&1; \
	  grep -E "^(PASS|FAIL|INFO|floorplan check)" $$log; \
	  if ! grep -q "^floorplan check: " $$log; then \
	    echo "FAIL  $(1) routed layout: the check stopped"; tail -3 $$log; failed=$$((failed + 1)); \
	  elif ! grep -q "(routed)$$" $$log; then \
	    echo "FAIL  $(1) routed layout: '$(2)' holds no routing"; failed=$$((failed + 1)); \
	  elif ! grep -q "^floorplan check: all passed" $$log; then \
	    failed=$$((failed + 1)); \
	  fi; \
	fi;
endef

layout-check:
	@mkdir -p $(CHECK_DIR)/layout; cd $(CHECKS_ROOT); failed=0; \
	$(call layout_level,bank,$(LAYOUT_BANK_DEF),$(LAYOUT_BANK_LEFS),$(LAYOUT_BANK_VARS),flow/bank/targets.tcl) \
	$(call layout_level,top,$(LAYOUT_TOP_DEF),$(LAYOUT_TOP_LEFS),$(LAYOUT_TOP_VARS),flow/top/targets.tcl) \
	if [ $$failed -gt 0 ]; then echo "layout check: FAIL, $$failed levels failed"; exit 1; fi; \
	echo "layout check: PASS"

# cells of each level by kind, and the hold buffers that each stage of its
# flow inserted; KINDS_BUILD points the target at another build, and a
# level's logs may lie in several folders
KINDS_BUILD ?= build
KINDS_BANK_DEF ?= $(KINDS_BUILD)/salu_bank/final.def
KINDS_TOP_DEF ?= $(KINDS_BUILD)/salu/final.def
KINDS_BANK_LOGS ?= $(KINDS_BUILD)/salu_bank/flow/logs/asap7/salu_bank/base
KINDS_TOP_LOGS ?= $(KINDS_BUILD)/salu/flow/logs/asap7/salu/base
KINDS_BANK_VIEWS ?= $(KINDS_BUILD)/salu_bank/views
KINDS_BANK_LEFS ?= $(CHECK_CELL_LEFS) $(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef
KINDS_TOP_LEFS ?= $(CHECK_CELL_LEFS) $(CHECK_PLATFORM)/lef/fakeram7_64x256.lef $(KINDS_BANK_VIEWS)/salu_bank.lef
KINDS_FLOW_STAGES = floorplan placement clock-tree global-route
KINDS_BANK_STAGES ?= $(KINDS_FLOW_STAGES)
KINDS_TOP_STAGES ?= $(KINDS_FLOW_STAGES) hold-margin eco

.PHONY: cell-kinds
# skew between the top's two synchronous clocks at every crossing, at SS
# and FF on sign-off's extraction
SKEW_LIMIT ?= 40
define crossing_session
	cd $(CHECKS_ROOT) && SKEW_CORNER=$(1) SKEW_MACROS=fakeram7_64x256 \
	  SKEW_VIEWS=$(CHECK_BANK_VIEWS)/salu_bank_$(if $(filter SS,$(1)),slow,fast).lib \
	  SKEW_NETLIST=$(TOP_FINAL_NETLIST) SKEW_SPEF=$(TOP_SIGNOFF_DIR)/parasitics/$(1).spef \
	  SKEW_SDC=constraints/salu_func.sdc SKEW_DESIGN=salu SKEW_LIMIT=$(2) SKEW_CLOCKS="axi_clk clk" \
	  $(PNR_EXE) -no_splash -threads $(CHECK_THREADS) -exit scripts/crossing_skew.tcl
endef

.PHONY: crossing-skew crossing-skew-fault hold-correlation extraction-correlation
crossing-skew:
	@mkdir -p $(CHECK_DIR); failed=0; \
	for corner in SS FF; do \
	  log=$(CHECK_DIR)/crossing_skew_$$corner.log; \
	  $(call crossing_session,$$corner,$(SKEW_LIMIT)) > $$log 2>&1; \
	  echo "$$corner:"; grep -E "^(PASS|FAIL|crossing skew)" $$log | sed 's/^/  /'; \
	  grep -q "^crossing skew: PASS" $$log || failed=1; \
	done; test $$failed -eq 0

# the flow's hold estimate after global routing against sign-off's
# extraction at FF, a report for the top
hold-correlation:
	@mkdir -p $(CHECK_DIR)
	cd $(CHECKS_ROOT) && HOLD_DB=$(TOP_RESULTS)/5_1_grt.odb HOLD_ESTIMATE=global_routing HOLD_CORNER=FF \
	  HOLD_MACROS=fakeram7_64x256 HOLD_VIEWS=$(CHECK_BANK_VIEWS)/salu_bank_fast.lib \
	  HOLD_SDC=constraints/salu_func.sdc HOLD_CLOCK_LAYER=M5 HOLD_SPEF=$(TOP_SIGNOFF_DIR)/parasitics/FF.spef \
	  HOLD_WINDOW=40 $(PNR_EXE) -no_splash -threads $(CHECK_THREADS) -exit scripts/hold_correlation.tcl \
	  > $(CHECK_DIR)/hold_correlation.log 2>&1 || { tail -5 $(CHECK_DIR)/hold_correlation.log; exit 1; }
	sed -n '/^PASS  endpoints/,/^worst/p' $(CHECK_DIR)/hold_correlation.log

# the router's extraction of the routed top (the final stage's) against
# sign-off's, net by net and per layer, a report
extraction-correlation:
	@mkdir -p $(CHECK_DIR)
	cd $(CHECKS_ROOT) && LENGTH_LEFS="$(TOP_LEFS)" LENGTH_DEF=build/salu/final.def \
	  LENGTH_OUT=$(CHECK_DIR)/wire_lengths.txt openroad -no_splash -exit scripts/wire_lengths.tcl \
	  > $(CHECK_DIR)/wire_lengths.log 2>&1 || { tail -5 $(CHECK_DIR)/wire_lengths.log; exit 1; }
	cd $(CHECKS_ROOT) && python3 scripts/spef_compare.py $(TOP_RESULTS)/6_final.spef \
	  $(TOP_SIGNOFF_DIR)/parasitics/SS.spef $(CHECK_DIR)/wire_lengths.txt | tee $(CHECK_DIR)/extraction_correlation.txt

cell-kinds:
	@cd $(CHECKS_ROOT); failed=0; \
	python3 scripts/cell_kinds.py --level salu_bank --def $(KINDS_BANK_DEF) --lef $(KINDS_BANK_LEFS) \
	  --logs $(KINDS_BANK_LOGS) --stages $(KINDS_BANK_STAGES) || failed=$$((failed + 1)); echo; \
	python3 scripts/cell_kinds.py --level salu --def $(KINDS_TOP_DEF) --lef $(KINDS_TOP_LEFS) \
	  --logs $(KINDS_TOP_LOGS) --stages $(KINDS_TOP_STAGES) || failed=$$((failed + 1)); \
	if [ $$failed -gt 0 ]; then echo "cell kinds: FAIL, $$failed levels failed"; exit 1; fi; \
	echo "cell kinds: PASS"

# Every check must reject one bad input. Each case is made from the
# check's own inputs with one fault put in, so it builds nothing.
CHECK_FAULTS = $(CHECK_DIR)/faults
.PHONY: checks-faults flat-timing-fault port-budgets-fault vt-share-fault layout-check-fault cell-kinds-case
checks-faults: flat-timing-fault port-budgets-fault vt-share-fault layout-check-fault cell-kinds-case \
  crossing-skew-fault

# a skew limit of 1 ps, which no pair of trees meets
crossing-skew-fault:
	@mkdir -p $(CHECK_FAULTS)
	! ( $(call crossing_session,FF,1) ) > $(CHECK_FAULTS)/crossing_skew.log 2>&1
	grep "^FAIL  axi_clk to clk skew" $(CHECK_FAULTS)/crossing_skew.log

# the core clock at 400 ps, which no layout of this design meets; then
# the bank's parasitics cut down to their first net
flat-timing-fault:
	@mkdir -p $(CHECK_FAULTS)/fast_clock
	cp constraints/salu_common.sdc constraints/salu_drivers.sdc $(CHECK_FAULTS)/fast_clock/
	sed 's/-name clk -period 740.7 /-name clk -period 400 /' constraints/salu_func.sdc > $(CHECK_FAULTS)/fast_clock/salu_func.sdc
	grep -q "period 400 " $(CHECK_FAULTS)/fast_clock/salu_func.sdc
	! ( $(call flat_session,func,SS,$(CHECK_FAULTS)/fast_clock/salu_func.sdc,$(CHECK_FAULTS)/fast_clock,scripts/flat_timing.tcl) ) \
	  > $(CHECK_FAULTS)/fast_clock.log 2>&1
	grep "^FAIL  setup func SS" $(CHECK_FAULTS)/fast_clock.log
	@mkdir -p $(CHECK_FAULTS)/no_wires
	awk '/^\*D_NET/ { nets++; inside = 1 } nets <= 1 || !inside { print } /^\*END/ { inside = 0 }' \
	  $(BANK_SIGNOFF_DIR)/parasitics/SS.spef > $(CHECK_FAULTS)/no_wires/SS.spef
	test "$$(grep -c '^\*D_NET' $(CHECK_FAULTS)/no_wires/SS.spef)" = 1
	! ( $(call flat_session,func,SS,constraints/salu_func.sdc,$(CHECK_FAULTS)/no_wires,scripts/flat_timing.tcl,\
	  FLAT_BANK_SPEF=$(CHECK_FAULTS)/no_wires/SS.spef) ) > $(CHECK_FAULTS)/no_wires.log 2>&1
	grep "^FAIL  parasitics func SS" $(CHECK_FAULTS)/no_wires.log

# bank constraints that leave the top no time at the bank's pins
port-budgets-fault:
	@mkdir -p $(CHECK_FAULTS)/no_budget
	sed 's/-max 296.3 \$$from_top/-max 0 $$from_top/; s/-max 259.2 \[get_ports rtn_\*\]/-max 0 [get_ports rtn_*]/' \
	  constraints/salu_bank_func.sdc > $(CHECK_FAULTS)/no_budget/salu_bank_func.sdc
	test "$$(grep -c -- "-max 0 " $(CHECK_FAULTS)/no_budget/salu_bank_func.sdc)" = 2
	! ( $(call flat_session,func,SS,constraints/salu_func.sdc,$(CHECK_FAULTS)/no_budget,scripts/port_budgets.tcl,\
	  BUDGET_SDC=$(CHECK_FAULTS)/no_budget/salu_bank_func.sdc BUDGET_TABLE=$(CHECK_FAULTS)/no_budget/ports.tsv) ) \
	  > $(CHECK_FAULTS)/no_budget.log 2>&1
	grep "^FAIL  u_bank0 inputs: .* of 0 ps" $(CHECK_FAULTS)/no_budget.log
	grep "^FAIL  u_bank0 outputs: .* of 0 ps" $(CHECK_FAULTS)/no_budget.log

# the synthesized bank with every cell turned SLVT
vt-share-fault:
	@mkdir -p $(CHECK_FAULTS)
	sed -E 's/_ASAP7_75t_(L|R)([[:space:]])/_ASAP7_75t_SL\2/g' $(VT_BANK_SYNTH) > $(CHECK_FAULTS)/all_slvt.v
	! tclsh scripts/vt_share.tcl $(SLVT_LIMIT_PERCENT) "bank all SLVT" $(CHECK_FAULTS)/all_slvt.v > $(CHECK_FAULTS)/all_slvt.log 2>&1
	grep "^FAIL  bank all SLVT SLVT share: 100.0%" $(CHECK_FAULTS)/all_slvt.log

# the routed bank with one wire in the keep-out and one on M7, and the
# placed top with an M5 wire over bank 1 beside an M7 one, which is allowed
LAYOUT_TOP_PLACED_DEF ?= build/salu/flow/results/asap7/salu/base/3_place.def

layout-check-fault:
	@mkdir -p $(CHECK_FAULTS)
	awk '/^NETS/ { nets = 1 } nets && !done && /^ *\+ ROUTED / { print; \
	  print "      NEW M3 ( 50000 70000 ) ( 60000 * )"; print "      NEW M7 ( 20000 100000 ) ( 30000 * )"; done = 1; next } \
	  { print }' $(LAYOUT_BANK_DEF) > $(CHECK_FAULTS)/bank_wires.def
	! ( cd $(CHECKS_ROOT) && CHECK_DEF=$(CHECK_FAULTS)/bank_wires.def CHECK_LEFS="$(LAYOUT_BANK_LEFS)" \
	  CHECK_VARS=$(LAYOUT_BANK_VARS) CHECK_TARGETS=flow/bank/targets.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl ) > $(CHECK_FAULTS)/bank_wires.log 2>&1
	grep "^FAIL  keep-out free of routing on M3: 1 nets" $(CHECK_FAULTS)/bank_wires.log
	grep "^FAIL  signal wires: 1 shapes above M6" $(CHECK_FAULTS)/bank_wires.log
	place=$$(awk '/^ *- u_bank1 salu_bank/ { match($$0, /\( [0-9]+ [0-9]+ \)/); print substr($$0, RSTART + 2, RLENGTH - 4) }' \
	  $(LAYOUT_TOP_PLACED_DEF)); test -n "$$place"; set -- $$place; \
	awk -v x=$$(($$1 + 20000)) -v y=$$(($$2 + 20000)) '/^NETS/ { nets = 1 } \
	  nets && !done && / \+ USE SIGNAL ;$$/ { sub(/ \+ USE SIGNAL ;$$/, " + ROUTED M5 ( " x " " y " ) ( * " y + 20000 " )"); print; \
	  print "      NEW M7 ( " x " " y " ) ( " x + 20000 " * ) + USE SIGNAL ;"; done = 1; next } { print }' \
	  $(LAYOUT_TOP_PLACED_DEF) > $(CHECK_FAULTS)/top_wires.def
	! ( cd $(CHECKS_ROOT) && CHECK_DEF=$(CHECK_FAULTS)/top_wires.def CHECK_LEFS="$(LAYOUT_TOP_LEFS)" \
	  CHECK_VARS=$(LAYOUT_TOP_VARS) CHECK_TARGETS=flow/top/targets.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl ) > $(CHECK_FAULTS)/top_wires.log 2>&1
	grep "^FAIL  wires over partitions: 1 shapes" $(CHECK_FAULTS)/top_wires.log

# A small layout with one cell of a name that no rule knows (spare_17), and
# the logs of two stages: the layout must fail, the layout without that cell
# must pass on the stages it has logs for, and fail once the clock tree stage
# is asked for. The same layout with cells of an ECO's netlist update and
# four more hold buffers must pass with the ECO's logs in a second folder,
# and fail without them or with a repair round cut short.
KINDS_CASE = $(CHECKS_ROOT)/tests/cases/cell_kinds
KINDS_ECO_CASE = $(KINDS_CASE)/eco
KINDS_ECO_CASE_STAGES = floorplan global-route eco-netlist eco-repair

cell-kinds-case:
	@mkdir -p $(CHECK_FAULTS)
	! python3 $(CHECKS_ROOT)/scripts/cell_kinds.py --level case --def $(KINDS_CASE)/layout.def \
	  > $(CHECK_FAULTS)/kinds_unknown.log 2>&1
	grep "^FAIL  case cell kinds: 1 unclassified, 0 matched by two kinds" $(CHECK_FAULTS)/kinds_unknown.log
	grep "unclassified: spare_17 " $(CHECK_FAULTS)/kinds_unknown.log
	sed '/^ *- spare_17 /d; s/^COMPONENTS 19 ;/COMPONENTS 18 ;/' $(KINDS_CASE)/layout.def > $(CHECK_FAULTS)/kinds_known.def
	python3 $(CHECKS_ROOT)/scripts/cell_kinds.py --level case --def $(CHECK_FAULTS)/kinds_known.def \
	  --logs $(KINDS_CASE)/logs --stages floorplan global-route > $(CHECK_FAULTS)/kinds_known.log 2>&1
	grep "^PASS  case hold buffers by repair: 2 in the layout, 5 inserted" $(CHECK_FAULTS)/kinds_known.log
	! python3 $(CHECKS_ROOT)/scripts/cell_kinds.py --level case --def $(CHECK_FAULTS)/kinds_known.def \
	  --logs $(KINDS_CASE)/logs --stages floorplan clock-tree global-route > $(CHECK_FAULTS)/kinds_no_log.log 2>&1
	grep "^FAIL  case hold buffers: clock tree: no log 4_1_cts.log" $(CHECK_FAULTS)/kinds_no_log.log
	python3 $(CHECKS_ROOT)/scripts/cell_kinds.py --level case --def $(KINDS_ECO_CASE)/layout.def \
	  --logs $(KINDS_CASE)/logs $(KINDS_ECO_CASE)/logs --stages $(KINDS_ECO_CASE_STAGES) > $(CHECK_FAULTS)/kinds_eco.log 2>&1
	grep "^PASS  case hold buffers by repair: 6 in the layout, 9 inserted" $(CHECK_FAULTS)/kinds_eco.log
	grep "^PASS  case ECO buffer groups: 1 in the layout, 2 inserted" $(CHECK_FAULTS)/kinds_eco.log
	! python3 $(CHECKS_ROOT)/scripts/cell_kinds.py --level case --def $(KINDS_ECO_CASE)/layout.def \
	  --logs $(KINDS_CASE)/logs --stages floorplan global-route > $(CHECK_FAULTS)/kinds_eco_no_logs.log 2>&1
	grep "^FAIL  case hold buffers by repair: 6 in the layout, 5 inserted" $(CHECK_FAULTS)/kinds_eco_no_logs.log
	rm -rf $(CHECK_FAULTS)/kinds_eco_cut; mkdir -p $(CHECK_FAULTS)/kinds_eco_cut
	cp $(KINDS_ECO_CASE)/logs/*.log $(CHECK_FAULTS)/kinds_eco_cut/
	sed '/FLW-0971/d' $(KINDS_ECO_CASE)/logs/5_5_eco_repair_0.log > $(CHECK_FAULTS)/kinds_eco_cut/5_5_eco_repair_0.log
	! python3 $(CHECKS_ROOT)/scripts/cell_kinds.py --level case --def $(KINDS_ECO_CASE)/layout.def \
	  --logs $(KINDS_CASE)/logs $(CHECK_FAULTS)/kinds_eco_cut --stages $(KINDS_ECO_CASE_STAGES) > $(CHECK_FAULTS)/kinds_eco_cut.log 2>&1
	grep "^FAIL  case hold buffers: ECO repair rounds: 5_5_eco_repair_0.log stops before the round's end" \
	  $(CHECK_FAULTS)/kinds_eco_cut.log

# The top's supply is fed at the chip's bumps over it: 8 x 8 on a 36 um
# pitch with 20 um pads, VDD and VSS in a checkerboard. The feed points for
# sign-off are generated from the routed top's M9 straps and committed.
BUMP_PITCH ?= 36
BUMP_PAD ?= 20
.PHONY: bump-plan
bump-plan: top-final
	python3 scripts/bump_plan.py --def build/salu/final.def --die $$(awk '/^export DIE_SIZE/ {print $$4}' flow/top/config.mk) \
	  --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) > build/salu.bumps.toml
	cmp -s build/salu.bumps.toml signoff/salu.bumps.toml || cp build/salu.bumps.toml signoff/salu.bumps.toml
