===================================================
Run 029: release 1.5 bench, mutants and checker
===================================================

Run 029 tested release 1.5's function before its layout was signed off. The
RTL patch ``eco/eco3_rtl.patch`` (commit 95dc67e) loads the tracking unit's
current word and previous phases at a tracking start as well as at each
``chip_valid``. The runs below used the bench patch of commit 95dc67e and
then that of commit 9a78fe2, which adds the run ``single_chip``.

1 The fault at the ports and inside the unit
=============================================

At the ports the stale early sample of releases 1.0 to 1.4 shows only
through the DLL. The run ``tracking_start`` therefore sets LOOP_CFG to
0x0020_72A1, so that the first DLL decision rests on one symbol's sums, and
compares the MAC beat times of repeated slots whose found chip is the first
after the start. ``make eco3-bench-base`` runs the 1.5 bench on release
1.4's function and must see the bench fail. It did, in one entry alone::

   test=phases,tracking_start,single_chip: 2 failed checks, first: CHECK
     FAILED at 1495872.9 ns: tracking start, slot 0 one chip later: every
     byte reaches the MAC 5 to 6 cycles later from the slot start than in
     the first slot after the core reset (2 do not)
   PASS eco3-bench-base: the 1.5 bench fails on release 1.4's function

Only the phase-0 slots fail there, since a step earlier at phase 1 does not
cross a chip boundary. ``make tracking-check`` binds a checker into the
tracking unit outside the sign-off bench and runs ``phases``,
``tracking_start`` and ``tracking``. On release 1.5 it gave::

   TRACKING CHECK PASS early sample in bbrx_tb.dut.u_tracking.u_tracking_check:
     33 of 33 starts checked, 10 with the found chip first after the start
     (phase 0: 5, phase 1: 5, held previous phases 0 in 6 of these), 0 cut
     by a stop

On release 1.4 (``make tracking-check-1v4``) it failed at nine of those ten
starts, at both phases. The tenth held, by chance, the true word. The first
and the last failing lines were::

   TRACKING CHECK FAIL early sample in bbrx_tb.dut.u_tracking.u_tracking_check:
     start at 1274610.545 ns, offset 7 phase 0, 1 chips after the start:
     early 0x00, expected 0x0e; current word 0xfdfdfdfdfdfdfcfd, expected
     0xfdfdfdfdfdfdfcfd; previous phases 0x0000, expected 0x0d0e; prompt
     phase 0, expected 0
   TRACKING CHECK FAIL early sample in ...: 9 violations in 33 starts checked

Both targets are part of CI.

2 Mutants and coverage
======================

``signoff run signoff/bbrx_eco3.toml --only lock,design,bench,mutants,coverage
-j 4`` on the sources of commit 95dc67e passed at the bars but with a new
survivor::

   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
   lines 99.611 % (at least 90), 1537 of 1543 covered
   branches 98.941 % (at least 90), 654 of 661 covered
   survivor 14 (all): bbrx_tracking.sv:149: bit 0 of a constant inverted in
     'CODE[code_index]', in the logic of u_tracking.chip_quadrant (Yosys's
     $bmux, pin A, bit 28 of 32)

The patch changes the tracking unit's file, and that file's mutants are
drawn again. Number 14 now inverts chip 28 of the tracking code. One wrong
chip of 31 never flips a full symbol's decision, so no run saw it. The run
``single_chip`` was added for it (commit 9a78fe2). From preamble symbol 36
on, each symbol is sent as one code chip, the index stepping by 1 in one
slot and by 12 in the other, so that every index 0 to 30 decides a symbol of
the delimiter or the frame. The case generator checks in the model that
each of the 31 inverted chips loses the delimiter or a byte. In scratch
copies of the RTL the run failed with chip 28 inverted (result 2 where 1 is
expected) and with chip 6 inverted (result 3, the delimiter missed), and a
sweep over all 31 indices failed for each. The other eleven entries passed
in each case.

The draw on the bench of commit 9a78fe2 (``--only mutants -j 4``) then gave::

   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

The survivors are 2, 13 and 21 of the draw over all modules and 96, 97 and
112 of the control draw, the set of release 1.4. Survivor 97 no longer
changes a port's output (specification, section 10). The table below gives
the figures of both benches.

======================================== ==================== ====================
Figure                                   Bench of 95dc67e     Bench of 9a78fe2
======================================== ==================== ====================
Mutants over all modules (bar 26 of 30)  26 of 30             27 of 30
Mutants in control logic (bar 14 of 20)  17 of 20             17 of 20
Survivors                                2, 13, 14, 21, 96,   2, 13, 21, 96, 97,
                                         97, 112              112
Bench entries, time of all twelve        12, 17.7 s           12, 17.8 s
======================================== ==================== ====================

Coverage with the final bench is that of run 031.

3 Not checked
=============

The ``single_chip`` case needs a clean signal, since one chip carries 1/31
of a symbol's energy. The ``tracking_start`` run depends on 32 correlators
and on the present result timing to put the found chip first after the
start. The ports cannot show that it does, and only the bound checker sees a
change of that timing. The sweep over all 31 code indices was run in a
scratch copy and is not part of the repository.
