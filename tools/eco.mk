# Tool commands of a functional ECO on the routed database: gatesyn synthesizes the changed RTL, laypnr patches
# the database, and eqcheck proves the new synthesis against the RTL. None of it is part of the default build.
# Name the changed registers in ECO_CHANGED, for example make eco-layout ECO_CHANGED='u_rescale.saturated*', and
# set ECO_SPARES=1 for a metal-only change, which maps every new cell onto a spare of the layout.

ECO_BUILD := build/eco
ECO_START := build/flow
ECO_CHANGED ?=
ECO_SPARES ?= 0
ECO_SYNTH := $(ECO_BUILD)/synthesis
ECO_PATCH_TCL ?= $(ECO_BUILD)/netlist_patch.tcl
export ECO_BUILD

.PHONY: eco-synth eco-synth-netlist eco-netlist eco-layout eco-equivalence eco-equivalence-synth eco-equivalence-layout \
  eco-equivalence-release eco-equivalence-reference eco-equivalence-reference-rtl eco-netlist-ci eco-netlist-bad
eco-synth: $(ECO_SYNTH)/evd.v
eco-synth-netlist: $(ECO_BUILD)/eco_synthesis.v
eco-netlist: $(ECO_BUILD)/netlist_patch.tcl
eco-layout: $(ECO_BUILD)/patch.odb

# Synthesis of the changed RTL with the flow's script and settings
$(ECO_BUILD)/synthesis.inputs: FORCE
	@mkdir -p $(ECO_BUILD)
	@$(STAMP) $@ @$(RTL_FILES) $(SYNTH_SCRIPT) $(FLOW_COMMON)

$(ECO_SYNTH)/evd.v: $(ECO_BUILD)/synthesis.inputs
	@echo "FLOW stage eco synthesis"
	@mkdir -p $(ECO_SYNTH) $(ECO_BUILD)/logs
	SYNTH_DIR=$(ECO_SYNTH) gatesyn $(SYNTH_SCRIPT) 2>&1 | \
	  tee $(ECO_BUILD)/logs/synthesis.log | awk '/FLOW-04[02]|ERROR/ { print; fflush() }'

# The netlist for sign-off: the start's synthesized netlist with the same patch, so that every register that the
# change leaves alone keeps the start's logic, as it does in the layout
$(ECO_BUILD)/netlist_synthesis.inputs: $(ECO_SYNTH)/evd.v FORCE
	@$(STAMP) $@ $(ECO_SYNTH)/evd.v $(ECO_START)/synth/evd.v eco/patch_netlist.py eco/synthesis_patch.tcl tools/eco.mk

$(ECO_BUILD)/eco_synthesis.v: $(ECO_BUILD)/netlist_synthesis.inputs
	@echo "FLOW stage eco netlist"
	@mkdir -p $(ECO_BUILD)/logs
	python3 eco/patch_netlist.py --old $(ECO_START)/synth/evd.v --new $(ECO_SYNTH)/evd.v $(ECO_NETLIST_ARGS) \
	  --tcl $(ECO_BUILD)/synthesis_patch.tcl --report $(ECO_BUILD)/synthesis_patch.json 2>&1 | \
	  tee $(ECO_BUILD)/logs/synthesis_patch.log
	ECO_START_NETLIST=$(ECO_START)/synth/evd.v ECO_PATCH=$(ECO_BUILD)/synthesis_patch.tcl ECO_NETLIST=$@ \
	  FLOW_BUILD=$(ECO_BUILD) laypnr -exit eco/synthesis_patch.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_synthesis.log | \
	  awk '/^FLOW|ERROR/ { print; fflush() }'

# The functional patch: the changed registers' fan-in cones from the new synthesis, on the start netlist
ECO_NETLIST_ARGS = --hold scan_en=0 --change '$(or $(ECO_CHANGED),$(error name the changed registers in ECO_CHANGED))' \
  $(addprefix --lib ,$(EQCHECK_LIBS))

$(ECO_BUILD)/netlist.inputs: $(ECO_SYNTH)/evd.v FORCE
	@$(STAMP) $@ $(ECO_SYNTH)/evd.v $(ECO_START)/eco.v $(ECO_START)/eco.def eco/patch_netlist.py tools/eco.mk

$(ECO_BUILD)/netlist_patch.tcl: $(ECO_BUILD)/netlist.inputs
	python3 eco/patch_netlist.py --old $(ECO_START)/eco.v --new $(ECO_SYNTH)/evd.v --placement $(ECO_START)/eco.def \
	  $(ECO_NETLIST_ARGS) --tcl $@ --report $(ECO_BUILD)/netlist_patch.json 2>&1 | tee $(ECO_BUILD)/logs/netlist_patch.log

# The layout patch on the routed start database
$(ECO_BUILD)/patch.inputs: $(ECO_PATCH_TCL) FORCE
	@$(STAMP) $@ $< $(ECO_START)/eco.odb $(ECO_START)/eco_slow.spef $(ECO_START)/eco_fast.spef \
	  $(ECO_START)/scan_chains.rpt eco/patch.tcl $(FLOW_COMMON)

$(ECO_BUILD)/patch.odb: $(ECO_BUILD)/patch.inputs
	@echo "FLOW stage patch"
	@mkdir -p $(ECO_BUILD)/logs
	ECO_START=$(ECO_START)/eco.odb ECO_PATCH=$(ECO_PATCH_TCL) ECO_CHAINS=$(ECO_START)/scan_chains.rpt ECO_SPARES=$(ECO_SPARES) \
	  FLOW_BUILD=$(ECO_BUILD) laypnr -exit eco/patch.tcl 2>&1 | tee $(ECO_BUILD)/logs/patch.log | \
	  awk '/^FLOW|ERROR/ { print; fflush() }'

