HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# The hand-off set for chip integration: both levels' layouts, views,
# netlists, parasitics and constraints, the partition budgets, the top's
# view against flat timing and the flat timing reports. It reads the
# whole sign-off runs and the own checks as they stand and remakes neither,
# so a missing or stale one stops it.
HANDOFF = $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF_ROOT)/build/handoff_work

# release 1.2's layouts and views unless the target names others
HANDOFF_LAYOUTS = build
HANDOFF_LAYOUT_salu_bank = $(HANDOFF_LAYOUTS)/salu_bank
HANDOFF_LAYOUT_salu = $(HANDOFF_LAYOUTS)/salu
HANDOFF_BANK_VIEWS = $(BANK_VIEWS)
HANDOFF_TOP_VIEWS = $(TOP_VIEWS)
HANDOFF_RELEASE =
HANDOFF_PROCESSES = SS TT FF
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
PYTHON_EXE ?= python3

.PHONY: handoff handoff-eco1 handoff-base handoff-set handoff-inputs handoff-layout handoff-views handoff-constraints \
  handoff-paths handoff-budgets handoff-flat handoff-sums

# release 1.4, which is ECO 2 at the top on release 1.3's ECO 1 banks
handoff: eco-bank-views eco2-top eco2-top-views
	$(MAKE) --no-print-directory handoff-set HANDOFF_LAYOUT_salu_bank=build/eco/salu_bank \
	  HANDOFF_LAYOUT_salu=build/eco2/salu HANDOFF_BANK_VIEWS=$(ECO_BANK_VIEWS) \
	  HANDOFF_TOP_VIEWS=$(ECO2_TOP_VIEWS) BANK_SIGNOFF_DIR=$(ECO_BANK_SIGNOFF_DIR) \
	  TOP_SIGNOFF_DIR=$(ECO2_TOP_SIGNOFF_DIR) CHECK_DIR=$(HANDOFF_ROOT)/build/checks-eco2 \
	  HANDOFF_RELEASE="release 1.4, ECO 2 on release 1.3"

# release 1.3, which is ECO 1 on release 1.2
handoff-eco1: eco-bank-views eco-top eco-top-views
	$(MAKE) --no-print-directory handoff-set HANDOFF=$(HANDOFF_ROOT)/build/handoff-eco1 \
	  HANDOFF_WORK=$(HANDOFF_ROOT)/build/handoff-eco1_work HANDOFF_LAYOUTS=build/eco HANDOFF_BANK_VIEWS=$(ECO_BANK_VIEWS) \
	  HANDOFF_TOP_VIEWS=$(ECO_TOP_VIEWS) BANK_SIGNOFF_DIR=$(ECO_BANK_SIGNOFF_DIR) \
	  TOP_SIGNOFF_DIR=$(ECO_TOP_SIGNOFF_DIR) CHECK_DIR=$(HANDOFF_ROOT)/build/checks-eco \
	  HANDOFF_RELEASE="release 1.3, ECO 1 on release 1.2"

# release 1.2
handoff-base: bank-final bank-views top-final top-views
	$(MAKE) --no-print-directory handoff-set HANDOFF=$(HANDOFF_ROOT)/build/handoff-base \
	  HANDOFF_WORK=$(HANDOFF_ROOT)/build/handoff-base_work

# in order, each step on what the one before it wrote
handoff-set:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/salu_bank $(HANDOFF)/salu $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-inputs
	$(MAKE) --no-print-directory handoff-layout
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-constraints
	$(MAKE) --no-print-directory handoff-paths
	$(MAKE) --no-print-directory handoff-budgets
	$(MAKE) --no-print-directory handoff-flat
	$(MAKE) --no-print-directory handoff-sums

