diff -ruN a/model/goshawk_model.py b/model/goshawk_model.py
--- a/model/goshawk_model.py
+++ b/model/goshawk_model.py
@@ -76,12 +76,15 @@
 MASK_LIMIT = 0x7FFF
 
 # Register map of each release: CONTROL bits, STATUS flags that a write
-# clears, whether COMMAND_LIMIT exists, and the result data bits that a
-# command ending with ERROR never carries
+# clears, whether COMMAND_LIMIT exists, the result data bits that a command
+# ending with ERROR never carries, and whether a ring access to an
+# accumulator macro waits for the whole statistics pass and a pass stopped
+# before it starts leaves stats_busy low (the statistics mend of 1.7)
 RELEASES = {
-    "1.0": {"control": 0x1, "flags": 0xF, "limit": False, "error_clear": 0},
-    "1.1": {"control": 0x3, "flags": 0x1F, "limit": True, "error_clear": MASK_LIMIT},
-    "1.6": {"control": 0x7, "flags": 0x1F, "limit": True, "error_clear": MASK_LIMIT},
+    "1.0": {"control": 0x1, "flags": 0xF, "limit": False, "error_clear": 0, "mend": False},
+    "1.1": {"control": 0x3, "flags": 0x1F, "limit": True, "error_clear": MASK_LIMIT, "mend": False},
+    "1.6": {"control": 0x7, "flags": 0x1F, "limit": True, "error_clear": MASK_LIMIT, "mend": False},
+    "1.7": {"control": 0x7, "flags": 0x1F, "limit": True, "error_clear": MASK_LIMIT, "mend": True},
 }
 
 # A pass ends at most 9 + 16 + 528 cycles after its frame's last beat, so
@@ -117,6 +120,26 @@
 TIMED_OFFSETS = range(-2, 128)
 TIMED_SWAP_DELAY = 1
 
+# A pass starts within 16 cycles of the write-back of pair 127. A ring
+# access executed later than that finds it running or done, and from
+# release 1.7 lands after it either way. One executed earlier may land
+# before the pass or after it.
+PASS_START_CYCLES = 16
+
+# A pass stopped while it runs finishes the pair whose history it has read,
+# two modes of two cycles each, and 16 cycles leave a margin.
+PASS_STOP_CYCLES = 16
+
+# A pass stopped before it starts sets stats_overrun within 4 cycles of the
+# write-back of pair 127.
+OVERRUN_SET_CYCLES = 4
+
+# A placed read of STATUS needs this many cycles without a change of any
+# other STATUS bit before it, so that no flag is still on its way.
+STATUS_QUIET_CYCLES = 16
+
+NEVER = -(1 << 40)
+
 
 class ScenarioError(Exception):
     """The scenario makes an outcome depend on timing that is not certain."""
@@ -175,6 +198,22 @@
     return [signed(word >> (16 * j), 16) for j in range(6)]
 
 
