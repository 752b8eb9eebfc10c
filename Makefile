# EVD engine build

BUILD := build
SIGNOFF_CONFIG := signoff/evd.toml
SIGNOFF_CORES ?= 6

.PHONY: all vectors study function mutants coverage ci signoff signoff-checks layout \
  random-start random-start-bad random-start-verilator random-start-verilator-bad \
  feedback-reads feedback-reads-bad feedback-reads-verilator feedback-reads-verilator-bad \
  vectors-check drc-coverage drc-coverage-bad drc-cut-bad clock-tree decap-cells power-split power-split-bad power-ss clock-extremes

all: function flow

# Regenerate the bench's expected results from the model
vectors:
	python3 tests/cases/make_vectors.py
	python3 tests/cases/make_pause_vectors.py

# Run the model study of the number formats
study:
	python3 model/study.py --trials 20

# Check the lock, the design description and the bench on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-function

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-coverage

# Run every bench run from random two-state start states, in Verilator and
# in the simulator
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8
RANDOM_START_JOBS ?= 4
RANDOM_START_BUILD := $(BUILD)/random-start
RANDOM_START := python3 tests/random_start/random_start.py --design design.json --models rtl/macros.f \
  --seeds $(RANDOM_START_SEEDS) --jobs $(RANDOM_START_JOBS)

random-start: random-start-verilator random-start-simulator

random-start-bad: random-start-verilator-bad random-start-simulator-bad

# Build the model without C++ optimization, which takes the build from
# 95 s to 26 s, while no run takes much over a second
VERILATOR_RANDOM_MODEL := $(RANDOM_START_BUILD)/verilator/obj
VERILATOR_RANDOM_BUILD := verilator --binary --timing --timescale {timescale} -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups $(RANDOM_START_JOBS) \
  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0' -j $(RANDOM_START_JOBS) --Mdir $(VERILATOR_RANDOM_MODEL) \
  --top-module {top} -o bench {sources}
VERILATOR_RANDOM_RUN := $(VERILATOR_RANDOM_MODEL)/bench +verilator+rand+reset+2 +verilator+seed+{seed} {plusargs}

random-start-verilator:
	$(RANDOM_START) --out $(RANDOM_START_BUILD)/verilator --build "$(VERILATOR_RANDOM_BUILD)" --run "$(VERILATOR_RANDOM_RUN)"

# Judge the handshake outputs one edge before the reset has acted, which must fail
random-start-verilator-bad:
	$(RANDOM_START) --out $(RANDOM_START_BUILD)/verilator-bad --build "$(VERILATOR_RANDOM_BUILD)" --run "$(VERILATOR_RANDOM_RUN)" \
	  --only test=ring --plusarg +early_window --expect-failure 'in reset'

# Run every bench run with the count of the feedback buffers' reads, which
# reaches inside the design, from one random start in each simulator
FEEDBACK_READS_BUILD := $(BUILD)/feedback-reads
FEEDBACK_READS_SOURCES := -DFEEDBACK_READS {sources} tb/evd_tb_reads.sv
FEEDBACK_READS = python3 tests/random_start/random_start.py --models rtl/macros.f --seeds 1 \
  --jobs $(RANDOM_START_JOBS) --design $(1) --out $(FEEDBACK_READS_BUILD)/$(2)
VERILATOR_READS_MODEL = $(FEEDBACK_READS_BUILD)/$(1)/obj
VERILATOR_READS_BUILD = $(subst $(VERILATOR_RANDOM_MODEL),$(call VERILATOR_READS_MODEL,$(1)),$(subst {sources},$(FEEDBACK_READS_SOURCES),$(VERILATOR_RANDOM_BUILD)))
VERILATOR_READS_RUN = $(subst $(VERILATOR_RANDOM_MODEL),$(call VERILATOR_READS_MODEL,$(1)),$(VERILATOR_RANDOM_RUN))

feedback-reads: feedback-reads-verilator feedback-reads-simulator

