# ECO 2 on release 1.3's routed top: the control port takes the patched
# RTL's logic, and the banks stay release 1.3's (ECO 1).
ECO2_ROOT = $(FLOW_ROOT)/build/eco2
ECO2_TOP_RTL = $(patsubst rtl/%,build/eco2/rtl/%,$(TOP_RTL))

ECO2_TOP = $(ECO2_ROOT)/salu
ECO2_TOP_WORK = $(ECO2_TOP)/flow
ECO2_TOP_RESULTS = $(ECO2_TOP_WORK)/results/asap7/salu/base
ECO2_TOP_LOGS = $(ECO2_TOP_WORK)/logs/asap7/salu/base

# Repair rounds on OpenROAD's extraction, at most ECO2_REPAIR_ROUNDS. They
# end at the first extraction with setup slack of ECO2_SETUP_AIM, hold
# slack of ECO2_HOLD_AIM and no slew or load miss.
ECO2_REPAIR_ROUNDS = 3
ECO2_SETUP_AIM = 10
ECO2_HOLD_AIM = 0

$(eval $(call content_stamp,eco2-top,$(FLOW_ROOT)/flow/eco/eco2.mk $(FLOW_ROOT)/flow/eco/scan_connect.py \
  $(FLOW_ROOT)/flow/eco/netlist_update.tcl $(FLOW_ROOT)/flow/eco/repair_round.tcl \
  $(FLOW_ROOT)/flow/common/open_extract.tcl $(FLOW_ROOT)/tools/eco_route.tcl $(FLOW_ROOT)/tools/eco_netlist.tcl \
  $(FLOW_ROOT)/tools/eco_repair.tcl))

ECO2_TOP_FLOW = $(MAKE) --no-print-directory -C $(ECO2_TOP_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CLOSING) WORK_HOME=$(ECO2_TOP_WORK) NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(shell command -v $(PNR_EXE)) BANK_VIEWS=$(ECO_BANK_VIEWS) ADDITIONAL_GDS=$(ECO_BANK)/final.gds \
  -o $(ECO2_TOP_RESULTS)/1_2_yosys.v -o $(ECO2_TOP_RESULTS)/1_2_yosys.sdc

.PHONY: eco2-top eco2-top-netlist eco2-top-route eco2-top-image
eco2-top: $(ECO2_TOP)/final.gds
eco2-top-netlist: $(ECO2_TOP_RESULTS)/5_4_eco_netlist.odb
eco2-top-route: $(ECO2_TOP_RESULTS)/5_route.odb

eco2-top-image: eco2-top
	$(call layout_image,$(ECO2_TOP)/final.def,$(PLATFORM_LEFS) $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef \
	  $(ECO_BANK_VIEWS)/salu_bank.lef,$(ECO2_TOP)/final.png)

# The patched RTL's netlist, the banks black boxes timed by release 1.3's
# bank view, with the scan connections of the routed top. It is made again
# when the RTL or its patches change, not for a change of the testbench.
ECO_RTL_PATCHES = eco/rtl.patch eco/eco2_rtl.patch
$(eval $(call content_stamp,eco2-rtl,$(ECO_RTL_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv)))

build/eco2/salu/synth.v: tools/synth.tcl $(call stamp,eco2-rtl) $(TOP_SDC) $(ECO_BANK_VIEWS)/salu_bank.lef | build/eco2/bench.f
	$(call synthesize,salu,$(ECO2_TOP_RTL),$(SLOW_CELL_LIBS) $(PROGRAM_RAM_LIB) $(ECO_BANK_VIEWS)/salu_bank_slow.lib,constraints/salu_func.sdc,salu_bank)

build/eco2/salu/synth_scan.v: build/eco2/salu/synth.v $(ECO_TOP)/final.gds $(FLOW_ROOT)/flow/eco/scan_connect.py
	python3 flow/eco/scan_connect.py --routed $(ECO_TOP)/final.v --synthesized $< --out $@

