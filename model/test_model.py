import math
import os
import re
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import pse_model as pm


def pixel(r, g, b, sof=0, eol=0):
    return (sof, eol, r, g, b)


class Tables(unittest.TestCase):
    def test_rsqrt_formula(self):
        for i in range(64):
            expected = round(16384 / math.sqrt(i + 0.5)) if i >= 16 else 0
            self.assertEqual(pm.RSQ[i], expected, i)

    def test_recip_formula(self):
        for i in range(64):
            self.assertEqual(pm.REC[i], math.floor(2 ** 19 / (129 + 2 * i) + 0.5), i)

    def test_ends(self):
        self.assertEqual((pm.RSQ[16], pm.RSQ[63]), (4033, 2056))
        self.assertEqual((pm.REC[0], pm.REC[63]), (4064, 2056))

    def test_rtl_matches(self):
        for name, table, first in (("pse_rsqrt_table", pm.RSQ, 16), ("pse_recip_table", pm.REC, 0)):
            with open(os.path.join(HERE, "..", "rtl", name + ".sv")) as f:
                text = f.read()
            entries = {int(i): int(v) for i, v in
                       re.findall(r"6'd(\d+): value = 12'd(\d+);", text)}
            self.assertEqual(entries, {i: table[i] for i in range(first, 64)}, name)


class Registers(unittest.TestCase):
    def test_round_trip(self):
        cfg = pm.make_config(WIDTH=32, ZX1=700, T_G=7, W1=511, FWD4=-2048, FWD7=-1)
        writes = pm.register_writes(cfg)
        self.assertIn((0x06, 700 << 16 | 256), writes)
        self.assertIn((0x0A, 32 << 16 | 7 << 8 | 32), writes)
        self.assertIn((0x17, 0xFFF), writes)
        self.assertEqual(pm.apply_writes(writes), cfg)

    def test_field_range(self):
        with self.assertRaises(ValueError):
            pm.make_config(FWD0=2048)
        with self.assertRaises(KeyError):
            pm.make_config(WIDE=4)


class Classifier(unittest.TestCase):
    def test_cases(self):
        cfg = pm.make_config()
        self.assertEqual(pm.classify(1000, 1000, 100, 8, cfg), 3)
        self.assertEqual(pm.classify(1000, 1000, 100, 7, cfg), 0)
        self.assertEqual(pm.classify(100, 1000, 1000, 8, cfg), 1)
        self.assertEqual(pm.classify(10, 20, 30, 20, cfg), 0)
        self.assertEqual(pm.classify(1000, 100, 100, 20, cfg), 0)
        self.assertEqual(pm.classify(0, 0, 0, 20, cfg), 0)

    def test_threshold_edge(self):
        # g is exactly one eighth of the sum, which is not low
        cfg = pm.make_config()
        self.assertEqual(pm.classify(700, 100, 0, 8, cfg), 3)
        self.assertEqual(pm.classify(700, 99, 1, 8, cfg), 0)

    def test_zone(self):
        cfg = pm.make_config()
        self.assertEqual(pm.zone(255, 0, cfg), 0)
        self.assertEqual(pm.zone(256, 0, cfg), 1)
        self.assertEqual(pm.zone(511, 512, cfg), 9)
        self.assertEqual(pm.zone(1023, 768, cfg), 15)


