# Layout flow: synthesis to GDS, the CI checks and sign-off

FLOW_THREADS ?= 8
FLOW_BUILD := build/flow
# A speed grade builds in its own folder from its own settings and
# constraints (grade/grade.mk); release 1.0 takes these.
FLOW_CONFIG := flow/config.mk
FLOW_SDC := constraints/flow.sdc
FLOW_SIGNOFF_CONFIG := signoff/goshawk_mfb.toml
FLOW_WORK := $(abspath $(FLOW_BUILD))/orfs
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/goshawk_mfb/base
SYNTH_DIR := $(FLOW_BUILD)/synth
NETLIST := $(SYNTH_DIR)/goshawk_mfb.v
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# DFFHQx4 has no scan twin and the platform's settings would let it in again.
# The list is therefore given on make's command line, which they can't
# override.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG* DHL* DLL*

# The netlist comes from the project's own synthesis. The stock flow is told
# that its synthesis results are up to date, so that it never redoes them.
STOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) \
    SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) LAYOUT_SDC=$(abspath $(FLOW_SDC)) \
    OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_SCRIPTS := flow/config.mk $(FLOW_CONFIG) flow/outline.mk flow/plan.tcl flow/pins.tcl flow/scan_swap.tcl \
    flow/macros.tcl flow/pdn.tcl flow/slices.tcl $(sort $(FLOW_SDC) constraints/flow.sdc constraints/interface.sdc) $(FLOORPLAN_EXTRA)
# A release's own hooks (FLOW_PLACE_SCRIPTS, FLOW_CTS_SCRIPTS) redo their stages too
PLACE_SCRIPTS := flow/scan_stitch.tcl $(FLOW_PLACE_SCRIPTS)
CTS_SCRIPTS := flow/pre_cts.tcl flow/post_cts.tcl flow/scan_order.tcl $(FLOW_CTS_SCRIPTS)
ROUTE_SCRIPTS := flow/pre_global_route.tcl

.PHONY: synth outline floorplan place cts ci-flow equivalence early floorplan-check check-slices ci-checks floorplan-picture \
    global-route route eco final clock-report clock-branch timing-report layout-picture signoff signoff-timing congestion-margin

# Synthesis
$(NETLIST): $(RTL_FILES) tools/synth.tcl $(sort $(FLOW_SDC) constraints/flow.sdc constraints/interface.sdc) $(wildcard design.json)
	@test -n "$(RTL_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	$(call synthesis_check,$(SYNTH_DIR))

