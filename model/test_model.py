import os
import subprocess
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
import rich_pid_model as model  # noqa: E402


def bounds_registers(rich_pid, rbounds, tbounds):
    for k, value in enumerate(rbounds):
        rich_pid.write(model.ADDRESS_RBOUND + k, value)
    for k, value in enumerate(tbounds):
        rich_pid.write(model.ADDRESS_TBOUND + k, value & 0xFFF)


def flat_bank(rich_pid, dense_columns=24):
    first = [[(index + channel) % 7 - 3 for channel in range(32)] for index in range(256)]
    layer1 = [[0] * 34 for _ in range(32)]
    layer2 = [[0] * 33 for _ in range(4)]
    rich_pid.bank.load(model.image_words(first, layer1, layer2, dense_columns))


class Schedule(unittest.TestCase):
    def test_table(self):
        expected = {20: (5, 7, 7, 63, 318), 24: (6, 6, 6, 54, 309),
                    28: (7, 5, 5, 45, 300), 32: (8, 5, 5, 45, 300)}
        for dense_columns, figures in expected.items():
            plan = model.schedule(dense_columns)
            self.assertEqual((plan["Q"], plan["C1"], plan["C2"], plan["D"], plan["last_word"]),
                             figures)

    def test_rejects_other_sizes(self):
        for dense_columns in (16, 22, 36):
            with self.assertRaises(ValueError):
                model.schedule(dense_columns)

    def test_printed_table(self):
        output = subprocess.run([sys.executable, os.path.join(HERE, "rich_pid_model.py"),
                                 "--schedule"], capture_output=True, text=True, check=True).stdout
        self.assertIn("           20  5   7   7  63  256 to 318", output)
        self.assertIn("           32  8   5   5  45  256 to 300", output)


class ByteMapping(unittest.TestCase):
    def setUp(self):
        self.first = [[(3 * index + channel) % 256 - 128 for channel in range(32)]
                      for index in range(256)]
        self.layer1 = [[(output * 34 + column) % 255 - 127 for column in range(34)]
                       for output in range(32)]
        self.layer2 = [[(hypothesis * 33 + column) % 251 - 125 for column in range(33)]
                       for hypothesis in range(4)]

    def byte(self, words, macro, address, bit):
        return model.signed(words[(macro, address)] >> bit, 8)

    def test_first_layer(self):
        words = model.image_words(self.first, self.layer1, self.layer2, 24)
        # index 200, channel 13 sits in W3 bits [15:8]
        self.assertEqual(self.byte(words, 3, 200, 8), self.first[200][13])

    def test_dense_at_24(self):
        words = model.image_words(self.first, self.layer1, self.layer2, 24)
        # W1[5][7]: group 1, lane 1, cycle 1, multiplier 1, so byte 9 of word 263
        self.assertEqual(self.byte(words, 2, 263, 8), self.layer1[5][7])
        # W1[30][33]: group 7, lane 2, cycle 5, multiplier 3, so byte 19 of word 303
        self.assertEqual(self.byte(words, 4, 303, 24), self.layer1[30][33])
        # W2[3][32]: lane 3, cycle 5, multiplier 2, so byte 26 of word 309
        self.assertEqual(self.byte(words, 6, 309, 16), self.layer2[3][32])
        # multipliers 6 and 7 of every lane are unused at 24 columns
        for address in range(256, 310):
            for lane in range(4):
                self.assertEqual(words[(2 * lane + 1, address)] >> 16, 0)
        # inputs past the bias column are zero
        self.assertEqual(words[(6, 309)] >> 24, 0)

    def test_dense_at_20(self):
        words = model.image_words(self.first, self.layer1, self.layer2, 20)
        # W1[9][12]: group 2, lane 1, cycle 2, multiplier 2, so byte 10 of word 272
        self.assertEqual(self.byte(words, 2, 256 + 2 * 7 + 2, 16), self.layer1[9][12])
        self.assertEqual(max(address for _, address in words), 318)

    def test_read_back(self):
        for dense_columns in model.DENSE_COLUMNS_ALLOWED:
            bank = model.WeightBank()
            bank.load(model.image_words(self.first, self.layer1, self.layer2, dense_columns))
            self.assertEqual(bank.dense(dense_columns), (self.layer1, self.layer2))
            self.assertEqual(bank.first_layer(77), self.first[77])

    def test_read_back_sees_wrong_layout(self):
        bank = model.WeightBank()
        bank.load(model.image_words(self.first, self.layer1, self.layer2, 20))
        self.assertNotEqual(bank.dense(24), (self.layer1, self.layer2))


