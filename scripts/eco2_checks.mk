# The own checks on ECO 2's layouts, through the release's recipes: the
# top of ECO 2 with release 1.3's banks (ECO 1).
ECO2_CHECK_BANK = build/eco/salu_bank
ECO2_CHECK_TOP = build/eco2/salu

ECO2_CHECK_SETTINGS = CHECK_DIR=$(CHECKS_ROOT)/build/checks-eco2 GATE_DIR=build/gate-eco2 \
  TOP_SIGNOFF_DIR=build/signoff/salu_eco2 BANK_SIGNOFF_DIR=build/signoff/salu_bank_eco \
  CHECK_BANK_VIEWS=$(ECO2_CHECK_BANK)/views VT_BANK_SYNTH=$(ECO2_CHECK_BANK)/synth.v \
  VT_TOP_SYNTH=$(ECO2_CHECK_TOP)/synth.v \
  LAYOUT_BANK_DEF=$(ECO2_CHECK_BANK)/final.def LAYOUT_TOP_DEF=$(ECO2_CHECK_TOP)/final.def \
  KINDS_BANK_DEF=$(ECO2_CHECK_BANK)/final.def KINDS_TOP_DEF=$(ECO2_CHECK_TOP)/final.def \
  KINDS_BANK_VIEWS=$(ECO2_CHECK_BANK)/views \
  KINDS_BANK_LOGS="$(KINDS_BANK_LOGS) $(ECO2_CHECK_BANK)/flow/logs/asap7/salu_bank/base" \
  KINDS_BANK_STAGES="$(KINDS_BANK_STAGES) eco-netlist eco-repair" \
  KINDS_TOP_LOGS="$(KINDS_TOP_LOGS) $(ECO2_CHECK_TOP)/flow/logs/asap7/salu/base" \
  KINDS_TOP_STAGES="$(KINDS_TOP_STAGES) eco-netlist eco-repair" \
  BANK_NETLIST=$(ECO2_CHECK_BANK)/final.v TOP_NETLIST=$(ECO2_CHECK_TOP)/final.v \
  ECO2_GATE_DIR=build/gate-eco2/eco2

# the ECO 2 testbench on the routed netlists: the control reset test, the
# saturating subtract and the latency at the ports, and the integration figures
ECO2_EXTRA_CHECKS = gate-axi-reset gate-axi-reset-fault gate-eco2-sub-sat gate-eco2-latency gate-eco2-latency-fault \
  integration-figures integration-figures-fault

.PHONY: eco2-own-checks gate-eco2-files gate-axi-reset gate-axi-reset-fault gate-eco2-sub-sat gate-eco2-latency \
  gate-eco2-latency-fault
eco2-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO2_EXTRA_CHECKS) $(ECO2_CHECK_SETTINGS)

# cell models and file list of the ECO 2 testbench on the routed netlists
ECO2_GATE_DIR ?= $(ECO2_DIR)/gate
gate-eco2-files: $(ECO2_DIR)/bench.f
	@for netlist in $(BANK_NETLIST) $(TOP_NETLIST); do \
	  test -s $$netlist || { echo "FAIL  netlist $$netlist is missing"; exit 1; }; \
	done
	$(call gate_cells,$(ECO2_GATE_DIR),$(TOP_NETLIST) $(BANK_NETLIST))
	@{ echo $(ECO2_DIR)/rtl/salu_pkg.sv; echo $(ECO2_GATE_DIR)/cells.v; \
	  for file in $(GATE_MODELS) $(BANK_NETLIST) $(TOP_NETLIST) $(ECO2_DIR)/tb/salu_model.sv $(ECO2_DIR)/tb/salu_tb.sv; do \
	    echo $$file; \
	  done; } > $(ECO2_GATE_DIR)/bench.f

gate-axi-reset: gate-eco2-files
	$(call gate_run,$(ECO2_GATE_DIR)/bench.f,salu_tb,+test=axi_reset +seed=1 +period_ns=$(GATE_PERIOD_NS),$(ECO2_GATE_DIR)/axi_reset.log)

gate-eco2-sub-sat: gate-eco2-files
	$(call gate_run,$(ECO2_GATE_DIR)/bench.f,salu_tb,+test=sub_sat +seed=1 +period_ns=$(GATE_PERIOD_NS),$(ECO2_GATE_DIR)/sub_sat.log)

gate-eco2-latency: gate-eco2-files
	$(call gate_run,$(ECO2_GATE_DIR)/bench.f,salu_tb,+test=latency +seed=1 +period_ns=$(GATE_PERIOD_NS),$(ECO2_GATE_DIR)/latency.log)
	@$(call eco_port_latency,$(ECO2_GATE_DIR)/latency.log,$(ECO_READ_CYCLES),$(ECO_WRITE_CYCLES))

# a write one cycle shorter than the run's
gate-eco2-latency-fault: gate-eco2-latency
	! ( $(call eco_port_latency,$(ECO2_GATE_DIR)/latency.log,$(ECO_READ_CYCLES),$(shell expr $(ECO_WRITE_CYCLES) - 1)) ) \
	  > $(ECO2_GATE_DIR)/latency_fault.log
	grep "^FAIL  latency at the ports: read $(ECO_READ_CYCLES) and write $(ECO_WRITE_CYCLES) cycles, expected" \
	  $(ECO2_GATE_DIR)/latency_fault.log

# release 1.3's top carries out a command taken but never handshaken, so the
# run must fail on it
ECO2_FAULT_TOP_NETLIST ?= build/eco/salu/final.v
gate-axi-reset-fault: $(ECO2_DIR)/bench.f
	@mkdir -p $(ECO2_GATE_DIR)/fault
	! $(MAKE) --no-print-directory gate-axi-reset TOP_NETLIST=$(ECO2_FAULT_TOP_NETLIST) ECO2_GATE_DIR=$(ECO2_GATE_DIR)/fault \
	  > $(ECO2_GATE_DIR)/fault.log 2>&1
	grep -m1 -E '$(ECO2_ERROR_WRITE)' $(ECO2_GATE_DIR)/fault/axi_reset.log
