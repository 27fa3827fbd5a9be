FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifeq ($(origin PNR_EXE),undefined)
include $(FLOW_ROOT)/tools/tools.mk
endif

NUM_CORES ?= 8
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7

# A stage is redone when the content of its inputs changes, not their dates.
# A stamp holds the inputs' checksums and is rewritten only when they differ,
# so a stage that depends on it sees a newer date only then.
STAMPS = $(FLOW_ROOT)/build/stamps
stamp = $(STAMPS)/$(1).sha256

define content_stamp
$(call stamp,$(1)): $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# the stock flow, run in a level's work folder on a netlist made beforehand;
# -o keeps it from synthesizing that netlist again
define stock_flow
	mkdir -p $(1)
	$(MAKE) --no-print-directory -C $(1) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(2) WORK_HOME=$(1) NUM_CORES=$(NUM_CORES) \
	  OPENROAD_EXE=$(shell command -v $(PNR_EXE)) \
	  -o $(3)/1_2_yosys.v -o $(3)/1_2_yosys.sdc $(4)
endef

# the flow reads its constraints through a stub, so that a constraint file
# still finds the files it sources beside itself
define flow_inputs
	mkdir -p $(3)
	cp $(1) $(3)/1_2_yosys.v
	echo "source $(abspath $(2))" > $(3)/1_2_yosys.sdc
endef

# OpenROAD proper draws the pictures, from DEF
define layout_image
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_LEFS="$(2)" IMAGE_FILE=$(3) \
	  openroad -no_splash -exit $(FLOW_ROOT)/flow/common/save_image.tcl > $(3:.png=.log) 2>&1
endef

# a global route of a placed level, to see its congestion before the tree is built
define trial_route
	cd $(FLOW_ROOT) && ROUTE_DB=$(1) ROUTE_LAYERS=$(2) ROUTE_REPORT=$(3).rpt \
	  $(shell command -v $(PNR_EXE)) -no_splash -threads $(NUM_CORES) -exit flow/common/trial_route.tcl \
	  > $(3).log 2>&1
	grep -A10 "Final congestion report" $(3).log
	grep -E "GRT-90(10|11|12)|GRT-0018" $(3).log
endef

# the placed design against the level's targets, with the settings the flow recorded
define floorplan_check
	cd $(FLOW_ROOT) && CHECK_DEF=$(1) CHECK_LEFS="$(2)" CHECK_VARS=$(3) CHECK_TARGETS=$(4) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl
endef

FLOW_HOOKS = $(addprefix $(FLOW_ROOT)/flow/common/,floorplan_repair.tcl reserve.tcl sequential_lvt.tcl scan_swap.tcl \
  scan_stitch.tcl scan_enable_tree.tcl tapcell.tcl write_placed_def.tcl)

PLATFORM_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# bank
BANK_WORK = $(FLOW_ROOT)/build/salu_bank/flow
BANK_RESULTS = $(BANK_WORK)/results/asap7/salu_bank/base
BANK_CONFIG = $(FLOW_ROOT)/flow/bank/config.mk
BANK_CLOSING = $(FLOW_ROOT)/flow/bank/closing.mk
BANK_FLOW_SDC ?= $(FLOW_ROOT)/constraints/salu_bank_func.sdc
BANK_VIEWS = $(FLOW_ROOT)/build/salu_bank/views
BANK_LEFS = $(PLATFORM_LEFS) $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef

CLOSING_HOOKS = $(addprefix $(FLOW_ROOT)/flow/common/,cts_prepare.tcl macro_clock.tcl clock_balance.tcl scan_reorder.tcl \
  cts_repair.tcl) \
  $(FLOW_ROOT)/tools/layout.mk
ROUTE_HOOKS = $(FLOW_ROOT)/flow/common/macro_pin_access.tcl

