#!/usr/bin/env python3
# ------------------------------------------------------------------
# mutate.py  -  patched netlist with one register moved to fab_clk
# ------------------------------------------------------------------

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
register = "\\u_status_sync.core_request_reg "
for index, line in enumerate(lines):
    if register in line:
        for offset in range(1, 8):
            if lines[index + offset].strip() == ".CLK(core_clk),":
                lines[index + offset] = lines[index + offset].replace("core_clk", "fab_clk")
                open(target, "w").write("\n".join(lines))
                print("mutate: u_status_sync.core_request_reg moved to fab_clk")
                sys.exit(0)
sys.exit("mutate: u_status_sync.core_request_reg or its clock pin not found")
