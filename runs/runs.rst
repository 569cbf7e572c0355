==========
Run table
==========

Each run that decided something is listed below, with its record. Timing is
setup at the slow corner (1.08 V, 125 C) with 5% OCV and ideal clocks. No run
has reached the clock tree yet, so hold is not given, and no run has reached
detailed routing, so there is no DRC count. Overflow is that of a trial
global route. Cells are standard cells after placement and repair, without
fill or tap cells, and area is their area. Run 000 is the first placement of
the full design, kept in record 003 as the starting point of the crossing fix.

.. list-table::
   :header-rows: 1
   :widths: 6 18 9 11 9 7 9 6 8 10 16

   * - Run
     - Stage reached
     - Commit
     - WNS core_clk
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 000
     - placement, old grid
     - d18f1d3
     - +1.169 ns
     - -56.66 ns (crossings)
     - not run
     - 0
     - not run
     - 30,599
     - 539,425
     - 003_descriptor_crossing.rst
   * - 001
     - placement
     - 6baaf20
     - +0.605 ns
     - 0
     - not run
     - 0
     - not run
     - 30,791
     - 542,386
     - 001_first_placement.rst, 002_sizing.rst
   * - 004
     - bench
     - a60ff68
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 004_first_bench.rst
   * - 005
     - placement
     - 96ccdca
     - +1.084 ns
     - 0
     - not run
     - 0
     - not run
     - 30,688
     - 543,331
     - 005_lane_copies.rst