+def word_lags(lo, hi):
+    return ([signed(lo >> (48 * k), 48) for k in range(5)]
+            + [signed(hi >> (48 * k), 48) for k in range(2)])
+
+
+def lag_words(lags):
+    lo = sum((lags[k] & MASK48) << (48 * k) for k in range(5))
+    hi = sum((lags[5 + k] & MASK48) << (48 * k) for k in range(2))
+    return lo, hi
+
+
+def accumulate(words, products):
+    """u_acc_lo and u_acc_hi words of one mode after a pass adds its products."""
+    return lag_words([lag + product for lag, product in zip(word_lags(*words), products)])
+
+
 class Command:
     """Expected command pair of one accepted beat.
 
@@ -191,12 +230,13 @@
 
 class GoshawkModel:
 
-    def __init__(self, release="1.6"):
+    def __init__(self, release="1.7"):
         self.register_map = RELEASES[release]
         self.cycle = 0
         self.commands = []
         self.staging = 0
         self.staging_known = 0
+        self.staging_alternative = None
         self.background = None
         self._reset_core()
 
@@ -222,6 +262,9 @@
         self.solver_running = False
         self.solver_waiting = False
         self.uncertain = set()
+        self.status_changed = NEVER
+        self.pass_stopped = NEVER
+        self.unstarted_writeback = None
 
         # Init sweep
         self.history = [[0] * 64 for _ in range(4)]
@@ -231,6 +274,11 @@
         self.acc_lo = [0] * 256
         self.acc_hi = [0] * 256
 
+        # Accumulator words that a ring write made certain after a stopped
+        # pass, and words that hold one of two values
+        self.acc_written = set()
+        self.acc_alternatives = {}
+
         # Input stage
         self.frame_state = "wait_first"
         self.next_pair = 0
@@ -254,6 +302,7 @@
         self.cycle += cycles
         self._reset_core()
         self.staging_known = 0
+        self.staging_alternative = None
         self.phase = "sweep"
         self.release_cycle = self.cycle
 
@@ -286,6 +335,11 @@
 
     def beat(self, valid, frame_start, data):
         """One clk cycle on the residual port. Returns a Command or None."""
+        placed = self._placed_pending()
+        if placed is not None and placed["edge"] is None:
+            if not (valid and frame_start):
+                raise ScenarioError("the entry after a placed command must be a frame start")
+            placed["edge"] = self.cycle + placed["offset"]
         timed = self._timed_pending()
         if timed is None:
             return self._beat(valid, frame_start, data)
@@ -307,6 +361,7 @@
             self._resolve_write()
         self._retire_writebacks(cycle + 1)
         self._advance_pass(cycle)
+        self._placed_step(cycle)
         if not valid:
             if self.background is not None:
                 self.background["idle"] += 1
@@ -361,6 +416,7 @@
 
     def _set_flag(self, bit, certain=True):
         self.flags |= 1 << bit
+        self.status_changed = self.cycle
         name = {FRAME_ERROR: "frame_error", INPUT_DROPPED: "input_dropped"}.get(bit)
         if certain and name:
             self.uncertain.discard(name)
@@ -374,14 +430,23 @@
             self._frame_error(certain and self.frame_start_certain)
         self.frame_start_certain = certain
 
+        self.unstarted_writeback = None
         if self.pass_due is not None:
             gap = self._idle_since_last_beat(cycle)
             if gap > PASS_OVERRUN_CYCLES:
                 raise ScenarioError("frame start %d idle cycles after a frame's last beat" % gap)
+            writeback = self.pass_due["cycle"] + WRITEBACK_EDGE
             self.pass_due = None
             self.flags |= 1 << STATS_OVERRUN
             if gap > PASS_UNSTARTED_CYCLES:
                 self.uncertain.add("accumulators")
+                self.acc_written = set()
+                self.acc_alternatives = {}
+                self.pass_stopped = cycle
+                self.status_changed = cycle
+                self._placed_after_pass()
+            else:
+                self.unstarted_writeback = writeback
 
         # A held swap stays armed
         if self.swap_armed and not self.control >> SWAP_HOLD & 1:
@@ -389,10 +454,12 @@
                 raise ScenarioError("swap at a frame start while the shadow set is written")
             self.active_set ^= 1
             self.swap_armed = False
+            self.status_changed = cycle
 
         # A batch that completed under an armed swap starts the solver once
         # the swap is taken
         if self.solver_waiting and not self.swap_armed:
+            self.status_changed = cycle
             self.solver_waiting = False
             self.solver_running = True
             self.solver_pair = 0
@@ -434,6 +501,7 @@
         elif clamped:
             self.flags |= 1 << COMMAND_CLAMPED
             self.uncertain.discard("command_clamped")
+            self.status_changed = cycle
 
         if alternative == output:
             alternative = None
@@ -572,42 +640,54 @@
         older_bank = self.pass_due["older"]
         self.pass_due = None
 
+        # A placed access from the pass's start may have landed before it
+        placed = self._placed_behind_pass()
+        if placed is not None and placed["state"] == "either":
+            placed["result"] = self._execute(placed["word"])
+
         for mode in range(MODES):
             pair = mode >> 1
             shift = 128 * (mode & 1)
             newer = self.history[newer_bank * 2 + (pair >> 6)][pair & 63] >> shift
             older = self.history[older_bank * 2 + (pair >> 6)][pair & 63] >> shift
             pols = history_pols(newer) + [signed(older >> 80, 16)]
-            lags = self.lags(mode)
-            for k in range(7):
-                lags[k] = signed(lags[k] + pols[0] * pols[k], 48)
-            self._store_lags(mode, lags)
+            products = [pols[0] * pols[k] for k in range(7)]
+            words = self.acc_lo[mode], self.acc_hi[mode]
+            for target in (ACC_LO, ACC_HI):
+                alternative = self.acc_alternatives.get((target, mode))
+                if alternative is not None:
+                    other = list(words)
+                    other[target - ACC_LO] = alternative
+                    self.acc_alternatives[(target, mode)] = accumulate(other, products)[target - ACC_LO]
+            self.acc_lo[mode], self.acc_hi[mode] = accumulate(words, products)
+        if placed is not None and placed["state"] == "either":
+            self._placed_alternative(placed["word"])
 
         self.batch_count += 1
         if self.batch_count >= self.batch_length + 1:
-            if self.background is not None:
+            # A read that waited for the pass then meets the solver, and only its data is open
+            placed_read = placed is not None and (placed["word"] >> 44) & 0xF == READ_SRAM
+            if self.background is not None and not placed_read:
                 raise ScenarioError("batch completed while a background command runs")
             if self.swap_armed:
                 self.solver_waiting = True
             else:
                 self.solver_running = True
                 self.solver_pair = 0
+                self.status_changed = self.cycle
+        self._placed_after_pass()
 
     def lags(self, mode):
-        lo = self.acc_lo[mode]
-        hi = self.acc_hi[mode]
-        return ([signed(lo >> (48 * k), 48) for k in range(5)]
-                + [signed(hi >> (48 * k), 48) for k in range(2)])
+        return word_lags(self.acc_lo[mode], self.acc_hi[mode])
 
     def _store_lags(self, mode, lags):
-        self.acc_lo[mode] = sum((lags[k] & MASK48) << (48 * k) for k in range(5))
-        self.acc_hi[mode] = sum((lags[5 + k] & MASK48) << (48 * k) for k in range(2))
+        self.acc_lo[mode], self.acc_hi[mode] = lag_words(lags)
 
     # Solver
 
     def _run_solver(self):
-        if "accumulators" in self.uncertain:
-            raise ScenarioError("solver run on accumulators that a stopped pass touched")
+        if "accumulators" in self.uncertain or self.acc_alternatives:
+            raise ScenarioError("solver run on accumulators that are not certain")
         shadow = 1 - self.active_set
         fallbacks = 0
         for pair in range(PAIRS):
@@ -632,14 +712,27 @@
     def default_taps_signed(self):
         return [signed(tap, 18) for tap in self.default_taps]
 
-    def _settle(self):
-        """Everything that ends by itself while the ring carries a command."""
+    def _settle(self, word=None):
+        """Everything that ends by itself while the ring carries a command.
+
+        From release 1.7 an access to an accumulator macro waits for a running
+        pass. Shifted in after the frame's last beat, it is executed at least
+        RING_MIN_CYCLES later, long after the pass started, so it lands after
+        the pass.
+        """
         self._retire_writebacks()
         self._advance_pass(self.cycle)
         if self.pass_due is not None:
-            raise ScenarioError("ring command while a statistics pass may be running")
+            if word is None or not self._waits_for_pass(word):
+                raise ScenarioError("ring command while a statistics pass may be running")
+            self._run_pass()
         self.phase = "running"
 
+    def _waits_for_pass(self, word):
+        op = (word >> 44) & 0xF
+        target = (word >> 40) & 0xF
+        return self.register_map["mend"] and op in (READ_SRAM, WRITE_SRAM) and target in (ACC_LO, ACC_HI)
+
     def wait_solver(self):
         self._check_no_background()
         self._retire_writebacks()
@@ -659,12 +752,12 @@
     def ring(self, word):
         """Execute one command word. Returns (code, data), data None if not certain."""
         self._check_no_background()
-        self._settle()
+        self._settle(word)
         self.cycle += RING_MIN_CYCLES
         return self._execute(word)
 
     def _background_writes_taps(self):
-        return self.background is not None and self.background.get("kind") != "timed"
+        return self.background is not None and self.background.get("kind") not in ("timed", "placed")
 
     def ring_timed(self, word, offset):
         """A CONTROL write or a SWAP placed against the next frame start.
