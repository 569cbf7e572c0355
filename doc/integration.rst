========================
bbrx integration notes
========================

bbrx is the DSSS QPSK baseband receiver of the sensor-network radio chip,
hardened in IHP SG13G2 as one flat block with six SRAM macros. It takes the
converter words on its west edge, delivers packets to software over an
AHB-Lite slave on its north edge and to the MAC as a byte stream on its east
edge, with scan ports on its south edge. Its core clock runs at 133 MHz.

These notes describe release 1.2. Section 12 gives what release 1.3, a new
layout of the same function, changes for the chip, and section 13 what
release 1.4, a change of release 1.3 in metal alone, changes for software
and the chip. Section 14 gives the same for release 1.5, a change of release
1.4 in metal alone, and section 15 for release 1.6, a new layout of release
1.5's function with the tracking repair. Release 1.2's layout is that of release 1.1, a functional
ECO of release 1.0 that changes the status crossing's recovery from a core
reset (section 5), and it replaces 1.1's timing models by early
and late models with the block's OCV (section 11.1). Every release is
signed off. Run 014 rebuilt 1.0 from a clean checkout to GDS, then the ECO
on its database, passed every check of the sign-off command on both, and
built the views of section 11 from the ECO's final database. Run 016 did the
same at a later commit, with the same databases and views, and run 018 again
on a new machine, with the same views. Every figure
below names the run that gave it. The outline, pins, supply pins, grid and
constraints are those of 1.0.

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
The timing models of section 11.1 carry the port timing of each mode and
corner.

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
change at any time, and their release passes a two-stage synchroniser, so no
removal is checked against the pin. The block bounds the path from each pin
to its synchroniser's flip-flops, recovery time included, and to the
scan-mode multiplexer by one core period (``set_max_delay
-ignore_clock_latency`` of 7.518 ns). The assertion's spread from the
synchroniser's clear to the registers of the domain ends at no timing check
and is not bounded. The chip writes the same bound from its reset source
through the pin (section 11.1). ``scan_mode`` and ``scan_en`` are held by case analysis in both modes,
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
   cycles and then five more ``fab_clk`` cycles after ``core_rst_n``, at
   least 243 ns at the nominal periods. Core ready rises 19 ``core_clk``
   edges and then 3 to 4 ``fab_clk`` edges after the core release, up to
   222.8 ns (bbrx interface reference, section 11), so the first AHB access
   to a core-side register is answered normally. In release 1.0 three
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
the table below. Runs 014, 016 and 018 built every one of them from a clean checkout. The
layout views are those of release 1.1, and the abstract is the same as
release 1.0's. The abstract and the twelve timing models are also committed
under ``views/``, and sign-off holds them equal to the ones just built.

==================================  ======================  ==================================================
File                                Target                  Content
==================================  ======================  ==================================================
``bbrx.gds``                        ``views-gds``           Layout, with the kit's cells and SRAMs
``bbrx.v``                          ``views-netlist``       Routed netlist without supply pins
``bbrx_power.v``                    ``views-netlist``       Routed netlist with ``VDD`` and ``VSS``
``bbrx_slow.spef``                  ``views-spef``          Parasitics, 1.12 times the extracted capacitance
``bbrx_typ.spef``                   ``views-spef``          Parasitics, the extracted capacitance
``bbrx_fast.spef``                  ``views-spef``          Parasitics, 0.88 times the extracted capacitance
``bbrx_func_CORNER.sdc``            ``views-sdc``           Constraints of mode ``func``, one file a corner
``bbrx_shift_CORNER.sdc``           ``views-sdc``           Constraints of mode ``shift``, one file a corner
``bbrx.lef``                        ``views-lef``           Abstract, with pins, supply straps and obstructions
``bbrx_MODE_CORNER_late.lib``       ``views-liberty``       Timing model for setup, read with ``-max``
``bbrx_MODE_CORNER_early.lib``      ``views-liberty``       Timing model for hold, read with ``-min``
==================================  ======================  ==================================================

MODE is ``func`` or ``shift`` and CORNER is ``slow``, ``typ`` or ``fast``.
The constraints stand alone. Each port delay that the block's own SDC gives
from the mean register arrival is written as a number for the built tree,
and that number differs by corner, hence one file a mode and corner. Each
file is read back as it is written and must give the original slacks within
0.5 ps. ``make pin-table`` writes the tables of sections 1.2 and 2.1 from the
abstract.

11.1 Timing models
------------------

Each mode and corner has a pair of models. The late model holds, for every
output, the latest clock-to-output and, for every input, the largest setup
arc. The early model holds the earliest clock-to-output and the largest hold
arc. Both carry the block's own 5% OCV: a late arc takes late data and the
early capture clock inside the block, and an early arc the reverse. Every
arc is a table over the slews and loads given below, and the models state
the limits of the table as ``max_transition`` on each input pin and
``max_capacitance`` on each output pin, so that the chip's slew and load
checks flag any use beyond them.

