BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 0.7407
BENCH_RUNS ?= test=random,seed=1 test=random,seed=2 test=order,seed=1 test=arrays,seed=1 \
              test=r1_gating,seed=1 test=control,seed=1 test=clear,seed=1 test=core_reset,seed=1 \
              test=axi_reset,seed=1 test=workload,seed=1 test=latency,seed=1
BENCH_SEED ?= 1
BENCH_TIMEOUT ?= 300

bench_sources := $(wildcard rtl/salu_pkg.sv rtl/common/*.sv models/*.sv models/cells/*.sv \
                            rtl/bank/*.sv rtl/top/*.sv tb/*.sv) tb/bench.f

.PHONY: bench bench-4state bench-faults bench-fault-late-bypass bench-fault-read-select bench-fault-write-clock

$(BENCH_DIR)/obj/salu_tb: $(bench_sources)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module salu_tb \
	  -Mdir $(BENCH_DIR)/obj -o salu_tb -f tb/bench.f -j 2 > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# a run passes when its last line, ahead of the simulator's own report, is BENCH PASS
bench: $(BENCH_DIR)/obj/salu_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  plusargs=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $(BENCH_DIR)/obj/salu_tb $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-28s %s %6.1f s %s\n' $$run $$verdict $$(echo "$$end - $$start" | bc) \
	    "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# The four-state simulator's command line comes from the tools include, which defines
# sim_four_state with the file list, the top, the seed and the plusargs as arguments. The
# simulator exits 1 on an error of the bound checkers, which the testbench does not count.
bench-4state:
	@mkdir -p $(BENCH_DIR)
	@test -n "$(call sim_four_state,x,x,x,x)" || { echo "sim_four_state is not defined, include the tools make file"; exit 1; }
	@$(call sim_four_state,tb/bench.f,salu_tb,$(BENCH_SEED),+test=four_state +period_ns=$(BENCH_PERIOD_NS)) \
	  > $(BENCH_DIR)/four_state.log 2>&1; status=$$?; \
	last=$$(grep -v '^- ' $(BENCH_DIR)/four_state.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|unknown' $(BENCH_DIR)/four_state.log; then \
	  echo "test=four_state,seed=$(BENCH_SEED) PASS"; \
	else echo "test=four_state,seed=$(BENCH_SEED) FAIL"; tail -20 $(BENCH_DIR)/four_state.log; exit 1; fi

# Faulty copies of the RTL, each made here by sed from the committed files, with the run that
# must fail on it and the error that it must give. The copies stand ahead of the file list, so
# they replace the modules of their names.
FAULT_DIR = $(BENCH_DIR)/faults

# folder, run, error
define bench_fault_run
	printf '%s\n' rtl/salu_pkg.sv $(FAULT_DIR)/$(1)/*.sv > $(FAULT_DIR)/$(1)/bench.f
	grep -v '^rtl/salu_pkg.sv$$' tb/bench.f >> $(FAULT_DIR)/$(1)/bench.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module salu_tb \
	  -Mdir $(FAULT_DIR)/$(1)/obj -o salu_tb -f $(FAULT_DIR)/$(1)/bench.f -j 2 > $(FAULT_DIR)/$(1)/build.log 2>&1 \
	  || { tail -20 $(FAULT_DIR)/$(1)/build.log; exit 1; }
	timeout $(BENCH_TIMEOUT) $(FAULT_DIR)/$(1)/obj/salu_tb +test=$(2) +seed=1 +period_ns=$(BENCH_PERIOD_NS) \
	  > $(FAULT_DIR)/$(1)/run.log 2>&1 || true
	! grep -q 'BENCH PASS' $(FAULT_DIR)/$(1)/run.log
	grep -m1 '$(3)' $(FAULT_DIR)/$(1)/run.log
endef

bench-faults: bench-fault-late-bypass bench-fault-read-select bench-fault-write-clock

# the control synchronizer's test-mode bypass one flop late
bench-fault-late-bypass:
	@rm -rf $(FAULT_DIR)/late_bypass; mkdir -p $(FAULT_DIR)/late_bypass
	sed 's/module salu_reset_sync /module salu_reset_sync_late /; s/test_mode ? raw_rst_n : second_stage/test_mode ? first_stage : second_stage/' \
	  rtl/common/salu_reset_sync.sv > $(FAULT_DIR)/late_bypass/salu_reset_sync_late.sv
	sed 's/salu_reset_sync u_axi_sync/salu_reset_sync_late u_axi_sync/' rtl/top/salu_reset_control.sv \
	  > $(FAULT_DIR)/late_bypass/salu_reset_control.sv
	grep -q 'test_mode ? first_stage' $(FAULT_DIR)/late_bypass/salu_reset_sync_late.sv
	grep -q 'salu_reset_sync_late u_axi_sync' $(FAULT_DIR)/late_bypass/salu_reset_control.sv
	$(call bench_fault_run,late_bypass,axi_reset,control reset with test_mode 1 reached the port)

# macro 0 of every array reads whenever its array is issued
bench-fault-read-select:
	@rm -rf $(FAULT_DIR)/read_select; mkdir -p $(FAULT_DIR)/read_select
	sed 's/assign read_enable\[m\] = enable && /assign read_enable[m] = enable \&\& m == 0 || enable \&\& /' \
	  rtl/bank/salu_array.sv > $(FAULT_DIR)/read_select/salu_array.sv
	grep -q 'enable && m == 0 ||' $(FAULT_DIR)/read_select/salu_array.sv
	$(call bench_fault_run,read_select,latency,read with index bits 8:7)

# every macro writes at the falling edge
bench-fault-write-clock:
	@rm -rf $(FAULT_DIR)/write_clock; mkdir -p $(FAULT_DIR)/write_clock
	sed 's/\.wclk *(clk)/.wclk      (~clk)/' rtl/common/salu_regfile.sv > $(FAULT_DIR)/write_clock/salu_regfile.sv
	grep -q '(~clk)' $(FAULT_DIR)/write_clock/salu_regfile.sv
	$(call bench_fault_run,write_clock,latency,write clock did not rise with the read clock)
