# Goshawk-MFB release 1.5, the compact die: release 1.4's settings and spare
# islands on a die of at most 31,500 um2 with its own macro arrangement

COMPACT_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(COMPACT_SETTINGS)/config_spares.mk

# Floorplan
include $(COMPACT_SETTINGS)/outline_compact.mk
export MACRO_PLACEMENT_TCL = $(COMPACT_SETTINGS)/macros_compact.tcl
export POST_PDN_TCL = $(COMPACT_SETTINGS)/slices_compact.tcl
export SOUTH_PINS_CLEAR_OF_STRAPS = 1
# The accumulator macros face one channel, u_acc_lo mirrored
export MACRO_ORIENTATIONS = u_hist_a0 MY u_hist_b0 MY u_hist_a1 R0 u_hist_b1 R0 u_taps R0 u_acc_lo MY u_acc_hi R0

# Placement: release 1.4's islands by region
export SPARE_ISLANDS = lanes 9 history 6 statistics 8 solver 12 control 4 ring 1

# Power grid: M5 strap pairs every 10.8 um
export PDN_M5_PITCH = 10.8
export PDN_M5_OFFSET = 5.7
