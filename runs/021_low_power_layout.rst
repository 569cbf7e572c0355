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

The stages that release 1.3 changes are copies of release 1.0's scripts,
because 1.0's stages stay as they are and must rebuild byte for byte:
``flow/lp_place.tcl`` adds the spare cells to ``place.tcl``,
``flow/lp_cts.tcl`` shares its port buffers and trunk gates with
``cts.tcl`` and replaces the tree and its repair, and ``flow/lp_eco.tcl``
differs from ``eco.tcl`` in the order of two lines. ``flow/lp_floorplan.tcl``
runs 1.0's floorplan script with the SRAM places fixed.

4 Run 022: the final layout
===========================

Run 022 built release 1.3 with ``make lp lp-views`` at commit c75a6e2, eight
threads, from 06:34 to 07:18, and ran ``signoff run signoff/bbrx_lp.toml
--record`` on it from 07:18 to 07:31 with the views committed (commit
b6fcb69). Its closing line::

   SIGNOFF PASS bbrx-lp: 32 passed; not applicable: levels, record

Every check passed, the goals among them, with nothing pending:

::

   PASS  frozen       5 of 5 items passed, 164 s
   PASS  clocks       22 of 22 items passed, 203 s
   PASS  power        5 of 5 items passed, 301 s
   PASS  mutants      2 of 2 items passed, 681 s
   PASS  goals        6 of 6 items passed, 0 s

The tree stage balanced the MAC stream domain with eight buffers and the
tracking domain with one, padded 25 nets of single early registers, raised
five late ones, upsized eleven clock-pin drivers and buffered three sinks.
The post-route repair of ``flow/lp_eco.tcl`` ran without a stop. The
project's scripts on the same build (``make lp-targets``, ``lp-port-slack``,
``lp-scan-shift``, ``lp-audit``, ``lp-check-model``, ``compare-release``,
``lp-clock-power``) all passed: insertion delay 2.314 ns, hold buffers 3.22%,
idle power 9.34% of search, every chain shifted, no cell outside the approved
list in any stage database, all ten runs of the model check with no check
optimistic by more than 20 ps, the SRAM origins and orientations and the
abstract equal to release 1.1's.

5 Before and after
==================

The table below compares release 1.1 (run 018) with release 1.3 (run 022).
Power, timing, skew, latency and slew are the sign-off command's; the
windows, clock power by clock, buffers, insertion delay, hold buffers and
spare cells come from the project's scripts on the same databases. Clock
power by clock and in the windows is computed on the flow's own typical
extraction, which reads 2% (1.1) and 4% (1.3) above sign-off's for the clock
group (run record 020, section 2).

=================================================  ======================  ======================
Figure                                             Release 1.1, run 018    Release 1.3, run 022
=================================================  ======================  ======================
Clock network power, whole run (goal 5.2 mW)       6.97 mW                 2.97 mW
Power of the block, whole run (goal 10.0 mW)       11.62 mW                7.66 mW
Length of the measured run (goal 584,000 ns)       584,754 ns              584,754 ns
Internal, switching, leakage                       8.68, 2.93, 0.010       5.43, 2.23, 0.008
Sequential, combinational, SRAM                    3.58, 0.95, 0.13        3.56, 1.01, 0.13
Clock power by clock, core, adc, fab (flow RC)     6.17, 0.44, 0.51        2.65, 0.19, 0.25
Ungated ``core_clk`` branch (flow RC)              2.01 mW, 73 buffers     0.76 mW, 33 buffers
Clock power, idle and search windows (flow RC)     2.81, 14.90 mW          1.16, 6.76 mW
Idle and search standard-cell power                3.810, 30.638 mW        2.122, 22.728 mW
Idle over search (limit 15%)                       12.44%                  9.34%
Clock buffers and inverters                        1,681                   1,233
Of drive 16, 8 and 4                               1,505, 11, 165          6, 919, 308
Clock buffer and inverter area                     70,352 um2              25,264 um2
Clock wire length                                  225,946 um              211,994 um
Hold buffers (limit 8%)                            1,753, 2.03%            2,686, 3.22%
``core_clk`` mean arrival, slow, typical, fast     1.951, 1.258, 0.861     1.784, 1.117, 0.730
Latest ``core_clk`` sink, slow (limit 2.7 ns)      2.241 ns                2.314 ns
Worst clock slew at a register, typical (150 ps)   105.6 ps                92.5 ps
Port-register skew, worst clock (limit 0.5 ns)     0.187 ns                0.336 ns
Clock skew over all registers                      0.577 ns                1.280 ns
Setup WNS ``func``, slow: core, adc, fab, SRAM     +0.498, +6.617,         +1.085, +6.537,
                                                   +5.703, +1.250 ns       +5.879, +1.398 ns
