# Tool commands of the EVD back end: laypnr for the layout stages, KLayout for the GDS merge

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
STAMP ?= python3 flow/stamp.py
FLOW_COMMON ?= flow/settings.tcl flow/setup.tcl flow/common.tcl $(wildcard constraints/*.sdc)

# Hooks with laypnr's own settings, which the stage scripts source
FLOW_CTS_HOOK ?= tools/hooks/backend_cts.tcl
FLOW_REPAIR_HOOK ?= tools/hooks/backend_repair.tcl
export FLOW_BUILD FLOW_THREADS FLOW_CTS_HOOK FLOW_REPAIR_HOOK

# The database that the GDS and the views come from: the scripted ECO on the routed database
FLOW_FINAL ?= eco

BACKEND_PLATFORM := $(FLOW_HOME)/platforms/asap7
BACKEND_HOOKS := $(FLOW_CTS_HOOK) $(FLOW_REPAIR_HOOK)
BACKEND_LEFS := $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(BACKEND_PLATFORM)/lef/fakeram_256x64.lef $(BACKEND_PLATFORM)/lef/fakeregfile_64x64.lef
BACKEND_CELL_GDS := $(foreach vt,R L SL,$(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Neither macro ships a layout, as in the kit's own flow
BACKEND_EMPTY_CELLS := fake.*

BACKEND_TARGETS := cts route finish gds views views-sdc-bad eco picture
.PHONY: $(BACKEND_TARGETS) FORCE
$(BACKEND_TARGETS): SHELL := /bin/bash
$(BACKEND_TARGETS): .SHELLFLAGS := -o pipefail -c
$(FLOW_BUILD)/%.odb $(FLOW_BUILD)/%.gds $(FLOW_BUILD)/%.png $(FLOW_BUILD)/handoff/%: SHELL := /bin/bash
$(FLOW_BUILD)/%.odb $(FLOW_BUILD)/%.gds $(FLOW_BUILD)/%.png $(FLOW_BUILD)/handoff/%: .SHELLFLAGS := -o pipefail -c
FORCE:

cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/$(FLOW_FINAL).gds
views: $(FLOW_BUILD)/handoff/MANIFEST.rst
eco: $(FLOW_BUILD)/eco.odb
picture: $(FLOW_BUILD)/$(FLOW_FINAL).png

# A layout stage: laypnr runs the stage's OpenROAD script
define backend_layout
	@echo "FLOW stage $(1)"
	@mkdir -p $(FLOW_BUILD)/logs
	$(3) laypnr -exit $(2) 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log | awk '/^FLOW|ERROR/ { print; fflush() }'
endef

# Record each stage's inputs by content
$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/detail.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl $(BACKEND_HOOKS) $(FLOW_COMMON)

$(FLOW_BUILD)/route.inputs: $(FLOW_BUILD)/cts.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl $(BACKEND_HOOKS) $(FLOW_COMMON)

$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/route.odb FORCE
	@$(STAMP) $@ $< flow/finish.tcl $(FLOW_COMMON)

$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/final.odb FORCE
	@$(STAMP) $@ $< flow/eco.tcl $(BACKEND_HOOKS) $(FLOW_COMMON) \
	  $(if $(FLOW_ECO_PARASITICS),$(FLOW_ECO_PARASITICS)/SS.spef $(FLOW_ECO_PARASITICS)/FF.spef)

$(FLOW_BUILD)/$(FLOW_FINAL).gds.inputs: $(FLOW_BUILD)/$(FLOW_FINAL).odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/$(FLOW_FINAL).def flow/gds.py $(BACKEND_LEFS) $(BACKEND_CELL_GDS)

$(FLOW_BUILD)/views.inputs: $(FLOW_BUILD)/$(FLOW_FINAL).odb FORCE
	@$(STAMP) $@ $< $(FLOW_BUILD)/$(FLOW_FINAL)_slow.spef $(FLOW_BUILD)/$(FLOW_FINAL)_fast.spef \
	  $(FLOW_BUILD)/scan_chains.rpt flow/views.tcl flow/views_layout.tcl flow/views_sdc.tcl $(FLOW_COMMON)

# Stages
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs
	$(call backend_layout,cts,flow/cts.tcl)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.inputs
	$(call backend_layout,route,flow/route.tcl)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.inputs
	$(call backend_layout,finish,flow/finish.tcl)

# The ECO reads sign-off's parasitics when FLOW_ECO_PARASITICS names the folder of a sign-off run's parasitics
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.inputs
	$(call backend_layout,eco,flow/eco.tcl,$(if $(FLOW_ECO_PARASITICS),FLOW_ECO_PARASITICS=$(FLOW_ECO_PARASITICS)))

$(FLOW_BUILD)/$(FLOW_FINAL).gds: $(FLOW_BUILD)/$(FLOW_FINAL).gds.inputs
	@echo "FLOW stage gds"
	@mkdir -p $(FLOW_BUILD)/logs
	python3 flow/gds.py --def $(FLOW_BUILD)/$(FLOW_FINAL).def --tech $(BACKEND_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(BACKEND_LEFS)) $(addprefix --cells ,$(BACKEND_CELL_GDS)) \
	  --allow-empty '$(BACKEND_EMPTY_CELLS)' --out $@ 2>&1 | tee $(FLOW_BUILD)/logs/gds.log

# The hand-off views: the abstract, netlists and scan chains in one session, and a timing model and plain
# constraints for each mode and corner, each corner in sessions of its own
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := ss:slow tt:typical ff:fast
HANDOFF_MODES := func shift
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/evd_$(mode)_$(firstword $(subst :, ,$(corner))).lib $(HANDOFF)/evd_$(mode)_$(firstword $(subst :, ,$(corner))).sdc))
HANDOFF_PARASITICS := $(HANDOFF)/evd_ss.spef $(HANDOFF)/evd_tt.spef $(HANDOFF)/evd_ff.spef

$(HANDOFF)/evd.lef: $(FLOW_BUILD)/views.inputs
	$(call backend_layout,views_layout,flow/views_layout.tcl,FLOW_FINAL=$(FLOW_FINAL))

# Timing model and constraints of one mode ($(1)) at one corner ($(2), in the flow's name $(3))
define backend_handoff_timing
$(HANDOFF)/evd_$(1)_$(2).lib: $(FLOW_BUILD)/views.inputs
	$$(call backend_layout,views_$(1)_$(2),flow/views.tcl,FLOW_CORNER=$(3) FLOW_MODE=$(1) FLOW_FINAL=$(FLOW_FINAL))

$(HANDOFF)/evd_$(1)_$(2).sdc: $(FLOW_BUILD)/views.inputs
	$$(call backend_layout,sdc_$(1)_$(2),flow/views_sdc.tcl,FLOW_CORNER=$(3) FLOW_MODE=$(1) FLOW_FINAL=$(FLOW_FINAL))
	$$(call backend_layout,sdc_check_$(1)_$(2),flow/views_sdc.tcl,FLOW_CORNER=$(3) FLOW_MODE=$(1) FLOW_FINAL=$(FLOW_FINAL) FLOW_SDC_CHECK=$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call backend_handoff_timing,$(mode),$(firstword $(subst :, ,$(corner))),$(lastword $(subst :, ,$(corner)))))))

$(HANDOFF)/evd.gds: $(FLOW_BUILD)/$(FLOW_FINAL).gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# The kit has one set of extraction rules, so every corner gets the same parasitics
$(HANDOFF)/evd_ss.spef $(HANDOFF)/evd_tt.spef: $(FLOW_BUILD)/views.inputs
	@mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/$(FLOW_FINAL)_slow.spef $@

$(HANDOFF)/evd_ff.spef: $(FLOW_BUILD)/views.inputs
	@mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/$(FLOW_FINAL)_fast.spef $@

$(HANDOFF)/MANIFEST.rst: $(HANDOFF)/evd.lef $(HANDOFF)/evd.gds $(HANDOFF_TIMING) $(HANDOFF_PARASITICS) \
    doc/stage_slack.rst flow/handoff_manifest.py
	cp doc/stage_slack.rst $(HANDOFF)/stage_slack.rst
	python3 flow/handoff_manifest.py --folder $(HANDOFF) --layout $(FLOW_FINAL)

# The check of the plain constraints must fail on a copy that lost the setup budget of in_valid
views-sdc-bad: $(HANDOFF)/evd_func_ss.sdc
	grep -v -e '^set_input_delay .* -max .*{in_valid}' $< > $(FLOW_BUILD)/views/evd_func_ss_bad.sdc
	@if FLOW_CORNER=slow FLOW_MODE=func FLOW_FINAL=$(FLOW_FINAL) FLOW_SDC_CHECK=$(FLOW_BUILD)/views/evd_func_ss_bad.sdc \
	    laypnr -exit flow/views_sdc.tcl > $(FLOW_BUILD)/logs/sdc_check_bad.log 2>&1; then \
	  echo "FLOW the constraints check passed a copy without the in_valid budget"; exit 1; \
	fi
	@grep -q 'loses timing' $(FLOW_BUILD)/logs/sdc_check_bad.log || \
	  { echo "FLOW the constraints check failed the bad copy, but not on its timing"; exit 1; }
	@grep -m3 '^FLOW' $(FLOW_BUILD)/logs/sdc_check_bad.log | tail -2
	@echo "FLOW the constraints check failed the copy without the in_valid budget, as it must"

# OpenROAD draws the picture without a display
$(FLOW_BUILD)/$(FLOW_FINAL).png: $(FLOW_BUILD)/$(FLOW_FINAL).odb flow/layout_picture.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_FINAL=$(FLOW_FINAL) openroad -no_init -exit flow/layout_picture.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/picture.log | awk '/^PICTURE|ERROR/ { print; fflush() }'

# Timing of a sign-off run's own netlist and parasitics. OpenROAD times it, because it is the timer that
# sign-off runs, and laypnr's read 0.5 ps less on the worst path of the same run (tools/logs/stage_slack_laypnr.log).
SIGNOFF_OUT ?= build/signoff/evd
define signoff_timing
	@echo "FLOW $(1) from $(SIGNOFF_OUT)"
	@mkdir -p $(FLOW_BUILD)/logs
	SIGNOFF_OUT=$(SIGNOFF_OUT) $(3) openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit $(2) 2>&1 | \
	  tee $(FLOW_BUILD)/logs/$(1).log | awk '/^FLOW|ERROR/ { print; fflush() }'
endef

# Worst setup slack per pipeline stage, for the hand-over
.PHONY: stage-slack macro-slack
stage-slack macro-slack: SHELL := /bin/bash
stage-slack macro-slack: .SHELLFLAGS := -o pipefail -c
stage-slack:
	$(call signoff_timing,stage_slack,flow/stage_slack.tcl,FLOW_CORNER=slow)
	cp $(FLOW_BUILD)/stage_slack.rst doc/stage_slack.rst

# Slack into and out of each macro, setup and hold at the slow corner and hold at the fast one
macro-slack:
	$(call signoff_timing,macro_slack_slow,flow/macro_slack.tcl,FLOW_CORNER=slow)
	$(call signoff_timing,macro_slack_fast,flow/macro_slack.tcl,FLOW_CORNER=fast)
	cat $(FLOW_BUILD)/macro_slack_slow.rpt $(FLOW_BUILD)/macro_slack_fast.rpt
