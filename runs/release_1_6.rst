===================
Release 1.6 run
===================

Release 1.6 is commit f1e24d0. Its release run started from a clean clone
of that commit with an empty ``build/`` and ran the commands below one
after another, with no other run beside them.

1. Sign-off
===========

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` built release 1.6
to GDS and judged its three configurations and the project's scripts on its
final layouts. It took 37 minutes 10 seconds (2,230 s) and exited 0. Its
summary is listed below.

::

    mmc_chan_1ghz_fix: SIGNOFF PASS mmc_chan_1ghz_fix: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_sched_1ghz_fix: SIGNOFF PASS mmc_sched_1ghz_fix: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_top_1ghz_fix: SIGNOFF OPEN mmc_top_1ghz_fix (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record (exit 0)
    1ghz_fix-flat-timing: PASS (build/signoff/1ghz_fix-flat-timing.log)
    1ghz_fix-macro-pins-mmc_chan: PASS (build/signoff/1ghz_fix-macro-pins-mmc_chan.log)
    1ghz_fix-macro-pins-mmc_sched: PASS (build/signoff/1ghz_fix-macro-pins-mmc_sched.log)
    1ghz_fix-scan-final: PASS (build/signoff/1ghz_fix-scan-final.log)
    1ghz_fix-bist-final: PASS (build/signoff/1ghz_fix-bist-final.log)
    1ghz_fix-reset-x-final: PASS (build/signoff/1ghz_fix-reset-x-final.log)
    1ghz_fix-check-final: PASS (build/signoff/1ghz_fix-check-final.log)
    1ghz_fix-check-sram-vias: PASS (build/signoff/1ghz_fix-check-sram-vias.log)

The clone has no locked limits beside it, so ``lock`` has nothing to compare
there. It passes in the working checkout and in CI. The top's drc item,
2,510 markers of rule M4.W.3 in the 166 sampled windows, is its ``tool:``
row of ``signoff/pending``. The command's version 1.6d still flags the rule,
as it did on the grade's first top in the working session (2,362 markers,
as on release 1.5), and ``make GRADE=1ghz_fix check-sram-vias`` passes::

    SRAM_VIAS mmc_chan PASS: 3520 M4 via landings over 4 SRAMs, 0 off their 440 supply stripes
    SRAM_VIAS mmc_sched PASS: 3590 M4 via landings over 8 SRAMs, 0 off their 504 supply stripes

Every level's final DEF, netlist and SPEF are byte for byte those of the
working build from which record ``faults_1_6`` was read. The channel's RTL is
that of release 1.5, and its sign-off figures equal release 1.5's in
``runs/signoff.csv``.

The flat timing over both levels is listed below (SS for setup, FF for
hold, every mode, insertion and skew at SS), with the path from
``bist_mode``, which the func and bist modes now leave free.

=================================  ==============  ==============
Figure                             Release 1.5     Release 1.6
=================================  ==============  ==============
Setup                              +31.09 ps       +33.34 ps
Hold                               +3.91 ps        +7.67 ps
Insertion, flop or macro pin       492.4 ps        499.3 ps
Skew, setup and hold paths         67.1, 68.3 ps   78.6, 74.2 ps
``bist_mode`` setup at SS          untimed         +249.12 ps
``bist_mode`` hold at FF           untimed         +48.28 ps
=================================  ==============  ==============

2. Releases 1.5 and 1.6 per level
=================================

The figures below come from this run's sign-off of each configuration and,
for release 1.5, from its rows of ``runs/signoff.csv`` and record
``release_1_5``. Power is at TT on the workloads of the sign-off
configurations, and is an estimate. The top's figures include the
partitions' own power as macro power.

===========================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                       chan 1.5    chan 1.6    sched 1.5   sched 1.6   top 1.5     top 1.6
===========================  ==========  ==========  ==========  ==========  ==========  ==========
Power, total (mW)            22.41       22.41       31.20       31.06       124.93      124.77
Setup at SS (ps)             +20.2       +20.2       +21.9       +21.1       +27.7       +28.7
Hold at FF (ps)              +6.7        +6.7        +3.5        +6.2        +5.3        +7.1
Clock latency, level (ps)    215.9       215.9       212.6       214.8       449.5       452.4
Clock skew, level (ps)       30.6        30.6        9.2         11.3        35.1        30.0
Placed cells (sign-off)      19851       19851       22175       22444       16832       16804
Cell area (um2)              3442.4      3442.4      3390.8      3404.1      2943.5      2923.0
IR drop, worst rail (%)      0.204       0.204       0.194       0.194       1.011       1.007
Global route overflow        14 (5)      14 (5)      0 (0)       19 (4)      157 (126)   116 (108)
DRC markers judged           0           0           0           0           2362        2510
===========================  ==========  ==========  ==========  ==========  ==========  ==========

The overflow is the flow's report before and after repair, in tracks, with
no violation after detailed routing at any level. The scheduler gains 269
placed cells for the read pacing, 12 registers among them (three per lane).
The top's clk scan chains hold 404 or 405 flip-flops, against 404 at most
in release 1.5, and the scheduler's 381 or 382, against 381, which changes
which chains invert (integration notes, section 6.1).

3. Hand-off views
=================

``make handoff`` took 8 minutes 5 seconds (485 s) and exited 0. It wrote
and read back the views of release 1.6 under ``build/grade_1ghz_fix/handoff/``
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of every mode,
the partitions' port budgets and the spare lists of every level), and those
of release 1.0 under ``build/handoff/``, which it builds from the frozen RTL
at 900 MHz. Each of the 23 read-back items of release 1.6 passed, among
them::

    HANDOFF mmc_top   netlist  PASS  linked at SS, TT, FF; 16809 cells, 474 ports, 0 physical cells without timing
    HANDOFF mmc_top   sdc      PASS  func, bist, shift read without warnings; clocks clk,pclk

4. Release bars
===============

``signoff run --release -j 10`` ran on each configuration of release 1.6
in the same clone, one after another, after ``make signoff`` had judged it.
The verdicts are listed below.

======================  ===========  ================================================
Configuration           Time         Verdict
======================  ===========  ================================================
``mmc_chan_1ghz_fix``   5 min 4 s    SIGNOFF PASS, 28 passed
``mmc_sched_1ghz_fix``  5 min 35 s   SIGNOFF PASS, 28 passed
``mmc_top_1ghz_fix``    25 min 44 s  SIGNOFF FAIL on drc alone (2,510 markers of
                                     M4.W.3), 28 passed
======================  ===========  ================================================

5. CI
=====

``.ci/run`` ran alone on a clean clone of commit fddb985, the release's
documents included, with an empty HOME. It took 17 minutes 41 seconds
(1,061 s) and exited 0. Among its steps, the bench runs of the three
release 1.6 configurations, the two new top runs among them, passed
(``signoff run --only lock,design,bench``), and the placed channel of
release 1.6 was proved equal to its RTL. The clone has no locked limits
beside it, so ``lock`` has nothing to compare there. It passes in the
working checkout (``signoff lock``: LOCK PASS).