@@ -702,6 +795,95 @@
             return None
         return background
 
+    def ring_placed(self, word, offset):
+        """A command that the executor copies at edge F + offset, F being the next frame start's.
+
+        Release 1.7 makes two such commands certain. An access of u_acc_lo or
+        u_acc_hi lands before the pass of that frame or after it, and waits
+        for the whole pass once it runs. A read of STATUS in the frame whose
+        start stopped the pass before it started finds stats_busy low, and
+        stats_overrun set from 4 cycles after the pair-127 write-back.
+        """
+        self._check_no_background()
+        self._settle()
+        op = (word >> 44) & 0xF
+        target = (word >> 40) & 0xF
+        address = (word >> 32) & 0xFF
+        access = op in (READ_SRAM, WRITE_SRAM) and target in (ACC_LO, ACC_HI)
+        if not (access or op == READ_REG and address == STATUS):
+            raise ScenarioError("a placed command must access an accumulator macro or read STATUS")
+        if not self.register_map["mend"]:
+            raise ScenarioError("a placed command needs the statistics mend of release 1.7")
+        if offset < 1:
+            raise ScenarioError("a placed command must be executed after its frame start")
+        self.background = {"word": word, "cycle": self.cycle, "idle": 0, "result": None,
+                           "kind": "placed", "offset": offset, "edge": None, "state": None}
+
+    def _placed_pending(self):
+        background = self.background
+        if background is None or background.get("kind") != "placed" or background["result"] is not None:
+            return None
+        return background
+
+    def _placed_behind_pass(self):
+        placed = self._placed_pending()
+        if placed is None or placed["state"] is None:
+            return None
+        return placed
+
+    def _placed_step(self, cycle):
+        placed = self._placed_pending()
+        if placed is None or placed["edge"] != cycle:
+            return
+        if (placed["word"] >> 44) & 0xF == READ_REG:
+            placed["result"] = self._placed_status(cycle)
+        elif self.pass_due is None:
+            if cycle - self.pass_stopped < PASS_STOP_CYCLES:
+                raise ScenarioError("a placed access while a stopped pass may still run")
+            placed["result"] = self._execute(placed["word"])
+        elif cycle - (self.pass_due["cycle"] + WRITEBACK_EDGE) > PASS_START_CYCLES:
+            placed["state"] = "waiting"
+        else:
+            placed["state"] = "either"
+
+    def _placed_after_pass(self):
+        """Execute a placed access that waited for a pass now ended or stopped."""
+        placed = self._placed_behind_pass()
+        if placed is None:
+            return
+        if placed["state"] != "waiting":
+            raise ScenarioError("a stopped pass beside an access that may have landed before it")
+        placed["result"] = self._execute(placed["word"])
+
+    def _placed_alternative(self, word):
+        """The outcome of an access that landed after the pass, beside the one before it."""
+        op = (word >> 44) & 0xF
+        target = (word >> 40) & 0xF
+        address = (word >> 32) & 0xFF
+        mask = (1 << MACRO_BITS[target]) - 1
+        if op == WRITE_SRAM:
+            late = self.staging & mask
+            if self._macro(target)[address] != late:
+                self.acc_alternatives[(target, address)] = late
+        elif self.staging_known == 0xFF:
+            late = self._macro(target)[address] & mask
+            if late != self.staging:
+                self.staging_alternative = late
+
+    def _placed_status(self, cycle):
+        writeback = self.unstarted_writeback
+        if writeback is None or self.pass_due is not None or cycle - self.pass_stopped < PASS_STOP_CYCLES:
+            raise ScenarioError("a placed read of STATUS must follow a pass stopped before it started")
+        if cycle - self.status_changed < STATUS_QUIET_CYCLES:
+            raise ScenarioError("a placed read of STATUS while another bit may still change")
+        code, value = self._read_register(STATUS)
+        if value is None or cycle - writeback >= OVERRUN_SET_CYCLES:
+            return code, value
+        cleared = value & ~(1 << STATS_OVERRUN)
+        if cleared == value:
+            return code, value
+        return code, (cleared, value)
+
     def reset_ring(self):
         """A ring reset alone, between commands: the core keeps everything."""
         self._check_no_background()
