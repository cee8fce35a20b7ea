# Goshawk-MFB release 1.2, the 1.15 GHz speed grade: release 1.0's layout
# settings, on the same outline, pins and grid, with the changes below

GRADE_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_SETTINGS)/config.mk