class Binner(unittest.TestCase):
    rbounds = [100, 145] + [150 + 40 * k for k in range(1, 31)] + [1600]
    tbounds = [-80 + 20 * k for k in range(9)]

    def bin_at(self, dx, dy, dt):
        hit = model.hit_word(128, 128, (1000 + dt) & 0xFFF)
        seed = model.seed_word(0, 512 - dx, 512 - dy, 1000, 0)
        self.assertEqual(model.residuals(hit, seed), (dx * dx + dy * dy, dt))
        return model.bin_hit(hit, seed, self.rbounds, self.tbounds)

    def test_residuals(self):
        hit = model.hit_word(100, 50, 5)
        seed = model.seed_word(0, 390, 206, 4090, 0)
        self.assertEqual(model.residuals(hit, seed), (10 * 10 + 6 * 6, 11))

    def test_radius_edges(self):
        # 98 is below R0 = 100, 144 and 145 straddle R1, 1597 is the last value below R32
        self.assertFalse(self.bin_at(7, 7, 0)[0])
        self.assertEqual(self.bin_at(6, -8, 0), (True, 0 * 8 + 4))
        self.assertEqual(self.bin_at(-12, 0, 0), (True, 0 * 8 + 4))
        self.assertEqual(self.bin_at(12, 1, 0), (True, 1 * 8 + 4))
        self.assertEqual(self.bin_at(34, -21, 0), (True, 31 * 8 + 4))
        self.assertFalse(self.bin_at(0, 40, 0)[0])

    def test_time_edges(self):
        self.assertEqual(self.bin_at(10, 1, -80), (True, 0))
        self.assertFalse(self.bin_at(10, 1, -81)[0])
        self.assertEqual(self.bin_at(10, 1, -60), (True, 1))
        self.assertEqual(self.bin_at(10, 1, -61), (True, 0))
        self.assertEqual(self.bin_at(10, 1, 79), (True, 7))
        self.assertFalse(self.bin_at(10, 1, 80)[0])

    def test_radius_bound_counts(self):
        seed = model.seed_word(0, 0, 0, 0, 0)
        hit = model.hit_word(50, 0, 0)
        rbounds = [0] + [40000] * 7 + [50000] * 24 + [1 << 20]
        keep, index = model.bin_hit(hit, seed, rbounds, [-5] + [0] * 7 + [5])
        self.assertEqual((keep, index), (True, 7 * 8 + 7))


class Requantization(unittest.TestCase):
    def test_first_layer(self):
        self.assertEqual(model.requantize(300, 50, 8), (58, False))
        self.assertEqual(model.requantize(-5, 255, 0), (0, False))
        self.assertEqual(model.requantize(127, 1, 0), (127, False))
        self.assertEqual(model.requantize(128, 1, 0), (127, True))
        self.assertEqual(model.requantize(1000, 0, 3), (0, False))

    def test_score_floor(self):
        self.assertEqual(model.score_value(-17, 1, 2), (-5, False))
        self.assertEqual(model.score_value(-1000, 3, 4), (-128, True))
        self.assertEqual(model.score_value(-2048, 1, 4), (-128, False))
        self.assertEqual(model.score_value(2048, 1, 4), (127, True))