@@ -766,6 +948,11 @@
             raise ScenarioError("join without a background command")
         if self._timed_pending() is not None:
             raise ScenarioError("join before the frame start of a timed write")
+        if background.get("kind") == "placed" and background["result"] is None:
+            if background["state"] is None:
+                raise ScenarioError("join before the placed command was executed")
+            # Its result comes only after the pass, and the port idles while the join waits
+            self._run_pass()
         if self._write_phase(self.cycle) is not None:
             self._resolve_write()
         self.background = None
@@ -793,10 +980,18 @@
             if op == WRITE_STAGE:
                 self.staging = (self.staging & ~segment_mask & MASK256) | data << (32 * address)
                 self.staging_known |= 1 << address
+                if self.staging_alternative is not None:
+                    alternative = (self.staging_alternative & ~segment_mask & MASK256) | data << (32 * address)
+                    self.staging_alternative = None if alternative == self.staging else alternative
                 return OK, 0
             if not self.staging_known >> address & 1:
                 return OK, None
-            return OK, (self.staging >> (32 * address)) & MASK32
+            value = (self.staging >> (32 * address)) & MASK32
+            if self.staging_alternative is not None:
+                other = (self.staging_alternative >> (32 * address)) & MASK32
+                if other != value:
+                    return OK, (value, other)
+            return OK, value
         if op in (READ_SRAM, WRITE_SRAM):
             if target > ACC_HI or address >= MACRO_WORDS[target]:
                 return ERROR, None
