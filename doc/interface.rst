========================
bbrx interface reference
========================

1 Interfaces
============

bbrx has four interfaces. The converter delivers sample words on the west
edge, the AHB-Lite slave on the north edge gives software the registers and
the packet buffers, the MAC stream on the east edge carries every frame byte,
and the scan ports sit on the south edge. Each port's prefix names its
interface, and every port belongs to one clock. The interfaces are summarised
in the table below.

=============== ============================================== ============ =====
Interface       Ports                                          Clock        Edge
=============== ============================================== ============ =====
Converter       ``adc_*``                                      ``adc_clk``  West
AHB-Lite slave  ``ahb_*``, ``fab_clk``, ``fab_rst_n``, ``irq`` ``fab_clk``  North
MAC stream      ``mac_*``, ``core_clk``, ``core_rst_n``        ``core_clk`` East
Test            ``scan_*``                                     shift clocks South
=============== ============================================== ============ =====

Every port is sampled or driven on the rising edge of its clock. The three
clocks are asynchronous to each other. Their periods, the port budgets and the
behaviour inside the block are given in the bbrx receiver specification.

2 Ports
=======

The ports are listed in the table below. Resets are active low.

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 12 7 48

   * - Name
     - Dir.
     - Width
     - Clock
     - Edge
     - Description
   * - ``adc_clk``
     - in
     - 1
     -
     - West
     - Converter word clock, 25 MHz
   * - ``adc_rst_n``
     - in
     - 1
     - ``adc_clk``
     - West
     - Converter domain reset, asserted asynchronously, released through a
       two-stage synchroniser
   * - ``adc_data``
     - in
     - 64
     - ``adc_clk``
     - West
     - Four complex 8-bit samples a word (receiver specification, section 4.1)
   * - ``fab_clk``
     - in
     - 1
     -
     - North
     - Fabric clock, 50 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - ``fab_clk``
     - North
     - Fabric domain reset, released on a ``fab_clk`` edge, used directly
   * - ``ahb_hsel``
     - in
     - 1
     - ``fab_clk``
     - North
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``fab_clk``
     - North
     - Byte address within the 4 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - ``fab_clk``
     - North
     - Transfer type (IDLE 0, BUSY 1, NONSEQ 2, SEQ 3)
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fab_clk``
     - North
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``fab_clk``
     - North
     - Transfer size (0 byte, 1 halfword, 2 word)
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fab_clk``
     - North
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``fab_clk``
     - North
     - 1 when the previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fab_clk``
     - North
     - 0 only to extend a data phase of this slave, 1 at every other time
       and in reset
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fab_clk``
     - North
     - Read data, in the last cycle of the data phase
   * - ``ahb_hresp``
     - out
     - 1
     - ``fab_clk``
     - North
     - 0 OKAY, 1 ERROR. 0 in reset
   * - ``irq``
     - out
     - 1
     - ``fab_clk``
     - North
     - Interrupt, active high level (section 6). 0 in reset
   * - ``core_clk``
     - in
     - 1
     -
     - East
     - Core clock, 133 MHz
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - East
     - Core domain reset, asserted asynchronously, released through a
       two-stage synchroniser
   * - ``mac_tdata``
     - out
     - 8
     - ``core_clk``
     - East
     - Frame byte
   * - ``mac_tvalid``
     - out
     - 1
     - ``core_clk``
     - East
     - A beat is offered. 0 in reset and until the third ``core_clk`` edge
       after the release (section 8)
   * - ``mac_tlast``
     - out
     - 1
     - ``core_clk``
     - East
     - Last beat of a packet. 1 in reset, with the closing beat held behind
       ``mac_tvalid``
   * - ``mac_tuser``
     - out
     - 1
     - ``core_clk``
     - East
     - On the last beat, 1 when the packet is good
   * - ``mac_tready``
     - in
     - 1
     - ``core_clk``
     - East
     - The MAC takes the offered beat
   * - ``scan_en``
     - in
     - 1
     - shift
     - South
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - South
     - Test mode, reset ports drive their flip-flops directly
   * - ``scan_in``
     - in
     - 8
     - shift
     - South
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - South
     - Scan chain outputs

3 Converter interface
=====================

A converter word is taken at every rising edge of ``adc_clk`` while the
front-end gate is open, from two to three chips after a slot start until the
slot end. Words at other times are ignored. The word format, the phases and
the quantisation are given in the receiver specification, section 4.1. The
converter side has no flow control, and every word is one chip at the nominal
rate.

4 AHB-Lite slave
================

4.1 Transfers
-------------

The slave takes a transfer at a rising edge of ``fab_clk`` where ``ahb_hsel``,
``ahb_hready``, ``ahb_htrans[1]`` (NONSEQ or SEQ) and its own
``ahb_hreadyout`` are 1. That cycle is the address phase, and the data phase
follows. SEQ is handled as a single transfer and bursts need no other
support. IDLE and BUSY transfers get a zero-wait OKAY response. The data
phases are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Transfer
     - Wait states
     - Data phase
   * - Register read
     - 0
     - ``ahb_hrdata`` valid in the first data-phase cycle
   * - Register write
     - 0
     - ``ahb_hwdata`` taken in the first data-phase cycle. The register holds
       the new value from the next cycle
   * - Buffer read, buffer shown full
     - 1
     - ``ahb_hreadyout`` 0 and ``ahb_hrdata`` 0 in the first cycle. The SRAM
       is read at the edge between the cycles, and ``ahb_hreadyout`` is 1 with
       the data in the second
   * - ERROR cases (section 4.2)
     - 1
     - Two-cycle ERROR response
   * - IDLE, BUSY
     - 0
     - OKAY

