#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# test_model.py  Self-test of the reference model and case files
# ------------------------------------------------------------------------------

import os
import random
import shutil
import sys
import tempfile
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import errors
import generate_cases
import gf256
import lane
import rs
import scrambler
import stream
import transmitter
import vectors
from transmitter import CODEWORD_BITS, FRAMING, PAYLOAD_BITS, TBT3, USB4

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# ==============================================================================
# Independent reference pieces
# ==============================================================================

def slow_mul(a, b):
    product = 0
    for bit in range(8):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(14, 7, -1):
        if (product >> bit) & 1:
            product ^= 0x11D << (bit - 8)
    return product


def slow_power(a, n):
    result = 1
    for _ in range(n):
        result = slow_mul(result, a)
    return result


def slow_evaluate(codeword, point):
    # sum of byte j times point^(197 - j)
    total = 0
    for index, byte in enumerate(codeword):
        total ^= slow_mul(byte, slow_power(point, rs.CODE_BYTES - 1 - index))
    return total


def slow_tbt3(data, history):
    line = list(int(bit) for bit in history)
    for bit in data:
        line.append(int(bit) ^ line[-39] ^ line[-58])
    return line[58:]


def slow_usb4_key(count):
    # recurrence a(n+23) = a(n+21) + a(n+16) + a(n+8) + a(n+5) + a(n+2) + a(n)
    sequence = [(0x1DBFBC >> (22 - bit)) & 1 for bit in range(23)]
    while len(sequence) < count:
        n = len(sequence) - 23
        sequence.append(sequence[n + 21] ^ sequence[n + 16] ^ sequence[n + 8]
                        ^ sequence[n + 5] ^ sequence[n + 2] ^ sequence[n])
    return sequence[:count]


