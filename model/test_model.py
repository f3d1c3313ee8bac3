"""Hand-worked checks of the reference model."""

import math
import random
import unittest

import prp_host as h
import prp_model as m


class QuantizerTest(unittest.TestCase):
    def test_floor_and_saturation(self):
        self.assertEqual(m.quantize(0x7FF, 0), 7)
        self.assertEqual(m.quantize(0x800, 0), -8)
        self.assertEqual(m.quantize(-1, 4), -1)
        self.assertEqual(m.quantize(-17, 4), -2)
        self.assertEqual(m.quantize(112, 4), 7)
        self.assertEqual(m.quantize(128, 4), 7)
        self.assertEqual(m.quantize(-129, 4), -8)
        self.assertEqual(m.quantize(2047, 8), 7)
        self.assertEqual(m.quantize(-2048, 8), -8)
        self.assertEqual(m.quantize(1791, 8), 6)

    def test_capture_word(self):
        samples = [(1, -1), (-8, 7), (0, 0), (7, -8)]
        word = m.pack_capture(samples)[0]
        self.assertEqual(word, 0x78_00_87_1F)
        self.assertEqual(m.unpack_capture([word]), samples)


class ReferenceTest(unittest.TestCase):
    def test_packing(self):
        symbols = [0, 1, 2, 3] * 4
        self.assertEqual(m.pack_references(symbols), [0xE4E4E4E4])
        self.assertEqual(m.unpack_references([0xE4E4E4E4]), symbols)

    def test_location(self):
        self.assertEqual(m.reference_location(0, 0), (0, 0))
        self.assertEqual(m.reference_location(3, 2047), (0, 511))
        self.assertEqual(m.reference_location(4, 16), (1, 1))
        self.assertEqual(m.reference_location(7, 2047), (1, 511))


class RotatorTest(unittest.TestCase):
    def test_table_endpoints(self):
        self.assertEqual((m.COS_TABLE[0], m.SIN_TABLE[0]), (127, 0))
        self.assertEqual((m.COS_TABLE[64], m.SIN_TABLE[64]), (0, 127))
        self.assertEqual((m.COS_TABLE[128], m.SIN_TABLE[128]), (-127, 0))
        self.assertEqual((m.COS_TABLE[192], m.SIN_TABLE[192]), (0, -127))
        self.assertEqual((m.COS_TABLE[32], m.SIN_TABLE[32]), (90, 90))
        self.assertEqual((m.COS_TABLE[255], m.SIN_TABLE[255]), (127, -3))

    def test_table_has_no_rounding_ties(self):
        for idx in range(256):
            for function in (math.cos, math.sin):
                scaled = 127 * function(2 * math.pi * idx / 256)
                distance = abs(scaled - math.floor(scaled) - 0.5)
                self.assertGreater(distance, 1e-6, idx)

    def test_output_range(self):
        extremes = set()
        for idx in range(256):
            for i in range(-8, 8):
                for q in range(-8, 8):
                    rotated_i, rotated_q = m.rotate(i, q, idx << 8)
                    self.assertLessEqual(abs(rotated_i), m.ROTATED_LIMIT)
                    self.assertLessEqual(abs(rotated_q), m.ROTATED_LIMIT)
                    extremes.update((rotated_i, rotated_q))
        self.assertEqual(min(extremes), -45)
        self.assertEqual(max(extremes), 45)

    def test_worked_samples(self):
        self.assertEqual(m.rotate(7, -8, 0), (28, -32))
        self.assertEqual(m.rotate(7, -8, 64 << 8), (-32, -28))
        self.assertEqual(m.rotate(1, 0, 0), (4, 0))
        self.assertEqual(m.rotate(-1, 0, 0), (-4, 0))
        self.assertEqual((m.COS_TABLE[18], m.SIN_TABLE[18]), (115, 54))
        self.assertEqual(m.rotate(3, 2, 0x12FF), ((345 + 108 + 16) >> 5, (230 - 162 + 16) >> 5))
        self.assertEqual(m.rotate(3, 2, 0x12FF), (14, 2))

    def test_phase(self):
        self.assertEqual(m.phase(0, 0xFFFF), 0)
        self.assertEqual(m.phase(1, 0xFFF0), 0xFFF0)
        self.assertEqual(m.phase(2, 0xFFF0), 0xFFE0)
        self.assertEqual(m.phase(2047, 0x0030), (2047 * 0x30) & 0xFFFF)


