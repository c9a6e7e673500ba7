# ------------------------------------------------------------------------------
# vectors.py  Case file writer, reader and checker
# ------------------------------------------------------------------------------

import os

import numpy as np

import lane
import rs
import scrambler
from transmitter import CODEWORD_BITS, FRAMING, OUTPUT_WORDS, TBT3, USB4, WORD_BITS

EXPECTED_LINES = OUTPUT_WORDS + 2
META_SEGMENTS = 16
RESET_FLAG = 1
USB4_FLAG = 2


class CaseError(Exception):
    pass


# ==============================================================================
# Line encoding
# ==============================================================================

def input_line(valid, marker, data):
    return (marker << 33) | (valid << 32) | data


def expected_lines(expected):
    lines = []
    for word in range(OUTPUT_WORDS):
        start = 1 << 35 if word == 0 else 0
        lines.append(start | (expected.types[word] << 32) | expected.words[word])
    for word in range(2):
        start = 1 << 35 if word == 0 else 0
        lines.append(start | (expected.first_types[word] << 32) | expected.first_words[word])
    return lines


def codeword_line(record):
    return ((record.last_cycle << 12) | (len(record.expected.corrections) << 10)
            | (record.expected.status << 8) | record.last_bit)


def _write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


# ==============================================================================
# Writer
# ==============================================================================

def write_case(directory, lanes, bonding=0, skews=(0, 0, 0, 0), drain_cycles=64):
    os.makedirs(directory, exist_ok=True)
    cycles = max(stream.cycles for stream in lanes) + drain_cycles
    for stream in lanes:
        stream.idle(cycles - stream.cycles)

    for number, stream in enumerate(lanes):
        _write_hex(os.path.join(directory, "lane%d_in.hex" % number),
                   [input_line(*entry) for entry in zip(stream.valid, stream.marker, stream.data)], 9)
        expected = []
        for record in stream.codewords:
            expected.extend(expected_lines(record.expected))
        _write_hex(os.path.join(directory, "lane%d_exp.hex" % number), expected, 9)
        _write_hex(os.path.join(directory, "lane%d_cw.hex" % number),
                   [codeword_line(record) for record in stream.codewords], 8)

    first = lanes[0]
    meta = [0] * (META_SEGMENTS + 1 + 2 * len(first.segment_starts))
    meta[0] = cycles
    meta[1] = len(first.codewords)
    meta[2] = first.segment_modes[0]
    meta[3] = len(lanes)
    meta[4] = bonding
    for number in range(4):
        meta[5 + number] = skews[number]
        meta[9 + number] = len(lanes[number].codewords) if number < len(lanes) else 0
        if number < len(lanes) and lanes[number].segment_modes[0] == USB4:
            meta[13] |= 1 << number
    meta[14] = first.valid_code
    meta[15] = 0
    meta[META_SEGMENTS] = len(first.segment_starts)
    for number, start in enumerate(first.segment_starts):
        flags = 0
        if first.segment_resets[number]:
            flags |= RESET_FLAG
        if first.segment_modes[number] == USB4:
            flags |= USB4_FLAG
        meta[META_SEGMENTS + 1 + 2 * number] = start
        meta[META_SEGMENTS + 2 + 2 * number] = flags
    _write_hex(os.path.join(directory, "meta.hex"), meta, 8)
    return cycles


# ==============================================================================
# Checker
# ==============================================================================

def _require(condition, message):
    if not condition:
        raise CaseError(message)


