========================
bbrx integration notes
========================

bbrx is the DSSS QPSK baseband receiver of the sensor-network radio chip,
hardened in IHP SG13G2 as one flat block with six SRAM macros. It takes the
converter words on its west edge, delivers packets to software over an
AHB-Lite slave on its north edge and to the MAC as a byte stream on its east
edge, with scan ports on its south edge. Its core clock runs at 133 MHz.

These notes describe release 1.1, a functional ECO of release 1.0 that
changes the status crossing's recovery from a core reset (section 5). Both
releases are signed off. Run 012 rebuilt 1.0 from a clean checkout to GDS,
then the ECO on its database, and passed every check of the sign-off command
on both, and the views of section 11 come from the ECO's final database.
Every figure below names the run that gave it. The outline, pins, supply
pins, grid and constraints are those of 1.0.

1 Outline and pins
==================

1.1 Outline
-----------

The outline was fixed with the RTL (bbrx receiver specification, section
7.1). Its figures are given in the table below, in um from the lower left
corner of the die.

==================  ================================================
Item                Value
==================  ================================================
Die                 1,537.92 x 1,190.70 um, 1,831,201 um2
Core                1,518.72 x 1,168.02 um, 1,773,895 um2
Core position       (9.60, 11.34) to (1,528.32, 1,179.36)
==================  ================================================

1.2 Signal pins
---------------

The floorplan stage places every port on the edge of its interface, beside
the logic that serves it, and no later stage moves a pin. The clock and reset
of each interface sit in the middle of its pins, so the spans of
``adc_data``, ``ahb_hrdata`` and ``mac_tdata`` include them. The scan inputs
lie west of search bank 0 and the scan outputs east of it. The table is
written by ``make pin-table`` from the abstract that ``make views`` writes.

.. include:: pins.inc

2 Supply
========

2.1 Supply pins
---------------

The block's grid has Metal1 rails, Metal5 straps and TopMetal1 straps. The
TopMetal1 straps run north to south over the whole outline and are the
block's only supply pins.

.. include:: supply_pins.inc

The Metal5 straps are 1.60 um wide, one pair every 20 rows (75.60 um), and
only tie the TopMetal1 straps across. Over each SRAM, Metal5 straps of
1.60 um at a 37.80 um pitch cross the macro's Metal4 supply pins.

2.2 The chip's grid
-------------------

Sign-off analyses the static drop with the supply fed only where the chip's
TopMetal2 straps cross the block's TopMetal1 pins. The chip's grid must
therefore give at least the straps of the table below, with TopVia2 cuts
at every crossing of a strap with a TopMetal1 pin of its own net. The pitch
and offset are those of the platform's stock chip grid. ``make
power-sources`` writes the feed points from the grid stage, and sign-off
reads them.

==========================  ===============================================
Item                        Value assumed in sign-off
==========================  ===============================================
Layer and direction         TopMetal2, west to east
Width                       2.20 um
Pitch of each net           75.60 um
VSS straps                  y = 13.60 + n x 75.60 um, 16 over the block
VDD straps                  y = 51.40 + n x 75.60 um, 16 over the block
Feed points                 320 a net, at 20 x 16 crossings
==========================  ===============================================

The positions count from the block's origin. A coarser chip grid, or one at
another offset, has not been analysed.

2.3 IR-drop budget
------------------

Drops add across the levels. The block's drop counts from the feed points,
and the chip's drop from its supply to the feed points comes on top. The
specification gives the block 2% per rail as its share (bbrx receiver
specification, section 7.5). The measured drop is given in the table below.
Sign-off computes it at the power of the bench's workload, at the typical
corner.

==============================  ==========  =======
Figure                          Run 012     Limit
==============================  ==========  =======
Static drop, VDD                0.064%      2%
Static drop, VSS                0.093%      2%
Power at which it is computed   11.62 mW
==============================  ==========  =======

The block uses under 0.1 points of its 2%. A chip that holds the whole die
to a total drop per rail may give its own grid and supply that total less
0.093%, for example 1.9% of a 2% total. The standard cells alone draw
30.64 mW in the search interval of run 012, 2.6 times the workload's average
(section 10), so the drop while searching is larger than the figure above.
It has not been analysed.

3 Clock insertion delay
=======================