Reads of any size return the whole 32-bit word, and ``ahb_haddr[1:0]`` is
ignored by every access. A register read drives ``ahb_hrdata`` from the
register selected by the registered address, so a read that directly follows
a write to the same register returns the new value. ``ahb_hrdata`` is 0 in
the data phase of a write, an ERROR, an IDLE or a BUSY transfer.

4.2 ERROR responses
-------------------

An ERROR response takes two cycles. In the first ``ahb_hresp`` is 1 and
``ahb_hreadyout`` is 0, and in the second both are 1. The slave takes a new
transfer at the end of the second cycle, and the master may also drive IDLE
there. A transfer that gets ERROR has no effect. The decision is made in the
address phase, with the core-ready state of that cycle. The slave answers with
ERROR in the cases below and in no other.

* A write to a packet buffer (0x000 to 0x7FF).
* A read of a packet buffer that is not shown as full (section 4.3), also
  a read in the cycle its release is written. The SRAM is not read.
* An access to an unmapped address (0x840 to 0xFFF).
* A register write whose ``ahb_hsize`` is not 2 (word).
* Any access to CTRL, STATUS, PEAK, PEAK_ENERGY, SEARCH_TIME or STREAM_STATUS
  while the fabric side does not see the core out of reset.

A write to a read-only register is answered OKAY and has no effect.

4.3 Address map
---------------

The 4 KB window is divided as given in the table below.

=============== =============== ============================================
Offset          Content         Access
=============== =============== ============================================
0x000 to 0x3FF  Packet buffer 0 Read while full, one wait state
0x400 to 0x7FF  Packet buffer 1 Read while full, one wait state
0x800 to 0x83F  Registers       Section 5
0x840 to 0xFFF  Unmapped        ERROR
=============== =============== ============================================

Frame byte j of a buffer (j = 0 is LEN) is at buffer offset j, in lane
j modulo 4 of the word at offset 4 (j / 4), little-endian. A frame fills
LEN + 3 bytes from offset 0, and the bytes after it keep whatever the buffer
held before. The SRAM is read only while the fabric owns the buffer, that is
while BUFn_STATUS shows it full and no release of it is written in the same
cycle. Any other buffer read gets the ERROR response of section 4.2 and
leaves the SRAM alone. A buffer is never shown full while the fabric side
does not see the core out of reset.

A full buffer reads at every offset, also past the frame's LEN + 3 bytes.
Those bytes are left by earlier frames and are not part of the packet, so
software uses only the bytes that BUFn_STATUS counts. In releases 1.0 to 1.3
every frame that completes in a buffer is committed, whatever its CRC, and
the bytes past a frame's end come from earlier committed frames or from a
frame cut off by a slot end or a reset. In release 1.4 a frame that completes
with a bad CRC is not committed (section 5.9), but its bytes stay in the
SRAM. They cannot be read while the buffer is free. A later, shorter frame
committed to the same buffer leaves them in the words past its own LEN + 3
bytes, as any earlier frame's bytes are left. A bad frame with LEN 200
followed by a good frame with LEN 10 in the same buffer therefore leaves the
bad frame's bytes 13 to 202 readable while the good frame is shown.

5 Registers
===========

5.1 Register map
----------------

The registers are listed in the table below. Access R is read only, W write
only, RW read and write, and W1C write 1 to clear. Reserved bits read 0 and
ignore writes. Configuration registers can be written at any time, and the
core uses the values captured at the last accepted ARM.

====== ============== ======= ============= =========================================
Offset Name           Access  Reset value   Content
====== ============== ======= ============= =========================================
0x800  CTRL           W, R    0x0000_0000   Commands, busy
0x804  STATUS         R       0x0000_0100   State, last result, slot count
0x808  SLOT_DELAY     RW      0x0000_0040   Arm to slot start
0x80C  SLOT_LENGTH    RW      0x00FF_FFFF   Slot start to forced end
0x810  SEARCH_CFG     RW      0x0030_2002   Windows, latest symbol, deadline
0x814  THRESHOLD      RW      0x0000_0040   Peak over mean
0x818  LOOP_CFG       RW      0x0023_32A1   Tracking gains
0x81C  IRQ_ENABLE     RW      0x0000_0007   Interrupt enables
0x820  IRQ_STATUS     R, W1C  0x0000_0008   Interrupt sources
0x824  BUF0_STATUS    R, W    0x0000_0000   Buffer 0 descriptor, release
0x828  BUF1_STATUS    R, W    0x0000_0000   Buffer 1 descriptor, release
0x82C  PEAK           R       0x0000_0000   Last search result
0x830  PEAK_ENERGY    R       0x0000_0000   Energy of the last peak
0x834  SEARCH_TIME    R       0x0000_0000   Cycles and passes of the last search
0x838  STREAM_STATUS  R       0x0000_0000   Loss counters
0x83C  ID             R       0xBB01_0120   Identity, revision and size
====== ============== ======= ============= =========================================

The values are those of releases 1.4 and 1.5 at 32 correlators. Releases 1.0
to 1.3 differ only in ID, which reads 0xBB01_0020 (section 5.12).

