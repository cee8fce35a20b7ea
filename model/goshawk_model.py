"""Transaction-level, bit-exact model of Goshawk-MFB."""

from goshawk_solver import Fallback, solve_taps

PAIRS = 128
MODES = 256
LATENCY = 8
WRITEBACK_EDGE = 9

MASK16 = (1 << 16) - 1
MASK18 = (1 << 18) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK128 = (1 << 128) - 1
MASK256 = (1 << 256) - 1

# Ring operations
NOP = 0
READ_REG = 1
WRITE_REG = 2
READ_STAGE = 3
WRITE_STAGE = 4
READ_SRAM = 5
WRITE_SRAM = 6
RELOAD = 7
SWAP = 8

# Result codes
OK = 0
REFUSED = 1
ERROR = 2
ABORTED = 3

# Registers
CONTROL = 0x00
BATCH_LENGTH = 0x01
LOADING = 0x02
DEFAULT_TAP0 = 0x03
STATUS = 0x08
FALLBACK_COUNT = 0x09
FRAME_ERROR_COUNT = 0x0A
BATCH_COUNT = 0x0B
SOLVER_PAIR = 0x0C

# Macros by ring target
HIST_A0 = 0
HIST_A1 = 1
HIST_B0 = 2
HIST_B1 = 3
TAPS = 4
ACC_LO = 5
ACC_HI = 6
MACRO_WORDS = [64, 64, 64, 64, 256, 256, 256]
MACRO_BITS = [256, 256, 256, 256, 256, 256, 128]

# STATUS bits
FRAME_ERROR = 0
INPUT_DROPPED = 1
STATS_OVERRUN = 2
CORE_RESET_SEEN = 3
ACTIVE_SET = 8
SWAP_ARMED = 9
SOLVER_BUSY = 10

RESET_TAPS = [0x10000, 0, 0, 0, 0]
RESET_BATCH_LENGTH = 0x03FF
RESET_LOADING = 0x0100

# A pass ends at most 9 + 16 + 528 cycles after its frame's last beat, so
# 600 idle cycles always see it done, and a frame start after at most 100
# idle cycles always finds it unfinished.
PASS_DONE_CYCLES = 600
PASS_OVERRUN_CYCLES = 100

# A frame start after at most 7 idle cycles is accepted before the write-back
# of pair 127 (E9 of the last beat), so the pass stops before it starts and
# no mode is updated.
PASS_UNSTARTED_CYCLES = 7

# After the core reset pin rises, the reset ends within 3 cycles and the
# sweep within 256 + 8 more. Beats in between these two bounds may or may
# not be accepted.
SWEEP_CERTAIN_CYCLES = 250
SWEEP_DONE_CYCLES = 272
RESET_TAIL_CYCLES = 4

# A ring command takes at least 64 ring shifts (about 340 clk cycles), and
# its request is certainly up 1,200 clk cycles after it was started.
RING_MIN_CYCLES = 300
RING_REQUEST_CYCLES = 1200


