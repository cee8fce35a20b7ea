# Goshawk-MFB layout settings

export DESIGN_NAME = goshawk_mfb
export DESIGN_NICKNAME = goshawk_mfb
export PLATFORM = asap7

FLOW_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SETTINGS)/..)

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/synth/goshawk_mfb.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export LAYOUT_SDC = $(PROJECT_ROOT)/constraints/flow.sdc

# Libraries: LVT first, SLVT where a path needs it, both corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LIBS = $(foreach macro,fakeram7_64x256 fakeram7_256x256 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SRAM_LEFS = $(foreach macro,fakeram7_64x256 fakeram7_256x256 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export ADDITIONAL_LEFS += $(SRAM_LEFS)
export ADDITIONAL_LIBS += $(SRAM_LIBS)

# Floorplan: outline from the scan-mapped netlist at 56%, 3:2
include $(FLOW_SETTINGS)/outline.mk
export IO_CONSTRAINTS = $(FLOW_SETTINGS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SETTINGS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SETTINGS)/slices.tcl

# Routing layers: signals on M2 to M7, M8 and M9 for the grid alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock trunks from M5 up, as the tree's wire estimate has it
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/pre_global_route.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/scan_stitch.tcl

# Clock tree and timing repair
# The tree is balanced, with its skew bounded (the builder's options come
# with the tools' commands), and the SRAM clocks are set ahead of it by hand
# after it.
export PRE_CTS_TCL = $(FLOW_SETTINGS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SETTINGS)/post_cts.tcl
# Hold is repaired to 20 ps, which leaves room for routing and for the top
# level's flat timing, where a block's hold reads a few ps worse.
export HOLD_SLACK_MARGIN = 20
# Setup is repaired to 20 ps after the tree: the routed block read 4 to 8 ps
# below the placement estimate (L64), and the statistics unit's multiplier
# paths ended at +24 ps in sign-off without the margin.
export SETUP_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SETTINGS)/pre_final.tcl
