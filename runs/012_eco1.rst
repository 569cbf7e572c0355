===========================================================
Run 012: functional ECO of the status crossing, release 1.1
===========================================================

1 Change
========

Release 1.0 left an open item in the specification: a core reset shorter than
about 30 ns that cuts a status handshake could let the fabric take the old
status snapshot while the core loaded its first one after the reset. Release
1.1 fixes it as a functional ECO on the signed-off 1.0 database. The 1.0
RTL, bench and flow scripts are unchanged, and ``make signoff`` rebuilds 1.0
first and then the ECO on its database.

* ``eco/eco1_rtl.patch`` changes ``bbrx_status_sync`` alone. The core holds
  its alive level low, and launches no snapshot, for 16 ``core_clk`` cycles
  after a core reset (a 4-bit count), so the first launch comes at the 19th
  ``core_clk`` edge after ``core_rst_n`` rises. The bound is derived from the
  clock periods and the crossing constraint in specification section 4.13.
* ``eco/eco1_bench.patch`` adds the runs ``core_reset_sweep``,
  ``core_reset_command`` and ``core_reset_ready``. The main bench gained
  ``command_snapshot``, which needs no RTL change.
* ``make eco1-src`` copies the frozen sources and applies both patches;
  ``make eco1-synth`` synthesises the copy with the flow's own script and
  settings; ``scripts/eco_diff.py`` compares the two netlists by random
  simulation (4,096 patterns, leaves named by register) and writes the plan;
  ``flow/eco1.tcl`` patches the 1.0 database, and the unchanged 1.0 final
  stage fills, extracts and streams it in ``build/eco1/flow``.
* ``signoff/bbrx_eco1.toml`` (level ``bbrx-eco1``) includes the same locked
  limits and adds a ``[frozen]`` table against the 1.0 database, the ECO's
  goals and a planted fault.

2 The test on release 1.0
=========================

``core_reset_sweep`` pulses ``core_rst_n`` 676 times, for 0.6 to 99.3 ns, at
starts stepped 0.37 ns apart over 207 ns of idle, across a slot end and across
a window result, and reads STATUS in every ``fab_clk`` cycle. On the 1.0 RTL
under the patched bench it failed 29 checks. The first:

::

   idle core reset of 0.6 ns at 20.05 ns from a fabric edge, 0.05 ns after a fabric edge and
   0.79 ns after a core edge: IRQ_STATUS[2] set with no slot ended since it was cleared
   (0x0000000c, after an ERROR window)

27 failures are this slot-end flag, from resets of 0.6 to 9.7 ns. Four came
from pulses that the fabric never saw, so core ready stayed 1 and the first
snapshot's slot count of 0 set the flag. The other 23 followed an ERROR
window: a request launched just before the reset was still captured, and it
took the core's first snapshot after the reset, loaded 10.7 ns before the
capture edge. The last two failures were STATUS reads showing core ready 0
with no ERROR after them. No reset of 13.1 ns or longer failed.

The crossing checker (``make crossing-check-1v0``) binds a monitor of the
qualified crossing's rule into both snapshot registers. On 1.0 it reported 40
changes of the status snapshot within one ``fab_clk`` period before a capture
edge, from 2.4 to 10.7 ns before it. The first:

::

   CROSSING CHECK FAIL status snapshot in bbrx_tb.dut.u_status_sync.u_crossing_check:
   changed at 7662.149 ns, 10.744 ns before the taking edge at 7672.893 ns (window 20.000 ns)

``core_reset_command`` (a command cut by a short core reset) failed on 1.0 at
71 of 520 points, busy still 1 once core ready returned, and on the 8-cycle
hold first proposed at 208. ``core_reset_ready`` failed on 1.0 at all 16
points, since the registers answered OKAY 87 to 144 ns after the release.
All three pass on the patched RTL, and ``make crossing-check`` passes with the
checker bound in.

3 ECO stage
===========

``scripts/eco_diff.py`` compared 11,355 register, clock-gate, macro and
output pins of the two netlists. It found five new registers (the count and
``core_alive``, which 1.0's synthesis had merged with
``u_config_sync.core_settle[0]``) and three changed pins: the D input of the
core request register, the D input of the fabric's core-alive synchroniser,
and the enable of the status snapshot's clock gate. It copied 13 gates of the
patched netlist's cones, down to registers and gates whose function the 1.0
netlist already had.

