================================
Release 1.1
================================

1. Setting
==========

Release 1.1 is commit ``59d9182``: release 1.0 with the ECO that adds
``STATUS.FAIL_COUNT`` (record ``fail_count_eco``, bench record
``fail_count_bench``). The commits after it change records, README and
documents only. It was cloned into an empty folder, with ``build/`` a link
to an empty folder, and the commands below ran there in turn. The flow and
the simulator ran at the 4 threads that the Makefile pins; the sign-off
command ran at 12 jobs, since nothing else ran.

===================================================================  ===========  ==============================
Command                                                              Time         Result
===================================================================  ===========  ==============================
``make signoff SIGNOFF_JOBS=12``                                     81 min 52 s  exit 0, both tops OPEN (below)
``make handoff``                                                     2 min 49 s   exit 0, 40 views PASS
``signoff run signoff/mmc_top_fail_count.toml --release -j 12``      27 min 37 s  SIGNOFF FAIL: drc
===================================================================  ===========  ==============================

``make signoff`` rebuilt release 1.0 from the sources, then the ECO on the
routed top of 1.0, and ran the command on the four configurations and the
project's scripts on the final layouts of both releases. Against the 38 min
52 s of release 1.0, the second top's sign-off, with its 27-minute DRC run,
takes most of the added time.

An earlier run of the same command, at ``f98aa3e``, ended with every item as
below, but the flat timing of the ECO's top then passed with one endpoint at
-0.04 ps of hold, which its summary printed as -0.0. That run was not taken:
the summary was mended (``033d928``) and the ECO gained its hold step
(``59d9182``), as the ECO record gives in section 4.

2. Verdicts
===========

The summary of ``make signoff``::

    mmc_chan: SIGNOFF PASS mmc_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0)
    mmc_sched: SIGNOFF PASS mmc_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0)
    mmc_top: SIGNOFF OPEN mmc_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults (exit 0)
    mmc_top_fail_count: SIGNOFF OPEN mmc_top_fail_count (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults (exit 0)
    flat-timing: PASS (build/signoff/flat-timing.log)
    macro-pins-mmc_chan: PASS (build/signoff/macro-pins-mmc_chan.log)
    macro-pins-mmc_sched: PASS (build/signoff/macro-pins-mmc_sched.log)
    scan-final: PASS (build/signoff/scan-final.log)
    bist-final: PASS (build/signoff/bist-final.log)
    reset-x-final: PASS (build/signoff/reset-x-final.log)
    check-final: PASS (build/signoff/check-final.log)
    check-sram-vias: PASS (build/signoff/check-sram-vias.log)
    fail-count-flat-timing: PASS (build/signoff/fail-count-flat-timing.log)
    fail-count-scan-final: PASS (build/signoff/fail-count-scan-final.log)
    fail-count-bist-final: PASS (build/signoff/fail-count-bist-final.log)
    fail-count-reset-x-final: PASS (build/signoff/fail-count-reset-x-final.log)
    fail-count-check-final: PASS (build/signoff/fail-count-check-final.log)

The ECO's configuration passes 30 checks, frozen, equivalence, bench,
mutants and timing among them, and its goals. Its one open item is the
``drc`` rule M4.W.3 with 2,792 markers, the same count and places as the top
of release 1.0, all on the M4 supply stripes of the SRAMs inside the
partitions, which the ECO does not touch. It stands in ``signoff/pending`` as
a ``tool:`` row, and ``make check-sram-vias`` stands in and passes. Both tops
ran the drc check again at signoff 1.6d, so the row was tried again, with the
same count.

3. Figures of the ECO's top
===========================

The figures of the two tops, from this run's reports, are listed below.

=========================================  ==============  ==============
Figure                                     ``mmc_top``     ECO's top
=========================================  ==============  ==============
setup slack, SS (sign-off)                 +27.5 ps        +28.2 ps
hold slack, FF (sign-off)                  +1.8 ps         +1.6 ps
flat setup, SS                             +41.83 ps       +41.83 ps
flat hold, FF                              +0.05 ps        +0.38 ps
insertion and skew (flat)                  492.5, 78.0 ps  492.5, 78.0 ps
static IR drop                             1.30%           1.30%
power                                      171.4 mW        171.4 mW
coverage, lines and branches               99.7%, 99.4%    99.7%, 99.4%
mutants, all and control                   26/30, 18/20    26/30, 18/20
cells synthesized                          11,620          11,592
cells placed, top's own                    15,921          15,953
cells added, resized, moved, removed       none            32, 1, 0, 0
nets rerouted                              none            68
drc markers, rule M4.W.3                   2,792           2,792
=========================================  ==============  ==============

The ECO's goals are 32 cells added, 0 moved, 0 removed and 70 nets
rerouted, and each is met. The reset, scan and BIST runs on the ECO's final
netlist pass: 12 chains of the top shifted in 596 cycles, all 24 macros
tested in 5,135 cycles, no control output unknown after reset.

4. Hand-off views
=================

``make handoff`` wrote and read back the 20 views of release 1.0 in
``build/handoff/`` and the 20 of release 1.1 in ``build/handoff-1.1/``, the
partitions' from the same databases. Every line passed. The top's lines of
release 1.1 are listed below; they differ from 1.0's only in the netlist's
count (15,958 cells against 15,926)::

    HANDOFF mmc_top   gds      PASS  top cell mmc_top, 582.336 x 130.680 um, 227 cells, partitions 4 mmc_chan, 1 mmc_sched,
    HANDOFF mmc_top   lef      PASS  size 582.336 x 130.680 um, 474 signal pins, supplies VDD,VSS, blocked LVTN,LVTP,RVTN,RV
    HANDOFF mmc_top   liberty  PASS  SS, TT, FF read; pins 474, setup arcs 227, hold arcs 224, clock-to-output arcs 338, unt
    HANDOFF mmc_top   netlist  PASS  linked at SS, TT, FF; 15958 cells, 474 ports, 0 physical cells without timing
    HANDOFF mmc_top   spef     PASS  SS, TT, FF annotated, identical; every loaded net annotated (13 drivers without parasit
    HANDOFF mmc_top   sdc      PASS  func, bist, shift read without warnings; clocks clk,pclk

5. Release bars
===============

``signoff run --release`` on the ECO's configuration, into its own folder
``build/signoff-release/mmc_top_fail_count``, ended as below. Every check
passed but ``drc``, on the same 2,792 markers; the release bars take no open
item, so the ``tool:`` row fails there::

    FAIL  drc          3 of 4 items passed, 1652 s
            fail rule/M4.W.3: 2792 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' at (218.77, 104.50) in mmc_top, (218.99, 104.50) in mmc_top, ...
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL mmc_top_fail_count (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults

6. Not run
==========

The ``--release`` runs of the partitions and of the top of release 1.0 were
not repeated, since their databases are those of release 1.0, which were run
under the release bars then (record ``release_1_0``). ``.ci/run`` on a clean
clone of ``41f49b0`` (the release record's first draft; the later commits
change records and README only), with an empty ``HOME``, passed in 16 min
52 s, the release 1.1 configuration's lock, design and bench checks among
its steps.
