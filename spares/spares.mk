# Release 1.4: release 1.3's function and RTL, placed and routed afresh at
# 943 ps on release 1.1's die and pins with spare cell islands in the base
# layers (included after lowpower/lowpower.mk). Its sources are release
# 1.3's.

SPARES_BUILD := build/spares
SPARES_CONFIG := signoff/goshawk_mfb-spares.toml
SPARES_DESIGN := $(SPARES_BUILD)/design.json
SPARES_FLOW_CONFIG := flow/config_spares.mk
SPARES_RESULTS := $(abspath $(SPARES_BUILD))/orfs/results/asap7/goshawk_mfb/base
SPARES_FINAL_DEF := $(SPARES_BUILD)/final/goshawk_mfb.def
SPARES_FINAL_GDS := $(SPARES_BUILD)/final/goshawk_mfb.gds
SPARES_NETLIST := $(SPARES_BUILD)/synth/goshawk_mfb.v

$(SPARES_DESIGN): spares/design.py $(LOWPOWER_DESIGN)
	mkdir -p $(SPARES_BUILD)
	python3 spares/design.py $(LOWPOWER_DESIGN) $@

.PHONY: spares-sources
spares-sources: lowpower-sources $(SPARES_DESIGN)

# The flow's own targets, run in release 1.4's folder
SPARES_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
    FLOW_BUILD=$(SPARES_BUILD) FLOW_CONFIG=$(SPARES_FLOW_CONFIG) FLOW_SDC=constraints/flow.sdc \
    RTL_FILES="$(LOWPOWER_RTL_FILES)" FLOW_SIGNOFF_CONFIG=$(SPARES_CONFIG) \
    FLOW_PLACE_SCRIPTS="flow/spares.tcl flow/place_spares.tcl" FLOW_CTS_SCRIPTS=flow/spares_hold.tcl \
    OWN_DIR=$(SPARES_BUILD)/own-signoff VIEWS_DIR=$(SPARES_BUILD)/views ECO_INNER=1 GRADE_INNER=1 LOWPOWER_INNER=1

.PHONY: spares-synth spares-place spares-cts spares-global-route spares-final spares-ci-flow spares-early \
    spares-equivalence spares-config-check spares-signoff spares-own-signoff spares-timing spares-layout-picture \
    spares-clock-report spares-congestion spares-check spares-check-faults spares-ci

spares-synth: spares-sources
	$(SPARES_MAKE) synth

spares-place: spares-sources
	$(SPARES_MAKE) place

spares-cts: spares-sources
	$(SPARES_MAKE) cts

spares-global-route: spares-sources
	$(SPARES_MAKE) global-route

spares-final: spares-sources
	$(SPARES_MAKE) final
	$(MAKE) --no-print-directory spares-check

spares-clock-report: spares-sources
	$(SPARES_MAKE) clock-report

# CI: synthesis through global placement with the spares, the floorplan and
# CI checks, the early sign-off of the placed design and the equivalence of
# the placed netlist with release 1.3's RTL
spares-ci-flow: spares-sources
	$(SPARES_MAKE) ci-flow
	$(MAKE) --no-print-directory spares-check SPARES_CHECK_DB=$(SPARES_RESULTS)/3_3_place_gp.odb

spares-early: spares-sources
	$(SPARES_MAKE) early

spares-equivalence: spares-sources
	$(SPARES_MAKE) equivalence

# Release 1.4's configuration repeats 1.0's tables below its own
spares-config-check:
	python3 eco/check_config.py signoff/goshawk_mfb.toml $(SPARES_CONFIG)

spares-signoff: spares-final spares-config-check lowpower-vectors
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

spares-own-signoff: spares-final
	$(SPARES_MAKE) own-signoff

spares-timing: spares-final
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/spares-timing

# Picture of the final layout, the spare islands marked
spares-layout-picture: spares-final
	MARK_CELLS='spare_.*' python3 flow/picture.py $(SPARES_FINAL_DEF) doc/layout_spares.png $(SPARES_RESULTS)/slices.tsv

# The spares as placed: every one where it was made, as the cell it was made
# as, held, inputs tied and outputs open, the flops on the chains behind
# their island's gate
SPARES_CHECK_DB ?= $(SPARES_RESULTS)/6_final.odb
spares-check:
	DATABASE=$(SPARES_CHECK_DB) SPARES=$(SPARES_RESULTS)/spare_cells.tsv $(LAYOUT_SCRIPT) flow/check_spares.tcl

# The check on damaged copies of a database: each damage must fail it
SPARES_FAULTS := moved resized removed output_used input_untied enable_untied off_chain
spares-check-faults:
	mkdir -p $(SPARES_BUILD)/spares-faults
	status=0; \
	for fault in $(SPARES_FAULTS); do \
	    log=$(SPARES_BUILD)/spares-faults/$$fault.log; \
	    DATABASE=$(SPARES_CHECK_DB) SPARES=$(SPARES_RESULTS)/spare_cells.tsv SPARES_FAULT=$$fault \
	        $(LAYOUT_SCRIPT) flow/check_spares.tcl > $$log 2>&1; \
	    if grep -q '^spares check: FAIL' $$log; then \
	        echo "spares-check-faults: $$fault caught: $$(grep -m1 '^spares check: [^f]' $$log)"; \
	    else \
	        echo "spares-check-faults: $$fault not caught (see $$log)"; status=1; \
	    fi; \
	done; \
	exit $$status

# What CI runs of release 1.4: its flow through global placement with the
# spares, and the spare check on the placed database, whole and damaged
spares-ci: spares-config-check spares-ci-flow spares-equivalence spares-early
	$(MAKE) --no-print-directory spares-check-faults SPARES_CHECK_DB=$(SPARES_RESULTS)/3_3_place_gp.odb

# Release 1.4 takes release 1.1's slot on the chip, so its LEF is held to
# 1.1's
.PHONY: spares-views spares-views-check-faults
spares-views: spares-final lowpower-reference-views
	$(SPARES_MAKE) views VIEWS_REFERENCE_LEF=$(ECO_VIEWS_DIR)/goshawk_mfb.lef

spares-views-check-faults: spares-final lowpower-reference-views
	$(SPARES_MAKE) views-check-faults VIEWS_REFERENCE_LEF=$(ECO_VIEWS_DIR)/goshawk_mfb.lef

ifndef ECO_INNER
views: spares-views
endif

# Slack of the SRAM gates' enables and of the LOADING registers at each
# corner, on the final database and the extraction of each configuration's
# last whole sign-off
PATHS_RUNS ?= goshawk_mfb-lowpower:$(LOWPOWER_RESULTS) goshawk_mfb-spares:$(SPARES_RESULTS) \
    goshawk_mfb-metaltrial:$(METALTRIAL_RESULTS)
.PHONY: spares-paths
spares-paths:
	for run in $(PATHS_RUNS); do \
	    for corner in SS TT FF; do \
	        echo "$${run%%:*} $$corner"; \
	        CORNER=$$corner SDC=$(abspath constraints/func.sdc) FLOW_HOME=$(FLOW_HOME) DATABASE=$${run#*:}/6_final.odb \
	            SPEF=build/signoff/$${run%%:*}/parasitics/$$corner.spef \
	            $(LAYOUT_SCRIPT) spares/report_paths.tcl 2>&1 | grep -E '^paths:|rror' || exit 1; \
	    done; \
	done
