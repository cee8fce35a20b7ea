"""Self-tests of the reference model.

Each test was seen to fail once with the wrong input named in the comment
above it, and passes as written.
"""

import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from goshawk_model import (  # noqa: E402
    ABORTED, ACC_HI, ACC_LO, BATCH_COUNT, BATCH_LENGTH, CONTROL, ERROR, FALLBACK_COUNT,
    FRAME_ERROR_COUNT, GoshawkModel, LOADING, OK, READ_REG, READ_SRAM,
    READ_STAGE, REFUSED, RELOAD, STATUS, SWAP, TAPS, WRITE_REG, WRITE_SRAM,
    WRITE_STAGE, command_word, lane, pack_taps, signed, unpack_taps,
)
from goshawk_solver import Fallback, div, levinson, load, normalize, rha, solve_taps  # noqa: E402


def history_word(pols, commands):
    word = 0
    for j, value in enumerate(pols):
        word |= (value & 0xFFFF) << (16 * j)
    word |= (commands[0] & 0xFFFF) << 96
    word |= (commands[1] & 0xFFFF) << 112
    return word


def three_pole_lags(scale=1 << 40, terms=3000):
    response = [math.comb(i + 2, 2) * 0.9 ** i for i in range(terms)]
    lags = [sum(response[i] * response[i + k] for i in range(terms - k)) for k in range(7)]
    return [round(lag / lags[0] * scale) for lag in lags]