==============================  ==========================================  ========
Table axis                      Points                                      Limit
==============================  ==========================================  ========
Clock pin slew, every arc       0.03, 0.10, 0.20, 0.35 ns                   0.35 ns
Data pin slew, setup and hold   0.03, 0.10, 0.25, 0.50 ns                   0.50 ns
Output load, clock to output    0.001, 0.023, 0.039, 0.065, 0.108, 0.18,    0.20 pF
                                0.30 pF
==============================  ==========================================  ========

The load limit is below the table's last point. Each load is measured as a
lumped load on the block's port, which leaves out the delay through the
port wire's resistance into the chip's load. At 0.3 pF that made the model's
setup slack at ``ahb_hrdata`` up to 20 ps better than flat timing at the fast
corner, and at 0.2 pF the outputs agreed within 5 ps (run 014).

``flow/view_liberty.tcl`` writes both models of one mode and corner in a
session with only that corner loaded. ``write_timing_model`` gives the
skeleton of pins and capacitances. It ignores the derates, keeps only the
latest path of an output and gives single-valued arcs, so the script
measures every arc itself, path by path under the derates of the mode's
constraints, at every point of the tables, and writes it in place of the
writer's. Each clock pin also carries its clock tree arcs: the earliest and
latest nominal arrival from the pin over every sink of the clock, SRAM clock
pins included, at the slew of ``sg13g2_buf_4``, for a tree builder that
balances the chip's registers with the block's. They enter no check. The
latest ``core_clk`` arrival there is nominal and without the driver, so it is
below the 2.241 ns of section 3, which is taken with OCV. The models are
written without the constraints' input driver and output load, since the
chip drives and loads the ports itself. Every file says in its first lines
that it is generated and by which script.

The chip reads a pair as shown below, for mode ``func`` at the slow corner.
The instance name ``u_bbrx`` stands for the chip's own.

::

   read_liberty -max views/bbrx_func_slow_late.lib
   read_liberty -min views/bbrx_func_slow_early.lib

   # Chip OCV on its own cells and wires
   set_timing_derate -early 0.95 -cell_delay
   set_timing_derate -late  1.05 -cell_delay
   set_timing_derate -early 0.95 -net_delay
   set_timing_derate -late  1.05 -net_delay

   # The block's OCV is inside its models
   set_timing_derate -cell_delay -early 1.0 [get_cells u_bbrx]
   set_timing_derate -cell_delay -late  1.0 [get_cells u_bbrx]
   set_timing_derate -cell_check -early 1.0 [get_cells u_bbrx]
   set_timing_derate -cell_check -late  1.0 [get_cells u_bbrx]

   # Asynchronous resets, mode func only
   set resets [get_pins {u_bbrx/core_rst_n u_bbrx/adc_rst_n}]
   set_max_delay -ignore_clock_latency 7.518 -through $resets
   set_false_path -hold -through $resets

The instance derates of 1.0 must follow the chip's global derates, because
without them the chip's OCV would be applied to arcs that already hold the
block's. The block's models are written for the 5% OCV of the
specification, and a chip that uses another derate must ask for new models.
In a scene-based OpenSTA session the pair goes to ``define_scene`` as
``-liberty_max`` and ``-liberty_min``. In mode ``shift`` the chip reads the
``shift`` pair of the corner, and it holds ``core_rst_n``, ``adc_rst_n`` and
``fab_rst_n`` at 1 by case analysis on its own nets that drive them. In both
modes it sets ``scan_mode`` and ``scan_en`` by case analysis at its sources
(section 4).

The rules for the inputs of the block are given in the table below. Every
other input is timed by the models.

=================================  ======  ===================================================
Inputs                             Mode    Rule at the chip
=================================  ======  ===================================================
``core_rst_n``, ``adc_rst_n``      func    The bound and the false hold path shown above
``core_rst_n``, ``adc_rst_n``,     shift   Held at 1 by case analysis
``fab_rst_n``
``scan_mode``, ``scan_en``         both    Held by case analysis, 0 in ``func``, 1 in ``shift``
``ahb_haddr[1:0]``,                both    None: the block does not read them (section 4 of
``ahb_htrans[0]``,                         the bbrx interface reference)
``ahb_hwdata[31:24]``
=================================  ======  ===================================================

The recovery arc of each asynchronous reset holds the data delay from the
pin to its synchroniser plus the recovery time, and no clock latency, to
match the block's own bound of one core period (section 4). It is exact only
under the rule above. Timed as a plain recovery check against a clocked
reset source it is pessimistic by the clock's insertion delay, about 1.9 ns
at the slow corner. ``fab_rst_n`` is timed like an AHB input in ``func``.

11.2 Timing-model check
-----------------------