$(FLOW_RESULTS)/1_synth.odb: $(NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.odb
	$(STOCK_FLOW) synth

synth: $(FLOW_RESULTS)/1_synth.odb

# The outline is fixed at RTL freeze, so it is made on request only
outline: $(NETLIST)
	NETLIST=$(abspath $(NETLIST)) OUTLINE_FILE=$(abspath flow/outline.mk) $(LAYOUT_SCRIPT) flow/outline.tcl

# Floorplan: pins, scan swap, macros, taps, grid and slices
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(STOCK_FLOW) clean_floorplan clean_place clean_cts clean_route
	$(STOCK_FLOW) floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# Placement: global placement, scan stitching, repair and detailed placement
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(STOCK_FLOW) clean_place clean_cts clean_route
	$(STOCK_FLOW) $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(STOCK_FLOW) place

place: $(FLOW_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-slices CHECK_DB=$<

# A stage whose check fails is set aside as .failed, so that make builds it
# again
STAGE_CHECK = || { mv $@ $@.failed; exit 1; }

# Clock tree: SRAM clock pins off the tree, the tree, the SRAMs hung on it
# ahead of the registers, then timing repair

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(STOCK_FLOW) clean_cts clean_route
	$(STOCK_FLOW) cts
	$(MAKE) --no-print-directory check-slices CHECK_DB=$@ $(STAGE_CHECK)
	$(MAKE) --no-print-directory clock-report CHECK_DB=$@ $(STAGE_CHECK)

cts: $(FLOW_RESULTS)/4_cts.odb

# Global routing, with the congestion map
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	$(STOCK_FLOW) clean_route
	$(STOCK_FLOW) $(FLOW_RESULTS)/5_1_grt.odb

global-route: $(FLOW_RESULTS)/5_1_grt.odb

# Detailed routing with antenna repair. The router's database is kept as
# 5_2_drt.odb; the ECO writes 5_2_route.odb, which fill takes.
$(FLOW_RESULTS)/5_2_drt.odb: $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_route.odb
	$(STOCK_FLOW) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@
	$(MAKE) --no-print-directory check-slices CHECK_DB=$@ $(STAGE_CHECK)

route: $(FLOW_RESULTS)/5_2_drt.odb

# ECO on the routed database: the last setup, hold and slew misses
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_2_drt.odb flow/eco.tcl flow/libraries.tcl $(FLOW_SDC)
	mkdir -p $(FLOW_BUILD)/reports
	DATABASE=$< ECO_DATABASE=$@ SDC=$(abspath $(FLOW_SDC)) ECO_REPAIR_ARGS="$(LAYOUT_ECO_REPAIR_ARGS)" ECO_HOLD_MARGIN=$(FLOW_ECO_HOLD_MARGIN) \
	    $(LAYOUT_SCRIPT) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/reports/eco.log; test $${PIPESTATUS[0]} -eq 0

eco: $(FLOW_RESULTS)/5_2_route.odb

# Hold slack that the ECO keeps in hand, in ps (empty: the script's 5 ps)
FLOW_ECO_HOLD_MARGIN ?=

# Fill, the final database, DEF and GDS. The GDS is the stock merge, with the
# SRAMs as their LEF abstracts (the kit has no layout of them).
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_DEF := $(FINAL_DIR)/goshawk_mfb.def
FINAL_GDS := $(FINAL_DIR)/goshawk_mfb.gds
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_2_route.odb
	rm -f $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/6_*
	$(STOCK_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(STOCK_FLOW) do-gds

$(FINAL_GDS): $(FLOW_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-slices CHECK_DB=$(FLOW_RESULTS)/6_final.odb $(STAGE_CHECK)
	$(MAKE) --no-print-directory clock-report CHECK_DB=$(FLOW_RESULTS)/6_final.odb $(STAGE_CHECK)
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)

$(FINAL_DEF): $(FINAL_GDS)

final: $(FINAL_GDS)

# Checks on a database: the newest that the flow wrote, unless given
CHECK_DB ?= $(firstword $(shell ls -t $(wildcard $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/4_cts.odb \
    $(FLOW_RESULTS)/5_2_drt.odb $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/6_final.odb) 2>/dev/null))
CHECK_ENV = DATABASE=$(CHECK_DB) RESULTS=$(FLOW_RESULTS) FLOW_HOME=$(FLOW_HOME) \
    SDC=$(abspath $(FLOW_SDC)) CONFIG=$(abspath $(FLOW_CONFIG))

check-slices:
	$(CHECK_ENV) $(LAYOUT_SCRIPT) flow/check_slices.tcl

timing-report:
	$(CHECK_ENV) $(if $(findstring 3_,$(notdir $(CHECK_DB))),,CLOCK_TREE_BUILT=1) $(LAYOUT_SCRIPT) flow/report_timing.tcl

# Insertion delay and skew of the trees, at SS and FF
clock-report:
	mkdir -p $(FLOW_BUILD)/reports
	for corner in slow fast; do \
	    log=$(FLOW_BUILD)/reports/clock_$(basename $(notdir $(CHECK_DB)))_$$corner.log; \
	    $(CHECK_ENV) CORNERS=$$corner $(LAYOUT_SCRIPT) flow/clock_report.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    sed -n '/^clock report:/,$$p' $$log; \
	done

# Buffers of one gated branch of the clk tree, at SS and FF
BRANCH_GATE ?= u_lane_gate.u_icg
clock-branch:
	mkdir -p $(FLOW_BUILD)/reports
	for corner in slow fast; do \
	    log=$(FLOW_BUILD)/reports/branch_$(basename $(notdir $(CHECK_DB)))_$$corner.log; \
	    $(CHECK_ENV) CORNERS=$$corner BRANCH_GATE=$(BRANCH_GATE) $(LAYOUT_SCRIPT) flow/clock_branch.tcl > $$log 2>&1 \
	        || { tail -5 $$log; exit 1; }; \
	    sed -n '/^clock branch:/,$$p' $$log; \
	done

floorplan-check:
	$(CHECK_ENV) $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl

ci-checks:
	$(CHECK_ENV) $(LAYOUT_SCRIPT) flow/ci_checks.tcl

# CI: synthesis through global placement, then the database's own checks
ci-flow: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory floorplan-check ci-checks CHECK_DB=$<

# Equivalence of the RTL and the flow's last netlist
EQUIVALENCE_DIR = $(realpath $(FLOW_BUILD))/equivalence
equivalence: $(FLOW_RESULTS)/3_3_place_gp.odb
	@test -n "$(RTL_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
	DATABASE=$(firstword $(shell ls -t $(wildcard $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_place.odb))) \
	    NETLIST=$(EQUIVALENCE_DIR)/inputs/layout.v $(LAYOUT_SCRIPT) flow/write_netlist.tcl
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	$(call equivalence_reference,$(EQUIVALENCE_DIR),$(abspath $(RTL_FILES)))
	$(call equivalence_job,$(EQUIVALENCE_DIR),layout.v,stages)
	$(call equivalence_run,$(EQUIVALENCE_DIR))

# Early sign-off on the placed layout
PLACED_DEF := $(FLOW_BUILD)/goshawk_mfb_placed.def
$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	DATABASE=$< DEF=$(abspath $@) $(LAYOUT_SCRIPT) flow/write_def.tcl

early: $(PLACED_DEF)
	signoff run $(FLOW_SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Sign-off: the whole run on the final layout, then the project's own
# sign-off checks, which are make targets, first for release 1.0 and then
# for the ECO of release 1.1 (eco/eco.mk), then for the speed grade of
# release 1.2 (grade/grade.mk), then for the SRAM clock gates of release 1.3
# (lowpower/lowpower.mk), then for the spare cells of release 1.4
# (spares/spares.mk), then for the metal-only trial on release 1.4
# (metaltrial/metaltrial.mk), which is not a release but an ECO with a
# configuration of its own, then for the compact die of release 1.5
# (compact/compact.mk), then for the held swap of release 1.6, a metal-only
# change of release 1.5 (swaphold/swaphold.mk), and last for the statistics
# mend of release 1.7, a metal-only change of release 1.6
# (statsfix/statsfix.mk). All run to the end, one after the other; any
# failing fails the target.
SIGNOFF_SCRIPTS ?= own-signoff
SIGNOFF_JOBS ?= $(FLOW_THREADS)
SIGNOFF_ARGS ?=
signoff: $(FINAL_GDS) $(NETLIST)
	status=0; \
	signoff run signoff/goshawk_mfb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_SCRIPTS) || status=1; \
	$(MAKE) --no-print-directory eco-signoff eco-own-signoff || status=1; \
	$(MAKE) --no-print-directory grade-signoff grade-own-signoff || status=1; \
	$(MAKE) --no-print-directory lowpower-signoff lowpower-own-signoff || status=1; \
	$(MAKE) --no-print-directory spares-signoff spares-own-signoff || status=1; \
	$(MAKE) --no-print-directory metaltrial-signoff metaltrial-own-signoff || status=1; \
	$(MAKE) --no-print-directory compact-signoff compact-own-signoff || status=1; \
	$(MAKE) --no-print-directory swaphold-signoff swaphold-own-signoff || status=1; \
	$(MAKE) --no-print-directory statsfix-signoff statsfix-own-signoff || status=1; \
	exit $$status

# Timing alone between layouts
signoff-timing: $(FINAL_GDS) $(NETLIST)
	signoff run signoff/goshawk_mfb.toml -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/timing

# Floorplan picture of a database, with the gcells of a congestion report
# of the router (CONGESTION=file) where one is given
floorplan-picture:
	KEEP_BLOCKAGES=1 DATABASE=$(CHECK_DB) DEF=$(abspath $(FLOW_BUILD))/picture.def $(LAYOUT_SCRIPT) flow/write_def.tcl
	python3 flow/picture.py $(FLOW_BUILD)/picture.def $(FLOW_BUILD)/floorplan.png $(FLOW_RESULTS)/slices.tsv $(CONGESTION)

# Picture of the final layout for the documents
layout-picture: $(FINAL_DEF)
	python3 flow/picture.py $(FINAL_DEF) doc/layout.png $(FLOW_RESULTS)/slices.tsv

# Global-routing overflow of the placement with the platform's 25% reserve on
# every layer, the block's congestion margin for the run records
CONGESTION_MARGIN_DB ?= $(FLOW_RESULTS)/4_cts.odb
RESERVE ?=
congestion-margin:
	mkdir -p $(FLOW_BUILD)/reports
	DATABASE=$(CONGESTION_MARGIN_DB) RESERVE=$(RESERVE) REPORT=$(abspath $(FLOW_BUILD))/reports/congestion_margin$(RESERVE).rpt \
	    $(LAYOUT_SCRIPT) flow/congestion_margin.tcl > $(FLOW_BUILD)/reports/congestion_margin$(RESERVE).log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/reports/congestion_margin$(RESERVE).log; exit 1; }
	grep -E 'GRT-9010|GRT-9038' $(FLOW_BUILD)/reports/congestion_margin$(RESERVE).log | tail -1
