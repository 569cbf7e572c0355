===================================
Run 002: correlator count by size
===================================

1 Run
=====

The specification sets ``CORRELATORS`` from the first full synthesis: the
standard cells are counted after placement and repair, without fill and tap
cells, and the accepted value (24, 32, 40 or 48) nearest 31,000 cells is
taken. The count below is that of run 001 (commit 6baaf20), at the planned
value of 32. The first placement of the full design, at commit d18f1d3 before
the descriptor crossing was moved into the fabric domain, gave 30,599 cells
and 539,425 um2 with the same RTL size.

2 Count at 32 correlators
=========================

The figures at each step are given below.

==================================================  ===========  ==============
Step                                                Cells        Area (um2)
==================================================  ===========  ==============
Synthesis (ORFS with flow/synth.tcl), cells         26,802       442,968
Placement and repair, standard cells                30,791       542,386
==================================================  ===========  ==============

The synthesis area leaves out the six SRAMs (390,487 um2). Placement adds
scan flip-flops in place of plain ones (4,940), repair buffers (1,413) and
the buffers that the floorplan stage strips from the synthesized netlist and
repair places afresh.

3 Other sizes
=============

Only 32 was taken through placement. The search unit alone was synthesized
at every size with the flow's settings (Kogge-Stone adders, clock gating on
enables of eight or more registers, approved cells, SRAMs as black boxes).
Its counts are given below, with the placed count of the whole design
estimated from the ratio of placed to synthesized cells at 32 (1.149).

==============  ========================  =====================================
CORRELATORS     Search unit synthesized   Whole design placed (estimate)
==============  ========================  =====================================
24              12,376                    about 29,500
32              13,509                    30,791 (measured)
40              14,961                    about 32,500
48              16,130                    about 33,800
==============  ========================  =====================================

4 Choice
========

``CORRELATORS`` stays at 32 in ``rtl/bbrx_pkg.sv``. It lies 209 cells below
31,000, and the estimates put both neighbours more than 1,400 cells away.
The search goals hold at 32: the workload run measured 2,013 cycles for a
full search in 8 passes (251.6 cycles a pass, against 2,800 and 256).

5 Later count
=============

Run 005 (commit 96ccdca) added 35 register copies in the search sequencer and
placed 30,688 standard cells in 543,331 um2, so the choice of 32 stands.

6 Not checked
=============

The counts at 24, 40 and 48 are estimates from the search unit alone. The
per-unit budgets of the plan differ from the built units (the energy lanes
and the peak picker are larger, the correlator array smaller), and the sum
stays within the plan.
