# ============================================================================
# Makefile : synthesis, floorplan and placement of each level
# ============================================================================

BUILD   ?= build
THREADS ?= 4
LEVEL   ?= demod_ant

# Die {width height} in um, in place of the one that setup.tcl gives or derives
OUTLINE ?=

include tools/tools.mk

STAGES := synth floorplan global place clock

.PHONY: $(STAGES) ci-flow check-floorplan early FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(foreach stage,$(STAGES),$(BUILD)/%/$(stage)/inputs.sha) \
	$(BUILD)/%/synth/synth.v $(BUILD)/%/floorplan/floorplan.def \
	$(BUILD)/%/global/global.def $(BUILD)/%/place/placed.def $(BUILD)/%/clock/clock.def
.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------
$(STAGES): %: %-$(LEVEL)

synth-%:     $(BUILD)/%/synth/synth.v ;
floorplan-%: $(BUILD)/%/floorplan/floorplan.def ;
global-%:    $(BUILD)/%/global/global.def ;
place-%:     $(BUILD)/%/place/placed.def ;
clock-%:     $(BUILD)/%/clock/clock.def ;

# ----------------------------------------------------------------------------
# Inputs of each stage
# ----------------------------------------------------------------------------
# The file list names sources from the repository root or from its own folder.
rtl_list    = $(or $(FILE_LIST_$(1)),$(patsubst demod_%,rtl/%,$(1))/files.f)
rtl_sources = $(foreach word,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(call rtl_list,$(1))),\
	$(if $(wildcard $(word)),$(word),$(dir $(call rtl_list,$(1)))$(word)))

setup_value = $(shell printf 'source flow/%s/setup.tcl\nputs $$%s\n' $(1) $(2) | tclsh)

layout_inputs = flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(wildcard flow/lib/*.tcl) \
	$(wildcard constraints/$(1).*.sdc)

# A stage runs again only when the content of its inputs changes. Its stamp
# holds their checksums, and settings from the command line, and is rewritten
# only when these differ, so that its date moves only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

$(BUILD)/%/synth/inputs.sha: $$(call rtl_list,$$*) $$(call rtl_sources,$$*) \
		tools/synth.tcl flow/%/setup.tcl constraints/%.func.sdc FORCE
	$(stamp)

$(BUILD)/%/floorplan/inputs.sha: $(BUILD)/%/synth/synth.v \
		$$(call layout_inputs,$$*,floorplan) flow/%/pdn.tcl FORCE
	$(call stamp,OUTLINE=$(OUTLINE))

$(BUILD)/%/global/inputs.sha: $(BUILD)/%/floorplan/floorplan.def \
		$$(call layout_inputs,$$*,global) FORCE
	$(stamp)

$(BUILD)/%/place/inputs.sha: $(BUILD)/%/global/global.def \
		$$(call layout_inputs,$$*,place) FORCE
	$(stamp)

$(BUILD)/%/clock/inputs.sha: $(BUILD)/%/place/placed.def \
		$$(call layout_inputs,$$*,clock) FORCE
	$(stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth/inputs.sha
	$(call synthesize,$*,$(call rtl_list,$*),$(@D))

$(BUILD)/%/floorplan/floorplan.def: $(BUILD)/%/floorplan/inputs.sha
	$(call lay_out,$*,floorplan)

$(BUILD)/%/global/global.def: $(BUILD)/%/global/inputs.sha
	$(call lay_out,$*,global)
	$(call unmatched_sdc,$(@D)/global.log)

$(BUILD)/%/place/placed.def: $(BUILD)/%/place/inputs.sha
	$(call lay_out,$*,place)
	$(call unmatched_sdc,$(@D)/place.log)

$(BUILD)/%/clock/clock.def: $(BUILD)/%/clock/inputs.sha
	$(call lay_out,$*,clock)
	$(call unmatched_sdc,$(@D)/clock.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(BUILD)/demod_ant/place/placed.def
	python3 checks/floorplan_check.py --def $< --setup flow/demod_ant/setup.tcl

early: $(BUILD)/demod_ant/place/placed.def
	signoff run signoff/demod_ant.toml --early $<

# Synthesis and the flow of the partition through global placement, whose
# stage stops on untimed endpoints, illegal macros and open supplies, then
# legal placement for the floorplan and scan check, and a proof of the last
# netlist against the RTL.
ci-flow: check-floorplan
	$(call prove,demod_ant,$(BUILD)/demod_ant/place/placed.v,$(call rtl_sources,demod_ant),\
		$(call setup_value,demod_ant,macros),$(BUILD)/demod_ant/proof)