The configuration registers (SLOT_DELAY to IRQ_ENABLE), IRQ_STATUS[2], the
release levels and a pending ABORT are cleared by the fabric reset.
IRQ_STATUS[3] is kept through the fabric reset, and its reset value of 1 comes
from the core reset (section 5.7). The core
keeps its own copy of the configuration for the slot, which the core reset
returns to the same reset values. STATUS, BUF0_STATUS, BUF1_STATUS, PEAK,
PEAK_ENERGY, SEARCH_TIME and STREAM_STATUS show core state and return to their
reset values with the core reset.

5.2 CTRL
--------

CTRL takes the commands and shows whether the receiver is busy. Its fields are
given in the table below.

===== ======= ====== ===== ====================================================
Bits  Field   Access Reset Description
===== ======= ====== ===== ====================================================
0     ARM     W      0     1 arms a slot with the current configuration.
                           Ignored while busy
1     ABORT   W      0     1 ends the slot in progress with result 7 (aborted)
0     busy    R      0     1 while a command is pending or the receiver is not
                           idle
31:1  \-      R      0     Reserved
===== ======= ====== ===== ====================================================

A CTRL write acts at the ``fab_clk`` edge that ends its data phase. The rules
for the commands are the following.

* ARM (bit 0 at 1, bit 1 at 0) is sent only if busy reads 0 in that data
  phase. Otherwise it is ignored with OKAY.
* An ARM that reaches the core while a slot is armed or running is refused.
  The slot keeps its own snapshot, the ARM is acknowledged so that busy
  falls as usual, and STATUS[9] reads 1. It happens only after a fabric reset
  in mid-handshake (section 10).
* An ARM takes a snapshot of SLOT_DELAY, SLOT_LENGTH, SEARCH_CFG, THRESHOLD
  and LOOP_CFG as they stand before that edge. A write whose data phase ends
  later is not in it, even one issued directly after the ARM.
* ABORT (bit 1 at 1, whatever bit 0) is never dropped. While the command
  crossing is busy it is held, busy reads 1, and it is sent as soon as the
  crossing is free. With both bits set the write is an ABORT only.
* ABORT while the receiver is idle has no effect. In any other state it ends
  the slot with result 7, so every accepted ARM leads to exactly one slot end
  unless a core reset comes first.

Busy is 1 while an ABORT is pending, while the command handshake has not
finished, or while the fabric's copy of the state is not idle. The handshake
ends only when STATUS already shows the command's effect, so busy never
reads 0 between an ARM and the armed state. Busy is 0 after a core reset.

The core enters the armed state at ``core_clk`` edge k + 3, where k is the
first core edge after the ``fab_clk`` edge that ends the ARM write, and one
core cycle later when the synchroniser resolves late. The slot starts
SLOT_DELAY + 1 core cycles after that, at core edge k + SLOT_DELAY + 4.

5.3 STATUS
----------

STATUS shows the receiver state and the last slot result. Its fields are given
in the table below.

====== ============ ====== ===== ================================================
Bits   Field        Access Reset Description
====== ============ ====== ===== ================================================
2:0    state        R      0     0 idle, 1 armed, 2 search, 3 track, 4 frame
6:4    result       R      0     Result of the last slot that ended
8      core ready   R      1     The fabric side sees the core out of reset
9      arm refused  R      0     The last ARM that reached the core was
                                 refused because a slot was armed or running
19:16  slots ended  R      0     Slots ended since the core reset, modulo 16
====== ============ ====== ===== ================================================

The result values are listed in the receiver specification, section 3.2.

A read of STATUS while the core is not seen out of reset gets ERROR, so the
core-ready bit reads 1 on a read that completes, except where core ready falls
between the read's address and data phases. That read completes with
core ready 0, and the next access to a core-side register gets ERROR. The state and the result
change in the same status snapshot. The next accepted ARM and the core reset
clear arm refused. An ABORT leaves it as it is.

5.4 SLOT_DELAY and SLOT_LENGTH
------------------------------

Both registers hold a count of core cycles in bits 23:0. Their fields are
given in the table below.

=========== ====== ====== ========= ==========================================
Register    Bits   Access Reset     Description
=========== ====== ====== ========= ==========================================
SLOT_DELAY  23:0   RW     64        Core cycles in the armed state before
                                    the slot start, less 1 (section 5.2)
SLOT_LENGTH 23:0   RW     16777215  Core cycles from the slot start to the
                                    forced slot end (result 5), less 1
=========== ====== ====== ========= ==========================================

The end of a slot by SLOT_LENGTH is decided SLOT_LENGTH + 1 core cycles after
the slot start, in any state, and SLOT_LENGTH 0 ends the slot in its first
cycle. Every slot end takes two cycles. At the decision the units are
stopped and ``fe_run`` falls, and one cycle later the state becomes idle, the
result is written and the slot count increases.

5.5 SEARCH_CFG
--------------

SEARCH_CFG sets the search and the start-of-frame deadline. Its fields are
given in the table below.

====== ================ ====== ===== ===========================================
Bits   Field            Access Reset Description
====== ================ ====== ===== ===========================================
2:0    windows          RW     2     Window results taken a slot. 0 counts as
                                     1, and values above the window cap (24: 1,
                                     32: 2, 40: 2, 48: 3) as the cap
13:8   latest symbol    RW     32    A window result counts only while
                                     ``symbol_count`` is at most this value
23:16  deadline         RW     48    Symbols from the tracking start to the
                                     start-of-frame timeout. 0 counts as 1
====== ================ ====== ===== ===========================================

The fields read back as written. The core applies the cap and the limits at
the slot start.

5.6 THRESHOLD
-------------