``make check-model`` times the block's ports as the chip will. A test top
drives every data input from a register of its own through a buffer and
takes every output into a register of its own. The registers' clocks enter
with a source latency that places the specification's budget of the port
(section 4), counted from the block's mean register arrival, and the top's
cells carry 5% OCV. The top is timed twice in each mode at each corner.
Flat, it holds the routed netlist and its SPEF, merged into the top so that
every port net keeps its parasitics, with 5% OCV on every cell and wire.
Around the models, it reads them exactly as section 11.1 gives, instance
derates and reset rule included. Each run is made under one of two
conditions at the block's pins. The nominal condition is the
specification's, with ``sg13g2_buf_4`` on every input and 20 fF on every
output. The weak condition drives the data pins by ``sg13g2_buf_1``, the
weakest approved buffer, gives the clock pins a slew of 0.30 ns and every
output 0.20 pF, at or near the limits of the models. The nominal condition
runs in both modes at every corner, and the weak one in both modes at the
slow and fast corners. For every port and for setup and hold, the worst
slack through the port on the model side is compared with the flat one. The
check fails when the model is more than 20 ps optimistic on any check, under
half the hold uncertainty. It also fails on a port that the chip would leave
unconstrained, and on one that neither side times unless the table of
section 11.1 lists it. ``make check-model-selftest`` gives the late model to
the hold side at the fast corner and must fail, at ``ahb_hrdata`` and
``mac_tvalid`` among others.

The results of run 014 in mode ``func`` at the slow corner are given in the
table below, in ns. For each group, flat and model are the worst slacks of
the group, and the last two columns give the lowest and the highest of the
model's slack less the flat slack over the group's ports. A negative value
is pessimism in the model, a positive one optimism.

==========  ========  ======  =======  =======  =======  ======  =======
Group       Clock     Check   Ports    Flat     Model    Lowest  Highest
==========  ========  ======  =======  =======  =======  ======  =======
adc_data    adc_clk   setup   64       19.025   19.026   +0.001  +0.003
adc_data    adc_clk   hold    64       1.033    1.030    -0.003  -0.001
ahb_in      fab_clk   setup   41       5.157    5.164    +0.007  +0.008
ahb_in      fab_clk   hold    41       1.042    1.033    -0.009  -0.007
fab_rst_n   fab_clk   setup   1        6.532    6.536    +0.004  +0.004
fab_rst_n   fab_clk   hold    1        1.014    1.009    -0.006  -0.006
ahb_out     fab_clk   setup   35       1.365    1.354    -0.011  -0.008
ahb_out     fab_clk   hold    35       0.488    0.495    +0.007  +0.010
mac_in      core_clk  setup   1        0.771    0.774    +0.003  +0.003
mac_in      core_clk  hold    1        1.166    1.163    -0.003  -0.003
mac_out     core_clk  setup   11       2.349    2.344    -0.004  -0.003
mac_out     core_clk  hold    11       0.759    0.762    +0.002  +0.003
scan_in     core_clk  setup   6        2.414    2.417    +0.002  +0.003
scan_in     core_clk  hold    6        1.004    1.002    -0.003  -0.003
scan_out    core_clk  setup   6        2.708    2.704    -0.004  -0.003
scan_out    core_clk  hold    6        0.670    0.672    +0.002  +0.003
core_rst_n  core_clk  setup   1        5.961    5.961    -0.001  -0.001
adc_rst_n   adc_clk   setup   1        6.555    6.554    -0.002  -0.002
==========  ========  ======  =======  =======  =======  ======  =======

The scan ports of ``adc_clk`` and ``fab_clk`` agree within 10 ps. Over all
groups, the highest and lowest of the model's slack less the flat slack in
each run are given in the table below. Every one of the ten runs passes.

======  ======  =========  ==================================  ==================================
Mode    Corner  Condition  Highest (most optimistic)           Lowest (most pessimistic)
======  ======  =========  ==================================  ==================================
func    slow    nominal    +0.010, ``ahb_hrdata[1]`` hold      -0.011, ``ahb_hrdata[1]`` setup
func    typ     nominal    +0.008, ``ahb_hrdata[4]`` hold      -0.009, ``ahb_hrdata[19]`` setup
func    fast    nominal    +0.007, ``ahb_hwdata[5]`` setup     -0.007, ``ahb_haddr[8]`` hold
func    slow    weak       +0.008, ``ahb_hrdata[18]`` setup    -0.009, ``ahb_hresp`` hold
func    fast    weak       +0.007, ``ahb_hrdata[21]`` setup    -0.007, ``ahb_hrdata[18]`` hold
shift   slow    nominal    +0.010, ``ahb_hrdata[1]`` hold      -0.011, ``ahb_hrdata[1]`` setup
shift   typ     nominal    +0.008, ``ahb_hrdata[4]`` hold      -0.009, ``ahb_hrdata[19]`` setup
shift   fast    nominal    +0.007, ``ahb_hrdata[10]`` hold     -0.007, ``ahb_haddr[8]`` hold
shift   slow    weak       +0.008, ``ahb_hrdata[18]`` setup    -0.009, ``ahb_hresp`` hold
shift   fast    weak       +0.007, ``ahb_hrdata[18]`` setup    -0.007, ``ahb_hrdata[18]`` hold
======  ======  =========  ==================================  ==================================

