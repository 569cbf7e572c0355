==========================================
Run 021: release 1.3 low-power layout
==========================================

Release 1.3 lays out release 1.1's synthesis afresh (``make lp``, level
``bbrx-lp``) to bring the clock network from 6.97 mW to at most 5.2 mW and
the block from 11.62 mW to at most 10.0 mW over the whole workload run at the
typical corner. Run record 020 found where 1.1's clock power goes. This
record gives the trials that chose the tree, the faults that the tree
stage's review and the first routed runs found, and the final layout against
release 1.1.

1 Trials at the clock tree stage
================================

Each trial built the tree on the same placed database (``4_place.odb`` of
the first placement, without spare cells for trials A to G and with the 30
spare flip-flops and their clusters from J on) with a copy of the stage script, four to eight threads. Clock power is
the reference mode of ``scripts/clock_power.tcl``: placement parasitics, and
the workload's activity of release 1.1 mapped to each gate by its registers.
In that mode release 1.1's own database gives 7.24 mW against sign-off's
6.97 mW, so the figures are estimates, about 4% high. Insertion is the latest
``core_clk`` sink at the slow corner, over every sink. The trials are given in
the table below.

=====  ==========================================================  =========  =======  ======  =========  ========  =========
Trial  Tree                                                        Latest     Mean     Spread  Hold bufs  Setup     Clock
=====  ==========================================================  =========  =======  ======  =========  ========  =========
C      release 1.1's stage script, all approved buffers            2.308 ns   2.096    0.752   1.73%      +0.450    7.52 mW
A      drive 4 and 8 only, sink buffers sized to load, no dummy    2.652      2.308    1.024   2.13%      +0.370    4.45
       loads, padding trimmed as in 1.1
G      A with every delay buffer removed                           2.742      2.088    1.910   2.31%      +0.290    3.14
J      G with drive-16 root and trunk buffers                      2.754      2.119    1.769   2.51%      +0.514    3.99
K      J with drive 16 allowed in the tree                         2.580      2.010    1.595   2.33%      +0.538    4.63
L      G with two levels of sink clustering                        2.756      2.100    1.924   2.29%      +0.548
N      G with 200 um clusters and clustering exponent 2            2.788      2.097    1.956   2.38%      +0.287
M      G with a buffer every 600 um of wire, not 200 um            2.549      2.023    1.716   2.19%      +0.278    2.97
S      M with the port-register balance and clock-pin slew pass    2.472      2.036    1.431   2.03%      +0.611    3.20
=====  ==========================================================  =========  =======  ======  =========  ========  =========

Smaller buffers alone (A) take the estimate from 7.52 to 4.45 mW, and removing
the padding (G) to 3.14 mW, but leave the latest sink over the cap of 2.7 ns.
Drive 16 in the tree (J, K) costs 0.85 to 1.5 mW for little latency. The
latency sits in the wire repeaters that the tool places every 200 um on the
long branches from the trunk buffers. At 600 um (M) the latest sink is 2.549
ns and the tree has 988 cells on ``core_clk``. The derate options of the tool
did not help: ``-delay_buffer_derate`` is never passed on by the command
(its wrapper tests ``info exists info exists``), a derate of 0 set directly
still gave 260 delay buffers (trial D, the same as A), and a sink-buffer
derate of 0.3 in place of 1.0 gave the same tree too (trial F, the same as A). The delay buffers are
therefore removed after the tree is built.

A tree of the project's own (trial P), which split each net's sinks by
location into groups of eight and buffered each group at its centre, put the
mean ``core_clk`` arrival at 2.55 ns with no balancing at all, and hold repair
stopped at its buffer limit (RSZ-0060). It was dropped.

Without padding the MAC stream's port registers arrived up to 1.17 ns before
the ``core_clk`` mean, beyond sign-off's 0.5 ns. Trial S adds the balance of
specification section 5.5: the MAC stream domain is delayed by eight buffers
below its trunk buffer and the tracking domain by one, 25 nets of single early
registers (spare flip-flops at chain starts among them) get a buffer, and five
late scan-chain ends move a level up. With a slew limit of 170 ps at the slow
corner seven clock-pin drivers were upsized and one sink got a buffer of its
own; the typical corner then read 142.4 ps at the trunk-gate enable registers,
so the stage's limit became 150 ps (11 drivers upsized and 3 sinks buffered
in run 021a). The ``core_clk`` port registers end within 0.26 ns of their
clock's mean at the slow corner and 0.10 ns at the fast one, the ``fab_clk``
ones within 0.35 ns of a window of 0.6 ns.

2 Review of the tree stage
==========================

The review of the tree stage (design review R34 to R42) worked the stage
script through its trial databases. The balance of the first version did not
converge and stopped with EST-0104 (R34), counted clock gates and the core
reset's synchroniser as port registers (R35, R39), missed 81 ``fab_clk``
registers on output paths (R36), and measured late arrivals against a midway
mean (R37). Seven clock pins were over 150 ps at the typical corner, the
packet buffer's ``A_CLK`` at 276.6 ps (R38). The stage had no insertion check
(R40) and left a hold miss of -0.067 ns at an SRAM address pin (R41). Trial S
is the stage after those fixes.

3 Routed runs
=============

Run 021a took trial S's stage script through global route (no overflow,
setup +0.387 ns, hold +0.062 ns after repair) and detailed route (no
violation, no antenna). The post-route repair, release 1.0's script, stopped:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_26414_/Y' and
   net '_04882_' at grid (1242000, 471600): found route to 1 pins, expected 2

Hold repair had split the net, and ``repair_design`` then read its old global
route. Release 1.3's own copy of the stage (``flow/lp_eco.tcl``) repairs
slew, load and fanout first and hold after. It also fixed a fanout of 10 on
``u_stream_fifo.read_valid_reg/Q``, which the routed database carried.

Run 021b completed the layout and ran the sign-off command on it. Every
check that had finished passed, the power check among them (7.66 mW for the
block), except ``frozen``:

::

   fail layer/TopMetal1: 2 changes: VDD (via5_6_2200_1600_1_2_840_840 new at 525.4 626.445),
   VSS (via5_6_2200_1600_1_2_840_840 new at 563.2 645.345)

Release 1.0's macro script derives bank 1's height from the cell area, and
1.1's synthesis is 132 um2 larger, so bank 1 sat 0.35 um lower than in 1.1
and two grid vias over it moved with it. ``flow/lp_floorplan.tcl`` places the
six SRAMs at 1.1's origins, and ``scripts/compare_release.tcl`` would have
caught the same move.
