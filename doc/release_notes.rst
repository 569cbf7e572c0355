====================
bbrx release notes
====================

bbrx is the DSSS QPSK baseband receiver of the sensor-network radio chip,
hardened in IHP SG13G2 as one flat block with six SRAM macros and a 133 MHz
core clock. Each release below is built from this checkout by ``make`` and
is signed off by the ``signoff`` command with its own configuration.
Releases 1.0 to 1.6 are signed off and released. Every
figure names the run that gave it, and the run records
are listed in the run table.

The releases are summarized in the table below.

=======  ==============  ==========================  ============================  ==================================
Release  Level           Configuration               Runs                          Sign-off result
=======  ==============  ==========================  ============================  ==================================
1.0      ``bbrx``        ``signoff/bbrx.toml``       010, 011 (release)            SIGNOFF PASS, released
1.1      ``bbrx-eco1``   ``signoff/bbrx_eco1.toml``  012, 013 (release)            SIGNOFF PASS, released
1.2      ``bbrx-eco1``   ``signoff/bbrx_eco1.toml``  014 to 019                    SIGNOFF PASS, released
1.3      ``bbrx-lp``     ``signoff/bbrx_lp.toml``    020 to 024                    SIGNOFF PASS, released
1.4      ``bbrx-eco2``   ``signoff/bbrx_eco2.toml``  025 to 027, 028 (release)     SIGNOFF PASS, released
1.5      ``bbrx-eco3``   ``signoff/bbrx_eco3.toml``  029 to 031, 032 (release)     SIGNOFF PASS, released
1.6      ``bbrx-v16``    ``signoff/bbrx_v16.toml``   033, 034, 035 (release), 036  SIGNOFF PASS, released
=======  ==============  ==========================  ============================  ==================================

1 Release 1.6: tracking acquisition, new layout
===============================================

1.1 Purpose
-----------

Release 1.5 lost clean frames when the transmitter's clock was slow and a
chip edge passed a converter sample between a window's capture and the
tracking start. The sampled edge then stepped by a sample, the prompt
started on the chip before the found chip, the DLL left it there for 8 to
16 symbols, and the carrier loop could lock on its weak but steady sums and
hold the carrier 90 or 180 degrees off (design review R56). About one such
clean slot in four was lost at 24 and 32 correlators. Release 1.6 makes the
DLL acquire after every start, deciding at each symbol until a decision
leaves the prompt where it is, and gives the carrier loop nothing from a
symbol whose prompt the DLL finds off the chip (bbrx receiver
specification, section 4.9). The change does not fit the spare cells, so
release 1.6 is laid out afresh (specification, section 5.10).

1.2 Level, configuration and limits
-----------------------------------

The level is ``bbrx-v16`` and its configuration ``signoff/bbrx_v16.toml``,
with release 1.3's locked limits, ``signoff/bbrx-lp.limits.toml``. Its
``[frozen]`` table holds release 1.3's final database, which releases 1.4
and 1.5 keep, for the ports, pins, pin order, outline and TopMetal1. The
goals that state the size of the change are given in the table below.

=====================================  ================
Goal                                   Limit
=====================================  ================
``synth_cells``                        at most 27,200
``cell_area_um2``                      at most 625,000
=====================================  ================

The configuration plants release 1.5's DLL and release 1.5's lock rule back
into a copy of the patched RTL, besides the three faults of releases 1.4
and 1.5, and the bench must fail on each.

1.3 What stays
--------------

