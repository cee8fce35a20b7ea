# Release 1.1: the command clamp as a functional ECO on the 1.0 layout
# (included after flow/flow.mk, whose final database it starts from)

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tests.patch eco/tb.patch
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_RTL_FILES = $(RTL_FILES:%=$(ECO_SRC)/%)
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/goshawk_mfb.v
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_PATCH_NETLIST := $(ECO_PATCH_DIR)/goshawk_clamp_patch.v
ECO_PATCH_CELLS := $(ECO_PATCH_DIR)/cells.tcl
ECO_RESULTS := $(FLOW_WORK)/results/asap7/goshawk_mfb/clamp
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/goshawk_mfb.def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/goshawk_mfb.gds
ECO_CONFIG := signoff/goshawk_mfb-clamp.toml

.PHONY: eco-sources eco-model-test eco-vectors eco-synth eco-layout eco-final eco-config-check eco-signoff eco-test

# Sources: a copy of the 1.0 RTL, model, case generator and testbench with
# the ECO's patches applied
$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL_FILES) $(wildcard model/*.py) tests/gen_cases.py $(wildcard tests/cases/*) tb/goshawk_mfb_tb.sv
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tests tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

$(ECO_DESIGN): eco/design.py design.json
	mkdir -p $(ECO_BUILD)
	python3 eco/design.py $@

eco-sources: $(ECO_SRC)/applied $(ECO_DESIGN)

eco-model-test: $(ECO_SRC)/applied
	$(PYTHON) $(ECO_SRC)/model/test_model.py

# The ECO's cases are committed in tests.patch, and the patched generator
# must write them again as they stand. With the clamp off it must also write
# 1.0's cases byte for byte: the six that the ECO keeps under their own
# names, and 1.0's ring case as ring_1_0, since ring follows the 1.1 map.
ECO_CASES_KEPT := adapt core_reset short_frames solver_limits tap_writes workload
eco-vectors: $(ECO_SRC)/applied
	$(PYTHON) $(ECO_SRC)/tests/gen_cases.py --check
	$(PYTHON) $(ECO_SRC)/tests/gen_cases.py > /dev/null
	status=0; \
	for pair in $(foreach name,$(ECO_CASES_KEPT),$(name):$(name)) ring:ring_1_0; do \
	    for suffix in scn exp; do \
	        committed=tests/cases/$${pair%%:*}.$$suffix; \
	        written=$(ECO_SRC)/tests/cases/$${pair##*:}.$$suffix; \
	        cmp -s $$committed $$written || { echo "eco-vectors: $$written differs from 1.0's $$committed"; status=1; }; \
	    done; \
	done; \
	test -s $(ECO_SRC)/tests/cases/clamp.scn -a -s $(ECO_SRC)/tests/cases/clamp.exp || { echo "eco-vectors: no clamp case"; status=1; }; \
	exit $$status
	@echo "eco-vectors: 1.0's cases are unchanged, ring_1_0 equals 1.0's ring, and the clamp case is current"

# Synthesis of the patched RTL: the netlist that equivalence holds the ECO to
$(ECO_NETLIST): $(ECO_SRC)/applied tools/synth.tcl constraints/flow.sdc constraints/interface.sdc
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTHESIZE) $(ECO_SYNTH_DIR) constraints/flow.sdc $(ECO_RTL_FILES) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	$(call synthesis_check,$(ECO_SYNTH_DIR))

eco-synth: $(ECO_NETLIST)

# The patch logic alone, and its cells and connections for the layout script
$(ECO_PATCH_NETLIST): eco/clamp_patch.v eco/clamp_patch.sdc tools/synth.tcl
	mkdir -p $(ECO_PATCH_DIR)
	SYNTH_TOP=goshawk_clamp_patch $(SYNTHESIZE) $(ECO_PATCH_DIR) eco/clamp_patch.sdc eco/clamp_patch.v 2>&1 \
	    | tee $(ECO_PATCH_DIR)/synth.log

$(ECO_PATCH_CELLS): $(ECO_PATCH_NETLIST) eco/clamp_connections.tsv flow/eco_cells.py
	python3 flow/eco_cells.py $(ECO_PATCH_NETLIST) eco/clamp_connections.tsv u_cmd. $@

# Layout: the patch added to 1.0's final database and routed, then the
# flow's ECO round on extracted wires, then fill and the final database
ECO_ENV = FLOW_HOME=$(FLOW_HOME) SDC=$(abspath constraints/flow.sdc)
$(ECO_RESULTS)/5_2_drt.odb: $(FINAL_GDS) $(ECO_PATCH_CELLS) flow/eco_clamp.tcl flow/libraries.tcl flow/pre_global_route.tcl
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/reports
	cp $(FLOW_RESULTS)/slices.tsv $(FLOW_RESULTS)/sram_clocks.tsv $(FLOW_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/
	$(ECO_ENV) DATABASE=$(FLOW_RESULTS)/6_final.odb ECO_DATABASE=$@ PATCH_CELLS=$(abspath $(ECO_PATCH_CELLS)) \
	    CHAIN_FILE=$(FLOW_RESULTS)/scan_chains.tsv ECO_CHAIN_FILE=$(ECO_RESULTS)/scan_chains.tsv \
	    $(LAYOUT_SCRIPT) flow/eco_clamp.tcl 2>&1 | tee $(ECO_BUILD)/reports/eco_clamp.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_RESULTS)/5_2_route.odb: $(ECO_RESULTS)/5_2_drt.odb flow/eco_clamp_repair.tcl
	$(ECO_ENV) DATABASE=$< ECO_DATABASE=$@ ECO_REPAIR_ARGS="$(LAYOUT_ECO_REPAIR_ARGS)" \
	    $(LAYOUT_SCRIPT) flow/eco_clamp_repair.tcl 2>&1 | tee $(ECO_BUILD)/reports/eco_repair.log; test $${PIPESTATUS[0]} -eq 0

eco-layout: $(ECO_RESULTS)/5_2_route.odb

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_2_route.odb
	rm -f $(ECO_RESULTS)/5_3_fillcell.odb $(ECO_RESULTS)/6_*
	$(STOCK_FLOW) FLOW_VARIANT=clamp do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(STOCK_FLOW) FLOW_VARIANT=clamp do-gds

$(ECO_FINAL_GDS): $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-slices CHECK_DB=$(ECO_RESULTS)/6_final.odb FLOW_RESULTS=$(ECO_RESULTS)
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS)

$(ECO_FINAL_DEF): $(ECO_FINAL_GDS)

eco-final: $(ECO_FINAL_GDS)

# The ECO's sign-off configuration repeats 1.0's tables below its own
eco-config-check:
	python3 eco/check_config.py signoff/goshawk_mfb.toml $(ECO_CONFIG)

eco-signoff: $(ECO_FINAL_GDS) $(ECO_NETLIST) $(ECO_DESIGN) eco-config-check eco-vectors
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Hand-off views of the ECO, made and checked as 1.0's are
ECO_VIEWS_DIR := $(ECO_BUILD)/views
ECO_VIEWS_OVERRIDES = VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_DB=$(ECO_RESULTS)/6_final.odb \
    VIEWS_GDS=$(ECO_FINAL_GDS) VIEWS_DEF=$(ECO_FINAL_DEF) ECO_INNER=1
.PHONY: eco-views eco-views-check-faults eco-own-signoff eco-layout-picture
eco-views: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory views $(ECO_VIEWS_OVERRIDES)

eco-views-check-faults: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory views-check-faults $(ECO_VIEWS_OVERRIDES)

# The project's own sign-off scripts on the ECO's database, chains and RTL
eco-own-signoff: $(ECO_FINAL_GDS) $(ECO_NETLIST)
	$(MAKE) --no-print-directory own-signoff OWN_DIR=$(ECO_BUILD)/own-signoff OWN_DB=$(ECO_RESULTS)/6_final.odb \
	    OWN_RESULTS=$(ECO_RESULTS) OWN_NETLIST=$(ECO_NETLIST) RTL_FILES="$(ECO_RTL_FILES)" ECO_INNER=1

# Picture of the ECO's final layout, its new cells marked
eco-layout-picture: $(ECO_FINAL_DEF)
	BASE_DEF=$(FINAL_DEF) python3 flow/picture.py $(ECO_FINAL_DEF) doc/layout_clamp.png $(ECO_RESULTS)/slices.tsv

# make views and make signoff take the ECO too
ifndef ECO_INNER
views: eco-views
endif

# Equivalence of the patched RTL and the ECO's final netlist, as make
# equivalence proves 1.0's placed netlist. The hints are those of the
# patched RTL's synthesis.
ECO_EQUIVALENCE_DIR = $(realpath $(ECO_BUILD))/equivalence
.PHONY: eco-equivalence
eco-equivalence: $(ECO_FINAL_GDS) $(ECO_NETLIST)
	rm -rf $(ECO_EQUIVALENCE_DIR) && mkdir -p $(ECO_EQUIVALENCE_DIR)/inputs
	DATABASE=$(ECO_RESULTS)/6_final.odb NETLIST=$(ECO_EQUIVALENCE_DIR)/inputs/layout.v $(LAYOUT_SCRIPT) flow/write_netlist.tcl
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIVALENCE_DIR)/inputs/stages
	$(call equivalence_reference,$(ECO_EQUIVALENCE_DIR),$(abspath $(ECO_RTL_FILES)))
	$(call equivalence_job,$(ECO_EQUIVALENCE_DIR),layout.v,stages)
	$(call equivalence_run,$(ECO_EQUIVALENCE_DIR))

# Overflow of a full global route of the final placement, for 1.0 and the
# ECO alike, with the flow's layer reserves. The ECO's own route is
# incremental and reports only the nets that it routes.
.PHONY: eco-congestion
eco-congestion: $(ECO_FINAL_GDS)
	mkdir -p $(ECO_BUILD)/reports
	for release in base clamp; do \
	    database=$(FLOW_WORK)/results/asap7/goshawk_mfb/$$release/6_final.odb; \
	    DATABASE=$$database REPORT=$(abspath $(ECO_BUILD))/reports/congestion_$$release.rpt \
	        $(LAYOUT_SCRIPT) flow/congestion_routed.tcl > $(ECO_BUILD)/reports/congestion_$$release.log 2>&1 \
	        || { tail -5 $(ECO_BUILD)/reports/congestion_$$release.log; exit 1; }; \
	    echo "$$release: $$(grep -E 'GRT-9010|GRT-9038' $(ECO_BUILD)/reports/congestion_$$release.log | tail -1)"; \
	done

# What CI runs of the ECO: its sources, model and cases, the sign-off
# groups that need only the sources, and the equivalence of its final
# netlist with the patched RTL
.PHONY: eco-signoff-ci eco-ci
eco-signoff-ci: $(ECO_SRC)/applied $(ECO_DESIGN) eco-vectors
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco-ci

eco-ci: eco-config-check eco-model-test eco-vectors eco-signoff-ci eco-equivalence

# Slack of the rewired and new paths in 1.0 and the ECO, at SS (setup) and
# FF (hold), on the extraction of each one's last whole sign-off
.PHONY: eco-paths
eco-paths:
	for release in goshawk_mfb:base goshawk_mfb-clamp:clamp; do \
	    for corner in SS:slow FF:fast; do \
	        echo "$${release%%:*} $${corner%%:*}"; \
	        CORNERS=$${corner##*:} CORNER=$${corner%%:*} SDC=$(abspath constraints/flow.sdc) FLOW_HOME=$(FLOW_HOME) \
	            DATABASE=$(FLOW_WORK)/results/asap7/goshawk_mfb/$${release##*:}/6_final.odb \
	            SPEF=build/signoff/$${release%%:*}/parasitics/$${corner%%:*}.spef \
	            $(LAYOUT_SCRIPT) eco/report_paths.tcl 2>&1 | grep -E '^paths:|rror' || exit 1; \
	    done; \
	done
