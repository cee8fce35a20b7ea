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
$(LOWPOWER_SRC)/applied: $(ECO_SRC)/applied $(LOWPOWER_PATCHES)
	rm -rf $(LOWPOWER_SRC) && mkdir -p $(LOWPOWER_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/tb $(LOWPOWER_SRC)/
	for patch in $(LOWPOWER_PATCHES); do \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(LOWPOWER_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

$(LOWPOWER_DESIGN): lowpower/design.py $(ECO_DESIGN)
	mkdir -p $(LOWPOWER_BUILD)
	python3 lowpower/design.py $(ECO_DESIGN) $@

.PHONY: lowpower-sources
lowpower-sources: $(LOWPOWER_SRC)/applied $(LOWPOWER_DESIGN)