Each port budget counts from the mean arrival of its clock at the block's
registers (section 4). The chip balances ``core_clk`` with the MAC by
delivering the edge to the block's ``core_clk`` pin earlier than to the MAC's
registers by the block's mean insertion delay. The specification limits the
latest ``core_clk`` arrival to 2.7 ns at the slow corner, SRAM clock pins
included (bbrx receiver specification, section 8.4). The mean arrivals at
the registers, as the sign-off command reports them for run 012, are given in
the table below, in ns from the edge at the clock pin. Release 1.0 differed
by 1 ps at most.

==========  ========  ========  ========
Clock       Slow      Typical   Fast
==========  ========  ========  ========
core_clk    1.951     1.258     0.861
adc_clk     1.438     0.922     0.623
fab_clk     1.124     0.719     0.487
==========  ========  ========  ========

The latest ``core_clk`` arrival over its 3,908 sinks, the six SRAM clock
pins among them, is 2.241 ns at the slow corner (``make insertion-delay``,
run 012). Sign-off reports a clock skew of 0.577 ns over all registers, and
a spread of 0.187 ns at most among the registers on port paths of one clock
(run 012). The ECO's five new registers hang on existing leaf nets, and the
worst clock slew at a register, 105.6 ps at the typical corner against a
limit of 150 ps, is at one of them (1.0: 59.1 ps). The latest and earliest arrivals of ``adc_clk`` and ``fab_clk``,
and of any clock at the typical and fast corners, are in no run record.
The timing models of section 11 carry the port timing of each corner.

4 Port budgets
==============

The chip must meet the budgets of the table below in mode ``func``
(bbrx receiver specification, section 8.1). Each input delay is the time
after the clock edge by which the chip's data arrives at the pin, and each
output delay is the time that the chip keeps for itself after the pin. The
last column is the period less the port delay and the setup uncertainty,
which the block keeps inside.

======================================  ============  ===========  ============  ===========
Ports                                   Clock         Input delay  Output delay  Left inside
======================================  ============  ===========  ============  ===========
``adc_data``                            ``adc_clk``   18 ns                      20.8 ns
``ahb_*``, ``irq``, ``fab_rst_n``       ``fab_clk``   10 ns        10 ns         9.4 ns
``mac_*``                               ``core_clk``  3.0 ns       3.0 ns        4.29 ns
``scan_in[5:0]``, ``scan_out[5:0]``     ``core_clk``  3.0 ns       3.0 ns
``scan_in[6]``, ``scan_out[6]``         ``adc_clk``   16 ns        16 ns
``scan_in[7]``, ``scan_out[7]``         ``fab_clk``   8 ns         8 ns
======================================  ============  ===========  ============  ===========

The functional constraints give each delay as ``set_input_delay`` or
``set_output_delay`` with a reference to the mean arrival of the clock at the
block's registers, which the sign-off command's SDC procedure
``at_mean_arrival`` gives at each corner. The chip's edge is therefore the
block's mean register edge, not the edge at the clock pin. The minimum delays
are 0 ns, so hold is checked against data that changes right at that edge. The
scan ports carry no data in ``func`` and keep 40% of their chain clock's
period. In mode ``shift`` every port has 16 ns in and out on the clock of its
domain.

The conditions of the table below hold for every port in both modes.

=======================  ==================================================
Item                     Value
=======================  ==================================================
Input driver             ``sg13g2_buf_4``, on every input, clocks included
Output load              20 fF on every output
OCV                      5% early and late, on cells and nets
Setup uncertainty        3% of the period
Hold uncertainty         0.05 ns
=======================  ==================================================

Some inputs have no port budget. ``core_rst_n`` and ``adc_rst_n`` may
change at any time. Their assertion reaches the registers within one core
period (``set_max_delay -ignore_clock_latency`` of 7.518 ns), and their
release passes a two-stage synchroniser, so no removal is checked against the
pin. ``scan_mode`` and ``scan_en`` are held by case analysis in both modes,
so a change of either is not timed. The chip should change them only while
the clocks are stopped.

5 Resets
========

Each clock domain has an active-low reset that is asserted asynchronously.
The table below gives how each is released and what it does alone. The full
effects are in the bbrx receiver specification, section 5.3, and the
outcomes at the ports in the bbrx interface reference, section 11.

================  ===============================  ==========================================
Reset             Release                          Alone
================  ===============================  ==========================================
``core_rst_n``    Two-stage synchroniser on        Clears the receiver and the MAC stream.
                  ``core_clk``.                    Drops the packets in both buffers and sets
                                                   IRQ_STATUS[3], however short. Core-side
                                                   registers answer ERROR until core ready,
                                                   about 0.2 us after the release.
