import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from alf_model import (
    OP_BEAT, OP_BEFORE_COUNT, OP_CFG_RST, OP_END, OP_WAIT_COUNT, OP_WRITE, AlfModel, AmbiguousScript,
    decode_op, encode_op,
)
from classify import classify, gradient_sums
from gen_cases import Script, activity_block, case_trial_cancel, pack_block
from solver import ldl_solve, round_coefficient, solve_system


def step_window(vertical):
    if vertical:
        return [[200 if x < 5 else 800 for x in range(10)] for y in range(10)]
    return [[200 if y < 5 else 800 for x in range(10)] for y in range(10)]


def flat_block(level=500):
    return [[level] * 10 for _ in range(10)], [[level] * 4 for _ in range(4)]


class ClassifyTest(unittest.TestCase):
    def test_vertical_edge(self):
        window = step_window(vertical=True)
        sum_v, sum_h, sum_d0, sum_d1 = gradient_sums(window)
        self.assertEqual(sum_v, 0)
        self.assertGreater(sum_h, 0)
        self.assertEqual(sum_d0, sum_d1)
        klass, transpose = classify(window)
        self.assertEqual(klass // 5, 4)
        self.assertEqual(transpose, 3)

    def test_horizontal_edge(self):
        klass, transpose = classify(step_window(vertical=False))
        self.assertEqual(klass // 5, 4)
        self.assertEqual(transpose, 2)

    def test_flat(self):
        self.assertEqual(classify(flat_block()[0]), (0, 3))

    def test_activity_shift(self):
        # sumV + sumH = 320 gives activity 1 at a shift of 8, where a shift of 7 gives 2
        window = activity_block()[0]
        self.assertEqual(gradient_sums(window), (0, 320, 320, 320))
        self.assertEqual(classify(window), (21, 3))


class SolverTest(unittest.TestCase):
    def test_known_solution(self):
        rng = random.Random(5)
        rows = [[rng.randint(-1000, 1000) for _ in range(12)] for _ in range(30)]
        R = [[sum(row[j] * row[k] for row in rows) for k in range(12)] for j in range(12)]
        expected = [rng.randint(-100, 100) for _ in range(12)]
        r = [sum(R[j][k] * expected[k] for k in range(12)) // 128 for j in range(12)]
        self.assertEqual([round(c / 512) for c in ldl_solve(R, r)], expected)
        self.assertEqual(solve_system(R, r, 0)[0], expected)

    def test_zero_energy(self):
        R = [[(100 if j == k else 3) for k in range(12)] for j in range(12)]
        self.assertEqual(solve_system(R, [0] * 12, 0), ([0] * 12, 0))

    def test_bad_pivot_zeroes_coefficient(self):
        R = [[0] * 12 for _ in range(12)]
        for j in range(1, 12):
            R[j][j] = 1 << 20
        r = [1 << 18] * 12
        c = ldl_solve(R, r)
        self.assertEqual(c[0], 0)
        self.assertEqual(c[1], 1 << 14)

    def test_rounding_half_away(self):
        self.assertEqual(round_coefficient(256), 1)
        self.assertEqual(round_coefficient(-256), -1)
        self.assertEqual(round_coefficient(255), 0)
        self.assertEqual(round_coefficient(-255), 0)
        self.assertEqual(round_coefficient(3 * 512 + 256), 4)

    def test_clamp(self):
        self.assertEqual(round_coefficient(126 * 512 + 255), 126)
        self.assertEqual(round_coefficient(127 * 512 + 256), 127)
        self.assertEqual(round_coefficient(-128 * 512 - 256), -128)
        self.assertEqual(round_coefficient(-(1 << 31)), -128)
        self.assertEqual(round_coefficient((1 << 31) - 1), 127)


class TrialTest(unittest.TestCase):
    def trials(self, clip, count):
        model = AlfModel()
        model.clip_current = clip
        found = []
        for _ in range(count):
            model.start_trial()
            found.append(model.trial_clip)
        return found

    def test_order_from_zero(self):
        self.assertEqual(self.trials(0, 4), [0x1, 0x4, 0x10, 0x40])

    def test_order_from_three(self):
        self.assertEqual(self.trials(0xFFFFFF, 2), [0xFFFFFE, 0xFFFFFB])

    def test_order_wraps(self):
        found = self.trials(0, 13)
        self.assertEqual(found[11], 1 << 22)
        self.assertEqual(found[12], 0x1)

    def test_cancelled_trial_is_not_judged(self):
        infos = [(p.info >> 16, p.pclip) for p in case_trial_cancel().model().publications]
        self.assertEqual(infos[2], (1, 0x000001))
        self.assertEqual(infos[3], (0, 0xA576E5))
        self.assertEqual(infos[4], (3, 0xA576E4))
        self.assertEqual(infos[5], (0, 0xA576E5))

    def test_start_over_pending_trial_needs_order(self):
        script = case_trial_cancel()
        script.ops = [op for op in script.ops if op[0] != OP_BEFORE_COUNT]
        with self.assertRaises(AmbiguousScript):
            script.model()


class ScriptTest(unittest.TestCase):
    def test_encoding_round_trip(self):
        ops = [(OP_BEAT, (1 << 127) | 5, 1, 0, 1), (OP_WRITE, 0x0002, 0x1234), (OP_CFG_RST, 40, 3, 0, 1),
               (OP_WAIT_COUNT, 7), (OP_BEFORE_COUNT, 9), (OP_END,)]
        self.assertEqual([decode_op(encode_op(op)) for op in ops], ops)

    def test_framing_error_gives_class_zero(self):
        window = step_window(vertical=True)
        block = (window, [[500] * 4 for _ in range(4)])
        script = Script()
        beats = pack_block(*block)
        for i in range(7):
            script.beat(beats[i], last=i == 6)
        script.block(block)
        script.end()
        model = script.model()
        self.assertEqual(model.blocks[0], [0, 0, 0])
        self.assertEqual(model.blocks[1][:2], list(classify(window)))

    def test_picture_publishes_one_set(self):
        script = Script()
        script.picture([flat_block(), flat_block(600)])
        script.end()
        model = script.model()
        self.assertEqual(len(model.publications), 1)
        words = model.publications[0].words()
        self.assertEqual(words[0], 1)
        self.assertEqual(len(words), 80)


if __name__ == "__main__":
    unittest.main()
