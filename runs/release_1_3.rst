==================================================
Release 1.3: the 1 GHz grade with spare cells
==================================================

Release 1.3 is commit d95a380: the 1 GHz grade of release 1.2 with the
spare-cell clusters of the specification, section 8.6 (record
``spares_1_3``), built beside release 1.2, which stays as it is. The commits
after it change records, README, documents and the wording of a pending row
only.

1. Commands
===========

The run started on a clean clone of d95a380 with an empty ``build/`` (a link
to an empty folder under ``/var/cache``), at 19:06 UTC, beside a CI trial and
the last working runs.

- ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``: 129 min 27 s,
  exit 0. It built release 1.2 and release 1.3, ran the command
  on their six configurations, one at a time, and every project script on
  the final layouts of both. Verdicts: ``mmc_chan_1ghz``, ``mmc_sched_1ghz``,
  ``mmc_chan_1ghz_spares`` and ``mmc_sched_1ghz_spares`` SIGNOFF PASS;
  ``mmc_top_1ghz`` and ``mmc_top_1ghz_spares`` SIGNOFF OPEN on the drc
  ``tool:`` rows alone (2,370 and 2,436 markers of rule M4.W.3).
  Every script passed on both releases. ``--record`` wrote each configuration's figures to
  ``runs/signoff.csv``, committed with this record.
- ``make handoff-1ghz handoff-1ghz_spares``, on the same build while the
  command judged the tops: 2 min 38 s, exit 0. The 20 views of release 1.2
  and the 23 of release 1.3 (with the three spare lists) were written and
  read back, each PASS.
- ``signoff run signoff/LEVEL_1ghz_spares.toml --release -j 8``, one level at
  a time, each with an ``--out`` of its own: chan 9 min 34 s, SIGNOFF PASS (29
  passed); sched 9 min 40 s, SIGNOFF PASS (29 passed); top 36 min 28 s,
  SIGNOFF FAIL on drc alone (29 passed; rule M4.W.3, 2,436 markers, the
  ``tool:`` row, which the release bars take as failed).

The release bars of releases 1.0, 1.1 and 1.2 and their views were not run
again. ``make signoff-900`` was not run in this run; section 2 gives the
rebuild of releases 1.0 and 1.1.

``make signoff`` printed the summary below.