# every file the set is made from
HANDOFF_INPUTS = $(foreach level,salu_bank salu,$(addprefix $(HANDOFF_LAYOUT_$(level))/final.,gds def v)) \
  $(HANDOFF_BANK_VIEWS)/salu_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_VIEWS)/salu_bank_$(corner).lib $(HANDOFF_BANK_VIEWS)/$(corner).log) \
  $(HANDOFF_TOP_VIEWS)/salu.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/salu_$(corner).lib $(HANDOFF_TOP_VIEWS)/$(corner).log) \
  $(foreach dir,$(BANK_SIGNOFF_DIR) $(TOP_SIGNOFF_DIR),$(dir)/layout/final.def $(dir)/layout/final.v \
    $(foreach process,$(HANDOFF_PROCESSES),$(dir)/parasitics/$(process).spef)) \
  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECK_DIR)/flat/$(mode)_$(corner).log \
    $(addprefix $(CHECK_DIR)/flat/$(mode)_$(corner)/,setup.rpt hold.rpt boundary_setup.rpt boundary_hold.rpt))) \
  $(BUDGET_DIR)/ports.tsv

handoff-inputs:
	@cd $(HANDOFF_ROOT); missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "FAIL  hand-off input: cannot read '$$file'"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -gt 0 ]; then echo "hand-off inputs: FAIL, $$missing missing"; exit 1; fi; \
	echo "PASS  hand-off inputs: $(words $(HANDOFF_INPUTS)) files"

# The routed layout must be the one that sign-off read: the flow's DEF
# and sign-off's copy of it agree but for their comment lines.
handoff-layout:
	@cd $(HANDOFF_ROOT); for level in salu_bank salu; do \
	  signoff_dir=$$([ $$level = salu ] && echo $(TOP_SIGNOFF_DIR) || echo $(BANK_SIGNOFF_DIR)); \
	  layout=$$([ $$level = salu ] && echo $(HANDOFF_LAYOUT_salu) || echo $(HANDOFF_LAYOUT_salu_bank)); \
	  if [ ! -s $$layout/final.def ] || [ ! -s $$signoff_dir/layout/final.def ] || \
	    [ "$$(grep -v '^#' $$layout/final.def | sha256sum)" != "$$(grep -v '^#' $$signoff_dir/layout/final.def | sha256sum)" ]; then \
	    echo "FAIL  $$level layout: $$layout/final.def is not the layout in $$signoff_dir/layout"; exit 1; \
	  fi; \
	  echo "PASS  $$level layout: the routed DEF is the one signed off"; \
	  cp $$layout/final.def $(HANDOFF)/$$level/$$level.def; \
	  cp $$layout/final.v $(HANDOFF)/$$level/$$level.v; \
	done
	cd $(HANDOFF_ROOT) && $(PYTHON_EXE) scripts/handoff_gds.py \
	  --top $(HANDOFF_LAYOUT_salu)/final.gds --bank $(HANDOFF_LAYOUT_salu_bank)/final.gds \
	  --out-top $(HANDOFF)/salu/salu.gds --out-bank $(HANDOFF)/salu_bank/salu_bank.gds

