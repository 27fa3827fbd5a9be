.DEFAULT_GOAL := help

include tools/tools.mk
include tb/bench.mk
include tb/gate.mk
include flow/flow.mk
include flow/eco/eco.mk
include flow/eco/eco_views.mk
include flow/eco/eco2.mk
include scripts/checks.mk
include scripts/integration.mk
include scripts/handoff.mk
include model/model.mk
include eco/eco.mk
include eco/eco2.mk
include scripts/eco_checks.mk
include scripts/eco2_checks.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
LEVELS := salu_bank salu

.PHONY: help synth floorplan place layout check-floorplan early function equivalence ci signoff lock \
  layout-signoff layout-port-budgets handoff own-checks signoff-base \
  signoff-salu_bank signoff-salu signoff-salu_bank_eco signoff-salu_eco signoff-salu_eco2 signoff-eco1

help:
	@echo "make bench            testbench runs on the RTL"
	@echo "make bench-4state     four-state run: no control output unknown after reset"
	@echo "make bench-faults     testbench runs that must fail on faulty copies of the RTL"
	@echo "make model            protocol models (outside CI)"
	@echo "make synth            synthesis of the bank, its layout and views, then the top"
	@echo "make floorplan        floorplan of the bank, then of the top"
	@echo "make place            placement of the bank and the top, with pictures"
	@echo "make layout           both levels through routing to GDS"
	@echo "make check-floorplan  placed design against the floorplan and scan targets"
	@echo "make early            sign-off's early checks on each placed level"
	@echo "make function         sign-off's lock, design, bench, coverage and mutant checks on each level"
	@echo "make layout-signoff   sign-off's routing and slack checks on each routed level"
	@echo "make equivalence      the routed netlist of each level against the RTL"
	@echo "make gate             scan shift, four-state and latency runs on the layout netlists"
	@echo "make own-checks       flat timing, port budgets, threshold-voltage mix, crossing skew, cell kinds,"
	@echo "                      layout checks, gate runs and the checks' fault cases"
	@echo "make cell-kinds       cells of each routed level by kind, hold buffers by stage"
	@echo "make crossing-skew    skew between axi_clk and clk at every crossing, SS and FF"
	@echo "make hold-correlation the top's hold at FF on the flow's estimate and on sign-off's extraction"
	@echo "make extraction-correlation the router's extraction of the routed top against sign-off's"
	@echo "make integration-figures the skew the crossings allow at the clock ports, the banks' clock lead"
	@echo "make signoff          release 1.4: ECO 1's bank and top, then ECO 2 on the top, whole sign-off runs"
	@echo "                      of the three, own checks on ECO 2's layouts"
	@echo "make signoff-eco1     release 1.3's whole sign-off runs (ECO 1) and own checks"
	@echo "make signoff-base     release 1.2's whole sign-off runs and own checks"
	@echo "make handoff          hand-off set of release 1.4 (ECO 2): GDS, LEF, Liberty, netlist, SPEF, SDC,"
	@echo "                      budgets, flat timing"
	@echo "make handoff-eco1     hand-off set of release 1.3"
	@echo "make handoff-base     hand-off set of release 1.2"
	@echo "make ci               what CI runs, with a pass and fail count"

synth: build/salu_bank/synth.v build/salu/synth.v

floorplan: bank-floorplan top-floorplan

place: bank-place top-place bank-image top-image

layout: bank-final top-final bank-final-image top-final-image

check-floorplan: bank-check top-check floorplan-check-case floorplan-check-faults

# the supply and macro checks must reject a case with one fault each: the
# pin-side case with every supply pin but one cut off its net, and the placed
# top with bank 1 moved onto bank 0
FAULT_CASES = build/floorplan_check/faults
floorplan-check-faults: top-place
	mkdir -p $(FAULT_CASES)
	sed 's/( \* VDD )/( f0 VDD )/' $(CHECK_CASE)/placed.def > $(FAULT_CASES)/supply.def
	! CHECK_DEF=$(FAULT_CASES)/supply.def CHECK_LEFS="$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
	  CHECK_VARS=$(CHECK_CASE)/settings.tcl CHECK_TARGETS=$(CHECK_CASE)/targets.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(FAULT_CASES)/supply.log 2>&1
	grep "^FAIL  supply connections" $(FAULT_CASES)/supply.log
	place=$$(awk '/^ *- u_bank0 salu_bank/ { match($$0, /\( [0-9]+ [0-9]+ \)/); print substr($$0, RSTART, RLENGTH) }' $(TOP_RESULTS)/3_place.def); \
	  test -n "$$place" && \
	  sed "/^ *- u_bank1 salu_bank/s/( [0-9]* [0-9]* )/$$place/" $(TOP_RESULTS)/3_place.def > $(FAULT_CASES)/overlap.def
	! CHECK_DEF=$(FAULT_CASES)/overlap.def CHECK_LEFS="$(TOP_LEFS)" \
	  CHECK_VARS=$(TOP_WORK)/objects/asap7/salu/base/vars.tcl CHECK_TARGETS=flow/top/targets.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(FAULT_CASES)/overlap.log 2>&1
	grep "^FAIL  macro placement" $(FAULT_CASES)/overlap.log

