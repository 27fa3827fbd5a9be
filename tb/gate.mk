BANK_NETLIST ?= build/salu_bank/final.v
TOP_NETLIST ?= build/salu/final.v
GATE_DIR ?= build/gate
GATE_SEED ?= 1
GATE_THREADS ?= 2
GATE_PERIOD_NS ?= 0.7407
GATE_LATENCY_BOUNDS ?=
ASAP7_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MODELS := models/fakeregfile_128x64.sv models/fakeram7_64x256.sv $(wildcard models/cells/*.sv)
GATE_OFF_CHAIN ?= u_reset_control.u_*_sync.*

gate_models := $(addprefix --model ,$(GATE_MODELS))
gate_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: gate gate-netlists gate-scan-bank gate-scan-top gate-top-files gate-four-state gate-latency \
        gate-faults gate-fault-scan-bank gate-fault-scan-top gate-fault-four-state gate-fault-latency

gate: gate-scan-bank gate-scan-top gate-four-state gate-latency gate-faults

gate-netlists:
	@for netlist in $(BANK_NETLIST) $(TOP_NETLIST); do \
	  test -s $$netlist || { echo "FAIL  netlist $$netlist is missing"; exit 1; }; \
	done

# cell models: folder, netlists
define gate_cells
	@mkdir -p $(1)
	python3 scripts/gate_cells.py --kit $(ASAP7_CELL_MODELS) $(gate_models) --out $(1)/cells.v $(2)
endef

# file list: list, cell models, netlists, testbench files
define gate_file_list
	@{ echo rtl/salu_pkg.sv; echo $(2); \
	  for file in $(GATE_MODELS) $(3) $(4); do echo $$file; done; \
	  echo +incdir+$(dir $(1)); } > $(1)
endef

# one run: file list, top, plusargs, log; it passes when the simulator exits 0 and the
# testbench's last verdict is a pass
define gate_run
	@start=$$(date +%s); \
	$(call sim_gate,$(1),$(2),$(GATE_SEED),$(3),$(GATE_THREADS)) > $(4) 2>&1; status=$$?; \
	verdict=$$(grep -E '^(GATE|BENCH) (PASS|FAIL)$$' $(4) | tail -1); \
	grep -E '^(chain|bank|transaction|FIGURE|test|cycle [0-9]+:|[0-9]+ (core|requests))' $(4) | head -60; \
	echo "$(notdir $(4)): $${verdict:-no verdict}, exit $$status, $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && echo "$$verdict" | grep -q PASS || { grep -iE 'error|fail' $(4) | head -20; exit 1; }
endef

# scan shift through every chain of the bank
gate-scan-bank: gate-netlists
	$(call gate_cells,$(GATE_DIR)/bank,$(BANK_NETLIST))
	python3 scripts/scan_chains.py --top salu_bank --chains 8 --model $(GATE_DIR)/bank/cells.v $(gate_models) \
	  --out $(GATE_DIR)/bank/chains.txt $(BANK_NETLIST)
	$(call gate_file_list,$(GATE_DIR)/bank/scan.f,$(GATE_DIR)/bank/cells.v,$(BANK_NETLIST),\
	  tb/gate/gate_scan_shift.sv tb/gate/gate_scan_bank_tb.sv)
	$(call gate_run,$(GATE_DIR)/bank/scan.f,gate_scan_bank_tb,+chains=$(GATE_DIR)/bank/chains.txt,$(GATE_DIR)/bank/scan.log)

# the top with four copies of the bank, whose chains reach the top's ports directly
gate-scan-top: gate-netlists
	$(call gate_cells,$(GATE_DIR)/top,$(TOP_NETLIST) $(BANK_NETLIST))
	python3 scripts/scan_chains.py --top salu --chains 40 --off-chain '$(GATE_OFF_CHAIN)' \
	  --model $(GATE_DIR)/top/cells.v $(gate_models) --out $(GATE_DIR)/top/chains.txt $(TOP_NETLIST) $(BANK_NETLIST)
	$(call gate_file_list,$(GATE_DIR)/top/scan.f,$(GATE_DIR)/top/cells.v,$(BANK_NETLIST) $(TOP_NETLIST),\
	  tb/gate/gate_scan_shift.sv tb/gate/gate_scan_top_tb.sv)
	$(call gate_run,$(GATE_DIR)/top/scan.f,gate_scan_top_tb,+chains=$(GATE_DIR)/top/chains.txt,$(GATE_DIR)/top/scan.log)

# the top's testbench watches registers and macro pins that the netlists name
gate-top-files: gate-netlists
	$(call gate_cells,$(GATE_DIR)/top,$(TOP_NETLIST) $(BANK_NETLIST))
	python3 scripts/latency_probes.py --model $(GATE_DIR)/top/cells.v $(gate_models) \
	  --out $(GATE_DIR)/top/gate_latency_probes.svh $(TOP_NETLIST) $(BANK_NETLIST)
	$(call gate_file_list,$(GATE_DIR)/top/top.f,$(GATE_DIR)/top/cells.v,$(BANK_NETLIST) $(TOP_NETLIST),\
	  tb/gate/gate_top_tb.sv)
	$(call gate_file_list,$(GATE_DIR)/top/bench.f,$(GATE_DIR)/top/cells.v,$(BANK_NETLIST) $(TOP_NETLIST),\
	  tb/salu_model.sv tb/salu_tb.sv)

# no control output unknown after both resets, idle and then with requests; the testbench's
# own four-state run follows on the same netlists
gate-four-state: gate-top-files
	$(call gate_run,$(GATE_DIR)/top/top.f,gate_top_tb,+test=four_state +period_ns=$(GATE_PERIOD_NS),$(GATE_DIR)/top/four_state.log)
	$(call gate_run,$(GATE_DIR)/top/bench.f,salu_tb,+test=four_state +period_ns=$(GATE_PERIOD_NS),$(GATE_DIR)/top/bench_four_state.log)

gate-latency: gate-top-files
	$(call gate_run,$(GATE_DIR)/top/top.f,gate_top_tb,+test=latency +period_ns=$(GATE_PERIOD_NS) $(GATE_LATENCY_BOUNDS),\
	  $(GATE_DIR)/top/latency.log)

# each fault case runs a target on a bad input, which it must reject for the stated reason; a
# cut scan input is also shifted through with the good netlist's chain table
GATE_FAULTS = $(GATE_DIR)/faults

# a fault copy that equals its netlist would prove nothing
define gate_changed
	@if cmp -s $(1) $(2); then echo "FAIL  $(2) is no different from $(1)"; exit 1; fi
endef

gate-faults: gate-fault-scan-bank gate-fault-scan-top gate-fault-four-state gate-fault-latency
	@echo "gate-faults: every fault case rejected"

# the scan input of the netlist's first scan flop left open
gate-fault-scan-bank: gate-scan-bank
	@mkdir -p $(GATE_FAULTS)/scan_bank
	sed '0,/\.SI([^)]*)/s//.SI()/' $(BANK_NETLIST) > $(GATE_FAULTS)/bank_cut.v
	$(call gate_changed,$(BANK_NETLIST),$(GATE_FAULTS)/bank_cut.v)
	! $(gate_make) gate-scan-bank BANK_NETLIST=$(GATE_FAULTS)/bank_cut.v GATE_DIR=$(GATE_FAULTS)/scan_bank \
	  > $(GATE_FAULTS)/scan_bank.log 2>&1
	grep -E "^FAIL  salu_bank chain [0-9]+ ends at net" $(GATE_FAULTS)/scan_bank.log
	$(call gate_file_list,$(GATE_FAULTS)/scan_bank/cut.f,$(GATE_DIR)/bank/cells.v,$(GATE_FAULTS)/bank_cut.v,\
	  tb/gate/gate_scan_shift.sv tb/gate/gate_scan_bank_tb.sv)
	! $(call sim_gate,$(GATE_FAULTS)/scan_bank/cut.f,gate_scan_bank_tb,$(GATE_SEED),+chains=$(GATE_DIR)/bank/chains.txt,\
	  $(GATE_THREADS)) > $(GATE_FAULTS)/scan_bank/cut_shift.log 2>&1
	grep -E "^chain +[0-9]+: .*, [1-9][0-9]* wrong$$" $(GATE_FAULTS)/scan_bank/cut_shift.log

gate-fault-scan-top: gate-scan-top
	@mkdir -p $(GATE_FAULTS)/scan_top
	sed '0,/\.SI([^)]*)/s//.SI()/' $(TOP_NETLIST) > $(GATE_FAULTS)/top_cut.v
	$(call gate_changed,$(TOP_NETLIST),$(GATE_FAULTS)/top_cut.v)
	! $(gate_make) gate-scan-top TOP_NETLIST=$(GATE_FAULTS)/top_cut.v GATE_DIR=$(GATE_FAULTS)/scan_top \
	  > $(GATE_FAULTS)/scan_top.log 2>&1
	grep -E "^FAIL  salu chain [0-9]+ ends at net" $(GATE_FAULTS)/scan_top.log
	$(call gate_file_list,$(GATE_FAULTS)/scan_top/cut.f,$(GATE_DIR)/top/cells.v,$(BANK_NETLIST) $(GATE_FAULTS)/top_cut.v,\
	  tb/gate/gate_scan_shift.sv tb/gate/gate_scan_top_tb.sv)
	! $(call sim_gate,$(GATE_FAULTS)/scan_top/cut.f,gate_scan_top_tb,$(GATE_SEED),+chains=$(GATE_DIR)/top/chains.txt,\
	  $(GATE_THREADS)) > $(GATE_FAULTS)/scan_top/cut_shift.log 2>&1
	grep -E "^chain +[0-9]+: .*, [1-9][0-9]* wrong$$" $(GATE_FAULTS)/scan_top/cut_shift.log

# the core reset synchronizer's input left open, so the core never leaves the unknown state
gate-fault-four-state: gate-netlists
	@mkdir -p $(GATE_FAULTS)
	sed '/u_core_sync\.first_stage/,/;/s/\.D([^)]*)/.D()/' $(TOP_NETLIST) > $(GATE_FAULTS)/top_reset_cut.v
	$(call gate_changed,$(TOP_NETLIST),$(GATE_FAULTS)/top_reset_cut.v)
	! $(gate_make) gate-four-state TOP_NETLIST=$(GATE_FAULTS)/top_reset_cut.v GATE_DIR=$(GATE_FAULTS)/four_state \
	  > $(GATE_FAULTS)/four_state.log 2>&1
	grep -m3 "unknown core output" $(GATE_FAULTS)/four_state/top/four_state.log

# bounds below the pipeline's, and a probe pattern that names no register
gate-fault-latency: gate-netlists
	@mkdir -p $(GATE_FAULTS)
	! $(gate_make) gate-latency GATE_DIR=$(GATE_FAULTS)/latency GATE_LATENCY_BOUNDS="+read_bound=6 +write_bound=9" \
	  > $(GATE_FAULTS)/latency.log 2>&1
	grep -m4 -E "read latency [0-9]+ over 6" $(GATE_FAULTS)/latency/top/latency.log
	grep -m4 -E "write latency [0-9]+ over 9" $(GATE_FAULTS)/latency/top/latency.log
	! python3 scripts/latency_probes.py --lock 'lock_table\.no_such_register' --model $(GATE_FAULTS)/latency/top/cells.v \
	  $(gate_models) --out $(GATE_FAULTS)/no_probes.svh $(TOP_NETLIST) $(BANK_NETLIST) > $(GATE_FAULTS)/probes.log 2>&1
	grep "^FAIL  no instance of salu matches the lock valid pattern" $(GATE_FAULTS)/probes.log