class ShadowFlag(unittest.TestCase):
    CFG = pm.make_config()

    def test_one_low(self):
        self.assertTrue(pm.shadow_flag(1000, 1000, 100, self.CFG))
        self.assertEqual(pm.classify(1000, 1000, 100, 8, self.CFG), 3)

    def test_two_low(self):
        self.assertEqual(pm.low_channels(1000, 50, 50, self.CFG), [False, True, True])
        self.assertTrue(pm.shadow_flag(1000, 50, 50, self.CFG))
        self.assertEqual(pm.classify(1000, 50, 50, 20, self.CFG), 0)

    def test_three_low(self):
        # three low channels need thresholds that add up to more than 256
        cfg = pm.make_config(T_R=96, T_G=96, T_B=96)
        self.assertEqual(pm.low_channels(340, 330, 330, cfg), [True] * 3)
        self.assertTrue(pm.shadow_flag(340, 330, 330, cfg))
        self.assertEqual(pm.classify(340, 330, 330, 20, cfg), 0)
        self.assertEqual(pm.low_channels(340, 330, 330, self.CFG), [False] * 3)
        self.assertFalse(pm.shadow_flag(340, 330, 330, self.CFG))

    def test_threshold_edge(self):
        self.assertTrue(pm.shadow_flag(700, 100, 0, self.CFG))
        self.assertTrue(pm.shadow_flag(700, 99, 1, self.CFG))
        self.assertFalse(pm.shadow_flag(400, 100, 300, pm.make_config(T_G=32, T_B=0, T_R=0)))
        self.assertTrue(pm.shadow_flag(400, 99, 300, pm.make_config(T_G=32, T_B=0, T_R=0)))

    def test_dark(self):
        self.assertEqual(pm.low_channels(5, 20, 38, self.CFG), [True, False, False])
        self.assertFalse(pm.shadow_flag(5, 20, 38, self.CFG))
        self.assertTrue(pm.shadow_flag(5, 20, 39, self.CFG))
        self.assertFalse(pm.shadow_flag(1, 1, 40, self.CFG))
        self.assertFalse(pm.shadow_flag(1000, 50, 50, pm.make_config(DARK=1101)))
        self.assertTrue(pm.shadow_flag(1000, 50, 50, pm.make_config(DARK=1100)))

    def test_padded(self):
        self.assertFalse(pm.shadow_flag(0, 0, 0, self.CFG))
        cfg = pm.make_config(DARK=0, T_R=255, T_G=255, T_B=255)
        self.assertFalse(pm.is_dark(0, 0, 0, cfg))
        self.assertEqual(pm.low_channels(0, 0, 0, cfg), [False] * 3)
        self.assertFalse(pm.shadow_flag(0, 0, 0, cfg))

    def test_wider_than_case(self):
        # the flag of release 1.0 (case not 0) implies the flag of release 1.1
        cfgs = [self.CFG, pm.make_config(T_R=255, T_G=0, T_B=48, DARK=300),
                pm.make_config(T_R=96, T_G=90, T_B=84, DARK=0)]
        for cfg in cfgs:
            for r, g, b in ((0, 0, 0), (9, 0, 0), (4095, 0, 0), (30, 300, 3000), (800, 800, 800),
                            (100, 2000, 2100), (1, 2, 3), (700, 99, 1), (2000, 70, 1900)):
                flag = pm.shadow_flag(r, g, b, cfg)
                self.assertEqual(flag, not pm.is_dark(r, g, b, cfg) and any(pm.low_channels(r, g, b, cfg)))
                for x in (0, 7, 8, 31):
                    if pm.classify(r, g, b, x, cfg):
                        self.assertTrue(flag)

    def test_line(self):
        # one low channel at every x and two low channels at x = 12: flagged throughout,
        # replaced only from x = 8 and never with two low channels
        cfg = pm.make_config(WIDTH=16, HEIGHT=2, FWD0=0)
        words = [pm.pack_coef([1, 0, 0, 0, 1, 0, 0, 0, 1], 0)] * 64
        line = [(10, 1200, 1400)] * 16
        line[12] = (10, 20, 1400)
        line[3] = (2, 20, 30)
        solved = pm.shadow_line(line, 0, cfg, words)
        self.assertEqual([flag for _, flag in solved], [True] * 3 + [False] + [True] * 12)
        self.assertEqual(solved[7], ((10, 1200, 1400), True))
        self.assertEqual(solved[8], ((0, 1200, 1400), True))
        self.assertEqual(solved[12], ((10, 20, 1400), True))

    def test_padded_results(self):
        # a short line pads x = 6 to 15 of line 0, and the results carry no flag there
        for dark in (64, 0):
            cfg = pm.make_config(WIDTH=16, HEIGHT=2, DARK=dark)
            words = [pm.pack_coef([1, 0, 0, 0, 1, 0, 0, 0, 1], 0)] * 64
            stream = [pixel(10, 1200, 1400, int(x == 0), int(x == 5)) for x in range(6)]
            stream += [pixel(10, 1200, 1400, 0, int(x == 15)) for x in range(16)]
            results, errors = pm.run(cfg, words, stream)
            self.assertEqual(errors, 0b0001)
            self.assertEqual([result[2] for result in results], [1] * 6 + [0] * 10 + [1] * 16)