The models are therefore neither pessimistic nor optimistic by more than
11 ps in any run, and the chip should keep that much of its setup and hold
margin for them. The remaining difference comes from the lumped pin
capacitance of the models against the distributed port wires of the flat
netlist, and from interpolation between the points of the tables. Inside
their limits but away from the two conditions checked, the models were not
compared.

Release 1.1's models fail this check. They were one file a corner, read for
both setup and hold under the chip's derates, as the 1.1 notes gave them,
with no rule for the resets. ``make check-model-1v1`` takes them from commit
adc65b6 and must see them fail at each corner. At the slow corner the
model's hold slack at ``ahb_hrdata[1]`` is 5.474 ns above the flat one, since
its one table holds the latest path, its setup slack at ``mac_tready`` is
0.223 ns above, since its arcs carry no OCV, and ``adc_rst_n``, timed as a
setup check on ``adc_clk``, is 31.3 ns optimistic (run 014).

11.3 What the models leave out
------------------------------

The models cover the items above and nothing more. The following are not in
them and remain with the chip.

* Crosstalk and noise. The block's timing, and so its models, has no signal
  integrity analysis, and the SPEF carries no coupling to the chip's wires
  over the block.
* The accuracy of the SRAM macros' own Liberty models, which the block's
  timing and its models inherit. The slow and fast SRAM models are
  characterised at 125 C and -55 C against the cells' 125 C and -40 C.
* The scan capture mode (``scan_mode`` 1, ``scan_en`` 0), which the block's
  sign-off does not time either (section 6), and any other mode than
  ``func`` and ``shift``.
* Slews and loads beyond the tables (section 11.1), which the models flag
  but do not time correctly.
* A derate other than 5%, and on-chip variation that the chip models by a
  depth-based or location-based table.

12 Release 1.3
==============

Release 1.3 is a new layout of release 1.1's function with a clock tree
that draws less power (bbrx receiver specification, section 5.5). Its views
come from its own final database (``make lp-views``, into ``build/lp/views``),
and its abstract and twelve timing models are committed under
``views/release_1v3/``. Its figures below are those of run 022, which the
clean-clone run 023 gave again, and run 024 released it. This section gives
what changes for the chip; every other section holds for 1.3 as for 1.1.

12.1 What stays
---------------

The outline, every signal pin, the supply pins, the grid and the places and
orientations of the six SRAMs are those of release 1.1. Sign-off's frozen
check holds the pins, their order, the outline and every TopMetal1 shape
against 1.1's final database, and ``make compare-release`` holds the SRAM
origins and orientations and the abstract. The abstract of 1.3 is the same
file as 1.1's, line for line. Modes, clocks, port budgets and constraints
are unchanged, so the SDC views differ only in the port delays that count
from the new mean arrivals.

12.2 Clock arrivals
-------------------

The chip balances ``core_clk`` with the MAC by the block's mean insertion
delay (section 3), and that mean is shorter in 1.3, so the chip's tree
delivers the edge to the block later than for 1.1. The mean arrivals at the
registers, as the sign-off command reports them for run 022, are given in
the table below, in ns from the edge at the clock pin, with the change from
release 1.1 (run 012).

==========  ================  ================  ================
Clock       Slow              Typical           Fast
==========  ================  ================  ================
core_clk    1.784 (-0.167)    1.117 (-0.141)    0.730 (-0.132)
adc_clk     1.317 (-0.120)    0.824 (-0.098)    0.540 (-0.083)
fab_clk     1.060 (-0.063)    0.657 (-0.062)    0.430 (-0.057)
==========  ================  ================  ================

The latest ``core_clk`` arrival over its 3,938 sinks, the six SRAM clock pins
among them, is 2.314 ns at the slow corner (``make lp-targets``), against
the specification's 2.7 ns. Gated branches are no longer padded to each
other, so the skew over all registers is 1.280 ns (1.1: 0.577 ns), while the
registers on port paths stay within 0.336 ns of their clock's mean (limit
0.5 ns). The worst clock slew at a register is 92.5 ps at the typical
corner. The clock tree arcs of the timing models carry the new arrivals, and
the model check passed all ten of its runs on the 1.3 models with no check
optimistic by more than 20 ps (``make lp-check-model``, run 022).

12.3 Power, current and IR drop
-------------------------------

The power figures of release 1.3 are given in the table below beside
release 1.1's, at the typical corner on the final netlist with extracted
parasitics, as in section 10.

========================================  ===========  ===========  ==========
Figure                                    Run 012      Run 022      Limit
========================================  ===========  ===========  ==========
Power over the workload                   11.62 mW     7.66 mW      10.0 mW
Of it, clock                              6.97 mW      2.97 mW      5.2 mW
Of it, leakage                            0.010 mW     0.008 mW
Idle, standard cells                      3.810 mW     2.122 mW
Search, standard cells                    30.638 mW    22.728 mW
Idle over search                          12.44%       9.34%        15%
Static drop, VDD                          0.064%       0.069%       2%
Static drop, VSS                          0.093%       0.079%       2%
========================================  ===========  ===========  ==========

