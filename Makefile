# ============================================================================
# Makefile : synthesis, layout stages, views and pictures by level
# ============================================================================

BUILD   ?= build
THREADS ?= 4
LEVEL   ?= demod_ant

# Die {width height} in um, in place of the one that setup.tcl gives or derives
OUTLINE ?=

# Saved partition database (STAGE/NAME) that the partition's views come from
VIEWS_FROM ?= eco/final

include tools/tools.mk

# A change that a release makes in metal on a base (eco/CHANGE/). The top's
# base stages then read the released RTL with that change taken out again,
# which is written to BASE_RTL whenever make starts. Both levels are laid out
# from the RTL as it stands, so no change is named. Release 1.6 made
# eco/status_stall in metal (CHANGE=status_stall at commit 1ccac6d).
CHANGE   ?=
BASE_RTL := $(BUILD)/base/rtl
ifneq ($(CHANGE),)
ifneq ($(shell python3 flow/lib/base_rtl.py --rtl rtl --patch eco/$(CHANGE)/rtl.patch --out $(BASE_RTL) >&2 && echo ok),ok)
$(error the base RTL can't be made from eco/$(CHANGE)/rtl.patch)
endif
FILE_LIST_demod_top ?= $(BASE_RTL)/top/files.f
endif

# The change's own build (make metal): its folder, its RTL, the routed base
# it starts from, that base's digest and the frozen table that sign-off reads
METAL_DIR      ?= $(BUILD)/demod_top/metal
METAL_RTL_LIST ?= rtl/top/files.f
METAL_BASE     ?= $(BUILD)/demod_top/eco/final.def
METAL_DIGEST   ?= eco/base/demod_top.r18.digest
BASE_SYNTH     ?= $(BUILD)/demod_top/synth/synth.v
METAL_CHANGE   ?= $(CHANGE)
METAL_FROZEN   ?= $(if $(CHANGE),signoff/demod_top.frozen.toml)

# The top's layout after the release's change: its database with the change
# in metal, else the routed base
TOP_LAYOUT := $(if $(CHANGE),$(METAL_DIR)/layout/final,$(BUILD)/demod_top/eco/final)

OPENROAD      ?= openroad
KLAYOUT       ?= klayout
PICTURE_WIDTH ?= 800

STAGES := synth floorplan global place reset clock route eco gds

# Corners of the partition's timing views, each written in a session of its own
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: $(STAGES) views picture ci ci-flow check-floorplan early FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(foreach stage,$(STAGES),$(BUILD)/%/$(stage)/inputs.sha) \
	$(BUILD)/%/synth/synth.v $(BUILD)/%/floorplan/floorplan.def \
	$(BUILD)/%/global/global.def $(BUILD)/%/place/placed.def $(BUILD)/%/reset/reset.def \
	$(BUILD)/%/clock/clock.def \
	$(BUILD)/%/route/final.def $(BUILD)/%/eco/final.def $(BUILD)/%/final/inputs.sha \
	$(BUILD)/%/final/final.gds \
	$(BUILD)/%/views/inputs.sha $(BUILD)/%/picture.png $(BUILD)/%/layout_picture.png
.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------
$(STAGES) views picture: %: %-$(LEVEL)

synth-%:     $(BUILD)/%/synth/synth.v ;
floorplan-%: $(BUILD)/%/floorplan/floorplan.def ;
global-%:    $(BUILD)/%/global/global.def ;
place-%:     $(BUILD)/%/place/placed.def ;
reset-%:     $(BUILD)/%/reset/reset.def ;
clock-%:     $(BUILD)/%/clock/clock.def ;
route-%:     $(BUILD)/%/route/final.def ;
eco-%:       $(BUILD)/%/eco/final.def ;
gds-%:       $(BUILD)/%/final/final.gds ;
views-%:     $$(call view_files,$$*) ;
picture-%:   $(BUILD)/%/picture.png ;

# ----------------------------------------------------------------------------
# Inputs of each stage
# ----------------------------------------------------------------------------
# The file list names sources from the repository root or from its own folder.
rtl_list    = $(or $(FILE_LIST_$(1)),$(patsubst demod_%,rtl/%,$(1))/files.f)
rtl_sources = $(foreach word,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(call rtl_list,$(1))),\
	$(if $(wildcard $(word)),$(word),$(dir $(call rtl_list,$(1)))$(word)))

setup_value = $(shell printf 'source flow/%s/setup.tcl\nputs $$%s\n' $(1) $(2) | tclsh)

