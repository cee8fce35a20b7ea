# Equivalence of release 1.3's RTL with release 1.1's, both with the SRAM
# models of the simulations (included after tools/tools.mk, eco/eco.mk and
# lowpower/lowpower.mk)

LOWPOWER_EQ_DIR = $(or $(realpath build),$(abspath build))/lowpower-eq
LOWPOWER_EQ_THREADS ?= 4
LOWPOWER_EQ_BUDGET ?= 1800
LOWPOWER_EQ_CELL_LIBS = $(filter-out $(LIBRARY_DIR)/fakeram%,$(EQUIVALENCE_LIBS))
LOWPOWER_EQ_GATE_MODEL := $(abspath sim/ICGx1_ASAP7_75t_L.v)

# The models' arrays are built from flip-flops, and the largest holds 65,536
# bits, far over synthesis's default limit of 4,096.
LOWPOWER_EQ_MEMORY_BITS := 65536

# SRAM wrappers: model, address bits, data bits
LOWPOWER_EQ_UNITS := 64x256 256x256 256x128
LOWPOWER_EQ_64x256 := fakeram7_64x256 6 256
LOWPOWER_EQ_256x256 := fakeram7_256x256 8 256
LOWPOWER_EQ_256x128 := fakeram_256x128 8 128

lowpower_eq_model = $(abspath sim/$(word 1,$(LOWPOWER_EQ_$(1))).v)

# Unit shells
# Both sides of a unit proof need the same ports, so the wrapper of each
# release sits in a shell with 1.3's ports. In 1.1's shell scan_en is read by
# nothing. Words: file, unit, "gated" for 1.3's wrapper
define lowpower_eq_shell
	printf '%s\n' \
	    'module goshawk_sram_unit (' \
	    '    input  wire clk,' \
	    '    input  wire scan_en,' \
	    '    input  wire ce,' \
	    '    input  wire we,' \
	    '    input  wire [$(word 2,$(LOWPOWER_EQ_$(2)))-1:0] addr,' \
	    '    input  wire [$(word 3,$(LOWPOWER_EQ_$(2)))-1:0] wdata,' \
	    '    output wire [$(word 3,$(LOWPOWER_EQ_$(2)))-1:0] rdata' \
	    ');' \
	    '    goshawk_sram_$(2) u_sram (' \
	    '        .clk   (clk),' \
	    $(if $(3),'        .scan_en (scan_en)$(comma)') \
	    '        .ce    (ce),' \
	    '        .we    (we),' \
	    '        .addr  (addr),' \
	    '        .wdata (wdata),' \
	    '        .rdata (rdata)' \
	    '    );' \
	    'endmodule' > $(1)
endef

# Job file. Words: folder, top, clocks, further lines
define lowpower_eq_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: '$(2)'" \
	    "verilog_design2_top: '$(2)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LOWPOWER_EQ_CELL_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(3)]" \
	    $(4) \
	    "hints: ['inputs/stages']" \
	    "threads: $(LOWPOWER_EQ_THREADS)" \
	    "budget_wall_s: $(LOWPOWER_EQ_BUDGET)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(1)/job.yaml
endef

# Unit netlist: release 1.3's wrapper with the kit's clock gate and the SRAM
# model as flip-flops. Words: folder, unit, wrapper file
define lowpower_eq_unit_netlist
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(call lowpower_eq_shell,$(1)/inputs/candidate_shell.v,$(2),gated)
	$(SYNTHESIS_EXE) --top goshawk_sram_unit $(foreach lib,$(LOWPOWER_EQ_CELL_LIBS),--lib $(lib)) \
	    --mem-max-bits $(LOWPOWER_EQ_MEMORY_BITS) --same-polarity --threads $(LOWPOWER_EQ_THREADS) \
	    --stages $(1)/inputs/stages -o $(1)/inputs/netlist.v \
	    $(1)/inputs/candidate_shell.v $(abspath $(3) $(LOWPOWER_SRC)/rtl/goshawk_clock_gate.v) \
	    $(call lowpower_eq_model,$(2)) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# Unit proof against release 1.1's wrapper with the same SRAM model.
