#!/usr/bin/env python3
"""Write rtl/cli_rsrp_tables_pkg.sv: the constant tables of the engine.

Run from the project's root: python3 scripts/gen_tables.py
"""
import math
import sys

import numpy as np

OUT = "rtl/cli_rsrp_tables_pkg.sv"
LAST_INDEX = 68          # M = 12 * index, up to 816
ADJACENT_INDEX = 34      # adjacent taps are kept from M = 408 on
WEIGHT_SCALE = 2 ** 28


def round_half_up(value):
    return int(math.floor(value + 0.5))


def largest_prime_below(limit):
    for candidate in range(limit - 1, 1, -1):
        if all(candidate % d for d in range(2, int(math.isqrt(candidate)) + 1)):
            return candidate
    raise ValueError(limit)


def overlap(length, lag):
    n = np.arange(length)
    return np.sum(np.exp(2j * np.pi * lag * n / 1024.0))


def weights(length, taps):
    gram = np.array([[overlap(length, a - b) for b in range(taps)] for a in range(taps)]) / length
    return np.linalg.inv(gram) / length


def quantize(value):
    return round_half_up(value.real * WEIGHT_SCALE), round_half_up(value.imag * WEIGHT_SCALE)


def sv_array(name, width, signed, values):
    kind = "logic signed" if signed else "logic"
    body = ",\n".join("    " + ", ".join(str(v) if v >= 0 else f"-{width}'sd{-v}" for v in values[i:i + 8])
                      for i in range(0, len(values), 8))
    return f"  localparam {kind} [{width - 1}:0] {name} [0:{len(values) - 1}] = '{{\n{body}\n  }};\n"


def main():
    sine = [round_half_up(511 * math.sin(2 * math.pi * i / 1024)) for i in range(257)]
    shift = [round_half_up(c * 1024 / 12) for c in range(12)]
    nzc = [0] * (LAST_INDEX + 1)
    recip = [0] * (LAST_INDEX + 1)
    w1 = [0] * (LAST_INDEX + 1)
    w2_00 = [0] * (LAST_INDEX + 1)
    w2_01_re = [0] * (LAST_INDEX + 1)
    w2_01_im = [0] * (LAST_INDEX + 1)
    w3_00 = [0] * (LAST_INDEX + 1)
    w3_11 = [0] * (LAST_INDEX + 1)
    w3_01_re = [0] * (LAST_INDEX + 1)
    w3_01_im = [0] * (LAST_INDEX + 1)
    w3_02_re = [0] * (LAST_INDEX + 1)
    w3_02_im = [0] * (LAST_INDEX + 1)
    for index in range(3, LAST_INDEX + 1):
        length = 12 * index
        prime = largest_prime_below(length)
        nzc[index] = prime
        recip[index] = (2 ** 25 + prime) // (2 * prime)
        w1[index] = round_half_up(WEIGHT_SCALE / length)
        if index < ADJACENT_INDEX:
            continue
        two = weights(length, 2)
        three = weights(length, 3)
        # inverse of a Hermitian Toeplitz matrix: Hermitian and persymmetric
        assert abs(two[0, 0] - two[1, 1]) < 1e-12 and abs(two[1, 0] - np.conj(two[0, 1])) < 1e-12
        assert abs(three[0, 0] - three[2, 2]) < 1e-12 and abs(three[0, 1] - three[1, 2]) < 1e-12
        assert abs(three[2, 0] - np.conj(three[0, 2])) < 1e-12
        w2_00[index] = quantize(two[0, 0])[0]
        w2_01_re[index], w2_01_im[index] = quantize(two[0, 1])
        w3_00[index] = quantize(three[0, 0])[0]
        w3_11[index] = quantize(three[1, 1])[0]
        w3_01_re[index], w3_01_im[index] = quantize(three[0, 1])
        w3_02_re[index], w3_02_im[index] = quantize(three[0, 2])
    for table in (w1, w2_00, w2_01_re, w2_01_im, w3_00, w3_11, w3_01_re, w3_01_im, w3_02_re, w3_02_im):
        assert all(-(2 ** 25) <= v < 2 ** 25 for v in table)

    text = ("// Constant tables of the engine, written by scripts/gen_tables.py; do not edit.\n"
            "package cli_rsrp_tables_pkg;\n\n"
            "  // quarter-wave sine, round(511 sin(2 pi i / 1024)) for i = 0 to 256\n"
            + sv_array("SINE_QUARTER", 9, False, sine)
            + "\n  // cyclic-shift angle in 1/1024 turn, round(c * 1024 / 12)\n"
            + sv_array("SHIFT_ANGLE", 10, False, shift)
            + "\n  // by length index M / 12: largest prime below M, round(2^24 / N_ZC)\n"
            + sv_array("ZC_PRIME", 10, False, nzc)
            + sv_array("ZC_RECIPROCAL", 20, False, recip)
            + "\n  // tap weights, round(2^28 * inverse overlap matrix / M)\n"
            + sv_array("WEIGHT_ONE", 26, True, w1)
            + sv_array("WEIGHT_TWO_00", 26, True, w2_00)
            + sv_array("WEIGHT_TWO_01_RE", 26, True, w2_01_re)
            + sv_array("WEIGHT_TWO_01_IM", 26, True, w2_01_im)
            + sv_array("WEIGHT_THREE_00", 26, True, w3_00)
            + sv_array("WEIGHT_THREE_11", 26, True, w3_11)
            + sv_array("WEIGHT_THREE_01_RE", 26, True, w3_01_re)
            + sv_array("WEIGHT_THREE_01_IM", 26, True, w3_01_im)
            + sv_array("WEIGHT_THREE_02_RE", 26, True, w3_02_re)
            + sv_array("WEIGHT_THREE_02_IM", 26, True, w3_02_im)
            + "\nendpackage\n")
    with open(OUT, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