@@ -831,24 +1026,36 @@
         if target == TAPS and self.solver_running:
             return address >> 7 == self.active_set
         if target in (ACC_LO, ACC_HI):
-            return not self.solver_running and "accumulators" not in self.uncertain
+            if self.solver_running:
+                return False
+            return "accumulators" not in self.uncertain or (target, address) in self.acc_written
         return True
 
     def _read_sram(self, target, address):
-        self.staging = self._macro(target)[address] & ((1 << MACRO_BITS[target]) - 1)
+        mask = (1 << MACRO_BITS[target]) - 1
+        self.staging = self._macro(target)[address] & mask
         certain = self._sram_certain(target, address)
         if target <= HIST_B1 and (target, address) in self.history_open:
             certain = False
         self.staging_known = 0xFF if certain else 0
+        alternative = self.acc_alternatives.get((target, address))
+        self.staging_alternative = alternative & mask if certain and alternative is not None else None
 
     def _write_sram(self, target, address):
-        if not self._sram_certain(target, address):
+        # A whole accumulator word written while no solver runs is certain,
+        # even after a stopped pass left the others open.
+        whole = target in (ACC_LO, ACC_HI) and not self.solver_running
+        if not (whole or self._sram_certain(target, address)):
             raise ScenarioError("ring write to a word whose content is not certain")