At 1.2 V the search interval draws about 19 mA of standard-cell current on
each rail, against about 25 mA for release 1.1. The static drop is computed
at the workload's average power; the drop during a search has not been
analysed for either release.

12.4 Spare cells
----------------

Release 1.3 carries 480 spare cells in 30 clusters over the core, 5,715 um2,
for changes in metal alone: NAND2, NOR2, inverters, buffers, MUX2, AOI21,
one scan flip-flop and tie cells in each (specification section 5.6). They
are named ``spare_ROW_COLUMN_KIND``, with a number for each copy. Their
inputs are tied low, the flip-flops' resets high, and the flip-flops are
clocked by the search gate and stitched into the scan chains, so the chains
of release 1.3 are 30 flip-flops longer than 1.1's (``make lp-scan-shift``).

13 Release 1.4
==============

Release 1.4 changes the function of release 1.3 in metal alone (bbrx
receiver specification, section 5.8). A frame that completes with a bad CRC
in a packet buffer is no longer committed, and ID gains a revision field.
Its level is ``bbrx-eco2``. Its views come from its own final database
(``make eco2-views``, into ``build/eco2/views``), and its abstract and twelve
timing models are committed under ``views/release_1v4/``. Its figures below
are those of run 026, the first whole sign-off of ``bbrx-eco2``, which gave
SIGNOFF PASS. The clean-clone rebuild of run 027 gave the same database byte
for byte and SIGNOFF PASS, and run 028 passed ``--release``, so release 1.4
is signed off and released (run record 027). This section gives what changes for software and for the chip.
Every other section holds for 1.4 as for 1.3.

13.1 What software sees
-----------------------

ID reads 0xBB01_0120 at 32 correlators. Its revision field, bits 15:8, reads
1, where releases 1.0 to 1.3 read 0 (bbrx interface reference, section
5.12). Every other register keeps its offset, fields and reset value.

A frame that completes with a bad CRC in a free buffer is not committed. How
each release handles it is given in the table below (bbrx interface
reference, sections 5.9 and 7).

==================================  =================================  =================================
Item                                Releases 1.0 to 1.3                Release 1.4
==================================  =================================  =================================
Full flag in BUFn_STATUS            Set, the buffer is held            Not set, the buffer stays free
Descriptor                          Written, CRC good 0                Not written
Buffer-full interrupt               Raised                             None
Sequence number                     Taken                              Not taken
MAC stream                          Every byte, ``mac_tuser`` 0 on     The same
                                    the last beat
Slot result                         2, with a slot-end interrupt       The same
==================================  =================================  =================================

A frame that finds both buffers full is lost to an overrun and takes a
sequence number in every release, whatever its CRC. In release 1.4 a buffer
shown full therefore always holds a good frame, and the CRC-good bit of
BUF0_STATUS and BUF1_STATUS reads 1 whenever full is shown.

The bytes of a bad frame stay in the SRAM. They cannot be read while their
buffer is free, but a later, shorter frame committed to the same buffer
leaves them in the words past its own LEN + 3 bytes, as it leaves the bytes
of any earlier frame (bbrx interface reference, section 4.3). Software must
use only the bytes that BUFn_STATUS counts, as in every release.

Sequence numbers are counted modulo 16. A gap in the numbers that software
reads still comes only from frames lost to an overrun, but 15 lost frames
bring the number back to the one read last and 16 leave no gap. Software
that can lose 15 or more frames while it holds both buffers therefore
compares the overrun count in STREAM_STATUS[15:8], as the bbrx interface
reference gives in section 7.

Software written for releases 1.0 to 1.3 runs unchanged on release 1.4 if
it keeps the slot-end interrupt enabled (IRQ_ENABLE[2], 1 at reset) and does
not expect ID to read exactly 0xBB01_0020. A bad frame is then reported by
its slot end with result 2 alone. Software that waits only for buffer
interrupts gets none for a bad frame in release 1.4, and it must read the
revision field to know which rule the block follows.

13.2 What the chip sees
-----------------------

Release 1.4 keeps release 1.3's base layers. The outline, every signal and
supply pin, the grid, the places and orientations of the six SRAMs, and
every cell with its master, place and orientation are those of release 1.3,
fill, tap cells, antenna diodes and spare cells included. No cell was
added, removed, resized or moved. Sign-off's frozen check holds the base
layers, ports, pins, pin order, outline and every TopMetal1 shape against
release 1.3's final database and found no change (run 026). The ECO stage
checks that database against the digest of the released one before it
starts.

The change is made in Metal1 to Metal5 on 23 nets. ``make eco2-nets``
counts them against release 1.3's final layout as given in the table below.

=============================================  =====
Nets                                           Count
=============================================  =====
New nets, the outputs of the spare cells used  5
Nets with changed connections                  15
Nets rerouted with unchanged connections       3
Clock nets rerouted                            0
Total (sign-off goal at most 30)               23
=============================================  =====

No special net of the grid changed. The routed wire grows by 1,080 um to
1,612,054 um and the vias by 26 to 228,512 (run 026).

