===========================
bbrx receiver specification
===========================

1 Design
========

bbrx is the DSSS QPSK baseband receiver of the sensor-network radio chip. It
takes four complex 8-bit samples a chip from the converters, interpolates them
to eight phases a chip and searches the preamble for the code offset and phase.
It then tracks timing and carrier, deframes the packet and checks its CRC-16.
Every packet is written into one of two packet buffers, which software reads
over an AHB-Lite slave, and is streamed byte by byte to the MAC.

The block is implemented in IHP SG13G2 on the approved cell list and is
hardened as one flat level, ``bbrx``, with six SRAM macros. The core clock runs
at 133 MHz. The planned size is 32 correlators and about 31,000 placed cells.
A flat level keeps every timing path, the clock tree and the IR-drop budget in
one run.

The data flow through the block is shown below.

::

   adc_data --> front end --> stream FIFO --+--> search capture --> search banks
                (adc_clk)                   |          |
                                            |          v
                                            |    correlator array --> energy lanes --> peak picker
                                            |                                              |
                                            +--> tracking <--------------------------------+
                                                    |
                                                    v
                                                 deframer --+--> packet buffers --> AHB slave --> ahb_*
                                                            |
                                                            +--> MAC stream FIFO --> mac_*

The units are listed in the table below, one module per file. SRAMs, clock
gates and synchronisers sit behind the wrappers ``bbrx_sram_single``,
``bbrx_sram_dual``, ``bbrx_clock_gate``, ``bbrx_sync`` and ``bbrx_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - Unit
     - Modules
     - Clock
     - Function
   * - Front end
     - ``bbrx_front_end``
     - ``adc_clk``
     - Input register, interpolation to eight phases, quantisation
   * - Stream FIFO
     - ``bbrx_stream_fifo``
     - both
     - Asynchronous FIFO of chip words
   * - Search capture and replay
     - ``bbrx_search``, ``bbrx_search_capture``, ``bbrx_search_sequencer``
     - ``core_clk``
     - Window writes, read address, five-stage distribution
   * - Correlator array
     - ``bbrx_correlator_array``, ``bbrx_correlator``
     - ``core_clk``
     - ``CORRELATORS`` complex correlators
   * - Energy lanes
     - ``bbrx_energy_lane``
     - ``core_clk``
     - One a phase, squares and accumulates symbol sums
   * - Peak picker
     - ``bbrx_peak_picker``
     - ``core_clk``
     - Largest energy, total energy, threshold test
   * - Tracking
     - ``bbrx_tracking``, ``bbrx_tracking_derotator``,
       ``bbrx_tracking_despreader``, ``bbrx_tracking_dll``,
       ``bbrx_tracking_phase_loop``, ``bbrx_tracking_arctangent``
     - ``core_clk``
     - Early, prompt and late correlators, DLL, NCO, derotator, phase loop
   * - Deframer
     - ``bbrx_deframer``, ``bbrx_crc16``
     - ``core_clk``
     - Start-of-frame, length, CRC-16, packet writer
   * - MAC stream
     - ``bbrx_mac_stream``
     - ``core_clk``
     - Four-entry stream FIFO, closing beats
   * - Buffer ownership
     - ``bbrx_buffer_owner``
     - ``core_clk``
     - Full flags, byte counts, sequence numbers
   * - Slot control
     - ``bbrx_slot_control``
     - ``core_clk``
     - Slot timers, receiver states, chip counters, gate enables
   * - Crossings
     - ``bbrx_config_sync``, ``bbrx_status_sync``
     - both
     - Configuration to the core, status to the fabric
   * - AHB slave
     - ``bbrx_ahb_slave``, ``bbrx_register_file``, ``bbrx_packet_reader``
     - ``fab_clk``
     - Bus protocol, registers, buffer reads, interrupt

The ports and registers are specified in the interface document.

2 Air interface
===============

The air interface follows the baseband processor of *A Low-Energy Chip-Set for
Wireless Intercom* (section 3, Baseband Processor) and of *PicoRadio:
Communication/Computation PicoNodes for Sensor Networks* (section 2.B.1,
Baseband processor). A code of length 31 is sent at 25 Mcps with QPSK, giving
1.6 Mbps. The converters sample at 100 Msps, four samples a chip, delivered as
four parallel streams at 25 MHz, and the receiver interpolates to eight
samples a chip. Packets arrive in TDMA slots, as in section 2 (Background) of
the intercom paper, and start with 40 synchronisation symbols, as in its
section 7 (Testing and Results). The code polynomial, the start-of-frame
delimiter, the frame layout and the CRC are this design's own.

2.1 Chips and symbols
---------------------

The chip rate is 25 Mcps, so a chip lasts 40 ns, one ``adc_clk`` period. The
code is the 31-chip m-sequence of x^5 + x^2 + 1, generated by
s[n+5] = s[n+2] XOR s[n] with s[0] to s[4] at 1. Its chips, c[0] first in
time, are the following.

::

   c[0..30] = 1111100011011101010000100101100

