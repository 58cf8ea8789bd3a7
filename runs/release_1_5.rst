===================
Release 1.5 run
===================

Release 1.5 is commit 4d19709. Its release run started from a clean clone
of that commit with an empty ``build/`` and ran the commands below one
after another, with no other run beside them but where this record says so.

1. Sign-off
===========

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` built releases 1.3
and 1.5 to GDS, made release 1.4 by its ECO on the release 1.3 top, and
judged the seven configurations and the project's scripts on the final
layouts of every release. It took 104 minutes 25 seconds (6,265 s) and exited 0. Its
summary is listed below.

::

    mmc_chan_1ghz_spares: SIGNOFF PASS mmc_chan_1ghz_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_sched_1ghz_spares: SIGNOFF PASS mmc_sched_1ghz_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_top_1ghz_spares: SIGNOFF OPEN mmc_top_1ghz_spares (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record (exit 0)
    mmc_top_1ghz_queue_pop: SIGNOFF OPEN mmc_top_1ghz_queue_pop (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record (exit 0)
    mmc_chan_1ghz_lp: SIGNOFF PASS mmc_chan_1ghz_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_sched_1ghz_lp: SIGNOFF PASS mmc_sched_1ghz_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_top_1ghz_lp: SIGNOFF OPEN mmc_top_1ghz_lp (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record (exit 0)
    1ghz_spares-flat-timing: PASS (build/signoff/1ghz_spares-flat-timing.log)
    1ghz_spares-macro-pins-mmc_chan: PASS (build/signoff/1ghz_spares-macro-pins-mmc_chan.log)
    1ghz_spares-macro-pins-mmc_sched: PASS (build/signoff/1ghz_spares-macro-pins-mmc_sched.log)
    1ghz_spares-scan-final: PASS (build/signoff/1ghz_spares-scan-final.log)
    1ghz_spares-bist-final: PASS (build/signoff/1ghz_spares-bist-final.log)
    1ghz_spares-reset-x-final: PASS (build/signoff/1ghz_spares-reset-x-final.log)
    1ghz_spares-check-final: PASS (build/signoff/1ghz_spares-check-final.log)
    1ghz_spares-check-sram-vias: PASS (build/signoff/1ghz_spares-check-sram-vias.log)
    queue-pop-flat-timing: PASS (build/signoff/queue-pop-flat-timing.log)
    queue-pop-scan-final: PASS (build/signoff/queue-pop-scan-final.log)
    queue-pop-bist-final: PASS (build/signoff/queue-pop-bist-final.log)
    queue-pop-reset-x-final: PASS (build/signoff/queue-pop-reset-x-final.log)
    queue-pop-check-final: PASS (build/signoff/queue-pop-check-final.log)
    1ghz_lp-flat-timing: PASS (build/signoff/1ghz_lp-flat-timing.log)
    1ghz_lp-macro-pins-mmc_chan: PASS (build/signoff/1ghz_lp-macro-pins-mmc_chan.log)
    1ghz_lp-macro-pins-mmc_sched: PASS (build/signoff/1ghz_lp-macro-pins-mmc_sched.log)
    1ghz_lp-scan-final: PASS (build/signoff/1ghz_lp-scan-final.log)
    1ghz_lp-bist-final: PASS (build/signoff/1ghz_lp-bist-final.log)
    1ghz_lp-reset-x-final: PASS (build/signoff/1ghz_lp-reset-x-final.log)
    1ghz_lp-check-final: PASS (build/signoff/1ghz_lp-check-final.log)
    1ghz_lp-check-sram-vias: PASS (build/signoff/1ghz_lp-check-sram-vias.log)

2. Rebuilt exactly
==================

Every level's final DEF, netlist and SPEF of releases 1.3 and 1.4 in this
run are byte for byte those built in the working session from a clean clone
of the release 1.4 commit b2ee586 (``make grade-1ghz_spares queue-pop``), so
the releases keep their layouts on the flow of release 1.5, whose stages now
list the grade's settings among their inputs. The final DEF, netlist and
SPEF of every level of release 1.5 are byte for byte those of the working
build from which record ``low_power`` was read. The GDS files were not
compared, since they carry time stamps.

3. Releases 1.4 and 1.5 per level
=================================

The figures below come from this run's sign-off of each configuration and
its flat timing. Release 1.4 keeps the partitions of release 1.3, so its
partition columns are release 1.3's runs in this release run. Power is at
TT on the workloads of the sign-off configurations, and is an estimate
(typical-only SRAM views, the specification's assumed macro power). The
top's figures include the partitions' own power as macro power. Cells by
purpose are counted from each run's ``power/instances.tsv`` with
``flow/power/breakdown.py``; registers include the spare flip-flops, and
buffers include the clock tree's and the repair buffers.

The flat timing of each release over both levels is listed below (SS for
setup, FF for hold, every mode, insertion and skew at SS).

=================================  ==============  ==============  ==============
Figure                             Release 1.3     Release 1.4     Release 1.5
=================================  ==============  ==============  ==============
Setup                              +43.19 ps       +13.02 ps       +31.09 ps
Hold                               +5.26 ps        +4.57 ps        +3.91 ps
Insertion, flop or macro pin       496.0 ps        496.0 ps        492.4 ps
Skew, setup and hold paths         75.5, 73.6 ps   75.5, 73.6 ps   67.1, 68.3 ps
=================================  ==============  ==============  ==============

The global route overflow of the flow's report, before and after repair, is
3 (2) tracks in the channel, 1 (1) in the scheduler and 97 (71) at the top
in releases 1.3 and 1.4, and 14 (5), 0 (0) and 157 (126) in release 1.5.

The per-level figures are listed below.

===========================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                       chan 1.4    chan 1.5    sched 1.4   sched 1.5   top 1.4     top 1.5
===========================  ==========  ==========  ==========  ==========  ==========  ==========
Power, total (mW)            33.73       22.41       41.99       31.20       180.83      124.93
internal (mW)                15.14       4.24        17.16       6.42        2.87        3.00
switching (mW)               2.07        1.65        1.80        1.74        1.05        1.09
leakage (mW)                 0.52        0.53        1.04        1.04        0.01        0.01
clock (mW)                   1.42        1.35        2.45        2.40        1.76        1.93
sequential (mW)              3.56        3.10        5.46        5.46        2.01        2.00
combinational (mW)           1.46        1.15        0.24        0.23        0.16        0.17
macro (mW)                   27.29       16.81       33.84       23.11       176.90      120.83
Setup at SS (ps)             +18.8       +20.2       +25.8       +21.9       +36.6       +27.7
Hold at FF (ps)              +7.3        +6.7        +4.5        +3.5        +9.1        +5.3
Clock latency, level (ps)    212.5       215.9       215.7       212.6       461.6       449.5
Clock skew, level (ps)       23.3        30.6        8.8         9.2         35.6        35.1
Registers                    4329        4329        4619        4619        4569        4569
Clock gates                  70          78          4           8           54          54
Clock buffers                176         206         153         157         386         607
Other buffers                4250        4572        6620        6561        5772        6181
of them repair               1461        1785        1873        1797        3860        4191
Logic cells                  10570       10622       10810       10780       5261        5365
SRAM macros                  4           4           8           8           0           0
Spare cells                  286         286         325         325         234         234
Placed cells (sign-off)      19439       19851       22256       22175       16098       16832
Cell area (um2)              3388.9      3442.4      3407.3      3390.8      2877.7      2943.5
IR drop, worst rail (%)      0.168       0.204       0.195       0.194       1.359       1.011
Router violations            0           0           0           0           0           0
DRC markers judged           0           0           0           0           2436        2362
===========================  ==========  ==========  ==========  ==========  ==========  ==========

Power falls by 34% in a channel, 26% in the scheduler and 31% at the top,
against a goal of 20% at each level, nearly all of it in the SRAM macros'
internal power (10.5 mW a channel, 10.7 mW in the scheduler). The channel
gains 8 clock gates and 30 clock buffers and the scheduler 4 gates. The top
gains 221 clock buffers and 331 repair buffers, and takes 0.17 mW more on
its clock, since its cells spread at the lower placement density (record
``low_power``). Hold at FF is thinner at every level than in release 1.4
and positive everywhere, the thinnest at +3.5 ps in the scheduler and
+3.91 ps flat. In this run the internal power of each gated macro is
0.050 to 0.093 mW in the channel and 0.0074 to 0.0076 mW for each remap
macro, against 2.69 mW ungated, so every gate closes (design review,
finding C6).

4. Release bars
===============

``signoff run --release -j 10`` ran on each configuration of release 1.5 in
the same clone, one after another, after ``make signoff`` had judged it.
The verdicts are listed below.

======================  ===========  ================================================
Configuration           Time         Verdict
======================  ===========  ================================================
``mmc_chan_1ghz_lp``    5 min 49 s   SIGNOFF PASS, 29 passed
``mmc_sched_1ghz_lp``   5 min 47 s   SIGNOFF PASS, 29 passed
``mmc_top_1ghz_lp``     25 min 10 s  SIGNOFF FAIL on drc alone (2,362 markers of
                                     M4.W.3), 29 passed
======================  ===========  ================================================

The top fails the release bars on its drc ``tool:`` row alone, as the tops
of the earlier releases do, and every other check passes, ``record`` and
``levels`` among them.

5. Hand-off
===========

``make handoff-1ghz_lp`` in the same clone, after ``make signoff``, wrote
the views of release 1.5 into ``build/grade_1ghz_lp/handoff/`` and read
each back in 1 minute 20 seconds. All 23 passed: GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF, SDC of every mode and the spare list of each
level, and the port budgets of both partitions. It ran beside the release
bars of section 4.

6. CI
=====

``.ci/run`` ran alone on a clean clone with an empty ``HOME``, twice, with
nothing else running on the machine. The first, on commit c8b361f, ran the
bench runs of releases 1.1 to 1.4 as well and took 22 minutes 19 seconds
(about 4.6 minutes of it in those runs). Their RTL and benches are frozen and
locked, so the release commit leaves them out of CI, and the second, on
4d19709 after the release run and the release bars, took 17 minutes 19
seconds. Both passed. CI now runs lock, design and bench of every level of
release 1.5 and proves its placed channel equal to its RTL (in 7 s once
placed).

7. Not run
==========

``make signoff-1ghz`` (release 1.2) and ``make signoff-900`` (releases 1.0
and 1.1) were not run for this release, and the release bars of releases
1.3 and 1.4 were not repeated; their records hold them.