The new logic takes five of release 1.3's 480 spare cells (section 12.4),
each from the cluster nearest the pins that it joins, so 475 are left for
later changes. The cells used are given in the table below.

=========================================  ======================================================
Spare cells                                Use
=========================================  ======================================================
``spare_4_6_nand1``, ``spare_4_6_inv1``    Commit strobe AND CRC result, into both buffers'
                                           commit gates
``spare_4_4_mux1``                         Enable of the sequence count, which follows the CRC
                                           result while a commit is offered
``spare_4_3_nand2``, ``spare_4_3_inv1``    ID read select into the read multiplexer of bit 8
=========================================  ======================================================

The four flip-flops that held the CRC result for the buffers stay in place
and on their scan chains, cut off from the logic like spare cells. No
flip-flop joins or leaves a chain, so the eight chains keep release 1.3's
lengths, 5,020 flip-flops in all. ``make eco2-scan-shift`` shifted all eight
on the final netlist without a mismatch (run 026).

The abstract of release 1.4 is the same file as release 1.3's, line for
line, so the chip's floorplan and its copy of the abstract do not change.
The SDC views differ from release 1.3's only in the port delays that count
from the mean clock arrivals, by 0.1 ps at most (run 026).

13.3 Timing models
------------------

The twelve timing models of release 1.4 are written from its final
database, and sign-off holds the committed files equal to the ones built in
run 026. Their arcs were compared with release 1.3's at every point of every
table in the twelve files. Outside the ``ahb_*`` ports no arc moved by more
than 1.2 ps, the largest being the clock tree arcs of ``fab_clk`` and
``core_clk``.
The AHB arcs that moved by more than 5 ps are given in the table below, as
the largest change over the points of their tables, in ps. A positive change
is a later output or a larger setup time.

==============================================================  =====  =====  =======  =====
Arcs                                                            Model  Slow   Typical  Fast
==============================================================  =====  =====  =======  =====
``ahb_hrdata[8]``, clock to output                              early  +389   +248     +127
``ahb_hrdata[4]``, clock to output                              late   +86    +55      +24
``ahb_hrdata[1]``, ``[25]``, ``[27]`` to ``[29]``, ``[31]``     early  +23    +11      +5
and ``ahb_hreadyout``, clock to output
The same, clock to output                                       late   +17    +11      +5
``ahb_hrdata[15]``, clock to output                             early  -12    -7       -3
``ahb_hwdata[2]`` and ``ahb_hwdata[6]``, setup                  both   +9     +5       +2
==============================================================  =====  =====  =======  =====

Every other arc moved by 4.7 ps at most, apart from the hold arcs of
``ahb_hwdata[2]``, which shrank by up to 5.0 ps. Bit 8 is the revision bit, whose
read term now passes the ID read select through the new gates, so its
earliest output is later and the chip's hold margin on it grows. The latest
output of ``ahb_hrdata[4]`` grows, but it stays at least 210 ps below that
of the bus's latest bit at the slow corner and 42 ps below it at the fast
corner. The earliest output of ``ahb_hrdata[8]`` stays at least 198 ps
above the bus's earliest. The latest and earliest clock-to-output over all
of ``ahb_hrdata`` therefore change by under 0.2 ps at every point of the
tables. A chip that times each bit on its own path loses up to 86 ps of
setup margin on ``ahb_hrdata[4]`` and 9 ps on ``ahb_hwdata[6]`` at the slow
corner.

``make eco2-check-model`` times the 1.4 models against flat timing as
section 11.2 describes. All ten runs passed with no check optimistic by more
than 20 ps (run 026). The most optimistic check is +0.019 ns at the setup of
``ahb_hrdata[9]`` at the fast corner under the weak condition, in both
modes, and the most pessimistic is -0.020 ns at the hold of the same port in
the same runs. These are the figures that release 1.3's models gave in run
022. The self-test, with the late model on the hold side at the fast corner,
failed as it must, with 54 of 340 checks optimistic by more than 20 ps.

13.4 Timing and power against release 1.3
-----------------------------------------

The figures of release 1.4 are given in the table below beside release
1.3's. They are sign-off's unless the row names one of the project's
scripts. Timing has extracted parasitics and 5% OCV, and power is taken
over the whole workload run at the typical corner, as in section 12.3.

