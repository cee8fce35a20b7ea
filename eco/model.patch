Binary files a/model/__pycache__/goshawk_model.cpython-311.pyc and b/model/__pycache__/goshawk_model.cpython-311.pyc differ
diff -ruN a/model/goshawk_model.py b/model/goshawk_model.py
--- a/model/goshawk_model.py
+++ b/model/goshawk_model.py
@@ -41,6 +41,7 @@
 FRAME_ERROR_COUNT = 0x0A
 BATCH_COUNT = 0x0B
 SOLVER_PAIR = 0x0C
+COMMAND_LIMIT = 0x0D
 
 # Macros by ring target
 HIST_A0 = 0
@@ -58,13 +59,28 @@
 INPUT_DROPPED = 1
 STATS_OVERRUN = 2
 CORE_RESET_SEEN = 3
+COMMAND_CLAMPED = 4
 ACTIVE_SET = 8
 SWAP_ARMED = 9
 SOLVER_BUSY = 10
 
+# CONTROL bits
+ADAPT_ENABLE = 0
+CLAMP_ENABLE = 1
+
 RESET_TAPS = [0x10000, 0, 0, 0, 0]
 RESET_BATCH_LENGTH = 0x03FF
 RESET_LOADING = 0x0100
+RESET_COMMAND_LIMIT = 0x7FFF
+MASK_LIMIT = 0x7FFF
+
+# Register map of each release: CONTROL bits, STATUS flags that a write
+# clears, whether COMMAND_LIMIT exists, and the result data bits that a
+# command ending with ERROR never carries
+RELEASES = {
+    "1.0": {"control": 0x1, "flags": 0xF, "limit": False, "error_clear": 0},
+    "1.1": {"control": 0x3, "flags": 0x1F, "limit": True, "error_clear": MASK_LIMIT},
+}
 
 # A pass ends at most 9 + 16 + 528 cycles after its frame's last beat, so
 # 600 idle cycles always see it done, and a frame start after at most 100
@@ -89,6 +105,10 @@
 RING_MIN_CYCLES = 300
 RING_REQUEST_CYCLES = 1200
 
+# A register write executes within a few cycles of its synchronized request,
+# so a background write has certainly taken effect by this many cycles.
+RING_WRITE_CYCLES = RING_REQUEST_CYCLES + 16
+
 
 class ScenarioError(Exception):
     """The scenario makes an outcome depend on timing that is not certain."""
@@ -122,12 +142,19 @@
     return (op & 0xF) << 44 | (target & 0xF) << 40 | (address & 0xFF) << 32 | (data & MASK32)
 
 
-def lane(residual, old, taps):
+def clamp(command, limit):
+    """Command after the clamp. limit is None while the clamp is off."""
+    if limit is None:
+        return command
+    return max(-limit, min(limit, command))
+
+
+def lane(residual, old, taps, limit=None):
     """One mode through a lane: returns (command, new history word)."""
     pol = sat16(residual + signed(old >> 112, 16))
     operands = [pol] + [signed(old >> (16 * j), 16) for j in range(4)]
     total = sum(tap * operand for tap, operand in zip(taps, operands))
-    command = sat16((total + (1 << 15)) >> 16)
+    command = clamp(sat16((total + (1 << 15)) >> 16), limit)
 
     new = pol & MASK16
     new |= (old & ((1 << 80) - 1)) << 16
@@ -141,17 +168,23 @@
 
 
 class Command:
-    """Expected command pair of one accepted beat."""
+    """Expected command pair of one accepted beat.
+
+    alternative is the pair under the new clamp setting of a background
+    register write that may or may not have taken effect at this beat.
+    """
 
-    def __init__(self, cycle, data, optional=False):
+    def __init__(self, cycle, data, optional=False, alternative=None):
         self.cycle = cycle
         self.data = data
         self.optional = optional
+        self.alternative = alternative
 
 
 class GoshawkModel:
 
-    def __init__(self):
+    def __init__(self, release="1.1"):
+        self.register_map = RELEASES[release]
         self.cycle = 0
         self.commands = []
         self.staging = 0
