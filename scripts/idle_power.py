#!/usr/bin/env python3
# ------------------------------------------------------------------
# idle_power.py  -  armed idle power against search power
# ------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

NAME = "idle_power"
LIMIT_PCT = 15.0
LIMIT = "<= %.0f%% of search" % LIMIT_PCT
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCOPE = "power_window_tb/bench/dut"
WINDOWS = ("idle", "search")
MIN_ANNOTATED = 0.95


class CannotMeasure(Exception):
    pass


def result(figure, passed, detail):
    print("%-18s %-14s limit %-22s %s  (%s)" % (NAME, figure, LIMIT, "PASS" if passed else "FAIL", detail))
    sys.exit(0 if passed else 1)


def cannot_measure(reason):
    print("%-18s %-14s limit %-22s FAIL  (could not measure: %s)" % (NAME, "no figure", LIMIT, reason))
    sys.exit(2)


def require(path):
    if not os.path.isfile(path):
        raise CannotMeasure("%s is missing" % path)
    return path


def run(command, log_path, timeout, cwd=ROOT):
    try:
        with open(log_path, "w") as log:
            status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotMeasure("%s ran past %d s, see %s" % (os.path.basename(command[0]), timeout, log_path))
    if status != 0:
        raise CannotMeasure("%s exit %d, see %s" % (os.path.basename(command[0]), status, log_path))
    with open(log_path) as log:
        return log.read()


# ------------------------------------------------------------------
# Gate-level bench
# ------------------------------------------------------------------