class Scoring(unittest.TestCase):
    def scored(self, layer2, scales=(0x001, 0x101, 0x101), momentum=200):
        rich_pid = model.RichPid(24)
        layer1 = [[0] * 32 + [2, 1] for _ in range(32)]
        first = [[0] * 32 for _ in range(256)]
        rich_pid.bank.load(model.image_words(first, layer1, layer2, 24))
        for layer, value in enumerate(scales):
            rich_pid.write(model.ADDRESS_SCALE[layer], value)
        return model.score_track([0] * 32, momentum, rich_pid.registers, rich_pid.bank, 24)

    def test_empty_track(self):
        # a[32] = 100 and a[33] = 64, so u = 264 and h = 132 clamps at 127
        layer2 = [[1] + [0] * 31 + [hypothesis - 1] for hypothesis in range(4)]
        scored = self.scored(layer2)
        self.assertEqual(scored["activation"], [0] * 32 + [100, 64])
        self.assertEqual(scored["hidden"], [127] * 32 + [64])
        self.assertEqual(scored["layer2_sums"], [63, 127, 191, 255])
        self.assertEqual(scored["scores"], [31, 63, 95, 127])
        self.assertEqual((scored["best"], scored["hidden_clamp"], scored["score_clamp"]),
                         (3, True, False))

    def test_ties(self):
        layer2 = [[0] * 32 + [bias] for bias in (5, 9, 9, 2)]
        self.assertEqual(self.scored(layer2)["best"], 1)
        layer2 = [[0] * 32 + [7] for _ in range(4)]
        self.assertEqual(self.scored(layer2)["best"], 0)

    def test_best_from_sums_not_scores(self):
        layer2 = [[0] * 32 + [bias] for bias in (100, 120, -3, 0)]
        scored = self.scored(layer2, scales=(0x001, 0x101, 0x0FF))
        self.assertEqual(scored["scores"][:2], [127, 127])
        self.assertEqual((scored["best"], scored["score_clamp"]), (1, True))

    def test_result_word(self):
        word = model.result_word(0x23, 3, [31, 63, 95, -1], 0xA5)
        self.assertEqual(word, 0x23 << 42 | 3 << 40 | 0xFF << 32 | 95 << 24 | 63 << 16
                         | 31 << 8 | 0xA5)


class Registers(unittest.TestCase):
    def test_reset_values(self):
        rich_pid = model.RichPid(28)
        self.assertEqual(rich_pid.read(model.ADDRESS_ID), 0x5049011C)
        self.assertEqual(rich_pid.registers.window(), (1, 1))
        self.assertEqual(rich_pid.registers.cut(1), (0, 31, 0))
        self.assertEqual(rich_pid.registers.scale(2), (1, 0))
        self.assertEqual(rich_pid.registers.rbounds(), [0] * 33)

    def test_cut(self):
        cut = (3, 28, 0b0101)
        self.assertFalse(model.cut_keeps(model.hit_word(0, 0, 2), cut))
        self.assertTrue(model.cut_keeps(model.hit_word(0, 0, 3), cut))
        self.assertTrue(model.cut_keeps(model.hit_word(0, 0, 28 + 64), cut))
        self.assertFalse(model.cut_keeps(model.hit_word(0, 0, 29), cut))
        self.assertFalse(model.cut_keeps(model.hit_word(0, 0, 10, flags=4), cut))
        self.assertTrue(model.cut_keeps(model.hit_word(0, 0, 10, flags=2), cut))


