# Metal-only trial on the release 1.4 layout: release 1.3's function with
# LOADING reset to 0x0080 instead of 0x0100 (included after lowpower/lowpower.mk)

METALTRIAL_BUILD := build/metaltrial
METALTRIAL_SRC := $(METALTRIAL_BUILD)/src
METALTRIAL_PATCHES := eco/loading_rtl.patch eco/loading_model.patch eco/loading_tests.patch eco/loading_tb.patch
METALTRIAL_DESIGN := $(METALTRIAL_BUILD)/design.json

# Sources: release 1.3's patched copy with the LOADING reset applied
# The copy is made aside and only files whose content changed are replaced,
# so that later stages are not redone for a new date alone. Compiled Python
# is left out of the copy because the patched model has the same size as
# release 1.3's, and a cached 1.3 model with a matching date would be loaded.
$(METALTRIAL_SRC)/applied: $(LOWPOWER_SRC)/applied $(METALTRIAL_PATCHES)
	rm -rf $(METALTRIAL_SRC).new && mkdir -p $(METALTRIAL_SRC).new $(METALTRIAL_SRC)
	cp -r $(LOWPOWER_SRC)/rtl $(LOWPOWER_SRC)/model $(LOWPOWER_SRC)/tests $(LOWPOWER_SRC)/tb $(METALTRIAL_SRC).new/
	find $(METALTRIAL_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(METALTRIAL_PATCHES); do \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(METALTRIAL_SRC).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(METALTRIAL_SRC).new && find . -type f | while read -r file; do \
	    cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; }; \
	done
	cd $(METALTRIAL_SRC) && find . -type f ! -name applied | while read -r file; do \
	    test -e "../src.new/$$file" || rm "$$file"; \
	done
	rm -rf $(METALTRIAL_SRC).new
	touch $@

$(METALTRIAL_DESIGN): metaltrial/design.py $(LOWPOWER_DESIGN)
	mkdir -p $(METALTRIAL_BUILD)
	python3 metaltrial/design.py $(LOWPOWER_DESIGN) $@

.PHONY: metaltrial-sources metaltrial-model-test metaltrial-vectors metaltrial-bench metaltrial-bench-faults
metaltrial-sources: $(METALTRIAL_SRC)/applied $(METALTRIAL_DESIGN)

metaltrial-model-test: $(METALTRIAL_SRC)/applied
	$(PYTHON) $(METALTRIAL_SRC)/model/test_model.py

# Cases
# The patched generator must write the cases of eco/loading_tests.patch
# again. Only the scenarios that read LOADING after a reset change (ring,
# ring_1_0 and core_reset). No generated solver run starts from the reset
# value, so the expected commands of every case stay as release 1.3 has them.
METALTRIAL_CASES_CHANGED := core_reset.scn ring.scn ring_1_0.scn
METALTRIAL_CASES_KEPT := $(foreach name,workload adapt short_frames tap_writes solver_limits clamp sram_gate,$(name).scn $(name).exp) \
    core_reset.exp ring.exp ring_1_0.exp

