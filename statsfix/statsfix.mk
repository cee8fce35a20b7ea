# Release 1.7: release 1.6 with the statistics mend, wired from release 1.6's
# spares and metal alone (included after swaphold/swaphold.mk)

STATSFIX_BUILD := build/statsfix
STATSFIX_SRC := $(STATSFIX_BUILD)/src
STATSFIX_PATCHES := eco/statsfix_rtl.patch eco/statsfix_model.patch eco/statsfix_tests.patch eco/statsfix_tb.patch
STATSFIX_DESIGN := $(STATSFIX_BUILD)/design.json
STATSFIX_CONFIG := signoff/goshawk_mfb-statsfix.toml
STATSFIX_RTL_FILES = $(RTL_FILES:%=$(STATSFIX_SRC)/%)

# Sources: release 1.6's patched copy with the mend applied
# Only files whose content changed are replaced, as for release 1.6.
$(STATSFIX_SRC)/applied: $(SWAPHOLD_SRC)/applied $(STATSFIX_PATCHES)
	rm -rf $(STATSFIX_SRC).new && mkdir -p $(STATSFIX_SRC).new $(STATSFIX_SRC)
	cp -r $(SWAPHOLD_SRC)/rtl $(SWAPHOLD_SRC)/model $(SWAPHOLD_SRC)/tests $(SWAPHOLD_SRC)/tb $(STATSFIX_SRC).new/
	find $(STATSFIX_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(STATSFIX_PATCHES); do \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(STATSFIX_SRC).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(STATSFIX_SRC).new && find . -type f | while read -r file; do \
	    cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; }; \
	done
	cd $(STATSFIX_SRC) && find . -type f ! -name applied | while read -r file; do \
	    test -e "../src.new/$$file" || rm "$$file"; \
	done
	rm -rf $(STATSFIX_SRC).new
	touch $@

$(STATSFIX_DESIGN): statsfix/design.py $(SWAPHOLD_DESIGN)
	mkdir -p $(STATSFIX_BUILD)
	python3 statsfix/design.py $(SWAPHOLD_DESIGN) $@

.PHONY: statsfix-sources
statsfix-sources: $(STATSFIX_SRC)/applied $(STATSFIX_DESIGN)

# Synthesis of release 1.7's RTL: the netlist that equivalence holds the
# layout to
STATSFIX_SYNTH_DIR := $(STATSFIX_BUILD)/synth
STATSFIX_NETLIST := $(STATSFIX_SYNTH_DIR)/goshawk_mfb.v

$(STATSFIX_NETLIST): $(STATSFIX_SRC)/applied tools/synth.tcl constraints/flow.sdc constraints/interface.sdc
	mkdir -p $(STATSFIX_SYNTH_DIR)
	$(SYNTHESIZE) $(STATSFIX_SYNTH_DIR) constraints/flow.sdc $(STATSFIX_RTL_FILES) 2>&1 | tee $(STATSFIX_SYNTH_DIR)/synth.log
	$(call synthesis_check,$(STATSFIX_SYNTH_DIR))

.PHONY: statsfix-synth
statsfix-synth: $(STATSFIX_NETLIST)

.PHONY: statsfix-config-check
statsfix-config-check:
	python3 eco/check_config.py signoff/goshawk_mfb.toml $(STATSFIX_CONFIG)

# Layout: the change list wired from the spares left in release 1.6's final
# database, then the stock final report and GDS merge of a variant of its
# own. The fill of release 1.5 stays, so the fill step is not run.
STATSFIX_CHANGES := eco/statsfix_changes.tsv
STATSFIX_RESULTS := $(abspath $(COMPACT_BUILD))/orfs/results/asap7/goshawk_mfb/statsfix
STATSFIX_REPORTS := $(STATSFIX_BUILD)/reports
STATSFIX_FINAL_DEF := $(STATSFIX_BUILD)/final/goshawk_mfb.def
STATSFIX_FINAL_GDS := $(STATSFIX_BUILD)/final/goshawk_mfb.gds

