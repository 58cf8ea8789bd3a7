=======================
Antvireo-MMC releases
=======================

Antvireo-MMC is released as commits of this repository, each at full size on
its three levels: the top ``mmc_top``, the scheduler partition ``mmc_sched``
and the channel partition ``mmc_chan``, which is placed four times. Releases
1.0 and 1.1 run the core clock at 900 MHz. Releases 1.2 to 1.6 run it at
1 GHz in the same outline, with the same pins and port budgets. Release 1.6
mends three faults that releases 1.0 to 1.5 carry (section 8.1), and it is
the release that the project builds and delivers. The head builds, checks
and hands off release 1.6 alone (section 8.1).

A release run starts from a clean checkout of the release commit with an
empty ``build/``. ``make signoff`` builds and judges the release's
configurations, ``make handoff`` writes and reads back the hand-off views,
and ``signoff run --release`` judges the configurations under the release
bars. The
commands, times and verdicts of each run stand in its run record in
``runs/``, which is named in the release's section.

1. RTL freeze
=============

The RTL is frozen at commit ``1cca155`` ("Clock the scheduler's queue macros
only in cycles that access them"). It is the last RTL change, which the
scheduler's IR drop called for (run record ``ir_partition``). From there on
an RTL change needs a reason from a report, a review or a failing test. The
die outline that the starting utilizations give, 582.336 x 130.68 um, is
derived in section 8.1.1 of the specification.

Later changes of function reach the block as ECOs on a routed release. Their
RTL and bench changes are patches in ``eco/`` that make applies to copies
under ``build/``, so the frozen sources stay as they are.

2. Release 1.0
==============

2.1 Content
-----------

Release 1.0 is commit ``33bb48e``, the block as the specification describes
it, at 900 MHz. Its sign-off configurations are ``signoff/mmc_chan.toml``,
``signoff/mmc_sched.toml`` and ``signoff/mmc_top.toml``.

2.2 Verdicts
------------

``make signoff`` ran once, then ``make handoff``, then ``signoff run
--release`` on each level (run record ``release_1_0``). The verdicts are
listed below.

============================  ========================  ======================================
Configuration                 make signoff              Release bars
============================  ========================  ======================================
``mmc_chan``                  SIGNOFF PASS              SIGNOFF PASS
``mmc_sched``                 SIGNOFF PASS              SIGNOFF PASS
``mmc_top``                   SIGNOFF OPEN on drc       SIGNOFF FAIL on drc alone
============================  ========================  ======================================

The channel and the scheduler are signed off. Every project script passed on
the final layouts: flat timing over all levels in every mode at SS and FF,
the macro-pin report, the scan shift through every chain and the memory BIST
on all 24 macros on the final netlists, the four-state reset check, the
floorplan and scan-target check, and the SRAM via check. ``make handoff``
wrote and read back every view of every level, 20 views in all, each
passing.

The top is not signed off. Its drc check flags 2,792 markers of rule M4.W.3,
and every one lies on the M4 supply stripes of the SRAMs inside the
partitions. At the top, sign-off takes those SRAMs as empty cells, not as
their LEF pins as the partitions' own runs take them, and there the same
geometry passes. The item stands in ``signoff/pending`` as a ``tool:`` row,
and ``make check-sram-vias`` stands in for it and passes.

2.3 Figures
-----------

The figures of release 1.0 are listed below against the targets, each with
the run record that analyses it. Every one comes from the release run on a
clean checkout of commit 33bb48e and was compared with its reports (run
record ``release_1_0``, section 5).

.. list-table::
   :header-rows: 1
   :widths: 30 14 40 16

   * - Target
     - Limit
     - Measured
     - Commit, record
   * - Sign-off verdict
     - SIGNOFF PASS
     - mmc_chan PASS, mmc_sched PASS, mmc_top OPEN: every check passes but drc rule M4.W.3, which stands in ``signoff/pending`` as a ``tool:`` row; ``make check-sram-vias`` stands in and passes
     - 33bb48e, ``signoff_third``
   * - Setup at SS, 5% OCV, 33 ps uncertainty, 900 MHz
     - slack 0
     - sign-off: +31.1 ps chan, +48.8 ps sched, +27.5 ps top; flat over all levels: +41.8 ps
     - 33bb48e, ``signoff_third``
   * - Hold at FF, 8 ps uncertainty
     - slack 0
     - sign-off: +6.9 ps chan, +6.9 ps sched, +1.8 ps top; flat over all levels: +0.05 ps
     - 33bb48e, ``signoff_third``
   * - Clock insertion at any flop or macro pin, both levels
     - at most 595 ps
     - 492.5 ps (flat timing)
     - 33bb48e, ``signoff_third``
   * - Skew over both levels
     - at most 100 ps
     - 78.0 ps between registers joined by a path (flat timing)
     - 33bb48e, ``signoff_third``
   * - Port budgets: stream, PHY, APB
     - 445 ps, 555 ps, 4.5 ns
     - in the SDC of every mode; sign-off's slack and constrained checks pass at every level
     - 33bb48e, ``signoff_third``
   * - Starting utilization, channel and scheduler
     - 54%, 52%
     - 53.9%, 51.8% (floorplan check)
     - 33bb48e, ``signoff_third``
   * - Top channels between tiles
     - at most 12 um
     - 9.936 um
     - 33bb48e, ``signoff_third``
   * - SLVT share of cells
     - at most 32%, per level and in all
     - 0% at every level and in all (LVT and RVT only)
     - 33bb48e, ``signoff_third``
   * - Static IR drop, top
     - 2.2% of the rail
     - 1.30% VDD, 1.25% VSS (sign-off, bump sources)
     - 33bb48e, ``signoff_third``
   * - Static IR drop, partition
     - 0.3% of the rail
     - channel 0.14% VDD, 0.16% VSS; scheduler 0.19% VDD, 0.19% VSS (sign-off)
     - 33bb48e, ``signoff_third``
   * - Scan chains
     - at most 450 flip-flops, inside one level
     - 358 chan, 381 sched, 404 top (84 in the top's pclk chain); shift simulation passes on every chain of the final netlists
     - 33bb48e, ``signoff_third``
   * - Coverage of each level's bench
     - 90% of lines and branches
     - chan 99.2% and 99.2%, sched 100% and 100%, top 99.7% and 99.4% (in CI)
     - 33bb48e, ``signoff_third``
   * - Stripe command to the channel input registers
     - at most 8 cycles
     - 6
     - 33bb48e, ``signoff_third``
   * - Sustained record
     - at least 1,200 MB/s
     - 1,423 MB/s
     - 33bb48e, ``signoff_third``
   * - Sustained playback, 24 errors per codeword
     - at least 1,200 MB/s
     - 1,391 MB/s
     - 33bb48e, ``signoff_third``
   * - Memory BIST on 24 macros
     - at most 50,000 cycles
     - 5,135, in RTL and on the final netlist of every level
     - 33bb48e, ``bist_scan``, ``signoff_third``
   * - Cells, channel (planned 23,000)
     - ceiling 46,000
     - 17,241 synthesized, 18,925 routed
     - 33bb48e, ``route_third``
   * - Cells, scheduler (planned 18,000)
     - ceiling 36,000
     - 19,866 synthesized, 21,786 routed
     - 33bb48e, ``route_third``
   * - Cells, top's own (planned 12,000)
     - ceiling 24,000
     - 11,620 synthesized, 15,921 routed
     - 33bb48e, ``route_third``
   * - Cells in all, four channels (planned 122,000)
     - estimate
     - 113,407 routed, 7% under
     - 33bb48e, ``route_third``
   * - Die outline
     - stated at RTL freeze
     - 582.336 x 130.68 um = 76,100 um2 (specification, section 8.1.1), at most 76,100 um2 in the limits
     - 33bb48e, ``signoff_third``

The channel is under its cell estimate with the codec parallelism at its
largest allowed value (6 bits per cycle), because the codec is smaller than
planned. The scheduler is 10% over because of its 32 die timers (run record
``synth_first``). The top's routed count is 37% over its synthesized one.
The added cells are 2,720 repeaters on the long stream, read-data and scan
wires, 722 hold buffers (most of them on the stream inputs, whose budget
leaves no hold margin), 470 port buffers and the clock tree (run record
``route_third``).

2.4 Open items
--------------

The items below are open at release 1.0.

* The top's drc item of section 2.2 (2,792 markers, all on SRAM supply
  stripes).
* The top's global route ends with 100 tracks of overflow against the
  router's adjusted capacity (25% held back on every layer). No gcell edge
  is short of real tracks, and detailed routing ends with no violation.
  Three attempts at the cause took it from 147, and the rest follows from
  the north strip's height (run record ``route_third``).
* 16 mutants survive the benches (8 of the channel, 2 of the scheduler and 6
  of the top). Each has a written argument that no port shows it, and none
  is proved (run record ``mutants_second``).
* The thinnest timing figure is the flat hold slack at FF, +0.05 ps on a
  stream input of the top (run record ``signoff_third``).
* SRAM timing, power and IR drop rest on the kit's typical-only SRAM views
  and the specification's assumed macro power, so they are estimates
  (integration notes, section 8).

3. Release 1.1
==============

3.1 Content
-----------

Release 1.1 is commit ``59d9182``. It adds ``STATUS.FAIL_COUNT`` (bits 12:8),
the number of reports held in ``FAIL_QUEUE``, and makes
``STATUS.FAIL_PENDING`` follow it in every read (interface specification,
sections 2.5 and 2.6.1).

The change is an ECO on the routed top of release 1.0, whose sources,
scripts and databases stay as they are. The RTL and bench changes are
patches in ``eco/fail_count/``, applied to copies under ``build/``.
``eco/fail_count/eco.tcl`` adds 32 cells to the routed top, which decode the
count from the queue's free map with no new register. It places them on free
sites without moving any cell, routes only the changed nets and lays the
fillers again. One LVT to RVT swap then mends a hold path that flat timing
found 0.04 ps short (run records ``fail_count_eco`` and
``fail_count_bench``). The top's sign-off configuration is
``signoff/mmc_top_fail_count.toml``.

``make fail-count-sources`` writes the patched copies, and ``make
fail-count`` runs the reference synthesis and the ECO. The project's scripts
run on the ECO's top as ``make fail-count-flat-timing``,
``fail-count-scan-final``, ``fail-count-bist-final``,
``fail-count-reset-x-final`` and ``fail-count-check-final``. ``make
handoff-fail-count`` writes its views and ``make picture-fail-count`` its
picture.

3.2 Verdicts
------------

``make signoff``, ``make handoff`` and ``signoff run --release`` on the
ECO's configuration ran once (run record ``release_1_1``). The verdicts are
listed below.

============================  ========================  ======================================
Configuration                 make signoff              Release bars
============================  ========================  ======================================
``mmc_chan``                  SIGNOFF PASS              those of release 1.0
``mmc_sched``                 SIGNOFF PASS              those of release 1.0
``mmc_top_fail_count``        SIGNOFF OPEN on drc       SIGNOFF FAIL on drc alone
============================  ========================  ======================================

Nothing new is signed off. The partitions keep the sign-off of release 1.0,
and ``make signoff`` gave them SIGNOFF PASS again.

The top of release 1.1 is not signed off. It is open on the drc ``tool:``
row alone, with the same 2,792 markers of rule M4.W.3 on the partitions'
SRAM supply stripes as at release 1.0. It passes the frozen, equivalence,
bench, mutants and timing checks and its goals, which are listed below. No
cell was moved or removed.

================  ========  ========  ========
Goal              Planned   Allowed   Measured
================  ========  ========  ========
cells added       29        32        32
nets rerouted     56        70        68
================  ========  ========  ========

Every project script passes on the ECO's top: flat timing (setup +41.83 ps,
hold +0.38 ps at FF, insertion 492.5 ps, skew 78.0 ps), the scan shift, the
BIST on all 24 macros, the four-state reset check and the floorplan check.
``make handoff`` wrote and read back the release 1.1 views in
``build/handoff-1.1/``, all passing.

