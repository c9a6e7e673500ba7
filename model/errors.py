# ------------------------------------------------------------------------------
# errors.py  Error injection into transmitted codewords
# ------------------------------------------------------------------------------

import numpy as np

import rs
import transmitter
from transmitter import CODEWORD_BITS, FRAMING

LAST_DATA_BYTE = rs.DATA_BYTES - 1

CORRECTABLE_KINDS = ("bit", "byte", "two_bytes", "header", "header_both", "parity", "burst")
UNCORRECTABLE_KINDS = ("three_bytes", "long_burst", "last_data_byte", "many_bytes")


def _flip_byte(bits, index, value):
    for bit in range(8):
        if (value >> bit) & 1:
            bits[8 * index + bit] ^= 1


def _random_value(generator):
    return generator.randrange(1, 256)


def _apply(kind, bits, mode, generator):
    framing = FRAMING[mode]

    if kind == "bit":
        bits[generator.randrange(CODEWORD_BITS)] ^= 1
    elif kind == "byte":
        _flip_byte(bits, generator.randrange(rs.CODE_BYTES), _random_value(generator))
    elif kind.startswith("byte_at:"):
        # one bad byte at a given position of the codeword, 0 to 197
        index = int(kind.split(":", 1)[1])
        if not 0 <= index < rs.CODE_BYTES:
            raise ValueError("byte position %d outside the codeword" % index)
        _flip_byte(bits, index, _random_value(generator))
    elif kind == "two_bytes":
        for index in generator.sample(range(rs.CODE_BYTES), 2):
            _flip_byte(bits, index, _random_value(generator))
    elif kind == "header":
        block = generator.randrange(framing.blocks)
        bits[framing.header_position(block) + generator.randrange(framing.header_bits)] ^= 1
    elif kind == "header_both":
        block = generator.randrange(framing.blocks)
        where = framing.header_position(block)
        bits[where:where + framing.header_bits] ^= 1
    elif kind == "parity":
        _flip_byte(bits, generator.randrange(rs.DATA_BYTES, rs.CODE_BYTES), _random_value(generator))
    elif kind == "burst":
        # up to 16 bits, never spanning more than two bytes
        start = generator.randrange(CODEWORD_BITS - 1)
        room = min(16 - start % 8, CODEWORD_BITS - start)
        length = generator.randrange(2, room + 1)
        bits[start:start + length] ^= 1
    elif kind == "three_bytes":
        for index in generator.sample(range(rs.CODE_BYTES), 3):
            _flip_byte(bits, index, _random_value(generator))
    elif kind == "long_burst":
        length = generator.randrange(17, 49)
        start = generator.randrange(CODEWORD_BITS - length)
        bits[start:start + length] ^= 1
    elif kind == "last_data_byte":
        _flip_byte(bits, LAST_DATA_BYTE, _random_value(generator))
        for index in generator.sample(range(LAST_DATA_BYTE), 2):
            _flip_byte(bits, index, _random_value(generator))
    elif kind == "many_bytes":
        for index in generator.sample(range(rs.CODE_BYTES), generator.randrange(4, 12)):
            _flip_byte(bits, index, _random_value(generator))
    else:
        raise ValueError("unknown error kind %s" % kind)


def inject(kind, bits, mode, generator):
    """Return a corrupted copy of bits whose decoder status matches the kind.

    A pattern of three or more bad bytes can decode to a wrong codeword, so
    such draws are repeated until the decoder flags them.
    """
    wanted = rs.UNCORRECTABLE if kind in UNCORRECTABLE_KINDS else rs.CORRECTED
    first_root = FRAMING[mode].first_root
    for _ in range(1000):
        received = bits.copy()
        _apply(kind, received, mode, generator)
        values = transmitter.bits_to_bytes(received)
        status, output, _ = rs.correct(values, first_root)
        if status != wanted:
            continue
        if wanted == rs.CORRECTED and output != transmitter.bits_to_bytes(bits):
            raise AssertionError("correctable pattern decoded wrongly")
        return received
    raise RuntimeError("no %s pattern found" % kind)


def errored_bytes(received, sent):
    difference = np.packbits(received ^ sent, bitorder="little")
    return [int(index) for index in np.nonzero(difference)[0]]