@@ -167,6 +200,7 @@
 
     def _reset_core(self):
         self.control = 0
+        self.command_limit = RESET_COMMAND_LIMIT
         self.batch_length = RESET_BATCH_LENGTH
         self.loading = RESET_LOADING
         self.default_taps = list(RESET_TAPS)
@@ -183,6 +217,7 @@
 
         # Init sweep
         self.history = [[0] * 64 for _ in range(4)]
+        self.history_open = {}
         init_word = tap_word(RESET_TAPS, RESET_TAPS)
         self.taps = [init_word] * 256
         self.acc_lo = [0] * 256
@@ -247,6 +282,8 @@
             raise ScenarioError("residual port used before the first ring command")
         cycle = self.cycle
         self.cycle += 1
+        if self._write_phase(cycle) == "done":
+            self._resolve_write()
         self._retire_writebacks(cycle + 1)
         self._advance_pass(cycle)
         if not valid:
@@ -348,23 +385,116 @@
         address = pair & 63
         self._collide(read_edge, macro, certain)
         old = self.history[macro][address]
+        open_word = self.history_open.get((macro, address))
         taps = self.taps[self.active_set * PAIRS + pair]
+        limit = self._limit(self.control, self.command_limit)
+        phase = self._write_phase(cycle)
+
+        output, new, clamped = self._pair(data, old, taps, limit)
+        alternative = None
+        new_alternative = None
+        if open_word is not None:
+            if phase == "window" and self.background["kind"] == "setting":
+                raise ScenarioError("beat in a write window reads an open history word")
+            other_output, new_alternative, other_clamped = self._pair(data, open_word, taps, limit)
+            if (other_output, other_clamped) != (output, clamped):
+                raise ScenarioError("an open command of two frames ago reaches a POL value")
+
+        if phase == "window":
+            events = self.background["events"]
+            if self.background["kind"] == "setting":
+                alternative, new_alternative, new_clamped = self._pair(
+                    data, old, taps, self._limit(*self.background["setting"]))
+                events.append((clamped, new_clamped))
+            else:
+                events.append(clamped)
+        elif clamped:
+            self.flags |= 1 << COMMAND_CLAMPED
+            self.uncertain.discard("command_clamped")
+
+        if alternative == output:
+            alternative = None
+        if new_alternative == new:
+            new_alternative = None
+        write_macro = self.write_bank * 2 + (pair >> 6)
+        self.writebacks.append({"edge": cycle + WRITEBACK_EDGE, "macro": write_macro,
+                                "address": address, "word": new, "certain": certain,
+                                "alternative": new_alternative})
+        command = Command(cycle, output, optional=not certain, alternative=alternative)
+        self.commands.append(command)
+        return command
+
+    # Command clamp
 
+    def _limit(self, control, command_limit):
+        return command_limit if control >> CLAMP_ENABLE & 1 else None
+
+    def _pair(self, data, word, taps, limit):
+        """Both lanes of one beat: (command pair, new history word, clamped)."""
         new = 0
         output = 0
+        clamped = False
         for side in range(2):
             residual = signed(data >> (16 * side), 16)
-            command, word = lane(residual, (old >> (128 * side)) & MASK128,
-                                 unpack_taps(taps >> (90 * side)))
-            new |= word << (128 * side)
+            history = (word >> (128 * side)) & MASK128
+            lane_taps = unpack_taps(taps >> (90 * side))
+            command, lane_word = lane(residual, history, lane_taps, limit)
+            if limit is not None and command != lane(residual, history, lane_taps)[0]:
+                clamped = True
+            new |= lane_word << (128 * side)
             output |= (command & MASK16) << (16 * side)
+        return output, new, clamped
 
