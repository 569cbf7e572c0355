=============================================
Run 010: post-route ECO and the closing run
=============================================

1 Change
========

Run 009 left two classes of miss on the frozen RTL: hold at the fast corner
on four address pins of packet buffer 1, and the slew or load limit of three
SRAM pins. This run adds a post-route ECO stage (``flow/eco.tcl``, database
``6_eco.odb``) between detailed route and fill, and fixes the outline in the
floorplan stage.

* The ECO stage reads the routed database with the per-corner SPEFs as
  sign-off reads them. ``flow/extract.tcl`` writes them in a session of its
  own, since extraction rewrites the router's patches in memory and a
  detailed route on that database stopped with DRT-1010 (non-orthogonal
  wires at the SRAM edges).
* Every SRAM input within 5% of its Liberty slew limit, and every SRAM
  output within 5% of its load limit, gets a buffer just outside the macro
  edge that carries the pin. An input's antenna diode moves to the new
  net, and a buffer behind an output gets a diode of its own.
* Hold is repaired at the fast corner with a margin of 0.04 ns, then slew
  and capacitance with a 5% margin. Only new cells move in the legalisation,
  the nets on new cells lose their wires, and global and detailed route run
  incrementally, followed by antenna rounds.
* The floorplan takes the frozen die and core of the specification (section
  7.1) as numbers, and the floorplan check fails on any other outline or on
  a starting utilisation outside 52% +/- 1. On the case
  ``floorplan_outline``, a placed database with the die 10 um wider and the
  core 10 um taller, it printed:

  ::

     FAIL outline                  placed die {0.00 0.00 1547.92 1190.70} um (frozen {0.0 0.0 1537.92 1190.70})
     FAIL outline                  placed core {9.60 11.34 1528.32 1189.36} um (frozen {9.60 11.34 1528.32 1179.36})
     check_floorplan: FAILED (macro_position, outline, pin_sides)
* The flow is pinned at eight threads, so that a rebuild repeats exactly.
* DRC runs the kit's main rules. The extra rules, which took 102 minutes in
  run 008 and found nothing, are left out as at a release of over 10,000
  cells.

2 Cause of the hold misses
==========================

The address nets from the packet reader to packet buffer 1 cross from the
middle of the north edge to its north-east corner. The same path timed at
global route and after extraction shows where the margin went
(``u_packet_reader.sram_address[5]_reg`` to ``B_ADDR[5]``, fast corner):

===========================================  ==============  ==============
Item                                         Global route    Extracted
===========================================  ==============  ==============
Load of the last buffer (place7982)          0.097 pF        0.057 pF
Slew at B_ADDR[5]                            0.194 ns        0.108 ns
Data arrival                                 0.926 ns        0.803 ns
Clock at B_CLK                               0.588 ns        0.540 ns
SRAM hold time                               0.186 ns        0.259 ns
Slack                                        +0.115 ns       -0.037 ns
===========================================  ==============  ==============

Global route's estimate of these long nets was 1.7 times the extracted
capacitance, and the fast corner takes 0.88 times the extraction on top.
The data therefore arrived 0.12 ns earlier than the hold repair at global
route saw. The SRAM's hold time grows as its input slew sharpens, by 0.07 ns
here, and the clock moved less than the data. The other SRAM address pins
sit beside their registers, where the estimate and the extraction agree.
The ECO stage reads this path 0.022 ns worse than sign-off did in run 009
(-0.015 ns), and also shows bank 0's address and data pins below zero, which
sign-off passed. Hold is therefore repaired where the parasitics are the
extracted ones, in the ECO stage, with a margin that covers that
difference.

The two bank 1 write enables are driven from one register across the bank,
and ``B_DOUT[11]`` of packet buffer 1 drives a long wire to the AHB read
mux. A buffer beside each of these pins takes the long wire off the SRAM.

3 ECO stage
===========

The stage's own report (``build/flow/reports/6_eco.rpt``) reads as follows
before and after the repair, on extracted parasitics:

::

   before, worst SRAM pin slew        u_search.u_capture.u_bank1_high.u_macro/A_WEN slow 0.6172 of 0.5952 (103.7%)
   before, worst SRAM pin capacitance u_packet_buffer1.u_macro/B_DOUT[11] slow 0.0670 of 0.0640 (104.7%)
   after, worst SRAM pin slew        u_search.u_capture.u_bank0_high.u_macro/A_ADDR[3] slow 0.5226 of 0.5952 (87.8%)
   after, worst SRAM pin capacitance u_packet_buffer1.u_macro/B_DOUT[9] slow 0.0591 of 0.0640 (92.3%)
   cells added by kind and master:
     sram_driver sg13g2_buf_4                     2
     sram_driver_diode sg13g2_antennanp           2
     sram_driver sg13g2_buf_2                     2
     hold sg13g2_buf_1                           62
   cells resized: 0

Hold repair found 48 endpoints within its margin (worst -0.037 ns, TNS
-0.238 ns) and inserted 62 buffers of drive 1. The SRAM pin drivers went to
``B_DOUT[10]`` and ``B_DOUT[11]`` of packet buffer 1 (drive 4) and to
``A_WEN`` of bank 1's two SRAMs (drive 2). The incremental route rerouted
128 nets and needed no antenna round. Setup stayed at +0.497 ns, and the
latest ``core_clk`` sink at 2.241 ns.

4 Closing run
=============

``make signoff`` ran on a clean checkout of commit b0010f5, with an empty
build folder and an empty HOME, on eight flow threads and twelve sign-off
cores. It rebuilt every stage from synthesis to GDS, the ECO stage included,
built the hand-off views, ran ``signoff run signoff/bbrx.toml --record`` with
every check in modes ``func`` and ``shift`` at the slow, typical and fast
corners, and then the target scripts, the timing-model check, the scan shift
simulation, the audit and the layout picture. The routed database of the
development build and of this run were byte for byte the same, so the ECO
figures of section 3 are this run's too. The tool's closing lines:

::

   PASS  drc          3 of 3 items passed, 715 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, levels, faults, record

The times of the stages and checks are given in the table below.

=============================================  ==========
Step                                           Time
=============================================  ==========
Synthesis, floorplan and grid                  65 s
Placement and scan stitching                   167 s
Clock tree                                     304 s
Global route and repair                        393 s
Detailed route, one antenna round              934 s
ECO extraction and ECO stage                   555 s
Fill, extraction and GDS                       124 s
Views, three at a time                         103 s
Sign-off command, DRC the longest check        715 s
=============================================  ==========

5 Before and after
==================

The before column is run 009 (commit cf07557).

=============================================  ==============  ==============
Item                                           Run 009         Run 010
=============================================  ==============  ==============
Verdict                                        FAIL (partial)  SIGNOFF PASS
Setup slack, func, slow corner                 +0.496 ns       +0.497 ns
Hold slack, slow corner                        +0.138 ns       +0.185 ns
Hold slack, typical corner                     +0.069 ns       +0.110 ns
Hold slack, fast corner                        -0.015 ns       +0.037 ns
Hold endpoints missed at the fast corner       4               0
Worst SRAM input slew (limit 0.595 ns)         0.617 ns        0.523 ns
Worst SRAM output load (limit 64 fF)           67.0 fF         59.1 fF
Standard cells, without fill and diodes        35,203          35,269
Antenna diodes                                 1,469           1,471
Cell area, without fill and diodes             635,633 um2     636,131 um2
Clock skew, port skew                          0.573, 0.186    0.577, 0.187
Power with the workload's activity             11.54 mW        11.55 mW
Static IR drop, VDD and VSS                    0.09% worst     0.060%, 0.093%
DRC, main rules                                not run         0
core_clk insertion delay (own script)          2.241 ns        2.241 ns
Hold buffer area (own script)                  1.96%           2.03%
Idle over search power (own script)            12.20%          12.20%
=============================================  ==============  ==============

Bench (17 runs), coverage, mutants (26 of 30 and 16 of 20, the survivors of
run 008), gate simulation on both netlists, equivalence, the RTL
comparison, crossings, structure, placement, macros, grid, routing,
antennas, power, IR drop, LVS, DRC, parasitics, corners, clocks, the
constraint checks, the three goals and the five rebuilt views passed.

6 Worst paths
=============

The worst path of each clock, setup at the slow corner and hold at the fast
corner, is given in the table below from the tool's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``). In ``shift`` every clock
runs at 40 ns.

