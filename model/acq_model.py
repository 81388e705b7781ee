# ============================================================================
# acq_model.py
# Bit-exact reference model of one lane
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

# ---------------------------------------------------------------- sizes
UW_SYMBOLS      = 32
UW_SPAN         = 64
SEGMENTS        = 8
SEGMENT_SYMBOLS = 4
HYPOTHESES      = 512
BINS            = 32
PILOT_PERIOD    = 32
PILOT_SYMBOLS   = 4
MIN_LENGTH      = 64
MAX_LENGTH      = 536
SOFT_LIMIT      = 511
METRIC_LIMIT    = (1 << 14) - 1

# ---------------------------------------------------------------- tables
CORDIC_STEPS = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

QUARTER_SINE = (0, 25, 50, 74, 98, 121, 142, 162, 181,
                198, 213, 226, 237, 245, 251, 255, 256)

SCALE_NUMERATOR = 181


@dataclass
class Status:
    detected:  bool
    peak:      int
    timing:    int
    bin:       int
    frequency: int


@dataclass
class BurstResult:
    status:  Status
    symbols: list = field(default_factory=list)


# ---------------------------------------------------------------- helpers
def window_samples(length):
    return UW_SPAN + HYPOTHESES + 2 * length


def slot_words(length):
    return 72 + (length + 3) // 4


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def uw_codes(register):
    return [(register >> (2 * i)) & 3 for i in range(UW_SYMBOLS)]


def uw_register(codes):
    value = 0
    for i, code in enumerate(codes):
        value |= (code & 3) << (2 * i)
    return value


def _check_width(values, bits, name):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    array = np.asarray(values)
    if array.size and (array.min() < low or array.max() > high):
        raise OverflowError(f"{name} exceeds {bits} bits")


def _as_arrays(window):
    samples = np.asarray(window, dtype=np.int64).reshape(-1, 2)
    if samples.size and (samples.min() < -128 or samples.max() > 127):
        raise ValueError("window sample outside int8")
    return samples[:, 0], samples[:, 1]


# ---------------------------------------------------------------- correlator
def despread(i, q, code):
    if code == 0:
        return i, q
    if code == 1:
        return q, -i
    if code == 2:
        return -i, -q
    return -q, i


def scale(value):
    return (SCALE_NUMERATOR * value) >> 8


def rotation_index(bin_number, segment):
    return ((bin_number * segment + 2) >> 2) % 8


def rotate(r, s_i, s_q, t_i, t_q):
    if r == 0:
        return s_i, s_q
    if r == 1:
        return t_i + t_q, t_q - t_i
    if r == 2:
        return s_q, -s_i
    if r == 3:
        return t_q - t_i, -t_i - t_q
    if r == 4:
        return -s_i, -s_q
    if r == 5:
        return -t_i - t_q, t_i - t_q
    if r == 6:
        return -s_q, s_i
    return t_i - t_q, t_i + t_q


