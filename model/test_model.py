# ============================================================================
# test_model.py    Self-test of the IPRX reference model
# ============================================================================

import os
import sys
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from iprx_model import *

VECTOR_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def read_hex(name):
    with open(os.path.join(VECTOR_DIR, name)) as source:
        lines = source.read().splitlines()
    assert lines[0].startswith("// %s " % name), "missing generator line"
    return [int(line, 16) for line in lines[1:]]


def sample_line(seed):
    return line_from_channels([(37 * c + 11 + 101 * seed) % 1024 for c in range(CHANNELS)])


def run_link(lines, config=None, skew=(0, 29, 7, 122), offsets=None, bubble_rate=0.1,
             crc_errors=(), seed=3):
    tx = Transmitter(seed=seed)
    tx.idle(20)
    tx.delay(skew)
    for n, line in enumerate(lines):
        tx.send_packet(line, 0x120 + n, crc_error=n in crc_errors)
    tx.idle(30)
    rx = Receiver(config=config or Config())
    rx.run(tx.front_end(offsets=offsets, bubble_rate=bubble_rate))
    return rx


# ============================================================================
# Symbol coding
# ============================================================================

class SymbolTest(unittest.TestCase):

    def test_reference_vector(self):
        levels = [1, 2, 0, 3, 3, 1, 2, 2]
        self.assertEqual(unprecode(levels), [1, 3, 2, 3, 2, 0, 3, 0])
        self.assertEqual(decode_levels(levels), 0x23B9)

    def test_reference_vector_with_bubbles(self):
        levels = [1, 2, 0, 3, 3, 1, 2, 2]
        codes = [BUBBLE_CODE[y] if s % 2 else thermometer(y) for s, y in enumerate(levels)]
        self.assertEqual(decode_data(data_from_codes(codes)), (0x23B9, 2))

    def test_levels_one_then_two(self):
        pairs = word_to_pairs(decode_levels([1, 2, 0, 0, 0, 0, 0, 0]))
        self.assertEqual(pairs[1], 0b10)

    def test_bubble_correction(self):
        expected = {0b000: 0, 0b001: 1, 0b011: 2, 0b111: 3,
                    0b100: 0, 0b010: 1, 0b101: 2, 0b110: 3}
        for code, level in expected.items():
            self.assertEqual(code_level(code), level)

    def test_precoder_round_trip(self):
        xs = [3, 1, 0, 2, 2, 3, 1, 1, 0, 3]
        self.assertEqual(unprecode(precode(xs, 2), 2), xs)


# ============================================================================
# Scrambler, CRC and packet
# ============================================================================

class PacketTest(unittest.TestCase):

    def test_scrambler_start(self):
        self.assertEqual(Scrambler().word(64), 0x0F00140030004000)
        self.assertEqual(Scrambler().word(14), 0)

    def test_crc_round_trip(self):
        words = packet_words(sample_line(0), 0x123)
        self.assertEqual(len(words), 227)
        self.assertEqual(words[0], 0x123A5)
        self.assertEqual(crc16(words[:-1], 64), words[-1])
        self.assertLess(words[-1], 1 << 16)
        corrupted = list(words)
        corrupted[100] ^= 1 << 17
        self.assertNotEqual(crc16(corrupted[:-1], 64), words[-1])

    def test_wire_words_descramble(self):
        wire = wire_words(sample_line(0), 0x123)
        self.assertEqual(scramble(wire, 64), packet_words(sample_line(0), 0x123))


# ============================================================================
# Line map, line store and write order
# ============================================================================

