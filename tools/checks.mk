# Tool commands of the EVD checks: poppy and laypnr

CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 4
CHECK_NETLIST ?= build/flow/stitch.v
CHECK_SCAN_REPORT ?= build/flow/scan_chains.rpt
CHECK_NAME ?= $(basename $(notdir $(CHECK_NETLIST)))
CHECK_DEF ?= build/flow/eco.def
CHECK_DEF_NAME ?= $(basename $(notdir $(CHECK_DEF)))
CHECK_GDS ?= build/flow/eco.gds
CHECK_DECAP_REPORT ?= build/flow/decap.rpt
CHECK_BAD_DEF ?= build/flow/stitch.def
CHECK_USED_NETLIST ?= build/eco/patch.v
CHECK_USED_DEF ?= build/eco/patch.def
CHECK_USED_SCAN_REPORT ?= build/eco/scan_chains.rpt

CELL_MODELS := $(CHECKS_BUILD)/cells/cells.f
MACRO_MODELS := rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_64x64.v
SCAN_PACKAGE := $(CHECKS_BUILD)/scan/$(CHECK_NAME)/scan_chains_pkg.sv
comma := ,
BAD_INPUTS := python3 tests/cases/bad_inputs.py
CHECKS_BAD := $(CHECKS_BUILD)/bad

CHECK_TARGETS := checks checks-bad check-scan check-scan-bad check-reset check-reset-rtl check-reset-netlist \
  check-reset-bad check-layout check-layout-bad check-layout-decap-bad check-used-bad $(CELL_MODELS)
.PHONY: $(filter-out $(CELL_MODELS),$(CHECK_TARGETS))
$(CHECK_TARGETS): SHELL := /bin/bash
$(CHECK_TARGETS): .SHELLFLAGS := -o pipefail -c

checks: check-scan check-reset check-layout
checks-bad: check-scan-bad check-reset-bad check-layout-bad

# Copy the kit cell models into every threshold flavor
$(CELL_MODELS):
	python3 tests/checks/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $(dir $@)

# Fail unless the file exists, so that a missing input never passes
define checks_need
	@test -f $(1) || { echo "CHECK FAIL missing $(1)"; exit 1; }
endef

# Run a check that must fail, and require its own failure message
define checks_expect_failure
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1); then \
	  echo "CHECK $(firstword $(1)) passed a bad input"; exit 1; \
	fi
	@grep -q '$(3)' $(2) || { echo "CHECK $(firstword $(1)) failed, but without '$(3)'"; exit 1; }
	@echo "CHECK $(firstword $(1)) failed on the bad input, as it must"
endef

# Shift through every chain of a netlist
check-scan: $(CELL_MODELS)
	@echo "CHECK scan shift of $(CHECK_NETLIST) against $(CHECK_SCAN_REPORT)"
	$(call checks_need,$(CHECK_NETLIST))
	@mkdir -p $(CHECKS_BUILD)/scan
	python3 tests/scan/scan_chains.py --report $(CHECK_SCAN_REPORT) --netlist $(CHECK_NETLIST) --out $(SCAN_PACKAGE) 2>&1 | \
	  tee $(CHECKS_BUILD)/scan/$(CHECK_NAME).log
	poppy sim -nospecify --top scan_tb --threads $(CHECKS_THREADS) -f $(CELL_MODELS) $(MACRO_MODELS) \
	  $(CHECK_NETLIST) $(SCAN_PACKAGE) tests/scan/scan_tb.sv 2>&1 | tee -a $(CHECKS_BUILD)/scan/$(CHECK_NAME).log
	@grep -q '^SCAN PASS' $(CHECKS_BUILD)/scan/$(CHECK_NAME).log

# Make a report with one chain a flop short, a netlist with a link crossed between two chains of equal length,
# and a report without a spare flop
check-scan-bad: $(CELL_MODELS)
	$(BAD_INPUTS) short-chain --report $(CHECK_SCAN_REPORT) --chain 4 --out $(CHECKS_BAD)/scan_chains_short.rpt
	$(call checks_expect_failure,check-scan CHECK_NAME=bad_short CHECK_SCAN_REPORT=$(CHECKS_BAD)/scan_chains_short.rpt,$(CHECKS_BUILD)/scan/bad_short.log,SCAN FAIL chain 4:)
	$(BAD_INPUTS) swap-links --netlist $(CHECK_NETLIST) --report $(CHECK_SCAN_REPORT) --chains 5 6 --position 200 --out $(CHECKS_BAD)/swapped.v
	$(call checks_expect_failure,check-scan CHECK_NAME=bad_swapped CHECK_NETLIST=$(CHECKS_BAD)/swapped.v,$(CHECKS_BUILD)/scan/bad_swapped.log,SCAN FAIL chain 5:)
	$(BAD_INPUTS) drop-spare --netlist $(CHECK_NETLIST) --report $(CHECK_SCAN_REPORT) --out $(CHECKS_BAD)/scan_chains_spare.rpt
	$(call checks_expect_failure,check-scan CHECK_NAME=bad_spare CHECK_SCAN_REPORT=$(CHECKS_BAD)/scan_chains_spare.rpt,$(CHECKS_BUILD)/scan/bad_spare.log,SCAN FAIL spare flop .* is on 0 chains)

