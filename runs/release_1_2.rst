==================================================
Release 1.2: the 1 GHz speed grade, release run
==================================================

Release 1.2 is commit 1cddc44: the 1 GHz speed grade of the release 1.1
design (specification, section 8.5; record ``grade_1ghz``), built beside
releases 1.0 and 1.1, which stay as they are. The commits after it change
records, README and documents only.

1. Commands
===========

The run started on a clean clone of 3cb39a4 with an empty ``build/`` (a
link to an empty folder under ``/var/cache``), at 14:30 UTC.

- ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``: 113 min 37 s, exit 0. It built release
  1.0, the release 1.1 ECO and the grade, ran the command on all seven
  configurations, one at a time, and every project script on the final
  layouts of the three releases. Verdicts: ``mmc_chan``, ``mmc_sched``,
  ``mmc_chan_1ghz`` and ``mmc_sched_1ghz`` SIGNOFF PASS; ``mmc_top``,
  ``mmc_top_fail_count`` and ``mmc_top_1ghz`` SIGNOFF OPEN on the drc
  ``tool:`` rows alone (2,792, 2,792 and 2,370 markers of rule M4.W.3).
  Every script passed. ``--record`` wrote each configuration's figures to
  ``runs/signoff.csv``, committed with this record; the top's row now holds
  the release figures of 1.0 (setup +27.5 ps, hold +1.8 ps), which the README
  gives.
- ``make handoff``, on the same build: the first call, on 3cb39a4, wrote the
  release 1.0 views and then failed in the release 1.1 views, because the
  grade's call inherited the release 1.1 call's folders and wrote the
  grade's views into them. Commit 1cddc44 mends the rule (the grade's call
  names its own folders). While ``make signoff`` ran, the clone was brought
  to 1cddc44, whose changes to 3cb39a4 are that rule of the ``Makefile``,
  the wording of the grade top's row in ``signoff/pending`` (its key
  unchanged) and documents; the 1.1 and grade view folders were emptied, and
  ``make handoff`` ran again in 3 min 4 s: all 60 views of the three
  releases written and read back, each PASS.
- ``signoff run signoff/LEVEL_1ghz.toml --release -j 12``, one level at a
  time, each with an ``--out`` of its own: chan 5 min 59 s, SIGNOFF PASS (29
  passed); sched 5 min 50 s, SIGNOFF PASS (29 passed); top 23 min 21 s,
  SIGNOFF FAIL on drc alone (29 passed; rule M4.W.3, 2,370 markers, the
  ``tool:`` row, which the release bars take as failed).

Release 1.2 is therefore commit 1cddc44. Of its changes to 3cb39a4,
``make signoff`` runs none and reads only ``signoff/pending``, whose keys
are the same, so the run stands for 1cddc44.

``make signoff`` printed the summary below.

