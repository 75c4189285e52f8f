import math
from dataclasses import dataclass, field

import numpy as np

TONE_TRACKERS = 3
TRACKERS_MAX = 4
STATIONS = 2
FRAME = 256
TAPS = 4
FLUSH_SAMPLES = 256
RECORD_WORDS = 16
LENGTH_MIN = 16
DELAY_MIN = 2
DELAY_MAX = 2047
FFT_LIMIT = 32767
ROTATED_LIMIT = 15

MASK32 = (1 << 32) - 1
MASK60 = (1 << 60) - 1

# status bits that follow from the data alone
STATUS_DISCARD = 1 << 3
STATUS_MODEL_EMPTY = 1 << 4
STATUS_DELAY_CLAMP = 1 << 5
STATUS_OVF0 = 1 << 6
STATUS_OVF1 = 1 << 7
STATUS_TONE_READY = 1 << 10
STATUS_SPEC_DONE = 1 << 11
STATUS_DELAY_CLAMP_B = 1 << 12


# revisions

@dataclass(frozen=True)
class Revision:
    name: str
    rounding: bool
    saturate: bool
    code: int
    clamp_b: bool = False


REVISIONS = {
    "base": Revision("base", rounding=False, saturate=False, code=0),
    "round": Revision("round", rounding=True, saturate=False, code=1),
    "step2": Revision("step2", rounding=True, saturate=True, code=2),
    "step2m": Revision("step2m", rounding=True, saturate=True, code=3, clamp_b=True),
}


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, limit):
    return max(-limit, min(limit, value))


def bitreverse8(value):
    return int(f"{value:08b}"[::-1], 2)


# sine and cosine table
COS_TABLE = [round_half_away(31 * math.cos(2 * math.pi * i / 256)) for i in range(256)]
SIN_TABLE = [round_half_away(31 * math.sin(2 * math.pi * i / 256)) for i in range(256)]

# twiddle table
TWIDDLE_RE = np.array([round_half_away(16384 * math.cos(2 * math.pi * m / 256)) for m in range(256)], dtype=np.int64)
TWIDDLE_IM = np.array([round_half_away(-16384 * math.sin(2 * math.pi * m / 256)) for m in range(256)], dtype=np.int64)

BITREVERSE = np.array([bitreverse8(i) for i in range(256)], dtype=np.int64)


def decode_nibble(nibble):
    i_value = (-1 if nibble & 2 else 1) * (3 if nibble & 1 else 1)
    q_value = (-1 if nibble & 8 else 1) * (3 if nibble & 4 else 1)
    return i_value, q_value


def encode_nibble(i_value, q_value):
    nibble = 0
    if abs(i_value) == 3:
        nibble |= 1
    if i_value < 0:
        nibble |= 2
    if abs(q_value) == 3:
        nibble |= 4
    if q_value < 0:
        nibble |= 8
    return nibble


# model records

@dataclass
class StationModel:
    delay: int = DELAY_MIN
    phase: int = 0
    rate: int = 0
    accel: int = 0


@dataclass
class Record:
    length: int
    stations: list
    spare: list = field(default_factory=lambda: [0] * 5)

    def words(self):
        words = [self.length & MASK32]
        for station in self.stations:
            rate = station.rate & MASK60
            words += [station.delay & 0xFFFF, station.phase & MASK32, rate & MASK32, rate >> 32,
                      station.accel & 0xFFFF]
        return words + list(self.spare)

    @classmethod
    def from_words(cls, words):
        stations = []
        for base in (1, 6):
            rate = words[base + 2] | ((words[base + 3] & 0x0FFFFFFF) << 32)
            stations.append(StationModel(delay=words[base] & 0xFFFF, phase=words[base + 1] & MASK32,
                                         rate=signed(rate, 60), accel=signed(words[base + 4], 16)))
        return cls(length=words[0] & MASK32, stations=stations, spare=list(words[11:16]))


def effective_length(record):
    return max(record.length, LENGTH_MIN)


def clamp_delay(delay):
    return min(max(delay, DELAY_MIN), DELAY_MAX)


# phase accumulator

def phase_start(station):
    return (station.phase << 28) & MASK60, station.rate & MASK60, station.accel & MASK60


def phase_step(phi, rate, accel):
    return (phi + rate) & MASK60, (rate + accel) & MASK60


