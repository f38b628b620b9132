import filecmp
import math
import os
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import abaya_model as model
import make_cases


def uniform(seed, count, low, high):
    generator = make_cases.Lcg(seed)
    span = high - low + 1
    return [low + generator.next16() * span // 65536 for _ in range(count)]


def decimator_response(frequency):
    taps = np.arange(len(model.DECIMATOR))
    return abs(np.sum(np.array(model.DECIMATOR) * np.exp(-2j * np.pi * frequency / 320e3 * taps)))


# DECIMATOR

def test_first_output_at_raw_sample_15():
    raw = uniform(1, 16, -16000, 16000)
    outputs = model.decimate(raw)
    assert len(outputs) == 1
    assert len(model.decimate(raw[:15])) == 0


def test_decimator_matches_floating_point():
    raw = uniform(2, 4000, -16000, 16000)
    mixed = np.array([complex(*model.mix(n, x)) for n, x in enumerate(raw)])
    outputs = model.decimate(raw)
    for index, (i, q) in enumerate(outputs):
        newest = 4 * (index + 3) + 3
        exact = np.dot(model.DECIMATOR, mixed[newest - np.arange(16)]) / 32768
        assert abs(i - exact.real) <= 0.5
        assert abs(q - exact.imag) <= 0.5


def test_decimator_frequency_response():
    amplitude = 20000
    for offset in range(-30000, 30001, 5000):
        frequency = 80000 + offset
        raw = [round(amplitude * math.cos(2 * math.pi * frequency * n / 320e3))
               for n in range(4 * 400 + 12)]
        outputs = np.array([complex(i, q) for i, q in model.decimate(raw)])[20:]
        m = np.arange(20, 20 + len(outputs)) + 3
        tone = np.exp(2j * np.pi * offset / 320e3 * (4 * m + 3))
        measured = abs(np.mean(outputs * np.conj(tone)))
        expected = amplitude / 2 * decimator_response(offset) / 32768
        assert abs(measured - expected) <= 0.01 * expected + 0.5


def test_decimator_rejects_image():
    assert decimator_response(140e3) / decimator_response(0) < 10 ** (-60 / 20)
    assert decimator_response(20e3) / decimator_response(0) > 10 ** (-3 / 20)


# Only every other tap meets a nonzero I or Q, so 1,060 is the largest output.
def test_output_range():
    signs = [1 if h > 0 else -1 for h in model.DECIMATOR]
    raw = [32767 * signs[15 - n] * [1, -1, -1, 1][n % 4] for n in range(16)]
    i, q = model.decimate(raw)[0]
    assert abs(i) <= 1060 and abs(q) <= 1060 and max(abs(i), abs(q)) >= 1050


# GAIN CONTROL

def test_gain_steps_down_and_recovers():
    gain = model.GainControl()
    gain.configure(3 << 20 | 0xFFFF)
    codes = [gain.sample(2, flag) for flag in (True, True, False, False, False, False, False)]
    assert codes == [3, 2, 1, 1, 1, 2, 2]
    assert gain.commands[8:] == [(2, 2), (2, 1), (2, 2)]


def test_gain_clamps_without_command():
    gain = model.GainControl()
    gain.configure(1 << 20 | 0xFFFF)
    for _ in range(5):
        gain.sample(0, True)
    assert gain.commands[8:] == [(0, 2), (0, 1), (0, 0)]
    for _ in range(5):
        gain.sample(0, False)
    assert gain.commands[11:] == [(0, 1), (0, 2), (0, 3)]


def test_manual_mode_ignores_over_range():
    gain = model.GainControl()
    gain.configure(1 << 20 | 1 << 16 | 0x1B)
    assert gain.commands[8:] == [(0, 3), (1, 2), (2, 1), (3, 0), (4, 0), (5, 0), (6, 0), (7, 0)]
    assert gain.sample(1, True) == 2
    assert len(gain.commands) == 16


# CORRELATOR

def test_correlator_matches_numpy():
    count = 520
    words = [None] + [model.baseband_word(i, q, 3, False)
                      for i, q in zip(uniform(3, count, -2048, 2047), uniform(4, count, -2048, 2047))]
    taps = uniform(5, model.TAPS, 0, 0xFFFF)
    x = np.array([complex(*model.word_iq(w)) for w in words[1:]])
    for sweep in (0, 1):
        values = model.tap_values(taps, sweep)
        h = values[:, 0] + 1j * values[:, 1]
        results = model.correlate(words, taps, sweep)
        assert sorted(results) == list(range(480, count + 1))
        for lag, (re, im) in results.items():
            exact = np.sum(x[lag - 1 - np.arange(480)] * np.conj(h))
            assert (re, im) == (exact.real, exact.imag)
            assert -(1 << 25) <= re < (1 << 25) and -(1 << 25) <= im < (1 << 25)


def test_replica_is_time_reversed():
    up = [(k % 8, -(k % 8)) for k in range(model.TAPS)]
    down = [(-(k % 7), k % 7) for k in range(model.TAPS)]
    taps = model.replica_taps(up, down)
    assert model.tap_values(taps, 0)[0].tolist() == list(up[479])
    assert model.tap_values(taps, 1)[479].tolist() == list(down[0])


# PEAK UNIT

def test_magnitude_against_hypot():
    for i, q in zip(uniform(6, 500, -(1 << 25), (1 << 25) - 1),
                    uniform(7, 500, -(1 << 25), (1 << 25) - 1)):
        exact = math.hypot(i, q)
        assert exact - 1 <= model.magnitude((i, q)) <= 1.12 * exact


def test_interpolation_of_a_parabola():
    for offset in np.linspace(-0.49, 0.49, 99):
        levels = [round(10 ** 6 - 2 * 10 ** 5 * (k - offset) ** 2) for k in (-1, 0, 1)]
        f = model.interpolate(*levels)
        assert abs(f - 256 * offset) < 1.01


def test_interpolation_limits():
    assert model.interpolate(10, 10, 10) == 0
    assert model.interpolate(0, 5, 100) == 0
    assert model.interpolate(0, 60, 100) == 127
    assert model.interpolate(100, 60, 0) == -128


def test_search_keeps_the_later_larger_peak():
    results = {lag: (100, 0) for lag in range(480, 600)}
    results[500] = (5000, 0)
    results[540] = (9000, 0)
    peak = model.search(results, set(results), 490, 80, 1000)
    assert peak.declared and peak.lag == 540
    assert peak.events == [("candidate", 500, 532), ("close", 540, 570)]


def test_search_below_threshold():
    results = {lag: (100, 0) for lag in range(480, 600)}
    peak = model.search(results, set(results), 490, 20, 100)
    assert peak.closed and not peak.declared


# PHASE UNIT

def test_cordic_against_atan2():
    xs = uniform(8, 3000, -(1 << 29), (1 << 29) - 1)
    ys = uniform(9, 3000, -(1 << 29), (1 << 29) - 1)
    for x, y in zip(xs, ys):
        if math.hypot(x, y) < 1 << 12:
            continue
        exact = math.atan2(y, x) / (2 * math.pi) * 65536
        error = (model.cordic(x, y) - exact + 32768) % 65536 - 32768
        assert abs(error) <= 4


def test_normalization():
    assert model.normalize((16383, -16384)) == (16383, -16384)
    assert model.normalize((16384, 0)) == (8192, 0)
    assert model.normalize(((1 << 25) - 1, -(1 << 25))) == (16383, -16384)


def test_workload_delays_match_geometry():
    case = make_cases.workload()
    period = 1e9 / make_cases.MEAN_FREQUENCY
    delays = [0.0, 0.18, 0.43, -0.31, 0.77, 1.41, -0.62, 2.26]
    for channel, delay in enumerate(delays):
        expected = (delay * 12500 + period / 2) % period - period / 2
        for entry in case.phases[channel]:
            assert abs(model.signed(entry[1], 16) - expected) < 100


def test_workload_time_scale_matches_doppler():
    case = make_cases.workload()
    slope = (1 / make_cases.HIGH - 1 / make_cases.LOW) / make_cases.CHIRP_TIME
    shift = 0.002 * (1 / make_cases.LOW + 1 / make_cases.HIGH) / abs(slope)
    expected = shift * make_cases.BASEBAND_RATE * 256
    for up, down in case.peaks:
        scale = model.arrival_and_scale(up, down)[1]
        assert abs(scale - expected) < 0.05 * expected


# CASES

def test_cases_reproduce(tmp_path):
    make_cases.main(str(tmp_path))
    committed = os.path.join(ROOT, "tests", "cases")
    assert set(os.listdir(tmp_path)) <= set(os.listdir(committed))
    for case in os.listdir(tmp_path):
        names = sorted(os.listdir(tmp_path / case))
        assert names == sorted(os.listdir(os.path.join(committed, case)))
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / case, os.path.join(committed, case),
                                                   names, shallow=False)
        assert not mismatch and not errors