# Each view is written in a session of its own corner, so its log must
# name that corner's cell libraries alone, one release of each group. It
# must also name the level's database beside the set's layout and, for the
# top, the set's bank view and top parasitics of that corner, since a view
# of one release made on another's files reads like a good one.
handoff-views:
	@cd $(HANDOFF_ROOT); for level in salu_bank salu; do \
	  views=$$([ $$level = salu ] && echo $(HANDOFF_TOP_VIEWS) || echo $(HANDOFF_BANK_VIEWS)); \
	  for corner in $(HANDOFF_CORNERS); do \
	    process=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	    read=$$(grep -c '^read .*/asap7sc7p5t_' $$views/$$corner.log); \
	    other=$$(grep '^read .*/asap7sc7p5t_' $$views/$$corner.log | grep -v "_$${process}_nldm_" | head -1); \
	    if [ "$$read" != 15 ] || [ -n "$$other" ]; then \
	      echo "FAIL  $$level $$corner view: $$read cell libraries read, not 15 of $$process alone $$other"; exit 1; \
	    fi; \
	    made=$$([ $$level = salu ] && echo $(HANDOFF_LAYOUT_salu) || echo $(HANDOFF_LAYOUT_salu_bank))/flow/results/asap7/$$level/base/6_final.odb; \
	    if [ $$level = salu ]; then \
	      made="$$made $(HANDOFF_BANK_VIEWS)/salu_bank_$$corner.lib $(TOP_SIGNOFF_DIR)/parasitics/$$process.spef"; \
	    fi; \
	    for file in $$made; do \
	      found=$$(sed -n "s|^read \([^ ]*/$$(basename $$file)\) .*|\1|p" $$views/$$corner.log); \
	      if [ ! "$$found" -ef $$file ]; then \
	        echo "FAIL  $$level $$corner view: made on '$$found', not on '$$file'"; exit 1; \
	      fi; \
	    done; \
	    echo "PASS  $$level $$corner view: 15 cell libraries of $$process, made on $$(echo $$made | sed 's|[^ ]*/||g')"; \
	    cp $$views/$${level}_$$corner.lib $(HANDOFF)/$$level/; \
	  done; \
	  cp $$views/$$level.lef $(HANDOFF)/$$level/; \
	  for process in $(HANDOFF_PROCESSES); do \
	    signoff_dir=$$([ $$level = salu ] && echo $(TOP_SIGNOFF_DIR) || echo $(BANK_SIGNOFF_DIR)); \
	    spef=$$signoff_dir/parasitics/$$process.spef; \
	    if ! head -20 $$spef | grep -q "^\*DESIGN \"$$level\""; then \
	      echo "FAIL  $$level $$process parasitics: '$$spef' is not of $$level"; exit 1; \
	    fi; \
	    cp $$spef $(HANDOFF)/$$level/$${level}_$$process.spef; \
	  done; \
	  echo "PASS  $$level parasitics: $(HANDOFF_PROCESSES) from $$signoff_dir/parasitics"; \
	  python3 scripts/handoff_ports.py --design $$level --netlist $(HANDOFF)/$$level/$$level.v --lef $(HANDOFF)/$$level/$$level.lef \
	    --liberty $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/$$level/$${level}_$(corner).lib) || exit 1; \
	done

# The mode files and the project files they source, and each mode as the
# timer holds it at SS, which needs no sign-off helper. A source line that
# names no file of the set, other than that helper, is a failure.
SDC_HELPER = /opt/signoff/sdc.tcl

define level_session
	cd $(HANDOFF_ROOT) && LEVEL_CORNER=SS LEVEL_DESIGN=$(1) LEVEL_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  LEVEL_SPEF=$(HANDOFF)/$(1)/$(1)_SS.spef LEVEL_MACROS="$(2)" LEVEL_VIEWS="$(3)" $(5) \
	  $(PNR_EXE) -no_splash -exit $(4)
endef

handoff-constraints:
	@cd $(HANDOFF_ROOT); for level in salu_bank salu; do \
	  mkdir -p $(HANDOFF)/$$level/constraints; \
	  for mode in $(HANDOFF_MODES); do \
	    cp constraints/$${level}_$$mode.sdc $(HANDOFF)/$$level/constraints/; \
	    for sourced in $$(sed -n 's/^ *source .*[ /]\([A-Za-z0-9_.]*\.sdc\)\]* *$$/\1/p' constraints/$${level}_$$mode.sdc); do \
	      cp constraints/$$sourced $(HANDOFF)/$$level/constraints/ || exit 1; \
	    done; \
	  done; \
	  for file in $(HANDOFF)/$$level/constraints/*.sdc; do \
	    grep '^ *source ' $$file | while read -r line; do \
	      name=$$(echo "$$line" | sed 's/^ *source *//; s/.*[ /]\([A-Za-z0-9_.]*\)\]* *$$/\1/'); \
	      if [ "$$line" != "source $(SDC_HELPER)" ] && [ ! -s $(HANDOFF)/$$level/constraints/$$name ]; then \
	        echo "FAIL  $$level constraints: $$(basename $$file) sources '$$name', which the set lacks"; exit 1; \
	      fi; \
	    done || exit 1; \
	  done; \
	  echo "PASS  $$level constraints: $$(cd $(HANDOFF)/$$level/constraints && ls | tr '\n' ' ')"; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  for level in salu_bank salu; do \
	    $(MAKE) --no-print-directory handoff-timed-sdc LEVEL=$$level MODE=$$mode || exit 1; \
	  done; \
	done

