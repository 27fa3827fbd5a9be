# ECO 1 on release 1.2's routed databases: the bank takes the patched RTL's
# logic, and the top is signed off again on the ECO bank's views with its
# own netlist, placement and wiring unchanged.
ECO_ROOT = $(FLOW_ROOT)/build/eco
ECO_RTL_DIR = build/eco/rtl
ECO_BANK_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(BANK_RTL))

ECO_BANK = $(ECO_ROOT)/salu_bank
ECO_BANK_WORK = $(ECO_BANK)/flow
ECO_BANK_RESULTS = $(ECO_BANK_WORK)/results/asap7/salu_bank/base
ECO_BANK_LOGS = $(ECO_BANK_WORK)/logs/asap7/salu_bank/base
ECO_BANK_VIEWS = $(ECO_BANK)/views

# Repair rounds on OpenROAD's extraction; the round after the last only
# counts. Each round's repair aims at the flow's setup margin of 10 ps, and
# the rounds end once setup slack is 5 ps: rounds 3 to 5 of the first ECO
# read 5.4, 5.1 and 4.8 ps and gained nothing more.
ECO_REPAIR_ROUNDS = 3
ECO_SETUP_AIM = 5

$(eval $(call content_stamp,eco-bank,$(FLOW_ROOT)/flow/eco/eco.mk $(FLOW_ROOT)/flow/eco/scan_view.py \
  $(FLOW_ROOT)/flow/eco/bank_netlist.tcl $(FLOW_ROOT)/flow/eco/bank_repair.tcl \
  $(FLOW_ROOT)/flow/common/open_extract.tcl $(FLOW_ROOT)/tools/eco_route.tcl $(FLOW_ROOT)/tools/eco_netlist.tcl \
  $(FLOW_ROOT)/tools/eco_repair.tcl))

ECO_BANK_FLOW = $(MAKE) --no-print-directory -C $(ECO_BANK_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BANK_CLOSING) WORK_HOME=$(ECO_BANK_WORK) NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(shell command -v $(PNR_EXE)) \
  -o $(ECO_BANK_RESULTS)/1_2_yosys.v -o $(ECO_BANK_RESULTS)/1_2_yosys.sdc

.PHONY: eco eco-bank eco-bank-netlist eco-bank-route eco-bank-views eco-top eco-bank-image
eco: eco-bank-views eco-top
eco-bank: $(ECO_BANK)/final.gds
eco-bank-netlist: $(ECO_BANK_RESULTS)/5_4_eco_netlist.odb
eco-bank-route: $(ECO_BANK_RESULTS)/5_route.odb
eco-bank-views: $(ECO_BANK_VIEWS)/salu_bank.lef

# the patched RTL's netlist, with the scan connections of the routed bank
build/eco/salu_bank/synth.v: tools/synth.tcl build/eco/bench.f $(BANK_SDC)
	$(call synthesize,salu_bank,$(ECO_BANK_RTL),$(SLOW_CELL_LIBS) $(REGFILE_LIB),constraints/salu_bank_func.sdc,)

build/eco/salu_bank/synth_scan.v: build/eco/salu_bank/synth.v build/salu_bank/final.v $(FLOW_ROOT)/flow/eco/scan_view.py
	python3 flow/eco/scan_view.py --routed build/salu_bank/final.v --synthesized $< --out $@

