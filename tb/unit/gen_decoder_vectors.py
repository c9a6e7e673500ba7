#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_decoder_vectors.py : RS-FEC vectors for the decoder unit test
# ----------------------------------------------------------------------------
"""Write RS(198,194) syndrome and decoder vectors for decoder_unit_tb."""

import argparse
import os
import random

POLYNOMIAL = 0x11D
CODE_BYTES = 198
DATA_BYTES = 194
PARITY_BYTES = 4
RECORD_BYTES = 256
BEAT_BYTES = 128
MODE_TBT3 = 0
MODE_USB4 = 1

# Field tables
EXP = [0] * 512
LOG = [0] * 256
element = 1
for power in range(255):
    EXP[power] = element
    LOG[element] = power
    element <<= 1
    if element & 0x100:
        element ^= POLYNOMIAL
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def first_root(mode):
    return 1 if mode == MODE_TBT3 else 0


# Polynomials as coefficient lists, highest power first
def poly_mul(p, q):
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            result[i + j] ^= mul(a, b)
    return result


def generator(mode):
    g = [1]
    for j in range(PARITY_BYTES):
        g = poly_mul(g, [1, EXP[first_root(mode) + j]])
    return g


def encode(message, mode):
    g = generator(mode)
    remainder = list(message) + [0] * PARITY_BYTES
    for i in range(DATA_BYTES):
        factor = remainder[i]
        if factor:
            for j in range(1, len(g)):
                remainder[i + j] ^= mul(g[j], factor)
    return list(message) + remainder[DATA_BYTES:]


def syndromes(received, mode):
    result = []
    for j in range(PARITY_BYTES):
        root = EXP[first_root(mode) + j]
        value = 0
        for byte in received:
            value = mul(value, root) ^ byte
        result.append(value)
    return result


