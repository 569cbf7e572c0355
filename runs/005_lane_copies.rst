====================================================
Run 005: lane control copies in the search sequencer
====================================================

1 Finding
=========

Run 001 met every clock at placement, but its worst core_clk path left only
+0.605 ns at placement and +0.048 ns after a trial global route. It started at
the sequencer's first-symbol flag, which drove about 160 loads in all eight
energy lanes. Repair built a chain of sg13g2_buf_1 on it:

::

     3    0.059    0.378    0.559    0.559 ^ u_search.u_sequencer.lane_first_reg/Q (sg13g2_sdfrbpq_1)
     7    0.181    1.146    0.964    1.523 ^ place8034/X (sg13g2_buf_1)
     7    0.065    0.417    0.739    2.262 ^ place8031/X (sg13g2_buf_1)
   ...
                                     0.605   slack (MET)

The four row-select registers had 94 to 111 loads each, in the same lanes.

2 Fix
=====

The sequencer now keeps one copy of the first flag and of the row select for
each energy lane, updated exactly as the shared registers were, so the lanes
see the same values in the same cycles (commit 96ccdca). Yosys merges equal
registers, so the copies' processes carry the keep attribute. The netlist
holds all 40 copies (``u_search.u_sequencer.g_lane[0..7].first_reg`` and
``select[0..3]_reg``), each driving 7 to 19 loads in its own lane. The bench
passed all eleven runs before and after, with the same figures.

3 Before and after
==================

The figures below are at the slow corner with ideal clocks. The before column
is run 001 (commit 6baaf20); the after column is a placement of commit
96ccdca in a scratch copy of the flow, which reproduced run 001's figures
exactly from that commit's netlist.

=============================================  ==============  ==============
Item                                           Before          After
=============================================  ==============  ==============
core_clk WNS at placement                      +0.605 ns       +1.084 ns
First flag to a lane energy register           +0.605 ns       +1.542 ns
Row select to a lane register                  +1.547 ns       +3.203 ns
core_clk WNS after a trial global route        +0.048 ns       +0.567 ns
Global route overflow                          0               0
Repair buffers                                 1,413           1,345
Flip-flops                                     4,940           4,975
Clock gates                                    91              99
=============================================  ==============  ==============

The new worst core_clk path runs from ``u_slot_control.track_start_reg`` to the
NCO phase register of the tracking phase loop, with three repair buffers
(0.9 ns) and no buffer chain. After the trial global route the worst path lies
in the tracking arctangent.

4 Placement in the project's build
==================================

The flow was then run again in the project's own build folder on commit
96ccdca (``make place picture ir-drop check-floorplan audit``, 3 min 19 s). Its
figures, which the README quotes, are given below.

=============================================  ================================
Item                                           Value
=============================================  ================================
Core                                           1,519.20 x 1,168.02 um
Die                                            1,538.40 x 1,190.70 um
Starting utilisation                           52.01%
Standard cells after placement and repair      30,688
Standard cell area                             543,331 um2
core_clk, adc_clk, fab_clk WNS                 +1.084, +20.412, +2.262 ns
Asynchronous and path-delay groups             +3.236, +5.753 ns
TNS                                            0 in every group
IR drop estimate, VDD and VSS                  0.96%, 0.60%
Cells outside the approved list                0 (synthesis and every stage)
=============================================  ================================

The IR estimate has the same basis as run 001 (typical corner, a fifth of the
cycles toggling, no clock tree) and is not the sign-off figure.

.. image:: 005_lane_copies.png
   :width: 600

5 Not checked
=============

The correlator array's row code and row restart registers have 32 to 64 loads
each and were not copied; the restart path has +1.807 ns at placement.
Equivalence, mutants and gate-level simulation were not run on this change.