``flow/eco1.tcl`` then ran on 1.0's final database and its extracted
parasitics. Its report (``build/eco1/flow/reports/eco1.rpt``):

::

   patched and placed, on the start database's parasitics, before repair
   worst slack max 0.497
   worst slack min 0.036
   after repair and the incremental route, on the start database's parasitics
   worst slack max 0.497
   worst slack min 0.042
   cells added       19
     register           5
     patch gate        13
     hold buffer        1
   cells resized     0
   cells removed     3
   pins rewired      3
   scan chain        5, after u_status_sync.core_request_reg
   nets routed again 37
     reset or scan       10
     made by the patch   14
     logic               13

The new registers are scan flip-flops, each on a ``core_clk`` leaf net of a
neighbouring register of the two crossings, and each of those five leaves
then drives seven loads, under the fanout limit of 8. No clock buffer was
added, so the insertion delay is that of 1.0, and the five registers are the
only new ones outside a clock gate. They join chain 5 in one run after the request
register, which makes that chain 654 long. The three gates that formed 1.0's
launch condition and alive level were removed with their nets. Hold repair on
the extracted parasitics found the one endpoint below its 0.04 ns margin that
1.0 signed off at +0.037 ns, and added one buffer. The clock leaf nets were
not torn up; the router joined the new clock pins to them. The router also
reroutes the neighbours of the nets it routes, and sign-off counted 254
rerouted nets against the start database.

Three development runs of the stage decided its order:

* A sweep of dead logic over the whole database also removed the clock
  tree's dummy loads (``clkload*``), which drive nothing by design. The sweep now walks
  back only from the changed pins.
* The 1.0 repair stage (``flow/eco.tcl``) on the patched layout stopped in
  ``repair_design`` with ``[ERROR RSZ-0074] Failed to build tree from global
  routes for pin '_30142_/Y' and net '_07979_' ... found route to 1 pins,
  expected 2``. Hold repair had put a buffer on that net beside bank 0, whose
  kept global route could not be rebuilt. The ECO stage therefore repairs in
  its own session, and runs ``repair_design`` only on a violation.
* Repair ahead of the router's incremental session left 26 nets that had
  changed before the session unrouted (sign-off: ``26 of 35407 loaded nets
  have no or partial parasitics``). The session now opens before the patch,
  as in 1.0's ECO stage.

4 Whole sign-off
================

``make signoff`` ran on a clean clone of commit 273b00c, with an empty build
folder and an empty HOME, on eight flow threads and ten sign-off cores. It
rebuilt 1.0 from synthesis to GDS, byte for byte the database of the
development build, then the ECO, built the views from the ECO's database, ran
``signoff run`` on ``signoff/bbrx.toml`` and on ``signoff/bbrx_eco1.toml`` with
``--record``, and the target scripts, the timing-model check, the scan shift
simulation and the audit on both. The closing lines of the two sign-off
runs:

::

   PASS  drc          3 of 3 items passed, 788 s
   PASS  mutants      2 of 2 items passed, 848 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, levels, faults, record

   PASS  drc          3 of 3 items passed, 844 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 921 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 43 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bbrx-eco1: 32 passed; not applicable: levels, record

The ECO's ``frozen`` check found no change of ports, pin shapes, pin order,
outline or placement, the three removed gates being the ones listed, and
its figures were 19 cells added, 3 removed, none resized or moved. The
planted fault (``core_alive`` set at the first edge after the reset, as in
1.0) failed the bench, as it must. ``equiv`` proved the ECO's netlist
against the patched RTL's synthesis, and ``rtl`` against the patched RTL.

The target scripts passed on both releases, with two exceptions that were
the project's own faults. The floorplan check on the ECO's final database,
the first routed database it was given, never ended: its loop over the wire
decoder waited for the end code 13, where OpenROAD's is 12. After the fix
(commit 0479074) it passed there in 67 s. The ECO's picture rule passed
``FLOW_BUILD`` on make's command line, which pointed the 1.0 stage rules at
``build/eco1/flow`` and started the 1.0 flow there from the patched
netlist. It was stopped at placement, before it overwrote anything of the
ECO, the stray floorplan and grid files were removed, and the rule was made
one of its own (commit 71f59a9). Both then ran on the same clone and build
at commit 71f59a9, with ``make eco1-targets``, ``eco1-picture`` and
``eco1-port-slack``.

