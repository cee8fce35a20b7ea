# Release 1.5: release 1.4's function, RTL and spare islands, placed and
# routed afresh at 943 ps on a compact die of at most 31,500 um2 (included
# after spares/spares.mk). Its sources are release 1.3's.

COMPACT_BUILD := build/compact
COMPACT_CONFIG := signoff/goshawk_mfb-compact.toml
COMPACT_DESIGN := $(COMPACT_BUILD)/design.json
COMPACT_FLOW_CONFIG := flow/config_compact.mk
COMPACT_RESULTS := $(abspath $(COMPACT_BUILD))/orfs/results/asap7/goshawk_mfb/base
COMPACT_FINAL_DEF := $(COMPACT_BUILD)/final/goshawk_mfb.def
COMPACT_START_UTILIZATION := $(shell sed -n 's/^export START_UTILIZATION = //p' flow/outline_compact.mk)

$(COMPACT_DESIGN): compact/design.py $(SPARES_DESIGN)
	mkdir -p $(COMPACT_BUILD)
	python3 compact/design.py $(SPARES_DESIGN) $@

.PHONY: compact-sources
compact-sources: spares-sources $(COMPACT_DESIGN)

# The flow's own targets, run in release 1.5's folder
COMPACT_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
    FLOW_BUILD=$(COMPACT_BUILD) FLOW_CONFIG=$(COMPACT_FLOW_CONFIG) FLOW_SDC=constraints/flow.sdc \
    RTL_FILES="$(LOWPOWER_RTL_FILES)" FLOW_SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
    FLOW_PLACE_SCRIPTS="flow/spares.tcl flow/place_spares.tcl" FLOW_CTS_SCRIPTS=flow/spares_hold.tcl \
    FLOORPLAN_EXTRA="flow/outline_compact.mk flow/macros_compact.tcl flow/slices_compact.tcl" FLOW_ECO_HOLD_MARGIN=20 \
    OWN_DIR=$(COMPACT_BUILD)/own-signoff OWN_START_UTILIZATION=$(COMPACT_START_UTILIZATION) \
    VIEWS_DIR=$(COMPACT_BUILD)/views ECO_INNER=1 GRADE_INNER=1 LOWPOWER_INNER=1

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-global-route compact-final compact-ci-flow \
    compact-early compact-equivalence compact-config-check compact-signoff compact-own-signoff compact-timing \
    compact-layout-picture compact-floorplan-picture compact-clock-report compact-check compact-ci

compact-synth: compact-sources
	$(COMPACT_MAKE) synth

compact-floorplan: compact-sources
	$(COMPACT_MAKE) floorplan

compact-place: compact-sources
	$(COMPACT_MAKE) place

compact-cts: compact-sources
	$(COMPACT_MAKE) cts

compact-global-route: compact-sources
	$(COMPACT_MAKE) global-route

compact-final: compact-sources
	$(COMPACT_MAKE) final
	$(MAKE) --no-print-directory compact-check

compact-clock-report: compact-sources
	$(COMPACT_MAKE) clock-report

# The outline, made on request from release 1.4's netlist
.PHONY: compact-outline
compact-outline: spares-synth
	NETLIST=$(abspath $(SPARES_NETLIST)) OUTLINE_FILE=$(abspath flow/outline_compact.mk) \
	    $(LAYOUT_SCRIPT) flow/outline_compact.tcl

# CI: synthesis through global placement, the floorplan and CI checks, the
# spare check, the early sign-off of the placed design and the equivalence
# of the placed netlist with release 1.3's RTL
compact-ci-flow: compact-sources
	$(COMPACT_MAKE) ci-flow
	$(MAKE) --no-print-directory compact-check COMPACT_CHECK_DB=$(COMPACT_RESULTS)/3_3_place_gp.odb

compact-early: compact-sources
	$(COMPACT_MAKE) early

compact-equivalence: compact-sources
	$(COMPACT_MAKE) equivalence

# Release 1.5's configuration repeats 1.0's tables below its own
compact-config-check:
	python3 eco/check_config.py signoff/goshawk_mfb.toml $(COMPACT_CONFIG)

compact-signoff: compact-final compact-config-check lowpower-vectors
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

compact-own-signoff: compact-final
	$(COMPACT_MAKE) own-signoff

compact-timing: compact-final
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/compact-timing

# Pictures: the final layout with the spare islands marked, and a floorplan
# picture of any stage with the router's congestion report
compact-layout-picture: compact-final
	MARK_CELLS='spare_.*' python3 flow/picture.py $(COMPACT_FINAL_DEF) doc/layout_compact.png $(COMPACT_RESULTS)/slices.tsv

compact-floorplan-picture: compact-sources
	$(COMPACT_MAKE) floorplan-picture

# The spares as release 1.4 checks them
COMPACT_CHECK_DB ?= $(COMPACT_RESULTS)/6_final.odb
compact-check:
	DATABASE=$(COMPACT_CHECK_DB) SPARES=$(COMPACT_RESULTS)/spare_cells.tsv $(LAYOUT_SCRIPT) flow/check_spares.tcl

# What CI runs of release 1.5
compact-ci: compact-config-check compact-ci-flow compact-equivalence compact-early

# Views: the LEF is new, so it is compared with no other part's
.PHONY: compact-views compact-views-check-faults
compact-views: compact-final
	$(COMPACT_MAKE) views

compact-views-check-faults: compact-final
	$(COMPACT_MAKE) views-check-faults

ifndef ECO_INNER
views: compact-views
endif