feedback-reads-bad: feedback-reads-verilator-bad feedback-reads-simulator-bad

feedback-reads-verilator:
	$(call FEEDBACK_READS,design.json,verilator) \
	  --build "$(call VERILATOR_READS_BUILD,verilator)" --run "$(call VERILATOR_READS_RUN,verilator)"

# Hold the read enables of the R buffer's read-out and the Q buffer's
# accumulation high through their whole windows, busy slot or not, in a copy
# of the RTL, which must fail. Held high in every cycle, the Q buffer's
# enable also meets the scheduler's reads, which an RTL assertion reports.
FEEDBACK_READS_BAD := $(FEEDBACK_READS_BUILD)/bad
FEEDBACK_READS_BAD_DESIGN := $(FEEDBACK_READS_BAD)/design.json

$(FEEDBACK_READS_BAD_DESIGN):
	mkdir -p $(FEEDBACK_READS_BAD)
	sed -e 's/own_r_enable <= read_out_wanted \&\& /own_r_enable <= read_out \&\& /' \
	  -e 's/own_q_enable <= accumulate_wanted;/own_q_enable <= accumulate;/' rtl/evd_rescale.sv > $(FEEDBACK_READS_BAD)/evd_rescale.sv
	test $$(diff rtl/evd_rescale.sv $(FEEDBACK_READS_BAD)/evd_rescale.sv | grep -c '^>') -eq 2
	python3 -c 'import json, sys; design = json.load(open(sys.argv[3])); \
	  design["files"] = [sys.argv[1] if name.split("/")[-1] == "evd_rescale.sv" else name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(FEEDBACK_READS_BAD)/evd_rescale.sv $@ design.json

feedback-reads-verilator-bad: $(FEEDBACK_READS_BAD_DESIGN)
	$(call FEEDBACK_READS,$(FEEDBACK_READS_BAD_DESIGN),verilator-bad) --expect-failure 'feedback reads' \
	  --build "$(call VERILATOR_READS_BUILD,verilator-bad)" --run "$(call VERILATOR_READS_RUN,verilator-bad)"

layout:
	$(MAKE) eco gds picture synth-spares

# Build the layout, run the whole sign-off, then the stage and clock tree
# tables from its timing, the hand-off views, which carry a copy of the stage
# table, their read-back, and the project's own checks and equivalence chain
signoff: layout
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/evd
	$(MAKE) stage-slack clock-tree power-split SIGNOFF_OUT=$(BUILD)/signoff/evd
	$(MAKE) views views-readback
	$(MAKE) signoff-checks

signoff-checks:
	$(MAKE) random-start random-start-bad feedback-reads feedback-reads-bad RANDOM_START_JOBS=8
	$(MAKE) checks CHECK_NETLIST=build/flow/eco.v CHECK_DEF=build/flow/eco.def CHECK_SCAN_REPORT=build/flow/scan_chains.rpt
	$(MAKE) check-layout-decap-bad CHECK_DEF=build/flow/eco.def
	$(MAKE) equivalence

