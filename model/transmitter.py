# ------------------------------------------------------------------------------
# transmitter.py  TBT3 and USB4 codeword framing and transmitter
# ------------------------------------------------------------------------------

import random

import numpy as np

import rs
import scrambler

TBT3 = 0
USB4 = 1

CODEWORD_BITS = 1584
PAYLOAD_BITS = 1504
PARITY_FIRST_BIT = 1552
OUTPUT_WORDS = 47
WORD_BITS = 32


# ==============================================================================
# Framing per mode
# ==============================================================================

class Framing:
    def __init__(self, mode, blocks, header_bits, data_header, control_header, first_root):
        self.mode = mode
        self.blocks = blocks
        self.header_bits = header_bits
        self.block_bits = CODEWORD_BITS // blocks
        self.data_header = data_header
        self.control_header = control_header
        self.first_root = first_root
        self.words_per_block = (self.block_bits - header_bits) // WORD_BITS

        # scrambled payload positions in codeword bit order
        positions = []
        for block in range(blocks):
            first = block * self.block_bits + header_bits
            positions.extend(range(first, (block + 1) * self.block_bits))
        positions = [bit for bit in positions if bit < PARITY_FIRST_BIT]
        self.payload_positions = np.array(positions, dtype=np.int64)
        assert self.payload_positions.size == PAYLOAD_BITS

    def header_position(self, block):
        return block * self.block_bits

    def word_block(self, word):
        return word // self.words_per_block

    def word_starts_block(self, word):
        return word % self.words_per_block == 0


FRAMING = {
    TBT3: Framing(TBT3, 24, 2, (0, 1), (1, 0), 1),
    USB4: Framing(USB4, 12, 4, (0, 0, 1, 1), (1, 1, 0, 0), 0),
}


def bits_to_bytes(bits):
    return [int(value) for value in np.packbits(np.asarray(bits, dtype=np.uint8), bitorder="little")]


def bytes_to_bits(values):
    return np.unpackbits(np.asarray(values, dtype=np.uint8), bitorder="little")


def random_bits(generator, count):
    value = generator.getrandbits(count)
    raw = value.to_bytes((count + 7) // 8, "little")
    return np.unpackbits(np.frombuffer(raw, dtype=np.uint8), bitorder="little")[:count].copy()


def add_parity(bits, mode):
    """Place RS parity into bits 1552..1583 of a codeword (in place)."""
    framing = FRAMING[mode]
    values = bits_to_bytes(bits)
    check = rs.parity(values[:rs.DATA_BYTES], framing.first_root)
    bits[PARITY_FIRST_BIT:] = bytes_to_bits(check)
    return bits


# ==============================================================================
# Codeword and transmitter
# ==============================================================================

class Codeword:
    def __init__(self, mode, bits, control, data, scrambled):
        self.mode = mode
        self.bits = bits
        self.control = control
        self.data = data
        self.scrambled = scrambled


class Transmitter:
    def __init__(self, mode, seed, control_fraction=0.25, history=None):
        self.mode = mode
        self.framing = FRAMING[mode]
        self.generator = random.Random(seed)
        self.control_fraction = control_fraction
        if history is None:
            history = random_bits(self.generator, scrambler.TBT3_HISTORY_BITS)
        self.history = np.asarray(history, dtype=np.uint8).copy()

    def next_codeword(self):
        framing = self.framing
        bits = np.zeros(CODEWORD_BITS, dtype=np.uint8)

        # headers
        control = [self.generator.random() < self.control_fraction for _ in range(framing.blocks)]
        for block, is_control in enumerate(control):
            pattern = framing.control_header if is_control else framing.data_header
            where = framing.header_position(block)
            bits[where:where + framing.header_bits] = pattern

        # scrambled payload
        data = random_bits(self.generator, PAYLOAD_BITS)
        if self.mode == TBT3:
            scrambled, self.history = scrambler.tbt3_scramble(data, self.history)
        else:
            scrambled = scrambler.usb4_scramble(data)
        bits[framing.payload_positions] = scrambled

        add_parity(bits, self.mode)
        return Codeword(self.mode, bits, control, data, scrambled)
