import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import corr_model as cm  # noqa: E402
import gen_cases  # noqa: E402

SAMPLE_RATE = 45e6
HALF_STEP = math.sqrt(2) / 2


def fft_error_bound(amplitude):
    # each butterfly rounding leaves at most half an LSB per part, and later
    # shifted stages pass an error on without growing it. Each twiddle adds its
    # own rounding and a table error of at most half an LSB per part.
    twiddle_error = HALF_STEP + amplitude * HALF_STEP / 16384
    return (8 * HALF_STEP + 3 * twiddle_error) * 1.001


def complex_frame(values):
    return values[:, 0] + 1j * values[:, 1]


# FFT

def test_fft_matches_numpy_with_shifts():
    rng = np.random.default_rng(11)
    limit = 16000
    bound = fft_error_bound(limit * math.sqrt(2))
    worst = 0.0
    for _ in range(200):
        x_i = rng.integers(-limit, limit + 1, cm.FRAME)
        x_q = rng.integers(-limit, limit + 1, cm.FRAME)
        trace = []
        positions = cm.fft256(x_i, x_q, 0xFF, trace)
        for name, before, after in trace:
            assert np.array_equal(before, after), f"{name} saturated"
        reference = np.fft.fft(x_i + 1j * x_q) / cm.FRAME
        error = np.abs(complex_frame(positions) - reference[cm.BITREVERSE])
        worst = max(worst, error.max())
    assert worst <= bound


def test_fft_output_is_bit_reversed():
    n = np.arange(cm.FRAME)
    for channel in range(cm.FRAME):
        angle = 2 * np.pi * channel * n / cm.FRAME
        positions = cm.fft256(np.round(8000 * np.cos(angle)), np.round(8000 * np.sin(angle)), 0xFF)
        magnitude = np.abs(complex_frame(positions))
        peak = int(np.argmax(magnitude))
        assert peak == cm.bitreverse8(channel)
        assert abs(magnitude[peak] - 8000) <= fft_error_bound(8000 * math.sqrt(2))
        assert np.delete(magnitude, peak).max() <= fft_error_bound(8000 * math.sqrt(2))


def test_fft_stage3_saturates_tone_at_channel_4():
    # coefficients of 127 on a tone of amplitude 12 give 6,096 at the FFT input
    n = np.arange(cm.FRAME)
    angle = 2 * np.pi * 4 * n / cm.FRAME
    x_i = np.round(6096 * np.cos(angle)).astype(np.int64)
    x_q = np.round(6096 * np.sin(angle)).astype(np.int64)

    trace = []
    cm.fft256(x_i, x_q, 0xF8, trace)
    stages = {name: (before, after) for name, before, after in trace}
    before, after = stages["stage3"]
    assert before.max() == 48768
    assert after.max() == 32767
    assert after[np.argmax(before[:, 0]), 0] == 32767
    for name, (before, after) in stages.items():
        assert np.abs(after).max() <= 32767, name

    trace = []
    cm.fft256(x_i, x_q, 0xFF, trace)
    for name, before, after in trace:
        assert np.array_equal(before, after), f"{name} saturated with every shift on"


def test_fft_twiddle_saturates_when_stage2_is_full():
    # a channel-1 pattern on positions 32 + 64 l sums to 32,768 in stage 2
    x_i = np.zeros(cm.FRAME, dtype=np.int64)
    x_q = np.zeros(cm.FRAME, dtype=np.int64)
    for index, (value_i, value_q) in enumerate([(8192, 8192), (-8192, 8192), (-8192, -8192), (8192, -8192)]):
        x_i[32 + 64 * index] = value_i
        x_q[32 + 64 * index] = value_q

    trace = []
    cm.fft256(x_i, x_q, 0x00, trace)
    stages = {name: (before, after) for name, before, after in trace}
    assert stages["stage2"][0][160].tolist() == [32768, 32768]
    assert stages["stage2"][1][160].tolist() == [32767, 32767]
    assert stages["twiddle1"][0][160].tolist() == [46339, 0]
    assert stages["twiddle1"][1][160].tolist() == [32767, 0]


def test_fft_saturation_is_symmetric():
    x_i = np.full(cm.FRAME, -32767)
    x_q = np.full(cm.FRAME, 32767)
    trace = []
    output = cm.fft256(x_i, x_q, 0x00, trace)
    assert output.min() == -32767
    assert output.max() == 32767
    for name, before, after in trace:
        assert after.min() >= -32767, name


