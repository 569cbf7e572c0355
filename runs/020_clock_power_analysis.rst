============================================
Run 020: clock power of release 1.1
============================================

1 What was run
==============

``scripts/clock_power.tcl`` measured the clock network of release 1.1's final
database (``build/eco1/flow/7_final.odb``, run 018) at the typical corner
(``sg13g2_stdcell_typ_1p20V_25C`` and the SRAMs' typical views) in mode
``func``, with the functional SDC read as after a tree. The runs below were
made. Each ran with at most four threads and took one to two minutes.

==============================================  =======================  ============================  ==============
Run                                             Parasitics               Activity                      Clock group
==============================================  =======================  ============================  ==============
``make clock-power`` (defaults)                 ``7_final_typ.spef``     sign-off whole run, two VCDs  7.1109 mW
Direct, sign-off's own extraction               sign-off typical SPEF    sign-off whole run            6.9694 mW
Reference mode, 1.1 on itself                   placement estimate       mapped from 1.1               7.2355 mW
Reference mode, 1.0 tree stage (``5_cts.odb``)  placement estimate       mapped from 1.1               7.1703 mW
``make selftest-clock-power``                   ``7_final_typ.spef``     one trunk gate removed        fails, as it must
==============================================  =======================  ============================  ==============

The whole-run activity is sign-off's annotation of run 018
(``activity/activity.tcl``), applied to each pin by name as sign-off applies
it. The windows are the VCDs ``idle.vcd`` (6,393 to 33,738 ns) and
``search.vcd`` (46,060 to 57,934 ns) of the workload on the 1.1 netlist, scope
``power_window_tb/bench/dut``. Each annotation covered 8,558 of 8,558 clock
pins.

2 Agreement with sign-off
=========================

With ``7_final_typ.spef`` the clock group comes to 7.1109 mW, 2.0% above
sign-off's 6.9694 mW, so the 1% agreement asked for is not met with that file.
The cause is the parasitics. Sign-off extracts its own SPEF with the kit's
OpenRCX rules and via resistances, and the flow's final stage extracts with
the platform's ``rcx_patterns.rules``. On the same database the flow's file
gives the nets below the five trunk gates about 14% more wire capacitance
(25.79 pF against 22.70 pF), which raises the switching part from 2.1227 to 2.2610 mW.
With sign-off's own typical SPEF the script gives 6.9694 mW, equal to
sign-off's figure to four digits, and 11.5999 mW for the block against 11.6196
mW. The remaining 0.02 mW is in the sequential and macro groups. Sign-off
rewrites the SRAMs' clocked output arcs as combinational in its copy of their
Liberty, and the largest differences are at the registers under the SRAM data
pins. The SDC barely moves the clock group: an exploratory run on sign-off's
SPEF gave 6.9694 mW with it and 6.9701 mW without it (and without the port
drivers).

3 Power by group
================

The groups are formed as sign-off forms them, on the flow's typical SPEF. The
table below gives the whole run and the two windows, in mW.

==============  =========  =========  =========  ==========  =========
Group           Instances  Whole run  Idle       Search      Sign-off
==============  =========  =========  =========  ==========  =========
Clock           1,780      7.1109     2.8129     14.8990     6.9694
Sequential      4,990      3.5711     0.9237     12.1171     3.5756
Combinational   206,780    0.9859     0.0429     3.2255      0.9496
Macro           6          0.1228     0.0007     8.0683      0.1250
Block                      11.7908    3.7803     38.3100     11.6196
==============  =========  =========  =========  ==========  =========

The combinational count includes fill and tap cells, which draw leakage only.

4 Power by clock and trunk gate
===============================

Each trunk gate's line holds the gate, every gate below it and their buffers.
The clock lines hold every domain of the clock and add up to the clock group.
Capacitance is of the nets that the domain's gate and buffers drive, on the
flow's typical SPEF.

===========  =====  =======  =====  ======  ========  =======  =======  ======  =======
Domain       Gates  Buffers  Flops  Macros  Wire pF   Pin pF   Whole    Idle    Search
===========  =====  =======  =====  ======  ========  =======  =======  ======  =======
front_end    9      253      738    0       4.907     6.591    0.3697   0.0008  0.4128
search       32     794      2737   4       15.905    21.082   1.1474   0.0031  11.5811
tracking     23     218      557    0       3.644     5.186    1.7852   0.0023  0.0048
deframer     9      67       130    2       1.002     1.475    0.6282   0.0021  0.0021
mac_stream   6      30       54     0       0.332     0.693    0.3015   0.0021  0.0021
core_clk     80     1284     3902   4                          6.1650   2.2356  13.9097
adc_clk      9      270      743    0                          0.4387   0.0697  0.4818
fab_clk      10     127      345    2                          0.5073   0.5076  0.5075
===========  =====  =======  =====  ======  ========  =======  =======  ======  =======

The ungated part of each clock, from the port to the trunk gates and to the
registers that no gate covers, is given below (whole run, mW).

============  =======  =====  ======  =====  ========  =======  ==========  =======
Clock         Buffers  Loads  Levels  Flops  Wire pF   Pin pF   Worst slew  Whole
============  =======  =====  ======  =====  ========  =======  ==========  =======
core_clk      73       8      17      92     2.147     1.516    117.9 ps    2.0068
adc_clk       17       2      15      5      0.126     0.295    60.7 ps     0.0690
fab_clk       41       3      10      39     0.732     0.845    47.3 ps     0.3896
============  =======  =====  ======  =====  ========  =======  ==========  =======

Every buffer that drives a net is ``sg13g2_buf_16`` (1,481 of them) except the
six ``sg13g2_buf_8`` clock splits. The 194 dummy loads, buffers and inverters
whose outputs drive nothing, are 136 ``buf_4``, 24 ``buf_16``, 29 ``inv_4``,
4 ``buf_8`` and one ``inv_8``. Below each trunk gate's own net the deepest
level is 10 (front end), 16 (search), 15 (tracking), 12 (deframer) and 9 (MAC
stream), and the ungated ``core_clk`` tree is 16 buffers deep with its dummy
loads at level 17.
The worst sink slew in any domain is 117.9 ps, in the ungated ``core_clk``
domain. The log of the default run lists each domain's buffers by master and
level, its sinks and its worst slew.

5 Registers clocked while their data is held
============================================

For each gate, the table below gives the registers it clocks directly, their
clock edges and output changes over the whole run, and the share of edges
that load an unchanged value. The largest groups come first. Gates below a
trunk gate carry their synthesized names.

=======================  ===========  =========  ==============  ===============  =========
Gate                     Under        Registers  Edges, MHz      Changes, MHz     Unchanged
=======================  ===========  =========  ==============  ===============  =========
``_42714_``              search       640        735.5           189.7            74.2%
``_42702_``              search       576        5,945.6         1,512.8          74.6%
``_42701_``              search       256        2,643.8         1,323.4          49.9%
``u_search_gate``        core_clk     230        3,980.1         430.3            89.2%
``u_fe_gate``            adc_clk      226        5,061.8         2,419.8          52.2%
``_42733_``              search       216        248.2           38.2             84.6%
``_42729_``              search       168        27.6            7.9              71.2%
ungated                  core_clk     92         12,237.3        266.7            97.8%
``_42758_``              core_clk     83         684.6           0.1              99.98%
``_42759_``              fab_clk      82         676.3           0.1              99.98%
=======================  ===========  =========  ==============  ===============  =========

The 92 ungated ``core_clk`` registers and the two groups of 83 and 82, whose
outputs change at about 0.1 MHz in all, are the strongest candidates for an enable in a later
release. The rates are sums over the registers, so 133 MHz a register is an
ungated ``core_clk`` flip-flop.

6 Where the 6.97 mW goes
========================

Sign-off's instance figures for the same run split the clock group as
follows. The 35 ``clkbuf`` buffers, 28 delay buffers and the root buffer of
the ungated ``core_clk`` tree toggle at the full 266 million transitions a
second in every state, and draw 1.88 mW, 27% of the clock group, of which 0.70
mW is delay buffers. The ungated ``core_clk`` domain measures 2.01 mW, which is also
71% of the clock's 2.81 mW in the idle window. The 155 delay buffers behind
gates and on the other clocks draw 1.38 mW. The 920 other ``buf_16`` tree
buffers behind gates draw 2.17 mW, the 307 leaf buffers 0.74 mW, the 194 dummy
loads 0.17 mW and the 99 gates 0.16 mW. Of the trunk gates, tracking (1.79
mW) draws more than search (1.15 mW) over the whole run, and almost nothing in
either window, so its branch runs mostly outside them.

7 Fixes and their expected savings
==================================

The savings below are estimates for the whole run at the typical corner. Each
is computed from sign-off's instance powers of run 018 and the per-pin
densities of its annotation, with the Liberty figures of the typical corner:
internal energy per output transition of about 0.075 pJ (``buf_16``), 0.038 pJ
(``buf_8``) and 0.019 pJ (``buf_4``) over the loads of the tree, and input
capacitance of 17.05, 8.57 and 3.70 fF. A removed or smaller input saves
half its capacitance times the square of 1.2 V at the density of the net
that drives it. The fixes overlap, so the savings do not add. No tree was
built for them and no slew, skew or hold figure was computed for them.

======================================================  ===========  ==============================================
Fix                                                     Saving, mW   How it was computed
======================================================  ===========  ==============================================
Dummy loads removed (194)                               0.20         their 0.169 mW plus 0.026 mW of input charge
Delay buffers removed (183)                             up to 1.88   internal 1.607 mW plus input charge 0.272 mW;
                                                                     their output nets (0.474 mW) are kept
Of those, the 28 on the ungated ``core_clk`` trunk      0.63         internal 0.540 mW plus input charge 0.091 mW
Leaf buffers ``buf_16`` to ``buf_4`` (307)              0.45         75% of 0.507 mW internal plus 78% of
                                                                     0.086 mW input charge
Other tree buffers ``buf_16`` to ``buf_8`` (977)        up to 1.32   50% of 2.270 mW internal plus 50% of
                                                                     0.383 mW input charge
Fewer buffers at eight sinks a net                      see below    813 buffers at fanout 8 against 1,487 now
======================================================  ===========  ==============================================

At fanout 8 the domains need about 813 driving buffers (the sum over domains
of ceil(S/8), ceil(S/64) and so on, without levels added for distance or
slew), where 1,487 drive nets now. Of the 674 in excess, 183 are delay buffers
counted above. The remaining 491 at the 2.4 uW mean of a gated ``clkbuf``
would save about 1.2 mW, in part the same power as the resizing. On the
ungated ``core_clk`` trunk the same count gives 26 buffers for the 118 that
drive nets on the three clocks' ungated parts now.

The leaf resizing rests on the load of eight flip-flop clock pins and a short
wire, about 30 to 50 fF on the measured leaf nets, where ``buf_4`` is characterized up to
1.2 pF. Its slew against the 150 ps limit at the registers was not computed.
Delay buffers that hold port registers within the sign-off window of their
clock's mean arrival must stay, so the delay-buffer saving is an upper bound.

8 Reference mode
================

The reference mode maps each gate of a new database to the 1.1 gate with the
largest overlap of register and macro names below it, and fails under an
overlap of 0.5. On 1.1's own database every one of 99 gates matched itself
with overlap 1.000, and the clock group came to 7.2355 mW on placement
parasitics, 3.8% above sign-off's figure. On 1.0's tree-stage database
``build/flow/5_cts.odb`` all 99 gates matched 1.1 gates of the same name with
overlap 1.000, the network has the same 1,284 ``core_clk`` buffers and 3,897
of 3,902 flip-flops, and the clock group came to 7.1703 mW. Release 1.3's
tree-stage databases (run record 021) come from 1.1's synthesis, whose gate
names differ from those of 1.0's synthesis that 1.1's layout carries. There
every one of the 99 gates matched a 1.1 gate by its registers.

9 Self-test
===========

``make selftest-clock-power`` removes the four annotations of
``u_track_gate.u_gate`` from a copy of the activity. The script then fails:

::

   mutate: 4 annotations of u_track_gate.u_gate removed
   clock_power FAIL (u_track_gate.u_gate/GCLK has no activity in clock_power_activity.tcl)
   PASS selftest clock_power: the script failed on tests/cases/target_clock_power

10 Not run or not checked
=========================

* No idle or search window in reference mode; the windows are read only on
  the database whose netlist wrote the VCDs.
* The 95% coverage failure and the 1% sum failure were not provoked by a
  case; only the missing gate annotation was.
* No fix above was built, timed or measured in this run. Run record 021
  builds them.
* The flow's typical SPEF and sign-off's differ by 2.0% on the clock group;
  which one is right was not judged.