layout_inputs = flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(wildcard flow/lib/*.tcl) \
	$(wildcard constraints/$(1).*.sdc) $(partition_views_$(1))

# The top holds the antenna partition as a macro, by its abstract and its
# timing views, from synthesis on.
view_files = $(addprefix $(BUILD)/$(1)/views/$(1),.lef $(foreach corner,$(VIEW_CORNERS),_$(firstword $(subst _, ,$(corner))).lib))
partition_views_demod_top = $(call view_files,demod_ant)
export PARTITION_VIEWS = $(BUILD)/demod_ant/views

# A stage runs again only when the content of its inputs changes. Its stamp
# holds their checksums, and settings from the command line, and is rewritten
# only when these differ, so that its date moves only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

$(BUILD)/%/synth/inputs.sha: $$(call rtl_list,$$*) $$(call rtl_sources,$$*) $(wildcard rtl/common/*.sv) \
		tools/synth.tcl flow/%/setup.tcl constraints/%.func.sdc $$(partition_views_$$*) \
		$$(if $(SYNTH_FROM),$(SYNTH_FROM)/$$*.v) FORCE
	$(call stamp,SYNTH_FROM=$(SYNTH_FROM))

$(BUILD)/%/floorplan/inputs.sha: $(BUILD)/%/synth/synth.v \
		$$(call layout_inputs,$$*,floorplan) flow/%/pdn.tcl FORCE
	$(call stamp,OUTLINE=$(OUTLINE))

$(BUILD)/%/global/inputs.sha: $(BUILD)/%/floorplan/floorplan.def \
		$$(call layout_inputs,$$*,global) FORCE
	$(stamp)

$(BUILD)/%/place/inputs.sha: $(BUILD)/%/global/global.def \
		$$(call layout_inputs,$$*,place) FORCE
	$(stamp)

$(BUILD)/%/reset/inputs.sha: $(BUILD)/%/place/placed.def \
		$$(call layout_inputs,$$*,reset) FORCE
	$(stamp)

$(BUILD)/%/clock/inputs.sha: $(BUILD)/%/reset/reset.def \
		$$(call layout_inputs,$$*,clock) FORCE
	$(stamp)

$(BUILD)/%/route/inputs.sha: $(BUILD)/%/clock/clock.def \
		$$(call layout_inputs,$$*,route) FORCE
	$(stamp)

$(BUILD)/%/eco/inputs.sha: $(BUILD)/%/route/final.def \
		$$(call layout_inputs,$$*,eco) FORCE
	$(stamp)

$(BUILD)/%/views/inputs.sha: $(BUILD)/%/$(VIEWS_FROM).def flow/%/views.tcl flow/%/setup.tcl \
		flow/lib/kit.tcl flow/lib/stage.tcl constraints/%.func.sdc FORCE
	$(call stamp,VIEWS_FROM=$(VIEWS_FROM))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# SYNTH_FROM=eco/base takes a release's committed netlist in place of
# synthesis, so that a base can be rebuilt exactly for a metal-only fix once
# the synthesis tool has moved on (eco/base/README.rst).
SYNTH_FROM ?=

$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth/inputs.sha
	$(if $(SYNTH_FROM),cp $(SYNTH_FROM)/$*.v $@,$(call synthesize,$*,$(call rtl_list,$*),$(@D)))

$(BUILD)/%/floorplan/floorplan.def: $(BUILD)/%/floorplan/inputs.sha
	$(call lay_out,$*,floorplan)

$(BUILD)/%/global/global.def: $(BUILD)/%/global/inputs.sha
	$(call lay_out,$*,global)
	$(call unmatched_sdc,$(@D)/global.log)

$(BUILD)/%/place/placed.def: $(BUILD)/%/place/inputs.sha
	$(call lay_out,$*,place)
	$(call unmatched_sdc,$(@D)/place.log)

$(BUILD)/%/reset/reset.def: $(BUILD)/%/reset/inputs.sha
	$(call lay_out,$*,reset)
	$(call unmatched_sdc,$(@D)/reset.log)

$(BUILD)/%/clock/clock.def: $(BUILD)/%/clock/inputs.sha
	$(call lay_out,$*,clock)
	$(call unmatched_sdc,$(@D)/clock.log)

$(BUILD)/%/route/final.def: $(BUILD)/%/route/inputs.sha
	$(call lay_out,$*,route)
	$(call unmatched_sdc,$(@D)/route.log)

$(BUILD)/%/eco/final.def: $(BUILD)/%/eco/inputs.sha
	$(call lay_out,$*,eco)
	$(call unmatched_sdc,$(@D)/eco.log)

# The layout after the ECO, with the kit's cells and the SRAMs from their own
# GDS in place of their abstracts. A stream carries its date, so it is made
# again only when its inputs' content changes: a GDS streamed anew in a fresh
# checkout is no longer the one that sign-off judged.
$(BUILD)/%/final/inputs.sha: $(BUILD)/%/eco/final.def flow/lib/stream_gds.py FORCE
	$(stamp)

$(BUILD)/demod_top/final/inputs.sha: $(TOP_LAYOUT).def flow/lib/stream_blocks.py \
		$(partition_views_demod_top) $(BUILD)/demod_ant/final/final.gds FORCE
	$(stamp)

$(BUILD)/%/final/final.gds: $(BUILD)/%/final/inputs.sha
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd source=$(BUILD)/$*/eco/final.def -rd target=$@ \
		-rd macros='$(call setup_value,$*,macros)' > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; false; }
	test -s $@

