# Reference model self-checks

import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dpr_model as model
import make_cases

NUM_DISPARITIES = model.read_num_disparities()


def flat_table(gain=2048):
    return np.full((model.TABLE_POINTS, model.TABLE_FIELDS), gain, dtype=np.int64)


class Reciprocal(unittest.TestCase):

    def test_table_ends(self):
        self.assertEqual(model.reciprocal(64), 256)
        self.assertEqual(model.reciprocal(127), 129)

    def test_table_range(self):
        m = np.arange(64, 128)
        R = model.reciprocal(m)
        self.assertTrue(np.all(np.diff(R) <= 0))
        self.assertEqual((int(R.min()), int(R.max())), (129, 256))


class Ratio(unittest.TestCase):

    def test_zero_epsilon_power_of_two(self):
        V = np.array([1, 2, 64, 128, 4096, 1 << 20])
        self.assertEqual(model.ratio(V, V).tolist(), [256] * len(V))

    def test_zero_epsilon_any_variance(self):
        # The 6-bit mantissa and the rounded reciprocal lose up to one step.
        V = np.arange(1, 200000)
        a = model.ratio(V, V)
        self.assertEqual(set(a.tolist()), {255, 256})
        self.assertEqual(int(model.ratio(np.array([127]), np.array([127]))[0]), 255)

    def test_zero_numerator(self):
        self.assertEqual(int(model.ratio(np.array([0]), np.array([0]))[0]), 0)
        self.assertEqual(int(model.ratio(np.array([0]), np.array([256]))[0]), 0)

    def test_small_variance(self):
        # V = 5, N = 5 + 256: n = 8, m = 65, v = 1, R = 252, a = 252 >> 6
        self.assertEqual(int(model.ratio(np.array([5]), np.array([261]))[0]), 3)


class Filter(unittest.TestCase):

    def setUp(self):
        self.rng = np.random.default_rng(11)

    def windows(self, count):
        # mix random windows with constant and two-level extremes
        random = self.rng.integers(0, 16377, size=(9, count))
        low = self.rng.integers(0, 16377, size=count)
        high = self.rng.integers(0, 16377, size=count)
        pick = self.rng.random((9, count)) < 0.5
        two_level = np.where(pick, low, high)
        constant = np.tile(low, (9, 1))
        return np.concatenate((random, two_level, constant), axis=1)

    def test_variance_never_negative(self):
        Pk = self.windows(20000)
        gk = Pk >> 4
        s1 = gk.sum(axis=0)
        s2 = (gk * gk).sum(axis=0)
        V = 9 * s2 - s1 * s1
        self.assertGreaterEqual(int(V.min()), 0)
        self.assertEqual(int(V[-20000:].max()), 0)

    def test_output_between_mean_and_centre(self):
        Pk = self.windows(20000)
        Pc = Pk[4]
        mean = (Pk.sum(axis=0) * 7282 + 32768) >> 16
        for epsilon in (0, 1, 40, 256, 0xffff):
            F = model.guided_filter(Pk, Pc, epsilon)
            self.assertTrue(np.all(F >= np.minimum(mean, Pc)))
            self.assertTrue(np.all(F <= np.maximum(mean, Pc)))

    def test_constant_window(self):
        Pk = np.full((9, 1), 5000)
        self.assertEqual(int(model.guided_filter(Pk, Pk[4], 0)[0]), 5000)