The outline, pins, grid, SRAM places, spare clusters and clock structure
are release 1.3's, and the abstract is release 1.5's line for line. ID
still reads 0xBB01_0120, since no register, field or reset value changes.
The RTL, bench, flow stages and configurations of releases 1.0 to 1.5 are
not edited, except that ``flow/lp.mk``'s stage rules became a template that
both layouts call, with the same commands and inputs (``make lp`` leaves
release 1.3's released database as it is).

1.4 What changed
----------------

* ``eco/eco4_rtl.patch`` adds the DLL's acquisition and off-chip mark and
  the carrier loop's use of the mark. ``make v16-src`` applies it after the
  patches of releases 1.1, 1.4 and 1.5.
* ``eco/eco4_bench.patch`` adds the run ``slow_clock`` on the new case of
  the same name to the ``phases`` entry (specification, section 10).
* ``flow/v16.mk`` synthesises the patched sources and lays them out by
  release 1.3's stages, and builds the release's views, scripts and
  checks. ``make v16-preamble`` measures the delimiters missed by the
  preamble symbols left after a start (``scripts/preamble_sweep.py``).
* The metal-only stages of releases 1.4 and 1.5 stay in the tree but leave
  the build and CI. They run at commit 64b589f.
* ``scripts/idle_power.py`` leaves the bench's real variables out of its
  window dumps, which sta could not read on release 1.6's run.

1.5 Runs and commits
--------------------

The commits of release 1.6 are given in the table below.

========  ==================================================================
Commit    Content
========  ==================================================================
64b589f   RTL patch and specification sections 2.4, 4.7 and 4.9
96e9dc0   Case ``slow_clock``, slot-aligned slots
bc415d8   Bench patch with the run ``slow_clock``
a37e1a2   Late-start slots of ``slow_clock``
7e4bcbe   ``flow/v16.mk``, the stage template and ``signoff/bbrx_v16.toml``
ba21e34   Preamble measurement and specification section 4.8
f34be61   Idle power dumps without the bench's real variables
4c27f27   Views under ``views/release_1v6/`` and the sign-off record
========  ==================================================================

The runs of release 1.6 are given in the table below.

======  ==============================================  ==============================================
Run     What ran                                        Result
======  ==============================================  ==============================================
033     The 1.6 bench on releases 1.5 and 1.6, and      Fails on 1.5 in ``slow_clock`` alone, passes
        the preamble measurement on both                on 1.6; no miss with six symbols or more on
                                                        a clean signal on 1.6
034     ``make v16``, the views, the whole              SIGNOFF PASS, 32 checks; every script passes
        ``signoff run`` of ``bbrx-v16`` and the
        project's scripts, on the working build
035     ``--release`` on ``bbrx-v16``, on run 034's     SIGNOFF PASS, 33 checks passed, nothing
        build at commit 4c27f27                         pending, mutants 27 of 30 and 17 of 20
036     ``make -j 2 signoff``, clean clone of 12cce2d,  SIGNOFF PASS at all four levels, every
        empty build cache, 212 minutes                  database equal to the released one
======  ==============================================  ==============================================

1.6 Results
-----------

The main figures are given in the table below beside release 1.5's, from
run 034 unless marked.

=============================================  ====================  ====================
Figure                                         Release 1.5           Release 1.6
=============================================  ====================  ====================
Mutants over all modules (bar 26 of 30)        27 of 30              27 of 30
Mutants in control logic (bar 14 of 20)        17 of 20              17 of 20
Lines covered (bar 90%)                        99.6%                 99.6% (1,553 of 1,559)
Branches covered (bar 90%)                     98.9%                 99.0% (666 of 673)
Cells in synthesis                             26,719                27,108
Standard cells placed, spares included         36,173                36,877
``core_clk`` setup slack, slow corner          +1.085 ns             +0.495 ns
Hold slack, fast corner                        +0.050 ns             +0.045 ns
Core clock insertion delay (limit 2.7 ns)      2.314 ns              2.413 ns
Hold buffers (limit 8%)                        3.22%                 3.41%
Clock network power (goal 5.2 mW)              2.971 mW              3.007 mW
Power of the block (goal 10.0 mW)              7.672 mW              7.743 mW
Idle over search power (limit 15%)             9.35%                 9.46%
Static drop, VDD and VSS (limit 2%)            0.069%, 0.079%        0.052%, 0.054%
Length of the measured run (goal 584,000 ns)   584,754 ns            584,754 ns
=============================================  ====================  ====================

The worst setup path runs through the DLL's decision, from its threshold
register to the code index. The integration notes, section 15, compare
timing and power in full, and run record 033 gives the preamble
measurement.

1.7 Sign-off result
-------------------

Run 034's first whole sign-off failed the rebuilt check alone, because the
feed points of release 1.0's grid stage had not been built on the working
build. With ``make power-sources`` the second gave SIGNOFF PASS with 32
checks, and the project's scripts passed once the idle power dumps were
fixed. Run 035 then ran ``--release`` on ``bbrx-v16`` at commit 4c27f27, on
run 034's build, and gave SIGNOFF PASS with 33 checks passed and nothing
pending, the record check finding run 034's 20 figures. Release 1.6 is
signed off and released (run record 034). Run 036 rebuilt releases 1.0,
1.1, 1.3 and 1.6 from a clean clone of commit 12cce2d on an empty build
cache with ``make -j 2 signoff``. Every level gave SIGNOFF PASS, every
database, view and picture came out equal to the released ones, and the
record rows came out unchanged (run record 036).

1.8 Left open and unchecked
---------------------------

These items are left open by release 1.6:

* The six mutant survivors of release 1.5 remain, and no term of the change
  was drawn. Four terms of the change alter no outcome within section 2.4's
  conditions, so a mutant on them can survive the bench (design review
  R58).
* The reference model's tracking loses most slow-clock slots, so the case
  ``slow_clock`` keeps to the carrier phases where it receives them.
* Section 4.8's figures rest on the tracking unit and the deframer alone,
  with the start placed by the script and the search result from the
  model.
* ID reads the same in releases 1.4, 1.5 and 1.6.
* Releases 1.4 and 1.5 are no longer built by ``make signoff``. They
  build at commit 64b589f and were last rebuilt in run 031.
* Crosstalk, the drop during a search, DRC density and the kit's extra
  rules were not checked, as in every release.

2 Release 1.5: tracking start, in metal on release 1.4
======================================================

2.1 Purpose
-----------

In releases 1.0 to 1.4 a tracking start did not load the tracking unit's
current chip word, whose clock stops between slots. When the chip with the
found offset was the first chip after the start, at found phase 0 or 1, its
early sample came from a word of an earlier slot, or 0 after a core reset,
where the bbrx receiver specification (section 4.9) gives phases 6 and 7 of
the chip before it. One early sample of the first DLL block was wrong, and
it could change the DLL's first decision (design review R53). Release 1.5
loads the word held at the FIFO's output at every start. The change is made
in metal alone on release 1.4's layout, and releases 1.0 to 1.4 stay
buildable and signed off as they are.

2.2 Level, configuration and limits
-----------------------------------

The level is ``bbrx-eco3`` and its configuration ``signoff/bbrx_eco3.toml``,
with release 1.3's locked limits, ``signoff/bbrx-lp.limits.toml``. Its
``[frozen]`` table holds release 1.4's final database as release 1.4's held
1.3's. The goals that state the size of the change are given in the table
below.

========================================================================  ==========
Goal                                                                      Limit
========================================================================  ==========
``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``    0 each
``nets_rerouted``                                                         at most 15
========================================================================  ==========

The configuration plants release 1.4's tracking start back into a copy of
the patched RTL, besides the two faults of release 1.4, and the bench must
fail on each.

2.3 What stays
--------------

Every cell of release 1.4, its places, the outline, pins, grid and SRAMs
stay, and the abstract is release 1.4's line for line. ID still reads
0xBB01_0120, since nothing that software depends on changed (bbrx interface
reference, section 5.12). The RTL, bench, flow stages and configurations of
releases 1.0 to 1.4 are not edited, and the 1.4 stage's procedures moved
into ``flow/spare_eco.tcl`` without changing its database.

2.4 What changed
----------------

* ``eco/eco3_rtl.patch`` loads the current-word and previous-phases
  registers at a tracking start as well as at each ``chip_valid``. ``make
  eco3-src`` applies it after the patches of releases 1.1 and 1.4.
* ``eco/eco3_bench.patch`` adds the runs ``tracking_start`` and
  ``single_chip`` on the new cases of the same names, and a checker that
  ``make tracking-check`` binds into the tracking unit outside the sign-off
  bench (specification, section 10).
* ``flow/eco3.tcl`` puts a spare NOR and a spare inverter on the enable of
  the word registers' clock gate, each input taken from the nearest net
  that carries its signal (specification, section 5.9).

2.5 Runs and commits
--------------------

The commits of release 1.5 are given in the table below.

========  ==================================================================
Commit    Content
========  ==================================================================
95dc67e   RTL patch, bench patch with ``tracking_start`` and the checker
24cb194   Source copies, synthesis and ``signoff/bbrx_eco3.toml``
6c93902   ECO stage ``flow/eco3.tcl`` and the digest of release 1.4
e9d9d06   ``flow/spare_eco.tcl`` shared by the 1.4 and 1.5 stages
6da3ed9   Views under ``views/release_1v5/``
9a78fe2   Bench run ``single_chip``
========  ==================================================================

The runs of release 1.5 are given in the table below.

======  ==============================================  ==============================================
Run     What ran                                        Result
======  ==============================================  ==============================================
029     The 1.5 bench on release 1.4's function,        Fails as it must, in ``tracking_start``; the
        the bound checker, mutants and coverage         checker fails on 1.4 at 9 of 10 starts;
                                                        mutants 26 of 30, then 27 of 30 with
                                                        ``single_chip``
030     The ECO stage, the views and a first whole      31 checks passed; LVS crashed in magic once
        ``signoff run`` of ``bbrx-eco3``, and the       under load, record not yet written; every
        project's scripts, on the working build         script passed
031     ``make -j 2 signoff``, clean clone of 6da3ed9,  SIGNOFF PASS at all five levels, every
        all five levels                                 script passes, every database equal to the
                                                        released ones and 1.5's to run 030's
032     ``--release`` on ``bbrx-eco3``, on run 031's    SIGNOFF PASS, 33 checks passed, nothing
        build at commit 684df80                         pending, mutants 27 of 30 and 17 of 20
======  ==============================================  ==============================================

2.6 Results
-----------

The main figures are given in the table below beside release 1.4's. The
mutant and coverage figures of release 1.5 are run 032's, over all twelve
run entries of the final bench, and the others run 031's.

=============================================  ====================  ====================
Figure                                         Release 1.4, run 027  Release 1.5
=============================================  ====================  ====================
Mutants over all modules (bar 26 of 30)        27 of 30              27 of 30
Mutants in control logic (bar 14 of 20)        17 of 20              17 of 20
Lines covered (bar 90%)                        99.5%                 99.6%
Branches covered (bar 90%)                     98.8%                 98.9%
Cells added, removed, resized, moved           0, 0, 0, 0            0, 0, 0, 0
Nets rerouted (goal at most 30, then 15)       23                    8
Spare cells used                               5 of 480              7 of 480
``core_clk`` setup slack, slow corner          +1.085 ns             +1.085 ns
Hold slack, fast corner                        +0.050 ns             +0.050 ns
Clock network power (goal 5.2 mW)              2.966 mW              2.971 mW
Power of the block (goal 10.0 mW)              7.665 mW              7.672 mW
Idle over search power (limit 15%)             9.34%                 9.35%
Length of the measured run (goal 584,000 ns)   584,754 ns            584,754 ns
=============================================  ====================  ====================

The new NOR and inverter switch with the chip strobe, and the block's
power over the workload rises by 0.007 mW. The integration notes, section
14.2, compare timing and power in full.

2.7 Sign-off result
-------------------

Run 030, the first whole sign-off on the working build, passed 31 checks
and stopped on a crash of magic in the LVS extraction, with the machine
loaded, and on the record, which no run had written yet. Run 031 rebuilt all
five levels from a clean clone of commit 6da3ed9 with ``make -j 2 signoff``
and gave SIGNOFF PASS for ``bbrx``, ``bbrx-eco1``, ``bbrx-lp``,
``bbrx-eco2`` and ``bbrx-eco3``, every script of the project passing, LVS
among the checks. Its release 1.5 database equals run 030's byte for byte,
and its views equal the committed ones. Run 032 then ran ``--release`` on
``bbrx-eco3`` at commit 684df80, whose bench holds ``single_chip``, and gave
SIGNOFF PASS with 33 checks passed and nothing pending. Release 1.5 is
signed off and released (run record 031).

2.8 Left open and unchecked
---------------------------

These items are left open by release 1.5:

* Six mutants survive, 2, 13 and 21 of the draw over all modules and 96, 97
  and 112 of the control draw, the set of release 1.4. None changes
  anything that a port can show (specification, section 10).
* At the ports the stale sample showed only through the DLL at found phase
  0, and only the bound checker sees phase 1. The run ``tracking_start``
  rests on 32 correlators and on the present result timing to make the found
  chip the first after the start.
* ID does not tell release 1.5 from release 1.4.
* No crosstalk analysis was run, and the static drop during a search was
  not analysed. DRC ran the kit's main rules without the extra rules and
  without density.
* Magic crashed once in run 030 while it read the GDS for LVS, with the
  machine loaded, and passed when run again.

3 Release 1.4: metal-only change on release 1.3
===============================================

3.1 Purpose
-----------

In releases 1.0 to 1.3 a frame with a bad CRC is committed to a packet
buffer and holds it until software has read its descriptor and released it,
although software only drops such a frame. Two bad frames in a row
therefore make the next good frame find both buffers full, and it is lost
as a buffer overrun. Release 1.4 no longer commits a frame that completes
with a bad CRC in a buffer. ID gains a revision field, bits 15:8, which
reads 1, so that software can tell which rule the block follows (bbrx
interface reference, sections 5.9, 5.12 and 7). The change is made in metal
alone on release 1.3's layout, so the chip keeps release 1.3's base layers.
Releases 1.0, 1.1 and 1.3 stay buildable and signed off as they are.

3.2 Level, configuration and limits
-----------------------------------

The level is ``bbrx-eco2`` and its configuration ``signoff/bbrx_eco2.toml``.
It includes release 1.3's locked limits, ``signoff/bbrx-lp.limits.toml``, so
every target of the specification and the three power goals of release 1.3
hold unchanged. Its ``[frozen]`` table against release 1.3's final database
keeps the base layers, ports, pins, pin order and outline, and holds
TopMetal1, which carries only the grid. The goals that state the size of the
change are given in the table below.

========================================================================  ==========
Goal                                                                      Limit
========================================================================  ==========
``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``    0 each
``nets_rerouted``                                                         at most 30
========================================================================  ==========

The configuration plants two known faults in copies of the patched RTL, and
the bench must fail on each. One restores release 1.3's commit rule, so
that a bad frame is committed and numbered. The other restores release
1.0's status crossing, which release 1.1 corrected.

3.3 What stays
--------------

The outline, every signal and supply pin, the grid, the places of the six
SRAMs and every cell of release 1.3, fill, tap cells, antenna diodes and
spare cells included, keep their masters, places and orientations. The
abstract is release 1.3's, line for line. Modes, clocks, port budgets and
constraints are unchanged. The RTL, bench, flow stages and configurations
of releases 1.0, 1.1 and 1.3 are not edited.

3.4 What changed
----------------

The function changes as the bbrx receiver specification gives in sections
4.10, 4.12 and 5.8, and as the integration notes give for software in
section 13.1. The changes are these:

* ``eco/eco2_rtl.patch`` on release 1.1's sources adds the CRC result to the
  commit condition, makes the sequence count's enable follow it, reads the
  CRC-good bit of BUF0_STATUS and BUF1_STATUS from full and drops the
  storage that held it, and gives bit 8 of ID its address term. ``make
  eco2-src`` applies it to a copy after release 1.1's patches.
* ``eco/eco2_bench.patch`` changes every expectation of a committed bad frame
  and every ID check to 0xBB01_0120, and adds the runs ``bad_then_good``,
  ``bad_run``, ``bad_slot_end``, ``bad_abort``, ``bad_core_reset``,
  ``bad_fabric_reset``, ``bad_release`` and ``scan_capture`` on the new cases
  ``bad_crc`` and ``bad_run`` (specification, section 10).
* ``flow/eco2.tcl`` makes the change on release 1.3's final database after
  checking it against the released digest (``eco/release_1v3.sha256``). It
  takes five spare cells, each from the cluster nearest the pins that it
  joins, ties the two CRC-good read terms to the nearest tie-high cell with
  room under the fanout limit, and routes the changed nets again. ``make
  eco2`` then runs the final stage on the result in ``build/eco2/flow``.
* The four CRC-good flip-flops stay in place and on their chains, cut off
  from the logic like spare cells. No flip-flop joins or leaves a chain.

3.5 Runs and commits
--------------------

The commits of release 1.4 are given in the table below.

========  ==================================================================
Commit    Content
========  ==================================================================
fe083cb   RTL patch ``eco/eco2_rtl.patch``
4fa3e8b   Bench patch ``eco/eco2_bench.patch`` and the cases ``bad_crc`` and
          ``bad_run``
2411d99   ECO stage (``flow/eco2.tcl``, ``flow/eco2.mk``), the digest of
          release 1.3's database, and the configuration
          ``signoff/bbrx_eco2.toml``
========  ==================================================================

The runs of release 1.4 are given in the table below.

======  ==============================================  ==============================================
Run     What ran                                        Result
======  ==============================================  ==============================================
025     The 1.4 bench on release 1.3's function         Fails as it must, in 8 of the 12 run entries,
        (``make eco2-bench-base``)                      on the bad-frame and ID checks
025     Bench, mutants and coverage on the patched      Pass, mutants 27 of 30 and 17 of 20, lines
        RTL and bench, which need no layout             99.5% and branches 98.8%
026     The ECO stage, the views and the first whole    SIGNOFF PASS, 32 checks passed and two not
        ``signoff run`` of ``bbrx-eco2``, with          applicable, nothing pending
        ``--record``
027     ``make -j 2 signoff``, clean clone of e54d85b,  SIGNOFF PASS at all four levels, every
        all four levels                                 script passes, release 1.3's and 1.4's
                                                        databases equal run 026's byte for byte
028     ``--release`` on ``bbrx-eco2``, on run 027's    SIGNOFF PASS, 33 checks passed, nothing
        build                                           pending
======  ==============================================  ==============================================

3.6 Results
-----------

The main figures of run 026 are given in the table below beside release
1.3's. Mutants and coverage run over all twelve run entries of the patched
bench.

=============================================  ====================  ====================
Figure                                         Release 1.3, run 022  Release 1.4, run 026
=============================================  ====================  ====================
Mutants over all modules (bar 26 of 30)        26 of 30              27 of 30
Mutants in control logic (bar 14 of 20)        17 of 20              17 of 20
Lines covered (bar 90%)                        99.5%, 1,543 of       99.5%, 1,536 of
                                               1,550                 1,543
Branches covered (bar 90%)                     98.6%, 650 of 659     98.8%, 653 of 661
Cells added, removed, resized, moved           new layout            0, 0, 0, 0
Nets rerouted (goal at most 30)                new layout            23
Spare cells used                               none of 480           5 of 480
``core_clk`` setup slack, slow corner          +1.085 ns             +1.085 ns
Hold slack, fast corner                        +0.050 ns             +0.050 ns
Clock network power (goal 5.2 mW)              2.966 mW              2.966 mW
Power of the block (goal 10.0 mW)              7.664 mW              7.665 mW
Length of the measured run (goal 584,000 ns)   584,754 ns            584,754 ns
=============================================  ====================  ====================

Run 025 gave the same mutant and coverage figures as run 026. The changed
lines are drawn again, so the draw differs from release 1.1's. Its
survivors are mutants 2, 13 and 21 of the draw over all modules and 96, 97
and 112 of the control draw, all of them survivors of release 1.1's draw.
The integration notes, section 13.4, compare the timing and power of the
two releases in full. Every timing figure moved by under 3 ps and the power
by under 0.001 mW.

3.7 Sign-off result
-------------------

Run 026 gave SIGNOFF PASS for ``bbrx-eco2`` with 32 checks passed and two
not applicable (``levels`` and ``record``). The frozen check found no change
of base layers, ports, pins, pin order, outline or TopMetal1. Both planted
faults failed the bench, and the committed bad frame failed the run
``bad_run``. The abstract and models under ``views/release_1v4/`` equal the
ones built, and the run's figures are recorded in ``runs/signoff.csv``.
Run 027 rebuilt all four levels from a clean clone of commit e54d85b with
``make -j 2 signoff`` and gave SIGNOFF PASS for ``bbrx``, ``bbrx-eco1``,
``bbrx-lp`` and ``bbrx-eco2``, with every script of the project passing. Its
release 1.4 database equals run 026's byte for byte, and it was the first
whole sign-off with the run ``overrun_wrap`` in the bench: mutants and
coverage gave the figures of runs 025 and 026. Run 028 then ran
``--release`` on ``bbrx-eco2`` and gave SIGNOFF PASS with 33 checks passed
and nothing pending. Release 1.4 is signed off and released (run record
027).

3.8 Rows measured by the project's scripts
------------------------------------------

``make signoff`` runs the project's own scripts on release 1.4's final
database as ``make eco2-targets``, ``eco2-scan-shift``, ``eco2-audit``,
``eco2-check-model``, ``eco2-compare-release``, ``eco2-clock-power``,
``eco2-hold``, ``eco2-nets`` and ``eco2-picture``. ``make eco2-port-slack``
is not part of it and ran on run 027's build after the make had ended. The
results of run 027 are given in the table below, and run record 026 gives
those of the first build.

==========================================  ==============================================
Row                                         Run 027
==========================================  ==============================================
Idle over search standard-cell power        9.34% (2.122 of 22.728 mW), pass
(``eco2-targets``, limit 15%)
Latest ``core_clk`` sink, slow              2.314 ns over 3,938 sinks, pass
(``eco2-targets``, limit 2.7 ns)
Hold buffers (``eco2-targets``,             3.22% (2,686 buffers), pass
limit 8%)
Clock gating (``eco2-targets``)             4,884 of 5,020 flip-flops (97.3%), pass
Control outputs unknown after reset         0 of 6, pass
(``eco2-targets``)
Floorplan and spare cells                   pass; 480 spares, 0.94% of the other cells'
(``eco2-targets``)                          area, no open spare input
Scan shift (``eco2-scan-shift``)            8 chains, 5,020 flip-flops, 0 mismatches
Model check (``eco2-check-model``)          10 of 10 runs pass, self-test fails as it
                                            must
Hold, flow's own timing (``eco2-hold``)     slow +0.152, typical +0.115, fast +0.042 ns,
                                            before and after alike
Nets rerouted (``eco2-nets``)               23 (5 new, 15 rewired, 0 clock, 3 others)
Port slack (``eco2-port-slack``)            equal to release 1.3's at both corners
Approved cells (``eco2-audit``)             0 outside the list in the synthesis, the
                                            ECO stage and the final database
Release comparison                          pass: outline, SRAM places and abstract
(``eco2-compare-release``)                  equal to release 1.3's
Clock power report (``eco2-clock-power``)   3.0872 mW, pass
==========================================  ==============================================

3.9 Left open and unchecked
---------------------------

These items are left open by release 1.4:

* Six mutants survive, 2, 13 and 21 of the draw over all modules and 96, 97
  and 112 of the control draw. All are survivors of release 1.1's draw and
  none lies in a line that the patch changes. Specification section 10 gives
  why five of them change nothing that a port can show, and why 97 changes
  it only where the RTL departs from section 4.9 (design review R53). The
  plan of the change holds a release on a survivor that no test can catch.
  Release 1.4 was released with these six, read as survivors that the
  change did not bring: the command's bars are met, and all six survived in
  releases 1.1 and 1.3, which were released with them. A stricter reading
  would hold release 1.4, and release 1.3 before it.
* The RTL can use a stale previous chip word at a tracking start in one
  case (design review R53), which release 1.5 mends.
* No crosstalk analysis was run, and the static drop during a search was
  not analysed.
* DRC ran the kit's main rules without the extra rules and without density.
* The four CRC-good flip-flops that the change cuts off are still clocked.
  Their power is in the figures of run 026.
* 475 of the 480 spare cells are left for later changes in metal. The spare
  check of run 027 counts all 480, the five in use among them, at 0.94% of
  the other cells' area; the 475 free ones alone were not measured.
* At the fast corner the flow's own timing reads a hold slack of +0.042 ns
  before and after the change, against sign-off's +0.050 ns. The two
  analyses were not reconciled.
* A release written in the same core cycle as a commit can be reached from
  the ports only in simulation, by releases placed on either side of it.
  The run ``bad_release`` brackets it with releases about 2 ns apart at the
  closest.

4 Release 1.3: low-power layout
===============================

4.1 Purpose
-----------

Release 1.3 is a new layout of release 1.1's function, built to recover
clock power. With the workload's activity at the typical corner, the clock
network of release 1.1 draws 6.97 of the block's 11.62 mW (run 018). The
clock tree and the placement that feeds it are built afresh. Releases 1.0
and 1.1 stay buildable and signed off as they are. Release 1.3 was released
by run 024.

4.2 Level, configuration and limits
-----------------------------------

The level is ``bbrx-lp``, its configuration ``signoff/bbrx_lp.toml`` and its
limits ``signoff/bbrx-lp.limits.toml`` (commit bace0d4). ``make lp``
(``flow/lp.mk``) builds its layout in ``build/lp/flow``. The limits are those
of ``bbrx`` with the power measurement set and three goals added. Power is
measured in mode ``func`` at the typical corner over the whole workload run
(``test=workload``) from 0 ns, so that no window can leave out a slot. The
goals are given in the table below beside release 1.1's figures.

=============================================  ====================  ===================
Goal                                           Release 1.1, run 018  Release 1.3
=============================================  ====================  ===================
Clock network power (``clock_power_mw``)       6.97 mW               at most 5.2 mW
Power of the block (``power_mw``)              11.62 mW              at most 10.0 mW
Length of the measured run (``workload_ns``)   584,754 ns            at least 584,000 ns
=============================================  ====================  ===================

Every other target of the specification holds unchanged, among them the
core clock insertion delay of at most 2.7 ns, the idle limit of 15% of
search power, the hold-buffer cap, the approved cell list and the rules for
cells on clock nets.

4.3 What stays
--------------

Release 1.3 is built from release 1.1's sources exactly. The RTL is the
frozen RTL with ``eco/eco1_rtl.patch``, and the bench is the one of
``eco/eco1_bench.patch``. No RTL changes in 1.3, so the mutant draw and the
bench that catches it are those of release 1.1. The outline, every signal
pin, the supply pins and grid, and the places and orientations of the six
SRAMs are those of release 1.1, so the chip's floorplan and abstract do not
change. Modes, clocks, port budgets and constraints are unchanged.

4.4 What changed
----------------

Only placement and the clock tree change (bbrx receiver specification,
sections 5.5 and 5.6). The floorplan places the six SRAMs at release 1.1's
origins. Placement adds 480 spare cells in 30 clusters, 30 of them scan
flip-flops on the chains. The tree uses drive-4 and drive-8 buffers sized to
their load, no delay buffers and no dummy loads, and long wires get a
repeater every 600 um. Registers on port paths are balanced to their clock's
mean, the MAC stream domain by eight buffers below its trunk buffer. The
post-route repair fixes slew and fanout before hold. Run record 020 gives
the analysis of release 1.1 that chose these changes, and run record 021 the
trials, the faults found and the comparison with release 1.1.

4.5 Runs and commits
--------------------

The runs of release 1.3 are listed in the table below.

======  ========  ==========================================  ==========================================
Run     Commit    What ran                                    Result
======  ========  ==========================================  ==========================================
020     629c0ba   clock power of 1.1's final database         6.97 mW of clock power located by clock,
                                                              gate and buffer
021     10de4be   tree-stage trials A to S, two routed runs   trial S chosen; RSZ-0074 in the post-route
                                                              repair, bank 1 0.35 um low
022     b6fcb69   ``make lp lp-views``, then ``signoff run``  SIGNOFF PASS, 32 checks, nothing pending
                  with ``--record`` on the working checkout
023     b6fcb69   ``make -j 2 signoff``, clean clone, empty   SIGNOFF PASS for all three levels, every
                  build folder and HOME, 109 minutes          project script passing, 1.3 identical
024     b6fcb69   ``--release`` on the build of run 023       SIGNOFF PASS, 33 checks, nothing open
======  ========  ==========================================  ==========================================

4.6 Results
-----------

The goals and the main figures of run 022 are given in the table below
beside release 1.1's. Run record 021, section 5, has the full comparison.

=============================================  ====================  ====================
Figure                                         Release 1.1, run 018  Release 1.3, run 022
=============================================  ====================  ====================
Clock network power (goal 5.2 mW)              6.97 mW               2.97 mW
Power of the block (goal 10.0 mW)              11.62 mW              7.66 mW
Length of the measured run (goal 584,000 ns)   584,754 ns            584,754 ns
Idle over search standard-cell power           12.44%                9.34%
``core_clk`` setup slack, slow corner          +0.498 ns             +1.085 ns
Hold slack, fast corner                        +0.045 ns             +0.050 ns
Latest ``core_clk`` sink, slow corner          2.241 ns              2.314 ns
Hold buffers                                   2.03%                 3.22%
Clock buffers and inverters                    1,681                 1,233
=============================================  ====================  ====================

4.7 Sign-off result
-------------------

Run 023 rebuilt releases 1.0, 1.1 and 1.3 from a clean clone of b6fcb69
and gave SIGNOFF PASS for each level, with every project script passing and
release 1.3's databases, views and pictures the same as run 022's. Run 024
gave SIGNOFF PASS with ``--release`` on ``bbrx-lp``, so release 1.3 is
released. Run record 023 has the lines.

4.8 Left open and unchecked
---------------------------

The skew over all registers is 1.280 ns against 0.577 ns in release 1.1,
since gated branches are no longer padded to each other. It is judged by
the sign-off command's setup and hold at three corners with 5% OCV, and no
crosstalk analysis was run. The static drop during a search was not
analysed, and DRC ran without the kit's extra rules and without density.
The RTL waste that run record 020 lists is left for a later release. Run
record 021, section 7, lists the rest.

5 Release 1.2: timing models
============================

5.1 What changed
----------------

Release 1.2 hands over the layout of release 1.1 unchanged, with new timing
models. Release 1.1's models were nominal and had no earliest
clock-to-output. Release 1.2 replaces them by early and late models with the
block's 5% OCV, checked against flat timing in a test top (integration
notes, section 11, and design review R24 to R28). No flow stage, RTL, bench
or constraint of 1.0 or of the ECO changed, and neither did the ECO's
patches or stage. The view scripts, the models, the model check and the
documents did.