THRESHOLD sets the detection ratio. Its field is given in the table below.

===== =========== ====== ===== =================================================
Bits  Field       Access Reset Description
===== =========== ====== ===== =================================================
7:0   threshold   RW     64    Peak over mean energy, in sixteenths. A window is
                               found when 3968 x peak > threshold x E_sum
===== =========== ====== ===== =================================================

5.7 IRQ_ENABLE and IRQ_STATUS
-----------------------------

The interrupt sources and their enables are given in the table below.

===== ============== ============ ============= ===== ============================
Bit   Source         IRQ_STATUS   IRQ_ENABLE    Reset Description
===== ============== ============ ============= ===== ============================
0     buffer 0 full  R            RW, reset 1   0     Level, BUF0_STATUS full
1     buffer 1 full  R            RW, reset 1   0     Level, BUF1_STATUS full
2     slot end       R, W1C       RW, reset 1   0     Set at every slot end
3     core reset     R, W1C       RW, reset 0   1     Set by every core reset
===== ============== ============ ============= ===== ============================

The Reset column gives the IRQ_STATUS bit. Bits 0 and 1 follow the full flags
as BUFn_STATUS shows them and ignore writes. Bit 2 is set for every status
snapshot whose slot count differs from the one before, so two slot ends within
one snapshot round trip set it once. The return of the count to 0 at a core
reset does not set it. Writing 1 to bit 2 clears it, and a slot end in the
same cycle keeps it set.

Bit 3 is set by every core reset, however short. The core sets a mark at its
reset that rides in every status snapshot, and bit 3 is set for every
snapshot that carries it. The core clears the mark once two status handshakes
have completed after its reset. Bit 3 is also set while the fabric side does
not see the core out of reset, so it reads 1 from power-on and through a long
core reset. Writing 1 to bit 3 clears it, and a set in the same cycle keeps it
set. A clear written before the second snapshot after the reset, about
0.1 to 0.2 us after core ready rises, is undone by that snapshot, so the
reset is then reported twice. Bit 3 has no fabric reset, so a fabric reset
cannot hide a core reset.
Its enable resets to 0, and IRQ_ENABLE still resets to 0x0000_0007.

5.8 LOOP_CFG
------------

LOOP_CFG holds the tracking gains as shifts. Its fields are given in the table
below, and their use in the receiver specification, section 4.9.

====== ================ ====== ===== =============================================
Bits   Field            Access Reset Description
====== ================ ====== ===== =============================================
3:0    phase_shift      RW     1     After lock, phase correction is the error
                                     shifted right by this
7:4    frequency_shift  RW     10    After lock, frequency correction is the
                                     error shifted right by this
11:8   aid_shift        RW     2     Before lock, the frequency aid's gain falls
                                     from 1 by halves down to 2^-aid_shift
14:12  threshold_shift  RW     3     DLL dead band, the prompt strength shifted
                                     right by this
17:16  block_shift      RW     3     DLL block of 2^block_shift symbols
                                     after the acquisition
22:20  lock_symbols     RW     2     Symbols within 22.5 degrees to lock, 1 to
                                     7. With 0 the loop stays data-aided over
                                     the delimiter, which is then missed, so no
                                     frame is received
====== ================ ====== ===== =============================================

The other bits are reserved and read 0. The reset values are chosen for 5 dB SNR,
100 kHz and 50 ppm, the conditions of the bench runs ``cfo_minus100`` and
``cfo_plus100``. Reception at the conditions of section 2.4 of the receiver
specification is specified at the reset values only. Other values are not
characterised and can lose frames, even on a clean signal.

5.9 BUF0_STATUS and BUF1_STATUS
-------------------------------

Each buffer has a status register, BUF0_STATUS at 0x824 and BUF1_STATUS at
0x828. Its fields are given in the table below.

====== ============ ====== ===== ===============================================
Bits   Field        Access Reset Description
====== ============ ====== ===== ===============================================
0      full         R      0     The buffer holds a committed frame
1      CRC good     R      0     The frame's CRC check passed (releases 1.0
                                 to 1.3). 1 whenever full is shown (release
                                 1.4)
7:4    sequence     R      0     The frame's sequence number, counted since the
                                 core reset, modulo 16
24:16  bytes        R      0     Frame bytes, LEN + 3
0      release      W      \-    1 releases the buffer, 0 has no effect
====== ============ ====== ===== ===============================================

The full bit is shown while the synchronised full flag is 1, the core is seen
out of reset and no release of the buffer is pending. While full is not shown
every field reads 0, and a data read of the buffer gets ERROR (section 4.2). A write of 1 while full is shown raises the release, and
full reads 0 from the next cycle. A write while full is not shown has no
effect.

Which frames are committed depends on the release. In releases 1.0 to 1.3
every frame that completes in a buffer is committed, and a bad one is shown
like a good one with CRC good at 0 until software releases it. In release
1.4 only a frame with a good CRC is committed. A frame that completes with a
bad CRC sets no full flag, writes no descriptor and raises no buffer
interrupt, and its buffer stays free for the next frame. In every release a
bad frame is still streamed to the MAC in full with ``mac_tuser`` 0 on its
last beat (section 8) and ends the slot with result 2. In release 1.4 CRC
good therefore reads 1 whenever full is shown, and the block keeps no CRC
result for the buffers.