def phase_after(phi, rate, accel, steps):
    """Accumulator state after a number of steps, in closed form."""
    phi_k = (phi + steps * rate + accel * (steps * (steps - 1) // 2)) & MASK60
    rate_k = (rate + steps * accel) & MASK60
    return phi_k, rate_k


def rotator_index(phi, rounding=False):
    index = phi >> 52
    if rounding:
        index = (index + ((phi >> 51) & 1)) & 0xFF
    return index


def rotate(sample, index):
    d_i, d_q = sample
    cos_value = COS_TABLE[index]
    sin_value = SIN_TABLE[index]
    p_i = d_i * cos_value + d_q * sin_value
    p_q = d_q * cos_value - d_i * sin_value
    return clamp((p_i + 4) >> 3, ROTATED_LIMIT), clamp((p_q + 4) >> 3, ROTATED_LIMIT)


def mix(sample, index):
    y_i, y_q = sample
    cos_value = COS_TABLE[index]
    sin_value = SIN_TABLE[index]
    return y_i * cos_value + y_q * sin_value, y_q * cos_value - y_i * sin_value


# settings latched at a start

@dataclass
class Settings:
    fft_shift: int = 0xFF
    xshift: int = 0
    integ_frames: int = 1
    tone_interval: int = 0x10000
    coefficients: list = field(default_factory=lambda: [0] * FRAME)
    freq: list = field(default_factory=lambda: [[0] * TRACKERS_MAX for _ in range(STATIONS)])

    def frames_per_integration(self):
        return (self.integ_frames & 0xFFFF) or 1

    def interval(self):
        return (self.tone_interval & 0xFFFFFF) or 1


def coefficient_taps(coefficients):
    taps = np.zeros((TAPS, FRAME), dtype=np.int64)
    for branch, word in enumerate(coefficients):
        for tap in range(TAPS):
            taps[tap, branch] = signed(word >> (8 * tap), 8)
    return taps


def pack_coefficients(taps):
    return [sum((int(taps[tap][branch]) & 0xFF) << (8 * tap) for tap in range(TAPS)) for branch in range(FRAME)]


# segments, delay buffers and rotators

@dataclass
class FrontEnd:
    rotated: list
    delayed: list
    first_real: list
    model_empty: bool
    delay_clamp: bool
    activated: int
    station_clamp: list


def front_end(samples, records, rounding=False):
    """Delayed and rotated samples of both stations for every accepted beat."""
    if not records:
        raise ValueError("no beat is accepted before a record is loaded")
    beats = len(samples)
    inputs = [[decode_nibble((beat >> (4 * station)) & 0xF) for beat in samples] for station in range(STATIONS)]
    rotated = [[(0, 0)] * beats for _ in range(STATIONS)]
    delayed = [[(0, 0)] * beats for _ in range(STATIONS)]
    first_real = [None] * STATIONS
    model_empty = False
    delay_clamp = False
    station_clamp = [False] * STATIONS
    activated = 0

    record_index = -1
    remaining = 0
    delays = [DELAY_MIN] * STATIONS
    states = [None] * STATIONS
    for n in range(beats):
        # segment switch, or an extension while the queue is empty
        if remaining == 0:
            if record_index + 1 < len(records):
                record_index += 1
                activated += 1
                record = records[record_index]
                remaining = effective_length(record)
                for station in range(STATIONS):
                    model = record.stations[station]
                    delays[station] = clamp_delay(model.delay)
                    delay_clamp |= delays[station] != model.delay
                    station_clamp[station] |= delays[station] != model.delay
                    states[station] = list(phase_start(model))
            else:
                model_empty = True
                remaining = -1
        if remaining > 0:
            remaining -= 1

        for station in range(STATIONS):
            source = n - delays[station]
            if source >= 0:
                sample = inputs[station][source]
                if first_real[station] is None:
                    first_real[station] = n
            else:
                sample = (0, 0)
            phi, rate, accel = states[station]
            delayed[station][n] = sample
            rotated[station][n] = rotate(sample, rotator_index(phi, rounding))
            states[station][0], states[station][1] = phase_step(phi, rate, accel)

    return FrontEnd(rotated, delayed, first_real, model_empty, delay_clamp, activated, station_clamp)


# tone trackers

def track_tones(rotated, first_real, freq, interval, trackers):
    """Completed intervals of every tracker, as a list per station and tracker of (I, Q, SEQ)."""
    results = [[[] for _ in range(trackers)] for _ in range(STATIONS)]
    for station in range(STATIONS):
        start = first_real[station]
        if start is None:
            continue
        for tracker in range(trackers):
            step = freq[station][tracker] & MASK32
            psi = 0
            acc_i = acc_q = 0
            position = 0
            for sample in rotated[station][start:]:
                m_i, m_q = mix(sample, psi >> 24)
                if position == 0:
                    acc_i, acc_q = m_i, m_q
                else:
                    acc_i, acc_q = acc_i + m_i, acc_q + m_q
                position += 1
                if position == interval:
                    sequence = len(results[station][tracker]) + 1
                    results[station][tracker].append((signed(acc_i, 32), signed(acc_q, 32), sequence))
                    position = 0
                psi = (psi + step) & MASK32
    return results


# filter bank

def filter_bank(stream, coefficients):
    """Filter output of one station; the stream is complex samples in input order."""
    taps = coefficient_taps(coefficients)
    count = len(stream)
    data = np.array(stream, dtype=np.int64).reshape(count, 2)
    branch = np.arange(count) % FRAME
    output = np.zeros((count, 2), dtype=np.int64)
    for tap in range(TAPS):
        shifted = np.zeros((count, 2), dtype=np.int64)
        lag = FRAME * tap
        if lag < count:
            shifted[lag:] = data[:count - lag]
        output += taps[tap, branch][:, None] * shifted
    return output


# FFT

def _butterfly_output(raw, shift):
    shifted = (raw + 1) >> 1 if shift else raw
    return shifted, np.clip(shifted, -FFT_LIMIT, FFT_LIMIT)


def fft256(x_i, x_q, fft_shift, trace=None):
    """Radix-2^2 DIF FFT of one frame; the result is in output position order.

    With a trace list, every stage appends (name, value before saturation,
    value after saturation), each value an array of shape (256, 2).
    """
    x = np.stack([np.asarray(x_i, dtype=np.int64), np.asarray(x_q, dtype=np.int64)], axis=1)
    quarter_k = [0, 2, 1, 3]
    for pair in range(4):
        size = FRAME >> (2 * pair)
        quarter = size // 4
        blocks = x.reshape(-1, size, 2)

        # butterfly I
        shift = (fft_shift >> (2 * pair)) & 1
        upper = blocks[:, :size // 2].copy()
        lower = blocks[:, size // 2:].copy()
        shifted, blocks = _butterfly_output(np.concatenate([upper + lower, upper - lower], axis=1), shift)
        if trace is not None:
            trace.append((f"stage{2 * pair + 1}", shifted.reshape(-1, 2).copy(), blocks.reshape(-1, 2).copy()))

        # multiply the last quarter by -j
        last = blocks[:, 3 * quarter:].copy()
        blocks[:, 3 * quarter:, 0] = last[:, :, 1]
        blocks[:, 3 * quarter:, 1] = -last[:, :, 0]

        # butterfly II
        shift = (fft_shift >> (2 * pair + 1)) & 1
        raw = blocks.copy()
        for base in (0, size // 2):
            first = blocks[:, base:base + quarter].copy()
            second = blocks[:, base + quarter:base + 2 * quarter].copy()
            raw[:, base:base + quarter] = first + second
            raw[:, base + quarter:base + 2 * quarter] = first - second
        shifted, blocks = _butterfly_output(raw, shift)
        if trace is not None:
            trace.append((f"stage{2 * pair + 2}", shifted.reshape(-1, 2).copy(), blocks.reshape(-1, 2).copy()))

        # twiddles after stages 2, 4 and 6
        if pair < 3:
            position = np.arange(size)
            factor = np.array(quarter_k)[position // quarter]
            m = ((position % quarter) * factor * (FRAME // size)) % FRAME
            w_re = TWIDDLE_RE[m]
            w_im = TWIDDLE_IM[m]
            x_re = blocks[:, :, 0]
            x_im = blocks[:, :, 1]
            product = np.stack([x_re * w_re - x_im * w_im, x_re * w_im + x_im * w_re], axis=2)
            raw = (product + 8192) >> 14
            blocks = np.clip(raw, -FFT_LIMIT, FFT_LIMIT)
            if trace is not None:
                trace.append((f"twiddle{pair + 1}", raw.reshape(-1, 2).copy(), blocks.reshape(-1, 2).copy()))

        x = blocks.reshape(FRAME, 2)
    return x


def fft_channels(x_i, x_q, fft_shift):
    """FFT of one frame in natural channel order, shape (256, 2)."""
    positions = fft256(x_i, x_q, fft_shift)
    channels = np.zeros_like(positions)
    channels[BITREVERSE] = positions
    return channels


# cross product and accumulation

def cross_product(a, b, xshift):
    """Scaled A * conj(B) per row of two (N, 2) arrays, as Python integers."""
    products = []
    for (a_re, a_im), (b_re, b_im) in zip(a.tolist(), b.tolist()):
        p_re = a_re * b_re + a_im * b_im
        p_im = a_im * b_re - a_re * b_im
        if xshift:
            p_re = (p_re + (1 << (xshift - 1))) >> xshift
            p_im = (p_im + (1 << (xshift - 1))) >> xshift
        products.append((p_re, p_im))
    return products


ACC_MIN = -(1 << 31)
ACC_MAX = (1 << 31) - 1


def accumulate(total, value, saturate):
    if saturate:
        result = total + value
        return min(max(result, ACC_MIN), ACC_MAX), not ACC_MIN <= result <= ACC_MAX
    return signed(total + value, 32), False


# a whole run from one start to the end of its flush

@dataclass
class RunResult:
    packets: list
    tones: list
    frames: int
    discarded: bool
    status: int
    front: FrontEnd
    overflow: list
    bank: int


def run(samples, records, settings, trackers=TONE_TRACKERS, revision="base", bank=0):
    """Model one run: a start, the accepted beats, then a stop and its flush.

    Every record must have been pushed before the segment that follows it ends. ``bank`` is the bank pointer at
    the start, and the result gives it after the flush. No integration may be lost to an overrun.
    """
    features = REVISIONS[revision]
    front = front_end(samples, records, features.rounding)
    beats = len(samples)

    # trackers
    tones = track_tones(front.rotated, front.first_real, settings.freq, settings.interval(), trackers)

    # filter bank input with the flush samples behind the beats
    spectra = []
    flush_tags = [False] * beats + [True] * FLUSH_SAMPLES
    for station in range(STATIONS):
        stream = front.rotated[station] + [(0, 0)] * FLUSH_SAMPLES
        spectra.append(filter_bank(stream, settings.coefficients))

    # complete frames reach the accumulator, frames with a flush sample are dropped
    frames = []
    for frame in range(len(flush_tags) // FRAME):
        span = slice(FRAME * frame, FRAME * (frame + 1))
        if any(flush_tags[span]):
            continue
        channels = [fft_channels(spectra[s][span, 0], spectra[s][span, 1], settings.fft_shift)
                    for s in range(STATIONS)]
        frames.append(cross_product(channels[0], channels[1], settings.xshift & 0x1F))

    # integrations, the unfinished last one included: its adds reach the bank before the flush discards it
    per_integration = settings.frames_per_integration()
    packets = []
    overflow = [False] * 2
    for first in range(0, len(frames), per_integration):
        total = list(frames[first])
        for products in frames[first + 1:first + per_integration]:
            updated = []
            for (re_total, im_total), (re_value, im_value) in zip(total, products):
                re_sum, re_flag = accumulate(re_total, re_value, features.saturate)
                im_sum, im_flag = accumulate(im_total, im_value, features.saturate)
                overflow[bank] |= re_flag or im_flag
                updated.append((re_sum, im_sum))
            total = updated
        if first + per_integration <= len(frames):
            packets.append(total)
            bank ^= 1
    discarded = len(frames) % per_integration != 0

    status = 0
    if discarded:
        status |= STATUS_DISCARD
    if front.model_empty:
        status |= STATUS_MODEL_EMPTY
    # step2m flags station B's clamp in a bit of its own
    if features.clamp_b:
        if front.station_clamp[0]:
            status |= STATUS_DELAY_CLAMP
        if front.station_clamp[1]:
            status |= STATUS_DELAY_CLAMP_B
    elif front.delay_clamp:
        status |= STATUS_DELAY_CLAMP
    if overflow[0]:
        status |= STATUS_OVF0
    if overflow[1]:
        status |= STATUS_OVF1
    if any(result for station in tones for result in station):
        status |= STATUS_TONE_READY
    if packets:
        status |= STATUS_SPEC_DONE
    return RunResult(packets, tones, len(frames), discarded, status, front, overflow, bank)