-        if self.staging_known != 0xFF:
+        if self.staging_known != 0xFF or self.staging_alternative is not None:
             raise ScenarioError("ring write of a staging register that is not certain")
         self._macro(target)[address] = self.staging & ((1 << MACRO_BITS[target]) - 1)
         if target <= HIST_B1:
             self.history_open.pop((target, address), None)
+        elif target in (ACC_LO, ACC_HI):
+            self.acc_alternatives.pop((target, address), None)
+            if "accumulators" in self.uncertain:
+                self.acc_written.add((target, address))
 
     def error_clear_bits(self):
         """Result data bits that read zero after ERROR, whose data is otherwise open.
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -20,6 +20,7 @@
     SWAP, ScenarioError, TAPS, WRITE_REG, WRITE_SRAM, WRITE_STAGE, clamp, command_word,
     lane, pack_taps, signed, unpack_taps,
 )
+from goshawk_model import NOP, WRITEBACK_EDGE  # noqa: E402
 from goshawk_solver import Fallback, div, levinson, load, normalize, rha, solve_taps  # noqa: E402
 
 
@@ -753,5 +754,174 @@
         self.assertEqual(ring(before, READ_REG, address=CONTROL), (OK, 0x0))
 
 
+# Edges from a full frame's start to the write-back of its pair 127
+WRITEBACK_OFFSET = 127 + WRITEBACK_EDGE
+STAGED = 0x0123456789ABCDEF_FEDCBA9876543210_0F1E2D3C4B5A6978_8796A5B4C3D2E1F0
+
+
+def mixed_pair(pair, frame=0):
+    return pair_data(37 * pair - 2000 + 11 * frame, 1500 - 29 * pair + frame)
+
+
+def adapting_model(release="1.7"):
+    """Seven frames of history, adaptation on with a long batch, and one completed pass."""
+    model = GoshawkModel(release)
+    ring(model, WRITE_REG, address=STATUS, data=0x8)
+    ring(model, WRITE_REG, address=BATCH_LENGTH, data=0xFFFF)
+    for frame in range(7):
+        full_frame(model, lambda pair, frame=frame: mixed_pair(pair, frame), gap=20)
+    ring(model, WRITE_REG, address=CONTROL, data=1)
+    full_frame(model, lambda pair: mixed_pair(pair, 7), gap=620)
+    return model
+
+
+def stage(model, word):
+    for segment in range(8):
+        ring(model, WRITE_STAGE, address=segment, data=(word >> (32 * segment)) & 0xFFFFFFFF)
+
+
+def read_back(model, target, address):
+    """READ_SRAM, then every staging segment's result data."""
+    ring(model, READ_SRAM, target, address)
+    return [ring(model, READ_STAGE, address=segment)[1] for segment in range(8)]
+
+
+def segments(word):
+    return [(word >> (32 * segment)) & 0xFFFFFFFF for segment in range(8)]
+
+
+class StatisticsMendTest(unittest.TestCase):
+
+    # Seen to fail with the write sent before the frame, where the pass adds its products to it.
+    def test_ring_write_sent_after_a_frame_waits_for_its_pass(self):
+        model = adapting_model()
+        stage(model, STAGED)
+        full_frame(model, lambda pair: mixed_pair(pair, 8))
+        self.assertEqual(ring(model, WRITE_SRAM, ACC_HI, 255), (OK, 0))
+        self.assertEqual(read_back(model, ACC_HI, 255), segments(STAGED & ((1 << 128) - 1)))
+        self.assertEqual(ring(model, READ_REG, address=BATCH_COUNT), (OK, 2))
+
+    # Seen to fail with the release 1.7 rules given to the release 1.6 model.
+    def test_release_1_6_leaves_accesses_behind_a_pass_open(self):
+        model = adapting_model("1.6")
+        full_frame(model, lambda pair: mixed_pair(pair, 8))
+        with self.assertRaises(ScenarioError):
+            ring(model, READ_SRAM, ACC_LO, 3)
+        model = adapting_model("1.6")
+        with self.assertRaises(ScenarioError):
+            model.ring_placed(command_word(WRITE_SRAM, ACC_LO, 3), WRITEBACK_OFFSET + 100)
+
+    # Seen to fail with the write placed 10 cycles after the write-back, where it may land before the pass.
+    def test_placed_write_behind_a_running_pass_keeps_the_staging_word(self):
+        model = adapting_model()
+        reference = copy.deepcopy(model)
+        stage(model, STAGED)
+        model.ring_placed(command_word(WRITE_SRAM, ACC_LO, 255), WRITEBACK_OFFSET + 300)
+        full_frame(model, lambda pair: mixed_pair(pair, 8), gap=620)
+        self.assertEqual(model.ring_join(), (OK, 0))
+        self.assertEqual(read_back(model, ACC_LO, 255), segments(STAGED))
+
+        full_frame(reference, lambda pair: mixed_pair(pair, 8), gap=620)
+        self.assertEqual(read_back(model, ACC_LO, 254), read_back(reference, ACC_LO, 254))
+
+    # Seen to fail with the write placed 20 cycles after the write-back, which finds the pass running.
+    def test_placed_write_as_the_pass_starts_has_two_outcomes(self):
+        model = adapting_model()
+        before = copy.deepcopy(model)
+        after = copy.deepcopy(model)
+        stage(model, STAGED)
+        model.ring_placed(command_word(WRITE_SRAM, ACC_LO, 0), WRITEBACK_OFFSET + 3)
+        full_frame(model, lambda pair: mixed_pair(pair, 8), gap=620)
+        self.assertEqual(model.ring_join(), (OK, 0))
+
+        stage(before, STAGED)
+        ring(before, WRITE_SRAM, ACC_LO, 0)
+        full_frame(before, lambda pair: mixed_pair(pair, 8), gap=620)
+        full_frame(after, lambda pair: mixed_pair(pair, 8), gap=620)
+        stage(after, STAGED)
+        ring(after, WRITE_SRAM, ACC_LO, 0)
+        for _ in range(2):
+            values = read_back(model, ACC_LO, 0)
+            landed_before = read_back(before, ACC_LO, 0)
+            landed_after = read_back(after, ACC_LO, 0)
+            self.assertNotEqual(landed_before, landed_after)
+            for value, first, second in zip(values, landed_before, landed_after):
+                self.assertEqual(value, first if first == second else (first, second))
+            with self.assertRaises(ScenarioError):
+                ring(model, WRITE_SRAM, ACC_LO, 1)
+            for each in (model, before, after):
+                full_frame(each, lambda pair: mixed_pair(pair, 9), gap=620)
+
+    # Seen to fail with the write placed 10 cycles after the write-back, where it may land before the pass.
+    def test_placed_write_behind_a_stopped_pass(self):
+        model = adapting_model()
+        stage(model, STAGED)
+        model.ring_placed(command_word(WRITE_SRAM, ACC_HI, 44), WRITEBACK_OFFSET + 20)
+        full_frame(model, lambda pair: mixed_pair(pair, 8), gap=100)
+        model.beat(1, 1, 0)
+        model.idle(20)
+        self.assertEqual(model.ring_join(), (OK, 0))
+        self.assertEqual(read_back(model, ACC_HI, 44), segments(STAGED & ((1 << 128) - 1)))
+        self.assertEqual(read_back(model, ACC_HI, 45)[0], None)
+        self.assertEqual(ring(model, READ_REG, address=BATCH_COUNT), (OK, 1))
+
+    # Seen to fail with the read 4 cycles after the write-back expected with stats_overrun open.
+    def test_placed_status_read_after_a_frame_start_that_stops_the_pass_unstarted(self):
+        model = adapting_model()
+        for gap in (0, 7):
+            for executed, want in ((0, (0x0, 0x4)), (3, (0x0, 0x4)), (4, 0x4)):
+                model.ring_placed(command_word(READ_REG, address=STATUS), WRITEBACK_OFFSET + executed)
+                full_frame(model, lambda pair: mixed_pair(pair, 8), gap=gap)
+                full_frame(model, lambda pair: mixed_pair(pair, 9), gap=620)
+                self.assertEqual(model.ring_join(), (OK, want))
+                ring(model, WRITE_REG, address=STATUS, data=0x4)
+        self.assertEqual(ring(model, READ_REG, address=BATCH_COUNT), (OK, 7))
+
+    # Seen to fail with a WRITE_SRAM placed in place of the READ_SRAM, which the solver may overwrite.
+    def test_placed_read_behind_a_pass_that_completes_the_batch(self):
+        model = adapting_model()
+        ring(model, WRITE_REG, address=BATCH_LENGTH, data=1)
+        model.ring_placed(command_word(READ_SRAM, ACC_LO, 255), WRITEBACK_OFFSET + 519)
+        full_frame(model, lambda pair: mixed_pair(pair, 8), gap=620)
+        self.assertEqual(model.ring_join(), (OK, 0))
+        self.assertEqual(ring(model, READ_STAGE, address=0), (OK, None))
+        model.wait_solver()
+        self.assertEqual(read_back(model, ACC_LO, 255), [0] * 8)
+        self.assertEqual(ring(model, READ_REG, address=STATUS), (OK, 0x200))
+
+    # Seen to fail with a read of STATUS among the commands that may not be placed.
+    def test_placed_command_rules(self):
+        model = adapting_model()
+        for word in (command_word(READ_REG, address=CONTROL), command_word(WRITE_REG, address=STATUS, data=4),
+                     command_word(WRITE_SRAM, TAPS, 200), command_word(NOP)):
+            with self.assertRaises(ScenarioError):
+                model.ring_placed(word, WRITEBACK_OFFSET)
+        with self.assertRaises(ScenarioError):
+            model.ring_placed(command_word(READ_SRAM, ACC_LO, 9), 0)
+
+        # The next entry must be the frame start, and the join must come after the execution
+        trials = copy.deepcopy(model)
+        trials.ring_placed(command_word(READ_SRAM, ACC_LO, 9), WRITEBACK_OFFSET + 300)
+        with self.assertRaises(ScenarioError):
+            trials.idle(1)
+        trials = copy.deepcopy(model)
+        trials.ring_placed(command_word(READ_SRAM, ACC_LO, 9), WRITEBACK_OFFSET + 300)
+        full_frame(trials, lambda pair: mixed_pair(pair, 8), gap=20)
+        with self.assertRaises(ScenarioError):
+            trials.ring_join()
+
+        # STATUS only where a frame start stopped the pass before it started, with no other bit changing
+        trials = copy.deepcopy(model)
+        trials.ring_placed(command_word(READ_REG, address=STATUS), WRITEBACK_OFFSET + 1)
+        with self.assertRaises(ScenarioError):
+            full_frame(trials, lambda pair: mixed_pair(pair, 8), gap=20)
+        trials = copy.deepcopy(model)
+        trials.ring_placed(command_word(READ_REG, address=STATUS), WRITEBACK_OFFSET + 1)
+        full_frame(trials, lambda pair: mixed_pair(pair, 8))
+        trials.beat(1, 0, 0)
+        with self.assertRaises(ScenarioError):
+            full_frame(trials, lambda pair: mixed_pair(pair, 9))
+
+
 if __name__ == "__main__":
     unittest.main()
