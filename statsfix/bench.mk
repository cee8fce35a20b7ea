# Release 1.7: model, cases and bench of the statistics mend (included after statsfix/statsfix.mk)

STATSFIX_CASES_1_6 := $(STATSFIX_BUILD)/cases-1.6
STATSFIX_CASES_1_1 := $(STATSFIX_BUILD)/cases-1.1
STATSFIX_BENCH_DIR := $(STATSFIX_BUILD)/bench
STATSFIX_RUN_DIR := $(STATSFIX_BUILD)/runs
STATSFIX_OLD_RTL_DIR := $(STATSFIX_BUILD)/bench-1.6
STATSFIX_FAULT_DIR := $(STATSFIX_BUILD)/rtl-faults
STATSFIX_OLD_RTL := $(SWAPHOLD_SRC)/rtl

# The new runs, each with the symptom that release 1.6's RTL must show in it
STATSFIX_NEW_SYMPTOMS := ring_behind_pass:lost_word unstarted_pass:stats_busy
STATSFIX_NEW_RUNS := $(foreach entry,$(STATSFIX_NEW_SYMPTOMS),$(firstword $(subst :, ,$(entry))))

.PHONY: statsfix-model-test statsfix-vectors statsfix-bench statsfix-run statsfix-bench-faults \
    statsfix-rtl-faults statsfix-ci

statsfix-model-test: $(STATSFIX_SRC)/applied
	$(PYTHON) $(STATSFIX_SRC)/model/test_model.py

# Cases
# The generator must write release 1.6's cases byte for byte with the rules
# of 1.6 and release 1.3's with the 1.1 map. The committed cases are 1.6's
# files unchanged and the new cases.
STATSFIX_CASES_NEW := ring_behind_pass.scn ring_behind_pass.exp unstarted_pass.scn unstarted_pass.exp

statsfix-vectors: $(STATSFIX_SRC)/applied $(SWAPHOLD_SRC)/applied $(LOWPOWER_SRC)/applied
	$(PYTHON) $(STATSFIX_SRC)/tests/gen_cases.py --check
	rm -rf $(STATSFIX_CASES_1_6) $(STATSFIX_CASES_1_1)
	$(PYTHON) $(STATSFIX_SRC)/tests/gen_cases.py --release 1.6 --out $(STATSFIX_CASES_1_6) > /dev/null
	$(PYTHON) $(STATSFIX_SRC)/tests/gen_cases.py --release 1.1 --out $(STATSFIX_CASES_1_1) > /dev/null
	status=0; same=0; \
	for pair in $(STATSFIX_CASES_1_6):$(SWAPHOLD_SRC)/tests/cases $(STATSFIX_CASES_1_1):$(LOWPOWER_SRC)/tests/cases; do \
	    written=$${pair%%:*}; old=$${pair##*:}; \
	    names=$$(cd $$old && ls *.scn *.exp); \
	    test -n "$$names" || { echo "statsfix-vectors: no cases in $$old"; exit 1; }; \
	    test "$$(cd $$written && ls *.scn *.exp)" = "$$names" \
	        || { echo "statsfix-vectors: $$written holds other case files than $$old"; status=1; }; \
	    for name in $$names; do \
	        cmp -s $$old/$$name $$written/$$name || { echo "statsfix-vectors: $$written/$$name differs from $$old's"; status=1; }; \
	    done; \
	done; \
	old=$(SWAPHOLD_SRC)/tests/cases; new=$(STATSFIX_SRC)/tests/cases; \
	for name in $(STATSFIX_CASES_NEW); do \
	    test -s $$new/$$name -a ! -e $$old/$$name || { echo "statsfix-vectors: $$name is missing or not new"; status=1; }; \
	done; \
	for name in $$({ (cd $$old && ls *.scn *.exp); (cd $$new && ls *.scn *.exp); } | sort -u); do \
	    case " $(STATSFIX_CASES_NEW) " in \
	        *" $$name "*) ;; \
	        *) if cmp -s $$old/$$name $$new/$$name; then same=$$((same + 1)); \
	           else echo "statsfix-vectors: $$name differs from release 1.6's or is missing"; status=1; fi;; \
	    esac; \
	done; \
	test $$status -eq 0 || exit 1; \
	echo "statsfix-vectors: the 1.6 rules write release 1.6's $$(ls $(STATSFIX_CASES_1_6) | wc -l) case files and the" \
	    "1.1 map release 1.3's $$(ls $(STATSFIX_CASES_1_1) | wc -l), $$same are kept, and $(STATSFIX_NEW_RUNS) are new"

