diff -ruN a/model/goshawk_model.py b/model/goshawk_model.py
--- a/model/goshawk_model.py
+++ b/model/goshawk_model.py
@@ -67,6 +67,7 @@
 # CONTROL bits
 ADAPT_ENABLE = 0
 CLAMP_ENABLE = 1
+SWAP_HOLD = 2
 
 RESET_TAPS = [0x10000, 0, 0, 0, 0]
 RESET_BATCH_LENGTH = 0x03FF
@@ -80,6 +81,7 @@
 RELEASES = {
     "1.0": {"control": 0x1, "flags": 0xF, "limit": False, "error_clear": 0},
     "1.1": {"control": 0x3, "flags": 0x1F, "limit": True, "error_clear": MASK_LIMIT},
+    "1.6": {"control": 0x7, "flags": 0x1F, "limit": True, "error_clear": MASK_LIMIT},
 }
 
 # A pass ends at most 9 + 16 + 528 cycles after its frame's last beat, so
@@ -109,6 +111,12 @@
 # so a background write has certainly taken effect by this many cycles.
 RING_WRITE_CYCLES = RING_REQUEST_CYCLES + 16
 
+# A timed write takes effect at edge S + 3, and the testbench can have its
+# frame start sampled from edge S + 1 on (an offset of -2). A SWAP executed
+# in the same cycle arms one edge later, at S + 4.
+TIMED_OFFSETS = range(-2, 128)
+TIMED_SWAP_DELAY = 1
+
 
 class ScenarioError(Exception):
     """The scenario makes an outcome depend on timing that is not certain."""
@@ -183,7 +191,7 @@
 
 class GoshawkModel:
 
-    def __init__(self, release="1.1"):
+    def __init__(self, release="1.6"):
         self.register_map = RELEASES[release]
         self.cycle = 0
         self.commands = []
@@ -278,6 +286,19 @@
 
     def beat(self, valid, frame_start, data):
         """One clk cycle on the residual port. Returns a Command or None."""
+        timed = self._timed_pending()
+        if timed is None:
+            return self._beat(valid, frame_start, data)
+        if not (valid and frame_start):
+            raise ScenarioError("the entry after a timed write must be a frame start")
+        if timed["before"]:
+            timed["result"] = self._execute(timed["word"])
+            return self._beat(valid, frame_start, data)
+        command = self._beat(valid, frame_start, data)
+        timed["result"] = self._execute(timed["word"])
+        return command
+
+    def _beat(self, valid, frame_start, data):
         if self.phase == "power_up":
             raise ScenarioError("residual port used before the first ring command")
         cycle = self.cycle
@@ -362,14 +383,16 @@
             if gap > PASS_UNSTARTED_CYCLES:
                 self.uncertain.add("accumulators")
 
-        if self.swap_armed:
-            if self.solver_running or self.background is not None:
+        # A held swap stays armed
+        if self.swap_armed and not self.control >> SWAP_HOLD & 1:
+            if self.solver_running or self._background_writes_taps():
                 raise ScenarioError("swap at a frame start while the shadow set is written")
             self.active_set ^= 1
             self.swap_armed = False
 
-        # A batch that completed under an armed swap starts the solver now
-        if self.solver_waiting:
+        # A batch that completed under an armed swap starts the solver once
+        # the swap is taken
+        if self.solver_waiting and not self.swap_armed:
             self.solver_waiting = False
             self.solver_running = True
             self.solver_pair = 0
@@ -640,6 +663,65 @@
         self.cycle += RING_MIN_CYCLES
         return self._execute(word)
 
