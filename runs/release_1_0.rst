================================
Release 1.0
================================

1. Setting
==========

Release 1.0 is commit ``33bb48e``. It was cloned into an empty folder, with
``build/`` a link to an empty folder, and the commands below ran there in
turn. The flow and the simulator ran at the 4 threads that the Makefile
pins; the sign-off command ran at 12 jobs, where the Makefile's default is 8,
since nothing else ran.

===================================================================  ===========  ==============================
Command                                                              Time         Result
===================================================================  ===========  ==============================
``make signoff SIGNOFF_JOBS=12``                                     38 min 52 s  exit 0, the top OPEN (below)
``make handoff``                                                     54 s         exit 0, 20 views PASS
``signoff run signoff/mmc_chan.toml --release -j 12``                4 min 54 s   SIGNOFF PASS
``signoff run signoff/mmc_sched.toml --release -j 12``               4 min 10 s   SIGNOFF PASS
``signoff run signoff/mmc_top.toml --release -j 12``                 14 min 39 s  SIGNOFF FAIL: drc
===================================================================  ===========  ==============================

Each ``--release`` run wrote into its own folder,
``build/signoff-release/LEVEL``, so that the top's ``levels`` check read the
partitions' runs of ``make signoff`` in ``build/signoff/``.

Three earlier attempts at a release run did not end in a release. At
``e0e2f21`` and ``aa9ddc1`` they were stopped during the first sign-off,
when a CI trial and a run of the own scripts on a scratch copy of the same
layout showed two own checks losing scan chains on the new repeaters
(inverter pairs and a clock inverter, fixed in ``aa9ddc1`` and ``4bc6c8b``).
At ``4bc6c8b`` ``make signoff`` ran to its end and failed the ``record``
checks of the channel and the top on moved figures, which were renewed at
``33bb48e`` (record "Third whole sign-off run").

2. Verdicts
===========

The summary of ``make signoff``::

    mmc_chan: SIGNOFF PASS mmc_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0)
    mmc_sched: SIGNOFF PASS mmc_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0)
    mmc_top: SIGNOFF OPEN mmc_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults (exit 0)
    flat-timing: PASS (build/signoff/flat-timing.log)
    macro-pins-mmc_chan: PASS (build/signoff/macro-pins-mmc_chan.log)
    macro-pins-mmc_sched: PASS (build/signoff/macro-pins-mmc_sched.log)
    scan-final: PASS (build/signoff/scan-final.log)
    bist-final: PASS (build/signoff/bist-final.log)
    reset-x-final: PASS (build/signoff/reset-x-final.log)
    check-final: PASS (build/signoff/check-final.log)
    check-sram-vias: PASS (build/signoff/check-sram-vias.log)

The channel and the scheduler are signed off: SIGNOFF PASS in ``make
signoff`` and under the release bars. The top is not: its one open item is
``drc`` rule M4.W.3, 2,792 markers, all on the M4 supply stripes of the SRAMs
inside the partitions, which stands in ``signoff/pending`` as a ``tool:`` row
with ``make check-sram-vias`` standing in (record "Third whole sign-off run",
section 5).

3. Hand-off views
=================

``make handoff`` wrote the views of every level into ``build/handoff/LEVEL/``
and read each back; every line passed::

    HANDOFF mmc_chan  budgets  PASS  func, bist, shift read without warnings; 246 ports in 6 groups, each as the S
    HANDOFF mmc_chan  gds      PASS  top cell mmc_chan, 103.680 x 103.680 um, 130 cells, empty macro cells fakeram
    HANDOFF mmc_chan  lef      PASS  size 103.680 x 103.680 um, 247 signal pins, supplies VDD,VSS, blocked LVTN,LV
    HANDOFF mmc_chan  liberty  PASS  SS, TT, FF read; pins 247, setup arcs 129, hold arcs 129, clock-to-output arc
    HANDOFF mmc_chan  netlist  PASS  linked at SS, TT, FF; 18929 cells, 247 ports, 0 physical cells without timing
    HANDOFF mmc_chan  sdc      PASS  func, bist, shift read without warnings; clocks clk
    HANDOFF mmc_chan  spef     PASS  SS, TT, FF annotated, identical; every loaded net annotated (1596 drivers wit
    HANDOFF mmc_sched budgets  PASS  func, bist, shift read without warnings; 476 ports in 4 groups, each as the S
    HANDOFF mmc_sched gds      PASS  top cell mmc_sched, 113.616 x 103.680 um, 134 cells, empty macro cells fakera
    HANDOFF mmc_sched lef      PASS  size 113.616 x 103.680 um, 477 signal pins, supplies VDD,VSS, blocked LVTN,LV
    HANDOFF mmc_sched liberty  PASS  SS, TT, FF read; pins 477, setup arcs 243, hold arcs 243, clock-to-output arc
    HANDOFF mmc_sched netlist  PASS  linked at SS, TT, FF; 21794 cells, 477 ports, 0 physical cells without timing
    HANDOFF mmc_sched sdc      PASS  func, bist, shift read without warnings; clocks clk
    HANDOFF mmc_sched spef     PASS  SS, TT, FF annotated, identical; every loaded net annotated (0 drivers withou
    HANDOFF mmc_top   gds      PASS  top cell mmc_top, 582.336 x 130.680 um, 227 cells, partitions 4 mmc_chan, 1 m
    HANDOFF mmc_top   lef      PASS  size 582.336 x 130.680 um, 474 signal pins, supplies VDD,VSS, blocked LVTN,LV
    HANDOFF mmc_top   liberty  PASS  SS, TT, FF read; pins 474, setup arcs 227, hold arcs 224, clock-to-output arc
    HANDOFF mmc_top   netlist  PASS  linked at SS, TT, FF; 15926 cells, 474 ports, 0 physical cells without timing
    HANDOFF mmc_top   sdc      PASS  func, bist, shift read without warnings; clocks clk,pclk
    HANDOFF mmc_top   spef     PASS  SS, TT, FF annotated, identical; every loaded net annotated (13 drivers witho

The three SPEF files of a level are the same, since the kit has one set of
extraction rules. The Liberty views are written in functional mode, so the
test ports have no arcs in them (doc/integration.rst, section 5.3).

4. Release runs
===============

The channel and the scheduler pass the release bars: SIGNOFF PASS, every
check passing, ``record`` included (14 of 14 and 15 of 15 figures within 2%
of ``runs/signoff.csv``). The top fails them on ``drc`` alone, since the
release bars take no open item, not even one in ``signoff/pending``::

    FAIL  drc   fail rule/M4.W.3: 2792 of 'M4 vertical width may not be an even
                integer multiple of its minimum width' ... [open: tool: ...]
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL mmc_top (not signed off): 29 passed; failed: drc

Every other check of the top passes under the release bars, among them
``levels``, which read the partitions' passing runs of ``make signoff``.

5. Against the README
=====================

Every figure of the README's table was compared with the reports of this
run (``build/signoff/LEVEL/report.json``, the summary of flat timing, the
scan, BIST and floorplan logs) and equals it. Two figures were corrected
before the README took them: the routed cell counts of the partitions are
sign-off's placed cells, without the SRAMs (18,925 and 21,786, where a count
of the DEF's components had given 18,929 and 21,794), and the synthesized
count of the top is sign-off's (11,620, where the synthesis log's count was
11,625).

6. Not run
==========

The protocol models are not part of ``make signoff``; their last run is
recorded in "Protocol models against the frozen specification". The
``--release`` runs were not repeated after the top's drc failure, which
stands as the top's open item. No functional ECO was made.
