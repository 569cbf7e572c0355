==================
bbrx design review
==================

1 Findings
==========

The plan of the receiver was reviewed against the requirements before design
work started. Every finding was shown with a concrete failing case, worked
through the plan step by step. Findings R1 to R11 changed the plan, and the
receiver specification describes the design as fixed. R12 led to no change,
for the reason given. A second review worked the resets and the arming of a
slot through the design and gave R13 to R18. R13, R15, R16 and R18 changed the
design, R14 corrected a figure of the specification, and R17 led to no change
because the design already holds.

Release 1.1 changes the status crossing as a functional ECO (specification
section 4.13). R19 is the fault that the ECO fixes. Before the RTL patch, the
proposed change was reviewed against specification sections 4.13 and 5.3
alone, independently of its design. Core resets of 0.1 to 100 ns at every
phase and point of the round trip, a fabric reset at the same time, power-on
in six orders, a command in flight and a second core reset during the
recovery were worked in simulations of the patched module with a
metastability model. That review gave R20 to R23. R20 and R21 changed the fix from an
8-cycle to a 16-cycle hold, and R22 and R23 changed the documents and the
code comment.

Release 1.2 replaces the timing models of the hand-off. R24 is the fault of
1.1's models that it fixes. The first version of the new models was reviewed
by timing its test top under other conditions at the block's pins than those
of the measurement, on both sides of the model check, which gave R25 to R28.

Release 1.3 is a new layout of release 1.1's function that recovers clock
power (specification section 5.5). Its plan was reviewed by reading, against
the requirements, before any layout, and gave R29 to R33, which changed the
plan, the sign-off limits and the work asked for. Once the clock tree stage
was written, a second review worked concrete cases through the stage script
on its tree-stage databases and on release 1.1's final database: the core's
worst paths and their skew, port registers against their clock's mean at each
corner, clock slew, insertion delay, hold buffers, the idle ratio, the SRAM
clock pins and the fanout limit. It gave R34 to R42.