class MapTest(unittest.TestCase):

    def test_write_sequence(self):
        reverse = write_sequence(1)
        self.assertEqual(reverse[:3], [(224, 56, 0), (223, 55, 3), (222, 55, 2)])
        self.assertEqual(reverse[224:], [(0, 0, 0), (None, 63, 0)])
        forward = write_sequence(0)
        self.assertEqual(forward[:3], [(0, 0, 0), (1, 0, 1), (2, 0, 2)])
        self.assertEqual(forward[224], (224, 56, 0))

    def test_mirror_about_line(self):
        received = list(range(CHANNELS))
        self.assertEqual(map_channels(received, 1, 0)[0], 1439)
        self.assertEqual(map_channels(received, 1, 5)[0], 1437)
        for order in range(8):
            forward = map_channels(received, 0, order)
            self.assertEqual(map_channels(received, 1, order), forward[::-1])

    def test_rgb_order(self):
        received = list(range(CHANNELS))
        firsts = [map_channels(received, 0, order)[3:6] for order in range(8)]
        self.assertEqual(firsts, [[3, 4, 5], [3, 5, 4], [4, 3, 5], [4, 5, 3],
                                  [5, 3, 4], [5, 4, 3], [3, 4, 5], [3, 4, 5]])

    def test_window_map(self):
        line = sample_line(1)
        received = split_words(line, 64, MAPPED_WORDS)
        for reverse in (0, 1):
            for order in (0, 3, 5):
                expected = split_words(map_line(line, reverse, order), 64, MAPPED_WORDS)
                got = [mapped_word(received, m, reverse, order) for m in range(MAPPED_WORDS)]
                self.assertEqual(got, expected)

    def test_fill_word_56(self):
        words = fill_words(line_from_channels([1023] * CHANNELS))
        self.assertEqual(len(words), 57)
        self.assertEqual(words[56], mask(64))


# ============================================================================
# Phase loop and adaptation
# ============================================================================

class LoopTest(unittest.TestCase):

    def test_reset_configuration(self):
        self.assertEqual(Config.from_registers(), Config())

    def test_bound_table(self):
        self.assertEqual([bound_minimum(kp) for kp in (0, 1, 4, 8, 15)], [640, 640, 160, 80, 43])
        self.assertEqual(adapt_bound(Config(kp=15, adapt_bound=10)), 43)
        self.assertEqual(adapt_bound(Config(kp=8, adapt_bound=256)), 256)

    def test_votes(self):
        levels = [1, 2, 0, 3, 3, 3, 2, 0]
        early = data_from_codes([0b000, 0b001, 0b111, 0b000, 0b111, 0b111, 0b111, 0b011])
        late = data_from_codes([0b001, 0b011, 0b000, 0b111, 0b111, 0b111, 0b011, 0b000])
        self.assertEqual(phase_votes(levels, early, 0), [1, 1, 0, 1, 0, 0, 1, 0])
        self.assertEqual(phase_votes(levels, late, 0), [-1, -1, 0, -1, 0, 0, -1, 0])

    def test_stage_plan(self):
        config = Config(kp=8, ki=1, adapt_enable=0)
        lane = Lane()
        for _ in range(10):
            lane.step(0, 0, 0, config)

        # levels 1 0 1 0 1 0 1 0 sampled early, eight votes of +1
        data = data_from_codes([thermometer(1 - s % 2) for s in range(8)])
        edge = data_from_codes([s % 2 for s in range(8)])
        codes = []
        for n in range(8):
            lane.step(data if n == 0 else 0, edge if n == 0 else 0, 0, config)
            codes.append(lane.pi_code)
        self.assertEqual(lane.integral, 8)
        self.assertEqual(codes[:5], [0, 0, 0, 0, 1])
        self.assertEqual(codes[5:], [(72 + 8 * k) >> 6 for k in range(1, 4)])

    def test_vote_sign_against_phase(self):
        levels = precode([1, 3, 2, 1, 0, 2, 3, 1] * 8)
        tx = Transmitter(lanes=1)
        tx.pairs = [[LEVEL_TO_GRAY[x] for x in unprecode(levels)]]
        for offset, sign in ((-0.2, 1), (0.2, -1)):
            lane = Lane()
            config = Config(adapt_enable=0)
            for data, edge, err in tx.front_end(offsets=[offset]):
                lane.step(data, edge, err, config)
            self.assertEqual((lane.integral > 0) - (lane.integral < 0), sign)

    def test_adaptation_step_and_blanking(self):
        config = Config(kp=15, adapt_bound=0, rt_latency=5)
        lane = Lane()
        gains = []
        for k in range(36):
            lane.step(0, 0, 0xFF, config)
            gains.append(lane.gain)
        self.assertEqual(gains[15:17], [16, 17])
        self.assertEqual(gains[31:33], [17, 18])
        self.assertEqual(lane.thresh, [18, 32, 48])
        self.assertIn(37, lane.blanked)


# ============================================================================
# Whole data path
# ============================================================================

