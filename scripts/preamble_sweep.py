#!/usr/bin/env python3
# ----------------------------------------------------------------
# preamble_sweep.py  -  delimiter misses by preamble symbols left
# ----------------------------------------------------------------

import argparse
import math
import os
import random
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import bbrx_model as model

PREAMBLE_SYMBOLS = 40
SFD_SYMBOLS      = 8
CLEAN_SNR_DB     = 200.0

# Conditions: SNR, carrier and clock offsets, amplitude and chip placement.
# Offsets are taken either way at the value given, or drawn over the whole
# range where "spread" is set. "edge" puts every burst chip edge 0.03 chips
# ahead of a converter sample, with the transmitter clock slow.
CONDITIONS = {
    "5db":    {"snr_db": 5.0,          "cfo_hz": 100.0e3, "ppm": 50.0, "amplitude": (40, 40),  "placement": "random"},
    "clean":  {"snr_db": CLEAN_SNR_DB, "cfo_hz": 0.0,     "ppm": 0.0,  "amplitude": (40, 40),  "placement": "random"},
    "drift":  {"snr_db": CLEAN_SNR_DB, "cfo_hz": 100.0e3, "ppm": 50.0, "amplitude": (40, 40),  "placement": "random"},
    "spread": {"snr_db": CLEAN_SNR_DB, "cfo_hz": 100.0e3, "ppm": 50.0, "amplitude": (20, 127), "placement": "random",
               "spread": True},
    "edge":   {"snr_db": CLEAN_SNR_DB, "cfo_hz": 0.0,     "ppm": 50.0, "amplitude": (40, 40),  "placement": "edge"},
}

EDGE_FRACTIONS = (0.22, 0.47, 0.72, 0.97)


# ----------------------------------------------------------------
# Episodes
# ----------------------------------------------------------------

def episode_lines(condition, symbols_left, seed):
    generator = random.Random(seed)
    settings = CONDITIONS[condition]
    lead = generator.randint(0, 30)
    if settings["placement"] == "edge":
        fraction = EDGE_FRACTIONS[seed % len(EDGE_FRACTIONS)]
        ppm = settings["ppm"]
    elif settings.get("spread"):
        fraction = generator.random()
        ppm = generator.uniform(-settings["ppm"], settings["ppm"])
    else:
        fraction = generator.random()
        ppm = settings["ppm"] * generator.choice((-1.0, 1.0))
    if settings.get("spread"):
        cfo_hz = generator.uniform(-settings["cfo_hz"], settings["cfo_hz"])
    else:
        cfo_hz = settings["cfo_hz"] * generator.choice((-1.0, 1.0))
    amplitude = generator.randint(*settings["amplitude"])
    carrier_phase = generator.random() * 2.0 * math.pi
    payload = [generator.randrange(256) for _ in range(generator.randint(2, 19))]

    chips = model.transmit(model.air_bytes(model.frame_bytes(payload)))
    burst = model.Burst(chips, (lead + fraction) * model.SAMPLES_PER_CHIP, cfo_hz, carrier_phase)
    words = lead + int(len(chips) * (1.0 + abs(ppm) * 1.0e-6)) + 40
    sample_i, sample_q = model.converter_samples(words + 1, [burst], ppm, settings["snr_db"], seed, amplitude)
    chip_i, chip_q = model.front_end(model.pack_converter_words(sample_i, sample_q))
    search = model.search_window(chip_i, chip_q, 0)

    # Tracking starts at the first chip with the found offset after the
    # start, which falls just before preamble symbol 40 - symbols_left
    after = lead + model.CODE_LENGTH * (PREAMBLE_SYMBOLS - symbols_left) - 4
    lines = ["EPISODE %d %d %d %d %d" % (seed, chip_i.shape[0], search.offset, search.phase, after)]
    lines += ["%016x" % model.pack_chip_word(chip_i[n], chip_q[n]) for n in range(chip_i.shape[0])]
    return lines


def write_batch(job):
    path, condition, symbols_left, seeds = job
    with open(path, "w") as handle:
        for seed in seeds:
            handle.write("\n".join(episode_lines(condition, symbols_left, seed)) + "\n")
    return path