3.3 Figures
-----------

The figures of the release 1.1 top that differ from release 1.0 are listed
below (run record ``release_1_1``).

========================================  ==================  ==================
Figure                                    Release 1.0         Release 1.1
========================================  ==================  ==================
Setup at SS, top (sign-off)               +27.5 ps            +28.2 ps
Hold at FF, top (sign-off)                +1.8 ps             +1.6 ps
Flat hold at FF                           +0.05 ps            +0.38 ps
Top's own cells, synthesized and placed   11,620 and 15,921   11,592 and 15,953
Cells in all, four channels               113,407             113,439
========================================  ==================  ==================

3.4 Open items
--------------

The open items of release 1.1 are those of release 1.0, with the flat hold
slack of +0.38 ps in place of +0.05 ps.

4. Release 1.2
==============

4.1 Content
-----------

Release 1.2 is commit ``1cddc44``, a 1 GHz speed grade of release 1.1. It is
a drop-in for the chip with the same function, outline, pin positions, port
budgets in ps and clock plan (specification, section 8.5, and integration
notes, section 7.2).

The grade is an implementation of its own beside releases 1.0 and 1.1,
which stay as they are. It uses the same SDC files with the core period as a
setting, and a least delay of 30 ps on the partitions' scan inputs.
Synthesis takes the patched release 1.1 copies at 1000 ps, and the floorplan
is that of release 1.0. Placement, clock trees, hold repair, routing and the
ECO stage are its own, under ``build/grade_1ghz/`` (run records
``grade_1ghz`` and ``release_1_2``). Its sign-off configurations are
``signoff/mmc_chan_1ghz.toml``, ``signoff/mmc_sched_1ghz.toml`` and
``signoff/mmc_top_1ghz.toml``.