def gauss_solve(matrix, right):
    rows = [row[:] + [value] for row, value in zip(matrix, right)]
    size = len(right)
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                rows[r] = [x - factor * y for x, y in zip(rows[r], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def pair_data(even, odd):
    return (odd & 0xFFFF) << 16 | (even & 0xFFFF)


def fresh_model():
    model = GoshawkModel()
    model.ring(command_word(READ_REG, address=STATUS))
    return model


def full_frame(model, residual_of_pair, gap=0):
    commands = [model.beat(1, pair == 0, residual_of_pair(pair)) for pair in range(128)]
    model.idle(gap)
    return commands


class RoundingTest(unittest.TestCase):

    # Seen to fail with the rha(-6, 2) expectation changed to -1.
    def test_rha_rounds_half_away_from_zero(self):
        self.assertEqual(rha(6, 2), 2)
        self.assertEqual(rha(-6, 2), -2)
        self.assertEqual(rha(5, 2), 1)
        self.assertEqual(rha(-5, 2), -1)
        self.assertEqual(rha(-7, 2), -2)

    # Seen to fail with the div(-7, 2, 0) expectation changed to -4.
    def test_div_truncates_and_checks_overflow(self):
        self.assertEqual(div(-7, 2, 0), -3)
        self.assertEqual(div(7, 2, 1), 7)
        self.assertEqual(div((1 << 31) - 1, 1 << 31, 31), (1 << 31) - 1)
        with self.assertRaises(Fallback):
            div(1 << 31, 1 << 31, 31)
        with self.assertRaises(Fallback):
            div(-(1 << 31), 1 << 31, 31)

    # Seen to fail with the residual of the last example changed from -3 to -5.
    def test_lane_rounding_examples(self):
        old = history_word([0] * 6, [0, 0])
        self.assertEqual(lane(1234, old, [0x10000, 0, 0, 0, 0])[0], 1234)
        self.assertEqual(lane(3, old, [0x08000, 0, 0, 0, 0])[0], 2)
        self.assertEqual(lane(-3, old, [0x08000, 0, 0, 0, 0])[0], -1)

    # Seen to fail with the residual changed from 30000 to 2000.
    def test_lane_saturates_pol_and_command(self):
        old = history_word([0] * 6, [0, 20000])
        command, new = lane(30000, old, [0x18000, 0, 0, 0, 0])
        self.assertEqual(signed(new, 16), 32767)
        self.assertEqual(command, 32767)

    # Seen to fail with tap 4 read from bit 73 up.
    def test_history_word_and_tap_packing(self):
        old = history_word([1, 2, 3, 4, 5, 6], [70, 80])
        command, new = lane(10, old, [0x10000, 0x10000, 0, 0, 0x10000])
        self.assertEqual(command, 90 + 1 + 4)
        self.assertEqual(new, history_word([90, 1, 2, 3, 4, 5], [command, 70]))
        taps = [-(1 << 17), (1 << 17) - 1, 5, -5, 0x10000]
        word = pack_taps(taps)
        self.assertEqual((word >> 72) & 0x3FFFF, 0x10000)
        self.assertEqual(unpack_taps(word), taps)


class SolverTest(unittest.TestCase):

    # Seen to fail with pol[n-1] at 2000, which passes the lag check.
    def test_loading_example_falls_back_at_lag_check(self):
        pol_now, pol_before = 2000, 3000
        lags = [pol_now * pol_now, pol_now * pol_before, 0, 0, 0, 0, 0]
        self.assertEqual(load(lags[0], 0x1000), 4250000)
        self.assertEqual(lags[1], 6000000)
        with self.assertRaisesRegex(Fallback, "lag above"):
            solve_taps(lags, 0x1000)

    # Seen to fail with the poles at 0.5, whose predictor fits the tap range.
    def test_three_pole_mode_falls_back_at_tap_range(self):
        lags = three_pole_lags()
        h = [value / (1 << 27) for value in levinson(normalize(lags, 0))]
        for got, want in zip(h, [4.86, -5.832, 1.9683, 0.0, 0.0]):
            self.assertAlmostEqual(got, want, delta=0.01)
        with self.assertRaisesRegex(Fallback, "tap out of range"):
            solve_taps(lags, 0)

    # Seen to fail with lag 0 set to 1.
    def test_zero_lag_zero_falls_back_at_loading(self):
        with self.assertRaisesRegex(Fallback, "not positive"):
            solve_taps([0] * 7, 0x0100)
        with self.assertRaisesRegex(Fallback, "not positive"):
            solve_taps([0, 5, 0, 0, 0, 0, 0], 0xFFFF)

    # Seen to fail with rho squared replaced by rho as the expected tap 0.
    def test_ar1_gives_two_step_predictor(self):
        for rho in (0.3, 0.6, 0.9, -0.8):
            for scale in (1 << 20, 1 << 44):
                lags = [round(rho ** k * scale) for k in range(7)]
                taps = solve_taps(lags, 0)
                self.assertAlmostEqual(taps[0], rho * rho * 65536, delta=2)
                for tap in taps[1:]:
                    self.assertLessEqual(abs(tap), 2)

    # Seen to fail with the loaded lag 0 left out of the reference system.
    def test_matches_exact_solution(self):
        generator = random.Random(7)
        for _ in range(200):
            coefficients = [generator.uniform(-1, 1) for _ in range(generator.randint(2, 9))]
            lags = [sum(coefficients[i] * coefficients[i + k]
                        for i in range(len(coefficients) - k)) for k in range(7)]
            scale = 2 ** generator.randint(10, 45)
            lags = [round(lag / lags[0] * scale) for lag in lags]
            loading = generator.choice([0, 0x0100, 0x1000])
            loaded = load(lags[0], loading)
            matrix = [[loaded if i == j else lags[abs(i - j)] for j in range(5)] for i in range(5)]
            exact = gauss_solve(matrix, lags[2:7])
            for tap, value in zip(solve_taps(lags, loading), exact):
                self.assertLessEqual(abs(tap - value * 65536), 1)

    # Seen to fail with lag 1 at 0.5, which keeps the system positive definite.
    def test_indefinite_system_falls_back(self):
        lags = [1 << 30, int(0.9 * (1 << 30)), 0, 0, 0, 0, 0]
        with self.assertRaises(Fallback):
            solve_taps(lags, 0)

    # Seen to fail with a lag 0 of zero in the list.
    def test_normalization_range(self):
        for lag0 in (1, 1000, (1 << 30) - 1, 1 << 30, (1 << 47) - 1):
            r = normalize([lag0, -lag0, 0, 0, 0, 0, 0], 0)
            self.assertGreaterEqual(r[0], 1 << 30)
            self.assertLess(r[0], 1 << 31)
            self.assertGreaterEqual(r[1], -(1 << 31))


class LaneModelTest(unittest.TestCase):

    # Seen to fail with the third frame's command expected equal to its residual.
    def test_pol_uses_command_two_frames_back(self):
        model = fresh_model()
        first = full_frame(model, lambda pair: pair_data(100 + pair, -7))
        second = full_frame(model, lambda pair: pair_data(1, 1))
        third = full_frame(model, lambda pair: pair_data(3, 0))
        self.assertEqual(first[5].data, pair_data(105, -7))
        self.assertEqual(second[5].data, pair_data(1, 1))
        self.assertEqual(third[5].data, pair_data(108, -7))

    # Seen to fail with 7 idle cycles expected to give one error.
    def test_writeback_collision(self):
        # With 6 idle cycles pair 0 is read before the write-back lands, and
        # the write-back then meets the read of pair 1 on the same macro.
        for idle, errors in ((6, 2), (7, 2), (8, 1)):
            model = fresh_model()
            full_frame(model, lambda pair: pair_data(10, 20))
            model.beat(1, 1, pair_data(1000, 2000))
            model.idle(idle)
            after = full_frame(model, lambda pair: 0, gap=20)
            self.assertEqual(model.ring(command_word(READ_REG, address=FRAME_ERROR_COUNT)),
                             (OK, errors))
            want = pair_data(10, 20) if idle == 8 else 0
            self.assertEqual(after[0].data, want)

    # Seen to fail with the extra beat sent with frame start high.
    def test_extra_beat_is_dropped_and_counted(self):
        model = fresh_model()
        full_frame(model, lambda pair: pair_data(1, 1))
        self.assertIsNone(model.beat(1, 0, pair_data(9, 9)))
        self.assertEqual(model.ring(command_word(READ_REG, address=FRAME_ERROR_COUNT)), (OK, 1))
        self.assertEqual(model.ring(command_word(READ_REG, address=STATUS)), (OK, 0x9))


class StatisticsTest(unittest.TestCase):

    def setUp(self):
        # Zero taps make every command zero, so each POL value is its residual.
        self.model = fresh_model()
        self.ring(WRITE_REG, address=0x03, data=0)
        self.assertEqual(self.ring(RELOAD), (OK, 0))
        self.assertEqual(self.ring(SWAP), (OK, 0))

    def ring(self, op, target=0, address=0, data=0):
        return self.model.ring(command_word(op, target, address, data))

    def read_word(self, target, address):
        self.assertEqual(self.ring(READ_SRAM, target, address), (OK, 0))
        word = 0
        for segment in range(8):
            word |= self.ring(READ_STAGE, address=segment)[1] << (32 * segment)
        return word

    def lags(self, mode):
        lo = self.read_word(ACC_LO, mode)
        hi = self.read_word(ACC_HI, mode)
        self.assertEqual(lo >> 240, 0)
        self.assertEqual(hi >> 96, 0)
        return ([signed(lo >> (48 * k), 48) for k in range(5)]
                + [signed(hi >> (48 * k), 48) for k in range(2)])

    # Seen to fail with lag 6 expected from seven frames back.
    def test_pass_accumulates_seven_lags(self):
        even = [3, -5, 7, 11, -13, 17, 19, -23, 29, 31]
        odd = [-32768, 32767, 1, 0, -2, 400, -9, 8, 32767, -32768]
        for n in range(8):
            full_frame(self.model, lambda pair, n=n: pair_data(even[n], odd[n]))
        self.ring(WRITE_REG, address=CONTROL, data=1)
        for n in (8, 9):
            full_frame(self.model, lambda pair, n=n: pair_data(even[n], odd[n]), gap=600)

        self.assertEqual(self.ring(READ_REG, address=BATCH_COUNT), (OK, 2))
        for mode, values in ((6, even), (7, odd)):
            want = [values[8] * values[8 - k] + values[9] * values[9 - k] for k in range(7)]
            self.assertEqual(self.lags(mode), want)

    # Seen to fail with 600 idle cycles after the first frame.
    def test_frame_start_stops_pass(self):
        self.ring(WRITE_REG, address=CONTROL, data=1)
        full_frame(self.model, lambda pair: pair_data(5, 5), gap=100)
        full_frame(self.model, lambda pair: pair_data(5, 5), gap=600)
        self.assertEqual(self.ring(READ_REG, address=BATCH_COUNT), (OK, 1))
        status = self.ring(READ_REG, address=STATUS)[1]
        self.assertEqual(status >> 2 & 1, 1)

    # Seen to fail with 8 idle cycles before the second frame.
    def test_frame_start_before_last_writeback_stops_pass_unstarted(self):
        self.ring(WRITE_REG, address=CONTROL, data=1)
        for gap in (0, 7):
            full_frame(self.model, lambda pair: pair_data(-7, 3000), gap=gap)
        full_frame(self.model, lambda pair: pair_data(11, -5), gap=600)

        self.assertEqual(self.ring(READ_REG, address=BATCH_COUNT), (OK, 1))
        status = self.ring(READ_REG, address=STATUS)[1]
        self.assertEqual(status >> 2 & 1, 1)
        self.assertEqual(self.lags(8), [121, -77, -77, 0, 0, 0, 0])
        self.assertEqual(self.lags(9), [25, -15000, -15000, 0, 0, 0, 0])

    # Seen to fail with 7 idle cycles before the second frame.
    def test_frame_start_after_last_writeback_leaves_lags_open(self):
        self.ring(WRITE_REG, address=CONTROL, data=1)
        full_frame(self.model, lambda pair: pair_data(-7, 3000), gap=8)
        full_frame(self.model, lambda pair: pair_data(11, -5), gap=600)
        self.assertEqual(self.ring(READ_SRAM, ACC_LO, 8), (OK, 0))
        self.assertEqual(self.ring(READ_STAGE, address=0), (OK, None))

    # Seen to fail with the solved taps expected at half the loading.
    def test_solver_run_through_the_ring(self):
        model = self.model
        ar1 = [round(0.8 ** k * (1 << 40)) for k in range(7)]
        example = [4000000, 6000000, 0, 0, 0, 0, 0]
        for mode, lags in ((2, ar1), (3, example)):
            low = sum((lag & ((1 << 48) - 1)) << (48 * k) for k, lag in enumerate(lags[:5]))
            high = sum((lag & ((1 << 48) - 1)) << (48 * k) for k, lag in enumerate(lags[5:]))
            for target, word in ((ACC_LO, low), (ACC_HI, high)):
                for segment in range(8):
                    self.ring(WRITE_STAGE, address=segment, data=word >> (32 * segment))
                self.assertEqual(self.ring(WRITE_SRAM, target, mode), (OK, 0))

        defaults = [0x04000, 0x3FFFF, 0, 0, 0x00001]
        for j, tap in enumerate(defaults):
            self.ring(WRITE_REG, address=0x03 + j, data=tap)
        self.ring(WRITE_REG, address=LOADING, data=0x1000)
        self.ring(WRITE_REG, address=BATCH_LENGTH, data=0)
        self.ring(WRITE_REG, address=CONTROL, data=1)
        full_frame(model, lambda pair: 0, gap=600)

        self.assertEqual(self.ring(RELOAD)[0], REFUSED)
        self.assertEqual(self.ring(SWAP)[0], REFUSED)
        self.assertEqual(self.ring(READ_REG, address=FALLBACK_COUNT), (OK, None))
        self.ring(WRITE_REG, address=CONTROL, data=0)
        model.wait_solver()

        self.assertEqual(self.ring(READ_REG, address=FALLBACK_COUNT), (OK, 255))
        self.assertEqual(self.ring(READ_REG, address=BATCH_COUNT), (OK, 0))
        self.assertEqual(self.ring(READ_REG, address=0x0C), (OK, 128))
        self.assertEqual(self.ring(READ_REG, address=STATUS), (OK, 0x308))
        self.assertEqual(self.ring(RELOAD)[0], REFUSED)

        word = self.read_word(TAPS, 1)
        solved = unpack_taps(word)
        fallback = unpack_taps(word >> 90)
        self.assertEqual(solved, solve_taps(ar1, 0x1000))
        self.assertEqual(fallback, [0x04000, -1, 0, 0, 1])
        self.assertEqual(word >> 180, 0)
        self.assertEqual(self.lags(2), [0] * 7)

        # The armed swap takes the lanes back to set 0 at the next frame start.
        commands = full_frame(model, lambda pair: pair_data(0, 1000) if pair == 1 else 0)
        self.assertEqual(commands[1].data, pair_data(0, 250))
        self.assertEqual(self.ring(READ_REG, address=STATUS)[1] >> 8 & 3, 0)


class ResetTest(unittest.TestCase):

    # Seen to fail with the reset after seven frames, before the request is certainly up.
    def test_waiting_reload_is_aborted(self):
        model = fresh_model()
        model.ring(command_word(WRITE_REG, address=LOADING, data=0x1234))
        model.ring_async(command_word(RELOAD))
        for _ in range(10):
            commands = full_frame(model, lambda pair: pair_data(1, 1))
        model.reset_core(8)
        self.assertEqual([command.optional for command in commands[-9:]], [False] + [True] * 8)
        model.idle(300)
        self.assertEqual(model.ring_join(), (ABORTED, None))
        self.assertEqual(model.ring(command_word(READ_REG, address=LOADING)), (OK, 0x0100))
        self.assertEqual(model.ring(command_word(READ_REG, address=STATUS)), (OK, 0x8))

    # Seen to fail with the second beat sent at once, while the reset may still hold.
    def test_beats_during_reset_and_sweep(self):
        model = fresh_model()
        model.reset_core(8)
        self.assertIsNone(model.beat(1, 1, pair_data(5, 5)))
        model.idle(20)
        self.assertIsNone(model.beat(1, 1, pair_data(5, 5)))
        model.idle(300)
        commands = full_frame(model, lambda pair: pair_data(7, -8))
        self.assertEqual(commands[0].data, pair_data(7, -8))
        self.assertEqual(model.ring(command_word(READ_REG, address=STATUS)), (OK, 0xA))


class RingTest(unittest.TestCase):

    # Seen to fail with the reset value of BATCH_LENGTH listed as 0x00FF.
    def test_reset_values_masks_and_errors(self):
        model = fresh_model()
        reset_values = [0, 0x03FF, 0x0100, 0x10000, 0, 0, 0, 0, 0x8, 0, 0, 0, 0]
        for index, value in enumerate(reset_values):
            self.assertEqual(model.ring(command_word(READ_REG, address=index)), (OK, value))
        model.ring(command_word(WRITE_REG, address=BATCH_LENGTH, data=0xFFFFFFFF))
        self.assertEqual(model.ring(command_word(READ_REG, address=BATCH_LENGTH)), (OK, 0xFFFF))
        model.ring(command_word(WRITE_REG, address=0x07, data=0xFFFFFFFF))
        self.assertEqual(model.ring(command_word(READ_REG, address=0x07)), (OK, 0x3FFFF))
        for word in (command_word(WRITE_REG, address=BATCH_COUNT),
                     command_word(WRITE_REG, address=0x0C),
                     command_word(READ_REG, address=0x0D),
                     command_word(READ_STAGE, address=8),
                     command_word(READ_SRAM, target=7),
                     command_word(WRITE_SRAM, target=0, address=64),
                     command_word(9)):
            self.assertEqual(model.ring(word)[0], ERROR)

    # Seen to fail with the high half expected to keep the all-ones pattern.
    def test_narrow_macro_reads_zero_above_its_width(self):
        model = fresh_model()
        for segment in range(8):
            model.ring(command_word(WRITE_STAGE, address=segment, data=0xFFFFFFFF))
        model.ring(command_word(WRITE_SRAM, target=ACC_HI, address=255))
        model.ring(command_word(READ_SRAM, target=ACC_HI, address=255))
        self.assertEqual(model.ring(command_word(READ_STAGE, address=3)), (OK, 0xFFFFFFFF))
        self.assertEqual(model.ring(command_word(READ_STAGE, address=4)), (OK, 0))


if __name__ == "__main__":
    unittest.main()
