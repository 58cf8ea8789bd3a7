=================================
Bench for the FAIL_COUNT ECO
=================================

1. Setting
==========

Release 1.1 adds ``FAIL_COUNT`` (bits 12:8) to ``STATUS`` and derives
``FAIL_PENDING`` from it (interface specification, sections 2.5 and 2.6.1).
The top-level testbench follows as ``eco/fail_count/bench.patch`` against the
frozen ``tests/mmc_tb_pkg.sv`` and ``tests/mmc_top_tb.sv``, which ``make
fail-count-sources`` applies with the RTL patch to copies under
``build/mmc_top_fail_count/src``. The frozen tests and the release 1.0
configuration are unchanged. The bench drives and reads only the ports of
``dut``.

The figures below come from ``signoff run signoff/mmc_top_fail_count.toml``
with ``--only lock,design,bench,coverage -j 4`` and ``--only mutants -j 8``,
on the patch as committed with this record.

2. Checks in every run
======================

A monitor on the APB ports checks every ``STATUS`` read that completes, in
all twelve runs, whichever task issued it. The checks are listed below.

======================================================  ==================================================
Check                                                   Basis
======================================================  ==================================================
``FAIL_PENDING`` is 1 exactly when ``FAIL_COUNT`` is    section 2.6.1, first paragraph
not 0
``FAIL_COUNT`` is at most 16                            section 2.5
bits 31:13 and 7:6 read 0                               section 2.1
a count is not below the previous count less the        section 2.6.1; reports leave only by reads and
``FAIL_QUEUE`` reads set up since, with no core reset   core resets
between
a ``FAIL_QUEUE`` read after a count of n returns a      section 2.6.1, second paragraph
valid report while fewer than n reads have been set
up since
======================================================  ==================================================

A ``FAIL_QUEUE`` read counts from its setup phase, because an APB reset may
abandon it after it has removed its report (section 3.2). ``expect_reports``,
which every run with reports uses, now expects the exact count and
``FAIL_PENDING`` before and after it drains the queue, and the remap run
expects a count of 16 after its overflow and 0 after draining.

3. The fail_count run
=====================

3.1 Steps
---------

The run maps stripe blocks 40 to 47 as not mapped on every channel, and
blocks 48 to 52 on two, three or four channels, so that each stripe command
reports one code 3 failure per unmapped channel. Its steps are listed below.

==================================  =============================================================
Step                                Checked
==================================  =============================================================
Erase groups of 2, 3, 4, 4 and 4    exact count after each; the last group finds one entry free,
                                    so 16 are held and ``EVENTS.FAIL_LOST`` is set
Drain                               ``STATUS`` before each of 16 reads: every count from 16 to 0,
                                    reports in group order, then an empty read
Timed ``STATUS`` reads              eight record pages, each a group of four, at 0 to 12 held
Timed reads with the queue full     group lost whole, or one report taken, as section 2.6.1 lists
Timed reads with room               count moves once by three; a read of the empty queue returns 0
APB reset alone                     stream running, 8 held, ``FAIL_QUEUE`` read abandoned after
                                    its request reached the core; the first access, a ``STATUS``
                                    read, returns 7
Core reset alone, read waiting      stream running, 11 held; a ``STATUS`` read set up before the
                                    logic takes the reset returns 0 with ``FAIL_PENDING`` 0
Core reset alone, read at release   new session, 4 held; ``STATUS`` set up at the first ``pclk``
                                    edge after ``rst_n`` rises returns 0 with ``FAIL_PENDING`` 0
==================================  =============================================================

3.2 Timed reads
---------------

An unmapped record page reports its four channels together when its last
word has been taken. The bench takes that word at a chosen ``clk`` edge
relative to the first ``clk`` edge after the ``pclk`` edge at which a read is
set up, and skips setup edges less than 40 ps before a ``clk`` edge, so the
read's execute cycle lies at the same distance from that reference in every
trial. The ``STATUS`` trials take the word from 4 edges before to 3 edges
after the reference. Each count is either the old one or the old one plus
four, and the bench requires one step from counted to not counted within
that window. On the patched RTL the step lies between edges -1 and 0, so a
group whose last word is taken at edge 0 enters in the read's execute cycle:

    fail_count: STATUS counts a group whose last word is taken up to edge -1

The later trials place a group, by that step, in the execute cycle (edge 0),
the removal cycle (+1) or the cycle after the removal (+2) of a
``FAIL_QUEUE`` read. Their outcomes are listed below.

==================  ===========  ==========================================
Held before         Group at     Count after the read and the group
==================  ===========  ==========================================
16                  edge 0       15, group lost whole
16                  edge +1      16, one report taken
16                  edge +2      16, one report taken
16                  edge -1      16, seen by a ``STATUS`` read instead
2                   edge +1      5
5                   edge 0       8
0                   edge 0       4, and the read returns 0
==================  ===========  ==========================================

Which report of a group that meets a full queue is kept is not specified,
so the bench accepts any of them and then expects the rest of the group to
be gone.

4. Bench time
=============

The runs' cycles and their time on one thread are listed below, before (the
frozen bench, built by the bench check with the ``fail_count`` run still
unknown to it) and after the patch. Each run was started alone from sign-off's
build, with the coverage check running on four other threads. Sign-off's own
figure for all runs, ``rtl_simulation_s``, went from 30.8 s to 33.0 s, within
the 40 s of the design description.