# Reference decoder, polynomials lowest power first. Berlekamp-Massey, a
# Chien search and Forney's formula, kept apart from the closed-form
# solution in the RTL.
def berlekamp_massey(s):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(len(s)):
        discrepancy = s[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= mul(locator[i], s[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = div(discrepancy, previous_discrepancy)
        candidate = locator + [0] * max(0, len(previous) + shift - len(locator))
        for i, coefficient in enumerate(previous):
            candidate[i + shift] ^= mul(scale, coefficient)
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def poly_eval_low(p, x):
    value = 0
    for coefficient in reversed(p):
        value = mul(value, x) ^ coefficient
    return value


def reference_decode(received, mode):
    """Return (status, [(position, value), ...]) of a bounded-distance decoder."""
    s = syndromes(received, mode)
    if not any(s):
        return 0, []
    locator, length = berlekamp_massey(s)
    if length > 2 or len(locator) - 1 != length:
        return 2, []
    errors = []
    for power in range(255):
        x_inverse = EXP[(255 - power) % 255]
        if poly_eval_low(locator, x_inverse) == 0:
            errors.append(power)
    if len(errors) != length:
        return 2, []
    if any(power >= CODE_BYTES for power in errors):
        return 2, []
    evaluator = [0] * PARITY_BYTES
    for i in range(PARITY_BYTES):
        for j in range(len(locator)):
            if i + j < PARITY_BYTES:
                evaluator[i + j] ^= mul(s[i], locator[j])
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    result = []
    b = first_root(mode)
    for power in errors:
        x = EXP[power]
        x_inverse = EXP[(255 - power) % 255]
        numerator = mul(poly_eval_low(evaluator, x_inverse), EXP[(power * (1 - b)) % 255])
        value = div(numerator, poly_eval_low(derivative, x_inverse))
        result.append((CODE_BYTES - 1 - power, value))
    corrected = list(received)
    for index, value in result:
        corrected[index] ^= value
    if any(syndromes(corrected, mode)) or any(v == 0 for _, v in result):
        return 2, []
    return 1, sorted(result)


# Cases
def header_bytes(mode):
    block_bits = 66 if mode == MODE_TBT3 else 132
    blocks = CODE_BYTES * 8 // block_bits
    return sorted({(block_bits * k) // 8 for k in range(blocks)})


def special_positions(mode):
    return [0, CODE_BYTES - 1] + list(range(DATA_BYTES, CODE_BYTES)) + header_bytes(mode)


def pick_positions(rng, mode, count):
    positions = set()
    while len(positions) < count:
        if rng.random() < 0.3:
            positions.add(rng.choice(special_positions(mode)))
        else:
            positions.add(rng.randrange(CODE_BYTES))
    return sorted(positions)


def beat_schedule(rng, gaps):
    beats = []
    remaining = CODE_BYTES
    while remaining:
        count = rng.choice([c for c in (1, 2, 3) if 2 * c <= remaining])
        idle = rng.choice([0, 0, 0, 1, 3]) if gaps else 0
        beats.append((idle << 2) | count)
        remaining -= 2 * count
    return beats


def make_case(rng, mode, positions, values, full_random=False):
    message = [rng.randrange(256) for _ in range(DATA_BYTES)]
    codeword = encode(message, mode)
    assert not any(syndromes(codeword, mode))
    received = list(codeword)
    if full_random:
        received = [rng.randrange(256) for _ in range(CODE_BYTES)]
    for position, value in zip(positions, values):
        received[position] ^= value
    status, errors = reference_decode(received, mode)
    if not full_random and len(positions) <= 2:
        expected = sorted(zip(positions, values))
        assert status == (1 if positions else 0) and errors == expected, (positions, values, status, errors)
    if status == 1:
        corrected = list(received)
        for index, value in errors:
            corrected[index] ^= value
        if len(positions) <= 2 and not full_random:
            assert corrected == codeword
    injected = CODE_BYTES if full_random else len(positions)
    return mode, received, syndromes(received, mode), status, errors, injected


# Syndrome-level corner cases, reached through an error pattern on the
# parity bytes, whose syndrome map is a nonsingular Vandermonde matrix.
def parity_pattern(mode, target):
    b = first_root(mode)
    rows = [[EXP[((b + j) * (PARITY_BYTES - 1 - k)) % 255] for k in range(PARITY_BYTES)] + [target[j]]
            for j in range(PARITY_BYTES)]
    for column in range(PARITY_BYTES):
        pivot = next(r for r in range(column, PARITY_BYTES) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = div(1, rows[column][column])
        rows[column] = [mul(scale, v) for v in rows[column]]
        for r in range(PARITY_BYTES):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [v ^ mul(factor, w) for v, w in zip(rows[r], rows[column])]
    return [rows[k][PARITY_BYTES] for k in range(PARITY_BYTES)]


def nonzero(rng):
    return rng.randrange(1, 256)


def corner_syndromes(rng, mode):
    b = first_root(mode)
    corners = []
    # determinant zero, single-error check fails on T3
    t0, t1 = nonzero(rng), nonzero(rng)
    t2 = div(mul(t1, t1), t0)
    corners.append([t0, t1, t2, mul(t2, div(t1, t0)) ^ nonzero(rng)])
    # single error at locator zero
    corners.append([nonzero(rng), 0, 0, 0])
    # T0 zero with the determinant zero
    corners.append([0, 0, nonzero(rng), rng.randrange(256)])
    # L1 zero
    t0, t1 = nonzero(rng), nonzero(rng)
    corners.append([t0, t1, 0, 0])
    # L2 zero, so c is zero
    t0, t1, t2 = nonzero(rng), nonzero(rng), nonzero(rng)
    t3 = div(mul(t2, t2), t1)
    if mul(t1, t1) ^ mul(t0, t2) and mul(t0, t3) ^ mul(t1, t2):
        corners.append([t0, t1, t2, t3])
    # one error at a power beyond the codeword
    power = rng.randrange(CODE_BYTES, 255)
    value = nonzero(rng)
    corners.append([mul(value, EXP[(power * (b + j)) % 255]) for j in range(PARITY_BYTES)])
    # two errors, one of them beyond the codeword
    powers = (rng.randrange(CODE_BYTES), rng.randrange(CODE_BYTES, 255))
    values = (nonzero(rng), nonzero(rng))
    corners.append([mul(values[0], EXP[(powers[0] * (b + j)) % 255]) ^ mul(values[1], EXP[(powers[1] * (b + j)) % 255])
                    for j in range(PARITY_BYTES)])
    return corners


def make_corner_case(rng, mode, target):
    pattern = parity_pattern(mode, target)
    positions = [DATA_BYTES + k for k in range(PARITY_BYTES) if pattern[k]]
    values = [pattern[k] for k in range(PARITY_BYTES) if pattern[k]]
    case = make_case(rng, mode, positions, values)
    assert case[2] == target
    return case


def case_plan(rng, total):
    plan = []
    for mode in (MODE_TBT3, MODE_USB4):
        for position in special_positions(mode):
            plan.append((mode, [position], [rng.randrange(1, 256)]))
        for pair in ((0, 197), (194, 197), (0, 1), (196, 197), (0, 194)):
            plan.append((mode, list(pair), [rng.randrange(1, 256), rng.randrange(1, 256)]))
        plan.append((mode, [], []))
    while len(plan) < total:
        mode = rng.randrange(2)
        draw = rng.random()
        if draw < 0.08:
            count = 0
        elif draw < 0.33:
            count = 1
        elif draw < 0.68:
            count = 2
        elif draw < 0.90:
            count = 3
        else:
            count = rng.randrange(4, 12)
        positions = pick_positions(rng, mode, count)
        plan.append((mode, positions, [rng.randrange(1, 256) for _ in positions]))
    return plan


# Record layout, byte k of a line at bits 8k+7..8k
#   0          mode (0 TBT3, 1 USB4)
#   1..198     received codeword bytes 0..197
#   199..202   syndromes T0..T3
#   203        status (0 clean, 1 corrected, 2 uncorrectable)
#   204..207   position0, value0, position1, value1 (position0 < position1)
#   208        injected byte errors (198 for a random word)
# Beat line, byte k: idle cycles before beat k in bits 7..2, in_count in
# bits 1..0, zero after the last beat.
def hex_line(values):
    return ''.join('%02x' % v for v in reversed(values))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--cases', type=int, default=600)
    parser.add_argument('--random-words', type=int, default=40)
    parser.add_argument('--corner-rounds', type=int, default=4)
    parser.add_argument('--seed', type=int, default=198)
    parser.add_argument('--out', default=os.path.join(os.path.dirname(__file__), '..', '..',
                                                      'tests', 'cases', 'unit_decoder'))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = [make_case(rng, mode, positions, values) for mode, positions, values in case_plan(rng, args.cases)]
    for _ in range(args.random_words):
        cases.append(make_case(rng, rng.randrange(2), [], [], full_random=True))
    for _ in range(args.corner_rounds):
        for mode in (MODE_TBT3, MODE_USB4):
            for target in corner_syndromes(rng, mode):
                cases.append(make_corner_case(rng, mode, target))
    rng.shuffle(cases)

    os.makedirs(args.out, exist_ok=True)
    tally = {}
    with open(os.path.join(args.out, 'cases.hex'), 'w') as case_file, \
         open(os.path.join(args.out, 'beats.hex'), 'w') as beat_file:
        for mode, received, syndrome, status, errors, injected in cases:
            record = [0] * RECORD_BYTES
            record[0] = mode
            record[1:1 + CODE_BYTES] = received
            record[199:203] = syndrome
            record[203] = status
            if errors:
                record[204], record[205] = errors[0]
            if len(errors) > 1:
                record[206], record[207] = errors[1]
            record[208] = min(injected, 255)
            case_file.write(hex_line(record) + '\n')
            beats = beat_schedule(rng, gaps=rng.random() < 0.5)
            beat_file.write(hex_line(beats + [0] * (BEAT_BYTES - len(beats))) + '\n')
            key = (min(injected, 3), status)
            tally[key] = tally.get(key, 0) + 1
    with open(os.path.join(args.out, 'case_count.hex'), 'w') as count_file:
        count_file.write('%08x\n' % len(cases))

    print('cases written: %d' % len(cases))
    for (injected, status), number in sorted(tally.items()):
        print('  injected %s errors, status %d: %d' % ('3+' if injected == 3 else injected, status, number))


if __name__ == '__main__':
    main()