class HitStore(unittest.TestCase):
    def setUp(self):
        self.rich_pid = model.RichPid(24)
        flat_bank(self.rich_pid)
        bounds_registers(self.rich_pid, [0] * 32 + [0x1FFFFF], [-2048] + [0] * 7 + [2047])
        self.trace = []

    def run_hits(self, hits, seed_cycle, seed_time, window=(1, 1), more=()):
        self.rich_pid.write(model.ADDRESS_WINDOW, window[0] | window[1] << 4)
        seeds = [(seed_cycle, seed_time)] + list(more)
        events = list(hits) + [("seed", cycle, model.seed_word(0, 0, 0, time, 0))
                               for cycle, time in seeds]
        self.rich_pid.run_section(events, self.trace)
        return self.trace[-len(seeds)]

    @staticmethod
    def burst(link, first_cycle, times):
        return [("hit", link, first_cycle + position, model.hit_word(1, 1, time))
                for position, time in enumerate(times)]

    def test_window_and_order(self):
        hits = self.burst(0, 10, [600, 640, 700]) + self.burst(1, 10, [650, 780, 900])
        result = self.run_hits(hits, 200, 650)
        # window buckets 9 to 11 hold times 576 to 767
        self.assertEqual(result["counts"], [3, 1])
        self.assertEqual([model.hit_fields(word)["time"] for word in result["words"]],
                         [600, 640, 700, 650])

    def test_truncation(self):
        hits = self.burst(0, 10, [640] * 40) + self.burst(1, 60, [640] * 40)
        result = self.run_hits(hits, 300, 650, (0, 0))
        self.assertEqual((result["counts"], result["reads"]), ([40, 40], [40, 24]))
        self.assertEqual(result["status"], model.STATUS_TRUNCATED)

    def test_repeated_bucket(self):
        # buckets 5, 6, 5: the second visit starts bucket 5 again at write count 6
        times = [330] * 3 + [390] * 3 + [340] * 2
        result = self.run_hits(self.burst(0, 10, times), 200, 330, more=[(400, 300)])
        self.assertEqual(result["counts"], [0, 0])
        self.assertEqual(result["status"], model.STATUS_EMPTY | model.STATUS_NONE_KEPT)
        self.assertEqual(self.trace[-1]["counts"], [2, 0])

    def test_wrapped_range(self):
        # bucket 6 ends at 3 and bucket 5 starts at 5, so the range holds 4094 entries
        times = [390] * 3 + [2000] * 2 + [330] * 4
        filler = self.burst(0, 10, [1500] * 256)
        result = self.run_hits(filler + self.burst(0, 300, times), 800, 330)
        self.assertEqual(result["counts"], [(259 - 261) % 4096, 0])
        self.assertEqual(result["reads"], [64, 0])

    def stale_case(self, filler_count):
        hits = self.burst(0, 10, [640] * 10) + self.burst(0, 20, [1500] * filler_count)
        return self.run_hits(hits, 800, 650, (0, 0))

    def test_stale_edge(self):
        self.assertEqual(self.stale_case(246)["status"], 0)

    def test_stale_overwritten(self):
        result = self.stale_case(247)
        self.assertEqual(result["status"], model.STATUS_STALE)
        self.assertEqual(model.hit_fields(result["words"][0])["time"], 1500)
        self.assertEqual(model.hit_fields(result["words"][1])["time"], 640)

    def test_stale_ambiguous(self):
        hits = self.burst(0, 10, [640] * 10) + [("hit", 0, 140, model.hit_word(1, 1, 1500))]
        with self.assertRaises(model.Ambiguous):
            self.run_hits(hits, 200, 650, (0, 0))

    def ageing_case(self, gap, same_bucket):
        older = self.burst(0, 10, [640 if same_bucket else 580] * 3)
        start = 12 + int(gap / model.CORE_CYCLES_PER_HIT_CYCLE)
        newer = self.burst(0, start, [650] * 3)
        return self.run_hits(older + newer, int(start * 1.5) + 60, 650)

    def test_ageing_lookup(self):
        self.assertEqual(self.ageing_case(1800, False)["counts"], [6, 0])
        self.assertEqual(self.ageing_case(3300, False)["counts"], [3, 0])

    def test_ageing_extend(self):
        self.assertEqual(self.ageing_case(1800, True)["counts"], [6, 0])
        self.assertEqual(self.ageing_case(3300, True)["counts"], [3, 0])

    def test_ageing_ambiguous(self):
        with self.assertRaises(model.Ambiguous):
            self.ageing_case(2500, False)
        with self.assertRaises(model.Ambiguous):
            self.ageing_case(2500, True)

    def test_empty_zero_sums(self):
        result = self.run_hits([], 100, 650)
        self.assertEqual(result["sums"], [0] * 32)
        self.assertEqual(result["status"], model.STATUS_EMPTY | model.STATUS_NONE_KEPT)


class CaseFiles(unittest.TestCase):
    def test_regenerate(self):
        run = subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), "--check"],
                             capture_output=True, text=True, cwd=ROOT)
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)


if __name__ == "__main__":
    unittest.main()
