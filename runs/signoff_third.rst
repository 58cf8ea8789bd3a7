================================
Third whole sign-off run
================================

1. Setting
==========

``make signoff`` ran on a clean checkout with an empty ``build/``: every level
to GDS through the ECO stage at 4 threads, then ``signoff run
signoff/LEVEL.toml`` on the channel, the scheduler and the top, one at a time
(8 jobs on the first run, 12 on the second, ``SIGNOFF_JOBS``), each into
``build/signoff/LEVEL``, then the project's own scripts on the final layouts.
It ran twice. The first run, at commit ``4bc6c8b``, failed only the ``record``
checks, on figures that the third pass had moved; these were renewed with
``--record`` on the checks that give them, and the second run, at commit
``33bb48e``, is the release run (record "Release 1.0"). Both runs built the
same layouts: the flow's inputs did not change between them.

2. Summary
==========

The summary lines of the second run are below::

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

The second run took 38 minutes 52 seconds on the clean checkout, the
sign-off command at 12 jobs; the first took 61 minutes 28 seconds at 8 jobs
while other runs shared the machine. Every figure of the second run equals
the first run's, but for the simulators' own run times.

3. Channel partition
====================

SIGNOFF PASS on the second run. On the first run every check passed but
``record``, on the power figure::

    FAIL  record       13 of 14 items passed
            fail power_mw: 31.999, recorded as 33.519 (within 0.67)

The power is now that of the bench's full-pace random run
(``test=random,seed=2,phy_ready=always,phy_rx_latency=7``), which the
sign-off file names; the earlier figure was that of the first run,
``test=ecc_cases``. The figures of the run::

    setup_slack_ns=0.031066 hold_slack_ns=0.006903 power_mw=31.999
    synth_cells=17241 placed_cells=18925 cell_area_um2=3303.3 wire_length_um=129125
    drop/VDD: 0.13714 % (at most 0.3), 0.96 mV at clkbuf_leaf_46_clk (70.47, 73.17)
    drop/VSS: 0.16129 % (at most 0.3), 1.13 mV at clkbuf_0_clk (48.6, 68.58)
    lines 99.189 %, 734 of 740; branches 99.167 %, 357 of 360
    mutants 86.667 %, 26 of 30; control 80 %, 16 of 20 (record "Second mutant runs")
    goals: die_area_um2 10750 (at most 10750)

4. Scheduler partition
======================

SIGNOFF PASS on both runs, with every check passing and its goals met::

    setup_slack_ns=0.048817 hold_slack_ns=0.006929 power_mw=40.049
    synth_cells=19866 placed_cells=21786 cell_area_um2=3345.9 wire_length_um=143528
    drop/VDD: 0.19443 % (at most 0.3), 1.36 mV at g_lane[1].u_lane.u_queue.u_macro
    drop/VSS: 0.18857 % (at most 0.3), 1.32 mV at g_lane[1].u_lane.u_queue.u_macro
    lines 100 %, 485 of 485; branches 100 %, 212 of 212
    mutants 93.333 %, 28 of 30; control 100 %, 20 of 20
    goals: bench_stripe_latency_cycles 6 (at most 8); die_area_um2 11780 (at most 11780)

The power of its random run (``test=random,seed=1``), 40.05 mW, lay within
the record's 2% of the earlier figure.

5. Top level
============