# Words: folder, unit, 1.3 wrapper file
define lowpower_eq_unit
	$(call lowpower_eq_unit_netlist,$(1),$(2),$(3))
	$(call lowpower_eq_shell,$(1)/inputs/golden_shell.v,$(2),)
	$(SYNTHESIS_EXE) ref --top goshawk_sram_unit $(foreach lib,$(LOWPOWER_EQ_CELL_LIBS),--lib $(lib)) \
	    --findings $(1)/inputs/reference.findings -o $(1)/inputs/reference.v \
	    $(1)/inputs/golden_shell.v $(abspath $(ECO_SRC)/rtl/goshawk_sram_$(2).v) $(call lowpower_eq_model,$(2))
	$(call lowpower_eq_job,$(1),goshawk_sram_unit,'clk',)
endef

# Gate model proof: the same netlist against release 1.3's wrapper with the
# project's own model of the gate. The reference is read without libraries,
# since the kit's cell would otherwise take the place of the model.
# Words: folder, unit, gate model file
define lowpower_eq_gate
	$(call lowpower_eq_unit_netlist,$(1),$(2),$(LOWPOWER_SRC)/rtl/goshawk_sram_$(2).v)
	$(SYNTHESIS_EXE) ref --top goshawk_sram_unit \
	    --findings $(1)/inputs/reference.findings -o $(1)/inputs/reference.v \
	    $(1)/inputs/candidate_shell.v $(abspath $(LOWPOWER_SRC)/rtl/goshawk_sram_$(2).v) \
	    $(abspath $(LOWPOWER_SRC)/rtl/goshawk_clock_gate.v) $(call lowpower_eq_model,$(2)) $(3)
	$(call lowpower_eq_job,$(1),goshawk_sram_unit,'clk',)
endef

