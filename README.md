# bbrx

bbrx is the DSSS QPSK baseband receiver of a sensor-network radio chip,
implemented in IHP SG13G2 on an approved cell list at a 133 MHz core clock.
It takes four complex 8-bit converter samples per 25 MHz clock, interpolates
them to eight phases per chip, searches the preamble with 32 complex
correlators over ping-pong SRAM windows, tracks timing and carrier, deframes
packets with CRC-16, and delivers each packet into two packet buffers read
over AHB-Lite and as a byte stream to the MAC. It is one flat block of about
37,000 placed cells and six SRAMs, routed on Metal1 to Metal5 with its supply
pins on TopMetal1.

![Routed layout of release 1.6 (run 034), units shaded along the data flow](runs/034_v16.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
design review table is [doc/design_review.rst](doc/design_review.rst), and
chip integration reads [doc/integration.rst](doc/integration.rst). Each
release is described in [doc/release_notes.rst](doc/release_notes.rst), and
the runs that decided something are in [runs/runs.rst](runs/runs.rst).

## Releases

Releases 1.0 to 1.6 are signed off and released. Release 1.6 gave SIGNOFF
PASS with 32 checks in run 034 and passed `--release` with 33 checks and
nothing pending in run 035, both at commit 4c27f27. It repairs
tracking after a start: the DLL decides at every symbol until the prompt
holds still, and a symbol whose prompt lies on a neighbouring chip gives the
carrier loop nothing. Release 1.5 lost about one clean frame in four when a
50 ppm slow transmitter clock stepped the sampled chip edge by a sample
between window 1's capture and the tracking start (specification sections
2.4 and 4.9, design review R56). The change does not fit the spare cells, so
release 1.6 is a new layout of its patched sources by release 1.3's stages,
with release 1.3's outline, pins, grid, SRAM places and abstract. The
releases are listed in the table below.

| Release | Level | Configuration | Runs | Commit | Sign-off result |
|---|---|---|---|---|---|
| 1.0 | `bbrx` | `signoff/bbrx.toml` | 010, released in 011, rebuilt in 012, 014, 016, 018, 023, 031 and 036 | b0010f5 | SIGNOFF PASS, released |
| 1.1, ECO on 1.0 | `bbrx-eco1` | `signoff/bbrx_eco1.toml` | 012, released in 013 | 273b00c, 71f59a9 | SIGNOFF PASS, released |
| 1.2, timing models | `bbrx-eco1` | `signoff/bbrx_eco1.toml` | 014 and 015, 016 and 017, 018 and 019 | a4d339f, a7e991b, 5971b95 | SIGNOFF PASS, released with nothing open |
| 1.3, low-power layout | `bbrx-lp` | `signoff/bbrx_lp.toml` | 020 (analysis), 021 (trials), 022, rebuilt in 023, 031 and 036, released in 024 | b6fcb69 | SIGNOFF PASS, released with nothing open |
| 1.4, metal-only change on 1.3 | `bbrx-eco2` | `signoff/bbrx_eco2.toml` | 025 (bench and mutants), 026, rebuilt in 027 and 031, released in 028 | fe083cb, 4fa3e8b, 2411d99, 3e03c67 | SIGNOFF PASS, released |
| 1.5, metal-only change on 1.4 | `bbrx-eco3` | `signoff/bbrx_eco3.toml` | 029 (bench and mutants), 030, 031, released in 032 | 95dc67e to 9a78fe2 | SIGNOFF PASS, released |
| 1.6, new layout of the tracking repair | `bbrx-v16` | `signoff/bbrx_v16.toml` | 033 (bench and preamble measurement), 034, released in 035, rebuilt in 036 | 64b589f to 4c27f27 | SIGNOFF PASS, released |

The RTL and bench changes of releases 1.4 to 1.6 are patches in `eco/` on
the 1.1 sources. Release 1.6 is built by `flow/v16.mk` from the synthesis
of the sources with every patch, through the stages of `flow/lp.mk`. The
metal-only stages of releases 1.4 and 1.5, `flow/eco2.mk` and
`flow/eco3.mk` with `flow/eco2.tcl`, `flow/eco3.tcl`, `flow/spare_eco.tcl`
and their tests, stay in the tree but are no longer built, since release
1.6 does not need them. They run at commit 64b589f, the last commit whose
Makefile includes them, where `make -j 2 signoff` rebuilds and signs off
releases 1.4 and 1.5 as in run 031. Run records 025 to 027 describe
release 1.4, 029 to 031 release 1.5 and 033 to 035 release 1.6. The review
rows are R43 to R60 of the design review.

