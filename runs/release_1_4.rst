==================================================
Release 1.4: the FAIL_QUEUE pop in metal alone
==================================================

Release 1.4 is commit b2ee586: release 1.3 with the metal-only change of
record ``queue_pop_eco`` on its routed top. A ``FAIL_QUEUE`` read removes its
report in its own execute cycle, so a report that meets the read of a full
queue is kept (interface specification, section 2.6). The commits after it
change records, README and documents only.

1. Commands
===========

The run started on a clean clone of b2ee586 with an empty ``build/`` (a link
to an empty folder under ``/var/cache``), at 23:36 UTC, beside a CI trial.

- ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``: 147 min 57 s,
  exit 0. It built releases 1.2 and 1.3, made release 1.4 by its ECO on the
  release 1.3 top, ran the command on their seven configurations, one at a
  time, and every project script on the final layouts of all three.
  Verdicts: the four partitions SIGNOFF PASS; ``mmc_top_1ghz``,
  ``mmc_top_1ghz_spares`` and ``mmc_top_1ghz_queue_pop`` SIGNOFF OPEN on
  the drc ``tool:`` rows alone (2,370, 2,436 and 2,436 markers of rule
  M4.W.3). Every script passed. ``--record`` wrote the figures of
  ``mmc_top_1ghz_queue_pop`` to ``runs/signoff.csv`` as new rows and left
  every other row as it was, committed with this record.
- ``make handoff-1ghz_spares handoff-queue-pop``, on the same build once the
  command had judged every configuration: 2 min 15 s, exit 0. The 23 views
  of release 1.3 and the 23 of release 1.4, each with its three spare lists,
  were written and read back, each PASS. The top's list of release 1.4 marks
  six spares as used, that of release 1.3 none.
- ``signoff run signoff/mmc_top_1ghz_queue_pop.toml --release -j 8`` with an
  ``--out`` of its own: 22 min 55 s, SIGNOFF FAIL on drc alone (30 passed;
  rule M4.W.3, 2,436 markers, the ``tool:`` row, which the release bars take
  as failed).

The release bars of releases 1.2 and 1.3 were not run again: records
``release_1_2`` and ``release_1_3`` hold them, on layouts that this run
rebuilt byte for byte (section 2). ``make signoff-900`` was not run.

A CI trial (``.ci/run`` on a clean clone of b2ee586 with an empty ``HOME``)
ran beside this run and passed in 1,541 s, with the lock, design and bench
of the release 1.4 configuration (its bench 16 of 16 items, 112 s).

``make signoff`` printed the summary below.

::

    mmc_chan_1ghz: SIGNOFF PASS mmc_chan_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_sched_1ghz: SIGNOFF PASS mmc_sched_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_top_1ghz: SIGNOFF OPEN mmc_top_1ghz (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record (exit 0)
    mmc_chan_1ghz_spares: SIGNOFF PASS mmc_chan_1ghz_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_sched_1ghz_spares: SIGNOFF PASS mmc_sched_1ghz_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_top_1ghz_spares: SIGNOFF OPEN mmc_top_1ghz_spares (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record (exit 0)
    mmc_top_1ghz_queue_pop: SIGNOFF OPEN mmc_top_1ghz_queue_pop (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record (exit 0)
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
    queue-pop-flat-timing: PASS (build/signoff/queue-pop-flat-timing.log)
    queue-pop-scan-final: PASS (build/signoff/queue-pop-scan-final.log)
    queue-pop-bist-final: PASS (build/signoff/queue-pop-bist-final.log)
    queue-pop-reset-x-final: PASS (build/signoff/queue-pop-reset-x-final.log)
    queue-pop-check-final: PASS (build/signoff/queue-pop-check-final.log)

2. Rebuilt exactly
==================

Every level's final DEF, netlist and SPEF of releases 1.2 and 1.3 in this
run are byte for byte those of the release 1.3 run's kept build, and the
top of release 1.4 is byte for byte that of the working build of record
``queue_pop_eco``, from which the ECO's figures were read. The GDS files
differ from those of the earlier runs in their time stamps.

3. Release 1.3 against release 1.4
==================================

Slack, skew, area, power, IR drop and cell counts come from this run's
sign-off of the two tops, insertion and the flat figures from its flat
timing, the ECO figures from the sign-off's frozen check. The partitions of
both releases are the same layouts. Setup is at SS in ``func`` and ``bist``,
hold at FF in every mode.

============================  ===================  ===================
Figure                        top 1.3              top 1.4
============================  ===================  ===================
Setup slack, SS (sign-off)    +57.4 ps             +36.6 ps
Hold slack, FF (sign-off)     +8.7 ps              +9.1 ps
Skew (sign-off, the level)    35.6 ps              35.6 ps
Flat setup, SS                +43.19 ps            +13.02 ps
Flat hold, FF                 +5.26 ps             +4.57 ps
Insertion, skew (flat)        496.0 ps, 75.5 ps    496.0 ps, 75.5 ps
IR drop, worst rail           1.359%               1.359%
Power, TT                     180.8 mW             180.8 mW
Cell area                     2,878 um2            2,878 um2
Placed cells                  16,098               16,098
Registers                     4,533                4,533
Wire length, vias             362,597 um, 231,802  362,661 um, 231,892
Spares used                   0 of 234             6 of 234
Cells added, removed, moved,  none                 0, 0, 0, 0
resized
Nets rerouted                 none                 15 (plan 14, at most 24)
DRC: router, sign-off         0, 2,436 (1)         0, 2,436 (1)
Bench: record, playback       1,427, 1,394 MB/s    1,427, 1,394 MB/s
Coverage: lines, branches     99.7%, 99.4%         99.7%, 99.4%
============================  ===================  ===================

(1) rule M4.W.3 alone, on the partitions' SRAM supply stripes: the ``tool:``
rows of ``signoff/pending``.

The change costs the top 20.8 ps of setup slack at sign-off and 30.2 ps
flat, all on the pop, which is now the worst setup path, and 63 um of wire.
It adds no cell and no area. The equivalence checks (``equiv`` against the
resynthesized patched RTL, ``rtl`` against the patched RTL), the gate-level
simulation of the final netlist, whose ``fail_queue`` run passes, and the
frozen check with ``base_layers`` kept pass in the sign-off of this run.

4. Open items
=============

- The tops of releases 1.2, 1.3 and 1.4 are not signed off: drc rule
  M4.W.3 (2,370, 2,436 and 2,436 markers), the ``tool:`` rows, which the
  kit's SRAM LEFs do not change (record ``spares_1_3``, section 4). ``make
  GRADE=1ghz_spares check-sram-vias`` stands in and passes. The sign-off
  command is still version 1.6d, as installed, and the run of the 1.4 top
  tried the row again.
- The partitions' scan inputs take a least delay of 30 ps, which the top's
  layout gives; release 1.4 changes no scan path.
- The old pop register of releases 1.0 to 1.3 stays in its scan chain at
  the top with no functional load, since a metal-only change cannot remove
  it; ``read_execute`` sits in a spare flip-flop without a scan twin, so it
  is not scanned.
- 16 mutant survivors with written arguments only, and SRAM figures that are
  estimates, as in releases 1.0 to 1.3.
- The release bars of releases 1.2 and 1.3 were not run again in this run;
  their records (``release_1_2``, ``release_1_3``) hold them, on the same
  layouts.