def test_full_scale_product_fits():
    products = cm.cross_product(np.array([[32767, 32767], [-32767, -32767]]),
                                np.array([[32767, 32767], [32767, -32767]]), 0)
    assert products == [(2147352578, 0), (0, -2147352578)]
    assert 2147352578 <= (1 << 31) - 1

    phases = gen_cases.case_fullscale()
    full = phases[0]
    result = cm.run(full.samples, full.records, full.settings)
    assert len(result.packets) == 4
    for packet in result.packets:
        assert packet[4] == (2147352578, 0)

    wrapping = phases[3]
    result = cm.run(wrapping.samples, wrapping.records, wrapping.settings)
    assert result.packets[0][4] == (cm.signed(2 * 2147352578, 32), 0)
    assert result.overflow == [False, False]
    saturated = cm.run(wrapping.samples, wrapping.records, wrapping.settings, revision="step2")
    assert saturated.packets[0][4] == ((1 << 31) - 1, 0)
    assert saturated.overflow == [True, True]
    assert saturated.status & (cm.STATUS_OVF0 | cm.STATUS_OVF1) == cm.STATUS_OVF0 | cm.STATUS_OVF1


def test_cross_product_shift_rounds():
    assert cm.cross_product(np.array([[3, 0]]), np.array([[1, 0]]), 1) == [(2, 0)]
    assert cm.cross_product(np.array([[-3, 0]]), np.array([[1, 0]]), 1) == [(-1, 0)]
    assert cm.cross_product(np.array([[0, 5]]), np.array([[1, 0]]), 2) == [(0, 1)]


# phase accumulator

def test_phase_steps_match_closed_form():
    rng = np.random.default_rng(5)
    for _ in range(5):
        model = cm.StationModel(delay=2, phase=int(rng.integers(0, 1 << 32)),
                                rate=int(rng.integers(-(1 << 59), 1 << 59)), accel=int(rng.integers(-32768, 32768)))
        phi, rate, accel = cm.phase_start(model)
        start = (phi, rate)
        assert phi == (model.phase << 28) & cm.MASK60
        for step in range(1, 4001):
            phi, rate = cm.phase_step(phi, rate, accel)
            if step % 97 == 0 or step == 4000:
                assert (phi, rate) == cm.phase_after(start[0], start[1], accel, step)


def test_phase_follows_quadratic_over_a_long_segment():
    # 1.2 Hz/s near a turning point of the delay, one second at 45 Msample/s
    start_frequency = 1234.5678
    frequency_rate = 1.2
    step = SAMPLE_RATE ** 2 / 2 ** 60
    assert 0.0015 < step < 0.002
    accel = round(frequency_rate / SAMPLE_RATE ** 2 * 2 ** 60)
    rate = round(start_frequency / SAMPLE_RATE * 2 ** 60 + accel / 2)
    model = cm.StationModel(delay=2, phase=0x40000000, rate=rate, accel=accel)
    phi, rate_word, accel_word = cm.phase_start(model)

    # the acceleration word is off by at most half a step, the rate word by half an LSB
    accel_error = abs(accel * step - frequency_rate)
    worst = 0.0
    for k in np.linspace(0, SAMPLE_RATE, 2001).astype(np.int64).tolist():
        t = k / SAMPLE_RATE
        exact = 0.25 + start_frequency * t + 0.5 * frequency_rate * t * t
        phase = cm.phase_after(phi, rate_word, accel_word, k)[0] / 2 ** 60
        error = (phase - exact + 0.5) % 1.0 - 0.5
        assert abs(error) <= 0.5 * accel_error * t * t + k * 2 ** -61 + 1e-9
        worst = max(worst, abs(error))
    assert accel_error <= step / 2
    assert worst < 1e-3


def test_small_rate_moves_phase():
    samples = int(10 * SAMPLE_RATE)
    model = cm.StationModel(delay=2, phase=0, rate=(1 << 28) - 1, accel=0)
    phi, rate, accel = cm.phase_start(model)
    phi_end = cm.phase_after(phi, rate, accel, samples)[0]
    assert abs(phi_end / 2 ** 60 - 0.105) < 0.001
    assert cm.rotator_index(phi_end) == 26
    assert cm.rotator_index(phi_end, rounding=True) == 27