Sequence numbers are counted since the core reset, modulo 16, and the first
frame that takes one carries 1. In releases 1.0 to 1.3 every frame that
completes takes a number, whatever its CRC and whether or not it found a
buffer. In release 1.4 a frame takes a number when it is committed or when it
completes after finding both buffers full, whatever its CRC, and a frame that
completes with a bad CRC in a buffer takes none. A frame cut off before its
last byte takes none in any release.

In every release each number is either shown in a buffer or belongs to a
frame that found both buffers full. A gap in the numbers that software reads
therefore comes only from frames lost to a buffer overrun. The numbers are
modulo 16, so the count of missing numbers equals the count of frames lost
between two frames that software reads only while fewer than 16 are lost.
Sixteen lost frames leave no gap. Fifteen bring the number back to the one
read last, which the duplicate rule of section 7 would take for a frame
shown twice. Section 7 gives what software does about it.
STREAM_STATUS[15:8] counts a frame at its delimiter, so a frame that found
both buffers full and was then cut off is counted there but leaves no gap.

5.10 PEAK, PEAK_ENERGY and SEARCH_TIME
--------------------------------------

These registers show the last window result. Their fields are given in the
table below.

============ ====== ============ ====== =========================================
Register     Bits   Field        Access Description
============ ====== ============ ====== =========================================
PEAK         4:0    offset       R      Code offset k of the peak, 0 to 30
PEAK         10:8   phase        R      Phase p of the peak, 0 to 7
PEAK         16     found        R      The threshold test passed
PEAK         22:20  window       R      Results taken in the slot so far, from 1
PEAK_ENERGY  19:0   energy       R      Energy E of the peak
SEARCH_TIME  15:0   cycles       R      Core cycles from the first read address
                                        to the valid peak
SEARCH_TIME  23:16  passes       R      Passes of the search
============ ====== ============ ====== =========================================

Every field resets to 0 with the core. The window field counts on through a
search restarted after a start-of-frame timeout, so the third result of a slot
reads 3. For one core cycle after a result a status snapshot can pair the new
offset with the previous window number. Reads after the slot end are
consistent.

5.11 STREAM_STATUS
------------------

STREAM_STATUS counts losses since the core reset. Its fields are given in the
table below.

====== ================== ====== ===== ==========================================
Bits   Field              Access Reset Description
====== ================== ====== ===== ==========================================
7:0    stream overflows   R      0     Bytes dropped by the MAC stream FIFO
15:8   buffer overruns    R      0     Frames that found both buffers full
23:16  converter losses   R      0     Slots that ended with result 6
====== ================== ====== ===== ==========================================

Each counter stops at 255.

5.12 ID
-------

ID identifies the block, its revision and its size. Its fields are given in
the table below.

====== ============= ====== ============ ========================================
Bits   Field         Access Value        Description
====== ============= ====== ============ ========================================
7:0    correlators   R      32           ``CORRELATORS``, 24, 32, 40 or 48
15:8   revision      R      1            1 in releases 1.4 to 1.6, 0 in
                                         releases 1.0 to 1.3
31:16  identity      R      0xBB01       Block identity
====== ============= ====== ============ ========================================

At 32 correlators ID reads 0xBB01_0120 in releases 1.4 to 1.6 and
0xBB01_0020 in releases 1.0 to 1.3. The revision tells software whether a
frame with a bad CRC is committed to a buffer (section 5.9). A revision of 0
means that it is, and a revision of 1 that it is not. Release 1.5 changes
no register or port behaviour that software depends on, so it keeps
revision 1. It differs from release 1.4 only in one timing sample at a
tracking start (receiver specification, section 4.9). Release 1.6 keeps
revision 1 as well. No register, field or reset value changes, and it
receives frames that release 1.5 could lose after a tracking start
(receiver specification, section 4.9).

6 Interrupt
===========

``irq`` is a registered level on ``fab_clk``. It is 1 from the cycle after any
IRQ_STATUS bit is 1 with its IRQ_ENABLE bit set. A buffer source stays 1 until
the release is written, and the slot-end and core-reset sources until software
clears them.

7 Receiving a packet
====================

At start-up software writes 8 to IRQ_STATUS to clear the core-reset flag,
which reads 1 after power-on. It then receives packets with the sequence
below.

1. Write SLOT_DELAY, SLOT_LENGTH, SEARCH_CFG, THRESHOLD and LOOP_CFG as
   needed, then write 1 to CTRL.ARM while CTRL.busy is 0.
2. Wait for ``irq``. A slot-end interrupt gives the result in STATUS. Clear it
   by writing 4 to IRQ_STATUS.
3. For a buffer-full interrupt, read BUFn_STATUS for the byte count, the CRC
   result and the sequence number, then read the frame words from the buffer.
   A frame whose CRC good bit is 0, which is shown only in releases 1.0 to
   1.3, is dropped without reading its words, and its buffer is released as
   in step 5.
4. After the last data word, read IRQ_STATUS. Accept the packet only if
   bit 3 is 0.
5. Write 1 to BUFn_STATUS to release the buffer.

Software keeps the sequence number of the last frame that it took or
dropped, a bad frame included. A buffer shown again after a fabric reset
keeps its number, so a buffer whose number equals that one has been shown
twice and can be dropped. This rule holds in every release. In releases 1.0
to 1.3 a bad frame takes a number but is shown and read like a good one, so
its number becomes the one read last. In release 1.4 a bad frame that finds
a free buffer takes no number, so a run of such frames, however long, leaves
the sequence where it was. In every release the only numbers that software
never reads belong to frames lost to a buffer overrun (section 5.9).