The changes are these:

* Each mode (``func``, ``shift``) and corner (slow, typical, fast) has a
  late model for setup, read with ``read_liberty -max``, and an early one
  for hold, read with ``-min``. These are twelve files in ``views/`` in
  place of 1.1's three.
* Every arc carries the block's 5% OCV and is a table over the clock pin's
  slew and the data pin's slew or the output load. ``max_transition`` and
  ``max_capacitance`` state where the tables hold (0.35 ns on clock pins,
  0.50 ns on data pins, 0.2 pF on outputs).
* The chip sets a derate of 1.0 on the block's instance and writes a
  one-period bound, with no hold check, through ``core_rst_n`` and
  ``adc_rst_n`` (integration notes, section 11.1).
* ``make check-model`` times the block's ports in a test top with registers
  of its own, flat against the models, in both modes at every corner, and
  fails where a model is more than 20 ps optimistic. ``make
  check-model-selftest`` shows it failing with the late model on the hold
  side, and ``make check-model-1v1`` on release 1.1's models. Those fail by
  up to 5.474 ns on the ``ahb_hrdata`` hold and 0.223 ns on the
  ``mac_tready`` setup at the slow corner, and by 1.911 ns and 0.091 ns at
  the fast corner (runs 014 and 018).

5.2 Runs and commits
--------------------