The package holds them as ``CODE``, with ``CODE[n]`` = c[n]
(``31'b0011010010000101011101100011111``). Chip value v[n] = 1 - 2c[n], so a
code bit of 0 is sent as +1.

A symbol is 31 chips (1.24 us) and carries two bits (b0, b1), b0 the earlier.
Chip n of the symbol is sent as (I + jQ) v[n], scaled, with I = 1 - 2 b0 and
Q = 1 - 2 b1. The bit rate is 2 bits in 1.24 us, 1.613 Mbps. The mapping is
given in the table below.

======= ======= ====== ======
b0      b1      I      Q
======= ======= ====== ======
0       0       +1     +1
1       0       -1     +1
0       1       +1     -1
1       1       -1     -1
======= ======= ====== ======

2.2 Frame
---------

Bytes are sent LSB first. Byte bits d0 to d7 become the symbols (d0, d1),
(d2, d3), (d4, d5) and (d6, d7) in that order. A frame is made of the fields in
the table below, sent top to bottom.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Field
     - Bytes
     - Symbols
     - Content
   * - Preamble
     - 10
     - 40
     - 0x00, so every symbol has bits (0, 0)
   * - Start-of-frame delimiter
     - 2
     - 8
     - 0xD7 then 0x46
   * - LEN
     - 1
     - 4
     - Payload length, 0 to 255
   * - Payload
     - LEN
     - 4 LEN
     - Data
   * - CRC
     - 2
     - 8
     - CRC-16, high byte first

The delimiter is received as the 16 bits 1, 1, 1, 0, 1, 0, 1, 1, 0, 1, 1, 0,
0, 0, 1, 0. As a 16-bit value with bit i received i-th it is 0x46D7 (package
constant ``SFD``). The frame bytes are LEN, the payload and the two CRC bytes,
LEN + 3 in all and at most 258. The longest reception is therefore
40 + 8 + 4 x 258 = 1,080 symbols, 1.339 ms or 178,133 core cycles.

2.3 CRC-16
----------

The CRC has the polynomial x^16 + x^12 + x^5 + 1 (0x1021) and the initial
value 0xFFFF. Bytes enter MSB first, with no reflection and no final XOR. It is
computed over LEN and the payload, after the bytes have been assembled LSB
first from the air. The receiver runs the same CRC over LEN, the payload and
both CRC bytes, and the frame is good when the result is 0 (package constants
``CRC_POLYNOMIAL`` and ``CRC_INITIAL``). With this definition the CRC of the
ASCII string "123456789" is 0x29B1. The frame with LEN 0x02 and payload 0x01,
0x02 has the frame bytes 02 01 02 B1 8F.

2.4 Operating conditions
------------------------

A packet must be received at 5 dB SNR, with a carrier offset of up to 100 kHz
either way and a sample clock 50 ppm off. A frame whose preamble starts with
the slot is received at these conditions, apart from about 1 in 20,000. Section
4.8 gives the frames lost when tracking starts later in the preamble. SNR is
the signal power over the noise power per complex sample at 100 Msps, with
rectangular chips. The converter amplitude is about 40 codes per component, so
the signal power is 3,200 codes squared per complex sample. At 5 dB the noise
on each component has a standard deviation of 22.5 codes. A clean signal is
received from 20 codes per component to full scale. The 5 dB condition holds at
about 40 codes.

At 100 kHz the carrier turns by 44.6 degrees a symbol. At 50 ppm the timing
drifts by an eighth of a chip every 2,500 chips, about 81 symbols, so the
longest reception drifts by 1.7 chips and the prompt crosses one or two chip
boundaries. With four samples a chip the sampled chip edge does not move one
phase at a time. It moves by one sample, two phases, each time an edge passes
a sampling instant, and such a step can fall between a window's capture and
the tracking start.

3 Receiver operation
====================

3.1 Slot sequence
-----------------

Software writes the configuration registers and then ARM. The fabric side
sends the command to the core with a snapshot of the configuration, which the
core uses for the whole slot. A slot then runs through the steps below.

1. The receiver is armed, and the slot timer counts down SLOT_DELAY (section
   3.2). Only the ungated logic (slot control, the
   crossings, the FIFO read side and the buffer flags), the AHB slave and a MAC
   stream FIFO that still holds bytes are clocked.
2. At the slot start slot control clears ``chip_index`` and ``symbol_count``,
   raises ``fe_run``, opens the search gate and starts the search. The
   front-end gate opens two to three chips later, once ``fe_run`` has passed
   its synchroniser on ``adc_clk``. Chip 0 of the slot is the first stream
   FIFO word read after the slot start.
3. The search captures eight-symbol windows and searches each for the peak
   (section 4.8). The first result that is found and accepted stops the
   search and closes its gate.
4. In the same cycle tracking and the deframer are started and their gates
   open. Tracking starts at the found offset and phase and delivers two bits a
   symbol to the deframer.
5. The deframer looks for the start-of-frame delimiter. Once found, it takes a
   packet buffer, assembles the frame bytes, writes them into the buffer and
   offers them on the MAC stream. If no delimiter comes by the deadline while
   the slot has window results left, tracking and the deframer are stopped
   and the search starts again with a new window.
6. The slot ends when the frame is complete. Slot control stores the result,
   closes the trunk gates and returns to idle.

An ARM is taken only in the idle state. An ARM that reaches the core while a
slot is armed or running is refused. It changes nothing, the slot keeps its
own configuration, and the command is acknowledged as usual so that its
handshake ends. STATUS[9] then reads 1 until the next accepted ARM or a core
reset. This can happen only when a fabric reset cuts an ARM handshake after
the request has passed its synchroniser. The core is then armed while the
fabric's copy of the state shows idle for up to one status round trip, so
CTRL.busy can read 0 and software can send a second ARM. An ABORT is never
refused.

The receiver states, read in STATUS, are given in the table below.

===== ======== ============================================================
Value State    Meaning
===== ======== ============================================================
0     idle     No slot armed
1     armed    Slot armed, counting to the slot start
2     search   Slot started, capturing and searching windows
3     track    Tracking, looking for the start-of-frame delimiter
4     frame    Delimiter found, receiving the frame bytes
===== ======== ============================================================

3.2 Slot end and results
------------------------

A slot ends in any state other than idle for one of the causes in the table
below. The result is kept until the next slot ends. Value 0 is read only until
the first slot ends after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Value
     - Result
     - Cause
   * - 0
     - none
     - No slot has ended since the core reset
   * - 1
     - packet good
     - Frame complete, CRC good
   * - 2
     - CRC error
     - Frame complete, CRC bad. From release 1.4 a frame with this result is
       not committed to a packet buffer (section 4.10)
   * - 3
     - no peak
     - The last window result that the slot may take was not found or came
       too late
   * - 4
     - start-of-frame timeout
     - No delimiter by the deadline after tracking started, and no window
       result left in the slot
   * - 5
     - slot timeout
     - The slot-length timer expired
   * - 6
     - stream lost
     - The converter write side was in reset in search, tracking or a frame
   * - 7
     - aborted
     - Software wrote ABORT

A slot end takes two cycles. At the decision the running units are stopped
and ``fe_run`` falls. One cycle later the receiver is idle, the result is
written and the count of ended slots increases by one (modulo 16), and the
fabric side then sets the slot-end interrupt flag. A stopped unit's gate stays
open for the cycle of its stop and the cycle after, then closes. The MAC
stream gate stays open while its FIFO holds a byte. A frame that is open in
the deframer when the slot ends for result 5, 6 or 7 is aborted (section
4.11). When causes meet in one cycle, the highest in the order 1 or 2, 6, 7,
5, 4, 3 is taken.

The slot timer is one 24-bit down counter. In the armed state it counts
SLOT_DELAY, and the slot starts SLOT_DELAY + 1 cycles after the receiver
enters armed. At the slot start it is loaded with SLOT_LENGTH, and the end
is decided SLOT_LENGTH + 1 cycles later in any state. The reset value of
SLOT_LENGTH, 16,777,215 cycles or 126 ms, is far above the longest reception
of 178,133 cycles.

4 Units
=======

4.1 Front end
-------------

The converter word on ``adc_data`` holds four complex samples, sample 0 first
in time, each as two's complement 8-bit I and Q. The bit fields are given in
the table below.

========= ============== ==============
Sample i  I              Q
========= ============== ==============
0         ``[15:8]``     ``[7:0]``
1         ``[31:24]``    ``[23:16]``
2         ``[47:40]``    ``[39:32]``
3         ``[63:56]``    ``[55:48]``
========= ============== ==============

At the nominal rate one word is one chip. Phase 2i of chip n is sample i of
word n. Phase 2i + 1 lies midway between samples i and i + 1, where sample 4
is sample 0 of word n + 1. The front end computes each phase at full precision,
for I and Q separately, from the samples x[i] of word n.

::

   even phase 2i      v = 16 x[i]
   odd phase 2i + 1   v = 9 (x[i] + x[i+1]) - (x[i-1] + x[i+2])

Here x[-1] is sample 3 of word n - 1, and x[4] and x[5] are samples 0 and 1
of word n + 1. The odd phases use the half-band coefficients -1, 9, 9, -1 over
16, and 9x is formed as 8x + x, so no multiplier is needed. The value v lies
within -2,558 to +2,542 and fits 13 bits signed.

Each v is quantised to 4 bits.

::

   q = clamp((v + 128) >>> 8, -8, +7)

This rounds v / 256 to the nearest integer, halves upwards, and saturates. An
amplitude of 40 codes gives v of about 640 and q of 2 or 3.

The chip word of chip n has 64 bits. Phase p occupies ``[8p+7:8p]``, with I in
``[8p+7:8p+4]`` and Q in ``[8p+3:8p]``. Bits ``[31:0]`` (phases 0 to 3) go to
the first SRAM of a search bank and bits ``[63:32]`` (phases 4 to 7) to the
second. The chip word of chip n is complete once word n + 1 is registered.

The input word is registered with no logic before it. The word captured at
the k-th edge of the gated clock is part of chip word k, which is registered
at edge k + 2 and written into the stream FIFO at edge k + 3. While its gate
is open, the front end therefore pushes one chip word every ``adc_clk`` cycle
from the third edge of the opening on. Chip 0 of a slot is the word captured
at the first gated edge. The front end also takes the synchronised ``fe_run``
and restarts its fill count when the gate closes, so the words captured at the
last three edges of an opening are never pushed. The history registers are cleared by the converter
reset and keep their contents while the gate is closed. The first chip word
pushed after the gate opens is chip 0 of the slot, and its phase 1 uses a
stale x[-1], sample 3 of the last word captured before the gate closed (0
after a converter reset). The stale sample changes chip 0 only at the level of noise. A
window-1 peak at offset 0 can therefore differ slightly from a model that uses
the true previous word.

4.2 Stream FIFO
---------------

The stream FIFO is asynchronous, 64 bits wide and 8 deep, with Gray-coded
pointers passed through two-stage synchronisers. It is written on the front
end's gated ``adc_clk`` and read on ``core_clk``. The core side pops it
whenever it is not empty and gives ``chip_valid`` for one core cycle with
``chip_word``. Words arrive once every 5.32 core cycles, so the FIFO cannot
overflow while the core reads.

A pop gives ``chip_valid`` in the next cycle, and ``chip_word`` holds until the
next pop. The full flag is on the write side, and it cannot be reached at one
word a chip.

The write side's reset reaches ``core_clk`` as the write-side alive flag,
through a two-stage synchroniser. The synchronised write pointer passes one
more register, so a converter reset reaches the read side on the alive flag no
later than on the cleared pointer. While the flag is 0, and for two cycles
after it rises, the read pointer follows the synchronised write pointer and
nothing is popped. The FIFO is therefore held empty through a converter reset
and comes back empty after a reset of either side. Words left in it at a core
reset are dropped. A converter reset must last at least one core cycle.

4.3 Slot control
----------------

Slot control keeps the receiver state, the slot timers and two chip counters.
``chip_index`` (5 bits) is the chip's position modulo 31 and ``symbol_count``
(16 bits) counts the chips' symbols. Both are cleared at the slot start, so
chip 0 has ``chip_index`` 0 and ``symbol_count`` 0. ``chip_index`` increases
at each ``chip_valid`` and ``symbol_count`` increases when ``chip_index``
wraps from 30 to 0. The values on a ``chip_valid`` cycle belong to that chip.

A search result is registered in the cycle the search gives it. It is
accepted when it is found and ``symbol_count`` in that cycle is at most the
latest symbol, and slot control acts on it one cycle later. ``symbol_count``
wraps at 16 bits, and both counters keep counting after the slot end, when no
unit uses them.

Every trunk-gate enable comes from a register in slot control. The front-end
gate takes ``fe_run`` through a two-stage synchroniser and an enable register
on the free-running ``adc_clk``, beside the gate. Every pulse from a gated
unit to an ungated one is a one-cycle register output, so that it is never
cut by a closing gate.

4.4 Search capture and replay
-----------------------------

A window is 248 chips, eight symbols. It starts at a chip whose
``chip_index`` is 0, so window address a holds chip a of the window, and
``chip_index`` of address a is a modulo 31. Window 1 of a slot starts at chip
0. Each later window starts at the first chip with ``chip_index`` 0 after a
bank is free. Capture writes one address a chip into the free bank, 64 bits
across its two SRAMs. While no bank is free, capture pauses and the chips are
not stored, but the FIFO is still read and the chip counters keep running.

A full window is replayed once a pass, one address a core cycle, addresses 0
to 247. The replay path from the read address to the accumulator is five
cycles. Its five stages are given in the table below, each with the path that
ends in it.

===== ============================== =============================================
Stage Register or macro              Path into it
===== ============================== =============================================
1     Address register               Address count
2     SRAM                           Address wire to the SRAM pins
3     Data register under the pins   SRAM read, 5.19 ns at the slow corner, no logic
4     Column register                Wire to the phase column
5     Correlator input register      Fan-out to the R correlators of the column
===== ============================== =============================================

The accumulator adds the correlator input register's value in the cycle after
stage 5. Pass j + 1 reads address 0 in the cycle after pass j reads address 247,
so passes run back to back with no idle cycle. Every phase column takes its
8 bits from the SRAM pins directly above and below it, so no phase multiplexer
is needed.

4.5 Correlator array
--------------------

The array has ``CORRELATORS`` = 8 R correlators, 8 phase columns by R offset
rows, with R = ``ROWS`` in the package. In pass j the correlator in row r and
column p tests the hypothesis of code offset k = jR + r at phase p. A search
takes ceil(31 / R) passes. Offsets of 31 and above, reached in the last pass
when R does not divide 31, are masked from the pick.

For a hypothesis (k, p), with I_p[a] the phase-p I nibble of window address a,
the symbol sums are the following.

::

   S_I(m) = sum over n = 0..30 of v[n] I_p[k + 31m + n],   m = 0..6
   S_Q(m) likewise from the Q nibbles
   E(k, p) = sum over m = 0..6 of S_I(m)^2 + S_Q(m)^2

Every hypothesis sums exactly seven symbols, addresses k to k + 216. The last
address used is 30 + 216 = 246, inside the window, so every offset has the
same noise statistics. S_I and S_Q are 9 bits signed (at most 31 x 8 = 248 in
magnitude). E is below 7 x 2 x 248^2 = 861,056 and fits 20 bits unsigned. Each
row holds one code tap, since all columns of a row test the same offset.

4.6 Energy lanes
----------------

Each phase column has one energy lane. At each symbol end of a correlator the
lane squares the two sums, adds them and accumulates the result into that
hypothesis's energy. The rows of a column reach their symbol ends on
consecutive cycles, so one lane serves the whole column. The lane's pipeline
depth is its latency L, which enters the search time (section 4.8).

4.7 Peak picker
---------------

The peak picker keeps a running maximum as each lane finishes a hypothesis,
together with its offset and phase, and sums every energy into E_sum.

* The peak is the largest E. Ties go to the lowest k and then the lowest p.
  On rectangular chips the phases inside a chip give nearly the same E, and
  the quantisation of section 4.1 decides between them with the carrier
  phase. The found phase can be the first phase after a chip edge or one of
  the last before the next edge, within a quarter of a phase of the edge.
  Tracking moves the prompt inwards in its acquisition (section 4.9).
* E_sum is the sum of E over the 248 hypotheses with k below 31, in 28 bits.
* The window is found when 3,968 x peak > THRESHOLD x E_sum. THRESHOLD is the
  8-bit ratio of the peak over the mean energy in sixteenths, and
  3,968 = 16 x 248. Its reset value of 64 sets the ratio at 4.0.

4.8 Search time and window schedule
-----------------------------------

The search time runs from the first read address of a window's first pass to
the valid peak. It is P x 248 + 5 + R + L cycles for P passes, and the goals
allow at most 256 cycles a pass and 2,800 cycles a search. The table below
gives the main part and the largest lane latency that each size allows.

=============== ====== ======== ============ ===================
``CORRELATORS`` Rows R Passes P P x 248      Largest L
=============== ====== ======== ============ ===================
24              3      11       2,728        64 (2,800 cycles)
32              4      8        1,984        55 (256 a pass)
40              5      7        1,736        46 (256 a pass)
48              6      6        1,488        37 (256 a pass)
=============== ====== ======== ============ ===================

A window is captured in 248 chips, 1,319 core cycles. The search of a window
starts in the cycle after both its capture and the previous window's last
read have ended, so reads run back to back across windows. A bank is freed
by the last read of its window, 5 + R + L cycles before that window's result.
Window 1 covers chips 0 to 247 and window 2 chips 248 to 495, since the
second bank is free from the slot start. A later window n starts at the first
chip with ``chip_index`` 0 whose ``chip_valid`` comes after the last read of
window n - 2. The reads of a window take longer than a capture plus the wait
of up to one symbol (165 cycles) for that chip, at every size, so the reads
follow each other without a gap. The result of window n is therefore ready at
about 1,319 + S + (n - 1) x P x 248 core cycles after the slot start, where S
is the search time.

The table below gives the schedule printed by the model
(``python3 model/demo.py``). It takes chip 0's ``chip_valid`` at 33 core
cycles after the slot start and a lane latency L of 2 cycles. Both are
estimates until the RTL is measured. The front end and the FIFO as designed
put chip 0's ``chip_valid`` at 36 to 42 cycles. These are two or three
``adc_clk`` edges through the synchroniser, one through the enable register,
the first gated edge, three edges to the FIFO write and three to four core
cycles to the pop. The model starts each search S cycles after the one
before, so its windows 2 and 3 come 5 + R + L cycles a window later than in
the RTL, in the same symbols. The times are core cycles from the slot
start, with the symbol (``symbol_count``) at the result in parentheses.

=============== ====== ========== ============ ============ =====================
``CORRELATORS`` Cap    Search S   Window 1     Window 2     Window 3
=============== ====== ========== ============ ============ =====================
24              1      2,738      4,086 (24)   6,825 (41)   9,564 (57)
32              2      1,995      3,343 (20)   5,339 (32)   7,335 (44)
40              2      1,748      3,096 (18)   4,845 (29)   6,594 (39)
48              3      1,501      2,849 (17)   4,351 (26)   5,853 (35)
=============== ====== ========== ============ ============ =====================

Window 3 starts at chip 651 at 32 correlators, so capture pauses for 155
chips, and at chip 589 (40) after a pause of 93 chips. At 48 it starts at chip
527 or 558, after a pause of 31 or 62 chips, by where window 1's last read
falls against chip 527.

A result counts only if ``symbol_count`` at the result is at most the
programmed latest symbol, 32 after reset. The preamble lasts 40 symbols
(6,597 cycles), so a result accepted in symbol 32 leaves the loops about 7.4
symbols of a preamble that starts with the slot. At 32 correlators the
``workload`` run measures 2,013 search cycles (section 11), so with chip 0 at
36 to 42 cycles the result of window 2 comes at about 5,350 cycles. It lands
in symbol 32, about 130 cycles before the symbol ends, and leaves about 1,280
cycles of preamble. The number of
windows searched in a slot is the programmed count, capped at ``WINDOW_CAP``
in the package (24: 1, 32: 2, 40: 2, 48: 3). A programmed count of 0 searches
one window. The cap drops every window whose result would leave less than one
symbol of a preamble that starts with the slot. At 48 correlators window 3
lands in symbol 35 and counts only with a latest symbol of 35 or more.
Tracking misses the delimiter whenever fewer than five preamble symbols follow
its start, because at the reset LOOP_CFG the loop locks after the fifth symbol
at the earliest (section 4.9). At the conditions of section 2.4 it misses about
half of its starts with five, about 2 in 1,000 with six, about 1 in 2,000 with
seven and 1 of 24,000 with eight to nineteen. On a clean signal, with the
carrier and clock offsets and the amplitude drawn across their ranges, it
misses about 1 in 12 with five and none of 2,000 at each count from six to
eight. A clean start whose sampled chip edge has stepped by a sample since the
window's capture misses about 3 in 10 with five and none of 1,000 at each count
from six to eight. These figures are those of run 033, on the tracking unit and
the deframer alone. A result of window 2 at 32 correlators leaves about 7.4
symbols, so tracking has six or seven. A latest symbol above 34 therefore
serves no preamble that starts with the slot, and window 3 at 48 correlators,
in symbol 35, leaves about four.

A result that is not found, or comes too late, passes on to the next window.
The programmed count limits the results a slot takes, and the slot ends with
result 3 when its last result is not accepted. After a start-of-frame timeout
the search starts again while the slot has results left. It takes a new
window from the next chip with ``chip_index`` 0 and counts its windows from 1,
while the window field of PEAK counts on through the slot.

4.9 Tracking
------------

Slot control accepts a result in the cycle after the search gives it and
starts tracking in the cycle after that. Tracking starts at the first chip
with ``chip_index`` equal to the found offset k whose ``chip_valid`` comes
after the start cycle. A chip with index k in the accept or the start cycle
is passed over, and tracking then starts one symbol later. The model starts
at the first chip with index k after its result chip and does not model
these two cycles. The found chip enters the current-word register with code
index 0, and the next ``chip_valid`` despreads it. A start loads the loops
afresh, with the NCO phase and frequency at 0, the carrier loop data-aided,
the DLL sums cleared and acquiring, and the prompt at the found phase p. It
also loads the
current-word register with the word at the FIFO's output in the start cycle,
the last chip delivered, so that the chip before the found chip is in place
even when the found chip is the first chip after the start. A new start in
mid-slot restarts everything.

Tracking keeps the current chip word, phases 6 and 7 of the previous word and
phases 0 and 1 of the next word, which is the FIFO's output held until its
next pop. On a line of 24 phases, where 0 to 7 are the previous chip, 8 to 15
the current and 16 to 23 the next, these are indices 6 to 17. The prompt index
P lies within 8 to 15 and starts at 8 + p. Early is P - 2 and late is P + 2.
Three 8-to-1 selects are driven directly by the prompt-phase register.

At each chip the three selected samples are derotated by the NCO phase and
despread with the code chip. One derotator serves early, prompt and late in
turn, so ``chip_valid`` pulses must be at least three cycles apart, and the
FIFO gives five or more. The NCO has a 16-bit phase, 2^16 for one turn, and
adds a signed 16-bit frequency word at each chip. One step of the frequency
word is 25 MHz / 65,536 = 381.5 Hz, so 100 kHz is 262 steps. The derotator
works in 64 steps a turn, from a quarter-wave table of the 16 values
31 sin((k + 0.5) x 5.625 degrees), and gives 6-bit signed I and Q, rounded
half up. A zero sample therefore stays zero, and a silent converter gives
symbol sums of 0 and decisions (0, 0). The despreader keeps three complex
sums of 11 bits.

At the end of each symbol the bits are decided, b0 = 1 when the prompt I sum
is negative and b1 = 1 when the prompt Q sum is negative. The deframer gets
them six cycles after the ``chip_valid`` that follows the symbol's last chip.
The carrier loop and the DLL then work on the same sums, as described below.

**Carrier loop.** The prompt angle is measured by a serial CORDIC of eight
micro-rotations, to about 0.45 degrees in 9 cycles. Corrections are applied in
the gap between the last chip of a symbol and the first chip of the next, so a
correction measured on symbol k reaches the NCO at the end of symbol k + 1.

* Before lock the loop is data-aided. The phase error is the prompt angle less
  the 45 degrees of the preamble symbol (0, 0) and the last correction
  applied, and it is corrected in full. The frequency comes from the aid
  alone. The aid takes the carrier rotation between consecutive symbols over
  31 chips and applies it with the gain 1, then 1/2, then 1/4, down to
  2^-aid_shift. This pulls in 100 kHz, about 45 degrees a symbol, in one
  update.
* The loop locks after lock_symbols consecutive symbols with an error below
  22.5 degrees, or at the start-of-frame, whichever comes first. Symbols count
  from the fourth after the start, the first that is measured after the first
  frequency aid has reached the NCO, so at the reset value the loop locks
  after the fifth symbol at the earliest.
* A symbol that the DLL marks off the chip (below) corrects neither phase nor
  frequency and clears the run of symbols towards lock. The next aid is taken
  between the two symbols after it, so no rotation is measured across it.
  Off the chip a clean signal gives weak but steady angles, which would
  otherwise lock the loop up to 180 degrees off.
* After lock the error is decision-directed, taken modulo 90 degrees within
  plus and minus 45. The phase is corrected by the error shifted right by
  phase_shift and the frequency word by the error shifted right by
  frequency_shift.

The loop leaves the data-aided mode at lock, within the preamble, and not at
the start-of-frame. Seven of the eight delimiter symbols differ from (0, 0) by
90 or 180 degrees, and a data-aided error over them would throw the phase by
up to 180 degrees, so the delimiter would be missed. A lock_symbols value of 0
keeps the loop data-aided until the start-of-frame.

**DLL.** The DLL takes the magnitude ``|I| + |Q|`` of each symbol sum. Over a block
of 2^block_shift symbols it sums ``|late| - |early|`` into a difference
and ``|prompt|`` into a strength. At the block end it moves the prompt one phase later
when the difference exceeds the strength shifted right by threshold_shift, and
one phase earlier when the difference is below the negative of that. At the
reset value the dead band is 1/8 of the prompt, about half a phase of timing
error. The decision is made in the cycle after the block's last late
magnitude. The prompt-phase register is the decision register and drives the
selects, so the new select acts in the next cycle.

After a start the DLL acquires. It decides at the end of every symbol, as
with a block of one symbol, until a decision leaves the prompt where it is,
and then works over blocks of 2^block_shift symbols. A prompt that starts at
the first phase after a chip edge, or a sample early because the edge has
stepped since the window's capture (section 2.4), so reaches the middle of
the chip within a few symbols. While it acquires, the DLL marks a symbol off
the chip when its difference exceeds four times its strength, either way.
Late and early differ by at most the chip's sum, and on the found chip the
prompt keeps about two fifths of it or more, even on the phase that
straddles the chip edge, so a prompt on the found chip is never marked. A
prompt on the neighbouring chip keeps about a thirtieth on a clean signal. The mark is set
five cycles before the carrier loop's angle of the same symbol is done.

A step out of 8 to 15 wraps the prompt phase and moves the code index in the
same cycle. A step later takes the code index back by one and skips the next
chip, which would repeat the current one. A step earlier advances the code
index by one, so that symbol sums 30 chips. Decisions fall at code index 0 to
2, so an earlier step never passes the last chip of a symbol.

The shifts are held in LOOP_CFG, whose fields and reset values are given in
the interface document. A single serial shifter does every shift and
rounds halves up.

4.10 Deframer
-------------

The deframer registers ``symbol_valid`` and the two bits at its input and takes
b0 and then b1 from every tracked symbol. From its start it compares the last
16 bits received with the delimiter at every symbol end, and an exact match
ends the search. The bit register is cleared at the start, so no match can
come before 8 symbols. The deadline counts symbols from the deframer's start,
which is the tracking start (reset value 48, and 0 counts as 1). A delimiter
that ends on the deadline's symbol is taken, and that symbol without a match
gives the start-of-frame timeout.

At the delimiter the deframer takes buffer 0 if it is free, else buffer 1 if
it is free. With both full it takes none and the buffer
overrun counter increases. It then assembles bytes LSB first, in the order
LEN, payload, CRC high byte and CRC low byte. A byte reaches the buffer's
write port and the MAC stream 3 core cycles after the ``symbol_valid`` of its
fourth symbol. Frame byte j (j = 0 is LEN) goes to byte address j, word j / 4,
lane j modulo 4, little-endian. Each byte is one SRAM write, with the byte on
all four lanes and the mask on lane j modulo 4, so the bytes of the last word
beyond the frame keep what the buffer held.

After the CRC low byte the frame is complete, whatever the CRC, and the
deframer ignores further symbols until its next start. In every release a
complete frame passes every byte to the MAC stream FIFO, with its CRC result
on the last byte (section 4.11), and ends the slot with result 1 for a good
CRC or 2 for a bad one. A frame that owns a buffer has written every byte
into it by then, because the CRC is known only at the last byte. Whether the
frame is then committed, and whether it takes a sequence number, depends on
the release, as given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Frame
     - Releases 1.0 to 1.3
     - Release 1.4
   * - Complete in a buffer, CRC good
     - Committed, takes a sequence number
     - Committed, takes a sequence number
   * - Complete in a buffer, CRC bad
     - Committed with CRC good at 0, takes a sequence number
     - Not committed, takes no sequence number
   * - Complete without a buffer, both buffers found full
     - Not committed, takes a sequence number
     - Not committed, takes a sequence number
   * - Aborted, as described below
     - Not committed, takes no sequence number
     - Not committed, takes no sequence number

A commit sets the buffer's full flag in the cycle the frame completes, with
the byte count and a 4-bit sequence number, and in releases 1.0 to 1.3 with
the CRC result as well. The sequence counts the frames that take a number
since the core reset, modulo 16, so the first of them carries 1. In releases
1.0 to 1.3 every complete frame takes one. In release 1.4 a frame takes one
when it is committed or when it completes without a buffer. A gap in the
sequence that software reads therefore comes only from frames lost to a
buffer overrun, in every release. Because the numbers are modulo 16, the gap
counts those frames only while fewer than 16 are lost between two frames
that software reads. Fifteen lost frames bring the number back to the one
read last, and sixteen leave no gap. Software that can lose that many
compares the overrun count STREAM_STATUS[15:8] with its value at the frame
read last, as the interface document gives in section 7. In release 1.4 a
run of bad frames that find a free buffer takes no number, however long it
is.

A frame that is not committed sets no full flag, writes no descriptor and
raises no buffer interrupt. In release 1.4 a bad frame leaves its buffer
free, and its bytes stay in the SRAM until a later frame overwrites them
(interface document, section 4.3). The next frame takes the first free
buffer as usual, buffer 0 first.

A stop or a new start while a frame is open, from the delimiter until its last
byte has left, aborts the frame. The MAC stream gets the closing beat and no
full flag is set. A stop that the deframer sees in the cycle its last byte
leaves also aborts the frame. A frame whose last byte leaves in the cycle
slot control decides the end, or in the cycle before, is complete before the
stop arrives, so it stands. It sets the slot result and is committed by the
rules of the table above.

4.11 MAC stream FIFO
--------------------

The MAC stream FIFO has four entries, all in flip-flops. Entry 0 drives
``mac_tdata``, ``mac_tlast`` and ``mac_tuser``, and ``mac_tvalid`` is 1 while
entry 0 is occupied. Beats move down as they leave. The FIFO writes a closing
beat when the deframer aborts an open frame or when a byte does not fit. The
stream rules that follow, with the admission rule that keeps an entry free
for the closing beat, are given in the interface document.

The FIFO's gate is open while the deframer's gate is open, in the cycle after
it closes and while the FIFO holds a beat. It therefore covers the cycle in
which the deframer's last byte or closing beat enters the FIFO, and a held
beat never sits under a stopped clock.

The core reset leaves a closing beat in entry 0 and clears the other entries.
The block cannot know which bytes the MAC has taken, so the beat is left
after every core reset, with or without an open packet. An output register
that the core reset clears masks ``mac_tvalid`` until the reset synchroniser
has released the logic. It is set at the first edge after the release, the
third ``core_clk`` edge after ``core_rst_n`` rises, and the closing beat is
offered from then on under the usual valid and ready rules. The gate enable
of the MAC stream resets to 1 for that edge and then stays on while the beat
is held. Bytes enter behind the closing beat, so no packet byte can come
before it.

4.12 Packet buffers and ownership
---------------------------------

Each packet buffer is a two-port 256 x 32 SRAM. The deframer writes it through
port A on the deframer's gated ``core_clk``, with a byte mask, and the packet
reader reads it through port B on ``fab_clk``.

Ownership of each buffer is a four-phase handshake of two levels, full from
the core and release from the fabric, each through a two-stage synchroniser.
The steps are the following.

1. The core sets full when a frame is committed (section 4.10).
2. The fabric side sees full, raises the interrupt and software reads the
   buffer.
3. Software writes release, and the fabric side raises its release level.
4. The core sees release and clears full.
5. The fabric side sees full low and drops release.
6. The core sees release low, and the buffer is free again.

The fabric side ignores the full flags while it does not see the core out of
reset. After a fabric reset it reads the synchronised full flags afresh and
raises the interrupt for every full buffer. A fabric reset therefore neither
invents nor loses a packet, and the two ports never use one buffer at once. A
packet shown twice after a fabric reset carries the same sequence number, so
software can drop it.

A core reset discards the packets held in both buffers, since their full
flags fall, and restarts the sequence numbers. It also sets the core-reset
flag IRQ_STATUS[3] on the fabric side (section 4.13), which no fabric reset
clears. Software that finds the flag set drops what it has not finished
reading and forgets its last sequence number.

The core sets full in the cycle the frame completes, together with the
descriptor, which stays stable while full is set. It clears full in the
cycle after it sees the release, and a buffer is free while full is clear
and the release is seen low. The fabric reads the descriptor and the SRAM
only while it shows the buffer as full (BUF0_STATUS in the interface
document), so the two ports never meet on one buffer. A
data read of a buffer that is not shown as full, also one in the cycle its
release is written, gets the ERROR response and leaves the SRAM alone. The
slave decides it in the address phase, like every other ERROR. A core reset
clears the full flags and descriptors, and the fabric's release levels fall
once it sees the flags low.

The register file copies each descriptor into ``fab_clk`` registers while the
synchronised full flag is low and at the edge where it rises. That edge comes
one ``fab_clk`` period after the first synchroniser stage took the flag, so
the descriptor set with it has settled. The copy is held while the flag stays
high. BUFn_STATUS reads the copy, never the core's registers, and shows it
from the same cycle as full.

The descriptor differs between releases, as given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Field
     - Releases 1.0 to 1.3
     - Release 1.4
   * - Byte count
     - Stored at the commit and copied
     - Stored at the commit and copied
   * - Sequence number
     - Stored at the commit and copied
     - Stored at the commit and copied
   * - CRC good
     - Stored at the commit and copied, 0 for a bad frame
     - Not stored. Reads 1 whenever full is shown, because only a good frame
       is committed

In release 1.4 the RTL no longer holds the CRC result for the buffers. The
deframer's commit copy, the ownership logic's register for each buffer and
the register file's copy for each buffer are removed, so that no logic is
left whose value no port can show.

In the layout four of these flip-flops remain, ``buffer_crc_good[1:0]`` in
the buffer owner and ``descriptor_crc_good[1:0]`` in the register file. The
deframer's commit copy had the same input, enable and reset as its
``frame_crc_good`` register, so synthesis had already made one register of
the two. That register stays as ``frame_crc_good``. It still feeds the slot
result, and now the commit condition and the sequence count as well. The
four are still clocked and loaded, the buffer owner's at each commit and the
register file's copies from them, but nothing reads them except their scan
chain. Only their two read terms in BUF0_STATUS and BUF1_STATUS are tied to
logic 1, each by a tie-high cell that already tied a register's reset
(section 5.8).

4.13 Crossings
--------------

The clock-domain crossings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Crossing
     - From
     - To
     - Method
   * - Chip words
     - ``adc_clk``
     - ``core_clk``
     - Stream FIFO, Gray pointers
   * - Write side alive
     - ``adc_clk``
     - ``core_clk``
     - Level, two-stage synchroniser
   * - Slot start (``fe_run``)
     - ``core_clk``
     - ``adc_clk``
     - Level, two-stage synchroniser beside the front-end gate
   * - Command and configuration
     - ``fab_clk``
     - ``core_clk``
     - Request level through a two-stage synchroniser, with a snapshot
       register held stable while the request is up
   * - Status, acknowledge, core-reset mark, refused ARM
     - ``core_clk``
     - ``fab_clk``
     - Four-phase handshake of a snapshot, running continuously
   * - Core alive
     - ``core_clk``
     - ``fab_clk``
     - Level, 1 from 16 cycles after the core reset, two-stage synchroniser
   * - Buffer full and release
     - both ways
     - both ways
     - Levels, two-stage synchronisers
   * - Buffer descriptors
     - ``core_clk``
     - ``fab_clk``
     - Held in the core while full is set, copied on the synchronised full
       flag
   * - Packet data
     - ``core_clk``
     - ``fab_clk``
     - Inside the two-port SRAMs

The command crossing loads the request level and the snapshot (arm, abort
and the configuration) at the ``fab_clk`` edge that ends the CTRL write. The
snapshot register has no reset, so a fabric reset in mid-handshake drops the
request but never changes values the core may be taking. A command caught by
a fabric reset is therefore run completely with its own snapshot or not at
all. On the core side the request synchroniser and the acknowledge both reset
to 1, so a command still in flight at a core reset counts as acknowledged and
is dropped, never run twice. The core takes an ARM, with its configuration,
only in the idle state. It acknowledges a refused ARM like any other command
and records the refusal for STATUS[9] (section 3.1). The acknowledge returns
to the fabric inside the status snapshot. The snapshot that ends the handshake is taken after the
state has changed, so the fabric's busy flag falls only when STATUS already
shows the command's effect. The acknowledge is hidden for the first two core
cycles after a core reset and whenever the request is not seen.

The status crossing runs one snapshot every round trip of its four-phase
handshake. A round trip takes at most 6 ``fab_clk`` and 6 ``core_clk``
periods and four crossing delays, and a change in the core is shown by the
status registers at most 9 ``fab_clk`` and 6 ``core_clk`` periods after the
core edge that makes it, with the crossing delays of section 8.3, under 0.27
us at the nominal periods. The snapshot holds the state, the result, the slot count, the
PEAK fields, the peak energy, the search time, the three loss counters and
the command acknowledge, the refused-ARM flag and the core-reset mark. Its
fabric side has no fabric reset, so a fabric reset leaves the status and the
core-ready flag as they were.

The core-reset mark is a core register that the core reset sets. It rides in
every snapshot, and the fabric sets IRQ_STATUS[3] for every snapshot it takes
that carries the mark. The core clears the mark at the end of the second
completed handshake after the reset, not the first. A handshake under way at a
short core reset can leave the fabric's seen-request level high, and the
first handshake after the reset can end on that old level with no snapshot
taken. The second handshake starts only after the core has seen that level
low, so its acknowledge can only come from a snapshot that the fabric took
after the first launch, and that snapshot already carried the mark. IRQ_STATUS[3] is kept with the status copy, outside the
fabric reset. The fabric side also sets it while it sees the core in reset,
which gives it a known value, 1, from power-on. A software clear in the cycle
of a set loses. Every core reset, however short, therefore sets the flag, and
no fabric reset can hide one. Core ready is
the synchronised core-alive flag together with a snapshot taken after the
core reset.

After a core reset the core holds its alive level low, and launches no
snapshot, for 16 ``core_clk`` cycles (release 1.1). The reset synchroniser
releases the core at the second ``core_clk`` edge after ``core_rst_n`` rises,
alive rises at the 18th and the first snapshot leaves at the 19th, at least
135.3 ns after ``core_rst_n`` rose. The hold bound is derived from the
periods and the crossing bound of section 8.3 (7.518 ns) in the table below.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Event after ``core_rst_n`` falls
     - Latest
     - Derivation
   * - Fabric capture of a request level from before the reset
     - 47.5 ns
     - Two ``fab_clk`` periods and the crossing bound
   * - Seen-request level of that capture low again at the core's
       synchroniser output
     - 90.1 ns
     - The capture, one ``fab_clk`` period, the crossing bound and two
       ``core_clk`` periods
   * - Core ready seen low by the fabric, which drops a command's request
       level
     - 87.5 ns
     - Four ``fab_clk`` edges and the crossing bound
   * - That request level seen low by the core, whose acknowledge falls
     - 110.1 ns
     - The above, the crossing bound and two ``core_clk`` periods

Every row lies before the first launch at 135.3 ns or later, so the snapshot
never changes within a ``fab_clk`` period of a capture that an old request
causes, and the first snapshot after the reset carries no acknowledge of a
command that the reset cut. Alive is low for at least 127.8 ns, more than six
``fab_clk`` periods, so the fabric sees every core reset, however short. Core
ready falls 3 to 4 ``fab_clk`` edges after ``core_rst_n`` falls, and rises 3
to 4 ``fab_clk`` edges after the first launch, about 0.2 us after
``core_rst_n`` rises. In release 1.0 the first snapshot left at the fourth
``core_clk`` edge after the rise, which let a reset shorter than about 35 ns
change the snapshot while the fabric took it and hid a reset shorter than
about one ``fab_clk`` period from core ready.

Every crossing is constrained by ``set_max_delay -ignore_clock_latency`` no
longer than the destination period and by ``set_false_path -hold``.

4.14 AHB slave, registers and packet reader
-------------------------------------------

The AHB slave decodes transfers on ``fab_clk`` into register accesses and
buffer reads. The register file holds the configuration, the fabric copies of
the status and the interrupt logic. The packet reader drives port B of the
two packet buffers. Buffer reads take one wait state. The address is
registered at the end of the address phase and the SRAM is read at the next
edge, so the 10 ns input delay of ``ahb_haddr`` and the SRAM's 5.32 ns
clock-to-output fall in separate cycles. Each fits the 9.4 ns that the AHB
budget leaves inside the block. The bus rules and the register map are specified in the
interface document.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The three clocks are mutually asynchronous and each is created on the port of
its name. Their periods and uncertainties are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 16 20 12

   * - Clock
     - Period in ``func``
     - Setup uncertainty in ``func``
     - Period in ``shift``
     - Setup uncertainty in ``shift``
     - Hold uncertainty
   * - ``core_clk``
     - 7.518 ns
     - 0.226 ns
     - 40 ns
     - 1.2 ns
     - 0.05 ns
   * - ``adc_clk``
     - 40 ns
     - 1.2 ns
     - 40 ns
     - 1.2 ns
     - 0.05 ns
   * - ``fab_clk``
     - 20 ns
     - 0.6 ns
     - 40 ns
     - 1.2 ns
     - 0.05 ns

A chip is 40 / 7.518 = 5.32 core cycles and a symbol is 164.9 core cycles.

5.2 Modes
---------

The modes are given in the table below.

========== ============= =========== ===================================================
Mode       ``scan_mode`` ``scan_en`` Use
========== ============= =========== ===================================================
``func``   0             0           Normal operation
``shift``  1             1           Scan shift, every clock at 25 MHz
capture    1             0           Scan capture, timed with the functional constraints
========== ============= =========== ===================================================

Capture is not timed as a mode of its own, because its data paths are those
of ``func``. In ``scan_mode`` every reset port drives its flip-flops
directly, bypassing the release synchronisers, so after a core reset the MAC
stream's closing beat is offered at the first ``core_clk`` edge after the
release instead of the third. Release 1.4's bench run ``scan_capture``
receives frames with ``scan_mode`` at 1 and ``scan_en`` held at 0. It checks
that closing beat after a core reset, a bad frame that leaves the buffers
free, a good frame committed with sequence 1 and the value of ID. No scan
pattern is captured in simulation, since ``scan_en`` never falls between two
shifts, and the scan shift simulation only flushes the chains.

5.3 Resets
----------

Each clock domain has an active-low reset that is asserted asynchronously.
``core_rst_n`` and ``adc_rst_n`` are released through two-stage synchronisers
(``bbrx_reset_sync``). ``fab_rst_n`` is released by the fabric on a
``fab_clk`` edge, as AHB-Lite defines its reset, and the AHB slave and the
register file use it directly. Its recovery and removal are timed within the
AHB budget, so the slave accepts a transfer in the first cycle after the
release. No port accepts a transfer while the logic behind it is in reset.

A reset of one domain alone has the effects given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``adc_rst_n``
     - Clears the front end, its history registers, the ``fe_run``
       synchroniser and the FIFO write side. The front-end gate closes. The
       core sees the write side in reset and holds the FIFO empty. A slot in
       search, tracking or a frame ends with result 6, and the converter loss
       counter increases. An open MAC packet is closed by a closing beat. An
       armed slot is not affected, but a slot that starts while the write side
       is still in reset ends at once with result 6. After the
       release the front end's registers leave reset on the second
       ``adc_clk`` edge, so the first converter word they can capture is the
       one at the third edge. The gate opens again at the next slot start.
   * - ``core_rst_n``
     - Clears the receiver, slot control, the core's copy of the
       configuration, the stream FIFO's read side, the MAC stream FIFO and
       both buffers' full flags, byte counts and sequence numbers. Words left
       in the stream FIFO are dropped. ``mac_tvalid`` falls at once and stays
       0 until the reset synchroniser has released the logic. From the third
       ``core_clk`` edge after the release of ``core_rst_n`` the MAC stream
       offers one closing beat, after every core reset. ``fe_run`` falls, so
       the front-end gate closes. The frames held in the buffers are
       discarded, a command in flight is lost and STATUS[9] is cleared. The
       core-reset mark is set, and the fabric side sets IRQ_STATUS[3]. While
       the fabric side does not see the core out of reset, an access to CTRL,
       STATUS, PEAK, PEAK_ENERGY, SEARCH_TIME or STREAM_STATUS gets an ERROR
       response with no effect, both buffers are not shown full and a data
       read of either gets ERROR, and no buffer interrupt is raised. The
       fabric side sees every core reset, however short, because the core
       holds its alive level low for at least 16 ``core_clk`` cycles after
       the release (section 4.13). The configuration registers keep their
       values, and CTRL busy reads 0 once the core is seen again.
   * - ``fab_rst_n``
     - Clears the AHB slave and the register file. The configuration registers
       return to their reset values, the slot-end flag, a pending ABORT and
       both release levels are cleared. The status crossing's fabric side,
       the core-ready flag and the core-reset flag IRQ_STATUS[3] are kept. A slot in progress continues with its
       snapshot, and a reception in progress completes into the buffer it
       owns. After the release the fabric side reads each buffer's full flag
       afresh and raises ``irq`` for every full buffer. A command caught in
       the crossing is run completely or not at all.

5.4 Clock structure and gating
------------------------------

The idle limit needs gates on the trunks, and the insertion cap of 2.7 ns
needs short trunks. Each gated unit therefore has one trunk gate near the root
of its clock, and the registers below it are gated by enable. Every trunk-gate
enable comes from a register beside the gate, because the gate's clock arrives
about one insertion delay before the registers' clocks. The gates are
``sg13g2_slgcp_1`` cells behind ``bbrx_clock_gate``, with the test enable on
``scan_en``. The trunk gates are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Gate
     - Clock
     - Open while
   * - Front end
     - ``adc_clk``
     - ``fe_run``, synchronised on ``adc_clk``, is 1
   * - Search
     - ``core_clk``
     - The receiver is in the search state
   * - Tracking
     - ``core_clk``
     - The receiver is in the track or frame state
   * - Deframer
     - ``core_clk``
     - The receiver is in the track or frame state. Port A of both packet
       buffers is on this clock
   * - MAC stream
     - ``core_clk``
     - The deframer's gate is open, in the cycle after it closes, and while
       the MAC stream FIFO holds a beat. Open in the core reset, for the
       closing beat it leaves

Each core gate also stays open in the cycle of its unit's stop and the cycle
after, so the unit sees the stop and clears its output pulses. While the
receiver is armed only the MAC stream gate can be open, while its FIFO holds a
beat and for one cycle after it empties.

``core_clk`` enters on the east edge. Slot control, the FIFO read side, the
buffer ownership logic and the core side of the crossings are on the ungated
branch. ``adc_clk`` enters on the west edge and ``fab_clk`` on the north edge.
``fab_clk`` has no trunk gate. Synthesis may gate register enables below the
root, as on the other clocks. Clock nets use only the clock gate and
buffers and inverters of drive 4 or more. The insertion delay of ``core_clk``
is at most 2.7 ns at the slow corner, counted over every sink, SRAM clock pins
included.

The tree is built by the tool between the trunk gates and the registers.
The port drives the trunk gates and one buffer for the ungated branch
directly, and a strong buffer beside each trunk gate drives its tree. Each
gate below a trunk stands beside the root of its own tree, and the delay
buffers that the tool adds to balance the branches are trimmed to the latest
unpadded branch (run record 007).

5.5 Low-power clock tree of release 1.3
---------------------------------------

Release 1.3 is a new layout of release 1.1's function with the same outline,
pins, grid and SRAM places. Its clock tree is built to draw less power, and
every other rule of section 5.4 holds. The trunk gates, their enable
registers and the port's connections are placed as in release 1.1.

The tree of release 1.1 drew 6.97 of the block's 11.62 mW over the workload
(run record 020). Every tree buffer was ``sg13g2_buf_16``, the tool padded
the gated branches and the ungated ``core_clk`` branch to the deepest branch
with delay buffers, and added dummy loads to even out the leaves. The ungated
branch, 92 registers, was 16 buffers deep and drew 2.0 mW in every state of
the receiver. Release 1.3 changes the following.

* Tree buffers are ``sg13g2_buf_4`` and ``sg13g2_buf_8``, sized by the tool
  to their load. The trunk buffer beside each trunk gate and the root buffer
  of each net's tree are ``sg13g2_buf_8``.
* Sinks are clustered by eight, the fanout limit, within 100 um, and long
  wires get a buffer every 600 um.
* No dummy loads are added, and every delay buffer that the tool adds to
  balance the branches is removed. A path between branches is held by timing
  repair, which adds hold buffers where the skew needs them.
* Registers on port paths, the scan chains' end flip-flops among them, are
  brought within 60% of the sign-off window of their clock's mean arrival at
  the slow corner after the tree is built. Only ports with a budget count,
  so the asynchronous resets and the mode ports are left out, and only
  register clock pins count, as in sign-off's mean. A register's arrival is
  taken midway between early and late. A domain whose port registers are
  early as a whole is delayed below its root buffer, one buffer a pass, so
  that its own registers stay together. An early register elsewhere gets a
  buffer of its own, and a late one moves one level up its tree. The stage
  fails if a port register ends beyond the sign-off window at the slow or
  fast corner.
* Every clock sink above 150 ps at the slow corner, about 125 ps at the
  typical one, gets its driver one size up, or a buffer of its own where the
  driver is a gate or a drive-16 buffer. The limit is 150 ps at the typical
  corner.
* The stage fails if any ``core_clk`` sink, SRAM clock pins included, is
  later than 2.7 ns at the slow corner.
* About 1% of the standard-cell area is spare cells in clusters over the core
  (section 5.6).

Each gate below a trunk gate stands beside the root of its own tree, as in
release 1.1. Registers are placed by the timing-driven placer. Most gates'
registers lie within 200 um of each other. The largest groups, the
correlators' sums and the capture registers, span the array because each
register sits beside its own correlator's logic.

5.6 Spare cells
---------------

Release 1.3 carries spare cells for changes in metal alone. Each cluster
holds two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``,
``sg13g2_buf_2`` and ``sg13g2_a21oi_1``, one ``sg13g2_mux2_1``, one scan
flip-flop and tie cells. Thirty clusters on a grid clear of the SRAMs hold
480 cells and 5,715 um2, 1.04% of the standard-cell area at placement and
0.94% once repair has added its buffers (run 022). Every input
is tied low, except the flip-flop's reset, which is tied high, and its scan
enable, which is ``scan_en``. The flip-flop is clocked by the search trunk
gate, so it draws clock power only while a search runs, and it is on a scan
chain like every other flip-flop.

5.7 Scan
--------

Every flip-flop has an asynchronous reset or none, and all become scan
flip-flops in the flow. There are eight chains. Chains stay within one clock
domain because the approved list has no lockup latch. The chains and their
lengths are given in the table below. The lengths are from the frozen RTL's
placement in run 010, which has 4,985 scan flip-flops, with the release 1.1
ECO's five new flip-flops in chain 5 (run 012, 654 flip-flops).

========= ============ =================================== ======================
Chains    Clock        Ports                               Flip-flops per chain
========= ============ =================================== ======================
0 to 5    ``core_clk`` ``scan_in[5:0]``, ``scan_out[5:0]`` 649 to 654 (3,902)
6         ``adc_clk``  ``scan_in[6]``, ``scan_out[6]``     743
7         ``fab_clk``  ``scan_in[7]``, ``scan_out[7]``     345
========= ============ =================================== ======================

The RTL drives ``scan_out`` to 0. The flow stitches the chains right after
global placement, so that repair buffers their nets with the rest of the
design, and removes the ties. A flip-flop's domain is found by tracing its
clock pin through clock gates and buffers to the clock port. The ``core_clk``
flip-flops are split into six bands of equal count from south to north, one a
chain, and the six core chains must stay within 10% of each other. Each band, and each of the other two domains, is ordered as a
serpentine of columns from west to east, so a chain enters from its scan input
west of search bank 0 and leaves on the south side towards its scan output
east of it. Every ``SCE`` pin is on ``scan_en``.

A synchroniser's first stage (``sync_stage1`` in ``bbrx_sync``,
``reset_stage1`` in ``bbrx_reset_sync``) is followed in its chain by its own
second stage. Its output then feeds only that stage, and no chain ends on a
first stage. The 20 first stages are found by name and their second stages by
connection.