# Regenerate the vectors in a copy and compare them with the committed ones
vectors-check:
	rm -rf $(BUILD)/vectors-check
	mkdir -p $(BUILD)/vectors-check/tests/cases $(BUILD)/vectors-check/tb
	cp -r model $(BUILD)/vectors-check/
	cp tests/cases/*.py tests/cases/*.json $(BUILD)/vectors-check/tests/cases/
	python3 $(BUILD)/vectors-check/tests/cases/make_vectors.py
	python3 $(BUILD)/vectors-check/tests/cases/make_pause_vectors.py
	diff -r tb/vectors $(BUILD)/vectors-check/tb/vectors
	diff -r tests/cases/input_pause $(BUILD)/vectors-check/tests/cases/input_pause

# Run sign-off's sampled DRC with one seed after another until every window of
# the die has been checked, one run at a time. DRC_GDS replaces the
# configuration's GDS, and the windows of the sign-off run in SIGNOFF_OUT count
# unless DRC_SIGNOFF_OUT is set empty.
DRC_COVERAGE := $(BUILD)/drc
DRC_GDS ?=
DRC_SEEDS ?= $(shell seq 1 60)
DRC_JOBS ?= 4
DRC_SIGNOFF_OUT ?= $(or $(SIGNOFF_OUT),$(BUILD)/signoff/evd)
DRC_COVERAGE_RUN := python3 tests/checks/drc_coverage.py --config $(SIGNOFF_CONFIG) $(if $(DRC_GDS),--gds $(DRC_GDS)) \
  --jobs $(DRC_JOBS)

drc-coverage:
	$(DRC_COVERAGE_RUN) $(if $(DRC_SIGNOFF_OUT),--signoff $(DRC_SIGNOFF_OUT)) --seeds $(DRC_SEEDS) --out $(DRC_COVERAGE) \
	  --summary $(DRC_COVERAGE)/coverage.txt

# Count the sign-off run alone, which leaves windows unchecked, then a copy of
# it with one judged marker added. Each must fail for its own reason.
drc-coverage-bad:
	@mkdir -p $(DRC_COVERAGE)/bad
	@if $(DRC_COVERAGE_RUN) --signoff $(DRC_SIGNOFF_OUT) --out $(DRC_COVERAGE)/bad \
	    --summary $(DRC_COVERAGE)/bad/unchecked.txt; then \
	  echo "DRC COVERAGE passed a die with unchecked windows"; exit 1; \
	fi
	@grep -q '^DRC COVERAGE FAIL .* windows unchecked' $(DRC_COVERAGE)/bad/unchecked.txt
	@echo "DRC COVERAGE failed on unchecked windows, as it must"
	python3 tests/cases/bad_inputs.py drc-marker --folder $(DRC_SIGNOFF_OUT) --out $(DRC_COVERAGE)/bad/marker
	@if $(DRC_COVERAGE_RUN) --signoff $(DRC_COVERAGE)/bad/marker --out $(DRC_COVERAGE)/bad \
	    --summary $(DRC_COVERAGE)/bad/marker.txt; then \
	  echo "DRC COVERAGE passed a run with a judged marker"; exit 1; \
	fi
	@grep -q '^DRC COVERAGE FAIL sign-off found 1 judged markers' $(DRC_COVERAGE)/bad/marker.txt
	@echo "DRC COVERAGE failed on the judged marker, as it must"

# Copy one finished seed run with its last window cut moved outside the die,
# cut short, or with one shape moved far from the rest. The coverage script
# must refuse each copy on that cut.
DRC_CUT_RUN ?= $(DRC_COVERAGE)/seed-1

define drc_cut_bad
	python3 tests/cases/drc_cut_bad.py $(1) --folder $(DRC_CUT_RUN) --out $(DRC_COVERAGE)/bad/cut-$(1)
	@if $(DRC_COVERAGE_RUN) --signoff $(DRC_COVERAGE)/bad/cut-$(1) --out $(DRC_COVERAGE)/bad \
	    --summary $(DRC_COVERAGE)/bad/cut-$(1).txt; then \
	  echo "DRC COVERAGE passed a run with a $(1) cut"; exit 1; \
	fi
	@grep -q '^DRC COVERAGE FAIL sign-off cannot be read: window[0-9]*\.gds $(2)' $(DRC_COVERAGE)/bad/cut-$(1).txt
	@echo "DRC COVERAGE refused the $(1) cut, as it must"
endef

drc-cut-bad:
	@mkdir -p $(DRC_COVERAGE)/bad
	$(call drc_cut_bad,outside,holds [0-9]* of its [0-9]* routing shapes outside the die)
	$(call drc_cut_bad,damaged,is no readable GDS)
	$(call drc_cut_bad,stray,fits no window)

# Clock tree table for the integration notes, from a sign-off run's netlist
# and parasitics, one corner per timing session
clock-tree: SHELL := /bin/bash
clock-tree: .SHELLFLAGS := -o pipefail -c
clock-tree:
	$(call signoff_timing,clock_tree_slow,flow/clock_tree.tcl,FLOW_CORNER=slow)
	$(call signoff_timing,clock_tree_typical,flow/clock_tree.tcl,FLOW_CORNER=typical)
	$(call signoff_timing,clock_tree_fast,flow/clock_tree.tcl,FLOW_CORNER=fast)
	python3 flow/clock_table.py --target "make clock-tree SIGNOFF_OUT=$(SIGNOFF_OUT)" --out doc/clock_tree.rst \
	  $(FLOW_BUILD)/clock_tree_SS.tsv $(FLOW_BUILD)/clock_tree_TT.tsv $(FLOW_BUILD)/clock_tree_FF.tsv

# Split a sign-off run's power by unit and class (runs/power_split_RELEASE.rst)
POWER_RELEASE ?= 3.1
POWER_NETLIST ?= $(BUILD)/flow/eco.v
SIGNOFF_OUT ?= $(BUILD)/signoff/evd

power-split:
	python3 flow/power_split.py --instances $(SIGNOFF_OUT)/power/instances.tsv --report $(SIGNOFF_OUT)/report.json \
	  --netlist $(POWER_NETLIST) --activity $(SIGNOFF_OUT)/activity/activity.tcl --config $(SIGNOFF_CONFIG) \
	  --release $(POWER_RELEASE) --commit $$(git rev-parse --short HEAD) --out runs/power_split_$(POWER_RELEASE).rst

# Sign-off's power check on the same layout at SS, for leakage at the corner where it matters, through a copy
# of the configuration with the power corner set
POWER_SS_OUT := $(BUILD)/power-ss

power-ss:
	@mkdir -p $(BUILD)/cfg
	cp $(SIGNOFF_CONFIG) $(BUILD)/cfg/evd_ss.toml
	printf '\n[power]\ncorner = "SS"\n' >> $(BUILD)/cfg/evd_ss.toml
	signoff run $(BUILD)/cfg/evd_ss.toml --only power -j 4 --out $(POWER_SS_OUT)
	python3 -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; \
	  print("POWER SS total %.2f mW, leakage %.2f mW" % (f["power_mw"], f["leakage_power_mw"]))' $(POWER_SS_OUT)/report.json

# Split the same run with the instance table cut short, which must fail
power-split-bad:
	@mkdir -p $(BUILD)/power-split-bad
	head -n 200000 $(SIGNOFF_OUT)/power/instances.tsv > $(BUILD)/power-split-bad/instances.tsv
	@if python3 flow/power_split.py --instances $(BUILD)/power-split-bad/instances.tsv --report $(SIGNOFF_OUT)/report.json \
	    --netlist $(POWER_NETLIST) --activity $(SIGNOFF_OUT)/activity/activity.tcl --config $(SIGNOFF_CONFIG) \
	    --release bad --commit bad --out $(BUILD)/power-split-bad/split.rst > $(BUILD)/power-split-bad/log 2>&1; then \
	  echo "POWER SPLIT passed a cut instance table"; exit 1; \
	fi
	grep '^POWER SPLIT FAIL .* is not in ' $(BUILD)/power-split-bad/log

# The five earliest and latest register clock pins at SS, with the cells that drive them
clock-extremes: SHELL := /bin/bash
clock-extremes: .SHELLFLAGS := -o pipefail -c
clock-extremes:
	$(call signoff_timing,clock_extremes_slow,flow/clock_extremes.tcl,FLOW_CORNER=slow)

# Check the capacitance deck on a known capacitor, then regenerate the decap table
decap-cells:
	python3 flow/decap_cells.py --self-test
	python3 flow/decap_cells.py doc/decap_cells.rst

# Run the continuous-integration steps
ci:
	bash tests/ci.sh

include Makefile.flow
include tools/backend.mk
include tools/checks.mk
include tools/bench.mk
include tools/eco.mk
