# ============================================================================
# test_model.py
# Sanity tests of the lane reference model
# ============================================================================

import math

import numpy as np
import pytest

import acq_model as model
from generate_cases import burst_codes, burst_waveform, pick_unique_word

UW = pick_unique_word(7)


# ---------------------------------------------------------------- burst synthesis
def make_window(length, d, offset_bins, noise=0.0, amplitude=80.0, phase=0.4, seed=1):
    rng = np.random.default_rng(seed)
    codes = burst_codes(UW, length, rng)
    signal = np.zeros(model.window_samples(length), dtype=complex)
    span = 2 * len(codes)
    signal[d:d + span] = burst_waveform(codes, amplitude, offset_bins / 128, phase)
    samples = np.stack([signal.real, signal.imag], axis=1)
    samples += rng.normal(0.0, noise, samples.shape) if noise else 0.0
    return np.clip(np.round(samples), -128, 127).astype(int), codes[model.UW_SYMBOLS:]


# ---------------------------------------------------------------- correlator
@pytest.mark.parametrize("length, d, offset_bins", [
    (536, 217, 5.2),
    (64, 0, -15.9),
    (77, 511, 15.0),
    (300, 38, -0.8),
])
def test_noiseless_burst_found_at_true_timing_and_bin(length, d, offset_bins):
    window, _ = make_window(length, d, offset_bins)
    result = model.run_burst(window, UW, 1000, length)
    assert result.status.detected
    assert result.status.timing == d
    assert result.status.bin == round(offset_bins) % 32


@pytest.mark.parametrize("length, d, offset_bins", [
    (536, 300, 9.7),
    (64, 5, -3.1),
    (77, 480, 14.2),
    (128, 123, -12.6),
])
def test_data_decided_correctly_at_high_snr(length, d, offset_bins):
    window, data = make_window(length, d, offset_bins, noise=4.0)
    result = model.run_burst(window, UW, 1000, length)
    assert result.status.detected
    assert [n for n, _, _ in result.symbols] == list(range(length))
    decisions = [model.decide(y_i, y_q) for _, y_i, y_q in result.symbols]
    assert decisions == data


def test_equal_segment_sums_at_zero_offset_pick_bin_zero():
    window = np.zeros((model.window_samples(64), 2), dtype=int)
    d = 100
    for n, code in enumerate(UW):
        window[d + 2 * n] = (round(80 * math.cos(code * math.pi / 2)),
                             round(80 * math.sin(code * math.pi / 2)))
    window_i, window_q = window[:, 0], window[:, 1]
    sums_i, sums_q = model.segment_sums(window_i, window_q, UW)
    assert set(sums_i[d]) == {320} and set(sums_q[d]) == {0}

    metrics = [model.correlate(window, UW, d, b)[2] for b in range(model.BINS)]
    assert metrics[0] == max(metrics)
    assert metrics.count(metrics[0]) == 1
    assert model.search(window, UW) == (metrics[0], d, 0)


def test_vector_search_matches_scalar_correlation():
    rng = np.random.default_rng(5)
    window = rng.integers(-128, 128, (model.window_samples(64), 2))
    total_i, total_q = model.correlations(window[:, 0], window[:, 1], UW)
    for h, b in zip(rng.integers(0, 512, 40), rng.integers(0, 32, 40)):
        c_i, c_q, _ = model.correlate(window, UW, int(h), int(b))
        assert (c_i, c_q) == (total_i[h, b], total_q[h, b])


def test_peak_order_follows_passes_and_lowest_bin():
    metrics = np.zeros((512, 32), dtype=int)
    metrics[10, 9] = 500
    metrics[5, 20] = 500
    assert model.select_peak(metrics, 8) == (500, 10, 9)
    assert model.select_peak(metrics, 4) == (500, 10, 9)
    assert model.select_peak(metrics, 32) == (500, 5, 20)

    metrics[10, 8] = 500
    assert model.select_peak(metrics, 8) == (500, 10, 8)

    metrics[400, 31] = 501
    assert model.select_peak(metrics, 8) == (501, 400, 31)