The placed design is held to these rules by the floorplan check in CI. The
shift simulation (``make scan-shift``) flushes a pseudo-random pattern 97 bits
longer than the longest chain through every chain at the 40 ns shift period,
with ``scan_mode`` and ``scan_en`` at 1 and the resets inactive. It runs on the
final netlist, or on the placed netlist until the final one exists. On the
placed netlist of the same commit all eight chains shift the 840-bit pattern
without a mismatch. The shift constraints match every object and leave no
endpoint untimed on the stitched placement (``make check-shift``).

5.8 Metal-only change of release 1.4
------------------------------------

Release 1.4 makes the change of sections 4.10 and 4.12 and the revision field
of ID (interface document, section 5.12) on release 1.3's layout in metal
alone, so that the chip keeps release 1.3's base layers. Its level is
``bbrx-eco2``, with the limits and power goals of release 1.3. Every cell
keeps its master, place and orientation, fill, tap cells, antenna diodes and
spare cells included, and no cell is added, removed, resized or moved. The
outline, the signal and supply pins, the grid and the six SRAM places are
those of release 1.3, and so is the abstract.

The new gates are spare cells of section 5.6, taken from the clusters nearest
the pins that they join. A spare cell is put to use by removing its ties and
connecting its pins, and any timing, slew, fanout or hold repair uses spare
cells in the same way. Every touched net stays within the fanout limit of 8.
The spare buffers are drive 2, so none goes on a clock net. Metal1 to Metal5
change on the changed nets and wherever the router must move a neighbour,
and TopMetal1 keeps the grid. An antenna is fixed by a jump to a higher
layer, never by a new diode. The CRC-good read terms of BUF0_STATUS and
BUF1_STATUS take logic 1 from the nearest tie-high cell with room under the
fanout limit. Such a cell may already tie the reset pin of a register
without a reset.