# Without a routed start, the patch is computed on the stitched netlist instead
eco-netlist-ci: $(ECO_SYNTH)/evd.v $(FLOW_BUILD)/stitch.odb
	python3 eco/patch_netlist.py --old $(FLOW_BUILD)/stitch.v --new $(ECO_SYNTH)/evd.v --placement $(FLOW_BUILD)/stitch.def \
	  $(ECO_NETLIST_ARGS) --tcl $(ECO_BUILD)/ci_patch.tcl --report $(ECO_BUILD)/ci_patch.json

# A change list that names no register must stop the patch
eco-netlist-bad: $(ECO_SYNTH)/evd.v $(FLOW_BUILD)/stitch.odb
	@if python3 eco/patch_netlist.py --old $(FLOW_BUILD)/stitch.v --new $(ECO_SYNTH)/evd.v \
	    --placement $(FLOW_BUILD)/stitch.def --hold scan_en=0 --change 'u_rescale.no_such_register*' \
	    $(addprefix --lib ,$(EQCHECK_LIBS)) --tcl $(ECO_BUILD)/bad_patch.tcl --report $(ECO_BUILD)/bad_patch.json \
	    > $(ECO_BUILD)/logs/bad_patch.log 2>&1; then \
	  echo "FLOW the netlist patch took a change list that names no register"; exit 1; \
	fi
	@grep -q 'no changed register matches' $(ECO_BUILD)/logs/bad_patch.log || \
	  { echo "FLOW the netlist patch failed, but not on the change list"; exit 1; }
	@echo "FLOW the netlist patch refused a change list that names no register, as it must"

# Equivalence: the new synthesis against the changed RTL, the sign-off netlist against the new synthesis, and
# the patched layout's netlist against the sign-off netlist
eco-equivalence: eco-equivalence-synth eco-equivalence-netlist eco-equivalence-layout

eco-equivalence-synth: $(ECO_SYNTH)/evd.v
	@echo "FLOW equivalence of the eco synthesis with the patched RTL"
	python3 tools/eqcheck_run.py --netlist $(ECO_SYNTH)/evd.v --synth $(ECO_SYNTH) \
	  --work $(ECO_BUILD)/eqcheck_synthesis --rtl-files $(RTL_FILES) --threads $(FLOW_THREADS) --wall 900 \
	  $(addprefix --lib ,$(EQCHECK_LIBS))

eco-equivalence-netlist: $(ECO_BUILD)/eco_synthesis.v
	@echo "FLOW equivalence of the sign-off netlist with the eco synthesis"
	python3 tools/eqcheck_run.py --golden-netlist $(ECO_SYNTH)/evd.v --netlist $(ECO_BUILD)/eco_synthesis.v \
	  --drop-output scan_out --work $(ECO_BUILD)/eqcheck_netlist --threads $(FLOW_THREADS) --wall 1800 \
	  $(addprefix --lib ,$(EQCHECK_LIBS))

# The copies of the clone stage are folded into their originals first, after the structural check that
# each takes D, CLK and SE from its original's nets; the scan outputs, which the synthesis ties off, are left out
eco-equivalence-layout: $(ECO_BUILD)/patch.odb $(ECO_BUILD)/eco_synthesis.v
	@echo "FLOW equivalence of the patched netlist with the sign-off netlist"
	python3 tools/eqcheck_run.py --fold-only --netlist $(ECO_BUILD)/patch.v --work $(ECO_BUILD)/copies
	python3 tools/eqcheck_run.py --golden-netlist $(ECO_BUILD)/eco_synthesis.v --netlist $(ECO_BUILD)/copies/single.v \
	  --drop-output scan_out --work $(ECO_BUILD)/eqcheck_layout --threads $(FLOW_THREADS) --wall 1800 \
	  $(addprefix --lib ,$(EQCHECK_LIBS))

# A metal-only change: the new synthesis against the changed RTL, and the patched layout's netlist against the
# reference, which is that synthesis with the unused spare flops and its new registers named as their spares
eco-equivalence-release: eco-equivalence-synth eco-equivalence-reference

# Outside the release chain, since it gave no answer in 1,800 s: the reference before its spare flops and renames
# against the patched RTL, guided by the start's synthesis stages
eco-equivalence-reference-rtl: $(ECO_BUILD)/eco_synthesis.v
	@echo "FLOW equivalence of the reference with the patched RTL"
	python3 tools/eqcheck_run.py --netlist $(ECO_BUILD)/eco_synthesis.v --synth $(ECO_START)/synth \
	  --work $(ECO_BUILD)/eqcheck_reference_rtl --rtl-files $(RTL_FILES) --threads $(FLOW_THREADS) --wall 1800 \
	  $(addprefix --lib ,$(EQCHECK_LIBS))

eco-equivalence-reference: $(ECO_BUILD)/patch.odb $(ECO_BUILD)/reference.v
	@echo "FLOW equivalence of the patched netlist with the reference"
	python3 tools/eqcheck_run.py --fold-only --netlist $(ECO_BUILD)/patch.v --work $(ECO_BUILD)/copies
	python3 tools/eqcheck_run.py --golden-netlist $(ECO_BUILD)/reference.v --netlist $(ECO_BUILD)/copies/single.v \
	  --drop-output scan_out --work $(ECO_BUILD)/eqcheck_reference --threads $(FLOW_THREADS) --wall 1800 \
	  $(addprefix --lib ,$(EQCHECK_LIBS))
