"""Bit-true reference of the back end (filter bank, FFT, cross product) for the unit testbenches."""

import math

LIMIT = 32767


def saturate(value, limit=LIMIT):
    return max(-limit, min(limit, value))


def stage_scale(value, shift):
    # python's >> floors, which is the arithmetic shift of the hardware
    return saturate((value + 1) >> 1 if shift else value)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


TWIDDLE = [
    (round_half_away(16384.0 * math.cos(2.0 * math.pi * m / 256.0)),
     round_half_away(-16384.0 * math.sin(2.0 * math.pi * m / 256.0)))
    for m in range(256)
]

K_OF_QUARTER = [0, 2, 1, 3]


def twiddle_multiply(x, m):
    xr, xi = x
    wr, wi = TWIDDLE[m]
    re = xr * wr - xi * wi
    im = xr * wi + xi * wr
    return (saturate((re + 8192) >> 14), saturate((im + 8192) >> 14))


def fft256(frame, fft_shift):
    """frame: 256 (re, im) integer pairs. Returns the 256 outputs in output position order."""
    x = [tuple(v) for v in frame]
    for pair in range(4):
        size = 256 >> (2 * pair)
        quarter = size // 4
        shift_first = (fft_shift >> (2 * pair)) & 1
        shift_second = (fft_shift >> (2 * pair + 1)) & 1
        for base in range(0, 256, size):
            half = size // 2
            for j in range(half):
                a = x[base + j]
                b = x[base + j + half]
                x[base + j] = (stage_scale(a[0] + b[0], shift_first), stage_scale(a[1] + b[1], shift_first))
                x[base + j + half] = (stage_scale(a[0] - b[0], shift_first), stage_scale(a[1] - b[1], shift_first))
            for j in range(3 * quarter, size):
                re, im = x[base + j]
                x[base + j] = (im, -re)
            for start in (0, half):
                for j in range(start, start + quarter):
                    a = x[base + j]
                    b = x[base + j + quarter]
                    x[base + j] = (stage_scale(a[0] + b[0], shift_second), stage_scale(a[1] + b[1], shift_second))
                    x[base + j + quarter] = (stage_scale(a[0] - b[0], shift_second),
                                             stage_scale(a[1] - b[1], shift_second))
            if pair < 3:
                for j in range(size):
                    q, r = divmod(j, quarter)
                    m = (r * K_OF_QUARTER[q] * (256 // size)) % 256
                    x[base + j] = twiddle_multiply(x[base + j], m)
    return x


def bitreverse8(value):
    return int(f"{value:08b}"[::-1], 2)


def cross_product(a, b, xshift):
    pr = a[0] * b[0] + a[1] * b[1]
    pi = a[1] * b[0] - a[0] * b[1]
    if xshift:
        pr = (pr + (1 << (xshift - 1))) >> xshift
        pi = (pi + (1 << (xshift - 1))) >> xshift
    return pr, pi


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pfb(samples, coeffs):
    """samples: per-station list of (i, q) 5-bit values since the start. coeffs: 256 words.
    Returns the filter outputs y[n] as (i, q)."""
    out = []
    for n in range(len(samples)):
        branch = n % 256
        acc_i = 0
        acc_q = 0
        for tap in range(4):
            h = signed(coeffs[branch] >> (8 * tap), 8)
            index = n - 256 * tap
            if index >= 0:
                acc_i += h * samples[index][0]
                acc_q += h * samples[index][1]
        out.append((acc_i, acc_q))
    return out
