# The own checks on ECO 1's layouts, through the release's recipes. The
# top's netlist, placement and wiring are release 1.2's, so its flow logs,
# placed layout and floorplan settings stay the release's.
ECO_CHECK_BANK = build/eco/salu_bank
ECO_CHECK_TOP = build/eco/salu

ECO_CHECK_SETTINGS = CHECK_DIR=$(CHECKS_ROOT)/build/checks-eco GATE_DIR=build/gate-eco \
  TOP_SIGNOFF_DIR=build/signoff/salu_eco BANK_SIGNOFF_DIR=build/signoff/salu_bank_eco \
  CHECK_BANK_VIEWS=$(ECO_CHECK_BANK)/views VT_BANK_SYNTH=$(ECO_CHECK_BANK)/synth.v \
  LAYOUT_BANK_DEF=$(ECO_CHECK_BANK)/final.def LAYOUT_TOP_DEF=$(ECO_CHECK_TOP)/final.def \
  KINDS_BANK_DEF=$(ECO_CHECK_BANK)/final.def KINDS_TOP_DEF=$(ECO_CHECK_TOP)/final.def \
  KINDS_BANK_VIEWS=$(ECO_CHECK_BANK)/views \
  KINDS_BANK_LOGS="$(KINDS_BANK_LOGS) $(ECO_CHECK_BANK)/flow/logs/asap7/salu_bank/base" \
  KINDS_BANK_STAGES="$(KINDS_BANK_STAGES) eco-netlist eco-repair" \
  BANK_NETLIST=$(ECO_CHECK_BANK)/final.v TOP_NETLIST=$(ECO_CHECK_TOP)/final.v \
  ECO_GATE_DIR=build/gate-eco/eco

# the directed test and the latency at the ports with the patched testbench
ECO_GATE_CHECKS = gate-sub-sat gate-eco-latency gate-sub-sat-fault gate-eco-latency-fault

.PHONY: eco-own-checks
eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_GATE_CHECKS) $(ECO_CHECK_SETTINGS)