# Watch the control outputs through reset, on the RTL and on a netlist
check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	@echo "CHECK control outputs through reset on the RTL"
	@mkdir -p $(CHECKS_BUILD)/reset
	poppy sim --top reset_tb --threads $(CHECKS_THREADS) -f rtl/macros.f -f $(RTL_FILES) tests/reset/reset_tb.sv 2>&1 | \
	  tee $(CHECKS_BUILD)/reset/rtl.log
	@grep -q '^RESET PASS' $(CHECKS_BUILD)/reset/rtl.log

check-reset-netlist: $(CELL_MODELS)
	@echo "CHECK control outputs through reset on $(CHECK_NETLIST)"
	$(call checks_need,$(CHECK_NETLIST))
	@mkdir -p $(CHECKS_BUILD)/reset
	python3 tests/reset/spare_flops.py --netlist $(CHECK_NETLIST) 2>&1 | tee $(CHECKS_BUILD)/reset/$(CHECK_NAME).log
	poppy sim -nospecify --top reset_tb --threads $(CHECKS_THREADS) -f $(CELL_MODELS) $(MACRO_MODELS) \
	  $(CHECK_NETLIST) tests/reset/reset_tb.sv 2>&1 | tee -a $(CHECKS_BUILD)/reset/$(CHECK_NAME).log
	@grep -q '^RESET PASS' $(CHECKS_BUILD)/reset/$(CHECK_NAME).log

# Leave open the reset input of a flop behind out_valid, and wire a spare flop into a gate
check-reset-bad: $(CELL_MODELS)
	$(BAD_INPUTS) cut-reset --netlist $(CHECK_NETLIST) --flop 'u_obuf.queue_count_q[1]' --out $(CHECKS_BAD)/reset_cut.v
	$(call checks_expect_failure,check-reset-netlist CHECK_NAME=bad_reset_cut CHECK_NETLIST=$(CHECKS_BAD)/reset_cut.v,$(CHECKS_BUILD)/reset/bad_reset_cut.log,RESET FAIL out_valid)
	$(BAD_INPUTS) spare-into-logic --netlist $(CHECK_NETLIST) --out $(CHECKS_BAD)/spare_qn.v
	$(call checks_expect_failure,check-reset-netlist CHECK_NAME=bad_spare_qn CHECK_NETLIST=$(CHECKS_BAD)/spare_qn.v,$(CHECKS_BUILD)/reset/bad_spare_qn.log,RESET FAIL spare flop .* QN drives)

# Report the threshold flavors, utilization and clock trees of a placed or routed layout
check-layout:
	@echo "CHECK layout figures of $(CHECK_DEF)"
	$(call checks_need,$(CHECK_DEF))
	@mkdir -p $(CHECKS_BUILD)/layout
	FLOW_BUILD=$(or $(FLOW_BUILD),build/flow) LAYOUT_DEF=$(CHECK_DEF) LAYOUT_GDS=$(CHECK_GDS) \
	  LAYOUT_DECAP_REPORT=$(CHECK_DECAP_REPORT) laypnr -exit tests/checks/layout_figures.tcl 2>&1 | \
	  tee $(CHECKS_BUILD)/layout/$(CHECK_DEF_NAME).log | grep --line-buffered -E '^LAYOUT|Error|ERROR'
	@grep -q '^LAYOUT PASS' $(CHECKS_BUILD)/layout/$(CHECK_DEF_NAME).log

# Layouts checked without decaps: too many SLVT cells, a clock leaf at 32 loads, a spare flop's D on a logic
# net, and one spare cluster removed
CHECK_NO_DECAPS := CHECK_GDS= CHECK_DECAP_REPORT=

check-layout-bad:
	$(call checks_expect_failure,check-layout CHECK_DEF=tests/cases/slvt_bad.def $(CHECK_NO_DECAPS),$(CHECKS_BUILD)/layout/slvt_bad.log,LAYOUT FAIL SLVT share)
	$(call checks_expect_failure,check-layout CHECK_DEF=tests/cases/clock_leaf_bad.def $(CHECK_NO_DECAPS),$(CHECKS_BUILD)/layout/clock_leaf_bad.log,LAYOUT FAIL clock leaf clk_leaf_0 drives 32 loads)
	$(BAD_INPUTS) spare-data-on-logic --def $(CHECK_BAD_DEF) --out $(CHECKS_BAD)/spare_data.def
	$(call checks_expect_failure,check-layout CHECK_DEF=$(CHECKS_BAD)/spare_data.def $(CHECK_NO_DECAPS),$(CHECKS_BUILD)/layout/spare_data.log,LAYOUT FAIL spare rule: spare_.* is named spare_ but is half used: D on logic)
	$(BAD_INPUTS) drop-cluster --def $(CHECK_BAD_DEF) --out $(CHECKS_BAD)/cluster_missing.def
	$(call checks_expect_failure,check-layout CHECK_DEF=$(CHECKS_BAD)/cluster_missing.def $(CHECK_NO_DECAPS),$(CHECKS_BUILD)/layout/cluster_missing.log,LAYOUT FAIL 61 spare clusters$(comma) below 62)