class CorrelationTest(unittest.TestCase):
    def test_accumulator_bound(self):
        bound = m.ROTATED_LIMIT * m.PASS_SAMPLES
        self.assertEqual(bound, 92160)
        self.assertLess(bound, 1 << (m.ACC_BITS - 1))
        self.assertGreaterEqual(1 << (m.ACC_BITS - 1), bound + 1)

    def test_square_bound(self):
        bound = m.ROTATED_LIMIT * m.PASS_SAMPLES
        self.assertLess(2 * bound * bound, 1 << m.SQUARE_BITS)
        self.assertEqual(m.power(bound, -bound), (2 * bound * bound) >> 4)
        self.assertLessEqual(m.power(bound, -bound), m.PROFILE_MAX)

    def test_quadrant_table(self):
        rotated = [(5, -3)]
        expected = {0: (5, -3), 1: (-3, -5), 2: (-5, 3), 3: (3, 5)}
        for k, pair in expected.items():
            self.assertEqual(m.correlate_lag(rotated, [k], 0), pair)

    def test_negative_index_rule(self):
        rotated = [(1, 0)] * 8
        references = [0] * 8
        self.assertEqual(m.correlate_lag(rotated, references, 3), (5, 0))
        self.assertEqual(m.lag_bank_pass(rotated, references, 2, 3), [(6, 0), (5, 0), (4, 0)])

    def test_bank_matches_closed_form(self):
        generator = random.Random(5)
        samples = [(generator.randint(-8, 7), generator.randint(-8, 7)) for _ in range(300)]
        references = [generator.randint(0, 3) for _ in range(300)]
        rotated = m.rotate_pass(samples, 0x0123)
        for lag_base in (0, 7, 24, 40):
            bank = m.lag_bank_pass(rotated, references, lag_base, 24)
            closed = m.correlate_window(rotated, references, range(lag_base, lag_base + 24))
            self.assertEqual(bank, closed)


class ProfileTest(unittest.TestCase):
    def test_power_kept_bits(self):
        self.assertEqual(m.power(4, 0), 1)
        self.assertEqual(m.power(3, 2), 0)
        self.assertEqual(m.power(-4, -4), 2)

    def test_saturation(self):
        store = m.ProfileStore()
        store.update(5, 9, 0xFFFF_0000, False)
        store.update(5, 9, 0x0001_0000, True)
        self.assertEqual(store.read(5, 9), 0xFFFF_FFFF)
        store.update(5, 9, 1, True)
        self.assertEqual(store.read(5, 9), 0xFFFF_FFFF)
        store.update(5, 9, 3, False)
        self.assertEqual(store.read(5, 9), 3)

    def test_address_mapping(self):
        self.assertEqual(m.profile_location(0, 0), (0, 0, 0))
        self.assertEqual(m.profile_location(0, 1), (0, 0, 1))
        self.assertEqual(m.profile_location(15, 63), (0, 511, 1))
        self.assertEqual(m.profile_location(16, 2), (1, 1, 0))
        self.assertEqual(m.profile_location(31, 62), (1, 511, 0))
        self.assertEqual(m.profile_address(31, 63), 0x7FF)

    def test_halves_are_independent(self):
        store = m.ProfileStore()
        store.write(17, 10, 0x1234_5678)
        store.write(17, 11, 0x9ABC_DEF0)
        self.assertEqual(store.rams[1][(1 << 5) | 5], 0x9ABC_DEF0_1234_5678)
        self.assertEqual(store.read_address(m.profile_address(17, 10)), 0x1234_5678)


class LagWindowTest(unittest.TestCase):
    def test_bases(self):
        self.assertEqual(m.lag_bases(24), [0, 24, 40])
        self.assertEqual(m.lag_bases(32), [0, 32])
        self.assertEqual(m.lag_bases(38), [0, 26])
        self.assertEqual(m.lag_bases(40), [0, 24])

    def test_overlap_rule(self):
        self.assertEqual(m.stored_lags(40, 24), list(range(48, 64)))
        self.assertEqual(m.stored_lags(32, 32), list(range(32, 64)))
        self.assertEqual(m.stored_lags(26, 38), list(range(38, 64)))
        self.assertEqual(m.stored_lags(24, 40), list(range(40, 64)))

    def test_every_lag_stored_once(self):
        for lags in range(m.LAGS_MIN, m.LAGS_MAX + 1):
            stored = [lag for base in m.lag_bases(lags) for lag in m.stored_lags(base, lags)]
            self.assertEqual(stored, list(range(64)), lags)
            self.assertLessEqual(max(m.lag_bases(lags)) + lags, 64)

    def test_windows_agree_across_lags(self):
        generator = random.Random(9)
        samples = [(generator.randint(-8, 7), generator.randint(-8, 7)) for _ in range(m.PASS_SAMPLES)]
        references = [generator.randint(0, 3) for _ in range(m.PASS_SAMPLES)]
        rotated = m.rotate_pass(samples, 0xFFD0)
        expected = m.peer_profile(rotated, references)
        for lags in (24, 38):
            store = m.ProfileStore(fill=0xDEAD_BEEF)
            for base in m.lag_bases(lags):
                m.run_pass(store, rotated, references, 3, base, lags, False)
            self.assertEqual(store.slot_profile(3), expected)


