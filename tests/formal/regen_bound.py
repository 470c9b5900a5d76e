#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import re
import sys

import numpy as np

TABLES = "rtl/cli_rsrp_tables_pkg.sv"
LENGTHS = range(36, 817, 12)
ADJACENT_LENGTH = 408
ESTIMATE_LIMIT = 2 ** 32 - 4096       # |z_full| below this keeps sat20 off on both sides
TAP_LIMIT = 2 ** 21 - 1
ACCUMULATOR_LIMIT = 2 ** 27 - 1
HALF_DIAGONAL = math.sqrt(2) / 2      # largest rounding error of one complex value
SLACK = 1.0 + 1e-9                    # cover of the floating-point error in the sums


def read_tables(path):
    text = open(path).read()
    tables = {}
    for name, body in re.findall(r"localparam[^\[]*\[[^\]]*\]\s*(\w+)\s*\[0:\d+\]\s*=\s*'\{(.*?)\};", text, re.S):
        values = []
        for item in body.replace("\n", " ").split(","):
            item = item.strip()
            negative = re.match(r"-\d+'sd(\d+)", item)
            values.append(-int(negative.group(1)) if negative else int(item))
        tables[name] = values
    return tables


def twiddles(quarter):
    def sine(angle):
        angle &= 1023
        low = angle & 255
        magnitude = quarter[256 - low] if angle & 256 else quarter[low]
        return -magnitude if angle & 512 else magnitude
    return np.array([sine(a + 256) + 1j * sine(a) for a in range(1024)])


def weight_matrix(tables, index, size):
    if size == 1:
        return np.array([[tables["WEIGHT_ONE"][index]]], dtype=complex)
    if size == 2:
        diagonal = tables["WEIGHT_TWO_00"][index]
        near = tables["WEIGHT_TWO_01_RE"][index] + 1j * tables["WEIGHT_TWO_01_IM"][index]
        return np.array([[diagonal, near], [np.conj(near), diagonal]])
    outer = tables["WEIGHT_THREE_00"][index]
    middle = tables["WEIGHT_THREE_11"][index]
    near = tables["WEIGHT_THREE_01_RE"][index] + 1j * tables["WEIGHT_THREE_01_IM"][index]
    far = tables["WEIGHT_THREE_02_RE"][index] + 1j * tables["WEIGHT_THREE_02_IM"][index]
    return np.array([[outer, near, far],
                     [np.conj(near), middle, near],
                     [np.conj(far), np.conj(near), outer]])


# For one length, kept-set size and first kept delay: h_k and z(n0) are linear in the despread tones y(n)
# up to the rounding of each stage. The largest |h_k| and |z_full(n0)| over every y with |y| <= despread_max
# are the sums of the coefficient magnitudes times despread_max, plus the rounding terms. Where an h_k may
# clamp, z is no longer linear in y, and |z_full| is bounded by the sum of |h_k| |twiddle| instead, since
# the clamp never makes a component larger.
def bound_one(job):
    length, size, weights, table, despread_max = job
    n = np.arange(length)
    span = np.abs(weights).sum(axis=1) * length * HALF_DIAGONAL / 2 ** 24 + HALF_DIAGONAL
    tap_worst = 0.0
    estimate_worst = (0.0, 0, 0)
    for first_delay in range(1024):
        lane = table[((first_delay + np.arange(size))[None, :] * n[:, None]) & 1023]
        tap_terms = lane @ weights.T / (512 * 2 ** 24)
        tap = despread_max * np.abs(tap_terms).sum(axis=0) + span
        tap_worst = max(tap_worst, tap.max())
        if tap.max() <= TAP_LIMIT:
            gain = np.abs(np.conj(lane) @ tap_terms.T).sum(axis=1)
            estimate = despread_max * gain + np.abs(lane) @ span
        else:
            estimate = np.abs(lane) @ np.minimum(tap, math.sqrt(2) * 2 ** 21)
        worst = int(np.argmax(estimate))
        if estimate[worst] > estimate_worst[0]:
            estimate_worst = (estimate[worst], first_delay, worst)
    return length, size, tap_worst * SLACK, estimate_worst[0] * SLACK, estimate_worst[1], estimate_worst[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tone-bits", type=int, default=16)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tables", default=TABLES)
    options = parser.parse_args()

    tables = read_tables(options.tables)
    table = twiddles(tables["SINE_QUARTER"])
    tone_max = math.sqrt(2) * 2 ** (options.tone_bits - 1)
    despread_max = tone_max * np.abs(table).max() / 512 + HALF_DIAGONAL
    lane_max = despread_max * np.abs(table).max() / 512 + HALF_DIAGONAL
    print(f"tone magnitude at most {tone_max:.1f}, despread {despread_max:.1f}, lane term {lane_max:.1f}")

    status = 0
    accumulator = 816 * lane_max
    print(f"tap sum at most {accumulator:,.0f} against {ACCUMULATOR_LIMIT:,}")
    if accumulator > ACCUMULATOR_LIMIT:
        print("FAIL the tap sums can clamp")
        status = 1

    jobs = []
    for length in LENGTHS:
        for size in ((1, 2, 3) if length >= ADJACENT_LENGTH else (1,)):
            jobs.append((length, size, weight_matrix(tables, length // 12, size), table, despread_max))
    with multiprocessing.Pool(options.jobs) as pool:
        results = pool.map(bound_one, jobs)

    worst_tap = max(results, key=lambda r: r[2])
    worst = max(results, key=lambda r: r[3])
    for size in (1, 2, 3):
        row = max((r for r in results if r[1] == size), key=lambda r: r[3])
        print(f"size {size}: |h| at most {max(r[2] for r in results if r[1] == size):,.0f}, |z_full| at most "
              f"{row[3]:,.0f} (M = {row[0]}, first delay {row[4]}, tone {row[5]})")
    print(f"|h| at most {worst_tap[2]:,.0f} against {TAP_LIMIT:,} (M = {worst_tap[0]}, size {worst_tap[1]})")
    print(f"|z_full| at most {worst[3]:,.0f} against {ESTIMATE_LIMIT:,} (M = {worst[0]}, size {worst[1]}, "
          f"first delay {worst[4]}, tone {worst[5]}), z at most {(worst[3] + 4096) / 8192:,.0f} of 524,288")
    if worst_tap[2] > TAP_LIMIT:
        print("NOTE the bound leaves the tap estimate clamp open, so z is bounded through |h| where it is")
    if worst[3] >= ESTIMATE_LIMIT:
        print("FAIL the regenerated estimate can reach its clamp")
        status = 1
    if status == 0:
        print("PASS the regenerated estimate cannot reach its clamp")
    return status


if __name__ == "__main__":
    sys.exit(main())
