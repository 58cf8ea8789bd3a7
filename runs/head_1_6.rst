=====================================
The head builds release 1.6 alone
=====================================

Release 1.6 is the release that the project delivers, but the head still
built and handed off release 1.0. ``make handoff`` wrote release 1.0's views
from the frozen RTL at 900 MHz into ``build/handoff/``, and the integration
notes, section 7, named those of ``mmc_top`` as the chip's. CI placed
release 1.0 and proved its channel. Release 1.0 carries the faults that
release 1.6 mends. An APB read of ``TABLE_DATA`` met by a core reset 38.5 ns
after its setup edge returned 00000000h, a word that no field held, and
playback moved 929 MB/s with array reads of 87.7 us and 1,161 MB/s with
reads of 10 to 50 us and 24 bit errors in every codeword, where release 1.6
moves 1,347 MB/s in each case.

The head now builds, checks and hands off release 1.6 alone. Release 1.0 is
not mended. It stays marked as carrying the three faults, and its layout,
views and sign-off run at commit ``d0166af``, as those of releases 1.1 to
1.5 do. Every figure below comes from the runs that each section names.

1. Changes
==========

The changes are listed below with their commits.

=======================================  ====================================================  =========
Step                                     At the head                                           Commit
=======================================  ====================================================  =========
``make test``                            reset check and BIST on the 1.6 RTL; lock, design,    5c2eca5
                                         bench, coverage and mutants of the three 1.6
                                         configurations; lock and design of those of
                                         releases 1.0 to 1.5; 1.6 placed, checked, its
                                         channel proved, ``--early`` and scan shift
``make handoff``                         the views of release 1.6 alone, in                    5c2eca5
                                         ``build/grade_1ghz_fix/handoff/LEVEL/``
a layout stage without a grade           stops with a message after the 900 MHz synthesis,     5c2eca5
                                         which the floorplans are computed from
BIST of the top                          the bench of the release's own design description     5c2eca5
placed-level check                       the tied clock pins of planned spare flip-flops are   0ae4817
                                         not counted as unclocked registers
scheduler bench                          one read data move in the channel per lane            2511270
=======================================  ====================================================  =========

2. CI
=====

The first CI run of the change, alone on a clean clone of 5c2eca5 with an
empty HOME, failed after 1,061 s. Release 1.6 had not been taken through the
placed-level check before, and that check failed on its channel::

    Warning: There are 44 unclocked register/latch pins.
      spare_00_dff/CLK
    CHECK constraints FAIL

The 44 pins are the clocks of the channel's spare flip-flops, which are tied
off by design (specification, section 8.6). The check now leaves out a pin
only where its instance is a planned spare flip-flop whose clock net a tie
cell drives, and still fails on any other unclocked pin or unconstrained
warning, or on a listing that it did not read in full. It was run on three
versions of the placed channel, listed below.

==============================================  ===========================================
Placed channel                                  ``CHECK constraints``
==============================================  ===========================================
as placed                                       PASS (44 tied spare clock pins)
one functional flip-flop's clock pin cut        FAIL (44 tied spare clock pins)
``spare_00_dff``'s clock taken off its tie      FAIL (43 tied spare clock pins)
==============================================  ===========================================

``.ci/run`` then ran alone on a clean clone of 0ae4817 with an empty HOME.
It took 17 minutes 12 seconds (1,032 s) and exited 0. The steps of release
1.6 are listed below with their times.

==========================  =======================  =======================  ======================
Step                        ``mmc_chan_1ghz_fix``    ``mmc_sched_1ghz_fix``   ``mmc_top_1ghz_fix``
==========================  =======================  =======================  ======================
bench, coverage             22 s, 21 s               16 s, 15 s               109 s, 128 s
mutants (all, control)      121 s (86.7%, 80%)       88 s (90%, 100%)         551 s (86.7%, 90%)
placed check                PASS, 44 spare pins      PASS, 50 spare pins      PASS, 36 spare pins
placed setup slack, TNS     -9.7 ps, -9.7 ps         -7.0 ps, -18.2 ps        -100.3 ps, -857.7 ps
scan shift on the placed    12 chains, 550 cycles    12 chains, 574 cycles    12 chains, 597 cycles
==========================  =======================  =======================  ======================

The placed slacks are estimates with an ideal clock, ahead of the clock
tree and the repair that close timing at sign-off (section 4). The channel's
placed netlist was proved equal to its RTL, and ``signoff run --early``
passed on every placed level. The clone has no locked limits beside it, so
``lock`` has nothing to compare there.

The scheduler bench check of commit 2511270 adds no run. CI ran again
alone on a clean clone of commit df93c3a, which holds it and this record's
first version. It took 19 minutes 33 seconds (1,173 s) and exited 0, the
top's mutants taking 673 s of it against 551 s before, with the same
verdicts.

3. Tests of the change
======================

Without a grade, ``make final-mmc_chan`` on a clean clone stopped after the
synthesis with exit 2::

    mmc_chan: without a grade only synthesis runs; release 1.0 is laid out at commit d0166af

``make handoff`` without a grade resolves to the views of release 1.6 alone.

The memory BIST ran on the release 1.6 RTL with the release's own top bench
(``make release-rtl``): 24 macros, 5,135 cycles, and on the final netlists of
the working build (``make GRADE=1ghz_fix bist-final``): 5,133, 5,133 and
5,135 cycles, as with the frozen bench before. The four-state reset check
passed on the RTL of every level.

3.1 Mutant survivors
--------------------