Release 1.2 was signed off three times, each time by a clean-clone ``make
signoff`` followed by ``signoff run signoff/bbrx_eco1.toml --release`` on
the same build. The runs are given in the table below.

=====  ========  ===========================================  ======================================
Run    Commit    Run                                          Result
=====  ========  ===========================================  ======================================
014    a4d339f   ``make signoff``, clean clone                SIGNOFF PASS, ``bbrx`` 30 checks,
                                                              ``bbrx-eco1`` 32 checks
015    a4d339f   ``--release`` on the build of run 014        SIGNOFF PASS, 33 checks, nothing open
016    a7e991b   ``make signoff``, clean clone, 111 minutes   SIGNOFF PASS, ``bbrx`` 30 checks,
                                                              ``bbrx-eco1`` 32 checks
017    a7e991b   ``--release`` on the build of run 016        SIGNOFF PASS, 33 checks, nothing open
018    5971b95   ``make signoff``, clean clone on a new       SIGNOFF PASS for both levels
                 machine, 69 minutes
019    5971b95   ``--release`` on the build of run 018        SIGNOFF PASS, 33 checks, nothing open
=====  ========  ===========================================  ======================================

In run 016 ``make signoff`` ran on a clean clone of commit a7e991b with an
empty build folder and HOME. It rebuilt 1.0 to GDS and the ECO on it, both
byte for byte the databases of runs 012 and 014. It built the views from the
ECO's database, with the twelve models and the abstract byte for byte the
committed ones, and gave SIGNOFF PASS for ``bbrx`` and ``bbrx-eco1``. The
target scripts, the floorplan check, the model check in both modes at every
corner with its two expected failures, the scan shift simulation, the audit
and the pictures passed on both, with no step rerun. Runs 014 and 015 had
done the same at commit a4d339f. Run 016 adds the commits after it (the
documents, one comment of the model writer and one procedure of the
model check), so every script that the release rests on has run as
committed.

