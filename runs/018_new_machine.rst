=====================================================================
Runs 018 and 019: release 1.2 rebuilt and signed off on a new machine
=====================================================================

1 Purpose
=========

The machine of runs 014 to 017 was replaced by a new one of the same kind
(Debian 13, OpenROAD 26Q2, Yosys 0.69, the same ihp-sg13g2 kit), and its
build folder went with it. Run 018 repeats the whole sign-off on a clean
clone of commit 5971b95, so that the committed results are shown to be
rebuilt from the committed files on this machine too. Commit 5971b95 holds
the scripts, flow, views and models of a7e991b (run 016) unchanged; it
added only run records and documents. Nothing in the design, the flow or
the views changed for this run.

2 Run 018: ``make signoff``
===========================

``make signoff`` ran on a clean clone of commit 5971b95 with an empty build
folder and an empty HOME, from 02:34 to 03:43 (69 minutes, against 111 in
run 016 on the old machine) with nothing else running. It exited with
status 0.

The clone lay under ``/var/cache`` for this run, where the sign-off
command found nothing to compare its ``lock`` check with, so it reported
that check as not applicable on both levels; every other verdict is as in
run 016. The clone was then moved to the folder of the working checkout's
parent (the build folder, a link, stayed where it was), where ``signoff run signoff/bbrx.toml --only
lock`` passed (2 of 2) and run 019 passed ``lock`` for ``bbrx-eco1``. The
sign-off command's verdicts::

   SIGNOFF PASS bbrx: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS bbrx-eco1: 31 passed; not applicable: lock, levels, record

The twelve timing models and the abstract LEF that it built are byte for
byte the committed files under ``views/``, and the two layout pictures byte
for byte ``runs/010_closure.png`` and ``runs/012_eco1.png``. The clone's
checkout was unchanged after the run, ``runs/signoff.csv`` included. The
databases themselves could not be compared with run 016's, whose build
folder was lost with the old machine.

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
   scan_shift: PASSED, 8 chains of 650 649 650 649 650 654 743 345 flops on build/eco1/flow/7_final.v

These are the figures of run 016. All ten runs of the model check passed;
the worst model-less-flat difference is again +0.010 ns and -0.011 ns, at
``ahb_hrdata[1]`` in ``func`` at the slow corner. Release 1.1's models
failed the check at every corner with the lines that record 014 quotes
(slow corner: ``ahb_hrdata[1]`` hold optimistic by 5.474 ns, ``mac_tready``
setup by 0.223 ns; fast corner: 1.911 ns and 0.091 ns). The check of the
stand-alone SDCs (six, within 0.5 ps), the abstract check, the scan shift
simulation on both final netlists and the audits passed. On release 1.0's
database the target scripts gave run 010's figures (insertion delay 2.241
ns, hold buffers 2.03%, idle power 12.20%).

The times of the steps, from the times of the stages' logs and results:

=============================================  ==========
Step                                           Time
=============================================  ==========
1.0 synthesis, floorplan and grid              46 s
1.0 placement and scan stitching               80 s
1.0 clock tree                                 227 s
1.0 global route and repair                    220 s
1.0 detailed route                             579 s
1.0 extraction and post-route ECO stage        288 s
1.0 fill, extraction and GDS                   97 s
ECO source copy, synthesis and difference      35 s
ECO stage (patch, repair, incremental route)   411 s
ECO fill, extraction and GDS                   107 s
Netlist, SPEF, SDC and abstract views          60 s
Twelve timing models, three at a time          418 s
Sign-off command on 1.0, ten cores             603 s
Targets and floorplan check on 1.0             66 s
Sign-off command on the ECO, ten cores         625 s
Targets, model check, scan shift, audit,       314 s
pictures on the ECO
=============================================  ==========

3 Run 019: release
==================

``signoff run signoff/bbrx_eco1.toml --release --out
build/signoff/release_eco1`` then ran on the clone and build of run 018,
from 03:44 to 03:53 (519 s), with an empty HOME. Its closing lines::

   PASS  drc          3 of 3 items passed, 472 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 40 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bbrx-eco1: 33 passed; not applicable: levels

The frozen layout against release 1.0 passed (6 of 6), and the recorded
figures are those of ``runs/signoff.csv``: setup +0.498 ns and hold +0.045
ns. Because the clone had been moved, the mutants check's notes name the
RTL by a path that climbs out of the clone to the build folder; the
survivors are those of the earlier runs.

4 Not checked
=============

As in runs 014 to 017, DRC ran without the kit's extra rules and without
density, and the decks treat the SRAMs as black boxes. The models were
compared with flat timing at the two pin conditions of the model check
only. Commits after 5971b95 change only this record, the run table and the
README.
