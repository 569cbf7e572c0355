=================================================
Runs 023 and 024: clean-clone sign-off of 1.3
=================================================

Run 023 rebuilt every release from a clean clone and signed each off, and
run 024 ran the release bars on release 1.3's build. They show that the
committed scripts give release 1.3's database, views and pictures, and that
releases 1.0 and 1.1 still rebuild unchanged beside it.

1 Run 023: ``make -j 2 signoff``
================================

``make -j 2 signoff`` ran on a clean clone of commit b6fcb69 next to the
working checkout, with an empty build folder and an empty HOME, from 07:31
to 09:20 (109 minutes). The two flows of 1.0 and 1.3 ran side by side at
eight threads each. The make exited 0, and the sign-off command's closing
lines were::

   SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS bbrx-eco1: 32 passed; not applicable: levels, record
   SIGNOFF PASS bbrx-lp: 32 passed; not applicable: levels, record

Every script of the project passed on each release. The lines of release
1.3's were::

   insertion_delay    2.314 ns       limit 2.700 ns               PASS
   idle_power         9.34%          limit <= 15% of search       PASS
   check_floorplan: PASSED
   compare_release: PASSED
   clock_power PASS (clock group 3.0869 mW, clocks add up to 3.0869 mW, direct, SPEF 7_final_typ.spef)

The model check passed all ten runs on 1.1's models and all ten on 1.3's,
with no check optimistic by more than 20 ps, and failed where it must: the
late model given to the hold side, and release 1.1's old models at every
corner. The scan shift simulation passed on all three releases' chains, and
the audit found no cell outside the approved list in any stage database.
The self-tests of the release comparison and of the clock power report
failed on their bad inputs, as they must.

Release 1.3's placed, routed and final databases of the clone are byte for
byte those of run 022 in the working checkout. The sign-off command's 115
figures for ``bbrx-lp`` are those of run 022, but for the bench's run time.
Its views equal the ones committed under ``views/release_1v3``, which the
command's ``rebuilt`` check holds too, and the layout picture and both clock
tree pictures equal the committed ones. Releases 1.0 and 1.1 gave the
figures of run 018 and their committed pictures and views again.

The commits after b6fcb69 change documents, run records and pictures only.

2 Run 024: ``--release``
========================

``signoff run signoff/bbrx_lp.toml --release -j 8 --out
build/signoff/release_lp`` then ran on the clone and build of run 023 with
an empty HOME, from 09:15 to 09:29 (875 s), beside the last steps of run
023. Its closing line::

   SIGNOFF PASS bbrx-lp: 33 passed; not applicable: levels

Nothing is pending, so release 1.3 is signed off and released. The mutants
check passed at the release bars with the survivors of release 1.1, since
the function and the draw are 1.1's (design review R30). The clone lay next
to the working checkout, so the lock check compared it with the locked
limits and passed.

3 What was not checked
======================

* The GDS differs from run 022's in its header's date only; it was not
  compared beyond the sign-off command's own checks.
* DRC ran without the kit's extra rules and without density, as for every
  release of over 10,000 cells.
* Run record 021, section 7, lists what the layout's figures leave out.
