.PHONY: eco eco-bank-views eco-top eco-bank-image
eco: eco-bank-views eco-top
eco-bank-views: $(ECO_BANK_VIEWS)/salu_bank.lef

eco-bank-image: eco-bank
	$(call layout_image,$(ECO_BANK)/final.def,$(BANK_LEFS),$(ECO_BANK)/final.png)

# The bank's views are timed on the parasitics of its ECO sign-off run, the
# extraction that the ECO repaired on. On the router's own extraction its
# worst internal path read 5 ps short, and the view's minimum period then
# failed the top's sign-off at every bank's clock pin.
ECO_BANK_SIGNOFF_DIR = $(FLOW_ROOT)/build/signoff/salu_bank_eco

$(ECO_BANK_SIGNOFF_DIR)/parasitics/%.spef:
	@echo "no '$@': the ECO bank's views need its sign-off run first (make signoff-salu_bank_eco)"; exit 1

$(ECO_BANK_VIEWS)/salu_bank.lef: $(ECO_BANK)/final.gds $(FLOW_ROOT)/flow/common/write_views.tcl \
  $(addprefix $(ECO_BANK_SIGNOFF_DIR)/parasitics/,SS.spef TT.spef FF.spef)
	mkdir -p $(ECO_BANK_VIEWS)
	for corner in slow typical fast; do \
	  cd $(FLOW_ROOT) && VIEW_CORNER=$$corner VIEW_DB=$(ECO_BANK_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(ECO_BANK_SIGNOFF_DIR)/parasitics/%p.spef \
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

$(ECO_TOP_SIGNOFF_DIR)/parasitics/%.spef:
	@echo "no '$@': the ECO top's views need its sign-off run first (make signoff-salu_eco)"; exit 1

$(ECO_TOP_VIEWS)/salu.lef: $(ECO_TOP)/final.gds $(FLOW_ROOT)/flow/common/write_views.tcl \
  $(addprefix $(ECO_TOP_SIGNOFF_DIR)/parasitics/,SS.spef TT.spef FF.spef)
	$(call top_views,$(ECO_TOP_VIEWS),$(ECO_TOP_RESULTS)/6_final.odb,$(ECO_TOP_SIGNOFF_DIR),$(ECO_BANK_VIEWS))