# The top also takes each partition's own layout in place of its abstract;
# its layout is the base's with the release's metal-only change.
$(BUILD)/demod_top/final/final.gds: $(BUILD)/demod_top/final/inputs.sha
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/lib/stream_blocks.py -rd source=$(TOP_LAYOUT).def -rd target=$@ \
		-rd macros='$(call setup_value,demod_top,macros)' \
		-rd blocks='$(BUILD)/demod_ant/views/demod_ant.lef:$(BUILD)/demod_ant/final/final.gds' \
		> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; false; }
	test -s $@

# One session a corner: with several corners loaded, every timing view gets
# the slow corner's clock-to-output.
$(call view_files,demod_ant) &: $(BUILD)/demod_ant/views/inputs.sha
	$(foreach corner,$(VIEW_CORNERS),$(call write_views,demod_ant,$(corner)) && ) true
	$(call unmatched_sdc,$(foreach corner,$(VIEW_CORNERS),$(BUILD)/demod_ant/views/$(corner).log))

# The top's own views for the chip, from its database after the release's
# metal-only change
$(BUILD)/demod_top/views/inputs.sha: $(TOP_LAYOUT).def flow/demod_top/views.tcl \
		flow/demod_top/setup.tcl flow/lib/kit.tcl flow/lib/stage.tcl constraints/demod_top.func.sdc \
		$(partition_views_demod_top) FORCE
	$(stamp)

$(call view_files,demod_top) &: $(BUILD)/demod_top/views/inputs.sha
	$(foreach corner,$(VIEW_CORNERS),VIEWS_DB=$(abspath $(TOP_LAYOUT)).odb $(call write_views,demod_top,$(corner)) && ) true
	$(call unmatched_sdc,$(foreach corner,$(VIEW_CORNERS),$(BUILD)/demod_top/views/$(corner).log))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The picture tool needs no display, but Qt stops without one unless it is
# told to draw off screen. The picture is drawn large enough for the cells to
# show and then scaled down.
$(BUILD)/%/picture.png: $(BUILD)/%/place/placed.def flow/lib/picture.tcl flow/lib/picture_scale.py \
		$$(partition_views_$$*)
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=$* PICTURE_DEF=$< PICTURE_PNG=$(@D)/picture_full.png \
		PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/lib/picture.tcl \
		> $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; false; }
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/lib/picture_scale.py -rd source=$(@D)/picture_full.png \
		-rd target=$@ -rd width=$(PICTURE_WIDTH) >> $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; false; }
	test -s $@

# The layout as released: the cells of the database after the ECO (the
# top's after its metal-only change), without fill and wires
picture_def = $(if $(filter demod_top,$(1)),$(TOP_LAYOUT).def,$(BUILD)/$(1)/eco/final.def)

layout-picture-%: $(BUILD)/%/layout_picture.png ;

$(BUILD)/%/layout_picture.png: $$(call picture_def,$$*) flow/lib/def_cells.py flow/lib/picture.tcl \
		flow/lib/picture_scale.py $$(partition_views_$$*)
	python3 flow/lib/def_cells.py $< > $(@D)/layout_cells.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=$* PICTURE_DEF=$(@D)/layout_cells.def \
		PICTURE_PNG=$(@D)/layout_picture_full.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
		$(OPENROAD) -no_init -exit -threads $(THREADS) flow/lib/picture.tcl > $(@D)/layout_picture.log 2>&1 || \
		{ tail -20 $(@D)/layout_picture.log; false; }
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/lib/picture_scale.py -rd source=$(@D)/layout_picture_full.png \
		-rd target=$@ -rd width=$(PICTURE_WIDTH) >> $(@D)/layout_picture.log 2>&1 || \
		{ tail -20 $(@D)/layout_picture.log; false; }
	test -s $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(BUILD)/demod_ant/place/placed.def
	python3 checks/floorplan_check.py --def $< --setup flow/demod_ant/setup.tcl

# Own checks of the layout and netlists. CHECK_STAGE=route/final (or
# clock/clock) lets a level without sign-off's export be checked on its own
# database, which the checks then report as a failure.
CHECK_STAGE ?=
CHECKS := flat_timing clock_tree channels spares gather_round_trip ir_sum idle_power scan_shift xprop unit_compare \
	gate_enables antenna_strict reset_crossing

# Build folder whose merged GDS of both levels the antenna check reads
ANTENNA_LAYOUTS ?= $(BUILD)
check_args_antenna_strict = --layouts $(ANTENNA_LAYOUTS) --threads $(THREADS)

