==========================================
Run 030: release 1.5 ECO stage and views
==========================================

Run 030 made release 1.5's change on release 1.4's final database, built its
views and ran the first whole sign-off of ``bbrx-eco3`` and the project's
scripts on this machine's working build. That build began empty in this
session, and ``make eco2`` rebuilt release 1.4's database from the
committed scripts with the released digest (sha256 810ed970f97d90e8), so
the stage's digest check passed.

1 The ECO stage
===============

``flow/eco3.tcl`` finds the clock gate of the tracking unit's 80 word
registers by walking up the tree from ``u_tracking.current_word[0]_reg``,
checks that it clocks those 80 registers alone and that its enable net is
driven by the FIFO's read strobe register, and puts a spare NOR of the
strobe and the tracking start, then a spare inverter, on the enable::

   eco3: word registers on gate _42524_, enable net8299

The first route (commit 24cb194) took the start from its register's own
net, ``deframe_start``, which synthesis shares between the tracking and
deframer starts. The register lies about 400 um from the chosen NOR, and
the route stopped on the antenna check::

   Pin:   spare_4_2_nor2/B (sg13g2_nor2_1)
     Layer: Metal3
       Cumulative area ratio:  307.69
       Required ratio:  200.00 (Cumulative area) (VIOLATED)
   Error: eco3.tcl, 568 eco3: 1 nets break an antenna ratio after the route

A diode would change the base layers, so the stage mends antennas by
routing alone. Each input now takes the nearest net that carries its
signal, the register's own or one behind its repair buffers. The second
attempt chose ``net8344``, which already had eight loads, and the stage's
net check stopped it (``net net8344 has 9 loads, over the fanout limit of
8``). Only nets with room under the limit are now offered, and the spares
are chosen by the distance to the nearest pin of each input's nets. The
third attempt (commit 6c93902) routed with no antenna or router
violation::

   eco3: start_nor/A from chip_valid, 56.5 um away
   eco3: start_nor/B from net8348, 104.3 um away
   eco3: start_nor on spare_4_2_nor2
   eco3: word_enable on spare_4_2_inv1
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   nets touched: 7
   nets with a non-default rule held aside during the route: 226
     put back unchanged: 226
   cells added, removed, resized or moved: 0

The stage took 84 s at eight threads. The wire grew by 262 um to
1,612,315 um and the vias by 9 to 228,521.

The shared procedures were then moved into ``flow/spare_eco.tcl`` (commit
e9d9d06), which the 1.4 stage now uses too. Both stages were run again into
scratch folders from their released start databases. The 1.4 stage gave
6_eco.odb with sha256 810ed970f97d90e8 and the 1.5 stage e79d06296691dff4,
each equal byte for byte to the database before the move, and ``make``
then rebuilt both in the working build with the same digests.

2 Views
=======

``make eco3-views`` wrote the views from the final database. The abstract
equals release 1.4's line for line. The twelve timing models were compared
with release 1.4's at every point of every table by a scratch script that
is not in the repository. No arc of a functional port moved by more than
0.01 ps. The largest changes are the setup and hold arcs of ``scan_in[5]``
on ``core_clk`` (4.3 ps at the slow corner) and ``scan_in[7]`` on
``fab_clk`` (3.6 ps). The abstract and models are committed under
``views/release_1v5/`` (commit 6da3ed9).

3 First whole sign-off
======================

``signoff run signoff/bbrx_eco3.toml -j 6`` ran on the working build at
commit 6da3ed9, without ``--record``. It passed 31 checks and failed two::

   ERROR lvs          5 of 6 items passed, 263 s
           error run: magic exited with -11: Switching to BOX tool.
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bbrx-eco3
   SIGNOFF FAIL bbrx-eco3 (not signed off): 31 passed; failed: lvs, record

The record fails until a run with ``--record`` has written the level's
row, which ``make signoff`` does. Magic crashed while it read the GDS, with
three flows, a mutant run and two simulations beside it on the machine. The
same extraction script on the same GDS, run alone afterwards, ended with
``SCRIPT FINISHED`` in 2 min 39 s. The source copy was rebuilt by the
bench work while this run was going, so its function checks mixed two
bench patches, and its bench, mutant and coverage figures are not used.
The layout figures are given in the table below beside release 1.4's.

============================================ ===================== =====================
Figure                                       Release 1.4, run 026  Release 1.5, run 030
============================================ ===================== =====================
Cells added, removed, resized, moved         0 each                0 each
Nets rerouted (goal at most 15 for 1.5)      23                    8
Frozen check against the start database      0 changes             0 changes
``core_clk`` setup slack, slow               +1.085 ns             +1.085 ns
Hold slack, fast                             +0.050 ns             +0.050 ns
Power of the block, workload, typical        7.665 mW              7.672 mW
Clock network power, same run                2.966 mW              2.971 mW
Static drop, VDD and VSS                     0.069%, 0.079%        0.069%, 0.079%
Worst clock slew at a register, typical      92.5 ps               92.5 ps
============================================ ===================== =====================

All three planted faults failed the bench, the new one
(``eco3_start_word_stale``) in the ``phases,tracking_start,single_chip``
entry.

4 The project's scripts
=======================

The scripts ran on the working build's release 1.5 database after the
sign-off, and each passed::

   insertion_delay    2.314 ns       limit 2.700 ns               PASS
   hold_buffer_area   3.22%          limit < 8.0% of cell area    PASS  (2686 hold buffers)
   clock_gating       97.3%          limit every trunk gate drives flops PASS  (4884 of 5020)
   four_state         0 of 6         limit 0 of them X or Z       PASS
   idle_power         9.35%          limit <= 15% of search       PASS  (2.127 of 22.736 mW)
   check_floorplan: PASSED
   SCAN SHIFT PASS pattern 840 bits, 1584 shift cycles at 40.0 ns
   AUDIT PASS  build/eco3/flow/7_final.odb
   compare_release: PASSED
   eco2_picture: 2 used spares ringed: spare_4_2_inv1 spare_4_2_nor2

The model check passed all ten runs with no check optimistic by more than
20 ps, and its self-test failed as it must. ``make eco3-port-slack`` gave
release 1.4's worst port slacks at both corners. ``make eco3-nets`` counted
2 new nets, 5 with changed connections (``chip_valid``, ``net8299``,
``net8348`` and two spare tie nets), no clock net and one other net moved
by the router (``u_search.u_capture.capture_pending``), 8 in all, with the
grid unchanged. ``make eco3-hold`` gave the stage's own timing before and
after the change, as given in the table below.

========== ================ ================ ================ ================
Corner     Hold, 1.4        Hold, 1.5        Setup, 1.4       Setup, 1.5
========== ================ ================ ================ ================
slow       +0.152 ns        +0.152 ns        +1.085 ns        +1.085 ns
typical    +0.115 ns        +0.117 ns        +2.403 ns        +2.400 ns
fast       +0.042 ns        +0.042 ns        +3.187 ns        +3.187 ns
========== ================ ================ ================ ================

The layout picture ``runs/030_eco3.png`` rings the two spares used.

5 Not checked
=============

Clock power by the project's script (``make eco3-clock-power``) needs the
activity of a run written to ``build/signoff/bbrx-eco3`` and did not run
here; ``make signoff`` runs it. Crosstalk, the drop during a search, DRC
density and the kit's extra rules were not checked, as in every release.