``adc_rst_n``     Two-stage synchroniser on        Clears the front end and the FIFO write
                  ``adc_clk``. The first word      side. A slot in search, tracking or a frame
                  taken is the one at the third    ends with result 6, and an open MAC packet
                  edge after the pin rises.        is closed. It must last at least one
                                                   core cycle.
``fab_rst_n``     On a ``fab_clk`` edge from the   Clears the AHB slave and the register
                  fabric, used directly, timed     file. A slot in progress continues, and
                  as an AHB input (10 ns).         ``irq`` rises for every full buffer after
                                                   the release.
================  ===============================  ==========================================

After every core reset the MAC stream offers one closing beat (``mac_tlast``
1, ``mac_tuser`` 0, ``mac_tdata`` 0) from the third ``core_clk`` edge after
the release. The MAC must take it and ignore it when no packet is open. With
``scan_mode`` at 1 the reset ports drive their flip-flops directly, past the
synchronisers, so the chip must hold ``scan_mode`` at 0 in use.

Since each reset alone is specified, the order of release is free. The chip
should use the sequence below, which gives software a quiet start.

1. Start all three clocks and assert all three resets.
2. Hold them for at least three ``fab_clk`` cycles, so that the fabric's
   status copy and IRQ_STATUS[3] settle (bbrx interface reference, section
   11), and for at least one ``core_clk`` cycle.
3. Release ``adc_rst_n`` and ``core_rst_n``.
4. Release ``fab_rst_n`` on a ``fab_clk`` edge at least 19 ``core_clk``
   cycles and five ``fab_clk`` cycles later. Core ready rises within that
   time (bbrx interface reference, section 11), so the first AHB access to a
   core-side register is answered normally. In release 1.0 three
   ``core_clk`` cycles took the place of the 19.

Software can confirm the start by reading STATUS until it is answered
without ERROR and core ready (STATUS[8]) is 1. The first slot must start
after ``adc_rst_n`` is released, because a slot that starts while the
converter side is still in reset ends at once with result 6.

6 Scan
======

Every flip-flop is a scan flip-flop, and the chains stay within one clock
domain because the approved list has no lockup latch. The eight chains of
release 1.1 are given in the table below. The ECO put its five new
flip-flops into chain 5, after ``u_status_sync.core_request_reg``, which had
649 in release 1.0. The SRAM arrays are in no chain.

======  ============  ==================  ===================  ==============
Chain   Clock         Input               Output               Flip-flops
======  ============  ==================  ===================  ==============
0 to 5  ``core_clk``  ``scan_in[5:0]``    ``scan_out[5:0]``    650, 649, 650,
                                                               649, 650, 654
6       ``adc_clk``   ``scan_in[6]``      ``scan_out[6]``      743
7       ``fab_clk``   ``scan_in[7]``      ``scan_out[7]``      345
======  ============  ==================  ===================  ==============

The longest chain needs 743 shift cycles, 29.72 us at the shift period. The
flow writes the order of every chain into
``build/flow/reports/scan_chains.txt``, and the ECO into
``build/eco1/flow/reports/scan_chains.txt``. In shift the chip must do the
following.

* Hold ``scan_mode`` and ``scan_en`` at 1. ``scan_en`` also holds every clock
  gate open through its test enable, so the gated clocks run.
* Hold ``core_rst_n``, ``adc_rst_n`` and ``fab_rst_n`` at 1. The shift
  constraints time no reset edge.
* Run all three clocks at 25 MHz (40 ns). Their phases may differ, since no
  chain crosses domains.
* Bring each ``scan_in`` to its pin within 16 ns of its chain clock's edge,
  and keep at most 16 ns of the period for the path from each ``scan_out``.

Capture has ``scan_mode`` at 1 and ``scan_en`` at 0. Sign-off times only the
modes ``func`` and ``shift``, and the repository holds no simulation of
capture. In ``func`` each ``scan_out`` follows the last flip-flop of its
chain, so it toggles and carries no data. ``make scan-shift`` flushes a
pattern 97 bits longer than the longest chain through every chain. On the
final netlists of runs 010 and 012 all eight chains shifted it with no mismatch. The
repository holds no test patterns beyond that flush.

7 SRAM delay and BIST pins
==========================

The six SRAMs sit behind the wrappers ``bbrx_sram_single`` and
``bbrx_sram_dual``, which tie the pins of the table below. None of these pins
reaches a port of the block.