class Search(unittest.TestCase):

    def test_order(self):
        self.assertEqual(model.disparity_order(9), [0, -1, 1, -2, 2, -3, 3, -4, 4])
        self.assertEqual(len(model.disparity_order(NUM_DISPARITIES)), NUM_DISPARITIES)

    def test_tie_order(self):
        order = model.disparity_order(NUM_DISPARITIES)
        cases = (
            ({d: 5 for d in order}, 0),
            ({d: 9 if d not in (-1, 1) else 3 for d in order}, -1),
            ({d: 9 if d not in (2, -3) else 3 for d in order}, 2),
            ({d: 9 if d not in (-2, 4, 6) else 3 for d in order}, -2),
        )
        for costs, expected in cases:
            sads = {d: np.array([[value]]) for d, value in costs.items()}
            D, best = model.choose_disparity(sads, order)
            self.assertEqual(int(D[0, 0]), expected)
            self.assertEqual(int(best[0, 0]), 3 if expected else 5)

    def test_edge_column(self):
        Q = 32
        n = np.array([-6, -1, 0, 5, 31, 32, 37])
        self.assertEqual(model.edge_column(n, Q).tolist(), [0, 0, 0, 5, 31, 31, 31])

    def test_edge_cost(self):
        # right luma equals its column index, left luma is zero
        J, Q = 2, 32
        YL = np.zeros((J, Q), dtype=np.int64)
        YR = np.tile(np.arange(Q, dtype=np.int64) * 10, (J, 1))
        C = model.column_costs(YL, YR, -3)
        self.assertEqual(C[1, :4].tolist(), [0, 0, 0, 0])
        C = model.column_costs(YL, YR, 5)
        self.assertEqual(C[1, -6:].tolist(), [620] * 6)

    def test_first_quad_row(self):
        # Quad row -1 is quad row 0, so the cost of row 0 counts it twice.
        YL = np.array([[100] * 16, [0] * 16], dtype=np.int64)
        YR = np.array([[40] * 16, [0] * 16], dtype=np.int64)
        C = model.column_costs(YL, YR, 0)
        self.assertEqual(C[0].tolist(), [120] * 16)
        self.assertEqual(C[1].tolist(), [60] * 16)

    def test_window_cut(self):
        C = np.ones((1, 20), dtype=np.int64)
        SAD = model.window_sums(C)
        self.assertEqual(SAD[0, :6].tolist(), [4, 5, 6, 7, 8, 8])
        self.assertEqual(SAD[0, -4:].tolist(), [8, 7, 6, 5])

    def test_shift_found(self):
        rng = np.random.default_rng(5)
        height, width, shift = 4, 64, 3
        scene = rng.integers(0, 4096, size=(height, width + 16))
        left = scene[:, 8:8 + width]
        right = scene[:, 8 - 2 * shift:8 - 2 * shift + width]
        D, CONF, FLAG = model.search(left, right, NUM_DISPARITIES, 2, 4, 4)
        self.assertTrue(np.all(D[:, 4:-8] == shift))
        self.assertTrue(np.all(FLAG[:, 4:-8] == 1))


class Shading(unittest.TestCase):

    def test_last_point_clamp(self):
        # Columns 8176 to 8191 interpolate point 511 with itself.
        table = flat_table(1000)
        table[511] = 3000
        halves = np.full((2, 64), 4095, dtype=np.int64)
        SL, SR = model.shade(halves, halves, 8128, table)
        self.assertTrue(np.all(SL[:, 48:] == (4095 * 3000 + 1024) >> 11))
        self.assertTrue(np.all(SR[:, 48:] == (4095 * 3000 + 1024) >> 11))
        self.assertEqual(int(SL[0, 47]), (4095 * ((1000 * 1 + 3000 * 15 + 8) >> 4) + 1024) >> 11)

    def test_interpolation(self):
        table = flat_table(0)
        table[0] = 2048
        table[1] = 4095
        halves = np.full((2, 64), 1000, dtype=np.int64)
        SL, _ = model.shade(halves, halves, 0, table)
        G = (2048 * 11 + 4095 * 5 + 8) >> 4
        self.assertEqual(int(SL[0, 5]), (1000 * G + 1024) >> 11)

    def test_upper_bits_ignored(self):
        rng = np.random.default_rng(3)
        table = rng.integers(0, 4096, size=(model.TABLE_POINTS, model.TABLE_FIELDS))
        halves = rng.integers(0, 4096, size=(4, 64))
        plain = model.shade(halves, halves[::-1], 640, table)
        marked = model.shade(halves, halves[::-1], 640, table | 0xf000)
        self.assertTrue(np.array_equal(plain[0], marked[0]))
        self.assertTrue(np.array_equal(plain[1], marked[1]))

    def test_field_selection(self):
        # Field f = 2 x position + half picks one gain per half and position.
        table = np.tile(np.arange(8, dtype=np.int64) * 256 + 256, (model.TABLE_POINTS, 1))
        halves = np.full((2, 64), 2048, dtype=np.int64)
        SL, SR = model.shade(halves, halves, 0, table)
        gains = lambda fd: (2048 * (fd * 256 + 256) + 1024) >> 11
        self.assertEqual([int(SL[0, 0]), int(SR[0, 0]), int(SL[0, 1]), int(SR[0, 1])],
                         [gains(0), gains(1), gains(2), gains(3)])
        self.assertEqual([int(SL[1, 0]), int(SR[1, 1])], [gains(4), gains(7)])


