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

# Repair rounds on OpenROAD's extraction, at most ECO_REPAIR_ROUNDS; the
# rounds end at the first extraction with setup slack of ECO_SETUP_AIM and
# no hold, slew or load miss. Each round aims at the flow's setup margin of
# 10 ps, and past round 2 gains a few ps a round at most (0.2, 3.9, 2.9 and
# 4.0 ps in the first ECO). Sign-off read release 1.2's bank 1.4 ps better
# than this extraction, and flat timing 1.4 ps worse than sign-off, so 3 ps
# here leaves about 3 ps in flat timing.
ECO_REPAIR_ROUNDS = 5
ECO_SETUP_AIM = 3

$(eval $(call content_stamp,eco-bank,$(FLOW_ROOT)/flow/eco/eco.mk $(FLOW_ROOT)/flow/eco/scan_view.py \
  $(FLOW_ROOT)/flow/eco/bank_netlist.tcl $(FLOW_ROOT)/flow/eco/bank_repair.tcl \
  $(FLOW_ROOT)/flow/common/open_extract.tcl $(FLOW_ROOT)/tools/eco_route.tcl $(FLOW_ROOT)/tools/eco_netlist.tcl \
  $(FLOW_ROOT)/tools/eco_repair.tcl))

ECO_BANK_FLOW = $(MAKE) --no-print-directory -C $(ECO_BANK_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BANK_CLOSING) WORK_HOME=$(ECO_BANK_WORK) NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(shell command -v $(PNR_EXE)) \
  -o $(ECO_BANK_RESULTS)/1_2_yosys.v -o $(ECO_BANK_RESULTS)/1_2_yosys.sdc

.PHONY: eco-bank eco-bank-netlist eco-bank-route
eco-bank: $(ECO_BANK)/final.gds
eco-bank-netlist: $(ECO_BANK_RESULTS)/5_4_eco_netlist.odb
eco-bank-route: $(ECO_BANK_RESULTS)/5_route.odb

# the patched RTL's netlist, with the scan connections of the routed bank
build/eco/salu_bank/synth.v: tools/synth.tcl build/eco/bench.f $(BANK_SDC)
	$(call synthesize,salu_bank,$(ECO_BANK_RTL),$(SLOW_CELL_LIBS) $(REGFILE_LIB),constraints/salu_bank_func.sdc,)

build/eco/salu_bank/synth_scan.v: build/eco/salu_bank/synth.v $(FLOW_ROOT)/build/salu_bank/final.gds $(FLOW_ROOT)/flow/eco/scan_view.py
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
	  ECO_REPLACED=$(ECO_BANK)/replaced_netlist.txt ECO_START_CELLS=$(ECO_BANK)/start_cells.txt \
	  ECO_OUT=$(ECO_BANK_RESULTS)/5_5_eco_repair_0.odb ECO_DEF_OUT=$(ECO_BANK_RESULTS)/5_5_eco_repair_0.def \
	  > /dev/null || { tail -5 $(ECO_BANK_LOGS)/5_4_eco_netlist.log; exit 1; }
	grep -h "$(ECO_NETLIST_SUMMARY)\|FLW-096" $(ECO_BANK_LOGS)/5_4_eco_netlist.log
	cp $(ECO_BANK_RESULTS)/5_5_eco_repair_0.odb $@

# repair rounds, each on OpenROAD's extraction of the round before; the
# fillers go in once the last round has placed its cells, since the repair
# takes sites under fillers for used ones
$(ECO_BANK_RESULTS)/5_route.odb: $(ECO_BANK_RESULTS)/5_4_eco_netlist.odb
	rm -f $(ECO_BANK_RESULTS)/5_5_eco_repair_*.status $(ECO_BANK_RESULTS)/5_5_eco_repair_*.resized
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
	    ECO_REPAIR_RESIZED=$(ECO_BANK_RESULTS)/5_5_eco_repair_$$round.resized \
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
	cp $(ECO_BANK_RESULTS)/5_5_eco_repair_$$round.odb $(ECO_BANK_RESULTS)/5_2_route.odb
	cat $(ECO_BANK)/replaced_netlist.txt $(ECO_BANK_RESULTS)/5_5_eco_repair_*.resized | LC_ALL=C sort -u \
	  > $(ECO_BANK)/replaced_cells.txt
	cp $(BANK_RESULTS)/5_1_grt.sdc $(BANK_RESULTS)/5_route.sdc $(ECO_BANK_RESULTS)/
	rm -f $@ $(ECO_BANK_RESULTS)/5_3_fillcell.odb
	$(ECO_BANK_FLOW) do-5_3_fillcell do-5_route

# The frozen placement's exceptions: the start cells that the ECO removed,
# replaced, or resized where the larger cell had to move. The list is
# generated and committed, as sign-off reads it from signoff/.
.PHONY: eco-bank-except
eco-bank-except: $(ECO_BANK)/final.gds
	python3 flow/eco/except_toml.py --start $(ECO_BANK)/start_cells.txt --changed $(ECO_BANK)/replaced_cells.txt \
	  --def $(ECO_BANK)/final.def > $(ECO_BANK)/except.toml
	cmp -s $(ECO_BANK)/except.toml signoff/salu_bank_eco.except.toml || cp $(ECO_BANK)/except.toml signoff/salu_bank_eco.except.toml

# the final stage as the release's, on the ECO database
$(ECO_BANK)/final.gds: $(ECO_BANK_RESULTS)/5_route.odb
	$(ECO_BANK_FLOW) clean_finish do-finish do-gds
	cp $(ECO_BANK_RESULTS)/6_final.def $(ECO_BANK)/final.def
	cp $(ECO_BANK_RESULTS)/6_final.v $(ECO_BANK)/final.v
	cp $(ECO_BANK_RESULTS)/6_final.gds $@