class Arithmetic(unittest.TestCase):
    def test_solve(self):
        word = pm.pack_coef([1, 2, 3, -1, 0, 1, 10, -20, 5], 4, 0xBEEF)
        self.assertEqual(pm.solve((1000, 2000, 3000), word), (875, 125, -937))

    def test_solve_saturates(self):
        self.assertEqual(pm.solve((4095, 4095, 4095), pm.pack_coef([2047] * 9, 0)), (2047,) * 3)
        self.assertEqual(pm.solve((4095, 4095, 4095), pm.pack_coef([-2048] * 9, 0)), (-2048,) * 3)
        self.assertEqual(pm.solve((0, 0, 0), pm.pack_coef([5] * 9, 15)), (0, 0, 0))

    def test_forward(self):
        cfg = pm.make_config(FWD3=512, FWD4=-1024, FWD5=2047)
        self.assertEqual(pm.forward((1000, -200, 300), 2, cfg), 1300)
        self.assertEqual(pm.forward((100, 50, -10), 2, cfg), 0)
        self.assertEqual(pm.forward((2047, 2047, 2047), 1, pm.make_config(FWD0=2047, FWD1=2047)), 4095)

    def test_normalize_flat(self):
        self.assertEqual(pm.normalize(0, 0, 1024, 2048), (1024, 0, 0))

    def test_normalize_tilted(self):
        self.assertEqual(pm.normalize(-300, 0, 400, 2048), (500, 768, 0))

    def test_normalize_zero(self):
        self.assertEqual(pm.normalize(0, 0, 0, 2048), (0, 0, 0))

    def test_normalize_clamp(self):
        albedo, p, q = pm.normalize(1000, 0, -50, 300)
        self.assertEqual((albedo, q), (1001, 0))
        self.assertTrue(-16384 <= p <= -16300)
        self.assertEqual(pm.normalize(1000, 0, -50, 1023), (albedo, p, q))
        self.assertEqual(pm.normalize(1000, 0, -50, 1024), (albedo, p, q))
        self.assertNotEqual(pm.normalize(1000, 0, -50, 1100), (albedo, p, q))


class Surface(unittest.TestCase):
    GRADIENTS = [(0, 64, -64, 0), (0, 128, 0, 0), (0, 0, 64, 0), (0, -64, 128, 0)]

    def test_integrate(self):
        self.assertEqual(pm.integrate_frame(self.GRADIENTS, 2, 2, 0),
                         [(0, 0, 0, 0), (2, 1, 0, 0), (1, 2, 0, 0), (2, 1, 0, 0)])

    def test_integrate_leak(self):
        self.assertEqual([h for h, _, _, _ in pm.integrate_frame(self.GRADIENTS, 2, 2, 1)],
                         [0, 1, 0, 0])

    def test_relax(self):
        seeds = pm.integrate_frame(self.GRADIENTS, 2, 2, 0)
        self.assertEqual([h for h, _, _, _ in pm.relax_frame(seeds, 2, 2, 256)], [2, 1, 2, 1])
        self.assertEqual(pm.relax_frame(seeds, 2, 2, 0), seeds)


class ShadowLoop(unittest.TestCase):
    def test_chain(self):
        cfg = pm.make_config(WIDTH=17, HEIGHT=2)
        words = [pm.pack_coef([1, 0, 0, 0, 1, 0, 0, 0, 1], 1)] * 64
        line = [(1000, 1200, 1400)] + [(2000, 2000, 2000)] * 7 + [(10, 1200, 1400)] * 9
        solved = pm.shadow_line(line, 0, cfg, words)
        self.assertEqual(solved[0], ((500, 600, 700), False))
        self.assertEqual(solved[8], ((250, 600, 700), True))
        self.assertEqual(solved[16], ((125, 600, 700), True))
        self.assertEqual(solved[7], ((1000, 1000, 1000), False))

    def test_address(self):
        cfg = pm.make_config(WIDTH=16, HEIGHT=2, ZX0=4, ZY0=1)
        words = [pm.pack_coef([0] * 8 + [address], 4) for address in range(64)]
        solved = pm.shadow_line([(1, 1000, 1000)] * 16, 0, cfg, words)
        self.assertEqual([g[2] for g, _ in solved[3:9]], [0, 250, 250, 250, 250, 313])
        solved = pm.shadow_line([(1, 1000, 1000)] * 16, 1, cfg, words)
        self.assertEqual([g[2] for g, _ in solved[3:9]], [1000, 1250, 1250, 1250, 1250, 1313])