CI now runs the mutants of release 1.6. Its draw left 17 survivors, and each
was read against the release 1.6 RTL. Thirteen are mutants of the record
``mutants_second``, one of them under another number, and their arguments
still hold. Four are new. One of those, lane 3's ``read_returned`` stuck at 1 in the scheduler, shows
at the ports: lane 3 sends a second read data move while one is in the
channel, against the pacing rule of the partition interface specification,
section 3.5, and the bench checked the order and outcome of moves but not
their spacing. The scheduler bench now checks that rule's first half
(``fixes/README.rst``, section 3). Nine of its twelve runs fail on the
mutant, and sign-off's mutant check catches it::

    BENCH FAIL cycle 6748: lane 3: READ_DATA of die 5 sent while READ_DATA of die 3,
      sent at cycle 6740, is in the channel

The scheduler then reaches 93.3% of all mutants and 100% of the control
mutants. The 16 survivors left are listed below.

=====  =====  ======================================  ==============================================
Level  No.    Change                                  Shown at a port
=====  =====  ======================================  ==============================================
chan   2      ``byte_ok`` stuck at 1 in               no, ``mutants_second`` 2.2 (a)
              ``beat_valid``
chan   4      macro 1's ``access`` stuck at 1         no: the macro is read in idle cycles but never
                                                      written, and every user takes its read data two
                                                      cycles after its own access
chan   27     ``skip`` resets to 1                    no, ``mutants_second`` 2.2 (c)
chan   29     ``delta`` resets with bit 7 set         no, ``mutants_second`` 2.2 (d)
chan   91     ``flash_hit[0]`` stuck at 1 in macro    no, as chan 4 for macro 0
              0's ``access``
chan   94     ``enc_data_ready`` stuck at 1           no, ``mutants_second`` 2.2 (a)
chan   102    the dropped-half flags lose their       no, ``mutants_second`` 2.2 (e)
              reset
chan   107    ``phy_tx_die`` loaded in every cycle    no with a PHY that keeps the interface
              with a beat held                        specification, ``mutants_second`` 2.2 (f)
sched  9      lane 1 queue macro's gate enable        no, ``mutants_second`` 3.3 (a)
              stuck at 1
sched  17     lane 3 die 5 ``need_reset`` cleared     no with a channel that answers each command
              by the wrong command                    with its own completion, ``mutants_second``
                                                      3.3 (b), row 15 of that draw
top    4      ``u_chan2`` ``decode_count[1]`` stuck   no, ``mutants_second`` 4.2 (a)
              at 0
top    6      ``u_chan0`` Chien ``hits`` lose their   no, ``mutants_second`` 4.2 (b): the stale
              reset                                   fixes end about 30 cycles after a core reset,
                                                      and a session needs every die reset and polled
top    13     ``u_chan1`` read requests on a          no, ``mutants_second`` 4.2 (c)
              dropped half
top    25     ``u_chan0`` ``play_hit[2]`` stuck at 1  no, ``mutants_second`` 4.2 (c)
top    90     ``u_chan2`` read requests in every      no, ``mutants_second`` 4.2 (c)
              cycle
top    93     ``take`` ignores the handshake state    no at the specified clocks: it reloads request
                                                      fields that cannot change while ``busy`` is 1,
                                                      and would show only with ``pclk`` more than
                                                      about twice as fast as ``clk``
=====  =====  ======================================  ==============================================

The new survivors and sched 17 were run in the simulator on every entry of
their level's bench, with each output port printed whenever it changed. Chan 4,
chan 91, sched 17 and top 93 gave the same ports as the RTL in every run,
and counters showed each mutant acting. No survivor was proved, and the
input sequences under which chan 107, sched 17 and top 93 would show were
not simulated.

4. Sign-off and hand-off at the head
====================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on a clean
clone of commit 2511270, then ``make handoff`` in the same clone. The
sign-off took 38 minutes 48 seconds (2,328 s) and exited 0, with the
summary listed below.

==================================  ===================================================
Step                                Verdict
==================================  ===================================================
``mmc_chan_1ghz_fix``               SIGNOFF PASS, 27 passed
``mmc_sched_1ghz_fix``              SIGNOFF PASS, 27 passed
``mmc_top_1ghz_fix``                SIGNOFF OPEN on drc, 27 passed
eight project scripts               PASS (flat timing, macro pins of both partitions,
                                    scan shift and BIST on the final netlists, reset
                                    check, floorplan and scan-target check, SRAM vias)
==================================  ===================================================

The top's drc row is the ``tool:`` row of ``signoff/pending``, tried again
with the command's version 1.6d: 2,510 markers of M4.W.3, as in the release
run. The final DEF, netlist and SPEF of every level are byte for byte those
of the release run of commit f1e24d0, and the GDS files differ only in their
header dates (equal cell for cell and shape for shape in a layout
comparison). The figures that ``--record`` wrote left ``runs/signoff.csv``
unchanged, so every figure of release 1.6 in the README stands. The
scheduler's mutants rose to 93.3% with the new bench check, and its bench,
coverage and gate-level runs passed with it.

``make handoff`` took 63 s and exited 0. It wrote the views of release 1.6
alone, under ``build/grade_1ghz_fix/handoff/``, and each of its 23 read-back
items passed, among them::

    HANDOFF mmc_top   netlist  PASS  linked at SS, TT, FF; 16809 cells, 474 ports, 0 physical cells without timing
    HANDOFF mmc_top   spares   PASS  234 cells in 18 clusters, as planned and in the netlist

No ``build/handoff/`` was written. The record ``release_1_6`` quoted the
netlist line of release 1.0's view (15926 cells) for release 1.6's, and now
quotes release 1.6's.

5. Not done
===========

Release 1.0's views are no longer built at the head, so nothing of them was
compared. The second half of the pacing rule, that a read data move also
waits while an idle die has an array command to send or a queue head to
load, is not checked by the scheduler bench.
