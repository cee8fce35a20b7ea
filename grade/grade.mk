# Release 1.2: the 1.15 GHz speed grade of release 1.1, placed and routed
# afresh on the same die and pins (included after flow/flow.mk and
# eco/eco.mk). Its flow is release 1.0's flow, run again in its own folder on
# release 1.1's patched RTL with the speed grade's settings
# (flow/config_1150.mk) and constraints (constraints/*_1150.sdc).

GRADE_BUILD := build/g1150
GRADE_CONFIG := signoff/goshawk_mfb-1150.toml
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_FLOW_CONFIG := flow/config_1150.mk
GRADE_SDC := constraints/flow_1150.sdc
GRADE_RESULTS := $(abspath $(GRADE_BUILD))/orfs/results/asap7/goshawk_mfb/base
GRADE_FINAL_DEF := $(GRADE_BUILD)/final/goshawk_mfb.def
GRADE_FINAL_GDS := $(GRADE_BUILD)/final/goshawk_mfb.gds
GRADE_NETLIST := $(GRADE_BUILD)/synth/goshawk_mfb.v

# The flow's own targets, run in the speed grade's folder
GRADE_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
    FLOW_BUILD=$(GRADE_BUILD) FLOW_CONFIG=$(GRADE_FLOW_CONFIG) FLOW_SDC=$(GRADE_SDC) \
    RTL_FILES="$(ECO_RTL_FILES)" FLOW_SIGNOFF_CONFIG=$(GRADE_CONFIG) \
    OWN_DIR=$(GRADE_BUILD)/own-signoff VIEWS_DIR=$(GRADE_BUILD)/views VIEWS_SDC_SUFFIX=_1150 ECO_INNER=1 GRADE_INNER=1

.PHONY: grade-config-check grade-sources grade-synth grade-place grade-cts grade-global-route grade-final grade-ci-flow grade-early \
    grade-equivalence grade-signoff grade-own-signoff grade-views grade-timing grade-layout-picture grade-ci

$(GRADE_DESIGN): grade/design.py $(ECO_DESIGN)
	mkdir -p $(GRADE_BUILD)
	python3 grade/design.py $(ECO_DESIGN) $@

grade-sources: $(ECO_SRC)/applied $(GRADE_DESIGN)

grade-synth: grade-sources
	$(GRADE_MAKE) synth

grade-place: grade-sources
	$(GRADE_MAKE) place

grade-cts: grade-sources
	$(GRADE_MAKE) cts

grade-global-route: grade-sources
	$(GRADE_MAKE) global-route

grade-final: grade-sources
	$(GRADE_MAKE) final

# CI: synthesis through global placement with the floorplan and CI checks,
# and the early sign-off of the placed design
grade-ci-flow: grade-sources
	$(GRADE_MAKE) ci-flow

grade-early: grade-sources
	$(GRADE_MAKE) early

grade-equivalence: grade-sources
	$(GRADE_MAKE) equivalence

# The speed grade's sign-off configuration repeats 1.0's tables below its
# own, with its constraints in place of 1.0's
grade-config-check:
	python3 eco/check_config.py signoff/goshawk_mfb.toml $(GRADE_CONFIG) \
	    --sdc constraints/func.sdc=constraints/func_1150.sdc --sdc constraints/shift.sdc=constraints/shift_1150.sdc

grade-signoff: grade-final grade-config-check
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

grade-own-signoff: grade-final
	$(GRADE_MAKE) own-signoff

# The speed grade takes release 1.1's slot on the chip, so its LEF is held
# to 1.1's, whose views are made first
GRADE_REFERENCE_LEF := $(ECO_VIEWS_DIR)/goshawk_mfb.lef
.PHONY: grade-reference-views grade-views-check-faults

grade-reference-views:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-views GRADE_INNER=1

grade-views: grade-final grade-reference-views
	$(GRADE_MAKE) views VIEWS_REFERENCE_LEF=$(GRADE_REFERENCE_LEF)

grade-views-check-faults: grade-final grade-reference-views
	$(GRADE_MAKE) views-check-faults VIEWS_REFERENCE_LEF=$(GRADE_REFERENCE_LEF)

# Timing alone, between layouts
grade-timing: grade-final
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/grade-timing

grade-layout-picture: grade-final
	python3 flow/picture.py $(GRADE_FINAL_DEF) doc/layout_1150.png $(GRADE_RESULTS)/slices.tsv

grade-ci: grade-config-check grade-ci-flow grade-equivalence grade-early

# make views takes the speed grade too
ifndef GRADE_INNER
views: grade-views
endif
