#!/usr/bin/env python3
"""Writes stimulus and expected output of the fft256 unit testbench into a folder.

in.hex: one sample per line, {gap[7:0], 3'b0, restart, 2'b0, flush, station, q[15:0], i[15:0]}
out.hex: one output per line, {index[7:0], 2'b0, drop, station, q[15:0], i[15:0]}
meta.hex: number of inputs, number of outputs, then the shift value of every run

A third argument "quick" gives every run a single data frame.
"""

import math
import random
import sys
from pathlib import Path

import back_ref

FULL = back_ref.LIMIT


def random_frame(rng, scale):
    return [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(256)]


def full_scale_frame(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return [(FULL, -FULL)] * 256
    if kind == 1:
        return [(rng.choice((FULL, -FULL)), rng.choice((FULL, -FULL))) for _ in range(256)]
    if kind == 2:
        channel = rng.randrange(256)
        tone = []
        for n in range(256):
            phase = 2 * math.pi * channel * n / 256
            tone.append((back_ref.round_half_away(FULL * math.cos(phase)),
                         back_ref.round_half_away(FULL * math.sin(phase))))
        return tone
    return [(FULL if n == 0 else 0, 0) for n in range(256)]


def make_run(rng, frames, tail):
    """Returns the input pairs (a, b, flush) of one run, data frames and a partial frame, then 256 flush pairs."""
    pairs = []
    for frame_a, frame_b in frames:
        for n in range(256):
            pairs.append((frame_a[n], frame_b[n], False))
    for n in range(tail):
        pairs.append(((rng.randint(-FULL, FULL), rng.randint(-FULL, FULL)),
                      (rng.randint(-FULL, FULL), rng.randint(-FULL, FULL)), False))
    for n in range(256):
        pairs.append(((0, 0), (0, 0), True))
    return pairs


def expected(pairs, shift):
    steps = 2 * len(pairs)
    outputs = []
    frames = (len(pairs) + 255) // 256
    for frame in range(frames):
        chunk = pairs[256 * frame:256 * frame + 256]
        chunk = chunk + [((0, 0), (0, 0), False)] * (256 - len(chunk))
        drop = any(flush for _, _, flush in chunk)
        spectrum_a = back_ref.fft256([a for a, _, _ in chunk], shift)
        spectrum_b = back_ref.fft256([b for _, b, _ in chunk], shift)
        for position in range(512):
            step = 510 + 512 * frame + position
            if step >= steps:
                break
            index = position // 2
            value = spectrum_b[index] if position & 1 else spectrum_a[index]
            outputs.append((index, drop, position & 1, value))
    return outputs


def gap(rng, kind):
    if kind == "full":
        return 0
    if kind == "pairs":
        return rng.choice((0, 0, 1, 2, 5))
    return rng.choice((0, 1, 1, 2, 3, 7))


def main():
    folder = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    quick = len(sys.argv) > 3 and sys.argv[3] == "quick"
    rng = random.Random(seed)
    folder.mkdir(parents=True, exist_ok=True)

    def count(frames):
        return 1 if quick else frames

    runs = []
    runs.append((0xFF, [(random_frame(rng, FULL), random_frame(rng, FULL)) for _ in range(count(3))], 0, "full"))
    runs.append((0x00, [(random_frame(rng, 300), random_frame(rng, 300)) for _ in range(count(2))], 100, "random"))
    runs.append((rng.randrange(256), [(full_scale_frame(rng), full_scale_frame(rng)) for _ in range(count(4))], 0,
                 "pairs"))
    runs.append((0x55, [(full_scale_frame(rng), random_frame(rng, FULL)) for _ in range(count(2))], 37, "full"))
    runs.append((rng.randrange(256), [(random_frame(rng, 7680), random_frame(rng, 7680)) for _ in range(count(3))],
                 255, "random"))
    stimulus = []
    outputs = []
    for shift, frames, tail, kind in runs:
        pairs = make_run(rng, frames, tail)
        first = True
        for a, b, flush in pairs:
            for station, value in ((0, a), (1, b)):
                delay = gap(rng, kind) if station == 0 or kind == "random" else 0
                stimulus.append((delay, first, flush, station, value))
                first = False
        outputs += expected(pairs, shift)
    with open(folder / "in.hex", "w") as handle:
        for delay, restart, flush, station, (re, im) in stimulus:
            word = (delay << 40) | (int(restart) << 36) | (int(flush) << 33) | (station << 32)
            word |= ((im & 0xFFFF) << 16) | (re & 0xFFFF)
            handle.write(f"{word:012x}\n")
    with open(folder / "out.hex", "w") as handle:
        for index, drop, station, (re, im) in outputs:
            word = (index << 36) | (int(drop) << 33) | (station << 32) | ((im & 0xFFFF) << 16) | (re & 0xFFFF)
            handle.write(f"{word:011x}\n")
    with open(folder / "meta.hex", "w") as handle:
        handle.write(f"{len(stimulus):08x}\n{len(outputs):08x}\n")
        for shift, *_ in runs:
            handle.write(f"{shift:08x}\n")


if __name__ == "__main__":
    main()
