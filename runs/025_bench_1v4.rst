=================================================
Run 025: release 1.4 bench, mutants and coverage
=================================================

Run 025 tested release 1.4's function before any layout work, as the plan of
the metal-only change asks. It ran the new bench twice, on release 1.3's
function and on the patched RTL, and the sign-off command's mutant and
coverage checks on the patched RTL and bench. The sources are those of
commit 4fa3e8b (RTL patch fe083cb, bench patch 4fa3e8b).

1 The new bench on release 1.3's function
=========================================

``make eco2-bench-base`` applies both bench patches but only release 1.1's
RTL patch, and runs ``signoff run signoff/bbrx_eco2.toml -D
sources=build/eco2/base --only design,bench``. The target passes only if the
bench check fails. It did, with 8 of the 12 run entries failing and the
design check passing. The first failing check of each entry was::

   test=ahb: 16 failed checks, first: CHECK FAILED at 1833.9 ns: ID: 0x83c
     reads 0xbb010020, expected 0xbb010120 under mask 0xffffffff
   test=cfo_minus100,bad_run: 330 failed checks, first: CHECK FAILED at
     270833.9 ns: bad_run, slot 1: buffer 0 is shown full, though the slot
     commits nothing to it (0x00030021 at 270632.9 ns), and 2 of 391 reads
     in the slot were wrong
   test=drift,bad_slot_end,bad_abort: 177 failed checks, first: CHECK FAILED
     at 744033.9 ns: bad_slot_end, slot 1: buffer 0 is shown full, though the
     slot commits nothing to it (0x00040011 at 743832.9 ns), and 2 of 517
     reads in the slot were wrong
   test=late_preamble,bad_core_reset,bad_fabric_reset,scan_capture: 72 failed
     checks, first: CHECK FAILED at 723673.9 ns: core reset in a bad frame:
     ID reads 0xbb010020 while the core is in reset, expected 0xbb010120
   test=noise_only,command_snapshot,bad_then_good,bad_release: 157 failed
     checks, first: CHECK FAILED at 455833.9 ns: bad_then_good, slot 1:
     buffer 0 is shown full, though the slot commits nothing to it
   test=resets: 3 failed checks, first: CHECK FAILED at 329033.9 ns: core
     reset: ID reads 0xbb010020 while the core is in reset, expected
     0xbb010120
   test=slot_phases: 30 failed checks, first: CHECK FAILED at 574693.9 ns:
     slot_phases start 3: buffer 0 full 1, expected 0
   test=window2_cfo_plus100,core_reset_mid_packet,...: 47 failed checks,
     first: CHECK FAILED at 368653.9 ns: core reset mid-packet: ID reads
     0xbb010020 while the core is in reset, expected 0xbb010120

The ID checks fail on the old value, and every run that lets a bad frame
complete in a free buffer finds that buffer shown full. The entries
``workload``, ``phases``, ``mac_backpressure`` and the core reset sweep pass,
since they hold no bad frame. ``make eco2-bench-base`` is part of CI, so a
bench patch that stops failing on release 1.3 fails CI.

2 Bench, mutants and coverage on release 1.4
============================================

``signoff run signoff/bbrx_eco2.toml --only
lock,design,bench,mutants,coverage -j 6`` on the patched copy gave the lines
below.

::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 451 s
     all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
     control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

Lines are covered at 99.55% (1,536 of 1,543) and branches at 98.79% (653 of
661). The survivors are 2, 13 and 21 of the draw over all modules and 96, 97
and 112 of the control draw. Every one of them survived release 1.1's draw
too, and none lies on a line that the patch changed. The patch left no
storage whose value no port can show, so the stuck-at mutant on the CRC-good
registers that the plan review feared cannot be drawn. An earlier version of
the bench patch left a seventh survivor (6, a deframer symbol counter bit
stuck at 1), which its slot-length sweep of a good frame then caught.

Each survivor was read in the RTL to find a test that could reach it. Five
change nothing that a port can show, and 97 shows only where the RTL departs
from section 4.9 of the specification, at a tracking start whose found
offset is the first chip and whose found phase is 0 or 1. A check there
would have to expect the RTL's stale sample against the specification, so
no run was added, and the departure is an open item of the specification.
The reasons are in the specification, section 10.

The bench run ``overrun_wrap`` (commit 3e03c67) was added after this run. On
the final bench patch the mutant check gave the same draw and survivors,
and every run entry passed, in runs outside the numbered ones. The
clean-clone sign-off of run 027 repeats all of it.

3 Not checked
=============

Coverage with ``overrun_wrap`` is measured only in run 027. A release write
in the same core cycle as a commit can only be bracketed from the ports,
since the two clocks are asynchronous. The closest the bench puts them is
about 2 ns apart.