# a level's mode as timed, then read back in a session of its own
TIMED_MACROS_salu_bank = fakeregfile_128x64
TIMED_MACROS_salu = fakeram7_64x256
TIMED_VIEWS_salu = $(HANDOFF)/salu_bank/salu_bank_slow.lib
TIMED_SDC = $(HANDOFF)/$(LEVEL)/constraints/$(LEVEL)_$(MODE)_timed.sdc

.PHONY: handoff-timed-sdc
handoff-timed-sdc:
	@$(call level_session,$(LEVEL),$(TIMED_MACROS_$(LEVEL)),$(TIMED_VIEWS_$(LEVEL)),scripts/written_sdc.tcl,\
	  LEVEL_SDC=constraints/$(LEVEL)_$(MODE).sdc LEVEL_WRITTEN=$(TIMED_SDC)) > $(HANDOFF_WORK)/$(LEVEL)_$(MODE).sdc.log 2>&1; \
	$(call level_session,$(LEVEL),$(TIMED_MACROS_$(LEVEL)),$(TIMED_VIEWS_$(LEVEL)),scripts/written_sdc.tcl,\
	  LEVEL_SDC=$(TIMED_SDC) LEVEL_WRITTEN=$(HANDOFF_WORK)/$(LEVEL)_$(MODE)_again.sdc) > $(HANDOFF_WORK)/$(LEVEL)_$(MODE)_again.sdc.log 2>&1; \
	for log in $(LEVEL)_$(MODE).sdc.log $(LEVEL)_$(MODE)_again.sdc.log; do \
	  if ! grep -q "^constraints of $(LEVEL) as timed: PASS" $(HANDOFF_WORK)/$$log; then \
	    grep "^FAIL" $(HANDOFF_WORK)/$$log; tail -3 $(HANDOFF_WORK)/$$log; exit 1; \
	  fi; \
	done; \
	first=$$(grep "^INFO  slack" $(HANDOFF_WORK)/$(LEVEL)_$(MODE).sdc.log); \
	again=$$(grep "^INFO  slack" $(HANDOFF_WORK)/$(LEVEL)_$(MODE)_again.sdc.log); \
	if [ -z "$$first" ] || [ "$$first" != "$$again" ]; then \
	  echo "FAIL  $(LEVEL) $(MODE) constraints: '$$first' with the mode's files, '$$again' with the written one"; exit 1; \
	fi; \
	echo "PASS  $(LEVEL) $(MODE) constraints as timed: $${first#INFO  slack: } with either file"

# the top's slow view in a wrapper against the flat design, at SS in func
PATHS_SESSION = cd $(HANDOFF_ROOT) && FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=constraints/salu_func.sdc \
  FLAT_BANKS="$(BANK_INSTANCES)" FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_BANK_NETLIST=$(BANK_FINAL_NETLIST) \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF_DIR)/parasitics/SS.spef FLAT_BANK_SPEF=$(BANK_SIGNOFF_DIR)/parasitics/SS.spef \
  PATHS_DIR=$(HANDOFF_WORK) PATHS_VIEW=$(HANDOFF)/salu/salu_slow.lib