# ---------------------------------------------------------------- estimator
def test_cordic_tables_follow_their_formulas():
    assert model.CORDIC_STEPS == tuple(round(65536 * math.atan(2.0 ** -i) / (2 * math.pi))
                                       for i in range(14))
    assert model.QUARTER_SINE == tuple(round(256 * math.sin(2 * math.pi * k / 64))
                                       for k in range(17))


# The CORDIC has no guard bits, so its error grows as the vector shrinks.
@pytest.mark.parametrize("x, y, tolerance", [
    (1 << 20, 0, 4), (0, 1 << 20, 4), (-(1 << 20), 0, 4), (0, -(1 << 20), 4),
    (1 << 20, 1 << 20, 4), (-(1 << 20), 1 << 20, 4), (-(1 << 20), -(1 << 20), 4),
    (1 << 20, -(1 << 20), 4), (8_000_000, 3_000_000, 4), (-5_000_000, 7_500_000, 4),
    (-16_000_000, -20, 4), (123_456, -4_567_890, 4),
    (320, 0, 128), (0, -300, 128), (-250, 180, 128), (200, 200, 128), (-511, -3, 128),
])
def test_cordic_angle_of_known_vectors(x, y, tolerance):
    expected = round(65536 * math.atan2(y, x) / (2 * math.pi)) % 65536
    difference = (model.angle(x, y) - expected + 32768) % 65536 - 32768
    assert abs(difference) <= tolerance


@pytest.mark.parametrize("offset_bins", [-15.7, -8.2, -3.3, 0.0, 0.4, 7.8, 14.6])
def test_frequency_close_to_true_offset(offset_bins):
    window, _ = make_window(536, 150, offset_bins, noise=10.0, seed=3)
    result = model.run_burst(window, UW, 1000, 536)
    assert result.status.detected
    assert abs(result.status.frequency - offset_bins * 512) <= 40


# Bin 16 stands for both -1/8 and +1/8 turn per symbol, and the pair turn
# of the pilot blocks tells them apart.
def test_pair_turn_decides_the_sign_of_bin_16_alone():
    step = (3_000_000, -400_000)
    for bin_number in range(model.BINS):
        below = model.frequency(*step, bin_number, -1)
        above = model.frequency(*step, bin_number, 0)
        assert above - below == (16384 if bin_number == 16 else 0)


def test_burst_just_below_the_upper_end_is_estimated_with_its_sign():
    window, data = make_window(128, 100, 0.1235 * 128, noise=2.0, amplitude=100.0)
    result = model.run_burst(window, UW, 1200, 128)
    assert (result.status.detected, result.status.timing, result.status.bin) == (True, 100, 16)
    assert abs(result.status.frequency - 8094) <= 8
    assert [model.decide(y_i, y_q) for _, y_i, y_q in result.symbols] == data


@pytest.mark.parametrize("length", [64, 77, 300, 536])
@pytest.mark.parametrize("offset_bins", [-16.0, -15.9, -15.6, 15.6, 15.9, 15.99])
def test_bursts_at_either_end_of_the_range(length, offset_bins):
    window, data = make_window(length, 230, offset_bins, noise=2.0, amplitude=100.0, seed=4)
    result = model.run_burst(window, UW, 1200, length)
    assert result.status.detected
    assert result.status.timing == 230
    assert abs(result.status.frequency - offset_bins * 512) <= 40
    assert [model.decide(y_i, y_q) for _, y_i, y_q in result.symbols] == data


# ---------------------------------------------------------------- output
def test_missed_burst_sends_nothing():
    rng = np.random.default_rng(9)
    window = np.round(rng.normal(0.0, 12.0, (model.window_samples(100), 2))).astype(int)
    result = model.run_burst(window, UW, 1000, 100)
    assert not result.status.detected
    assert result.symbols == []
    assert result.status.frequency == 0


@pytest.mark.parametrize("length, last_size", [(64, 4), (77, 1), (535, 3), (536, 4)])
def test_transfers_hold_four_symbols_of_one_direction(length, last_size):
    window, _ = make_window(length, 20, 1.0)
    result = model.run_burst(window, UW, 1000, length)
    groups = model.transfers(result.symbols, length)
    middle = 32 * (length // 64)
    assert sum(len(values) for _, values in groups) == length
    assert all(len(values) == 4 for first, values in groups if first < middle)
    assert len(groups[-1][1]) == last_size