metaltrial-vectors: $(METALTRIAL_SRC)/applied
	$(PYTHON) $(METALTRIAL_SRC)/tests/gen_cases.py --check
	status=0; \
	for name in $(METALTRIAL_CASES_KEPT); do \
	    cmp -s $(LOWPOWER_SRC)/tests/cases/$$name $(METALTRIAL_SRC)/tests/cases/$$name \
	        || { echo "metaltrial-vectors: $$name differs from release 1.3's"; status=1; }; \
	done; \
	for name in $(METALTRIAL_CASES_CHANGED); do \
	    test -s $(LOWPOWER_SRC)/tests/cases/$$name -a -s $(METALTRIAL_SRC)/tests/cases/$$name \
	        && ! cmp -s $(LOWPOWER_SRC)/tests/cases/$$name $(METALTRIAL_SRC)/tests/cases/$$name \
	        || { echo "metaltrial-vectors: $$name is missing or equal to release 1.3's"; status=1; }; \
	done; \
	for file in $(LOWPOWER_SRC)/tests/cases/*.scn $(LOWPOWER_SRC)/tests/cases/*.exp \
	        $(METALTRIAL_SRC)/tests/cases/*.scn $(METALTRIAL_SRC)/tests/cases/*.exp; do \
	    case " $(METALTRIAL_CASES_KEPT) $(METALTRIAL_CASES_CHANGED) " in \
	        *" $$(basename $$file) "*) ;; \
	        *) echo "metaltrial-vectors: $$file is in neither list of cases"; status=1;; \
	    esac; \
	done; \
	exit $$status
	@echo "metaltrial-vectors: $(words $(METALTRIAL_CASES_KEPT)) case files equal release 1.3's, and $(METALTRIAL_CASES_CHANGED) differ"

# Bench
# Every run of the description on an RTL at scan_en low. A run passes only
# with BENCH PASS and a zero exit, and fails only with BENCH FAIL, so a crash
# or a cut log is counted as neither.
METALTRIAL_BENCH_DIR := $(METALTRIAL_BUILD)/bench
METALTRIAL_FAULT_DIR := $(METALTRIAL_BUILD)/bench-faults

# One run. Words: file list, log, plusargs
define metaltrial_bench_run
	$(call simulation,goshawk_mfb_tb,$$(cat $(1)) $(SIMULATION_MODELS) $(3)) \
	    < /dev/null > $(2) 2>&1; echo $$? > $$(dirname $(2))/$$(basename $(2) .log).status
endef

# Every run of a folder's runs.txt, then verdicts.txt: name, PASS, FAIL or
# NONE, and the first failure. Words: folder
define metaltrial_bench_runs
	test -s $(1)/files.txt -a -s $(1)/runs.txt || { echo "$(1): no files or no runs"; exit 1; }
	while IFS=$$'\t' read -r name plusargs; do \
	    $(call metaltrial_bench_run,$(1)/files.txt,$(1)/$$name.log,$$plusargs); \
	done < $(1)/runs.txt
	while IFS=$$'\t' read -r name plusargs; do \
	    log=$(1)/$$name.log; \
	    if grep -q '^BENCH PASS' $$log && test "$$(cat $(1)/$$name.status)" = 0; then \
	        echo "$$name PASS"; \
	    elif grep -q '^BENCH FAIL' $$log; then \
	        echo "$$name FAIL $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	    else \
	        echo "$$name NONE exit $$(cat $(1)/$$name.status), no verdict in $$log"; \
	    fi; \
	done < $(1)/runs.txt | tee $(1)/verdicts.txt
endef

metaltrial-bench: $(METALTRIAL_SRC)/applied $(METALTRIAL_DESIGN)
	rm -rf $(METALTRIAL_BENCH_DIR) && mkdir -p $(METALTRIAL_BENCH_DIR)
	python3 tb/sram_check/design_runs.py $(METALTRIAL_DESIGN) files > $(METALTRIAL_BENCH_DIR)/files.txt
	python3 tb/sram_check/design_runs.py $(METALTRIAL_DESIGN) runs > $(METALTRIAL_BENCH_DIR)/runs.txt
	$(call metaltrial_bench_runs,$(METALTRIAL_BENCH_DIR))
	! grep -v '^[^ ]* PASS$$' $(METALTRIAL_BENCH_DIR)/verdicts.txt > /dev/null \
	    || { echo "metaltrial-bench: runs that did not pass are listed above"; exit 1; }
	@echo "metaltrial-bench: $$(wc -l < $(METALTRIAL_BENCH_DIR)/verdicts.txt) runs pass on the trial RTL"

# Bench against release 1.3's RTL
# The trial's bench and cases run on release 1.3's RTL, which still resets
# LOADING to 0x0100. The listed runs must stop at a first error that shows
# 00000100, and every other run must pass, so that a failure with another
# cause is not taken for a catch. ring_reset reads back only a LOADING that
# it wrote, and reload_solver solves zero lags, which fall back at any LOADING.
METALTRIAL_FAULT_RTL := $(LOWPOWER_SRC)/rtl
METALTRIAL_FAULT_CATCHERS := ring core_reset-sram_gate handshake_reset both_resets

metaltrial-bench-faults: $(METALTRIAL_SRC)/applied $(METALTRIAL_DESIGN)
	rm -rf $(METALTRIAL_FAULT_DIR) && mkdir -p $(METALTRIAL_FAULT_DIR)
	python3 tb/sram_check/design_runs.py $(METALTRIAL_DESIGN) files \
	    | sed "s#^$(METALTRIAL_SRC)/rtl/#$(METALTRIAL_FAULT_RTL)/#" > $(METALTRIAL_FAULT_DIR)/files.txt
	! grep -q '^$(METALTRIAL_SRC)/rtl/' $(METALTRIAL_FAULT_DIR)/files.txt \
	    && grep -q '^$(METALTRIAL_FAULT_RTL)/goshawk_cmd_exec.v$$' $(METALTRIAL_FAULT_DIR)/files.txt \
	    && xargs ls < $(METALTRIAL_FAULT_DIR)/files.txt > /dev/null \
	    || { echo "metaltrial-bench-faults: the file list does not take the RTL from $(METALTRIAL_FAULT_RTL)"; exit 1; }
	python3 tb/sram_check/design_runs.py $(METALTRIAL_DESIGN) runs > $(METALTRIAL_FAULT_DIR)/runs.txt
	$(call metaltrial_bench_runs,$(METALTRIAL_FAULT_DIR))
	status=0; caught=""; \
	for name in $(METALTRIAL_FAULT_CATCHERS); do \
	    grep -q "^$$name " $(METALTRIAL_FAULT_DIR)/verdicts.txt \
	        || { echo "metaltrial-bench-faults: no run $$name in the description"; status=1; }; \
	done; \
	while read -r name verdict detail; do \
	    case " $(METALTRIAL_FAULT_CATCHERS) " in \
	        *" $$name "*) \
	            if test "$$verdict" = FAIL && echo "$$detail" | grep -q '00000100'; then \
	                caught="$$caught $$name"; \
	            else \
	                echo "metaltrial-bench-faults: $$name does not fail on LOADING's reset value: $$verdict $$detail"; status=1; \
	            fi;; \
	        *) \
	            test "$$verdict" = PASS \
	                || { echo "metaltrial-bench-faults: $$name was expected to pass: $$verdict $$detail"; status=1; };; \
	    esac; \
	done < $(METALTRIAL_FAULT_DIR)/verdicts.txt; \
	echo "metaltrial-bench-faults: release 1.3's reset value of LOADING caught by:$${caught:- no run}" \
	    | tee $(METALTRIAL_FAULT_DIR)/summary.txt; \
	exit $$status

# Synthesis of the trial's RTL: the netlist that equivalence holds the
# layout to
METALTRIAL_SYNTH_DIR := $(METALTRIAL_BUILD)/synth
METALTRIAL_NETLIST := $(METALTRIAL_SYNTH_DIR)/goshawk_mfb.v
METALTRIAL_RTL_FILES = $(RTL_FILES:%=$(METALTRIAL_SRC)/%)

$(METALTRIAL_NETLIST): $(METALTRIAL_SRC)/applied tools/synth.tcl constraints/flow.sdc constraints/interface.sdc
	mkdir -p $(METALTRIAL_SYNTH_DIR)
	$(SYNTHESIZE) $(METALTRIAL_SYNTH_DIR) constraints/flow.sdc $(METALTRIAL_RTL_FILES) 2>&1 | tee $(METALTRIAL_SYNTH_DIR)/synth.log
	$(call synthesis_check,$(METALTRIAL_SYNTH_DIR))

# Layout: the change list wired from the spares of release 1.4's final
# database, then the stock final report and GDS merge of a variant of its
# own. The fill of 1.4 stays, so the fill step is not run.
METALTRIAL_CONFIG := signoff/goshawk_mfb-metaltrial.toml
METALTRIAL_CHANGES := eco/metaltrial_changes.tsv
METALTRIAL_RESULTS := $(abspath $(SPARES_BUILD))/orfs/results/asap7/goshawk_mfb/metaltrial
METALTRIAL_REPORTS := $(METALTRIAL_BUILD)/reports
METALTRIAL_FINAL_DEF := $(METALTRIAL_BUILD)/final/goshawk_mfb.def
METALTRIAL_FINAL_GDS := $(METALTRIAL_BUILD)/final/goshawk_mfb.gds

$(METALTRIAL_RESULTS)/6_1_fill.odb: $(SPARES_FINAL_GDS) $(METALTRIAL_CHANGES) flow/eco_metal.tcl flow/libraries.tcl \
        flow/pre_global_route.tcl
	rm -rf $(METALTRIAL_RESULTS) && mkdir -p $(METALTRIAL_RESULTS) $(METALTRIAL_REPORTS)
	cd $(SPARES_RESULTS) && cp slices.tsv sram_clocks.tsv scan_chains.tsv spare_cells.tsv 6_1_fill.sdc 6_final.sdc \
	    $(METALTRIAL_RESULTS)/
	FLOW_HOME=$(FLOW_HOME) SDC=$(abspath constraints/flow.sdc) DATABASE=$(SPARES_RESULTS)/6_final.odb ECO_DATABASE=$@ \
	    CHANGES=$(abspath $(METALTRIAL_CHANGES)) SPARES=$(SPARES_RESULTS)/spare_cells.tsv \
	    USED=$(abspath $(METALTRIAL_REPORTS))/spares_used.tsv ROUTED=$(abspath $(METALTRIAL_REPORTS))/nets_routed.txt \
	    $(LAYOUT_SCRIPT) flow/eco_metal.tcl 2>&1 | tee $(METALTRIAL_REPORTS)/eco_metal.log; test $${PIPESTATUS[0]} -eq 0

$(METALTRIAL_RESULTS)/6_final.gds: $(METALTRIAL_RESULTS)/6_1_fill.odb
	rm -f $(METALTRIAL_RESULTS)/6_final.*
	$(STOCK_FLOW) FLOW_VARIANT=metaltrial do-6_report
	$(STOCK_FLOW) FLOW_VARIANT=metaltrial do-gds

$(METALTRIAL_FINAL_GDS): $(METALTRIAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-slices CHECK_DB=$(METALTRIAL_RESULTS)/6_final.odb FLOW_RESULTS=$(METALTRIAL_RESULTS)
	mkdir -p $(dir $@)
	cp $(METALTRIAL_RESULTS)/6_final.def $(METALTRIAL_FINAL_DEF)
	cp $(METALTRIAL_RESULTS)/6_final.gds $(METALTRIAL_FINAL_GDS)

.PHONY: metaltrial-synth metaltrial-final metaltrial-config-check metaltrial-signoff metaltrial-own-signoff \
    metaltrial-layout-picture metaltrial-timing
metaltrial-synth: $(METALTRIAL_NETLIST)

# Release 1.4's flow makes the trial, in 1.4's folder
metaltrial-final: spares-final metaltrial-sources $(METALTRIAL_NETLIST)
	$(SPARES_MAKE) $(METALTRIAL_FINAL_GDS)

metaltrial-config-check:
	python3 eco/check_config.py signoff/goshawk_mfb.toml $(METALTRIAL_CONFIG)

metaltrial-signoff: metaltrial-final metaltrial-config-check metaltrial-vectors
	signoff run $(METALTRIAL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

metaltrial-timing: metaltrial-final
	signoff run $(METALTRIAL_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/metaltrial-timing

# The project's own sign-off scripts on the trial's database, chains and RTL
metaltrial-own-signoff: metaltrial-final
	$(SPARES_MAKE) own-signoff OWN_DIR=$(METALTRIAL_BUILD)/own-signoff OWN_DB=$(METALTRIAL_RESULTS)/6_final.odb \
	    OWN_RESULTS=$(METALTRIAL_RESULTS) OWN_NETLIST=$(METALTRIAL_NETLIST) RTL_FILES="$(METALTRIAL_RTL_FILES)"

# Picture of the trial's layout, the spares that it used marked
metaltrial-layout-picture: metaltrial-final
	MARK_CELLS="$$(awk -F'\t' '!/^#/ && $$3 != "register" {printf "%s%s", sep, $$2; sep="|"}' $(METALTRIAL_REPORTS)/spares_used.tsv)" \
	    python3 flow/picture.py $(METALTRIAL_FINAL_DEF) doc/layout_metaltrial.png $(METALTRIAL_RESULTS)/slices.tsv

# What CI runs of the trial: its sources, model, cases and bench, and the
# bench against release 1.3's RTL
.PHONY: metaltrial-ci
metaltrial-ci: metaltrial-config-check metaltrial-model-test metaltrial-vectors metaltrial-bench metaltrial-bench-faults
