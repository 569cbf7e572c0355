=====================================
Run 003: buffer descriptor crossing
=====================================

1 Finding
=========

The first placement of the full design (commit d18f1d3) met every clock but
failed the crossing bounds. The path-delay group of the slow corner read:

::

   path delay   WNS -4.394 ns   TNS -56.66 ns   14 endpoints
   u_buffer_owner.buffer0_bytes[*]_reg (core_clk)  ->  ahb_hrdata[*] (output)

The buffer descriptors (byte count, CRC flag and sequence number) were core
registers that the fabric's register file multiplexed straight onto
``ahb_hrdata``. The bound of 7.518 ns from ``core_clk`` to ``fab_clk``, less
the 10 ns output budget of the AHB port, leaves a negative required time, so
no layout could meet it. Nothing in the fabric domain ended the crossing.

2 Fix
=====

The register file now holds a ``fab_clk`` copy of each buffer's descriptor.
The copy loads while the buffer's synchronised full flag is low, including
the edge on which the flag is first seen high, and holds while it is high.
The core keeps the descriptor stable while the flag is set, so the copy is a
qualified crossing whose qualifier is the full flag's synchroniser. BUFn_STATUS
reads the copy. The full flag and its descriptor still appear at the port in
the same ``fab_clk`` cycle (commit a158708).

3 Before and after
==================

The crossing slack at the slow corner is given below. The figures after the
fix are from synthesis with ideal clocks and then from run 001's placement.

=============================  ====================  ====================  ====================
Crossing group                 Before (placement)    After (synthesis)     After (run 001)
=============================  ====================  ====================  ====================
core_clk to fab_clk            -4.394 ns             +6.585 ns             +5.501 ns (all)
fab_clk to core_clk            +6.922 ns             +6.922 ns
core_clk to adc_clk            +7.009 ns             +7.009 ns
adc_clk to core_clk            +0.034 ns             +0.034 ns
=============================  ====================  ====================  ====================

Run 001 reports one path-delay group over all crossings, whose worst path is
the status snapshot into ``u_status_sync.fab_slot_end_reg``. The 0.034 ns of
the converter-to-core crossing at synthesis is the write-alive synchroniser,
whose source net also drives 230 reset pins and is unbuffered before
placement.

4 Not checked
=============

The sign-off crossings check reads the final netlist, which does not exist
yet, so the schemes are listed in the specification and not yet judged. A
descriptor copy that loads one cycle late is caught by a scratch check but
not by the bench, because no run reads BUFn_STATUS in the first cycle that
the flag shows.
