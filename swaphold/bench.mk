# Release 1.6: model, cases and bench of the swap hold (included after swaphold/swaphold.mk)

SWAPHOLD_CASES_1_1 := $(SWAPHOLD_BUILD)/cases-1.1
SWAPHOLD_BENCH_DIR := $(SWAPHOLD_BUILD)/bench
SWAPHOLD_RUN_DIR := $(SWAPHOLD_BUILD)/swap_hold
SWAPHOLD_OLD_RTL_DIR := $(SWAPHOLD_BUILD)/bench-1.3
SWAPHOLD_FAULT_DIR := $(SWAPHOLD_BUILD)/rtl-faults

.PHONY: swaphold-model-test swaphold-vectors swaphold-run swaphold-bench swaphold-bench-faults \
    swaphold-rtl-faults swaphold-ci

swaphold-model-test: $(SWAPHOLD_SRC)/applied
	$(PYTHON) $(SWAPHOLD_SRC)/model/test_model.py

# Cases
# With the 1.1 register map, which has no swap_hold, the patched generator
# must write every case of release 1.3 byte for byte. The committed cases
# follow the 1.6 map: ring and clamp write all ones to CONTROL, so they read
# swap_hold back, and may differ from release 1.3's in those read-backs alone
# (name:lines). No swap is armed while they hold the bit, and their expected
# commands must stay equal. swap_hold is new.
SWAPHOLD_CASES_CHANGED := ring.scn:2 clamp.scn:4
SWAPHOLD_CASES_CHANGED_NAMES := $(foreach entry,$(SWAPHOLD_CASES_CHANGED),$(firstword $(subst :, ,$(entry))))
SWAPHOLD_CASES_NEW := swap_hold.scn swap_hold.exp

swaphold-vectors: $(SWAPHOLD_SRC)/applied
	$(PYTHON) $(SWAPHOLD_SRC)/tests/gen_cases.py --check
	rm -rf $(SWAPHOLD_CASES_1_1)
	$(PYTHON) $(SWAPHOLD_SRC)/tests/gen_cases.py --release 1.1 --out $(SWAPHOLD_CASES_1_1) > /dev/null
	old=$(LOWPOWER_SRC)/tests/cases; new=$(SWAPHOLD_SRC)/tests/cases; status=0; same=0; \
	names=$$(cd $$old && ls *.scn *.exp); \
	test -n "$$names" || { echo "swaphold-vectors: no cases in $$old"; exit 1; }; \
	test "$$(cd $(SWAPHOLD_CASES_1_1) && ls *.scn *.exp)" = "$$names" \
	    || { echo "swaphold-vectors: the 1.1 map writes other case files than release 1.3 has"; status=1; }; \
	for name in $$names; do \
	    cmp -s $$old/$$name $(SWAPHOLD_CASES_1_1)/$$name \
	        || { echo "swaphold-vectors: $$name of the 1.1 map differs from release 1.3's"; status=1; }; \
	done; \
	for name in $(SWAPHOLD_CASES_NEW); do \
	    test -s $$new/$$name -a ! -e $$old/$$name || { echo "swaphold-vectors: $$name is missing or not new"; status=1; }; \
	done; \
	for entry in $(SWAPHOLD_CASES_CHANGED); do \
	    $(PYTHON) swaphold/case_changes.py $$old/$${entry%%:*} $$new/$${entry%%:*} $${entry##*:} || status=1; \
	done; \
	for name in $$({ (cd $$old && ls *.scn *.exp); (cd $$new && ls *.scn *.exp); } | sort -u); do \
	    case " $(SWAPHOLD_CASES_NEW) $(SWAPHOLD_CASES_CHANGED_NAMES) " in \
	        *" $$name "*) ;; \
	        *) if cmp -s $$old/$$name $$new/$$name; then same=$$((same + 1)); \
	           else echo "swaphold-vectors: $$name differs from release 1.3's or is missing"; status=1; fi;; \
	    esac; \
	done; \
	test $$status -eq 0 || exit 1; \
	echo "swaphold-vectors: the 1.1 map writes release 1.3's $$(echo $$names | wc -w) case files, $$same are kept," \
	    "$(SWAPHOLD_CASES_CHANGED_NAMES) differ in the read-back of swap_hold alone, and swap_hold is new"