====================================  ==========  ==========  ==========  ==========  ========
Run                                   Cycles      Before (s)  Cycles      After (s)   Result
====================================  ==========  ==========  ==========  ==========  ========
``workload``                          254919      6.74        254919      7.08        pass
``bist``                              38510       1.03        38510       1.03        pass
``bist_fault``, channel 2 macro 1     10787       0.26        10787       0.26        pass
``bist_fault``, lane 3 queue          10787       0.25        10787       0.27        pass
``bist_fault``, every macro           41291       0.95        41291       0.99        pass
``r1_r2_playback``                    187061      5.53        187061      5.48        pass
``r3_session_ends``                   168240      4.72        168240      4.70        pass
``r4_core_reset``                     101129      2.85        101129      2.73        pass
``r5_resets``                         84703       2.38        84703       2.42        pass
``r7_status_fail``                    81363       2.31        81363       2.20        pass
``remap``                             133613      3.85        133739      3.67        pass
``fail_count``                        -           -           63271       1.55        pass
all runs                              1112403     30.87       1175800     32.37
====================================  ==========  ==========  ==========  ==========  ========

5. Checks seen to fail
======================

Each new check was run once on a copy of the patched RTL with one wrong
line, built with the bench as committed. The copies stayed under
``build/`` and are not part of the design. ``fail_count``, ``r7_status_fail``
and ``remap`` were run on each, and the first failure of each run is
listed below.

========================================  ========================  ====================================================
Wrong line                                Runs that fail            First failure
========================================  ========================  ====================================================
``FAIL_COUNT`` one too high               all three, at the first   "STATUS 00000100: FAIL_PENDING 0 with FAIL_COUNT 1"
                                          access after power-up
``FAIL_PENDING`` from the head register   ``fail_count`` only       "STATUS 00000403: FAIL_PENDING 0 with FAIL_COUNT 4"
a lost report counted for one cycle       ``fail_count`` only       "STATUS 00001123: FAIL_COUNT 17 above 16"
a removal frees no entry in its cycle     ``fail_count`` only       "full queue, group in the removal cycle of a read:
                                                                    register 014 reads 00000f23, expected 00001020 under
                                                                    mask 00001f20"
count bit 1 lost at 14 and 15 held        ``fail_count`` only       "STATUS 00000d22: FAIL_COUNT 13 below the 15 reports
                                                                    that no read has removed"
free map kept through reset               all three, at the first   "first access after power-up: register 00000014
                                          access after power-up     reads 00001020, expected 00000000"
========================================  ========================  ====================================================

The second line is the release 1.0 source of ``FAIL_PENDING``, one cycle
behind the queue. It shows only in the ``STATUS`` trial whose group enters
in the cycle before the execute cycle while the queue is empty, which is why
that trial meets an empty queue.

6. Mutants
==========

The mutant figures are listed below with those of release 1.0 (record
"Second mutant runs of the benches", section 1).

========================  ==================================  ==================================
Configuration             All modules                         Control logic
========================  ==================================  ==================================
``mmc_top`` (1.0)         26 of 30, 2 proved equivalent       18 of 20
``mmc_top_fail_count``    26 of 30, 2 proved equivalent       18 of 20
========================  ==================================  ==================================

The check took 507 s at ``-j 8``. A first run, on the bench before the
sweep was reordered and the full-queue ``STATUS`` trial added, gave the same
figures and survivors in 839 s at ``-j 6``. The draw holds one mutant in the
queue, ``accepted_fill[3]`` stuck at 0 in ``mmc_fail_queue.sv`` (number 12), and
the ``fail_count`` run catches it, as it does number 3, the remap macro's clock
enable of one lane inverted in ``mmc_sched_intake.sv``. No mutant was drawn in
the count decode or the ``STATUS`` multiplexer of the RTL patch.

The six survivors are those of release 1.0, at the same numbers and places.
They are listed below with the arguments of the record "Second mutant runs of
the benches", section 4.2, by which none of them shows at a port. The RTL
patch touches none of their logic (number 93 moved from line 307 to 308 of
``mmc_regs.sv`` only), so the arguments stand and no black-box run was added
for them.

=====  =================================  ==========================================  ========
No.    Place                              Mutation                                    Argument
=====  =================================  ==========================================  ========
4      ``rtl/mmc_chan_halves.sv:79``      ``u_chan2``: bit 1 of ``decode_count``      4.2 (a)
                                          stuck at 0
6      ``rtl/mmc_bch_chien.sv:181``       ``u_chan0``: the Chien search's ``hits``    4.2 (b)
                                          lose their reset
13     ``rtl/mmc_chan_playback.sv:67``    ``u_chan1``: read requests while a dropped  4.2 (c)
                                          half plays back
25     ``rtl/mmc_chan_buffer.sv:65``      ``u_chan0``: ``play_hit[2]`` stuck at 1     4.2 (c)
90     ``rtl/mmc_chan_playback.sv:67``    ``u_chan2``: read requests in every cycle   4.2 (c)
93     ``rtl/mmc_regs.sv:308``            ``tbl_wdata`` loaded in every state but     4.2 (d)
                                          the execute state
=====  =================================  ==========================================  ========

7. Not checked
==============

No netlist run and no four-state run was made with the new bench, and the
release 1.0 configuration was not run again, since its tests are unchanged.
The timed trials rest on the report of an unmapped page following its last
word by the same number of cycles in every trial of the session, which the
bench measures and requires within edges -4 to 3 rather than assumes. The
back-to-back ``STATUS`` reads of the erase groups come about 63 cycles apart,
so they check the counts reached rather than the cycle of entry, and the
cycle-exact cases use groups of four only. The configuration needs no
change: the twelfth run was already listed, and the runs stay within the
bench's 40 s.
