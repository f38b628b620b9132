import numpy as np

CHANNELS = 8
TAPS = 480
LANES = 3
FILL = TAPS + LANES - 1

DECIMATOR = (-7, -8, -3, 28, 100, 207, 318, 389, 389, 318, 207, 100, 28, -3, -8, -7)
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

# Register addresses as (node, register)
ID = (0, 0)
GAIN_CONFIG = (1, 1)
SAMPLE_INDEX = (1, 2)
FILL_STATUS = (1, 3)
WINDOW_START = (3, 1)
WINDOW_LENGTH = (3, 2)
THRESHOLD = (3, 3)
SEARCH_STATUS = (3, 4)
PEAK_TIME = 16
PEAK_LEVEL = 32
ARRIVAL = 48
TIME_SCALE = 56
REFERENCE = (4, 0)
DELAY_SCALE = (4, 1)
PHASE_PER_LAG = (4, 2)
PHASE_STATUS = (4, 3)
PHASE = 16
DELAY = 32

ID_VALUE = 0xABAF0001 | (LANES << 8)
GAIN_CONFIG_RESET = 0x0400FFFF


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# GAIN CONTROL

class GainControl:
    def __init__(self):
        self.codes = [3] * CHANNELS
        self.clean = [0] * CHANNELS
        self.manual = False
        self.recovery = 0
        self.commands = []
        self.configure(GAIN_CONFIG_RESET, first=True)

    # The reset's first transfer and every transfer that leaves manual mode on
    # broadcast all eight codes.
    def configure(self, value, first=False):
        self.manual = bool(value >> 16 & 1)
        self.recovery = value >> 20 & 0xFF
        if self.manual:
            self.codes = [value >> (2 * c) & 3 for c in range(CHANNELS)]
        if first or self.manual:
            self.commands += [(c, self.codes[c]) for c in range(CHANNELS)]

    # Returns the code in force when the sample was taken. A clamped step
    # (down at 0, up at 3) sends no command.
    def sample(self, channel, over_range):
        code = self.codes[channel]
        if self.manual:
            return code

        if over_range:
            self.clean[channel] = 0
            if code > 0:
                self.step(channel, code - 1)
            return code

        self.clean[channel] += 1
        if self.recovery and self.clean[channel] >= self.recovery:
            self.clean[channel] = 0
            if code < 3:
                self.step(channel, code + 1)
        return code

    def step(self, channel, code):
        self.codes[channel] = code
        self.commands.append((channel, code))


# MIXER AND DECIMATOR

def mix(n, x):
    phase = n % 4
    if phase == 0:
        return x, 0
    if phase == 1:
        return 0, -x
    if phase == 2:
        return -x, 0
    return 0, x