The machine of those runs was then replaced by a new one of the same kind
(Debian 13, OpenROAD 26Q2, Yosys 0.69). Run 018 repeated ``make signoff`` on
a clean clone of commit 5971b95, whose scripts, flow and views are those of
a7e991b. It gave SIGNOFF PASS for ``bbrx`` and ``bbrx-eco1`` and every own
check with run 016's figures, and built the twelve models, the abstract and
both layout pictures byte for byte the committed files. The databases could
not be compared with run 016's, whose build was lost with the old machine.
The ``lock`` check was not applicable in the folder where the clone was
first built and passed after the clone was moved (record 018). The commits
after 5971b95, up to the limits of release 1.3, change only the README, the
integration notes and the run records.

5.3 Sign-off result
-------------------

Runs 015, 017 and 019 gave SIGNOFF PASS with 33 checks and nothing open, so
release 1.2 is released from commits a4d339f, a7e991b and 5971b95, whose
files are the same. ``signoff/pending`` holds no row. The model check
agrees with flat timing within 11 ps either way in all ten of its runs, in
each of runs 014, 016 and 018. The block's figures are those of release 1.1
(section 6.3). At this release the specification, the interface reference,
the design review (R1 to R28), the reference model and bench cases, the
constraints, the approved cell list and its audit, and the integration notes
are closed.