lock:
	$(SIGNOFF) lock

# sign-off runs each get their own folder, since a run empties it
function: $(addprefix function-,$(LEVELS))
function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff/function-$*

early: early-salu_bank early-salu
early-salu_bank: bank-place
	$(SIGNOFF) run signoff/salu_bank.toml -j $(SIGNOFF_CORES) --early $(BANK_RESULTS)/3_place.def --out build/signoff/early-salu_bank
early-salu: top-place
	$(SIGNOFF) run signoff/salu.toml -j $(SIGNOFF_CORES) --early $(TOP_RESULTS)/3_place.def --out build/signoff/early-salu

# Each routed level fails on a router violation or a negative slack that
# signoff/pending does not list: sign-off then says FAIL, and OPEN or
# PARTIAL otherwise.
LAYOUT_CHECKS ?= routing,parasitics,slack
layout-signoff: layout-signoff-salu_bank layout-signoff-salu
layout-signoff-salu_bank: bank-final
	$(SIGNOFF) run signoff/salu_bank.toml -j $(SIGNOFF_CORES) --only $(LAYOUT_CHECKS) --out build/signoff/layout-salu_bank
layout-signoff-salu: top-final
	$(SIGNOFF) run signoff/salu.toml -j $(SIGNOFF_CORES) --only $(LAYOUT_CHECKS) --out build/signoff/layout-salu

# the bank port budgets on the extraction of those runs, made before
layout-port-budgets:
	$(MAKE) --no-print-directory port-budgets TOP_SIGNOFF_DIR=build/signoff/layout-salu \
	  BANK_SIGNOFF_DIR=build/signoff/layout-salu_bank

# the routed netlists carry scan and the tree, so they are compared in
# functional mode
equivalence: bank-final top-final
	$(MAKE) --no-print-directory equivalence-salu_bank NETLIST=build/salu_bank/final.v
	$(MAKE) --no-print-directory equivalence-salu NETLIST=build/salu/final.v

# Whole sign-off runs, the bank's first, since the top's levels check reads
# it from its own folder, and the top's views are timed on its parasitics.
# The own checks read both runs' netlists and parasitics. signoff takes
# ECO 2 (release 1.4) on release 1.3, whose ECO bank and top it signs off
# first, with the check that stands in for release 1.3's frozen top
# (signoff/pending); signoff-eco1 is release 1.3 (ECO 1 on release 1.2) and
# signoff-base release 1.2 itself. Each step is a make of its own, in
# order, since a step reads the sign-off folder of the one before.
signoff:
	$(MAKE) --no-print-directory signoff-salu_bank_eco
	$(MAKE) --no-print-directory signoff-salu_eco
	$(MAKE) --no-print-directory eco-top-unchanged eco-top-unchanged-fault CHECK_DIR=$(CHECKS_ROOT)/build/checks-eco
	$(MAKE) --no-print-directory signoff-salu_eco2
	$(MAKE) --no-print-directory eco2-own-checks
signoff-eco1:
	$(MAKE) --no-print-directory signoff-salu_bank_eco
	$(MAKE) --no-print-directory signoff-salu_eco
	$(MAKE) --no-print-directory eco-own-checks
signoff-base:
	$(MAKE) --no-print-directory signoff-salu_bank
	$(MAKE) --no-print-directory signoff-salu
	$(MAKE) --no-print-directory own-checks
# SIGNOFF_FLAGS=--record writes a run's figures to runs/signoff.csv in
# place of comparing them, for a release or a changed level.
SIGNOFF_FLAGS ?=
signoff-salu_bank: bank-final
	$(SIGNOFF) run signoff/salu_bank.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/salu_bank
signoff-salu: top-final
	$(SIGNOFF) run signoff/salu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/salu
signoff-salu_bank_eco: eco-bank eco-bank-except
	$(SIGNOFF) run signoff/salu_bank_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/salu_bank_eco
signoff-salu_eco: eco-top
	$(SIGNOFF) run signoff/salu_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/salu_eco
signoff-salu_eco2: eco2-top eco2-top-except
	$(SIGNOFF) run signoff/salu_eco2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/salu_eco2

own-checks: flat-timing port-budgets vt-share crossing-skew cell-kinds layout-check gate checks-faults
layout-check layout-check-fault: bank-vars top-vars

CI_STEPS ?= lock bench eco-function eco2-function function synth place check-floorplan early layout layout-signoff layout-port-budgets \
  equivalence gate

ci:
	@mkdir -p build/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    verdict=PASS; passed=$$((passed + 1)); \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	  grep -h "^SIGNOFF\|^LOCK\|PASS\|FAIL" build/ci/$$step.log | tail -15 | sed 's/^/  /'; \
	  test $$verdict = PASS || tail -40 build/ci/$$step.log | sed 's/^/  | /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