+    def _background_writes_taps(self):
+        return self.background is not None and self.background.get("kind") != "timed"
+
+    def ring_timed(self, word, offset):
+        """A CONTROL write or a SWAP placed against the next frame start.
+
+        offset counts edges from the edge at which a register write takes
+        effect to the edge that samples the frame start's beat. A write that
+        changes swap_hold alone is seen by that frame start from offset 0 on.
+        A SWAP arms one edge later, so from offset 1 on that frame start
+        already finds it armed, and below that the frame start decides on
+        the swap that was armed before and the SWAP arms the next one.
+        """
+        self._check_no_background()
+        self._settle()
+        op = (word >> 44) & 0xF
+        address = (word >> 32) & 0xFF
+        if op == SWAP:
+            if self.solver_running:
+                raise ScenarioError("a timed SWAP while the solver runs")
+            before = offset >= TIMED_SWAP_DELAY
+        elif op == WRITE_REG and address == CONTROL:
+            changed = (word & self.register_map["control"]) ^ self.control
+            if changed & ~(1 << SWAP_HOLD):
+                raise ScenarioError("a timed CONTROL write may change swap_hold alone")
+            before = offset >= 0
+        else:
+            raise ScenarioError("a timed command must be a CONTROL write or a SWAP")
+        if offset not in TIMED_OFFSETS:
+            raise ScenarioError("timed offset %d out of range" % offset)
+        self.background = {"word": word, "cycle": self.cycle, "idle": 0, "result": None,
+                           "kind": "timed", "before": before}
+
+    def _timed_pending(self):
+        background = self.background
+        if background is None or background.get("kind") != "timed" or background["result"] is not None:
+            return None
+        return background
+
+    def reset_ring(self):
+        """A ring reset alone, between commands: the core keeps everything."""
+        self._check_no_background()
+        self._settle()
+
+    def ring_cut(self, word, updated):
+        """A register write shifted into the ring and cut by a ring reset.
+
+        With the update sent just before the reset, the core has taken the
+        request before the reset acts and executes the write, and no result
+        comes back. Without the update the write never reaches the core.
+        """
+        self._check_no_background()
+        self._settle()
+        if (word >> 44) & 0xF != WRITE_REG:
+            raise ScenarioError("a command cut by a ring reset must be a register write")
+        self.cycle += RING_MIN_CYCLES
+        if updated:
+            self._execute(word)
+
     def ring_async(self, word):
         self._check_no_background()
         self._retire_writebacks()
@@ -669,7 +751,8 @@
         if index == COMMAND_LIMIT:
             return True
         if index == CONTROL:
-            return (data ^ self.control) >> ADAPT_ENABLE & 1 == 0
+            changed = (data & self.register_map["control"]) ^ self.control
+            return changed & (1 << ADAPT_ENABLE | 1 << SWAP_HOLD) == 0
         return index == STATUS and data == 1 << COMMAND_CLAMPED
 
     def _setting_after(self, index, data):
@@ -681,6 +764,8 @@
         background = self.background
         if background is None:
             raise ScenarioError("join without a background command")
+        if self._timed_pending() is not None:
+            raise ScenarioError("join before the frame start of a timed write")
         if self._write_phase(self.cycle) is not None:
             self._resolve_write()
         self.background = None
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -477,7 +477,7 @@
         for value, readback in ((0xFFFF8000, 0), (0xA5A5A5A5, 0x25A5), (0x7FFF, 0x7FFF)):
             ring(model, WRITE_REG, address=COMMAND_LIMIT, data=value)
             self.assertEqual(ring(model, READ_REG, address=COMMAND_LIMIT), (OK, readback))
-        for value, readback in ((0xFFFFFFFE, 2), (1, 1), (0xFFFFFFFF, 3), (0, 0)):
+        for value, readback in ((0xFFFFFFFE, 6), (1, 1), (0xFFFFFFFF, 7), (0, 0)):
             ring(model, WRITE_REG, address=CONTROL, data=value)
             self.assertEqual(ring(model, READ_REG, address=CONTROL), (OK, readback))
         self.assertEqual(ring(model, READ_REG, address=0x0E)[0], ERROR)
