=================================================
Runs 027 and 028: clean-clone sign-off of 1.4
=================================================

Run 027 rebuilt every release from a clean clone and signed each off, and
run 028 ran the release bars on release 1.4's build. They show that the
committed scripts give release 1.4's database, views and picture, and that
releases 1.0, 1.1 and 1.3 still rebuild unchanged beside it. Both ran on a
new machine, since the build folder of an earlier attempt at run 027 was lost
with its machine before the run ended.

1 Run 027: ``make -j 2 signoff``
================================

``make -j 2 signoff`` ran on a clean clone of commit e54d85b, with an empty
build folder and an empty HOME and only PATH, PDK_ROOT, FLOW_HOME, PDK and
PYTHON_EXE set, from 13:51 to 16:11 (140 minutes). The flows of 1.0 and 1.3
ran side by side at eight threads each, and the CI dry run of section 3 ran
beside it for the first 25 minutes. The make exited 0, and the sign-off
command's closing lines were::

   SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS bbrx-eco1: 32 passed; not applicable: levels, record
   SIGNOFF PASS bbrx-lp: 32 passed; not applicable: levels, record
   SIGNOFF PASS bbrx-eco2: 32 passed; not applicable: levels, record

With ``--record`` the command writes each level's figures to
``runs/signoff.csv`` and compares none, hence ``record`` not applicable.
It rewrote the clone's file at 15:57, and the file came out the same as the
committed one, byte for byte: all 80 figures of the four levels came out as
committed.

1.1 Databases
-------------

The final databases of the clone have these sha256 digests (first 16
digits):

======== ================================ ==================
Release  Database                         sha256
======== ================================ ==================
1.0      ``build/flow/7_final.odb``       ab6c6d6686ffb3aa
1.1      ``build/eco1/flow/7_final.odb``  49a013dbe9e954ac
1.3      ``build/lp/flow/7_final.odb``    4b1a98bed6009256
1.4      ``build/eco2/flow/7_final.odb``  810ed970f97d90e8
======== ================================ ==================

Release 1.3's equals the released digest in ``eco/release_1v3.sha256``, so
the ECO stage's digest check passed and the stage ran. Release 1.4's equals
the database of run 026 byte for byte, and the layout picture equals the
committed ``runs/026_eco2.png``.

1.2 Release 1.4's sign-off
--------------------------

The figures of ``bbrx-eco2`` are run 026's: setup +1.085 ns (slow), hold
+0.050 ns (fast, func), block power 7.665 mW, clock network power 2.966 mW,
workload 584,754 ns. The goals' lines::

   goals cells_added pass 0 (at most 0)
   goals cells_removed pass 0 (at most 0)
   goals cells_resized pass 0 (at most 0)
   goals cells_moved pass 0 (at most 0)
   goals nets_rerouted pass 23 (at most 30)

The frozen check found 0 changes in base layers, ports, pins, pin order,
outline and TopMetal1. The mutant and coverage checks ran with the final
bench patch, which holds the run ``overrun_wrap``, in a whole sign-off for
the first time::

   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
   lines 99.546 % (at least 90), 1536 of 1543 covered
   branches 98.79 % (at least 90), 653 of 661 covered

The survivors are those of runs 025 and 026: 2, 13 and 21 of the draw over
all modules and 96, 97 and 112 of the control draw. The command also noted
``all: set aside by rule, without proof, and redrawn: 6. Each changes only a
RAM's idle pins, unused reads or order of words, or scan mode``, while the
item's own line counts 1 set aside. The two lines were not reconciled.

1.3 The project's scripts on release 1.4
----------------------------------------

