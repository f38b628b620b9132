#!/usr/bin/env python3
import math
import os
import sys

import abaya_model as model

RAW_RATE = 320_000
BASEBAND_RATE = 80_000
CHIRP_TIME = model.TAPS / BASEBAND_RATE
LOW = 60_000.0
HIGH = 100_000.0
NOISE_SIGMA = 120

# The hyperbolic sweep spends time in proportion to 1 / f^2, so its mean
# frequency is ln(HIGH / LOW) / (1 / LOW - 1 / HIGH), 76.62 kHz, not 80 kHz.
MEAN_FREQUENCY = math.log(HIGH / LOW) / (1 / LOW - 1 / HIGH)
PHASE_PER_LAG = round((MEAN_FREQUENCY - RAW_RATE / 4) / BASEBAND_RATE * 65536)
DELAY_SCALE_NS = round(-1e9 / MEAN_FREQUENCY)

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                    "tests", "cases"))


# SIGNALS

def chirp_phase(u, start, stop):
    period = 1 / start
    slope = (1 / stop - 1 / start) / CHIRP_TIME
    return 2 * math.pi / slope * math.log1p(slope * u / period)


class Lcg:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def next16(self):
        self.state = (1664525 * self.state + 1013904223) & 0xFFFFFFFF
        return self.state >> 16

    # Sum of twelve uniforms, so close to a unit normal, scaled to sigma
    def gaussian(self, sigma):
        total = sum(self.next16() for _ in range(12))
        return ((2 * total - 12 * 65535) * sigma + 65536) // 131072


class Echo:
    def __init__(self, arrival, amplitude, doppler=0.0):
        self.arrival = arrival           # raw samples
        self.amplitude = amplitude       # ADC counts per sweep
        self.doppler = doppler           # time compression

    def value(self, n):
        u = (n - self.arrival) / RAW_RATE * (1 + self.doppler)
        if not 0 <= u < CHIRP_TIME:
            return 0.0
        return self.amplitude * (math.cos(chirp_phase(u, LOW, HIGH))
                                 + math.cos(chirp_phase(u, HIGH, LOW) + 1.0))


def synthesize(echoes, samples, seed, over_range=()):
    noise = Lcg(seed)
    frames = []
    for n in range(4 * samples + 12):
        frame = []
        for channel in range(model.CHANNELS):
            value = sum(echo.value(n) for echo in echoes[channel])
            value = math.floor(value + 0.5) + noise.gaussian(NOISE_SIGMA)
            flag = (channel, n) in over_range
            if flag:
                value = 32767 if value >= 0 else -32768
            assert -32768 <= value <= 32767
            frame.append((value, flag))
        frames.append(frame)
    return frames


# REPLICA

def replica_sweep(start, stop):
    raw = [0] * 12
    raw += [math.floor(16000 * math.cos(chirp_phase(n / RAW_RATE, start, stop)) + 0.5)
            for n in range(4 * model.TAPS)]
    baseband = model.decimate(raw)[:model.TAPS]
    scale = 7.5 / max(max(abs(i), abs(q)) for i, q in baseband)
    return [tuple(max(-8, min(7, math.floor(v * scale + 0.5))) for v in pair)
            for pair in baseband]


def replica():
    return model.replica_taps(replica_sweep(LOW, HIGH), replica_sweep(HIGH, LOW))


# CASES

def setup_writes(setup):
    return [(*model.WINDOW_START, setup.window_start),
            (*model.WINDOW_LENGTH, setup.window_length),
            (*model.THRESHOLD, setup.threshold),
            (*model.REFERENCE, setup.reference),
            (*model.PHASE_PER_LAG, setup.phase_per_lag & 0xFFFF),
            (*model.DELAY_SCALE, setup.delay_scale & 0xFFFF)]


class Case:
    def __init__(self, name, frames, taps, words, commands):
        self.name = name
        self.frames = frames
        self.taps = taps
        self.words = words
        self.commands = commands
        self.setup = []
        self.expect = []
        self.results = None
        self.peaks = None
        self.phases = None
        self.notes = []