5.4 Left open and unchecked
---------------------------

The timing models leave out crosstalk, the SRAM models' own accuracy, the
scan capture mode, input slews other than ``sg13g2_buf_4``'s and derates
other than 5% (integration notes, section 11.3). They were compared with
flat timing at the two pin conditions of the model check only. The
asynchronous resets' assertion through their synchronizers ends at no timing
check. Every item that release 1.1 left open (section 6.5) stays open.

6 Release 1.1: status crossing ECO
==================================

6.1 What changed
----------------

Release 1.1 is a functional ECO of release 1.0 on its signed-off layout. The
status crossing now holds its first snapshot for 16 ``core_clk`` cycles after
a core reset (specification, section 4.13, and design review R19 to R23).
The RTL is ``eco/eco1_rtl.patch`` on the frozen RTL, and the bench change is
``eco/eco1_bench.patch``. The RTL, bench, constraints and flow stages of 1.0
are unchanged, and the ECO is a stage on 1.0's final database.

The changes are these:

* After a core reset the core holds alive low and launches no status
  snapshot for 16 ``core_clk`` cycles. The first snapshot leaves at the 19th
  ``core_clk`` edge after ``core_rst_n`` rises, and core ready returns about
  0.2 us after the release (1.0: about 0.1 us).
* Every core reset, however short, now opens the ERROR window and sets
  IRQ_STATUS[3]. No STATUS copy can mix fields, and the slot-end flag is no
  longer set by a core reset. CTRL busy reads 0 when core ready returns,
  also after a reset that cut a command.
