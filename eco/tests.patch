diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -111,8 +111,10 @@
      - field
    * - 31:0
      - ``cmd_data``
-   * - 62:32
+   * - 61:32
      - line index of the ``BEAT`` that produced it
+   * - 62
+     - alternative: the pair under the new setting of a background clamp write
    * - 63
      - optional: the command may be missing
 
@@ -123,6 +125,15 @@
 after the first cycle of a core reset, and on zero frame starts near the end of
 an init sweep, which may or may not be accepted.
 
+A beat in the window of a background clamp write (see below) has a second
+entry with the alternative bit, right after its first. The first holds the pair
+under the old setting and the second the pair under the new one, and the two
+differ in both commands. The testbench accepts either, so that both commands of
+a pair follow one setting. It also requires the old setting for every pair
+loaded up to the second ``clk`` edge after the write's update, the new setting
+for every pair loaded after the capture that returned the write's result, and
+one change only.
+
 Timing in the model
 -------------------
 
@@ -152,6 +163,14 @@
   runs. It is answered ``ABORTED`` after a core reset only if its request was
   certainly up (1,200 cycles after ``RING_ASYNC``) and it was certainly still
   waiting for idle cycles at the reset.
+* A background command may also be a clamp write: ``COMMAND_LIMIT``,
+  ``CONTROL`` with ``adapt_enable`` unchanged, or ``STATUS`` clearing
+  ``command_clamped`` alone. It takes effect between 300 and 1,216 cycles after
+  ``RING_ASYNC``, and the beats in between form its window. The flag is
+  compared only where every split of the window gives one value. A window's
+  command reaches the POL value of two frames later, so the generator makes
+  that frame's residual saturate (+32767 on a positive command, -32768 on a
+  negative one) to give one POL value under both settings.
 
 Cases
 -----
@@ -197,6 +216,15 @@
        point. One frame of zeros completes the batch, ``RELOAD`` and
        ``SWAP`` are refused during the run and ``RELOAD`` while the swap is
        armed, and frames then run on the solved and default taps.
+   * - ``clamp``
+     - the clamp registers with their masks and the first unknown index, the
+       clamp off with a limit of 5, on at 0x7FFF (+32767 kept, -32768 to
+       -32767), at 0 and at 2650 (commands of exactly the limit, of one more
+       and far beyond), limit and enable written within a frame, three clamp
+       writes in the background with their windows, the flag cleared during
+       a run of clamped beats and without one, a clamp that moves the POL
+       values and lags of two frames later (read back with the history words),
+       and a core reset with the clamp on (release 1.1 only).
    * - ``core_reset``
      - a core reset of 8 cycles in mid-frame while a background ``RELOAD``
        waits (answered ``ABORTED``), beats during the reset and the sweep, a
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -2,6 +2,7 @@
 """Generate the testbench cases in tests/cases/ from the reference model."""
 
 import argparse
+import copy
 import filecmp
 import math
 import os
@@ -13,12 +14,12 @@
 sys.path.insert(0, os.path.join(ROOT, "model"))
 
 from goshawk_model import (  # noqa: E402
-    ABORTED, ACC_HI, ACC_LO, BATCH_COUNT, BATCH_LENGTH, CONTROL, DEFAULT_TAP0,
-    ERROR, FALLBACK_COUNT, FRAME_ERROR_COUNT, GoshawkModel, HIST_A0, HIST_A1,
-    HIST_B0, HIST_B1, LOADING, MACRO_BITS, MACRO_WORDS, NOP, OK, READ_REG,
-    READ_SRAM, READ_STAGE, REFUSED, RELOAD, SOLVER_PAIR, STATUS, SWAP,
-    SWEEP_DONE_CYCLES, TAPS, WRITE_REG, WRITE_SRAM, WRITE_STAGE, command_word,
-    sat16, signed, tap_word,
+    ABORTED, ACC_HI, ACC_LO, BATCH_COUNT, BATCH_LENGTH, COMMAND_LIMIT, CONTROL,
+    DEFAULT_TAP0, ERROR, FALLBACK_COUNT, FRAME_ERROR_COUNT, GoshawkModel,
+    HIST_A0, HIST_A1, HIST_B0, HIST_B1, LOADING, MACRO_BITS, MACRO_WORDS, NOP,
+    OK, READ_REG, READ_SRAM, READ_STAGE, REFUSED, RELOAD, RING_MIN_CYCLES,
+    RING_WRITE_CYCLES, SOLVER_PAIR, STATUS, SWAP, SWEEP_DONE_CYCLES, TAPS,
+    WRITE_REG, WRITE_SRAM, WRITE_STAGE, command_word, sat16, signed, tap_word,
 )
 from goshawk_solver import Fallback, load, solve_taps  # noqa: E402
 
