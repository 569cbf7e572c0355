# bbrx

bbrx is the DSSS QPSK baseband receiver of a sensor-network radio chip,
implemented in IHP SG13G2 on an approved cell list at a 133 MHz core clock.
It takes four complex 8-bit converter samples per 25 MHz clock, interpolates
them to eight phases per chip, searches the preamble with 32 complex
correlators over ping-pong SRAM windows, tracks timing and carrier, deframes
packets with CRC-16, and delivers each packet into two packet buffers read
over AHB-Lite and as a byte stream to the MAC. It is one flat block of about
31,000 placed cells and six SRAMs.

![Placed layout, run 005](runs/005_lane_copies.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
design review table is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The trial netlist is complete: the full RTL
at its chosen size, placed on the designed floorplan at the specification's
clocks, with placed timing met at the slow corner. The clock tree, scan
stitching, routing, GDS and the whole sign-off run are open, and every check
that needs them is listed in [signoff/pending](signoff/pending). The mutation
bar is not met yet (23 of 30 caught, 26 needed) and stands in the same list.

| Item | State |
|---|---|
| Specification, interface, design review | closed |
| Reference model and bench cases | closed |
| RTL, every unit at full size, `CORRELATORS` = 32 | closed |
| Bench, 11 runs | closed, all pass |
| Coverage (90% lines and branches) | passes |
| Mutants | open: 23 of 30 over all modules (26 needed), 15 of 20 in control logic (14 needed) |
| Constraints for `func` and `shift` | closed |
| Approved cell list and audit | closed |
| Floorplan, power grid, placement with repair | closed |
| Scan chains, clock tree, routing, GDS | open |
| Sign-off (`signoff run signoff/bbrx.toml`) | open |

## Targets and measured results

The figures below come from the runs named, at the commits given. Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV, the specification's
uncertainties, scan flip-flops and clock gates, and ideal clocks, since no
clock tree is built yet.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 7.518 ns (133 MHz) | WNS +1.084 ns placed, +0.567 ns after a trial global route | 005 | 96ccdca |
| Converter clock | 40 ns | WNS +20.41 ns placed | 005 | 96ccdca |
| Fabric clock | 20 ns | WNS +2.26 ns placed | 005 | 96ccdca |
| Crossing bounds | 7.518 ns | worst +5.75 ns placed | 005, 003 | 96ccdca |
| Full search | at most 2,800 cycles | 2,013 cycles | bench workload | 96ccdca |
| Search pass | at most 256 cycles | 251.6 cycles (8 passes) | bench workload | 96ccdca |
| Placed cells | about 31,000 | 30,688 standard cells | 005, 002 | 96ccdca |
| Starting utilisation | 52% | 52.01% | 005 | 96ccdca |
| Outline | aspect about 1.3, core at least 1,490 um wide | core 1,519.20 x 1,168.02 um (1.30) | 005 | 96ccdca |
| Instances outside the approved list | 0 | 0 in the synthesized netlist and every stage database (`make audit`) | 005 | 96ccdca |
| Static IR drop | at most 2% per rail | 0.96% VDD, 0.60% VSS (flow estimate, not sign-off) | 005 | 96ccdca |
| Idle standard-cell power | at most 15% of search power | not measured yet | | |
| Core clock insertion delay | at most 2.7 ns | not measured yet (no clock tree) | | |
| Hold buffers | under 8% of cell area | not measured yet (no hold repair) | | |

## Tools

The project needs these tools, as installed on the build machine:

- `signoff` 1.6d, the project's sign-off command. Only its SIGNOFF PASS
  counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator 5, Icarus Verilog, KLayout.
- The ihp-sg13g2 kit in `$PDK_ROOT`.
- Python 3 with NumPy, and GNU make.

## Use

The test command is

    make ci

It runs the reference model's demonstration, the cell audits and their
self-test, synthesis, the floorplan, power grid and placement stages with
their checks and self-tests, the floorplan check, `signoff run --early` on the
placed database, and `signoff run signoff/bbrx.toml --only
lock,design,bench,mutants`. `.ci/run` installs what it needs and calls it.

Other targets: `make cells`, `synth`, `floorplan`, `pdn`, `place`, `picture`,
`ir-drop`, `audit`, `bench`, `early`, `model`, `check-floorplan`. A stage is
rebuilt when the content of its inputs changes. `build/` holds every result
and can be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking bench |
| `model/` | Python reference model and the generator of the bench cases |
| `tests/cases/` | bench cases (generated) and the bad inputs of the project's checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis script and the OpenROAD stages |
| `scripts/` | approved cell list, audit, floorplan and stage checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table and a record of each run that decided something |