# Top proof: release 1.3's top against release 1.1's with the three
# wrappers as boxes on both sides. 1.3's wrappers have a scan_en pin that
# 1.1's lack, and the checker pairs only boxes with equal pins, so the seven
# connections are cut from the netlist and from its stages (hints, which the
# checker does not believe) before the check. The unit proofs hold for every
# value of scan_en, so the cut pins carry nothing that a wrapper's outputs
# depend on. The constraints' lines on the macros find no cell, as the
# wrappers are boxes, and synthesis only warns of them (SDC-002).
# Words: folder, 1.3 top file
LOWPOWER_EQ_BOXES := goshawk_sram_64x256 goshawk_sram_256x256 goshawk_sram_256x128
define lowpower_eq_top
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(SYNTHESIS_EXE) ref --top goshawk_mfb $(foreach lib,$(LOWPOWER_EQ_CELL_LIBS),--lib $(lib)) \
	    $(foreach box,$(LOWPOWER_EQ_BOXES),--blackbox $(box)) \
	    --findings $(1)/inputs/reference.findings -o $(1)/inputs/reference.v $(abspath $(ECO_RTL_FILES))
	$(SYNTHESIS_EXE) -e 'set_thread_count $(LOWPOWER_EQ_THREADS)' \
	    $(foreach lib,$(LOWPOWER_EQ_CELL_LIBS),'read_liberty $(lib)') \
	    'set_register_policy keep' 'set_keep_registers' 'set_design_rules -same_polarity' \
	    'read_rtl -top goshawk_mfb $(foreach box,$(LOWPOWER_EQ_BOXES),-blackbox $(box)) $(abspath $(filter-out %/goshawk_mfb.v,$(LOWPOWER_RTL_FILES)) $(2))' \
	    'read_sdc -read_dir /opt/signoff $(abspath constraints/flow.sdc)' \
	    'synthesize -stages $(1)/synth/stages' 'report_results' 'write_netlist $(1)/synth/goshawk_mfb.v' \
	    > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	cp $(1)/synth/goshawk_mfb.v $(1)/inputs/netlist.v && cp -r $(1)/synth/stages $(1)/inputs/stages
	for file in $(1)/inputs/netlist.v $(1)/inputs/stages/*.v; do \
	    count=$$(grep -o '\.scan_en(scan_en)' $$file | wc -l); \
	    test $$count -eq 7 || { echo "$$file: $$count wrappers take scan_en from the port, not 7"; exit 1; }; \
	    sed -i -e '/^    \.scan_en(scan_en),$$/d' -e '/^  goshawk_sram_/s/\.scan_en(scan_en),//' \
	        -e '/^module goshawk_sram_/,/^endmodule/{s/(clk, scan_en, /(clk, /;/^  input scan_en;$$/d}' $$file; \
	    ! grep -q -e '\.scan_en(' -e '^module goshawk_sram_.*scan_en' $$file || { echo "$$file: a wrapper's scan_en is left"; exit 1; }; \
	done
	$(call lowpower_eq_job,$(1),goshawk_mfb,'clk'$(comma) 'ring_clk',"control_rule: off")
endef

# Expected difference: exit 1 alone passes. Words: folder, name
define lowpower_eq_expect_difference
	cd $(1) || exit 1; status=0; $(EQUIVALENCE_EXE) --config job.yaml || status=$$?; \
	    test $$status -eq 1 || { echo "$(2): the check gave exit $$status, not the difference (exit 1) that the fault must give"; exit 1; }
	@echo "$(2): the fault is found (exit 1)"
endef

.NOTPARALLEL: lowpower-rtl-equivalence lowpower-rtl-equivalence-faults
.PHONY: lowpower-rtl-equivalence lowpower-rtl-equivalence-faults

# Proofs
LOWPOWER_EQ_UNIT_TARGETS := $(LOWPOWER_EQ_UNITS:%=lowpower-eq-unit-%)
LOWPOWER_EQ_GATE_TARGETS := $(LOWPOWER_EQ_UNITS:%=lowpower-eq-gate-%)
.PHONY: $(LOWPOWER_EQ_UNIT_TARGETS) $(LOWPOWER_EQ_GATE_TARGETS)

$(LOWPOWER_EQ_UNIT_TARGETS): lowpower-eq-unit-%: $(ECO_SRC)/applied $(LOWPOWER_SRC)/applied
	$(call lowpower_eq_unit,$(LOWPOWER_EQ_DIR)/unit_$*,$*,$(LOWPOWER_SRC)/rtl/goshawk_sram_$*.v)
	$(call equivalence_run,$(LOWPOWER_EQ_DIR)/unit_$*)

$(LOWPOWER_EQ_GATE_TARGETS): lowpower-eq-gate-%: $(LOWPOWER_SRC)/applied
	$(call lowpower_eq_gate,$(LOWPOWER_EQ_DIR)/gate_$*,$*,$(LOWPOWER_EQ_GATE_MODEL))
	$(call equivalence_run,$(LOWPOWER_EQ_DIR)/gate_$*)

.PHONY: lowpower-eq-top
lowpower-eq-top: $(ECO_SRC)/applied $(LOWPOWER_SRC)/applied
	$(call lowpower_eq_top,$(LOWPOWER_EQ_DIR)/top,$(LOWPOWER_SRC)/rtl/goshawk_mfb.v)
	$(call equivalence_run,$(LOWPOWER_EQ_DIR)/top)

LOWPOWER_EQ_PROOFS := $(LOWPOWER_EQ_UNITS:%=unit_%) $(LOWPOWER_EQ_UNITS:%=gate_%) top

lowpower-rtl-equivalence: $(LOWPOWER_EQ_UNIT_TARGETS) $(LOWPOWER_EQ_GATE_TARGETS) lowpower-eq-top
	@for proof in $(LOWPOWER_EQ_PROOFS); do \
	    python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print("%s: %s (exit %s): %s" % (sys.argv[2], r["verdict"], r["exit_code"], r["claim"])); sys.exit(r["exit_code"] != 0)' \
	        $(LOWPOWER_EQ_DIR)/$$proof/report.json $$proof || exit 1; \
	done | tee $(LOWPOWER_EQ_DIR)/verdicts.txt; test $${PIPESTATUS[0]} -eq 0

# Faults
# enable_from_we: the gate's enable taken from we, so reads never clock the
# macro. ce_we_swapped: u_hist_a0's chip enable and write enable crossed in
# the top. gate_model_and: the project's gate model opens on ENA and SE
# together instead of either.
LOWPOWER_EQ_FAULT_DIR = $(LOWPOWER_EQ_DIR)/faults
LOWPOWER_EQ_FAULT_SOURCES = $(LOWPOWER_EQ_FAULT_DIR)/sources
lowpower-rtl-equivalence-faults: $(ECO_SRC)/applied $(LOWPOWER_SRC)/applied
	rm -rf $(LOWPOWER_EQ_FAULT_DIR) && mkdir -p $(LOWPOWER_EQ_FAULT_SOURCES)

	sed 's/\.enable    (ce)/.enable    (we)/' $(LOWPOWER_SRC)/rtl/goshawk_sram_64x256.v \
	    > $(LOWPOWER_EQ_FAULT_SOURCES)/goshawk_sram_64x256.v
	! cmp -s $(LOWPOWER_SRC)/rtl/goshawk_sram_64x256.v $(LOWPOWER_EQ_FAULT_SOURCES)/goshawk_sram_64x256.v
	$(call lowpower_eq_unit,$(LOWPOWER_EQ_FAULT_DIR)/enable_from_we,64x256,$(LOWPOWER_EQ_FAULT_SOURCES)/goshawk_sram_64x256.v)
	$(call lowpower_eq_expect_difference,$(LOWPOWER_EQ_FAULT_DIR)/enable_from_we,enable_from_we)

	sed -e 's/\.ce      (hist_ce\[0\])/.ce      (hist_we[0])/' -e 's/\.we      (hist_we\[0\])/.we      (hist_ce[0])/' \
	    $(LOWPOWER_SRC)/rtl/goshawk_mfb.v > $(LOWPOWER_EQ_FAULT_SOURCES)/goshawk_mfb.v
	test $$(diff $(LOWPOWER_SRC)/rtl/goshawk_mfb.v $(LOWPOWER_EQ_FAULT_SOURCES)/goshawk_mfb.v | grep -c '^>') -eq 2
	$(call lowpower_eq_top,$(LOWPOWER_EQ_FAULT_DIR)/ce_we_swapped,$(LOWPOWER_EQ_FAULT_SOURCES)/goshawk_mfb.v)
	$(call lowpower_eq_expect_difference,$(LOWPOWER_EQ_FAULT_DIR)/ce_we_swapped,ce_we_swapped)

	sed 's/ENA | SE/ENA \& SE/' sim/ICGx1_ASAP7_75t_L.v > $(LOWPOWER_EQ_FAULT_SOURCES)/ICGx1_ASAP7_75t_L.v
	! cmp -s sim/ICGx1_ASAP7_75t_L.v $(LOWPOWER_EQ_FAULT_SOURCES)/ICGx1_ASAP7_75t_L.v
	$(call lowpower_eq_gate,$(LOWPOWER_EQ_FAULT_DIR)/gate_model_and,64x256,$(LOWPOWER_EQ_FAULT_SOURCES)/ICGx1_ASAP7_75t_L.v)
	$(call lowpower_eq_expect_difference,$(LOWPOWER_EQ_FAULT_DIR)/gate_model_and,gate_model_and)