def decimate(raw):
    mixed = [mix(n, x) for n, x in enumerate(raw)]
    outputs = []
    for m in range(3, (len(raw) - 4) // 4 + 1):
        newest = 4 * m + 3
        acc_i = sum(h * mixed[newest - k][0] for k, h in enumerate(DECIMATOR))
        acc_q = sum(h * mixed[newest - k][1] for k, h in enumerate(DECIMATOR))
        outputs.append((saturate((acc_i + (1 << 14)) >> 15, 12),
                        saturate((acc_q + (1 << 14)) >> 15, 12)))
    return outputs


def baseband_word(i, q, gain, over_range):
    return wrap(i, 12) | wrap(q, 12) << 12 | (gain & 3) << 24 | int(over_range) << 26


# CAPTURE

# Takes raw frames as lists of eight (sample, over_range) pairs, channel 0
# first, with capture enabled before frame 0. Returns the baseband word of
# every channel, indexed [channel][sample index], index 0 unused.
def capture(frames, gain):
    raw = [[] for _ in range(CHANNELS)]
    over = [[] for _ in range(CHANNELS)]
    codes = [[] for _ in range(CHANNELS)]
    for frame in frames:
        for channel, (value, over_range) in enumerate(frame):
            codes[channel].append(gain.sample(channel, over_range))
            raw[channel].append(value)
            over[channel].append(over_range)

    words = []
    for channel in range(CHANNELS):
        outputs = decimate(raw[channel])
        column = [None]
        for index, (i, q) in enumerate(outputs):
            newest = 4 * (index + 3) + 3
            flag = any(over[channel][newest - 3:newest + 1])
            column.append(baseband_word(i, q, codes[channel][newest], flag))
        words.append(column)
    return words


def word_iq(word):
    return signed(word, 12), signed(word >> 12, 12)


# REPLICA

def tap_word(up, down):
    return (wrap(up[0], 4) | wrap(up[1], 4) << 4
            | wrap(down[0], 4) << 8 | wrap(down[1], 4) << 12)


def replica_taps(up, down):
    return [tap_word(up[TAPS - 1 - k], down[TAPS - 1 - k]) for k in range(TAPS)]


def tap_values(taps, sweep):
    shift = 8 * sweep
    return np.array([[signed(t >> shift, 4), signed(t >> (shift + 4), 4)] for t in taps],
                    dtype=np.int64)


# CORRELATOR

# Returns {lag: (I, Q)} for every lag whose 480 samples exist (lag >= 480).
def correlate(words, taps, sweep):
    h = tap_values(taps, sweep)
    h_i = h[:, 0]
    h_q = h[:, 1]
    last = len(words) - 1
    x = np.array([word_iq(w) for w in words[1:]], dtype=np.int64)
    results = {}
    for lag in range(TAPS, last + 1):
        # x(lag - k) against tap k, so the newest sample meets tap 0
        window = x[lag - 1::-1][:TAPS]
        x_i = window[:, 0]
        x_q = window[:, 1]
        re = int(x_i @ h_i + x_q @ h_q)
        im = int(x_q @ h_i - x_i @ h_q)
        results[lag] = (re, im)
    return results


def correlate_all(words, taps):
    return [[correlate(words[c], taps, sweep) for sweep in (0, 1)] for c in range(CHANNELS)]


# PEAK UNIT

def magnitude(value):
    a = abs(value[0])
    b = abs(value[1])
    return max(a, b) + (min(a, b) >> 1)


def interpolate(minus, centre, plus):
    d = 2 * centre - minus - plus
    if d <= 0:
        return 0
    numerator = 128 * (plus - minus)
    f = abs(numerator) // d
    if numerator < 0:
        f = -f
    return max(-128, min(127, f))


class Peak:
    def __init__(self):
        self.declared = False
        self.closed = False
        self.lag = None
        self.level = 0
        self.value = None
        self.time = 0
        self.close_lag = None
        self.events = []


# Runs the search of one channel and sweep over its results in lag order.
# Only the lags in `valid` count for the maximum; the close needs any lag.
def search(results, valid, start, length, threshold):
    length &= 0x7FFF
    peak = Peak()
    best = None
    best_level = -1
    candidate = None
    for lag in sorted(results):
        d = signed(lag - start, 16)
        if d >= length:
            peak.close_lag = lag
            break

        if best is not None and candidate != best and lag == best + 32:
            candidate = best
            peak.events.append(("candidate", best, lag))

        if lag in valid and 0 <= d:
            level = magnitude(results[lag])
            if level > best_level:
                best = lag
                best_level = level

    if peak.close_lag is None:
        return peak
    peak.closed = True
    peak.level = max(best_level, 0)
    if best is None or best_level <= threshold:
        if best is not None:
            peak.events.append(("no peak", best, peak.level))
        return peak

    if candidate != best:
        peak.events.append(("close", best, peak.close_lag))
    peak.declared = True
    peak.lag = best
    peak.value = results[best]
    minus, centre, plus = (magnitude(results[best + k]) for k in (-1, 0, 1))
    peak.time = wrap(best * 256 + interpolate(minus, centre, plus), 24)
    return peak


def arrival_and_scale(up, down):
    return (up.time + down.time) >> 1, wrap(down.time - up.time, 24)


# PHASE UNIT

def normalize(value):
    for k in range(12):
        i = value[0] >> k
        q = value[1] >> k
        if -(1 << 14) <= i < (1 << 14) and -(1 << 14) <= q < (1 << 14):
            return i, q
    raise ValueError("result beyond 26 bits")


def conjugate_product(element, reference):
    return (element[0] * reference[0] + element[1] * reference[1],
            element[1] * reference[0] - element[0] * reference[1])


def cordic(x, y):
    x = signed(x, 32)
    y = signed(y, 32)
    if x < 0 and y >= 0:
        x, y, angle = y, -x, 16384
    elif x < 0:
        x, y, angle = -y, x, -16384
    else:
        angle = 0

    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += step
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= step
        assert -(1 << 31) <= x < (1 << 31) and -(1 << 31) <= y < (1 << 31)
    return wrap(angle, 16)


def phase_entry(element, reference, phase_per_lag, delay_scale):
    product = conjugate_product(normalize(element.value), normalize(reference.value))
    angle = cordic(*product)
    phase = wrap(angle - (element.lag - reference.lag) * signed(phase_per_lag, 16), 16)
    delay = wrap((signed(phase, 16) * signed(delay_scale, 16)) >> 16, 16)
    return phase, delay


# RESULT SET

class Setup:
    def __init__(self, window_start, window_length, threshold, reference,
                 phase_per_lag, delay_scale):
        self.window_start = window_start
        self.window_length = window_length
        self.threshold = threshold
        self.reference = reference
        self.phase_per_lag = phase_per_lag
        self.delay_scale = delay_scale


def result_set(results, setup):
    peaks = []
    for channel in range(CHANNELS):
        row = []
        for sweep in (0, 1):
            lags = results[channel][sweep]
            row.append(search(lags, set(lags), setup.window_start, setup.window_length,
                              setup.threshold))
        peaks.append(row)

    phases = [[None, None] for _ in range(CHANNELS)]
    for channel in range(CHANNELS):
        for sweep in (0, 1):
            element = peaks[channel][sweep]
            reference = peaks[setup.reference][sweep]
            if element.declared and reference.declared:
                phases[channel][sweep] = phase_entry(element, reference, setup.phase_per_lag,
                                                     setup.delay_scale)
    return peaks, phases


VALID = 1 << 31
NO_PEAK = 1 << 30


# Register reads that hold once the result set is ready, as
# (node, register, value, mask).
def result_reads(peaks, phases):
    reads = [(*ID, ID_VALUE, 0xFFFFFFFF), (*SEARCH_STATUS, 0xFFFF0002, 0xFFFF0006),
             (*PHASE_STATUS, 1, 3)]
    for channel in range(CHANNELS):
        for sweep in (0, 1):
            index = 2 * channel + sweep
            peak = peaks[channel][sweep]
            if peak.declared:
                reads.append((3, PEAK_TIME + index, VALID | peak.time, 0xFFFFFFFF))
                reads.append((3, PEAK_LEVEL + index, VALID | peak.level, 0xFFFFFFFF))
            else:
                reads.append((3, PEAK_TIME + index, VALID | NO_PEAK, 0xC0000000))
                reads.append((3, PEAK_LEVEL + index, VALID, 0x80000000))

    for channel in range(CHANNELS):
        up, down = peaks[channel]
        if up.declared and down.declared:
            arrival, scale = arrival_and_scale(up, down)
            reads.append((3, ARRIVAL + channel, VALID | arrival, 0xFFFFFFFF))
            reads.append((3, TIME_SCALE + channel, VALID | scale, 0xFFFFFFFF))
        else:
            reads.append((3, ARRIVAL + channel, 0, VALID))
            reads.append((3, TIME_SCALE + channel, 0, VALID))

    for channel in range(CHANNELS):
        for sweep in (0, 1):
            index = 2 * channel + sweep
            entry = phases[channel][sweep]
            if entry is None:
                reads.append((4, PHASE + index, 0, VALID))
                reads.append((4, DELAY + index, 0, VALID))
            else:
                reads.append((4, PHASE + index, VALID | entry[0], 0xFFFFFFFF))
                reads.append((4, DELAY + index, VALID | entry[1], 0xFFFFFFFF))
    return sorted(reads)
