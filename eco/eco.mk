ECO_DIR = build/eco
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_SOURCES = $(ECO_PATCHES) eco/eco.mk $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/gate/*.sv) tb/bench.f
ECO_BENCH_DIR = $(ECO_DIR)/bench
ECO_BENCH_RUNS ?= $(BENCH_RUNS) test=sub_sat,seed=1
ECO_FUNCTION_CHECKS ?= lock,design,bench
ECO_LEVELS = salu_bank_eco salu_eco

.PHONY: eco-copy eco-bench eco-bench-faults eco-bench-fault eco-bench-fault-sense eco-bench-fault-saturation \
        eco-function gate-eco-files gate-sub-sat gate-sub-sat-fault gate-eco-latency gate-eco-latency-fault

# patched copy of the frozen RTL and testbench
$(eval $(call content_stamp,eco-copy,$(ECO_SOURCES)))

eco-copy: $(ECO_DIR)/bench.f

# The frozen sources are locked, so a patch that needs an offset or fuzz has
# met a base that it was not written for, and the copy is refused.
$(ECO_DIR)/bench.f: $(call stamp,eco-copy)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@ $(ECO_DIR)/patch.log
	mkdir -p $(ECO_DIR)/tb
	cp -r rtl $(ECO_DIR)/rtl
	cp -r tb/*.sv tb/gate $(ECO_DIR)/tb/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch >> $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	cat $(ECO_DIR)/patch.log
	@if grep -E "offset|fuzz" $(ECO_DIR)/patch.log; then echo "FAIL  a patch applies only with an offset or fuzz"; exit 1; fi
	sed 's#^rtl/#$(ECO_DIR)/rtl/#; s#^-y rtl/#-y $(ECO_DIR)/rtl/#; s#^tb/#$(ECO_DIR)/tb/#' tb/bench.f > $@.new
	mv $@.new $@

# testbench build and runs: folder, file list
define eco_bench_build
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module salu_tb \
	  -Mdir $(1)/obj -o salu_tb -f $(2) -j 2 > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

# a run passes when its last line, ahead of the simulator's own report, is BENCH PASS
$(ECO_BENCH_DIR)/obj/salu_tb: $(ECO_DIR)/bench.f $(wildcard models/*.sv models/cells/*.sv)
	$(call eco_bench_build,$(ECO_BENCH_DIR),$(ECO_DIR)/bench.f)
	@touch $@

eco-bench: $(ECO_BENCH_DIR)/obj/salu_tb
	@failed=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  plusargs=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  log=$(ECO_BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $< $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-28s %s %6.1f s %s\n' $$run $$verdict $$(echo "$$end - $$start" | bc) \
	    "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# The directed test must fail on release 1.2's bank, where code 13 keeps S, and on
# copies of the new case arm with one fault each. The package keeps the new name,
# which the testbench needs. Arguments: folder, bank folder, error.
ECO_FAULT_DIR = $(ECO_BENCH_DIR)/faults

define eco_bench_fault
	@mkdir -p $(ECO_FAULT_DIR)/$(1); rm -rf $(ECO_FAULT_DIR)/$(1)/obj $(ECO_FAULT_DIR)/$(1)/run.log
	sed 's#^-y $(ECO_DIR)/rtl/bank$$#-y $(2)#' $(ECO_DIR)/bench.f > $(ECO_FAULT_DIR)/$(1)/bench.f
	grep -qx -- '-y $(2)' $(ECO_FAULT_DIR)/$(1)/bench.f
	! cmp -s $(2)/salu_update_unit.sv $(ECO_DIR)/rtl/bank/salu_update_unit.sv
	$(call eco_bench_build,$(ECO_FAULT_DIR)/$(1),$(ECO_FAULT_DIR)/$(1)/bench.f)
	timeout $(BENCH_TIMEOUT) $(ECO_FAULT_DIR)/$(1)/obj/salu_tb +test=sub_sat +seed=1 +period_ns=$(BENCH_PERIOD_NS) \
	  > $(ECO_FAULT_DIR)/$(1)/run.log 2>&1 || true
	! grep -q 'BENCH PASS' $(ECO_FAULT_DIR)/$(1)/run.log
	grep -m1 -E '$(3)' $(ECO_FAULT_DIR)/$(1)/run.log
endef

# copy of the patched bank: folder, sed script
define eco_fault_bank
	@rm -rf $(ECO_FAULT_DIR)/$(1); mkdir -p $(ECO_FAULT_DIR)/$(1)
	cp -r $(ECO_DIR)/rtl/bank $(ECO_FAULT_DIR)/$(1)/bank
	sed -i "$(2)" $(ECO_FAULT_DIR)/$(1)/bank/salu_update_unit.sv
endef

eco-bench-faults: eco-bench-fault eco-bench-fault-sense eco-bench-fault-saturation

eco-bench-fault: $(ECO_DIR)/bench.f
	$(call eco_bench_fault,release,rtl/bank,^ERROR cycle [0-9]+: sub_sat S = A$(comma) array 0$(comma) true outcome: S [0-9a-f]+ A [0-9a-f]+ returned [0-9a-f]+$(comma) expected 0{16}$$)

# the arm's compare inverted, so S at or above A saturates
eco-bench-fault-sense: $(ECO_DIR)/bench.f
	$(call eco_fault_bank,sense,/UPDATE_SUB_SAT:/s/stored_below_a ?/!stored_below_a ?/)
	$(call eco_bench_fault,sense,$(ECO_FAULT_DIR)/sense/bank,^ERROR cycle [0-9]+: sub_sat S = A \+ 1$(comma) array 0$(comma) true outcome: .* returned 0{16}$(comma) expected 0{15}1$$)

# the arm saturates at all ones
eco-bench-fault-saturation: $(ECO_DIR)/bench.f
	$(call eco_fault_bank,saturation,/UPDATE_SUB_SAT:/s/? '0 :/? '1 :/)
	$(call eco_bench_fault,saturation,$(ECO_FAULT_DIR)/saturation/bank,^ERROR cycle [0-9]+: sub_sat S = A - 1$(comma) array 0$(comma) true outcome: .* returned f{16}$(comma) expected 0{16}$$)

# sign-off's function checks on the patched copy, each level in its own folder
function-salu_bank_eco function-salu_eco-copy: $(ECO_DIR)/bench.f

eco-function: $(ECO_DIR)/bench.f
	$(SIGNOFF) run signoff/salu_bank_eco.toml -j $(SIGNOFF_CORES) --only $(ECO_FUNCTION_CHECKS) \
	  --out build/signoff/eco-function-salu_bank_eco
	$(SIGNOFF) run signoff/salu_eco.toml -j $(SIGNOFF_CORES) --only $(ECO_FUNCTION_CHECKS) \
	  --out build/signoff/eco-function-salu_eco

# The directed test on the routed top with four copies of the ECO bank, through the
# patched testbench, whose package carries the new code; its latency run measures
# at the ports on the same files.
ECO_BANK_NETLIST ?= build/eco/salu_bank/final.v
ECO_GATE_DIR ?= $(ECO_DIR)/gate
gate-eco-files gate-sub-sat gate-eco-latency: BANK_NETLIST = $(ECO_BANK_NETLIST)

gate-eco-files: $(ECO_DIR)/bench.f
	@for netlist in $(BANK_NETLIST) $(TOP_NETLIST); do \
	  test -s $$netlist || { echo "FAIL  netlist $$netlist is missing"; exit 1; }; \
	done
	$(call gate_cells,$(ECO_GATE_DIR),$(TOP_NETLIST) $(BANK_NETLIST))
	@{ echo $(ECO_DIR)/rtl/salu_pkg.sv; echo $(ECO_GATE_DIR)/cells.v; \
	  for file in $(GATE_MODELS) $(BANK_NETLIST) $(TOP_NETLIST) $(ECO_DIR)/tb/salu_model.sv $(ECO_DIR)/tb/salu_tb.sv; do \
	    echo $$file; \
	  done; } > $(ECO_GATE_DIR)/bench.f

gate-sub-sat: gate-eco-files
	$(call gate_run,$(ECO_GATE_DIR)/bench.f,salu_tb,+test=sub_sat +seed=1 +period_ns=$(GATE_PERIOD_NS),$(ECO_GATE_DIR)/sub_sat.log)

# The testbench bounds the latencies by the specification's limits, and the
# ECO must keep release 1.2's.
ECO_READ_CYCLES ?= 7
ECO_WRITE_CYCLES ?= 14

# latencies of a run at the ports: log, read and write cycles expected
define eco_port_latency
read=$$(sed -n 's/^FIGURE read_latency_cycles //p' $(1)); write=$$(sed -n 's/^FIGURE write_latency_cycles //p' $(1)); \
	if [ "$$read" = "$(2)" ] && [ "$$write" = "$(3)" ]; then \
	  echo "PASS  latency at the ports: read $$read and write $$write cycles"; \
	else \
	  echo "FAIL  latency at the ports: read $${read:-missing} and write $${write:-missing} cycles, expected $(2) and $(3)"; \
	  exit 1; \
	fi
endef

gate-eco-latency: gate-eco-files
	$(call gate_run,$(ECO_GATE_DIR)/bench.f,salu_tb,+test=latency +seed=1 +period_ns=$(GATE_PERIOD_NS),$(ECO_GATE_DIR)/latency.log)
	@$(call eco_port_latency,$(ECO_GATE_DIR)/latency.log,$(ECO_READ_CYCLES),$(ECO_WRITE_CYCLES))

# a write one cycle shorter than the run's
gate-eco-latency-fault: gate-eco-latency
	! ( $(call eco_port_latency,$(ECO_GATE_DIR)/latency.log,$(ECO_READ_CYCLES),$(shell expr $(ECO_WRITE_CYCLES) - 1)) ) \
	  > $(ECO_GATE_DIR)/latency_fault.log
	grep "^FAIL  latency at the ports: read $(ECO_READ_CYCLES) and write $(ECO_WRITE_CYCLES) cycles, expected" \
	  $(ECO_GATE_DIR)/latency_fault.log

# release 1.2's bank keeps S for code 13, so the run must fail on it
ECO_FAULT_BANK_NETLIST ?= build/salu_bank/final.v
gate-sub-sat-fault: $(ECO_DIR)/bench.f
	@mkdir -p $(ECO_GATE_DIR)/fault
	! $(MAKE) --no-print-directory gate-sub-sat BANK_NETLIST=$(ECO_FAULT_BANK_NETLIST) ECO_GATE_DIR=$(ECO_GATE_DIR)/fault \
	  > $(ECO_GATE_DIR)/fault.log 2>&1
	grep -m1 -E "^ERROR cycle [0-9]+: sub_sat S = A, array 0, true outcome: .* expected 0{16}$$" $(ECO_GATE_DIR)/fault/sub_sat.log
