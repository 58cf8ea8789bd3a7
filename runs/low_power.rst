=====================================
Release 1.5: low-power implementation
=====================================

Release 1.5 implements the function of release 1.4 again at 1 GHz with the
clocks of the 20 256x64 macros and of the page buffer's input registers
gated (specification, section 9.2). Every level is synthesized and laid out
afresh as ``GRADE=1ghz_lp`` under ``build/grade_1ghz_lp``, from the copies
that ``lowpower/lowpower.mk`` patches, on the floorplan of release 1.0 with
the spare plan of section 8.6. ``signoff/*_1ghz_lp.toml`` judge it, with the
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

=========  ==================  =====================  ==========  ==============  ==========
Level      Build               Flow setup (WC)        Hold (BC)   Clock mean      Overflow
=========  ==================  =====================  ==========  ==============  ==========
mmc_chan   release 1.3         -26.4 ps               +8.7 ps     231.3 ps        3 (2)
mmc_chan   release 1.5         -17.5 ps               +7.8 ps     234.0 ps        14 (5)
mmc_sched  release 1.3         -31.0 ps               +4.9 ps     233.1 ps        1 (1)
mmc_sched  release 1.5         -21.4 ps               +3.0 ps     230.5 ps        0 (0)
=========  ==================  =====================  ==========  ==============  ==========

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
Figure (flow, final)       L1, 0.27        L2, 0.25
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