No flip-flop joins or leaves a scan chain. A spare flip-flop that takes a
function keeps its place, and the four CRC-good flip-flops of section 4.12
stay ordinary chain members. A moved pin must not lead to a scan input
(``SCD`` or ``SCE``) through combinational cells, because the chain would
then shift the change's logic in place of the register before it, and the
stage stops if one does. Buffer 1's commit gate therefore takes the new AND
itself. The hold buffer that fed it stays on the commit strobe, since the
same buffer starts the hold-buffer chain into the scan input of the
deframer's CRC-good register, which follows the commit strobe's register on
chain 5. ``make eco2-scan-shift``, run by ``make signoff``, shifts all eight
chains of the final netlist, and in run 026 every chain shifted its 840-bit
pattern without a mismatch.

Release 1.3's worst hold slack at the fast corner is +0.050 ns at SRAM pins
in sign-off's timing of run 022. The ECO stage's own timing of the same
database at its start, with release 1.3's parasitics, reads +0.042 ns. The
spare buffers cannot go on a clock net, so the rerouted neighbours and the
clock trunks are timed at every corner before spare cells are spent on hold.
The stage of run 026 needed no repair, and every spare cell that it took
serves the logic change. The figures of the change are given in the table
below beside release 1.3's. Every figure is sign-off's unless the row names
another analysis.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3, sign-off of run 022
     - Release 1.4, sign-off of run 026
   * - Spare cells used, of 480, the ECO stage's report
     - none
     - 5 (two NAND2, two inverters, one MUX2)
   * - Cells added, removed, resized or moved
     - new layout
     - 0
   * - Nets rerouted
     - new layout
     - 23
   * - ``core_clk`` setup slack, slow corner
     - +1.085 ns
     - +1.085 ns
   * - Hold slack, fast corner
     - +0.050 ns
     - +0.050 ns
   * - Hold slack, fast corner, the flow's own timing
     - +0.042 ns, at the ECO stage's start
     - +0.042 ns, final database (``make eco2-hold``)
   * - Power of the block, whole ``workload`` run, typical corner
     - 7.664 mW
     - 7.665 mW
   * - Clock network power, same run
     - 2.966 mW
     - 2.966 mW
   * - Static IR drop, worst rail
     - 0.079% (VSS)
     - 0.079% (VSS)