# Bench
# Every run of a folder's runs.txt on its files.txt, then verdicts.txt: name,
# PASS, FAIL or NONE, and the first failure. A run passes only with BENCH
# PASS and a zero exit, and fails only with BENCH FAIL, so a crash or a cut
# log is counted as neither. Words: folder
swaphold_runs = test -s $(1)/files.txt -a -s $(1)/runs.txt || { echo "$(1): no files or no runs"; exit 1; }; \
	while IFS=$$'\t' read -r name plusargs; do \
	    log=$(1)/$$name.log; \
	    $(call simulation,goshawk_mfb_tb,$$(cat $(1)/files.txt) $(SIMULATION_MODELS) $$plusargs) \
	        < /dev/null > $$log 2>&1; echo $$? > $(1)/$$name.status; \
	    if grep -q '^BENCH PASS' $$log && test "$$(cat $(1)/$$name.status)" = 0; then \
	        echo "$$name PASS"; \
	    elif grep -q '^BENCH FAIL' $$log; then \
	        echo "$$name FAIL $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	    else \
	        echo "$$name NONE exit $$(cat $(1)/$$name.status), no verdict in $$log"; \
	    fi; \
	done < $(1)/runs.txt | tee $(1)/verdicts.txt

# The description's files with the RTL taken from another folder. Words:
# the folder, the file list to write
swaphold_files_from = python3 tb/sram_check/design_runs.py $(SWAPHOLD_DESIGN) files \
	    | sed "s|^$(SWAPHOLD_SRC)/rtl/|$(1)/|" > $(2); \
	! grep -q '^$(SWAPHOLD_SRC)/rtl/' $(2) && grep -q "^$(1)/goshawk_tap_control.v$$" $(2) \
	    && xargs ls < $(2) > /dev/null \
	    || { echo "the file list $(2) does not take the RTL from $(1)"; exit 1; }

swaphold-bench: $(SWAPHOLD_SRC)/applied $(SWAPHOLD_DESIGN)
	rm -rf $(SWAPHOLD_BENCH_DIR) && mkdir -p $(SWAPHOLD_BENCH_DIR)
	python3 tb/sram_check/design_runs.py $(SWAPHOLD_DESIGN) files > $(SWAPHOLD_BENCH_DIR)/files.txt
	python3 tb/sram_check/design_runs.py $(SWAPHOLD_DESIGN) runs > $(SWAPHOLD_BENCH_DIR)/runs.txt
	grep -q 'swap_hold' $(SWAPHOLD_BENCH_DIR)/runs.txt || { echo "swaphold-bench: the description has no swap_hold run"; exit 1; }
	$(call swaphold_runs,$(SWAPHOLD_BENCH_DIR))
	! grep -v '^[^ ]* PASS$$' $(SWAPHOLD_BENCH_DIR)/verdicts.txt > /dev/null \
	    || { echo "swaphold-bench: runs that did not pass are listed above"; exit 1; }
	@echo "swaphold-bench: $$(wc -l < $(SWAPHOLD_BENCH_DIR)/verdicts.txt) runs pass on release 1.6's RTL"

