# Commands of the tools that the flow runs; flow/flow.mk includes this file

# Synthesis
SYNTHESIS_EXE := gatesyn
SYNTHESIZE = $(SYNTHESIS_EXE) tools/synth.tcl
# A constraints file that it cannot read is only a warning to it, and the
# netlist is then mapped with no clock: that fails here. Words: result folder
synthesis_check = ! grep -q '^worst slack none' $(1)/results.txt || { echo "synthesis: no clock was constrained (see $(1)/synth.log)"; exit 1; }

# Place and route: the stock flow and the project's own layout scripts
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_SCRIPT = $(LAYOUT_EXE) -exit -no_splash -threads $(FLOW_THREADS)

# laypnr's own options that the flow passes on. Its tree builder spends skew
# on setup unless -max_skew bounds it; the tree is kept balanced.
LAYOUT_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 20
# In the ECO, repair touches the failing paths alone: without -few_cells it
# sizes every cell again for area, and the whole die is routed anew.
LAYOUT_ECO_REPAIR_ARGS := -few_cells

# Equivalence of the RTL and a layout netlist
# The check refuses inputs in its own folder or behind a link, so it runs in
# the real folder with its inputs one level below. Macros are compared at
# their pins, scan_en is held low and the scan outputs, which only the
# layout drives, are left out of both sides.
EQUIVALENCE_EXE := eqcheck
comma := ,
empty :=
space := $(empty) $(empty)
LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS = $(foreach vt,LVT SLVT, \
    $(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,fakeram7_64x256 fakeram7_256x256 fakeram_256x128,$(LIBRARY_DIR)/$(macro).lib)

# Words: work folder (real path), RTL files
define equivalence_reference
	$(SYNTHESIS_EXE) ref --top goshawk_mfb --remove-port scan_out \
	    $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	    --findings $(1)/inputs/reference.findings -o $(1)/inputs/reference.v $(2)
endef

# Words: work folder (real path), netlist inside inputs/, hints folder inside inputs/
define equivalence_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/$(2)', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: 'goshawk_mfb'" \
	    "verilog_design2_top: 'goshawk_mfb'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'ring_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['inputs/$(3)']" \
	    "threads: $(FLOW_THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(1)/job.yaml
endef

define equivalence_run
	cd $(1) && $(EQUIVALENCE_EXE) --config job.yaml
endef

# Own sign-off checks (scripts/scripts.mk): the simulator and the layout
# scripts' interpreter, at the checks' own thread count
CHECK_THREADS ?= 4
CHECK_SCRIPT = $(LAYOUT_EXE) -exit -no_splash -threads $(CHECK_THREADS)
SIMULATOR_EXE := poppy

# Four-state run that compiles and starts at once and exits non-zero on
# $error. Words: top module, then sources and plusargs
simulation = $(SIMULATOR_EXE) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 --top $(1) $(2)

# Gate level: the cell models' specify blocks are left out, as their path
# delays are all zero and their timing checks belong to the timer
gate_simulation = $(call simulation,$(1),-nospecify $(2))

# Hand-off views (flow/views.mk): the layout scripts at the views' own
# thread count
VIEWS_THREADS ?= 4
VIEWS_SCRIPT = $(LAYOUT_EXE) -exit -no_splash -threads $(VIEWS_THREADS)

# The machine's own tools, which no package provides: CI fails at once
# without them
MACHINE_TOOLS = $(SYNTHESIS_EXE) $(LAYOUT_EXE) $(SIMULATOR_EXE) $(EQUIVALENCE_EXE) signoff
.PHONY: tools-check
tools-check:
	@for tool in $(MACHINE_TOOLS); do \
	    command -v $$tool >/dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@test -f "$(FLOW_HOME)/Makefile" || { echo "tools-check: FLOW_HOME does not point at the layout flow"; exit 1; }
	@echo "tools-check: $(notdir $(MACHINE_TOOLS)) and the layout flow in $(FLOW_HOME)"