Frames lost to an overrun take numbers, and the numbers are modulo 16. A
frame is lost only while software holds both buffers, and at most one frame
is lost in each slot. Software that never arms 15 slots while it holds both
buffers can therefore rely on the numbers. Software that may arm more reads
STREAM_STATUS[15:8] after the slot of each frame that it takes has ended and
before the next ARM, and keeps the value with that frame's number. If the
count has risen by 15 or more when the next frame is shown, that frame is
taken whatever its number, and the rise gives the frames lost. The count
stops at 255 (section 5.11), and from then on it can no longer show the
rise.

A bad frame that finds a free buffer is handled as given in the table below.
One that finds both buffers full is lost to an overrun and takes a sequence
number in every release, as a good frame does.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Releases 1.0 to 1.3 (ID revision 0)
     - Releases 1.4 and 1.5 (ID revision 1)
   * - Slot result in STATUS
     - 2, with a slot-end interrupt
     - 2, with a slot-end interrupt
   * - MAC stream
     - Every byte, ``mac_tuser`` 0 on the last beat
     - Every byte, ``mac_tuser`` 0 on the last beat
   * - Packet buffer
     - Committed. Full is shown with CRC good 0 and a buffer-full interrupt
     - Not committed. The buffer stays free and no interrupt is raised
   * - Software's work
     - Read BUFn_STATUS, drop the frame and release the buffer
     - None. The bad frame is known only from the slot result
   * - Sequence number
     - Taken, and shown with the frame
     - Not taken
   * - Buffer held until the release
     - Yes. Two bad frames that are not yet released make the next frame
       find both buffers full, so it is lost and counted as an overrun
     - No. The next frame takes the free buffer

Software written for releases 1.0 to 1.3 runs unchanged on release 1.4 if
it keeps the slot-end interrupt enabled (IRQ_ENABLE[2] at 1, its reset
value) and does not expect ID to read exactly 0xBB01_0020. Every buffer that
it is shown then has CRC good at 1, and a bad frame still ends its slot with
result 2 and a slot-end interrupt. Software that enables only the buffer
interrupts (IRQ_ENABLE at 3) and waits for one after every frame gets no
interrupt for a bad frame that finds a free buffer in release 1.4, because
the slot end that reports it is masked, so it waits until its own timeout.
Such software, and software that counts bad frames from the buffers, reads
the revision field of ID (section 5.12) to know which rule applies.

When IRQ_STATUS[3] is found set, a core reset has discarded the buffers'
packets and restarted the sequence numbers. Software then forgets its last
sequence number, discards any packet it has not finished reading, and writes
8 to IRQ_STATUS to clear the flag. A data read that gets ERROR, or a
BUFn_STATUS that no longer shows full, also means the packet is gone.

8 MAC stream
============

A beat is transferred at a rising edge of ``core_clk`` where ``mac_tvalid``
and ``mac_tready`` are both 1. The stream rules are the following.

* Every frame byte, LEN to CRC low, is offered in order. ``mac_tlast`` is 1 on
  the CRC low byte, and ``mac_tuser`` on that beat is 1 when the CRC check
  passed and no byte of the packet was lost.
* ``mac_tuser`` is 0 on every beat where ``mac_tlast`` is 0.
* Once ``mac_tvalid`` is 1, it stays 1 and ``mac_tdata``, ``mac_tlast`` and
  ``mac_tuser`` hold their values until the beat is taken. Only the core reset
  withdraws a beat.
* After every core reset the stream offers exactly one closing beat
  (``mac_tlast`` 1, ``mac_tuser`` 0, ``mac_tdata`` 0) before any packet byte,
  whether or not a packet was open, because the block cannot know which bytes
  the MAC has taken. ``mac_tvalid`` is 0 while ``core_rst_n`` is low and rises
  with the closing beat at the third ``core_clk`` edge after ``core_rst_n``
  rises. The beat is then held until it is taken.
* The MAC ignores a closing beat that arrives while no packet is open.
* A packet that cannot complete is closed by one beat with ``mac_tlast`` 1,
  ``mac_tuser`` 0 and ``mac_tdata`` 0. This follows a converter reset, a slot
  end before the CRC low byte (slot timeout or abort) and an overflow of the
  MAC stream FIFO. A frame cut off after its delimiter but before its first
  byte gives a packet of the closing beat alone, or no beat if all four
  entries are taken at the cut.
* The MAC stream FIFO holds 4 beats. A frame byte is taken only when at least
  two entries are free at the start of the cycle, a pop in that cycle not
  counted, so one entry stays free for the closing beat while a packet is
  open.
* A byte that does not fit is dropped and the packet is closed. Every later
  byte of that frame, the CRC low byte included, is dropped as well. Every
  dropped byte is counted in STREAM_STATUS[7:0]. With ``mac_tready`` held at
  0 over a 13-byte frame, the MAC gets 3 bytes and the closing beat, and the
  count rises by 10.
* A frame whose first byte finds all four entries taken, by beats of the
  previous packet, is dropped whole without a closing beat and counted.
* ``mac_tready`` may stay 0 for any time, across slot ends and new slots.
  Bytes arrive at one every 4 symbols, so the FIFO overflows only after the
  MAC has held ``mac_tready`` at 0 for about three bytes (2,000 core cycles).

Every frame past its delimiter therefore ends on the stream with exactly one
beat with ``mac_tlast`` 1, apart from a frame dropped whole and a frame cut
before its first byte while all four entries are taken. A frame cut by a
core reset ends with the closing beat offered after the reset. A frame that
found both packet buffers full is still streamed in full. So is a frame with
a bad CRC in every release, whether or not it is committed to a buffer
(section 5.9), with ``mac_tuser`` 0 on its last beat.

