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

# the directed test and the latency at the ports with the patched
# testbench, the integration figures, and the top's layout against
# release 1.2's
ECO_EXTRA_CHECKS = gate-sub-sat gate-eco-latency gate-sub-sat-fault gate-eco-latency-fault \
  integration-figures integration-figures-fault eco-top-unchanged eco-top-unchanged-fault

.PHONY: eco-own-checks eco-top-unchanged eco-top-unchanged-fault
eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_EXTRA_CHECKS) $(ECO_CHECK_SETTINGS)

# Sign-off's frozen check refuses a layout that equals its start, which the
# ECO top's does, so the top's netlist and layout are compared here: the
# routed DEF and netlist must equal release 1.2's but for comment lines.
define same_layout
	if [ ! -s $(1) ] || [ ! -s $(2) ]; then echo "FAIL  $(3): cannot read '$(1)' or '$(2)'"; exit 1; fi; \
	if [ "$$(grep -v '^#' $(1) | sha256sum)" = "$$(grep -v '^#' $(2) | sha256sum)" ]; then \
	  echo "PASS  $(3): $(2) equals $(1)"; \
	else \
	  echo "FAIL  $(3): $(2) differs from $(1)"; exit 1; \
	fi
endef

eco-top-unchanged:
	@$(call same_layout,build/salu/final.def,$(ECO_CHECK_TOP)/final.def,top layout); \
	$(call same_layout,build/salu/final.v,$(ECO_CHECK_TOP)/final.v,top netlist)

# one cell of the ECO top moved by a site
eco-top-unchanged-fault:
	@mkdir -p $(CHECK_DIR)/faults
	awk '!done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\( [0-9]+ /, "( 54 "); done = 1 } { print }' \
	  $(ECO_CHECK_TOP)/final.def > $(CHECK_DIR)/faults/top_moved.def
	! ( $(call same_layout,build/salu/final.def,$(CHECK_DIR)/faults/top_moved.def,top layout) ) \
	  > $(CHECK_DIR)/faults/top_moved.log 2>&1
	grep "^FAIL  top layout: .* differs from" $(CHECK_DIR)/faults/top_moved.log