handoff-paths:
	@for side in view flat; do \
	  $(PATHS_SESSION) PATHS_SIDE=$$side PATHS_TABLE=$(HANDOFF_WORK)/paths_$$side.tsv \
	    $(PNR_EXE) -no_splash -threads $(CHECK_THREADS) -exit scripts/view_paths.tcl > $(HANDOFF_WORK)/paths_$$side.log 2>&1; \
	  grep -E "^(PASS|FAIL)" $(HANDOFF_WORK)/paths_$$side.log; \
	  grep -q "^port paths $$side: PASS" $(HANDOFF_WORK)/paths_$$side.log || { tail -3 $(HANDOFF_WORK)/paths_$$side.log; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/timing
	tclsh $(HANDOFF_ROOT)/scripts/view_compare.tcl $(HANDOFF_WORK)/paths_view.tsv $(HANDOFF_WORK)/paths_flat.tsv \
	  $(HANDOFF)/timing/view_against_flat.tsv $(HANDOFF)/timing/view_against_flat.rst

# the bank's own share of each port group, alone on its sign-off netlist
# and parasitics, beside the top's use in the four placements
BUDGET_GROUPS_func = iss_* input cmt_commit input rst_n input rtn_* output
BUDGET_GROUPS_shift = $(BUDGET_GROUPS_func) scan_in* input scan_out* output

handoff-budgets:
	@for input in $(TOP_SIGNOFF_DIR)/parasitics/SS.spef $(BANK_SIGNOFF_DIR)/parasitics/SS.spef; do \
	  if [ ! $(BUDGET_DIR)/ports.tsv -nt $$input ]; then \
	    echo "FAIL  port budgets: '$(BUDGET_DIR)/ports.tsv' is older than '$$input'"; exit 1; \
	  fi; \
	done
	@$(foreach mode,$(HANDOFF_MODES),\
	  $(call level_session,salu_bank,fakeregfile_128x64,,scripts/bank_budgets.tcl,LEVEL_NETLIST=$(BANK_FINAL_NETLIST) \
	    LEVEL_SPEF=$(BANK_SIGNOFF_DIR)/parasitics/SS.spef LEVEL_SDC=constraints/salu_bank_$(mode).sdc BUDGET_MODE=$(mode) \
	    BUDGET_GROUPS="$(BUDGET_GROUPS_$(mode))" BUDGET_SDC=$(HANDOFF)/salu_bank/constraints/salu_bank_$(mode)_timed.sdc \
	    BUDGET_TABLE=$(HANDOFF_WORK)/bank_$(mode).tsv) > $(HANDOFF_WORK)/bank_$(mode).log 2>&1; \
	  grep -E "^(PASS|FAIL|bank budgets)" $(HANDOFF_WORK)/bank_$(mode).log; \
	  grep -q "^bank budgets $(mode): PASS" $(HANDOFF_WORK)/bank_$(mode).log || { tail -3 $(HANDOFF_WORK)/bank_$(mode).log; exit 1; };)
	mkdir -p $(HANDOFF)/budgets
	tclsh $(HANDOFF_ROOT)/scripts/budget_table.tcl $(BUDGET_DIR)/ports.tsv $(HANDOFF)/budgets/partition_budgets.tsv \
	  $(HANDOFF)/budgets/partition_budgets.rst $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/bank_$(mode).tsv)

# The flat reports must be newer than the sign-off runs they read, and
# each session must have passed.
handoff-flat:
	@cd $(HANDOFF_ROOT); mkdir -p $(HANDOFF)/timing/flat; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(CHECK_DIR)/flat/$${mode}_$$corner.log; \
	    for input in $(TOP_SIGNOFF_DIR)/parasitics/$$corner.spef $(BANK_SIGNOFF_DIR)/parasitics/$$corner.spef \
	        $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST); do \
	      if [ ! $$log -nt $$input ]; then echo "FAIL  flat timing $$mode $$corner: older than '$$input'"; exit 1; fi; \
	    done; \
	    if ! grep -q "^flat timing $$mode $$corner: PASS" $$log; then \
	      echo "FAIL  flat timing $$mode $$corner: $$(tail -1 $$log)"; exit 1; \
	    fi; \
	    cp -r $(CHECK_DIR)/flat/$${mode}_$$corner $$log $(HANDOFF)/timing/flat/; \
	    echo "PASS  flat timing $$mode $$corner: $$(grep -E '^PASS  (setup|hold) ' $$log | sed 's/^PASS  \([a-z]*\) .*: \(WNS [^,]*\),.*/\1 \2/' | paste -sd, -)"; \
	  done; \
	done

handoff-sums:
	$(if $(HANDOFF_RELEASE),echo "Bequia-SALU $(HANDOFF_RELEASE)" > $(HANDOFF)/RELEASE)
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	cd $(HANDOFF) && sha256sum --check --quiet SHA256SUMS
	@echo "hand-off set: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"