9 Scan
======

The scan ports are used only in test. In functional mode ``scan_mode`` and
``scan_en`` are 0 and ``scan_in`` is ignored. In shift mode both are 1 and
every clock runs at 25 MHz. The chains are given in the table below.

====== ============ ================== ===================
Chain  Clock        Input              Output
====== ============ ================== ===================
0 to 5 ``core_clk`` ``scan_in[5:0]``   ``scan_out[5:0]``
6      ``adc_clk``  ``scan_in[6]``     ``scan_out[6]``
7      ``fab_clk``  ``scan_in[7]``     ``scan_out[7]``
====== ============ ================== ===================

``scan_en`` also drives the test enable of every clock gate, so the gated
clocks run during shift. With ``scan_mode`` at 1 each reset port drives its
flip-flops directly. After a core reset in ``scan_mode`` the closing beat of
section 8 is therefore offered from the first ``core_clk`` edge after
``core_rst_n`` rises, not the third.

10 Requests that meet
=====================

The table below gives the outcome wherever two requests meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Software reads a full buffer
     - The data stays stable until the buffer is released. The core never
       writes a full buffer.
   * - Software reads a buffer that is not shown full, also while the core
       writes it
     - ERROR, two cycles, decided in the address phase. The SRAM is not read,
       so the two ports never meet on one buffer.
   * - A read of a buffer in the cycle its release is written
     - The read already sees the buffer released and gets ERROR.
   * - Release written while the buffer is full
     - Full reads 0 from the next cycle. The core sees the release and clears
       its flag, the fabric drops the release once it sees the flag low, and
       the buffer is free once the core sees the release fall.
   * - Release written while full reads 0, or written twice
     - No effect. This includes a release written while the core is setting
       full, because full is not yet shown.
   * - A frame completes while software reads the other buffer
     - The two buffers are independent. The new frame raises its own full
       flag and interrupt, in release 1.4 only if its CRC is good.
   * - A start-of-frame finds both buffers full
     - The frame takes no buffer, STREAM_STATUS[15:8] increases and the frame
       is streamed to the MAC. It completes, sets the slot result and takes a
       sequence number, whatever its CRC, but sets no full flag. This holds in
       every release.
   * - A frame completes with a bad CRC in a buffer
     - In releases 1.0 to 1.3 the frame is committed. Full is shown with CRC
       good 0, the buffer-full interrupt is raised and the frame takes a
       sequence number. In release 1.4 the frame is not committed. No full
       flag, descriptor, interrupt or sequence number follows, and the buffer
       is free for the next frame. In every release the slot ends with result
       2 and the MAC gets every byte with ``mac_tuser`` 0 on the last beat.
   * - Bad frames follow each other and software releases nothing
     - In releases 1.0 to 1.3 each bad frame holds a buffer until it is
       released, so once both buffers are taken every later frame, good or
       bad, is lost to an overrun and counted. In release 1.4 a bad frame that
       finds a free buffer leaves it free and takes no sequence number,
       however many follow. The next good frame is committed to that buffer
       with the number after the last one taken. A frame that finds both
       buffers full is lost to an overrun, as in every release.
   * - A good frame is committed to the buffer that a longer bad frame used
       before (release 1.4)
     - The good frame is shown with its own byte count. The words past its
       LEN + 3 bytes still hold the bad frame's bytes and read like any other
       bytes left there (section 4.3).
   * - A configuration register is written during a slot, or right after ARM
     - The register takes the value at once and reads it back. The core keeps
       the snapshot of the last accepted ARM, and the value is used from the
       next ARM.
   * - ARM while busy
     - Ignored, OKAY.
   * - An ARM reaches the core while a slot is armed or running (a fabric
       reset in mid-handshake let busy read 0 before STATUS showed the slot)
     - The ARM is refused and changes nothing. The running slot keeps its
       snapshot and ends once, with one slot end counted. The ARM is
       acknowledged, so busy falls as usual, and STATUS[9] reads 1 until the
       next accepted ARM or a core reset.
   * - ABORT while a slot is armed or running, after a refused ARM
     - Taken. An ABORT is never refused, and STATUS[9] is unchanged.
   * - ABORT while a command is in the crossing
     - Held and sent when the crossing is free. Busy reads 1 meanwhile.
   * - ABORT while idle
     - No effect, OKAY. The result is unchanged and no slot end is counted.
   * - ABORT while armed, searching, tracking or in a frame
     - The slot ends with result 7. An open MAC packet is closed by a closing
       beat.
   * - ARM and ABORT in the same write
     - ABORT is taken and ARM is ignored.
   * - Two slot-end causes in one cycle
     - The highest is taken, in the order frame complete (1 or 2), converter
       lost (6), ABORT (7), slot length (5), start-of-frame timeout (4), no
       peak (3).
   * - A frame completes as slot control decides a slot end
     - Let L be the ``core_clk`` cycle in which the frame's last byte leaves
       the deframer. An end decided in L or L + 1 lets the frame complete.
       The result is 1 or 2, the MAC packet is complete, and if the frame
       found a buffer, the buffer is shown full in releases 1.0 to 1.3 and
       in release 1.4 only if the CRC is good. An end decided in L - 1 or
       earlier aborts the frame in every release. The slot then ends with
       the end's own cause, the MAC packet is closed by a closing beat and
       nothing is committed.
   * - Slot end sets IRQ_STATUS[2] in the cycle software clears it
     - The bit stays 1, so no slot end is lost.
   * - A snapshot carrying the core-reset mark arrives in the cycle software
       clears IRQ_STATUS[3]
     - The bit stays 1, so no core reset is lost.
   * - MAC stream FIFO overflow
     - The byte and the rest of its frame are dropped and counted, and the
       packet is closed by a closing beat. The packet buffer still receives
       every byte.
   * - A slot ends (timeout, abort, converter reset) during a frame
     - The MAC packet is closed by a closing beat, and the buffer's full flag
       is not set.
   * - ``fab_rst_n`` asserted during an AHB transfer
     - The transfer is abandoned without effect. ``ahb_hreadyout`` goes to 1
       and ``ahb_hresp`` to 0.
   * - ``fab_rst_n`` asserted during the command handshake
     - The request falls. The command is either run completely with its own
       snapshot or not at all. The snapshot register has no reset and changes
       only at the edge that ends a CTRL write, so the core never takes reset
       values or a mixture of two configurations. If the command was an ARM
       that reached the core, busy can read 0 until STATUS shows the armed
       slot, and a second ARM sent then is refused (STATUS[9]).
   * - ``fab_rst_n`` asserted while a frame with a bad CRC completes in a
       buffer
     - In releases 1.0 to 1.3 the frame completes into its buffer, which is
       shown full with CRC good 0 after the reset and raises ``irq``. In
       release 1.4 the frame is not committed, so nothing is shown after the
       reset and the buffer stays free.
   * - ``fab_rst_n`` asserted while a release is in progress
     - The release level falls. If the core had not yet seen it, the buffer
       stays full, and after the reset it is shown again with the same
       sequence number and raises ``irq`` again.
   * - ``core_rst_n`` asserted during a register access
     - The ERROR decision is made in the address phase. An access whose
       address phase comes before the fabric sees the reset completes with
       the fabric's status copy. Later accesses to the core-side registers
       get ERROR.
   * - ``core_rst_n`` asserted while a command is in flight
     - The command is lost, and it is never run twice. Busy reads 0 after the
       reset.
   * - ``core_rst_n`` asserted while a beat is offered
     - ``mac_tvalid`` falls at once and the beat is withdrawn. After the
       release the stream offers one closing beat before any packet byte,
       which closes the packet the MAC holds open.
   * - ``core_rst_n`` asserted while no packet is open
     - The closing beat is still offered after the release. The MAC ignores
       it.
   * - ``core_rst_n`` asserted while a buffer is full or being read
     - The packet is discarded. Full reads 0 once the fabric sees the reset,
       later data reads get ERROR and IRQ_STATUS[3] is set. A packet whose
       reading spans the reset is caught by the read of IRQ_STATUS after its
       last data word (section 7).
   * - ``core_rst_n`` and ``fab_rst_n`` overlap
     - IRQ_STATUS[3] is set and kept through the fabric reset, so software
       still sees the core reset.
   * - ``adc_rst_n`` asserted during a slot
     - In search, tracking or a frame the slot ends with result 6,
       STREAM_STATUS[23:16] increases and an open MAC packet is closed by a
       closing beat. An armed slot is not affected, but if the converter is
       still in reset at the slot start the slot ends at once with result 6.

