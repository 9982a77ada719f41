# ============================================================================
# tools.mk : tool commands and the recipes' tool calls
# ============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib = $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(1)_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,LEVEL,FILE_LIST,OUT_DIR)
synthesize = THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) \
	> $(3)/synth.log 2>&1 || { tail -30 $(3)/synth.log; false; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call lay_out,LEVEL,STAGE)
lay_out = BUILD_DIR=$(BUILD)/$(1) OUTLINE='$(OUTLINE)' \
	$(LAYPNR) -exit -no_init -threads $(THREADS) -log $(BUILD)/$(1)/$(2)/$(2).log \
	flow/$(1)/$(2).tcl > /dev/null 2>&1 || { tail -30 $(BUILD)/$(1)/$(2)/$(2).log; false; }

# $(call write_views,LEVEL,CORNER)
write_views = BUILD_DIR=$(BUILD)/$(1) VIEWS_FROM=$(VIEWS_FROM) VIEW_CORNER=$(2) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) -log $(BUILD)/$(1)/views/$(2).log \
	flow/$(1)/views.tcl > /dev/null 2>&1 || { tail -30 $(BUILD)/$(1)/views/$(2).log; false; }

# A constraint that names nothing is only a warning of the timer; these are
# the warnings that it leaves in a layout log.
unmatched_sdc = ! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. Scan outputs are
# taken off both sides and scan_en is held low.
# $(call prove,LEVEL,NETLIST,SOURCES,MACROS,OUT_DIR)
prove = rm -rf $(5) && mkdir -p $(5)/in && \
	$(GATESYN) ref --top $(1) --lib $(CELL_LIB) $(foreach m,$(4),--lib $(call sram_lib,$(m))) \
		--remove-port scan_out -o $(5)/in/ref.v $(3) > $(5)/ref.log 2>&1 && \
	sed -e 's/^\(\s*\)output\s*\(\[[0-9:]*\]\)\?\s*scan_out\s*;/\1wire \2 scan_out;/' \
	    -e '/^module /,/);/s/\bscan_out\s*,\s*//' $(2) > $(5)/in/net.v && \
	cp -r $(BUILD)/$(1)/synth/stages $(5)/in/stages && \
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: ['$(CELL_LIB)'$(foreach m,$(4),, '$(call sram_lib,$(m))')]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk']" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1800" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(5)/job.yaml && \
	cd $$(realpath $(5)) && $(EQCHECK) --config job.yaml

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The check scripts take their tool commands from these variables. Gate-level
# runs use the kit's cell models without their specify blocks.
CHECK_TIMER          ?= $(LAYPNR) -exit -no_init -threads $(THREADS)
CHECK_SIMULATOR      ?= $(POPPY) sim --timescale 1ns/1ps --threads $(THREADS)
CHECK_GATE_SIMULATOR ?= $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) -DFUNCTIONAL -DUNIT_DELAY=

check_tools = CHECK_TIMER='$(CHECK_TIMER)' CHECK_SIMULATOR='$(CHECK_SIMULATOR)' \
	CHECK_GATE_SIMULATOR='$(CHECK_GATE_SIMULATOR)'

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------
# Register-paired comparison of the base and changed netlists; a difference
# is what it is run for, so exits 1 (different) and 2 (no full answer, when
# the changed netlist has registers of its own) both pass, with the report.
# $(call compare_netlists,BASE,CHANGED,LIBS,OUT_DIR)
compare_netlists = rm -rf $(4) && mkdir -p $(4)/in && cp $(1) $(4)/in/base.v && cp $(2) $(4)/in/changed.v && \
	cd $$(realpath $(4)) && { $(EQCHECK) in/base.v in/changed.v --top demod_top --paired \
		$(foreach lib,$(3),--lib $(lib)) --clock clk --clock rclk --const scan_en=0 \
		--threads $(THREADS) --wall 1800 --report report.json --log eqcheck.log > compare.log 2>&1; \
		status=$$?; test $$status -le 2 || { tail -20 compare.log; false; }; }

# $(call metal_eco,CHANGE_DIR,SCRIPT,BASE_DEF)
metal_eco = BUILD_DIR=$(BUILD)/demod_top ECO_DIR=$(1)/layout ECO_PLAN=$(1)/plan.tcl ECO_BASE=$(3) \
	ECO_ROUTE_HOOK=tools/eco_route_hook.tcl \
	$(LAYPNR) -exit -no_init -threads $(THREADS) -log $(1)/layout/$(2).log \
	flow/demod_top/$(2).tcl > /dev/null 2>&1 || { tail -30 $(1)/layout/$(2).log; false; }

# A change's patch netlist mapped onto the spare kinds alone, for speed
# $(call eco_synth,SOURCE,MODULE,OUT_FILE,SPARE_CELLS)
eco_synth = $(GATESYN) tools/eco_synth.tcl $(1) $(2) $(3) $(4) > $(3).log 2>&1 || { tail -30 $(3).log; false; }

# The proof that a patched base equals the changed netlist, for the ECO's
# rounds: {golden}, {candidate} and {report} are filled in by the script.
# $(call eco_verify,DIR,LIBS)
eco_verify = cd $$(realpath $(1)) && $(EQCHECK) {golden} {candidate} --top demod_top --paired \
	$(foreach lib,$(2),--lib $(lib)) --clock clk --clock rclk --const scan_en=0 \
	--threads $(THREADS) --wall 900 --report {report} --log {report}.log > /dev/null 2>&1