# the netlist ECO on a copy of release 1.3's final database
$(ECO2_TOP_RESULTS)/5_4_eco_netlist.odb: build/eco2/salu/synth_scan.v $(ECO_TOP)/final.gds $(call stamp,eco2-top)
	rm -rf $(ECO2_TOP_WORK)
	$(call flow_inputs,build/eco2/salu/synth.v,$(TOP_FLOW_SDC),$(ECO2_TOP_RESULTS))
	mkdir -p $(ECO2_TOP_LOGS)
	cp $(ECO_TOP_RESULTS)/6_final.odb $(ECO2_TOP_RESULTS)/5_3_start.odb
	$(ECO2_TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/netlist_update.tcl RUN_LOG_NAME_STEM=5_4_eco_netlist \
	  ECO_START=5_3_start.odb ECO_SDC=1_2_yosys.sdc ECO_NETLIST=$(FLOW_ROOT)/build/eco2/salu/synth_scan.v \
	  ECO_ROUTE_TCL=$(FLOW_ROOT)/tools/eco_route.tcl ECO_NETLIST_TCL=$(FLOW_ROOT)/tools/eco_netlist.tcl \
	  ECO_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules ECO_ADDED=$(ECO2_TOP)/added_cells.txt \
	  ECO_REPLACED=$(ECO2_TOP)/replaced_netlist.txt ECO_START_CELLS=$(ECO2_TOP)/start_cells.txt \
	  ECO_OUT=$(ECO2_TOP_RESULTS)/5_5_eco_repair_0.odb ECO_DEF_OUT=$(ECO2_TOP_RESULTS)/5_5_eco_repair_0.def \
	  > /dev/null || { tail -5 $(ECO2_TOP_LOGS)/5_4_eco_netlist.log; exit 1; }
	grep -h "$(ECO_NETLIST_SUMMARY)\|FLW-096\|FLW-96" $(ECO2_TOP_LOGS)/5_4_eco_netlist.log
	cp $(ECO2_TOP_RESULTS)/5_5_eco_repair_0.odb $@

# repair rounds, each on OpenROAD's extraction of the round before; the
# fillers go in again once the last round has placed its cells
$(ECO2_TOP_RESULTS)/5_route.odb: $(ECO2_TOP_RESULTS)/5_4_eco_netlist.odb
	rm -f $(ECO2_TOP_RESULTS)/5_5_eco_repair_*.status $(ECO2_TOP_RESULTS)/5_5_eco_repair_*.resized
	round=0; while :; do \
	  check=0; if [ $$round -ge $(ECO2_REPAIR_ROUNDS) ]; then check=1; fi; \
	  cd $(FLOW_ROOT) && EXTRACT_LEFS="$(PLATFORM_LEFS) $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef $(ECO_BANK_VIEWS)/salu_bank.lef" \
	    EXTRACT_DEF=$(ECO2_TOP_RESULTS)/5_5_eco_repair_$$round.def \
	    EXTRACT_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules EXTRACT_RC=$(FLOW_PLATFORM)/setRC.tcl \
	    EXTRACT_SPEF=$(ECO2_TOP_RESULTS)/5_5_eco_repair_$$round.spef \
	    openroad -no_splash -threads $(NUM_CORES) -exit flow/common/open_extract.tcl \
	    > $(ECO2_TOP_LOGS)/5_5_extract_$$round.log 2>&1 || { tail -5 $(ECO2_TOP_LOGS)/5_5_extract_$$round.log; exit 1; }; \
	  $(ECO2_TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/repair_round.tcl RUN_LOG_NAME_STEM=5_5_eco_repair_$$round \
	    ECO_REPAIR_IN=5_5_eco_repair_$$round.odb ECO_SDC=1_2_yosys.sdc \
	    ECO_REPAIR_SPEF=$(ECO2_TOP_RESULTS)/5_5_eco_repair_$$round.spef ECO_REPAIR_CHECK=$$check \
	    ECO_REPAIR_TCL=$(FLOW_ROOT)/tools/eco_repair.tcl ECO_SETUP_AIM=$(ECO2_SETUP_AIM) ECO_HOLD_AIM=$(ECO2_HOLD_AIM) \
	    ECO_ROUTE_TCL=$(FLOW_ROOT)/tools/eco_route.tcl ECO_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
	    ECO_REPAIR_OUT=$(ECO2_TOP_RESULTS)/5_5_eco_repair_$$((round + 1)).odb \
	    ECO_REPAIR_DEF=$(ECO2_TOP_RESULTS)/5_5_eco_repair_$$((round + 1)).def \
	    ECO_REPAIR_STATUS=$(ECO2_TOP_RESULTS)/5_5_eco_repair_$$round.status \
	    ECO_REPAIR_RESIZED=$(ECO2_TOP_RESULTS)/5_5_eco_repair_$$round.resized \
	    > /dev/null || { tail -5 $(ECO2_TOP_LOGS)/5_5_eco_repair_$$round.log; exit 1; }; \
	  grep -h "FLW-097\|FLW-970\|FLW-971" $(ECO2_TOP_LOGS)/5_5_eco_repair_$$round.log; \
	  status=$$(cat $(ECO2_TOP_RESULTS)/5_5_eco_repair_$$round.status); \
	  case $$status in \
	    clean) break ;; \
	    repaired) round=$$((round + 1)) ;; \
	    *) echo "the top's ECO still misses its aims after round $$round"; exit 1 ;; \
	  esac; \
	done; \
	echo "top ECO: within the aims on OpenROAD's extraction after $$round repair rounds"; \
	cp $(ECO2_TOP_RESULTS)/5_5_eco_repair_$$round.odb $(ECO2_TOP_RESULTS)/5_2_route.odb
	touch $(ECO2_TOP_RESULTS)/5_5_eco_repair_0.resized
	cat $(ECO2_TOP)/replaced_netlist.txt $(ECO2_TOP_RESULTS)/5_5_eco_repair_*.resized | LC_ALL=C sort -u \
	  > $(ECO2_TOP)/replaced_cells.txt
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_route.sdc $(ECO2_TOP_RESULTS)/
	rm -f $@ $(ECO2_TOP_RESULTS)/5_3_fillcell.odb
	$(ECO2_TOP_FLOW) do-5_3_fillcell do-5_route