=====================================  =========  ===============================
Macro pins                             Tied to    Note
=====================================  =========  ===============================
``A_DLY``, ``B_DLY``                   1          As the macro's datasheet asks
``A_BIST_*``, ``B_BIST_*``             0          BIST held off
``A_BM`` of the single-port SRAMs      all 1      Whole-word writes
``A_REN`` of the two-port SRAMs        0          Port A writes only
``B_WEN``, ``B_DIN``, ``B_BM``         0          Port B reads only
=====================================  =========  ===============================

The chip therefore cannot run the macros' BIST or change their delay setting
through the block, and the SRAM arrays are tested by neither scan nor BIST.
The macros' models ignore ``A_DLY`` and ``B_DLY``, so simulation does not
show the tie.

8 Layers and fill
=================

The use of each layer is given in the table below (bbrx receiver
specification, section 7.5).

===========  ==============================================  ===================
Layer        Block                                           Chip
===========  ==============================================  ===================
Metal1       Inside cells, and the supply rails              none
Metal2       Signals, pins on the north and south edges      none
Metal3       Signals, pins on the west and east edges        none
Metal4       Signals, and the SRAMs' supply pins             none
Metal5       Signals (the only one over a macro), straps     none
TopMetal1    Grid straps, the supply pins                    none
TopMetal2    nothing                                         Grid and routing
===========  ==============================================  ===================

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip
routes over the block on TopMetal2 only. Sign-off holds the block's signal
routing to Metal5 and its supply pins to TopMetal1.