11 Resets
=========

No port accepts a transfer while the logic behind it is in reset. The effects
of a reset of one domain alone are given in the receiver specification,
section 5.3. The outcomes at the ports are given in the table below, with the
first access after each reset ends.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - First cycles after the release
   * - ``adc_rst_n``
     - ``adc_data`` is ignored. AHB and the MAC stream work, and a started
       slot ends with result 6.
     - The front end can take the word at the third ``adc_clk`` edge. The
       gate opens at the next slot start.
   * - ``core_rst_n``
     - ``mac_tvalid`` is 0. From 3 to 4 ``fab_clk`` edges after the reset
       falls, accesses to CTRL, STATUS, PEAK, PEAK_ENERGY, SEARCH_TIME and
       STREAM_STATUS get ERROR, both buffers are not shown full, their data
       reads get ERROR and no buffer interrupt is raised. IRQ_STATUS[3] is
       set. Every core reset, however short, opens this window, because the
       core holds its alive level low for 16 ``core_clk`` cycles after the
       release. Configuration registers work.
     - The closing beat is offered on the MAC stream from the third
       ``core_clk`` edge after the release and held until it is taken.
       Accesses to the core-side registers get ERROR until core ready rises,
       19 ``core_clk`` edges and then 3 to 4 ``fab_clk`` edges after the
       release, about 0.2 us. CTRL busy then reads 0, also when the reset
       cut a command. An access in the first ``fab_clk`` cycle after the release
       therefore gets ERROR. STATUS then reads 0x0000_0100.
   * - ``fab_rst_n``
     - ``ahb_hreadyout`` is 1, ``ahb_hresp`` 0 and ``irq`` 0. The core
       continues its slot and the MAC stream runs.
     - A transfer in the first cycle after the release is accepted, also to a
       core-side register, because core ready is kept through a fabric reset.
       IRQ_STATUS[3] keeps its value. ``irq`` rises for every full buffer once
       the full flags have been read afresh.

At power-on ``fab_clk`` must run for at least three cycles while
``core_rst_n`` is low, so that the fabric's status copy and IRQ_STATUS[3]
settle. With the
clocks running, every control output is at a known value before the resets
are released.
