#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_shift.py  -  shift simulation through every scan chain
# ----------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 8
SRAM_MASTERS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
TIME_LIMIT = 1800
SPARE_PREFIX = "spare_"


def fail(message):
    print(f"scan_shift: FAILED, {message}")
    sys.exit(1)


def read_chains(path):
    if not path.is_file():
        fail(f"{path} is missing")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number} is not 'chain position instance': {line}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, members in chains.items():
        if sorted(position for position, _ in members) != list(range(len(members))):
            fail(f"{path}: chain {chain} positions are not 0 to {len(members) - 1}")
    return {chain: [name for _, name in sorted(members)] for chain, members in chains.items()}


# In Icarus the kit's flip-flops switch Q in the same time step as their clock edge,
# so behind a clock tree a later-clocked flop can take its neighbour's new value and
# a bit is lost. The copy in the build folder gives every flop output 100 ps.
def cell_models(out_dir):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    primitives = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
    srams = [kit / "sg13g2_sram" / "verilog" / f"{name}.v" for name in SRAM_MASTERS + SRAM_CORES]
    for path in [cells, primitives] + srams:
        if not path.is_file():
            fail(f"model {path} is missing")

    text = cells.read_text()
    delayed, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", text)
    if count == 0:
        fail(f"no flip-flop output found to delay in {cells}")
    models = out_dir / "cells.v"
    models.write_text(delayed)
    return [models, primitives] + srams


# The break ties the scan data pin of the middle flop of one chain low
def break_chain(netlist, chains, chain, out_dir):
    name = chains[chain][len(chains[chain]) // 2]
    text = netlist.read_text()
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    start = text.find(" " + escaped)
    if start < 0:
        fail(f"instance {name} of chain {chain} is not in {netlist}")
    end = text.find(");", start)
    instance = text[start:end]
    broken, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", instance)
    if count != 1:
        fail(f"instance {name} has {count} SCD connections in {netlist}")
    copy = out_dir / "broken.v"
    copy.write_text(text[:start] + broken + text[end:])
    print(f"scan_shift: chain {chain} broken at {name}, position {len(chains[chain]) // 2}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--bench", type=Path, default=Path("tb/scan_shift_tb.sv"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--break-chain", type=int)
    args = parser.parse_args()

    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in [args.netlist, args.bench]:
        if not path.is_file():
            fail(f"{path} is missing")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")

    chains = read_chains(args.chains)
    for chain in range(CHAINS):
        spares = sum(1 for name in chains[chain] if name.startswith(SPARE_PREFIX))
        print(f"scan_shift: chain {chain} {len(chains[chain])} flops, {spares} spare")
    args.out.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    if args.break_chain is not None:
        netlist = break_chain(netlist, chains, args.break_chain, args.out)

    # ----------------------------------------------------------------
    # Compile and run
    # ----------------------------------------------------------------

    program = args.out / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-gno-specify", "-s", "scan_shift_tb", "-o", str(program),
                       str(args.bench), str(netlist)] + [str(path) for path in cell_models(args.out)]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    (args.out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        fail(f"iverilog exit {compiled.returncode}, see {args.out / 'compile.log'}")

    lengths = [f"+length{chain}={len(chains[chain])}" for chain in range(CHAINS)]
    try:
        run = subprocess.run(["vvp", "-n", str(program)] + lengths, capture_output=True, text=True,
                             timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {TIME_LIMIT} s")
    log = run.stdout + run.stderr
    (args.out / "simulation.log").write_text(log)

    # ----------------------------------------------------------------
    # Verdict
    # ----------------------------------------------------------------

    results = {}
    for line in log.splitlines():
        match = re.match(r"SCAN CHAIN (\d+) (PASS|FAIL) length (\d+) compared (\d+) mismatches (\d+)", line)
        if match:
            results[int(match.group(1))] = match.group(2)
            print(line)
    verdict = re.search(r"^SCAN SHIFT (PASS|FAIL) .*$", log, re.MULTILINE)
    if verdict:
        print(verdict.group(0))
    if run.returncode != 0:
        fail(f"vvp exit {run.returncode}, see {args.out / 'simulation.log'}")
    if not verdict or sorted(results) != list(range(CHAINS)):
        fail(f"the bench gave no verdict for every chain, see {args.out / 'simulation.log'}")
    failing = [chain for chain, status in sorted(results.items()) if status != "PASS"]
    if verdict.group(1) != "PASS" or failing:
        fail(f"these chains do not shift: {' '.join(map(str, failing))}")
    print(f"scan_shift: PASSED, {CHAINS} chains of {' '.join(str(len(chains[c])) for c in range(CHAINS))} flops "
          f"on {netlist}")


if __name__ == "__main__":
    main()