The spare cells come from clusters 4_3, 4_4 and 4_6, each chosen by its
distance from the pins that it joins. They are listed in the table below with
the distance to the farthest of those pins, from the stage's report of run
026.

=============== =================== ================== ========================================= ============
Gate            Spare cell          Cell               Function                                  Farthest pin
=============== =================== ================== ========================================= ============
``commit_nand`` ``spare_4_6_nand1`` ``sg13g2_nand2_1`` NAND of commit strobe and CRC good        86.5 um
``commit_good`` ``spare_4_6_inv1``  ``sg13g2_inv_2``   Their AND, to both commit gates           100.3 um
``sequence``    ``spare_4_4_mux1``  ``sg13g2_mux2_1``  Sequence enable, CRC good during a commit 353.1 um
``id_nand``     ``spare_4_3_nand2`` ``sg13g2_nand2_1`` Read term of ID bit 8, NAND               210.5 um
``id_select``   ``spare_4_3_inv1``  ``sg13g2_inv_2``   Read term of ID bit 8, inverter           196.1 um
=============== =================== ================== ========================================= ============

The two CRC-good read terms are tied high by two tie-high cells that already
tie the reset pins of configuration snapshot registers, 41.2 um and 12.3 um
from the pins. Of the 360 spare gates and flip-flops 355 remain, all 30
flip-flops among them.

