# ------------------------------------------------------------------------------
# rs.py  RS(198,194) encoder and closed-form t=2 decoder
# ------------------------------------------------------------------------------

import gf256

CODE_BYTES = 198
DATA_BYTES = 194
PARITY_BYTES = 4

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


def generator(first_root, count=PARITY_BYTES):
    # coefficients, highest power first
    poly = [1]
    for j in range(count):
        root = gf256.alpha_power(first_root + j)
        product = poly + [0]
        for i, coefficient in enumerate(poly):
            product[i + 1] ^= gf256.mul(coefficient, root)
        poly = product
    return poly


def parity(message, first_root):
    if len(message) != DATA_BYTES:
        raise ValueError("message must hold %d bytes" % DATA_BYTES)
    poly = generator(first_root)
    remainder = [0] * PARITY_BYTES
    for byte in message:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY_BYTES):
                remainder[i] ^= gf256.mul(feedback, poly[i + 1])
    return remainder


def encode(message, first_root):
    return list(message) + parity(message, first_root)


def syndromes(codeword, first_root):
    result = []
    for j in range(PARITY_BYTES):
        root = gf256.alpha_power(first_root + j)
        value = 0
        for byte in codeword:
            value = gf256.mul(value, root) ^ byte
        result.append(value)
    return result


def _position(locator):
    # byte index of an error locator, or None outside the shortened code
    if locator == 0:
        return None
    power = gf256.log(locator)
    if power >= CODE_BYTES:
        return None
    return CODE_BYTES - 1 - power


def _solve_quadratic(constant):
    # one root y of y^2 + y = constant, the other is y + 1
    for y in range(256):
        if gf256.mul(y, y) ^ y == constant:
            return y
    return None


def decode(syndrome, first_root):
    """Return (status, [(byte index, error value), ...])."""
    t0, t1, t2, t3 = syndrome
    mul = gf256.mul
    div = gf256.div

    # no error
    if t0 == 0 and t1 == 0 and t2 == 0 and t3 == 0:
        return CLEAN, []

    # single error
    if t0 != 0 and t1 != 0:
        locator = div(t1, t0)
        if t2 == mul(t1, locator) and t3 == mul(t2, locator):
            index = _position(locator)
            if index is None:
                return UNCORRECTABLE, []
            value = div(t0, gf256.power(locator, first_root))
            return CORRECTED, [(index, value)]

    # two errors
    determinant = mul(t1, t1) ^ mul(t0, t2)
    if determinant == 0:
        return UNCORRECTABLE, []
    sigma1 = div(mul(t0, t3) ^ mul(t1, t2), determinant)
    sigma2 = div(mul(t1, t3) ^ mul(t2, t2), determinant)
    if sigma1 == 0 or sigma2 == 0:
        return UNCORRECTABLE, []
    y = _solve_quadratic(div(sigma2, mul(sigma1, sigma1)))
    if y is None:
        return UNCORRECTABLE, []
    locator1 = mul(sigma1, y)
    locator2 = locator1 ^ sigma1
    index1 = _position(locator1)
    index2 = _position(locator2)
    if index1 is None or index2 is None:
        return UNCORRECTABLE, []
    z1 = div(t1 ^ mul(t0, locator2), locator1 ^ locator2)
    z2 = t0 ^ z1
    value1 = div(z1, gf256.power(locator1, first_root))
    value2 = div(z2, gf256.power(locator2, first_root))
    errors = sorted([(index1, value1), (index2, value2)])
    return CORRECTED, errors


def correct(codeword, first_root):
    """Return (status, output bytes, errors); uncorrectable words pass unchanged."""
    status, errors = decode(syndromes(codeword, first_root), first_root)
    output = list(codeword)
    if status == CORRECTED:
        for index, value in errors:
            output[index] ^= value
        if any(syndromes(output, first_root)):
            raise AssertionError("decoder result is not a codeword")
    return status, output, errors
