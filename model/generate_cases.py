#!/usr/bin/env python3
# ============================================================================
# generate_cases.py
# Test cases for the top-level testbench
# ============================================================================

import argparse
import pathlib
import shutil
from dataclasses import dataclass

import numpy as np

import acq_model as model

# ---------------------------------------------------------------- stream plan
TIME_MASK           = (1 << 24) - 1
PATTERN_CYCLES      = 8
BEAT_SAMPLES        = 4
FIRST_OPEN_BEAT     = 75
DESCRIPTOR_LEAD     = 300
AMPLITUDE_RANGE     = (60.0, 90.0)
THRESHOLD           = 1000
SLOT_TIMEOUT        = 1024
FREQUENCY_TOLERANCE = 256

# A clean burst has this amplitude on a carrier with at most this noise, so
# its on-time samples lie at least 8.8 standard deviations from a decision
# boundary and the testbench can hold F and the decisions to what was sent.
CLEAN_AMPLITUDE     = 100.0
CLEAN_NOISE         = 8.0

CASES_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class Carrier:
    number:    int
    slot:      int
    time_base: int
    noise:     float = 12.0
    stop_beat: int = 1 << 30


@dataclass
class Burst:
    carrier:    Carrier
    open_beat:  int
    length:     int
    d:          int
    bins:       float
    outcome:    str = "done"
    has_uw:     bool = True
    exact_bin:  bool = False
    clean:      bool = False
    line:       int = -1
    start_bits: int = 0
    spare_bits: int = 0
    tag:        int = 0
    amplitude:  float = 0.0
    phase:      float = 0.0
    codes:      list = None
    result:     object = None

    def window_start(self):
        return (self.carrier.time_base + BEAT_SAMPLES * self.open_beat) & TIME_MASK

    def open_line(self):
        return PATTERN_CYCLES * self.open_beat + self.carrier.slot

    def last_beat(self):
        return self.open_beat + 2 * model.slot_words(self.length) - 1

    def expected_bin(self):
        return int(round(self.bins)) % model.BINS

    def true_frequency(self):
        return int(round(512 * self.bins))


@dataclass
class Case:
    name:        str
    seed:        int
    description: str
    carriers:    list
    bursts:      list
    lines:       int
    uw:          list
    threshold:   int = THRESHOLD
    timeout:     int = SLOT_TIMEOUT
    reset_line:  int = 0


# ---------------------------------------------------------------- unique words
def autocorrelation_sidelobe(codes):
    values = np.array([1j ** c for c in codes])
    return max(abs(np.sum(values[lag:] * np.conj(values[:-lag]))) for lag in range(1, len(codes)))


def pick_unique_word(seed):
    rng = np.random.default_rng(seed)
    best = None
    for _ in range(256):
        codes = [int(c) for c in rng.integers(0, 4, model.UW_SYMBOLS)]
        score = autocorrelation_sidelobe(codes)
        if best is None or score < best[0]:
            best = (score, codes)
    return best[1]


# ---------------------------------------------------------------- bursts on air
def burst_codes(uw, length, rng):
    codes = list(uw)
    for n in range(length):
        if n % model.PILOT_PERIOD < model.PILOT_SYMBOLS:
            codes.append(0)
        else:
            codes.append(int(rng.integers(0, 4)))
    return codes


def burst_waveform(codes, amplitude, offset, phase):
    # On-time sample of symbol i at offset 2i, and the mean of neighbours between them.
    symbols = np.array([1j ** c for c in codes])
    following = np.append(symbols[1:], 0)
    waveform = np.empty(2 * len(symbols), dtype=complex)
    waveform[0::2] = symbols
    waveform[1::2] = (symbols + following) / 2
    t = np.arange(waveform.size)
    return amplitude * waveform * np.exp(1j * (np.pi * offset * t + phase))


