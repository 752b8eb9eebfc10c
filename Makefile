# EVD engine build

BUILD := build
SIGNOFF_CONFIG := signoff/evd.toml
SIGNOFF_CORES ?= 6

.PHONY: all vectors study function mutants coverage ci signoff signoff-checks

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

# Build the layout to GDS and its views, then run the whole sign-off and
# the project's own checks on the final netlist and layout. The stage slack
# table comes before the views, which carry a copy of it.
signoff: gds stage-slack views picture
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/evd
	$(MAKE) signoff-checks

signoff-checks:
	$(MAKE) checks CHECK_NETLIST=$(BUILD)/flow/final.v CHECK_DEF=$(BUILD)/flow/final.def

# Run the continuous-integration steps
ci:
	bash tests/ci.sh

include Makefile.flow
include tools/backend.mk
include tools/checks.mk