The flow's targets build the grade with ``GRADE=1ghz`` (for example ``make
GRADE=1ghz final-mmc_top``). ``make grade-1ghz`` builds every level, ``make
handoff-1ghz`` writes the views, and the project's scripts run as ``make
1ghz-flat-timing``, ``1ghz-scan-final`` and so on.

4.2 Verdicts
------------

``make signoff`` (with ``--record``), ``make handoff`` and ``signoff run
--release`` on the grade's three configurations ran once each (run record
``release_1_2``). The one exception is ``make handoff``, whose first call
found a fault in the grade's hand-off rule. The rule was mended in
``1cddc44`` and the call ran again. ``make signoff`` also rebuilt releases
1.0 and 1.1, and every level's final DEF, netlist and SPEF and the ECO's are
byte for byte those of their release runs. The verdicts are listed below.

============================  ========================  ======================================
Configuration                 make signoff              Release bars
============================  ========================  ======================================
``mmc_chan_1ghz``             SIGNOFF PASS              SIGNOFF PASS
``mmc_sched_1ghz``            SIGNOFF PASS              SIGNOFF PASS
``mmc_top_1ghz``              SIGNOFF OPEN on drc       SIGNOFF FAIL on drc alone
============================  ========================  ======================================

The grade's partitions are signed off.

