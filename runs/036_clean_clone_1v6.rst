==================================================
Run 036: clean-clone sign-off of release 1.6
==================================================

Run 036 rebuilt every level that ``make signoff`` builds from a clean clone,
on a machine started afresh with an empty build cache, and signed each off.
It shows that the committed scripts give release 1.6's database, views and
picture, and that releases 1.0, 1.1 and 1.3 still rebuild unchanged beside
it.

1 ``make -j 2 signoff``
=======================

``make -j 2 signoff`` ran on a clean clone of commit 12cce2d, with an empty
build folder and an empty HOME, from 08:27 to 12:00 (212 minutes). The
layouts of releases 1.0, 1.3 and 1.6 ran side by side from 08:29, with the
CI dry run of section 3 beside them for the first 39 minutes, and their
final databases were written at 09:35, 09:47 and 09:50. Release 1.1's ECO
on 1.0's database ended at 09:53. Release 1.6's layout took 80 minutes,
against 25.5 minutes in run 034, since the three layouts, at eight
threads each, and the CI run shared the 15 cores. The views,
model checks, sign-off commands and scripts took the rest. The
make exited 0, and the sign-off command's closing lines were::

   SIGNOFF PASS bbrx: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS bbrx-eco1: 31 passed; not applicable: lock, levels, record
   SIGNOFF PASS bbrx-lp: 31 passed; not applicable: lock, levels, record
   SIGNOFF PASS bbrx-v16: 31 passed; not applicable: lock, levels, record

The lock check was not applicable because the clone's folder has no
locked limits beside it to compare. The locked limits in ``signoff/`` were
used by every other check, and the lock check passed in runs 034 and 035.
With ``--record`` the command rewrote ``runs/signoff.csv``, and every row
came out as committed, byte for byte (the clone's ``git status`` was clean
after the run).

1.1 Databases, views and pictures
---------------------------------

The final databases of the clone have the sha256 digests given in the
table below (first 16 digits).

======== ================================ ==================
Release  Database                         sha256
======== ================================ ==================
1.0      ``build/flow/7_final.odb``       ab6c6d6686ffb3aa
1.1      ``build/eco1/flow/7_final.odb``  49a013dbe9e954ac
1.3      ``build/lp/flow/7_final.odb``    4b1a98bed6009256
1.6      ``build/v16/flow/7_final.odb``   690a4f85dbe45108
======== ================================ ==================

Releases 1.0, 1.1 and 1.3 equal run 031's, and release 1.6 equals run 034's
database. The thirteen files of each release's views equal the committed
ones, under ``views/`` for release 1.1, ``views/release_1v3/`` and
``views/release_1v6/``, and the layout pictures equal
``runs/010_closure.png``, ``runs/012_eco1.png``, ``runs/022_low_power.png``,
``runs/034_v16.png`` and the two committed clock tree pictures.

1.2 Release 1.6's sign-off and scripts
--------------------------------------

The 20 figures of ``bbrx-v16`` equal run 034's, since the record came out
unchanged: setup +0.495 ns, hold +0.045 ns (fast), block power 7.743 mW,
clock network power 3.007 mW. The faults check caught all five planted
faults, and the draw left the six survivors of run 034::

   PASS  mutants      2 of 2 items passed, 1080 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 232 s

Every project script passed on every release. Release 1.6's lines::

   insertion_delay    2.413 ns       limit 2.700 ns               PASS
   hold_buffer_area   3.41%          limit < 8.0% of cell area    PASS  (2872 hold buffers)
   clock_gating       97.3%          limit every trunk gate drives flops PASS  (4882 of 5018)
   idle_power         9.46%          limit <= 15% of search       PASS  (2.158 of 22.815 mW)
   AUDIT PASS  build/v16/flow/7_final.odb
   SCAN SHIFT PASS pattern 840 bits, 1584 shift cycles at 40.0 ns
   compare_release: PASSED
   clock_power PASS (clock group 3.1227 mW, clocks add up to 3.1227 mW, direct, SPEF 7_final_typ.spef)

The model check passed all ten runs on the models of releases 1.1, 1.3 and
1.6, and its self-tests failed as they must.

2 What it decides
=================

Release 1.6 is rebuilt from committed files alone, on a machine with no
earlier build, to the database that runs 034 and 035 signed off. Its
figures in the README and the release notes stand for commit 12cce2d.

3 CI dry run
============

``.ci/run`` ran on a clean clone of commit 12cce2d with an empty HOME,
beside the first 39 minutes of section 1's run, and exited 0 after 2,320 s
(38.7 minutes, against 23.1 minutes alone at d1387b0). The commits after
it change the README, the run table, the release notes and this record
only.

4 Not checked
=============

Releases 1.4 and 1.5 were not rebuilt; they build at commit 64b589f and
were last rebuilt in run 031. Crosstalk, the static drop during a search,
DRC density and the kit's extra rules were not checked, as in every
release.
