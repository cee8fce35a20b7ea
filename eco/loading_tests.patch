The case files in this patch are written by the patched tests/gen_cases.py, never edited by hand.

diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -291,7 +291,7 @@
     unknown = 0x0E if current else 0x0D
 
     case.comment("Reset values")
-    reset_values = [0, 0x03FF, 0x0100, 0x10000, 0, 0, 0, 0, 0x8, 0, 0, 0, 0]
+    reset_values = [0, 0x03FF, 0x0080, 0x10000, 0, 0, 0, 0, 0x8, 0, 0, 0, 0]
     if current:
         reset_values.append(0x7FFF)
     for index, value in enumerate(reset_values):
@@ -823,7 +823,7 @@
 
     case.comment("Configuration and status after the reset")
     case.read_reg(STATUS, want=(OK, 0xB))
-    reset_values = [0, 0x03FF, 0x0100, 0x10000, 0, 0, 0, 0]
+    reset_values = [0, 0x03FF, 0x0080, 0x10000, 0, 0, 0, 0]
     for index, value in enumerate(reset_values):
         case.read_reg(index, want=(OK, value))
     for index in (FALLBACK_COUNT, BATCH_COUNT, SOLVER_PAIR):
@@ -840,7 +840,7 @@
     case.frame(pol_source(case, process), pairs=70)
     case.reset_core(40)
     case.read_reg(STATUS, want=(OK, 0x8))
-    case.read_reg(LOADING, want=(OK, 0x0100))
+    case.read_reg(LOADING, want=(OK, 0x0080))
     case.read_reg(DEFAULT_TAP0, want=(OK, 0x10000))
     case.read_reg(FRAME_ERROR_COUNT, want=(OK, 0))
     for _ in range(2):
diff -ruN a/tests/cases/core_reset.scn b/tests/cases/core_reset.scn
--- a/tests/cases/core_reset.scn
+++ b/tests/cases/core_reset.scn
@@ -2428,7 +2428,7 @@
 030000000000100100000000
 0400000000000000000003ff
 030000000000100200000000
-040000000000000000000100
+040000000000000000000080
 030000000000100300000000
 040000000000000000010000
 030000000000100400000000
@@ -2660,7 +2660,7 @@
 030000000000100800000000
 040000000000000000000008
 030000000000100200000000
-040000000000000000000100
+040000000000000000000080
 030000000000100300000000
 040000000000000000010000
 030000000000100a00000000
diff -ruN a/tests/cases/ring.scn b/tests/cases/ring.scn
--- a/tests/cases/ring.scn
+++ b/tests/cases/ring.scn
@@ -5,7 +5,7 @@
 030000000000100100000000
 0400000000000000000003ff
 030000000000100200000000
-040000000000000000000100
+040000000000000000000080
 030000000000100300000000
 040000000000000000010000
 030000000000100400000000
diff -ruN a/tests/cases/ring_1_0.scn b/tests/cases/ring_1_0.scn
--- a/tests/cases/ring_1_0.scn
+++ b/tests/cases/ring_1_0.scn
@@ -5,7 +5,7 @@
 030000000000100100000000
 0400000000000000000003ff
 030000000000100200000000
-040000000000000000000100
+040000000000000000000080
 030000000000100300000000
 040000000000000000010000
 030000000000100400000000
