# Release 1.6: release 1.5 with CONTROL.swap_hold, wired from release 1.5's
# spares and metal alone (included after compact/compact.mk)

SWAPHOLD_BUILD := build/swaphold
SWAPHOLD_SRC := $(SWAPHOLD_BUILD)/src
SWAPHOLD_PATCHES := eco/swaphold_rtl.patch eco/swaphold_model.patch eco/swaphold_tests.patch eco/swaphold_tb.patch
SWAPHOLD_DESIGN := $(SWAPHOLD_BUILD)/design.json
SWAPHOLD_RTL_FILES = $(RTL_FILES:%=$(SWAPHOLD_SRC)/%)

# Sources: release 1.3's patched copy with the swap hold applied
# The copy is made aside and only files whose content changed are replaced,
# so that later stages are not redone for a new date alone. Compiled Python
# is left out, since a cached release 1.3 model with a matching date and
# size would be loaded.
$(SWAPHOLD_SRC)/applied: $(LOWPOWER_SRC)/applied $(SWAPHOLD_PATCHES)
	rm -rf $(SWAPHOLD_SRC).new && mkdir -p $(SWAPHOLD_SRC).new $(SWAPHOLD_SRC)
	cp -r $(LOWPOWER_SRC)/rtl $(LOWPOWER_SRC)/model $(LOWPOWER_SRC)/tests $(LOWPOWER_SRC)/tb $(SWAPHOLD_SRC).new/
	find $(SWAPHOLD_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(SWAPHOLD_PATCHES); do \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(SWAPHOLD_SRC).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(SWAPHOLD_SRC).new && find . -type f | while read -r file; do \
	    cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; }; \
	done
	cd $(SWAPHOLD_SRC) && find . -type f ! -name applied | while read -r file; do \
	    test -e "../src.new/$$file" || rm "$$file"; \
	done
	rm -rf $(SWAPHOLD_SRC).new
	touch $@

$(SWAPHOLD_DESIGN): swaphold/design.py $(COMPACT_DESIGN)
	mkdir -p $(SWAPHOLD_BUILD)
	python3 swaphold/design.py $(COMPACT_DESIGN) $@

.PHONY: swaphold-sources
swaphold-sources: $(SWAPHOLD_SRC)/applied $(SWAPHOLD_DESIGN)

# Synthesis of release 1.6's RTL: the netlist that equivalence holds the
# layout to
SWAPHOLD_SYNTH_DIR := $(SWAPHOLD_BUILD)/synth
SWAPHOLD_NETLIST := $(SWAPHOLD_SYNTH_DIR)/goshawk_mfb.v

$(SWAPHOLD_NETLIST): $(SWAPHOLD_SRC)/applied tools/synth.tcl constraints/flow.sdc constraints/interface.sdc
	mkdir -p $(SWAPHOLD_SYNTH_DIR)
	$(SYNTHESIZE) $(SWAPHOLD_SYNTH_DIR) constraints/flow.sdc $(SWAPHOLD_RTL_FILES) 2>&1 | tee $(SWAPHOLD_SYNTH_DIR)/synth.log
	$(call synthesis_check,$(SWAPHOLD_SYNTH_DIR))

.PHONY: swaphold-synth
swaphold-synth: $(SWAPHOLD_NETLIST)

# Layout: the change list wired from the spares of release 1.5's final
# database, then the stock final report and GDS merge of a variant of its
# own. The fill of 1.5 stays, so the fill step is not run.
SWAPHOLD_CONFIG := signoff/goshawk_mfb-swaphold.toml
SWAPHOLD_CHANGES := eco/swaphold_changes.tsv
SWAPHOLD_RESULTS := $(abspath $(COMPACT_BUILD))/orfs/results/asap7/goshawk_mfb/swaphold
SWAPHOLD_REPORTS := $(SWAPHOLD_BUILD)/reports
SWAPHOLD_FINAL_DEF := $(SWAPHOLD_BUILD)/final/goshawk_mfb.def
SWAPHOLD_FINAL_GDS := $(SWAPHOLD_BUILD)/final/goshawk_mfb.gds

# The change list's nets and pins are found again by query on release 1.5's
# final netlist first, so that a list that has gone stale stops here.
$(SWAPHOLD_RESULTS)/6_1_fill.odb: $(COMPACT_FINAL_DEF) $(SWAPHOLD_CHANGES) eco/swaphold_query.py flow/eco_metal.tcl \
        flow/libraries.tcl flow/pre_global_route.tcl
	rm -rf $(SWAPHOLD_RESULTS) && mkdir -p $(SWAPHOLD_RESULTS) $(SWAPHOLD_REPORTS)
	python3 eco/swaphold_query.py $(COMPACT_RESULTS)/6_final.v $(SWAPHOLD_CHANGES) | tee $(SWAPHOLD_REPORTS)/query.log; \
	    test $${PIPESTATUS[0]} -eq 0
	cd $(COMPACT_RESULTS) && cp slices.tsv sram_clocks.tsv scan_chains.tsv spare_cells.tsv 6_1_fill.sdc 6_final.sdc \
	    $(SWAPHOLD_RESULTS)/
	FLOW_HOME=$(FLOW_HOME) SDC=$(abspath constraints/flow.sdc) DATABASE=$(COMPACT_RESULTS)/6_final.odb ECO_DATABASE=$@ \
	    CHANGES=$(abspath $(SWAPHOLD_CHANGES)) SPARES=$(COMPACT_RESULTS)/spare_cells.tsv \
	    USED=$(abspath $(SWAPHOLD_REPORTS))/spares_used.tsv ROUTED=$(abspath $(SWAPHOLD_REPORTS))/nets_routed.txt \
	    $(LAYOUT_SCRIPT) flow/eco_metal.tcl 2>&1 | tee $(SWAPHOLD_REPORTS)/eco_metal.log; test $${PIPESTATUS[0]} -eq 0