def metric(c_i, c_q):
    a = np.abs(c_i)
    b = np.abs(c_q)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def segment_sums(window_i, window_q, uw):
    hypotheses = np.arange(HYPOTHESES)
    sums_i = np.zeros((HYPOTHESES, SEGMENTS), dtype=np.int64)
    sums_q = np.zeros((HYPOTHESES, SEGMENTS), dtype=np.int64)
    for n in range(UW_SYMBOLS):
        z_i, z_q = despread(window_i[hypotheses + 2 * n], window_q[hypotheses + 2 * n], uw[n])
        sums_i[:, n // SEGMENT_SYMBOLS] += z_i
        sums_q[:, n // SEGMENT_SYMBOLS] += z_q
    _check_width(sums_i, 11, "segment sum")
    _check_width(sums_q, 11, "segment sum")
    return sums_i, sums_q


def correlations(window_i, window_q, uw):
    sums_i, sums_q = segment_sums(window_i, window_q, uw)
    scaled_i = scale(sums_i)
    scaled_q = scale(sums_q)
    total_i = np.zeros((HYPOTHESES, BINS), dtype=np.int64)
    total_q = np.zeros((HYPOTHESES, BINS), dtype=np.int64)
    for b in range(BINS):
        for k in range(SEGMENTS):
            r = rotation_index(b, k)
            part_i, part_q = rotate(r, sums_i[:, k], sums_q[:, k], scaled_i[:, k], scaled_q[:, k])
            total_i[:, b] += part_i
            total_q[:, b] += part_q
    _check_width(total_i, 14, "correlation")
    _check_width(total_q, 14, "correlation")
    return total_i, total_q


def correlate(window, uw, h, b):
    window_i, window_q = _as_arrays(window)
    total_i = 0
    total_q = 0
    for k in range(SEGMENTS):
        s_i = 0
        s_q = 0
        for n in range(k * SEGMENT_SYMBOLS, (k + 1) * SEGMENT_SYMBOLS):
            z_i, z_q = despread(int(window_i[h + 2 * n]), int(window_q[h + 2 * n]), uw[n])
            s_i += z_i
            s_q += z_q
        part_i, part_q = rotate(rotation_index(b, k), s_i, s_q, scale(s_i), scale(s_q))
        total_i += part_i
        total_q += part_q
    return total_i, total_q, int(metric(total_i, total_q))


# ---------------------------------------------------------------- search order
_ORDER_CACHE = {}


def search_order(bins_per_cycle):
    if bins_per_cycle not in _ORDER_CACHE:
        hypotheses = []
        bins = []
        for first in range(0, BINS, bins_per_cycle):
            group = np.arange(first, min(first + bins_per_cycle, BINS))
            hypotheses.append(np.repeat(np.arange(HYPOTHESES), group.size))
            bins.append(np.tile(group, HYPOTHESES))
        _ORDER_CACHE[bins_per_cycle] = (np.concatenate(hypotheses), np.concatenate(bins))
    return _ORDER_CACHE[bins_per_cycle]


def select_peak(metrics, bins_per_cycle):
    # The first maximum in search order is the one a strict comparison keeps.
    hypotheses, bins = search_order(bins_per_cycle)
    ordered = np.asarray(metrics)[hypotheses, bins]
    position = int(np.argmax(ordered))
    return int(ordered[position]), int(hypotheses[position]), int(bins[position])


def search(window, uw, bins_per_cycle=8):
    window_i, window_q = _as_arrays(window)
    total_i, total_q = correlations(window_i, window_q, uw)
    return select_peak(metric(total_i, total_q), bins_per_cycle)


# ---------------------------------------------------------------- estimator
def pilot_blocks(length):
    return (length - PILOT_SYMBOLS) // PILOT_PERIOD + 1


def middle_block(length):
    return length // (2 * PILOT_PERIOD)


def symbol_sample(timing, n):
    return timing + UW_SPAN + 2 * n


def pilot_sums(window_i, window_q, timing, length):
    sums = []
    for m in range(pilot_blocks(length)):
        p_i = 0
        p_q = 0
        for n in range(PILOT_PERIOD * m, PILOT_PERIOD * m + PILOT_SYMBOLS):
            p_i += int(window_i[symbol_sample(timing, n)])
            p_q += int(window_q[symbol_sample(timing, n)])
        sums.append((p_i, p_q))
    _check_width([value for pair in sums for value in pair], 10, "pilot sum")
    return sums


def pair_turn(window_i, window_q, timing, length):
    turn = 0
    for m in range(pilot_blocks(length)):
        samples = [symbol_sample(timing, PILOT_PERIOD * m + n) for n in range(PILOT_SYMBOLS)]
        u_i, u_q = (int(window[samples[0]]) + int(window[samples[1]]) for window in (window_i, window_q))
        v_i, v_q = (int(window[samples[2]]) + int(window[samples[3]]) for window in (window_i, window_q))
        turn += v_q * u_i - v_i * u_q
    _check_width(turn, 23, "pair turn")
    return turn


def phase_step(sums):
    d_i = 0
    d_q = 0
    for (a_i, a_q), (b_i, b_q) in zip(sums, sums[1:]):
        d_i += b_i * a_i + b_q * a_q
        d_q += b_q * a_i - b_i * a_q
    _check_width([d_i, d_q], 25, "phase step")
    return d_i, d_q


def angle(x, y):
    result = 0
    if x < 0:
        x = -x
        y = -y
        result = 32768
    for i, step in enumerate(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            result += step
        else:
            x, y = x - (y >> i), y + (x >> i)
            result -= step
        _check_width([x, y], 27, "CORDIC")
    return result % 65536


def signed_bin(bin_number):
    return bin_number if bin_number < BINS // 2 else bin_number - BINS


def frequency(d_i, d_q, bin_number, turn):
    coarse = signed_bin(bin_number)
    if bin_number == BINS // 2 and turn >= 0:
        coarse = BINS // 2
    value = 512 * coarse + (wrap16(angle(d_i, d_q) - 16384 * coarse) >> 5)
    _check_width(value, 16, "frequency")
    return value


def start_phase(middle_sum, frequency_step):
    return (angle(*middle_sum) - ((3 * frequency_step) >> 1)) % 65536


# ---------------------------------------------------------------- tracker
def cosine_sine(theta):
    q = ((theta + 512) >> 10) % 64
    quadrant = q >> 4
    k = q % 16
    if quadrant == 0:
        return QUARTER_SINE[16 - k], QUARTER_SINE[k]
    if quadrant == 1:
        return -QUARTER_SINE[k], QUARTER_SINE[16 - k]
    if quadrant == 2:
        return -QUARTER_SINE[16 - k], -QUARTER_SINE[k]
    return QUARTER_SINE[k], -QUARTER_SINE[16 - k]


def saturate(value):
    return max(-SOFT_LIMIT, min(SOFT_LIMIT, value))


def derotate(x_i, x_q, theta):
    cos, sin = cosine_sine(theta)
    y_i = saturate((x_i * cos + x_q * sin) >> 7)
    y_q = saturate((x_q * cos - x_i * sin) >> 7)
    return y_i, y_q


def decide(y_i, y_q):
    if abs(y_i) >= abs(y_q):
        return 0 if y_i >= 0 else 2
    return 1 if y_q >= 0 else 3


def phase_error(y_i, y_q, code):
    return (y_q, -y_i, -y_q, y_i)[code]


def track_direction(window_i, window_q, timing, indices, theta, step):
    symbols = []
    error_previous = 0
    for n in indices:
        sample = symbol_sample(timing, n)
        y_i, y_q = derotate(int(window_i[sample]), int(window_q[sample]), theta)
        symbols.append((n, y_i, y_q))
        theta = (theta + step + 4 * error_previous) % 65536
        error_previous = phase_error(y_i, y_q, decide(y_i, y_q))
    return symbols


def track(window_i, window_q, timing, length, frequency_step, theta0):
    middle = PILOT_PERIOD * middle_block(length)
    forward = track_direction(window_i, window_q, timing, range(middle, length),
                              theta0, frequency_step)
    backward = track_direction(window_i, window_q, timing, range(middle - 1, -1, -1),
                               (theta0 - frequency_step) % 65536, -frequency_step)
    return sorted(forward + backward)


# ---------------------------------------------------------------- output transfers
def transfers(symbols, length):
    by_index = {n: (y_i, y_q) for n, y_i, y_q in symbols}
    middle = PILOT_PERIOD * middle_block(length)
    groups = []
    for first in range(middle - 4, -1, -4):
        groups.append((first, [by_index[n] for n in range(first, first + 4)]))
    for first in range(middle, length, 4):
        groups.append((first, [by_index[n] for n in range(first, min(first + 4, length))]))
    return groups


# ---------------------------------------------------------------- burst
def run_burst(window, uw, threshold, length, bins_per_cycle=8):
    if not MIN_LENGTH <= length <= MAX_LENGTH:
        raise ValueError(f"length {length} outside {MIN_LENGTH} to {MAX_LENGTH}")
    if len(uw) != UW_SYMBOLS or any(code not in (0, 1, 2, 3) for code in uw):
        raise ValueError("unique word must hold 32 codes from 0 to 3")
    if not 0 <= threshold <= METRIC_LIMIT:
        raise ValueError("threshold outside 14 bits")
    if not 1 <= bins_per_cycle <= BINS:
        raise ValueError("bins per cycle outside 1 to 32")
    window_i, window_q = _as_arrays(window)
    if window_i.size < window_samples(length):
        raise ValueError(f"window holds {window_i.size} samples, needs {window_samples(length)}")

    peak, timing, bin_number = search(window, uw, bins_per_cycle)
    if peak < threshold:
        return BurstResult(Status(False, peak, timing, bin_number, 0))

    sums = pilot_sums(window_i, window_q, timing, length)
    d_i, d_q = phase_step(sums)
    turn = pair_turn(window_i, window_q, timing, length)
    frequency_step = frequency(d_i, d_q, bin_number, turn)
    theta0 = start_phase(sums[middle_block(length)], frequency_step)

    symbols = track(window_i, window_q, timing, length, frequency_step, theta0)
    return BurstResult(Status(True, peak, timing, bin_number, frequency_step), symbols)