def test_unit_acceleration_moves_phase_within_six_seconds():
    model = cm.StationModel(delay=2, phase=0, rate=0, accel=1)
    phi, rate, accel = cm.phase_start(model)
    assert cm.rotator_index(cm.phase_after(phi, rate, accel, int(6 * SAMPLE_RATE))[0]) >= 1
    first = math.ceil((1 + math.sqrt(1 + 8 * 2 ** 52)) / 2)
    assert cm.rotator_index(cm.phase_after(phi, rate, accel, first)[0]) == 1
    assert cm.rotator_index(cm.phase_after(phi, rate, accel, first - 1)[0]) == 0
    assert first / SAMPLE_RATE < 6


def test_rotator_index_rounding():
    assert cm.rotator_index(0x7F << 52 | 1 << 51) == 0x7F
    assert cm.rotator_index(0x7F << 52 | 1 << 51, rounding=True) == 0x80
    assert cm.rotator_index(0xFF << 52 | 1 << 51, rounding=True) == 0x00
    assert cm.rotator_index(0x12 << 52 | (1 << 51) - 1, rounding=True) == 0x12


def test_rotator_table_and_product():
    assert cm.COS_TABLE[0] == 31 and cm.SIN_TABLE[0] == 0
    assert cm.COS_TABLE[64] == 0 and cm.SIN_TABLE[64] == 31
    assert cm.COS_TABLE[32] == 22 and cm.SIN_TABLE[32] == 22
    assert cm.COS_TABLE[128] == -31
    assert cm.rotate((3, 3), 0) == (12, 12)
    assert cm.rotate((3, 3), 32) == (15, 0)
    assert cm.rotate((-3, -3), 160) == (15, 0)
    assert cm.rotate((-3, -3), 32) == (-15, 0)
    assert cm.rotate((1, -3), 64) == (-12, -4)


# delay buffers and segments

def test_delay_clamp():
    rng = np.random.default_rng(3)
    beats = [int(value) for value in rng.integers(0, 256, 6000)]
    inputs = [[cm.decode_nibble((beat >> (4 * s)) & 0xF) for beat in beats] for s in range(2)]
    cases = [(0, 2, True), (1, 2, True), (2, 2, False), (2047, 2047, False), (2048, 2047, True),
             (0xFFFF, 2047, True), (700, 700, False)]
    for delay, expected, clamped in cases:
        record = cm.Record(length=100000, stations=[cm.StationModel(delay=delay), cm.StationModel(delay=700)])
        front = cm.front_end(beats, [record])
        assert front.delay_clamp == clamped, delay
        assert front.first_real == [expected, 700]
        for n in (0, expected - 1, expected, expected + 1, 3000, 5999):
            wanted = inputs[0][n - expected] if n >= expected else (0, 0)
            assert front.delayed[0][n] == wanted, (delay, n)


def test_segment_switch_and_empty_queue():
    beats = list(range(256)) * 4
    first = cm.Record(length=5, stations=[cm.StationModel(delay=2, rate=1 << 40), cm.StationModel(delay=2)])
    second = cm.Record(length=300, stations=[cm.StationModel(delay=10, phase=1, accel=-3),
                                             cm.StationModel(delay=3)])
    front = cm.front_end(beats, [first, second])
    assert front.activated == 2
    assert front.model_empty
    assert front.delayed[0][15] == cm.decode_nibble(beats[13] & 0xF)
    assert front.delayed[0][16] == cm.decode_nibble(beats[6] & 0xF)

    phi, rate, accel = cm.phase_start(second.stations[0])
    expected = cm.phase_after(phi, rate, accel, len(beats) - 16)[0]
    index = cm.rotator_index(expected)
    assert front.rotated[0][-1] == cm.rotate(front.delayed[0][-1], index)

    assert not cm.front_end(beats[:16 + 300], [first, second]).model_empty
    assert cm.front_end(beats[:16 + 301], [first, second]).model_empty


def test_record_words_round_trip():
    record = cm.Record(length=1234, stations=[
        cm.StationModel(delay=2048, phase=0xFFFFFFFF, rate=-(1 << 59), accel=-32768),
        cm.StationModel(delay=5, phase=1, rate=(1 << 59) - 1, accel=32767)])
    words = record.words()
    assert len(words) == cm.RECORD_WORDS
    assert words[4] == 0x08000000 and words[5] == 0x8000
    assert cm.Record.from_words(words) == record


def test_sample_code():
    assert cm.decode_nibble(0b0000) == (1, 1)
    assert cm.decode_nibble(0b0001) == (3, 1)
    assert cm.decode_nibble(0b0010) == (-1, 1)
    assert cm.decode_nibble(0b1100) == (1, -3)
    for nibble in range(16):
        assert cm.encode_nibble(*cm.decode_nibble(nibble)) == nibble