* The ECO stage added five flip-flops and 13 gates on the 1.0 layout, with
  one hold buffer, and removed three cells. None was moved. The five
  flip-flops join scan chain 5, which grows from 649 to 654. The floorplan,
  grid, placement and the other chains are those of 1.0.
* The chip should release ``fab_rst_n`` at least 19 ``core_clk`` cycles and
  then five more ``fab_clk`` cycles after ``core_rst_n`` (integration notes,
  section 5).
* The hand-off is the ECO's routed, filled and streamed block of run 012 with
  its views, which ``make views`` now builds from the ECO's database. The
  abstract LEF is unchanged from 1.0. The three Liberty models were rebuilt,
  and a few AHB input constraints moved by up to 4 ps. The integration notes
  give the release 1.1 figures.

The ECO is built by ``make eco1-src``, which copies the frozen sources and
patches them with ``eco/eco1_rtl.patch`` and ``eco/eco1_bench.patch``, and
``make eco1-synth``, the flow's synthesis of the copy. The netlist
difference ``scripts/eco_diff.py`` follows, then ``make eco1-patch``
(``flow/eco1.tcl`` on 1.0's final database) and ``make eco1``, the 1.0 final
stage on the result in ``build/eco1/flow``. ``make eco-diff-selftest`` shows
the difference empty on one netlist and stopping on a changed clock. ``make
crossing-check`` and ``make crossing-check-1v0`` run the bench with the
crossing stability checker bound into both snapshot registers. It passes on
the 1.1 RTL and fails on the 1.0 RTL, as it must.

Two items of release 1.0 were closed:

* The open item of specification section 11 on short core resets, by the
  fix above and the runs ``core_reset_sweep``, ``core_reset_command`` and
  ``core_reset_ready``, which fail on the 1.0 RTL.
* Mutant 92 of the control draw (the SFD deadline snapshot reloaded in every
  ``fab_clk`` cycle) is caught by the new main-bench run
  ``command_snapshot``.

6.2 Runs and commits
--------------------

The runs of release 1.1 are given in the table below.

=====  ========  ===================================================  =====================================
Run    Commit    Run                                                  Result
=====  ========  ===================================================  =====================================
012    273b00c   ``make signoff``, clean clone, 1.0 rebuilt and the   SIGNOFF PASS, ``bbrx`` 30 checks,
                 ECO on it                                            ``bbrx-eco1`` 32 checks
013    71f59a9   ``--release`` on the build of run 012                SIGNOFF PASS, 33 checks, nothing open
=====  ========  ===================================================  =====================================

6.3 Sign-off result
-------------------

Release 1.1 passed sign-off in run 012 and was released in run 013. Runs
014, 016 and 018 rebuilt it with the same figures, and the README gives them
from run 018. Timing is signed off with extracted parasitics and 5% OCV,
setup at the slow corner (1.08 V, 125 C) and hold at every corner. The main
figures are given in the table below.

=============================================  =====================================================
Figure                                         Release 1.1
=============================================  =====================================================
``core_clk`` setup, ``func``, slow             +0.498 ns
Hold, slow, typical, fast                      +0.186, +0.108, +0.045 ns
Bench, 12 run entries                          22 runs, all pass
Coverage (90% of lines and branches)           99.5% and 98.6%
Mutants                                        26 of 30 over all modules, 17 of 20 in control logic
ECO size                                       19 cells added (at most 40), 0 moved (at most 0),
                                               254 nets rerouted (at most 500)
Power over the workload, typical               11.62 mW, 6.97 mW of it in the clock network
Placed cells                                   35,285 standard cells and 1,472 antenna diodes
=============================================  =====================================================

The ECO size goals are the sign-off configuration's own and are checked by
its ``frozen`` and ``goals`` checks. The ECO's worst recovery path of the
core reset fell from +2.682 to +1.345 ns, through the reset branches that
took the new flip-flops.

6.4 Rows measured by the project's scripts
------------------------------------------

The project's own target scripts run on the ECO's database as ``make
eco1-targets``, ``eco1-port-slack``, ``eco1-scan-shift``, ``eco1-audit`` and
``eco1-picture``. They give the idle power, insertion delay, hold buffer,
clock gating, port and scan rows of the README's targets table.

6.5 Left open and unchecked
---------------------------

These items were left open by release 1.1 and stay open in release 1.2:

* Mutant survivors 2, 13, 14 and 21 of the draw over all modules, and 96,
  97 and 112 of the control draw, change nothing that a port can show, for
  the reasons in specification section 10. The run that catches mutant 27
  rests on exact cycle alignment and is fragile. Release 1.4's review later
  found that 97 does change a port's output, in the one tracking-start case
  where the RTL departs from specification section 4.9 (design review R53).
* Scan capture is neither simulated nor covered by patterns, and the window
  schedule and the status round trip rested on estimates. Release 1.5's
  documents bound the round trip from the handshake (specification,
  section 4.13).
* The status crossing's behaviour after a short core reset is tested in RTL,
  and in the ECO's netlist without the stability checker. The routed
  crossing wires were not simulated with their delays.
* The kit's extraction rules are nominal only, so the slow and fast corners
  take the extracted capacitance times 1.12 and 0.88. These figures are
  estimates.
* The IR drop assumes the chip's TopMetal2 straps of integration notes
  section 2.2 and the workload's average power. The drop while searching
  was not analysed.
* DRC ran the kit's main rules without the extra rules, as at a release of
  this size, and without density. The decks treat the SRAMs as black boxes.
  Metal fill is the chip's.
* The SRAM arrays have no BIST or scan access from the ports.
* Placed standard cells are 35,285 against the plan's 31,000 (limit 62,000).
  The difference is the scan enable tree, the clock tree, hold buffers and
  the port buffers, which the sizing of run 002 left out.
* The clock network takes 6.97 of the workload's 11.62 mW. Release 1.3
  addresses it.

7 Release 1.0: first sign-off
=============================

7.1 What it is
--------------

Release 1.0 is the block as planned, at 32 correlators (``CORRELATORS`` =
32), with its RTL frozen at bbdeee7. Its level is ``bbrx`` and its
configuration ``signoff/bbrx.toml``. The bench has 12 run entries with 19
runs on 1.0, and coverage and mutants pass with the figures of section 5.3.
The constraints for ``func`` and ``shift``, the approved cell list with its
audit, the floorplan, grid, placement, scan chains, clock tree, routing,
post-route ECO stage, fill and GDS are those that releases 1.1 and 1.2 keep.

7.2 Runs and commits
--------------------

The runs of release 1.0 are given in the table below. Its figures are those
of run 010.

=====  ========  ============================================  =========================================
Run    Commit    Run                                           Result
=====  ========  ============================================  =========================================
010    b0010f5   ``make signoff``                              SIGNOFF PASS, 30 checks, setup +0.497 ns,
                                                               hold +0.037 ns, 35,269 cells
011    b0010f5   ``--release``                                 SIGNOFF PASS, 31 checks, nothing open
=====  ========  ============================================  =========================================

7.3 Sign-off result
-------------------

Release 1.0 is released from commit b0010f5 (run 011). It stays buildable.
``make signoff`` rebuilds it first and signs it off with
``signoff/bbrx.toml``, which gave SIGNOFF PASS again in runs 012, 014, 016
and 018. On 1.0's database in run 018 the target scripts gave run 010's
figures (insertion delay 2.241 ns, hold buffers 2.03%, idle power 12.20%).

7.4 Left open
-------------

Release 1.1 closed two items that release 1.0 left open, the short core
resets of specification section 11 and mutant 92 of the control draw
(section 5.1). The items that remain open are listed for release 1.1 in
section 5.5.

8 Rebuild and test times
========================

``make signoff`` rebuilds every stage of release 1.0 from the checkout, the
ECO on its database, the views and models, and runs the sign-off command on
both levels. Its times are given in the table below.

=====  ========  ==========  =====================================================
Run    Commit    Time        Parts
=====  ========  ==========  =====================================================
016    a7e991b   111 min     1.0 flow 45 min, ECO 16 min, views and models 11 min,
                             sign-off commands 15 and 18 min on ten cores
018    5971b95   69 min      new machine of the same kind
=====  ========  ==========  =====================================================

``make ci`` is the test command that ``.ci/run`` calls. Its dry runs on a clean clone with an empty HOME are given in the table
below.

========  ==========  ================================================================
Commit    Time        Note
========  ==========  ================================================================
273b00c   20.5 min
a4d339f   20.5 min    beside the first 20 minutes of run 014
0231d48   20.4 min
5971b95   12.6 min    new machine (Debian 13, OpenROAD 26Q2, Yosys 0.69)
ddbbdb4   12.9 min    new machine, the next commit (d52fa4e) changed only the README
4c27f27   24.7 min    release 1.6, beside run 035
d1387b0   23.1 min    release 1.6 with the release scripts as one template
12cce2d   38.7 min    release 1.6 documents, beside the first 39 minutes of run 036
========  ==========  ================================================================
