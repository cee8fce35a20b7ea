# Own sign-off: the checks that the sign-off command does not make

OWN_DIR := build/own-signoff
OWN_FAULT_DIR := $(OWN_DIR)/faults
OWN_OUT ?= $(OWN_DIR)
OWN = python3 scripts/own_signoff.py
OWN_TIMEOUT ?= 1800
# Starting utilization as a fraction, where a release's outline sets its own
OWN_START_UTILIZATION ?=

# The final database, else the newest stage that the flow has written
OWN_STAGES := 6_final 5_route 5_3_fillcell 5_2_route 5_2_drt 5_1_grt 4_cts 3_place
OWN_DB ?= $(firstword $(wildcard $(OWN_STAGES:%=$(FLOW_RESULTS)/%.odb)) $(FLOW_RESULTS)/6_final.odb)
OWN_NETLIST ?= $(NETLIST)
OWN_RESULTS ?= $(FLOW_RESULTS)
SIMULATION_MODELS := sim/ICGx1_ASAP7_75t_L.v sim/ICGx4_ASAP7_75t_SL.v sim/fakeram7_64x256.v sim/fakeram7_256x256.v sim/fakeram_256x128.v

.PHONY: scan-shift reset-xprop check-targets check-clock-tree check-pin-sides check-routed-slices own-signoff own-signoff-faults

# Scan shift through the layout netlist; SCAN_BREAK_CHAIN=N cuts one link of chain N
SCAN_BREAK_CHAIN ?=
SCAN_DIR = $(OWN_OUT)/scan
scan-shift:
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	{ python3 scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SCAN_DIR)/cells.v && \
	  DATABASE=$(OWN_DB) CHAIN_FILE=$(OWN_RESULTS)/scan_chains.tsv BREAK_CHAIN=$(SCAN_BREAK_CHAIN) \
	      LENGTH_FILE=$(SCAN_DIR)/chain_lengths.txt NETLIST=$(SCAN_DIR)/netlist.v \
	      timeout $(OWN_TIMEOUT) $(CHECK_SCRIPT) scripts/scan_netlist.tcl && \
	  timeout $(OWN_TIMEOUT) $(call gate_simulation,scan_shift_tb,tests/scan/scan_shift_tb.sv \
	      $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v $(SIMULATION_MODELS) $$(cat $(SCAN_DIR)/chain_lengths.txt)); \
	} > $(OWN_OUT)/scan_shift.log 2>&1; \
	$(OWN) items scan_shift $$? $(OWN_OUT)/scan_shift.log $(OWN_OUT)/scan_shift.items \
	    --expect scan_chain_0,scan_chain_1,scan_chain_2,scan_chain_3,scan_chain_4,scan_chain_5,scan_chain_6,scan_chain_7

# Four-state reset run of the RTL; XPROP_DROP_RESET=FILE:REGISTER runs it on
# a copy in which that register has lost its reset
XPROP_DROP_RESET ?=
XPROP_DIR = $(OWN_OUT)/xprop
XPROP_RTL = $(if $(XPROP_DROP_RESET),$$(cat $(XPROP_DIR)/rtl/files.txt),$(RTL_FILES))
reset-xprop:
	rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)
	{ $(if $(XPROP_DROP_RESET),python3 scripts/drop_reset.py design.json $(XPROP_DIR)/rtl \
	      --file $(word 1,$(subst :, ,$(XPROP_DROP_RESET))) --register $(word 2,$(subst :, ,$(XPROP_DROP_RESET))) && ) \
	  timeout $(OWN_TIMEOUT) $(call simulation,reset_xprop_tb,tests/xprop/reset_xprop_tb.sv \
	      $(XPROP_RTL) $(SIMULATION_MODELS)); \
	} > $(OWN_OUT)/reset_xprop.log 2>&1; \
	$(OWN) items reset_xprop $$? $(OWN_OUT)/reset_xprop.log $(OWN_OUT)/reset_xprop.items \
	    --expect xprop_cmd_valid,xprop_cmd_data,xprop_ring_out,xprop_scan_out,xprop_stimulus

# Starting utilization, 3:2 core and die, SLVT share
check-targets:
	mkdir -p $(OWN_OUT)
	DATABASE=$(OWN_DB) NETLIST=$(OWN_NETLIST) START_UTILIZATION=$(OWN_START_UTILIZATION) timeout $(OWN_TIMEOUT) $(CHECK_SCRIPT) scripts/check_targets.tcl \
	    > $(OWN_OUT)/targets.log 2>&1; \
	$(OWN) items targets $$? $(OWN_OUT)/targets.log $(OWN_OUT)/targets.items \
	    --expect starting_utilization,core_aspect,die_aspect,slvt_share

