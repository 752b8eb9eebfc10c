# EVD engine build

BUILD := build
SIGNOFF_CONFIG := signoff/evd.toml
SIGNOFF_CORES ?= 6

.PHONY: all vectors study function mutants coverage ci signoff signoff-checks \
  random-start random-start-bad random-start-verilator random-start-verilator-bad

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

# Run the continuous-integration steps
ci:
	bash tests/ci.sh

include Makefile.flow
include tools/backend.mk
include tools/checks.mk
include tools/bench.mk
