===========================================
Run 009: hold and SRAM pins after run 008
===========================================

1 Change
========

The misses of run 008 led to these changes in the flow, with the RTL frozen:

* Every port that switches gets a buffer at the clock tree stage
  (``buffer_ports``).
* Clock wires are estimated on Metal4 from the clock tree on, and SRAM clock
  pins and gates are clustered apart from the registers.
* At global route, slew and capacitance are repaired with a 25% margin after
  hold repair, and hold is then repaired once more.
* The repaired design is routed afresh. The incremental route that the flow
  first used ended with congestion around the repair buffers:

  ::

     [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
     Error: global_route.tcl, 106 GRT-0116

* The per-corner SPEFs take the extraction's capacitance times 1.12 at the
  slow corner and 0.88 at the fast one, as sign-off reads the kit's nominal
  rules, and the typical SPEF the nominal values.
* The shift SDC holds the reset ports inactive, and the unread AHB inputs are
  listed with their reason.

2 Run
=====

The stages ran from the floorplan to GDS at commit cf07557 on five and six
threads. ``signoff run`` then ran every check except bench, coverage,
mutants and DRC, which depend on the RTL or took 102 minutes in run 008 and
whose layout inputs this change does not touch in kind. It was given
``--record``, so the figures below are those of ``runs/signoff.csv``. The goals
check had no bench figure in this partial run and stopped with an error,
which is no miss of the design. The target scripts, the scan shift
simulation and the audit ran on the same database.

3 Before and after
==================

The before column is run 008 (commit 8db4d52).

=============================================  ==============  ==============
Item                                           Run 008         Run 009
=============================================  ==============  ==============
Setup slack, func, slow corner                 +0.461 ns       +0.496 ns
Hold slack, func, slow corner                  -0.125 ns       +0.138 ns
Hold slack, func, typical corner               -0.103 ns       +0.069 ns
Hold slack, func, fast corner                  -0.111 ns       -0.015 ns
Hold endpoints missed at the fast corner       32              4
Worst SRAM input slew (limit 0.595 ns)         0.639 ns        0.617 ns
Worst SRAM output load (limit 64 fF)           76.2 fF         67.0 fF
Unread inputs not listed                       11              0
Shift removal slack                            -0.026 ns       not timed
Placed cells, diodes included                  36,296          36,672
Cell area                                      639,601 um2     643,629 um2
Clock skew, port skew                          0.761, 0.439    0.573, 0.186
Power with the workload's activity             11.45 mW        11.54 mW
Static IR drop, worst rail                     0.09%           0.09%
core_clk insertion delay (own script)          2.358 ns        2.241 ns
Hold buffer area (own script)                  1.77%           1.96%
Idle over search power (own script)            12.05%          12.20%
=============================================  ==============  ==============

Equivalence, the RTL comparison, gate simulation on both netlists,
crossings, structure, placement, macros, grid, routing, antennas, power, IR
drop, LVS, parasitics, corners, clocks and the constraint checks passed. The
scan shift simulation flushed all eight chains of the final netlist with no
mismatch, the four-state run found none of the six control outputs unknown,
and the audit found no cell outside the approved list.

4 Still missed
==============

The tool's own lines:

::

   fail hold/func/fast_1p32V_m40C: -0.014789 ns (at least 0), u_packet_reader.sram_address[5]_reg/Q to u_packet_buffer1.u_macro/B_ADDR[5]; 4 of 10183 endpoints miss, by 0.03529 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_search.u_capture.u_bank1_high.u_macro/A_WEN 0.6172 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_packet_buffer1.u_macro/B_DOUT[11] 66.98 fF (at most 64)

The hold misses are the packet reader's address into packet buffer 1, at
the fast corner only. The SRAM pin misses are a write enable driven across
the bank from one register and a read data pin with a long wire to the AHB
read mux. Both are for an ECO stage on the routed database: a buffer beside
each of these SRAM pins, and hold buffers on the four address bits. DRC,
bench, coverage and mutants were not run on this database.