# Clock latency and skew at SS and FF
check-clock-tree:
	mkdir -p $(OWN_OUT)
	status=0; \
	for corner in SS FF; do \
	    CORNER=$$corner DATABASE=$(OWN_DB) SDC=$(abspath $(FLOW_SDC)) FLOW_HOME=$(FLOW_HOME) \
	        SPEF=$(OWN_OUT)/clock_tree_$$corner.spef \
	        timeout $(OWN_TIMEOUT) $(CHECK_SCRIPT) scripts/check_clock_tree.tcl \
	        > $(OWN_OUT)/clock_tree_$$corner.log 2>&1 || status=$$?; \
	done; \
	cat $(OWN_OUT)/clock_tree_SS.log $(OWN_OUT)/clock_tree_FF.log > $(OWN_OUT)/clock_tree.log; \
	$(OWN) items clock_tree $$status $(OWN_OUT)/clock_tree.log $(OWN_OUT)/clock_tree.items \
	    --expect clock_tree_clk_ss,clock_tree_ring_clk_ss,clock_tree_clk_ff,clock_tree_ring_clk_ff

# Pin sides, from the floorplan check
check-pin-sides:
	mkdir -p $(OWN_OUT)
	DATABASE=$(OWN_DB) RESULTS=$(OWN_RESULTS) CONFIG=$(abspath $(FLOW_CONFIG)) \
	    timeout $(OWN_TIMEOUT) $(CHECK_SCRIPT) scripts/check_floorplan.tcl > $(OWN_OUT)/pin_sides.log 2>&1; \
	$(OWN) floorplan pin_sides $$? $(OWN_OUT)/pin_sides.log $(OWN_OUT)/pin_sides.items

# Sliced registers in their slots, on the routed database
check-routed-slices:
	mkdir -p $(OWN_OUT)
	DATABASE=$(OWN_DB) RESULTS=$(OWN_RESULTS) \
	    timeout $(OWN_TIMEOUT) $(CHECK_SCRIPT) flow/check_slices.tcl > $(OWN_OUT)/slices.log 2>&1; \
	$(OWN) slices slices $$? $(OWN_OUT)/slices.log $(OWN_OUT)/slices.items

# All of them on copies of the database, its chain and slot files and the
# netlist, so that the flow can go on writing beside them
OWN_CHECKS := scan_shift reset_xprop targets clock_tree pin_sides slices
OWN_INPUTS := $(OWN_DIR)/inputs
own-signoff:
	rm -rf $(OWN_INPUTS) && mkdir -p $(OWN_INPUTS) && rm -f $(OWN_DIR)/*.items $(OWN_DIR)/summary.txt
	-cp $(OWN_DB) $(OWN_RESULTS)/scan_chains.tsv $(OWN_RESULTS)/slices.tsv $(OWN_NETLIST) $(OWN_INPUTS)/
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k scan-shift reset-xprop check-targets \
	    check-clock-tree check-pin-sides check-routed-slices OWN_OUT=$(OWN_DIR) \
	    OWN_DB=$(OWN_INPUTS)/$(notdir $(OWN_DB)) OWN_RESULTS=$(OWN_INPUTS) \
	    OWN_NETLIST=$(OWN_INPUTS)/$(notdir $(OWN_NETLIST)) SCAN_BREAK_CHAIN= XPROP_DROP_RESET=
	$(OWN) summary $(OWN_DIR) $(OWN_DB) $(OWN_INPUTS)/$(notdir $(OWN_DB)) $(OWN_CHECKS)

# Each check on its bad input: a cut scan chain, a register without its
# reset, a damaged copy of the database and a database from before the
# clock tree. Passes only when every check fails where it should.
OWN_PLACED_DB ?= $(FLOW_RESULTS)/3_place.odb
own-signoff-faults:
	rm -rf $(OWN_FAULT_DIR) && mkdir -p $(OWN_FAULT_DIR)
	DATABASE=$(OWN_DB) RESULTS=$(OWN_RESULTS) DAMAGED=$(abspath $(OWN_FAULT_DIR))/damaged.odb \
	    timeout $(OWN_TIMEOUT) $(CHECK_SCRIPT) scripts/damage_database.tcl > $(OWN_FAULT_DIR)/damage.log 2>&1
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift OWN_OUT=$(OWN_FAULT_DIR) OWN_DB=$(OWN_DB) SCAN_BREAK_CHAIN=3
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory reset-xprop OWN_OUT=$(OWN_FAULT_DIR) XPROP_DROP_RESET=rtl/goshawk_lane.v:out_q
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k check-targets check-pin-sides check-routed-slices \
	    OWN_OUT=$(OWN_FAULT_DIR) OWN_DB=$(OWN_FAULT_DIR)/damaged.odb
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-clock-tree OWN_OUT=$(OWN_FAULT_DIR) OWN_DB=$(OWN_PLACED_DB)
	$(OWN) faults $(OWN_FAULT_DIR) scan_shift:scan_chain_3 reset_xprop:xprop_cmd_data \
	    targets:starting_utilization,core_aspect,die_aspect,slvt_share pin_sides:pin_sides slices:slices \
	    clock_tree:clock_tree_clk_ss,clock_tree_ring_clk_ss,clock_tree_clk_ff,clock_tree_ring_clk_ff