# tone trackers

def test_tracker_on_pure_tone():
    delay = 37
    frequency = 10 / 256 + 1e-4
    interval = 500
    beats = [0x55] * 3000
    record = cm.Record(length=1 << 20, stations=[
        cm.StationModel(delay=delay, rate=round(-frequency * 2 ** 60)), cm.StationModel(delay=2)])
    front = cm.front_end(beats, [record])
    freq = [[round(frequency * 2 ** 32), round((frequency + 0.05) * 2 ** 32), 0, 0], [0] * 4]
    results = cm.track_tones(front.rotated, front.first_real, freq, interval, 4)

    on_tone = results[0][0]
    assert [sequence for _, _, sequence in on_tone] == list(range(1, (3000 - delay) // interval + 1))
    expected_angle = math.atan2(3, 3) + 2 * math.pi * frequency * delay
    for value_i, value_q, _ in on_tone:
        value = complex(value_i, value_q)
        assert abs(abs(value) / (interval * 31 * math.hypot(3, 3) * 31 / 8) - 1) < 0.03
        assert abs((math.atan2(value.imag, value.real) - expected_angle + math.pi) % (2 * math.pi) - math.pi) < 0.03
    for value_i, value_q, _ in results[0][1]:
        assert abs(complex(value_i, value_q)) < 0.05 * interval * 31 * 16
    assert len(results[1][0]) == (3000 - 2) // interval


def test_tracker_interval_writes_first_sample():
    rotated = [[(1, 0)] * 10, [(0, 0)] * 10]
    results = cm.track_tones(rotated, [0, None], [[0] * 4, [0] * 4], 3, 1)
    assert results[0][0] == [(93, 0, 1), (93, 0, 2), (93, 0, 3)]
    assert results[1][0] == []


# filter bank, integrations and flush

def test_filter_bank_zero_history():
    rng = np.random.default_rng(8)
    coefficients = gen_cases.random_coefficients(rng)
    taps = cm.coefficient_taps(coefficients)
    stream = [tuple(int(v) for v in rng.integers(-15, 16, 2)) for _ in range(1500)]
    output = cm.filter_bank(stream, coefficients)
    for n in (0, 255, 256, 700, 1023, 1499):
        expected = [0, 0]
        for tap in range(4):
            if n - 256 * tap >= 0:
                for part in range(2):
                    expected[part] += int(taps[tap, n % 256]) * stream[n - 256 * tap][part]
        assert output[n].tolist() == expected
    assert np.abs(cm.filter_bank([(-15, -15)] * 1024, cm.pack_coefficients(np.full((4, 256), -128)))).max() == 7680


def test_integrations_and_flush():
    phases = gen_cases.case_flush()
    first = phases[0]
    result = cm.run(first.samples, first.records, first.settings)
    assert len(first.samples) == 5 * 256 + 120
    assert result.frames == 5 and len(result.packets) == 2 and result.discarded
    assert result.status & cm.STATUS_DISCARD

    exact = cm.run(first.samples[:4 * 256], first.records, first.settings)
    assert exact.frames == 4 and len(exact.packets) == 2 and not exact.discarded
    assert exact.packets == result.packets, "a discarded frame changed a packet"

    single = cm.Settings(**{**first.settings.__dict__, "integ_frames": 1})
    frames = cm.run(first.samples[:4 * 256], first.records, single).packets
    summed = [(cm.signed(a[0] + b[0], 32), cm.signed(a[1] + b[1], 32)) for a, b in zip(frames[2], frames[3])]
    assert result.packets[1] == summed


@pytest.mark.parametrize("revision", list(cm.REVISIONS))
def test_generated_cases_are_current(revision):
    for name, build in gen_cases.CASES.items():
        rendered = gen_cases.render(name, build(), cm.TRACKERS_MAX, revision)
        for key, text in rendered.items():
            path = gen_cases.case_folder(name, revision) / f"{key}.hex"
            assert path.exists(), path
            written = path.read_text().splitlines()
            wanted = text.splitlines()
            first = next((line for line, (old, new) in enumerate(zip(written, wanted)) if old != new), None)
            assert first is None and len(written) == len(wanted), f"{path} differs from line {first}"


@pytest.mark.parametrize("trackers", [2, 3, 4])
def test_trackers_parameter(trackers):
    phase = gen_cases.case_tones()[0]
    result = cm.run(phase.samples, phase.records, phase.settings, trackers=trackers)
    assert all(len(station) == trackers for station in result.tones)
    assert all(results for station in result.tones for results in station)
    full = cm.run(phase.samples, phase.records, phase.settings, trackers=4)
    same = result.tones[0] == full.tones[0][:trackers] and result.tones[1] == full.tones[1][:trackers]
    assert same, "a tracker result depends on the tracker count"


# revisions

def test_revision_codes():
    assert [(name, cm.REVISIONS[name].code) for name in cm.REVISIONS] == [("base", 0), ("round", 1), ("step2", 2),
                                                                            ("step2m", 3)]
    assert not cm.REVISIONS["base"].rounding and not cm.REVISIONS["base"].saturate
    assert cm.REVISIONS["round"].rounding and not cm.REVISIONS["round"].saturate
    assert cm.REVISIONS["step2"].rounding and cm.REVISIONS["step2"].saturate
    assert cm.REVISIONS["step2m"].rounding and cm.REVISIONS["step2m"].saturate
    assert [name for name in cm.REVISIONS if cm.REVISIONS[name].clamp_b] == ["step2m"]


def test_rounding_offset_at_load_matches_rounded_index():
    # half a step added to the loaded phase, then truncated, is the rounded index of the true phase
    rng = np.random.default_rng(17)
    for _ in range(20):
        model = cm.StationModel(delay=2, phase=int(rng.integers(0, 1 << 32)),
                                rate=int(rng.integers(-(1 << 59), 1 << 59)), accel=int(rng.integers(-32768, 32768)))
        phi, rate, accel = cm.phase_start(model)
        offset = (phi + (1 << 51)) & cm.MASK60
        for steps in rng.integers(0, 1 << 40, 50).tolist():
            true_phase = cm.phase_after(phi, rate, accel, steps)[0]
            carried = cm.phase_after(offset, rate, accel, steps)[0]
            assert cm.rotator_index(carried) == cm.rotator_index(true_phase, rounding=True)


BIAS_TOLERANCE = 0.1
ROUNDING_OFFSET = 1 / 16


def phase_error_steps(value_i, value_q, true_phase):
    error = math.atan2(value_q, value_i) / (2 * math.pi) - true_phase / 2 ** 32
    return ((error + 0.5) % 1.0 - 0.5) * 256


def rounding_shift(true_phase, magnitude):
    """Turn of the mean phase, in table steps, by the rotator's rounding offset of (1 + j)/16 LSB."""
    angle = 2 * math.pi * true_phase / 2 ** 32
    return ROUNDING_OFFSET * (math.cos(angle) - math.sin(angle)) / magnitude * 128 / math.pi


def segment_starts(records):
    starts = [0]
    for record in records[:-1]:
        starts.append(starts[-1] + cm.effective_length(record))
    return starts


def bias_measurements(result, phase):
    """Tracker 0 by segment and station: true phase, mean phase error in steps, magnitude in LSB, results."""
    starts = segment_starts(phase.records)
    interval = phase.settings.interval()
    groups = {}
    for station in range(cm.STATIONS):
        first = result.front.first_real[station]
        for index, (value_i, value_q, _) in enumerate(result.tones[station][0]):
            begin = first + index * interval
            segment = max(number for number, start in enumerate(starts) if start <= begin)
            assert segment + 1 == len(starts) or begin + interval <= starts[segment + 1]
            groups.setdefault((segment, station), []).append((value_i, value_q))
    measurements = []
    for (segment, station), values in sorted(groups.items()):
        true_phase = phase.meta_extra[2 * segment + station]
        errors = [phase_error_steps(value_i, value_q, true_phase) for value_i, value_q in values]
        magnitude = sum(math.hypot(*value) for value in values) / len(values) / (31 * interval)
        measurements.append((true_phase, sum(errors) / len(errors), magnitude, len(values)))
    return measurements


def bias_expected(revision, true_phase, magnitude):
    return (0.0 if cm.REVISIONS[revision].rounding else 0.5) + rounding_shift(true_phase, magnitude)


def test_bias_case_mean_phase_error():
    phase = gen_cases.case_bias()[0]
    results = {revision: cm.run(phase.samples, phase.records, phase.settings, trackers=4, revision=revision)
               for revision in cm.REVISIONS}
    measured = {revision: bias_measurements(results[revision], phase) for revision in cm.REVISIONS}

    # the eight axes of the circle, on both stations
    assert len(phase.meta_extra) == 2 * len(phase.records) == 2 * gen_cases.BIAS_SEGMENTS
    for true_phase in phase.meta_extra:
        assert abs(true_phase - round(true_phase / 2 ** 29) * 2 ** 29) < 2 ** 8
    for station in range(cm.STATIONS):
        assert phase.settings.freq[station][0] == 0
        assert {round(word / 2 ** 29) % 8 for word in phase.meta_extra[station::2]} == set(range(8))

    for revision, measurements in measured.items():
        assert len(measurements) == 2 * gen_cases.BIAS_SEGMENTS
        for true_phase, mean, magnitude, count in measurements:
            assert count >= 3
            assert abs(mean - bias_expected(revision, true_phase, magnitude)) <= BIAS_TOLERANCE / 2, (revision, true_phase, mean)
    for truncated, rounded in zip(measured["base"], measured["round"]):
        assert abs(truncated[1] - rounded[1] - 0.5) <= BIAS_TOLERANCE
    assert results["base"].packets != results["round"].packets
    assert results["round"].packets == results["step2"].packets
    assert results["round"].tones == results["step2"].tones
    assert results["step2"].overflow == [False, False]


def test_rotator_rounding_offset_across_the_tone():
    # the rounding error of the rotated samples, averaged over a segment, has the part of (1 + j)/16 LSB across
    # the tone. The truncated index spreads the phase over a step, which leaves up to 0.012 LSB more in base.
    phase = gen_cases.case_bias()[0]
    starts = segment_starts(phase.records) + [len(phase.samples)]
    for revision in ("base", "round"):
        rounding = cm.REVISIONS[revision].rounding
        front = cm.front_end(phase.samples, phase.records, rounding)
        for station in range(cm.STATIONS):
            for segment, record in enumerate(phase.records):
                phi, rate, accel = cm.phase_start(record.stations[station])
                error = 0
                used = 0
                for beat in range(starts[segment], starts[segment + 1]):
                    index = cm.rotator_index(phi, rounding)
                    phi, rate = cm.phase_step(phi, rate, accel)
                    if beat < front.first_real[station]:
                        continue
                    d_i, d_q = front.delayed[station][beat]
                    exact_i = (d_i * cm.COS_TABLE[index] + d_q * cm.SIN_TABLE[index]) / 8
                    exact_q = (d_q * cm.COS_TABLE[index] - d_i * cm.SIN_TABLE[index]) / 8
                    rotated = front.rotated[station][beat]
                    error += complex(rotated[0] - exact_i, rotated[1] - exact_q)
                    used += 1
                angle = 2 * math.pi * phase.meta_extra[2 * segment + station] / 2 ** 32
                across = (error / used * complex(math.cos(angle), -math.sin(angle))).imag
                assert abs(across - ROUNDING_OFFSET * (math.cos(angle) - math.sin(angle))) < 0.015, (revision, segment)


def single_tone_bias(turn, revision, frequency=0.0123, intervals=4):
    delay = 2
    model = gen_cases.station(delay, 0x12345678, frequency)
    exact = model.rate / 2 ** 60
    start = turn + delay * exact + model.phase / 2 ** 32
    stream = gen_cases.quantize(gen_cases.tone(delay + 512 * intervals, exact, 2.0, start), 1.0)
    records = [cm.Record(length=1 << 20, stations=[model, model])]
    front = cm.front_end(gen_cases.beats_from(stream, stream), records, cm.REVISIONS[revision].rounding)
    results = cm.track_tones(front.rotated, front.first_real, [[0] * 4] * 2, 512, 1)[0][0]
    true_phase = round(turn * 2 ** 32)
    errors = [phase_error_steps(value_i, value_q, true_phase) for value_i, value_q, _ in results]
    magnitude = sum(math.hypot(value_i, value_q) for value_i, value_q, _ in results) / len(results) / (31 * 512)
    return sum(errors) / len(errors) - bias_expected(revision, true_phase, magnitude)


@pytest.mark.parametrize("frequency", [0.0123, -0.0093])
def test_bias_phase_sweep(frequency):
    # the truncation's half step shows at every phase. The bench's prediction holds on the axes at multiples of
    # 45 degrees only: between them the rounding error that follows the signal turns the mean by up to 0.3 steps.
    off_axis = []
    for step in range(32):
        turn = step / 32
        truncated = single_tone_bias(turn, "base", frequency)
        rounded = single_tone_bias(turn, "round", frequency)
        assert abs(truncated - rounded) <= BIAS_TOLERANCE, turn
        if step % 4 == 0:
            assert abs(truncated) <= BIAS_TOLERANCE / 2 and abs(rounded) <= BIAS_TOLERANCE / 2, turn
        else:
            off_axis.append(abs(rounded))
    assert 0.15 < max(off_axis) < 0.4


def test_overflow_case_saturates_one_bank_up_and_down():
    limit_high, limit_low = (1 << 31) - 1, -(1 << 31)
    phases = gen_cases.case_overflow()
    bank = 0
    expected_banks = [0, 0, 1]
    for phase, flagged in zip(phases, expected_banks):
        base = cm.run(phase.samples, phase.records, phase.settings, revision="base", bank=bank)
        step2 = cm.run(phase.samples, phase.records, phase.settings, revision="step2", bank=bank)
        assert len(step2.packets) == 2 and not step2.discarded
        assert step2.bank == bank == 0
        assert base.overflow == [False, False]
        assert step2.overflow == [flagged == 0, flagged == 1]
        wanted = cm.STATUS_OVF0 if flagged == 0 else cm.STATUS_OVF1
        assert step2.status & (cm.STATUS_OVF0 | cm.STATUS_OVF1) == wanted
        assert base.status | wanted == step2.status

        # the flagged bank reaches a limit, the other stays inside and matches the wrapping sum
        saturated = step2.packets[flagged]
        values = [part for channel in saturated for part in channel]
        assert limit_high in values or limit_low in values
        assert saturated != base.packets[flagged]
        inside = step2.packets[1 - flagged]
        assert inside == base.packets[1 - flagged]
        assert all(limit_low < part < limit_high for channel in inside for part in channel)
        bank = step2.bank

    # bank 0 up and down at the tone's channel, both ways on each part over the first two phases
    first = cm.run(phases[0].samples, phases[0].records, phases[0].settings, revision="step2")
    second = cm.run(phases[1].samples, phases[1].records, phases[1].settings, revision="step2")
    assert first.packets[0][20] == (limit_high, limit_low)
    assert second.packets[0][256 - 37] == (limit_low, limit_high)


def test_discarded_integration_sets_overflow():
    phase = gen_cases.case_overflow()[0]
    cut = phase.samples[:9 * cm.FRAME]
    result = cm.run(cut, phase.records, phase.settings, revision="step2")
    assert result.packets == [] and result.discarded and result.frames == 9
    assert result.overflow == [True, False]
    assert result.status & cm.STATUS_DISCARD and result.status & cm.STATUS_OVF0
    assert result.bank == 0


def test_bank_pointer_carries_over_phases():
    phase = gen_cases.case_overflow()[2]
    from_bank_1 = cm.run(phase.samples, phase.records, phase.settings, revision="step2", bank=1)
    assert from_bank_1.overflow == [True, False]
    assert from_bank_1.bank == 1


@pytest.mark.parametrize("name", ["workload", "segments", "tones", "integ", "flush"])
def test_saturation_changes_nothing_inside_the_range(name):
    bank = 0
    for phase in gen_cases.CASES[name]():
        rounded = cm.run(phase.samples, phase.records, phase.settings, trackers=4, revision="round", bank=bank)
        step2 = cm.run(phase.samples, phase.records, phase.settings, trackers=4, revision="step2", bank=bank)
        assert step2.packets == rounded.packets and step2.tones == rounded.tones
        assert step2.status == rounded.status and step2.overflow == [False, False]
        bank = step2.bank


def test_overflow_case_discard_and_sweep_phases():
    limit_high = (1 << 31) - 1
    phases = gen_cases.case_overflow()
    assert len(phases) == 5
    bank = 0
    for phase in phases[:3]:
        bank = cm.run(phase.samples, phase.records, phase.settings, revision="step2", bank=bank).bank

    # the only integration of phase 4 leaves the range in bank 0 and is discarded by the flush
    discard = phases[3]
    base = cm.run(discard.samples, discard.records, discard.settings, revision="base", bank=bank)
    step2 = cm.run(discard.samples, discard.records, discard.settings, revision="step2", bank=bank)
    assert step2.packets == [] and step2.discarded and step2.frames == 9 and step2.bank == bank == 0
    assert step2.overflow == [True, False] and base.overflow == [False, False]
    assert step2.status & cm.STATUS_DISCARD and step2.status & cm.STATUS_OVF0
    assert base.status | cm.STATUS_OVF0 == step2.status

    # phase 5: every integration of two frames clamps the real word of channel 20 alone, in both banks
    sweep = phases[4]
    base = cm.run(sweep.samples, sweep.records, sweep.settings, revision="base", bank=step2.bank)
    step2 = cm.run(sweep.samples, sweep.records, sweep.settings, revision="step2", bank=step2.bank)
    assert sweep.settings.integ_frames == 2 and len(step2.packets) == 17 and not step2.discarded
    assert step2.overflow == [True, True] and base.overflow == [False, False]
    for wrapped, clamped in zip(base.packets, step2.packets):
        differing = [(channel, part) for channel in range(cm.FRAME) for part in range(2)
                     if wrapped[channel][part] != clamped[channel][part]]
        assert differing == [(20, 0)]
        assert clamped[20][0] == limit_high


def test_segments_case_clamps_station_b_alone_last():
    records = gen_cases.case_segments()[0].records
    clamps = [[cm.clamp_delay(model.delay) != model.delay for model in record.stations] for record in records]
    assert clamps[-1] == [False, True]
    assert clamps[-4:-1] == [[False, False]] * 3



def test_pause_case_switches_on_time_and_a_late_switch_shows():
    phase = gen_cases.case_pause()[0]
    switch = gen_cases.PAUSE_SWITCH
    assert [record.length for record in phase.records[:2]] == [switch, switch]
    assert all(2 <= model.delay <= 60 and model.accel == 0 for record in phase.records for model in record.stations)
    on_time = cm.run(phase.samples, phase.records, phase.settings, trackers=4)
    assert not on_time.status & cm.STATUS_MODEL_EMPTY and on_time.front.activated == 3

    # record 1 active one beat late, from beat 301 on, as a sequencer that charges the pause to the record makes it
    late = [cm.Record.from_words(record.words()) for record in phase.records]
    late[0].length += 1
    delayed = cm.run(phase.samples, late, phase.settings, trackers=4)
    assert delayed.packets[0] == on_time.packets[0]
    assert all(delayed.packets[k] != on_time.packets[k] for k in range(1, len(on_time.packets)))


# step2m

@pytest.mark.parametrize("delays", [(700, 700), (0, 700), (700, 2048), (1, 0xFFFF)])
def test_step2m_flags_each_station_clamp(delays):
    rng = np.random.default_rng(5)
    samples = [int(value) for value in rng.integers(0, 256, 3 * cm.FRAME)]
    settings = cm.Settings(coefficients=gen_cases.random_coefficients(rng))
    records = [cm.Record(length=100000, stations=[cm.StationModel(delay=delay) for delay in delays])]
    clamp_a, clamp_b = [cm.clamp_delay(delay) != delay for delay in delays]
    step2 = cm.run(samples, records, settings, revision="step2")
    step2m = cm.run(samples, records, settings, revision="step2m")
    assert step2m.front.station_clamp == [clamp_a, clamp_b]
    assert bool(step2.status & cm.STATUS_DELAY_CLAMP) == (clamp_a or clamp_b)
    assert not step2.status & cm.STATUS_DELAY_CLAMP_B
    assert bool(step2m.status & cm.STATUS_DELAY_CLAMP) == clamp_a
    assert bool(step2m.status & cm.STATUS_DELAY_CLAMP_B) == clamp_b
    assert step2m.packets == step2.packets and step2m.tones == step2.tones


def test_step2m_differs_from_step2_in_clamp_bits_alone():
    clamp_bits = cm.STATUS_DELAY_CLAMP | cm.STATUS_DELAY_CLAMP_B
    for name, build in gen_cases.CASES.items():
        bank = {"step2": 0, "step2m": 0}
        for phase in build():
            results = {}
            for revision in bank:
                results[revision] = cm.run(phase.samples, phase.records, phase.settings, trackers=4,
                                           revision=revision, bank=bank[revision])
                bank[revision] = results[revision].bank
            step2, step2m = results["step2"], results["step2m"]
            assert step2m.packets == step2.packets and step2m.tones == step2.tones, name
            assert step2m.status & ~clamp_bits == step2.status & ~clamp_bits, name
            assert bool(step2m.status & clamp_bits) == bool(step2.status & cm.STATUS_DELAY_CLAMP), name


def test_segments_case_sets_both_clamp_bits_in_step2m():
    phase = gen_cases.case_segments()[0]
    result = cm.run(phase.samples, phase.records, phase.settings, revision="step2m")
    assert result.front.station_clamp == [True, True]
    assert result.status & cm.STATUS_DELAY_CLAMP and result.status & cm.STATUS_DELAY_CLAMP_B
