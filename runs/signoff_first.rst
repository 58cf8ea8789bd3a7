================================
First whole sign-off runs
================================

Superseded by ``runs/signoff_second.rst`` (record "Second whole sign-off
runs"), which ran every level whole on the final databases of the second
pass. The figures below are those of the first pass.

1. Channel partition
====================

``signoff run signoff/mmc_chan.toml -j 6 --record`` ran at commit ``868c0a0`` on
the routed channel (``build/mmc_chan/final``), with every check, and wrote its
figures to ``runs/signoff.csv``. It took about ten minutes. The verdict was
SIGNOFF FAIL on one check, the partition's own static IR drop, which now stands
in ``signoff/pending``. The lines of the report that matter are below::

    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     5 of 5 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.40757 % (at most 0.3), 2.85 mV at clkbuf_leaf_60_clk (83.322, 43.47)
            fail drop/VSS: 0.37529 % (at most 0.3), 2.63 mV at clkbuf_leaf_60_clk (83.322, 43.2)
    figures: synth_cells=17241 die_area_um2=10750 core_area_um2=10306 cell_area_um2=3327.9
             power_mw=33.371 setup_slack_ns=0.015135 hold_slack_ns=0.002899

Every other check passed: lock, placement, size, structure, design,
crossings, LVS, equivalence, grid, electrical, parasitics, corners, macros,
routing, the RTL match, power, bench, exceptions, constraints, SDC, coverage,
gate-level simulation, DRC and mutants. Antenna (the kit has no rules),
frozen, rebuilt, levels, goals and faults had nothing to judge.

The drop peaks at a clock leaf buffer in the channel of rows between the
macro columns, where the four macros' 16 mW and the clock tree meet, and the
M6 supply pins feed the rows only through the partition's sparse M5 and M6
straps. A denser strap pitch over that channel is the next change. The
partition's share is 0.3% of the rail, since the top's own drop of up to
2.2% adds to it.

2. Scheduler partition
======================

``signoff run signoff/mmc_sched.toml -j 6 --record`` followed at the same
commit on ``build/mmc_sched/final`` and took about eleven minutes. It failed
two checks. The first was ``structure``, on 25 unread inputs that the design
leaves unread on purpose: bits 7 and 5 to 1 of each lane's completion status
byte, of which only ready (bit 6) and fail (bit 0) have a meaning, and
``test_mode``, since the scheduler has no clock gate. They are now listed under
``[[allow]]`` with that reason, and ``--only structure`` passes. The second was
the partition's own IR drop::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.054 % (at most 0.3), 7.38 mV at g_lane[1].u_lane.u_queue.u_macro (70.501, 55.872)
            fail drop/VSS: 1.015 % (at most 0.3), 7.11 mV at g_lane[1].u_lane.u_queue.u_macro (70.501, 55.488)
    PASS  slack        54 of 54 items passed
    PASS  goals        1 of 1 items passed
    figures: bench_stripe_latency_cycles=6 synth_cells=19953 die_area_um2=11780 cell_area_um2=3352.7
             power_mw=49.799 setup_slack_ns=0.02633 hold_slack_ns=0.006178

The drop peaks at lane 1's queue macro, in the middle of the macro column,
the point farthest from the M6 supply pins, over a tile that draws 50 mW. The
scheduler's grid needs denser straps over its macro column, as the review
finding R9 foresaw for the top. Both IR misses stand in ``signoff/pending``.
Every other check passed.

3. Not run
==========

The top's whole run was not made: its ``slack`` check fails on the 46
``scan_in`` paths and its ``electrical`` check on 40 unbuffered PHY inputs (run
record route_first), and both need a change to the flow first.