def read_hex(case, name):
    with open(os.path.join(ROOT, "tests", "cases", case, name)) as handle:
        return [int(line, 16) for line in handle.read().split()]


def test_case_files_agree():
    for case in ("workload", "late_peak", "gain", "gain_manual"):
        stream = read_hex(case, "adc.hex")
        assert len(stream) % 8 == 0
        assert [value >> 16 & 7 for value in stream] == list(range(8)) * (len(stream) // 8)
        frames = [[(model.signed(value, 16), bool(value >> 19 & 1)) for value in stream[k:k + 8]]
                  for k in range(0, len(stream), 8)]

        gain = model.GainControl()
        for line in read_hex(case, "setup.hex"):
            if line >> 32 == 0x101:
                gain.configure(line & 0xFFFFFFFF)
        words = model.capture(frames, gain)
        assert read_hex(case, "gain.hex") == [c << 16 | code << 8 for c, code in gain.commands]

        samples = read_hex(case, "samples.hex")
        assert len(samples) == 8 * (len(words[0]) - 1)
        for line in samples:
            assert words[line >> 32 & 7][line >> 36] == line & 0xFFFFFFFF

        taps = read_hex(case, "replica.hex")
        results = model.correlate_all(words, taps)
        lines = read_hex(case, "results.hex")
        assert len(lines) == sum(len(results[c][s]) for c in range(8) for s in (0, 1))
        for line in lines:
            channel, sweep, lag = line >> 84, line >> 80 & 0xF, line >> 64 & 0xFFFF
            value = (model.signed(line >> 32, 32), model.signed(line, 32))
            assert results[channel][sweep][lag] == value