# The frozen placement's exceptions, generated and committed, since sign-off
# reads them from signoff/
.PHONY: eco2-top-except
eco2-top-except: $(ECO2_TOP)/final.gds
	python3 flow/eco/except_toml.py --start $(ECO2_TOP)/start_cells.txt --changed $(ECO2_TOP)/replaced_cells.txt \
	  --def $(ECO2_TOP)/final.def --target eco2-top-except --eco "the top's ECO 2" > $(ECO2_TOP)/except.toml
	cmp -s $(ECO2_TOP)/except.toml signoff/salu_eco2.except.toml || cp $(ECO2_TOP)/except.toml signoff/salu_eco2.except.toml

# the final stage as the release's, on the ECO database, with the ECO banks merged
$(ECO2_TOP)/final.gds: $(ECO2_TOP_RESULTS)/5_route.odb
	$(ECO2_TOP_FLOW) clean_finish do-finish do-gds
	cp $(ECO2_TOP_RESULTS)/6_final.def $(ECO2_TOP)/final.def
	cp $(ECO2_TOP_RESULTS)/6_final.v $(ECO2_TOP)/final.v
	cp $(ECO2_TOP_RESULTS)/6_final.gds $@

# Timing views and abstract of the ECO 2 top, on the ECO bank's views and
# the parasitics of the top's own sign-off run
ECO2_TOP_VIEWS = $(ECO2_TOP)/views
ECO2_TOP_SIGNOFF_DIR = $(FLOW_ROOT)/build/signoff/salu_eco2

.PHONY: eco2-top-views
eco2-top-views: $(ECO2_TOP_VIEWS)/salu.lef

$(ECO2_TOP_SIGNOFF_DIR)/parasitics/%.spef:
	@echo "no '$@': the ECO 2 top's views need its sign-off run first (make signoff-salu_eco2)"; exit 1

$(ECO2_TOP_VIEWS)/salu.lef: $(ECO2_TOP)/final.gds $(FLOW_ROOT)/flow/common/write_views.tcl \
  $(addprefix $(ECO2_TOP_SIGNOFF_DIR)/parasitics/,SS.spef TT.spef FF.spef)
	$(call top_views,$(ECO2_TOP_VIEWS),$(ECO2_TOP_RESULTS)/6_final.odb,$(ECO2_TOP_SIGNOFF_DIR),$(ECO_BANK_VIEWS))
