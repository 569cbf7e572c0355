=========================================================
Run 026: release 1.4 change in metal on release 1.3
=========================================================

Run 026 built release 1.4 with ``make eco2``, a scripted stage on release
1.3's final database (``flow/eco2.tcl``), and signed it off as ``bbrx-eco2``.
The stage held its start database to the released digest, joined five spare
cells into the logic, tied two read terms high, and routed the changed nets
again. No cell was added, removed, resized or moved. Sign-off passed with 32
checks. Four attempts at the route and one fault found by the review of the
change came first, and are given below.

.. image:: 026_eco2.png
   :width: 600

1 The change
============

The stage finds the spares by name and master, takes for each gate the free
spare of its kind with the least summed distance to the pins that it joins,
removes its ties and connects its pins. The report of the stage gives the
lines below.

::

   commit_nand  spare_4_6_nand1  sg13g2_nand2_1  86.5 61.1 51.8 48.6
   commit_good  spare_4_6_inv1   sg13g2_inv_2    100.3 74.9 65.7 62.5
   sequence     spare_4_4_mux1   sg13g2_mux2_1   352.9 353.1 341.0 72.7 75.7 40.2 48.7
   id_nand      spare_4_3_nand2  sg13g2_nand2_1  210.5 152.5 182.3
   id_select    spare_4_3_inv1   sg13g2_inv_2    196.1 138.2 167.9
   _35230_/A2   u_config_sync.snapshot_sfd_deadline\[6\]_reg_794   41.2 um
   _35225_/B1   u_config_sync.snapshot_threshold\[2\]_reg_846      12.3 um

The sequence count's multiplexer joins the deframer's three registers to the
buffer owner's count, which lie 350 um apart, so one end of it is always far.
The two tie-high cells already tied the reset pins of two registers without
a reset, and now drive two loads each. 475 of the 480 spares are left, with
every cluster but 4_3, 4_4 and 4_6 whole. Every touched net has at most 8
loads, and none is a clock net.

2 Route attempts
================

The first route used the stage as written then: incremental global route
and detailed route over the whole block. The router's first iteration found
611 violations (385 Metal1 and 220 Metal2 spacing), none near the changed
nets, and cleared them by moving neighbours. Sign-off counted 326 nets
rerouted. The cause is the clock tree's non-default rule. Its wires carry
tapered segments at default width and spacing, which the router read as if
the rule's double spacing held along them.

The second attempt took the rule off every net for the route. The router
then moved only 3 neighbours, but wrote back the wires of 225 nets with a
non-default rule coded without their taper marks, so sign-off still counted
247 nets rerouted although no shape moved. Setting the rule's spacing to the
layer's own for the route, the third attempt, left 220 such nets.

The fourth attempt, the stage as committed, keeps the rules' nets and only
sets their spacing to the layer's for the route, and holds a copy of each
such net's wire aside. After the route each held wire goes back wherever the
router left the path unchanged, comparing layers, points and vias but not
rule marks, pin marks or point properties. All 226 went back. The first
version of that comparison read only the first entries of each wire and put
back 39; it now reads every entry.

3 Review fault: a hold buffer ahead of a scan input
===================================================

The review of the change (design review R47) found that the commit strobe's
hold buffer ``hold11885``, which the first change table moved onto the new
AND, also starts the hold-buffer chain into the scan input of
``u_deframer.frame_crc_good_reg``. Chain 5 would then have shifted the AND of
two registers in place of the register before it. Buffer 1's commit gate
``_40904_/B`` now takes the AND itself, and the stage stops when a moved pin
leads to a scan input through combinational cells. A run of the stage with
the first table stopped with::

   Error: eco2_scan_demo.tcl, 448 eco2: hold11885/A of gate commit_good leads
   to scan input u_deframer.frame_crc_good_reg/SCD

``make eco2-scan-shift`` shifts all eight chains of the final netlist::

   SCAN SHIFT PASS pattern 840 bits, 1584 shift cycles at 40.0 ns
   scan_shift: PASSED, 8 chains of 655 656 655 655 656 655 743 345 flops

4 Nets rerouted
===============

