# Tool commands of the EVD flow: gatesyn, laypnr and eqcheck

SYNTH_SCRIPT := tools/synth.tcl
FLOW_REPAIR_HOOK ?= tools/hooks/backend_repair.tcl
export FLOW_REPAIR_HOOK
PLATFORM := $(FLOW_HOME)/platforms/asap7
EQCHECK_LIBS := $(foreach vt,L R SL,$(foreach lib,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(lib))) \
  $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

# Synthesis, with the stages that guide the equivalence check
define flow_synth
	@echo "FLOW stage synth"
	@mkdir -p $(FLOW_BUILD)/synth $(FLOW_BUILD)/logs
	SYNTH_DIR=$(FLOW_BUILD)/synth gatesyn $(SYNTH_SCRIPT) 2>&1 | tee $(FLOW_BUILD)/logs/synth.log | \
	  awk '/FLOW-04[02]|ERROR/ { print; fflush() }'
endef

# A layout stage: laypnr runs the stage's OpenROAD script
define flow_layout
	@echo "FLOW stage $(1)"
	@mkdir -p $(FLOW_BUILD)/logs
	SYNTH_NETLIST=$(FLOW_BUILD)/synth/evd.v laypnr -exit $(2) 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log | \
	  awk '/^FLOW|ERROR/ { print; fflush() }'
endef

# Equivalence with the RTL of the netlist before cloning, scan held off and scan outputs left out.
# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with inputs one level down.
.PHONY: equivalence equivalence-stitch equivalence-place equivalence-layout copies-structure equivalence-copies-bad

# The RTL to the netlist before cloning, then the register copies to the stitched netlist
equivalence-stitch: copies-structure equivalence-place clone-equivalence

# The same chain, on to the routed netlist
equivalence: equivalence-stitch equivalence-layout

# CI gives the proof a quarter of an hour, since a healthy netlist proves in two minutes.
equivalence-place: $(FLOW_BUILD)/place.v
	$(call flow_eqcheck,place,900)

# The routed netlist keeps the stitched netlist's registers, copies included, so eqcheck pairs them one to one
equivalence-layout:
	@echo "FLOW equivalence of the $(FLOW_FINAL) netlist with the stitched netlist"
	python3 tools/eqcheck_run.py --golden-netlist $(FLOW_BUILD)/stitch.v --netlist $(FLOW_BUILD)/$(FLOW_FINAL).v \
	  --work $(FLOW_BUILD)/eqcheck_layout --threads $(FLOW_THREADS) --wall 1800 $(addprefix --lib ,$(EQCHECK_LIBS))

# Check the copies by structure first, which takes seconds and names a faulty copy
copies-structure: $(FLOW_BUILD)/stitch.odb
	python3 tools/eqcheck_run.py --fold-only --netlist $(FLOW_BUILD)/stitch.v --work $(FLOW_BUILD)/copies_structure

# The structural check must reject a copy with inputs of its own
equivalence-copies-bad:
	@if python3 tools/eqcheck_run.py --fold-only --netlist tests/cases/copies_bad.v --work $(FLOW_BUILD)/copies_bad; then \
	  echo "FLOW a copy with other inputs was folded"; exit 1; \
	else \
	  echo "FLOW the copy check failed the bad netlist, as it must"; \
	fi

define flow_eqcheck
	@echo "FLOW equivalence of the $(1) netlist"
	python3 tools/eqcheck_run.py --netlist $(FLOW_BUILD)/$(1).v --synth $(FLOW_BUILD)/synth \
	  --work $(FLOW_BUILD)/eqcheck_$(1) --rtl-files $(RTL_FILES) --threads $(FLOW_THREADS) --wall $(2) \
	  $(addprefix --lib ,$(EQCHECK_LIBS))
endef