# the netlist ECO on a copy of release 1.2's final database
$(ECO_BANK_RESULTS)/5_4_eco_netlist.odb: build/eco/salu_bank/synth_scan.v $(FLOW_ROOT)/build/salu_bank/final.gds $(call stamp,eco-bank)
	rm -rf $(ECO_BANK_WORK)
	$(call flow_inputs,build/eco/salu_bank/synth.v,$(BANK_FLOW_SDC),$(ECO_BANK_RESULTS))
	cp $(BANK_RESULTS)/6_final.odb $(ECO_BANK_RESULTS)/5_3_start.odb
	$(ECO_BANK_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/bank_netlist.tcl RUN_LOG_NAME_STEM=5_4_eco_netlist \
	  ECO_START=5_3_start.odb ECO_SDC=1_2_yosys.sdc ECO_NETLIST=$(FLOW_ROOT)/build/eco/salu_bank/synth_scan.v \
	  ECO_ROUTE_TCL=$(FLOW_ROOT)/tools/eco_route.tcl ECO_NETLIST_TCL=$(FLOW_ROOT)/tools/eco_netlist.tcl \
	  ECO_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules ECO_ADDED=$(ECO_BANK)/added_cells.txt \
	  ECO_OUT=$(ECO_BANK_RESULTS)/5_5_eco_repair_0.odb ECO_DEF_OUT=$(ECO_BANK_RESULTS)/5_5_eco_repair_0.def \
	  > /dev/null || { tail -5 $(ECO_BANK_LOGS)/5_4_eco_netlist.log; exit 1; }
	grep -h "ECO-002\|FLW-096" $(ECO_BANK_LOGS)/5_4_eco_netlist.log
	cp $(ECO_BANK_RESULTS)/5_5_eco_repair_0.odb $@

# repair rounds, each on OpenROAD's extraction of the round before
$(ECO_BANK_RESULTS)/5_route.odb: $(ECO_BANK_RESULTS)/5_4_eco_netlist.odb
	rm -f $(ECO_BANK_RESULTS)/5_5_eco_repair_*.status
	round=0; while :; do \
	  check=0; if [ $$round -ge $(ECO_REPAIR_ROUNDS) ]; then check=1; fi; \
	  cd $(FLOW_ROOT) && EXTRACT_LEFS="$(BANK_LEFS)" EXTRACT_DEF=$(ECO_BANK_RESULTS)/5_5_eco_repair_$$round.def \
	    EXTRACT_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules EXTRACT_RC=$(FLOW_PLATFORM)/setRC.tcl \
	    EXTRACT_SPEF=$(ECO_BANK_RESULTS)/5_5_eco_repair_$$round.spef \
	    openroad -no_splash -threads $(NUM_CORES) -exit flow/common/open_extract.tcl \
	    > $(ECO_BANK_LOGS)/5_5_extract_$$round.log 2>&1 || { tail -5 $(ECO_BANK_LOGS)/5_5_extract_$$round.log; exit 1; }; \
	  $(ECO_BANK_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/bank_repair.tcl RUN_LOG_NAME_STEM=5_5_eco_repair_$$round \
	    ECO_REPAIR_IN=5_5_eco_repair_$$round.odb ECO_SDC=1_2_yosys.sdc \
	    ECO_REPAIR_SPEF=$(ECO_BANK_RESULTS)/5_5_eco_repair_$$round.spef ECO_REPAIR_CHECK=$$check \
	    ECO_REPAIR_TCL=$(FLOW_ROOT)/tools/eco_repair.tcl ECO_SETUP_AIM=$(ECO_SETUP_AIM) \
	    ECO_ROUTE_TCL=$(FLOW_ROOT)/tools/eco_route.tcl ECO_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
	    ECO_REPAIR_OUT=$(ECO_BANK_RESULTS)/5_5_eco_repair_$$((round + 1)).odb \
	    ECO_REPAIR_DEF=$(ECO_BANK_RESULTS)/5_5_eco_repair_$$((round + 1)).def \
	    ECO_REPAIR_STATUS=$(ECO_BANK_RESULTS)/5_5_eco_repair_$$round.status \
	    > /dev/null || { tail -5 $(ECO_BANK_LOGS)/5_5_eco_repair_$$round.log; exit 1; }; \
	  grep -h "FLW-097" $(ECO_BANK_LOGS)/5_5_eco_repair_$$round.log; \
	  status=$$(cat $(ECO_BANK_RESULTS)/5_5_eco_repair_$$round.status); \
	  case $$status in \
	    clean) break ;; \
	    repaired) round=$$((round + 1)) ;; \
	    *) echo "the bank's ECO still misses its margins after round $$round"; exit 1 ;; \
	  esac; \
	done; \
	echo "bank ECO: within the margins on OpenROAD's extraction after $$round repair rounds"; \
	cp $(ECO_BANK_RESULTS)/5_5_eco_repair_$$round.odb $@.new
	cp $(BANK_RESULTS)/5_route.sdc $(ECO_BANK_RESULTS)/5_route.sdc
	mv $@.new $@

