=========================================
Runs 034 and 035: release 1.6 layout
=========================================

Run 034 laid out release 1.6 and signed it off on the working build, and
run 035 ran the release bars on it. Together they decide that the tracking
repair is made as a new layout by release 1.3's stages, and that this
layout meets every target.

1 Why a new layout
==================

The change adds two flip-flops (the DLL's acquisition flag and off-chip
mark), a comparison of the 16-bit difference against four times the 15-bit
strength in both directions, and the mark in four terms of the carrier
loop. Synthesis of the patched sources gives 27,108 cells against release
1.5's 26,719. Release 1.5 has 353 spare cells left, two-input gates,
inverters, buffers, multiplexers and 30 flip-flops in 30 clusters about
190 um apart. The comparison alone is a chain of many two-input gates, and
the carrier loop's terms change logic cones inside its synthesised netlist
that no register names, so the spares cannot take the change in metal. A
placement of new cells into release 1.5's routed layout would need the
same netlist difference mapped onto release 1.5's netlist by hand, with
scan stitching and clock connection of the new flip-flops, for which the
project has no tool. Release 1.3's stages lay the patched synthesis out
with the same floorplan, grid, pins and SRAM places, so that route was
taken.

2 Layout
========

``make v16`` ran on the working build at commit 64b589f's sources with the
template stages of ``flow/lp.mk``, synthesis included, in 25.5 minutes at
eight threads. The stages' checks passed. Their lines at global route,
detailed route and repair were::

   [INFO GRT-0018] Total wirelength: 2261916 um
   worst slack max 0.526
   [INFO DRT-0199]   Number of violations = 0.
   check_stage route: PASSED (macros, supply_pins, endpoints, clock_cells, clock_fanout, route_drc, antenna)
   worst slack max 0.495
   worst slack min 0.041
   check_stage eco: PASSED (macros, supply_pins, endpoints, clock_cells, clock_fanout, eco_drc, antenna)

The table below compares the stages with release 1.3's own run of the same
stages on this build.

=====================================  ====================  ====================
Stage figure                           Release 1.3           Release 1.6
=====================================  ====================  ====================
Placement, worst setup slack           +0.663 ns             +1.365 ns
Placement, design area                 946,741 um2, 53%      950,643 um2, 54%
Global route, worst setup slack        +0.370 ns             +0.526 ns
Detailed route, violations             0                     0
After repair, worst setup, hold        +1.085, +0.042 ns     +0.495, +0.041 ns
=====================================  ====================  ====================

The release's worst setup path at sign-off runs from
``u_tracking.u_dll.threshold[1]_reg`` through the DLL's comparison and
decision to ``u_tracking.u_dll.code_index[2]_reg``, 24 cells deep, at
+0.495 ns. Release 1.3's layout had +1.085 ns elsewhere. The path's logic
is release 1.5's; the new placement put it apart, and no stage was
changed for it, since it meets the period.

3 Sign-off
==========

The first ``signoff run signoff/bbrx_v16.toml -j 10 --record`` failed one
check::

   FAIL  rebuilt ... rebuilt.built: there is no file build/flow/reports/bbrx.sources.toml

Release 1.0's grid stage, whose feed points the configuration compares
with ``signoff/bbrx.sources.toml``, had not been built on the working
build. ``make power-sources`` built it, equal to the committed file, and
the second run, 12 minutes, gave::

   PASS  faults       5 of 5 items passed, 129 s
   SIGNOFF PASS bbrx-v16: 32 passed; not applicable: levels, record

The faults caught were the two of the change (``eco4_no_acquisition`` and
``eco4_off_chip_ignored``, both at slot 11 of ``slow_clock``, a late start)
and the three of releases 1.4 and 1.5. The draw caught 27 of 30 over all
modules and 17 of 20 in control logic, with release 1.5's survivors 2, 13,
21, 96, 97 and 112 and no term of the change drawn. Coverage was 99.615%
of lines (1,553 of 1,559) and 98.960% of branches (666 of 673). LVS
compared 222,611 instances, 37,268 nets and 189 ports without a fault, DRC
found none with the main rules, and the static drop was 0.052% on VDD and
0.054% on VSS. The goals' lines::

   synth_cells | 27108 (at most 27200)
   cell_area_um2 | 6.1862e+05 (at most 6.25e+05)
   clock_power_mw | 3.0066 (at most 5.2)
   power_mw | 7.7429 (at most 10)