The project's report of the rerouted nets (``make eco2-nets``) compares
release 1.3's final DEF with release 1.4's. It gives the 23 nets by kind in
the table below, and the grid is unchanged.

==================================== =====
Nets                                 Count
==================================== =====
New nets, the spare cells' outputs   5
Nets with changed connections        15
Clock nets moved by the router       0
Other neighbours moved by the router 3
Total                                23
==================================== =====

The 226 nets with a non-default rule, the clock tree's tapered wires, are held
aside during the route and put back unchanged, and the router moves none of
them. The stage's own timing before and after the change, one corner a
session (``make eco2-hold``), gives the worst slacks in the table below. The
worst hold and setup slacks are the same before and after at every corner.

======= ============================ =============================
Corner  Worst hold, before and after Worst setup, before and after
======= ============================ =============================
Slow    +0.152 ns, +0.152 ns         +1.085 ns, +1.085 ns
Typical +0.115 ns, +0.115 ns         +2.403 ns, +2.403 ns
Fast    +0.042 ns, +0.042 ns         +3.187 ns, +3.187 ns
======= ============================ =============================

The project's own scripts were run on the final database of run 026, and
every one passed. Their results are given in the table below.

======================================= =========================================
Script                                  Release 1.4, run 026
======================================= =========================================
Core clock insertion delay, slow corner 2.314 ns over 3,938 sinks
Hold buffers                            3.22% of cell area (2,686 buffers)
Clock gating                            4,884 of 5,020 flip-flops (97.3%)
Four-state simulation                   0 of 6 control outputs unknown
Idle standard-cell power                9.34% of search power
Floorplan check                         passed
Scan shift                              8 chains, no mismatch
Cell audit                              0 instances outside the approved list
Comparison with release 1.3             passed, outline, SRAMs, pins and abstract
Timing model check                      passed in all ten runs
======================================= =========================================

5.9 Metal-only change of release 1.5
------------------------------------

Release 1.5 makes the tracking start of section 4.9 on release 1.4's layout
in metal alone, as release 1.4 did on release 1.3's (section 5.8). Its level
is ``bbrx-eco3``, with the limits and power goals of release 1.3, and no cell
is added, removed, resized or moved. The current-word and previous-phases
registers share one clock gate, whose enable was the chip strobe. The enable
becomes the strobe OR the tracking start, a spare NOR of the two followed by
a spare inverter. The ECO stage finds the gate from the registers, checks
that it clocks these 80 registers and no other and that its enable comes
from the FIFO's read strobe register, and stops otherwise.

Each input of the NOR takes the nearest net that carries its signal, the
driving register's or one behind its repair buffers, with room under the
fanout limit. The start register lies about 400 um from the nearest spare
cells, and a wire from it onto the NOR's input broke the antenna ratio in
the first route (run 030). The cells used are given in the table below with
their distance to the gate's enable pin and to the nets taken, from the
stage's report.

=============== =================== ================== ============================== =========== ===========
Gate            Spare cell          Cell               Function                       Gate pin    Inputs
=============== =================== ================== ============================== =========== ===========
``start_nor``   ``spare_4_2_nor2``  ``sg13g2_nor2_1``  NOR of chip strobe and start   316.6 um    56.5, 104.3
                                                                                                  um
``word_enable`` ``spare_4_2_inv1``  ``sg13g2_inv_2``   Gate enable, strobe OR start   322.4 um    55.1, 110.0
                                                                                                  um
=============== =================== ================== ============================== =========== ===========

Of the 360 spare gates and flip-flops 353 remain, all 30 flip-flops among
them. No flip-flop joins or leaves a scan chain, and the moved enable pin
leads to no scan input.

5.10 Layout of release 1.6
--------------------------

Release 1.6 adds the DLL's acquisition and off-chip mark of section 4.9. The
change needs two flip-flops, a comparison of the 16-bit difference with four
times the 15-bit strength either way, and the mark in four terms of the carrier
loop. Its synthesis has 27,108 cells against release 1.5's 26,719. The 353
spare cells that release 1.5 leaves are two-input gates, inverters, buffers,
multiplexers and 30 flip-flops in clusters about 190 um apart (section 5.6),
and the carrier loop's terms would change logic inside its synthesised netlist
that no register names, so the change does not fit in metal. Release 1.6 is
therefore laid out afresh from the synthesis of the patched sources, by release
1.3's stages (section 5.5) with their settings. The stages of releases 1.4 and
1.5 are not needed for it and are not built.

The level is ``bbrx-v16``, with the limits and power goals of release 1.3.
Its frozen table holds release 1.3's final database, which releases 1.4 and
1.5 keep, for the ports, pins, pin order, outline and TopMetal1, and the
release comparison holds the SRAM places and the abstract, which is release
1.5's line for line. The floorplan, grid, pins, SRAM places, spare clusters
and clock structure are release 1.3's, and every standard cell is placed
anew. The core scan chains hold 655 or 656 flip-flops each, 3,932 in all,
chain 6 holds 743 and chain 7 343, 5,018 with the 30 spare flip-flops. The
main figures of run 034 are given in the table below beside release 1.5's.

==============================================  ==================  ==================
Figure                                          Release 1.5         Release 1.6
==============================================  ==================  ==================
Cells in synthesis                              26,719              27,108
Standard-cell area                              612,364 um2         618,623 um2
``core_clk`` setup slack, slow corner           +1.085 ns           +0.495 ns
Hold slack, worst corner                        +0.050 ns           +0.045 ns
Core clock insertion delay                      2.314 ns            2.413 ns
Hold buffers                                    2,686, 3.22%        2,872, 3.41%
Power of the block, typical corner              7.672 mW            7.743 mW
==============================================  ==================  ==================

The worst setup path of release 1.6 runs from the DLL's threshold register
through the comparison and the decision to the code index, 24 cells deep.

6 Memories
==========

The six SRAMs are macros of the kit, each behind a wrapper that ties ``A_DLY``
(and ``B_DLY``) to 1 and the BIST inputs to 0. They are listed in the table
below with their size and slow-corner clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 24 34 8 18 16

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Clock to out
   * - Search banks 0 and 1
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 4
     - 416.64 x 118.78
     - 5.19 ns
   * - Packet buffers 0 and 1
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2
     - 702.83 x 136.97
     - 5.32 ns

A search bank is two single-port SRAMs, the first holding phases 0 to 3 and
the second phases 4 to 7. Each address holds one chip. A packet buffer is one
two-port SRAM, port A on the deframer clock and port B on ``fab_clk``. The
six macros cover 390,487 um2.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle about 1.3 times as wide as tall. Its core area
follows from a starting utilisation of 52%, counted at the floorplan as the
scan netlist's cell area plus the SRAMs' area over the core area.

::

   core area = (cell area + 390,487 um2) / 0.52
   width     = sqrt(1.3 x core area)
   height    = core area / width

The plan's estimate of 520,000 um2 of cells gives a core area of
1,750,900 um2 and a core of about 1,510 x 1,160 um. The width must be at least
1,490 um (section 7.2). Below about 497,600 um2 of cells the width stays at
1,490 um and the height follows the 52% rule.

The RTL is frozen at commit bbdeee7, and the outline with it. The table below
gives the outline from the floorplan of that RTL (run record 008). Later RTL
changes need a reason from a report, a review or a failing test, and keep this
outline.

=============================  ==========================
Item                           Frozen value
=============================  ==========================
Die                            1,537.92 x 1,190.70 um
Die area                       1,831,201 um2
Core                           1,518.72 x 1,168.02 um
Core area                      1,773,895 um2
Core aspect ratio              1.300
Cells and SRAMs over the core  51.99% at the floorplan
=============================  ==========================


7.2 North edge
--------------

The two packet buffers and the AHB pins share the north edge. Each buffer sits
in its corner, and its 20 um halo faces the channel between them, which
carries the 89 AHB pins. The minimum core width follows.

::

   2 x 702.83 um    packet buffers           1,405.66 um
   2 x 20 um        halos facing the channel    40.00 um
   89 x 0.48 um     AHB pins                    42.72 um
   total                                      1,488.38 um

The core is therefore at least 1,490 um wide. A cell area 4.7% below the
estimate would give a width of 1,488 um from the area alone, with no room for
the pins.

7.3 Placement
-------------

The placement follows the data flow, as sketched below.