def kit_models(work):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CannotMeasure("PDK_ROOT is not set")
    cells = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    srams = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

    # Verilator ignores specify blocks and leaves the timing checks' delayed
    # copies of the pins undriven, so the cells are rewritten to read the pins
    with open(require(os.path.join(cells, "sg13g2_stdcell.v"))) as handle:
        text = handle.read()
    derived = os.path.join(work, "sg13g2_stdcell_zero_delay.v")
    rewritten, count = re.subn(r"\bdelayed_(\w+)", r"\1", text)
    if count == 0:
        raise CannotMeasure("no delayed pin in the kit's cell models; the rewrite no longer applies")
    with open(derived, "w") as handle:
        handle.write(rewritten)

    return [require(os.path.join(cells, "sg13g2_udp.v")), derived,
            require(os.path.join(srams, "RM_IHPSG13_1P_256x32_c2_bm_bist.v")),
            require(os.path.join(srams, "RM_IHPSG13_2P_256x32_c2_bm_bist.v")),
            require(os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")),
            require(os.path.join(srams, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))]


def build_bench(netlist, work, threads):
    with open(require(os.path.join(ROOT, "design.json"))) as handle:
        design = json.load(handle)
    packages = [os.path.join(ROOT, f) for f in design["files"] if f.endswith("_pkg.sv")]
    bench = [os.path.join(ROOT, f) for f in design["bench"]["files"]]
    sources = packages + bench + [os.path.join(ROOT, "scripts", "power_window_tb.sv"), netlist] + kit_models(work)
    for source in sources:
        require(source)

    # The build takes minutes, so it is kept while its sources and the
    # bench's included files stay the same
    includes = sorted(glob.glob(os.path.join(ROOT, "tb", "*.svh")))
    digest = hashlib.sha256()
    for source in sources + includes:
        with open(source, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(work, "bench.sha256")
    binary = os.path.join(work, "obj", "Vpower_window_tb")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        return binary

    if os.path.isfile(stamp):
        os.remove(stamp)
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "+define+FUNCTIONAL",
               "--top-module", "power_window_tb", "-I" + ROOT, "--Mdir", os.path.join(work, "obj")] + sources
    run(command, os.path.join(work, "verilator.log"), 3600)
    require(binary)
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def workload_windows(binary, work):
    log = run([binary, "+test=workload"], os.path.join(work, "workload.log"), 3600)
    lines = [line for line in log.splitlines() if line.strip()]
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        raise CannotMeasure("the workload did not pass on the netlist, see %s" % os.path.join(work, "workload.log"))
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?[\d.]+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    windows = {}
    for window in WINDOWS:
        start, end = figures.get(window + "_start_ns"), figures.get(window + "_end_ns")
        if start is None or end is None:
            raise CannotMeasure("the workload printed no FIGURE %s_start_ns and %s_end_ns" % (window, window))
        if end <= start:
            raise CannotMeasure("the %s window from %.0f to %.0f ns is empty" % (window, start, end))
        windows[window] = (start, end)
    return windows


def dump_window(binary, work, window, start, end):
    vcd = os.path.join(work, window + ".vcd")
    if os.path.isfile(vcd):
        os.remove(vcd)
    log = run([binary, "+test=workload", "+window_from_ns=%.0f" % start, "+window_to_ns=%.0f" % end,
               "+window_vcd=" + vcd], os.path.join(work, window + "_dump.log"), 3600)
    match = re.search(r"^WINDOW (\d+) ns to (\d+) ns in (\S+)$", log, re.M)
    if not match or abs(float(match.group(2)) - end) > 1.0:
        raise CannotMeasure("the %s dump did not reach %.0f ns, see %s_dump.log" % (window, end, window))
    return drop_real_variables(require(vcd))


# The simulator dumps the bench's real variables with the design, and sta's
# reader stops on some real values ("Error: stoll" on 6.998000000006869).
# No real variable is a net of the netlist, so they are left out.
def drop_real_variables(vcd):
    kept = vcd + ".nets"
    in_body = False
    with open(vcd) as source, open(kept, "w") as target:
        for line in source:
            if not in_body:
                if line.lstrip().startswith("$var real "):
                    continue
                if line.startswith("$enddefinitions"):
                    in_body = True
            elif line.startswith("r"):
                continue
            target.write(line)
    if not in_body:
        raise CannotMeasure("%s has no $enddefinitions" % vcd)
    os.replace(kept, vcd)
    return vcd


# ------------------------------------------------------------------
# Power of a window
# ------------------------------------------------------------------

def window_power(netlist, spef, vcd, work, window):
    environment = dict(os.environ, POWER_NETLIST=netlist, POWER_SPEF=spef, POWER_VCD=vcd, POWER_SCOPE=SCOPE)
    log_path = os.path.join(work, window + "_power.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.call(["sta", "-no_init", "-no_splash", "-exit",
                                      os.path.join(ROOT, "scripts", "window_power.tcl")],
                                     stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, env=environment, timeout=1800)
    except subprocess.TimeoutExpired:
        raise CannotMeasure("sta ran past 1800 s on the %s window" % window)
    text = open(log_path).read()
    if status != 0:
        raise CannotMeasure("sta exit %d on the %s window, see %s" % (status, window, log_path))

    # A message from sta means the netlist, SPEF or activity do not match
    for line in text.splitlines():
        if re.match(r"\s*(Warning|Error)", line):
            raise CannotMeasure("sta on the %s window: %s" % (window, line.strip()))

    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        raise CannotMeasure("no activity annotation counts in %s" % log_path)
    annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
    share = annotated / float(annotated + unannotated)
    if share < MIN_ANNOTATED:
        raise CannotMeasure("the %s VCD annotates %d of %d pins (%.1f%%, at least %.0f%% needed)" % (
            window, annotated, annotated + unannotated, 100.0 * share, 100.0 * MIN_ANNOTATED))

    groups = {}
    number = r"(-?[\d.]+(?:e[-+]\d+)?)"
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(r"^%s\s+%s\s+%s\s+%s\s+%s" % (group, number, number, number, number), text, re.M)
        if not match:
            raise CannotMeasure("no %s row in the power report of the %s window" % (group, window))
        groups[group] = float(match.group(4))
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    parts = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    if cells <= 0.0 or abs(parts - cells) > 1e-3 * cells + 1e-9:
        raise CannotMeasure("the %s window's groups do not add up to its standard-cell total" % window)
    return cells, groups["Macro"], share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "flow", "7_final.v"))
    parser.add_argument("--spef", default=os.path.join(ROOT, "build", "flow", "7_final_typ.spef"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "targets", "idle_power"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    try:
        netlist = require(os.path.abspath(args.netlist))
        spef = require(os.path.abspath(args.spef))
        require(os.path.join(ROOT, "scripts", "window_power.tcl"))
        for tool in ("verilator", "sta"):
            if shutil.which(tool) is None:
                raise CannotMeasure("%s is not installed" % tool)
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)

        binary = build_bench(netlist, work, args.threads)
        windows = workload_windows(binary, work)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            dumps = {window: pool.submit(dump_window, binary, work, window, *windows[window]) for window in WINDOWS}
            vcds = {window: dumps[window].result() for window in WINDOWS}
            powers = {window: pool.submit(window_power, netlist, spef, vcds[window], work, window) for window in WINDOWS}
            power = {window: powers[window].result() for window in WINDOWS}
    except CannotMeasure as fault:
        cannot_measure(str(fault))

    idle, search = power["idle"][0], power["search"][0]
    share = 100.0 * idle / search
    detail = ("standard cells only, SRAM macros left out; idle %.3f mW over %.0f-%.0f ns, search %.3f mW over "
              "%.0f-%.0f ns; typical corner, %s with %s; pins annotated %.1f%% and %.1f%%") % (
        1e3 * idle, windows["idle"][0], windows["idle"][1], 1e3 * search, windows["search"][0], windows["search"][1],
        os.path.basename(netlist), os.path.basename(spef), 100.0 * power["idle"][2], 100.0 * power["search"][2])
    result("%.2f%%" % share, share <= LIMIT_PCT, detail)


if __name__ == "__main__":
    main()
