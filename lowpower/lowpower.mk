# Release 1.3: release 1.1's function with each SRAM clocked through a gate
# of its own, placed and routed afresh at 943 ps on release 1.1's die and
# pins (included after flow/flow.mk and eco/eco.mk). Its sources are
# release 1.1's patched sources with eco/sram_gate.patch applied over them.

LOWPOWER_BUILD := build/lowpower
LOWPOWER_SRC := $(LOWPOWER_BUILD)/src
LOWPOWER_PATCHES := eco/sram_gate.patch
LOWPOWER_CONFIG := signoff/goshawk_mfb-lowpower.toml
LOWPOWER_DESIGN := $(LOWPOWER_BUILD)/design.json
LOWPOWER_FLOW_CONFIG := flow/config_lowpower.mk
LOWPOWER_RTL_FILES = $(RTL_FILES:%=$(LOWPOWER_SRC)/%)
LOWPOWER_RESULTS := $(abspath $(LOWPOWER_BUILD))/orfs/results/asap7/goshawk_mfb/base
LOWPOWER_FINAL_DEF := $(LOWPOWER_BUILD)/final/goshawk_mfb.def
LOWPOWER_FINAL_GDS := $(LOWPOWER_BUILD)/final/goshawk_mfb.gds
LOWPOWER_NETLIST := $(LOWPOWER_BUILD)/synth/goshawk_mfb.v

# Sources: release 1.1's patched copy with the SRAM gates applied
# The copy is made aside and only files whose content changed are replaced,
# so that the layout is not redone for a new date alone.
$(LOWPOWER_SRC)/applied: $(ECO_SRC)/applied $(LOWPOWER_PATCHES)
	rm -rf $(LOWPOWER_SRC).new && mkdir -p $(LOWPOWER_SRC).new $(LOWPOWER_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/tb $(LOWPOWER_SRC).new/
	for patch in $(LOWPOWER_PATCHES); do \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(LOWPOWER_SRC).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(LOWPOWER_SRC).new && find . -type f | while read -r file; do \
	    cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; }; \
	done
	cd $(LOWPOWER_SRC) && find . -type f ! -name applied | while read -r file; do \
	    test -e "../src.new/$$file" || rm "$$file"; \
	done
	rm -rf $(LOWPOWER_SRC).new
	touch $@

$(LOWPOWER_DESIGN): lowpower/design.py $(ECO_DESIGN)
	mkdir -p $(LOWPOWER_BUILD)
	python3 lowpower/design.py $(ECO_DESIGN) $@

.PHONY: lowpower-sources
lowpower-sources: $(LOWPOWER_SRC)/applied $(LOWPOWER_DESIGN)

# The flow's own targets, run in release 1.3's folder
LOWPOWER_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
    FLOW_BUILD=$(LOWPOWER_BUILD) FLOW_CONFIG=$(LOWPOWER_FLOW_CONFIG) FLOW_SDC=constraints/flow.sdc \
    RTL_FILES="$(LOWPOWER_RTL_FILES)" FLOW_SIGNOFF_CONFIG=$(LOWPOWER_CONFIG) \
    OWN_DIR=$(LOWPOWER_BUILD)/own-signoff VIEWS_DIR=$(LOWPOWER_BUILD)/views ECO_INNER=1 GRADE_INNER=1 LOWPOWER_INNER=1

.PHONY: lowpower-synth lowpower-place lowpower-cts lowpower-global-route lowpower-final lowpower-ci-flow lowpower-early \
    lowpower-equivalence lowpower-config-check lowpower-signoff lowpower-own-signoff lowpower-timing lowpower-layout-picture \
    lowpower-clock-report lowpower-ci

lowpower-synth: lowpower-sources
	$(LOWPOWER_MAKE) synth

lowpower-place: lowpower-sources
	$(LOWPOWER_MAKE) place

lowpower-cts: lowpower-sources
	$(LOWPOWER_MAKE) cts

lowpower-global-route: lowpower-sources
	$(LOWPOWER_MAKE) global-route

lowpower-final: lowpower-sources
	$(LOWPOWER_MAKE) final

lowpower-clock-report: lowpower-sources
	$(LOWPOWER_MAKE) clock-report

# CI: synthesis through global placement with the floorplan and CI checks,
# the early sign-off of the placed design and the equivalence of the placed
# netlist with release 1.3's RTL
lowpower-ci-flow: lowpower-sources
	$(LOWPOWER_MAKE) ci-flow

lowpower-early: lowpower-sources
	$(LOWPOWER_MAKE) early

lowpower-equivalence: lowpower-sources
	$(LOWPOWER_MAKE) equivalence

# Release 1.3's configuration repeats 1.0's tables below its own
lowpower-config-check:
	python3 eco/check_config.py signoff/goshawk_mfb.toml $(LOWPOWER_CONFIG)

lowpower-signoff: lowpower-final lowpower-config-check
	signoff run $(LOWPOWER_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

lowpower-own-signoff: lowpower-final
	$(LOWPOWER_MAKE) own-signoff

# Timing alone, between layouts
lowpower-timing: lowpower-final
	signoff run $(LOWPOWER_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/lowpower-timing

# Picture of the final layout, the SRAM clock gates marked
lowpower-layout-picture: lowpower-final
	MARK_CELLS='u_(hist_[ab][01]|taps|acc_lo|acc_hi)\.u_clock_gate\.u_icg' \
	    python3 flow/picture.py $(LOWPOWER_FINAL_DEF) doc/layout_lowpower.png $(LOWPOWER_RESULTS)/slices.tsv

lowpower-ci: lowpower-config-check lowpower-ci-flow lowpower-equivalence lowpower-early

# Release 1.3 takes release 1.1's slot on the chip, so its LEF is held to
# 1.1's, whose views are made first
.PHONY: lowpower-reference-views lowpower-views lowpower-views-check-faults
lowpower-reference-views:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-views GRADE_INNER=1 LOWPOWER_INNER=1

lowpower-views: lowpower-final lowpower-reference-views
	$(LOWPOWER_MAKE) views VIEWS_REFERENCE_LEF=$(ECO_VIEWS_DIR)/goshawk_mfb.lef

lowpower-views-check-faults: lowpower-final lowpower-reference-views
	$(LOWPOWER_MAKE) views-check-faults VIEWS_REFERENCE_LEF=$(ECO_VIEWS_DIR)/goshawk_mfb.lef

# make views takes release 1.3 too, from the top level alone
ifndef ECO_INNER
views: lowpower-views
endif
