==========================================
Run 007: clock tree insertion delay trim
==========================================

1 Finding
=========

The first clock tree on the stitched placement (commit 8f9b0db with the
back-end stages of commit 0f2e2cc) gave a ``core_clk`` insertion delay of
3.146 ns at the slow corner, against the specification's 2.7 ns. Every sink's
clock path was walked back to the port, counting the tree builder's delay
buffers. Three causes showed:

* The tree builder buffered the port net with two levels of ``sg13g2_buf_16``
  (0.26 ns), although the port drives only the trunk gates and the ungated
  buffer beside them.
* The 94 gates below the trunks stayed where synthesis and placement left
  them, and the tree of each gated net is rooted at the middle of its sinks.
  A gate of drive 1 then drove a long wire (0.45 ns) to that root.
* Latency balancing padded every gated branch with delay buffers, and
  overshot the deepest unpadded branch (the correlator accumulators, 2.87 ns)
  by up to 0.28 ns. The MAC stream registers carried 21 delay buffers.

The tool's own lines for the deepest unpadded branch and the most padded one:

::

     1    0.074    0.448    1.756 ^ _42702_/GCLK (sg13g2_slgcp_1)
     2    0.086    0.329    2.085 ^ clkbuf_0__21086_/X (sg13g2_buf_16)
   ...
   2.868 ^ u_search.u_array.g_column[3].g_row[1].u_correlator.sum_q[0]_reg/CLK

   3.146291 21 1 u_mac_stream.dropping_reg/CLK u_stream_gate.u_gate

2 Fix
=====

``flow/clock_trim.tcl`` runs in the clock tree stage once the SDC is read
again, before timing repair. It removes the port nets' root buffers, moves each
gate below a trunk beside the root buffer of its own tree, and then removes
delay buffers from the root down while the latest sink below each one ends
nearer the target without it. The target is the latest arrival among sinks
with no delay buffer above them. The trim repeats on fresh arrivals until a
pass removes nothing (three passes).

3 Before and after
==================

Both columns are the clock tree stage on the same placement, at the slow
corner with estimated parasitics, over every sink of ``core_clk``, the six
SRAM clock pins included.

=============================================  ==============  ==============
Item                                           Before          After
=============================================  ==============  ==============
core_clk insertion delay, latest sink          3.146 ns        2.430 ns
core_clk insertion delay, mean                 2.883 ns        2.269 ns
core_clk spread of arrivals                    0.519 ns        0.527 ns
adc_clk insertion delay, latest sink           2.125 ns        1.614 ns
Delay buffers removed                                          39
Hold buffers                                   1,641           1,484
Hold buffer area, of cell area                 1.90%           1.73%
core_clk WNS after repair                      +0.406 ns       +0.358 ns
=============================================  ==============  ==============

4 Not checked here
==================

These are figures of the clock tree stage. The project's own insertion-delay
script on the routed database with extracted parasitics gives the figure that
counts, in run 008. The trim leaves the delay buffers ahead of the trunk gates
on the ungated part of the tree, where they toggle while a slot is armed.