SIGNOFF OPEN on the second run: every check passes but ``drc``, whose one
failing item stands in ``signoff/pending`` as a ``tool:`` row. On the first
run ``record`` failed on the cell area (2,822.7 against 3,781.2 um2), wire
length (353.7 against 380.3 mm) and power (171.4 against 177.7 mW), and
``levels`` on the channel's failed run. The figures::

    setup_slack_ns=0.027487 hold_slack_ns=0.001802 power_mw=171.37
    synth_cells=11620 placed_cells=15921 cell_area_um2=2822.7 wire_length_um=353704
    drop/VDD: 1.2961 % (at most 2.2), 9.07 mV at u_sched (296.136, 56.544)
    drop/VSS: 1.2537 % (at most 2.2), 8.78 mV at u_chan0 (63.936, 56.16)
    lines 99.692 %, 1939 of 1945; branches 99.405 %, 835 of 840
    mutants 86.667 %, 26 of 30; control 90 %, 18 of 20 (record "Second mutant runs")
    goals: bench_record_mbps 1423, bench_playback_mbps 1391, bench_bist_cycles 5135,
           die_area_um2 76100
    OPEN  drc   fail rule/M4.W.3: 2792 of 'M4 vertical width may not be an even
                integer multiple of its minimum width' at (218.77, 104.50) ...

The drc item is the one of the second pass (record "Second whole sign-off
runs", section 4): at the top, sign-off takes the SRAMs inside the
partitions as empty cells, so the partitions' via landings on the SRAMs' M4
supply stripes stand alone. The sign-off command is now version 1.6d, and
the item holds. All 2,792 markers were compared with the M4 supply stripes
of the 24 SRAMs, each placed as the partitions' final DEFs and the top's
floorplan put it: every marker lies on one (a scratch script over the drc
report's list of violations; none off a stripe). ``make check-sram-vias``
passes, and the partitions' own drc passes with the same geometry. The top's
hold slack of +1.8 ps at FF is its thinnest figure.

6. Own scripts
==============

Every script passed on both runs. The figures of the second run are below.

=========================  =============================================================
Script                     Result
=========================  =============================================================
``flat-timing``            six sessions (SS and FF, three modes), no negative slack:
                           setup +41.8 ps at SS, hold +28.1 ps at SS and +0.05 ps at FF
                           (``u_distributor.take_pos[10]``); insertion at most 492.5 ps
                           (595); skew 78.0 ps at setup and 76.5 ps at hold (100)
``macro-pins-mmc_chan``    296 macro pins, 1,184 paths, worst slack +366.2 ps
``macro-pins-mmc_sched``   440 macro pins, 1,756 paths, worst slack +404.6 ps
``scan-final``             12 chains a level, 550, 573 and 596 shift cycles
``bist-final``             4, 8 and 24 macros, 5,133, 5,133 and 5,135 cycles
``reset-x-final``          no control output unknown after reset at any level
``check-final``            utilization 53.9% and 51.8% from synthesis, 59.8% and
                           58.0% placed; top strip 24.5%; chains, pins, macros and
                           layers as planned
``check-sram-vias``        3,520 and 3,590 M4 via landings over the SRAMs, none off a
                           supply stripe
=========================  =============================================================

The flat hold slack at FF is the block's thinnest figure: +0.05 ps from the
input ``s_axis_tvalid`` to ``u_distributor.take_pos[10]``, a stream input with
a minimum input delay of 0 from the reference register's clock, where the top
alone reads +0.5 ps and sign-off +1.8 ps.

7. Record figures renewed
=========================

The figures below moved by more than the record's 2% on the third pass
and were written to ``runs/signoff.csv`` by ``signoff run ... --only CHECKS
--record`` on the first run's build, each into its own output folder
(commit ``33bb48e``).

=============  ================  =========  =========  ==========================
Level          Figure            Before     After      Checks run
=============  ================  =========  =========  ==========================
``mmc_chan``   power_mw          33.519     31.999     power
``mmc_top``    cell_area_um2     3,781.15   2,822.66   placement, routing, power
``mmc_top``    wire_length_um    380,284    353,704    placement, routing, power
``mmc_top``    power_mw          177.685    171.37     placement, routing, power
=============  ================  =========  =========  ==========================

8. Not run
==========

The protocol models are not part of ``make signoff`` (record "Protocol
models against the frozen specification"). The ECO stage found nothing to
fix at any level (record "ECO stage").