# The change list's nets and pins are found again by query on release 1.6's
# final netlist first, so that a list that has gone stale stops here.
$(STATSFIX_RESULTS)/6_1_fill.odb: $(SWAPHOLD_FINAL_DEF) $(STATSFIX_CHANGES) eco/statsfix_query.py eco/swaphold_query.py \
        flow/eco_metal.tcl flow/libraries.tcl flow/pre_global_route.tcl
	rm -rf $(STATSFIX_RESULTS) && mkdir -p $(STATSFIX_RESULTS) $(STATSFIX_REPORTS)
	python3 eco/statsfix_query.py $(SWAPHOLD_RESULTS)/6_final.v $(STATSFIX_CHANGES) | tee $(STATSFIX_REPORTS)/query.log; \
	    test $${PIPESTATUS[0]} -eq 0
	cd $(SWAPHOLD_RESULTS) && cp slices.tsv sram_clocks.tsv scan_chains.tsv spare_cells.tsv 6_1_fill.sdc $(STATSFIX_RESULTS)/
	cp $(COMPACT_RESULTS)/6_final.sdc $(STATSFIX_RESULTS)/
	FLOW_HOME=$(FLOW_HOME) SDC=$(abspath constraints/flow.sdc) DATABASE=$(SWAPHOLD_RESULTS)/6_final.odb ECO_DATABASE=$@ \
	    CHANGES=$(abspath $(STATSFIX_CHANGES)) SPARES=$(SWAPHOLD_RESULTS)/spare_cells.tsv \
	    USED=$(abspath $(STATSFIX_REPORTS))/spares_used.tsv ROUTED=$(abspath $(STATSFIX_REPORTS))/nets_routed.txt \
	    $(LAYOUT_SCRIPT) flow/eco_metal.tcl 2>&1 | tee $(STATSFIX_REPORTS)/eco_metal.log; test $${PIPESTATUS[0]} -eq 0

$(STATSFIX_RESULTS)/6_final.gds: $(STATSFIX_RESULTS)/6_1_fill.odb
	rm -f $(STATSFIX_RESULTS)/6_final.*
	$(STOCK_FLOW) FLOW_VARIANT=statsfix do-6_report
	$(STOCK_FLOW) FLOW_VARIANT=statsfix do-gds

