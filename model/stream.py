# ------------------------------------------------------------------------------
# stream.py  PHY word streams with valid patterns and gaps
# ------------------------------------------------------------------------------

import random

import numpy as np

import errors
import lane
import rs
from transmitter import CODEWORD_BITS, WORD_BITS, Transmitter

NOMINAL_VALID = 165
NOMINAL_PERIOD = 256


# ==============================================================================
# Valid patterns
# ==============================================================================

class FullValid:
    code = 0

    def valid(self, cycle):
        return True


class NominalValid:
    """165 valid cycles in 256, spread evenly."""

    code = 1

    def __init__(self, phase=0):
        self.phase = phase

    def valid(self, cycle):
        step = cycle + self.phase
        return (step + 1) * NOMINAL_VALID // NOMINAL_PERIOD != step * NOMINAL_VALID // NOMINAL_PERIOD


class RandomValid:
    code = 2

    def __init__(self, probability, seed):
        self.probability = probability
        self.generator = random.Random(seed)

    def valid(self, cycle):
        return self.generator.random() < self.probability


# ==============================================================================
# Segment plan and build
# ==============================================================================

class Segment:
    """One link start: a stream that begins inside a codeword.

    first_start is the stream bit index of the first whole codeword, so the
    stream opens with the last first_start bits of the codeword before it.
    """

    def __init__(self, mode, seed, first_start, codewords, valid=None, errors=None, gaps=None,
                 cut_bits=None, reset=False, lead_idle=0, control_fraction=0.25):
        self.mode = mode
        self.seed = seed
        self.first_start = first_start
        self.codewords = codewords
        self.valid = valid if valid is not None else FullValid()
        self.errors = errors if errors is not None else {}
        self.gaps = gaps if gaps is not None else {}
        self.cut_bits = cut_bits
        self.reset = reset
        self.lead_idle = lead_idle
        self.control_fraction = control_fraction


class CodewordRecord:
    def __init__(self, segment, index, sent, received, expected):
        self.segment = segment
        self.index = index
        self.sent = sent
        self.received = received
        self.expected = expected
        self.last_cycle = None
        self.last_bit = None


class LaneStream:
    def __init__(self):
        self.valid = []
        self.marker = []
        self.data = []
        self.codewords = []
        self.segment_starts = []
        self.segment_modes = []
        self.segment_resets = []
        self.valid_code = None
        self.skew = 0

    @property
    def cycles(self):
        return len(self.valid)

    def idle(self, count):
        for _ in range(count):
            self.valid.append(0)
            self.marker.append(0)
            self.data.append(0)

    def add_segment(self, segment):
        number = len(self.segment_starts)
        if self.valid_code is None:
            self.valid_code = segment.valid.code
        self.idle(segment.lead_idle)
        self.segment_starts.append(self.cycles)
        self.segment_modes.append(segment.mode)
        self.segment_resets.append(segment.reset)

        sender = Transmitter(segment.mode, segment.seed, segment.control_fraction)
        injector = random.Random(segment.seed * 7919 + 1)

        # opening tail of the codeword before the first whole one
        history = sender.history.copy()
        pieces = []
        if segment.first_start > 0:
            opening = sender.next_codeword()
            pieces.append(opening.bits[CODEWORD_BITS - segment.first_start:])
            history = opening.scrambled[-len(history):].copy()
        receiver = lane.LaneReceiver(segment.mode, history)

        # whole codewords
        length = segment.first_start
        ends = []
        records = []
        for index in range(segment.codewords):
            codeword = sender.next_codeword()
            received = codeword.bits
            if index in segment.errors:
                received = errors.inject(segment.errors[index], codeword.bits, segment.mode, injector)
            pieces.append(received)
            length += CODEWORD_BITS
            ends.append(length - 1)
            records.append(CodewordRecord(number, index, codeword, received,
                                          receiver.receive(received)))

        # closing bits, never a whole codeword
        closing = sender.next_codeword()
        keep = 0 if segment.cut_bits is None else segment.cut_bits
        keep += (-(length + keep)) % WORD_BITS
        if keep >= CODEWORD_BITS:
            raise ValueError("closing bits reach a whole codeword")
        pieces.append(closing.bits[:keep])
        bits = np.concatenate(pieces)
        words = lane.pack_words(bits)

        # serialise
        end_by_word = {end // WORD_BITS: position for position, end in enumerate(ends)}
        for word_index, word in enumerate(words):
            while not segment.valid.valid(self.cycles):
                self.idle(1)
            position = end_by_word.get(word_index)
            self.valid.append(1)
            self.marker.append(0 if position is None else 1)
            self.data.append(word)
            if position is not None:
                record = records[position]
                record.last_cycle = self.cycles - 1
                record.last_bit = ends[position] % WORD_BITS
                self.idle(segment.gaps.get(position, 0))
        self.codewords.extend(records)
        return records


def uncorrectable_run_positions(records):
    """Indices where a run of consecutive uncorrectable codewords reaches four."""
    run = 0
    hits = []
    for position, record in enumerate(records):
        run = run + 1 if record.expected.status == rs.UNCORRECTABLE else 0
        if run == 4:
            hits.append(position)
    return hits
