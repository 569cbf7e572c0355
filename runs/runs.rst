==========
Run table
==========

Each run that decided something is listed below, with its record. Timing is
setup at the slow corner (1.08 V, 125 C) with 5% OCV. Up to run 006 the
clocks are ideal and overflow is that of a trial global route. From run 007
on the clock tree is built, hold is the worst over the three corners, and
runs 008 to 019, 022 to 032, 034 to 036 give the sign-off command's figures on extracted
parasitics, with DRC counted by the kit's decks. Cells are standard cells
after repair, without fill, diodes or tap cells, and area is their area. Run
000 is the first placement of the full design, kept in record 003 as the
starting point of the crossing fix.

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
   * - 006
     - placement, scan chains
     - 8f9b0db
     - +0.900 ns
     - 0
     - not run
     - 0
     - not run
     - 31,600
     - 550,244
     - 006_scan_chains.rst
   * - 007
     - clock tree
     - 9e1857c
     - +0.358 ns
     - 0
     - not run
     - 
     - not run
     - 
     - 
     - 007_clock_trim.rst
   * - 008
     - GDS, whole sign-off
     - 8db4d52
     - +0.461 ns
     - 0
     - -0.125 ns
     - 0
     - 0
     - 34,806
     - 631,491
     - 008_first_signoff.rst
   * - 009
     - GDS, sign-off without DRC
     - cf07557
     - +0.496 ns
     - 0
     - -0.015 ns
     - 0
     - not run
     - 35,203
     - 635,633
     - 009_hold_and_slew.rst
   * - 010
     - GDS after ECO, whole sign-off, SIGNOFF PASS
     - b0010f5
     - +0.497 ns
     - 0
     - +0.037 ns
     - 0
     - 0
     - 35,269
     - 636,131
     - 010_closure.rst
   * - 011
     - release 1.0 (``--release``), SIGNOFF PASS
     - b0010f5
     - +0.497 ns
     - 0
     - +0.037 ns
     - 0
     - 0
     - 35,269
     - 636,131
     - 011_release.rst
   * - 012
     - 1.0 rebuilt and release 1.1 ECO, whole sign-off of both, SIGNOFF PASS
     - 273b00c
     - +0.498 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 35,285
     - 636,557
     - 012_eco1.rst
   * - 013
     - release 1.1 (``--release`` on ``bbrx_eco1.toml``), SIGNOFF PASS
     - 71f59a9
     - +0.498 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 35,285
     - 636,557
     - 013_release_1v1.rst
   * - 014
     - 1.0 rebuilt, release 1.1 ECO and release 1.2 models, whole sign-off of both, SIGNOFF PASS
     - a4d339f
     - +0.498 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 35,285
     - 636,557
     - 014_timing_models.rst
   * - 015
     - release 1.2 (``--release`` on ``bbrx_eco1.toml``), SIGNOFF PASS
     - a4d339f
     - +0.498 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 35,285
     - 636,557
     - 014_timing_models.rst
   * - 016
     - 1.0 rebuilt, release 1.1 ECO and release 1.2 models, whole sign-off of both, SIGNOFF PASS
     - a7e991b
     - +0.498 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 35,285
     - 636,557
     - 016_clean_clone.rst
   * - 017
     - release 1.2 (``--release`` on ``bbrx_eco1.toml``), SIGNOFF PASS
     - a7e991b
     - +0.498 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 35,285
     - 636,557
     - 016_clean_clone.rst
   * - 018
     - 1.0 rebuilt, release 1.1 ECO and release 1.2 models on a new machine, whole sign-off of both, SIGNOFF PASS
     - 5971b95
     - +0.498 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 35,285
     - 636,557
     - 018_new_machine.rst
   * - 019
     - release 1.2 (``--release`` on ``bbrx_eco1.toml``) on the new machine, SIGNOFF PASS
     - 5971b95
     - +0.498 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 35,285
     - 636,557
     - 018_new_machine.rst
   * - 020
     - analysis of release 1.1's clock power, no layout
     - 629c0ba
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 020_clock_power_analysis.rst
   * - 021
     - release 1.3 clock tree trials (tree stage, placement parasitics) and two routed runs, stopped at the post-route repair and at the frozen check
     - 10de4be
     - +0.611 ns (trial S)
     - 0
     - +0.069 ns (trial S)
     - 0
     - 0 (routed run)
     - 
     - 
     - 021_low_power_layout.rst
   * - 022
     - release 1.3 final layout, whole sign-off of ``bbrx-lp``, SIGNOFF PASS
     - b6fcb69
     - +1.085 ns
     - 0
     - +0.050 ns
     - 0
     - 0
     - 36,173
     - 604,466
     - 021_low_power_layout.rst
   * - 023
     - 1.0 and 1.1 rebuilt and release 1.3 built from a clean clone, whole sign-off of all three levels, SIGNOFF PASS
     - b6fcb69
     - +1.085 ns (1.3)
     - 0
     - +0.050 ns (1.3)
     - 0
     - 0
     - 36,173
     - 604,466
     - 023_release_1v3.rst
   * - 024
     - release 1.3 (``--release`` on ``bbrx_lp.toml``), SIGNOFF PASS
     - b6fcb69
     - +1.085 ns
     - 0
     - +0.050 ns
     - 0
     - 0
     - 36,173
     - 604,466
     - 023_release_1v3.rst
   * - 025
     - release 1.4 bench on 1.3's function (fails as it must), bench, mutants and coverage on the patched RTL
     - 4fa3e8b
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 025_bench_1v4.rst
   * - 026
     - release 1.4 change in metal on 1.3's final database, whole sign-off of ``bbrx-eco2``, SIGNOFF PASS
     - 2411d99
     - +1.085 ns
     - 0
     - +0.050 ns
     - 0
     - 0
     - 36,173
     - 604,466
     - 026_eco2.rst
   * - 027
     - 1.0, 1.1 and 1.3 rebuilt and release 1.4 built from a clean clone, whole sign-off of all four levels, SIGNOFF PASS
     - e54d85b
     - +1.085 ns (1.4)
     - 0
     - +0.050 ns (1.4)
     - 0
     - 0
     - 36,173
     - 604,466
     - 027_release_1v4.rst
   * - 028
     - release 1.4 (``--release`` on ``bbrx_eco2.toml``), SIGNOFF PASS
     - e54d85b
     - +1.085 ns
     - 0
     - +0.050 ns
     - 0
     - 0
     - 36,173
     - 604,466
     - 027_release_1v4.rst
   * - 029
     - release 1.5 bench on 1.4's function (fails as it must), tracking checker, bench, mutants and coverage on the patched RTL
     - 9a78fe2
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 029_bench_1v5.rst
   * - 030
     - release 1.5 change in metal on 1.4's final database, views, first whole sign-off of ``bbrx-eco3`` (LVS crashed once in magic, record not yet written)
     - 6da3ed9
     - +1.085 ns
     - 0
     - +0.050 ns
     - 0
     - 0
     - 36,173
     - 604,466
     - 030_eco3.rst
   * - 031
     - 1.0, 1.1, 1.3 and 1.4 rebuilt and release 1.5 built from a clean clone, whole sign-off of all five levels, SIGNOFF PASS
     - 6da3ed9
     - +1.085 ns (1.5)
     - 0
     - +0.050 ns (1.5)
     - 0
     - 0
     - 36,173
     - 604,466
     - 031_release_1v5.rst
   * - 032
     - release 1.5 (``--release`` on ``bbrx_eco3.toml``), SIGNOFF PASS
     - 684df80
     - +1.085 ns
     - 0
     - +0.050 ns
     - 0
     - 0
     - 36,173
     - 604,466
     - 031_release_1v5.rst
   * - 033
     - release 1.6 bench on releases 1.5 and 1.6, preamble measurement of both
     - ba21e34
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 033_bench_1v6.rst
   * - 034
     - release 1.6 laid out by release 1.3's stages, views, whole sign-off of ``bbrx-v16``, SIGNOFF PASS, every script passing
     - 4c27f27
     - +0.495 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 36,877
     - 610,665
     - 034_v16.rst
   * - 035
     - release 1.6 (``--release`` on ``bbrx_v16.toml``), SIGNOFF PASS, 33 checks
     - 4c27f27
     - +0.495 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 36,877
     - 610,665
     - 034_v16.rst
   * - 036
     - 1.0, 1.1, 1.3 and 1.6 rebuilt from a clean clone on an empty build cache, whole sign-off of all four levels, SIGNOFF PASS, every database equal to the released ones
     - 12cce2d
     - +0.495 ns
     - 0
     - +0.045 ns
     - 0
     - 0
     - 36,877
     - 610,665
     - 036_clean_clone_1v6.rst