@@ -54,9 +55,9 @@
 
 class Case:
 
-    def __init__(self, name):
+    def __init__(self, name, release="1.1"):
         self.name = name
-        self.model = GoshawkModel()
+        self.model = GoshawkModel(release)
         self.lines = [HEADER]
         self.count = 0
         self.expected = []
@@ -76,6 +77,7 @@
         command = self.model.beat(valid, frame_start, data & MASK32)
         if command is not None:
             self.expected.append((line, command))
+        return command
 
     def idle(self, cycles):
         if cycles:
@@ -154,13 +156,15 @@
         """
         gaps = gaps or {}
         actions = actions or {}
+        commands = []
         for pair in range(pairs):
             if pair in actions:
                 actions[pair]()
             self.idle(gaps.get(pair, 0))
             frame_start = int(start and pair == 0)
-            self.beat(1, frame_start, source(pair, frame_start))
+            commands.append(self.beat(1, frame_start, source(pair, frame_start)))
         self.idle(after)
+        return commands
 
     def residual_for(self, pair, frame_start, pols):
         """res_data that gives the two modes of a pair the wanted POL values.
@@ -185,6 +189,9 @@
             for line, command in self.expected:
                 value = int(command.optional) << 63 | line << 32 | command.data
                 expected.write("%016x\n" % value)
+                if command.alternative is not None:
+                    value = int(command.optional) << 63 | 1 << 62 | line << 32 | command.alternative
+                    expected.write("%016x\n" % value)
 
 
 class PolProcess:
@@ -273,7 +280,11 @@
 # Cases
 
 def case_ring():
-    case = Case("ring")
+    # This case checks the register map of release 1.0, in which 0x0D is
+    # unknown and CONTROL has one bit. On the RTL of release 1.1 it ends at the
+    # read of 0x0D, which 1.1 answers with OK. The clamp case checks the map
+    # of release 1.1.
+    case = Case("ring", release="1.0")
     generator = random.Random(1101)
 
     case.comment("Reset values")
@@ -779,9 +790,260 @@
     case.end()
     return case
 
