# ------------------------------------------------------------------------------
# lane.py  Expected lane output words per received codeword
# ------------------------------------------------------------------------------

import numpy as np

import rs
import scrambler
import transmitter
from transmitter import FRAMING, OUTPUT_WORDS, TBT3, WORD_BITS

TYPE_CONTROL = 1
TYPE_BLOCK_START = 2
TYPE_UNCORRECTABLE = 4

# TBT3 history reaches 58 bits into the next codeword, so words 0 and 1
FLAGGED_WORDS = 2


class ExpectedCodeword:
    def __init__(self, status, words, types, first_words, first_types, corrections):
        self.status = status
        self.words = words
        self.types = types
        self.first_words = first_words
        self.first_types = first_types
        self.corrections = corrections


def pack_words(bits):
    weights = (1 << np.arange(WORD_BITS, dtype=np.uint64))
    grouped = np.asarray(bits, dtype=np.uint64).reshape(-1, WORD_BITS)
    return [int(value) for value in (grouped * weights).sum(axis=1)]


def pack_bits(word):
    return np.array([(word >> bit) & 1 for bit in range(WORD_BITS)], dtype=np.uint8)


def decode_codeword(received, mode):
    """Correct one codeword; returns (status, output bits, corrections)."""
    framing = FRAMING[mode]
    values = transmitter.bits_to_bytes(received)
    status, output, errors = rs.correct(values, framing.first_root)
    return status, transmitter.bytes_to_bits(output), errors


def word_types(output_bits, mode, uncorrectable):
    framing = FRAMING[mode]
    types = []
    for word in range(OUTPUT_WORDS):
        block = framing.word_block(word)
        where = framing.header_position(block)
        header = tuple(int(bit) for bit in output_bits[where:where + framing.header_bits])
        value = 0
        if header == framing.control_header:
            value |= TYPE_CONTROL
        if framing.word_starts_block(word):
            value |= TYPE_BLOCK_START
        if uncorrectable:
            value |= TYPE_UNCORRECTABLE
        types.append(value)
    return types


class LaneReceiver:
    """Receiver model for one stream segment in codeword lock."""

    def __init__(self, mode, history=None):
        self.mode = mode
        if history is None:
            history = np.zeros(scrambler.TBT3_HISTORY_BITS, dtype=np.uint8)
        self.history = np.asarray(history, dtype=np.uint8).copy()
        self.previous_uncorrectable = False

    def receive(self, received):
        mode = self.mode
        framing = FRAMING[mode]
        status, output, corrections = decode_codeword(received, mode)
        uncorrectable = status == rs.UNCORRECTABLE
        scrambled = output[framing.payload_positions]
        types = word_types(output, mode, uncorrectable)

        # descramble, normal and first after lock
        if mode == TBT3:
            data, next_history = scrambler.tbt3_descramble(scrambled, self.history)
            first_data, _ = scrambler.tbt3_descramble(
                scrambled, np.zeros(scrambler.TBT3_HISTORY_BITS, dtype=np.uint8))
        else:
            data = scrambler.usb4_descramble(scrambled)
            first_data = data
            next_history = self.history
        words = pack_words(data)
        first_words = pack_words(first_data[:FLAGGED_WORDS * WORD_BITS])
        first_types = list(types[:FLAGGED_WORDS])

        # history flags
        if mode == TBT3:
            for word in range(FLAGGED_WORDS):
                first_types[word] |= TYPE_UNCORRECTABLE
                if self.previous_uncorrectable:
                    types[word] |= TYPE_UNCORRECTABLE

        self.history = next_history
        self.previous_uncorrectable = uncorrectable
        return ExpectedCodeword(status, words, types, first_words, first_types, corrections)