``make eco2-nets`` compares the final DEFs of releases 1.3 and 1.4 net by
net. Sign-off's figure ``nets_rerouted`` is the same 23, against a bound of
30 in the configuration.

::

   new nets (spare outputs)                           5
   nets removed                                       0
   nets with changed connections                     15
   clock nets rerouted, connections unchanged         0
   other nets rerouted, connections unchanged         3
   total                                             23
   grid (special nets) unchanged                  yes

The 15 are the commit strobe, the CRC result, frame done, the hold net of
buffer 1's commit gate, the two ID read terms, the two CRC-good register
outputs, the two tie nets of the read terms and five spare tie nets. The
three neighbours are a reset net, a hold-buffer net and ``core_result[1]``.

5 Hold and setup at each corner
===============================

``make eco2-hold`` times both final databases at each corner in a session of
its own, on the final stage's parasitics. Worst hold and setup, and the paths
through every changed net, were read before spares were spent on repair.
None was needed. The worst slacks are given in the table below.

========== ================ ================ ================ ================
Corner     Hold, 1.3        Hold, 1.4        Setup, 1.3       Setup, 1.4
========== ================ ================ ================ ================
slow       +0.152 ns        +0.152 ns        +1.085 ns        +1.085 ns
typical    +0.115 ns        +0.115 ns        +2.403 ns        +2.403 ns
fast       +0.042 ns        +0.042 ns        +3.187 ns        +3.187 ns
========== ================ ================ ================ ================

The least hold slack through a changed net is +0.271 ns at the fast corner,
from frame done to the scan input of the next chain register, and +0.367 ns
on the new commit path into ``u_buffer_owner.full_level[1]_reg``. The worst
endpoints of release 1.3, packet-buffer pins at +0.042 ns in this timing, did
not move.

6 Sign-off
==========

``signoff run signoff/bbrx_eco2.toml -j 10 --record`` ran from 11:43 to
11:56 on the database that commit 2411d99 builds; the comment-only change of
the stage in 7db532f gives the same database byte for byte (sha256
810ed970...). Its closing lines::

   PASS  frozen       6 of 6 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  faults       2 of 2 items passed, 87 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bbrx-eco2: 32 passed; not applicable: levels, record

Equivalence proves the ECO netlist against the synthesis of the patched RTL,
with the four CRC-good flip-flops of the layout left unmatched, and both
faults fail the bench as they must. The figures against release 1.3's are
given in the table below.

=============================== ==================== ====================
Figure                          1.3, run 022         1.4, run 026
=============================== ==================== ====================
Setup ``core_clk``, slow        +1.085 ns            +1.085 ns
Hold, fast (func)               +0.050 ns            +0.050 ns
Port-register skew              0.336 ns             0.336 ns
Clock network power             2.966 mW             2.966 mW
Power of the block              7.664 mW             7.665 mW
Workload length                 584,754 ns           584,754 ns
IR drop                         0.079%               0.079%
Wire length                     1,610,973 um         1,612,054 um
Cells added, removed, resized   new layout           0, 0, 0
Cells moved                     new layout           0
Nets rerouted                   new layout           23
DRC, LVS                        0, clean             0, clean
=============================== ==================== ====================

The project's scripts gave insertion 2.314 ns, hold buffers 3.22%, clock
gating 97.3%, idle 9.34% of search, four-state 0 of 6, the floorplan check
and the release comparison with 1.3 passed, the audit found no cell outside
the approved list, and the port slacks equal release 1.3's at both corners.
The model check passed all ten runs on the new models, with no check
optimistic by more than 20 ps.

7 Not checked
=============

Crosstalk is not analysed, so the coupling of the new wires is judged only
by the extracted capacitance. It makes ``ahb_hrdata[4]``'s latest output
62 ps later at the slow corner in the flow's timing (86 ps in the late
timing model), through 6 fF more on a read-multiplexer net beside the ID
wires, against 2.6 ns of slack. DRC ran without the kit's extra rules and density, as for
every release of this size. The four CRC-good flip-flops are still clocked
at each commit. The bench run ``overrun_wrap`` was added after this run.