# the final stage as the release's, on the ECO database
$(ECO_BANK)/final.gds: $(ECO_BANK_RESULTS)/5_route.odb
	$(ECO_BANK_FLOW) clean_finish do-finish do-gds
	cp $(ECO_BANK_RESULTS)/6_final.def $(ECO_BANK)/final.def
	cp $(ECO_BANK_RESULTS)/6_final.v $(ECO_BANK)/final.v
	cp $(ECO_BANK_RESULTS)/6_final.gds $@

eco-bank-image: eco-bank
	$(call layout_image,$(ECO_BANK)/final.def,$(BANK_LEFS),$(ECO_BANK)/final.png)

$(ECO_BANK_VIEWS)/salu_bank.lef: $(ECO_BANK)/final.gds $(FLOW_ROOT)/flow/common/write_views.tcl
	mkdir -p $(ECO_BANK_VIEWS)
	for corner in slow typical fast; do \
	  cd $(FLOW_ROOT) && VIEW_CORNER=$$corner VIEW_DB=$(ECO_BANK_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(ECO_BANK_RESULTS)/6_final.spef \
	    VIEW_SDC=$(BANK_FLOW_SDC) VIEW_DIR=$(ECO_BANK_VIEWS) VIEW_DESIGN=salu_bank \
	    VIEW_MACRO_LIBS=$(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
	    $(shell command -v $(PNR_EXE)) -no_splash -exit flow/common/write_views.tcl \
	    > $(ECO_BANK_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

# The top keeps release 1.2's netlist, placement and wiring. Only its GDS is
# merged again, with the ECO bank's layout.
ECO_TOP = $(ECO_ROOT)/salu
ECO_TOP_WORK = $(ECO_TOP)/flow
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/salu/base

eco-top: $(ECO_TOP)/final.gds

# The stock flow's GDS stage writes its log into a folder that only its
# earlier stages make, so the folder is made here.
$(ECO_TOP)/final.gds: $(FLOW_ROOT)/build/salu/final.gds $(ECO_BANK)/final.gds $(ECO_BANK_VIEWS)/salu_bank.lef
	rm -rf $(ECO_TOP_WORK)
	$(call flow_inputs,build/salu/synth.v,$(TOP_FLOW_SDC),$(ECO_TOP_RESULTS))
	mkdir -p $(ECO_TOP_WORK)/logs/asap7/salu/base
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/
	$(MAKE) --no-print-directory -C $(ECO_TOP_WORK) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(TOP_CLOSING) WORK_HOME=$(ECO_TOP_WORK) NUM_CORES=$(NUM_CORES) \
	  OPENROAD_EXE=$(shell command -v $(PNR_EXE)) BANK_VIEWS=$(ECO_BANK_VIEWS) ADDITIONAL_GDS=$(ECO_BANK)/final.gds \
	  -o $(ECO_TOP_RESULTS)/1_2_yosys.v -o $(ECO_TOP_RESULTS)/1_2_yosys.sdc do-gds
	cp $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP)/final.def
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP)/final.v
	cp $(ECO_TOP_RESULTS)/6_final.gds $@

# Timing views and abstract of the ECO top, on the ECO bank's views. They are
# written again after a new sign-off run of the top, on its parasitics.
ECO_TOP_VIEWS = $(ECO_TOP)/views
ECO_TOP_SIGNOFF_DIR = $(FLOW_ROOT)/build/signoff/salu_eco

.PHONY: eco-top-views
eco-top-views: $(ECO_TOP_VIEWS)/salu.lef

$(ECO_TOP_VIEWS)/salu.lef: $(ECO_TOP)/final.gds $(FLOW_ROOT)/flow/common/write_views.tcl \
  $(addprefix $(ECO_TOP_SIGNOFF_DIR)/parasitics/,SS.spef TT.spef FF.spef)
	$(call top_views,$(ECO_TOP_VIEWS),$(ECO_TOP_RESULTS)/6_final.odb,$(ECO_TOP_SIGNOFF_DIR),$(ECO_BANK_VIEWS))
