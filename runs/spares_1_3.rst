==============================================
Spare cells: the layout run of release 1.3
==============================================

Release 1.3 is the 1 GHz grade with the spare-cell clusters of the
specification, section 8.6. It builds with ``make grade-1ghz_spares``
(``make GRADE=1ghz_spares``) under ``build/grade_1ghz_spares/``, from the
synthesis, floorplan, pins, tiles and constraints of release 1.2. One run
through every level (S1) placed the spares as planned and kept every target,
so no second run was made. Its figures are those of each level's ECO stage
and global route, as in record ``grade_1ghz``, and of the working sign-off
runs named below; the release run repeats them (record ``release_1_3``).

1. Plan and placement
=====================

``flow/spare_plan.py`` spread each level's clusters over its free row area.
The clusters were created after scan stitching, legalized by detailed
placement and fixed after the placement step's repair. The floorplan and
scan-target check counted them on the placed and on the final layouts.

==========  ========  ===========  ==============  =============  ==============  ===============
Level       Clusters  Spare cells  Free area       Plan reach     Placed reach    Final reach
==========  ========  ===========  ==============  =============  ==============  ===============
mmc_chan    22        286          6,308 um2       14.08 um       16.10 um        16.10 um
mmc_sched   25        325          6,670 um2       13.05 um       15.90 um        15.83 um
mmc_top     18        234          8,524 um2       18.86 um       21.58 um        21.37 um
==========  ========  ===========  ==============  =============  ==============  ===============

Reach is the largest distance from a standard cell's centre to the nearest
cluster's centre, against the limit of 25 um. The measured reach exceeds the
plan's by 2 to 3 um, because cells stand in the pin zones, which the plan's
lattice leaves out, and legalization spreads each cluster by a few sites.
The top's south strip (507 PHY port buffers, a pin zone) lies 116.5 um from
its nearest cluster, which the check reports without a limit. Every spare
survived to the final layouts: 286, 325 and 234 cells, each input on its own
cluster's tie net, no output connected, none in a keep-out or a scan chain.
Spare flip-flops stayed outside the clock trees: flat timing found 262 spare
flip-flops (two in each of 131 clusters) with tied clocks and no sink.

The check was seen to fail on a doctored copy of the channel's placed DEF
from which the clusters 0 to 10 were removed::

    spares: 143 cells in 11 clusters (0.77% of 18619 standard cells), planned 286
    spare reach: 67.00 um at most over 18476 cells (input62), plan 14.08 um, limit 25.0 um
    FAULT 143 planned spare cells missing, such as spare_00_ao22
    FAULT input62 lies 67.00 um from the nearest spare cluster, over 25.0 um
    mmc_chan: floorplan check FAIL (2 faults)

The hand-off's spare list read-back (``flow/handoff/spares.py``) failed on a
copy of the channel's list without ``spare_05_nand2``::

    READBACK spares FAIL 1 faults, first spare_05_nand2: listed as None, planned NAND2x1_ASAP7_75t_R

2. Timing and routing
=====================

The table compares the ECO stage of release 1.2 (record ``grade_1ghz``, run
T3) with that of S1. Setup is the worst of ``func`` and ``bist`` at SS, hold
the worst of every mode at FF, both on extracted wires; neither stage
repaired anything.

==========  ======================  ======================  ==================  ==================
Level       Setup, 1.2 / 1.3        Hold, 1.2 / 1.3         Overflow, 1.2       Overflow, 1.3
==========  ======================  ======================  ==================  ==================
mmc_chan    +23.19 / +17.94 ps      +7.97 / +8.32 ps        3 / 3 tracks        3 / 2 tracks
mmc_sched   +24.14 / +25.10 ps      +5.15 / +4.91 ps        0 / 0 tracks        1 / 1 tracks
mmc_top     +36.36 / +34.66 ps      +7.47 / +0.95 ps        86 / 75 tracks      97 / 71 tracks
==========  ======================  ======================  ==================  ==================

The channel lost 5.3 ps of setup. Its spares take 37 um2 of the logic half
of the tile, and the layout repair, at the same price of area, swapped fewer
cells to LVT (2,859 LVT cells against 5,547 in release 1.2), so its worst
paths are slower but met. The top's hold at FF in the ECO stage fell to
+0.95 ps at the pin ``u_chan0/scan_in[11]``, timed through the partition's
view: its tree delivered the partitions' clock pins 4 to 10 ps later than
in release 1.2 (u_chan0 at 252.0 ps against 243.6, within the 10 ps of the
plan). Sign-off reads the top's hold as +8.7 ps (run below), and flat timing
as +5.26 ps over all levels, so no repair was added.

Flat timing over all levels (``make 1ghz_spares-flat-timing``): setup
+43.19 ps, hold +5.26 ps, insertion 496.0 ps (limit 595), skew 75.5 ps
(limit 100), against +44.81, +5.34, 489.0 and 68.8 ps in release 1.2.

3. Working sign-off runs
========================

The partitions were run whole, then the top on their views, in the working
build (``build/signoff/``); the two partitions a second time with
``--record``, since the top's levels check needs their runs to pass and the
record check their rows. Before the top's first whole run, a scratch copy of
its configuration with the kit's LEF of each SRAM in the two SRAM entries
ran drc alone (``--only drc``), as section 4 records.

==========================  ================================================================
Configuration               Verdict
==========================  ================================================================
mmc_chan_1ghz_spares        SIGNOFF PASS (28 passed), setup +18.8 ps, hold +7.3 ps
mmc_sched_1ghz_spares       SIGNOFF PASS (28 passed), setup +25.8 ps, hold +4.5 ps
mmc_top_1ghz_spares         slack alone (``--only slack``): setup +57.4 ps, hold +8.7 ps; whole run
                            (on the bench of release 1.2): 28 passed, drc failed on
                            M4.W.3 alone (2,436 markers), before its ``tool:`` row was listed
==========================  ================================================================

4. SRAM LEFs at the top
=======================

At the top, sign-off's drc flags rule M4.W.3 on the partitions' SRAM M4
supply stripes (the ``tool:`` rows of ``signoff/pending``). The top's
configuration names the SRAMs with their models alone. Before the top's
first whole run, a scratch copy of its configuration with the kit's LEF of
each SRAM added to both entries ran drc alone (``--only drc``). The whole run
then judged the same layout with the configuration as committed.

==============================================  ==============  ================================
Run                                             M4.W.3 markers  Windows with markers (sampled)
==============================================  ==============  ================================
configuration with the kit's SRAM LEFs, drc     2,436           36 of 166, the same windows
configuration as committed, whole run           2,436           36 of 166
==============================================  ==============  ================================

Every window held the same number of markers in both runs (26, 78 or 130
in each window that had any), so the markers do not come from the missing
LEFs, and the ``tool:`` rows stand for every top, release 1.3's included.

5. Not run
==========

A second spare plan, and a run of the top with a hold margin in its ECO
stage, were not made, since S1 met every target.