@@ -489,6 +489,10 @@
         self.assertEqual(ring(before, READ_REG, address=COMMAND_LIMIT)[0], ERROR)
         ring(before, WRITE_REG, address=CONTROL, data=0xFFFFFFFF)
         self.assertEqual(ring(before, READ_REG, address=CONTROL), (OK, 1))
+        clamped = GoshawkModel("1.1")
+        ring(clamped, READ_REG, address=STATUS)
+        ring(clamped, WRITE_REG, address=CONTROL, data=0xFFFFFFFF)
+        self.assertEqual(ring(clamped, READ_REG, address=CONTROL), (OK, 3))
 
     # Seen to fail with the clear bits of release 1.1 set to 0x12, bits 1 and 4 alone.
     def test_error_data_clear_of_clamp_fields(self):
@@ -558,5 +562,196 @@
         self.assertEqual(status(model), (OK, 0x0))
 
 
+# With every residual at +32767 each POL value saturates, so a command shows
+# only the tap set of its frame: unity taps in set 0, half taps in set 1.
+SATURATING = pair_data(32767, 32767)
+UNITY = pair_data(32767, 32767)
+HALF = pair_data(16384, 16384)
+
+
+def saturated_frame(model, gap=0):
+    return full_frame(model, lambda pair: SATURATING, gap=gap)
+
+
+def two_set_model():
+    """Half taps in the shadow set 1, no swap armed, the status clear."""
+    model = fresh_model()
+    ring(model, WRITE_REG, address=STATUS, data=0x8)
+    ring(model, WRITE_REG, address=0x03, data=0x8000)
+    ring(model, RELOAD)
+    return model
+
+
+def frame_set(test, commands):
+    """The tap set that every command of a saturated frame shows."""
+    sets = {command.data for command in commands}
+    test.assertEqual(len(sets), 1)
+    test.assertIn(sets.pop(), (UNITY, HALF))
+    return 0 if commands[0].data == UNITY else 1
+
+
+class HeldSwapTest(unittest.TestCase):
+
+    # Seen to fail with CONTROL written 0x4 in place of the clear, which keeps the hold.
+    def test_hold_keeps_the_swap_armed_until_cleared(self):
+        model = two_set_model()
+        self.assertEqual(ring(model, WRITE_REG, address=CONTROL, data=0x4), (OK, 0))
+        self.assertEqual(ring(model, SWAP), (OK, 0))
+        for _ in range(3):
+            self.assertEqual(frame_set(self, saturated_frame(model, gap=20)), 0)
+            self.assertEqual(status(model), (OK, 0x200))
+        ring(model, WRITE_REG, address=CONTROL, data=0x0)
+        self.assertEqual(frame_set(self, saturated_frame(model, gap=20)), 1)
+        self.assertEqual(status(model), (OK, 0x100))
+        self.assertEqual(frame_set(self, saturated_frame(model, gap=20)), 1)
+
+    # Seen to fail with the second SWAP expected to be refused.
+    def test_swap_and_reload_while_held(self):
+        model = two_set_model()
+        ring(model, WRITE_REG, address=0x03, data=0x4000)
+        ring(model, WRITE_REG, address=CONTROL, data=0x4)
+        self.assertEqual(ring(model, RELOAD), (OK, 0))
+        self.assertEqual(ring(model, SWAP), (OK, 0))
+        self.assertEqual(ring(model, SWAP), (OK, 0))
+        self.assertEqual(ring(model, RELOAD)[0], REFUSED)
+        self.assertEqual(frame_set(self, saturated_frame(model, gap=20)), 0)
+        ring(model, WRITE_REG, address=CONTROL, data=0x0)
+        commands = saturated_frame(model, gap=20)
+        self.assertEqual(commands[0].data, pair_data(8192, 8192))
+        self.assertEqual(status(model), (OK, 0x100))
+
+    # Seen to fail with the batch's frame sent before the SWAP, so that the solver starts at once.
+    def test_batch_completed_under_a_held_swap_waits(self):
+        model = two_set_model()
+        ring(model, WRITE_REG, address=BATCH_LENGTH, data=0)
+        ring(model, WRITE_REG, address=CONTROL, data=0x5)
+        ring(model, SWAP)
+        full_frame(model, lambda pair: pair_data(300, -200), gap=600)
+        self.assertEqual(ring(model, READ_REG, address=BATCH_COUNT), (OK, 1))
+        lags = model.lags(6)
+        self.assertEqual(lags[0], 90000)
+        for gap in (0, 7, 600):
+            full_frame(model, lambda pair: pair_data(-900, 700), gap=gap)
+            self.assertEqual(status(model), (OK, 0x200))
+            self.assertEqual(ring(model, READ_REG, address=BATCH_COUNT), (OK, 1))
+        self.assertEqual(model.lags(6), lags)
+
+        ring(model, WRITE_REG, address=CONTROL, data=0x1)
+        full_frame(model, lambda pair: 0, gap=20)
+        self.assertEqual(status(model), (OK, 0x500))
+        self.assertEqual(ring(model, SWAP)[0], REFUSED)
+        ring(model, WRITE_REG, address=CONTROL, data=0x0)
+        model.wait_solver()
+        self.assertEqual(status(model), (OK, 0x300))
+        self.assertEqual(ring(model, READ_REG, address=BATCH_COUNT), (OK, 0))
+        self.assertEqual(model.lags(6), [0] * 7)
+
+    # Seen to fail with the frame start of offset 0 expected to keep the old set.
+    def test_timed_write_against_the_frame_start(self):
+        for data, offset, held in ((0x0, 0, False), (0x0, -1, True), (0x0, -2, True),
+                                   (0x4, 0, True), (0x4, -1, False)):
+            model = two_set_model()
+            ring(model, WRITE_REG, address=CONTROL, data=0x4 - data)
+            ring(model, SWAP)
+            model.ring_timed(command_word(WRITE_REG, address=CONTROL, data=data), offset)
+            first = frame_set(self, saturated_frame(model, gap=20))
+            self.assertEqual(model.ring_join(), (OK, 0))
+            second = frame_set(self, saturated_frame(model, gap=20))
+            if held:
+                self.assertEqual((first, second), (0, 1 if data == 0 else 0))
+            else:
+                self.assertEqual(first, 1)
+
+    # Seen to fail with the first rejected write at 0x4, which changes swap_hold alone.
+    def test_timed_write_rules(self):
+        model = two_set_model()
+        for word in (command_word(WRITE_REG, address=CONTROL, data=0x6),
+                     command_word(WRITE_REG, address=STATUS, data=0x4),
+                     command_word(RELOAD)):
+            with self.assertRaises(ScenarioError):
+                copy.deepcopy(model).ring_timed(word, 0)
+        with self.assertRaises(ScenarioError):
+            copy.deepcopy(model).ring_timed(command_word(WRITE_REG, address=CONTROL, data=0x4), -3)
+        model.ring_timed(command_word(WRITE_REG, address=CONTROL, data=0x4), 1)
+        with self.assertRaises(ScenarioError):
+            model.ring_join()
+        with self.assertRaises(ScenarioError):
+            copy.deepcopy(model).idle(1)
+        with self.assertRaises(ScenarioError):
+            copy.deepcopy(model).beat(1, 0, 0)
+        model.beat(1, 1, 0)
+        self.assertEqual(model.ring_join(), (OK, 0))
+
+    # Seen to fail with TIMED_SWAP_DELAY at 0, so that a SWAP executed in the
+    # cycle before the frame start merges with the armed swap.
+    def test_timed_swap_against_the_frame_start(self):
+        for armed in (True, False):
+            for offset in (1, 0, -1):
+                model = two_set_model()
+                if armed:
+                    ring(model, SWAP)
+                model.ring_timed(command_word(SWAP), offset)
+                first = frame_set(self, saturated_frame(model, gap=20))
+                self.assertEqual(model.ring_join(), (OK, 0))
+                late = offset < 1
+                self.assertEqual(first, 0 if late and not armed else 1)
+                self.assertEqual(status(model), (OK, first << 8 | late << 9))
+                second = frame_set(self, saturated_frame(model, gap=20))
+                self.assertEqual(second, first ^ late)
+
+    # Seen to fail with the update flags of the two cuts swapped.
+    def test_write_cut_by_a_ring_reset(self):
+        model = two_set_model()
+        ring(model, WRITE_REG, address=CONTROL, data=0x4)
+        ring(model, SWAP)
+        model.ring_cut(command_word(WRITE_REG, address=CONTROL, data=0x0), False)
+        self.assertEqual(ring(model, READ_REG, address=CONTROL), (OK, 0x4))
+        self.assertEqual(frame_set(self, saturated_frame(model, gap=20)), 0)
+        model.ring_cut(command_word(WRITE_REG, address=CONTROL, data=0x0), True)
+        self.assertEqual(ring(model, READ_REG, address=CONTROL), (OK, 0x0))
+        self.assertEqual(frame_set(self, saturated_frame(model, gap=20)), 1)
+        with self.assertRaises(ScenarioError):
+            model.ring_cut(command_word(SWAP), True)
+
+    # Seen to fail with the rejected background write at 0x0, which leaves the hold clear.
+    def test_background_write_keeps_the_hold(self):
+        model = two_set_model()
+        with self.assertRaises(ScenarioError):
+            copy.deepcopy(model).ring_async(command_word(WRITE_REG, address=CONTROL, data=0x4))
+        model.ring_async(command_word(WRITE_REG, address=CONTROL, data=0xFFFFFFFA))
+        model.idle(RING_WRITE_CYCLES)
+        self.assertEqual(model.ring_join(), (OK, 0))
+        self.assertEqual(ring(model, READ_REG, address=CONTROL), (OK, 0x2))
+
+    # Seen to fail with the ring reset expected to clear CONTROL.
+    def test_resets_with_the_hold_set_and_a_swap_armed(self):
+        model = two_set_model()
+        ring(model, WRITE_REG, address=CONTROL, data=0x4)
+        ring(model, SWAP)
+        model.reset_ring()
+        self.assertEqual(ring(model, READ_REG, address=CONTROL), (OK, 0x4))
+        self.assertEqual(status(model), (OK, 0x200))
+        self.assertEqual(frame_set(self, saturated_frame(model, gap=20)), 0)
+
+        model.reset_core(8)
+        model.idle(300)
+        self.assertEqual(ring(model, READ_REG, address=CONTROL), (OK, 0x0))
+        self.assertEqual(status(model), (OK, 0x8))
+        ring(model, SWAP)
+        self.assertEqual(frame_set(self, saturated_frame(model, gap=20)), 0)
+        self.assertEqual(status(model), (OK, 0x108))
+
+    # Seen to fail with the release 1.1 map expected to read back 0x4.
+    def test_control_bits_of_each_release(self):
+        model = fresh_model()
+        for value, readback in ((0x7, 0x7), (0xFFFFFFFB, 0x3), (0x4, 0x4), (0x5, 0x5), (0x6, 0x6)):
+            ring(model, WRITE_REG, address=CONTROL, data=value)
+            self.assertEqual(ring(model, READ_REG, address=CONTROL), (OK, readback))
+        before = GoshawkModel("1.1")
+        ring(before, READ_REG, address=STATUS)
+        ring(before, WRITE_REG, address=CONTROL, data=0x4)
+        self.assertEqual(ring(before, READ_REG, address=CONTROL), (OK, 0x0))
+
+
 if __name__ == "__main__":
     unittest.main()