================================================  ===========================  ===========================  ==========
Figure                                            Release 1.3, run 022         Release 1.4, run 026         Limit
================================================  ===========================  ===========================  ==========
``core_clk`` setup slack, ``func``, slow          +1.085 ns                    +1.085 ns                    0
AHB output setup slack, slow                      +2.471 ns                    +2.471 ns                    0
Recovery slack, slow                              +3.209 ns                    +3.210 ns                    0
Hold slack, slow, typical, fast                   +0.152, +0.101, +0.050 ns    +0.152, +0.101, +0.050 ns    0
Mean arrival, slow, ``core_clk``, ``adc_clk``,    1.7845, 1.3174, 1.0605 ns    1.7845, 1.3174, 1.0602 ns
``fab_clk``
Latest ``core_clk`` sink, slow                    2.314 ns                     2.314 ns                     2.7 ns
(``make eco2-targets``)
Skew over all registers                           1.280 ns                     1.278 ns
Port registers from their clock's mean, slow      0.336 ns                     0.336 ns                     0.6 ns
(``fab_clk``)
Worst clock slew at a register, typical           92.5 ps                      92.5 ps                      150 ps
Power over the workload                           7.664 mW                     7.665 mW                     10.0 mW
Of it, clock                                      2.966 mW                     2.966 mW                     5.2 mW
Of it, leakage                                    0.008 mW                     0.008 mW
Idle, standard cells (``make eco2-targets``)      2.122 mW                     2.122 mW
Search, standard cells (``make eco2-targets``)    22.728 mW                    22.728 mW
Idle over search                                  9.34%                        9.34%                        15%
Static drop, VDD                                  0.069%                       0.069%                       2%
Static drop, VSS                                  0.079%                       0.079%                       2%
================================================  ===========================  ===========================  ==========

Every timing figure moved by under 3 ps and the power by under 0.001 mW.
The mean arrivals moved by 0.3 ps at most, so the chip balances the block's
clocks as for release 1.3 (section 12.2). The AHB output setup slack is
taken at ``ahb_hrdata[5]`` in both releases.

14 Release 1.5
==============

Release 1.5 changes one point of release 1.4's function in metal alone
(bbrx receiver specification, sections 4.9 and 5.9). A tracking start now
loads the tracking unit's current chip word, so that a found chip that is
the first chip after the start takes its early sample from the chip before
it, and not from a word of an earlier slot. Its level is ``bbrx-eco3``. Its
views come from its own final database (``make eco3-views``, into
``build/eco3/views``), and its abstract and twelve timing models are
committed under ``views/release_1v5/``. The figures below are those of run
030 and the clean-clone rebuild of run 031, which gave the same database
byte for byte (run record 031). Every other section holds for 1.5 as for
1.4.

14.1 What software and the chip see
-----------------------------------

No register, field, reset value or port behaviour that software depends on
changes, and ID still reads 0xBB01_0120. A packet is decoded as before. The
difference is one early sample of the first DLL block after a start whose
found chip is the first after the start, which can change the DLL's first
decision. Software cannot tell release 1.5 from release 1.4.

The base layers, outline, pins, grid, SRAMs and every cell are release
1.4's, and the abstract is release 1.4's line for line. Two spare cells of
cluster 4_2 take the change, ``spare_4_2_nor2`` and ``spare_4_2_inv1``, on
the enable of the clock gate of the tracking unit's word registers, so 353
of the 360 spare gates and flip-flops are left. ``make eco3-nets`` counts
the nets against release 1.4's final layout as given in the table below
(run 030).

=============================================  =====
Nets                                           Count
=============================================  =====
New nets, the outputs of the spare cells used  2
Nets with changed connections                  5
Nets rerouted with unchanged connections       1
Clock nets rerouted                            0
Total (sign-off goal at most 15)               8
=============================================  =====

No flip-flop joins or leaves a scan chain, and the eight chains keep their
lengths.

14.2 Timing models, timing and power
------------------------------------

The twelve timing models of release 1.5 were compared with release 1.4's at
every point of every table (run record 030). No arc of a functional port
moved by more than 0.01 ps. The setup and hold arcs of ``scan_in[5]`` and
``scan_in[7]`` moved by up to 4.3 ps at the slow corner. ``make
eco3-check-model`` passed all ten runs with no check optimistic by more
than 20 ps, and its self-test failed as it must. The figures of release 1.5
are given in the table below beside release 1.4's, from sign-off unless the
row names one of the project's scripts.

================================================  ===========================  ===========================  ==========
Figure                                            Release 1.4, run 026         Release 1.5, run 030         Limit
================================================  ===========================  ===========================  ==========
``core_clk`` setup slack, ``func``, slow          +1.085 ns                    +1.085 ns                    0
AHB output setup slack, slow                      +2.471 ns                    +2.471 ns                    0
Recovery slack, slow                              +3.210 ns                    +3.195 ns                    0
Hold slack, slow, typical, fast                   +0.152, +0.101, +0.050 ns    +0.152, +0.101, +0.050 ns    0
Mean arrival, slow, ``core_clk``, ``adc_clk``,    1.7845, 1.3174, 1.0602 ns    1.7842, 1.3174, 1.0602 ns
``fab_clk``
Latest ``core_clk`` sink, slow                    2.314 ns                     2.314 ns                     2.7 ns
(``make eco3-targets``)
Skew over all registers                           1.278 ns                     1.278 ns
Port registers from their clock's mean, slow      0.336 ns                     0.336 ns                     0.6 ns
(``fab_clk``)
Worst clock slew at a register, typical           92.5 ps                      92.5 ps                      150 ps
Power over the workload                           7.665 mW                     7.672 mW                     10.0 mW
Of it, clock                                      2.966 mW                     2.971 mW                     5.2 mW
Idle, standard cells (``make eco3-targets``)      2.122 mW                     2.127 mW
Search, standard cells (``make eco3-targets``)    22.728 mW                    22.736 mW
Idle over search                                  9.34%                        9.35%                        15%
Static drop, VDD                                  0.069%                       0.069%                       2%
Static drop, VSS                                  0.079%                       0.079%                       2%
================================================  ===========================  ===========================  ==========