## Targets and measured results

Release 1.1's figures, which release 1.2 keeps, are those of run 018 at
commit 5971b95, the same as in runs 012, 014 and 016. Release 1.3's are
those of run 022 at commit b6fcb69, which run 023 gave again from a clean
clone. Release 1.4's equal release 1.3's in every row but the block's power,
7.665 mW (run 026). Release 1.5's are those of run 030 at commit 6da3ed9,
whose database run 031 rebuilt byte for byte from a clean clone. Release
1.6's are those of run 034 on the working build at commit 4c27f27, from the
sign-off command and the project's scripts on the same database, which run
036 rebuilt byte for byte from a clean clone of commit 12cce2d with the
same figures. Timing has
extracted parasitics and 5% OCV, setup at the slow corner and hold at every
corner. Power is taken over the whole workload run in `func` at the typical
corner. The targets are given in the table below.

| Target | Limit | Release 1.1, run 018 | Release 1.3, run 022 | Release 1.5, run 030 | Release 1.6, run 034 |
|---|---|---|---|---|---|
| `core_clk` setup, `func` | 7.518 ns (133 MHz), 3% uncertainty | +0.498 ns | +1.085 ns | +1.085 ns | +0.495 ns |
| `adc_clk` setup, `func` | 40 ns (25 MHz) | +19.752 ns | +19.888 ns | +19.888 ns | +19.964 ns |
| `fab_clk` setup, `func` | 20 ns (50 MHz) | +1.522 ns | +2.471 ns | +2.471 ns | +2.394 ns |
| Shift clocks setup, `shift` | 40 ns (25 MHz) | `core_clk` +19.643, `adc_clk` +21.752, `fab_clk` +14.922 ns | `core_clk` +19.746, `adc_clk` +21.670, `fab_clk` +15.871 ns | worst +15.871 ns (`fab_clk`), not split by clock | worst +15.794 ns (`fab_clk`), not split by clock |
| Hold, both modes | 0 ns, 50 ps uncertainty | slow +0.186, typical +0.108, fast +0.045 ns | slow +0.152, typical +0.101, fast +0.050 ns | slow +0.152, typical +0.101, fast +0.050 ns | slow +0.169, typical +0.086, fast +0.045 ns |
| ADC word input | 18 ns on `adc_clk` | setup +19.752 ns, hold +0.069 ns | setup +19.888 ns, hold +0.145 ns | setup +19.888 ns, hold +0.145 ns | setup +19.964 ns, hold +0.116 ns |
| AHB-Lite inputs and outputs | 10 ns on `fab_clk` | setup +5.814 ns in, +1.522 ns out (SRAM read to `ahb_hrdata`), hold +0.105 ns in, +0.217 ns out | setup +5.879 ns in, +2.471 ns out, hold +0.097 ns in, +0.076 ns out | setup +5.879 ns in, +2.471 ns out, hold +0.097 ns in, +0.076 ns out | setup +5.840 ns in, +2.394 ns out, hold +0.111 ns in, +0.158 ns out |
| MAC stream inputs and outputs | 3.0 ns on `core_clk` | setup +1.135 ns in, +2.647 ns out, hold +0.186 ns in, +0.279 ns out | setup +1.238 ns in, +2.913 ns out, hold +0.276 ns in, +0.264 ns out | setup +1.238 ns in, +2.913 ns out, hold +0.276 ns in, +0.264 ns out | setup +1.031 ns in, +2.891 ns out, hold +0.296 ns in, +0.287 ns out |
| Full scan | every flip-flop on a chain | 8 chains, 4,990 of 4,990 flip-flops | 8 chains, 5,020 of 5,020 flip-flops, 30 spares among them | 8 chains, 5,020 of 5,020 flip-flops, 30 spares among them | 8 chains, 5,018 of 5,018 flip-flops, 30 spares among them |
| Clock gating | gates throughout | 4,854 of 4,990 flip-flops behind a gate (97.3%) | 4,884 of 5,020 flip-flops behind a gate (97.3%) | 4,884 of 5,020 flip-flops behind a gate (97.3%) | 4,882 of 5,018 flip-flops behind a gate (97.3%) |
| Idle standard-cell power | at most 15% of search power | 12.44% (3.810 of 30.638 mW) | 9.34% (2.122 of 22.728 mW) | 9.35% (2.127 of 22.736 mW) | 9.46% (2.158 of 22.815 mW) |
| Core clock insertion delay | at most 2.7 ns | 2.241 ns over 3,908 sinks, SRAM clock pins included | 2.314 ns over 3,938 sinks, SRAM clock pins included | 2.314 ns over 3,938 sinks, SRAM clock pins included | 2.413 ns over 3,938 sinks, SRAM clock pins included |
| Hold buffers | under 8% of cell area | 2.03% (1,753 buffers) | 3.22% (2,686 buffers) | 3.22% (2,686 buffers) | 3.41% (2,872 buffers) |
| Instances outside the approved list | 0 | 0 | 0 | 0 | 0 |
| Static IR drop | at most 2% per rail | VDD 0.064%, VSS 0.093% | VDD 0.069%, VSS 0.079% | VDD 0.069%, VSS 0.079% | VDD 0.052%, VSS 0.054% |
| Starting utilisation | 52% | 51.99% (1.0 floorplan, kept) | 52.00% (1.1 synthesis on the 1.0 outline) | 1.3's placement, kept | 52.23% (1.6 synthesis on the 1.0 outline) |
| Outline | frozen, aspect about 1.3 | die 1,537.92 x 1,190.70 um (1,831,201 um2), core 1,518.72 x 1,168.02 um (1.300) | the same as 1.1 | the same as 1.3 | the same as 1.3 |
| DRC and LVS | clean | DRC 0 (main rules), LVS clean | DRC 0 (main rules), LVS clean | DRC 0 (main rules), LVS clean (runs 031 and 032) | DRC 0 (main rules), LVS clean |
| Placed cells | about 31,000, ceiling 62,000 | 35,285 standard cells and 1,472 antenna diodes | 36,173 standard cells with 480 spares, and 1,451 antenna diodes | the same cells as 1.3, 7 spares in use | 36,877 standard cells with 480 spares, and 1,462 antenna diodes |
| Full search | at most 2,800 cycles | 2,013 cycles | 2,013 cycles | 2,013 cycles | 2,013 cycles |
| Search pass | at most 256 cycles | 251.6 cycles (8 passes) | 251.6 cycles (8 passes) | 251.6 cycles (8 passes) | 251.6 cycles (8 passes) |
| Clock network power (`clock_power_mw`) | at most 5.2 mW in 1.3 | 6.97 mW | 2.97 mW | 2.97 mW (2.971) | 3.01 mW (3.007) |
| Power of the block (`power_mw`) | at most 10.0 mW in 1.3 | 11.62 mW | 7.66 mW | 7.672 mW | 7.743 mW |
| Length of the measured run (`workload_ns`) | at least 584,000 ns in 1.3 | 584,754 ns | 584,754 ns | 584,754 ns | 584,754 ns |

