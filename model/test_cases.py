# ============================================================================
# test_cases.py
# Committed test cases against their generator and the model
# ============================================================================

import filecmp
import pathlib

import numpy as np
import pytest

import acq_model as model
import generate_cases

CASES = sorted(path.name for path in generate_cases.CASES_FOLDER.iterdir() if path.is_dir())
WIDTHS = {"config": 16, "ingress": 25, "descriptors": 24, "status": 16, "symbols": 12, "pre_symbols": 12,
          "offsets": 8, "codes": 7}


def read_hex(folder, name):
    path = folder / f"{name}.hex"
    if not path.exists():
        return []
    lines = path.read_text().split("\n")
    assert lines[-1] == ""
    for line in lines[:-1]:
        assert len(line) == WIDTHS[name] and all(digit in "0123456789abcdef" for digit in line)
    return [int(line, 16) for line in lines[:-1]]


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def carrier_beats(ingress):
    beats = {}
    for line, value in enumerate(ingress):
        if value >> 96:
            carrier = (value >> 88) & 0xFF
            time = (value >> 64) & 0xFFFFFF
            assert time & 3 == 0
            if carrier in beats:
                assert time == (beats[carrier][-1][1] + 4) & 0xFFFFFF
            beats.setdefault(carrier, []).append((line, time, value & ((1 << 64) - 1)))
    return beats


def descriptor_window(beats, entry):
    line = entry >> 64
    word = entry & ((1 << 64) - 1)
    start = word & 0xFFFFFC
    length = (word >> 24) & 0x3FF
    carrier = (word >> 34) & 0xFF
    stream = [beat for beat in beats[carrier] if beat[0] >= line]
    first = next(position for position, beat in enumerate(stream) if beat[1] == start)
    window = []
    for _, _, data in stream[first:first + 2 * model.slot_words(length)]:
        for field in range(4):
            sample = (data >> (16 * field)) & 0xFFFF
            window.append((signed(sample & 0xFF, 8), signed(sample >> 8, 8)))
    return window


# ---------------------------------------------------------------- generator
def test_committed_cases_match_generator(tmp_path):
    for case in generate_cases.all_cases():
        generate_cases.write_case(case, tmp_path)
    assert sorted(path.name for path in tmp_path.iterdir()) == CASES
    for name in CASES:
        comparison = filecmp.dircmp(tmp_path / name, generate_cases.CASES_FOLDER / name)
        assert not comparison.left_only and not comparison.right_only
        _, mismatch, errors = filecmp.cmpfiles(tmp_path / name, generate_cases.CASES_FOLDER / name,
                                               comparison.common_files, shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch} {errors}"


# ---------------------------------------------------------------- decode and replay
@pytest.mark.parametrize("name", CASES)
def test_case_replays_through_model(name):
    folder = generate_cases.CASES_FOLDER / name
    config = read_hex(folder, "config")
    ingress = read_hex(folder, "ingress")
    descriptors = read_hex(folder, "descriptors")
    status = read_hex(folder, "status")
    symbols = read_hex(folder, "symbols") + read_hex(folder, "pre_symbols")
    assert len(config) == 16
    assert config[3:7] == [len(ingress), len(descriptors), len(status), len(read_hex(folder, "symbols"))]
    assert config[14:16] == [len(read_hex(folder, "offsets")), len(read_hex(folder, "codes"))]
    beats = carrier_beats(ingress)

    expected = {(value >> 44) & 0xFFFF: value for value in status}
    soft = {}
    for value in symbols:
        soft.setdefault((value >> 30) & 0xFFFF, []).append(value)

    uw = model.uw_codes(config[0])
    replayed = 0
    previous_line = 0
    for entry in descriptors:
        line = entry >> 64
        assert line >= previous_line
        previous_line = line
        word = entry & ((1 << 64) - 1)
        length = (word >> 24) & 0x3FF
        tag = (word >> 42) & 0xFFFF
        if tag not in expected and tag not in soft:
            continue
        window = descriptor_window(beats, entry)
        result = model.run_burst(window, uw, config[1], length)
        if tag in expected:
            value = expected[tag]
            assert bool(value >> 60) == result.status.detected
            assert (value >> 30) & 0x3FFF == result.status.peak
            assert (value >> 21) & 0x1FF == result.status.timing
            assert (value >> 16) & 0x1F == result.status.bin
            assert signed(value & 0xFFFF, 16) == result.status.frequency
        if result.status.detected:
            decoded = sorted(((value >> 20) & 0x3FF, signed((value >> 10) & 0x3FF, 10),
                              signed(value & 0x3FF, 10)) for value in soft.get(tag, []))
            assert decoded == result.symbols
        replayed += 1
    assert replayed >= len(status)


# ---------------------------------------------------------------- sent offsets and codes
# The testbench holds a clean burst's F and decisions to these files, so they
# are checked against the stream without the model's estimator: each step
# from one on-time sample to the next, turned back by the sent offset, lies
# nearest the axis point that the two sent codes give.
@pytest.mark.parametrize("name", [name for name in CASES
                                  if (generate_cases.CASES_FOLDER / name / "offsets.hex").exists()])
def test_sent_codes_and_offsets_match_stream(name):
    folder = generate_cases.CASES_FOLDER / name
    beats = carrier_beats(read_hex(folder, "ingress"))
    descriptors = {(entry >> 42) & 0xFFFF: entry for entry in read_hex(folder, "descriptors")}
    timing = {(value >> 44) & 0xFFFF: (value >> 21) & 0x1FF for value in read_hex(folder, "status")}
    codes = {}
    for value in read_hex(folder, "codes"):
        codes.setdefault(value >> 12, {})[(value >> 2) & 0x3FF] = value & 3

    offsets = read_hex(folder, "offsets")
    assert offsets
    for value in offsets:
        tag = value >> 16
        frequency = signed(value & 0xFFFF, 16)
        assert -8192 <= frequency < 8192
        length = (descriptors[tag] >> 24) & 0x3FF
        sent = [codes[tag][n] for n in range(length)]
        assert all(sent[n] == 0 for n in range(length) if n % model.PILOT_PERIOD < model.PILOT_SYMBOLS)

        window = descriptor_window(beats, descriptors[tag])
        on_time = [complex(*window[model.symbol_sample(timing[tag], n)]) for n in range(length)]
        turn = np.exp(-2j * np.pi * frequency / 65536)
        for n in range(length - 1):
            step = on_time[n + 1] * np.conj(on_time[n]) * turn
            decided = int(np.round(np.angle(step) / (np.pi / 2))) % 4
            assert decided == (sent[n + 1] - sent[n]) % 4, f"{name}: tag {tag:04x} symbol {n + 1}"
