======================================
Run 004: first bench on the full RTL
======================================

1 Run
=====

The bench (eleven runs, ``signoff run signoff/bbrx.toml --only
lock,design,bench``) was first run on the complete RTL at commit 37f0974. All
eleven runs passed in 29 s. The bench grew over the next commits, and three
of its new checks failed on the RTL. Each was a design fault, listed in
the bench's list of open items until it was mended, and each fix is in the RTL.

2 Failures and fixes
====================

The failures, as the bench printed them, and their fixes are given below.

=========================  ===========================================  =============================================
Run                        Bench line                                   Cause and fix
=========================  ===========================================  =============================================
resets                     ``core reset after a slot end 6: irq low     The core reloaded the status snapshot while
                           and IRQ_STATUS 0 while the core is in        in reset, so a reset during the fabric's
                           reset (0x00000004)``, 9 checks               capture left a stale slot-end event. No
                                                                        snapshot now leaves before the cycle after
                                                                        reset (commit ace5a1e).
ahb                        SEARCH_TIME read 0x00080000 after power-on   The passes field was the constant PASSES. It
                                                                        now reads 0 until the first result
                                                                        (commit ace5a1e).
ahb                        CTRL.busy read 1 for about 2 us after core   The fabric kept its request up through a
                           ready returned, when a core reset caught     core reset. It now drops the request while
                           an ARM in flight                             core ready is low (commit a60ff68).
=========================  ===========================================  =============================================

3 Figures
=========

The workload run prints the figures below (commit a60ff68).

========================  ==========
Figure                    Value
========================  ==========
search_cycles             2,013
search_passes             8
idle window               4,873 to 32,220 ns
search window             44,540 to 56,414 ns
========================  ==========

4 Not checked
=============

The mutation check was first run at commit a60ff68. It caught 23 of 30 mutants
over all modules (the bar is 26) and 15 of 20 in control logic (the bar is 14).
The survivors are listed in ``signoff/pending``.
