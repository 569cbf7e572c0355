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

![Routed layout of run 010, units shaded along the data flow](runs/010_closure.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
design review table is [doc/design_review.rst](doc/design_review.rst), and
chip integration reads [doc/integration.rst](doc/integration.rst). The runs
that decided something are in [runs/runs.rst](runs/runs.rst).

## Status

The design is **signed off** at level `bbrx`. `make signoff` from a clean
checkout of commit b0010f5 rebuilt every stage to GDS, ECO included, and
`signoff run signoff/bbrx.toml` gave SIGNOFF PASS with every check in modes
`func` and `shift` at the slow, typical and fast corners, DRC and LVS
included (run 010). Every target script of the project, the timing-model
check, the scan shift simulation and the cell audit passed on the same
database. `signoff/pending` holds no row. The figures below are those of run
010 and of `runs/signoff.csv`.

This is **release 1.0** of the block. After the run above,
`signoff run signoff/bbrx.toml --release` on the same clean checkout and
build passed with nothing open (run 011). The commits after b0010f5 add the
clock gating script to `make targets` and the `make port-slack` report, both
run on run 010's database, and change documents and run records. No flow
script, constraint or RTL file changed after b0010f5.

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
| Floorplan on the frozen outline, power grid, placement, scan chains | closed |
| Clock tree, routing, post-route ECO, fill, GDS | closed |
| Sign-off (`make signoff`) | SIGNOFF PASS, run 010 |
| Hand-off views (`make views`) and timing-model check | closed, run 010 |
| Integration notes | closed |

## Targets and measured results

Every figure comes from run 010 (commit b0010f5), unless its row names
another source. Timing is signed off with extracted parasitics and 5% OCV,
setup at the slow corner (1.08 V, 125 C) and hold at every corner.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `core_clk` setup, `func` | 7.518 ns (133 MHz), 3% uncertainty | +0.497 ns | signoff, slow |
| `adc_clk` setup, `func` | 40 ns (25 MHz) | +19.751 ns | signoff, slow |
| `fab_clk` setup, `func` | 20 ns (50 MHz) | +1.522 ns | signoff, slow |
| Shift clocks setup, `shift` | 40 ns (25 MHz) | `core_clk` +19.637, `adc_clk` +21.751, `fab_clk` +14.922 ns | signoff, slow |
| Hold, both modes | 0 ns, 50 ps uncertainty | slow +0.185, typical +0.110, fast +0.037 ns | signoff |
| ADC word input | 18 ns on `adc_clk` | constrained at 18 ns; port paths setup +19.751 ns, hold +0.069 ns | signoff sdc, `make port-slack` |
| AHB-Lite inputs and outputs | 10 ns on `fab_clk` | constrained at 10 ns; setup +5.822 ns in, +1.522 ns out (SRAM read to `ahb_hrdata`); hold +0.105 ns in, +0.217 ns out | signoff sdc, `make port-slack` |
| MAC stream inputs and outputs | 3.0 ns on `core_clk` | constrained at 3.0 ns; setup +1.129 ns in, +2.647 ns out; hold +0.186 ns in, +0.279 ns out | signoff sdc, `make port-slack` |
| Full scan | every flip-flop on a chain | 8 chains, 4,985 of 4,985 flip-flops | `make check-floorplan`, `make scan-shift` |
| Clock gating | gates throughout | 4,854 of 4,985 flip-flops behind a gate (97.4%) | `make clock-gating` on run 010's database |
| Idle standard-cell power | at most 15% of search power | 12.20% (3.727 of 30.555 mW) | `make idle-power` |
| Core clock insertion delay | at most 2.7 ns | 2.241 ns over 3,903 sinks, SRAM clock pins included | `make insertion-delay` |
| Hold buffers | under 8% of cell area | 2.03% (1,752 buffers) | `make hold-buffer-area` |
| Instances outside the approved list | 0 | 0 | `make audit` |
| Static IR drop | at most 2% per rail | VDD 0.060%, VSS 0.093% | signoff ir |
| Starting utilisation | 52% | 51.99% | `make check-floorplan` |
| Outline | frozen, aspect about 1.3 | die 1,537.92 x 1,190.70 um (1,831,201 um2), core 1,518.72 x 1,168.02 um (1.300) | signoff goals, `make check-floorplan` |
| DRC and LVS | clean | DRC 0 (main rules), LVS clean | signoff decks |
| Placed cells | about 31,000 | 35,269 standard cells and 1,471 antenna diodes | signoff placement |
| Full search | at most 2,800 cycles | 2,013 cycles | bench workload |
| Search pass | at most 256 cycles | 251.6 cycles (8 passes) | bench workload |

The placed count is above the plan's 31,000 by the scan enable tree, the
clock tree, hold buffers and the port buffers, which the sizing of run 002
left out. The locked limit allows 62,000. Rows whose source is a make
target come from the project's own scripts, listed under Use.

## Release notes

Release 1.0 hands over the routed, filled and streamed block of run 010 with
its views (`make views`): GDS, routed netlist with and without supply pins,
SPEF and stand-alone SDC of each mode at the three corners, the abstract LEF
and a Liberty timing model of each corner. The LEF and the three models are
committed under `views/`. The integration notes give the pins, supply feed,
clock insertion, port budgets, reset order, scan, SRAM ties, layers, cell
list and power.

Closed since run 009:

- Fast-corner hold on four address pins of packet buffer 1, by hold repair
  on extracted parasitics in a post-route ECO stage (run 010).
- The slew and load limits of three SRAM pins, by a driver beside each pin;
  every SRAM pin now keeps at least 7% margin to its Liberty limit.
- The outline is fixed in the floorplan stage and held by its check.
- The hand-off views are built and checked; the timing models agree with
  the routed block within 10.1 ps at every corner.

Known and left:

- Mutant survivors 2, 13, 14 and 21 of the draw over all modules, and 92,
  96, 97 and 112 of the control draw, change nothing that a port can show, for
  the reasons in specification section 10. The run that catches mutant 27
  rests on exact cycle alignment and is fragile.
- Open items of specification section 11: scan capture is neither simulated
  nor covered by patterns, the window schedule and the status round trip
  rest on estimates, and a core reset shorter than about 30 ns that cuts a
  status handshake can let the fabric take a mixed status snapshot
  (untested).
- Estimates: the kit's extraction rules are nominal only, so the slow and
  fast corners take the extracted capacitance times 1.12 and 0.88. The IR
  drop assumes the chip's TopMetal2 straps of integration notes section 2.2
  and the workload's average power; the drop while searching was not
  analysed.
- DRC ran the kit's main rules without the extra rules, as at a release of
  this size, and without density; the extra rules last ran in run 008 with
  no marker. Metal fill is the chip's.
- The timing models carry no OCV and one clock-to-output table an edge, so
  the chip's hold check on `ahb_hrdata` is optimistic (integration notes,
  section 11.1). The SRAM arrays have no BIST or scan access from the ports.
