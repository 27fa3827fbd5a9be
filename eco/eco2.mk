ECO2_DIR = build/eco2
ECO2_PATCHES = $(ECO_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_SOURCES = $(ECO2_PATCHES) eco/eco2.mk $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/gate/*.sv) tb/bench.f
ECO2_BENCH_DIR = $(ECO2_DIR)/bench
ECO2_BENCH_RUNS ?= $(ECO_BENCH_RUNS)

.PHONY: eco2-copy eco2-bench eco2-bench-faults eco2-bench-fault eco2-bench-fault-read eco2-bench-fault-write \
        eco2-function

# ECO 2 on release 1.3: both ECOs' patches on a copy of the frozen RTL and testbench
$(eval $(call content_stamp,eco2-copy,$(ECO2_SOURCES)))

eco2-copy: $(ECO2_DIR)/bench.f

$(ECO2_DIR)/bench.f: $(call stamp,eco2-copy)
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $@ $(ECO2_DIR)/patch.log
	mkdir -p $(ECO2_DIR)/tb
	cp -r rtl $(ECO2_DIR)/rtl
	cp -r tb/*.sv tb/gate $(ECO2_DIR)/tb/
	@for patch in $(ECO2_PATCHES); do \
	  patch -p1 -d $(ECO2_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch >> $(ECO2_DIR)/patch.log 2>&1 || { cat $(ECO2_DIR)/patch.log; echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	cat $(ECO2_DIR)/patch.log
	@if grep -E "offset|fuzz" $(ECO2_DIR)/patch.log; then echo "FAIL  a patch applies only with an offset or fuzz"; exit 1; fi
	sed 's#^rtl/#$(ECO2_DIR)/rtl/#; s#^-y rtl/#-y $(ECO2_DIR)/rtl/#; s#^tb/#$(ECO2_DIR)/tb/#' tb/bench.f > $@.new
	mv $@.new $@

$(ECO2_BENCH_DIR)/obj/salu_tb: $(ECO2_DIR)/bench.f $(wildcard models/*.sv models/cells/*.sv)
	$(call eco_bench_build,$(ECO2_BENCH_DIR),$(ECO2_DIR)/bench.f)
	@touch $@

eco2-bench: $(ECO2_BENCH_DIR)/obj/salu_tb
	@failed=0; \
	for run in $(ECO2_BENCH_RUNS); do \
	  plusargs=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  log=$(ECO2_BENCH_DIR)/$$run.log; \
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

# The axi_reset run must fail on release 1.3's control port, and on copies of
# the repaired port that check only writes or only reads at the handshake.
# The copy is listed by name after the package, so it stands in for the
# module that the library folders hold. Arguments: folder, control port
# file, error.
ECO2_FAULT_DIR = $(ECO2_BENCH_DIR)/faults
ECO2_ERROR_WRITE ?= ^ERROR cycle [0-9]+: write of 2 to ARRAY_CMD cut before its handshake: array 6 index 322 holds 1f5e4feea5520da1 10 cycles after the release, expected 0{16}$$
ECO2_ERROR_READ ?= ^ERROR cycle [0-9]+: read of ID cut before its handshake was answered: bvalid 0 and rvalid 1, first at cycle [0-9]+$$
ECO2_PORT = $(ECO2_DIR)/rtl/top/salu_control_port.sv

define eco2_bench_fault
	@mkdir -p $(ECO2_FAULT_DIR)/$(1); rm -rf $(ECO2_FAULT_DIR)/$(1)/obj $(ECO2_FAULT_DIR)/$(1)/run.log
	! cmp -s $(2) $(ECO2_PORT)
	sed '1a $(2)' $(ECO2_DIR)/bench.f > $(ECO2_FAULT_DIR)/$(1)/bench.f
	$(call eco_bench_build,$(ECO2_FAULT_DIR)/$(1),$(ECO2_FAULT_DIR)/$(1)/bench.f)
	timeout $(BENCH_TIMEOUT) $(ECO2_FAULT_DIR)/$(1)/obj/salu_tb +test=axi_reset +seed=1 +period_ns=$(BENCH_PERIOD_NS) \
	  > $(ECO2_FAULT_DIR)/$(1)/run.log 2>&1 || true
	! grep -q 'BENCH PASS' $(ECO2_FAULT_DIR)/$(1)/run.log
	grep -m1 -E '$(3)' $(ECO2_FAULT_DIR)/$(1)/run.log
endef

eco2-bench-faults: eco2-bench-fault eco2-bench-fault-read eco2-bench-fault-write

eco2-bench-fault: $(ECO2_DIR)/bench.f
	$(call eco2_bench_fault,release,rtl/top/salu_control_port.sv,$(ECO2_ERROR_WRITE))

# the read accept state without its handshake test
eco2-bench-fault-read: $(ECO2_DIR)/bench.f
	@mkdir -p $(ECO2_FAULT_DIR)/read
	sed '/READ_ACCEPT: begin/,/end else begin/s/if (!s_axi_arvalid) begin/if (1'"'"'b0) begin/' $(ECO2_PORT) \
	  > $(ECO2_FAULT_DIR)/read/salu_control_port.sv
	$(call eco2_bench_fault,read,$(ECO2_FAULT_DIR)/read/salu_control_port.sv,$(ECO2_ERROR_READ))

# the write accept state without its handshake test
eco2-bench-fault-write: $(ECO2_DIR)/bench.f
	@mkdir -p $(ECO2_FAULT_DIR)/write
	sed 's/assign write_handshake = s_axi_awvalid & s_axi_wvalid;/assign write_handshake = 1'"'"'b1;/' $(ECO2_PORT) \
	  > $(ECO2_FAULT_DIR)/write/salu_control_port.sv
	$(call eco2_bench_fault,write,$(ECO2_FAULT_DIR)/write/salu_control_port.sv,$(ECO2_ERROR_WRITE))

# sign-off's function checks on the ECO 2 copy
eco2-function: $(ECO2_DIR)/bench.f
	$(SIGNOFF) run signoff/salu_eco2.toml -j $(SIGNOFF_CORES) --only $(ECO_FUNCTION_CHECKS) \
	  --out build/signoff/eco2-function-salu_eco2