The final stage fills the empty row sites with the filler cells
``sg13g2_fill_1`` and ``sg13g2_fill_2`` and draws no metal or active fill.
Sign-off runs the kit's DRC decks without their density rules, so no layer's
density is checked at the block level (runs 010 and 012, which also leave out the kit's extra rules, as a release does). Fill is therefore the
chip's. The chip's fill step must cover the block's area and check density
over the whole die. Fill that the chip draws inside the outline is not in the
block's extracted parasitics.

9 Approved cells
================

Product engineering restricted the chip to an approved cell list, the
installed library less the cells below.

* Delay cells.
* Cells with a four-high series stack, found as an output function, or its
  complement, with a prime implicant of four or more literals (four-input
  NAND, NOR, AND, OR and the multiplexer among them).
* Latches, bus keepers, and clock gates without a test enable. The only
  latch kept is the integrated clock gate ``sg13g2_slgcp_1``.

Clock nets may carry only ``sg13g2_slgcp_1`` and buffers and inverters of
drive 4 or more. ``make cells`` runs ``scripts/cell_list.py`` on the kit's
typical Liberty and writes the approved list, the clock-net list and the
complement that the flow marks as not to be used, under ``build/cells/``.

``make audit`` runs ``scripts/audit_cells.py`` on the synthesized netlist and
every stage database built. It fails on an instance outside the approved list
and on a clock-net cell outside the clock-net list, which it finds by tracing
each clock port through the cells it drives up to the registers. ``make
audit-selftest`` shows it failing on a netlist with banned cells. The results
are given in the table below.

=========================================  =======
Figure                                     Run 012
=========================================  =======
Instances outside the approved list        0
Clock-net cells outside the clock list     0
=========================================  =======

10 Power
========

The power figures are given in the table below, all at the typical corner on
the final netlist with extracted parasitics. The workload figure is the
sign-off command's, over the bench's whole workload. Idle and search are the
project's own, for standard cells only, without the SRAMs' own power. Idle is
a slot armed with the clocks running, and search the interval of a window
search.

========================================  ===========  ==========
Figure                                    Run 012      Limit
========================================  ===========  ==========
Power over the workload                   11.62 mW
Of it, clock                              6.97 mW
Of it, leakage                            0.010 mW
Idle, standard cells                      3.810 mW
Search, standard cells                    30.638 mW
Idle over search                          12.44%       15%
========================================  ===========  ==========

The workload's idle interval runs from 6,393 to 33,738 ns and its search
from 46,060 to 57,934 ns, 160 ns later than in 1.0 because core ready
returns later after the bench's core reset. At 1.2 V the search interval draws about 25 mA of
standard-cell current on each rail. Leakage at the slow corner is not in a
run record.

11 Views
========

``make views`` writes the hand-off views from a final database into
``build/views/``, each under a target of its own, and ``make signoff`` takes
them from the ECO's (``FLOW_BUILD=build/eco1/flow``). The files are given in
the table below. Run 012 built every one of them from a clean checkout. The
abstract is the same as release 1.0's. The
abstract and the three timing models are also committed under ``views/``,
and sign-off holds them equal to the ones just built.

=============================  ======================  ==================================================
File                           Target                  Content
=============================  ======================  ==================================================
``bbrx.gds``                   ``views-gds``           Layout, with the kit's cells and SRAMs
``bbrx.v``                     ``views-netlist``       Routed netlist without supply pins
``bbrx_power.v``               ``views-netlist``       Routed netlist with ``VDD`` and ``VSS``
``bbrx_slow.spef``             ``views-spef``          Parasitics, 1.12 times the extracted capacitance
``bbrx_typ.spef``              ``views-spef``          Parasitics, the extracted capacitance
``bbrx_fast.spef``             ``views-spef``          Parasitics, 0.88 times the extracted capacitance
``bbrx_func_CORNER.sdc``       ``views-sdc``           Constraints of mode ``func``, one file a corner
``bbrx_shift_CORNER.sdc``      ``views-sdc``           Constraints of mode ``shift``, one file a corner
``bbrx.lef``                   ``views-lef``           Abstract, with pins, supply straps and obstructions
``bbrx_slow.lib``              ``views-liberty``       Timing model, slow corner
``bbrx_typ.lib``               ``views-liberty``       Timing model, typical corner
``bbrx_fast.lib``              ``views-liberty``       Timing model, fast corner
=============================  ======================  ==================================================

The constraints stand alone. Each port delay that the block's own SDC gives
from the mean register arrival is written as a number for the built tree,
and that number differs by corner, hence one file a mode and corner. Each
file is read back as it is written and must give the original slacks within
0.5 ps.

Each timing model is written in a session with only its own corner loaded,
since with several corners loaded the fast model takes the slow corner's
clock-to-output and hides hold misses at the chip level. The models are
written without the constraints' input driver and output load, which the
writer would count into every arc, since the chip drives and loads the ports
itself. ``make pin-table`` writes the tables of sections 1.2 and 2.1 from the
abstract.

11.1 Timing-model check
-----------------------

``make check-model`` places each model in a test top whose own registers
drive and take the block's ports at the specification's budgets, and
compares each arc with the routed block's own timing at the same corner,
for every port group: input setup and hold, and clock to output. It fails
when any arc differs by more than 20 ps, under half the hold uncertainty.
The slow corner of run 012 is given in the table below, in ns from the edge
at the clock port, without OCV.

=========  ========  ===============  =======  =======  =======  ==================
Group      Clock     Arc              Model    Block    Diff.    Worst port
=========  ========  ===============  =======  =======  =======  ==================
adc_data   adc_clk   setup            -0.779   -0.778   -0.002   ``adc_data[60]``
adc_data   adc_clk   hold             0.889    0.887    +0.002   ``adc_data[60]``
ahb_in     fab_clk   setup            1.411    1.421    -0.010   ``ahb_hwdata[1]``
ahb_in     fab_clk   hold             0.425    0.415    +0.010   ``ahb_hwdata[1]``
fab_rst_n  fab_clk   setup            1.129    1.136    -0.007   ``fab_rst_n``
fab_rst_n  fab_clk   hold             0.409    0.402    +0.007   ``fab_rst_n``
ahb_out    fab_clk   clock to output  7.878    7.867    +0.010   ``ahb_hrdata[22]``
mac_in     core_clk  setup            0.882    0.884    -0.002   ``mac_tready``
mac_in     core_clk  hold             0.961    0.959    +0.002   ``mac_tready``
mac_out    core_clk  clock to output  3.036    3.034    +0.002   ``mac_tlast``
=========  ========  ===============  =======  =======  =======  ==================

The scan ports agree as closely. The worst difference per corner is given in
the table below.

==========  ==============================  ========
Corner      Worst difference, 284 arcs      Result
==========  ==============================  ========
Slow        10.1 ps                         passes
Typical     9.8 ps                          passes
Fast        8.0 ps                          passes
==========  ==============================  ========

The model leaves out three things that the chip's timing must allow for.

* OCV. ``write_timing_model`` ignores the derates, so every arc is nominal.
  Under the block's 5% OCV the setup arcs grow by up to 224 ps and the hold
  arcs by up to 147 ps at the slow corner (90 and 60 ps at the fast corner),
  both at ``mac_tready``.
* The early clock-to-output. Each output has one table an edge, from its
  latest path. The earliest clock-to-output of ``ahb_hrdata[1]`` is up to
  5.836 ns below the model at the slow corner and 2.038 ns at the fast
  corner, so a hold check at the chip on the AHB read data is optimistic by
  that much.
* The resets. ``core_rst_n`` and ``adc_rst_n`` are bounded by a maximum
  delay inside the block (section 4), and the models carry no setup arc for
  them.