def search_case(name, echoes, samples, setup, doppler_note, seed):
    taps = replica()
    frames = synthesize(echoes, samples, seed)
    gain = model.GainControl()
    words = model.capture(frames, gain)
    results = model.correlate_all(words, taps)
    peaks, phases = model.result_set(results, setup)

    case = Case(name, frames, taps, words, gain.commands)
    case.results = results
    case.setup = setup_writes(setup)
    case.expect = model.result_reads(peaks, phases)
    case.peaks = peaks
    case.phases = phases

    close = setup.window_start + setup.window_length
    assert setup.window_start >= model.FILL + model.LANES
    assert samples >= close + 6 + 40
    case.notes += [
        f"Hyperbolic up-sweep 60 to 100 kHz and down-sweep 100 to 60 kHz, 6 ms each, "
        f"sent together (summed), {doppler_note}.",
        f"Noise of sigma {NOISE_SIGMA} counts per raw sample, LCG seed {seed}. No over-range.",
        f"Stream: {len(frames)} raw frames, sample indices 1 to {samples}.",
        f"Window: lags {setup.window_start} to {close - 1}, closed by lag {close}. "
        f"Threshold {setup.threshold}.",
        f"Ready is expected by sample index {close + 6}, at least 40 samples before "
        f"the stream ends.",
        f"Reference element {setup.reference}. PHASE_PER_LAG {setup.phase_per_lag} "
        f"(mean sweep frequency {MEAN_FREQUENCY:.0f} Hz against 80 kHz).",
        f"DELAY_SCALE {setup.delay_scale} gives DELAY as the element's delay behind the "
        f"reference in ns, modulo one period ({-setup.delay_scale} ns).",
    ]
    return case


EVENTS = {"candidate": "lag {lag} became a candidate at lag {at}",
          "close": "lag {lag} became final at the close (lag {at})",
          "no peak": "no peak, largest level {at} at lag {lag}"}


def peak_notes(case, delays):
    lines = ["", "Expected results (times in 1/256 lag, scale signed, DELAY in ns):", "",
             "element  delay  up lag  down lag  up time  down time  arrival  scale  "
             "up DELAY  down DELAY"]
    for channel in range(model.CHANNELS):
        up, down = case.peaks[channel]
        row = [f"{channel:7d}", f"{delays[channel]:>5s}"]
        row += [f"{peak.lag:6d}" if peak.declared else "     -" for peak in (up, down)]
        row += [f"{peak.time:7d}" if peak.declared else "      -" for peak in (up, down)]
        if up.declared and down.declared:
            arrival, scale = model.arrival_and_scale(up, down)
            row += [f"{arrival:7d}", f"{model.signed(scale, 24):5d}"]
        else:
            row += ["      -", "    -"]
        row += [f"{model.signed(entry[1], 16):8d}" if entry else "       -"
                for entry in case.phases[channel]]
        lines.append("  ".join(row))

    lines.append("")
    for channel in range(model.CHANNELS):
        for sweep, name in enumerate(("up", "down")):
            events = case.peaks[channel][sweep].events
            if events:
                lines.append(f"Channel {channel} {name}: " + ", ".join(
                    EVENTS[kind].format(lag=lag, at=at) for kind, lag, at in events) + ".")
    return lines


def workload():
    delays = [0.0, 0.18, 0.43, -0.31, 0.77, 1.41, -0.62, 2.26]
    amplitudes = [6000, 5600, 6400, 5200, 6800, 5800, 6200, 5400]
    doppler = 0.002
    reference_arrival = 125.3
    echoes = [[Echo(reference_arrival + 4 * delays[c], amplitudes[c], doppler)]
              for c in range(model.CHANNELS)]
    setup = model.Setup(window_start=490, window_length=64, threshold=200_000,
                        reference=0, phase_per_lag=PHASE_PER_LAG, delay_scale=DELAY_SCALE_NS)
    case = search_case("workload", echoes, 602, setup,
                       f"time compression {doppler} (3 m/s closing)", 1)
    case.notes.insert(2, "Element delays in baseband samples: "
                      + ", ".join(f"{d:+.2f}" for d in delays)
                      + f". Reference chirp starts at raw sample {reference_arrival}.")
    case.notes += peak_notes(case, [f"{d * 12500:.0f}" for d in delays])
    return case


def late_peak():
    delays = [0.0, 0.3, -0.4, 0.2, 0.6, None, -0.2, 0.45]
    reference_arrival = 196.6
    echoes = []
    for channel, delay in enumerate(delays):
        if delay is None:
            echoes.append([])
            continue
        echoes.append([Echo(reference_arrival + 4 * delay, 6000)])
    echoes[3].append(Echo(reference_arrival + 4 * (0.2 - 36), 3300))
    setup = model.Setup(window_start=488, window_length=48, threshold=200_000,
                        reference=0, phase_per_lag=PHASE_PER_LAG, delay_scale=DELAY_SCALE_NS)
    case = search_case("late_peak", echoes, 584, setup, "no Doppler", 2)
    case.notes.insert(2, "Element delays in baseband samples: "
                      + ", ".join("none" if d is None else f"{d:+.2f}" for d in delays)
                      + ". Channel 5 holds noise only. Channel 3 has an earlier echo at "
                      "0.55 of its amplitude, 36 lags ahead of the main one.")
    case.notes += peak_notes(case, ["-" if d is None else f"{d * 12500:.0f}" for d in delays])
    return case


