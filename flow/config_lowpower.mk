# Goshawk-MFB release 1.3, the SRAM clock gates: release 1.0's layout
# settings, on the same outline, pins and grid, with the changes below

LOWPOWER_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LOWPOWER_SETTINGS)/config.mk

# Clock tree: every SRAM is clocked through its own gate, which the tree
# step hangs ahead of the registers in place of the macro's pin
export SRAM_CLOCK_GATES = 7