.PHONY: checks $(addprefix check-,$(CHECKS))
$(addprefix check-,$(CHECKS)): check-%:
	$(check_tools) CHECK_KLAYOUT='$(KLAYOUT)' BUILD=$(BUILD) CHECK_STAGE='$(CHECK_STAGE)' \
		python3 checks/$*.py $(check_args_$*)

checks:
	@failed=0; for check in $(CHECKS); do $(MAKE) --no-print-directory check-$$check || failed=1; done; exit $$failed

# The antenna check on its probe, which it must fail: an inverter with a bare
# Metal1 strip on its input, one whose diode joins the strip on Metal2 only,
# and one with the diode on the strip, which must give no item (runs/A01)
PROBE_GDS := $(BUILD)/antenna_probe/antenna_probe.gds

.PHONY: antenna-probe
antenna-probe:
	@mkdir -p $(dir $(PROBE_GDS))
	$(KLAYOUT) -zz -r checks/antenna_probe.py -rd target=$(PROBE_GDS) > $(dir $(PROBE_GDS))probe.log 2>&1 || \
		{ tail -20 $(dir $(PROBE_GDS))probe.log; false; }
	CHECK_KLAYOUT='$(KLAYOUT)' BUILD=$(BUILD) python3 checks/antenna_strict.py --gds $(PROBE_GDS) \
		--top antenna_probe --threads $(THREADS)

# Power by level of the earlier release (its check's table, kept in runs/) and of the present
# build's idle-power check, side by side
POWER_BEFORE     ?= runs/power_table_r17.csv
POWER_BEFORE_RUN ?= run C15 (release 1.7, commit 62fc6b8)
POWER_BEFORE_RELEASE ?= 1.7
POWER_AFTER_RELEASE  ?= 1.8
POWER_AFTER_RUN  ?= the build's own idle-power check

.PHONY: power-table
power-table: runs/power_releases.rst
runs/power_releases.rst: $(POWER_BEFORE) $(BUILD)/checks/power_table.csv flow/lib/power_table.py
	python3 flow/lib/power_table.py --before $(POWER_BEFORE) --before-run '$(POWER_BEFORE_RUN)' \
		--after $(BUILD)/checks/power_table.csv --after-run '$(POWER_AFTER_RUN)' \
		--before-release $(POWER_BEFORE_RELEASE) --after-release $(POWER_AFTER_RELEASE) > $@.new
	mv $@.new $@

# Trace of the top's own power between the idle-power check and sign-off's
# power check: activity and engine apart (runs/C06). Needs both sign-off runs.
.PHONY: power-trace
# The top's cell area by unit (synthesis and routed) and by kind against the
# earlier release's (runs/area_r17.csv, release 1.7's top)
AREA_BEFORE ?= runs/area_r17.csv
.PHONY: area-table
area-table: runs/area_units.rst
runs/area_units.rst: $(AREA_BEFORE) $(BUILD)/demod_top/eco/final.def $(BUILD)/demod_top/synth/cells_by_unit.rpt \
		flow/lib/area_kinds.py
	{ echo ".. Generated by flow/lib/area_kinds.py against $(AREA_BEFORE); do not edit"; echo; \
	  python3 flow/lib/area_kinds.py --def $(BUILD)/demod_top/eco/final.def \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
		--synth $(BUILD)/demod_top/synth/cells_by_unit.rpt --compare $(AREA_BEFORE); } > $@.new
	mv $@.new $@

# The top's own power by unit and kind against the earlier release's sums
POWER_UNITS_BEFORE ?= runs/power_units_r17.csv
.PHONY: power-units
power-units: runs/power_units.rst
runs/power_units.rst: $(POWER_UNITS_BEFORE) $(BUILD)/checks/idle_power/idle/branches.tsv flow/lib/power_units.py \
		flow/lib/area_kinds.py
	python3 flow/lib/power_units.py --before $(POWER_UNITS_BEFORE) --before-run '$(POWER_BEFORE_RUN)' \
		--after $(BUILD)/checks/idle_power --after-run '$(POWER_AFTER_RUN)' > $@.new
	mv $@.new $@

power-trace:
	$(check_tools) TRACE_OPEN_TIMER='$(OPENROAD) -exit -no_init -threads $(THREADS)' BUILD=$(BUILD) \
		python3 checks/power_trace.py