# Bench
# Every run of the description on release 1.7's RTL
statsfix-bench: $(STATSFIX_SRC)/applied $(STATSFIX_DESIGN)
	rm -rf $(STATSFIX_BENCH_DIR) && mkdir -p $(STATSFIX_BENCH_DIR)
	python3 tb/sram_check/design_runs.py $(STATSFIX_DESIGN) files > $(STATSFIX_BENCH_DIR)/files.txt
	python3 tb/sram_check/design_runs.py $(STATSFIX_DESIGN) runs > $(STATSFIX_BENCH_DIR)/runs.txt
	for run in $(STATSFIX_NEW_RUNS); do \
	    grep -q "then=$$run " $(STATSFIX_BENCH_DIR)/runs.txt || { echo "statsfix-bench: the description has no $$run run"; exit 1; }; \
	done
	$(call swaphold_runs,$(STATSFIX_BENCH_DIR))
	! grep -v '^[^ ]* PASS$$' $(STATSFIX_BENCH_DIR)/verdicts.txt > /dev/null \
	    || { echo "statsfix-bench: runs that did not pass are listed above"; exit 1; }
	@echo "statsfix-bench: $$(wc -l < $(STATSFIX_BENCH_DIR)/verdicts.txt) runs pass on release 1.7's RTL"

# The new runs alone, at the description's period, each with its length
statsfix-run: $(STATSFIX_SRC)/applied $(STATSFIX_DESIGN)
	rm -rf $(STATSFIX_RUN_DIR) && mkdir -p $(STATSFIX_RUN_DIR)
	period=$$(python3 tb/sram_check/design_runs.py $(STATSFIX_DESIGN) runs | sed -n '1s/.*+period_ns=//p'); \
	test -n "$$period" || { echo "statsfix-run: no period in the description"; exit 1; }; \
	for run in $(STATSFIX_NEW_RUNS); do \
	    folder=$(STATSFIX_RUN_DIR)/$$run; mkdir -p $$folder; \
	    python3 tb/sram_check/design_runs.py $(STATSFIX_DESIGN) files > $$folder/files.txt; \
	    printf '%s\t+test=%s +period_ns=%s\n' $$run $$run $$period > $$folder/runs.txt; \
	    start=$$(date +%s.%N); $(call swaphold_runs,$$folder) > /dev/null; end=$$(date +%s.%N); \
	    grep -q "^$$run PASS$$" $$folder/verdicts.txt || { cat $$folder/verdicts.txt; echo "statsfix-run: $$run did not pass"; exit 1; }; \
	    awk -v run=$$run -v period=$$period -v start=$$start -v end=$$end \
	        '/commands checked/ {sub(/^\[/, ""); sub(/\].*/, ""); time = $$0} \
	        END {if (time == "") exit 1; printf "statsfix-run: %s passes, %.1f us simulated (%d clk cycles) in %.1f s\n", run, time / 1e6, time / 1e3 / period, end - start}' \
	        $$folder/$$run.log || { echo "statsfix-run: no length in $$folder/$$run.log"; exit 1; }; \
	done | tee $(STATSFIX_RUN_DIR)/summary.txt; test $${PIPESTATUS[0]} -eq 0

# Bench against release 1.6's RTL
# Release 1.7's bench and cases on release 1.6's RTL, which lets a ring
# access into an accumulator macro between a pass's read of a mode and its
# write, and runs a pass that a frame start stopped for a cycle. Each new
# run must stop on its own symptom (statsfix/symptom.py) and every other run
# must pass, so that a failure with another cause is not taken for a catch.
statsfix-bench-faults: $(STATSFIX_SRC)/applied $(STATSFIX_DESIGN) $(SWAPHOLD_SRC)/applied
	rm -rf $(STATSFIX_OLD_RTL_DIR) && mkdir -p $(STATSFIX_OLD_RTL_DIR)
	$(call statsfix_files_from,$(STATSFIX_OLD_RTL),$(STATSFIX_OLD_RTL_DIR)/files.txt)
	python3 tb/sram_check/design_runs.py $(STATSFIX_DESIGN) runs > $(STATSFIX_OLD_RTL_DIR)/runs.txt
	$(call swaphold_runs,$(STATSFIX_OLD_RTL_DIR))
	status=0; caught=""; \
	for run in $(STATSFIX_NEW_RUNS); do \
	    grep -q "^[^ ]*-$$run " $(STATSFIX_OLD_RTL_DIR)/verdicts.txt || { echo "statsfix-bench-faults: no $$run run"; status=1; }; \
	done; \
	while read -r name verdict detail; do \
	    run=$${name##*-}; \
	    case " $(STATSFIX_NEW_RUNS) " in \
	        *" $$run "*) \
	            symptom=$$(echo " $(STATSFIX_NEW_SYMPTOMS) " | sed -n "s/.* $$run:\([a-z_]*\) .*/\1/p"); \
	            if test "$$verdict" = FAIL && grep -q "run $$run follows" $(STATSFIX_OLD_RTL_DIR)/$$name.log \
	                && found=$$(python3 statsfix/symptom.py $(STATSFIX_SRC)/tests/cases/$$run.scn $$symptom "$$detail"); then \
	                caught="$$caught $$name"; echo "$$name: $$found"; \
	            else \
	                echo "statsfix-bench-faults: $$name does not stop on its $$symptom symptom: $$verdict $$detail"; status=1; \
	            fi;; \
	        *) \
	            test "$$verdict" = PASS \
	                || { echo "statsfix-bench-faults: $$name was expected to pass: $$verdict $$detail"; status=1; };; \
	    esac; \
	done < $(STATSFIX_OLD_RTL_DIR)/verdicts.txt; \
	echo "statsfix-bench-faults: release 1.6's RTL, without the statistics mend, caught by:$${caught:- no run}" \
	    | tee $(STATSFIX_OLD_RTL_DIR)/summary.txt; \
	exit $$status