The recovery slack is 15 ps less, at the deframer's byte strobe register in
both releases, and every other timing figure moved by under 1 ps. The mean arrivals moved
by 0.3 ps at most, so the chip balances the block's clocks as for release
1.4.

15 Release 1.6
==============

Release 1.6 repairs tracking after a start (bbrx receiver specification,
sections 4.9 and 5.10). The DLL acquires after every start, and a symbol
whose prompt lies off the found chip gives the carrier loop nothing, so a
clean frame from a slow transmitter clock is no longer lost when a chip
edge passes a converter sample between a window's capture and the tracking
start. The change does not fit the spare cells, and release 1.6 is a new
layout of its patched sources by release 1.3's stages. Its level is
``bbrx-v16``. Its views come from its own final database (``make
v16-views``, into ``build/v16/views``), and its abstract and twelve timing
models are committed under ``views/release_1v6/``. The figures below are
those of run 034.

15.1 What software and the chip see
-----------------------------------

No register, field, reset value or port behaviour that software depends on
changes, and ID still reads 0xBB01_0120. Frames that release 1.5 lost in
the case above are received, and the preamble figures of specification
section 4.8 are release 1.6's. While the DLL acquires it can move the
prompt at every symbol, and a move across a chip boundary makes that symbol
30 or 32 chips long, as any DLL step does (specification, section 4.9).

The outline, pins, grid and SRAM places are release 1.3's, which releases
1.4 and 1.5 keep, and the abstract is release 1.5's line for line. Every
standard cell is placed anew: 36,877 with 480 new spares, against 36,173 in
releases 1.3 to 1.5, and all 480 spares are unused. The scan chains hold
655 or 656 flip-flops each in chains 0 to 5, 743 in chain 6 and 343 in
chain 7, 5,018 in all, two fewer than release 1.5's. The new synthesis
leaves out the four CRC-good flip-flops of the buffer owner and the register
file that release 1.4's function no longer reads, and the change adds the
DLL's acquisition flag and off-chip mark.

15.2 Timing models, timing and power
------------------------------------

Every arc of the new layout's models differs from release 1.5's. Over the
six functional models the median change of a table entry is 40 ps, and the
largest are the setup of ``fab_rst_n`` at the slow corner, 1.422 to 2.735
ns, ``ahb_hwrite`` (0.79 ns) and ``ahb_hrdata`` (up to 0.73 ns). The chip
must be timed again with release 1.6's models. ``make v16-check-model``
passed all ten runs with no check optimistic by more than 20 ps, and its
self-test failed as it must. The figures of release 1.6 are given in the
table below beside release 1.5's, from sign-off unless the row names one of
the project's scripts.

================================================  ===========================  ===========================  ==========
Figure                                            Release 1.5, run 030         Release 1.6, run 034         Limit
================================================  ===========================  ===========================  ==========
``core_clk`` setup slack, ``func``, slow          +1.085 ns                    +0.495 ns                    0
AHB output setup slack, slow                      +2.471 ns                    +2.394 ns                    0
Recovery slack, slow                              +3.195 ns                    +3.007 ns                    0
Hold slack, slow, typical, fast                   +0.152, +0.101, +0.050 ns    +0.169, +0.086, +0.045 ns    0
Mean arrival, slow, ``core_clk``, ``adc_clk``,    1.7842, 1.3174, 1.0602 ns    1.8584, 1.2390, 1.1123 ns
``fab_clk``
Latest ``core_clk`` sink, slow                    2.314 ns                     2.413 ns                     2.7 ns
(``make v16-targets``)
Skew over all registers                           1.278 ns                     1.352 ns
Port registers from their clock's mean, slow      0.336 ns                     0.305 ns                     0.6 ns
(``fab_clk``)
Worst clock slew at a register, typical           92.5 ps                      110.1 ps                     150 ps
Power over the workload                           7.672 mW                     7.743 mW                     10.0 mW
Of it, clock                                      2.971 mW                     3.007 mW                     5.2 mW
Idle, standard cells (``make v16-targets``)       2.127 mW                     2.158 mW
Search, standard cells (``make v16-targets``)     22.736 mW                    22.815 mW
Idle over search                                  9.35%                        9.46%                        15%
Static drop, VDD                                  0.069%                       0.052%                       2%
Static drop, VSS                                  0.079%                       0.054%                       2%
================================================  ===========================  ===========================  ==========

The worst setup path of release 1.6 runs through the DLL's decision, from
its threshold register to the code index, where release 1.5's was +1.085
ns elsewhere in the core. The skew over all registers, like release 1.3's,
is judged only by setup and hold at the three corners.
