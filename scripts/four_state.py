#!/usr/bin/env python3
# ------------------------------------------------------------------
# four_state.py  -  Icarus run of the netlist after reset
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

NAME = "four_state"
LIMIT = "0 of them X or Z"
CONTROLS = ["mac_tvalid", "mac_tlast", "mac_tuser", "ahb_hreadyout", "ahb_hresp", "irq"]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def result(figure, passed, detail):
    print("%-18s %-14s limit %-22s %s  (%s)" % (NAME, figure, LIMIT, "PASS" if passed else "FAIL", detail))
    sys.exit(0 if passed else 1)


def cannot_measure(reason):
    print("%-18s %-14s limit %-22s FAIL  (could not measure: %s)" % (NAME, "no figure", LIMIT, reason))
    sys.exit(2)


def kit_models():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        cannot_measure("PDK_ROOT is not set")
    cells = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    srams = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(cells, "sg13g2_udp.v"),
              os.path.join(cells, "sg13g2_stdcell.v"),
              os.path.join(srams, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
              os.path.join(srams, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
              os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(srams, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    for model in models:
        if not os.path.isfile(model):
            cannot_measure("%s is missing" % model)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "flow", "7_final.v"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "targets", "four_state"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    bench = os.path.join(ROOT, "scripts", "four_state_tb.sv")
    for path in (args.netlist, bench):
        if not os.path.isfile(path):
            cannot_measure("%s is missing" % path)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            cannot_measure("%s is not installed" % tool)
    models = kit_models()
    os.makedirs(args.work, exist_ok=True)

    # ------------------------------------------------------------------
    # Build and run
    # ------------------------------------------------------------------

    # The kit's cells carry specify blocks with edge paths that Icarus cannot
    # time, so the run is zero delay; FUNCTIONAL picks the SRAMs' plain models
    image = os.path.join(args.work, "four_state.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    command = ["iverilog", "-g2012", "-gno-specify", "-DFUNCTIONAL", "-s", "four_state_tb",
               "-o", image, bench, args.netlist] + models
    with open(compile_log, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(image):
        cannot_measure("iverilog exit %d, see %s" % (status, compile_log))

    run_log = os.path.join(args.work, "run.log")
    try:
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        cannot_measure("vvp ran past %d s" % args.timeout)
    with open(run_log, "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        cannot_measure("vvp exit %d, see %s" % (run.returncode, run_log))

    # ------------------------------------------------------------------
    # Outputs seen unknown
    # ------------------------------------------------------------------

    checked = []
    unknown = []
    end = None
    for line in run.stdout.splitlines():
        if not line.startswith("FOUR_STATE"):
            continue
        match = (re.match(r"FOUR_STATE OUTPUT (\w+)$", line)
                 or re.match(r"FOUR_STATE UNKNOWN (\w+) (\S+) at ([\d.]+) ns$", line)
                 or re.match(r"FOUR_STATE END (\d+) samples from ([\d.]+) ns to ([\d.]+) ns$", line))
        if not match:
            cannot_measure("unreadable line in %s: %s" % (run_log, line))
        if line.startswith("FOUR_STATE OUTPUT"):
            checked.append(match.group(1))
        elif line.startswith("FOUR_STATE UNKNOWN"):
            unknown.append("%s %s at %s ns" % match.groups())
        else:
            end = match.groups()
    if end is None:
        cannot_measure("the run ended without its END line, see %s" % run_log)
    if checked != CONTROLS:
        cannot_measure("the bench checked %s, not %s" % (" ".join(checked), " ".join(CONTROLS)))
    if int(end[0]) == 0:
        cannot_measure("no sample taken")

    detail = "%s checked at %s samples from %s to %s ns after the resets; %s; %s" % (
        ", ".join(checked), end[0], end[1], end[2],
        "unknown: " + ", ".join(unknown) if unknown else "none unknown",
        os.path.basename(args.netlist))
    result("%d of %d" % (len(unknown), len(CONTROLS)), not unknown, detail)


if __name__ == "__main__":
    main()