def check_lane(directory, number, meta):
    """Rebuild a lane's expected words from its input file and compare."""
    inputs = read_hex(os.path.join(directory, "lane%d_in.hex" % number))
    expected = read_hex(os.path.join(directory, "lane%d_exp.hex" % number))
    records = read_hex(os.path.join(directory, "lane%d_cw.hex" % number))
    cycles = meta[0]
    count = meta[9 + number]

    _require(len(inputs) == cycles, "lane %d: %d input lines, meta says %d" % (number, len(inputs), cycles))
    _require(len(records) == count, "lane %d: %d codeword records, meta says %d" % (number, len(records), count))
    _require(len(expected) == count * EXPECTED_LINES, "lane %d: expected file length" % number)

    # input lines
    marked = []
    for cycle, line in enumerate(inputs):
        _require(line >> 34 == 0, "lane %d cycle %d: bits above 33 set" % (number, cycle))
        valid = (line >> 32) & 1
        if not valid:
            _require(line == 0, "lane %d cycle %d: idle cycle carries data" % (number, cycle))
        if (line >> 33) & 1:
            marked.append(cycle)
    _require(marked == [record >> 12 for record in records],
             "lane %d: codeword end markers disagree with the codeword list" % number)

    # segments
    segment_count = meta[META_SEGMENTS] if number == 0 else 1
    starts = [meta[META_SEGMENTS + 1 + 2 * index] for index in range(segment_count)] if number == 0 else [0]
    flags = [meta[META_SEGMENTS + 2 + 2 * index] for index in range(segment_count)] if number == 0 else [
        USB4_FLAG if (meta[13] >> number) & 1 else 0]
    bounds = starts[1:] + [cycles]

    record_index = 0
    for segment in range(segment_count):
        mode = USB4 if flags[segment] & USB4_FLAG else TBT3
        framing = FRAMING[mode]
        words = [inputs[cycle] & 0xFFFFFFFF for cycle in range(starts[segment], bounds[segment])
                 if (inputs[cycle] >> 32) & 1]
        bits = np.concatenate([lane.pack_bits(word) for word in words]) if words else np.zeros(0, np.uint8)
        valid_before = np.cumsum([0] + [(inputs[cycle] >> 32) & 1
                                        for cycle in range(starts[segment], bounds[segment])])

        receiver = None
        previous_end = None
        while record_index < count and (records[record_index] >> 12) < bounds[segment]:
            record = records[record_index]
            last_cycle = record >> 12
            _require(last_cycle >= starts[segment], "lane %d: codeword before its segment" % number)
            last = int(valid_before[last_cycle - starts[segment]]) * WORD_BITS + (record & 0x1F)
            first = last - CODEWORD_BITS + 1
            _require(first >= 0, "lane %d codeword %d: starts before its segment" % (number, record_index))
            _require(previous_end is None or first == previous_end + 1,
                     "lane %d codeword %d: not adjacent to the previous one" % (number, record_index))

            # history from the bits before the first codeword, when the stream holds them
            skip_first_words = False
            if receiver is None:
                history_start = first - CODEWORD_BITS + int(framing.payload_positions[-scrambler.TBT3_HISTORY_BITS])
                if mode == TBT3 and history_start < 0:
                    history = np.zeros(scrambler.TBT3_HISTORY_BITS, dtype=np.uint8)
                    skip_first_words = True
                else:
                    positions = first - CODEWORD_BITS + framing.payload_positions[-scrambler.TBT3_HISTORY_BITS:]
                    history = bits[positions] if mode == TBT3 else None
                receiver = lane.LaneReceiver(mode, history)

            result = receiver.receive(bits[first:last + 1])
            lines = expected_lines(result)
            stored = expected[record_index * EXPECTED_LINES:(record_index + 1) * EXPECTED_LINES]
            for line in range(EXPECTED_LINES):
                if skip_first_words and line < 2:
                    continue
                _require(lines[line] == stored[line],
                         "lane %d codeword %d line %d: expected %09x, file holds %09x"
                         % (number, record_index, line, lines[line], stored[line]))
            _require((record >> 8) & 3 == result.status,
                     "lane %d codeword %d: status differs" % (number, record_index))
            _require((record >> 10) & 3 == len(result.corrections),
                     "lane %d codeword %d: correction count differs" % (number, record_index))
            previous_end = last
            record_index += 1
    _require(record_index == count, "lane %d: codewords outside every segment" % number)


def check_case(directory):
    meta = read_hex(os.path.join(directory, "meta.hex"))
    _require(len(meta) > META_SEGMENTS, "meta file too short")
    _require(1 <= meta[3] <= 4, "lane count out of range")
    _require(meta[1] == meta[9], "lane 0 codeword count disagrees")
    _require(meta[2] == (meta[13] & 1), "lane 0 mode disagrees")
    for number in range(meta[3]):
        check_lane(directory, number, meta)
    return meta


def status_counts(directory, number):
    counts = {rs.CLEAN: 0, rs.CORRECTED: 0, rs.UNCORRECTABLE: 0}
    for record in read_hex(os.path.join(directory, "lane%d_cw.hex" % number)):
        counts[(record >> 8) & 3] += 1
    return counts
