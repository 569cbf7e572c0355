==========================
Run 013: release 1.1
==========================

1 Run
=====

``signoff run signoff/bbrx_eco1.toml --release`` ran on the clone and build
of run 012, at commit 71f59a9, on eight cores. Only the floorplan check's
loop end and the ECO's picture rule differ from commit 273b00c, where the
layouts were built, and neither enters a database. The run took about 35
minutes on a machine shared with the ECO's target scripts and a CI dry run,
DRC at 1,694 s and the mutant check at 2,032 s the longest. The release bars
leave nothing open: every check must pass, the pending list must be empty,
and the figures must lie within 2% of ``runs/signoff.csv``, which run 012
had just recorded for ``bbrx-eco1``.

2 Result
========

The tool's closing lines:

::

   PASS  drc          3 of 3 items passed, 1694 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 1866 s
   PASS  rtl          6 of 6 items passed, 1955 s
   PASS  mutants      2 of 2 items passed, 2032 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 67 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bbrx-eco1: 33 passed; not applicable: levels

The lock, the five rebuilt views, the frozen layout against release 1.0,
the ECO's goals, the planted fault, bench, coverage and mutants, and every
layout, deck and timing check passed with the figures of run 012. The
design is released as 1.1 from the layouts of commit 273b00c.

3 Not checked
=============

As in run 012, DRC ran without the kit's extra rules and without density,
and the decks treat the SRAMs as black boxes. No clean-clone ``make
signoff`` was run at commit 71f59a9 itself.