The port, scan, gating, idle power, insertion delay, hold buffer, cell list
and utilisation rows come from the project's own scripts (`make
eco1-targets`, `eco1-port-slack`, `eco1-scan-shift`, `eco1-audit`,
`check-floorplan`, and their `lp-` and `v16-` counterparts for releases 1.3
and 1.6, and `eco3-` at commit 64b589f for release 1.5), the search rows from
the bench workload, and the other rows from the sign-off command. The
figures of release 1.4 are in run record 026.

## Open items

Nothing is pending in `signoff/pending`, and nothing is open that holds a
release under the command's bars. These items stay open:

- Release 1.6's mutant check passes with 27 of 30 and 17 of 20 against bars
  of 26 and 14 (run 034). Its six survivors, 2, 13, 21, 96, 97 and 112, are
  release 1.5's, and none changes anything that a port can show
  (specification, section 10). No term of the 1.6 change was drawn. Four of
  those terms change no outcome within the conditions of specification
  section 2.4, so a mutant on them can survive the bench (design review
  R58).
- The reference model's tracking is behavioural and loses most of the
  slow-clock slots that the design receives, so the case `slow_clock` keeps
  to carrier phases of about 164 to 173 and 187 to 196 degrees, where the
  model receives them.
- Specification section 4.8's figures come from the tracking unit and the
  deframer alone (run 033), with the start placed by the script and the
  search result from the model, not from the whole design.
- ID reads 0xBB01_0120 in releases 1.4, 1.5 and 1.6, so software cannot
  tell them apart.
- Releases 1.4 and 1.5 are no longer rebuilt by `make signoff` or CI. They
  build at commit 64b589f, and were last rebuilt and signed off in run 031.
- What the figures leave out is listed in the release notes (sections 1.8,
  2.8, 3.9, 4.8, 5.4 and 6.5): crosstalk, the drop during a search, DRC
  density and the kit's extra rules, for release 1.3 a skew over all
  registers of 1.280 ns that only setup and hold at three corners judge,
  and for release 1.4 four CRC-good flip-flops that stay clocked though
  nothing reads them.
- The RTL waste that run record 020 found is left for a later release.

CI (`.ci/run`, with an empty HOME) last ran on a clean clone of commit
12cce2d and passed in 2320 s (38.7 minutes), beside the first 39 minutes
of run 036's clean-clone `make -j 2 signoff` (run record 036, section 3).
Alone, at commit d1387b0, it took 23.1 minutes. The commits after 12cce2d
change the README, the release notes and the run records only.

## Tools

The project needs these tools, as installed on the build machine (Debian 13):

- `signoff` 1.6d, the project's sign-off command. Only its SIGNOFF PASS
  counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`, for the
  timing-model check and idle power), Yosys with `read_slang`, Verilator 5, Icarus Verilog,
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
release 1.6 it builds the patched sources, their synthesis and the layout
through placement with the floorplan check, runs `signoff run
signoff/bbrx_v16.toml` with `--early` on the placed database and with
`--only lock,design,bench,mutants,coverage`, checks that the 1.6 bench fails
on release 1.5's function (`make v16-bench-base`), and runs the tracking
start checker on release 1.6, where it must pass, and without the 1.5
start, where it must fail (`make tracking-check tracking-check-stale`).
Mutants and coverage run on the newest release's sources alone, since the
earlier RTL and benches are frozen. The comparisons between releases need
final databases and run in `make signoff`. `.ci/run` installs what it needs
and calls it.

    make -j 2 signoff