-        write_macro = self.write_bank * 2 + (pair >> 6)
-        self.writebacks.append({"edge": cycle + WRITEBACK_EDGE, "macro": write_macro,
-                                "address": address, "word": new, "certain": certain})
-        command = Command(cycle, output, optional=not certain)
-        self.commands.append(command)
-        return command
+    def _write_phase(self, cycle):
+        """Where a beat in cycle stands against a pending background register write.
+
+        Before RING_MIN_CYCLES the write has certainly not taken effect, from
+        RING_WRITE_CYCLES on it certainly has ("done"), and in between is its
+        window, in which a beat may see the old or the new setting.
+        """
+        background = self.background
+        if background is None or "events" not in background or background["result"] is not None:
+            return None
+        elapsed = cycle - background["cycle"]
+        if elapsed < RING_MIN_CYCLES:
+            return "before"
+        if elapsed < RING_WRITE_CYCLES:
+            return "window"
+        return "done"
+
+    def _resolve_write(self):
+        """Apply a background register write once it has certainly taken effect.
+
+        The write splits the beats of its window at one unknown point. The
+        flag is certain only if every split gives the same value; otherwise
+        STATUS is not compared until software clears the flag.
+        """
+        background = self.background
+        events = background["events"]
+        splits = range(len(events) + 1)
+        if background["kind"] == "setting":
+            if "command_clamped" in self.uncertain:
+                before = {False, True}
+            else:
+                before = {bool(self.flags >> COMMAND_CLAMPED & 1)}
+            outcomes = {flag or any(old for old, _ in events[:split])
+                        or any(new for _, new in events[split:])
+                        for flag in before for split in splits}
+            self.control, self.command_limit = background["setting"]
+        else:
+            # A set in the cycle of the clear wins, so the clamped command
+            # that the output register loads at the write's edge counts.
+            outcomes = {any(events[split:]) for split in splits}
+            self.flags &= ~(1 << COMMAND_CLAMPED)
+            self.uncertain.discard("command_clamped")
+
+        if len(outcomes) > 1:
+            self.uncertain.add("command_clamped")
+        elif True in outcomes:
+            self.uncertain.discard("command_clamped")
+        if True in outcomes:
+            self.flags |= 1 << COMMAND_CLAMPED
+        background["result"] = (OK, 0)
 
     def _collide(self, read_edge, macro, certain):
         kept = []
@@ -380,6 +510,11 @@
         for writeback in sorted(self.writebacks, key=lambda item: item["edge"]):
             if before_edge is None or writeback["edge"] < before_edge:
                 self.history[writeback["macro"]][writeback["address"]] = writeback["word"]
+                key = (writeback["macro"], writeback["address"])
+                if writeback.get("alternative") is None:
+                    self.history_open.pop(key, None)
+                else:
+                    self.history_open[key] = writeback["alternative"]
             else:
                 kept.append(writeback)
         self.writebacks = kept
@@ -515,14 +650,39 @@
         target = (word >> 40) & 0xF
         address = (word >> 32) & 0xFF
         shadow_write = op == WRITE_SRAM and target == TAPS and address >> 7 != self.active_set
-        if not (op in (NOP, RELOAD, READ_STAGE) or shadow_write):
+        register_write = op == WRITE_REG and self._clamp_write(address, word & MASK32)
+        if not (op in (NOP, RELOAD, READ_STAGE) or shadow_write or register_write):
             raise ScenarioError("background command whose effect depends on its timing")
         self.background = {"word": word, "cycle": self.cycle, "idle": 0, "result": None}
+        if register_write:
+            self.background["events"] = []
+            if address == STATUS:
+                self.background["kind"] = "clear"
+            else:
+                self.background["kind"] = "setting"
+                self.background["setting"] = self._setting_after(address, word & MASK32)
+
+    def _clamp_write(self, index, data):
+        """A register write that may run beside beats: it changes only the clamp."""
+        if not self.register_map["limit"]:
+            return False
+        if index == COMMAND_LIMIT:
+            return True
+        if index == CONTROL:
+            return (data ^ self.control) >> ADAPT_ENABLE & 1 == 0
+        return index == STATUS and data == 1 << COMMAND_CLAMPED
+
+    def _setting_after(self, index, data):
+        if index == CONTROL:
+            return data & self.register_map["control"], self.command_limit
+        return self.control, data & MASK_LIMIT
 
     def ring_join(self):
         background = self.background
         if background is None:
             raise ScenarioError("join without a background command")