class ScenarioError(Exception):
    """The scenario makes an outcome depend on timing that is not certain."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def pack_taps(taps):
    word = 0
    for j, tap in enumerate(taps):
        word |= (tap & MASK18) << (18 * j)
    return word


def unpack_taps(word):
    return [signed(word >> (18 * j), 18) for j in range(5)]


def tap_word(even_taps, odd_taps):
    return pack_taps(even_taps) | pack_taps(odd_taps) << 90


def command_word(op, target=0, address=0, data=0):
    return (op & 0xF) << 44 | (target & 0xF) << 40 | (address & 0xFF) << 32 | (data & MASK32)


def lane(residual, old, taps):
    """One mode through a lane: returns (command, new history word)."""
    pol = sat16(residual + signed(old >> 112, 16))
    operands = [pol] + [signed(old >> (16 * j), 16) for j in range(4)]
    total = sum(tap * operand for tap, operand in zip(taps, operands))
    command = sat16((total + (1 << 15)) >> 16)

    new = pol & MASK16
    new |= (old & ((1 << 80) - 1)) << 16
    new |= (command & MASK16) << 96
    new |= ((old >> 96) & MASK16) << 112
    return command, new


def history_pols(word):
    return [signed(word >> (16 * j), 16) for j in range(6)]


class Command:
    """Expected command pair of one accepted beat."""

    def __init__(self, cycle, data, optional=False):
        self.cycle = cycle
        self.data = data
        self.optional = optional


class GoshawkModel:

    def __init__(self):
        self.cycle = 0
        self.commands = []
        self.staging = 0
        self.staging_known = 0
        self.background = None
        self._reset_core()

        # Each case begins after the power-up reset and its sweep, which the
        # case's first ring command waits for.
        self.phase = "power_up"

    # Core reset

    def _reset_core(self):
        self.control = 0
        self.batch_length = RESET_BATCH_LENGTH
        self.loading = RESET_LOADING
        self.default_taps = list(RESET_TAPS)
        self.flags = 1 << CORE_RESET_SEEN
        self.fallback_count = 0
        self.frame_error_count = 0
        self.batch_count = 0
        self.solver_pair = 0
        self.active_set = 0
        self.swap_armed = False
        self.solver_running = False
        self.solver_waiting = False
        self.uncertain = set()

        # Init sweep
        self.history = [[0] * 64 for _ in range(4)]
        init_word = tap_word(RESET_TAPS, RESET_TAPS)
        self.taps = [init_word] * 256
        self.acc_lo = [0] * 256
        self.acc_hi = [0] * 256

        # Input stage
        self.frame_state = "wait_first"
        self.next_pair = 0
        self.read_bank = 0
        self.write_bank = 1
        self.next_read_bank = 0
        self.frame_start_certain = True
        self.writebacks = []
        self.pass_due = None

    def reset_core(self, cycles):
        start = self.cycle
        for command in self.commands:
            if command.cycle + LATENCY >= start:
                command.optional = True

        if self.background is not None:
            self._check_background_pending(start)
            self.background["result"] = (ABORTED, None)

        self.cycle += cycles
        self._reset_core()
        self.staging_known = 0
        self.phase = "sweep"
        self.release_cycle = self.cycle

    def _check_background_pending(self, reset_cycle):
        """A background tap write must still wait for idle cycles at the reset.

        The reset hold gives it up to RESET_TAIL_CYCLES idle cycles before the
        reset takes effect, which are counted here as well.
        """
        background = self.background
        word = background["word"]
        op = (word >> 44) & 0xF
        target = (word >> 40) & 0xF
        if op == RELOAD:
            needed = PAIRS
        elif op == WRITE_SRAM and target == TAPS:
            needed = 1
        else:
            needed = 0
        elapsed = reset_cycle - background["cycle"]
        idle = background["idle"] + RESET_TAIL_CYCLES
        if not (needed and elapsed >= RING_REQUEST_CYCLES and idle < needed):
            raise ScenarioError("background command may have ended before the core reset")

    # Residual port

    def idle(self, cycles):
        for _ in range(cycles):
            self.beat(0, 0, 0)

    def beat(self, valid, frame_start, data):
        """One clk cycle on the residual port. Returns a Command or None."""
        if self.phase == "power_up":
            raise ScenarioError("residual port used before the first ring command")
        cycle = self.cycle
        self.cycle += 1
        self._retire_writebacks(cycle + 1)
        self._advance_pass(cycle)
        if not valid:
            if self.background is not None:
                self.background["idle"] += 1
            return None

        certain = True
        if self.phase == "sweep":
            offset = cycle - self.release_cycle
            if offset < SWEEP_CERTAIN_CYCLES:
                if offset >= RESET_TAIL_CYCLES:
                    self._set_flag(INPUT_DROPPED)
                elif not self.flags >> INPUT_DROPPED & 1:
                    self.uncertain.add("input_dropped")
                return None
            if offset < SWEEP_DONE_CYCLES:
                certain = False
                self._enter_ambiguity(frame_start, data)
            else:
                self.phase = "running"

        if frame_start:
            self._start_frame(cycle, certain)
            pair = 0
        elif self.frame_state == "wait_first":
            self._set_flag(INPUT_DROPPED, certain)
            return None
        elif self.frame_state == "done":
            self._frame_error(certain)
            return None
        else:
            pair = self.next_pair

        command = self._lanes(cycle, pair, data, certain)
        self.next_pair = pair + 1
        if pair == PAIRS - 1:
            self.frame_state = "done"
            self._frame_complete(cycle)
        return command

    def _enter_ambiguity(self, frame_start, data):
        # Only an all-zero history fed with zero frame starts is the same
        # whether the beat is dropped or taken as a one-beat frame.
        if not frame_start or data != 0:
            raise ScenarioError("beat near the end of the sweep must be a zero frame start")
        if any(any(words) for words in self.history):
            raise ScenarioError("history not zero near the end of the sweep")
        if self.control & 1:
            raise ScenarioError("adaptation enabled near the end of the sweep")
        self.uncertain.update(["frame_error", "frame_error_count", "bank_parity"])
        if not self.flags >> INPUT_DROPPED & 1:
            self.uncertain.add("input_dropped")

    def _set_flag(self, bit, certain=True):
        self.flags |= 1 << bit
        name = {FRAME_ERROR: "frame_error", INPUT_DROPPED: "input_dropped"}.get(bit)
        if certain and name:
            self.uncertain.discard(name)

    def _frame_error(self, certain=True):
        self._set_flag(FRAME_ERROR, certain)
        self.frame_error_count = min(self.frame_error_count + 1, MASK16)

    def _start_frame(self, cycle, certain):
        if self.frame_state == "frame":
            self._frame_error(certain and self.frame_start_certain)
        self.frame_start_certain = certain

        if self.pass_due is not None:
            gap = self._idle_since_last_beat(cycle)
            if gap > PASS_OVERRUN_CYCLES:
                raise ScenarioError("frame start %d idle cycles after a frame's last beat" % gap)
            self.pass_due = None
            self.flags |= 1 << STATS_OVERRUN
            if gap > PASS_UNSTARTED_CYCLES:
                self.uncertain.add("accumulators")

        if self.swap_armed:
            if self.solver_running or self.background is not None:
                raise ScenarioError("swap at a frame start while the shadow set is written")
            self.active_set ^= 1
            self.swap_armed = False

        # A batch that completed under an armed swap starts the solver now
        if self.solver_waiting:
            self.solver_waiting = False
            self.solver_running = True
            self.solver_pair = 0

        self.read_bank = self.next_read_bank
        self.write_bank = 1 - self.read_bank
        self.next_read_bank = self.write_bank
        self.frame_state = "frame"

    def _lanes(self, cycle, pair, data, certain):
        read_edge = cycle + 1
        macro = self.read_bank * 2 + (pair >> 6)
        address = pair & 63
        self._collide(read_edge, macro, certain)
        old = self.history[macro][address]
        taps = self.taps[self.active_set * PAIRS + pair]

        new = 0
        output = 0
        for side in range(2):
            residual = signed(data >> (16 * side), 16)
            command, word = lane(residual, (old >> (128 * side)) & MASK128,
                                 unpack_taps(taps >> (90 * side)))
            new |= word << (128 * side)
            output |= (command & MASK16) << (16 * side)

        write_macro = self.write_bank * 2 + (pair >> 6)
        self.writebacks.append({"edge": cycle + WRITEBACK_EDGE, "macro": write_macro,
                                "address": address, "word": new, "certain": certain})
        command = Command(cycle, output, optional=not certain)
        self.commands.append(command)
        return command

    def _collide(self, read_edge, macro, certain):
        kept = []
        for writeback in self.writebacks:
            if writeback["edge"] == read_edge and writeback["macro"] == macro:
                self._frame_error(certain and writeback["certain"])
            else:
                kept.append(writeback)
        self.writebacks = kept

    def _retire_writebacks(self, before_edge=None):
        kept = []
        for writeback in sorted(self.writebacks, key=lambda item: item["edge"]):
            if before_edge is None or writeback["edge"] < before_edge:
                self.history[writeback["macro"]][writeback["address"]] = writeback["word"]
            else:
                kept.append(writeback)
        self.writebacks = kept

    def peek_history(self, pair, frame_start):
        """History word pair that the next beat would read, for stimulus only."""
        bank = self.next_read_bank if frame_start else self.read_bank
        macro = bank * 2 + (pair >> 6)
        word = self.history[macro][pair & 63]
        for writeback in sorted(self.writebacks, key=lambda item: item["edge"]):
            same = writeback["macro"] == macro and writeback["address"] == pair & 63
            if same and writeback["edge"] < self.cycle + 1:
                word = writeback["word"]
        return word

    # Statistics

    def _frame_complete(self, cycle):
        if self.control & 1 and not self.solver_running and not self.solver_waiting:
            self.pass_due = {"cycle": cycle, "newer": self.write_bank, "older": self.read_bank}

    def _idle_since_last_beat(self, cycle):
        return cycle - self.pass_due["cycle"] - 1

    def _advance_pass(self, cycle):
        if self.pass_due is not None and self._idle_since_last_beat(cycle) >= PASS_DONE_CYCLES:
            self._run_pass()

    def _run_pass(self):
        self._retire_writebacks()
        newer_bank = self.pass_due["newer"]
        older_bank = self.pass_due["older"]
        self.pass_due = None

        for mode in range(MODES):
            pair = mode >> 1
            shift = 128 * (mode & 1)
            newer = self.history[newer_bank * 2 + (pair >> 6)][pair & 63] >> shift
            older = self.history[older_bank * 2 + (pair >> 6)][pair & 63] >> shift
            pols = history_pols(newer) + [signed(older >> 80, 16)]
            lags = self.lags(mode)
            for k in range(7):
                lags[k] = signed(lags[k] + pols[0] * pols[k], 48)
            self._store_lags(mode, lags)

        self.batch_count += 1
        if self.batch_count >= self.batch_length + 1:
            if self.background is not None:
                raise ScenarioError("batch completed while a background command runs")
            if self.swap_armed:
                self.solver_waiting = True
            else:
                self.solver_running = True
                self.solver_pair = 0

    def lags(self, mode):
        lo = self.acc_lo[mode]
        hi = self.acc_hi[mode]
        return ([signed(lo >> (48 * k), 48) for k in range(5)]
                + [signed(hi >> (48 * k), 48) for k in range(2)])

    def _store_lags(self, mode, lags):
        self.acc_lo[mode] = sum((lags[k] & MASK48) << (48 * k) for k in range(5))
        self.acc_hi[mode] = sum((lags[5 + k] & MASK48) << (48 * k) for k in range(2))

    # Solver

    def _run_solver(self):
        if "accumulators" in self.uncertain:
            raise ScenarioError("solver run on accumulators that a stopped pass touched")
        shadow = 1 - self.active_set
        fallbacks = 0
        for pair in range(PAIRS):
            pair_taps = []
            for mode in (2 * pair, 2 * pair + 1):
                lags = self.lags(mode)
                self.acc_lo[mode] = 0
                self.acc_hi[mode] = 0
                try:
                    pair_taps.append(solve_taps(lags, self.loading))
                except Fallback:
                    pair_taps.append(list(self.default_taps_signed()))
                    fallbacks += 1
            self.taps[shadow * PAIRS + pair] = tap_word(*pair_taps)

        self.fallback_count = min(self.fallback_count + fallbacks, MASK16)
        self.solver_pair = PAIRS
        self.swap_armed = True
        self.batch_count = 0
        self.solver_running = False

    def default_taps_signed(self):
        return [signed(tap, 18) for tap in self.default_taps]

    def _settle(self):
        """Everything that ends by itself while the ring carries a command."""
        self._retire_writebacks()
        self._advance_pass(self.cycle)
        if self.pass_due is not None:
            raise ScenarioError("ring command while a statistics pass may be running")
        self.phase = "running"

    def wait_solver(self):
        self._check_no_background()
        self._retire_writebacks()
        if self.pass_due is not None:
            self._run_pass()
        if not self.solver_running:
            raise ScenarioError("solver wait where no solver run has started")
        self._run_solver()
        self.cycle += RING_MIN_CYCLES

    # Ring commands

    def _check_no_background(self):
        if self.background is not None:
            raise ScenarioError("foreground ring access while a background command runs")

    def ring(self, word):
        """Execute one command word. Returns (code, data), data None if not certain."""
        self._check_no_background()
        self._settle()
        self.cycle += RING_MIN_CYCLES
        return self._execute(word)

    def ring_async(self, word):
        self._check_no_background()
        self._retire_writebacks()
        self._advance_pass(self.cycle)
        if self.pass_due is not None:
            raise ScenarioError("background command while a statistics pass may be running")
        op = (word >> 44) & 0xF
        target = (word >> 40) & 0xF
        address = (word >> 32) & 0xFF
        shadow_write = op == WRITE_SRAM and target == TAPS and address >> 7 != self.active_set
        if not (op in (NOP, RELOAD, READ_STAGE) or shadow_write):
            raise ScenarioError("background command whose effect depends on its timing")
        self.background = {"word": word, "cycle": self.cycle, "idle": 0, "result": None}

    def ring_join(self):
        background = self.background
        if background is None:
            raise ScenarioError("join without a background command")
        self.background = None
        self._settle()
        if background["result"] is not None:
            return background["result"]
        return self._execute(background["word"])

    def _execute(self, word):
        op = (word >> 44) & 0xF
        target = (word >> 40) & 0xF
        address = (word >> 32) & 0xFF
        data = word & MASK32

        if op == NOP:
            return OK, 0
        if op == READ_REG:
            return self._read_register(address)
        if op == WRITE_REG:
            return self._write_register(address, data)
        if op in (READ_STAGE, WRITE_STAGE):
            if address > 7:
                return ERROR, None
            segment_mask = MASK32 << (32 * address)
            if op == WRITE_STAGE:
                self.staging = (self.staging & ~segment_mask & MASK256) | data << (32 * address)
                self.staging_known |= 1 << address
                return OK, 0
            if not self.staging_known >> address & 1:
                return OK, None
            return OK, (self.staging >> (32 * address)) & MASK32
        if op in (READ_SRAM, WRITE_SRAM):
            if target > ACC_HI or address >= MACRO_WORDS[target]:
                return ERROR, None
            if op == READ_SRAM:
                self._read_sram(target, address)
            else:
                self._write_sram(target, address)
            return OK, 0
        if op == RELOAD:
            if self.solver_running or self.swap_armed:
                return REFUSED, None
            shadow = 1 - self.active_set
            word = tap_word(self.default_taps_signed(), self.default_taps_signed())
            for pair in range(PAIRS):
                self.taps[shadow * PAIRS + pair] = word
            return OK, 0
        if op == SWAP:
            if self.solver_running:
                return REFUSED, None
            self.swap_armed = True
            return OK, 0
        return ERROR, None

    def _macro(self, target):
        if target <= HIST_B1:
            return self.history[target]
        return {TAPS: self.taps, ACC_LO: self.acc_lo, ACC_HI: self.acc_hi}[target]

    def _sram_certain(self, target, address):
        if target <= HIST_B1:
            return "bank_parity" not in self.uncertain
        if target == TAPS and self.solver_running:
            return address >> 7 == self.active_set
        if target in (ACC_LO, ACC_HI):
            return not self.solver_running and "accumulators" not in self.uncertain
        return True

    def _read_sram(self, target, address):
        self.staging = self._macro(target)[address] & ((1 << MACRO_BITS[target]) - 1)
        self.staging_known = 0xFF if self._sram_certain(target, address) else 0

    def _write_sram(self, target, address):
        if not self._sram_certain(target, address):
            raise ScenarioError("ring write to a word whose content is not certain")
        if self.staging_known != 0xFF:
            raise ScenarioError("ring write of a staging register that is not certain")
        self._macro(target)[address] = self.staging & ((1 << MACRO_BITS[target]) - 1)

    def status(self):
        value = self.flags
        value |= self.active_set << ACTIVE_SET
        value |= int(self.swap_armed) << SWAP_ARMED
        value |= int(self.solver_running) << SOLVER_BUSY
        return value

    def _read_register(self, index):
        if index == CONTROL:
            return OK, self.control
        if index == BATCH_LENGTH:
            return OK, self.batch_length
        if index == LOADING:
            return OK, self.loading
        if DEFAULT_TAP0 <= index < DEFAULT_TAP0 + 5:
            return OK, self.default_taps[index - DEFAULT_TAP0]
        if index == STATUS:
            if self.uncertain & {"frame_error", "input_dropped"}:
                return OK, None
            return OK, self.status()
        if index == FALLBACK_COUNT:
            return OK, None if self.solver_running else self.fallback_count
        if index == FRAME_ERROR_COUNT:
            return OK, None if "frame_error_count" in self.uncertain else self.frame_error_count
        if index == BATCH_COUNT:
            return OK, self.batch_count
        if index == SOLVER_PAIR:
            return OK, None if self.solver_running else self.solver_pair
        return ERROR, None

    def _write_register(self, index, data):
        if index == CONTROL:
            self.control = data & 1
        elif index == BATCH_LENGTH:
            self.batch_length = data & MASK16
        elif index == LOADING:
            if self.solver_running:
                raise ScenarioError("LOADING written while the solver runs")
            self.loading = data & MASK16
        elif DEFAULT_TAP0 <= index < DEFAULT_TAP0 + 5:
            if self.solver_running:
                raise ScenarioError("default taps written while the solver runs")
            self.default_taps[index - DEFAULT_TAP0] = data & MASK18
        elif index == STATUS:
            cleared = data & 0xF
            self.flags &= ~cleared
            if cleared >> FRAME_ERROR & 1:
                self.uncertain.discard("frame_error")
            if cleared >> INPUT_DROPPED & 1:
                self.uncertain.discard("input_dropped")
        elif index == FALLBACK_COUNT:
            if self.solver_running:
                raise ScenarioError("FALLBACK_COUNT cleared while the solver runs")
            self.fallback_count = 0
        elif index == FRAME_ERROR_COUNT:
            self.frame_error_count = 0
            self.uncertain.discard("frame_error_count")
        else:
            return ERROR, None
        return OK, 0