# The swap_hold run alone, at the description's period, with its length
swaphold-run: $(SWAPHOLD_SRC)/applied $(SWAPHOLD_DESIGN)
	rm -rf $(SWAPHOLD_RUN_DIR) && mkdir -p $(SWAPHOLD_RUN_DIR)
	python3 tb/sram_check/design_runs.py $(SWAPHOLD_DESIGN) files > $(SWAPHOLD_RUN_DIR)/files.txt
	python3 tb/sram_check/design_runs.py $(SWAPHOLD_DESIGN) runs \
	    | awk -F'\t' '/then=swap_hold/ {print "swap_hold\t+test=swap_hold " substr($$2, index($$2, "+period_ns="))}' \
	    > $(SWAPHOLD_RUN_DIR)/runs.txt
	test "$$(wc -l < $(SWAPHOLD_RUN_DIR)/runs.txt)" = 1 || { echo "swaphold-run: no single swap_hold run in the description"; exit 1; }
	start=$$(date +%s.%N); $(call swaphold_runs,$(SWAPHOLD_RUN_DIR)); \
	    echo "$$start $$(date +%s.%N)" > $(SWAPHOLD_RUN_DIR)/seconds.txt
	grep -q '^swap_hold PASS$$' $(SWAPHOLD_RUN_DIR)/verdicts.txt || { echo "swaphold-run: swap_hold did not pass"; exit 1; }
	@awk -v period="$$(sed 's/.*+period_ns=//' $(SWAPHOLD_RUN_DIR)/runs.txt)" \
	    '/commands checked/ {sub(/^\[/, ""); sub(/\].*/, ""); time = $$0} END {printf "swaphold-run: swap_hold passes, %.1f us simulated (%d clk cycles)", time / 1e6, time / 1e3 / period}' \
	    $(SWAPHOLD_RUN_DIR)/swap_hold.log
	@awk '{printf " in %.1f s\n", $$2 - $$1}' $(SWAPHOLD_RUN_DIR)/seconds.txt

# Bench against release 1.3's RTL
# Release 1.6's bench and cases on release 1.3's RTL, where CONTROL bit 2
# reads zero and every frame start takes an armed swap. swap_hold must stop
# on the command of the first beat after its first held frame start, ring
# and clamp on a CONTROL read-back that lacks swap_hold alone, and every
# other run must pass, so that a failure with another cause is not taken
# for a catch.
SWAPHOLD_HELD_COMMENT := First frame start with a held swap
SWAPHOLD_OLD_RTL := $(LOWPOWER_SRC)/rtl

