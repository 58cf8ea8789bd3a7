================================
Second whole sign-off runs
================================

1. Setting
==========

``signoff run signoff/LEVEL.toml -j 8 --record`` ran on each level in turn,
the channel, the scheduler and then the top, one whole run at a time, on the
final databases of commit ``56c99ec`` (record "Second pass of every level to
GDS"), and wrote the figures to ``runs/signoff.csv``. Each level's file now
tightens ``size_ratio`` to 1, so that the synthesized cell count is held to
the limits file's ``cells``, which that file calls the ceiling (sign-off
otherwise allows 1.5 times it).

2. Channel partition
====================

SIGNOFF PASS in about 6.5 minutes. The report's lines::

    PASS  lock, placement, grid, size, structure, design, equiv, lvs, electrical,
          parasitics, corners, slack (54 of 54), routing, macros, coverage, power,
          crossings, ir, bench, exceptions, constrained, clocks, sdc, rtl, gatesim,
          drc, mutants
    N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels, goals,
          faults, record
            drop/VDD: 0.13414 % (at most 0.3), 0.939 mV at clkbuf_leaf_58_clk (83.322, 101.79)
            drop/VSS: 0.17286 % (at most 0.3), 1.21 mV at clkbuf_leaf_66_clk (83.322, 42.66)
            lines 99.189 % (at least 90), 734 of 740; branches 99.167 % (at least 90), 357 of 360
            mutants 86.667 % (at least 85), 26 of 30; control 80 % (at least 70), 16 of 20
            17228 cells (at most 46000), buffers and ties aside
    figures: synth_cells=17241 die_area_um2=10750 core_area_um2=10306 cell_area_um2=3363.8
             power_mw=33.519 setup_slack_ns=0.027759 hold_slack_ns=0.008125
    SIGNOFF PASS mmc_chan: 27 passed

The channel's power is 33.5 mW, 26.2 mW of it in the four macros: 4 mW
each that the specification assumes, and 2.55 mW each that their Liberty
view charges to the clock pin on every edge. It is the power of the
channel bench's first run, ``test=ecc_cases``, and not of a sustained
workload, because the partitions' sign-off files name no workload run and
sign-off then takes the first. Its report reads ``33.52 mW on the run
test=ecc_cases, mode func, corner TT``. The scheduler's figure is likewise
that of ``test=timers``.
The top adds each tile at that power and its own logic at the top bench's
``test=workload``. The channel's
mutant survivors are those of the first runs (record "First mutant runs").

3. Scheduler partition
======================

SIGNOFF PASS in about 6 minutes, with the same checks as the channel plus
its goal::

    PASS  every check but those below; goals 1 of 1: bench_stripe_latency_cycles 6 (at most 8)
    N/A   frozen, antenna, rebuilt, levels, faults, record
            drop/VDD: 0.19357 % (at most 0.3), 1.35 mV at g_lane[1].u_lane.u_queue.u_macro (70.501, 55.872)
            drop/VSS: 0.18771 % (at most 0.3), 1.31 mV at g_lane[1].u_lane.u_queue.u_macro (70.501, 55.488)
            lines 100 % (at least 90), 485 of 485; branches 100 % (at least 90), 212 of 212
            mutants 86.667 % (at least 85), 26 of 30; control 95 % (at least 70), 19 of 20
            19853 cells (at most 36000), buffers and ties aside
    figures: bench_stripe_latency_cycles=6 synth_cells=19866 die_area_um2=11780
             power_mw=40.159 setup_slack_ns=0.042075 hold_slack_ns=0.00535
    SIGNOFF PASS mmc_sched: 28 passed

The scheduler's power fell from 49.8 mW in the first run to 40.2 mW with the
queue macros' clock gate. ``test_mode`` now reaches that gate and left the
list of unread inputs.

The clock gate changed the mutant draw. Five mutants survive, none of them
seen at a port by the bench:

- 9: the queue gate's enable stuck at 1. The macro is then clocked in every
  cycle, but it holds its state and output when its chip enable is 0, so only
  the power changes.
- 12: bit 1 of ``die_count`` stuck at 1 in the test for an empty die queue
  of lane 3. By the RTL, a command to an empty queue is then not loaded as the
  die's head at once but through a refill, which costs cycles and keeps the
  order.
- 15: the test for a reset command inverted in the flag that asks die 5 of
  lane 3 for its reset after start-up.
- 27: a constant bit of lane 2's room threshold inverted, which moves one
  room level by one entry; only queues filled to that level reach it.
- 100: the busy limit of die 1 of lane 2 counting in every cycle instead of
  on ticks in the busy and poll states.

For 15 and 100 the effect at the ports was not analysed. Better bench runs
for 12, 15, 27 and 100 are open and listed among the open items of release
1.0 (``doc/releases.rst``, section 2.4).

4. Top level
============

The top took three whole runs on this pass.

A partial run (every check but drc, coverage and mutants) on the layout with
the south strip failed ``slack`` by 15.8 ps on ``scan_in[0]`` into the APB
registers, which led to scan chain 0 being timed against ``pclk`` (record
"Second pass of every level to GDS"), and ``levels``, since the partitions'
whole runs had not yet been made.

**First run, on the layout with placement density 0.30.** It failed
``crossings`` on the scan inputs of the partitions' chains and
``constrained`` on 71 scan inputs and outputs without a port delay: the
timer's ``get_ports -regexp`` does not match the bits of a bus, so the test
ports are now listed by name. It failed ``exceptions`` on SDC lines that had
been edited while it ran (the next runs pass it). Its ``ir`` check failed at
the partitions' own power::

    fail drop/VDD: 2.4861 % (at most 2.2), 17.4 mV at u_sched (296.136, 56.544)