class Ingress(unittest.TestCase):
    CFG = pm.make_config(WIDTH=16, HEIGHT=2)

    def lines(self, count, first=True):
        stream = []
        for y in range(count):
            for x in range(16):
                stream.append(pixel(x + 1, y + 1, 7, int(first and x == 0 and y == 0), int(x == 15)))
        return stream

    def test_plain(self):
        frames, events = pm.ingress(self.lines(2), self.CFG)
        self.assertEqual(len(frames), 1)
        self.assertEqual(frames[0][17], (2, 2, 7))
        self.assertEqual(events, [])

    def test_short_line(self):
        stream = self.lines(2)
        stream[4] = pixel(5, 1, 7, 0, 1)
        del stream[5:16]
        frames, events = pm.ingress(stream, self.CFG)
        self.assertEqual(frames[0][4], (5, 1, 7))
        self.assertEqual(frames[0][5:16], [(0, 0, 0)] * 11)
        self.assertEqual(frames[0][16], (1, 2, 7))
        self.assertEqual([name for _, name in events], ["SHORT_LINE"])

    def test_long_line(self):
        stream = self.lines(2)
        stream[15] = pixel(16, 1, 7)
        stream[16:16] = [pixel(99, 99, 99), pixel(98, 98, 98, 0, 1)]
        frames, events = pm.ingress(stream, self.CFG)
        self.assertEqual(frames[0][16], (1, 2, 7))
        self.assertEqual(pm.error_bits(events), 0b0010)

    def test_long_line_cut_by_sof(self):
        stream = self.lines(2)
        stream[15] = pixel(16, 1, 7)
        frames, events = pm.ingress(stream[:16] + self.lines(2), self.CFG)
        self.assertEqual(len(frames), 2)
        self.assertEqual(frames[0][16:], [(0, 0, 0)] * 16)
        self.assertEqual([name for _, name in events], ["LONG_LINE", "EARLY_SOF"])

    def test_early_sof(self):
        stream = self.lines(1)[:5] + self.lines(2)
        frames, events = pm.ingress(stream, self.CFG)
        self.assertEqual(len(frames), 2)
        self.assertEqual(frames[0][5:], [(0, 0, 0)] * 27)
        self.assertEqual(pm.error_bits(events), 0b0100)

    def test_no_sof(self):
        stream = self.lines(1, first=False) + self.lines(2)
        frames, events = pm.ingress(stream, self.CFG)
        self.assertEqual(len(frames), 1)
        self.assertEqual(len(events), 16)
        self.assertEqual(pm.error_bits(events), 0b1000)

    def test_last_pixel_needs_no_eol(self):
        stream = self.lines(2)
        stream[31] = pixel(16, 2, 7)
        frames, events = pm.ingress(stream + [pixel(1, 1, 1)], self.CFG)
        self.assertEqual(len(frames), 1)
        self.assertEqual([name for _, name in events], ["NO_SOF"])

    def test_stopped(self):
        frames, events = pm.ingress(self.lines(2), self.CFG, running=False)
        self.assertEqual((frames, events), ([], []))

    def test_stop_finishes_frame(self):
        stream = self.lines(2)
        stream.insert(3, "stop")
        frames, events = pm.ingress(stream + self.lines(2), self.CFG)
        self.assertEqual(len(frames), 1)
        self.assertEqual(events, [])

    def test_sof_while_stopped(self):
        stream = self.lines(1)[:5] + ["stop"] + self.lines(2)
        frames, events = pm.ingress(stream, self.CFG)
        self.assertEqual(len(frames), 1)
        self.assertEqual(frames[0][5:], [(0, 0, 0)] * 27)
        self.assertEqual(pm.error_bits(events), 0b0100)

    def test_abort(self):
        stream = self.lines(1)[:20] + ["abort"] + self.lines(2)
        frames, events = pm.ingress(stream, self.CFG)
        self.assertEqual(len(frames), 2)
        self.assertEqual(frames[0][16:], [(0, 0, 0)] * 16)
        self.assertEqual(events, [])


class Engine(unittest.TestCase):
    def test_flat_frame(self):
        cfg = pm.make_config(WIDTH=16, HEIGHT=3)
        words = [pm.pack_coef([0] * 6 + [1, 0, 0], 0)] * 64
        stream = [pixel(1000, 1000, 1000, int(i == 0), int(i % 16 == 15)) for i in range(48)]
        results, errors = pm.run(cfg, words, stream)
        self.assertEqual(errors, 0)
        self.assertEqual(len(results), 48)
        self.assertEqual(results[0], (0, 1000, 0, 1, 0))
        self.assertEqual(results[15], (0, 1000, 0, 0, 1))
        self.assertEqual(results[47], (0, 1000, 0, 0, 1))

    def test_packing(self):
        self.assertEqual(pm.pack_pixel(1, 0, 0xABC, 0x123, 0xFFF), 0x2ABC123FFF)
        self.assertEqual(pm.pack_result(-1, 0xFFF, 1, 0, 1), 0x6FFFFFFF)


if __name__ == "__main__":
    unittest.main()
