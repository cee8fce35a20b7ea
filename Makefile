# Goshawk-MFB build
#
# make test       what CI runs (see .ci/run)
# make vectors    regenerate the test cases from the reference model
# make signoff    rebuild every result from a clean checkout and run sign-off

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build

.PHONY: all test model-test vectors vectors-check bench signoff-ci clean

all: test

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include scripts/scripts.mk
include eco/eco.mk
include grade/grade.mk
include lowpower/lowpower.mk
include tools/lowpower_equivalence.mk
include spares/spares.mk
include metaltrial/metaltrial.mk
include compact/compact.mk
include swaphold/swaphold.mk
include swaphold/bench.mk
include statsfix/statsfix.mk
include statsfix/bench.mk

# Reference model and vectors
model-test:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) tests/gen_cases.py

vectors-check:
	$(PYTHON) tests/gen_cases.py --check

# Sign-off groups that need only the sources
signoff-ci:
	signoff run signoff/goshawk_mfb.toml --only lock,design,bench,coverage,mutants

test: model-test vectors-check signoff-ci ci-flow equivalence early floorplan-check eco-ci grade-ci lowpower-ci spares-ci metaltrial-ci compact-ci swaphold-config-check swaphold-ci statsfix-config-check statsfix-ci statsfix-signoff-ci

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/eco $(BUILD)/g1150 $(BUILD)/lowpower $(BUILD)/spares $(BUILD)/metaltrial $(BUILD)/compact $(BUILD)/swaphold $(BUILD)/statsfix
