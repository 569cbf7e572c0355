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
chip integration reads [doc/integration.rst](doc/integration.rst). Each
release is described in [doc/release_notes.rst](doc/release_notes.rst), and
the runs that decided something are in [runs/runs.rst](runs/runs.rst).

## Releases

Releases 1.0, 1.1 and 1.2 are signed off. Release 1.3 is a new layout of
release 1.1's function that recovers clock power. It is being built and is
**not signed off**. The releases are listed in the table below.

| Release | Level | Configuration | Runs | Commit | Sign-off result |
|---|---|---|---|---|---|
| 1.0 | `bbrx` | `signoff/bbrx.toml` | 010, released in 011, rebuilt in 012, 014, 016 and 018 | b0010f5 | SIGNOFF PASS, released |
| 1.1, ECO on 1.0 | `bbrx-eco1` | `signoff/bbrx_eco1.toml` | 012, released in 013 | 273b00c, 71f59a9 | SIGNOFF PASS, released |
| 1.2, timing models | `bbrx-eco1` | `signoff/bbrx_eco1.toml` | 014 and 015, 016 and 017, 018 and 019 | a4d339f, a7e991b, 5971b95 | SIGNOFF PASS, released with nothing open |
| 1.3, low-power layout | `bbrx-lp` | `signoff/bbrx_lp.toml` | none yet | limits at bace0d4 | not signed off, in progress |

Release 1.3 is built from release 1.1's sources exactly and keeps its
outline, pins, grid and SRAM places. Its limits add three power goals.

## Targets and measured results

Release 1.1's figures, which release 1.2 keeps, are those of run 018 at
commit 5971b95, the same as in runs 012, 014 and 016. Timing has extracted
parasitics and 5% OCV, setup at the slow corner and hold at every corner.
Power is taken over the whole workload run in `func` at the typical corner.
The targets are given in the table below.

| Target | Limit | Release 1.1, run 018 | Release 1.3 |
|---|---|---|---|
| `core_clk` setup, `func` | 7.518 ns (133 MHz), 3% uncertainty | +0.498 ns | not yet measured |
| `adc_clk` setup, `func` | 40 ns (25 MHz) | +19.752 ns | not yet measured |
| `fab_clk` setup, `func` | 20 ns (50 MHz) | +1.522 ns | not yet measured |
| Shift clocks setup, `shift` | 40 ns (25 MHz) | `core_clk` +19.643, `adc_clk` +21.752, `fab_clk` +14.922 ns | not yet measured |
| Hold, both modes | 0 ns, 50 ps uncertainty | slow +0.186, typical +0.108, fast +0.045 ns | not yet measured |
| ADC word input | 18 ns on `adc_clk` | setup +19.752 ns, hold +0.069 ns | not yet measured |
| AHB-Lite inputs and outputs | 10 ns on `fab_clk` | setup +5.814 ns in, +1.522 ns out (SRAM read to `ahb_hrdata`), hold +0.105 ns in, +0.217 ns out | not yet measured |
| MAC stream inputs and outputs | 3.0 ns on `core_clk` | setup +1.135 ns in, +2.647 ns out, hold +0.186 ns in, +0.279 ns out | not yet measured |
| Full scan | every flip-flop on a chain | 8 chains, 4,990 of 4,990 flip-flops | not yet measured |
| Clock gating | gates throughout | 4,854 of 4,990 flip-flops behind a gate (97.3%) | not yet measured |
| Idle standard-cell power | at most 15% of search power | 12.44% (3.810 of 30.638 mW) | not yet measured |
| Core clock insertion delay | at most 2.7 ns | 2.241 ns over 3,908 sinks, SRAM clock pins included | not yet measured |
| Hold buffers | under 8% of cell area | 2.03% (1,753 buffers) | not yet measured |
| Instances outside the approved list | 0 | 0 | not yet measured |
| Static IR drop | at most 2% per rail | VDD 0.064%, VSS 0.093% | not yet measured |
| Starting utilisation | 52% | 51.99% (1.0 floorplan, kept) | not yet measured |
| Outline | frozen, aspect about 1.3 | die 1,537.92 x 1,190.70 um (1,831,201 um2), core 1,518.72 x 1,168.02 um (1.300) | not yet measured |
| DRC and LVS | clean | DRC 0 (main rules), LVS clean | not yet measured |
| Placed cells | about 31,000, ceiling 62,000 | 35,285 standard cells and 1,472 antenna diodes | not yet measured |
| Full search | at most 2,800 cycles | 2,013 cycles | not yet measured |
| Search pass | at most 256 cycles | 251.6 cycles (8 passes) | not yet measured |
| Clock network power (`clock_power_mw`) | at most 5.2 mW in 1.3 | 6.97 mW | not yet measured |
| Power of the block (`power_mw`) | at most 10.0 mW in 1.3 | 11.62 mW | not yet measured |
| Length of the measured run (`workload_ns`) | at least 584,000 ns in 1.3 | 584,754 ns | not yet measured |

The port, scan, gating, idle power, insertion delay, hold buffer, cell list
and utilisation rows come from the project's own scripts (`make
eco1-targets`, `eco1-port-slack`, `eco1-scan-shift`, `eco1-audit`,
`check-floorplan`), the search rows from the bench workload, and the other
rows from the sign-off command.

## Tools

The project needs these tools, as installed on the build machine (Debian 13):

- `signoff` 1.6d, the project's sign-off command. Only its SIGNOFF PASS
  counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`, for the
  timing-model check), Yosys with `read_slang`, Verilator 5, Icarus Verilog,
  KLayout.
- The ihp-sg13g2 kit in `$PDK_ROOT`, Python 3 with NumPy, and GNU make.

## Use

The test command is

    make ci

It runs the reference model's demonstration, the cell audits, the flow
through placement with its checks, the scan shift simulation, `signoff run
--early` on the placed database, `signoff run signoff/bbrx.toml --only
lock,design,bench,mutants,coverage`, the release 1.1 source copy and its
synthesis, `signoff run signoff/bbrx_eco1.toml --only lock,design,bench`,
and the crossing stability checker, with the self-test of each check.
`.ci/run` installs what it needs and calls it.

    make signoff

rebuilds release 1.0 from the checkout to GDS, then the release 1.1 ECO on
its database (`make eco1`) and the views, and runs `signoff run` with every
check and `--record` on `signoff/bbrx.toml` and `signoff/bbrx_eco1.toml`,
each beside the project's own target scripts (`make targets`, `make
eco1-targets`). The model check, scan shift, audits and pictures follow. All
parts run even when one fails, and the target then fails.

`make lp` builds release 1.3's layout in `build/lp/flow`. `make views
FLOW_BUILD=build/eco1/flow` writes release 1.1's hand-off views, and `make
check-model` times the models against flat timing (integration notes,
section 11). Each stage and script has its own target (`make synth`,
`place`, `cts`, `route`, `final`, `insertion-delay`, `idle-power`,
`targets-selftest`, `views-selftest` and others). A stage is rebuilt when
its inputs change. `build/` holds every result and can be a cache link.