The grid was varied on the routed top outside the flow, as for the partitions
(record "Partition IR drop"): the supply wires rebuilt by the grid script
with other M7 and M8 settings, then OpenROAD's ``analyze_power_grid`` with
each instance and tile at the run's power and the bump points of
``signoff/mmc_top.sources.toml`` as sources. With the grid unchanged it
read sign-off's 2.49% VDD (2.17% VSS).

=========================================  ============  ============
Top grid                                   VDD           VSS
=========================================  ============  ============
M7 at 8.64 um, M8 at 10.8 um (as routed)   2.49%         2.17%
M7 at 4.32 um                              1.86%         1.82%
M8 at 5.4 um                               1.97%         1.66%
M7 at 4.32 um and M8 at 5.4 um             1.30%         1.31%
=========================================  ============  ============

M7 and M8 now have those pitches. The drop is largest at the tiles' centres,
where each tile's power enters the grid.

**Second run, commit 56c99ec layout.** It failed ``slack`` in ``func`` and ``bist`` by 743 ps on
``u_chan3/scan_out[10]`` to ``scan_out[70]`` and 34 more partition scan
outputs, which the flow had been given the shift period for; they keep one
cycle now (record "Second pass", scan outputs at the top). The run was
stopped before its DRC ended.

**Third run, commit b69e03b layout.** It took 35 minutes, most of them in
DRC and mutants, and passed every check but one::

    PASS  lock, placement, size, structure, design, equiv, grid, rtl, electrical,
          parasitics, slack (63 of 63), corners, crossings, bench, coverage,
          constrained, clocks, exceptions, sdc, routing, macros, power, gatesim,
          ir, lvs, mutants, levels, goals
    N/A   frozen, antenna, rebuilt, faults, record
    FAIL  drc  3 of 4 items passed
            fail rule/M4.W.3: 2965 of 'M4 vertical width may not be an even integer
            multiple of its minimum width' at (345.56, 106.03) in mmc_top, ... ;
            stock blocks have none
            drop/VDD: 1.3003 % (at most 2.2), 9.1 mV at u_sched (296.136, 56.544)
            drop/VSS: 1.313 % (at most 2.2), 9.19 mV at u_chan0 (63.936, 56.16)
            lines 99.692 % (at least 90), 1939 of 1945; branches 99.405 % (at least 90), 835 of 840
            mutants 86.667 % (at least 85), 26 of 30; control 90 % (at least 70), 18 of 20
            11582 cells (at most 24000), buffers and ties aside
            levels: mmc_chan and mmc_sched runs say PASS
    figures: bench_record_mbps=1423 bench_playback_mbps=1391 bench_bist_cycles=5135
             synth_cells=11596 die_area_um2=76100 power_mw=177.68
             setup_slack_ns=0.014064 hold_slack_ns=0.007976 all_levels_cells=100347

Every one of the 2,965 markers lies on an M4 supply stripe of an SRAM inside a
partition, by their coordinates against the SRAMs' LEF stripes at their
places in the partitions and the tiles' places in the top. They are the M4
landings of the vias that drop the partitions' M5 straps onto those stripes,
0.096 um high like the stripes. The partitions' own runs take their SRAMs,
which have no GDS, as their LEF pins, and pass ``drc`` with the same
geometry; the top's run takes the SRAMs inside the partitions as empty
cells, so the landings stand alone. The item stands in ``signoff/pending``
as a ``tool:`` row, and ``make check-sram-vias`` stands in: it reads each
partition's GDS and DEF and checks that every M4 landing over an SRAM lies
inside one of that SRAM's supply stripes (3,520 landings in the channel and
3,590 in the scheduler, none off a stripe). It was seen to fail when one of
the channel's SRAMs was moved up by 0.2 um in a copy of its DEF (872
landings off a stripe).

**Fourth and fifth runs.** With the drc row in ``signoff/pending``, the
fourth run read ``drc`` as open and failed ``levels``: a make target added
to ``flow/flow.mk`` after the partitions' runs changed the flow's common
inputs, so make had rebuilt both partitions and the top from synthesis. The
rebuilt layouts equal the judged ones figure for figure (the flow repeats
exactly at a fixed thread count), but their GDS files are new, and
``levels`` asks for partition runs on the same files. The channel, the
scheduler and the top were therefore run whole once more, in that order, on
the rebuilt layouts::

    SIGNOFF PASS mmc_chan: 27 passed   (setup +27.8 ps, hold +8.1 ps, as before)
    SIGNOFF PASS mmc_sched: 28 passed  (setup +42.1 ps, hold +5.4 ps, as before)
    PASS  levels       2 of 2 items passed
    FAIL  drc          rule/M4.W.3: 2965 ... [open: tool: at the top the SRAMs inside the partitions ...]
    figures: bench_record_mbps=1423 bench_playback_mbps=1391 bench_bist_cycles=5135 synth_cells=11596
             die_area_um2=76100 power_mw=177.68 setup_slack_ns=0.014064 hold_slack_ns=0.007976
    SIGNOFF OPEN mmc_top (not signed off): 28 passed; open: drc

Every figure of the three runs equals the third run's and the partitions'
earlier ones. The top is open on its ``tool:`` row alone; nothing is signed
off at the top.