+        if self._write_phase(self.cycle) is not None:
+            self._resolve_write()
         self.background = None
         self._settle()
         if background["result"] is not None:
@@ -591,7 +751,10 @@
 
     def _read_sram(self, target, address):
         self.staging = self._macro(target)[address] & ((1 << MACRO_BITS[target]) - 1)
-        self.staging_known = 0xFF if self._sram_certain(target, address) else 0
+        certain = self._sram_certain(target, address)
+        if target <= HIST_B1 and (target, address) in self.history_open:
+            certain = False
+        self.staging_known = 0xFF if certain else 0
 
     def _write_sram(self, target, address):
         if not self._sram_certain(target, address):
@@ -599,6 +762,16 @@
         if self.staging_known != 0xFF:
             raise ScenarioError("ring write of a staging register that is not certain")
         self._macro(target)[address] = self.staging & ((1 << MACRO_BITS[target]) - 1)
+        if target <= HIST_B1:
+            self.history_open.pop((target, address), None)
+
+    def error_clear_bits(self):
+        """Result data bits that read zero after ERROR, whose data is otherwise open.
+
+        The clamp's registers reach the result data (bits 14:0) only through a
+        READ_REG of their own index, so an ERROR never shows them.
+        """
+        return self.register_map["error_clear"]
 
     def status(self):
         value = self.flags
@@ -617,7 +790,7 @@
         if DEFAULT_TAP0 <= index < DEFAULT_TAP0 + 5:
             return OK, self.default_taps[index - DEFAULT_TAP0]
         if index == STATUS:
-            if self.uncertain & {"frame_error", "input_dropped"}:
+            if self.uncertain & {"frame_error", "input_dropped", "command_clamped"}:
                 return OK, None
             return OK, self.status()
         if index == FALLBACK_COUNT:
@@ -628,11 +801,13 @@
             return OK, self.batch_count
         if index == SOLVER_PAIR:
             return OK, None if self.solver_running else self.solver_pair
+        if index == COMMAND_LIMIT and self.register_map["limit"]:
+            return OK, self.command_limit
         return ERROR, None
 
     def _write_register(self, index, data):
         if index == CONTROL:
-            self.control = data & 1
+            self.control = data & self.register_map["control"]
         elif index == BATCH_LENGTH:
             self.batch_length = data & MASK16
         elif index == LOADING:
@@ -644,12 +819,14 @@
                 raise ScenarioError("default taps written while the solver runs")
             self.default_taps[index - DEFAULT_TAP0] = data & MASK18
         elif index == STATUS:
-            cleared = data & 0xF
+            cleared = data & self.register_map["flags"]
             self.flags &= ~cleared
             if cleared >> FRAME_ERROR & 1:
                 self.uncertain.discard("frame_error")
             if cleared >> INPUT_DROPPED & 1:
                 self.uncertain.discard("input_dropped")
+            if cleared >> COMMAND_CLAMPED & 1:
+                self.uncertain.discard("command_clamped")
         elif index == FALLBACK_COUNT:
             if self.solver_running:
                 raise ScenarioError("FALLBACK_COUNT cleared while the solver runs")
@@ -657,6 +834,8 @@
         elif index == FRAME_ERROR_COUNT:
             self.frame_error_count = 0
             self.uncertain.discard("frame_error_count")