=====  ======  ============  =========  ==================================================================
Mode   Check   Clock         Slack      Start and end
=====  ======  ============  =========  ==================================================================
func   setup   core_clk      +0.497 ns  ``u_search.u_picker.test_step[2]_reg`` to ``test_upper[17]_reg``
func   setup   adc_clk       +19.751    ``adc_data[27]`` to ``u_front_end.input_word[27]_reg``
func   setup   fab_clk       +1.522     ``u_packet_buffer0.u_macro`` (read) to ``ahb_hrdata[1]``
func   hold    core_clk      +0.037     ``u_status_sync.core_snapshot[27]_reg`` to ``u_search.result_seen_reg``
func   hold    adc_clk       +0.072     ``adc_data[55]`` to ``u_front_end.input_word[55]_reg``
func   hold    fab_clk       +0.061     ``u_packet_reader.sram_select_reg`` to ``u_packet_buffer0.u_macro``
shift  setup   core_clk      +19.637    ``mac_tready`` to ``u_mac_stream.entry_data[13]_reg``
shift  setup   adc_clk       +21.751    ``adc_data[27]`` to ``u_front_end.input_word[27]_reg``
shift  setup   fab_clk       +14.922    ``u_packet_buffer0.u_macro`` (read) to ``ahb_hrdata[1]``
shift  hold    core_clk      +0.037     ``u_status_sync.core_snapshot[27]_reg`` to ``u_search.result_seen_reg``
shift  hold    adc_clk       +0.072     ``adc_data[55]`` to ``u_front_end.input_word[55]_reg``
shift  hold    fab_clk       +0.061     ``u_packet_reader.sram_select_reg`` to ``u_packet_buffer0.u_macro``
=====  ======  ============  =========  ==================================================================

The reset and stream FIFO exceptions have the groups ``asynchronous``
(recovery +2.682 ns, removal +0.159 ns) and ``path delay`` (+5.373 ns).

The worst ``core_clk`` path runs inside the peak picker, from its test step
register to a bit of its upper test bound: 25 cells and 5.33 ns of logic
after the register's 0.43 ns clock-to-output. What limits it is skew against
the path. The launching register hangs under the search
trunk on a branch that the tree builder padded with eight balancing buffers
to 2.206 ns, to match the SRAM clock pins, while the capturing register sits
behind a local clock gate on a short branch at 1.503 ns. The 0.70 ns that the
capture clock arrives early costs more than the path's remaining slack of
0.497 ns.

7 Port paths
============

The port budgets are those of the specification, as the tool's sdc check
holds them: 18 ns into ``adc_data`` on ``adc_clk``, 10 ns in and out of the
AHB ports on ``fab_clk`` and 3.0 ns in and out of the MAC ports on
``core_clk``. ``make port-slack`` on this run's final
database reports the worst path through each interface's ports, setup at the
slow corner and hold at the fast corner, in the table below.

=========  ========  ==========  =========  ==========  =========
Interface  Budget    Setup in    Hold in    Setup out   Hold out
=========  ========  ==========  =========  ==========  =========
ADC        18 ns     +19.751 ns  +0.069 ns
AHB        10 ns     +5.822 ns   +0.105 ns  +1.522 ns   +0.217 ns
MAC        3.0 ns    +1.129 ns   +0.186 ns  +2.647 ns   +0.279 ns
=========  ========  ==========  =========  ==========  =========

The AHB output path is the packet buffer read (``B_DOUT[1]`` to
``ahb_hrdata[1]``), and the MAC input path is ``mac_tready`` into the stream
entry registers.

8 Views
=======

``make views`` built every view from the final database in 103 s. The six
stand-alone SDC files each gave their 392 group and port slacks within
0.5 ps of the original constraints when read back, the abstract passed its
read-back against the layout, and sign-off's rebuilt check found the
committed LEF and three Liberty files equal to the ones built. ``make
check-model`` then passed at every corner:

::

   check_model slow: PASSED (worst difference 10.1 ps over 284 arcs, tolerance 20 ps)
   check_model typ: PASSED (worst difference 9.8 ps over 284 arcs, tolerance 20 ps)
   check_model fast: PASSED (worst difference 8.0 ps over 284 arcs, tolerance 20 ps)

9 Not checked
=============

DRC ran the kit's main rules without the extra rules and without density.
The timing-model check compares nominal arcs only, and the model carries no
OCV and one clock-to-output table an edge (integration notes, section
11.1). The drop while searching, at 2.6 times the workload's average power,
was not analysed.
