==============================================
Run 006: scan chains and the review-case RTL
==============================================

1 Change
========

Two changes reached placement together. The RTL took the outcomes of the
second plan review (design review R13 to R18): a closing beat after every core
reset, the core-reset flag IRQ_STATUS[3], ERROR on a read of a buffer that is
not shown full, and the refused ARM in STATUS[9]. The flow stitches the scan
chains right after global placement (``flow/scan_stitch.tcl``), eight chains by
clock domain and location, with each synchroniser's first stage followed by its
own second stage.

2 Failure on the way
====================

The first placement of the new RTL stopped in the stitching step:

::

   Error: place.tcl, 28 chain 4 ends on u_mac_stream.mac_tdata\[5\]_reg, whose output already drives a port

The closing-beat change moved the MAC stream registers, and the serpentine
order of chain 4 now ended on a register whose output is the port
``mac_tdata[5]``. The stitcher now moves the nearest unit that can end a chain
to its end (commit 002c1b1). A
second failure came from sign-off: ``signoff run --early`` failed its ``sdc``
item once ``scan_in`` and ``scan_out`` reached flip-flops, since the
specification budgets them only in shift. The functional SDC's budgets of the
scan ports are now given under ``[[timing.port]]`` in ``signoff/bbrx.toml``.

3 Before and after
==================

The figures below are at the slow corner with ideal clocks. The before column
is run 005 (commit 96ccdca). The after column is the placement of commit
8f9b0db with the stitching fix.

=============================================  ==============  ==============
Item                                           Run 005         Run 006
=============================================  ==============  ==============
core_clk WNS at placement                      +1.084 ns       +0.900 ns
adc_clk WNS                                    +20.41 ns       +20.41 ns
fab_clk WNS                                    +2.26 ns        +1.92 ns
Asynchronous inputs WNS                        +3.24 ns        +3.01 ns
Crossing bounds WNS                            +5.75 ns        +5.57 ns
Standard cells                                 30,688          31,600
Repair buffers                                 1,345           2,378
Flip-flops                                     4,975           4,985
Standard-cell area                             543,331 um2     550,244 um2
=============================================  ==============  ==============

About 900 of the new repair buffers are on the ``scan_en`` tree, which drives
5,074 pins. The chains hold 650, 649, 650, 649, 650 and 649 flip-flops on
``core_clk``, 743 on ``adc_clk`` and 345 on ``fab_clk``. On that placement
``make scan-shift`` flushed 840 bits through all eight chains with no mismatch,
``make check-floorplan`` passed every chain check, and ``signoff run --only
crossings`` passed 8 of 8 items.

4 Not checked here
==================

Hold on the chain links after the clock tree, and shift timing on the routed
database, come with run 008.