swaphold-bench-faults: $(SWAPHOLD_SRC)/applied $(SWAPHOLD_DESIGN)
	rm -rf $(SWAPHOLD_OLD_RTL_DIR) && mkdir -p $(SWAPHOLD_OLD_RTL_DIR)
	$(call swaphold_files_from,$(SWAPHOLD_OLD_RTL),$(SWAPHOLD_OLD_RTL_DIR)/files.txt)
	python3 tb/sram_check/design_runs.py $(SWAPHOLD_DESIGN) runs > $(SWAPHOLD_OLD_RTL_DIR)/runs.txt
	$(call swaphold_runs,$(SWAPHOLD_OLD_RTL_DIR))
	held=$$(awk '/^\/\/ $(SWAPHOLD_HELD_COMMENT)$$/ {found = 1; next} /^\/\// {next} \
	    found && /^01/ {print entries; exit} {entries++}' $(SWAPHOLD_SRC)/tests/cases/swap_hold.scn); \
	test -n "$$held" || { echo "swaphold-bench-faults: no beat after '$(SWAPHOLD_HELD_COMMENT)' in swap_hold.scn"; exit 1; }; \
	status=0; caught=""; \
	for name in ring clamp; do \
	    grep -q "^$$name " $(SWAPHOLD_OLD_RTL_DIR)/verdicts.txt || { echo "swaphold-bench-faults: no run $$name"; status=1; }; \
	done; \
	grep -q "swap_hold " $(SWAPHOLD_OLD_RTL_DIR)/verdicts.txt || { echo "swaphold-bench-faults: no swap_hold run"; status=1; }; \
	while read -r name verdict detail; do \
	    values=$$(echo "$$detail" | sed -n 's/.*: RING 0000100000000000 returned \([0-9a-f]\{8\}\), expected \([0-9a-f]\{8\}\) .*/0x\1 0x\2/p'); \
	    case $$name in \
	        *swap_hold) \
	            if test "$$verdict" = FAIL && echo "$$detail" | grep -q "for the beat of line $$held, "; then \
	                caught="$$caught $$name"; \
	            else \
	                echo "swaphold-bench-faults: $$name does not fail on the held frame start of line $$held: $$verdict $$detail"; status=1; \
	            fi;; \
	        ring|clamp) \
	            if test "$$verdict" = FAIL -a -n "$$values" && test $$(( ($${values% *} & 4) == 0 && $${values#* } == ($${values% *} | 4) )) = 1; then \
	                caught="$$caught $$name"; \
	            else \
	                echo "swaphold-bench-faults: $$name does not fail on the read-back of swap_hold: $$verdict $$detail"; status=1; \
	            fi;; \
	        *) \
	            test "$$verdict" = PASS \
	                || { echo "swaphold-bench-faults: $$name was expected to pass: $$verdict $$detail"; status=1; };; \
	    esac; \
	done < $(SWAPHOLD_OLD_RTL_DIR)/verdicts.txt; \
	echo "swaphold-bench-faults: release 1.3's RTL, without swap_hold, caught by:$${caught:- no run}" \
	    | tee $(SWAPHOLD_OLD_RTL_DIR)/summary.txt; \
	exit $$status

# Faults in the held swap and the logic around it
# Each fault of swaphold/plant_fault.py goes into a copy of the RTL under
# build/swaphold/rtl-faults, and every run of the description runs on it.
# Each fault needs a run that ends with BENCH FAIL, and no run may end
# without a verdict. The first eleven lie in release 1.6's new logic, the
# others in the arming of swaps, the solver start and the batch count.
SWAPHOLD_RTL_FAULTS := reset_value write_data_bit write_never write_any_register read_back_zero \
    hold_inverted hold_stuck_0 hold_stuck_1 hold_on_arm_only hold_on_flip_only hold_one_cycle_late \
    swap_arms_early swap_arms_late second_swap_kept swap_disarmed_by_swap reload_disarms \
    hold_on_ring_swap_only start_needs_adapt batch_rechecked solver_arms_early

swaphold-rtl-faults: $(SWAPHOLD_SRC)/applied $(SWAPHOLD_DESIGN)
	rm -rf $(SWAPHOLD_FAULT_DIR) && mkdir -p $(SWAPHOLD_FAULT_DIR)
	for fault in $(SWAPHOLD_RTL_FAULTS); do \
	    folder=$(SWAPHOLD_FAULT_DIR)/$$fault; \
	    python3 swaphold/plant_fault.py $$fault $(SWAPHOLD_SRC)/rtl $$folder/rtl || exit 1; \
	    $(call swaphold_files_from,$$folder/rtl,$$folder/files.txt); \
	    python3 tb/sram_check/design_runs.py $(SWAPHOLD_DESIGN) runs > $$folder/runs.txt; \
	    $(call swaphold_runs,$$folder) > /dev/null; \
	done
	for fault in $(SWAPHOLD_RTL_FAULTS); do \
	    verdicts=$(SWAPHOLD_FAULT_DIR)/$$fault/verdicts.txt; \
	    failed=$$(awk '$$2 == "FAIL" {printf " %s", $$1}' $$verdicts); \
	    held=$$(awk '$$1 ~ /swap_hold/ {$$1 = ""; print; exit}' $$verdicts); \
	    if grep -q ' NONE ' $$verdicts; then \
	        echo "$$fault: a run ended without a verdict"; grep ' NONE ' $$verdicts; \
	    elif test -z "$$failed"; then \
	        echo "$$fault: NOT CAUGHT, every run passes"; \
	    else \
	        echo "$$fault: caught by$$failed. swap_hold:$$held"; \
	    fi; \
	done | tee $(SWAPHOLD_FAULT_DIR)/summary.txt; \
	! grep -q 'NOT CAUGHT\|without a verdict' $(SWAPHOLD_FAULT_DIR)/summary.txt \
	    || { echo "swaphold-rtl-faults: faults not caught are listed above"; exit 1; }
	@echo "swaphold-rtl-faults: $(words $(SWAPHOLD_RTL_FAULTS)) faults caught"

# Sign-off's groups that need only the sources, on release 1.6's description:
# every run of the bench on release 1.6's RTL, its coverage and its mutants
.PHONY: swaphold-signoff-ci
swaphold-signoff-ci: $(SWAPHOLD_SRC)/applied $(SWAPHOLD_DESIGN) swaphold-vectors
	signoff run $(SWAPHOLD_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/swaphold-ci

# What CI runs of release 1.6's verification
swaphold-ci: swaphold-model-test swaphold-vectors swaphold-run swaphold-bench-faults swaphold-signoff-ci
