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
  7.1) as numbers, and the floorplan check fails on any other outline (case
  ``floorplan_outline``).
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
