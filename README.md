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

![Routed layout of release 1.4 (run 026), units shaded along the data flow, the five spare cells that the change used ringed](runs/026_eco2.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
design review table is [doc/design_review.rst](doc/design_review.rst), and
chip integration reads [doc/integration.rst](doc/integration.rst). Each
release is described in [doc/release_notes.rst](doc/release_notes.rst), and
the runs that decided something are in [runs/runs.rst](runs/runs.rst).

## Releases

Releases 1.0 to 1.4 are signed off and released. Release 1.4
changes release 1.3's function in metal alone: a frame that completes with a
bad CRC in a packet buffer is no longer committed and takes no sequence
number, and ID gains a revision field that reads 1 (0xBB01_0120). It keeps
every cell of release 1.3 in its place and uses five of its 480 spare cells.
Run 026 signed it off as `bbrx-eco2` with SIGNOFF PASS (32 checks) at
commit 2411d99. Run 027, `make -j 2 signoff` on a clean clone of commit
e54d85b, rebuilt all four levels, gave release 1.4's database byte for
byte and SIGNOFF PASS at `bbrx`, `bbrx-eco1`, `bbrx-lp` and `bbrx-eco2`
with every project script passing, and run 028 passed `--release` on
`bbrx-eco2` (SIGNOFF PASS, 33 checks, nothing pending). The releases are
listed in the table below.

| Release | Level | Configuration | Runs | Commit | Sign-off result |
|---|---|---|---|---|---|
| 1.0 | `bbrx` | `signoff/bbrx.toml` | 010, released in 011, rebuilt in 012, 014, 016, 018 and 023 | b0010f5 | SIGNOFF PASS, released |
| 1.1, ECO on 1.0 | `bbrx-eco1` | `signoff/bbrx_eco1.toml` | 012, released in 013 | 273b00c, 71f59a9 | SIGNOFF PASS, released |
| 1.2, timing models | `bbrx-eco1` | `signoff/bbrx_eco1.toml` | 014 and 015, 016 and 017, 018 and 019 | a4d339f, a7e991b, 5971b95 | SIGNOFF PASS, released with nothing open |
| 1.3, low-power layout | `bbrx-lp` | `signoff/bbrx_lp.toml` | 020 (analysis), 021 (trials), 022, rebuilt in 023, released in 024 | b6fcb69 | SIGNOFF PASS, released with nothing open |
| 1.4, metal-only change on 1.3 | `bbrx-eco2` | `signoff/bbrx_eco2.toml` | 025 (bench and mutants), 026, rebuilt in 027, released in 028 | fe083cb, 4fa3e8b, 2411d99, 3e03c67 | SIGNOFF PASS, released |

Release 1.4's RTL and bench changes are patches in `eco/` on the 1.1
sources, and its layout is the scripted stage `flow/eco2.tcl` on release
1.3's final database, which it holds to the released digest
(`eco/release_1v3.sha256`). Run records 025 and 026 give the bench's failure
on release 1.3's function, the mutants, the route attempts and the review
fault that the stage now stops on, and run record 027 the clean-clone
rebuild and release. The review rows are R43 to R53 of the design review.

## Targets and measured results

Release 1.1's figures, which release 1.2 keeps, are those of run 018 at
commit 5971b95, the same as in runs 012, 014 and 016. Release 1.3's are
those of run 022 at commit b6fcb69, which run 023 gave again from a clean
clone. Release 1.4's equal release 1.3's in every row of the table below
(run 026, commit 2411d99, and again in run 027 from a clean clone of commit
e54d85b), but for the block's power, 7.665 mW against 7.664 mW, and are
given beside them. Timing has extracted
parasitics and 5% OCV, setup at the slow corner and hold at every corner.
Power is taken over the whole workload run in `func` at the typical corner.
The targets are given in the table below.

| Target | Limit | Release 1.1, run 018 | Release 1.3, run 022 | Release 1.4, run 026 |
|---|---|---|---|---|
| `core_clk` setup, `func` | 7.518 ns (133 MHz), 3% uncertainty | +0.498 ns | +1.085 ns | +1.085 ns |
| `adc_clk` setup, `func` | 40 ns (25 MHz) | +19.752 ns | +19.888 ns | +19.888 ns |
| `fab_clk` setup, `func` | 20 ns (50 MHz) | +1.522 ns | +2.471 ns | +2.471 ns |
| Shift clocks setup, `shift` | 40 ns (25 MHz) | `core_clk` +19.643, `adc_clk` +21.752, `fab_clk` +14.922 ns | `core_clk` +19.746, `adc_clk` +21.670, `fab_clk` +15.871 ns | `core_clk` +19.746, `adc_clk` +21.670, `fab_clk` +15.871 ns |
| Hold, both modes | 0 ns, 50 ps uncertainty | slow +0.186, typical +0.108, fast +0.045 ns | slow +0.152, typical +0.101, fast +0.050 ns | slow +0.152, typical +0.101, fast +0.050 ns |
| ADC word input | 18 ns on `adc_clk` | setup +19.752 ns, hold +0.069 ns | setup +19.888 ns, hold +0.145 ns | setup +19.888 ns, hold +0.145 ns |
| AHB-Lite inputs and outputs | 10 ns on `fab_clk` | setup +5.814 ns in, +1.522 ns out (SRAM read to `ahb_hrdata`), hold +0.105 ns in, +0.217 ns out | setup +5.879 ns in, +2.471 ns out, hold +0.097 ns in, +0.076 ns out | setup +5.879 ns in, +2.471 ns out, hold +0.097 ns in, +0.076 ns out |
| MAC stream inputs and outputs | 3.0 ns on `core_clk` | setup +1.135 ns in, +2.647 ns out, hold +0.186 ns in, +0.279 ns out | setup +1.238 ns in, +2.913 ns out, hold +0.276 ns in, +0.264 ns out | setup +1.238 ns in, +2.913 ns out, hold +0.276 ns in, +0.264 ns out |
| Full scan | every flip-flop on a chain | 8 chains, 4,990 of 4,990 flip-flops | 8 chains, 5,020 of 5,020 flip-flops, 30 spares among them | 8 chains, 5,020 of 5,020 flip-flops, 30 spares among them |
| Clock gating | gates throughout | 4,854 of 4,990 flip-flops behind a gate (97.3%) | 4,884 of 5,020 flip-flops behind a gate (97.3%) | 4,884 of 5,020 flip-flops behind a gate (97.3%) |
| Idle standard-cell power | at most 15% of search power | 12.44% (3.810 of 30.638 mW) | 9.34% (2.122 of 22.728 mW) | 9.34% (2.122 of 22.728 mW) |
| Core clock insertion delay | at most 2.7 ns | 2.241 ns over 3,908 sinks, SRAM clock pins included | 2.314 ns over 3,938 sinks, SRAM clock pins included | 2.314 ns over 3,938 sinks, SRAM clock pins included |
| Hold buffers | under 8% of cell area | 2.03% (1,753 buffers) | 3.22% (2,686 buffers) | 3.22% (2,686 buffers) |
| Instances outside the approved list | 0 | 0 | 0 | 0 |
| Static IR drop | at most 2% per rail | VDD 0.064%, VSS 0.093% | VDD 0.069%, VSS 0.079% | VDD 0.069%, VSS 0.079% |
| Starting utilisation | 52% | 51.99% (1.0 floorplan, kept) | 52.00% (1.1 synthesis on the 1.0 outline) | 1.3's placement, kept |
| Outline | frozen, aspect about 1.3 | die 1,537.92 x 1,190.70 um (1,831,201 um2), core 1,518.72 x 1,168.02 um (1.300) | the same as 1.1 | the same as 1.3 |
| DRC and LVS | clean | DRC 0 (main rules), LVS clean | DRC 0 (main rules), LVS clean | DRC 0 (main rules), LVS clean |
| Placed cells | about 31,000, ceiling 62,000 | 35,285 standard cells and 1,472 antenna diodes | 36,173 standard cells with 480 spares, and 1,451 antenna diodes | the same cells as 1.3, 5 spares in use |
| Full search | at most 2,800 cycles | 2,013 cycles | 2,013 cycles | 2,013 cycles |
| Search pass | at most 256 cycles | 251.6 cycles (8 passes) | 251.6 cycles (8 passes) | 251.6 cycles (8 passes) |
| Clock network power (`clock_power_mw`) | at most 5.2 mW in 1.3 | 6.97 mW | 2.97 mW | 2.97 mW (2.966) |
| Power of the block (`power_mw`) | at most 10.0 mW in 1.3 | 11.62 mW | 7.66 mW | 7.665 mW |
| Length of the measured run (`workload_ns`) | at least 584,000 ns in 1.3 | 584,754 ns | 584,754 ns | 584,754 ns |

The port, scan, gating, idle power, insertion delay, hold buffer, cell list
and utilisation rows come from the project's own scripts (`make
eco1-targets`, `eco1-port-slack`, `eco1-scan-shift`, `eco1-audit`,
`check-floorplan`, and their `lp-` counterparts for release 1.3), the search
rows from the bench workload, and the other rows from the sign-off command.

## Open items

Nothing is pending in `signoff/pending`, and nothing is open that holds a
release under the command's bars. These items stay open:

- Release 1.4's mutant check passes with 27 of 30 and 17 of 20 against
  bars of 26 and 14 (runs 025 to 028). Its six survivors survived release
  1.1's draw too, on lines that the change does not touch. Five change
  nothing that a port shows. The sixth, 97, changes a port's output only in
  one tracking-start case where the RTL departs from section 4.9 of the
  specification (design review R53): a run that followed the specification
  there would fail on the RTL, and one that expected the RTL's stale sample
  would test against the specification, so no run was added. The plan of
  the change holds a release on a survivor that no test can catch; release
  1.4 reads that as a survivor that the change brings, and was released
  with these six, as releases 1.1 and 1.3 were. A stricter reading would
  hold release 1.4. The reasons are in the specification, section 10.
- The RTL departure of R53 is in every release and needs an RTL change.
- What the figures leave out is listed in the release notes (sections 1.9,
  2.8, 3.4 and 4.5): crosstalk, the drop during a search, DRC density and
  the kit's extra rules, for release 1.3 a skew over all registers of 1.280
  ns that only setup and hold at three corners judge, and for release 1.4
  four CRC-good flip-flops that stay clocked though nothing reads them.
- The RTL waste that run record 020 found is left for a later release.

CI (`.ci/run`, with an empty HOME) last ran on a clean clone of commit
e54d85b and passed in 1474 s (24.6 minutes), beside run 027 (run record
027, section 3). The commits after it change documents and run records
only.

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
lock,design,bench`, the release 1.1 source copy and its synthesis, `signoff
run signoff/bbrx_eco1.toml --only lock,design,bench`, and the crossing
stability checker, with the self-test of each check. For release 1.3 it
builds the layout through placement with its floorplan and spare-cell checks
and the check's self-test, and runs `signoff run signoff/bbrx_lp.toml` with
`--early` on the placed database and with `--only lock,design,bench`. For
release 1.4 it builds the patched sources and their synthesis, runs
`signoff run signoff/bbrx_eco2.toml` with `--early` on that netlist and with
`--only lock,design,bench,mutants,coverage`, checks that the 1.4 bench fails
on release 1.3's function (`make eco2-bench-base`), and runs the self-tests
of the ECO stage's digest stop and of the net count. Mutants and coverage no
longer run on release 1.0's configuration, whose RTL and bench are frozen;
they run on release 1.4's. The comparisons of 1.3 with 1.1 and of 1.4 with
1.3, and the ECO stage itself, need final databases and run in `make
signoff`. `.ci/run` installs what it needs and calls it.

    make -j 2 signoff

rebuilds release 1.0 from the checkout to GDS, then the release 1.1 ECO on
its database (`make eco1`), release 1.3's own layout of 1.1's synthesis
(`make lp`, beside 1.0's with `-j 2`), release 1.4's change on 1.3's final
database (`make eco2`) and the views of 1.1, 1.3 and 1.4, and runs `signoff
run` with every check and `--record` on `signoff/bbrx.toml`,
`signoff/bbrx_eco1.toml`, `signoff/bbrx_lp.toml` and
`signoff/bbrx_eco2.toml`, each beside the project's own target scripts. The
model checks, scan shifts, audits, pictures, the comparisons of 1.3 with 1.1
and of 1.4 with 1.3, the clock power reports, release 1.4's hold at each
corner and its nets rerouted by kind follow. All parts run even when one
fails, and the target then fails. On the 15-core build machine it took 140
minutes in run 027, and `signoff run signoff/bbrx_eco2.toml --release`
after it 26 minutes. The port slack scripts (`make eco1-port-slack`,
`lp-port-slack`, `eco2-port-slack`) are not part of it and run on their
own.

`make lp` builds release 1.3's layout in `build/lp/flow`, and `make lp-views` its views in `build/lp/views`, of which the abstract and timing models are committed under `views/release_1v3/`. `make eco2` and `make eco2-views` do the same for release 1.4 in `build/eco2`, committed under `views/release_1v4/`. `make views
FLOW_BUILD=build/eco1/flow` writes release 1.1's hand-off views, and `make
check-model` times the models against flat timing (integration notes,
section 11). Each stage and script has its own target (`make synth`,
`place`, `cts`, `route`, `final`, `insertion-delay`, `idle-power`,
`targets-selftest`, `views-selftest` and others). A stage is rebuilt when
its inputs change. `build/` holds every result and can be a cache link.