The grade's top is not signed off. It is open on the drc ``tool:`` row
alone, with 2,370 markers of rule M4.W.3 in its sampled windows, every one
on an SRAM M4 supply stripe inside a partition. Every project script passes
on the grade's final layouts: flat timing, the macro-pin reports, the scan
shift and the BIST on all 24 macros on the final netlists, the four-state
reset check, the floorplan and scan-target check with the SLVT share, and
the SRAM via check, which stands in for the drc item. ``make handoff`` wrote
and read back the grade's 20 views in ``build/grade_1ghz/handoff/``.

4.3 Figures
-----------

The figures of the grade are listed below against the targets.

================================================  ========================  ========================================================
Target at 1 GHz                                   Limit                     Measured (record ``release_1_2``)
================================================  ========================  ========================================================
Setup at SS, 5% OCV, 33 ps, core period 1.000 ns  slack 0                   sign-off: +23.9 ps chan, +25.2 ps sched, +56.7 ps top;
                                                                            flat: +44.81 ps
Hold at FF, 8 ps, every mode                      slack 0                   sign-off: +7.3 ps chan, +5.7 ps sched, +7.0 ps top;
                                                                            flat: +5.34 ps
Clock insertion, flop or macro pin, both levels   at most 595 ps            489.0 ps (flat timing)
Skew over both levels                             at most 100 ps            68.8 ps (flat timing)
Port budgets: stream, PHY, APB                    445 ps, 555 ps, 4.5 ns    the same in the SDC of every mode; test ports 400 ps
                                                                            (40%)
SLVT share                                        at most 32%, per level    0% at every level and over the block's 124,200 standard
                                                  and in all                cells (floorplan check)
Static IR drop, top and partition                 2.2%, 0.3%                top 1.359%; channel 0.148%, scheduler 0.195%
Scan chains                                       at most 450, inside one   358 chan, 381 sched, 404 top; shift passes on every
                                                  level                     chain
BIST on 24 macros                                 at most 50,000 cycles     5,135 in RTL and on the top's final netlists (5,133 on
                                                                            each partition's)
Stripe command latency                            at most 8 cycles          6
Record and playback at ``period_ns=1.0``          at least 1,200 MB/s       1,427 and 1,394 MB/s (record ``flash_pacing``; the
                                                                            release run's 1,581 and 1,546 counted on a 370 MB/s bus,
                                                                            section 4.4)
