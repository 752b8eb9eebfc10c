# EVD engine build

BUILD := build
SIGNOFF_CONFIG := signoff/evd.toml
SIGNOFF_CORES ?= 6

.PHONY: all vectors study function mutants coverage ci signoff signoff-checks \
  random-start random-start-bad random-start-verilator random-start-verilator-bad \
  drc-coverage drc-coverage-bad

all: function flow

# Regenerate the bench's expected results from the model
vectors:
	python3 tests/cases/make_vectors.py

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

# Build the layout to GDS, run the whole sign-off, then the stage table from
# its timing, the hand-off views, which carry a copy of that table, the
# project's own checks on the final netlist and layout, and the equivalence
# chain from the RTL to the final netlist
signoff: gds picture
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/evd
	$(MAKE) stage-slack SIGNOFF_OUT=$(BUILD)/signoff/evd
	$(MAKE) views
	$(MAKE) signoff-checks

signoff-checks:
	$(MAKE) checks CHECK_NETLIST=$(BUILD)/flow/$(FLOW_FINAL).v CHECK_DEF=$(BUILD)/flow/$(FLOW_FINAL).def
	$(MAKE) equivalence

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

# Run the continuous-integration steps
ci:
	bash tests/ci.sh

include Makefile.flow
include tools/backend.mk
include tools/checks.mk
include tools/bench.mk
