=====================================================================
Runs 014 and 015: timing models with early and late arcs, release 1.2
=====================================================================

1 Cause
=======

Release 1.1 handed the chip one Liberty model a corner, written by
``write_timing_model``. The writer ignores the derates and keeps, for each
output, the table of its latest path, so the models were nominal and had no
earliest clock-to-output. A chip that times hold on ``ahb_hrdata`` against
them reads the SRAM read path's arrival, several ns later than the output's
earliest change, and setup at ``mac_tready`` without the block's 5% OCV. The
asynchronous resets carried a setup arc counted from the clock pin, which
matches neither the block's bound nor any rule that the 1.1 notes gave the
chip. Release 1.2 keeps 1.1's layout and changes only the view scripts, the
models, the model check and the documents.

2 The check, first on release 1.1
=================================

``scripts/check_model.tcl`` was rewritten before the models. A test top
drives every data input of the block from a register of its own through
``sg13g2_buf_4`` and takes every output into a register, with 20 fF on the
pin. The registers' clocks enter at ports whose source latency places the
budget of specification section 8.1 from the block's mean register arrival,
and the top's cells carry 5% OCV. The top is timed flat with the routed
netlist and SPEF, and again around the models read as the integration notes
give them. The first flat version read the SPEF under the block's instance
path, and OpenSTA then left 176 port nets partly unannotated (the top's pin
was not in the net's parasitic network): the flat clock and port wires were
about 80 ps too fast, and the models looked optimistic on every output's
hold. The flat side now merges the top's cells into the routed netlist and
renames each port node of the SPEF to the top cell's pin, which leaves no
port net unannotated. The pins' own slack property also read 0.2 ns above
the worst path through ``mac_tready`` on the flat side, so every figure is
the worst slack of ``find_timing_paths -through`` the top's pin.

Release 1.1's models were then read as its notes gave them, one file a
corner for both sides under the chip's derates and with no reset rule
(``make check-model-1v1``, which takes them from commit adc65b6). The check
failed at every corner. The slow corner's lines include::

   FAIL adc_rst_n adc_rst_n setup: model +37.885 ns, flat +6.555 ns, model optimistic by 31.330 ns
   FAIL mac_in mac_tready setup: model +0.994 ns, flat +0.771 ns, model optimistic by 0.223 ns
   FAIL mac_in mac_tready hold: model +1.308 ns, flat +1.166 ns, model optimistic by 0.142 ns
   FAIL ahb_out ahb_hrdata[1] hold: model +6.815 ns, flat +1.340 ns, model optimistic by 5.474 ns
   check_model func slow: FAILED (263 of 340 checks optimistic by more than 20 ps, 0 unconstrained at the chip, 0 not timed)

and the fast corner's::

   FAIL mac_in mac_tready setup: model +3.049 ns, flat +2.958 ns, model optimistic by 0.091 ns
   FAIL ahb_out ahb_hrdata[1] hold: model +2.342 ns, flat +0.431 ns, model optimistic by 1.911 ns
   check_model func fast: FAILED (238 of 340 checks optimistic by more than 20 ps, 0 unconstrained at the chip, 0 not timed)

3 Fix
=====

``flow/view_liberty.tcl`` now writes two models for each mode and corner.
It keeps ``write_timing_model``'s output as a skeleton of pins and
capacitances, and measures every arc itself under the 5% derates of the
mode's constraints. An input's setup arc is the worst data delay from the
pin less the early capture clock plus the setup time, its hold arc the late
capture clock plus the hold time less the earliest data delay. An output's
late and early tables are its latest and earliest arrival and slew. The
asynchronous resets, whose block constraint is ``set_max_delay
-ignore_clock_latency`` of one core period, get a recovery arc of data delay
plus recovery time. The late model is read with ``-max`` and the early one
with ``-min``, and the chip sets a derate of 1.0 on the block's instance and
writes the reset bound through the reset pins (integration notes, section
11.1). Twelve models replace the three of 1.1 under ``views/``, and the
``[[rebuilt]]`` glob of both sign-off configurations covers them.

The first version (commit 9ca8720) measured every arc at the slews that
``sg13g2_buf_4`` gives the pins and at seven loads, and passed the check.
It was then reviewed by varying the conditions at the pins on both sides of
the check. The models were optimistic wherever the chip's conditions differ
from the measurement's, which the check could not see, since its test top
used the same driver and load:

* a clock pin slew of 0.30 ns at the slow corner: 169 of 340 checks fail, up
  to 86 ps optimistic (``mac_tlast`` setup, ``mac_tready`` hold); 0.15 ns
  at the fast corner: up to 36 ps on hold;
* data pins driven by ``sg13g2_buf_1``: 30 setup checks fail, up to 84 ps at
  ``fab_rst_n`` and 42 ps at ``adc_data``;
* 0.5 pF on an output: up to 37 ps optimistic at ``ahb_hresp``, extrapolated
  with no ``max_capacitance`` to flag it;
* the clock tree arcs copied from the writer did not match the arrivals of
  integration notes section 3 (``adc_clk``: a maximum of 1.426 ns against a
  mean arrival of 1.438 ns).

The clean-clone run then under way at commit 9ca8720 was abandoned. The command
that should have stopped it matched none of its tools, which ran with
relative paths, so it went on through the 1.0 flow until its folder was
removed for the next run, and its ECO stage then stopped on the missing
folder. The writer was changed meanwhile. Every arc is now a table: setup, hold and recovery over clock pin
slew (0.03 to 0.35 ns) and data pin slew (0.03 to 0.50 ns), and clock to
output over clock pin slew and load (0.001 to 0.3 pF), 16 and 28 timing
updates a mode and corner. The clock tree arcs are measured as the earliest
and latest nominal arrival over every sink, SRAM clock pins included. The
check gained a weak condition, run in both modes at the slow and fast
corners beside the nominal one. Writing one mode and corner now takes about
4.5 minutes on four threads, against about one.

With 0.25 pF on every output the weak condition still failed at the fast
corner, in both modes, on three ``ahb_hrdata`` setup checks::

   FAIL ahb_out ahb_hrdata[27] setup: model +6.259 ns, flat +6.235 ns, model optimistic by 0.024 ns
   check_model func fast weak: FAILED (3 of 340 checks optimistic by more than 20 ps, 0 unconstrained at the chip, 0 not timed)

At 0.30 pF, a point of the table, ``ahb_hrdata[16]`` was still 20 ps
optimistic, so interpolation was not the cause. These outputs leave through
``sg13g2_buf_1`` port buffers on long port wires. The writer sets each load
on the port, where it counts in the driver's lumped load, while the flat top
hangs it on the port node of the extracted wire, so the delay through the
wire's resistance into the load was missing from the model, 18 ps of the
20 on the path read at 0.30 pF. At 0.20 pF the same outputs agreed within
5 ps. The models now state ``max_capacitance`` 0.2 pF, below the table's last
point, and the weak condition loads every output with 0.20 pF. The
specification's load is 20 fF.

4 Check after the fix
=====================

The table below gives, for each port group and check in mode ``func``, the
highest of the model's slack less the flat slack over the group's ports, in
ns: the most optimistic port. 1.1 is the check on release 1.1's models,
1.2 on the new ones. The 1.1 outputs' setup agreed, because the chip's late
derate on their nominal tables stands in for the block's OCV.

==========  ========  ======  ========  ========  ========  ========  ========  ========
Group       Clock     Check   Slow 1.1  Slow 1.2  Typ 1.1   Typ 1.2   Fast 1.1  Fast 1.2
==========  ========  ======  ========  ========  ========  ========  ========  ========
adc_data    adc_clk   setup   +0.097    +0.003    +0.063    +0.002    +0.041    +0.002
adc_data    adc_clk   hold    +0.093    -0.001    +0.058    -0.001    +0.037    -0.001
ahb_in      fab_clk   setup   +0.209    +0.008    +0.137    +0.007    +0.083    +0.007
ahb_in      fab_clk   hold    +0.100    -0.007    +0.059    -0.007    +0.037    -0.007
fab_rst_n   fab_clk   setup   +0.147    +0.004    +0.097    +0.004    +0.061    +0.004
fab_rst_n   fab_clk   hold    +0.060    -0.006    +0.036    -0.005    +0.021    -0.005
ahb_out     fab_clk   setup   -0.010    -0.008    -0.010    -0.007    -0.007    -0.006
ahb_out     fab_clk   hold    +5.474    +0.010    +3.198    +0.008    +1.911    +0.007
mac_in      core_clk  setup   +0.223    +0.003    +0.143    +0.002    +0.091    +0.002
mac_in      core_clk  hold    +0.142    -0.003    +0.088    -0.002    +0.057    -0.002
mac_out     core_clk  setup   -0.002    -0.003    -0.002    -0.002    -0.002    -0.001
mac_out     core_clk  hold    +0.017    +0.003    +0.007    +0.002    +0.006    +0.002
scan_in     core_clk  setup   +0.141    +0.003    +0.093    +0.003    +0.060    +0.002
scan_in     core_clk  hold    +0.135    -0.003    +0.087    -0.002    +0.056    -0.002
scan_in     adc_clk   setup   +0.087    +0.003    +0.058    +0.002    +0.037    +0.002
scan_in     adc_clk   hold    +0.081    -0.003    +0.052    -0.002    +0.033    -0.002
scan_in     fab_clk   setup   +0.100    +0.008    +0.069    +0.007    +0.043    +0.006
scan_in     fab_clk   hold    +0.075    -0.009    +0.045    -0.008    +0.025    -0.007
scan_out    core_clk  setup   -0.002    -0.003    -0.002    -0.002    -0.002    -0.002
scan_out    core_clk  hold    +0.002    +0.003    +0.002    +0.002    +0.002    +0.002
scan_out    adc_clk   setup   -0.003    -0.004    -0.002    -0.003    -0.002    -0.002
scan_out    adc_clk   hold    +0.001    +0.002    +0.001    +0.002    +0.001    +0.001
scan_out    fab_clk   setup   -0.011    -0.010    -0.011    -0.008    -0.008    -0.007
scan_out    fab_clk   hold    +0.009    +0.008    +0.009    +0.007    +0.007    +0.006
core_rst_n  core_clk  setup   -0.247    -0.001    -0.258    -0.000    -0.234    -0.000
adc_rst_n   adc_clk   setup   +31.330   -0.002    +31.299   -0.001    +31.326   -0.000
==========  ========  ======  ========  ========  ========  ========  ========  ========

Every one of the ten runs of 1.2 passes, the nominal condition in both
modes at every corner and the weak one in both modes at the slow and fast
corners. The most optimistic check over all runs is +0.010 ns (slow,
``ahb_hrdata[1]`` hold) and the most pessimistic -0.011 ns (slow,
``ahb_hrdata[1]`` setup). Mode ``shift`` gives the same extremes as
``func``. The weak condition stays within +0.008 and -0.009 ns. ``make
check-model-selftest``, with the late model given to the hold side at the
fast corner, fails with 54 checks optimistic, ``ahb_hrdata[1]`` and
``mac_tvalid`` hold among them.

5 Whole sign-off
================

``make signoff`` ran on a clean clone of commit a4d339f with an empty build
folder and HOME, from 20:48 to 22:40, on a machine shared with a CI dry run
for the first 20 minutes. For its first 90 seconds the make of the abandoned
run at 9ca8720 was still going in the removed folder of the same name, and
wrote its last lines into the same log. Commit a4d339f differs from the
landed commit only in documents, records, one comment of
``flow/view_liberty.tcl`` and one helper procedure of
``scripts/check_model.tcl``. With the latter, ``make check-model`` rebuilt
the models byte for byte and gave the same figures in all ten runs, on this
machine's build of the same layout, not on the clone.

It rebuilt 1.0 to GDS and the ECO on its database. Both final databases are
byte for byte those of run 012, the twelve models byte for byte the
committed ones, and the abstract is unchanged. The closing lines of the
sign-off command::

   SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, levels, faults, record
   PASS  rebuilt      14 of 14 items passed, 4 s
   PASS  frozen       6 of 6 items passed, 274 s
   PASS  faults       1 of 1 items passed, 48 s
   SIGNOFF PASS bbrx-eco1: 32 passed; not applicable: levels, record

``--record`` wrote the same figures as run 012, so ``runs/signoff.csv`` did
not change. The target scripts passed on both releases with the figures of
run 012 (1.1: insertion delay 2.241 ns, hold buffers 2.03%, clock gating
97.3%, no unknown control output, idle power 12.44%), as did the floorplan
check, the scan shift simulation of all eight chains on both final
netlists, the audit of both, and the pictures. The model check gave::

   check_model func slow nominal: PASSED (0 of 340 checks optimistic by more than 20 ps, 0 unconstrained at the chip, 0 not timed)
   check_model func fast weak: PASSED (0 of 340 checks optimistic by more than 20 ps, 0 unconstrained at the chip, 0 not timed)
   check_model shift fast weak: PASSED (0 of 336 checks optimistic by more than 20 ps, 0 unconstrained at the chip, 0 not timed)
   check-model-selftest: the check failed on tests/cases/model_late_for_hold, as it must
   check-model-1v1: release 1.1's models failed the check at every corner, as they must

with all ten runs passing, and the figures of section 4. The times of the
steps are given in the table below.

=============================================  ==========
Step                                           Time
=============================================  ==========
1.0 synthesis, floorplan and grid              68 s
1.0 placement and scan stitching               164 s
1.0 clock tree                                 305 s
1.0 global route and repair                    516 s
1.0 detailed route                             1,093 s
1.0 post-route ECO stage                       474 s
1.0 fill, extraction and GDS                   186 s
ECO source copy, synthesis and difference      59 s
ECO stage (patch, repair, incremental route)   717 s
ECO fill, extraction and GDS                   150 s
Netlist, SPEF, SDC and abstract views          98 s
Twelve timing models, three at a time          583 s
Sign-off command on 1.0, ten cores             878 s
Sign-off command on the ECO, ten cores         1,090 s
Model check, ten runs, self-test and 1.1       128 s
Scan shift, audit and pictures                 185 s
=============================================  ==========

6 Release
=========

``signoff run signoff/bbrx_eco1.toml --release --out
build/signoff/release_eco1`` then ran on the clone and build of section 5
(run 015), from 22:43 to 23:00 on ten cores. The release bars leave nothing
open: every check must pass, the pending list must be empty, and the figures
must lie within 2% of ``runs/signoff.csv``. Its closing lines::

   PASS  drc          3 of 3 items passed, 893 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 909 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 53 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bbrx-eco1: 33 passed; not applicable: levels

Release 1.2 is released from commit a4d339f, with the layout of release 1.1
and the twelve models of section 4. As at runs 012 and 013, DRC ran without
the kit's extra rules and without density, and the decks treat the SRAMs as
black boxes.

7 Not checked
=============

* The models were compared with flat timing under the two conditions of
  section 4 only. Inside their limits but away from those points they rest
  on the tables' interpolation, and at the corner of every limit at once
  (0.35 ns clock slew, 0.50 ns data slew, 0.2 pF) they were not compared.
* Only OpenSTA reads them here. Another timing tool's reading of the
  ``-min`` and ``-max`` pair, or of the recovery arcs, was not tried.
* Whether a tree builder reads the clock tree arcs was not tried. They enter
  no timing check.
* The check's flat side and the models come from the same extraction and
  the same timing engine, so an error common to both would not show.
* Crosstalk, the SRAM models' own accuracy and the scan capture mode are
  outside the models (integration notes, section 11.3).
* The assertion of ``core_rst_n`` and ``adc_rst_n`` from their
  synchronisers to the registers ends at no timing check, in the block or
  at the chip.
* ``make check-model-1v1`` needs the repository's history, since it takes
  release 1.1's models from commit adc65b6, and stops where the history is
  missing.