class FirstPathTest(unittest.TestCase):
    def test_combination_ties(self):
        profiles = [[5] * 64, [5] * 64, [7] * 64, [7] * 64]
        combined, hypotheses = m.combine(profiles)
        self.assertEqual(combined[0], 7)
        self.assertEqual(hypotheses[0], 2)

    def test_worked_example(self):
        combined = [100] * 64
        combined[10] = 300
        combined[11] = 2000
        combined[12] = 900
        result = m.detect([combined] * 4, 0x40)
        self.assertEqual(result["noise"], (61 * 100 + 300 + 2000 + 900) >> 6)
        self.assertEqual(result["noise"], 145)
        self.assertEqual(result["threshold"], 580)
        self.assertEqual(result["first_bin"], 11)
        self.assertEqual(result["first_path"], 64 * 10 + (64 * (580 - 300)) // (2000 - 300))
        self.assertEqual(result["first_path"], 650)
        self.assertEqual(result["hypothesis"], 0)

    def test_first_bin_zero(self):
        combined = [0] * 64
        combined[0] = 1000
        self.assertEqual(m.detect([combined] * 4, 0x10)["first_path"], 0)

    def test_not_detected(self):
        result = m.detect([[50] * 64] * 4, 0x10)
        self.assertFalse(result["detected"])
        self.assertIsNone(result["first_path"])


class RangeTest(unittest.TestCase):
    def test_worked_example(self):
        round_trip = m.round_trip(1000, 650, 320, 400, 64 * 500)
        self.assertEqual(round_trip, 64 * 1000 + 650 - 320 - 64 * 400 - 64 * 500)
        self.assertEqual(m.range_value(round_trip), 3365)

    def test_negative_and_wrapping(self):
        round_trip = m.round_trip(0, 0, 3, 0, 0)
        self.assertEqual(round_trip, 0xFFFF_FFFD)
        self.assertEqual(m.range_value(round_trip), -2)
        wrapped = m.round_trip(0x0400_0000, 0, 0, 0x03FF_FFFF, 0)
        self.assertEqual(wrapped, 64)


class PacketTest(unittest.TestCase):
    def test_headers(self):
        self.assertEqual(h.header(h.REF_LOAD, 5, 128), 0x03050080)
        self.assertEqual(h.split_header(0x81180004), (h.RANGE, 24, 4))
        self.assertEqual(h.write_packet(h.THRESHOLD, [0x5C]), [0x01030001, 0x5C])
        self.assertEqual(h.peer_load_packet(9, 0x1_0000_1F79), [0x04090002, 0x1F79, 1])

    def test_reference_load(self):
        symbols = [3] * m.PASS_SAMPLES
        packet = h.ref_load_packet(7, symbols)
        self.assertEqual(len(packet), 129)
        self.assertEqual(packet[0], 0x03070080)
        self.assertEqual(set(packet[1:]), {0xFFFFFFFF})

    def test_range_report(self):
        status = h.range_status(True, True, False, 2, 3, 650)
        self.assertEqual(status, 0xC803028A)
        words = h.range_report(24, status, -7, 2000, 145)
        self.assertEqual(words[2], 0xFFFFFFF9)
        ((opcode, index, payload),) = h.split_packets(words)
        self.assertEqual((opcode, index), (h.RANGE, 24))
        report = h.decode_range(payload)
        self.assertEqual((report["range"], report["hypothesis"], report["first_path"]), (-7, 2, 650))

    def test_registers(self):
        processor = h.Processor(32)
        reports = processor.host_packets(
            h.write_packet(h.ID, [0, 0x1F, 0x1F0]) + [h.header(0x7F, 0, 1), 0] + h.read_packet(h.ID)
            + h.read_packet(h.CAP_CFG) + h.read_packet(h.STATUS))
        self.assertEqual(reports, [0x84000001, h.ID_VALUE, 0x84010001, 0xF, 0x84100001, 0x01000000])
        settings = processor.settings()
        self.assertEqual((settings["shift"], settings["peers"], settings["slot_bank"]), (8, 1, 3))
        self.assertTrue(settings["accumulate"])

    def test_dropped_loads(self):
        processor = h.Processor(32)
        processor.host_packets([h.header(h.REF_LOAD, 8, 128)] + [0] * 128 + [h.header(h.PEER_LOAD, 64, 2), 0, 0]
                               + [h.header(h.PEER_LOAD, 1, 1), 0])
        self.assertEqual(processor.bad_packets, 3)


if __name__ == "__main__":
    unittest.main()