$(STATSFIX_FINAL_GDS): $(STATSFIX_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-slices CHECK_DB=$(STATSFIX_RESULTS)/6_final.odb FLOW_RESULTS=$(STATSFIX_RESULTS)
	mkdir -p $(dir $@)
	cp $(STATSFIX_RESULTS)/6_final.def $(STATSFIX_FINAL_DEF)
	cp $(STATSFIX_RESULTS)/6_final.gds $(STATSFIX_FINAL_GDS)

$(STATSFIX_FINAL_DEF): $(STATSFIX_FINAL_GDS)

.PHONY: statsfix-final statsfix-signoff statsfix-own-signoff statsfix-timing statsfix-layout-picture
# Release 1.5's flow makes release 1.7, in 1.5's folder
statsfix-final: swaphold-final statsfix-sources $(STATSFIX_NETLIST)
	$(COMPACT_MAKE) $(STATSFIX_FINAL_GDS)

statsfix-signoff: statsfix-final statsfix-config-check statsfix-vectors
	signoff run $(STATSFIX_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

statsfix-timing: statsfix-final
	signoff run $(STATSFIX_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/statsfix-timing

# The project's own sign-off scripts on release 1.7's database, chains and RTL
statsfix-own-signoff: statsfix-final
	$(COMPACT_MAKE) own-signoff OWN_DIR=$(STATSFIX_BUILD)/own-signoff OWN_DB=$(STATSFIX_RESULTS)/6_final.odb \
	    OWN_RESULTS=$(STATSFIX_RESULTS) OWN_NETLIST=$(STATSFIX_NETLIST) RTL_FILES="$(STATSFIX_RTL_FILES)"

# Picture of release 1.7's layout: the spares that it used marked, and the
# nets that it routed again drawn over the cells, tie nets left out
statsfix-layout-picture: statsfix-final
	grep -v '_tie_' $(STATSFIX_REPORTS)/nets_routed.txt > $(STATSFIX_REPORTS)/nets_marked.txt
	MARK_CELLS="$$(awk -F'\t' '!/^#/ && $$2 ~ /^spare_/ {printf "%s%s", sep, $$2; sep="|"}' $(STATSFIX_REPORTS)/spares_used.tsv)" \
	    MARK_NETS=$(STATSFIX_REPORTS)/nets_marked.txt \
	    python3 flow/picture.py $(STATSFIX_FINAL_DEF) doc/layout_statsfix.png $(STATSFIX_RESULTS)/slices.tsv

# Views: made and checked as release 1.5's, against release 1.5's LEF, which
# release 1.7's must equal byte for byte
STATSFIX_VIEWS_DIR := $(STATSFIX_BUILD)/views
STATSFIX_VIEWS_OVERRIDES = VIEWS_DIR=$(STATSFIX_VIEWS_DIR) VIEWS_DB=$(STATSFIX_RESULTS)/6_final.odb \
    VIEWS_GDS=$(STATSFIX_FINAL_GDS) VIEWS_DEF=$(STATSFIX_FINAL_DEF) VIEWS_REFERENCE_LEF=$(COMPACT_BUILD)/views/goshawk_mfb.lef
.PHONY: statsfix-views statsfix-views-check-faults statsfix-compare
statsfix-views: statsfix-final compact-views
	$(COMPACT_MAKE) views $(STATSFIX_VIEWS_OVERRIDES)
	cmp $(STATSFIX_VIEWS_DIR)/goshawk_mfb.lef $(COMPACT_BUILD)/views/goshawk_mfb.lef
	@echo "statsfix-views: the LEF equals release 1.5's byte for byte"

statsfix-views-check-faults: statsfix-final compact-views
	$(COMPACT_MAKE) views-check-faults $(STATSFIX_VIEWS_OVERRIDES)

# What changes for the chip: the GDS layer by layer and the timing models'
# arcs against release 1.6's
statsfix-compare: statsfix-views swaphold-views
	python3 eco/compare_gds.py $(SWAPHOLD_FINAL_GDS) $(STATSFIX_FINAL_GDS) $(STATSFIX_FINAL_DEF) \
	    | tee $(STATSFIX_REPORTS)/gds_layers.txt; test $${PIPESTATUS[0]} -eq 0
	for corner in SS TT FF; do \
	    python3 flow/liberty_arcs.py $(SWAPHOLD_VIEWS_DIR)/goshawk_mfb_$$corner.lib $(STATSFIX_VIEWS_DIR)/goshawk_mfb_$$corner.lib \
	        || exit 1; \
	done | tee $(STATSFIX_REPORTS)/liberty_arcs.txt

ifndef ECO_INNER
views: statsfix-views
endif

# Slack of the paths that release 1.7 rewires, at each corner, on release
# 1.6's and 1.7's final databases with the extraction of each one's last
# whole sign-off
STATSFIX_PATHS_RUNS ?= goshawk_mfb-swaphold:$(SWAPHOLD_RESULTS) goshawk_mfb-statsfix:$(STATSFIX_RESULTS)
.PHONY: statsfix-paths
statsfix-paths:
	for run in $(STATSFIX_PATHS_RUNS); do \
	    for corner in SS TT FF; do \
	        echo "$${run%%:*} $$corner"; \
	        CORNER=$$corner SDC=$(abspath constraints/func.sdc) FLOW_HOME=$(FLOW_HOME) DATABASE=$${run#*:}/6_final.odb \
	            SPEF=build/signoff/$${run%%:*}/parasitics/$$corner.spef USED=$(abspath $(STATSFIX_REPORTS))/spares_used.tsv \
	            $(LAYOUT_SCRIPT) statsfix/report_paths.tcl 2>&1 | grep -E '^paths:|rror' || exit 1; \
	    done; \
	done | tee $(STATSFIX_REPORTS)/paths.txt; test $${PIPESTATUS[0]} -eq 0

# Sign-off's groups that need only the sources, on release 1.7's description:
# every run of the bench on release 1.7's RTL, its coverage and its mutants
.PHONY: statsfix-signoff-ci
statsfix-signoff-ci: $(STATSFIX_SRC)/applied $(STATSFIX_DESIGN) statsfix-vectors
	signoff run $(STATSFIX_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/statsfix-ci
