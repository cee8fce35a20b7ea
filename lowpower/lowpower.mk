# Release 1.3: release 1.1's function with each SRAM clocked through a gate
# of its own, placed and routed afresh at 943 ps on release 1.1's die and
# pins (included after flow/flow.mk and eco/eco.mk). Its sources are
# release 1.1's patched sources with eco/sram_gate.patch applied over them.

LOWPOWER_BUILD := build/lowpower
LOWPOWER_SRC := $(LOWPOWER_BUILD)/src
LOWPOWER_PATCHES := eco/sram_gate.patch eco/sram_gate_cases.patch eco/sram_gate_bench.patch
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

lowpower-signoff: lowpower-final lowpower-config-check lowpower-vectors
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

# What CI runs of release 1.3: its cases and SRAM checker, then its flow
# through global placement
lowpower-ci: lowpower-config-check lowpower-vectors lowpower-sram-check lowpower-sram-check-faults lowpower-ci-flow lowpower-equivalence lowpower-early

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

.PHONY: lowpower-vectors lowpower-sram-check lowpower-sram-check-faults

# The SRAM gate case is committed in eco/sram_gate_cases.patch, and the
# patched generator must write it again as it stands. Every case of release
# 1.1 must come out byte for byte.
lowpower-vectors: $(LOWPOWER_SRC)/applied
	$(PYTHON) $(LOWPOWER_SRC)/tests/gen_cases.py --check
	status=0; \
	for committed in $(ECO_SRC)/tests/cases/*.scn $(ECO_SRC)/tests/cases/*.exp; do \
	    cmp -s $$committed $(LOWPOWER_SRC)/tests/cases/$$(basename $$committed) \
	        || { echo "lowpower-vectors: $$(basename $$committed) differs from release 1.1's"; status=1; }; \
	done; \
	test -s $(LOWPOWER_SRC)/tests/cases/sram_gate.scn -a -s $(LOWPOWER_SRC)/tests/cases/sram_gate.exp \
	    || { echo "lowpower-vectors: no sram_gate case"; status=1; }; \
	exit $$status
	@echo "lowpower-vectors: release 1.1's cases are unchanged and the sram_gate case is current"

# SRAM checker: every bench run of the description on the RTL, with a
# checker bound into each SRAM wrapper and a monitor into the top, once with
# scan_en low and once held high. It reaches inside the design, so it is
# kept out of the sign-off bench, which also runs on netlists.
LOWPOWER_TESTS_CHECK_DIR := $(LOWPOWER_BUILD)/sram-check
LOWPOWER_TESTS_FAULT_DIR := $(LOWPOWER_BUILD)/sram-faults
LOWPOWER_TESTS_CHECKER := tb/sram_check/goshawk_sram_check.sv tb/sram_check/goshawk_sram_monitor.sv \
    tb/sram_check/goshawk_sram_bind.sv
LOWPOWER_TESTS_SCAN_LEVELS := 0 1

# One run at one scan_en level. Words: file list, log, plusargs, level
define lowpower_tests_run
	$(call simulation,goshawk_mfb_tb,$$(cat $(1)) $(SIMULATION_MODELS) $(LOWPOWER_TESTS_CHECKER) $(3) +scan_en=$(4)) \
	    < /dev/null > $(2) 2>&1; echo $$? > $$(dirname $(2))/$$(basename $(2) .log).status
endef

lowpower-sram-check: $(LOWPOWER_SRC)/applied $(LOWPOWER_DESIGN)
	rm -rf $(LOWPOWER_TESTS_CHECK_DIR) && mkdir -p $(LOWPOWER_TESTS_CHECK_DIR)
	python3 tb/sram_check/design_runs.py $(LOWPOWER_DESIGN) files > $(LOWPOWER_TESTS_CHECK_DIR)/files.txt
	python3 tb/sram_check/design_runs.py $(LOWPOWER_DESIGN) runs > $(LOWPOWER_TESTS_CHECK_DIR)/runs.txt
	while IFS=$$'\t' read -r name plusargs; do \
	    for level in $(LOWPOWER_TESTS_SCAN_LEVELS); do \
	        $(call lowpower_tests_run,$(LOWPOWER_TESTS_CHECK_DIR)/files.txt,$(LOWPOWER_TESTS_CHECK_DIR)/$$name-scan$$level.log,$$plusargs,$$level); \
	    done; \
	done < $(LOWPOWER_TESTS_CHECK_DIR)/runs.txt
	python3 tb/sram_check/summary.py runs $(LOWPOWER_TESTS_CHECK_DIR) | tee $(LOWPOWER_TESTS_CHECK_DIR)/summary.txt; \
	    test $${PIPESTATUS[0]} -eq 0

# The checker on planted faults: each fault in a copy of the RTL under
# build/lowpower/sram-faults, run after run until the checker reports it. Passes
# only when the checker itself catches every fault; the bench's own verdict
# is listed beside it. test_enable_low shows only with scan_en high.
LOWPOWER_TESTS_FAULTS := $(foreach fault,enable_high enable_delayed write_only gate_left_out test_enable_low, \
    $(foreach wrapper,goshawk_sram_64x256 goshawk_sram_256x256 goshawk_sram_256x128,$(fault):$(wrapper)))

lowpower-sram-check-faults: $(LOWPOWER_SRC)/applied $(LOWPOWER_DESIGN)
	rm -rf $(LOWPOWER_TESTS_FAULT_DIR) && mkdir -p $(LOWPOWER_TESTS_FAULT_DIR)
	python3 tb/sram_check/design_runs.py $(LOWPOWER_DESIGN) runs > $(LOWPOWER_TESTS_FAULT_DIR)/runs.txt
	for fault in $(LOWPOWER_TESTS_FAULTS); do \
	    folder=$(LOWPOWER_TESTS_FAULT_DIR)/$${fault%%:*}-$${fault##*:}; \
	    python3 tb/sram_check/plant_fault.py $${fault%%:*} $${fault##*:} $(LOWPOWER_SRC)/rtl $$folder/rtl || exit 1; \
	    python3 tb/sram_check/design_runs.py $(LOWPOWER_DESIGN) files \
	        | sed "s#^$(LOWPOWER_SRC)/rtl/#$$folder/rtl/#" > $$folder/files.txt; \
	    while IFS=$$'\t' read -r name plusargs; do \
	        for level in $(LOWPOWER_TESTS_SCAN_LEVELS); do \
	            $(call lowpower_tests_run,$$folder/files.txt,$$folder/$$name-scan$$level.log,$$plusargs,$$level); \
	            grep -q '^SRAM CHECK FAIL' $$folder/$$name-scan$$level.log && break 2; \
	        done; \
	    done < $(LOWPOWER_TESTS_FAULT_DIR)/runs.txt; \
	done; true
	python3 tb/sram_check/summary.py faults $(LOWPOWER_TESTS_FAULT_DIR) | tee $(LOWPOWER_TESTS_FAULT_DIR)/summary.txt; \
	    test $${PIPESTATUS[0]} -eq 0