::

   +---------------------------------------------------------------------+
   | [packet buffer 0]           AHB pins             [packet buffer 1]  |
   |   packet reader, AHB slave, register file, packet writer            |
   |                    [bank 1a]     [bank 1b]    (pins south)          |
   | front end   FIFO   correlator array, 8 columns x R rows   deframer  |
   | tracking           energy lanes, peak picker               MAC FIFO |
   |                    [bank 0a]     [bank 0b]    (pins north)          |
   +------------------------------ scan ports ---------------------------+
    converter pins west                            MAC pins, core_clk east

The search banks face each other across the correlator array. Bank 0 lies in
the south, mirrored so that its pins face north, and bank 1 lies above the
array with its pins facing south. Phases 0 to 3 sit under the first SRAM of
each bank and phases 4 to 7 under the second, so each phase column takes its
8 bits from the pins just above and below it. The front end, the FIFO and the
tracking input lie west of the array, next to the converter pins. The deframer
and the MAC stream lie east, next to the MAC pins and ``core_clk``. The packet
buffers lie along the north edge, unrotated (R0) so that their pins face
south, with the AHB slave below the channel between them.

Every SRAM pin lies on its macro's bottom edge in R0. Metal5 is the only
signal layer over a macro and runs east to west, so no signal crosses a macro
north to south. Macros keep a halo of at least 20 um, and the channels beside
them are kept clear of cells by soft blockages.

7.4 Pins
--------

The ports sit on the die edges given in the table below.

======= ===== ======================================================================
Edge    Pins  Ports
======= ===== ======================================================================
West    66    ``adc_clk``, ``adc_rst_n``, ``adc_data[63:0]``
North   89    ``fab_clk``, ``fab_rst_n``, ``ahb_*`` (86), ``irq``
East    14    ``core_clk``, ``core_rst_n``, ``mac_*`` (12)
South   18    ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
======= ===== ======================================================================

7.5 Layers and power grid
-------------------------

Signals route on Metal1 to Metal5. The grid has Metal1 rails and Metal5
straps, which also cross the SRAMs' Metal4 supply pins, and TopMetal1 straps
that carry the block's supply pins. TopMetal2 is left to the chip. Static IR
drop is at most 2% per rail. It is analysed with the supply fed where the
chip's TopMetal2 straps cross the TopMetal1 pins. The chip's own levels add
their drop to this, so the 2% is the block's share.

8 Timing
========

8.1 Port budgets
----------------

The port budgets of mode ``func`` are given in the table below. They count
from the mean clock arrival at the registers. In ``shift`` every port has
16 ns in and out. Every input is driven by ``sg13g2_buf_4`` and every output
drives 20 fF. The last column is the period less the port delay and the setup
uncertainty.

================================== ============ ============ ============ ==============
Ports                              Clock        Input delay  Output delay Left inside
================================== ============ ============ ============ ==============
``adc_data``                       ``adc_clk``  18 ns                     20.8 ns
``ahb_*``, ``irq``, ``fab_rst_n``  ``fab_clk``  10 ns        10 ns        9.4 ns
``mac_*``                          ``core_clk`` 3.0 ns       3.0 ns       4.29 ns
================================== ============ ============ ============ ==============

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
also at the fast corner. Placed timing at the slow corner, with scan
flip-flops, clock gates, OCV and uncertainty in, must be within about 5% of
the period before routing starts.

8.2 SRAM read paths
-------------------

A search SRAM read leaves 7.518 - 0.226 - 5.19 = 2.10 ns of the core period
before OCV, setup and the wire. The data register therefore sits under the
SRAM pins with no logic before it, and the next two stages of the replay path
carry only wire and fan-out (section 4.4).

8.3 Crossings
-------------

Every crossing of section 4.13 has a ``set_max_delay -ignore_clock_latency``
bound of one ``core_clk`` period, 7.518 ns, in both directions, and a
``set_false_path -hold``. The core reset's launch hold of section 4.13 rests
on this bound.
Every other timing exception has a written reason in the constraints.

8.4 Targets measured by the project
-----------------------------------

The targets in the table below are measured by the project's own scripts.

===================================================== ==========================
Target                                                Limit
===================================================== ==========================
Idle standard-cell power, slot armed, clocks running  at most 15% of search power
Core clock insertion delay, slow corner               at most 2.7 ns
Hold buffers                                          under 8% of cell area
Instances outside the approved list                   zero
Starting utilisation                                  52%
===================================================== ==========================

Idle power is taken from the bench's workload on the final netlist with
extracted parasitics at the typical corner, over the windows that the
workload prints (slot armed, and search), for standard cells only. Insertion
delay is the latest clock arrival over every ``core_clk`` sink at the slow
corner. Hold buffers are the cells that hold repair inserted. The scripts are
``make insertion-delay``, ``hold-buffer-area``, ``idle-power``, ``audit`` and
``check-floorplan``, together with ``four-state`` and ``scan-shift``, and each
is seen to fail on a bad input by ``make targets-selftest`` and the scan and
audit self-tests.

9 Sizing
========

``CORRELATORS`` in ``bbrx_pkg`` sets the size, at 24, 32, 40 or 48, and is
planned at 32. The cell estimate for 32 correlators is given by unit in the
table below.

========================= =======
Unit                      Cells
========================= =======
Front end                 3,000
Stream FIFO               1,200
Search capture and replay 1,500
Correlator array          11,000
Energy lanes              2,500
Peak picker               800
Tracking                  3,500
Deframer and MAC stream   1,500
AHB slave                 2,000
Slot control              600
Total before repair       27,600
========================= =======

Placement repair, the clock tree and scan bring the total to about 31,000.
Each step of eight correlators moves the array by about 2,750 cells. At the
first synthesis the cells are counted after placement and repair, without
fill and tap cells, and ``CORRELATORS`` is set to the accepted value nearest
31,000 cells. The search goals of section 4.8 hold at every accepted value.

10 Verification
===============

The reference model in ``model/`` comes before the RTL. It generates the test
cases in ``tests/cases/`` (``python3 model/make_cases.py``) and prints the
window schedule (``python3 model/demo.py``). Each case folder holds the
converter words (``adc.hex``, one 64-bit word a line as driven on
``adc_data``), its parameters and frames (``case.txt``) and the expected
search results (``search.txt``).

