# ------------------------------------------------------------------------------
# scrambler.py  TBT3 and USB4 payload scramblers
# ------------------------------------------------------------------------------

import numpy as np

TBT3_TAP_NEAR = 39
TBT3_TAP_FAR = 58
TBT3_HISTORY_BITS = 58

USB4_SEED = 0x1DBFBC
USB4_STATE_BITS = 23


# ==============================================================================
# TBT3 self-synchronizing scrambler, x^58 + x^39 + 1
# ==============================================================================

def tbt3_scramble(data, history):
    """Scramble data bits; history holds the last 58 scrambled bits, oldest first."""
    history = np.asarray(history, dtype=np.uint8)
    if history.size != TBT3_HISTORY_BITS:
        raise ValueError("TBT3 history must hold 58 bits")
    data = np.asarray(data, dtype=np.uint8)
    line = np.concatenate([history, np.zeros(data.size, dtype=np.uint8)])

    # Chunks of 39 bits only reach back to bits already settled.
    for start in range(0, data.size, TBT3_TAP_NEAR):
        stop = min(start + TBT3_TAP_NEAR, data.size)
        here = TBT3_HISTORY_BITS + start
        there = TBT3_HISTORY_BITS + stop
        line[here:there] = (data[start:stop]
                            ^ line[here - TBT3_TAP_NEAR:there - TBT3_TAP_NEAR]
                            ^ line[here - TBT3_TAP_FAR:there - TBT3_TAP_FAR])
    scrambled = line[TBT3_HISTORY_BITS:]
    return scrambled, line[-TBT3_HISTORY_BITS:].copy()


def tbt3_descramble(scrambled, history):
    """Descramble received bits; returns data and the new history."""
    history = np.asarray(history, dtype=np.uint8)
    scrambled = np.asarray(scrambled, dtype=np.uint8)
    line = np.concatenate([history, scrambled])
    count = scrambled.size
    data = (line[TBT3_HISTORY_BITS:]
            ^ line[TBT3_HISTORY_BITS - TBT3_TAP_NEAR:TBT3_HISTORY_BITS - TBT3_TAP_NEAR + count]
            ^ line[0:count])
    return data, line[-TBT3_HISTORY_BITS:].copy()


# ==============================================================================
# USB4 additive scrambler, x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1
# ==============================================================================

def usb4_key(count, seed=USB4_SEED):
    state = seed
    key = np.zeros(count, dtype=np.uint8)
    for n in range(count):
        key[n] = (state >> 22) & 1
        feedback = ((state >> 22) ^ (state >> 20) ^ (state >> 17)
                    ^ (state >> 14) ^ (state >> 6) ^ (state >> 1)) & 1
        state = ((state << 1) | feedback) & ((1 << USB4_STATE_BITS) - 1)
    return key


_USB4_KEY_CACHE = {}


def usb4_scramble(data):
    data = np.asarray(data, dtype=np.uint8)
    if data.size not in _USB4_KEY_CACHE:
        _USB4_KEY_CACHE[data.size] = usb4_key(data.size)
    return data ^ _USB4_KEY_CACHE[data.size]


usb4_descramble = usb4_scramble
