=====================================
Release 1.5: low-power implementation
=====================================

Release 1.5 implements the function of release 1.4 again at 1 GHz with the
clocks of the 20 256x64 macros and of the page buffer's input registers
gated (specification, section 9.2). Every level is synthesized and laid out
afresh as ``GRADE=1ghz_lp`` under ``build/grade_1ghz_lp``, from the copies
that ``lowpower/lowpower.mk`` patches, on the floorplan of release 1.0 with
the spare plan of the specification, section 8.6. ``signoff/*_1ghz_lp.toml``
judge it, with the
locked power goals of 27.0, 33.6 and 144.6 mW. Power figures rest on the
kit's typical-only SRAM views and the specification's assumed macro power,
so they are estimates.

1. Function
===========

The patch adds ``test_mode`` to the 256x64 collar, a clock gate on the
macro's clock pin enabled by the collar's ``ce_in``, and a second gate in
each page-buffer slot on the address and write-data registers, enabled by
the D input of the slot's ``ce`` register. On the RTL of release 1.5 the
bench of release 1.4 passes at every level (``--only lock,design,bench``):
14 items in the channel, 15 in the scheduler and 16 at the top, with record
and playback at 1,427 and 1,394 MB/s and BIST in 5,135 cycles, the figures
of release 1.4.

2. Power before routing
=======================

The estimate before routing (record ``power_breakdown``, section 3) was
taken on the first build's clock-tree stage: 6.42 mW in a channel and
9.29 mW in the scheduler without the assumed macro power, against 17.75 and
20.08 mW for release 1.3 at the same stage. Both measures of the plan were
therefore kept for routing, and none was added.

3. Layout runs
==============

Both partitions routed on the first run and kept their results in the
second, which differs only in the top's settings. Their ECO stages repaired
setup as in release 1.3, and the flow's own figures at the ECO stage are
listed below with those of release 1.3's build.

=========  ============  ===============  ===========  =========  ==========  ===================
Level      Build         Flow setup (WC)  TNS          Hold (BC)  Clock mean  Overflow (repaired)
=========  ============  ===============  ===========  =========  ==========  ===================
mmc_chan   release 1.3   -26.4 ps         -120.6 ps    +8.7 ps    231.3 ps    3 (2)
mmc_chan   release 1.5   -17.5 ps         -126.6 ps    +7.8 ps    234.0 ps    14 (5)
mmc_sched  release 1.3   -31.0 ps         -138.7 ps    +4.9 ps    233.1 ps    1 (1)
mmc_sched  release 1.5   -21.4 ps         -108.1 ps    +3.0 ps    230.5 ps    0 (0)
=========  ============  ===============  ===========  =========  ==========  ===================

The flow's report times the ECO stage's database at its own SS corner, and
sign-off, with its own extraction and uncertainty, passes setup at both
levels of both releases (section 4).

The channel's registers spread from 25.2 to 35.5 ps around their mean: the
288 registers behind the four input gates arrive last (up to 255.3 ps),
since their subtrees hang below a gate. The mean moved from 231.3 to
234.0 ps, inside the tree target of 230 +- 10 ps.

Top run L1. The first top, at the grade's placement density of 0.27,
overflowed by 526 tracks in global route (347 after repair) against 97 (71)
on release 1.3's top, most of it in the north strip above the east half of
``u_chan1`` (82 tracks at x = 200 to 225 um). Its routed clock pins ended
later than planned: the top's registers at 483.1 ps, ``u_chan3``'s clock
pin at 257.7 ps against a target of 249.1, so that tile's registers came to
491.7 ps and the flow's partition alignment check (480 +- 10 ps) failed.

=========================  ==============  ==============
Figure (flow report)       L1, 0.27        L2, 0.25
=========================  ==============  ==============
Setup, WC                  +3.4 ps         +26.6 ps
Hold, BC                   +5.8 ps         +5.8 ps
Top registers' mean        483.1 ps        475.1 ps
Worst tile alignment       491.7 ps        474.7 ps
Overflow (after repair)    526 (347)       157 (126)
Router violations          0               0
=========================  ==============  ==============

Top run L2. The cause was the strip's crowding, as on the first 1 GHz top,
so the release's top is placed at 0.25 (``flow/grade.mk``). L2 met the
alignment check (474.7 to 480.6 ps), and its overflow fell to 157 tracks
(126 after repair), still above release 1.3's 97 (71). The stage list of
the flow did not yet take the density into a stage's inputs, so the first
attempt at L2 re-ran the final report alone; the stages now list the grade's
density and repair price, and every level of L2 was built again from its
floorplan stage. With that change
releases 1.3 and 1.4 were built again and equal, DEF, netlist and SPEF of
every level, those built from the release 1.4 commit b2ee586.

4. Sign-off of the partitions
=============================

The whole sign-off of each partition of release 1.5 passed every check but
``record``, which wants the configuration's rows in runs/signoff.csv that
only a run with ``--record`` writes. The figures are listed below against
release 1.3's rows in runs/signoff.csv.

=======================  ===============  ===============  ===============  ===============
Figure                   mmc_chan 1.3     mmc_chan 1.5     mmc_sched 1.3    mmc_sched 1.5
=======================  ===============  ===============  ===============  ===============
Power                    33.73 mW         22.41 mW         41.99 mW         31.20 mW
Goal                     none             27.0 mW          none             33.6 mW
Setup (SS)               +18.8 ps         +20.2 ps         +25.8 ps         +21.9 ps
Hold (FF)                +7.3 ps          +6.7 ps          +4.5 ps          +3.5 ps
Cell area                3,388.9 um2      3,442.4 um2      3,407.3 um2      3,390.8 um2
Synthesized cells        17,519           17,584           19,926           19,889
Wire length              129,358 um       130,229 um       144,878 um       141,527 um
=======================  ===============  ===============  ===============  ===============

Each gated macro's clock pin now takes 0.05 to 0.09 mW in the channel and
0.0075 mW in the scheduler, against 2.69 mW ungated, so every gate closes
(``power/instances.tsv`` of each run). The SRAM macros of a channel take
0.81 mW with their leakage, against 11.29 mW, and the registers 3.10
against 3.56 mW. The scheduler's remap macros take 0.14 mW each, 0.13 of it
leakage.

5. Sign-off of the top and the project's scripts
================================================

The top's whole sign-off on the working build (38 minutes at ``-j 8``)
passed every check but three. ``drc`` failed on rule M4.W.3 alone, with
2,362 markers in the 166 sampled windows, and every marker lies inside the
footprint of one of the 24 SRAMs as the final DEFs place them, so the item
is the top's ``tool:`` row of the earlier releases (now listed for this top
in ``signoff/pending``). ``levels`` failed because the partitions' runs
failed ``record``, and ``record`` because runs/signoff.csv had no row for
the release yet; both wait for a run with ``--record``. The figures are
listed below with release 1.4's from runs/signoff.csv.

====================  ==============  ==============
Figure                Release 1.4     Release 1.5
====================  ==============  ==============
Power with tiles      180.83 mW       124.93 mW
Top's own cells       3.93 mW         4.10 mW
Setup (SS)            +36.6 ps        +27.7 ps
Hold (FF)             +9.1 ps         +5.3 ps
IR drop (worst rail)  1.359%          1.011%
Cell area             2,877.7 um2     2,943.5 um2
Wire length           362,661 um      381,717 um
Goals                 none            5 of 5 pass
====================  ==============  ==============

The top's clock tree has 607 buffers against 386 in release 1.4, and takes
1.89 against 1.73 mW, since the top's cells spread at the lower density.

The project's scripts ran on the final layouts of the working build
(``make 1ghz_lp-SCRIPT``), and each passed, with the figures below.

==================================  ================================================
Script                              Result
==================================  ================================================
flat timing, 118,435 cells          setup +31.09 ps at SS, hold +3.91 ps at FF,
                                    insertion 492.4 ps, skew 67.1 and 68.3 ps; the
                                    24 gated macro clock pins are among the sinks
                                    (467.4 to 491.9 ps mean late arrival by tile)
macro pins, channel and scheduler   0 failing of 1,184 and 1,752 paths, worst
                                    slack +274.0 and +296.5 ps
scan shift, final netlists          12 chains a level, 550, 573 and 596 shift
                                    cycles
BIST, final netlists                5,133, 5,133 and 5,135 cycles
four-state reset                    every level passes
floorplan and scan-target check     0 faults at every level, SLVT 0%, chains of
                                    at most 358, 381 and 404 flip-flops, spares as
                                    planned with a reach of 16.0, 15.9 and 21.1 um
SRAM via check                      0 landings off the supply stripes
==================================  ================================================

``make handoff-1ghz_lp`` wrote and read back every view of the three levels
(1 minute 38 seconds). ``make GRADE=1ghz_lp equiv-mmc_chan`` proved the
placed channel equal to its RTL.

6. Not run
==========

No layout run of the partitions was repeated, since the first met every
target. A bench check that shows a clock gate closing was not written,
because the bench is locked, and the per-macro power of section 4 stands
in (design review, finding C6). The top's ``--release`` bars and the release
run from a clean checkout are in record ``release_1_5``.
