=====================
Partition IR drop
=====================

1. Failure
==========

The first whole sign-off runs (record "First whole sign-off runs", commit
``868c0a0``) failed each partition's own static drop, whose limit is 0.3% of
the 0.7 V rail::

    mmc_chan   fail drop/VDD: 0.40757 % (at most 0.3), 2.85 mV at clkbuf_leaf_60_clk (83.322, 43.47)
    mmc_sched  fail drop/VDD: 1.054 % (at most 0.3), 7.38 mV at g_lane[1].u_lane.u_queue.u_macro (70.501, 55.872)

A partition is fed only at its M6 supply pins, the M6 straps at a pitch of
4.32 um. Every row's current climbs from the M1 and M2 rails to the M5 straps
and through the M5 to M6 vias, so the drop is set by the M5 straps, 0.12 um
wide at a pitch of 4.32 um then, and by how many vias join them to M6. The
scheduler's worst point was the 64x28 queue macro of lane 1, a 14.6 x 6 um
macro that drew 4.05 mW: 1.5 mW that the specification assumes for it, and
2.55 mW that its Liberty view charges to its clock pin on every edge, enabled
or not (sign-off adds the two).

2. Diagnosis
============

The grid was varied on the routed databases of both partitions outside the
flow: the supply wires were removed and built again by the partition grid
script with other strap settings, and OpenROAD's ``analyze_power_grid`` then
solved each net with every instance at the power of the sign-off run and the
M6 pins as sources, the layer and via resistances as sign-off states them.
With the grid unchanged it gave sign-off's own figures (0.29% and 0.28% in the
scheduler after the clock gate below). These runs and their scripts are not
part of the repository; the figures that decide are the sign-off runs in
section 3.

============================================  ============  ============
Scheduler grid (queue macros gated)           VDD           VSS
============================================  ============  ============
M5 0.12 um at 2.16 um, M6 0.288 um at 4.32    0.29%         0.28%
M5 0.12 um at 1.44 um                         0.23%         0.23%
M5 0.12 um at 2.16 um, M6 at 2.16 um          0.24%         0.24%
M5 0.216 um at 4.32 um                        0.28%         0.25%
M5 0.216 um at 2.16 um                        0.19%         0.19%
M5 0.216 um at 2.16 um, M6 at 2.16 um         0.16%         0.15%
M5 0.12 um at 2.16, and at 1.08 over macros   0.28%         0.22%
============================================  ============  ============

A strap of 0.216 um takes two via cuts to each M6 strap it crosses where a
0.12 um strap takes one, which halves the current of each cut, and the
pitch of 2.16 um halves the current of each strap. M6 straps at 2.16 um would
take a quarter of the partitions' top signal layer for a further 0.03%. In
the channel the chosen grid read 0.12% and 0.16% by the same method.

3. Fix and result
=================

Two changes, both in the commits named in the run table:

- The 64x28 wrapper clocks its macro through a clock gate enabled by the
  macro's chip enable (``rtl/mmc_sram_64x28.sv``), since the queue macros are
  accessed in a few cycles of each command. Each queue macro then drew
  1.63 mW instead of 4.05 mW, on the scheduler bench's first run
  (``test=timers``), which sign-off takes for its power.
- The partitions' M5 straps are 0.216 um wide at a pitch of 2.16 um
  (``flow/floorplan.py``), 20% of the M5 tracks; the partitions' global
  routes kept an overflow of 9 tracks or less.

``signoff run --only ir`` on the routed partitions then gave::

    mmc_chan   drop/VDD: 0.17171 % (at most 0.3), 1.2 mV at clkbuf_leaf_10_clk (70.47, 60.75)
               drop/VSS: 0.151 % (at most 0.3), 1.06 mV at _19116_ (70.497, 61.02)
    mmc_sched  drop/VDD: 0.19357 % (at most 0.3), 1.35 mV at g_lane[1].u_lane.u_queue.u_macro (70.501, 55.872)
               drop/VSS: 0.18771 % (at most 0.3), 1.31 mV at g_lane[1].u_lane.u_queue.u_macro (70.501, 55.488)

With the clock gate alone and 0.12 um straps at 2.16 um, the scheduler had
read 0.288% VDD, within the limit by 4% of it, which is why the wider straps
were taken too. The four IR rows left ``signoff/pending``. The whole sign-off
runs of the final databases repeat the check (record "Second whole sign-off
runs").