class LinkTest(unittest.TestCase):

    def test_packets_to_fill_words(self):
        lines = [sample_line(n) for n in range(3)]
        for reverse, order in ((0, 0), (1, 4)):
            rx = run_link(lines, Config(reverse_scan=reverse, rgb_order=order),
                          offsets=[-0.2, 0.1, 0.0, 0.3])
            self.assertEqual([number for number, _ in rx.fill], [0x120, 0x121, 0x122])
            for (_, words), line in zip(rx.fill, lines):
                self.assertEqual(words, fill_words(map_line(line, reverse, order)))
            self.assertEqual(rx.counters()["deskew_errors"], 0)

    def test_reverse_write_order(self):
        rx = run_link([sample_line(0)], Config(reverse_scan=1))
        self.assertEqual(rx.writer.writes, write_sequence(1))

    def test_symbol_slip(self):
        tx = Transmitter(seed=4)
        tx.idle(20)
        tx.delay((0, 29, 7, 122))
        for n in range(5):
            tx.send_packet(sample_line(n), 0x120 + n)
            if n == 1:
                tx.pairs[2].insert(len(tx.pairs[2]) - 700, 0)
        tx.idle(30)
        rx = Receiver()
        rx.run(tx.front_end(bubble_rate=0.1))
        self.assertEqual([number for number, _ in rx.fill], [0x120, 0x123, 0x124])
        counters = rx.counters()
        self.assertEqual((counters["crc_errors"], counters["deskew_errors"]), (1, 1))

    def test_crc_error_keeps_slot(self):
        lines = [sample_line(n) for n in range(3)]
        rx = run_link(lines, crc_errors=(1,))
        self.assertEqual([number for number, _ in rx.fill], [0x120, 0x122])
        self.assertEqual(rx.fill[1][1], fill_words(lines[2]))
        self.assertEqual(rx.counters()["crc_errors"], 1)
        self.assertEqual(rx.writer.index, 2)

    def test_skew_limit(self):
        lines = [sample_line(n) for n in range(2)]
        rx = run_link(lines, skew=(0, 0, 0, 8 * 15 + 7))
        self.assertEqual(len(rx.fill), 2)
        rx = run_link(lines, skew=(0, 0, 0, 8 * 16))
        self.assertEqual(rx.fill, [])
        self.assertEqual(rx.counters()["deskew_errors"], 2)


# ============================================================================
# Committed vectors
# ============================================================================

class VectorTest(unittest.TestCase):

    def test_map_expected(self):
        entries = read_hex("map_expected.hex")
        self.assertEqual(len(entries), 12 * FILL_WORDS)
        line = line_from_channels([c % 1024 for c in range(CHANNELS)])
        for block in range(12):
            reverse, order = divmod(block, 6)
            expected = fill_words(map_line(line, reverse, order))
            self.assertEqual(entries[FILL_WORDS * block:FILL_WORDS * (block + 1)], expected)

    def test_packet_ref(self):
        entries = read_hex("packet_ref.hex")
        self.assertEqual(len(entries), 227)
        words = scramble(entries, 64)
        self.assertEqual(words[0], 0x123A5)
        line = join_words(words[1:226], 64)
        self.assertEqual(channels_from_line(line), [(37 * c + 11) % 1024 for c in range(CHANNELS)])
        self.assertEqual(crc16(words[:226], 64), words[226])

    def test_decode_ref(self):
        entries = read_hex("decode_ref.hex")
        self.assertEqual(len(entries), 256)
        y_prev = 0
        for entry in entries:
            word, y_prev = decode_data(entry >> 16, y_prev)
            self.assertEqual(entry & 0xFFFF, word)
        codes = {(entry >> (16 + 3 * s)) & 7 for entry in entries for s in range(8)}
        self.assertEqual(codes, set(range(8)))

    def test_loop_ref(self):
        entries = read_hex("loop_ref.hex")
        self.assertEqual(len(entries), 400)
        config = Config(kp=8, ki=1, adapt_enable=0)
        lane = Lane()
        for _ in range(10):
            lane.step(0, 0, 0, config)
        codes = set()
        for entry in entries:
            lane.step(entry >> 40, (entry >> 16) & 0xFFFFFF, 0, config)
            self.assertEqual(entry & 0xFFFF, lane.pi_code)
            codes.add(lane.pi_code)
        self.assertGreater(len(codes), 64)


if __name__ == "__main__":
    unittest.main(verbosity=2)
