# bbrx

bbrx is the DSSS QPSK baseband receiver of a sensor-network radio chip,
implemented in IHP SG13G2 on an approved cell list at a 133 MHz core clock.
It takes four complex 8-bit converter samples per 25 MHz clock, interpolates
them to eight phases per chip, searches the preamble with 32 complex
correlators over ping-pong SRAM windows, tracks timing and carrier, deframes
packets with CRC-16, and delivers each packet into two packet buffers read
over AHB-Lite and as a byte stream to the MAC. It is one flat block of about
35,000 placed cells and six SRAMs, routed on Metal1 to Metal5 with its supply
pins on TopMetal1.

![Routed layout, run 009](runs/009_hold_and_slew.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
design review table is [doc/design_review.rst](doc/design_review.rst), and
the integration notes are [doc/integration.rst](doc/integration.rst). The
runs that decided something are in [runs/runs.rst](runs/runs.rst).

## Status

The design is **not signed off**. The RTL is frozen (commit bbdeee7) with the
outline of its floorplan. The first whole sign-off run (run 008, commit
8db4d52) took the design from a clean checkout to GDS with `make signoff` and
ran every check in both modes at the three corners, DRC and LVS included. The
flow fixes that followed were signed off again without DRC in run 009
(commit cf07557), whose figures are in [runs/signoff.csv](runs/signoff.csv).
Two checks still miss, each with its figure in
[signoff/pending](signoff/pending): hold at the fast corner by 0.015 ns on
four SRAM address pins, and the slew or load limit of three SRAM pins. Every
other check of the command, and every target script of the project, passes.

| Item | State |
|---|---|
| Specification, interface, design review (R1 to R18) | closed |
| Reference model and bench cases | closed |
| RTL, `CORRELATORS` = 32 | frozen at bbdeee7 |
| Bench, 12 run entries (17 runs) | closed, all pass |
| Coverage (90% of lines and branches) | passes, 99.5% and 98.6% |
| Mutants | pass, 26 of 30 over all modules, 16 of 20 in control logic |
| Constraints for `func` and `shift` | closed |
| Approved cell list and audit | closed |
| Floorplan, power grid, placement, scan chains | closed |
| Clock tree, routing, fill, GDS | built, two misses listed |
| Sign-off (`make signoff`) | open: hold and SRAM pin limits |
| Hand-off views (`make views`) and model check | run end to end on the final database, model within 10 ps at every corner |

## Targets and measured results

The figures below come from run 009 at commit cf07557, unless a row names
run 008 (commit 8db4d52). Timing is signed off with extracted parasitics and
5% OCV, setup at the slow corner (1.08 V, 125 C) and hold at every corner.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup | 7.518 ns (133 MHz) | WNS +0.496 ns | signoff, func, slow |
| Hold, every mode and corner | 0 ns | -0.015 ns at the fast corner (4 endpoints), +0.069 ns typical, +0.138 ns slow | signoff |
| SRAM pin slew and load | Liberty | 0.617 ns against 0.595 (2 pins), 67 fF against 64 (1 pin) | signoff electrical |
| Full search | at most 2,800 cycles | 2,013 cycles | bench workload |
| Search pass | at most 256 cycles | 251.6 cycles (8 passes) | bench workload |
| Core clock insertion delay | at most 2.7 ns | 2.241 ns over 3,903 sinks, SRAM clock pins included | `make insertion-delay` |
| Hold buffers | under 8% of cell area | 1.96% | `make hold-buffer-area` |
| Idle standard-cell power | at most 15% of search power | 12.20% (3.727 of 30.540 mW) | `make idle-power` |
| Static IR drop | at most 2% per rail | 0.09% | signoff ir |
| Instances outside the approved list | 0 | 0 | `make audit` |
| Starting utilisation | 52% | 51.99% | `make check-floorplan` |
| Outline | aspect about 1.3 | die 1,537.92 x 1,190.70 um, core 1,518.72 x 1,168.02 um (1.300) | floorplan |
| DRC and LVS | clean | DRC 0 (run 008), LVS clean | signoff decks |
| Placed cells | about 31,000 | 35,203 standard cells and 1,469 antenna diodes | signoff placement |

The placed count is above the plan's 31,000 by the scan enable tree, the
clock tree, hold buffers and the port buffers, which the sizing of run 002
left out. The locked limit allows 62,000.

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
their checks and self-tests, the floorplan and scan chain check with its
self-tests, the scan shift simulation on the placed netlist with its
self-test, the shift constraint check, `signoff run --early` on the placed
database, and `signoff run signoff/bbrx.toml --only
lock,design,bench,mutants,coverage`. `.ci/run` installs what it needs and
calls it.

    make signoff

rebuilds every stage from the checkout to GDS, runs `signoff run
signoff/bbrx.toml` with every check and `--record` into `runs/signoff.csv`,
then the project's own target scripts (`make targets`), the scan shift
simulation on the final netlist and the cell audit. It took about three
hours in run 008 on eight flow threads and ten sign-off cores, DRC alone 102
minutes.

Other targets: `make cells`, `synth`, `floorplan`, `pdn`, `place`, `cts`,
`grt`, `route`, `final`, `picture`, `views`, `pin-table`, `ir-drop`,
`audit`, `bench`, `early`, `model`, `check-floorplan`, `scan-shift`,
`targets` and `targets-selftest`. A stage is rebuilt when the content of its inputs
changes. `build/` holds every result and can be a link to a cache folder.

    make views

writes the hand-off views of the final database into `build/views`: the GDS,
the routed netlist with and without supply pins, the SPEF and a stand-alone
SDC of each mode at the slow, typical and fast corners, the abstract LEF and
a Liberty timing model of each corner. Each is a target of its own
(`views-gds`, `views-netlist`, `views-spef`, `views-sdc`, `views-lef`,
`views-liberty`). The SDC is re-read against the slacks of the constraints
and the abstract against the layout as they are written, and `make
views-selftest` shows both checks failing on bad copies. `make check-model`
times each model in a test top and compares its arcs with the block's own
timing at that corner, and `make check-model-selftest` shows it failing on a
fast model with slow delays. The abstract and the models are committed under
`views/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking bench, and the scan shift bench |
| `model/` | Python reference model and the generator of the bench cases |
| `tests/cases/` | bench cases (generated) and the bad inputs of the project's checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis script and the OpenROAD stages to GDS |
| `scripts/` | approved cell list, audit, floorplan, stage and target scripts |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `views/` | abstract LEF and Liberty timing models for the chip (generated) |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and a record of each run that decided something |