4 The project's scripts
=======================

``make v16-targets`` first failed on idle power::

   idle_power         no figure      limit <= 15% of search       FAIL  (could not measure: sta exit 1 on the idle window, ...)

sta's ``read_vcd`` stopped with ``Error: stoll``. Halving the dump found
the line ``r6.998000000006869 #h!``, the bench's real variable
``slot_phase_ns``. The dumps hold the bench's real variables beside the
netlist's nets, and no real variable is a net, so ``scripts/idle_power.py``
now drops them before sta reads a dump (commit f34be61). Release 1.3's
idle power came out unchanged after the fix, 9.34% (2.122 of 22.728 mW).
Then every script passed on release 1.6. Their lines::

   insertion_delay    2.413 ns       limit 2.700 ns               PASS
   hold_buffer_area   3.41%          limit < 8.0% of cell area    PASS  (2872 hold buffers)
   clock_gating       97.3%          limit every trunk gate drives flops PASS  (4882 of 5018)
   four_state         0 of 6         limit 0 of them X or Z       PASS
   idle_power         9.46%          limit <= 15% of search       PASS  (2.158 of 22.815 mW)
   check_floorplan: PASSED
   SCAN SHIFT PASS pattern 840 bits, 1584 shift cycles at 40.0 ns
   AUDIT PASS  build/v16/flow/7_final.odb
   compare_release: PASSED
   check-model-selftest: the check failed on tests/cases/model_late_for_hold, as it must

The model check passed all ten runs with no check optimistic by more than
20 ps. The floorplan check measured a starting utilisation of 52.23% and
0.93% of spares, and found every flip-flop on one of the eight chains. The
port slack script gave the port rows of the README, and the clock power
script 3.1227 mW for the clock group over the workload, against 3.0927 mW for
release 1.5 in run 031.

5 Release and CI
================

Run 035 ran ``signoff run signoff/bbrx_v16.toml --release -j 8 --out
build/signoff/release_v16`` on run 034's build at commit 4c27f27, with the
CI dry run below beside it, in 17 minutes. Its closing lines::

   PASS  coverage     3 of 3 items passed, 215 s
   PASS  mutants      2 of 2 items passed, 766 s
   PASS  faults       5 of 5 items passed, 257 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bbrx-v16: 33 passed; not applicable: levels

The draw over the twelve entries caught 27 of 30 over all modules and 17
of 20 in control logic, with the survivors of run 034, and coverage was
99.615% of lines and 98.960% of branches. Nothing is pending, so release
1.6 is signed off and released.

``.ci/run`` ran on a clean clone of commit 4c27f27 with an empty HOME,
beside run 035, and ended with ``CI exit 0`` after 24.7 minutes. It ran
``make v16-bench-base`` (the 1.6 bench fails on release 1.5's function),
``make tracking-check`` and ``tracking-check-stale`` (the checker fails
without the 1.5 start on 9 of 33 starts), and mutants and coverage on the
1.6 sources. The next commit, d1387b0, made the views and scripts rules of
releases 1.3 and 1.6 one template, and ``.ci/run`` ran again on a clean
clone of it and ended with ``CI exit 0`` after 23.1 minutes, alone on the
machine but for its last five minutes.

6 Not checked
=============

No clean-clone ``make -j 2 signoff`` of the four levels ran at this
release; releases 1.0, 1.1 and 1.3 were last rebuilt in run 031, and
release 1.3's database on this build equals the released one. Crosstalk,
the static drop during a search, DRC density and the kit's extra rules
were not checked, as in every release.