- Placed standard cells are 35,269 against the plan's 31,000 (limit 62,000),
  and the clock network takes 6.92 of the workload's 11.55 mW.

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
self-test, the shift constraint check, the pin table generator's self-test,
`signoff run --early` on the placed database, and `signoff run signoff/bbrx.toml --only
lock,design,bench,mutants,coverage`. `.ci/run` installs what it needs and
calls it.

    make signoff

rebuilds every stage from the checkout to GDS, the post-route ECO stage
included, builds the views, runs `signoff run signoff/bbrx.toml` with every
check and `--record` into `runs/signoff.csv`, then the project's own target
scripts (`make targets`), the timing-model check, the scan shift simulation
on the final netlist, the cell audit and the layout picture. Every part runs
even when one before it fails, and the target fails if any did. In run 010
the flow took 42 minutes on eight threads and the sign-off command 12 minutes
on twelve cores.

The project's own target scripts are `make insertion-delay`,
`hold-buffer-area`, `clock-gating`, `four-state`, `idle-power` and
`check-floorplan`, run together by `make targets`; `make targets-selftest`
shows each of the first five failing on a bad copy of the database or
netlist. `make port-slack` reports the worst path through each interface's
ports. Other targets: `make cells`, `synth`, `floorplan`, `pdn`, `place`,
`cts`, `grt`, `route`, `eco`, `final`, `picture`, `views`, `pin-table`,
`ir-drop`, `audit`, `bench`, `early`, `model`, `scan-shift`. A stage is
rebuilt when the content of its inputs changes. `build/` holds every result
and can be a link to a cache folder.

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