The times of the steps are given in the table below. A CI dry run shared the
machine for the first 20 minutes.

=============================================  ==========
Step                                           Time
=============================================  ==========
1.0 synthesis, floorplan and grid              71 s
1.0 placement and scan stitching               144 s
1.0 clock tree                                 277 s
1.0 global route and repair                    531 s
1.0 detailed route                             1,170 s
1.0 ECO extraction and ECO stage               606 s
1.0 fill, extraction and GDS                   about 280 s
ECO source copy, synthesis and difference      about 15 s
ECO stage (patch, repair, incremental route)   775 s
ECO fill, extraction and GDS                   138 s
Sign-off command on 1.0, ten cores             about 880 s
Sign-off command on the ECO, ten cores         about 960 s
=============================================  ==========

5 Before and after
==================

The before column is run 010, release 1.0, whose database run 012 rebuilt
byte for byte.

=============================================  ==============  ==============
Item                                           Run 010 (1.0)   Run 012 (1.1)
=============================================  ==============  ==============
Verdict                                        SIGNOFF PASS    SIGNOFF PASS
Setup slack, func, slow corner                 +0.497 ns       +0.498 ns
Hold slack, slow corner                        +0.185 ns       +0.186 ns
Hold slack, typical corner                     +0.110 ns       +0.108 ns
Hold slack, fast corner                        +0.037 ns       +0.045 ns
Recovery slack of the core reset, slow         +2.682 ns       +1.345 ns
Standard cells, without fill and diodes        35,269          35,285
Antenna diodes                                 1,471           1,472
Flip-flops                                     4,985           4,990
Clock skew, port skew                          0.577, 0.187    0.577, 0.187
Worst clock slew at a register, typical        59.1 ps         105.6 ps
Power with the workload's activity             11.55 mW        11.62 mW
Static IR drop, VDD and VSS                    0.060%, 0.093%  0.064%, 0.093%
DRC, main rules                                0               0
core_clk insertion delay (own script)          2.241 ns        2.241 ns
Hold buffer area (own script)                  2.03%           2.03%
Clock gating (own script)                      97.4%           97.3%
Idle over search power (own script)            12.20%          12.44%
Mutants, all and control                       26/30, 16/20    26/30, 17/20
Scan chain 5                                   649             654
=============================================  ==============  ==============

The recovery path of the core reset now runs through the reset branches
that took the new registers, whose buffers drive up to 129 fF. The worst
clock slew is at ``u_status_sync.core_hold_count[3]_reg``: the stage took
the first leaf net with room in name order, not the nearest one. Both stay inside their limits
(recovery slack positive, clock slew under 150 ps) but are the ECO's cost.
Idle power rose with the bench's idle interval, which starts 160 ns later.

6 Port paths
============

``make eco1-port-slack`` on the ECO's final database reports the worst path
through each interface's ports, setup at the slow corner and hold at the
fast corner, in the table below. Against run 010 only the AHB setup input
(+5.822 ns) and the MAC setup input (+1.129 ns) moved, by under 10 ps.

=========  ========  ==========  =========  ==========  =========
Interface  Budget    Setup in    Hold in    Setup out   Hold out
=========  ========  ==========  =========  ==========  =========
ADC        18 ns     +19.752 ns  +0.069 ns
AHB        10 ns     +5.814 ns   +0.105 ns  +1.522 ns   +0.217 ns
MAC        3.0 ns    +1.135 ns   +0.186 ns  +2.647 ns   +0.279 ns
=========  ========  ==========  =========  ==========  =========

``make views`` built the views from the ECO's database. The abstract equals
release 1.0's, the six stand-alone SDC files read back within 0.5 ps, and
``make check-model`` passed with a worst difference of 10.1, 9.8 and 8.0 ps
at the slow, typical and fast corners, as in run 010.

7 Not checked
==============

The crossing checker runs on RTL only; on the ECO netlist the three new runs
pass under the sign-off command's gate simulation without it. Zero-delay
simulation cannot show a capture that mixes fields, so the checker asserts the
timing rule that such a capture would break. The routed crossing wires are
held by the constraints' 7.518 ns bound and were not simulated with their
delays. DRC ran without the kit's extra rules and without density, as in run
010.
