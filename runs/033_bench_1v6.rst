====================================================
Run 033: release 1.6 bench and preamble measurement
====================================================

Run 033 tried the tracking repair of release 1.6 before any layout. It
shows that the new bench run fails on release 1.5's function and passes on
release 1.6's, and measures the delimiters missed by the number of preamble
symbols left after a tracking start on both.

1 The loss
==========

With a clean signal of 40 codes, 0 Hz and the transmitter's chip clock 50
ppm slow, each burst chip edge 0.03 chips ahead of a converter sample, the
sampled edge steps by one sample, two phases, about 600 chips after the
burst starts. At 32 correlators that falls between window 1's capture and
its tracking start. The found phase is the first phase after the edge, so
the prompt then lies on the chip before the found chip and despreads it with
the wrong code alignment, and an 8-symbol DLL block keeps it there for 8 to
16 symbols. The carrier loop's lock test, which reads the prompt angle
alone, can accept the weak but steady sums and lock, and, decision-directed,
then holds the carrier 90 or 180 degrees off once the prompt reaches the
chip. Every bit is inverted or swapped and the delimiter is missed (design
review R56). In a scratch simulation of the tracking unit and the deframer,
238 of 1,000 such slots were lost on release 1.5 at 32 correlators and 280
of 1,000 at 24, and none on release 1.6.

The repair (``eco/eco4_rtl.patch``) makes the DLL decide at every symbol
after a start until a decision leaves the prompt where it is, and marks a
symbol off the chip while it acquires when late and early differ by more
than four times the prompt. The carrier loop takes no correction,
frequency aid or lock count from a marked symbol. A first threshold of
twice the prompt marked the phase that straddles the chip edge, about two
fifths of the chip's sum, and cost a late start at 100 kHz its lock (7 of
504 starts with six symbols lost against none on release 1.5), so four
times was taken. A variant with the acquisition alone received every
slot-aligned slot but lost 126 of 504 late starts with eight symbols,
because the first frequency aid, taken from the wrong chip, left the
frequency far off. These trials ran in the scratch simulation only.

2 Bench
=======

``eco/eco4_bench.patch`` adds the run ``slow_clock`` on the case of the
same name to the ``phases`` entry, so the bench keeps twelve entries. The
case has eleven slots whose preamble starts with the slot, with the burst
edges 0.03 chips ahead of a sample at fractions 0.22, 0.47, 0.72 and 0.97
of a chip, and five slots whose preamble starts 12 symbols before chip 0
with the edges 0.04 chips ahead, which leave tracking about 8 preamble
symbols. The model receives such slots only at carrier phases of about 164
to 173 and 187 to 196 degrees, and the generator checks every slot against
the model, so the case keeps to those. On release 1.5 the first lost slot
printed::

   CHECK FAILED at 3273533.9 ns: slow clock slot 0: result 3, expected 1
   [3273713.9 ns] slow clock slot 0: PEAK window 2 found 1 offset 30 phase 2 energy 117, SEARCH_TIME 2013 cycles 8 passes
   CHECK FAILED at 3293719.8 ns: slow clock slot 0: MAC packet arrives

The outcomes are given in the table below.

==========================================  ======================================
Run                                         Result
==========================================  ======================================
1.6 bench on release 1.5's function         SIGNOFF FAIL, bench 16 of 17: the
(``make v16-bench-base``)                   ``phases`` entry alone, slots 0, 1, 3,
                                            4, 6, 7 and 11 to 15 lost with result
                                            3, every other entry passes
1.6 bench on release 1.6's function         bench 17 of 17, every slot received
                                            from window 1 at its found phase
Whole bench, wall time of the check         29.3 s before the run, 28.8 to 32.7 s
                                            after, under load
==========================================  ======================================

The result is 3 and not 4 on release 1.5, because with two windows allowed
the search starts again after the start-of-frame timeout and its second
result comes too late. The first version of the case had the slot-aligned
slots alone. With the off-chip mark tied to 0 every entry passed on it,
since from window 1 the acquisition alone repairs the loss (R57). The five
late slots fail on release 1.5 and with the mark tied to 0, and the sign-off
fault ``eco4_off_chip_ignored`` is built on that.

3 Preamble symbols after a start
================================

``make v16-preamble`` and ``make v16-preamble-base`` run
``scripts/preamble_sweep.py`` on releases 1.6 and 1.5 with the same seeds.
Each start is drawn from the reference model's converter and front end,
searched by the model, and run through the release's tracking unit and
deframer in ``tb/tracking_sweep_tb.sv``, with the start placed so that the
given number of preamble symbols follows it. The conditions are 5 dB with
100 kHz and 50 ppm either way, clean without offsets, clean at 100 kHz and
50 ppm, clean with offsets and amplitude from 20 to 127 codes drawn across
their ranges (spread), and clean at 50 ppm slow with every edge 0.03 chips
ahead of a sample (edge). The delimiters missed are given in the table
below.

===================  ==========  ======================  ======================
Condition            Symbols     Release 1.5             Release 1.6
===================  ==========  ======================  ======================
5 dB                 4           4,000 of 4,000          4,000 of 4,000
5 dB                 5           2,184 of 4,000          2,102 of 4,000
5 dB                 6           35 of 4,000             7 of 4,000
5 dB                 7           18 of 4,000             2 of 4,000
5 dB                 8 to 19     5 of 24,000             1 of 24,000
Clean                5 to 7      none of 3,000           none of 3,000
100 kHz, 50 ppm      5           501 of 1,000            480 of 1,000
100 kHz, 50 ppm      6, 7        none of 2,000           none of 2,000
Spread               5           166 of 2,000            163 of 2,000
Spread               6 to 8      3 of 6,000              none of 6,000
Edge                 5           284 of 1,000            284 of 1,000
Edge                 6 to 8      848 of 3,000            none of 3,000
===================  ==========  ======================  ======================

Every received start found its delimiter after exactly its preamble and
delimiter symbols, which the script checks. Specification section 4.8 now
gives release 1.6's column. Its earlier figures came from simulations of
the whole of release 1.5 outside the repository, with windows placed in
the slot, and were lower at six and seven symbols (about 4 and 1 in 1,000)
than this measurement of release 1.5. The difference was not traced. The
start here is placed two cycles after a chip, while slot control places it
two cycles after a search result, and the search result here is the
model's.

The review of the change (design review, section 5) found one clean start
at -15.2 kHz, +50 ppm and 25 codes with six symbols left that both
releases miss, about 1 in 400 in its placement. None of the 6,000 spread
starts with six to eight symbols missed on release 1.6.

4 Not run
=========

The sweep's script has no pass or fail bar on the design and was not run
on a bad input. The five late slots were tried at 32 correlators only, as
the bench runs, and the preamble measurement leaves out slot control, the
stream FIFO and the search RTL.
