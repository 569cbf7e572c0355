===========================
Run 001: first placement
===========================

1 Run
=====

This run took the netlist of commit 6baaf20 through the floorplan, power grid
and placement stages with that commit's stage scripts, at four threads. The RTL
and constraints are those of a60ff68, unchanged up to 6baaf20. It is the first
placement with the planned grid (Metal5 straps over the whole core) and with
the stage checks that CI relies on. Every figure below comes from this run
unless its row says otherwise.

The commands were ``make floorplan``, ``make pdn`` and ``make place``, then
``make flow-selftest``, ``make ir-drop``, ``make picture`` and
``make check-floorplan``. A global route was run once in a scratch session on
the placed database and was not kept. The time of each step is given below.

=====================  ========  ==================================================
Step                   Time      Note
=====================  ========  ==================================================
Synthesis              57 s      an earlier RTL revision, same rule
Floorplan              7.5 s     rerun in a scratch folder, identical report
Power grid             5.3 s
Placement              164 s     132 s of it placement and repair
Stage check self-test  29 s      four cases side by side, one thread each
IR drop estimate       51 s
Layout picture         4.1 s
Floorplan check        8.7 s
Global route           12 s      scratch session, 19 s with loading
=====================  ========  ==================================================

.. image:: 001_first_placement.png
   :width: 600

The picture, drawn by ``make picture``, shows the placed cells (blue), the six
SRAMs (grey), the soft blockages in the channels (hatched) and the TopMetal1
straps (red).

2 Power grid
============

2.1 Failure
-----------

The earlier grid script had Metal5 straps over the SRAMs only. Adding Metal5
straps to the core grid at 1.8 um every 24 um stopped pdngen. This trial and
the others in this section ran on the floorplan of the earlier netlist (core
1,514.88 x 1,164.24 um).

::

   [WARNING PDN-0178] Remaining channel (9.6000, 154.7600) - (1524.4800, 204.3400) on Metal1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (9.6000, 226.5800) - (1524.4800, 276.1600) on Metal1 for nets: VDD, VSS
   ...  (25 channels)
   [ERROR PDN-0179] Unable to repair all channels.

Metal1 and Metal5 both run east to west in this kit, so a core strap lies along
a rail instead of across it. Each rail reaches TopMetal1 by a via stack through
Metal2 to Metal5. Where a Metal5 strap covers the rail, pdngen drops the stack,
and it reports the rails left unconnected as channels it cannot repair.
Further trials confirmed it. Straps centred on rails of the other net left 66
channels, straps centred on rails of their own net 57, and straps at mid-row
none. Connecting Metal1 to Metal5 directly was tried and rejected,
because pdngen then lays a via array along the whole overlap (341 Via1 cuts
over 140 um of one rail), which closes Metal2 to Metal4 across that rail.

2.2 Fix
-------

The core's Metal5 straps now lie at mid-row, clear of every stack, 1.6 um wide
every 20 rows (75.6 um). The rails reach TopMetal1 by their own stacks, and the
Metal5 straps tie the TopMetal1 straps across. The SRAM grid keeps its own
Metal5 straps, 1.6 um every 37.8 um, across the Metal4 supply pins. Its halo is
the placement halo, so the core grid stops where the cells do.

Two further messages came from the TopMetal1 offset. At the platform's offset
of 13.6 um a strap straddled the halo edge of bank 0's high SRAM, where the end
of a Metal5 strap left a sliver too narrow for TopVia1:

::

   [WARNING PDN-0110] No via inserted between Metal5 and TopMetal1 at (1384.5600, 12.3300) - (1385.1000, 14.1300) on VSS

An offset chosen for clearance alone (39.2 um) left no VSS strap in the AHB
channel between the packet buffers:

::

   [WARNING PDN-0178] Remaining channel (732.4800, 1016.6000) - (801.6000, 1175.8000) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The script now tries each offset at 0.1 um steps. It keeps those that give
every row segment a strap of each net and keep every strap 1.5 um or more from
a macro or halo edge, and takes the one with the least sum of squared rail ends
beyond the last stacks. This run took 24.00 um, 1.57 um clear of the nearest
edge. The grid stage now ends without a warning.

2.3 Before and after
--------------------

The old grid was laid again on this run's placed database, so that the table
below compares the two grids on the same cells. IR drop is the estimate of
section 2.4 for both.

=====================================  ======================  ======================
Item                                   Old grid                New grid
=====================================  ======================  ======================
Metal5 straps in the core              none                    1.6 um every 75.6 um
Metal5 straps over the SRAMs           1.8 um every 24 um      1.6 um every 37.8 um
TopMetal1 offset                       13.60 um                24.00 um
Metal5 routing resources (GRT-0053)    381,979                 367,581 (-3.8%)
Metal4 routing resources (GRT-0053)    316,096                 314,271 (-0.6%)
Global route overflow                  0                       0
Global route wire length               1,629,856 um            1,629,417 um
core_clk WNS after global route        +0.048 ns               +0.048 ns
Static drop on VDD                     3.36 mV (0.28%)         3.68 mV (0.31%)
Static drop on VSS                     13.20 mV (1.10%)        9.60 mV (0.80%)
=====================================  ======================  ======================