Cells in all, four channels (planned 122,000)     estimate                  114,592 placed (sign-off's count at each level), 6%
                                                                            under; 124,200 with taps and end caps
Power (TT, bench workload, with partitions)       none                      181.3 mW (171.4 mW at 900 MHz)
================================================  ========================  ========================================================

4.4 Open items
--------------

The items below are open at release 1.2.

* The grade top's drc ``tool:`` row of section 4.2 (2,370 markers).
* The partitions' scan inputs take a least delay of 30 ps from the top
  (specification, section 8.5). The top meets it by its own layout, and a
  change of the top must keep it.
* The open items of release 1.0 that the grade shares: 16 mutant survivors
  with written arguments only, and SRAM figures that are estimates. The
  grade's global route ends at 86 tracks of overflow (75 after repair),
  under release 1.0's 128 and 100.

The bench had a fault, which was mended after the release (run record
``flash_pacing``). The flash model paced its bus in core cycles (ready in 10
of every 27), so at ``period_ns=1.0`` it modelled a 370 MB/s bus, not the
flash part's 333 MB/s. The release run's record and playback figures (1,581
and 1,546 MB/s) therefore counted on buses 11% faster. The model now paces
its bus and busy times in ns and fails any run whose measured bus rate is not
333 MB/s within 1%. The grade's figures are 1,427 and 1,394 MB/s.

5. Release 1.3
==============

5.1 Content
-----------

Release 1.3 is commit ``d95a380``, the 1 GHz grade of release 1.2 with spare
cells at every level. A fix can then reach the block after a chip's base
layers are made (specification, section 8.6, and integration notes, section
7.3). Function, floorplan, pins, constraints, limits and threshold-voltage
plan are those of release 1.2.

Every level carries the same cluster of 13 RVT cells: two flip-flops (with
and without asynchronous reset), nine gates and two ties. The clusters make
about 1.5% of each level's standard cells. They are placed after scan
stitching and fixed after placement, with inputs tied and outputs free. The
release builds with ``make GRADE=1ghz_spares`` under
``build/grade_1ghz_spares/`` (run records ``spares_1_3`` and
``release_1_3``), and ``GRADE=1ghz`` still builds release 1.2 byte for byte.
Its sign-off configurations are ``signoff/mmc_chan_1ghz_spares.toml``,
``signoff/mmc_sched_1ghz_spares.toml`` and
``signoff/mmc_top_1ghz_spares.toml``. ``make grade-1ghz_spares``, ``make
handoff-1ghz_spares`` and the scripts (``make 1ghz_spares-flat-timing`` and
so on) follow the pattern of release 1.2.

.. figure:: ../runs/pictures/mmc_top_1ghz_spares_readme.png

   Routed top of release 1.3 with its spare clusters marked in yellow

5.2 Verdicts
------------

``make signoff`` (with ``--record``, 129 minutes), ``make handoff-1ghz
handoff-1ghz_spares`` and ``signoff run --release`` on the three
configurations ran once each (run record ``release_1_3``). Releases 1.0 and
1.1 also rebuilt byte for byte on the flow of release 1.3 in the working
build. The verdicts are listed below.

============================  ========================  ======================================
Configuration                 make signoff              Release bars
============================  ========================  ======================================
``mmc_chan_1ghz_spares``      SIGNOFF PASS              SIGNOFF PASS
``mmc_sched_1ghz_spares``     SIGNOFF PASS              SIGNOFF PASS
``mmc_top_1ghz_spares``       SIGNOFF OPEN on drc       SIGNOFF FAIL on drc alone
============================  ========================  ======================================

The partitions are signed off.

The top is not signed off. It is open on the drc ``tool:`` row alone, with
2,436 markers of rule M4.W.3, and as many with the kit's SRAM LEFs given to
the configuration. Every project script passes on the final layouts: flat
timing, the macro-pin reports, the scan shift and the BIST on the final
netlists, the four-state reset check, the floorplan and scan-target check
with the SLVT share and the spares, and the SRAM via check. ``make handoff``
wrote and read back the 23 views of release 1.3 in
``build/grade_1ghz_spares/handoff/``, the spare lists among them.

5.3 Figures
-----------

The figures of release 1.3 are listed below against the targets.

====================================================  ========================  ====================================================
Target at 1 GHz                                       Limit                     Measured (record ``release_1_3``)
====================================================  ========================  ====================================================
Setup at SS, 5% OCV, 33 ps, core period 1.000 ns      slack 0                   sign-off: +18.8 ps chan, +25.8 ps sched, +57.4 ps
                                                                                top; flat: +43.19 ps
Hold at FF, 8 ps, every mode                          slack 0                   sign-off: +7.3 ps chan, +4.5 ps sched, +8.7 ps top;
                                                                                flat: +5.26 ps
Clock insertion, flop or macro pin, both levels       at most 595 ps            496.0 ps (flat timing)
Skew over both levels                                 at most 100 ps            75.5 ps (flat timing)
SLVT share                                            at most 32%, per level    0% at every level and over the block's 125,718
                                                      and in all                standard cells (floorplan check)
Static IR drop, top and partition                     2.2%, 0.3%                top 1.359%; channel 0.168%, scheduler 0.195%
Scan chains                                           at most 450, inside one   358 chan, 381 sched, 404 top, no spare in a chain;
                                                      level                     shift passes on every chain
BIST on 24 macros                                     at most 50,000 cycles     5,135 in RTL and on the top's final netlists
Record and playback at ``period_ns=1.0``              at least 1,200 MB/s       1,427 and 1,394 MB/s
Spare cells (plan: about 1.5% of each level's cells)  none                      286 chan, 325 sched, 234 top; 1,703 over the block
                                                                                (1.5%), 220 um2
Distance from a standard cell to a spare cluster      at most 25 um             16.1 um chan, 15.8 um sched, 21.4 um top (the south
                                                      (specification, section   strip's port buffers, a pin zone, 116.5 um)
                                                      8.6)
Cells in all, four channels (planned 122,000)         estimate                  116,110 placed (sign-off's count at each level), 5%
                                                                                under; 125,718 with taps and end caps
Power (TT, bench workload, with partitions)           none                      180.8 mW (181.3 mW in release 1.2)
====================================================  ========================  ====================================================

What the spares cost is listed per level in run record ``release_1_3``,
section 3. They cost no target, 1.1% of cell area and 5 ps of the channel's
setup slack.

5.4 Open items
--------------

The items below are open at release 1.3.

* The top's drc ``tool:`` row of section 5.2 (2,436 markers).
* The partitions' scan inputs take a least delay of 30 ps from the top,
  which the top's layout gives and a change of the top must keep.
* The open items of release 1.0 that the grade shares: 16 mutant survivors
  with written arguments only, and SRAM figures that are estimates. The
  top's global route ends at 97 tracks of overflow (71 after repair).

Release 1.4 is the metal-only fix on the routed release 1.3 database.

6. Release 1.4
==============

6.1 Content
-----------

Release 1.4 is commit ``b2ee586``, release 1.3 with one fix made on its
routed top in metal alone. A ``FAIL_QUEUE`` read now removes its report at
the end of its own execute cycle. A report that enters in that cycle finds
the entry that the read frees, and a full queue keeps it. Releases 1.0 to
1.3 lost it (interface specification, sections 2.6, 2.6.1 and 4).

The RTL and bench changes are patches in ``eco/queue_pop/``, applied to
copies under ``build/mmc_top_queue_pop/src/``. The read is registered one
cycle ahead, in a new register ``read_execute``, so that the pop is an AND
of three register bits. A pop taken from the old read term would have
missed the queue's clock-gate enables by about 200 ps. The ECO script
(``eco/queue_pop/eco.tcl``) finds the terms and the
nearest spare cluster by query on the routed release 1.3 top. It rewires
six of the cluster's spares (the flip-flop, NAND2, INVx1, AO22, NOR2 and
INVx4) and routes only the changed nets. The partitions are those of
release 1.3.

``make queue-pop-sources`` writes the patched copies, and ``make
queue-pop`` runs the reference synthesis and the ECO on the routed release
1.3 top. The project's scripts run on the changed top as ``make
queue-pop-flat-timing``, ``queue-pop-scan-final``, ``queue-pop-bist-final``,
``queue-pop-reset-x-final`` and ``queue-pop-check-final``. ``make
handoff-queue-pop`` writes its views and ``make picture-queue-pop`` its
pictures before and after the change.

The sign-off configuration is ``signoff/mmc_top_1ghz_queue_pop.toml``. Its
``[frozen]`` table is taken against the release 1.3 DEF and keeps base
layers, ports, pins, pin order, outline and clock tree, with the spare
flip-flop excepted as a new sink. Its goals are 0 cells added, removed,
moved and resized (run records ``queue_pop_eco`` and ``release_1_4``).

.. figure:: ../runs/pictures/mmc_top_queue_pop_after.png

   The top's north strip after the change, with used spares in red and
   rerouted wires by layer

6.2 Verdicts
------------

``make signoff`` (with ``--record``, 148 minutes, building and judging
releases 1.2, 1.3 and 1.4), ``make handoff-1ghz_spares handoff-queue-pop``
and ``signoff run --release`` on the release 1.4 configuration ran once each
(run record ``release_1_4``). Releases 1.2 and 1.3 rebuilt byte for byte in
that run. The verdicts are listed below.

============================  ========================  ======================================
Configuration                 make signoff              Release bars
============================  ========================  ======================================
``mmc_chan_1ghz_spares``      SIGNOFF PASS              those of release 1.3
``mmc_sched_1ghz_spares``     SIGNOFF PASS              those of release 1.3
``mmc_top_1ghz_queue_pop``    SIGNOFF OPEN on drc       SIGNOFF FAIL on drc alone (30 passed)
============================  ========================  ======================================

Release 1.4 signs off no level of its own. It keeps the partitions of
release 1.3, which are signed off there.

The top is not signed off. It is open on the drc ``tool:`` row alone, with
2,436 markers of rule M4.W.3 as in release 1.3. Every check of the change
passes in that run: the frozen check with ``base_layers`` kept and the
goals, ``equiv`` and ``rtl``, the bench and the gate-level simulation with
the ``fail_queue`` run, and timing in every mode. Every project script
passes on its final layout: flat timing, the scan shift and the BIST on the
final netlists, the four-state reset check, and the floorplan and
scan-target check with the six used spares named. The macro-pin reports and
SRAM via check of its partitions are those of release 1.3. ``make handoff``
wrote and read back the 23 views of release 1.4 in
``build/mmc_top_queue_pop/handoff/``, the spare lists among them.

6.3 Figures
-----------

The figures of release 1.4 are listed below against the targets.

===================================================================  ====================  ===============================================
Target at 1 GHz                                                      Limit                 Measured (record ``release_1_4``)
===================================================================  ====================  ===============================================
The fix: a report meeting the read of a full ``FAIL_QUEUE`` is kept  bench run fails on    the ``fail_queue`` run fails on the 1.3 RTL (5
                                                                     1.3, passes on 1.4    errors, all at the execute cycle) and passes on
                                                                                           the 1.4 RTL at 1.000 and 1.111 ns, and on the
                                                                                           final netlist
Cells added, removed, moved, resized                                 0 each                0, 0, 0, 0 (sign-off's frozen check,
                                                                                           ``base_layers`` kept)
Nets rerouted                                                        plan 14, at most 24   15: the 14 of the plan and one neighbour
Equivalence with the resynthesized patched RTL and with the RTL      proved                ``equiv`` and ``rtl`` pass
Setup at SS, 5% OCV, 33 ps, core period 1.000 ns                     slack 0               sign-off: +36.6 ps top (partitions as 1.3);
                                                                                           flat: +13.02 ps, on the changed pop
Hold at FF, 8 ps, every mode                                         slack 0               sign-off: +9.1 ps top; flat: +4.57 ps
Clock insertion and skew, both levels                                at most 595 ps and    496.0 ps and 75.5 ps (flat timing)
                                                                     100 ps
Spare cells left at the top                                          none                  228 of 234; 1,697 over the block
Record and playback at ``period_ns=1.0``                             at least 1,200 MB/s   1,427 and 1,394 MB/s
Power (TT, bench workload, with partitions)                          none                  180.8 mW
===================================================================  ====================  ===============================================

6.4 Open items
--------------

The open items of release 1.4 are those of release 1.3, with its top's
``tool:`` row at 2,436 markers. The old pop register stays in its scan chain
with no functional load.

7. Release 1.5
==============

7.1 Content
-----------

Release 1.5 is commit ``4d19709``, the function of release 1.4 built again
at 1 GHz with 20% less power as its goal, a drop-in for release 1.4 with the
same outline, tiles, pins, port budgets and clock plan. The clock of each of
the 20 256x64 macros is gated in its collar by the macro's enable, and each
page-buffer slot gates the clock of its address and write-data registers
(specification, section 9.2, whose plan was written before the first layout
run and reviewed in the design review, section 5). The change is a
patch of its own, ``lowpower/rtl.patch``, on copies of the release 1.4
sources under ``build/mmc_lp/src``. The bench is that of release 1.4,
locked, and passes unchanged.

Every level is synthesized and laid out again as ``GRADE=1ghz_lp`` under
``build/grade_1ghz_lp/``, with the spare plan of the specification,
section 8.6, and its own
threshold-voltage mix, clock trees, hold repair, routing and ECO stage. The
top is placed at a density of 0.25 (0.27 in releases 1.2 to 1.4), since its
first run overflowed in the north strip and missed the partition alignment
(run record ``low_power``). ``make GRADE=1ghz_lp POWER_STAGE=cts
power-estimate-LEVEL`` estimates a partition's power before routing. The
sign-off configurations are ``signoff/*_1ghz_lp.toml``, which include the
locked limits with the power goals.

7.2 Verdicts
------------

``make signoff`` (with ``--record``, 104 minutes, building and judging
releases 1.3, 1.4 and 1.5), ``make handoff-1ghz_lp`` and ``signoff run
--release`` on the three configurations of release 1.5 ran once each (run
record ``release_1_5``). Releases 1.3 and 1.4 rebuilt byte for byte in that
run. The verdicts of release 1.5 are listed below.

============================  ========================  ======================================
Configuration                 make signoff              Release bars
============================  ========================  ======================================
``mmc_chan_1ghz_lp``          SIGNOFF PASS              SIGNOFF PASS
``mmc_sched_1ghz_lp``         SIGNOFF PASS              SIGNOFF PASS
``mmc_top_1ghz_lp``           SIGNOFF OPEN on drc       SIGNOFF FAIL on drc alone (29 passed)
============================  ========================  ======================================

The partitions are signed off. The top is not signed off, since it is open
on the drc ``tool:`` row alone, with 2,362 markers of rule M4.W.3, every
one inside the footprint of one of the 24 SRAMs, and ``make GRADE=1ghz_lp
check-sram-vias`` stands in and passes. Every project script passes on the
final layouts of release 1.5.

7.3 Figures
-----------

The figures of release 1.5 are the README's table of targets and results.
Those of releases 1.4 and 1.5 are compared per level in run record
``release_1_5``, section 3. Power falls from 33.73 to 22.41 mW in a
channel, from 41.99 to 31.20 mW in the scheduler and from 180.83 to
124.93 mW at the top, 34%, 26% and 31% less, against goals of 20%. All
power figures are estimates, since they rest on the kit's typical-only SRAM
views and the specification's assumed macro power.

7.4 Open items
--------------

The open items of release 1.5 are those of release 1.4, with its top's
``tool:`` row at 2,362 markers, and the items below.

* The top's global route overflows by 157 tracks, 126 after repair,
  against 97 and 71 in release 1.3, with no violation after detailed
  routing (run record ``low_power``).
* No test shows that a clock gate closes but the power of each macro in the
  sign-off runs (design review, finding C6).
* The channel's registers spread over 35.5 ps around their mean, against
  25.2 ps in release 1.3, since the 288 registers behind the input gates
  arrive last.

8. Release 1.6
==============

8.1 Content
-----------

Release 1.6 is commit ``f1e24d0``, release 1.5 with three faults mended,
a drop-in for release 1.5 with the same outline, tiles, pins, port budgets
and clock plan. The faults are present in release 1.0, so every release
from 1.0 to 1.5 carries them. They are listed below with their mends and the
test that fails before each mend and passes after it.

=====================================  ====================================  ====================================
Fault                                  Mend                                  Test
=====================================  ====================================  ====================================
An APB access that meets the entry of  the register handshake is kept        bench run ``resets``, a sweep of the
a core reset is carried out twice, or  through a core reset, so an access    reset's fall across four kinds of
completes with its effect lost         is carried out once (interface        access
                                       specification, section 3.1)
Playback moves 1,020 MB/s, under the   a read's data move waits while        bench run ``long_busy``, 16 stripe
1,200 MB/s of the interface            another is in the channel or an idle  pages at 88 us busy times
specification, section 5, when array   die has an array command to send
reads take 88 us                       (partition interface specification,
                                       section 3.5)
``bist_mode``'s path to its register   the func and bist SDC no longer hold  flat timing fails when a free input
is timed in no sign-off mode           ``bist_mode`` by case analysis        has no timed path, and sign-off
                                                                             times the path in both modes
=====================================  ====================================  ====================================

The RTL and bench are the release 1.5 copies with the patches of
``fixes/``, under ``build/mmc_fix/src``. The first mend changes the top, the
second the scheduler, and the third the top's func and bist SDC. The
channel's RTL is that of release 1.5. Every level is laid out again as
``GRADE=1ghz_fix`` under ``build/grade_1ghz_fix/``, on the plan of release
1.5, with its spare cells and the top's density of 0.25. The sign-off
configurations are ``signoff/*_1ghz_fix.toml``, which include the locked
limits of release 1.5, and the record and playback figures now come from
the run ``long_busy``, whose busy times are the longest that the interface
specification, section 5, covers. Run record ``faults_1_6`` gives the causes
and the figures before and after each mend.

Releases 1.0 to 1.5 are not rebuilt, and they carry all three faults. The
head neither builds nor hands off any of them, and CI takes their sign-off
configurations through lock and design alone. Their layouts, views, ECOs
and sign-off run at commit ``d0166af``, where ``make final-LEVEL`` lays out
release 1.0, ``make handoff`` writes the views of releases 1.0 to 1.5, and
the ECO scripts and patches of releases 1.1 and 1.4 run. Those scripts and
patches stay in ``eco/``, outside the build and CI. At the head, ``rtl/``
holds the frozen RTL to which the patches of releases 1.1 to 1.6 apply, and
only its synthesis at 900 MHz, from which the floorplans are computed, runs
without a grade (run record ``head_1_6``).

8.2 Verdicts
------------

``make signoff`` (with ``--record``, 37 minutes, building and judging
release 1.6 alone), ``make handoff`` and ``signoff run --release`` on the
three configurations of release 1.6 ran once each (run record
``release_1_6``). The verdicts are listed below.

============================  ========================  ======================================
Configuration                 make signoff              Release bars
============================  ========================  ======================================
``mmc_chan_1ghz_fix``         SIGNOFF PASS              SIGNOFF PASS
``mmc_sched_1ghz_fix``        SIGNOFF PASS              SIGNOFF PASS
``mmc_top_1ghz_fix``          SIGNOFF OPEN on drc       SIGNOFF FAIL on drc alone (28 passed)
============================  ========================  ======================================

The partitions are signed off. The top is not signed off, since it is open
on the drc ``tool:`` row alone, with 2,510 markers of rule M4.W.3, which the
command's version 1.6d still flags, and ``make GRADE=1ghz_fix
check-sram-vias`` stands in and passes. Every project script passes on the
final layouts of release 1.6, and the final DEF, netlist and SPEF of every
level are byte for byte those of the working build.

8.3 Figures
-----------

The figures of release 1.6 are the README's table of targets and results.
Those of releases 1.5 and 1.6 are compared per level in run record
``release_1_6``.

8.4 Open items
--------------

The open items of release 1.6 are those of release 1.5, with its top's
``tool:`` row at 2,510 markers, and the items below.

* A ``TABLE_DATA`` write that a core reset catches inside the table can
  reach the macro twice, at the same field with the same data.
* An APB reset that meets a core reset acts as a power-up, and may lose a
  ``TABLE_DATA`` access that the core reset caught in the table. The bench
  does not run that case.
* Between the two ``apb_pready`` bounds of the interface specification,
  section 3.1, either outcome is possible, and firmware reads the register
  back.
* In about the last 0.2 us of busy time below seven page transfers, a die's
  status poll, timer rounding and read-array beats can delay its reuse a
  little. 89.5 us still gave the full rate.
* The scheduler bench fails 4 of the random seeds 15 to 100, outside the
  committed seeds, on a status poll that comes early when a die's limit
  runs out between two polls. Release 1.5 fails the same seeds.
* The third ``bist_fault`` run stops on its watchdog in the four-state
  simulator, on releases 1.5 and 1.6 alike, and passes in sign-off's
  simulator.
* The top's twelve bench runs take 47 to 52 s together in sign-off's
  simulator, over its guide of 40 s.
* The bench of release 1.6 as released left 17 mutant survivors, one of
  which, lane 3's ``read_returned`` stuck at 1, shows at the scheduler's
  ports. From commit ``2511270`` the scheduler bench holds each lane to one
  read data move in the channel and catches it. The 16 left each have a
  written argument, none proved, and the rule's second half, that a read
  data move also waits for an idle die's array command, is not checked (run
  record ``head_1_6``).
