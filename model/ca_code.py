# -----------------------------------------------------------------------------
# ca_code.py   GPS L1 C/A Gold code generator
# -----------------------------------------------------------------------------

from functools import lru_cache

import numpy as np

CODE_LENGTH = 1023
HALF_CHIPS  = 2 * CODE_LENGTH

# G2 phase selector taps per PRN
G2_TAPS = {
     1: (2, 6),   2: (3, 7),   3: (4, 8),   4: (5, 9),
     5: (1, 9),   6: (2, 10),  7: (1, 8),   8: (2, 9),
     9: (3, 10), 10: (2, 3),  11: (3, 4),  12: (5, 6),
    13: (6, 7),  14: (7, 8),  15: (8, 9),  16: (9, 10),
    17: (1, 4),  18: (2, 5),  19: (3, 6),  20: (4, 7),
    21: (5, 8),  22: (6, 9),  23: (1, 3),  24: (4, 6),
    25: (5, 7),  26: (6, 8),  27: (7, 9),  28: (8, 10),
    29: (1, 6),  30: (2, 7),  31: (3, 8),  32: (4, 9),
}


def effective_prn(register_value):
    prn = register_value & 0x3F
    if prn < 1 or prn > 32:
        return 1
    return prn


@lru_cache(maxsize=None)
def code_bits(prn):
    tap_first, tap_second = G2_TAPS[prn]
    g1 = [1] * 10
    g2 = [1] * 10
    bits = np.empty(CODE_LENGTH, dtype=np.int8)

    for chip in range(CODE_LENGTH):
        bits[chip] = g1[9] ^ g2[tap_first - 1] ^ g2[tap_second - 1]

        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]

    bits.setflags(write=False)
    return bits


@lru_cache(maxsize=None)
def code_values(prn):
    values = (1 - 2 * code_bits(prn).astype(np.int64))
    values.setflags(write=False)
    return values


def first_chips_octal(prn, count=10):
    word = 0
    for bit in code_bits(prn)[:count]:
        word = (word << 1) | int(bit)
    return format(word, "o")