class Frame(unittest.TestCase):

    def test_word_packing(self):
        halves_left = np.arange(128, dtype=np.int64).reshape(2, 64) * 7
        halves_right = halves_left[::-1] * 3
        beats = model.pack_input(halves_left, halves_right)
        self.assertEqual(beats[0] & 0xfff, int(halves_left[0, 0]))
        self.assertEqual(beats[0] >> 36, int(halves_right[0, 1]))
        back = model.unpack_input(beats, 2, 64)
        self.assertTrue(np.array_equal(back[0], halves_left))
        self.assertTrue(np.array_equal(back[1], halves_right))

    def test_refused_config(self):
        table = flat_table()
        beats = [0] * 32 * 4
        for change in ({"FIRST_COLUMN": 8160}, {"FIRST_COLUMN": 1}, {"WIDTH": 62},
                       {"HEIGHT": 5}, {"FILTER": 17 << 16}, {"CONFIDENCE": 0x10}):
            config = model.make_config(0, 64, 4)
            config.update(change)
            with self.assertRaises(ValueError):
                model.run_frame(beats, config, table, NUM_DISPARITIES)

    def test_unflagged_output_is_sum(self):
        rng = np.random.default_rng(8)
        halves = rng.integers(0, 4096, size=(4, 64))
        config = model.make_config(0, 64, 4, disparity_threshold=15)
        words = model.run_frame(model.pack_input(halves, halves), config, flat_table(),
                                NUM_DISPARITIES)
        sums = [word & 0x3fff for word in words]
        self.assertEqual(sums, [int(2 * value) for value in halves[:, 0::2].ravel()])


class Cases(unittest.TestCase):

    def test_corrupted_expected_detected(self):
        with tempfile.TemporaryDirectory() as folder:
            case = Path(folder) / "small"
            rng = np.random.default_rng(make_cases.SEEDS["small"])
            config, table, (left, right) = make_cases.case_small(rng, NUM_DISPARITIES)
            beats = model.pack_input(left, right)
            expected = model.run_frame(beats, config, table, NUM_DISPARITIES)
            model.write_case(case, beats, config, table, NUM_DISPARITIES, expected)

            # flip one bit of one line
            lines = (case / "expected.hex").read_text().splitlines()
            word = int(lines[37], 16) ^ (1 << 20)
            lines[37] = f"{word:09x}"
            (case / "expected.hex").write_text("\n".join(lines) + "\n")

            input_beats, config, table, num_disparities, corrupted = model.read_case(case)
            actual = model.run_frame(input_beats, config, table, num_disparities)
            mismatches = model.compare_words(corrupted, actual)
            self.assertEqual([index for index, _, _ in mismatches], [37])
            self.assertEqual(model.compare_words(expected, actual), [])
            self.assertEqual(len(model.compare_words(expected, actual[:-1])), 1)

    def test_committed_cases_match_model(self):
        folder = make_cases.CASES_FOLDER
        names = sorted(path.name for path in folder.iterdir() if path.is_dir())
        self.assertEqual(names, sorted(make_cases.CASES))
        for name in names:
            with self.subTest(case=name):
                input_beats, config, table, num_disparities, expected = \
                    model.read_case(folder / name)
                self.assertEqual(num_disparities, NUM_DISPARITIES)
                actual = model.run_frame(input_beats, config, table, num_disparities)
                self.assertEqual(model.compare_words(expected, actual), [])


if __name__ == "__main__":
    unittest.main()
