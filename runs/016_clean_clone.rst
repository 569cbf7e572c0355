===================================================================
Runs 016 and 017: release 1.2 signed off again at commit a7e991b
===================================================================

1 Purpose
=========

Runs 014 and 015 signed off release 1.2 at commit a4d339f. The commits
after it changed documents and records, one comment of
``flow/view_liberty.tcl`` and one helper procedure of
``scripts/check_model.tcl``; ``make check-model`` was rerun after the last
of them only on this machine's build. Run 016 repeats the whole sign-off on
a clean clone of commit a7e991b, the commit then at the head of the
repository, so that every script that the release rests on has run as
committed. Nothing in the design, the flow or the views changed for it.

2 Run 016: ``make signoff``
===========================

``make signoff`` ran on a clean clone of commit a7e991b with an empty build
folder and an empty HOME, from 00:06 to 01:57 (111 minutes) on a machine
that ran nothing else. It exited with status 0.

It rebuilt release 1.0 to GDS and the ECO on its database. Both final
databases are byte for byte those of run 014 (and so of run 012). The two
GDS files differ from run 014's only in their header dates: KLayout's
``LayoutDiff`` finds the layouts identical. The twelve timing models and
the abstract LEF are byte for byte the committed files, and the two layout
pictures byte for byte ``runs/010_closure.png`` and ``runs/012_eco1.png``.
``--record`` wrote the same figures as runs 012 and 014, so
``runs/signoff.csv`` did not change. The sign-off command's verdicts::

   SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS bbrx-eco1: 32 passed; not applicable: levels, record

The project's own checks, with their closing lines on the ECO's database::

   insertion_delay    2.241 ns       limit 2.700 ns               PASS
   hold_buffer_area   2.03%          limit < 8.0% of cell area    PASS
   clock_gating       97.3%          limit every trunk gate drives flops PASS
   four_state         0 of 6         limit 0 of them X or Z       PASS
   idle_power         12.44%         limit <= 15% of search       PASS
   check_floorplan: PASSED
   check_model func slow nominal: PASSED (0 of 340 checks optimistic by more than 20 ps, 0 unconstrained at the chip, 0 not timed)
   check_model shift fast weak: PASSED (0 of 336 checks optimistic by more than 20 ps, 0 unconstrained at the chip, 0 not timed)
   check-model-selftest: the check failed on tests/cases/model_late_for_hold, as it must
   check-model-1v1: release 1.1's models failed the check at every corner, as they must
   scan_shift: PASSED, 8 chains of 650 649 650 649 650 654 743 345 flops on build/eco1/flow/7_final.v

All ten runs of the model check passed, and the table of each is the same,
line for line, as in run 014 (worst model-less-flat difference +0.010 ns
and -0.011 ns, at ``ahb_hrdata[1]`` in ``func`` at the slow corner). The
check on release 1.1's models failed at every corner with the figures of
run 014. The target scripts, the floorplan check, the stand-alone SDC
read-back, the abstract check, the scan shift simulation of all eight
chains on both final netlists and the audits passed on both releases.

The times of the steps, from the times of the stages' logs and results:

=============================================  ==========
Step                                           Time
=============================================  ==========
1.0 synthesis, floorplan and grid              59 s
1.0 placement and scan stitching               145 s
1.0 clock tree                                 248 s
1.0 global route and repair                    421 s
1.0 detailed route                             1,070 s
1.0 extraction and post-route ECO stage        614 s
1.0 fill, extraction and GDS                   150 s
ECO source copy, synthesis and difference      69 s
ECO stage (patch, repair, incremental route)   782 s
ECO fill, extraction and GDS                   123 s
Netlist, SPEF, SDC and abstract views          85 s
Twelve timing models, three at a time          577 s
Sign-off command on 1.0, ten cores             882 s
Sign-off command on the ECO, ten cores         1,058 s
Model check, ten runs, self-test and 1.1       119 s
Scan shift, audit and pictures                 158 s
=============================================  ==========

The target scripts run beside the sign-off command and are not in the
table; on 1.0 they ended 88 s after it.

3 Run 017: release
==================

``signoff run signoff/bbrx_eco1.toml --release --out
build/signoff/release_eco1`` then ran on the clone and build of run 016,
from 02:03 to 02:13, with an empty HOME and nothing else running. The
release bars leave nothing open: every check must pass, the pending list
must be empty, and the figures must lie within 2% of ``runs/signoff.csv``.
Its closing lines::

   PASS  drc          3 of 3 items passed, 530 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 29 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bbrx-eco1: 33 passed; not applicable: levels

The frozen layout against release 1.0 passed (6 of 6, 153 s), and the
recorded figures are those of ``runs/signoff.csv``: setup +0.498 ns and hold
+0.045 ns. Release 1.2 is released from commit a7e991b as it was from
a4d339f; its files are the same.

4 Not checked
=============

As in runs 014 and 015, DRC ran without the kit's extra rules and without
density, and the decks treat the SRAMs as black boxes. The models were
compared with flat timing at the two pin conditions of the model check
only. Commits after a7e991b change only this record, the run table and the
README.
