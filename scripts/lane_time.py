#!/usr/bin/env python3
# ============================================================================
# lane_time.py
# Lane time per burst measured on the testbench
# ============================================================================

import argparse
import os
import pathlib
import re
import statistics
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import generate_cases as cases  # noqa: E402

NUM_LANES = 8
PERIOD_NS = 1.0


# ---------------------------------------------------------------- traffic
def single(uw, length):
    carriers = cases.full_rate_carriers([0x21], 0x123400, 8.0)
    bursts = [cases.Burst(carriers[0], cases.FIRST_OPEN_BEAT, length, 200, 3.2)]
    last = cases.FIRST_OPEN_BEAT + 2 * cases.model.slot_words(length)
    return cases.Case(f"single_{length}", 201, f"one burst of L = {length}", carriers, bursts,
                      cases.PATTERN_CYCLES * last, uw)


# Carrier k opens its windows k/8 of the spacing after carrier 0, so the
# lanes finish one after another and seldom meet at the symbol port.
def staggered(uw, length):
    carriers = cases.full_rate_carriers([0x30, 0x31, 0x32, 0x33, 0x34, 0x35, 0x36, 0x37], 0x234500, 8.0)
    spacing = cases.spacing_beats(length)
    bursts = []
    for k, carrier in enumerate(carriers):
        first = cases.FIRST_OPEN_BEAT + k * spacing // NUM_LANES
        for round_number in range(3):
            bursts.append(cases.Burst(carrier, first + spacing * round_number, length, 100 + 40 * k,
                                      1.5 * k - 6.0))
    last = max(burst.last_beat() for burst in bursts) + 1
    return cases.Case(f"staggered_{length}", 202 + length, f"staggered envelope, L = {length}", carriers,
                      bursts, cases.PATTERN_CYCLES * last, uw)


# ---------------------------------------------------------------- measurement
# The bench prints LANE_BUSY whenever a poll reads a new value, in ps. A
# lane's time is taken from the poll that first sees its bit high to the poll
# that first sees it low, so it carries the poll interval and the boundary
# registers of the dispatch.
def busy_spans(log_text):
    spans = []
    previous = 0
    rise = {}
    for match in re.finditer(r"^(\d+) LANE_BUSY ([0-9a-f]+)$", log_text, re.M):
        time_ns = int(match.group(1)) / 1000.0
        value = int(match.group(2), 16)
        for lane in range(NUM_LANES):
            now = (value >> lane) & 1
            before = (previous >> lane) & 1
            if now and not before:
                rise[lane] = time_ns
            elif before and not now and lane in rise:
                spans.append((time_ns - rise.pop(lane)) / PERIOD_NS)
        previous = value
    return spans


def run_bench(bench, test, case, seed):
    command = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", str(bench),
               "+verilator+seed+1", f"+test={test}", f"+seed={seed}", f"+period_ns={PERIOD_NS:g}", "+verbose"]
    if case:
        command += [f"+case={case}", "+port_ready"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        tail = "\n".join(lines[-8:])
        raise SystemExit(f"lane_time: run {test} {case or ''} did not pass:\n{tail}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Measure the lane time per burst on the testbench.")
    parser.add_argument("--bench", type=pathlib.Path, required=True, help="the Verilator bench binary")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "lane_time")
    arguments = parser.parse_args()

    if not arguments.bench.is_file():
        raise SystemExit(f"lane_time: no bench binary at {arguments.bench}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    cases_root = ROOT / "tests" / "cases"
    if not cases_root.is_dir():
        raise SystemExit("lane_time: no tests/cases folder")

    uw = cases.pick_unique_word(7)
    traffic = []
    for case in [single(uw, 64), single(uw, 300), single(uw, 536), staggered(uw, 64), staggered(uw, 536)]:
        cases.write_case(case, arguments.out)
        relative = os.path.relpath(arguments.out / case.name, cases_root)
        traffic.append((case.description, case.bursts[0].length, "timing", relative, 1))
    traffic.append(("aligned envelope, case short", 64, "timing", "short", 1))
    traffic.append(("aligned envelope, case workload", 536, "timing", "workload", 1))
    traffic.append(("run short, port stalls", 64, "short", None, 3))
    traffic.append(("run workload, port stalls", 536, "workload", None, 1))

    # 8G/T is the capacity ratio of envelope traffic, G = 2L + 512 samples.
    print(f"{'traffic':<34} {'L':>4} {'bursts':>6} {'T min':>7} {'T mean':>7} {'T max':>7} {'8G/T':>6}")
    for description, length, test, case, seed in traffic:
        log_text = run_bench(arguments.bench, test, case, seed)
        (arguments.out / f"{test}_{pathlib.Path(case or test).name}.log").write_text(log_text)
        spans = busy_spans(log_text)
        if not spans:
            raise SystemExit(f"lane_time: no lane busy span in run {test} {case or ''}")
        mean = statistics.mean(spans)
        ratio = 8 * (2 * length + 512) / mean
        print(f"{description:<34} {length:>4} {len(spans):>6} {min(spans):>7.0f} {mean:>7.0f} {max(spans):>7.0f} "
              f"{ratio:>6.2f}")


if __name__ == "__main__":
    main()
