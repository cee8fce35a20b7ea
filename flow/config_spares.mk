# Goshawk-MFB release 1.4, the spare cells: release 1.3's layout settings,
# on the same outline, pins and grid, with spare islands placed after the
# first global placement

SPARES_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SPARES_SETTINGS)/config_lowpower.mk

# Spare islands ahead of the scan chains; held from the tree on
export POST_GLOBAL_PLACE_TCL = $(SPARES_SETTINGS)/place_spares.tcl
export SPARE_CELLS = 1
