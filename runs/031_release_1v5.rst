=================================================
Runs 031 and 032: clean-clone sign-off of 1.5
=================================================

Run 031 rebuilt every release from a clean clone and signed each off, and
run 032 ran the release bars on release 1.5. They show that the committed
scripts give release 1.5's database, views and picture, and that releases
1.0 to 1.4 still rebuild unchanged beside it.

1 Run 031: ``make -j 2 signoff``
================================

``make -j 2 signoff`` ran on a clean clone of commit 6da3ed9, with an empty
build folder and an empty HOME and only PATH, PDK_ROOT, FLOW_HOME, PDK and
PYTHON_EXE set, from 23:02 to 01:10 (128 minutes). The bench patch of that
commit holds ``tracking_start`` but not yet ``single_chip``. The flows of
1.0 and 1.3 ran side by side at eight threads each, with run 030's scripts
and a CI dry run (section 3) beside them for part of the time. The make
exited 0, and the sign-off command's closing lines were::

   SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS bbrx-eco1: 32 passed; not applicable: levels, record
   SIGNOFF PASS bbrx-lp: 32 passed; not applicable: levels, record
   SIGNOFF PASS bbrx-eco2: 32 passed; not applicable: levels, record
   SIGNOFF PASS bbrx-eco3: 32 passed; not applicable: levels, record

With ``--record`` the command rewrote ``runs/signoff.csv``. The rows of the
four earlier levels came out as committed, byte for byte, and the 20 rows of
``bbrx-eco3`` were added (commit 684df80).

1.1 Databases
-------------

The final databases of the clone have the sha256 digests given in the
table below (first 16 digits).

======== ================================ ==================
Release  Database                         sha256
======== ================================ ==================
1.0      ``build/flow/7_final.odb``       ab6c6d6686ffb3aa
1.1      ``build/eco1/flow/7_final.odb``  49a013dbe9e954ac
1.3      ``build/lp/flow/7_final.odb``    4b1a98bed6009256
1.4      ``build/eco2/flow/7_final.odb``  810ed970f97d90e8
1.5      ``build/eco3/flow/7_final.odb``  e79d06296691dff4
======== ================================ ==================

Releases 1.0 to 1.4 equal run 027's, and releases 1.3 and 1.4 the released
digests in ``eco/``, so both ECO stages' digest checks passed. Release 1.5
equals run 030's database byte for byte. Its views equal the committed
``views/release_1v5/`` files, and its picture equals ``runs/030_eco3.png``.

1.2 Release 1.5's sign-off
--------------------------

The layout figures of ``bbrx-eco3`` are run 030's: setup +1.085 ns (slow),
hold +0.050 ns (fast), block power 7.672 mW, clock network power 2.971 mW,
workload 584,754 ns, static drop 0.069% (VDD) and 0.079% (VSS). LVS compared
223,548 instances, 36,564 nets and 189 ports with no fault, and DRC found
none. The goals' lines::

   goals cells_added pass 0 (at most 0)
   goals cells_removed pass 0 (at most 0)
   goals cells_resized pass 0 (at most 0)
   goals cells_moved pass 0 (at most 0)
   goals nets_rerouted pass 8 (at most 15)

The frozen check found 0 changes in base layers, ports, pins, pin order,
outline and TopMetal1. The three planted faults failed the bench, the new
one in the ``phases,tracking_start`` entry. With this commit's bench the
draw caught 26 of 30 over all modules and 17 of 20 in control logic, and
coverage was 99.611% of lines and 98.941% of branches, as in run 029.
Run 032 repeats these checks with ``single_chip``.

1.3 The project's scripts
-------------------------

Every script passed on each release. Release 1.5's lines::

   insertion_delay    2.314 ns       limit 2.700 ns               PASS
   hold_buffer_area   3.22%          limit < 8.0% of cell area    PASS  (2686 hold buffers)
   clock_gating       97.3%          limit every trunk gate drives flops PASS  (4884 of 5020)
   four_state         0 of 6         limit 0 of them X or Z       PASS
   idle_power         9.35%          limit <= 15% of search       PASS  (2.127 of 22.736 mW)
   check_floorplan: PASSED
   SCAN SHIFT PASS pattern 840 bits, 1584 shift cycles at 40.0 ns
   AUDIT PASS  build/eco3/flow/7_final.odb
   compare_release: PASSED
   clock_power PASS (clock group 3.0927 mW, clocks add up to 3.0927 mW, direct, SPEF 7_final_typ.spef)
   eco2_picture: 2 used spares ringed: spare_4_2_inv1 spare_4_2_nor2

The model check passed all ten runs on release 1.5's models, and its
self-test failed as it must. ``make eco3-hold`` and ``make eco3-nets`` gave
run 030's figures (hold +0.152, +0.117 and +0.042 ns at slow, typical and
fast after the change, 8 nets). The clock power script gave 3.0927 mW for
release 1.5 against 3.0872 mW for release 1.4 in the same run. The scripts
of releases 1.0 to 1.4 gave run 027's results.

2 Run 032: ``--release``
========================

After run 031 the clone was brought to commit 684df80, which adds the run
``single_chip`` to the bench patch, the documents and the ``bbrx-eco3`` row
of ``runs/signoff.csv``. ``make eco3-src eco3-synth`` made the source copy
again and synthesised it, with the same netlist as before (sha256
4d4d41026ad0a23f). ``signoff run signoff/bbrx_eco3.toml --release -j 5
--out build/signoff/release_eco3`` then ran on run 031's build with an empty
HOME, from 01:17 to 01:36 (18 minutes). Its closing lines::

   PASS  coverage     3 of 3 items passed, 476 s
   PASS  mutants      2 of 2 items passed, 911 s
   PASS  faults       3 of 3 items passed, 184 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bbrx-eco3: 33 passed; not applicable: levels

The draw over the twelve entries of the final bench caught 27 of 30 over all
modules and 17 of 20 in control logic, with survivors 2, 13, 21, 96, 97 and
112, and coverage reached 99.611% of lines (1,537 of 1,543) and 98.941% of
branches (654 of 661). The record check compared the 20 figures of run 031
and found them equal. Nothing is pending, so release 1.5 is signed off and
released.

3 CI dry run
============

``.ci/run`` ran on a clean clone of commit 48abfe5 with an empty HOME,
beside run 031, and ended with ``CI exit 0 after 1275 s`` (21.3 minutes).
It ran ``make eco3-bench-base`` (the 1.5 bench fails on release 1.4 in
``tracking_start`` alone), ``make tracking-check`` and
``tracking-check-1v4``, and mutants and coverage on the 1.5 sources. The
commits after 48abfe5 change documents and run records only.

4 Not checked
=============

Crosstalk, the static drop during a search, DRC density and the kit's extra
rules were not checked, as in every release.