+
+def pair_values(data):
+    return [signed(data, 16), signed(data >> 16, 16)]
+
+
+def clamp_frame_check(name, commands, rule):
+    """Fail generation if a frame's commands break the rule(pair, values)."""
+    for pair, command in enumerate(commands):
+        if not rule(pair, pair_values(command.data)):
+            raise AssertionError("clamp: %s, pair %d gives %s" % (name, pair, pair_values(command.data)))
+
+
+def case_clamp():
+    case = Case("clamp")
+    generator = random.Random(8808)
+    case.read_reg(STATUS, want=(OK, 0x8))
+    case.write_reg(STATUS, 0x8)
+
+    def signed_value(low, high):
+        return generator.randint(low, high) * generator.choice([1, -1])
+
+    def steered(targets):
+        return lambda pair, frame_start: case.residual_for(pair, frame_start, targets(pair))
+
+    def large(low, high=30000):
+        # Even modes positive and odd modes negative, so that a command that is
+        # open after a write window keeps its sign under both settings.
+        return steered(lambda pair: [generator.randint(low, high), -generator.randint(low, high)])
+
+    def saturating(pair, frame_start):
+        return pair_data(32767, -32768)
+
+    case.comment("Clamp registers: reset values, masks, CONTROL bits apart, unknown indices")
+    case.read_reg(CONTROL, want=(OK, 0))
+    case.read_reg(COMMAND_LIMIT, want=(OK, 0x7FFF))
+    for value, readback in ((0xFFFF8000, 0), (0xA5A5A5A5, 0x25A5), (0x5A5A5A5A, 0x5A5A),
+                            (0xFFFFFFFF, 0x7FFF), (0x00000123, 0x0123)):
+        case.write_reg(COMMAND_LIMIT, value)
+        case.read_reg(COMMAND_LIMIT, want=(OK, readback))
+    for value, readback in ((0x2, 0x2), (0x1, 0x1), (0x3, 0x3), (0xFFFFFFFC, 0x0),
+                            (0xFFFFFFFE, 0x2), (0xFFFFFFFD, 0x1), (0x0, 0x0)):
+        case.write_reg(CONTROL, value)
+        case.read_reg(CONTROL, want=(OK, readback))
+    for index in (0x0E, 0x0F, 0x10, 0xFF):
+        case.read_reg(index, want=(ERROR,))
+        case.write_reg(index, 0xFFFFFFFF, want=(ERROR,))
+    case.read_reg(COMMAND_LIMIT, want=(OK, 0x0123))
+    case.read_reg(CONTROL, want=(OK, 0))
+    case.write_reg(STATUS, 0x10)
+    case.read_reg(STATUS, want=(OK, 0x0))
+
+    case.comment("Clamp off with a limit of 5 and adaptation on: the commands of release 1.0")
+    case.set_default_taps([q16(1.25), q16(0.25), q16(-0.125), q16(0.0625), q16(-0.03125)])
+    case.ring(RELOAD, want=(OK, 0))
+    case.ring(SWAP, want=(OK, 0))
+    case.write_reg(COMMAND_LIMIT, 5)
+    case.write_reg(CONTROL, 1)
+    process = PolProcess(8809, amplitude=12000)
+    overrides = {0: 32767, 1: -32768, 200: 32767, 201: -32768}
+    for _ in range(3):
+        commands = case.frame(pol_source(case, process, overrides), after=PASS_GAP)
+    if max(max(abs(value) for value in pair_values(command.data)) for command in commands) < 30000:
+        raise AssertionError("clamp: no large command with the clamp off")
+    case.read_reg(STATUS, want=(OK, 0x100))
+    case.read_reg(BATCH_COUNT, want=(OK, 3))
+
+    case.comment("Clamp on at 0x7FFF, adaptation off: +32767 passes and sets no flag")
+    case.write_reg(COMMAND_LIMIT, 0x7FFF)
+    case.write_reg(CONTROL, 2)
+    positive = steered(lambda pair: [32767 if pair % 16 == 3 else generator.randint(-3000, 3000),
+                                     generator.randint(-3000, 3000)])
+    for _ in range(3):
+        commands = case.frame(positive, after=PASS_GAP)
+    clamp_frame_check("0x7FFF", commands, lambda pair, values: pair % 16 != 3 or values[0] == 32767)
+    case.read_reg(STATUS, want=(OK, 0x100))
+    case.read_reg(BATCH_COUNT, want=(OK, 3))
+
+    case.comment("Clamp on at 0x7FFF: -32768 becomes -32767 and sets the flag")
+    negative = steered(lambda pair: [generator.randint(-3000, 3000),
+                                     -32768 if pair % 16 == 5 else generator.randint(-3000, 3000)])
+    commands = case.frame(negative, after=20)
+    clamp_frame_check("0x7FFF", commands, lambda pair, values: pair % 16 != 5 or values[1] == -32767)
+    case.read_reg(STATUS, want=(OK, 0x110))
+
+    case.comment("Limit 0: every command is 0")
+    case.write_reg(STATUS, 0x10)
+    case.write_reg(COMMAND_LIMIT, 0)
+    commands = case.frame(pol_source(case, process), after=20)
+    clamp_frame_check("limit 0", commands, lambda pair, values: values == [0, 0])
+    case.read_reg(STATUS, want=(OK, 0x110))
+
+    case.comment("Unity taps in set 0 from the next frame start, so a command is its clamped POL value")
+    case.set_default_taps([0x10000, 0, 0, 0, 0])
+    case.ring(RELOAD, want=(OK, 0))
+    case.ring(SWAP, want=(OK, 0))
+    case.write_reg(COMMAND_LIMIT, 0x7FFF)
+    case.frame(pol_source(case, process), after=20)
+    case.write_reg(STATUS, 0x10)
+
+    limit = 2650
+    case.comment("Limit %d: commands of exactly plus and minus the limit are not clamped" % limit)
+    case.write_reg(COMMAND_LIMIT, limit)
+    edge = steered(lambda pair: [limit, -limit] if pair % 8 == 1 else
+                   [-limit, limit] if pair % 8 == 2 else
+                   [generator.randint(-limit, limit), generator.randint(-limit, limit)])
+    commands = case.frame(edge, after=20)
+    clamp_frame_check("limit", commands, lambda pair, values: pair % 8 != 1 or values == [limit, -limit])
+    case.read_reg(STATUS, want=(OK, 0x0))
+
+    case.comment("Limit %d: one above the limit and far above are clamped" % limit)
+    beyond = steered(lambda pair: [limit + 1, -limit - 1] if pair % 8 == 1 else
+                     [signed_value(0, 30000), signed_value(0, 30000)])
+    commands = case.frame(beyond, after=20)
+    clamp_frame_check("limit", commands, lambda pair, values: pair % 8 != 1 or values == [limit, -limit])
+    clamp_frame_check("limit", commands, lambda pair, values: max(map(abs, values)) <= limit)
+    case.read_reg(STATUS, want=(OK, 0x10))
+
+    case.comment("Limit and enable written within a frame; the port is idle while each write runs")
+    changes = {40: lambda: case.write_reg(COMMAND_LIMIT, 1000),
+               80: lambda: case.write_reg(CONTROL, 0),
+               110: lambda: case.write_reg(CONTROL, 2)}
+    targets = {}
+
+    def split_targets(pair):
+        targets[pair] = [generator.randint(3000, 30000), -generator.randint(3000, 30000)]
+        return targets[pair]
+
+    commands = case.frame(steered(split_targets), actions=changes, after=20)
+
+    def split_rule(pair, values):
+        if pair < 40:
+            return values == [limit, -limit]
+        if 80 <= pair < 110:
+            return values == targets[pair]
+        return values == [1000, -1000]
+
+    clamp_frame_check("split", commands, split_rule)
+    case.frame(pol_source(case, process), after=20)
+
+    def window(name, command, setting):
+        """A clamp setting written in the background around one frame of beats.
+
+        The write takes effect between RING_MIN_CYCLES and RING_WRITE_CYCLES
+        after it starts, so only the frame in that span may see either
+        setting. Its open commands reach the POL values of the frame two
+        frames later, whose residuals saturate so that both give one value.
+        """
+        case.comment("%s in the background: one frame before, one frame in the window" % name)
+        case.ring_async(WRITE_REG, address=command, data=setting)
+        case.idle(RING_MIN_CYCLES - 128)
+        case.frame(large(4000))
+        commands = case.frame(large(4000))
+        for command in commands:
+            old, new = command.data, command.alternative
+            if new is None or old & 0xFFFF == new & 0xFFFF or old >> 16 == new >> 16:
+                raise AssertionError("clamp: %s, a window pair does not show its setting" % name)
+        case.idle(RING_WRITE_CYCLES - RING_MIN_CYCLES - 128)
+        case.ring_join(want=(OK, 0))
+        case.comment("%s: frames on the new setting, the second with saturating residuals" % name)
+        case.frame(large(4000))
+        case.frame(saturating)
+        case.frame(pol_source(case, process), after=20)
+
+    case.write_reg(CONTROL, 2)
+    window("Limit from 1000 to 3000", COMMAND_LIMIT, 3000)
+    window("Clamp turned off", CONTROL, 0)
+    window("Clamp turned on", CONTROL, 2)
+    case.read_reg(COMMAND_LIMIT, want=(OK, 3000))
+    case.read_reg(STATUS, want=(OK, 0x10))
+
+    case.comment("Flag cleared in the background during a run of clamped beats: it stays set")
+    case.ring_async(WRITE_REG, address=STATUS, data=0x10)
+    for _ in range(RING_WRITE_CYCLES // 128 + 2):
+        commands = case.frame(large(4000))
+        clamp_frame_check("clear", commands, lambda pair, values: values == [3000, -3000])
+    case.ring_join(want=(OK, 0))
+    case.read_reg(STATUS, want=(OK, 0x10))
+
+    case.comment("Flag cleared in the background with no clamped beat: it clears")
+    case.ring_async(WRITE_REG, address=STATUS, data=0x10)
+    for _ in range(3):
+        case.frame(steered(lambda pair: [generator.randint(-3000, 3000), generator.randint(-3000, 3000)]))
+    case.idle(RING_WRITE_CYCLES)
+    case.ring_join(want=(OK, 0))
+    case.read_reg(STATUS, want=(OK, 0x0))
+
+    case.comment("Feedback: a clamp in one frame moves the POL values and lags two frames on")
+    case.ring(SWAP, want=(OK, 0))
+    case.write_reg(COMMAND_LIMIT, 1500)
+    case.write_reg(CONTROL, 3)
+    case.frame(pol_source(case, process), after=PASS_GAP)
+    reference = copy.deepcopy(case.model)
+    reference.control = 1
+    watched = (6, 7, 100, 201)
+    frames = []
+    for number in range(3):
+        residuals = [signed_value(0, 2000) for _ in range(256)]
+        if number == 0:
+            for mode in watched:
+                residuals[mode] = 20000 if mode % 2 == 0 else -20000
+        data = [pair_data(residuals[2 * pair], residuals[2 * pair + 1]) for pair in range(128)]
+        frames.append(case.frame(lambda pair, frame_start, data=data: data[pair], after=PASS_GAP))
+        unclamped = [reference.beat(1, pair == 0, data[pair]) for pair in range(128)]
+        reference.idle(PASS_GAP)
+    for mode in watched:
+        clamped = pair_values(frames[0][mode // 2].data)[mode % 2]
+        later = pair_values(frames[2][mode // 2].data)[mode % 2]
+        without = pair_values(unclamped[mode // 2].data)[mode % 2]
+        if abs(clamped) != 1500 or later == without or case.model.lags(mode) == reference.lags(mode):
+            raise AssertionError("clamp: mode %d shows no feedback of its clamp" % mode)
+    case.read_reg(BATCH_COUNT, want=(OK, 7))
+    for mode in (6, 7, 201):
+        case.read_word(ACC_LO, mode)
+        case.read_word(ACC_HI, mode, segments=range(3))
+
+    case.comment("History words of pair 3 after the three frames, commands in bits 127:96")
+    for bank in (case.model.read_bank, case.model.write_bank):
+        case.read_word(bank * 2, 3, segments=(0, 3, 4, 7))
+    case.read_reg(STATUS, want=(OK, 0x110))
+    case.write_reg(CONTROL, 2)
+
+    case.comment("Core reset in mid-frame with the clamp on and the flag set")
+    case.write_reg(COMMAND_LIMIT, 100)
+    case.frame(large(4000), after=20)
+    case.read_reg(STATUS, want=(OK, 0x110))
+    case.frame(large(4000), pairs=50)
+    case.reset_core(8)
+    case.idle(SWEEP_DONE_CYCLES + 8)
+    case.read_reg(STATUS, want=(OK, 0x8))
+    case.read_reg(CONTROL, want=(OK, 0))
+    case.read_reg(COMMAND_LIMIT, want=(OK, 0x7FFF))
+
+    case.comment("Commands after the reset are not clamped, -32768 included")
+    full_scale = {}
+
+    def full_scale_targets(pair):
+        if pair % 16 == 5:
+            full_scale[pair] = [32767, -32768]
+        else:
+            full_scale[pair] = [signed_value(101, 32000), signed_value(101, 32000)]
+        return full_scale[pair]
+
+    for _ in range(2):
+        commands = case.frame(steered(full_scale_targets))
+        clamp_frame_check("after reset", commands, lambda pair, values: values == full_scale[pair])
+    case.idle(20)
+    case.read_reg(STATUS, want=(OK, 0x8))
+    case.end()
+    return case
+
+
 CASES = [
     case_workload, case_adapt, case_ring, case_short_frames, case_tap_writes,
-    case_solver_limits, case_core_reset,
+    case_solver_limits, case_core_reset, case_clamp,
 ]
 
 
