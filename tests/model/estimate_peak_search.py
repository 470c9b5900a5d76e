#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "formal"))
from regen_bound import read_tables, twiddles, weight_matrix  # noqa: E402

FULL_SCALE = (32767, -32768)


class Resource:
    def __init__(self, tables, length, offset, group=0, base=0, shift_step=0):
        self.tables = tables
        self.length = length
        self.offset = offset
        table = twiddles(tables["SINE_QUARTER"])
        self.cosine = np.round(table.real).astype(np.int64)
        self.sine = np.round(table.imag).astype(np.int64)
        angle = np.array(self.sequence(group, base, shift_step))
        self.sequence_cos = self.cosine[angle]
        self.sequence_sin = self.sine[angle]
        tone = np.arange(length)
        self.tone = tone
        theta = (((offset + np.arange(24)) & 1023)[None, :] * tone[:, None]) & 1023
        self.lane_cos = self.cosine[theta]
        self.lane_sin = self.sine[theta]

    # SEQUENCE
    def sequence(self, group, base, shift_step):
        index = self.length // 12
        prime = self.tables["ZC_PRIME"][index]
        reciprocal = self.tables["ZC_RECIPROCAL"][index]
        a = prime * (group + 1)
        q = (2 * a + 31) // 62
        q = (q + base if ((2 * a) // 31) % 2 == 0 else q - base) % prime
        phase, step, count, shift = 0, q, 0, 0
        angles = []
        for _ in range(self.length):
            zc = ((phase * reciprocal + 8192) >> 14) & 1023
            angles.append((self.tables["SHIFT_ANGLE"][shift] - zc) & 1023)
            count += 1
            if count >= prime:
                phase, step, count = 0, q, 0
            else:
                phase, step = (phase + step) % prime, (step + q) % prime
            shift = (shift + shift_step) % 12
        return angles

    # MEASURE AND REGENERATE
    # The numerics of one resource as the specification gives them. The tap sums cannot clamp with 16-bit
    # tones, and the tap estimates clamp as the specification says.
    def estimate(self, tone_i, tone_q):
        y_i = (tone_i * self.sequence_cos + tone_q * self.sequence_sin + 256) >> 9
        y_q = (tone_q * self.sequence_cos - tone_i * self.sequence_sin + 256) >> 9
        sum_i = ((y_i[:, None] * self.lane_cos - y_q[:, None] * self.lane_sin + 256) >> 9).sum(axis=0)
        sum_q = ((y_i[:, None] * self.lane_sin + y_q[:, None] * self.lane_cos + 256) >> 9).sum(axis=0)
        power = (sum_i >> 8) ** 2 + (sum_q >> 8) ** 2
        peak = int(np.argmax(power))
        kept = [peak]
        if self.length >= 408:
            if peak >= 1 and 4 * power[peak - 1] >= power[peak]:
                kept.insert(0, peak - 1)
            if peak <= 22 and 4 * power[peak + 1] >= power[peak]:
                kept.append(peak + 1)
        weights = weight_matrix(self.tables, self.length // 12, len(kept))
        full_i = np.zeros(self.length, dtype=np.int64)
        full_q = np.zeros(self.length, dtype=np.int64)
        for k in range(len(kept)):
            tap_i = tap_q = 0
            for l in range(len(kept)):
                real, imag = int(weights[k, l].real), int(weights[k, l].imag)
                tap_i += real * int(sum_i[kept[l]]) - imag * int(sum_q[kept[l]])
                tap_q += real * int(sum_q[kept[l]]) + imag * int(sum_i[kept[l]])
            tap_i = min(max((tap_i + (1 << 23)) >> 24, -(1 << 21)), (1 << 21) - 1)
            tap_q = min(max((tap_q + (1 << 23)) >> 24, -(1 << 21)), (1 << 21) - 1)
            theta = (((self.offset + kept[k]) & 1023) * self.tone) & 1023
            full_i += tap_i * self.cosine[theta] + tap_q * self.sine[theta]
            full_q += tap_q * self.cosine[theta] - tap_i * self.sine[theta]
        return kept, (full_i + 4096) >> 13


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--length", type=int, default=408)
    parser.add_argument("--offset", type=int, default=100)
    parser.add_argument("--tap", type=int, default=12)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--sweeps", type=int, default=40)
    options = parser.parse_args()
    resource = Resource(read_tables("rtl/cli_rsrp_tables_pkg.sv"), options.length, options.offset)
    rng = np.random.default_rng(options.seed)

    # START FROM THE BEST ALIGNED PATH
    tone = resource.tone
    angle = np.array(resource.sequence(0, 0, 0))
    best = None
    for fraction in (0.0, 0.25, 0.5):
        for phase in np.arange(0, 1, 1 / 16):
            path = np.exp(2j * np.pi * (angle / 1024 - (options.offset + options.tap + fraction) * tone / 1024 + phase))
            tone_i = np.where(path.real >= 0, 32767, -32768).astype(np.int64)
            tone_q = np.where(path.imag >= 0, 32767, -32768).astype(np.int64)
            kept, estimate = resource.estimate(tone_i, tone_q)
            if best is None or estimate.max() > best[0]:
                best = (int(estimate.max()), tone_i, tone_q, kept)
    highest, tone_i, tone_q, kept = best
    print(f"aligned path: estimate up to {highest}, kept taps {kept}")

    # FLIP ONE COMPONENT AT A TIME WHILE THE ESTIMATE GROWS
    for sweep in range(options.sweeps):
        grown = False
        for k in rng.permutation(options.length):
            for part in (tone_i, tone_q):
                for value in FULL_SCALE:
                    if part[k] == value:
                        continue
                    saved = part[k]
                    part[k] = value
                    trial_kept, estimate = resource.estimate(tone_i, tone_q)
                    if estimate.max() > highest:
                        highest, kept, grown = int(estimate.max()), trial_kept, True
                    else:
                        part[k] = saved
        print(f"sweep {sweep}: estimate up to {highest}, kept taps {kept}")
        if not grown:
            break

    width = options.length
    for name, part in (("PEAK_TONES_I", tone_i), ("PEAK_TONES_Q", tone_q)):
        bits = sum(1 << k for k in range(width) if part[k] < 0)
        print(f"  localparam bit [{width - 1}:0] {name} = {width}'h{bits:0{(width + 3) // 4}x};")


if __name__ == "__main__":
    main()