# Second port budget: the partition alone on the netlist and parasitics that
# the flat check read (sign-off's export, else the check's own extraction),
# by mode and corner, then the generator, which rewrites the generated block
# of both partition constraint files. Run make check-flat_timing first.
BUDGET_CORNERS := slow_1p08V_125C fast_1p32V_m40C
ant_export      = $(BUILD)/signoff/demod_ant/$(1)
BUDGET_NETLIST ?= $(if $(wildcard $(call ant_export,layout/final.v)),$(call ant_export,layout/final.v),$(BUILD)/checks/estimate/demod_ant/demod_ant.v)
budget_spef     = $(or $(BUDGET_SPEF),$(if $(wildcard $(call ant_export,layout/final.v)),$(call ant_export,parasitics/$(1).spef),$(BUILD)/checks/estimate/demod_ant/demod_ant.spef))
BUDGET_RECORD  ?= runs/port_budgets_second.csv

# Per-port table of both budgets and the flat slack under each, from the flat
# check's table under the first budget (kept in runs/) and its present one
BUDGET_BEFORE ?= runs/port_budgets_c03.csv
BUDGET_RUNS   ?= C03 (first budget, layouts R18 and R19 at 05e7a39) and C16 (second budget, release 1.8 layouts of run E10 at 8b419f1)

.PHONY: budget-table
budget-table: runs/port_budgets.rst
runs/port_budgets.rst: $(BUDGET_BEFORE) $(BUILD)/checks/port_budgets.csv flow/lib/budget_table.py
	python3 flow/lib/budget_table.py --before $(BUDGET_BEFORE) --after $(BUILD)/checks/port_budgets.csv \
		--runs '$(BUDGET_RUNS)' > $@.new && mv $@.new $@

.PHONY: budgets
budgets:
	@mkdir -p $(BUILD)/budgets
	$(foreach mode,func shift,$(foreach corner,$(BUDGET_CORNERS),\
		BUDGET_MODE=$(mode) BUDGET_CORNER=$(corner) BUDGET_NETLIST=$(BUDGET_NETLIST) \
		BUDGET_SPEF=$(call budget_spef,$(corner)) BUDGET_OUT=$(BUILD)/budgets/$(mode)/$(corner) \
		$(CHECK_TIMER) flow/lib/port_slack.tcl > $(BUILD)/budgets/$(mode)_$(corner).log 2>&1 || \
		{ tail -20 $(BUILD)/budgets/$(mode)_$(corner).log; exit 1; } ;)) true
	python3 flow/lib/budgets.py --flat $(BUILD)/checks/flat_timing --alone $(BUILD)/budgets \
		--record $(BUDGET_RECORD) --sources '$(BUDGET_SOURCES)' --write

early: $(BUILD)/demod_ant/place/placed.def
	signoff run signoff/demod_ant.toml --early $<

early-%: $(BUILD)/%/place/placed.def
	signoff run signoff/$*.toml --early $<

# Whole sign-off of a level, on its database after the ECO and its GDS
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, and
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
signoff-%: $(BUILD)/%/final/final.gds
	signoff run signoff/$*.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

# A build can be held to a released partition layout: its routed DEF byte
# for byte and its GDS by plain SHA-256 (flow/lib/gds_digest.py). Releases
# 1.5 to 1.7 shared one, whose digests are eco/base/demod_ant.gds.digest and
# demod_ant.def.sha256 (checked by make signoff up to commit db6ffed).
PARTITION_DIGEST ?=
PARTITION_DEF_DIGEST ?=
$(BUILD)/demod_ant/final/release.check: $(BUILD)/demod_ant/final/final.gds $(BUILD)/demod_ant/eco/final.def \
		$(PARTITION_DIGEST) $(PARTITION_DEF_DIGEST) flow/lib/gds_digest.py
	python3 flow/lib/gds_digest.py $< --expect $(PARTITION_DIGEST) --plain > $@.new || { cat $@.new; rm -f $@.new; false; }
	echo "$$(cat $(PARTITION_DEF_DIGEST))  $(BUILD)/demod_ant/eco/final.def" | sha256sum --check >> $@.new || \
		{ cat $@.new; echo "the partition's routed DEF is not the released one ($(PARTITION_DEF_DIGEST))"; rm -f $@.new; false; }
	mv $@.new $@

signoff-demod_ant: $(if $(PARTITION_DIGEST),$(BUILD)/demod_ant/final/release.check)

# Synthesis and the flow of the partition through global placement, whose
# stage stops on untimed endpoints, illegal macros and open supplies, then
# legal placement for the floorplan and scan check, and a proof of the last
# netlist against the RTL.
ci-flow: check-floorplan
	$(call prove,demod_ant,$(BUILD)/demod_ant/place/placed.v,$(call rtl_sources,demod_ant),\
		$(call setup_value,demod_ant,macros),$(BUILD)/demod_ant/proof)

# Continuous integration: model tests, function checks of both levels, the
# partition's flow with its checks and proof, and the constraints of both
# levels before routing.
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) bash checks/ci.sh

