# ============================================================================
# test_model.py    Reference model checks against hand-worked values
# ============================================================================

import unittest

import mde_model as model

UNIT_WEIGHTS = [128] * 16


def window_moments(xs, ys):
    return (sum(xs), sum(ys), sum(x * x for x in xs), sum(y * y for y in ys),
            sum(x * y for x, y in zip(xs, ys)))


class ReciprocalTable(unittest.TestCase):
    def test_ends(self):
        self.assertEqual(model.RECIPROCAL_TABLE[0], 65028)
        self.assertEqual(model.RECIPROCAL_TABLE[63], 32897)

    def test_rounding(self):
        # 2^23 / 131 = 64035.2 rounds down, 2^23 / 133 = 63072.2 rounds down
        self.assertEqual(model.RECIPROCAL_TABLE[1], 64035)
        self.assertEqual(model.RECIPROCAL_TABLE[2], 63072)
        self.assertEqual(len(model.RECIPROCAL_TABLE), 64)


class WindowTerms(unittest.TestCase):
    def test_equal_window(self):
        xs = [(37 * i) % 1024 for i in range(64)]
        terms = model.window_terms(*window_moments(xs, xs), UNIT_WEIGHTS)
        self.assertEqual(terms["E"], 0)
        self.assertEqual(terms["N"], 0)
        self.assertEqual(terms["P"], 0)
        self.assertEqual(terms["Dw"], 0)

    def test_flat_offset(self):
        # x = 100 and y = 102 everywhere: E = 64 * 4, no variance, so P = 0 and
        # Dw = (256 * 128 >> 7) * 256 >> 10 = 64
        terms = model.window_terms(*window_moments([100] * 64, [102] * 64), UNIT_WEIGHTS)
        self.assertEqual(terms["E"], 256)
        self.assertEqual((terms["Vx"], terms["Vy"], terms["N"]), (0, 0, 0))
        self.assertEqual((terms["Dn"], terms["e"], terms["m"]), (1 << 22, 22, 0))
        self.assertEqual((terms["P"], terms["k"]), (0, 0))
        self.assertEqual(terms["Dw"], 64)

    def test_inverted_checkerboard(self):
        # x alternates 0 and 1023, y = 1023 - x
        xs = [1023 * ((i + i // 8) & 1) for i in range(64)]
        ys = [1023 - x for x in xs]
        terms = model.window_terms(*window_moments(xs, ys), UNIT_WEIGHTS)
        self.assertEqual(terms["E"], 66977856)
        self.assertEqual(terms["Vx"], 1071645696)
        self.assertEqual(terms["N"], 4286582784)
        self.assertEqual(terms["Dn"], 2147485696)
        self.assertEqual((terms["e"], terms["m"]), (31, 0))
        self.assertEqual(terms["Nn"], 32704)
        self.assertEqual(terms["P"], 507)
        self.assertEqual(terms["k"], 15)
        self.assertEqual(terms["F"], 66977856)
        self.assertEqual(terms["Dw"], 49906351)

    def test_texture_weight_index(self):
        # a +-32 pattern has Vx = 4096 * 32^2 = 2^22, so Vx >> 12 = 2^10 and k = 11
        xs = [512 + (32 if (i & 1) else -32) for i in range(64)]
        weights = list(range(16))
        terms = model.window_terms(*window_moments(xs, [512] * 64), weights)
        self.assertEqual(terms["Vx"], 1 << 22)
        self.assertEqual(terms["k"], 11)
        self.assertEqual(terms["W"], 11)


class CandidateCost(unittest.TestCase):
    def test_rate_cost(self):
        # lambda 1.5 in 12.4 is 24; 24 * 1001 >> 4 = 1501
        self.assertEqual(model.rate_cost(24, 1001), 1501)
        self.assertEqual(model.rate_cost(0xFFFF, 0xFFFF), (0xFFFF * 0xFFFF) >> 4)

    def test_flat_quadrant(self):
        # 67 windows of the flat offset case, each Dw = 64
        source = [model.pack_pixels([100] * 16)] * 96
        recon = [model.pack_pixels([102] * 16)] * 96
        self.assertEqual(model.distortion(source, recon, UNIT_WEIGHTS), 67 * 64)


class BelowFlag(unittest.TestCase):
    def test_quadrant_edges(self):
        # ETHRESH 1000: only a cost of 999 or less is below
        self.assertEqual(model.below(999, 1000, False), 1)
        self.assertEqual(model.below(1000, 1000, False), 0)
        self.assertEqual(model.below(1001, 1000, False), 0)

    def test_unsplit_edges(self):
        # ETHRESH 1000 gives an unsplit limit of 4000
        self.assertEqual(model.below(3999, 1000, True), 1)
        self.assertEqual(model.below(4000, 1000, True), 0)
        self.assertEqual(model.below(4001, 1000, True), 0)
        self.assertEqual(model.below(1500, 1000, True), 1)
        self.assertEqual(model.below(1500, 1000, False), 0)

    def test_zero_threshold(self):
        for unsplit in (False, True):
            self.assertEqual(model.below(0, 0, unsplit), 0)
            self.assertEqual(model.below(model.COST_MAX, 0, unsplit), 0)

    def test_unsplit_limit_saturates(self):
        # 0x3FFFFFFF x 4 = 0xFFFFFFFC still fits
        self.assertEqual(model.below(0xFFFFFFFB, 0x3FFFFFFF, True), 1)
        self.assertEqual(model.below(0xFFFFFFFC, 0x3FFFFFFF, True), 0)
        # 2^30 x 4 = 2^32 is taken as 2^32 - 1, which a saturated cost is not below
        self.assertEqual(model.below(0xFFFFFFFE, 1 << 30, True), 1)
        self.assertEqual(model.below(0xFFFFFFFF, 1 << 30, True), 0)
        # (2^30 + 5) x 4 would wrap to 20 in 32 bits
        self.assertEqual(model.below(100, (1 << 30) + 5, True), 1)
        self.assertEqual(model.below(0xFFFFFFFE, 0xFFFFFFFF, True), 1)
        self.assertEqual(model.below(0xFFFFFFFE, 0xFFFFFFFF, False), 1)
        self.assertEqual(model.below(0xFFFFFFFF, 0xFFFFFFFF, False), 0)

    def test_saturated_cost(self):
        # a 35-bit J is compared as its saturated field
        self.assertEqual(model.below(1 << 33, 0xFFFFFFFF, False), 0)

    def test_record_bit(self):
        record = model.update_record(3, 2, False, 0x155, 999, threshold=1000)
        self.assertEqual(record >> 44 & 1, 1)
        self.assertEqual(record & ~(1 << 44), model.update_record(3, 2, False, 0x155, 999))
        self.assertEqual(model.update_record(3, 0, True, 0x155, 4000, threshold=1000) >> 44 & 1, 0)
        self.assertEqual(model.update_record(3, 0, True, 0x155, 999) >> 44 & 1, 0)


class Engine(unittest.TestCase):
    def make_stream(self, specs):
        beats = []
        for pixel, mode, rate, unsplit, last in specs:
            word = model.pack_pixels([pixel] * 16)
            beats.append(model.candidate_beat(word, mode, rate, unsplit, last, 0))
            beats += [word] * 95
        return beats

    def test_split_and_unsplit(self):
        source = [model.pack_pixels([100] * 16)] * 384
        tables = [(16, UNIT_WEIGHTS)]
        # two quadrant candidates (the exact copy wins) and one share per stream
        streams = [self.make_stream([(101, 1, 0, False, False), (100, 2, 50, False, False),
                                     (100, 3, 0, True, True)]) for _ in range(4)]
        case = model.run_engine(source, tables, streams)
        ctu = case.ctus[0]
        # split cost 4 * 50; unsplit sum 0, so unsplit wins
        self.assertEqual(ctu.split_cost, 200)
        self.assertEqual(ctu.decision, "unsplit")
        beat_a, beat_b = ctu.summary
        self.assertEqual(beat_a, (0b10 << 62) | 0)
        self.assertEqual(beat_b, (0b11 << 62) | (3 << 36) | (3 << 24) | (3 << 12) | 3)
        # first candidate J = 67 * Dw(offset 1) = 67 * 16
        self.assertEqual(case.candidates[0].cost, 67 * 16)

    def test_tie_keeps_earlier(self):
        source = [model.pack_pixels([100] * 16)] * 384
        streams = [self.make_stream([(104, 7, 3, False, False), (104, 9, 3, False, True)])
                   for _ in range(4)]
        ctu = model.run_engine(source, [(16, UNIT_WEIGHTS)], streams).ctus[0]
        self.assertEqual(ctu.decision, "split")
        self.assertEqual(ctu.summary[1] & 0xFFF, 7)
        self.assertEqual(len(ctu.updates), 4)

    def test_equal_unsplit_sum_keeps_split(self):
        source = [model.pack_pixels([100] * 16)] * 384
        streams = [self.make_stream([(103, 4, 9, False, False), (103, 5, 9, True, True)])
                   for _ in range(4)]
        ctu = model.run_engine(source, [(16, UNIT_WEIGHTS)], streams).ctus[0]
        self.assertEqual(ctu.split_cost, ctu.unsplit_cost)
        self.assertEqual(ctu.decision, "split")
        self.assertEqual(ctu.summary[0] >> 47 & 1, 1)

    def test_orphan_and_no_winner(self):
        source = [model.pack_pixels([0] * 16)] * 384
        streams = [self.make_stream([(5, 1, 0, True, True)]) for _ in range(3)]
        streams.append([model.candidate_beat(0, close=True)])
        ctu = model.run_engine(source, [(16, UNIT_WEIGHTS)], streams).ctus[0]
        self.assertEqual(ctu.flags, 0b1_0111_0000)
        self.assertEqual(ctu.summary[0] & 0xFFFFFFFF, 0xFFFFFFFF)
        self.assertEqual(ctu.recon, [0] * 384)

    def test_sequence_change(self):
        source = [model.pack_pixels([0] * 16)] * 768
        streams = []
        for q in range(4):
            word = model.pack_pixels([0] * 16)
            beats = [model.candidate_beat(word, 1, 0, False, q != 2, 0)] + [word] * 95
            beats += [model.candidate_beat(word, 2, 0, False, True, 1)] + [word] * 95
            streams.append(beats)
        case = model.run_engine(source, [(16, UNIT_WEIGHTS)] * 2, streams)
        self.assertEqual(len(case.ctus), 2)
        self.assertEqual(case.ctus[0].flags, 1 << 2)
        self.assertEqual(case.ctus[1].flags, 0)


if __name__ == "__main__":
    unittest.main()
