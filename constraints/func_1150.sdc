# Release 1.2, the 1.15 GHz speed grade: release 1.1's func constraints with a
# core period of 869 ps. Port budgets keep their absolute values, since the
# abutted blocks and the chip do not change.
set core_period 869
source [file join [file dirname [info script]] func.sdc]