The testbench ``bbrx_tb`` runs one case a run, chosen by ``+test=NAME``. Each
run ends in BENCH PASS. Release 1.1's bench is the release 1.0 bench with the
patch ``eco/eco1_bench.patch``, which adds the runs marked release 1.1 below.
Release 1.4's bench is release 1.1's with the patch ``eco/eco2_bench.patch``
as well. It changes every expectation of a committed bad frame, so that a
step that needs a full buffer takes a slot with a good frame, and every
check of ID to 0xBB01_0120 (in the ``ahb``, ``resets``,
``core_reset_mid_packet`` and ``core_reset_sticky`` runs). It adds the runs
marked release 1.4 below, on the case ``bad_crc`` (good frames with LEN 2
and 0, bad frames with LEN 1 and 12) or, for ``bad_run`` and
``overrun_wrap``, the case ``bad_run`` with shorter frames and preambles.
Each of them enables only the buffer interrupts, reads both BUFn_STATUS at
every STATUS poll, checks that a buffer shown full reads CRC good 1 with its
own frame's descriptor, and changes ``scan_in`` in every core cycle to show
that it is ignored. On release 1.3's function the release 1.4 bench fails 8
of its 12 entries (``make eco2-bench-base``, run 025). Each fails first at a
check of ID or of a buffer's full flag, and only ``workload``, ``phases``,
``mac_backpressure`` and the ``cfo_plus100`` entry pass. Release 1.5's bench
is release 1.4's with the patch ``eco/eco3_bench.patch`` as well, which adds
the two runs marked release 1.5 below to the ``phases`` entry, on the cases
``tracking_start`` and ``single_chip``. On release 1.4's function it fails
only in ``tracking_start`` (run 029). Release 1.6's bench is release 1.5's
with the patch ``eco/eco4_bench.patch`` as well, which adds the run
``slow_clock`` to the ``phases`` entry. On release 1.5's function it fails
only in ``slow_clock`` (``make v16-bench-base``, run 033). The runs are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it shows
   * - ``workload``
     - An armed and idle slot, then search, tracking and three packets in three
       slots. It prints the search cycles and passes and the idle and search
       intervals for power.
   * - ``cfo_minus100``
     - -100 kHz, 5 dB, +50 ppm, packet good, peak as the model gives it
   * - ``cfo_plus100``
     - +100 kHz, 5 dB, -50 ppm, packet good, peak as the model gives it
   * - ``phases``
     - Eight slots whose timing gives found phases 0 to 7
   * - ``drift``
     - 50 ppm over a long frame, the prompt crossing a chip boundary
   * - ``late_preamble``
     - Preamble missed in window 1 and found in window 2
   * - ``noise_only``
     - No signal, result no peak, gates closed at the slot end
   * - ``tracking``
     - A frame whose transmission stops after 6 bytes, so that the rest
       decodes as 0, with its bytes 124 chips apart and a latest symbol of 24.
       The same slot is then ended by the slot length at each of the last
       cycles of an arctangent, each time followed by a slot that starts
       12 symbols into its preamble.
   * - ``resets``
     - Each reset alone in mid-traffic, an access in the first cycle after each
       reset ends, and the buffer cases of section 4.12
   * - ``mac_backpressure``
     - ``mac_tready`` low across a re-arm and a core reset in mid-packet, and a
       MAC stream FIFO overflow closing the packet
   * - ``ahb``
     - ERROR and wait-state cases, both buffers full, register access rules
   * - ``slot_phases``
     - Slot starts at many phases of ``adc_clk``, every packet good
   * - ``command_snapshot``
     - Configuration writes in every cycle of an ARM's handshake, and fabric
       resets behind ARMs placed against the ``core_clk`` edges. Every slot
       that runs shows the configuration of its own CTRL write (run in the
       ``noise_only`` entry).
   * - ``core_reset_sweep``
     - Release 1.1 only. 676 core resets of 0.6 to 99.3 ns, with starts
       stepped 0.37 ns apart over 207 ns of idle, across a slot end and across
       a window result, with STATUS read in every ``fab_clk`` cycle. Each read
       is the reset value or a whole value from before the reset,
       IRQ_STATUS[3] is set after every reset and IRQ_STATUS[2] only for a
       slot that ended (run in the ``cfo_plus100`` entry of the ECO's bench).
   * - ``bad_then_good``
     - Release 1.4 only. Bad frames before, between and after good ones,
       with and without a release. A bad frame leaves its buffer free and
       takes no number. With both buffers free it raises no ``irq``, and the
       next good frame takes the free buffer with the next number. A good
       frame with LEN 0 in the buffer that the LEN 12 bad frame used shows
       that frame's bytes 3 to 14 past its own end. With both buffers full a bad frame that completes
       is an overrun with a number, and one cut by ABORT is counted without
       one (run in the ``noise_only`` entry).
   * - ``bad_run``
     - Release 1.4 only. A good frame read and released, 15 bad frames with
       both buffers free and a good frame that must carry the next number,
       not the one read last. Then 17 bad frames with buffer 0 held, and a
       good frame in buffer 1 with the next number and no overrun. Needs 32
       correlators or more (run in the ``cfo_minus100`` entry).
   * - ``bad_slot_end``
     - Release 1.4 only. A slot length that ends the long bad frame three
       bytes in, then slot lengths from 4 cycles before a frame's last MAC
       beat to that beat, for a bad and a good frame. Each slot either
       completes with every byte or is cut with result 5 and a closing beat,
       only the good frame is committed, and both switch at the same length
       (run in the ``drift`` entry).
   * - ``bad_abort``
     - Release 1.4 only. ABORT in mid-frame of a bad frame, then ABORTs
       acting 4 to 0 ``fab_clk`` cycles before the bad frame's last MAC
       beat. Each slot completes with result 2 or is cut with result 7, and
       nothing is committed (run in the ``drift`` entry).
   * - ``bad_core_reset``
     - Release 1.4 only. A core reset in mid-frame of a bad frame with
       buffer 0 full, and one a few cycles after a bad frame's last beat.
       Numbers start again from 1 after bad frames (run in the
       ``late_preamble`` entry).
   * - ``bad_fabric_reset``
     - Release 1.4 only. A fabric reset across the end of a bad frame, with
       buffer 0 full and with both buffers free. After the reset only the
       full buffer is shown again with its number, and the next good frame
       carries the number after it (run in the ``late_preamble`` entry).
   * - ``bad_release``
     - Release 1.4 only. A release of the other buffer acting 2 to 0
       ``fab_clk`` cycles before the last beat of a good frame and of a bad
       frame. The good frame is committed and the bad one is not (run in the
       ``noise_only`` entry).
   * - ``scan_capture``
     - Release 1.4 only. ``scan_mode`` at 1 with ``scan_en`` held at 0. A
       core reset offers its closing beat at the first ``core_clk`` edge
       after the release, a bad frame leaves the buffers free, a good frame
       is committed with sequence 1 and ID reads 0xBB01_0120. No scan
       pattern is shifted or captured (run in the ``late_preamble`` entry).
   * - ``overrun_wrap``
     - Release 1.4 only. Both buffers held through 15 good frames lost to
       overruns, then released. The next frame carries the number read
       last, and STREAM_STATUS[15:8] has risen by 15. Then both buffers held
       through 16 lost frames, after which the next frame carries the number
       after the one read last, so no gap shows, and the count has risen by
       16. Needs 32 correlators or more (run in the ``slot_phases`` entry).
   * - ``tracking_start``
     - Release 1.5 only. Window 1 finds offset 7, the first chip after the
       start at 32 correlators, with phase 0 and then 1, each first after a
       core reset. LOOP_CFG 0x0020_72A1 (one-symbol DLL blocks, dead band
       shift 7) makes the first DLL decision rest on one symbol. Each slot
       is repeated at the same crossing timing one chip later, where every
       beat must come one chip later, and after slot-length cuts in
       mid-frame that leave a held word other than 0, where every beat must
       come in the same cycle from the slot start as after the core reset.
       On release 1.4 the phase-0 repeats move by a chip (run in the
       ``phases`` entry).
   * - ``single_chip``
     - Release 1.5 only. From preamble symbol 36 on, each symbol is sent as
       one code chip with the others silent, its index stepping so that
       every index 0 to 30 decides a symbol of the delimiter or the frame.
       A wrong sign of any chip of the tracking unit's code loses the
       delimiter or a byte (run in the ``phases`` entry).
   * - ``slow_clock``
     - Release 1.6 only. Clean rectangular chips at 40 codes, 0 Hz and the
       transmitter's clock 50 ppm slow, with every register at its reset
       value but SLOT_DELAY. Eleven slots start their preamble with the
       slot, each burst chip edge 0.03 chips ahead of a converter sample, so
       that the sampled edge steps by a sample between window 1's capture
       and the tracking start. Five start 12 symbols before chip 0 with the
       edges 0.04 chips ahead, which leaves tracking about 8 preamble
       symbols. Every frame must be received from window 1 at the case's
       found phase. The reference model receives such slots only at carrier
       phases of about 164 to 173 and 187 to 196 degrees, and the case keeps
       to them (run in the ``phases`` entry).

Tracking in the model is behavioural, with loop gains of its own, so the
testbench compares decoded packets and peaks with the model and not the loop
states. At the ports, a stale early sample at a tracking start shows only
through the DLL, and only at found phase 0, where a step earlier crosses a
chip boundary. ``make tracking-check`` therefore binds a checker into the
tracking unit, outside the sign-off bench, and runs ``phases``,
``tracking_start`` and ``tracking`` with it. At the chip step that
despreads each start's found chip it compares the early sample, the current
word and the previous phases with the chip stream, watched on the ungated
core clock. It must see at least one start whose found chip is the first
after the start at phase 0 or 1, and ``make tracking-check-stale`` must see
it fail on release 1.6's RTL without the 1.5 start.

The clean case used by the last four runs has 20 dB SNR, no carrier offset and
no clock offset. With rectangular chips and the interpolator of section 4.1
the found phase follows where the chip edges fall against the samples and,
through the quantisation, the carrier phase (section 4.7). It is mostly an
odd phase whose outer taps reach into the neighbouring chip, and next to a
chip edge on the even phase of the first sample after it. The ``phases``
case therefore uses triangular chips with their apex on phase p, so that
every found phase 0 to 7 occurs.

The ``tracking`` case has no noise, so that the converter reads exactly 0
once the first frame's transmission stops. Its chips are triangular with the
apex on phase 7 in the first slot and phase 0 in the second, next to a chip
boundary, where a step of the DLL would change the spacing of the bytes. The
second slot leaves tracking 8 preamble symbols at 32 correlators. At 24 its
window-1 result leaves 4, too few, and the run checks that there are at least
32 correlators.

The sign-off command's mutant and coverage checks run over all twelve run
entries. The figures of releases 1.0 and 1.1 come from the whole sign-off of
run 012, on ``signoff/bbrx.toml`` (release 1.0's RTL and the main bench) and
on ``signoff/bbrx_eco1.toml`` (the patched RTL and bench), on ten cores. The
mutant check took 921 seconds on the ECO's configuration. Release 1.3 has
release 1.1's RTL and bench, and its mutant check passed with release 1.1's
survivors (run 024).

Release 1.4's figures come from ``signoff/bbrx_eco2.toml``, release 1.1's
RTL and bench with release 1.4's patches. Run 025 ran the bench, mutants and
coverage on the patched RTL before any layout, and run 026, the first whole
sign-off of ``bbrx-eco2``, gave the same figures. The checks are given in the
table below.

=================================== ====================== ====================== ======================= =====
Check                               Release 1.0            Release 1.1            Release 1.4             Bar
=================================== ====================== ====================== ======================= =====
Mutants drawn over all modules      26 of 30               26 of 30               27 of 30                26
Mutants drawn in control logic      17 of 20               17 of 20               17 of 20                14
Lines covered                       99.5% (1,540 of 1,547) 99.5% (1,543 of 1,550) 99.55% (1,536 of 1,543) 90%
Branches covered                    98.6% (648 of 657)     98.6% (650 of 659)     98.79% (653 of 661)     90%
=================================== ====================== ====================== ======================= =====

As in releases 1.0 and 1.1, one mutant of release 1.4's draw over all
modules is set aside by the command's rule and drawn again, and three
further mutants of the control draw are proved equivalent and not counted.
The run ``overrun_wrap`` was added to the bench patch
after run 026, so runs 025 and 026 did not include it. The clean-clone
sign-off of run 027 and the release run 028 ran the final bench patch with
it. Every entry passed, and the mutant draw, its survivors and the coverage
figures were those of run 026.

Mutant 92 of the control draw, which reloads the SFD deadline snapshot in
every ``fab_clk`` cycle, survived until the run ``command_snapshot`` was
added. It changes the slot only when a fabric reset falls between the
core's first edge after an ARM and the next fabric edge, which that run
places.

No coverage exclusion is used. Releases 1.0, 1.1 and 1.3 leave survivors 2,
13, 14 and 21 of the draw over all modules and 96, 97 and 112 of the control
draw. Release 1.4's patch changes source lines, and changed lines are drawn
again, so its draw differs from release 1.1's. It leaves survivors 2, 13 and
21 and 96, 97 and 112 (runs 025 and 026), and number 14 of its draw is
another mutant, which is caught. Release 1.5's patch changes the tracking
unit, and number 14 of its first draw inverted chip 28 of the tracking
code, which no run saw until ``single_chip`` was added. With it the draw
leaves the same six survivors as release 1.4's (run 029). Release 1.6's
patch changes the DLL and the carrier loop, and its draw leaves the same
six again (run 034), with none of the new terms drawn. None of them changes
anything that a port can show. The reasons are below.

* Survivor 2, ``!stop`` held at 1 in the capture's ready logic, takes the
  chip that opens a window in the cycle of a stop and writes it to address
  0 of a bank, and it also leaves capture active at address 1 of bank 0.
  The search gate passes one more edge after the stop, so at most one more
  word is written, and then stays closed until the next search start. That
  start's edge clears the capture and bank states, and every address of a
  bank is rewritten before the bank is full and replayed, so no stray word
  is ever read.
* Survivor 13, the correlator array's accumulate held at 1, adds in cycles
  without a column word. These fall only in the gap after a window, in a
  clear, or while the search clock is gated. At 32 correlators the last
  row's last symbol ends at address 247, and its lane takes the sum in the
  cycle before the first extra addition lands. Every counted symbol then
  starts with a restart, which replaces the sum.
* Survivor 14 of releases 1.0 to 1.3, buffer 0's commit guard held at 1,
  drops the test of its full flag. The deframer takes buffer 0 only when it
  is free, and nothing else sets the flag before that frame commits.
* Survivor 21, bank 1's search-time running flag held at 1 in its own
  next-state logic, only lets the result clear a flag that is already
  clear, so the flag never changes. The tool's proof did not decide this
  within its time limit.
* Survivor 96, ``pass_start`` inverted in the logic of ``column_pass``,
  loads the replay pass in every cycle except a pass start. That value is
  the pass of the address entering the column stage, so ``column_pass``
  differs from the design only in the cycle after a pass start. A pass start
  clears ``symbol_started``, so no symbol end, the only reader of
  ``column_pass``, falls in that cycle.
* Survivor 97, the tracking gate enable held at 1, keeps the tracking clock
  running between slots. The tracking unit then stays idle, and its current
  word keeps following the chip stream. A start loads every register that
  the found chip reads, the current word with the FIFO's held word among
  them (section 4.9), so the slot goes as with the gate closed, and only the
  clock power differs. In releases 1.0 to 1.4 the start did not load the
  current word, and the mutant changed the early sample of a found chip
  that was the first after the start.
* Survivor 112, ``shift_done`` held at 0 in the select of the phase loop's
  ``shift_value``, keeps the shifter shifting in idle cycles in which the
  design holds it. The count and the rounding bit do not change. Every step
  that reads the shifter is entered in the cycle the shifter is loaded and
  reads the result in its first done cycle, before the extra shift lands,
  so ``aid_sum``, ``frequency_pending`` and ``phase_pending`` get the same
  values.

The ``tracking`` run catches four mutants that the other runs leave: a bit
of the current chip word, a despreader accumulator bit, the arctangent's busy
flag in its done logic and bit 4 of the latest symbol taken at ARM. The
arctangent case rests on the slot repeating to the core cycle, and on one of
its four slot-length stops landing on the arctangent's last iteration. A
change of the tracking or deframer pipeline by more than a cycle or two moves
that point out of the four, and the run would still pass on the design.

The branches not reached are 9 in release 1.1, 8 in release 1.4, 7 of 661
in release 1.5 (run 032) and 7 of 673 in release 1.6 (run 034). Up to release 1.4 they included the DLL's step
earlier across a chip boundary, which moves the code index forward, since no
case has the negative clock offset over a long frame that would drive it.
The run ``tracking_start`` reaches that step with its narrow dead band. The
same step in the cycle of a chip step, which adds two to the code index, is
still not reached.

11 Items to be confirmed
========================

The items below are still open.

* Scan capture (section 5.2) is simulated only as functional operation with
  ``scan_mode`` at 1 and ``scan_en`` held at 0, in release 1.4's run
  ``scan_capture``. There are no test patterns, and no capture between two
  shifts, with ``scan_en`` falling and rising again, is simulated. The shift
  through every chain is simulated on its own.

* The window schedule of section 4.8 rests on the model's estimates of the
  lane latency and of the time to chip 0. The ``workload`` run measures 2,013
  search cycles in 8 passes at 32 correlators, 18 cycles more than the
  model's 1,995, so window 1's result comes that much later than the table
  gives.
* The status crossing's timing after a short core reset (section 4.13) is
  tested in RTL by the ``core_reset_sweep`` run and by the crossing
  stability check, which watches the snapshot registers, and in the ECO
  netlist by the same run without that check. The delays of the routed
  crossing wires are bounded by the constraints of section 8.3 and were not
  simulated.
* The preamble figures of section 4.8 come from the tracking unit and the
  deframer alone (run 033), with the search result from the model and the
  tracking start placed by the script two cycles after a chip. The whole
  design was not swept here. Release 1.5's figures from a sweep of the
  whole design, made outside this repository, were lower at six and seven
  symbols than its unit-level ones.
