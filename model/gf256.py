# ------------------------------------------------------------------------------
# gf256.py  GF(2^8) arithmetic, polynomial 0x11D
# ------------------------------------------------------------------------------

FIELD_POLY = 0x11D

EXP = [0] * 512
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(2^8) division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def inv(a):
    return div(1, a)


def power(a, n):
    if a == 0:
        return 1 if n == 0 else 0
    return EXP[(LOG[a] * n) % 255]


def alpha_power(n):
    return EXP[n % 255]


def log(a):
    if a == 0:
        raise ValueError("log of zero")
    return LOG[a]


def trace(a):
    total = 0
    square = a
    for _ in range(8):
        total ^= square
        square = mul(square, square)
    return total