2.4 IR drop and current
-----------------------

``make ir-drop`` estimates the static drop at the typical corner (1.20 V) with
every input toggling in a fifth of its clock's cycles. The supply is fed where
TopMetal2 straps at the platform grid's pitch (75.6 um, VSS at 13.6 um and VDD
at 51.4 um above the die's south edge) cross the TopMetal1 pins, 320 points a
net. Its lines follow.

::

   ir_drop: VDD worst static drop 3.68 mV, 0.307% of 1.20 V (the specification allows 2%)
   ir_drop: VSS worst static drop 9.60 mV, 0.800% of 1.20 V (the specification allows 2%)

report_power gives 60.2 mW, of which 6.45 mW is in the SRAMs. The worst VSS node
is at (1518.7, 479.8) um among the energy lane registers at the east edge of
the core, at the end of 57 um of rail beyond the last VSS stack. A scratch run
with ``-enable_em`` gave the largest segment currents below (VDD, VSS).

===========================  =================  =================
Segment                      VDD                VSS
===========================  =================  =================
Metal1 rail                  0.146 mA           0.148 mA
Rail stack to TopMetal1      0.175 mA           0.159 mA
Metal5 over the SRAMs        0.047 mA           0.048 mA
Metal5 in the core           below 1 pA         below 1 pA
TopMetal1                    0.386 mA           0.425 mA
===========================  =================  =================

The rail current is a third of the Metal1 limit (1 mA/um over 0.44 um). The
core's Metal5 straps carry no current, as the script's comment expects.

3 Floorplan and placement
=========================

The placed design's figures are given below, next to the placement that was
current before this change (an earlier netlist with the old grid). The cell
count is after placement and repair. No fill or tap cells exist at this stage.

=====================================  ======================  ======================
Item                                   Before                  This run
=====================================  ======================  ======================
Core                                   1,514.88 x 1,164.24 um  1,517.76 x 1,168.02 um
Die                                    1,534.08 x 1,186.92 um  1,536.96 x 1,190.70 um
Starting utilisation                   52.03%                  51.97%
Standard cells placed                  30,599                  30,791
Standard cell area                     539,425 um2             542,386 um2
SRAM area                              390,487 um2             390,487 um2
Utilisation after placement            52.7%                   52.6%
core_clk WNS at placement              +1.169 ns               +0.605 ns
=====================================  ======================  ======================

The cells of this run divide as follows (report_cell_usage): 4,940 scan
flip-flops (all sg13g2_sdfrbpq_1), 91 clock gates, 1,413 repair buffers, 2,734
inverters and 21,613 other combinational cells. check_placement and
report_check_types -violators list nothing.

4 Timing
========

Setup slack at the slow corner (1.08 V, 125 C) is given below for each path
group. The placement figures use placement parasitics, the global route ones
the scratch global route. Clocks are ideal and scan_en is held at 0 as the
functional SDC says.

==============  =========  ==================  ==================  =================
Group           Period     WNS at placement    TNS at placement    WNS after route
==============  =========  ==================  ==================  =================
core_clk        7.518 ns   +0.605 ns           0                   +0.048 ns
adc_clk         40 ns      +20.412 ns          0                   +20.409 ns
fab_clk         20 ns      +2.150 ns           0                   +2.134 ns
asynchronous               +3.157 ns           0                   +2.689 ns
path delay                 +5.501 ns           0                   +5.397 ns
==============  =========  ==================  ==================  =================

The three worst paths of each group at placement are listed below.

==============  ====================================  ============================================  ==========
Group           Startpoint                            Endpoint                                      Slack
==============  ====================================  ============================================  ==========
core_clk        u_search.u_sequencer.lane_first_reg   u_search.g_lane[5].u_lane.energy[19]_reg      +0.605 ns
core_clk        u_search.u_sequencer.lane_first_reg   u_search.g_lane[5].u_lane.energy[18]_reg      +0.696 ns
core_clk        u_search.u_sequencer.lane_first_reg   u_search.g_lane[5].u_lane.energy[17]_reg      +0.871 ns
adc_clk         adc_data[27]                          u_front_end.input_word[27]_reg                +20.412 ns
adc_clk         adc_data[55]                          u_front_end.input_word[55]_reg                +20.416 ns
adc_clk         adc_data[54]                          u_front_end.input_word[54]_reg                +20.418 ns
fab_clk         u_packet_buffer0.u_macro              ahb_hrdata[4]                                 +2.150 ns
fab_clk         u_packet_buffer0.u_macro              ahb_hrdata[7]                                 +2.167 ns
fab_clk         u_packet_buffer0.u_macro              ahb_hrdata[1]                                 +2.221 ns
asynchronous    u_core_reset_sync.reset_stage2_reg    u_search.count_value[7]_reg (recovery)        +3.157 ns
asynchronous    u_core_reset_sync.reset_stage2_reg    u_search.count_value[6]_reg (recovery)        +3.157 ns
asynchronous    u_core_reset_sync.reset_stage2_reg    u_search.count_value[5]_reg (recovery)        +3.157 ns
path delay      u_status_sync.core_snapshot[81]_reg   u_status_sync.fab_slot_end_reg                +5.501 ns
path delay      u_stream_fifo.storage[0][48]_reg      u_stream_fifo.read_data[48]_reg               +5.601 ns
path delay      u_stream_fifo.storage[4][38]_reg      u_stream_fifo.read_data[38]_reg               +5.748 ns
==============  ====================================  ============================================  ==========