def carrier_streams(case, rng):
    streams = {}
    beats = max([case.lines // PATTERN_CYCLES + 1] + [burst.last_beat() + 1 for burst in case.bursts])
    for carrier in case.carriers:
        signal = np.zeros(BEAT_SAMPLES * beats, dtype=complex)
        occupied = []
        for burst in case.bursts:
            if burst.carrier is not carrier or not burst.has_uw:
                continue
            first = BEAT_SAMPLES * burst.open_beat + burst.d
            span = 2 * (model.UW_SYMBOLS + burst.length)
            for start, end in occupied:
                if first < end and start < first + span:
                    raise ValueError(f"{case.name}: bursts overlap on carrier {carrier.number}")
            occupied.append((first, first + span))
            codes = burst_codes(case.uw, burst.length, rng)
            burst.codes = codes[model.UW_SYMBOLS:]
            signal[first:first + span] += burst_waveform(codes, burst.amplitude,
                                                         burst.bins / 128, burst.phase)
        noise = rng.normal(0.0, carrier.noise, (2, signal.size))
        samples = np.stack([signal.real + noise[0], signal.imag + noise[1]], axis=1)
        streams[carrier.number] = np.clip(np.round(samples), -128, 127).astype(np.int64)
    return streams


# ---------------------------------------------------------------- expected results
def evaluate(case, streams):
    for burst in case.bursts:
        if burst.outcome not in ("done", "aborted"):
            continue
        if burst.last_beat() >= burst.carrier.stop_beat:
            raise ValueError(f"{case.name}: tag {burst.tag:04x} window outlives its carrier")
        first = BEAT_SAMPLES * burst.open_beat
        window = streams[burst.carrier.number][first:first + 8 * model.slot_words(burst.length)]
        if len(window) < 8 * model.slot_words(burst.length):
            raise ValueError(f"{case.name}: tag {burst.tag:04x} window runs past the stream")
        burst.result = model.run_burst(window, case.uw, case.threshold, burst.length)
        status = burst.result.status
        if burst.has_uw:
            # Neighbouring bins differ by under 1 dB, so noise may pick one unless the plan needs the bin.
            # The testbench holds a clean burst's F and decisions to what was sent, so they are not
            # judged here against the model.
            bin_error = (status.bin - burst.expected_bin() + 16) % model.BINS - 16
            frequency_error = status.frequency - burst.true_frequency()
            found = (status.detected and status.timing == burst.d
                     and abs(bin_error) <= (0 if burst.exact_bin else 1)
                     and (burst.clean or abs(frequency_error) <= FREQUENCY_TOLERANCE))
        else:
            found = not status.detected
        if not found:
            raise ValueError(f"{case.name}: tag {burst.tag:04x} gives {status}, "
                             f"planned d {burst.d} bin {burst.expected_bin()}")


# ---------------------------------------------------------------- hex files
def pack_samples(samples):
    value = 0
    for i, (sample_i, sample_q) in enumerate(samples):
        value |= ((int(sample_i) & 0xFF) | ((int(sample_q) & 0xFF) << 8)) << (16 * i)
    return value


def ingress_lines(case, streams, rng):
    by_slot = {carrier.slot: carrier for carrier in case.carriers}
    lines = []
    for cycle in range(case.lines):
        carrier = by_slot.get(cycle % PATTERN_CYCLES)
        beat = cycle // PATTERN_CYCLES
        if carrier is not None and beat < carrier.stop_beat:
            time = (carrier.time_base + BEAT_SAMPLES * beat) & TIME_MASK
            samples = streams[carrier.number][BEAT_SAMPLES * beat:BEAT_SAMPLES * (beat + 1)]
            value = (1 << 96) | (carrier.number << 88) | (time << 64) | pack_samples(samples)
        else:
            # Idle cycles carry a random payload with valid low, which the block must ignore.
            junk_time = int(rng.integers(0, 1 << 22)) << 2
            value = (int(rng.integers(0, 256)) << 88) | (junk_time << 64) | int(rng.integers(0, 1 << 63))
        lines.append(f"{value:025x}")
    return lines


def descriptor_word(start, length, carrier, tag, spare_bits):
    return start | (length << 24) | (carrier << 34) | (tag << 42) | (spare_bits << 58)


def descriptor_lines(case):
    entries = []
    for burst in case.bursts:
        word = descriptor_word(burst.window_start() | burst.start_bits, burst.length,
                               burst.carrier.number, burst.tag, burst.spare_bits)
        entries.append((burst.line, word))
    entries.sort(key=lambda entry: entry[0])
    return [f"{line:08x}{word:016x}" for line, word in entries]


def status_line(tag, status):
    value = ((int(status.detected) << 60) | (tag << 44) | (status.peak << 30)
             | (status.timing << 21) | (status.bin << 16) | (status.frequency & 0xFFFF))
    return f"{value:016x}"


def offset_lines(bursts):
    return [f"{burst.tag:04x}{burst.true_frequency() & 0xFFFF:04x}" for burst in bursts]


def code_lines(bursts):
    return [f"{(burst.tag << 12) | (index << 2) | code:07x}"
            for burst in bursts for index, code in enumerate(burst.codes)]


def symbol_lines(tag, symbols):
    lines = []
    for index, value_i, value_q in symbols:
        value = (tag << 30) | (index << 20) | ((value_i & 0x3FF) << 10) | (value_q & 0x3FF)
        lines.append(f"{value:012x}")
    return lines


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


# ---------------------------------------------------------------- case assembly
def assign_defaults(case, rng):
    tags = rng.choice(np.arange(1, 1 << 16), size=len(case.bursts), replace=False)
    for burst, tag in zip(case.bursts, tags):
        burst.tag = int(tag)
        burst.amplitude = float(rng.uniform(*AMPLITUDE_RANGE))
        burst.phase = float(rng.uniform(0.0, 2 * np.pi))
        if burst.line < 0:
            burst.line = burst.open_line() - DESCRIPTOR_LEAD
        if burst.clean:
            if burst.carrier.noise > CLEAN_NOISE:
                raise ValueError(f"{case.name}: tag {burst.tag:04x} is too noisy to be clean")
            burst.amplitude = CLEAN_AMPLITUDE


def write_case(case, folder):
    rng = np.random.default_rng(case.seed)
    assign_defaults(case, rng)
    case.bursts.sort(key=lambda burst: burst.line)
    streams = carrier_streams(case, rng)
    evaluate(case, streams)

    done = [burst for burst in case.bursts if burst.outcome == "done"]
    detected = [burst for burst in done if burst.result.status.detected]
    status = [status_line(burst.tag, burst.result.status) for burst in done]
    symbols = [line for burst in detected for line in symbol_lines(burst.tag, burst.result.symbols)]
    ingress = ingress_lines(case, streams, rng)
    descriptors = descriptor_lines(case)
    clean = [burst for burst in done if burst.clean]
    offsets = offset_lines(clean)
    codes = code_lines(clean)

    config = [
        model.uw_register(case.uw),
        case.threshold,
        case.timeout,
        len(ingress),
        len(descriptors),
        len(status),
        len(symbols),
        len(done),
        len(done) - len(detected),
        sum(burst.outcome == "late" for burst in case.bursts),
        sum(burst.outcome == "timeout" for burst in case.bursts),
        sum(burst.outcome == "invalid" for burst in case.bursts),
        len(detected),
        case.reset_line,
        len(offsets),
        len(codes),
    ]

    target = folder / case.name
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    write_lines(target / "config.hex", [f"{value:016x}" for value in config])
    write_lines(target / "ingress.hex", ingress)
    write_lines(target / "descriptors.hex", descriptors)
    write_lines(target / "status.hex", status)
    write_lines(target / "symbols.hex", symbols)
    if clean:
        write_lines(target / "offsets.hex", offsets)
        write_lines(target / "codes.hex", codes)

    if case.reset_line:
        earlier = [burst for burst in case.bursts if burst.outcome == "aborted"
                   and PATTERN_CYCLES * burst.last_beat() + burst.carrier.slot < case.reset_line
                   and burst.result.status.detected]
        write_lines(target / "pre_symbols.hex",
                    [line for burst in earlier for line in symbol_lines(burst.tag, burst.result.symbols)])

    write_lines(target / "case.txt", describe(case))
    return len(ingress), len(descriptors), len(status), len(symbols)


def describe(case):
    text = ["Generated by model/generate_cases.py, do not edit.", ""]
    text.append(case.description)
    text.append("")
    text.append("tag   carrier  start   L    d    bin  offset   line   outcome")
    for burst in case.bursts:
        text.append(f"{burst.tag:04x}  {burst.carrier.number:02x}       {burst.window_start():06x}  "
                    f"{burst.length:<4} {burst.d:<4} {burst.expected_bin():<4} {burst.bins:+7.2f}  "
                    f"{burst.line:<6} {burst.outcome}{'' if burst.has_uw else ', no unique word'}"
                    f"{', clean' if burst.clean else ''}")
    return text


# ---------------------------------------------------------------- helpers for plans
def full_rate_carriers(numbers, time_base, noise):
    return [Carrier(number, slot, time_base, noise) for slot, number in enumerate(numbers)]


def random_bins(rng):
    return float(rng.integers(-16, 16) + rng.uniform(-0.3, 0.3))


def spacing_beats(length):
    return -(-(2 * length + 512) // BEAT_SAMPLES)


def following_d(rng, previous_d, spacing_samples, length):
    lowest = max(0, previous_d + 2 * (model.UW_SYMBOLS + length) - spacing_samples)
    return int(rng.integers(lowest, 512))


# ---------------------------------------------------------------- cases
def case_workload(uw):
    rng = np.random.default_rng(101)
    carriers = full_rate_carriers([0x00, 0x01, 0x02, 0x05, 0x2A, 0x55, 0x80, 0xFF], 0x35A2C0, 14.0)
    bursts = []
    spacing = spacing_beats(536)
    for carrier in carriers:
        d = int(rng.integers(0, 512))
        for round_number in range(3):
            if round_number:
                d = following_d(rng, d, BEAT_SAMPLES * spacing, 536)
            bursts.append(Burst(carrier, FIRST_OPEN_BEAT + spacing * round_number, 536, d, random_bins(rng)))
    bursts.sort(key=lambda burst: burst.open_line())
    last = FIRST_OPEN_BEAT + 2 * spacing + 2 * model.slot_words(536)
    return Case("workload", 1, "Sustained workload: eight carriers of 125 Msample/s at full ingress rate, "
                "three aligned 536-symbol bursts each, spaced 2L + 512 samples. No burst is dropped.",
                carriers, bursts, PATTERN_CYCLES * last, uw)


def case_edges(uw):
    carriers = full_rate_carriers([0x00, 0x01, 0x10, 0x20, 0x40, 0x80, 0xFF, 0x7F], 0x0F1230, 8.0)
    c = carriers
    bursts = [
        Burst(c[0], FIRST_OPEN_BEAT, 536, 0, 0.1, exact_bin=True),
        Burst(c[1], FIRST_OPEN_BEAT, 536, 511, -0.9, exact_bin=True),
        Burst(c[2], FIRST_OPEN_BEAT, 64, 0, 15.1, exact_bin=True),
        Burst(c[2], FIRST_OPEN_BEAT + 160, 64, 511, -15.9, exact_bin=True),
        Burst(c[2], FIRST_OPEN_BEAT + 320, 77, 300, 7.3),
        Burst(c[3], FIRST_OPEN_BEAT, 77, 511, -16.0, exact_bin=True),
        Burst(c[3], FIRST_OPEN_BEAT + spacing_beats(77) + 16, 66, 0, -1.0, exact_bin=True),
        Burst(c[4], FIRST_OPEN_BEAT, 100, 0, 0.0, has_uw=False),
        Burst(c[4], FIRST_OPEN_BEAT + spacing_beats(100), 535, 256, 1.1),
        Burst(c[5], FIRST_OPEN_BEAT, 536, 255, 15.0, exact_bin=True, start_bits=3, spare_bits=0x2A),
        Burst(c[6], FIRST_OPEN_BEAT, 300, 1, 2.4),
        Burst(c[6], FIRST_OPEN_BEAT + spacing_beats(300), 64, 510, -2.2),
        Burst(c[7], FIRST_OPEN_BEAT, 65, 100, 8.0),
        Burst(c[7], FIRST_OPEN_BEAT + spacing_beats(65), 67, 411, -8.0),
        Burst(c[7], FIRST_OPEN_BEAT + spacing_beats(65) + spacing_beats(67), 128, 3, 3.0),
    ]

    # Offsets of 0.119 to 0.1249 turn per symbol either way, next to the ends
    # of the search range, all found in bins 15, 16 and 17
    edge_open = max(burst.last_beat() for burst in bursts) + 1
    for number, turns in enumerate((0.119, -0.1215, 0.1235, -0.1249, -0.119, 0.1215, -0.1235, 0.1249)):
        bursts.append(Burst(c[number], edge_open, 128, 37 + 61 * number, 128 * turns, clean=True))
    last = max(burst.last_beat() for burst in bursts) + 1
    return Case("edges", 2, "Edges of the search and of the burst length: d = 0, 1, 510 and 511, "
                "bins 0, 15, 16 and 31, L = 64, 65, 66, 67, 77, 535 and 536, and a window "
                "with noise only, which is missed and sends no symbols. One descriptor carries "
                "ones in start bits 1:0 and in the ignored bits 63:58. Eight clean bursts have "
                "offsets of 0.119 to 0.1249 turn per symbol either way, and their F and "
                "decisions are held to the sent offset and codes.",
                carriers, bursts, PATTERN_CYCLES * last, uw)


def case_short(uw):
    rng = np.random.default_rng(103)
    carriers = full_rate_carriers([0x03, 0x04, 0x08, 0x0C, 0x30, 0x31, 0x90, 0xA5], 0x7FFE00, 12.0)
    bursts = []
    spacing = spacing_beats(64)
    for carrier in carriers:
        d = int(rng.integers(0, 512))
        for round_number in range(4):
            if round_number:
                d = following_d(rng, d, BEAT_SAMPLES * spacing, 64)
            bursts.append(Burst(carrier, FIRST_OPEN_BEAT + spacing * round_number, 64, d, random_bins(rng)))
    bursts.sort(key=lambda burst: burst.open_line())
    last = FIRST_OPEN_BEAT + 3 * spacing + 2 * model.slot_words(64)
    return Case("short", 3, "Shortest bursts at full ingress rate: eight carriers, four rounds of "
                "64-symbol bursts spaced 2L + 512 = 640 samples. No burst is dropped.",
                carriers, bursts, PATTERN_CYCLES * last, uw)


def case_envelope(uw):
    rng = np.random.default_rng(104)
    carriers = full_rate_carriers([0x06, 0x07, 0x09, 0x0A, 0x40, 0x41, 0xC0, 0xC1], 0x200000, 12.0)
    bursts = []
    for carrier in carriers:
        d0 = int(rng.integers(0, 320))
        d1 = int(rng.integers(max(192, d0 - 128), 512))
        d2 = int(rng.integers(max(192, d1 - 128), 512))
        d3 = int(rng.integers(0, 512))
        bursts.append(Burst(carrier, FIRST_OPEN_BEAT, 64, d0, random_bins(rng)))
        bursts.append(Burst(carrier, FIRST_OPEN_BEAT + 80, 64, d1, random_bins(rng)))
        bursts.append(Burst(carrier, FIRST_OPEN_BEAT + 160, 64, d2, random_bins(rng), outcome="late"))
        bursts.append(Burst(carrier, 600, 64, d3, random_bins(rng)))
    bursts.sort(key=lambda burst: burst.open_line())
    last = 600 + 2 * model.slot_words(64)
    return Case("envelope", 4, "Bursts closer than the traffic envelope: on each of eight carriers "
                "three 64-symbol windows open 320 samples apart, so 24 windows need slots at once. "
                "The first two rounds fill the 16 slots and the third round, 8 bursts, is armed only "
                "after its windows opened and is dropped late. A fourth round after the lanes have "
                "finished is served normally.",
                carriers, bursts, PATTERN_CYCLES * last, uw)


def case_late(uw):
    carriers = [Carrier(0x11, 0, 0x4A0000), Carrier(0x12, 1, 0x4A0000), Carrier(0x13, 2, 0x4A0000)]
    c = carriers
    bursts = [
        Burst(c[0], FIRST_OPEN_BEAT, 128, 300, 4.1),
        Burst(c[1], FIRST_OPEN_BEAT, 100, 77, -3.2),
        Burst(c[2], FIRST_OPEN_BEAT + 10, 64, 180, 9.9),
        Burst(c[0], 450, 128, 300, -6.1, outcome="late", line=3800),
        Burst(c[1], 520, 64, 140, 12.2),
    ]
    last = max(burst.last_beat() for burst in bursts) + 1
    return Case("late", 5, "Late descriptor: after the burst on carrier 11 has been served from "
                "slot 0, whose words still hold its unique word, a second descriptor for "
                "carrier 11 arrives 100 samples after its window opened. It is dropped late and "
                "no symbol leaves under its tag. A later burst on carrier 12 is served normally.",
                carriers, bursts, PATTERN_CYCLES * last, uw)


def case_timeout(uw):
    carriers = full_rate_carriers([0x21, 0x22, 0x23, 0x24, 0x25, 0x26, 0x66], 0x612340, 12.0)
    stopping = carriers[6]
    stopping.stop_beat = FIRST_OPEN_BEAT + 100
    ghost = Carrier(0xC8, 7, 0x612340)
    c = carriers
    bursts = [
        Burst(ghost, 200, 100, 0, 0.0, outcome="timeout", has_uw=False, line=100),
        Burst(stopping, FIRST_OPEN_BEAT, 200, 150, 2.0, outcome="timeout"),
        Burst(c[0], FIRST_OPEN_BEAT, 100, 10, 6.2),
        Burst(c[1], FIRST_OPEN_BEAT, 100, 200, -4.1),
        Burst(c[2], FIRST_OPEN_BEAT, 100, 400, 11.0),
        Burst(c[3], FIRST_OPEN_BEAT, 100, 33, -11.0),
        Burst(c[4], 250, 64, 99, 1.0),
        Burst(c[5], 250, 64, 450, -0.2),
    ]
    last = max(burst.last_beat() for burst in bursts if burst.outcome == "done") + 1
    return Case("timeout", 6, "Slot timeout with SLOT_TIMEOUT = 64 cycles: a descriptor names carrier c8, "
                "which never streams, and carrier 66 stops 100 beats into its window. Both are dropped "
                "by the timeout. The other bursts, two of them in the freed slots, are served normally.",
                carriers, bursts, PATTERN_CYCLES * last, uw, timeout=64)


def case_invalid(uw):
    carriers = full_rate_carriers([0x50, 0x51, 0x52, 0x53, 0x54, 0x55], 0x0000C0, 12.0)
    c = carriers
    bursts = [
        Burst(c[0], FIRST_OPEN_BEAT, 64, 64, 1.0),
        Burst(c[1], FIRST_OPEN_BEAT, 128, 128, -2.0),
        Burst(c[2], FIRST_OPEN_BEAT, 250, 256, 5.0),
        Burst(c[3], FIRST_OPEN_BEAT + 20, 99, 500, -7.0),
    ]
    # Real bursts sit behind the invalid descriptors, so a wrongly armed one would show up.
    bursts.append(Burst(c[4], FIRST_OPEN_BEAT, 63, 50, 3.0, outcome="invalid"))
    bursts.append(Burst(c[5], FIRST_OPEN_BEAT, 537, 50, -3.0, outcome="invalid"))
    bursts.sort(key=lambda burst: burst.open_line())
    last = max(burst.last_beat() for burst in bursts if burst.outcome == "done") + 1
    return Case("invalid", 7, "Descriptor length check: descriptors with L = 63 and L = 537 are "
                "discarded and counted in DESC_INVALID. Their windows hold real bursts. The "
                "four valid bursts around them are served normally.",
                carriers, bursts, PATTERN_CYCLES * last, uw)


def case_reset(uw):
    carriers = full_rate_carriers([0x70, 0x71, 0x72, 0x73, 0x74, 0x75, 0x76, 0x77], 0x3C0000, 12.0)
    c = carriers
    bursts = [
        Burst(c[0], FIRST_OPEN_BEAT, 536, 200, 3.1, outcome="aborted"),
        Burst(c[1], 125, 536, 31, -5.2, outcome="aborted"),
        Burst(c[2], 200, 536, 400, 9.0, outcome="aborted"),
        Burst(c[5], 300, 300, 123, -12.0, outcome="aborted"),
        Burst(c[3], 560, 64, 10, 0.0, outcome="aborted"),
        Burst(c[4], 600, 100, 300, 6.0, outcome="aborted"),
        Burst(c[0], 680, 64, 90, -1.0),
        Burst(c[6], 680, 100, 0, 13.0),
        Burst(c[1], 690, 128, 222, -9.0),
        Burst(c[7], 700, 64, 511, 4.0),
        Burst(c[5], 700, 64, 45, -14.0),
        Burst(c[2], 700, 77, 350, 10.2),
    ]
    reset_line = PATTERN_CYCLES * bursts[0].last_beat() + 725
    last = max(burst.last_beat() for burst in bursts) + 1
    bursts.append(Burst(c[3], 690, 600, 0, 0.0, outcome="invalid", has_uw=False, line=reset_line + 100))
    return Case("reset", 8, "Reset in mid-traffic, used alone with each of the three resets at "
                "config line 13. At the reset the lane of carrier 70 is past its search, the lane "
                "of carrier 71 searches, three windows fill and one slot is armed. No burst has "
                "finished, so every counter is 0 with either reset. These bursts are aborted and "
                "only the bursts of the descriptors presented after the reset are expected. The "
                "first of these, with L = 600, is discarded. The expectations hold when the reset "
                "ends within 256 cycles of line 13.",
                carriers, bursts, PATTERN_CYCLES * last, uw, reset_line=reset_line)


def case_wrap(uw):
    wrap_base = (1 << 24) - BEAT_SAMPLES * 200
    carriers = [
        Carrier(0x30, 0, wrap_base),
        Carrier(0x31, 1, wrap_base),
        Carrier(0x32, 2, (1 << 24) - BEAT_SAMPLES * FIRST_OPEN_BEAT),
        Carrier(0x33, 3, 0x00ABC0),
        Carrier(0x34, 4, 0xFFFFFC),
    ]
    c = carriers
    bursts = [
        Burst(c[0], FIRST_OPEN_BEAT, 300, 400, -3.0),
        Burst(c[1], 220, 64, 222, 6.0),
        Burst(c[2], FIRST_OPEN_BEAT, 100, 12, -10.0),
        Burst(c[3], FIRST_OPEN_BEAT, 128, 480, 0.7),
        Burst(c[4], 100, 200, 5, 15.0),
    ]
    last = max(burst.last_beat() for burst in bursts) + 1
    return Case("wrap", 9, "Sample time wrap: the window of carrier 30 crosses 2^24, the window of "
                "carrier 31 opens just after the wrap on a descriptor presented before it, the "
                "window of carrier 32 starts at time 0 and carrier 34 starts streaming at time "
                "fffffc.",
                carriers, bursts, PATTERN_CYCLES * last, uw)


def case_handover(uw):
    rng = np.random.default_rng(110)
    carriers = full_rate_carriers([0x14, 0x15, 0x16, 0x17, 0x60, 0x61, 0xE0, 0xE1], 0x5D1A40, 12.0)
    bursts = []

    # The third window opens 75 beats (600 lines) after the second is
    # complete. By then the first bursts have sent their 16 transfers each
    # through a port that takes one a line, and no 536-symbol second burst can
    # have sent its 134.
    third_gap = 75
    second_open = FIRST_OPEN_BEAT + spacing_beats(64)
    third_open = second_open + 2 * model.slot_words(536) + third_gap
    for carrier in carriers:
        first_d = int(rng.integers(0, 512))
        second_d = following_d(rng, first_d, BEAT_SAMPLES * spacing_beats(64), 64)
        third_d = following_d(rng, second_d, BEAT_SAMPLES * (third_open - second_open), 536)
        bursts.append(Burst(carrier, FIRST_OPEN_BEAT, 64, first_d, random_bins(rng)))
        bursts.append(Burst(carrier, second_open, 536, second_d, random_bins(rng)))
        bursts.append(Burst(carrier, third_open, 64, third_d, random_bins(rng)))
    bursts.sort(key=lambda burst: burst.open_line())
    last = third_open + 2 * model.slot_words(64)
    return Case("handover", 10, "Back-to-back bursts: on each of eight carriers a 64-symbol, a "
                "536-symbol and a 64-symbol burst. The testbench holds sym_ready low while any "
                "window fills, so every lane is still sending its first burst when the second "
                "window is complete, and its second when the third is complete. Each lane then "
                "takes its next burst from a slot that was full while it was busy. The third "
                "windows open 600 lines after the second are complete, when the first slots are "
                "free again.",
                carriers, bursts, PATTERN_CYCLES * last, uw)


def case_finish(uw):
    rng = np.random.default_rng(111)
    carriers = full_rate_carriers([0x18, 0x19, 0x1A, 0x1B, 0x68, 0x69, 0xE8, 0xE9], 0x2B7F00, 12.0)
    open_beat = 40
    bursts = [Burst(carrier, open_beat, 96, int(rng.integers(0, 512)), random_bins(rng)) for carrier in carriers]
    last = open_beat + 2 * model.slot_words(96)
    return Case("finish", 11, "Bursts that end together: one 96-symbol burst on each of eight carriers, "
                "with all windows complete within eight lines, so that the eight lanes send at once and "
                "their last transfers fall close together. The reset runs take this case again and "
                "again, with a reset near the last transfers or with the last transfer held at the "
                "port. A burst either finishes or is aborted, and its status and symbols are "
                "expected only when its sym_last is taken.",
                carriers, bursts, PATTERN_CYCLES * last, uw)


def all_cases():
    first_uw = pick_unique_word(7)
    second_uw = pick_unique_word(8)
    return [
        case_workload(first_uw),
        case_edges(first_uw),
        case_short(second_uw),
        case_envelope(first_uw),
        case_late(first_uw),
        case_timeout(first_uw),
        case_invalid(second_uw),
        case_reset(first_uw),
        case_wrap(second_uw),
        case_handover(second_uw),
        case_finish(first_uw),
    ]


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_FOLDER)
    parser.add_argument("--only", nargs="*", default=None)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    print(f"{'case':<10} {'ingress':>8} {'desc':>5} {'status':>7} {'symbols':>8}")
    for case in all_cases():
        if arguments.only and case.name not in arguments.only:
            continue
        sizes = write_case(case, arguments.out)
        print(f"{case.name:<10} {sizes[0]:>8} {sizes[1]:>5} {sizes[2]:>7} {sizes[3]:>8}")


if __name__ == "__main__":
    main()