def gain_case(name, config, samples, over_range, note):
    frames = synthesize([[] for _ in range(model.CHANNELS)], samples, 3, set(over_range))
    gain = model.GainControl()
    gain.configure(config)
    words = model.capture(frames, gain)
    case = Case(name, frames, replica(), words, gain.commands)
    case.setup = [(*model.GAIN_CONFIG, config)]
    case.expect = [(*model.ID, model.ID_VALUE, 0xFFFFFFFF),
                   (*model.GAIN_CONFIG, config, 0x0FF1FFFF),
                   (*model.SAMPLE_INDEX, samples, 0xFFFF),
                   (*model.FILL_STATUS, samples, 0x00FF01FF)]
    case.results = [[{}, {}] for _ in range(model.CHANNELS)]
    by_channel = {}
    for channel, n in sorted(over_range):
        by_channel.setdefault(channel, []).append(n)
    case.notes += [
        f"Gain control only, noise of sigma {NOISE_SIGMA} counts, {note}.",
        f"GAIN_CONFIG 0x{config:08x}. No search is armed, so expect.hex is read once the "
        f"stream has ended.",
        f"Stream: {len(frames)} raw frames, sample indices 1 to {samples}.",
        "Over-range samples (channel: raw sample numbers n): "
        + "; ".join(f"{c}: " + ", ".join(map(str, ns)) for c, ns in by_channel.items()) + ".",
        "gain.hex lists every command from the end of rst_adc_n on, starting with the "
        "eight-code broadcast after the reset's configuration transfer.",
    ]
    if gain.manual:
        case.notes.append("The GAIN_CONFIG write broadcasts the manual codes. Over-range is "
                          "ignored in manual mode, so no command follows.")
    else:
        case.notes.append("A step down at code 0 or up at code 3 sends no command. A "
                          "step-down leaves four clk_adc edges after the capture edge of its "
                          "over-range sample, and a step-up follows the R-th clean sample in "
                          "the first cycle with no step-down due. Samples are at least nine "
                          "cycles apart, so commands never meet and come in sample order.")
    return case


# FILES

def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.writelines(line + "\n" for line in lines)


def write_case(root, case):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)

    write_lines(os.path.join(folder, "adc.hex"),
                [f"{int(flag) << 19 | channel << 16 | value & 0xFFFF:05x}"
                 for frame in case.frames for channel, (value, flag) in enumerate(frame)])
    write_lines(os.path.join(folder, "replica.hex"), [f"{tap:04x}" for tap in case.taps])
    write_lines(os.path.join(folder, "setup.hex"),
                [f"{node:1x}{register:02x}{value:08x}" for node, register, value in case.setup])
    write_lines(os.path.join(folder, "expect.hex"),
                [f"{node:1x}{register:02x}{value:08x}{mask:08x}"
                 for node, register, value, mask in case.expect])
    write_lines(os.path.join(folder, "gain.hex"),
                [f"{channel:02x}{code:02x}00" for channel, code in case.commands])

    lags = sorted({lag for row in case.results for sweep in row for lag in sweep})
    write_lines(os.path.join(folder, "results.hex"),
                [f"{channel:1x}{sweep:1x}{lag:04x}"
                 f"{value[0] & 0xFFFFFFFF:08x}{value[1] & 0xFFFFFFFF:08x}"
                 for lag in lags for channel in range(model.CHANNELS) for sweep in (0, 1)
                 for value in [case.results[channel][sweep][lag]]])

    samples = len(case.words[0]) - 1
    write_lines(os.path.join(folder, "samples.hex"),
                [f"{index:04x}{channel:1x}{case.words[channel][index]:08x}"
                 for index in range(1, samples + 1) for channel in range(model.CHANNELS)])
    write_lines(os.path.join(folder, "case.txt"), case.notes)


def cases():
    yield workload()
    yield late_peak()
    yield gain_case("gain", 5 << 20 | 0xFFFF, 13,
                    [(2, 14), (5, 16), (5, 17), (5, 18), (5, 19), (7, 20), (7, 23),
                     (0, 30), (1, 40), (1, 41), (2, 52)],
                    "over-range samples clipped to full scale")
    yield gain_case("gain_manual", 5 << 20 | 1 << 16 | 0x2D4E, 5,
                    [(1, 14), (6, 20), (6, 21), (6, 22)],
                    "over-range samples clipped to full scale, ignored in manual mode")


def main(root):
    for case in cases():
        write_case(root, case)


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else ROOT)