The findings are listed in the table below with the test or run that covers
each. A bench run is named by its ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - Slot control drove the front-end clock gate on ``adc_clk`` straight
       from ``core_clk``. A slot start that lands in the gate's enable window,
       about 0.1 ns of the 40 ns period, cuts a runt pulse on the front-end
       clock and corrupts the input register and the FIFO write pointer. The
       crossing was not listed.
     - Fixed. ``fe_run`` passes a two-stage synchroniser and an enable
       register on the free-running ``adc_clk`` beside the gate at the west
       edge, and is listed as a crossing. The front end opens two to three
       chips after the core side.
     - Bench run ``slot_phases`` (slot starts at many phases of ``adc_clk``).
       Sign-off check crossings.
   * - R2
     - high
     - Buffer events were toggles. A core reset with the toggle at 1 made a
       false packet event. A packet that completed during a fabric reset made
       no event, so its buffer was never released and a later packet was
       delivered from the wrong buffer.
     - Fixed. Each buffer has a four-phase handshake of levels, full from the
       core and release from the fabric. The fabric side reads the full flags
       afresh after its reset and ignores them while the core is in reset.
       Each frame carries a sequence number.
     - Bench run ``resets`` (each reset alone in mid-traffic, with the three
       buffer cases).
   * - R3
     - high
     - A converter reset in mid-packet left 20 bytes open, and the next packet
       was appended with ``mac_tuser`` 1. An overflow under ``mac_tready`` low
       lost bytes and still ended with ``mac_tuser`` 1. An abort withdrew
       ``mac_tvalid`` before the handshake. A packet that ended with
       ``mac_tready`` low left ``mac_tvalid`` high under a stopped clock, so
       one byte was repeated when ``mac_tready`` rose.
     - Fixed. A packet that cannot complete is closed by one beat with
       ``mac_tlast`` 1 and ``mac_tuser`` 0. An offered beat is held until
       taken. One FIFO entry is kept for the closing beat, overflows are
       counted, and the MAC stream FIFO is clocked while it holds a byte.
     - Bench runs ``mac_backpressure`` (``mac_tready`` low across a re-arm, a
       core reset in mid-packet, an overflow, an abort and a slot timeout in
       mid-packet) and ``resets`` (converter reset in mid-packet). The
       testbench's valid/ready assertions hold an offered beat and keep
       ``mac_tuser`` off beats that are not last, in every run.
   * - R4
     - high
     - ``fab_rst_n`` was released at edge 0 and a write started in cycle 1. A
       synchronised reset was still low at edge 2, so the address phase was
       lost and the write completed OKAY with no effect.
     - Fixed. ``fab_rst_n`` is released on a ``fab_clk`` edge, as AHB-Lite
       defines, and is used directly by the slave. Its recovery and removal
       are timed within the AHB budget, under which the limits list it.
     - Bench run ``resets`` (an access in the first cycle after each reset).
       Sign-off check timing.
   * - R5
     - high
     - A noise peak in window 1 started tracking at 3,552 cycles. No
       start-of-frame came, and the receiver stayed in tracking with every
       trunk gate open. At 24 correlators the result of window 2 came after
       the preamble.
     - Fixed. A start-of-frame deadline stops tracking and searches again
       while the slot has window results left, and otherwise ends the slot. A
       slot-length timer ends the slot from any state, a result later than a
       programmed symbol is dropped, and the window count is capped for each
       size.
     - Bench runs ``noise_only`` (no peak, and a noise peak at a low
       threshold ended by the start-of-frame deadline), ``late_preamble``
       (second window, deadlines before and after the delimiter, latest
       symbol) and ``mac_backpressure`` (slot timeout in mid-packet). That
       the trunk gates close is not visible at the ports; the idle-power
       script shows it (runs 008 and 009, 12.05% and 12.20% of search power).
   * - R6
     - high
     - Found phase 7 put the late tap at phase 9, which is phase 1 of the next
       chip. An eight-phase select took phase 1 of the same chip, 6/8 chip
       early, so the DLL stepped the wrong way and lock was lost. Half the
       found phases and every step from phase 7 to 0 under clock drift fail in
       this way.
     - Fixed. Tracking keeps the previous, current and next chip words and
       selects over 24 phases. A step across a chip boundary moves the chip
       counter in the same cycle.
     - Bench runs ``phases`` (found phases 0 to 7) and ``drift`` (50 ppm, the
       prompt crossing a chip boundary).
   * - R7
     - medium
     - A search (1,984 cycles at 32 correlators) is longer than a capture
       (1,319 cycles). Capturing one bank while the other is replayed fails
       from window 3 on, and the plan gave no schedule.
     - Fixed. The reads of the windows run back to back, and the result of
       window n is ready about 1,319 + S + (n - 1) x P x 248 cycles after the
       slot start (specification, section 4.8). Capture pauses while no bank
       is free, and the chip counter keeps running.
     - The model's window schedule (``python3 model/demo.py``). Bench runs
       ``late_preamble`` (second window) and ``workload``.
   * - R8
     - medium
     - Offset 0 summed eight symbols and offsets 1 to 30 seven, so noise peaks
       gathered at offset 0 (7.5% of trials against 3.2%). Offsets of 31 and
       above from the last pass aliased, 33 becoming 1 instead of 2.
     - Fixed. Every hypothesis sums exactly seven symbols, and offsets of 31
       and above are masked from the pick.
     - The model's demo (``python3 model/demo.py``) checks its search
       against a pass-by-pass search with masking at every size, with peaks
       at offsets 0 and 30 and at the pass boundaries. Bench run
       ``noise_only``. Bench runs ``cfo_minus100``, ``cfo_plus100``,
       ``phases`` and ``late_preamble`` compare the peak with the model, and
       ``phases`` checks window-1 peaks at offsets 0, 3, 4 and 30 against the
       bench's own search reference.
   * - R9
     - medium
     - The plan mirrored the packet buffers. Their pins, all on the bottom
       edge in R0, would then face the die edge, 137 um of Metal1 to Metal4
       blockage away from the AHB slave.
     - Fixed. The packet buffers are unrotated (R0), with their pins facing
       the AHB slave. Metal5 is the only signal layer over a macro and runs
       east to west.
     - CI floorplan check of each macro's orientation and pin edge
       (``scripts/check_floorplan.tcl``, run by ``make check-floorplan``).
   * - R10
     - medium
     - The north edge holds 2 x 702.8 um of packet buffers, their halos and
       89 AHB pins. With the core width taken from the area, a cell area 4.7%
       below the estimate gives a core 1,488 um wide with no room for the
       pins.
     - Fixed. The core is at least 1,490 um wide, and the height follows the
       52% rule.
     - CI floorplan check of the core width. Run records 001 (first
       placement) and 002 (sizing) give the measured cell area and the
       outline.
   * - R11
     - medium
     - At 48 correlators six passes take 1,488 cycles against a goal of
       1,536. A picker that compares one energy a cycle after the last pass
       ends at 1,542 cycles, 257 a pass.
     - Fixed. The picker keeps a running maximum as each lane finishes a
       hypothesis, so the search ends within 5 + R cycles and the lane
       latency after the last read.
     - Bench run ``workload`` (search cycles and passes) against the
       sign-off goals of 256 cycles a pass and 2,800 a search, at the size
       built. Other sizes by the derivation in the receiver specification,
       section 4.8.
   * - R12
     - medium
     - The size limit of 62,000 cells lets the size check pass up to 93,000
       synthesised cells, three times the planned size. The insertion cap
       could have been a sign-off goal on the command's clock latency.
     - No change. The limit is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The planned 31,000
       placed cells are held by the sizing rule and the project's own count.
       The command's clock latency counts registers only, not the SRAM clock
       pins, so the project measures the cap over every sink.
     - Run record 002 (sizing). The project's own insertion-delay script
       (runs 008 and 009, 2.358 and 2.241 ns over every sink).
   * - R13
     - high
     - A core reset in mid-packet withdrew the offered beat with no closing
       beat. A MAC that was not reset with the block kept the packet open and
       joined its bytes to the next packet.
     - Fixed. Every core reset leaves one closing beat in the MAC stream FIFO.
       ``mac_tvalid`` stays 0 until the reset synchroniser releases the logic,
       and the MAC ignores a closing beat with no packet open.
     - Bench run ``core_reset_mid_packet``.
   * - R14
     - medium
     - The result of window 2 at 32 correlators was said to be always
       rejected. It lands in symbol 32 and is accepted, since the test is
       ``symbol_count`` at most the latest symbol. The specification's "at
       least 8 symbols of preamble" was wrong, because it leaves about 7.4.
     - The figure is corrected in the receiver specification, section 4.8. No
       limit is eased.
     - Bench runs ``window2_cfo_plus100`` and ``window2_cfo_minus100``, window
       1 blanked.
   * - R15
     - high
     - A core reset shorter than about two ``fab_clk`` cycles passed without an
       ERROR window, and one overlapped by a fabric reset left no trace.
       Software could accept a packet read across the reset, or drop a new one
       whose restarted sequence number matched its last.
     - Fixed. A core-reset mark rides in every status snapshot and sets
       IRQ_STATUS[3], which no fabric reset clears. Software checks it after a
       packet's last word.
     - Bench run ``core_reset_sticky``.
   * - R16
     - medium
     - A data read of a buffer that was not shown full got OKAY with 0, so a
       packet discarded by a core reset while it was read went on reading as
       zeros.
     - Fixed. Such a read gets the ERROR response, decided in the address
       phase, and the SRAM is not read.
     - Bench run ``core_reset_sticky``. Bench run ``ahb`` (reads of
       buffers that are not full).
   * - R17
     - medium
     - A fabric reset during an ARM handshake was said to let the core take
       reset values or a mixture of two configurations.
     - No change. The snapshot register has no reset and changes only at the
       edge that ends a CTRL write, so the command runs completely with its
       own snapshot or not at all.
     - Bench run ``fab_reset_arm_sweep``.
   * - R18
     - medium
     - A fabric reset after the ARM request had passed its synchroniser left
       busy at 0 while the core was armed, so software sent a second ARM. The
       core ignored it but took its configuration into the running slot.
     - Fixed. An ARM that reaches the core while it is not idle is refused,
       acknowledged and changes nothing. STATUS[9] shows the refusal.
     - Bench run ``arm_refused``.
   * - R19
     - medium
     - A core reset shorter than about 35 ns that cut a status handshake let
       the core load its first snapshot, at the fourth ``core_clk`` edge after
       the release, while the fabric was still taking the old one, so one
       status copy could mix fields. A reset shorter than about one
       ``fab_clk`` period could pass the core-alive synchroniser unseen, and
       the first snapshot's slot count of 0 then set the slot-end flag with
       no slot ended.
     - Fixed in release 1.1. The core holds alive low and launches no
       snapshot for 16 ``core_clk`` cycles after the reset (section 4.13).
     - Bench run ``core_reset_sweep`` (fails on the 1.0 RTL), and
       ``make crossing-check``, which asserts the snapshot's stability
       window in RTL.
   * - R20
     - medium
     - A command in flight at a short core reset left CTRL busy at 1 for six
       ``fab_clk`` cycles after core ready returned, because the first
       snapshot after the reset still carried the acknowledge of the cut
       command. An ARM written then was ignored. With the 8-cycle hold it
       happened in about one reset in 20, as in 1.0.
     - Fixed. The hold is 16 cycles, so the fabric has dropped the request
       and the core has seen it low before the first snapshot leaves.
     - Bench run ``core_reset_command`` (fails on the 1.0 RTL and on the 8-cycle hold).
   * - R21
     - low
     - The 8-cycle hold relied on the request and seen-request wires taking
       less than about 20 ns together, while section 8.3 allowed each
       crossing up to its destination period. With 16.5 ns and 7.5 ns wires
       a 0.5 ns reset slipped the handshake by one and gave unsafe captures.
     - Fixed. Section 8.3 gives the constraints' bound of one ``core_clk``
       period in both directions, the hold rests on it with margin, and the
       16-cycle hold also passed with 19.9 ns wires in the review's model.
     - Sign-off checks slack and crossings on the routed netlist.
   * - R22
     - low
     - The documents gave 1.0's core-ready timing and said that a short core
       reset could pass without an ERROR window.
     - Fixed in specification 4.13, 5.3, 8.3 and 11 and interface 5.7 and 11.
     - Bench run ``core_reset_ready``.
   * - R23
     - low
     - The patch's comment derived the bound in five sentences.
     - Fixed. The comment gives the action and the reason, and the
       derivation is a table in section 4.13.
     - None, style is not tested.
   * - R24
     - high
     - Release 1.1's models were nominal and held only the latest
       clock-to-output of each output. Read under the chip's derates, the
       hold slack at ``ahb_hrdata[1]`` was 5.474 ns above flat timing and
       the ``mac_tready`` setup slack 0.223 ns above, at the slow corner, and
       the chip had no rule for the asynchronous resets.
     - Fixed in release 1.2. Early and late models with the block's OCV, and
       the rules of integration notes section 11.1.
     - ``make check-model``, and ``make check-model-1v1``, which must fail
       on 1.1's models.
   * - R25
     - high
     - Arcs measured at the clock pin slew of ``sg13g2_buf_4`` only. At a
       0.30 ns clock slew 169 of 340 checks were up to 86 ps optimistic at
       the slow corner, and at 0.15 ns up to 36 ps on hold at the fast
       corner.
     - Fixed. Every arc is a table over the clock pin slew, with
       ``max_transition`` of 0.35 ns on the clock pins.
     - ``make check-model``, weak condition (0.30 ns).
   * - R26
     - medium
     - Setup and hold arcs measured at one data pin slew. Data pins driven
       by ``sg13g2_buf_1`` made 30 setup checks up to 84 ps optimistic
       (``fab_rst_n``).
     - Fixed. Setup, hold and recovery arcs are tables over the data pin
       slew too, with ``max_transition`` of 0.50 ns.
     - ``make check-model``, weak condition (``sg13g2_buf_1``).
   * - R27
     - medium
     - Outputs had no load limit, and a load on the port leaves out the port
       wire's resistance into it: ``ahb_hrdata`` setup was 20 ps optimistic
       at 0.3 pF and 37 ps at 0.5 pF.
     - Fixed. ``max_capacitance`` of 0.2 pF, where the outputs agree within
       5 ps.
     - ``make check-model``, weak condition (0.2 pF).
   * - R28
     - low
     - The clock tree arcs copied from ``write_timing_model`` did not match
       the register arrivals (``adc_clk``: a maximum of 1.426 ns against a
       mean of 1.438 ns).
     - Fixed. They are measured over every sink, SRAM clock pins included.
     - None; they enter no timing check.
   * - R29
     - high
     - The power measurement of release 1.3 set the run, mode and corner but
       no window. A window from ``idle_start_ns`` to ``idle_end_ns`` measures
       6,393 to 33,738 ns of a 585,000 ns run, where the standard cells draw
       3.81 mW and the SRAMs almost nothing, so both goals pass on 1.1's tree
       unchanged.
     - Fixed. The limits measure from 0 ns and add a goal of at least
       584,000 ns for ``workload_ns``, so the whole run is measured.
     - Sign-off goals on ``bbrx-lp``.
   * - R30
     - high
     - An RTL change in 1.3 changes the mutant draw. Release 1.1 catches 26
       of 30 against a bar of 26, and the bench, which is frozen with 1.1's,
       cannot gain the test that would catch a new survivor.
     - Fixed. No RTL change in 1.3. The function is 1.1's sources exactly,
       so the draw and the bench are 1.1's. Waste that only the RTL can
       remove is recorded for a later release (run record 020, section 5).
     - Sign-off mutants on ``bbrx-lp`` at ``--release``.
   * - R31
     - high
     - Removing the padding of gated branches moves the MAC stream and
       deframer port registers early. At 1.3 ns against a ``core_clk`` mean
       of 1.951 ns they are 0.65 ns from the mean, beyond the 0.5 ns that
       sign-off allows registers on port paths. The core scan chains' end
       flip-flops count too, since ``scan_in`` and ``scan_out`` have
       ``func`` budgets.
     - Fixed. Port registers are balanced to their clock's mean within the
       sign-off window at every corner, not to the deepest branch
       (specification section 5.5).
     - Sign-off clocks check on ``bbrx-lp``. The tree stage fails on a port
       register beyond the window. Port-register skew in run record 021.
   * - R32
     - medium
     - A power goal that stays missed is listed as pending, so sign-off ends
       SIGNOFF OPEN and ``--release`` fails. A request that always asks for
       SIGNOFF PASS and ``--release`` could then never close.
     - Fixed. On that path the level ends SIGNOFF OPEN with only the power
       rows, no ``--release`` is run, and the README says that 1.3 is not
       signed off.
     - README status and run record 021.
   * - R33
     - medium
     - A ``[frozen]`` table with ``ports``, ``pins``, ``pin_order`` and
       ``outline`` compares signal terminals only. A grid moved by one pitch
       on TopMetal1, or bank 1 moved by 20 um, passes, and ``placement``
       cannot be kept on a fresh layout.
     - Fixed. The table holds TopMetal1, which only the grid uses, and
       ``scripts/compare_release.tcl`` compares the SRAM origins and
       orientations and the abstract with 1.1's.
     - Sign-off frozen check on ``bbrx-lp``. ``make compare-release``, and
       ``make compare-release-selftest``, which must fail on a copy with
       bank 1 moved by 20 um and ``adc_clk`` one track off.
   * - R34
     - high
     - The port-register balance did not converge and then stopped with
       EST-0104. A pad at a domain's root renames the net below the root
       buffer, so the test that skipped registers of a padded domain never
       matched. The MAC stream's 34 port registers got a pad each on top of
       the domain's, and reached +0.377 ns by pass 7.
     - Fixed. A domain is known by its root buffer, every root is read
       before any change of a pass, and the stage fails if a port register
       ends beyond sign-off's window at the slow or fast corner.
     - Tree stage of run 021 (pass lines and the final window lines).
   * - R35
     - high
     - The four MAC stream gates enabled from ``mac_tready`` and two
       ``fab_clk`` gates were balanced as port registers, since their enable
       pin ends a port path. ``_42565_`` was padded in every pass, from
       -1.179 to -0.321 ns, and delayed every register below it.
     - Fixed. Only register clock pins count, as sign-off counts them:
       clock gates and SRAMs are no sinks of the mean.
     - Tree stage of run 021.
   * - R36
     - high
     - The search for registers on output paths kept only the worst
       startpoint of each output, and found 169 ``fab_clk`` port registers of
       250. ``u_status_sync.fab_core_ready_reg``, which feeds
       ``ahb_hrdata[0]``, was left at -0.653 ns against a window of 0.6 ns.
     - Fixed. Every startpoint of each output is read (up to 1,000 a port).
     - Tree stage of run 021 (250 ``fab_clk`` port registers). Sign-off
       clocks check.
   * - R37
     - medium
     - The balance took each register's late arrival against sign-off's
       mean, which is midway between early and late, so every offset was
       about 5% of the latency too late (+0.593 against +0.471 ns for
       ``sum_i[8]_reg``).
     - Fixed. Offsets are taken as sign-off takes them, midway, at the slow
       and fast corners.
     - Tree stage of run 021.
   * - R38
     - high
     - Seven clock pins were above 150 ps at the typical corner, among them
       ``u_packet_buffer0.u_macro/A_CLK`` at 276.6 ps, two bank clock pins
       and the trunk-gate enable registers at 170.8 ps. Nothing in the
       stage looked at clock slew.
     - Fixed. After the balance, each sink above 150 ps at the slow corner
       gets its driver one size up, or a buffer of its own where the driver
       is a gate or a drive-16 buffer.
     - Sign-off clocks check on ``bbrx-lp`` (clock-pin slew at typical).
   * - R39
     - medium
     - The core reset synchroniser's registers were balanced as port
       registers although ``core_rst_n`` has a bound and no budget. The
       whole ungated ``core_clk`` domain was padded twice, and the skew of
       ``u_stream_fifo.read_valid_reg`` to the tracking phase loop grew from
       -0.835 to -1.017 ns.
     - Fixed. Only ports with a budget count. The asynchronous resets and
       the mode ports are left out.
     - Tree stage of run 021.
   * - R40
     - medium
     - The latest ``core_clk`` sink was 2.549 to 2.620 ns at the tree stage
       against the cap of 2.7 ns, and the stage had no insertion check.
     - Fixed. The tree stage fails when any ``core_clk`` sink, SRAM clock
       pins included, is later than 2.7 ns at the slow corner. Release 1.0's
       routed tree came within 0.03 ns of its tree stage.
     - Tree stage of run 021. ``make lp-targets`` (insertion delay).
   * - R41
     - medium
     - A hold miss of -0.067 ns on ``u_deframer.buffer_address[5]_reg`` to
       ``u_packet_buffer1.u_macro/A_ADDR[5]`` was left at the end of the tree
       stage. Slew repair had put a buffer into the path after hold repair.
     - Fixed. Hold is repaired once more after slew repair.
     - Tree stage of run 021 (worst hold slack).
   * - R42
     - low
     - Spare flip-flops start chains 3 and 4, so they are port registers, at
       -0.54 ns at the slow corner. Spares spread over the die on the search
       gate's tree raised one sink's slew to 157.5 ps at typical.
     - Partly fixed. The balance pads them like other early registers, and
       the slew pass covers them. The chain order stays 1.0's stitching,
       which release 1.0 shares and must rebuild unchanged.
     - Tree stage of run 021.

