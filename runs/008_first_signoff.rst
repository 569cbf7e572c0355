=====================================
Run 008: first whole sign-off run
=====================================

1 Run
=====

``make signoff`` ran on a clean clone of commit 8db4d52 with an empty home
folder, eight flow threads and ten sign-off cores. It rebuilt every stage from
synthesis to GDS and then ran ``signoff run signoff/bbrx.toml`` with every
check, in modes ``func`` and ``shift`` at the slow, typical and fast corners,
and the project's own target scripts after it. The RTL is the frozen RTL of
commit bbdeee7, and this run's floorplan gives the frozen outline
(specification 7.1).

The stage times were 156 s for placement, 342 s for the clock tree, 243 s for
global route and 1,255 s for detailed route on eight threads. The sign-off
run's checks other than DRC took 17 minutes, and DRC took 102 minutes (6,118 s)
on a single thread a deck.

2 Layout
========

Global route had no overflow and detailed route ended with no violation. The
router's antenna check was clean after one round of repair.

=============================================  =================================
Item                                           Run 008
=============================================  =================================
Die                                            1,537.92 x 1,190.70 um
Core                                           1,518.72 x 1,168.02 um
Starting utilisation                           51.99%
Standard cells, without fill and diodes        34,806
Standard-cell area                             631,491 um2
Flip-flops                                     4,985
Clock buffers and inverters                    1,647
Antenna diodes                                 1,490
Scan chains                                    8, of 650, 649, 650, 649, 650, 649, 743, 345
=============================================  =================================

3 Sign-off
==========

The verdict was SIGNOFF FAIL. Most failed checks failed only on their own
rows of ``signoff/pending``, which named a missing database and had nothing
left under them (the tool then asks for the row to go). The checks that
missed on the design are the following, in the tool's own lines:

::

   OPEN  structure    5 of 6 items passed, 23 s
           fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_htrans[0], ahb_hwdata[24], ahb_hwdata[25] and 6 more
   OPEN  electrical   12 of 19 items passed, 111 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_search.u_capture.u_bank1_high.u_macro/A_WEN 0.639 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_packet_buffer1.u_macro/B_DOUT[12] 76.17 fF (at most 64)
   OPEN  slack        34 of 42 items passed, 114 s
           fail hold/func/fast_1p32V_m40C: -0.11146 ns (at least 0), u_status_sync.core_snapshot[27]_reg/Q to u_search.result_seen_reg/SCD; 32 of 10183 endpoints miss, by 0.6683 ns in all
           fail hold/func/slow_1p08V_125C: -0.12487 ns (at least 0), u_status_sync.core_snapshot[27]_reg/Q to u_search.result_seen_reg/SCD; 6 of 10183 endpoints miss
           fail removal/shift/typ_1p20V_25C: -0.026132 ns (at least 0), adc_rst_n to u_adc_reset_sync.reset_stage1_reg/RESET_B
   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail signoff/bbrx.sources.toml: differs from build/flow/reports/bbrx.sources.toml

Setup passed in both modes at every corner. Bench, coverage, mutants (26 of
30 and 16 of 20), gate simulation on both netlists, equivalence, the RTL
comparison, crossings, placement, macros, grid, routing, antennas, power, IR
drop, LVS, DRC, parasitics, clocks and the constraint checks passed. DRC
found no error in the kit's decks, whose density rules sign-off does not run,
and it leaves the SRAMs' insides to the kit. The figures that the run
recorded are given in the table below.

=============================================  ==============
Figure                                         Run 008
=============================================  ==============
Setup slack, func, slow corner                 +0.461 ns
Setup slack, func, typical and fast            +2.653, +3.244 ns
Hold slack, func, slow, typical, fast          -0.125, -0.103, -0.111 ns
Placed cells, diodes included                  36,296
Cell area                                      639,601 um2
Wire length                                    1,622,217 um
Power with the workload's activity, typical    11.45 mW (clock 6.82 mW)
Static IR drop                                 0.09% (VSS), 0.06% (VDD)
Clock latency (mean), skew, port skew          1.937, 0.761, 0.439 ns
DRC errors, router violations                  0, 0
=============================================  ==============

4 Diagnosis and fixes
=====================

* The worst hold misses are scan links. A chain joins a flip-flop's output
  straight to the next one's scan input, and hold repair at the clock tree
  left a few links and SRAM inputs short once the wires were extracted. The
  back-end fixes merged after this run repair hold again after the last slew
  repair (run 009).
* The SRAM pin misses come from drive-1 hold buffers and long wires at the
  SRAM pins. Slew and capacitance are now repaired with a 25% margin after
  hold repair (run 009).
* The shift removal miss is a reset that the tester holds inactive through
  shift. The shift SDC now holds the three reset ports at 1 (commit 7c3efe4).
* The unread AHB inputs are the interface's own: whole-word accesses, BUSY
  taken as IDLE, and no writable register bit above 23. They are listed under
  ``[[allow]]`` with that reason (commit e5020ad).
* The committed feed points were generated from the floorplan of the RTL
  before the freeze. They are generated again from this run's grid stage.

5 Project's own scripts
=======================

The target scripts ran after the command on the same database, each with its
own result line. Every one passed.

=============================================  ==============  ================
Target                                         Limit           Run 008
=============================================  ==============  ================
core_clk insertion delay, slow, every sink     2.7 ns          2.358 ns
Hold buffer area                               under 8%        1.77%
Idle power over search power                   at most 15%     12.05%
Control outputs unknown after reset            0 of 6          0 of 6
Starting utilisation                           52 +- 1%        51.99%
Scan shift, eight chains                       no mismatch     no mismatch
Cells outside the approved list                0               0
=============================================  ==============  ================

Idle power is 3.573 mW of standard cells between 6,233 and 33,580 ns of the
workload, with a slot armed, and search power 29.660 mW between 45,900 and
57,774 ns, both at the typical corner on the extracted netlist, without the
SRAMs' own power.