$(SWAPHOLD_RESULTS)/6_final.gds: $(SWAPHOLD_RESULTS)/6_1_fill.odb
	rm -f $(SWAPHOLD_RESULTS)/6_final.*
	$(STOCK_FLOW) FLOW_VARIANT=swaphold do-6_report
	$(STOCK_FLOW) FLOW_VARIANT=swaphold do-gds

$(SWAPHOLD_FINAL_GDS): $(SWAPHOLD_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-slices CHECK_DB=$(SWAPHOLD_RESULTS)/6_final.odb FLOW_RESULTS=$(SWAPHOLD_RESULTS)
	mkdir -p $(dir $@)
	cp $(SWAPHOLD_RESULTS)/6_final.def $(SWAPHOLD_FINAL_DEF)
	cp $(SWAPHOLD_RESULTS)/6_final.gds $(SWAPHOLD_FINAL_GDS)

$(SWAPHOLD_FINAL_DEF): $(SWAPHOLD_FINAL_GDS)

.PHONY: swaphold-final swaphold-config-check swaphold-signoff swaphold-own-signoff swaphold-timing swaphold-layout-picture
# Release 1.5's flow makes release 1.6, in 1.5's folder
swaphold-final: compact-final swaphold-sources $(SWAPHOLD_NETLIST)
	$(COMPACT_MAKE) $(SWAPHOLD_FINAL_GDS)

swaphold-config-check:
	python3 eco/check_config.py signoff/goshawk_mfb.toml $(SWAPHOLD_CONFIG)

swaphold-signoff: swaphold-final swaphold-config-check swaphold-vectors
	signoff run $(SWAPHOLD_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

swaphold-timing: swaphold-final
	signoff run $(SWAPHOLD_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/swaphold-timing

# The project's own sign-off scripts on release 1.6's database, chains and RTL
swaphold-own-signoff: swaphold-final
	$(COMPACT_MAKE) own-signoff OWN_DIR=$(SWAPHOLD_BUILD)/own-signoff OWN_DB=$(SWAPHOLD_RESULTS)/6_final.odb \
	    OWN_RESULTS=$(SWAPHOLD_RESULTS) OWN_NETLIST=$(SWAPHOLD_NETLIST) RTL_FILES="$(SWAPHOLD_RTL_FILES)"

# Picture of release 1.6's layout: the spares that it used marked, and the
# nets that it routed again drawn over the cells. The islands' tie nets are
# left out, since they only lost pins.
swaphold-layout-picture: swaphold-final
	grep -v '_tie_' $(SWAPHOLD_REPORTS)/nets_routed.txt > $(SWAPHOLD_REPORTS)/nets_marked.txt
	MARK_CELLS="$$(awk -F'\t' '!/^#/ && $$2 ~ /^spare_/ {printf "%s%s", sep, $$2; sep="|"}' $(SWAPHOLD_REPORTS)/spares_used.tsv)" \
	    MARK_NETS=$(SWAPHOLD_REPORTS)/nets_marked.txt \
	    python3 flow/picture.py $(SWAPHOLD_FINAL_DEF) doc/layout_swaphold.png $(SWAPHOLD_RESULTS)/slices.tsv

# Views: made and checked as release 1.5's, against release 1.5's LEF,
# which release 1.6's must equal byte for byte, since the chip keeps the
# slot, the pins and the blockages of release 1.5
SWAPHOLD_VIEWS_DIR := $(SWAPHOLD_BUILD)/views
SWAPHOLD_VIEWS_OVERRIDES = VIEWS_DIR=$(SWAPHOLD_VIEWS_DIR) VIEWS_DB=$(SWAPHOLD_RESULTS)/6_final.odb \
    VIEWS_GDS=$(SWAPHOLD_FINAL_GDS) VIEWS_DEF=$(SWAPHOLD_FINAL_DEF) VIEWS_REFERENCE_LEF=$(COMPACT_BUILD)/views/goshawk_mfb.lef
.PHONY: swaphold-views swaphold-views-check-faults swaphold-compare
swaphold-views: swaphold-final compact-views
	$(COMPACT_MAKE) views $(SWAPHOLD_VIEWS_OVERRIDES)
	cmp $(SWAPHOLD_VIEWS_DIR)/goshawk_mfb.lef $(COMPACT_BUILD)/views/goshawk_mfb.lef
	@echo "swaphold-views: the LEF equals release 1.5's byte for byte"

swaphold-views-check-faults: swaphold-final compact-views
	$(COMPACT_MAKE) views-check-faults $(SWAPHOLD_VIEWS_OVERRIDES)

# What changes for the chip: the GDS layer by layer and the timing models'
# arcs against release 1.5's
swaphold-compare: swaphold-views
	python3 eco/compare_gds.py $(COMPACT_BUILD)/final/goshawk_mfb.gds $(SWAPHOLD_FINAL_GDS) $(SWAPHOLD_FINAL_DEF) \
	    | tee $(SWAPHOLD_REPORTS)/gds_layers.txt; test $${PIPESTATUS[0]} -eq 0
	for corner in SS TT FF; do \
	    python3 flow/liberty_arcs.py $(COMPACT_BUILD)/views/goshawk_mfb_$$corner.lib $(SWAPHOLD_VIEWS_DIR)/goshawk_mfb_$$corner.lib \
	        || exit 1; \
	done | tee $(SWAPHOLD_REPORTS)/liberty_arcs.txt

ifndef ECO_INNER
views: swaphold-views
endif
