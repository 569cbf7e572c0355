=========================
Run 011: release 1.0
=========================

1 Run
=====

``signoff run signoff/bbrx.toml --release`` ran on the clean checkout of
commit b0010f5 and its build, right after the ``make signoff`` of run 010,
on eight cores. It took 889 s, DRC the longest check at 728 s. The release
bars leave nothing open: every check must pass, the pending list must be
empty, and the figures must lie within 2% of ``runs/signoff.csv``, which run
010 had just recorded.

2 Result
========

The tool's closing lines:

::

   PASS  drc          3 of 3 items passed, 728 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bbrx: 31 passed; not applicable: frozen, levels, faults

The lock, the five rebuilt views, bench, coverage and mutants with the same
survivors as run 010, and every layout, deck and timing check passed, with
the figures of run 010. The design is released as 1.0 from commit b0010f5.

3 Not checked
=============

The release, like run 010, ran DRC without the kit's extra rules and
without density, and the decks treat the SRAMs as black boxes. The project
declares no fault of its own for the tool to plant (``faults`` N/A).