The worst core_clk path spends 2.7 ns in a chain of sg13g2_buf_1 that
repair_design built for the fanout of lane_first_reg, one of them at 1.15 ns
of slew:

::

     3    0.059    0.378    0.559    0.559 ^ u_search.u_sequencer.lane_first_reg/Q (sg13g2_sdfrbpq_1)
     7    0.181    1.146    0.964    1.523 ^ place8034/X (sg13g2_buf_1)
     7    0.065    0.417    0.739    2.262 ^ place8031/X (sg13g2_buf_1)
     7    0.068    0.438    0.525    2.787 ^ place8030/X (sg13g2_buf_1)
     8    0.058    0.372    0.509    3.297 ^ place8029/X (sg13g2_buf_1)
   ...
                   0.061    0.000    6.324 v u_search.g_lane[5].u_lane.energy[19]_reg/D (sg13g2_sdfrbpq_1)
                                     0.605   slack (MET)

repair_timing leaves it because its slack is above the stage's 0.3 ns margin.
After global route the same path has 0.048 ns left.

5 Global route
==============

The scratch global route used the flow's layer adjustments (Metal2 0.65,
Metal3 0.5, Metal4 and Metal5 0.15). Its final report follows.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          126788         54221           42.77%             0 /  0 /  0
   Metal3          222021         75431           33.97%             0 /  0 /  0
   Metal4          314271         17645            5.61%             0 /  0 /  0
   Metal5          367581         12844            3.49%             0 /  0 /  0
   Total          1030661        160141           15.54%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1629417 um

No gcell overflowed after the router's three extra iterations, so the
congestion report is empty and no hot spot is named. Metal2 carries the most
demand.

6 Stage checks
==============

The floorplan stage now fails on an illegal macro, the grid stage on an
illegal macro or an unconnected supply, and the placement stage on any message
while its SDC is read, an illegal macro, an unconnected supply or an
unconstrained endpoint. In this run every stage passed. The endpoint check
excepted 9,880 pins, the open SCD and SCE pins of the 4,940 scan flip-flops,
which stitching connects after placement. No port was excepted, because the
SDC constrains the scan ports.

The first placement run with the checks failed them:

::

   FAIL endpoints          9642 unconstrained endpoints (238 open scan pins excepted)

The endpoints were the same open scan pins. Their instance names carry bus
indices, which odb keeps escaped and check_setup prints plain, so the lookup
missed them. The check now tries the escaped name too.

``make flow-selftest`` faults the placed database in memory, or a copy of the
SDC, and runs the checks each case names. Each case failed as expected, as
the table below shows.

=========================  ==================================================  ==========================================================
Case                       Fault                                               Failing lines
=========================  ==================================================  ==========================================================
flow_sdc_unmatched         mac_tready misspelled, a false path to a pin        ``port 'mac_tredy' not found``,
                           of no instance                                      ``pin 'u_deframer.no_such_reg/D' not found``,
                                                                               ``no valid objects specified for -to``
flow_unconstrained         output delays of the MAC stream removed             11 unconstrained endpoints, the sdc check passing
flow_macro_illegal         an SRAM 2 nm off grid, one onto its neighbour,      macro_grid, macro_overlap, macro_core, macro_fixed
                           one across the core edge, one left PLACED
flow_supply_unconnected    one cell's VDD pin disconnected, 56 rail stacks     supply_pins (1 of 61,600), grid_VDD and grid_VSS
                           and an SRAM's 123 VSS vias removed                  (PSM-0069)
=========================  ==================================================  ==========================================================

7 Not checked and weak points
=============================

* The IR figures rest on a rough activity with no clock tree, the typical
  corner only and feed points assumed at the platform's TopMetal2 pitch. They
  are estimates, not the sign-off figure, and the sign-off ir check was not run.
* No detailed route or DRC was run on the grid, so the Metal5 straps' spacing
  to signal wires and the stacks' cut rules are unchecked.
* The worst VSS drop sits at a rail end 57 um beyond its last stack at the east
  edge. The offset rule shortens rail ends on average, not the worst one.
* core_clk keeps 0.048 ns after global route. The buf_1 chain on lane_first_reg
  is the first thing to mend before the clock tree.
* The SDC check relies on the tool's messages. A query written with ``-quiet``
  that matches nothing, under a command that does not warn on an empty list,
  passes unseen.
* The endpoint check reads the functional SDC only. The shift SDC is not
  checked for unconstrained endpoints.
* ``signoff run --early`` was not run in this session.