# ----------------------------------------------------------------------------
# Metal-only change on the released base
# ----------------------------------------------------------------------------
# A change is made in metal on the released top: its routed base must equal
# the committed digest of the release's (eco/base/), the changed RTL is
# synthesised as the base was, the patch of eco/CHANGE/ is mapped onto the
# spare kinds by synthesis and proved against it, planned onto spares and
# estimated before routing, and only the touched nets are routed
# (doc/integration.rst, section 7).
FILE_LIST_metal = $(METAL_RTL_LIST)

macro_lef = $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(1).lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(1).lef))
top_macros  = $(call setup_value,demod_top,macros)
metal_libs  = $(CELL_LIB) $(foreach macro,$(top_macros),$(call sram_lib,$(macro))) $(realpath $(BUILD)/demod_ant/views/demod_ant_slow.lib)
metal_lefs  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(top_macros),$(call macro_lef,$(macro))) $(abspath $(BUILD)/demod_ant/views/demod_ant.lef)
spare_kinds = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_inv_1 sg13g2_inv_4 \
	sg13g2_buf_2 sg13g2_buf_4 sg13g2_mux2_1 sg13g2_xor2_1

.PHONY: metal base-digest trial trial-signoff
metal: $(METAL_DIR)/layout/final.def

# The routed base against the committed digest of the release's
$(METAL_DIR)/base.check: $(METAL_BASE) $(METAL_DIGEST) flow/lib/layout_digest.py
	@mkdir -p $(@D)
	python3 flow/lib/layout_digest.py --def $(METAL_BASE) --compare $(METAL_DIGEST) > $@.new || \
		{ cat $@.new; rm -f $@.new; false; }
	mv $@.new $@

base-digest:
	python3 flow/lib/layout_digest.py --def $(METAL_BASE) > $(METAL_DIGEST)