# Put a used spare gate's input and a used spare flop's D back on a tie, in the netlist and the layout of a
# metal-only change, which each check must refuse
check-used-bad: $(CELL_MODELS)
	$(BAD_INPUTS) half-used-spare --netlist $(CHECK_USED_NETLIST) --kind gate --out $(CHECKS_BAD)/half_gate.v
	$(call checks_expect_failure,check-scan CHECK_NAME=bad_half_gate CHECK_NETLIST=$(CHECKS_BAD)/half_gate.v CHECK_SCAN_REPORT=$(CHECK_USED_SCAN_REPORT),$(CHECKS_BUILD)/scan/bad_half_gate.log,SCAN FAIL spare rule: spare_.* is named spare_ but is half used: input . on a tie)
	$(BAD_INPUTS) half-used-spare --netlist $(CHECK_USED_NETLIST) --kind flop --out $(CHECKS_BAD)/half_flop.v
	$(call checks_expect_failure,check-scan CHECK_NAME=bad_half_flop CHECK_NETLIST=$(CHECKS_BAD)/half_flop.v CHECK_SCAN_REPORT=$(CHECK_USED_SCAN_REPORT),$(CHECKS_BUILD)/scan/bad_half_flop.log,SCAN FAIL spare rule: spare_.* is named spare_ but is half used: D on a tie)
	$(BAD_INPUTS) half-used-spare --netlist $(CHECK_USED_NETLIST) --kind gate --out $(CHECKS_BAD)/half_gate.v
	$(call checks_expect_failure,check-reset-netlist CHECK_NAME=bad_half_gate CHECK_NETLIST=$(CHECKS_BAD)/half_gate.v,$(CHECKS_BUILD)/reset/bad_half_gate.log,RESET FAIL spare rule: spare_.* is named spare_ but is half used: input . on a tie)
	$(BAD_INPUTS) half-used-spare --netlist $(CHECK_USED_NETLIST) --kind flop --out $(CHECKS_BAD)/half_flop.v
	$(call checks_expect_failure,check-reset-netlist CHECK_NAME=bad_half_flop CHECK_NETLIST=$(CHECKS_BAD)/half_flop.v,$(CHECKS_BUILD)/reset/bad_half_flop.log,RESET FAIL spare flop spare_.* is half used: D on a tie.* QN drives)
	$(BAD_INPUTS) half-used-spare --netlist $(CHECK_USED_NETLIST) --def $(CHECK_USED_DEF) --kind gate --out $(CHECKS_BAD)/half_gate.def
	$(call checks_expect_failure,check-layout CHECK_DEF=$(CHECKS_BAD)/half_gate.def $(CHECK_NO_DECAPS),$(CHECKS_BUILD)/layout/half_gate.log,LAYOUT FAIL spare rule: spare_.* is named spare_ but is half used: input . on a tie)
	$(BAD_INPUTS) half-used-spare --netlist $(CHECK_USED_NETLIST) --def $(CHECK_USED_DEF) --kind flop --out $(CHECKS_BAD)/half_flop.def
	$(call checks_expect_failure,check-layout CHECK_DEF=$(CHECKS_BAD)/half_flop.def $(CHECK_NO_DECAPS),$(CHECKS_BUILD)/layout/half_flop.log,LAYOUT FAIL spare rule: spare_.* is named spare_ but is half used: D on a tie)

# The routed layout against a copy of its GDS with one decap removed, and a copy of its DEF without the
# largest decaps, below the decap target
check-layout-decap-bad:
	$(call checks_need,$(CHECK_GDS))
	@mkdir -p $(CHECKS_BAD)
	$${PYTHON_EXE:-python3} tests/checks/gds_decaps.py --gds $(CHECK_GDS) --drop 1 --out $(CHECKS_BAD)/decap_missing.gds
	$(call checks_expect_failure,check-layout CHECK_GDS=$(CHECKS_BAD)/decap_missing.gds CHECK_DEF_NAME=decap_missing,$(CHECKS_BUILD)/layout/decap_missing.log,LAYOUT FAIL decap count differs)
	$(BAD_INPUTS) drop-decaps --def $(CHECK_DEF) --master DECAPx10_ASAP7_75t_R --out $(CHECKS_BAD)/decap_short.def
	$(call checks_expect_failure,check-layout CHECK_DEF=$(CHECKS_BAD)/decap_short.def,$(CHECKS_BUILD)/layout/decap_short.log,LAYOUT FAIL decap [0-9.]* pF at SS is below 18.24 pF)