::

    mmc_chan_1ghz: SIGNOFF PASS mmc_chan_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_sched_1ghz: SIGNOFF PASS mmc_sched_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_top_1ghz: SIGNOFF OPEN mmc_top_1ghz (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record (exit 0)
    mmc_chan_1ghz_spares: SIGNOFF PASS mmc_chan_1ghz_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_sched_1ghz_spares: SIGNOFF PASS mmc_sched_1ghz_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_top_1ghz_spares: SIGNOFF OPEN mmc_top_1ghz_spares (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record (exit 0)
    1ghz-flat-timing: PASS (build/signoff/1ghz-flat-timing.log)
    1ghz-macro-pins-mmc_chan: PASS (build/signoff/1ghz-macro-pins-mmc_chan.log)
    1ghz-macro-pins-mmc_sched: PASS (build/signoff/1ghz-macro-pins-mmc_sched.log)
    1ghz-scan-final: PASS (build/signoff/1ghz-scan-final.log)
    1ghz-bist-final: PASS (build/signoff/1ghz-bist-final.log)
    1ghz-reset-x-final: PASS (build/signoff/1ghz-reset-x-final.log)
    1ghz-check-final: PASS (build/signoff/1ghz-check-final.log)
    1ghz-check-sram-vias: PASS (build/signoff/1ghz-check-sram-vias.log)
    1ghz_spares-flat-timing: PASS (build/signoff/1ghz_spares-flat-timing.log)
    1ghz_spares-macro-pins-mmc_chan: PASS (build/signoff/1ghz_spares-macro-pins-mmc_chan.log)
    1ghz_spares-macro-pins-mmc_sched: PASS (build/signoff/1ghz_spares-macro-pins-mmc_sched.log)
    1ghz_spares-scan-final: PASS (build/signoff/1ghz_spares-scan-final.log)
    1ghz_spares-bist-final: PASS (build/signoff/1ghz_spares-bist-final.log)
    1ghz_spares-reset-x-final: PASS (build/signoff/1ghz_spares-reset-x-final.log)
    1ghz_spares-check-final: PASS (build/signoff/1ghz_spares-check-final.log)
    1ghz_spares-check-sram-vias: PASS (build/signoff/1ghz_spares-check-sram-vias.log)

2. Rebuilt exactly
==================

Every level's final DEF, netlist and SPEF of release 1.2 in this run are byte
for byte those of the release 1.2 run's kept build, and those of release 1.3
are byte for byte those of the working build of record ``spares_1_3``, from
which the cells by purpose, the ECO stage and the overflow below were read.
In the working build, on the flow of release 1.3, ``make final-LEVEL`` for
every level and ``make fail-count`` rebuilt releases 1.0 and 1.1 to the same
final DEF, netlist and SPEF as their release runs, and ``make grade-1ghz``
rebuilt release 1.2 the same way, so ``GRADE=1ghz`` builds release 1.2
exactly from main.

3. Release 1.2 against release 1.3
==================================

Slack, skew, area, power, IR drop and the counts of synthesized and placed
cells come from this run's sign-off, insertion from its flat timing; cells
by purpose (``make added-cells CELLS_LEVEL=LEVEL`` with ``GRADE=1ghz`` and
``GRADE=1ghz_spares``), threshold-voltage counts and overflow were read from
the same layouts, as in record ``release_1_2``. Setup is at SS in ``func``
and ``bist``, hold at FF in every mode.

============================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                        chan 1.2        chan 1.3        sched 1.2       sched 1.3       top 1.2         top 1.3
============================  ==============  ==============  ==============  ==============  ==============  ==============
Setup slack, SS               +23.9 ps        +18.8 ps        +25.2 ps        +25.8 ps        +56.7 ps        +57.4 ps
Hold slack, FF                +7.3 ps         +7.3 ps         +5.7 ps         +4.5 ps         +7.0 ps         +8.7 ps
Insertion (flat timing)       488.9 ps        488.3 ps        484.2 ps        496.0 ps        489.0 ps        494.1 ps
Skew (sign-off, the level)    25.1 ps         23.3 ps         8.0 ps          8.8 ps          27.2 ps         35.6 ps
Overflow, first / repaired    3 / 3           3 / 2           0 / 0           1 / 1           86 / 75         97 / 71
IR drop, worst rail           0.148%          0.168%          0.195%          0.195%          1.359%          1.359%
Power, TT                     33.8 mW         33.7 mW         42.0 mW         42.0 mW         181.3 mW        180.8 mW
Cell area                     3,364 um2       3,389 um2       3,352 um2       3,407 um2       2,834 um2       2,878 um2
Synthesized, placed cells     17,519, 19,193  17,519, 19,439  19,926, 21,929  19,926, 22,256  11,617, 15,891  11,596, 16,098
Standard cells (LVT / RVT)    5,547 / 15,319  2,859 / 18,253  3,063 / 20,750  2,931 / 21,209  3,498 / 13,425  3,344 / 13,786
Spare cells (area)            none            286 (37 um2)    none            325 (42 um2)    none            234 (30 um2)
Hold buffers                  536             527             488             478             532             583
Setup repeaters and rebuilt   262 + 5         243 + 71        239 + 175       238 + 155       404 + 59        579 + 15
Placement buffers             487             469             708             727             1,722           1,540
Clock tree buffers, padding   180 + 0         176 + 0         154 + 1         153 + 1         420 + 3         386 + 1
Port and scan repeaters       222 + 0         222 + 0         428 + 4         428 + 2         446 + 613       446 + 631
DRC: router, sign-off         0, 0            0, 0            0, 0            0, 0            0, 2,370 (1)    0, 2,436 (1)
============================  ==============  ==============  ==============  ==============  ==============  ==============

(1) rule M4.W.3 alone, on the partitions' SRAM supply stripes: the ``tool:``
rows of ``signoff/pending``.

Over the whole block (flat timing over all levels, and the floorplan check's
count with four channels): setup +43.19 ps, hold +5.26 ps at FF,
insertion 496.0 ps (limit 595), skew 75.5 ps (limit 100), against
+44.81, +5.34, 489.0 and 68.8 ps in release 1.2; 116,110 placed cells
against 114,592, and 125,718 standard cells with taps and end caps against
124,200, none SLVT.

The spares cost the block 1,703 cells and 220 um2 of cell area, 1.5% and
1.1%, and no target. The channel's setup fell by 5.1 ps: with its spares in
the logic half of the tile, the layout repair swapped about half as many
cells to LVT and met the period with less to spare. Power and IR drop stay
within 0.2 mW and 0.02 points, since the spares do not switch. The top's
tree delivered the partitions' clock pins 4 to 10 ps later than in release
1.2, within the plan's 10 ps, which raised the insertion at the scheduler's
SRAMs to 496.0 ps and the top's skew to 35.6 ps, and left the top's hold
+8.7 ps. The top's global route overflowed by 97 tracks before repair (86 in
release 1.2) and by 71 after it (75), and routed with no fault.

4. Open items
=============

- The tops of releases 1.2 and 1.3 are not signed off: drc rule M4.W.3
  (2,370 and 2,436 markers), the ``tool:`` rows, which the kit's SRAM LEFs
  do not change (record ``spares_1_3``, section 4); ``make GRADE=1ghz_spares
  check-sram-vias`` stands in and passes.
- The partitions' scan inputs take a least delay of 30 ps, which the top's
  layout gives and a change of the top must keep.
- 16 mutant survivors with written arguments only, and SRAM figures that are
  estimates, as in releases 1.0 to 1.2.
- Release 1.4, a metal-only change on this database, is not yet made.
