#!/usr/bin/env python3
"""Unit check of pss_correlator against a bit-exact model of its scores and peak records.

Each case sends PSS bursts through the correlator and compares every sample's score (best power and offset per
NID2) and the whole peak stream with the model. Exit status is 0 only when every case matches.
"""

import argparse
import os
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
MASK = 0xFFFFFFFF
QUEUE_DEPTH = 4

CASES = [
    dict(name="n30_nid1_f3", offsets=5, spacing=16, nid2=1, fidx=3),
    dict(name="n15_nid2_f4", offsets=5, spacing=32, nid2=2, fidx=4),
    dict(name="n30_gaps_enable", offsets=5, spacing=16, nid2=0, fidx=1, gaps=1, enable_from=300),
    dict(name="f3_n15", offsets=3, spacing=32, nid2=0, fidx=0),
    dict(name="empty_tables", offsets=5, spacing=16, nid2=1, fidx=2, threshold=0x7FFFFFFF),
    dict(name="f7_n30", offsets=7, spacing=16, nid2=1, fidx=6),
    dict(name="full_tables", offsets=5, spacing=16, many=True, gap=600, fixed=1, count=19000,
         period_samples=9000, threshold=20000, noise=5.0, seed=41),
    dict(name="noisy_n15", offsets=5, spacing=32, many=True, gap=230, count=6000, period_samples=2400,
         threshold=3000, noise=12.0, seed=5),
]


def pss_time(nid2):
    x = [0, 1, 1, 0, 1, 1, 1]
    for i in range(120):
        x.append((x[i + 4] + x[i]) % 2)
    bins = np.zeros(256, dtype=complex)
    for n in range(127):
        bins[(56 + n - 120) % 256] = 1 - 2 * x[(n + 43 * nid2) % 127]
    symbol = np.fft.ifft(bins)
    return symbol / np.max(np.abs(symbol))


def burst(count, starts, nid2, f_hz, fs, amplitude, rng):
    x = np.zeros((count, 4), dtype=complex)
    gains = amplitude * np.exp(2j * np.pi * rng.random(4)) * (0.6 + 0.4 * rng.random(4))
    symbol = pss_time(nid2)
    for start in starts:
        n = np.arange(start, start + 256)
        x[n, :] += np.outer(symbol * np.exp(2j * np.pi * f_hz * n / fs), gains)
    return x


def stimulus(case):
    count = case.get("count", 1900)
    fs = 7.68e6 if case["spacing"] < 24 else 3.84e6
    offsets = case["offsets"]
    f_hz = -15000.0 + case.get("fidx", 0) * 30000.0 / (offsets - 1)
    rng = np.random.default_rng(case.get("seed", 1))
    if case.get("many"):
        x = np.zeros((count, 4), dtype=complex)
        for start in range(100, count - 400, case["gap"]):
            nid2 = case["fixed"] if "fixed" in case else int(rng.integers(3))
            x += burst(count, [start], nid2, f_hz, fs, float(rng.uniform(5, 40)), rng)
    else:
        period = case.get("period_samples", 600)
        x = burst(count, [200, 200 + period, 200 + 2 * period], case["nid2"], f_hz, fs, 50.0, rng)
    x += case.get("noise", 4.0) * (rng.standard_normal(x.shape) + 1j * rng.standard_normal(x.shape))
    return np.clip(np.round(x.real), -128, 127) + 1j * np.clip(np.round(x.imag), -128, 127)


def load_replica(path, offsets):
    coef = np.zeros((2, 3, offsets, 128), dtype=complex)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            c, rate, nid2, f, tap, i, q = map(int, line.split())
            if c == offsets:
                coef[rate, nid2, f, tap] = complex(i, q)
    return coef


def model_scores(x, spacing, coef, offsets):
    rate = 1 if spacing >= 24 else 0
    powers = np.zeros((x.shape[0], 3, offsets), dtype=np.int64)
    for nid2 in range(3):
        for f in range(offsets):
            c = np.conj(coef[rate, nid2, f])
            for a in range(4):
                acc = np.convolve(x[:, a], c)[: x.shape[0]]
                re = np.floor_divide(np.round(acc.real).astype(np.int64), 8)
                im = np.floor_divide(np.round(acc.imag).astype(np.int64), 8)
                powers[:, nid2, f] += re * re + im * im
    return np.max(powers, axis=2), np.argmax(powers, axis=2)