def slow_output(received_codewords, mode, history):
    """Bit-by-bit receiver following the line format directly."""
    header_bits = 2 if mode == TBT3 else 4
    block_bits = 66 if mode == TBT3 else 132
    control = [1, 0] if mode == TBT3 else [1, 1, 0, 0]
    first_root = 1 if mode == TBT3 else 0
    line = list(int(bit) for bit in history)
    previous_bad = False
    results = []
    for received in received_codewords:
        values = [sum(int(received[8 * byte + bit]) << bit for bit in range(8)) for byte in range(198)]
        syndrome = [slow_evaluate(values, slow_power(2, first_root + j)) for j in range(4)]
        status, fixes = rs.decode(syndrome, first_root)
        for index, value in fixes:
            values[index] ^= value
        bits = [(values[position // 8] >> (position % 8)) & 1 for position in range(CODEWORD_BITS)]
        bad = status == rs.UNCORRECTABLE

        payload = []
        headers = []
        for position in range(CODEWORD_BITS):
            offset = position % block_bits
            if offset < header_bits:
                continue
            if position >= 1552:
                continue
            payload.append(bits[position])
            headers.append(bits[position - offset:position - offset + header_bits])
        if mode == TBT3:
            data = []
            for bit in payload:
                data.append(bit ^ line[-39] ^ line[-58])
                line.append(bit)
        else:
            data = [bit ^ key for bit, key in zip(payload, slow_usb4_key(PAYLOAD_BITS))]

        words = []
        types = []
        for word in range(47):
            words.append(sum(data[32 * word + bit] << bit for bit in range(32)))
            flag = bad or (mode == TBT3 and previous_bad and word < 2)
            start = (32 * word) % (block_bits - header_bits) == 0
            types.append((headers[32 * word] == control) | (start << 1) | (flag << 2))
        results.append((status, words, types))
        previous_bad = bad
    return results


# ==============================================================================
# Field and code
# ==============================================================================

class FieldTest(unittest.TestCase):
    def test_tables_match_shift_and_add(self):
        for a in range(256):
            for b in range(256):
                self.assertEqual(gf256.mul(a, b), slow_mul(a, b))

    def test_known_logarithms(self):
        self.assertEqual(gf256.EXP[8], 0x1D)
        self.assertEqual(gf256.LOG[3], 25)
        self.assertEqual(gf256.LOG[5], 50)
        self.assertEqual(gf256.LOG[7], 198)
        self.assertEqual(gf256.inv(2), 0x8E)

    def test_division(self):
        for a in range(1, 256):
            self.assertEqual(gf256.mul(a, gf256.inv(a)), 1)


class CodeTest(unittest.TestCase):
    def test_generator_known_answers(self):
        # seven-root generator with first root alpha^0, exponents as widely tabulated
        self.assertEqual([gf256.LOG[c] for c in rs.generator(0, 7)], [0, 87, 229, 146, 149, 238, 102, 21])

        # g1(x) = alpha^4 g0(x / alpha), so coefficient i scales by alpha^i
        usb4 = rs.generator(0)
        tbt3 = rs.generator(1)
        for index in range(5):
            self.assertEqual(tbt3[index], slow_mul(usb4[index], slow_power(2, index)))
        self.assertEqual(usb4, [0x01, 0x0F, 0x36, 0x78, 0x40])

    def test_unit_message_parity(self):
        # x^4 mod g(x) = g(x) + x^4, so the parity is g's lower coefficients
        for first_root in (0, 1):
            message = [0] * rs.DATA_BYTES
            message[-1] = 1
            self.assertEqual(rs.parity(message, first_root), rs.generator(first_root)[1:])

    def test_encode_roots(self):
        generator = random.Random(11)
        for first_root in (0, 1):
            for _ in range(5):
                message = [generator.randrange(256) for _ in range(rs.DATA_BYTES)]
                codeword = rs.encode(message, first_root)
                for j in range(4):
                    self.assertEqual(slow_evaluate(codeword, slow_power(2, first_root + j)), 0)
                self.assertEqual(rs.syndromes(codeword, first_root), [0, 0, 0, 0])

    def test_single_errors_everywhere(self):
        generator = random.Random(12)
        for first_root in (0, 1):
            message = [generator.randrange(256) for _ in range(rs.DATA_BYTES)]
            codeword = rs.encode(message, first_root)
            for index in range(rs.CODE_BYTES):
                received = list(codeword)
                value = generator.randrange(1, 256)
                received[index] ^= value
                status, output, fixes = rs.correct(received, first_root)
                self.assertEqual(status, rs.CORRECTED)
                self.assertEqual(fixes, [(index, value)])
                self.assertEqual(output, codeword)

    def test_double_errors(self):
        generator = random.Random(13)
        for first_root in (0, 1):
            message = [generator.randrange(256) for _ in range(rs.DATA_BYTES)]
            codeword = rs.encode(message, first_root)
            pairs = [(0, 197), (0, 1), (196, 197), (193, 194)]
            pairs += [tuple(generator.sample(range(rs.CODE_BYTES), 2)) for _ in range(300)]
            for first, second in pairs:
                received = list(codeword)
                received[first] ^= generator.randrange(1, 256)
                received[second] ^= generator.randrange(1, 256)
                status, output, fixes = rs.correct(received, first_root)
                self.assertEqual(status, rs.CORRECTED)
                self.assertEqual(output, codeword)
                self.assertEqual(sorted(index for index, _ in fixes), sorted((first, second)))

    def test_three_errors_never_pass_as_original(self):
        generator = random.Random(14)
        flagged = 0
        for first_root in (0, 1):
            message = [generator.randrange(256) for _ in range(rs.DATA_BYTES)]
            codeword = rs.encode(message, first_root)
            for _ in range(300):
                received = list(codeword)
                for index in generator.sample(range(rs.CODE_BYTES), 3):
                    received[index] ^= generator.randrange(1, 256)
                status, output, fixes = rs.correct(received, first_root)
                self.assertNotEqual(status, rs.CLEAN)
                if status == rs.UNCORRECTABLE:
                    flagged += 1
                    self.assertEqual(output, received)
                else:
                    # a miscorrection lands on another codeword within two symbols
                    self.assertNotEqual(output, codeword)
                    self.assertLessEqual(sum(a != b for a, b in zip(output, received)), 2)
        self.assertGreater(flagged, 300)


# ==============================================================================
# Scramblers
# ==============================================================================

class ScramblerTest(unittest.TestCase):
    def test_tbt3_matches_bit_serial(self):
        generator = random.Random(21)
        history = transmitter.random_bits(generator, 58)
        data = transmitter.random_bits(generator, 3000)
        scrambled, final = scrambler.tbt3_scramble(data, history)
        self.assertEqual(list(scrambled), slow_tbt3(data, history))
        self.assertEqual(list(final), list(scrambled[-58:]))

    def test_tbt3_round_trip_across_codewords(self):
        generator = random.Random(22)
        history = transmitter.random_bits(generator, 58)
        sent_history = history.copy()
        received_history = history.copy()
        for _ in range(4):
            data = transmitter.random_bits(generator, PAYLOAD_BITS)
            scrambled, sent_history = scrambler.tbt3_scramble(data, sent_history)
            recovered, received_history = scrambler.tbt3_descramble(scrambled, received_history)
            self.assertTrue((recovered == data).all())

    def test_tbt3_error_multiplication(self):
        # one flipped line bit spoils data bits n, n+39 and n+58
        generator = random.Random(23)
        history = transmitter.random_bits(generator, 58)
        data = transmitter.random_bits(generator, 200)
        scrambled, _ = scrambler.tbt3_scramble(data, history)
        scrambled[70] ^= 1
        recovered, _ = scrambler.tbt3_descramble(scrambled, history)
        self.assertEqual(list(np.nonzero(recovered != data)[0]), [70, 109, 128])

    def test_usb4_key(self):
        key = scrambler.usb4_key(PAYLOAD_BITS)
        self.assertEqual(list(key), slow_usb4_key(PAYLOAD_BITS))
        # seed bits from the top down, then the first feedback bit
        self.assertEqual(list(key[:24]), [0, 0, 1, 1, 1, 0, 1, 1, 0, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 1])

    def test_usb4_round_trip(self):
        data = transmitter.random_bits(random.Random(24), PAYLOAD_BITS)
        self.assertTrue((scrambler.usb4_descramble(scrambler.usb4_scramble(data)) == data).all())


# ==============================================================================
# Framing, transmitter and lane
# ==============================================================================

class LaneTest(unittest.TestCase):
    def test_payload_positions(self):
        tbt3 = FRAMING[TBT3].payload_positions
        usb4 = FRAMING[USB4].payload_positions
        self.assertEqual([tbt3[0], tbt3[63], tbt3[64], tbt3[-1]], [2, 65, 68, 1551])
        self.assertEqual([usb4[0], usb4[127], usb4[128], usb4[-1]], [4, 131, 136, 1551])

    def test_transmitted_codewords_are_valid(self):
        for mode in (TBT3, USB4):
            sender = transmitter.Transmitter(mode, 31)
            framing = FRAMING[mode]
            for _ in range(5):
                codeword = sender.next_codeword()
                values = transmitter.bits_to_bytes(codeword.bits)
                self.assertEqual(rs.syndromes(values, framing.first_root), [0, 0, 0, 0])
                for block, is_control in enumerate(codeword.control):
                    where = framing.header_position(block)
                    header = tuple(codeword.bits[where:where + framing.header_bits])
                    self.assertEqual(header, framing.control_header if is_control else framing.data_header)

    def check_against_bit_serial(self, mode, kinds):
        sender = transmitter.Transmitter(mode, 41)
        history = sender.history.copy()
        injector = random.Random(42)
        received = []
        for kind in kinds:
            codeword = sender.next_codeword()
            bits = codeword.bits if kind is None else errors.inject(kind, codeword.bits, mode, injector)
            received.append(bits)
        receiver = lane.LaneReceiver(mode, history)
        model = [receiver.receive(bits) for bits in received]
        reference = slow_output(received, mode, history)
        for expected, (status, words, types) in zip(model, reference):
            self.assertEqual(expected.status, status)
            self.assertEqual(expected.words, words)
            self.assertEqual(expected.types, types)
        return model

    def test_tbt3_against_bit_serial(self):
        kinds = [None, "bit", None, "last_data_byte", None, "header", "three_bytes", "burst", None]
        model = self.check_against_bit_serial(TBT3, kinds)
        self.assertEqual(model[4].types[0] & lane.TYPE_UNCORRECTABLE, lane.TYPE_UNCORRECTABLE)
        self.assertEqual(model[4].types[2] & lane.TYPE_UNCORRECTABLE, 0)

    def test_usb4_against_bit_serial(self):
        kinds = [None, "byte", "long_burst", None, "header_both", "parity", "many_bytes", "two_bytes"]
        model = self.check_against_bit_serial(USB4, kinds)
        self.assertEqual(model[3].types[0] & lane.TYPE_UNCORRECTABLE, 0)

    def test_broken_headers_read_as_data(self):
        # an uncorrectable codeword keeps its broken headers, which are not control
        broken = {TBT3: [(1, 1), (0, 0), (1, 0)], USB4: [(1, 1, 1, 0), (1, 1, 1, 1), (1, 1, 0, 0)]}
        for mode in (TBT3, USB4):
            framing = FRAMING[mode]
            for seed in range(81, 181):
                # a pattern this wide now and then decodes to another codeword
                bits = transmitter.Transmitter(mode, seed).next_codeword().bits.copy()
                for block, header in enumerate(broken[mode]):
                    where = framing.header_position(block)
                    bits[where:where + framing.header_bits] = header
                bits[800:830] ^= 1
                expected = lane.LaneReceiver(mode).receive(bits)
                if expected.status == rs.UNCORRECTABLE:
                    break
            self.assertEqual(expected.status, rs.UNCORRECTABLE)
            per_block = framing.words_per_block
            self.assertEqual([expected.types[block * per_block] for block in range(3)], [6, 6, 7])
            self.assertEqual(expected.first_types[0], 6)

    def test_corrected_data_equals_sent(self):
        for mode in (TBT3, USB4):
            sender = transmitter.Transmitter(mode, 51)
            receiver = lane.LaneReceiver(mode, sender.history)
            injector = random.Random(52)
            for kind in errors.CORRECTABLE_KINDS:
                codeword = sender.next_codeword()
                expected = receiver.receive(errors.inject(kind, codeword.bits, mode, injector))
                self.assertEqual(expected.status, rs.CORRECTED)
                self.assertEqual(expected.words, lane.pack_words(codeword.data))

    def test_byte_at_every_position(self):
        # the byte sweep's error kind spoils exactly the byte that it names,
        # and the receiver corrects it at every position of the codeword
        for mode in (TBT3, USB4):
            sender = transmitter.Transmitter(mode, 53)
            receiver = lane.LaneReceiver(mode, sender.history)
            injector = random.Random(54)
            for position in range(rs.CODE_BYTES):
                codeword = sender.next_codeword()
                received = errors.inject("byte_at:%d" % position, codeword.bits, mode, injector)
                self.assertEqual(errors.errored_bytes(received, codeword.bits), [position])
                expected = receiver.receive(received)
                self.assertEqual(expected.status, rs.CORRECTED)
                self.assertEqual(expected.words, lane.pack_words(codeword.data))
        with self.assertRaises(ValueError):
            errors.inject("byte_at:%d" % rs.CODE_BYTES, codeword.bits, TBT3, injector)

    def test_first_after_lock_words(self):
        sender = transmitter.Transmitter(TBT3, 61)
        sender.next_codeword()
        codeword = sender.next_codeword()
        receiver = lane.LaneReceiver(TBT3)
        expected = receiver.receive(codeword.bits)
        data = lane.pack_words(codeword.data)
        self.assertEqual(expected.words[2:], data[2:])
        zero_history, _ = scrambler.tbt3_descramble(codeword.scrambled[:64], np.zeros(58, np.uint8))
        self.assertEqual(expected.first_words, lane.pack_words(zero_history))
        self.assertTrue(all(value & lane.TYPE_UNCORRECTABLE for value in expected.first_types))

        sender = transmitter.Transmitter(USB4, 62)
        expected = lane.LaneReceiver(USB4).receive(sender.next_codeword().bits)
        self.assertEqual(expected.first_words, expected.words[:2])
        self.assertEqual(expected.first_types, expected.types[:2])

    def test_valid_pattern(self):
        pattern = stream.NominalValid()
        self.assertEqual(sum(pattern.valid(cycle) for cycle in range(256)), 165)
        longest = 0
        run = 0
        for cycle in range(512):
            run = 0 if pattern.valid(cycle) else run + 1
            longest = max(longest, run)
        self.assertEqual(longest, 1)


# ==============================================================================
# Case files
# ==============================================================================

def small_case(directory):
    lane_stream = stream.LaneStream()
    lane_stream.add_segment(stream.Segment(TBT3, 71, 300, 12, valid=stream.RandomValid(0.8, 72),
                                           errors={4: "byte", 6: "three_bytes"}, gaps={2: 5}, cut_bits=200))
    lane_stream.add_segment(stream.Segment(USB4, 73, 1000, 6, reset=True, lead_idle=16))
    vectors.write_case(directory, [lane_stream])


def rewrite_line(path, index, change):
    with open(path) as handle:
        lines = handle.read().split("\n")
    width = len(lines[index])
    lines[index] = "%0*x" % (width, change(int(lines[index], 16)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


class CaseFileTest(unittest.TestCase):
    def setUp(self):
        self.directory = tempfile.mkdtemp(prefix="model_case_")
        small_case(self.directory)

    def tearDown(self):
        shutil.rmtree(self.directory)

    def path(self, name):
        return os.path.join(self.directory, name)

    def test_clean_case_passes(self):
        meta = vectors.check_case(self.directory)
        self.assertEqual(meta[16], 2)
        counts = vectors.status_counts(self.directory, 0)
        self.assertEqual((counts[rs.CORRECTED], counts[rs.UNCORRECTABLE]), (1, 1))

    def test_files_against_bit_serial(self):
        # rebuild codewords from the input file alone and run the bit-serial receiver
        read = vectors.read_hex
        inputs = read(self.path("lane0_in.hex"))
        records = read(self.path("lane0_cw.hex"))
        expected = read(self.path("lane0_exp.hex"))
        meta = read(self.path("meta.hex"))
        second = meta[17 + 2]
        for segment, (low, high, mode) in enumerate(((0, second, TBT3), (second, len(inputs), USB4))):
            bits = []
            ends = []
            for cycle in range(low, high):
                if (inputs[cycle] >> 32) & 1:
                    bits.extend((inputs[cycle] >> bit) & 1 for bit in range(32))
                    if (inputs[cycle] >> 33) & 1:
                        ends.append(len(bits) - 32 + (records[len(ends) + (0 if segment == 0 else 12)] & 31))
            codewords = [bits[end - CODEWORD_BITS + 1:end + 1] for end in ends]
            start = ends[0] - CODEWORD_BITS + 1
            self.assertGreaterEqual(start - CODEWORD_BITS + int(FRAMING[mode].payload_positions[-58]), 0)
            history = [bits[start - CODEWORD_BITS + position] for position in FRAMING[mode].payload_positions[-58:]]
            results = slow_output(codewords, mode, history)
            for number, (status, words, types) in enumerate(results):
                line = (number + (0 if segment == 0 else 12)) * 49
                for word in range(47):
                    stored = expected[line + word]
                    self.assertEqual(stored & 0xFFFFFFFF, words[word])
                    self.assertEqual((stored >> 32) & 7, types[word])
                    self.assertEqual(stored >> 35, 1 if word == 0 else 0)

    def test_expected_data_corruption_fails(self):
        rewrite_line(self.path("lane0_exp.hex"), 3 * 49 + 10, lambda value: value ^ 0x100)
        self.assertRaises(vectors.CaseError, vectors.check_case, self.directory)

    def test_expected_flag_corruption_fails(self):
        rewrite_line(self.path("lane0_exp.hex"), 7 * 49, lambda value: value ^ (4 << 32))
        self.assertRaises(vectors.CaseError, vectors.check_case, self.directory)

    def test_first_after_lock_corruption_fails(self):
        rewrite_line(self.path("lane0_exp.hex"), 5 * 49 + 48, lambda value: value ^ 1)
        self.assertRaises(vectors.CaseError, vectors.check_case, self.directory)

    def test_input_corruption_fails(self):
        # three bad words in one codeword are beyond correction
        with open(self.path("lane0_cw.hex")) as handle:
            last = int(handle.read().split()[3], 16) >> 12
        for cycle in (last - 5, last - 10, last - 20):
            rewrite_line(self.path("lane0_in.hex"), cycle,
                         lambda value: value ^ 0x01010101 if (value >> 32) & 1 else value)
        self.assertRaises(vectors.CaseError, vectors.check_case, self.directory)

    def test_missing_cycle_fails(self):
        with open(self.path("lane0_in.hex")) as handle:
            lines = handle.readlines()
        del lines[40]
        with open(self.path("lane0_in.hex"), "w") as handle:
            handle.writelines(lines)
        self.assertRaises(vectors.CaseError, vectors.check_case, self.directory)

    def test_committed_cases(self):
        names = [name for name, _, _ in generate_cases.CASES if os.path.isdir(os.path.join(CASES, name))]
        if not names:
            self.skipTest("no generated cases present")
        for name in names:
            with self.subTest(case=name):
                vectors.check_case(os.path.join(CASES, name))


if __name__ == "__main__":
    unittest.main()