$(eval $(call content_stamp,bank-netlist,build/salu_bank/synth.v $(wildcard constraints/salu_bank_*.sdc)))
$(eval $(call content_stamp,bank-place,$(BANK_CONFIG) $(FLOW_HOOKS) \
  $(filter-out %/targets.tcl,$(wildcard $(FLOW_ROOT)/flow/bank/*.tcl))))
$(eval $(call content_stamp,bank-cts,$(BANK_CLOSING) $(CLOSING_HOOKS)))
$(eval $(call content_stamp,bank-route,$(ROUTE_HOOKS)))

$(BANK_RESULTS)/1_synth.odb: $(call stamp,bank-netlist)
	$(call flow_inputs,build/salu_bank/synth.v,$(BANK_FLOW_SDC),$(BANK_RESULTS))
	$(call stock_flow,$(BANK_WORK),$(BANK_CONFIG),$(BANK_RESULTS),do-1_synth)

.PHONY: bank-floorplan bank-place bank-report bank-trial-route bank-views bank-check bank-image
bank-floorplan: $(BANK_RESULTS)/1_synth.odb
	$(call stock_flow,$(BANK_WORK),$(BANK_CONFIG),$(BANK_RESULTS),floorplan)

# a changed netlist or flow script rebuilds the level from its floorplan
$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/1_synth.odb $(call stamp,bank-place)
	$(call stock_flow,$(BANK_WORK),$(BANK_CONFIG),$(BANK_RESULTS),clean_floorplan clean_place)
	$(call stock_flow,$(BANK_WORK),$(BANK_CONFIG),$(BANK_RESULTS),place)

bank-place: $(BANK_RESULTS)/3_place.odb

bank-report: bank-place
	cd $(FLOW_ROOT) && REPORT_DB=$(BANK_RESULTS)/3_place.odb REPORT_SDC=$(BANK_FLOW_SDC) \
	  REPORT_LIBS="$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*) \
	  $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib" \
	  $(shell command -v $(PNR_EXE)) -no_splash -exit flow/common/report_placed.tcl \
	  | tee $(FLOW_ROOT)/build/salu_bank/placed_timing.txt

bank-trial-route: bank-place
	$(call trial_route,$(BANK_RESULTS)/3_place.odb,M2-M6,$(FLOW_ROOT)/build/salu_bank/placed_route)

bank-check: bank-place
	$(call stock_flow,$(BANK_WORK),$(BANK_CONFIG),$(BANK_RESULTS),vars)
	$(call floorplan_check,$(BANK_RESULTS)/3_place.def,$(BANK_LEFS),$(BANK_WORK)/objects/asap7/salu_bank/base/vars.tcl,flow/bank/targets.tcl)

bank-image: bank-place
	$(call layout_image,$(BANK_RESULTS)/3_place.def,$(BANK_LEFS),$(FLOW_ROOT)/build/salu_bank/placed.png)

# clock tree, routing and final stages of the bank, each started from the
# database of the stage before, with the closing settings
.PHONY: bank-cts bank-grt bank-route bank-final bank-final-image
bank-cts: $(BANK_RESULTS)/4_cts.odb
bank-grt: $(BANK_RESULTS)/5_1_grt.odb
bank-route: $(BANK_RESULTS)/5_route.odb
bank-final: $(FLOW_ROOT)/build/salu_bank/final.gds

$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb $(call stamp,bank-cts)
	$(call stock_flow,$(BANK_WORK),$(BANK_CLOSING),$(BANK_RESULTS),clean_cts do-cts)

$(BANK_RESULTS)/5_1_grt.odb: $(BANK_RESULTS)/4_cts.odb
	$(call stock_flow,$(BANK_WORK),$(BANK_CLOSING),$(BANK_RESULTS),clean_route do-5_1_grt)
	grep -A10 "Final congestion report" $(BANK_WORK)/logs/asap7/salu_bank/base/5_1_grt.log | tail -11

$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/5_1_grt.odb $(call stamp,bank-route)
	$(call stock_flow,$(BANK_WORK),$(BANK_CLOSING),$(BANK_RESULTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# the DEF, GDS and netlist that sign-off and the top read
$(FLOW_ROOT)/build/salu_bank/final.gds: $(BANK_RESULTS)/5_route.odb
	$(call stock_flow,$(BANK_WORK),$(BANK_CLOSING),$(BANK_RESULTS),clean_finish do-finish do-gds)
	cp $(BANK_RESULTS)/6_final.def $(FLOW_ROOT)/build/salu_bank/final.def
	cp $(BANK_RESULTS)/6_final.v $(FLOW_ROOT)/build/salu_bank/final.v
	cp $(BANK_RESULTS)/6_final.gds $@

bank-final-image: bank-final
	$(call layout_image,$(FLOW_ROOT)/build/salu_bank/final.def,$(BANK_LEFS),$(FLOW_ROOT)/build/salu_bank/final.png)

# Timing views and abstract of the routed bank for the top, on its extracted
# wires and clock tree, one corner a session: with several loaded, the fast
# view takes the slow clock-to-output.
bank-views: $(BANK_VIEWS)/salu_bank.lef

$(addprefix $(BANK_VIEWS)/salu_bank_,slow.lib typical.lib fast.lib): $(BANK_VIEWS)/salu_bank.lef
	test -f $@

$(BANK_VIEWS)/salu_bank.lef: $(FLOW_ROOT)/build/salu_bank/final.gds $(FLOW_ROOT)/flow/common/write_views.tcl
	mkdir -p $(BANK_VIEWS)
	for corner in slow typical fast; do \
	  cd $(FLOW_ROOT) && VIEW_CORNER=$$corner VIEW_DB=$(BANK_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(BANK_RESULTS)/6_final.spef \
	    VIEW_SDC=$(BANK_FLOW_SDC) VIEW_DIR=$(BANK_VIEWS) VIEW_DESIGN=salu_bank \
	    VIEW_MACRO_LIBS=$(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
	    $(shell command -v $(PNR_EXE)) -no_splash -exit flow/common/write_views.tcl \
	    > $(BANK_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

# top, on the routed bank's views
TOP_WORK = $(FLOW_ROOT)/build/salu/flow
TOP_RESULTS = $(TOP_WORK)/results/asap7/salu/base
TOP_CONFIG = $(FLOW_ROOT)/flow/top/config.mk
TOP_CLOSING = $(FLOW_ROOT)/flow/top/closing.mk
TOP_FLOW_SDC ?= $(FLOW_ROOT)/constraints/salu_func.sdc
TOP_LEFS = $(PLATFORM_LEFS) $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef $(BANK_VIEWS)/salu_bank.lef

$(eval $(call content_stamp,top-netlist,build/salu/synth.v $(wildcard constraints/salu_*.sdc) \
  $(BANK_VIEWS)/salu_bank.lef $(addprefix $(BANK_VIEWS)/salu_bank_,slow.lib typical.lib fast.lib)))
$(eval $(call content_stamp,top-place,$(TOP_CONFIG) $(FLOW_HOOKS) \
  $(filter-out %/targets.tcl %/upper_layers.tcl %/clock_prepare.tcl %/eco.tcl %/global_route.tcl,$(wildcard $(FLOW_ROOT)/flow/top/*.tcl))))
$(eval $(call content_stamp,top-cts,$(TOP_CLOSING) $(CLOSING_HOOKS) $(FLOW_ROOT)/flow/top/clock_prepare.tcl))
$(eval $(call content_stamp,top-grt,$(FLOW_ROOT)/flow/top/global_route.tcl $(FLOW_ROOT)/tools/global_route.tcl))
$(eval $(call content_stamp,top-route,$(ROUTE_HOOKS) $(FLOW_ROOT)/tools/detail_route.tcl))
include $(FLOW_ROOT)/flow/top/eco.mk
$(eval $(call content_stamp,top-eco,$(FLOW_ROOT)/flow/top/eco.tcl $(FLOW_ROOT)/flow/top/eco.mk \
  $(FLOW_ROOT)/flow/common/eco_slew.tcl $(FLOW_ROOT)/flow/common/open_extract.tcl $(FLOW_ROOT)/tools/eco_route.tcl))
$(eval $(call content_stamp,top-final,$(FLOW_ROOT)/flow/top/upper_layers.tcl $(FLOW_ROOT)/build/salu_bank/final.gds))

$(TOP_RESULTS)/1_synth.odb: $(call stamp,top-netlist)
	$(call flow_inputs,build/salu/synth.v,$(TOP_FLOW_SDC),$(TOP_RESULTS))
	$(call stock_flow,$(TOP_WORK),$(TOP_CONFIG),$(TOP_RESULTS),do-1_synth)

.PHONY: top-floorplan top-place top-report top-trial-route top-check top-image
top-floorplan: $(TOP_RESULTS)/1_synth.odb
	$(call stock_flow,$(TOP_WORK),$(TOP_CONFIG),$(TOP_RESULTS),floorplan)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_synth.odb $(call stamp,top-place)
	$(call stock_flow,$(TOP_WORK),$(TOP_CONFIG),$(TOP_RESULTS),clean_floorplan clean_place)
	$(call stock_flow,$(TOP_WORK),$(TOP_CONFIG),$(TOP_RESULTS),place)

top-place: $(TOP_RESULTS)/3_place.odb

top-report: top-place
	cd $(FLOW_ROOT) && REPORT_DB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=$(TOP_FLOW_SDC) \
	  REPORT_LIBS="$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*) \
	  $(FLOW_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(BANK_VIEWS)/salu_bank_slow.lib" \
	  $(shell command -v $(PNR_EXE)) -no_splash -exit flow/common/report_placed.tcl \
	  | tee $(FLOW_ROOT)/build/salu/placed_timing.txt

top-trial-route: top-place
	$(call trial_route,$(TOP_RESULTS)/3_place.odb,M2-M7,$(FLOW_ROOT)/build/salu/placed_route)

# the flow's settings as Tcl, which the layout checks read
.PHONY: bank-vars top-vars
bank-vars: bank-place
	$(call stock_flow,$(BANK_WORK),$(BANK_CONFIG),$(BANK_RESULTS),vars)
top-vars: top-place
	$(call stock_flow,$(TOP_WORK),$(TOP_CONFIG),$(TOP_RESULTS),vars)

top-check: top-place
	$(call stock_flow,$(TOP_WORK),$(TOP_CONFIG),$(TOP_RESULTS),vars)
	$(call floorplan_check,$(TOP_RESULTS)/3_place.def,$(TOP_LEFS),$(TOP_WORK)/objects/asap7/salu/base/vars.tcl,flow/top/targets.tcl)

top-image: top-place
	$(call layout_image,$(TOP_RESULTS)/3_place.def,$(TOP_LEFS),$(FLOW_ROOT)/build/salu/placed.png)

# clock tree, routing and final stages of the top
.PHONY: top-cts top-grt top-route top-final top-final-image
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(FLOW_ROOT)/build/salu/final.gds

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call stamp,top-cts)
	$(call stock_flow,$(TOP_WORK),$(TOP_CLOSING),$(TOP_RESULTS),clean_cts do-cts)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call stamp,top-grt)
	$(call stock_flow,$(TOP_WORK),$(TOP_CLOSING),$(TOP_RESULTS),clean_route do-5_1_grt)
	grep -A10 "Final congestion report" $(TOP_WORK)/logs/asap7/salu/base/5_1_grt.log | tail -11

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb $(call stamp,top-route)
	$(call stock_flow,$(TOP_WORK),$(TOP_CLOSING),$(TOP_RESULTS),do-5_2_route do-5_3_fillcell do-5_route.sdc)

# the ECO stage on the routed database, in place of the stock flow's copy of
# it: flow/top/eco.tcl, then rounds of flow/common/eco_slew.tcl on
# OpenROAD's extraction (settings in flow/top/eco.mk)
TOP_ECO = $(TOP_RESULTS)/5_5_eco_slew
TOP_LOGS = $(TOP_WORK)/logs/asap7/salu/base
TOP_FLOW_RUN = $(MAKE) --no-print-directory -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CLOSING) WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(shell command -v $(PNR_EXE)) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc run

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(call stamp,top-eco)
	cd $(FLOW_ROOT) && ECO_IN=$< ECO_OUT=$(TOP_ECO)_0.odb ECO_DEF_OUT=$(TOP_ECO)_0.def \
	  ECO_DRC_REPORT=$(TOP_WORK)/reports/asap7/salu/base/5_4_eco_drc.rpt \
	  $(shell command -v $(PNR_EXE)) -no_splash -threads $(NUM_CORES) -exit flow/top/eco.tcl \
	  > $(TOP_LOGS)/5_4_eco.log 2>&1 || { tail -5 $(TOP_LOGS)/5_4_eco.log; exit 1; }
	grep "FLW-098" $(TOP_LOGS)/5_4_eco.log
	rm -f $(TOP_ECO)_*.status
	round=0; while :; do \
	  check=0; if [ $$round -ge $(TOP_ECO_SLEW_ROUNDS) ]; then check=1; fi; \
	  cd $(FLOW_ROOT) && EXTRACT_LEFS="$(TOP_LEFS)" EXTRACT_DEF=$(TOP_ECO)_$$round.def \
	    EXTRACT_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules EXTRACT_RC=$(FLOW_PLATFORM)/setRC.tcl \
	    EXTRACT_SPEF=$(TOP_ECO)_$$round.spef \
	    openroad -no_splash -threads $(NUM_CORES) -exit flow/common/open_extract.tcl \
	    > $(TOP_LOGS)/5_5_extract_$$round.log 2>&1 || { tail -5 $(TOP_LOGS)/5_5_extract_$$round.log; exit 1; }; \
	  $(TOP_FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_slew.tcl RUN_LOG_NAME_STEM=5_5_eco_slew_$$round \
	    ECO_SLEW_IN=$(notdir $(TOP_ECO))_$$round.odb ECO_SLEW_SDC=5_route.sdc \
	    ECO_SLEW_SPEF=$(TOP_ECO)_$$round.spef ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) \
	    ECO_SLEW_CHECK=$$check ECO_ROUTE_TCL=$(FLOW_ROOT)/tools/eco_route.tcl \
	    ECO_SLEW_OUT=$(TOP_ECO)_$$((round + 1)).odb ECO_SLEW_DEF=$(TOP_ECO)_$$((round + 1)).def \
	    ECO_SLEW_STATUS=$(TOP_ECO)_$$round.status \
	    ECO_DRC_REPORT=$(TOP_WORK)/reports/asap7/salu/base/5_5_eco_drc_$$round.rpt \
	    > /dev/null || { tail -5 $(TOP_LOGS)/5_5_eco_slew_$$round.log; exit 1; }; \
	  grep -h "FLW-099" $(TOP_LOGS)/5_5_eco_slew_$$round.log; \
	  status=$$(cat $(TOP_ECO)_$$round.status); \
	  case $$status in \
	    clean) break ;; \
	    repaired) round=$$((round + 1)) ;; \
	    *) echo "slew or load still over the limits after ECO round $$round"; exit 1 ;; \
	  esac; \
	done; \
	echo "slew ECO: clean on OpenROAD's extraction after $$round repair rounds"; \
	cp $(TOP_ECO)_$$round.odb $@.new
	mv $@.new $@

# the DEF, netlist and GDS with the banks' layout merged in
$(FLOW_ROOT)/build/salu/final.gds: $(TOP_RESULTS)/5_route.odb $(call stamp,top-final)
	$(call stock_flow,$(TOP_WORK),$(TOP_CLOSING),$(TOP_RESULTS),clean_finish do-finish do-gds)
	cp $(TOP_RESULTS)/6_final.def $(FLOW_ROOT)/build/salu/final.def
	cp $(TOP_RESULTS)/6_final.v $(FLOW_ROOT)/build/salu/final.v
	cp $(TOP_RESULTS)/6_final.gds $@

# Timing views and abstract of the routed top for the chip, one corner a
# session, on the parasitics that sign-off extracted at that corner
TOP_VIEWS = $(FLOW_ROOT)/build/salu/views
TOP_SIGNOFF_DIR ?= $(FLOW_ROOT)/build/signoff/salu
.PHONY: top-views
top-views: $(TOP_VIEWS)/salu.lef

# views folder, top database, sign-off run, bank views
define top_views
	mkdir -p $(1)
	for corner in slow typical fast; do \
	  cd $(FLOW_ROOT) && VIEW_CORNER=$$corner VIEW_DB=$(2) \
	    VIEW_SPEF=$(3)/parasitics/%p.spef \
	    VIEW_SDC=$(TOP_FLOW_SDC) VIEW_DIR=$(1) VIEW_DESIGN=salu \
	    VIEW_MACRO_LIBS="$(FLOW_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(4)/salu_bank_%c.lib" \
	    $(shell command -v $(PNR_EXE)) -no_splash -exit flow/common/write_views.tcl \
	    > $(1)/$$corner.log 2>&1 || exit 1; \
	done
endef

$(TOP_VIEWS)/salu.lef: $(FLOW_ROOT)/build/salu/final.gds $(FLOW_ROOT)/flow/common/write_views.tcl
	$(call top_views,$(TOP_VIEWS),$(TOP_RESULTS)/6_final.odb,$(TOP_SIGNOFF_DIR),$(BANK_VIEWS))

top-final-image: top-final
	$(call layout_image,$(FLOW_ROOT)/build/salu/final.def,$(TOP_LEFS),$(FLOW_ROOT)/build/salu/final.png)

# the check must reject a small placed design whose only fault is a pin on the wrong side
CHECK_CASE = tests/cases/floorplan_pin_side

.PHONY: floorplan-check-case
floorplan-check-case:
	mkdir -p $(FLOW_ROOT)/build/floorplan_check
	cd $(FLOW_ROOT) && ! CHECK_DEF=$(CHECK_CASE)/placed.def \
	  CHECK_LEFS="$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
	  CHECK_VARS=$(CHECK_CASE)/settings.tcl CHECK_TARGETS=$(CHECK_CASE)/targets.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > build/floorplan_check/case.log 2>&1
	grep "^FAIL" $(FLOW_ROOT)/build/floorplan_check/case.log
	test "$$(grep -c '^FAIL' $(FLOW_ROOT)/build/floorplan_check/case.log)" = 1
	grep -q "^FAIL  pin sides: 1 misplaced {rtn_value\[0\] on east, not north}" $(FLOW_ROOT)/build/floorplan_check/case.log