Hold WNS ``func``, fast: core, adc, fab, SRAM      +0.045, +0.072,         +0.051, +0.080,
                                                   +0.102, +0.056 ns       +0.099, +0.050 ns
Setup WNS ``shift``, slow: core, adc, fab          +19.643, +21.752,       +19.746, +21.670,
                                                   +19.214 ns              +19.279 ns
TNS, setup and hold, both modes                    0                       0
Static IR drop, VDD and VSS                        0.064%, 0.093%          0.069%, 0.079%
Standard cells (without fill, diodes, taps)        35,285                  36,173
Their area                                         636,557 um2             604,466 um2
Spare cells                                        none                    480, 5,715 um2 (0.94%)
=================================================  ======================  ======================

The clock network draws 4.0 mW less, and the block 3.96 mW less: its
internal power fell by 3.25 mW and its switching by 0.70 mW, while the
sequential and combinational groups moved by 0.02 and 0.06 mW. The clock
wires are about as long as before, since the trees reach the same registers,
so the saving is in the number and size of the buffers. The ungated branch,
which runs in every state, fell from 2.01 to 0.76 mW, so idle power fell
further than search power. The skew over all registers doubled, since gated
branches are no longer padded to each other. The core clock's setup slack
rose from +0.498 to +1.085 ns; the review of trial M found the skew against
1.1's worst path, the picker, at 0.46 ns against 0.70 ns in 1.1. Hold repair
added 933 more buffers than in 1.1, within the cap. WNS and TNS are per
clock over register and SRAM endpoints; port paths are given below.

Port paths at the slow corner (``make lp-port-slack``): ADC word setup
+19.888 ns, AHB inputs +5.879 ns and outputs +2.471 ns, MAC stream inputs
+1.238 ns and outputs +2.913 ns, scan +2.767 ns. Hold at the slow corner is
+0.279 ns or more on every interface.

The clock wire length was summed from the routed wires of the clock
networks' nets by an OpenROAD query that is not one of the project's
scripts.

6 Waste that only the RTL can remove
====================================

Run record 020, section 5, lists the register groups clocked while their data
is held. The strongest candidates for a later release are the 92 ungated
``core_clk`` registers (97.8% of their clock edges load an unchanged value)
and two groups of 83 and 82 registers behind gates whose outputs change at
about 0.1 MHz in all. The ungated registers' own clock pins and the 0.76 mW
branch that feeds them run in every state. No RTL changes in release 1.3.

7 What was not checked
======================

* Skew tolerance was judged by the sign-off command's setup and hold at three
  corners with 5% OCV only. No crosstalk or noise analysis was run.
* The clock power of trials A to S is an estimate on placement parasitics
  with release 1.1's activity; only run 022's is the sign-off figure.
* The static drop is at the workload's average power. The drop during a
  search, at three times the standard cells' average current, was not
  analysed, as in release 1.1.
* The typical corner's clock slew was read by a scratch script on trial S
  (142.4 ps); the sign-off figure of 92.5 ps is run 022's.
* DRC ran without the kit's extra rules and without density, as for every
  release of over 10,000 cells.