# ----------------------------------------------------------------
# Harness
# ----------------------------------------------------------------

def build_harness(sources, out):
    rtl = os.path.join(sources, "rtl")
    files = [os.path.join(rtl, name) for name in (
        "bbrx_pkg.sv", "bbrx_tracking_arctangent.sv", "bbrx_tracking_derotator.sv", "bbrx_tracking_despreader.sv",
        "bbrx_tracking_dll.sv", "bbrx_tracking_phase_loop.sv", "bbrx_tracking.sv", "bbrx_crc16.sv", "bbrx_deframer.sv")]
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "tracking_sweep_tb.sv")
    command = ["verilator", "--binary", "--timing", "-O2", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tracking_sweep_tb", "--Mdir", os.path.join(out, "obj"), "-o", "sweep"] + files + [bench]
    with open(os.path.join(out, "build.log"), "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)
    return os.path.join(out, "obj", "sweep")


def run_batch(job):
    binary, path = job
    result = subprocess.run([binary, "+episodes=" + path], capture_output=True, text=True, timeout=3600)
    if result.returncode != 0:
        raise RuntimeError("%s exited with %d: %s" % (path, result.returncode, result.stderr[-400:]))
    outcomes = {}
    count = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["RESULT"]:
            outcomes[int(fields[1])] = (int(fields[3]), int(fields[7]))
        elif fields[:1] == ["EPISODES"]:
            count = int(fields[1])
    if count is None or count != len(outcomes):
        raise RuntimeError("%s: %s episodes reported, %d results read" % (path, count, len(outcomes)))
    return path, outcomes


# ----------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="patched source copy with rtl/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--plan", nargs="+", required=True,
                        help="CONDITION:FIRST-LAST:COUNT, COUNT starts at each number of symbols left")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    binary = build_harness(arguments.sources, arguments.out)

    cells = []
    for item in arguments.plan:
        condition, span, count = item.split(":")
        first, last = (int(value) for value in span.split("-"))
        if condition not in CONDITIONS:
            parser.error("unknown condition " + condition)
        for symbols_left in range(first, last + 1):
            cells.append((condition, symbols_left, int(count)))

    # Seeds differ between cells, so that no two starts share their noise
    jobs = []
    for index, (condition, symbols_left, count) in enumerate(cells):
        seeds = [index * 1000000 + n for n in range(count)]
        for batch in range(arguments.jobs):
            part = seeds[batch::arguments.jobs]
            if part:
                path = os.path.join(arguments.out, "%s_%02d_%d.txt" % (condition, symbols_left, batch))
                jobs.append((path, condition, symbols_left, part))

    with ProcessPoolExecutor(arguments.jobs) as pool:
        paths = list(pool.map(write_batch, jobs))
        results = dict(pool.map(run_batch, [(binary, path) for path in paths]))

    # A received start must find the delimiter after exactly its preamble
    # symbols and the eight delimiter symbols, or the starts are misplaced
    failures = 0
    lines = ["condition symbols_left starts missed"]
    for condition, symbols_left, count in cells:
        missed = 0
        starts = 0
        for path, _, left, _ in (job for job in jobs if job[1] == condition and job[2] == symbols_left):
            for seed, (good, sfd_symbol) in results[path].items():
                starts += 1
                if not good:
                    missed += 1
                elif sfd_symbol != left + SFD_SYMBOLS:
                    print("FAIL %s start %d: delimiter after %d symbols, %d expected"
                          % (condition, seed, sfd_symbol, left + SFD_SYMBOLS))
                    failures += 1
        if starts != count:
            print("FAIL %s at %d symbols: %d of %d starts ran" % (condition, symbols_left, starts, count))
            failures += 1
        lines.append("%s %d %d %d" % (condition, symbols_left, starts, missed))

    table = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "table.txt"), "w") as handle:
        handle.write(table)
    print(table, end="")
    if failures:
        print("preamble_sweep: FAILED, %d misplaced or missing starts" % failures)
        return 1
    print("preamble_sweep: PASSED, table in %s" % os.path.join(arguments.out, "table.txt"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
