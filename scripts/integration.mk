FIGURES_DIR = $(CHECK_DIR)/integration
FIGURES_FAULTS = $(CHECK_DIR)/faults/integration

# flat session of a corner: corner, log, other settings
define figures_session
	$(call flat_session,func,$(1),constraints/salu_func.sdc,$(FIGURES_DIR),scripts/integration_figures.tcl,$(3)) > $(2) 2>&1
endef

# the top with the banks' fast view at FF, as the flow builds the banks' tree
define lead_session
	cd $(CHECKS_ROOT) && LEVEL_CORNER=FF LEVEL_DESIGN=salu LEVEL_MACROS=fakeram7_64x256 \
	  LEVEL_VIEWS=$(CHECK_BANK_VIEWS)/salu_bank_fast.lib LEVEL_BANKS="$(BANK_INSTANCES)" LEVEL_NETLIST=$(TOP_FINAL_NETLIST) \
	  LEVEL_SPEF=$(TOP_SIGNOFF_DIR)/parasitics/FF.spef LEVEL_SDC=constraints/salu_func.sdc \
	  $(PNR_EXE) -no_splash -threads $(CHECK_THREADS) -exit scripts/bank_clock_lead.tcl > $(1) 2>&1
endef

# The figures of the sessions' logs, and the skew that the clock ports may
# have: the least slack that it eats into. axi_clk ahead of clk takes from
# the hold of axi_clk to clk and the setup of clk to axi_clk, axi_clk
# behind from the other two.
define figures_summary
	awk -v instances="$(BANK_INSTANCES)" ' \
	  /^INFO  [^:]+: [-+][0-9]+\.[0-9] ps/ { name = substr($$0, 7, index($$0, ": ") - 7); \
	    value[name] = substr($$0, index($$0, ": ") + 2) + 0 } \
	  END { \
	    count = split("setup clk to axi_clk SS|setup axi_clk to clk SS|hold clk to axi_clk FF|hold axi_clk to clk FF" \
	      "|top registers mean arrival FF|bank insertion delay", needed, "|"); \
	    banks = split(instances, bank, " "); \
	    for (b = 1; b <= banks; b++) { \
	      needed[++count] = bank[b] " clock lead FF"; needed[++count] = bank[b] " registers by the view FF"; \
	      needed[++count] = bank[b] " registers flat FF"; \
	    } \
	    for (i = 1; i <= count; i++) { \
	      if (!(needed[i] in value)) { print "FAIL  integration figures: no figure '\''" needed[i] "'\''"; missing++ } \
	    } \
	    if (missing) { exit 1 } \
	    before = value["hold axi_clk to clk FF"]; before_by = "hold axi_clk to clk at FF"; \
	    if (value["setup clk to axi_clk SS"] < before) { before = value["setup clk to axi_clk SS"]; before_by = "setup clk to axi_clk at SS" } \
	    after = value["hold clk to axi_clk FF"]; after_by = "hold clk to axi_clk at FF"; \
	    if (value["setup axi_clk to clk SS"] < after) { after = value["setup axi_clk to clk SS"]; after_by = "setup axi_clk to clk at SS" } \
	    verdict = before >= 0 && after >= 0 ? "PASS" : "FAIL"; \
	    printf "%s  crossing bounds: axi_clk may reach its port %.1f ps before clk (%s) and %.1f ps after it (%s)\n", \
	      verdict, before, before_by, after, after_by; \
	    printf "INFO  bank clock lead at FF, top registers at %.1f ps, insertion delay %.1f ps:\n", \
	      value["top registers mean arrival FF"], value["bank insertion delay"]; \
	    printf "      %-8s %8s %22s %18s\n", "bank", "lead", "registers by the view", "registers flat"; \
	    for (b = 1; b <= banks; b++) { \
	      printf "      %-8s %5.1f ps %+19.1f ps %+15.1f ps\n", bank[b], value[bank[b] " clock lead FF"], \
	        value[bank[b] " registers by the view FF"], value[bank[b] " registers flat FF"]; \
	    } \
	    exit (verdict == "FAIL") \
	  }' $(1)
endef

# figures that the integration and floorplan notes quote, on sign-off's
# netlists and extraction, after the hold correlation report
.PHONY: integration-figures integration-figures-fault
integration-figures: hold-correlation
	@mkdir -p $(FIGURES_DIR); cd $(CHECKS_ROOT); failed=0; \
	if ! grep -q "^hold correlation: PASS" $(CHECK_DIR)/hold_correlation.log || \
	  ! grep -q "^worst on the extraction:" $(CHECK_DIR)/hold_correlation.log; then \
	  echo "FAIL  hold correlation: no report in $(CHECK_DIR)/hold_correlation.log"; failed=1; \
	fi; \
	for session in SS FF lead; do \
	  log=$(FIGURES_DIR)/$$session.log; \
	  if [ $$session = lead ]; then \
	    title="bank clock lead"; $(call lead_session,$$log); \
	  else \
	    title="integration figures $$session"; $(call figures_session,$$session,$$log); \
	  fi; \
	  grep -E "^(PASS|FAIL|INFO)" $$log; \
	  grep -q "^$$title: PASS" $$log || { echo "FAIL  $$title: the session failed or stopped"; tail -3 $$log; failed=1; }; \
	done; \
	$(call figures_summary,$(addprefix $(FIGURES_DIR)/,SS.log FF.log lead.log)) || failed=1; \
	if [ $$failed -gt 0 ]; then echo "integration figures: FAIL"; exit 1; fi; \
	echo "integration figures: PASS"

# bank 3 left out of the flat session at FF, so that its wires go unread
# and its figures are missing, beside the other sessions' logs of a good run
integration-figures-fault: integration-figures
	@mkdir -p $(FIGURES_FAULTS)
	! ( $(call figures_session,FF,$(FIGURES_FAULTS)/FF.log,FLAT_BANKS="u_bank0 u_bank1 u_bank2") )
	grep "^FAIL  parasitics FF" $(FIGURES_FAULTS)/FF.log
	! ( cd $(CHECKS_ROOT) && $(call figures_summary,$(FIGURES_DIR)/SS.log $(FIGURES_FAULTS)/FF.log $(FIGURES_DIR)/lead.log) ) \
	  > $(FIGURES_FAULTS)/summary.log
	grep "^FAIL  integration figures: no figure 'u_bank3 registers flat FF'" $(FIGURES_FAULTS)/summary.log
	test "$$(grep -c "^FAIL" $(FIGURES_FAULTS)/summary.log)" = 1