+        elif index == COMMAND_LIMIT and self.register_map["limit"]:
+            self.command_limit = data & MASK_LIMIT
         else:
             return ERROR, None
         return OK, 0
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,6 +4,7 @@
 above it, and passes as written.
 """
 
+import copy
 import math
 import os
 import random
@@ -13,10 +14,11 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from goshawk_model import (  # noqa: E402
-    ABORTED, ACC_HI, ACC_LO, BATCH_COUNT, BATCH_LENGTH, CONTROL, ERROR, FALLBACK_COUNT,
-    FRAME_ERROR_COUNT, GoshawkModel, LOADING, OK, READ_REG, READ_SRAM,
-    READ_STAGE, REFUSED, RELOAD, STATUS, SWAP, TAPS, WRITE_REG, WRITE_SRAM,
-    WRITE_STAGE, command_word, lane, pack_taps, signed, unpack_taps,
+    ABORTED, ACC_HI, ACC_LO, BATCH_COUNT, BATCH_LENGTH, COMMAND_LIMIT, CONTROL, ERROR,
+    FALLBACK_COUNT, FRAME_ERROR_COUNT, GoshawkModel, HIST_B0, LOADING, OK, READ_REG,
+    READ_SRAM, READ_STAGE, REFUSED, RELOAD, RING_MIN_CYCLES, RING_WRITE_CYCLES, STATUS,
+    SWAP, ScenarioError, TAPS, WRITE_REG, WRITE_SRAM, WRITE_STAGE, clamp, command_word,
+    lane, pack_taps, signed, unpack_taps,
 )
 from goshawk_solver import Fallback, div, levinson, load, normalize, rha, solve_taps  # noqa: E402
 
@@ -368,7 +370,7 @@
     # Seen to fail with the reset value of BATCH_LENGTH listed as 0x00FF.
     def test_reset_values_masks_and_errors(self):
         model = fresh_model()
-        reset_values = [0, 0x03FF, 0x0100, 0x10000, 0, 0, 0, 0, 0x8, 0, 0, 0, 0]
+        reset_values = [0, 0x03FF, 0x0100, 0x10000, 0, 0, 0, 0, 0x8, 0, 0, 0, 0, 0x7FFF]
         for index, value in enumerate(reset_values):
             self.assertEqual(model.ring(command_word(READ_REG, address=index)), (OK, value))
         model.ring(command_word(WRITE_REG, address=BATCH_LENGTH, data=0xFFFFFFFF))
@@ -377,7 +379,7 @@
         self.assertEqual(model.ring(command_word(READ_REG, address=0x07)), (OK, 0x3FFFF))
         for word in (command_word(WRITE_REG, address=BATCH_COUNT),
                      command_word(WRITE_REG, address=0x0C),
-                     command_word(READ_REG, address=0x0D),
+                     command_word(READ_REG, address=0x0E),
                      command_word(READ_STAGE, address=8),
                      command_word(READ_SRAM, target=7),
                      command_word(WRITE_SRAM, target=0, address=64),
@@ -395,5 +397,166 @@
         self.assertEqual(model.ring(command_word(READ_STAGE, address=4)), (OK, 0))
 
 
+def ring(model, op, target=0, address=0, data=0):
+    return model.ring(command_word(op, target, address, data))
+
+
+def clamped_model(limit, control=2):
+    model = fresh_model()
+    ring(model, WRITE_REG, address=STATUS, data=0x8)
+    ring(model, WRITE_REG, address=COMMAND_LIMIT, data=limit)
+    ring(model, WRITE_REG, address=CONTROL, data=control)
+    return model
+
+
+def status(model):
+    return ring(model, READ_REG, address=STATUS)
+
+
+class ClampTest(unittest.TestCase):
+
+    # Seen to fail with the full-scale command expected at -32768.
+    def test_full_scale_and_zero_limits(self):
+        old = history_word([0] * 6, [0, 0])
+        unity = [0x10000, 0, 0, 0, 0]
+        self.assertEqual(lane(-32768, old, unity, 0x7FFF)[0], -32767)
+        self.assertEqual(lane(32767, old, unity, 0x7FFF)[0], 32767)
+        for residual in (-32768, -1, 1, 32767):
+            command, new = lane(residual, old, unity, 0)
+            self.assertEqual(command, 0)
+            self.assertEqual(signed(new >> 96, 16), 0)
+            self.assertEqual(signed(new, 16), residual)
+        self.assertEqual([clamp(value, 100) for value in (-101, -100, 100, 101)], [-100, -100, 100, 100])
+        self.assertEqual(clamp(-32768, None), -32768)
+
+    # Seen to fail with the residual of pair 5 at -32767, which the clamp passes.
+    def test_flag_set_only_by_a_changed_command(self):
+        model = clamped_model(0x7FFF)
+        first = full_frame(model, lambda pair: pair_data(32767 if pair == 3 else 0, 0), gap=20)
+        self.assertEqual(first[3].data, pair_data(32767, 0))
+        self.assertEqual(status(model), (OK, 0x0))
+        second = full_frame(model, lambda pair: pair_data(0, -32768 if pair == 5 else 0), gap=20)
+        self.assertEqual(second[5].data, pair_data(0, -32767))
+        self.assertEqual(status(model), (OK, 0x10))
+        self.assertEqual(ring(model, WRITE_REG, address=STATUS, data=0x10), (OK, 0))
+        self.assertEqual(status(model), (OK, 0x0))
+
+    # Seen to fail with CONTROL written as 3, which turns the clamp on.
+    def test_clamp_off_gives_release_1_0_commands(self):
+        before = GoshawkModel("1.0")
+        ring(before, READ_REG, address=STATUS)
+        ring(before, WRITE_REG, address=CONTROL, data=1)
+        model = clamped_model(5, control=1)
+        generator = random.Random(11)
+        for _ in range(4):
+            data = [generator.getrandbits(32) for _ in range(128)]
+            old = full_frame(before, lambda pair: data[pair], gap=600)
+            new = full_frame(model, lambda pair: data[pair], gap=600)
+            self.assertEqual([command.data for command in new], [command.data for command in old])
+        self.assertTrue(any(abs(signed(command.data, 16)) > 5 for command in new))
+        self.assertEqual(status(model)[1] >> 4 & 1, 0)
+
+    # Seen to fail with the third frame's residuals sent in the second frame.
+    def test_clamped_command_reaches_frame_n_plus_2(self):
+        model = clamped_model(100)
+        first = full_frame(model, lambda pair: pair_data(1000, -1000))
+        self.assertEqual(first[9].data, pair_data(100, -100))
+        self.assertEqual(ring(model, READ_SRAM, HIST_B0, 9), (OK, 0))
+        self.assertEqual(ring(model, READ_STAGE, address=3), (OK, 100))
+        self.assertEqual(ring(model, READ_STAGE, address=7), (OK, 0xFF9C))
+        second = full_frame(model, lambda pair: 0)
+        third = full_frame(model, lambda pair: pair_data(-50, 50))
+        self.assertEqual(second[9].data, 0)
+        self.assertEqual(third[9].data, pair_data(50, -50))
+
+    # Seen to fail with COMMAND_LIMIT written with 0xA5A5A5A5 expected to read 0xA5A5.
+    def test_clamp_registers(self):
+        model = fresh_model()
+        self.assertEqual(ring(model, READ_REG, address=CONTROL), (OK, 0))
+        self.assertEqual(ring(model, READ_REG, address=COMMAND_LIMIT), (OK, 0x7FFF))
+        for value, readback in ((0xFFFF8000, 0), (0xA5A5A5A5, 0x25A5), (0x7FFF, 0x7FFF)):
+            ring(model, WRITE_REG, address=COMMAND_LIMIT, data=value)
+            self.assertEqual(ring(model, READ_REG, address=COMMAND_LIMIT), (OK, readback))
+        for value, readback in ((0xFFFFFFFE, 2), (1, 1), (0xFFFFFFFF, 3), (0, 0)):
+            ring(model, WRITE_REG, address=CONTROL, data=value)
+            self.assertEqual(ring(model, READ_REG, address=CONTROL), (OK, readback))
+        self.assertEqual(ring(model, READ_REG, address=0x0E)[0], ERROR)
+        self.assertEqual(ring(model, WRITE_REG, address=0x0E, data=5)[0], ERROR)
+        self.assertEqual(ring(model, READ_REG, address=COMMAND_LIMIT), (OK, 0x7FFF))
+
+        before = GoshawkModel("1.0")
+        ring(before, READ_REG, address=STATUS)
+        self.assertEqual(ring(before, READ_REG, address=COMMAND_LIMIT)[0], ERROR)
+        ring(before, WRITE_REG, address=CONTROL, data=0xFFFFFFFF)
+        self.assertEqual(ring(before, READ_REG, address=CONTROL), (OK, 1))
+
+    # Seen to fail with the clear bits of release 1.1 set to 0x12, bits 1 and 4 alone.
+    def test_error_data_clear_of_clamp_fields(self):
+        self.assertEqual(fresh_model().error_clear_bits(), 0x7FFF)
+        self.assertEqual(GoshawkModel("1.0").error_clear_bits(), 0)
+
+    # Seen to fail with COMMAND_LIMIT expected to keep 7 through the core reset.
+    def test_core_reset_clears_the_clamp(self):
+        model = clamped_model(7, control=3)
+        full_frame(model, lambda pair: pair_data(1000, 0), gap=600)
+        self.assertEqual(status(model), (OK, 0x10))
+        model.reset_core(8)
+        model.idle(300)
+        self.assertEqual(status(model), (OK, 0x8))
+        self.assertEqual(ring(model, READ_REG, address=CONTROL), (OK, 0))
+        self.assertEqual(ring(model, READ_REG, address=COMMAND_LIMIT), (OK, 0x7FFF))
+        commands = full_frame(model, lambda pair: pair_data(1000, -32768))
+        self.assertEqual(commands[0].data, pair_data(1000, -32768))
+
+    # Seen to fail with the second frame sent after 700 idle cycles, where the write has taken effect.
+    def test_background_limit_write_gives_both_settings_in_its_window(self):
+        model = clamped_model(100)
+        ring(model, WRITE_REG, address=STATUS, data=0x10)
+        data = pair_data(1000, -1000)
+        model.ring_async(command_word(WRITE_REG, address=COMMAND_LIMIT, data=200))
+        before = full_frame(model, lambda pair: data)
+        model.idle(RING_MIN_CYCLES - 128)
+        window = full_frame(model, lambda pair: data)
+        model.idle(RING_WRITE_CYCLES - RING_MIN_CYCLES - 128)
+        self.assertEqual(model.ring_join(), (OK, 0))
+        after = full_frame(model, lambda pair: data)
+        self.assertEqual((before[0].data, before[0].alternative), (pair_data(100, -100), None))
+        self.assertEqual((window[0].data, window[0].alternative), (pair_data(100, -100), pair_data(200, -200)))
+        self.assertEqual((after[0].data, after[0].alternative), (pair_data(200, -200), None))
+        self.assertEqual(status(model), (OK, 0x10))
+
+        # Two frames on, an open command may reach a POL value only through saturation.
+        saturated = copy.deepcopy(model)
+        with self.assertRaises(ScenarioError):
+            full_frame(model, lambda pair: 0)
+        commands = full_frame(saturated, lambda pair: pair_data(32767, -32768))
+        self.assertEqual((commands[0].data, commands[0].alternative), (pair_data(200, -200), None))
+
+    # Seen to fail with the clamped run cut to seven frames, which may end before the clear.
+    def test_background_clear_of_the_flag(self):
+        clamped = pair_data(1000, -1000)
+        model = clamped_model(100)
+        model.ring_async(command_word(WRITE_REG, address=STATUS, data=0x10))
+        for _ in range(10):
+            full_frame(model, lambda pair: clamped)
+        self.assertEqual(model.ring_join(), (OK, 0))
+        self.assertEqual(status(model), (OK, 0x10))
+
+        model.ring_async(command_word(WRITE_REG, address=STATUS, data=0x10))
+        for number in range(10):
+            full_frame(model, lambda pair: clamped if number < 2 else 0)
+        self.assertEqual(model.ring_join(), (OK, 0))
+        self.assertEqual(status(model), (OK, 0x0))
+
+        full_frame(model, lambda pair: clamped)
+        model.ring_async(command_word(WRITE_REG, address=STATUS, data=0x10))
+        for _ in range(3):
+            full_frame(model, lambda pair: clamped)
+        self.assertEqual(model.ring_join(), (OK, 0))
+        self.assertEqual(status(model), (OK, None))
+        ring(model, WRITE_REG, address=STATUS, data=0x10)
+        self.assertEqual(status(model), (OK, 0x0))
+
+
 if __name__ == "__main__":
     unittest.main()