$(METAL_DIR)/synth/inputs.sha: $(METAL_RTL_LIST) $(call rtl_sources,metal) $(wildcard rtl/common/*.sv) \
		tools/synth.tcl flow/demod_top/setup.tcl constraints/demod_top.func.sdc $(partition_views_demod_top) FORCE
	$(stamp)

$(METAL_DIR)/synth/synth.v: $(METAL_DIR)/synth/inputs.sha
	$(call synthesize,demod_top,$(METAL_RTL_LIST),$(@D))

$(METAL_DIR)/compare/report.json: $(BASE_SYNTH) $(METAL_DIR)/synth/synth.v
	$(call compare_netlists,$(BASE_SYNTH),$(METAL_DIR)/synth/synth.v,$(metal_libs),$(@D))

$(METAL_DIR)/patch/mapped.v: eco/$(METAL_CHANGE)/patch.v tools/eco_synth.tcl
	@mkdir -p $(@D)
	$(call eco_synth,eco/$(METAL_CHANGE)/patch.v,$(METAL_CHANGE)_patch,$@,$(spare_kinds))

# The patch acts only at the points that the comparison finds different,
# and the base with the patch is proved equal to the changed netlist.
$(METAL_DIR)/patch.json: $(METAL_DIR)/patch/mapped.v $(METAL_DIR)/compare/report.json eco/$(METAL_CHANGE)/eco.json \
		flow/lib/eco_patch.py flow/lib/netlist_flat.py
	rm -rf $(METAL_DIR)/verify && mkdir -p $(METAL_DIR)/verify
	python3 flow/lib/eco_patch.py prove --eco eco/$(METAL_CHANGE)/eco.json --mapped $< \
		--base $(BASE_SYNTH) --changed $(METAL_DIR)/synth/synth.v \
		--differ $(METAL_DIR)/compare/report.json --top demod_top $(foreach lef,$(metal_lefs),--lef $(lef)) \
		--verify '$(call eco_verify,$(METAL_DIR)/verify,$(metal_libs))' --work $(METAL_DIR)/verify --out $@

# Plan, patch with the estimate of its timing and slew, then the touched
# nets routed with every other wire held, spliced back, and the result timed
# on its own extraction. A spare whose open output a held wire shuts in is
# skipped, and the plan is made again without it (at most METAL_ATTEMPTS).
METAL_ATTEMPTS ?= 6
plan_metal = python3 flow/lib/eco_patch.py plan --patch $(METAL_DIR)/patch.json --layout $(METAL_BASE) \
	$(foreach lef,$(metal_lefs),--lef $(lef)) --tcl $(METAL_DIR)/plan.tcl --table $(METAL_DIR)/spares_used.csv \
	--exclude $(METAL_DIR)/skipped.txt --prefer '$(dense_box)'
dense_box  = $(wordlist 1,4,$(subst {,,$(subst },,$(call setup_value,demod_top,spare_dense))))

$(METAL_DIR)/layout/final.def: $(METAL_DIR)/patch.json flow/lib/eco_patch.py flow/demod_top/metal_eco.tcl \
		flow/demod_top/metal_route.tcl flow/demod_top/metal_report.tcl flow/lib/def_splice.py \
		flow/lib/def_compare.py $(METAL_BASE) $(if $(METAL_DIGEST),$(METAL_DIR)/base.check)
	: > $(METAL_DIR)/skipped.txt
	for attempt in $$(seq $(METAL_ATTEMPTS)); do \
		rm -rf $(@D) && mkdir -p $(@D) && $(plan_metal) && \
		{ $(call metal_eco,$(METAL_DIR),metal_eco,$(METAL_BASE)); } && \
		{ $(call metal_eco,$(METAL_DIR),metal_route,$(METAL_BASE)) && break || true; } && \
		python3 flow/lib/shut_pins.py $(@D)/metal_route.log >> $(METAL_DIR)/skipped.txt || exit 1; \
		test $$attempt -lt $(METAL_ATTEMPTS) || { echo "metal: spares still shut in after $$attempt plans"; exit 1; }; \
	done
	python3 flow/lib/def_splice.py --into $(@D)/patched.def --routed $(@D)/routed_touched.def \
		--nets $(@D)/touched_nets.txt --out $@.new
	mv $@.new $@
	$(call metal_eco,$(METAL_DIR),metal_report,$(METAL_BASE))
	python3 flow/lib/def_compare.py --base $(METAL_BASE) --changed $@ \
		--touched $(@D)/touched_nets.txt --renamed $(@D)/renamed.txt > $(@D)/compare.rpt \
		|| { cat $(@D)/compare.rpt; rm -f $@; false; }
	python3 flow/lib/eco_patch.py frozen --table $(METAL_DIR)/spares_used.csv --renamed $(@D)/renamed.txt \
		--change $(METAL_CHANGE) --include signoff/demod_top.common.toml --start $(METAL_BASE) \
		--out $(METAL_DIR)/frozen.toml
	$(if $(METAL_FROZEN),cmp -s $(METAL_DIR)/frozen.toml $(METAL_FROZEN) || \
		{ echo "$(METAL_FROZEN) lists other spares than this plan takes: see $(METAL_DIR)/frozen.toml"; \
		rm -f $@; false; })

# A trial of the next change, on the release's own layout: a pair of
# patches (eco/TRIAL/rtl.patch and bench.patch) and the change's patch
# netlist and references (patch.v, eco.json), each in a folder of its own.
# The base is the released top after its metal-only change, whose digest
# (TRIAL_DIGEST) is committed after the release run. The patches apply to
# the sources that the release's change was synthesised from (TRIAL_FROM
# holds their rtl/ and tb/), which must match that change's stamp.
TRIAL        ?=
TRIAL_DIR    := $(BUILD)/trial
TRIAL_FROM   ?= .
TRIAL_BASE   ?= $(TOP_LAYOUT)
TRIAL_DIGEST ?= eco/base/demod_top.r18.digest
TRIAL_STAMP  ?= $(if $(CHANGE),$(METAL_DIR),$(BUILD)/demod_top)/synth/inputs.sha
trial_base   = METAL_BASE=$(TRIAL_BASE).def BASE_SYNTH=$(TRIAL_BASE).v METAL_DIGEST=$(TRIAL_DIGEST) METAL_FROZEN=

# The released files are never made again here: a stamp that differs only
# in the build folder's path would otherwise send the base through its
# stages once more.
released = $(TRIAL_BASE).def $(TRIAL_BASE).v $(partition_views_demod_top)

# The trial's first step alone, as a dry run: the released top against the
# committed digest that a trial starts from
.PHONY: trial-base next-digest
trial-base:
	rm -f $(TRIAL_DIR)/base.check
	$(MAKE) $(TRIAL_DIR)/base.check METAL_DIR=$(TRIAL_DIR) $(trial_base) $(addprefix -o ,$(released))
	cat $(TRIAL_DIR)/base.check

# The digest of the released routed top, after its metal-only change where
# the release makes one, the base of the next change (written after the
# release run)
next-digest:
	python3 flow/lib/layout_digest.py --def $(TRIAL_BASE).def > $(TRIAL_DIGEST)

trial:
	test -n "$(TRIAL)" || { echo "trial: name the change with TRIAL=NAME (eco/NAME/)"; exit 1; }
	cd $(TRIAL_FROM) && grep ' rtl/' $(abspath $(TRIAL_STAMP)) | sha256sum --check --quiet || \
		{ echo "trial: $(TRIAL_FROM)/rtl is not the RTL that the release's top was synthesised from"; exit 1; }
	rm -rf $(TRIAL_DIR)/rtl $(TRIAL_DIR)/tb && mkdir -p $(TRIAL_DIR) && cp -r $(TRIAL_FROM)/rtl $(TRIAL_FROM)/tb $(TRIAL_DIR)/
	cd $(TRIAL_DIR) && patch -s -p1 < $(CURDIR)/eco/$(TRIAL)/rtl.patch && patch -s -p1 < $(CURDIR)/eco/$(TRIAL)/bench.patch
	sed -e 's@^rtl/@$(TRIAL_DIR)/rtl/@' $(TRIAL_FROM)/rtl/top/files.f > $(TRIAL_DIR)/rtl/top/files.f
	sed -e 's@"rtl/@"$(abspath $(TRIAL_DIR))/rtl/@' -e 's@"tb/@"$(abspath $(TRIAL_DIR))/tb/@' \
		$(firstword $(wildcard eco/$(TRIAL)/design.json) designs/demod_top.json) > $(TRIAL_DIR)/design.json
	$(MAKE) metal $(TRIAL_DIR)/final.gds METAL_CHANGE=$(TRIAL) METAL_DIR=$(TRIAL_DIR) \
		METAL_RTL_LIST=$(TRIAL_DIR)/rtl/top/files.f $(trial_base) $(addprefix -o ,$(released))

# The trial's GDS, with each partition's own layout in place of its abstract.
# The partition is streamed here from its released database, because its
# own GDS target would take it through its stages again in a build folder
# whose stamps name another path.
$(TRIAL_DIR)/final.gds: $(TRIAL_DIR)/layout/final.def flow/lib/stream_gds.py flow/lib/stream_blocks.py
	$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd source=$(BUILD)/demod_ant/eco/final.def \
		-rd target=$(@D)/demod_ant.gds -rd macros='$(call setup_value,demod_ant,macros)' \
		> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; false; }
	$(KLAYOUT) -zz -r flow/lib/stream_blocks.py -rd source=$< -rd target=$@ -rd macros='$(top_macros)' \
		-rd blocks='$(BUILD)/demod_ant/views/demod_ant.lef:$(@D)/demod_ant.gds' \
		>> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; false; }
	test -s $@

# The trial's whole sign-off, against its own RTL and bench, with the
# release's layout as the frozen start
trial-signoff:
	signoff run signoff/trial/demod_top_$(TRIAL).toml -D build=$(BUILD) -j 8 --out $(BUILD)/signoff/trial_$(TRIAL)

# ----------------------------------------------------------------------------
# Whole build and hand-off
# ----------------------------------------------------------------------------
# Every level from its sources to GDS, ECOs included, then the sign-off of
# each level, the partition first because the top's sign-off needs its
# verdict, and the project's own checks.
.PHONY: signoff handoff
signoff:
	$(MAKE) signoff-demod_ant
	$(MAKE) signoff-demod_top
	$(MAKE) checks

# Hand-off views of both levels: GDS, LEF, Liberty by corner, and the
# netlist, parasitics and constraints that sign-off judged.
HANDOFF := $(BUILD)/handoff

handoff: $(call view_files,demod_ant) $(call view_files,demod_top) \
		$(BUILD)/demod_ant/final/final.gds $(BUILD)/demod_top/final/final.gds $(if $(CHANGE),$(METAL_DIR)/layout/final.def) \
		check-spares
	@mkdir -p $(HANDOFF)
	for level in demod_ant demod_top; do \
		test -s $(BUILD)/signoff/$$level/layout/final.v || { echo "no sign-off of $$level"; exit 1; }; \
		cp $(BUILD)/$$level/final/final.gds $(HANDOFF)/$$level.gds && \
		cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$$level\_*.lib $(HANDOFF)/ && \
		cp $(BUILD)/signoff/$$level/layout/final.v $(HANDOFF)/$$level.v && \
		for spef in $(BUILD)/signoff/$$level/parasitics/*.spef; do \
			cp $$spef $(HANDOFF)/$$level.$$(basename $$spef); done && \
		cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/ && \
		cp $(BUILD)/checks/spares/$$level.csv $(HANDOFF)/$$level.spares.csv && \
		for mode in func shift; do for corner in $(VIEW_CORNERS); do \
			sdc=$(BUILD)/signoff/$$level/timing/$$mode/$$corner/effective.sdc; \
			test -s $$sdc || { echo "no resolved constraints in $$sdc"; exit 1; }; \
			cp $$sdc $(HANDOFF)/$$level.$$mode.$$corner.resolved.sdc; \
		done; done || exit 1; \
	done
	$(if $(CHANGE),cp $(METAL_DIR)/spares_used.csv $(HANDOFF)/demod_top.eco_spares.csv && \
		cp $(METAL_DIR)/plan.tcl $(HANDOFF)/demod_top.eco_connections.tcl && \
		cp $(METAL_DIR)/layout/touched_nets.txt $(HANDOFF)/demod_top.eco_nets.txt && \
		cp $(METAL_DIR)/layout/compare.rpt $(HANDOFF)/demod_top.eco_masks.rpt)
	ls -l $(HANDOFF)