def model_peaks(events, period, threshold):
    out = []
    started = False
    window_end = 0
    countdown = 0
    burst_number = 0
    index = 0
    queues = [[], [], []]
    pending = [None, None, None]
    tables = [[], [], []]
    for enable, t, spacing, powers, freqs in events:
        if not enable:
            started, countdown, burst_number = False, 0, 0
            queues, pending, tables = [[], [], []], [None, None, None], [[], [], []]
            continue
        emit = False
        if not started:
            started = True
            window_end = (t + period) & MASK
        elif countdown:
            emit = countdown == 1
            countdown -= 1
        elif ((t - window_end) & MASK) < 0x80000000:
            countdown = 65
            window_end = (window_end + period) & MASK
        candidates = [None, None, None]
        for n in range(3):
            if queues[n] and ((index - queues[n][0][1]) & 0x7F) > 64:
                value, _ = queues[n].pop(0)
                if pending[n] is not None:
                    candidates[n] = (pending[n][0], value, pending[n][1], pending[n][2])
                pending[n] = None
        if emit:
            rows = [(n, e) for n in range(3) for e in tables[n]]
            if not rows:
                out.append((0, 0, 0, 0, 0, 1, burst_number))
            for i, (n, e) in enumerate(rows):
                out.append((1, n, e[0], e[1], e[2], int(i == len(rows) - 1), burst_number))
            burst_number = (burst_number + 1) & 0xFF
            tables = [[], [], []]
        for n in range(3):
            if candidates[n] is None:
                continue
            ct, cp, cf, cs = candidates[n]
            table = tables[n]
            match = next((i for i, e in enumerate(table) if ((ct - e[0]) & MASK) <= 512 * cs), None)
            if match is not None:
                if cp > table[match][1]:
                    table[match] = [ct, cp, cf]
            elif len(table) < 8:
                table.append([ct, cp, cf])
            else:
                weakest = min(range(8), key=lambda i: (table[i][1], i))
                if cp > table[weakest][1]:
                    table[weakest] = [ct, cp, cf]
        for n in range(3):
            value = int(powers[n])
            keep = [e for e in queues[n] if e[0] >= value]
            push = value > threshold and len(keep) < QUEUE_DEPTH
            if not keep:
                pending[n] = (t, int(freqs[n]), spacing) if push else None
            if push:
                keep.append((value, index))
            queues[n] = keep
        index = (index + 1) & 0x7F
    return out


def build(offsets, work):
    obj = os.path.join(work, "obj_f%d" % offsets)
    sources = [os.path.join(HERE, "tb_pss_correlator.v"), os.path.join(HERE, "icg_cell_model.v")]
    sources += [os.path.join(ROOT, "rtl", name + ".v") for name in
                ("pss_correlator", "pss_lane", "peak_tracker", "pss_replica_rom", "sram_128x64", "clock_gate")]
    sources.append(os.path.join(ROOT, "models", "fakeram7_128x64.v"))
    result = subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                             "-GFREQ_OFFSETS=%d" % offsets, "--top-module", "tb_pss_correlator", "-Mdir", obj,
                             "-o", "sim"] + sources, capture_output=True, text=True)
    if result.returncode != 0:
        # The build's own messages, so that a failed build says why
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("pss_correlator unit check: FAIL, verilator exited %d for FREQ_OFFSETS = %d"
                         % (result.returncode, offsets))
    return os.path.join(obj, "sim")


def run_case(case, simulator, coef, work):
    count = case.get("count", 1900)
    spacing = case["spacing"]
    period = case.get("period_samples", 600) * spacing
    threshold = case.get("threshold", 1 << 20)
    enable_from = case.get("enable_from", 0)
    x = stimulus(case)
    base = os.path.join(work, case["name"])
    with open(base + ".hex", "w") as handle:
        for n in range(count):
            word = 0
            for a in range(4):
                word |= ((int(x[n, a].real) & 0xFF) | ((int(x[n, a].imag) & 0xFF) << 8)) << (16 * a)
            handle.write("%016x\n" % word)
    result = subprocess.run([simulator, "+samples=%s.hex" % base, "+scores=%s.scores" % base,
                             "+peaks=%s.peaks" % base, "+count=%d" % count, "+spacing=%d" % spacing,
                             "+gaps=%d" % case.get("gaps", 0), "+enable_from=%d" % enable_from,
                             "+period=%d" % period, "+threshold=%d" % threshold],
                            check=True, capture_output=True, text=True)
    problems = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
    if "TB_ERRORS 0" not in result.stdout:
        problems.append("testbench did not finish cleanly")

    power, freq = model_scores(x, spacing, coef, case["offsets"])
    with open(base + ".scores") as handle:
        scores = [list(map(int, line.split())) for line in handle]
    if len(scores) != count:
        problems.append("%d scores, expected %d" % (len(scores), count))
    for n, row in enumerate(scores[:count]):
        expected = [int(n >= enable_from), (n + 1) * spacing]
        expected += [int(v) for v in power[n]] + [int(v) for v in freq[n]]
        if row != expected:
            problems.append("score of sample %d is %s, expected %s" % (n, row, expected))
            break

    events = [(n >= enable_from, (n + 1) * spacing, spacing, power[n], freq[n]) for n in range(count)]
    expected_peaks = model_peaks(events, period, threshold)
    with open(base + ".peaks") as handle:
        peaks = [tuple(map(int, line.split())) for line in handle]
    # A lone last record carries no entry, so only its flags and burst number are compared
    peaks = [p if p[0] else (0, 0, 0, 0, 0, p[5], p[6]) for p in peaks]
    if peaks != expected_peaks:
        problems.append("peak stream differs: %d records, expected %d" % (len(peaks), len(expected_peaks)))
    return problems, peaks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit", "pss_correlator"))
    parser.add_argument("--replica", default=os.path.join(ROOT, "tests", "cases", "replica.txt"))
    parser.add_argument("--case", action="append", help="run only the named case (repeatable)")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failures = 0
    simulators = {}
    for case in CASES:
        if args.case and case["name"] not in args.case:
            continue
        offsets = case["offsets"]
        if offsets not in simulators:
            simulators[offsets] = build(offsets, args.work)
        coef = load_replica(args.replica, offsets)
        problems, peaks = run_case(case, simulators[offsets], coef, args.work)
        status = "PASS" if not problems else "FAIL"
        failures += bool(problems)
        print("%s %s (%d peak records)" % (status, case["name"], len(peaks)))
        for problem in problems:
            print("    " + problem)
    print("pss_correlator unit check: %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