2 Release 1.4 plan
==================

Release 1.4 changes the function of release 1.3 in metal alone. A frame that
completes with a bad CRC in a packet buffer is no longer committed, and ID
gains a revision field (specification sections 4.10, 4.12 and 5.8). The plan
was reviewed by reading, against the requirements, before the RTL patch, the
bench patch and the layout stage were written, and it was corrected for each
finding. The four findings are R18 to R21 of the plan review. They are listed
here as R43 to R46, in the same order, because this table already uses R18 to
R21. The findings are given in the table below with the test or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R43
     - high
     - A bad frame in a buffer was not committed but still took a sequence
       number. Software reads and releases sequence 5, the next 15 frames
       fail their CRC and take 6 to 15 and 0 to 4, and the next good frame
       takes 5. Software's duplicate rule (interface section 7) drops it as
       shown twice. A gap in the sequence also no longer meant a frame lost
       to an overrun (interface section 5.9).
     - Fixed. A frame takes a sequence number when it is committed or when
       it completes after finding both buffers full. A bad frame in a buffer
       takes none (specification section 4.10).
     - Bench runs ``bad_run`` (a good frame read and released, 15 bad frames
       with both buffers free and the next good frame carrying the number
       after it, then 17 bad frames with buffer 0 held and the next good
       frame in buffer 1 with the next number and no overrun) and
       ``bad_then_good`` (bad frames between good ones with and without a
       release, and with both buffers full a bad frame that completes and
       takes a number and one aborted that takes none). Every run of bad
       frames checks that no number read equals the one read before it.
   * - R44
     - high
     - The release bar of 26 of 30 mutants is met by release 1.1's draw with
       no margin, and changed source lines are drawn again. Once every full
       buffer holds a good CRC, a mutant that holds a CRC-good register at 1
       (the deframer's commit copy, the ownership logic's register or the
       register file's copy) changes nothing at the ports. No test can catch
       it, so ``--release`` fails.
     - Fixed. The CRC-good bit reads from full and the RTL drops its
       storage, so no logic is left that the ports cannot show
       (specification section 4.12). Mutants run on the patched RTL and
       bench before any layout work, and each survivor gets a better test.
     - Sign-off mutants on ``bbrx-eco2``, in CI and at ``--release``. Runs
       025 and 026 catch 27 of 30 over all modules and 17 of 20 in control
       logic, against bars of 26 and 14. Each of the six survivors also
       survives release 1.1's draw, and specification section 10 gives why
       none changes a port. ``--release`` has not been run on ``bbrx-eco2``.
   * - R45
     - medium
     - The bench checks ID against 0xBB01_0020 in four places: a plain read,
       a read after a write to ID, a byte read and a halfword read. Release
       1.4 reads 0xBB01_0120, so the ``ahb`` run, the gate-level simulation
       and the mutant check fail.
     - Fixed. The bench patch changes every ID check to 0xBB01_0120, and the
       checks then also catch mutants on the revision field.
     - Bench runs ``ahb`` (ID at reset, after a write, in a byte read and in
       a halfword read), ``resets``, ``core_reset_mid_packet`` and
       ``core_reset_sticky`` (ID read while the core is in reset), with
       ``eco/eco2_bench.patch`` applied.
   * - R46
     - medium
     - The plan said that a bad frame's bytes could not be read. A bad frame
       with LEN 200 followed by a good frame with LEN 10 in the same buffer
       leaves the bad frame's bytes 13 to 202 readable past the good frame's
       end, since a full buffer reads at any offset.
     - Fixed in the documents. The bytes past LEN + 3 of a committed frame
       may hold an uncommitted frame's bytes, as they may hold any earlier
       frame's (interface section 4.3).
     - Bench run ``bad_then_good`` (a good frame with LEN 0 committed to the
       buffer that a bad frame with LEN 12 used, whose bytes 3 to 14 read as
       the bad frame's).

3 Review of the release 1.4 change
==================================

Once the RTL patch, the documents and the layout stage were written, the
change was reviewed apart from their writing. Concrete cases were worked
through the RTL patch, the documents and the layout change table, by
reading and with a scratch simulation of the deframer and the buffer owner
and a scan shift simulation of a patched copy of release 1.3's netlist. The
review did not run the sign-off command, the bench, the mutants or any
timing. It gave R47 to R52. R47 changed the layout change table and the
stage, and R48 to R52 changed the documents only. R48 holds for every
release, since a frame lost to an overrun takes a number in every release.
R53 was found later, when the survivors of release 1.4's mutant draw were
read, and is added to the same table.

The review also named two risks without a failing case. The changed line of
the buffer owner that gates the commit keeps the term that the buffer is not
already full, which cannot change the result, so a mutant on it survives
unless the mutant tool's proof decides it (R44). The draw of runs 025 and 026
takes no mutant on that term. The ID read path through the new gates was
not timed by the review. The sign-off timing of ``bbrx-eco2`` covers it and
passed in run 026. The findings are given in the table below with the test
or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R47
     - high
     - The layout change table moved the input of hold buffer ``hold11885``
       from ``commit_valid`` to the new AND of ``commit_valid`` and
       ``frame_crc_good``. That buffer drives buffer 1's commit gate
       (``_40904_/B``) and also starts the hold-buffer chain into
       ``u_deframer.frame_crc_good_reg/SCD``, which follows
       ``u_deframer.commit_valid_reg`` on chain 5. In shift the register then
       loads the AND of the two, and once it holds 0 every later bit of
       chain 5 reads 0. The scan shift simulation of the patched copy failed
       chain 5 with 424 mismatches in 840 bits, and the other seven chains
       passed. The equivalence check compares with ``scan_en`` at 0 and
       cannot see it.
     - Fixed. Buffer 1's commit gate (``_40904_/B``) takes the new AND, and
       ``hold11885`` stays on ``commit_valid``, so the scan path is
       unchanged. The stage now stops when a moved pin leads to a scan input
       (``SCD`` or ``SCE``) through combinational cells.
     - The stage's scan-input stop in ``flow/eco2.tcl``.
       ``make eco2-scan-shift``, run by ``make signoff``, shifts all 8
       chains of the final netlist, and in run 026 every chain passed
       without a mismatch.
   * - R48
     - medium
     - Buffer 0 holds sequence 8 and buffer 1 holds 9, and software has read
       both but released neither. The next 15 frames find both buffers full
       and take 10 to 15 and 0 to 8. After the releases the next good frame
       carries 9, the number read last, and the duplicate rule drops it.
       With 16 lost frames it carries 10 and no gap shows. The documents
       said that a gap means exactly the frames lost to an overrun and that
       no run of bad frames can bring the number back.
     - Fixed in the documents (interface sections 5.9 and 7, specification
       section 4.10). Numbers are modulo 16, a gap counts the frames lost to
       an overrun only while fewer than 16 are lost, and only bad frames
       that find a free buffer take no number. Software that can lose 15
       frames in a row compares STREAM_STATUS[15:8] with its value at the
       frame read last, and after a rise of 15 or more it does not apply the
       duplicate rule.
     - Bench run ``overrun_wrap`` (in the ``slot_phases`` entry), which
       holds both buffers through 15 and then 16 frames lost to overruns.
       It checks that the next frame repeats the number read last after 15,
       that no gap shows after 16, and that STREAM_STATUS[15:8] rises by 15
       and then 16. It was added after run 026 and passed in the sign-off
       command's bench check of the final bench patch, outside a whole
       sign-off.
   * - R49
     - medium
     - Software that enables only the buffer interrupts (IRQ_ENABLE = 3) and
       arms the next slot at each buffer-full interrupt got one for every
       frame that found a free buffer in releases 1.0 to 1.3. In release 1.4
       a bad frame that finds a free buffer raises none. With the slot-end
       source masked ``irq`` stays 0, so software waits until its own
       timeout. Software that counts bad frames from the buffers counts none.
       Interface section 7 said that software written for releases 1.0 to
       1.3 runs unchanged.
     - Fixed in the documents. Interface section 7 limits the claim to
       software that keeps the slot-end interrupt enabled (IRQ_ENABLE[2] at
       1, its reset value). Other software reads the revision field of ID.
     - Bench runs ``bad_then_good`` and ``bad_run``, which enable only the
       buffer interrupts and check that ``irq`` stays 0 at every
       ``fab_clk`` edge of the slot of a bad frame that finds both buffers
       free, and that STATUS reads result 2.
   * - R50
     - low
     - Specification sections 4.12 and 5.8 said that five flip-flops stay
       cut off from the logic like spare cells. Synthesis had already made
       one register of the deframer's two CRC-good registers, which had the
       same input, enable and reset, and the change uses it as
       ``frame_crc_good``. The other four (``buffer_crc_good[1:0]`` and
       ``descriptor_crc_good[1:0]``) keep their inputs, clock gates and scan
       connections, and only their two read terms are tied to logic 1.
       Section 5.8 also said that full scan holds, which R47 made false.
     - Fixed in the documents. Four flip-flops remain, still clocked and
       loaded, and nothing but their scan chain reads them.
     - Sign-off equivalence check on ``bbrx-eco2``, in which the four layout
       registers have no counterpart in the synthesised netlist of the
       patched RTL. It passed in run 026.
   * - R51
     - low
     - Interface section 10, on a frame that completes in the cycle a slot
       end is decided, did not say which cycle, and two cycles let the frame
       complete. It said that the buffer is full in release 1.4 for result
       1, which holds only if the frame found a buffer.
     - Fixed in the documents. With L the cycle in which the last byte
       leaves the deframer, an end decided in L or L + 1 lets the frame
       complete and one decided in L - 1 aborts it. The buffer is full only
       if the frame found one, and in release 1.4 only if its CRC is good.
     - Bench run ``bad_slot_end``, which ends the slot from 4 cycles before
       a frame's last MAC beat to the beat, for a bad and a good frame. It
       checks that each slot completes or is cut, that no longer slot is cut
       once one has completed, and that both frames switch at the same slot
       length.
   * - R52
     - low
     - Specification section 5.8 gave release 1.3's fast-corner hold slack
       as +0.050 ns, sign-off's figure for run 022, while the ECO stage's own
       timing of the same database at its start reads +0.042 ns. The table
       did not say which analysis gave which figure.
     - Fixed in the documents. Section 5.8 gives both figures with the
       analysis that made each.
     - The table of specification section 5.8, which names the analysis of
       each figure.
   * - R53
     - low
     - Mutant 97 of the control draw, the tracking gate enable held at 1,
       survives in every release. A tracking start does not reload the
       current chip word or phases 6 and 7 of the previous word, which stop
       with the tracking clock between slots. When the chip with the found
       offset is the first chip after the start and the found phase is 0 or
       1, the early sample of that chip reads phases 6 and 7 of a word from
       an earlier slot, where specification section 4.9 gives those of the
       chip before. One early sample of the first DLL block shifts. The
       mutant keeps the clock running, so it follows the specification, and
       releases 1.0 to 1.4 all have the fault.
     - Fixed in release 1.5. A start also loads the current-word register
       with the word held at the FIFO's output, the last chip before the
       start (``eco/eco3_rtl.patch``). The change is made in metal with a
       spare NOR and inverter on the word registers' clock gate enable
       (``flow/eco3.tcl``).
     - Bench run ``tracking_start`` (found chip first after the start at
       phases 0 and 1, first after a core reset and after slot-length cuts),
       which fails on release 1.4 at phase 0 (``make eco3-bench-base``). The
       checker of ``make tracking-check`` compares the early sample with the
       chip stream at every start and fails on release 1.4 at phases 0 and 1
       (``make tracking-check-1v4``). Fault ``eco3_start_word_stale`` of
       ``bbrx-eco3``.

4 Review of the release 1.5 change
==================================

Once the RTL patch, the layout stage and its first route were done, the
change was reviewed apart from their writing. Concrete cases were worked
through the RTL patch, the layout stage and the documents, by reading, with
a scratch simulation of slot control and tracking on the 1.4 and 1.5 RTL
(offset 9, found phase 0, a chip every five cycles) and a scratch timing run
of the ECO's final database at the slow and fast corners without OCV. The
review did not run the sign-off command, the bench, the mutants or gate
simulation. It found no fault in the change. The start in the same cycle as
a ``chip_valid``, a start one cycle after one, the first start after a core
reset, a restart after a start-of-frame timeout, a cut in the start cycle
and scan were worked and found sound. The new enable path to the gate had
+4.458 ns of setup at the slow corner and +0.187 ns of hold at the fast one
in that run. Its two findings changed the documents only.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R54
     - low
     - Specification section 4.9 started tracking at the first chip after
       the accepted result whose ``chip_index`` equals the found offset. The
       RTL passes over a chip with that index whose ``chip_valid`` falls in
       the accept cycle or the start cycle. With the result at cycle 825,
       offset 9 and chip 40 (index 9) at cycle 827, tracking starts at chip
       71, one symbol later, in every release. The new sentence on the
       start's load then called chip 40 both the found chip and the chip
       before it.
     - Fixed in the documents. Section 4.9 gives the accept and start
       cycles, the chip passed over and the load at the start cycle, and
       says that the model does not model the two cycles. No RTL change, as
       one preamble symbol is lost and the words stay consistent.
     - None. Wording.
   * - R55
     - low
     - The documents still described the old start: survivor 97's reason in
       specification section 10, R53 open in the open coverage section of this document,
       the README's open item on R53, a release note citing a removed item
       of specification section 11, and no record of the 1.5 change.
     - Fixed in the documents for release 1.5. Release 1.4's notes keep
       what held for it.
     - None. Wording.

5 Review of the release 1.6 change
==================================

R56 was found in simulation of release 1.5 with clean signals and a slow
transmitter clock. Once the RTL patch and the specification's sections 2.4,
4.7, 4.8 and 4.9 were written, the change was reviewed apart from their
writing. The review read the patch, the three changed modules and the
modules they use, and worked cases through them in a scratch simulation of
the tracking unit and the deframer on releases 1.5 and 1.6, about 16,000
starts, with single-term changes of the new RTL and the project's whole
bench built in scratch. It did not run the sign-off command, the mutant
tool, coverage, gate simulation, timing or the layout. Starts at every found
phase with the prompt wrapping out of 8 to 15 while acquiring, a found chip
that is the first chip after the start, a new start in mid-slot, a
slot-length stop while acquiring, silence and noise alone, 5 dB, amplitudes
from 20 codes to full scale, a fast transmitter clock and LOOP_CFG values
other than reset were worked and lost no frame that release 1.5 received.
The off-chip mark came exactly five cycles before the carrier loop's angle
in every acquisition symbol. The review gave R57 to R60, and the findings
are given in the table below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R56
     - high
     - Clean rectangular chips at 40 codes, 0 Hz, the transmitter's clock
       50 ppm slow and every burst chip edge 0.03 chips ahead of a converter
       sample, at 32 correlators with reset registers. The sampled edge
       steps by a sample between window 1's capture and the tracking start,
       so the prompt at the found phase lies on the chip before the found
       chip. The DLL, deciding once in eight symbols, leaves it there for 8
       to 16 symbols. The carrier loop locks on the weak but steady sums
       (about (5, 5) against (155, 155) on the chip) and, decision-directed,
       keeps the carrier 180 degrees off once the prompt reaches the chip.
       Every bit is inverted, the delimiter is missed and the slot ends with
       no frame, in about one slot in four at 24 and 32 correlators.
     - Fixed in release 1.6. After a start the DLL decides at every symbol
       until a decision leaves the prompt where it is, and while it
       acquires it marks a symbol whose late and early magnitudes differ by
       more than four times the prompt's as off the chip. The carrier loop
       takes no correction, frequency aid or lock count from a marked
       symbol (specification 4.9). A new layout, since the change does not
       fit the spare cells (specification 5.10).
     - Bench run ``slow_clock``, faults ``eco4_no_acquisition`` and
       ``eco4_off_chip_ignored``, ``make v16-preamble`` (runs 033 and 034).
   * - R57
     - medium
     - The run ``slow_clock`` at commit 64b589f started every slot from
       window 1, about 19 symbols before the delimiter, where the
       acquisition alone repairs R56. With the off-chip mark tied to 0 all
       twelve bench entries passed, while starts with 6 to 10 preamble
       symbols left lost 20 to 28% of frames in the scratch simulation.
     - Fixed in the bench. Five slots of ``slow_clock`` start 12 symbols
       before chip 0, with the edges 0.04 chips ahead of a sample, and
       leave tracking about 8 preamble symbols.
     - Fault ``eco4_off_chip_ignored`` (run 034).
   * - R58
     - medium
     - Four terms of the change altered no outcome within section 2.4's
       conditions in the scratch simulation: the zero correction of a
       marked symbol, the mark in the aid's start, the mark in the clear of
       the run towards lock, and the mark when late is the weaker. Within
       those conditions only the first symbol after a start can be off the
       chip, where the aid count already clears the run, and the next
       data-aided symbol undoes its correction.
     - None. The rule is that a marked symbol gives the carrier loop
       nothing, which must hold for a prompt off the chip on either side and
       after the first aids, for example after a timing step of more than a
       sample. Mutants on these terms can survive the bench and are read as
       they are drawn.
     - Mutants of release 1.6 (runs 034 and 035).
   * - R59
     - low
     - Specification 4.7 said that on rectangular chips the found phase is
       the first phase after the chip edge, and section 10 that it is always
       an odd phase. The model's search on one clean burst gave the first
       phase after the edge at some carrier phases, 1.24 phases after it at
       others and 5.24 at 200 degrees. Section 4.9 said that the phase
       straddling the edge keeps at least half of the chip's sum, where 40
       to 47% was measured.
     - Fixed in the documents. Section 4.7 gives both ends of the chip,
       section 10 refers to it, and section 4.9 gives about two fifths.
     - None. Wording.
   * - R60
     - low
     - Specification 4.8 said that six preamble symbols suffice on a clean
       signal at 100 kHz and 50 ppm. A clean burst at -15.2 kHz, +50 ppm and
       25 codes with six symbols left missed the delimiter on releases 1.5
       and 1.6, because symbol 5 was not within 22.5 degrees.
     - Fixed in the documents. Section 4.8 gives the misses measured over
       carrier and clock offsets and amplitudes drawn across their ranges.
     - ``make v16-preamble`` (run 033).

6 Open coverage
===============

Every finding but R23, R28, R52, R54, R55 and R59 has a covering test or
script, and R58 has mutants alone. R29
to R42 are covered by release 1.3's runs, whose record is run record 021. The
sign-off crossings check (R1) passed on the routed netlist in runs 008 and
009. The bench runs and mutants that cover R43 to R46, R49 and R51 passed
in runs 025 and 026 of ``bbrx-eco2``, and the scan shift (R47) and the
equivalence check (R50) passed in run 026.
R48's bench run ``overrun_wrap`` came after run 026 and passed in the
whole sign-offs of runs 027 and 028. R52, R54 and R55 were faults of
wording alone, and no test covers them. R53's run ``tracking_start``, the
tracking checker and the fault ``eco3_start_word_stale`` passed or failed
as they must in runs 029 to 032 of ``bbrx-eco3``.
R56 and R57 are covered by the run ``slow_clock`` and the faults
``eco4_no_acquisition`` and ``eco4_off_chip_ignored`` of ``bbrx-v16`` (run
034), and R60 by the preamble measurement of run 033. R59 was a fault of
wording alone.