Every script passed on release 1.4's final database. The lines::

   insertion_delay    2.314 ns       limit 2.700 ns               PASS
   hold_buffer_area   3.22%          limit < 8.0% of cell area    PASS  (2686 hold buffers)
   clock_gating       97.3%          limit every trunk gate drives flops PASS  (4884 of 5020)
   four_state         0 of 6         limit 0 of them X or Z       PASS
   idle_power         9.34%          limit <= 15% of search       PASS  (2.122 of 22.728 mW)
   check_floorplan: PASSED
   SCAN SHIFT PASS pattern 840 bits, 1584 shift cycles at 40.0 ns   (8 chains, 0 mismatches)
   AUDIT PASS  build/eco2/flow/1_synth.v, 6_eco.odb and 7_final.odb (0 outside the list)
   compare_release: PASSED   (outline, SRAM places and the abstract against 1.3)
   clock_power PASS (clock group 3.0872 mW, clocks add up to 3.0872 mW, direct, SPEF 7_final_typ.spef)
   eco2_picture: 5 used spares ringed

The model check passed all ten runs on 1.4's models (func at five and shift
at five corner and condition pairs), with 0 of 340 and 0 of 336 checks
optimistic by more than 20 ps, and its self-test failed on the late model
given to the hold side, as it must. The spare check counted 480 spare cells,
0.94% of the other cells' area, 30 spare scan flops on chains and no open
spare input.

``make eco2-hold`` gave the same worst slacks before and after the change at
each corner, in the flow's own timing:

========== ================ ================ ================ ================
Corner     Hold, 1.3        Hold, 1.4        Setup, 1.3       Setup, 1.4
========== ================ ================ ================ ================
slow       +0.152 ns        +0.152 ns        +1.085 ns        +1.085 ns
typical    +0.115 ns        +0.115 ns        +2.403 ns        +2.403 ns
fast       +0.042 ns        +0.042 ns        +3.187 ns        +3.187 ns
========== ================ ================ ================ ================

``make eco2-nets`` counted 5 new nets, 15 with changed connections, 0 clock
nets and 3 other nets rerouted, 23 in all, with the grid unchanged.

``make eco2-port-slack`` is not part of ``make signoff``. It ran on the
clone's build after the make had ended (43 s). Its worst slacks equal release
1.3's in the README: ADC setup +19.888 ns and hold +0.145 ns, AHB setup
+5.879 ns in and +2.471 ns out and hold +0.097 ns in and +0.076 ns out, MAC
setup +1.238 ns in and +2.913 ns out and hold +0.276 ns in and +0.264 ns
out, at the slow corner for setup and the fast corner for hold.

1.4 Releases 1.0 to 1.3
-----------------------

The scripts of releases 1.0, 1.1 and 1.3 passed as in run 023: the model
checks on 1.1's and 1.3's models with their self-tests, the scan shift of
all three releases, the audits, the pictures, the release comparison of 1.3
with 1.1 and its self-test, and release 1.3's clock power (3.0869 mW) with
its self-test. Their sign-off figures equal those committed in
``runs/signoff.csv`` (section 1).

2 Run 028: ``--release``
========================

``signoff run signoff/bbrx_eco2.toml --release -j 5 --out
build/signoff/release_eco2`` ran on the clone and build of run 027 with an
empty HOME, from 15:18 to 15:44 (26 minutes), beside the last steps of run
027, once release 1.4's database and views were built and their digests
checked. Its closing lines::

   PASS  mutants      2 of 2 items passed, 1418 s
   PASS  faults       2 of 2 items passed, 152 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bbrx-eco2: 33 passed; not applicable: levels

Nothing is pending, so release 1.4 is signed off and released. The record
check compared 22 of run 026's figures and found them equal within the
command's tolerance.

3 CI dry run
============

``.ci/run`` ran on a second clean clone of commit e54d85b with an empty
HOME, beside run 027, and ended with ``CI exit 0 after 1474 s`` (24.6
minutes). The commits after e54d85b change documents and run records only.

4 Not checked
=============

Crosstalk, the static drop during a search, DRC density and the kit's extra
rules were not checked, as in every release. The capture of a release write
in the same core cycle as a commit is bracketed from the ports only. The
survivor reading and the RTL's departure at a tracking start (design review
R53) are as run record 025 gives.
