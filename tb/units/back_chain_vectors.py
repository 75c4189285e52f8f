#!/usr/bin/env python3
"""Writes stimulus and expected packets for the back-end chain testbench into a folder.

coeff.hex: 256 coefficient words.
runs.hex: per run {fft_shift[7:0], xshift[4:0], integ_frames[15:0], pairs[31:0], gap_max[7:0]} as five lines.
pairs.hex: per pair {b_q, b_i, a_q, a_i}, 5 bits each, for all runs in order.
spectra.hex: expected beats {imag, real}, 256 per packet.
meta.hex: runs, pairs, packets, frames accumulated, discards.

A third argument "quick" cuts every run to its first integration, one frame more where that frame is discarded,
and its partial frame.
"""

import math
import random
import sys
from pathlib import Path

import back_ref


def run_expected(pairs, coeffs, fft_shift, xshift, integ):
    frames = len(pairs) // 256
    station_a = back_ref.pfb([a for a, _ in pairs], coeffs)
    station_b = back_ref.pfb([b for _, b in pairs], coeffs)
    packets = []
    integration = None
    count = 0
    for frame in range(frames):
        span = slice(256 * frame, 256 * frame + 256)
        spectrum_a = back_ref.fft256(station_a[span], fft_shift)
        spectrum_b = back_ref.fft256(station_b[span], fft_shift)
        values = [None] * 256
        for position in range(256):
            values[back_ref.bitreverse8(position)] = back_ref.cross_product(
                spectrum_a[position], spectrum_b[position], xshift)
        if count == 0:
            integration = [(back_ref.wrap32(re), back_ref.wrap32(im)) for re, im in values]
        else:
            integration = [(back_ref.wrap32(old[0] + re), back_ref.wrap32(old[1] + im))
                           for old, (re, im) in zip(integration, values)]
        count += 1
        if count == integ:
            packets.append(integration)
            count = 0
    return packets, frames, int(count != 0)


def main():
    folder = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    quick = len(sys.argv) > 3 and sys.argv[3] == "quick"
    rng = random.Random(seed)
    folder.mkdir(parents=True, exist_ok=True)
    coeffs = []
    for branch in range(256):
        word = 0
        for tap in range(4):
            byte = rng.choice((127, -128, rng.randint(-128, 127), rng.randint(-128, 127)))
            word |= (byte & 0xFF) << (8 * tap)
        coeffs.append(word)

    def random_pair(scale):
        return tuple((rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(2))

    def tone_pairs(count, channel):
        out = []
        for n in range(count):
            phase = 2 * math.pi * channel * n / 256
            a = (round(12 * math.cos(phase)), round(12 * math.sin(phase)))
            b = (round(15 * math.cos(phase + 1)), round(15 * math.sin(phase + 1)))
            out.append((a, b))
        return out

    def length(frames, integ, tail):
        if quick:
            frames = integ + 1 if integ > 1 else 1
        return 256 * frames + tail

    runs = [
        (0xFF, 0, 2, [random_pair(15) for _ in range(length(5, 2, 100))], 0),
        (rng.randrange(256), 9, 1, [random_pair(15) for _ in range(length(4, 1, 0))], 3),
        (0x00, 20, 3, tone_pairs(length(7, 3, 17), 4), 0),
        (0x0F, 31, 0, [((15, -15), (-15, 15))] * length(3, 0, 0), 1),
        (0xAA, 12, 2, [random_pair(15) for _ in range(length(4, 2, 255))], 0),
    ]
    all_pairs = []
    expected = []
    totals = [0, 0, 0]
    for fft_shift, xshift, integ, pairs, _ in runs:
        packets, frames, discards = run_expected(pairs, coeffs, fft_shift, xshift, max(integ, 1))
        expected += packets
        totals[0] += len(packets)
        totals[1] += frames
        totals[2] += discards
        all_pairs += pairs
    with open(folder / "coeff.hex", "w") as handle:
        for word in coeffs:
            handle.write(f"{word:08x}\n")
    with open(folder / "runs.hex", "w") as handle:
        for fft_shift, xshift, integ, pairs, gap_max in runs:
            for value in (fft_shift, xshift, integ, len(pairs), gap_max):
                handle.write(f"{value:08x}\n")
    with open(folder / "pairs.hex", "w") as handle:
        for (a_i, a_q), (b_i, b_q) in all_pairs:
            word = ((b_q & 31) << 15) | ((b_i & 31) << 10) | ((a_q & 31) << 5) | (a_i & 31)
            handle.write(f"{word:05x}\n")
    with open(folder / "spectra.hex", "w") as handle:
        for packet in expected:
            for re, im in packet:
                handle.write(f"{(im & 0xFFFFFFFF):08x}{(re & 0xFFFFFFFF):08x}\n")
    with open(folder / "meta.hex", "w") as handle:
        for value in (len(runs), len(all_pairs), *totals):
            handle.write(f"{value:08x}\n")


if __name__ == "__main__":
    main()
