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

![Routed layout of releases 1.1 and 1.2 (run 012, rebuilt unchanged in runs 014, 016 and 018), units shaded along the data flow](runs/012_eco1.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
design review table is [doc/design_review.rst](doc/design_review.rst), and
chip integration reads [doc/integration.rst](doc/integration.rst). The runs
that decided something are in [runs/runs.rst](runs/runs.rst).

## Status

This is **release 1.2** of the block. Its layout is that of release 1.1, a
functional ECO of release 1.0 on its signed-off layout, in which the status
crossing holds its first snapshot for 16 `core_clk` cycles after a core
reset (specification section 4.13, design review R19 to R23). Release 1.2
replaces 1.1's timing models, which were nominal and had no earliest
clock-to-output, by early and late models with the block's 5% OCV, checked
against flat timing in a test top (integration notes section 11, design
review R24 to R28). The RTL, bench, constraints and flow stages of 1.0 are
unchanged, and so are the ECO's patches and stage. Only the view scripts,
the models, the model check and the documents changed.

| Release | Configuration | State |
|---|---|---|
| 1.0 | `signoff/bbrx.toml`, level `bbrx` | **signed off**: SIGNOFF PASS in runs 010, 012, 014, 016 and 018, released in run 011 |
| 1.1 | `signoff/bbrx_eco1.toml`, level `bbrx-eco1` | **signed off**: SIGNOFF PASS in run 012, released in run 013 |
| 1.2 | `signoff/bbrx_eco1.toml`, level `bbrx-eco1`, with the new models | **signed off**: SIGNOFF PASS in runs 014, 016 and 018, released in runs 015, 017 and 019 (`--release`, nothing open) |

In run 016 `make signoff` ran on a clean clone of commit a7e991b with an
empty build folder and HOME, in 111 minutes. It rebuilt 1.0 to GDS and the
ECO on it, both byte for byte the databases of runs 012 and 014, built the
views from the ECO's database, the twelve models and the abstract byte for
byte the committed ones, and gave SIGNOFF PASS for `bbrx` (30 checks) and
for `bbrx-eco1` (32 checks). The target scripts, the floorplan check, the
model check in both modes at every corner with its two expected failures,
the scan shift simulation, the audit and the pictures passed on both, with
no step rerun. Run 017, `signoff run signoff/bbrx_eco1.toml --release` on
that build, gave SIGNOFF PASS with 33 checks and nothing open. Runs 014 and
015 had done the same at commit a4d339f; run 016 adds the commits after it
(documents, one comment of the model writer, one helper procedure of the
model check), so every script that the release rests on has run as
committed.

The machine of those runs was then replaced by a new one of the same kind
(Debian 13, OpenROAD 26Q2, Yosys 0.69), and run 018 repeated `make signoff`
on a clean clone of commit 5971b95, whose scripts, flow and views are those
of a7e991b, in 69 minutes. It gave SIGNOFF PASS for `bbrx` and
`bbrx-eco1` and every own check with run 016's figures, and built the
twelve models, the abstract and both layout pictures byte for byte the
committed files; the databases could not be compared with run 016's, whose
build was lost with the old machine. Run 019, `--release` on that build,
gave SIGNOFF PASS with 33 checks and nothing open. The commits after
5971b95 change only the README and the run records. `signoff/pending` holds
no row. The figures below are those of runs 012, 014, 016 and 018, which
agree, and of `runs/signoff.csv`.

| Item | State |
|---|---|
| Specification, interface, design review (R1 to R28) | closed |
| Reference model and bench cases | closed |
| RTL 1.0, `CORRELATORS` = 32 | frozen at bbdeee7 |
| RTL 1.1 | `eco/eco1_rtl.patch` on the frozen RTL |
| Bench, 12 run entries | 1.0: 19 runs, 1.1 (`eco/eco1_bench.patch`): 22 runs, all pass |
| Coverage (90% of lines and branches) | passes, 99.5% and 98.6% on both releases |
| Mutants | pass, 26 of 30 over all modules, 17 of 20 in control logic on both |
| Crossing stability checker (`make crossing-check`) | passes on 1.1 RTL, fails on 1.0 RTL as it must |
| Constraints for `func` and `shift` | closed, unchanged by the ECO |
| Approved cell list and audit | closed |
| Floorplan, power grid, placement, scan chains | closed, unchanged by the ECO but for chain 5 |
| Clock tree, routing, post-route ECO, fill, GDS | closed |
| Release 1.1 ECO stage (`make eco1`) | closed, 19 cells added, 3 removed, none moved |
| Sign-off (`make signoff`) | SIGNOFF PASS for both, runs 012, 014, 016 and 018 |
| Hand-off views (`make views`) and timing-model check | closed, release 1.2, runs 014, 016 and 018 |
| Timing models, early and late, `func` and `shift`, three corners | closed, within 11 ps of flat timing in ten runs of the check (runs 014, 016 and 018) |
| Integration notes | closed, release 1.2 |

## Targets and measured results

Every figure is that of release 1.1's layout, which release 1.2 keeps, from
run 016 (commit a7e991b, ECO database), which gave the same figures as runs
012 (commit 273b00c), 014 (commit a4d339f) and 018 (commit 5971b95), unless its row names another source. Timing is signed off with extracted
parasitics and 5% OCV, setup at the slow corner (1.08 V, 125 C) and hold at
every corner. Release 1.0's figures are those of run 010.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `core_clk` setup, `func` | 7.518 ns (133 MHz), 3% uncertainty | +0.498 ns | signoff, slow |
| `adc_clk` setup, `func` | 40 ns (25 MHz) | +19.752 ns | signoff, slow |
| `fab_clk` setup, `func` | 20 ns (50 MHz) | +1.522 ns | signoff, slow |
| Shift clocks setup, `shift` | 40 ns (25 MHz) | `core_clk` +19.643, `adc_clk` +21.752, `fab_clk` +14.922 ns | signoff, slow |
| Hold, both modes | 0 ns, 50 ps uncertainty | slow +0.186, typical +0.108, fast +0.045 ns | signoff |
| ADC word input | 18 ns on `adc_clk` | constrained at 18 ns; port paths setup +19.752 ns, hold +0.069 ns | signoff sdc, `make eco1-port-slack` |
| AHB-Lite inputs and outputs | 10 ns on `fab_clk` | constrained at 10 ns; setup +5.814 ns in, +1.522 ns out (SRAM read to `ahb_hrdata`); hold +0.105 ns in, +0.217 ns out | signoff sdc, `make eco1-port-slack` |
| MAC stream inputs and outputs | 3.0 ns on `core_clk` | constrained at 3.0 ns; setup +1.135 ns in, +2.647 ns out; hold +0.186 ns in, +0.279 ns out | signoff sdc, `make eco1-port-slack` |
| Full scan | every flip-flop on a chain | 8 chains, 4,990 of 4,990 flip-flops | `make check-floorplan`, `make eco1-scan-shift` |
| Clock gating | gates throughout | 4,854 of 4,990 flip-flops behind a gate (97.3%) | `make clock-gating` |
| Idle standard-cell power | at most 15% of search power | 12.44% (3.810 of 30.638 mW) | `make idle-power` |
| Core clock insertion delay | at most 2.7 ns | 2.241 ns over 3,908 sinks, SRAM clock pins included | `make insertion-delay` |
| Hold buffers | under 8% of cell area | 2.03% (1,753 buffers) | `make hold-buffer-area` |
| Instances outside the approved list | 0 | 0 | `make eco1-audit` |
| Static IR drop | at most 2% per rail | VDD 0.064%, VSS 0.093% | signoff ir |
| Starting utilisation | 52% | 51.99% (1.0 floorplan, kept) | `make check-floorplan` |
| Outline | frozen, aspect about 1.3 | die 1,537.92 x 1,190.70 um (1,831,201 um2), core 1,518.72 x 1,168.02 um (1.300), unchanged | signoff goals and frozen |
| DRC and LVS | clean | DRC 0 (main rules), LVS clean | signoff decks |
| Placed cells | about 31,000 | 35,285 standard cells and 1,472 antenna diodes | signoff placement, database count |
| ECO size | own goals | 19 cells added (at most 40), 0 moved (at most 0), 254 nets rerouted (at most 500) | signoff frozen, goals |
| Full search | at most 2,800 cycles | 2,013 cycles | bench workload |
| Search pass | at most 256 cycles | 251.6 cycles (8 passes) | bench workload |

The placed count is above the plan's 31,000 by the scan enable tree, the
clock tree, hold buffers and the port buffers, which the sizing of run 002
left out. The locked limit allows 62,000. Rows whose source is a make
target come from the project's own scripts, listed under Use, run on the
ECO's database by `make eco1-targets`.

## Release notes

Release 1.2 hands over the layout of release 1.1 unchanged, with new timing
models. No flow stage, RTL, bench or constraint of 1.0 or of the ECO
changed; the view scripts, the models, the model check and the documents
did.

Changed in 1.2:

- Each mode (`func`, `shift`) and corner (slow, typical, fast) has a late
  model for setup, read with `read_liberty -max`, and an early one for hold,
  read with `-min`: twelve files in `views/` in place of 1.1's three. Every
  arc carries the block's 5% OCV and is a table over the clock pin's slew
  and the data pin's slew or the output load, and `max_transition` and
  `max_capacitance` state where they hold (0.35 ns on clock pins, 0.50 ns on
  data pins, 0.2 pF on outputs). The chip sets a derate of 1.0 on
  the block's instance and writes a one-period bound, with no hold check,
  through `core_rst_n` and `adc_rst_n` (integration notes, section 11.1).
- `make check-model` now times the block's ports in a test top with
  registers of its own, flat against the models, in both modes at every
  corner, and fails where a model is more than 20 ps optimistic. Release
  1.1's models fail it by up to 5.474 ns on the `ahb_hrdata` hold and
  0.223 ns on the `mac_tready` setup (run 014).

Release 1.1 hands over the ECO's routed, filled and streamed block of run
012 with its views (`make views`, now built from the ECO's database). The
abstract LEF is unchanged from 1.0. The three Liberty models are rebuilt,
and a few AHB input constraints moved by up to 4 ps. The integration notes
give the release 1.1 figures.

Changed in 1.1:

- After a core reset the core holds alive low and launches no status
  snapshot for 16 `core_clk` cycles. The first snapshot leaves at the 19th
  `core_clk` edge after `core_rst_n` rises, and core ready returns about
  0.2 us after the release (1.0: about 0.1 us). Every core reset, however
  short, now opens the ERROR window and sets IRQ_STATUS[3]. No STATUS copy can
  mix fields, the slot-end flag is no longer set by a core reset, and CTRL
  busy reads 0 when core ready returns, also after a reset that cut a
  command.
- Five flip-flops and 13 gates were added by the ECO stage on the 1.0
  layout, with one hold buffer. The five flip-flops join scan chain 5, which
  grows from 649 to 654.
- The chip should release `fab_rst_n` at least 19 `core_clk` and five
  `fab_clk` cycles after `core_rst_n` (integration notes, section 5).

Closed since 1.0:

- The open item of specification section 11 on short core resets, by the
  fix above and the runs `core_reset_sweep`, `core_reset_command` and
  `core_reset_ready`, which fail on the 1.0 RTL.
- Mutant 92 of the control draw (the SFD deadline snapshot reloaded in every
  `fab_clk` cycle) is caught by the new main-bench run `command_snapshot`.

Known and left:

- Mutant survivors 2, 13, 14 and 21 of the draw over all modules, and 96,
  97 and 112 of the control draw, change nothing that a port can show, for
  the reasons in specification section 10. The run that catches mutant 27
  rests on exact cycle alignment and is fragile.
- Open items of specification section 11: scan capture is neither simulated
  nor covered by patterns, and the window schedule and the status round trip
  rest on estimates. The status crossing's behaviour after a short core reset
  is tested in RTL, and in the ECO's netlist without the stability checker;
  the routed crossing wires were not simulated with their delays.
- Estimates: the kit's extraction rules are nominal only, so the slow and
  fast corners take the extracted capacitance times 1.12 and 0.88. The IR
  drop assumes the chip's TopMetal2 straps of integration notes section 2.2
  and the workload's average power; the drop while searching was not
  analysed.
- DRC ran the kit's main rules without the extra rules, as at a release of
  this size, and without density. Metal fill is the chip's.
- The timing models agree with flat timing within 11 ps either way. They
  leave out crosstalk, the SRAM models' own accuracy, the scan capture mode,
  input slews other than `sg13g2_buf_4`'s and derates other than 5%
  (integration notes, section 11.3). The asynchronous resets' assertion
  through their synchronisers ends at no timing check. The SRAM arrays have
  no BIST or scan access from the ports.
- The ECO's worst recovery path of the core reset fell from +2.682 to
  +1.345 ns, through the reset branches that took the new flip-flops.
- Placed standard cells are 35,285 against the plan's 31,000 (limit 62,000),
  and the clock network takes 6.97 of the workload's 11.62 mW.

Release 1.0 (run 010, commit b0010f5) stays buildable: `make signoff`
rebuilds it first and signs it off with `signoff/bbrx.toml`.

## Tools

The project needs these tools, as installed on the build machine:

- `signoff` 1.6d, the project's sign-off command. Only its SIGNOFF PASS
  counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`, for the
  timing-model check), Yosys with `read_slang`, Verilator 5, Icarus Verilog,
  KLayout.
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
`signoff run --early` on the placed database, `signoff run signoff/bbrx.toml --only
lock,design,bench,mutants,coverage`, the release 1.1 source copy and its
synthesis with the netlist difference's self-test, `signoff run
signoff/bbrx_eco1.toml --only lock,design,bench`, and the crossing stability
checker on the 1.1 RTL and, where it must fail, on the 1.0 RTL. `.ci/run`
installs what it needs and calls it. Dry runs on a clean clone with an empty
HOME passed in 20.5 minutes at commit 273b00c, in 20.5 minutes at commit
a4d339f beside the first 20 minutes of run 014, in 20.4 minutes at commit
0231d48, and on a new machine of the same kind (Debian 13, OpenROAD 26Q2,
Yosys 0.69) in 12.6 minutes at commit 5971b95 and in 12.9 minutes at commit
ddbbdb4, whose later commits change only this file.

    make signoff

rebuilds every stage of release 1.0 from the checkout to GDS, the post-route
ECO stage included, then the release 1.1 ECO on its database (`make eco1`),
builds the views from the ECO's database, and runs `signoff run` with every
check and `--record` into `runs/signoff.csv` on `signoff/bbrx.toml` and then
on `signoff/bbrx_eco1.toml`. Beside each it runs the project's own target
scripts on the same release (`make targets`, `make eco1-targets`). Then come
the timing-model check with its self-test and release 1.1's failing models,
the scan shift simulation on both final netlists, the cell audit of both and
the layout pictures. Every part runs even when one before it fails, and the
target fails if any did. In run 016 the whole target took 111 minutes: the
1.0 flow 45 minutes, the ECO 16, the views and models 11, and the sign-off
commands 15 and 18 minutes on ten cores. In run 018, on the new machine,
it took 69 minutes.

The ECO is built by `make eco1-src` (the frozen sources copied and patched
with `eco/eco1_rtl.patch` and `eco/eco1_bench.patch`), `make eco1-synth`
(the flow's synthesis of the copy), the netlist difference
`scripts/eco_diff.py`, `make eco1-patch` (`flow/eco1.tcl` on 1.0's final
database) and `make eco1` (the 1.0 final stage on the result, in
`build/eco1/flow`). `make eco-diff-selftest` shows the difference empty on
one netlist and stopping on a changed clock. `make crossing-check` and
`make crossing-check-1v0` run the bench with the crossing stability checker
bound into both snapshot registers.

The project's own target scripts are `make insertion-delay`,
`hold-buffer-area`, `clock-gating`, `four-state`, `idle-power` and
`check-floorplan`, run together by `make targets`; `make targets-selftest`
shows each of the first five failing on a bad copy of the database or
netlist. `make port-slack` reports the worst path through each interface's
ports. The same scripts run on the ECO's database as `make eco1-targets`,
`eco1-port-slack`, `eco1-scan-shift`, `eco1-audit` and `eco1-picture`. Other
targets: `make cells`, `synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`,
`route`, `eco`, `final`, `picture`, `views`, `pin-table`, `ir-drop`, `audit`,
`bench`, `eco1-bench`, `early`, `model`, `scan-shift`. A stage is
rebuilt when the content of its inputs changes. `build/` holds every result
and can be a link to a cache folder.

    make views FLOW_BUILD=build/eco1/flow

writes the hand-off views of release 1.1's final database into
`build/views` (`make signoff` does this; without the setting the views come
from release 1.0's database): the GDS,
the routed netlist with and without supply pins, the SPEF and a stand-alone
SDC of each mode at the slow, typical and fast corners, the abstract LEF and
an early and a late Liberty timing model of each mode and corner
(`flow/view_liberty.tcl`). Each is a target of its own (`views-gds`,
`views-netlist`, `views-spef`, `views-sdc`, `views-lef`, `views-liberty`).
The SDC is re-read against the slacks of the constraints and the abstract
against the layout as they are written, and `make views-selftest` shows both
checks failing on bad copies. `make check-model` times the block's ports in
a test top, flat with the routed netlist and SPEF and again around the
models read as integration notes section 11.1 gives them, in both modes at
every corner under the specification's drivers and loads and at the slow and
fast corners under weak drivers, slow clock edges and heavy loads, and fails
where a model is more than 20 ps optimistic (`scripts/check_model.tcl`). `make
check-model-selftest` shows it failing with the late model on the hold side,
and `make check-model-1v1` on release 1.1's models. The abstract and the
models are committed under `views/`.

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
| `signoff/` | sign-off configurations of both releases, locked limits, feed points and open items |
| `eco/` | the release 1.1 patches of the RTL and the bench |
| `views/` | abstract LEF and Liberty timing models for the chip (generated) |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and a record of each run that decided something |