::

    mmc_chan: SIGNOFF PASS mmc_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_sched: SIGNOFF PASS mmc_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_top: SIGNOFF OPEN mmc_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record (exit 0)
    mmc_top_fail_count: SIGNOFF OPEN mmc_top_fail_count (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record (exit 0)
    mmc_chan_1ghz: SIGNOFF PASS mmc_chan_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_sched_1ghz: SIGNOFF PASS mmc_sched_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    mmc_top_1ghz: SIGNOFF OPEN mmc_top_1ghz (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record (exit 0)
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
    1ghz-flat-timing: PASS (build/signoff/1ghz-flat-timing.log)
    1ghz-macro-pins-mmc_chan: PASS (build/signoff/1ghz-macro-pins-mmc_chan.log)
    1ghz-macro-pins-mmc_sched: PASS (build/signoff/1ghz-macro-pins-mmc_sched.log)
    1ghz-scan-final: PASS (build/signoff/1ghz-scan-final.log)
    1ghz-bist-final: PASS (build/signoff/1ghz-bist-final.log)
    1ghz-reset-x-final: PASS (build/signoff/1ghz-reset-x-final.log)
    1ghz-check-final: PASS (build/signoff/1ghz-check-final.log)
    1ghz-check-sram-vias: PASS (build/signoff/1ghz-check-sram-vias.log)

2. Releases 1.0 and 1.1 rebuilt
===============================

The run rebuilt releases 1.0 and 1.1 from the same sources as their release
runs. Every level's final DEF, netlist and SPEF of 1.0 are the same byte for
byte (SHA-256) as in the kept build of the release 1.0 run (record
``release_1_0``), and the release 1.1 ECO's DEF, netlist and SPEF as in the
kept build of the release 1.1 run (record ``release_1_1``). The GDS files differ only in their time stamps: the
channel's, compared by KLayout's layout comparison, hold the same layout.
The grade's final DEFs are byte for byte those of the grade's earlier runs in
record ``grade_1ghz``.

3. The two grades per level
===========================

Each figure of 900 MHz is that of release 1.0 (its top's layout is also
that of release 1.1 but for the ECO's 32 cells), each of 1 GHz that of the
grade. Slack, skew, area, power, IR drop and the counts of synthesized and
placed cells come from this run's sign-off, insertion from its flat timing;
cells by purpose, threshold-voltage counts and overflow were read from the
same layouts (byte for byte, section 2) in the working build. Setup is at SS in ``func`` and ``bist``, hold at
FF in every mode, both from sign-off. Insertion is the latest clock arrival
at a flip-flop or macro pin of the level, late-derated at SS, from flat
timing over all levels, and skew is sign-off's at the level (registers
joined by a path); the block's row gives flat timing's figures. Cells by
purpose come from ``make added-cells CELLS_LEVEL=LEVEL`` (and with
``GRADE=1ghz``) on the routed level: hold buffers, setup repeaters with
logic rebuilt for setup, buffers of timing-driven placement, clock tree
buffers and padding, and port buffers; the placed count is sign-off's.
Power is sign-off's at TT from the bench's workload (at the top it includes
the partitions), IR drop sign-off's worst rail. Overflow is the global
route's, first and after repair; DRC is the router's faults, then sign-off's
drc markers.

============================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                        chan 900 MHz    chan 1 GHz      sched 900 MHz   sched 1 GHz     top 900 MHz     top 1 GHz
============================  ==============  ==============  ==============  ==============  ==============  ==============
Setup slack, SS               +31.1 ps        +23.9 ps        +48.8 ps        +25.2 ps        +27.5 ps        +56.7 ps
Hold slack, FF                +6.9 ps         +7.3 ps         +6.9 ps         +5.7 ps         +1.8 ps         +7.0 ps
Insertion (flat timing)       490.8 ps        488.9 ps        492.5 ps        484.2 ps        486.9 ps        489.0 ps
Skew (sign-off, the level)    29.1 ps         25.1 ps         11.1 ps         8.0 ps          22.9 ps         27.2 ps
SLVT share                    0%              0%              0%              0%              0%              0%
Standard cells (LVT / RVT)    2,513 / 18,085  5,547 / 15,319  2,681 / 20,989  3,063 / 20,750  2,889 / 14,064  3,498 / 13,425
Synthesized, placed cells     17,241, 18,925  17,519, 19,193  19,866, 21,786  19,926, 21,929  11,620, 15,921  11,617, 15,891
Hold buffers                  549             536             466             488             722             532
Setup repeaters and rebuilt   93 + 133        262 + 5         217 + 0         239 + 175       611 + 21        404 + 59
Placement buffers             622             487             678             708             1,567           1,722
Clock tree buffers, padding   184 + 1         180 + 0         153 + 1         154 + 1         340 + 6         420 + 3
Port and scan repeaters       222 + 0         222 + 0         428 + 0         428 + 4         446 + 521       446 + 613
Cell area                     3,303 um2       3,364 um2       3,346 um2       3,352 um2       2,823 um2       2,834 um2
Power, TT                     32.0 mW         33.8 mW         40.0 mW         42.0 mW         171.4 mW        181.3 mW
IR drop, worst rail           0.161%          0.148%          0.194%          0.195%          1.296%          1.359%
Overflow, first / repaired    12 / 12         3 / 3           4 / 1           0 / 0           128 / 100       86 / 75
DRC: router, sign-off         0, 0            0, 0            0, 0            0, 0            0, 2,792 (1)    0, 2,370 (1)
============================  ==============  ==============  ==============  ==============  ==============  ==============

(1) rule M4.W.3 alone, on the partitions' SRAM supply stripes: the ``tool:``
rows of ``signoff/pending``.

Over the whole block (flat timing over all levels, and the floorplan
check's count with four channels): setup +41.8 ps at 900 MHz and +44.81 ps
at 1 GHz, hold +0.05 ps and +5.34 ps at FF, insertion 492.5 ps and 489.0 ps
(limit 595), skew 78.0 ps and 68.8 ps (limit 100); 123,015 and 124,200
standard cells, none SLVT.

The grade's partitions and top met 1 GHz with LVT and RVT alone: no SLVT
cell at any level. The layout repair swapped RVT cells to LVT on late paths,
so the LVT share rose (channel 2,513 to 5,547 of about 20,700 cells). The
grade's power rises by 6% at the channel, 5% at the scheduler and 6% at the
top, less than the 11% of the clock, since the SRAMs' share does not follow
it in the kit's model. The IR drop stays within 0.3% in each partition and
2.2% at the top.

4. Open items
=============

- The grade's top is not signed off: drc rule M4.W.3, 2,370 markers in the
  deck's sampled windows, every one on an M4 supply stripe of an SRAM inside
  a partition (the ``tool:`` row of ``signoff/pending``); ``make GRADE=1ghz
  check-sram-vias`` stands in and passes.
- A bench fault found in this job and left as it is, since the bench is
  locked: the flash model paces its bus in core cycles (ready in 10 of every
  27), so at ``period_ns=1.0`` it models a 370 MB/s bus, and the record and
  playback figures (1,581 and 1,546 MB/s) count on buses 11% faster than the
  flash part's 333 MB/s. It stood in ``signoff/pending`` as a comment, since
  no check failed on it. It was mended after this release (record
  ``flash_pacing``): the model paces its bus and busy times in ns and checks
  a bus rate of 333 MB/s within 1%, and the grade's record and playback
  figures are 1,427 and 1,394 MB/s.
- The partitions' scan inputs take a least delay of 30 ps (specification,
  section 8.5), which the grade's top gives with 39 ps at its shortest path;
  a change of the top must keep it.
- Shared with release 1.0: 16 mutant survivors with written arguments only
  (the grade's top keeps the same six as 1.1), and SRAM figures that rest on
  the kit's typical-only SRAM views.
- The grade's thinnest sign-off figure is the scheduler's hold slack of
  +5.7 ps at FF, and its thinnest flat figure the hold slack of +5.34 ps at
  FF.