# The description's files with the RTL taken from another folder. This is
# swaphold_files_from for release 1.7's description: that one lists release
# 1.6's bench and refuses release 1.6's own RTL folder. Words: the folder,
# the file list to write
statsfix_files_from = python3 tb/sram_check/design_runs.py $(STATSFIX_DESIGN) files \
	    | sed "s|^$(STATSFIX_SRC)/rtl/|$(1)/|" > $(2); \
	! grep -q '^$(STATSFIX_SRC)/rtl/' $(2) && grep -q "^$(1)/goshawk_stats.v$$" $(2) \
	    && xargs ls < $(2) > /dev/null \
	    || { echo "the file list $(2) does not take the RTL from $(1)"; exit 1; }

# Faults in the mend and the logic around it
# Each fault of statsfix/plant_fault.py goes into a copy of release 1.7's
# RTL, and every run of the description runs on it. Each fault needs a run
# that ends with BENCH FAIL, and no run may end without a verdict.
STATSFIX_RTL_FAULTS := waits_on_requests waits_for_lo_only waits_for_hi_only busy_unconnected solver_not_waited \
    stopped_start_runs stopped_start_no_overrun every_start_overruns stop_window_ignored empty_stop_hangs

statsfix-rtl-faults: $(STATSFIX_SRC)/applied $(STATSFIX_DESIGN)
	rm -rf $(STATSFIX_FAULT_DIR) && mkdir -p $(STATSFIX_FAULT_DIR)
	for fault in $(STATSFIX_RTL_FAULTS); do \
	    folder=$(STATSFIX_FAULT_DIR)/$$fault; \
	    python3 statsfix/plant_fault.py $$fault $(STATSFIX_SRC)/rtl $$folder/rtl || exit 1; \
	    $(call statsfix_files_from,$$folder/rtl,$$folder/files.txt); \
	    python3 tb/sram_check/design_runs.py $(STATSFIX_DESIGN) runs > $$folder/runs.txt; \
	    $(call swaphold_runs,$$folder) > /dev/null; \
	done
	for fault in $(STATSFIX_RTL_FAULTS); do \
	    verdicts=$(STATSFIX_FAULT_DIR)/$$fault/verdicts.txt; \
	    failed=$$(awk '$$2 == "FAIL" {printf " %s", $$1}' $$verdicts); \
	    if test $$(wc -l < $$verdicts) -ne $$(wc -l < $(STATSFIX_FAULT_DIR)/$$fault/runs.txt); then \
	        echo "$$fault: $$(wc -l < $$verdicts) verdicts for $$(wc -l < $(STATSFIX_FAULT_DIR)/$$fault/runs.txt) runs"; \
	    elif grep -q ' NONE ' $$verdicts; then \
	        echo "$$fault: a run ended without a verdict"; grep ' NONE ' $$verdicts; \
	    elif test -z "$$failed"; then \
	        echo "$$fault: NOT CAUGHT, every run passes"; \
	    else \
	        echo "$$fault: caught by$$failed"; \
	        awk '$$2 == "FAIL" {$$2 = ""; print "   "$$0}' $$verdicts; \
	    fi; \
	done | tee $(STATSFIX_FAULT_DIR)/summary.txt; \
	! grep -q 'NOT CAUGHT\|without a verdict\|verdicts for' $(STATSFIX_FAULT_DIR)/summary.txt \
	    || { echo "statsfix-rtl-faults: faults not caught are listed above"; exit 1; }
	@echo "statsfix-rtl-faults: $(words $(STATSFIX_RTL_FAULTS)) faults caught"

# What CI runs of release 1.7's verification
statsfix-ci: statsfix-model-test statsfix-vectors statsfix-run statsfix-bench-faults