rebuilds release 1.0 from the checkout to GDS, then the release 1.1 ECO on
its database (`make eco1`), release 1.3's own layout of 1.1's synthesis
(`make lp`) and release 1.6's own layout of its patched sources (`make
v16`), the last two beside 1.0's with `-j 2`, and the views of 1.1, 1.3 and
1.6. It runs `signoff run` with every check and `--record` on
`signoff/bbrx.toml`, `signoff/bbrx_eco1.toml`, `signoff/bbrx_lp.toml` and
`signoff/bbrx_v16.toml`, each beside the project's own target scripts. The
model checks, scan shifts, audits, pictures, the comparisons of 1.3 with
1.1 and of 1.6 with 1.3, and the clock power reports of 1.3 and 1.6 follow.
All parts run even when one fails, and the target then fails. In run 036,
at commit 12cce2d on an empty build cache, it took 212 minutes on the
15-core build machine, with a CI dry run beside its first 39 minutes, and
every database came out equal to the released one. In run 031, with
releases 1.4 and 1.5 in it, it took 128 minutes. Release 1.6's layout took 25.5
minutes and its sign-off 12 minutes in run 034. The port slack scripts
(`make eco1-port-slack`, `lp-port-slack`, `v16-port-slack`) are not part of
it and run on their own, as does the preamble measurement (`make
v16-preamble`, about nine minutes at four jobs).

`make lp` builds release 1.3's layout in `build/lp/flow`, and `make
lp-views` its views in `build/lp/views`, of which the abstract and timing
models are committed under `views/release_1v3/`. `make v16` and `make
v16-views` do the same for release 1.6 in `build/v16`, committed under
`views/release_1v6/`. The views of releases 1.4 and 1.5 are committed under
`views/release_1v4/` and `views/release_1v5/` and are rebuilt at commit
64b589f. `make views FLOW_BUILD=build/eco1/flow` writes release 1.1's
hand-off views, and `make check-model` times the models against flat timing
(integration notes, section 11). Each stage and script has its own target
(`make synth`, `place`, `cts`, `route`, `final`, `insertion-delay`,
`idle-power`, `targets-selftest`, `views-selftest` and others). A stage is
rebuilt when its inputs change. `build/` holds every result and can be a
cache link.
