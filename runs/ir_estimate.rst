=====================================
IR-drop estimate of the top's grid
=====================================

Superseded by ``runs/signoff_second.rst`` (record "Second whole sign-off
runs") and ``runs/ir_partition.rst`` (record "Partition IR drop"). This
first estimate was made on an earlier die of 560.304 x 124.2 um with the
plan's logic power. The top's M7 and M8 straps were later made twice as
dense (4.32 um and 5.4 um), the partitions' M5 straps wider, and sign-off now
measures the drop of every routed level at its workload's power. The M9
pattern and its relation to the bumps still hold.

1. Setting
==========

The runs solve the static drop of the floorplanned top with ``make
ir-estimate`` (``flow/ir``), before the partitions' grids are frozen. The die
is 560.304 x 124.2 um. The four channel tiles are 100.656 um wide, the
scheduler tile 113.616 um, all 103.68 um high, and the strip above them is
16.2 um high. The tiles are the placed partitions' views, whose supply pins
are M6 straps 0.288 um wide at a pitch of 4.32 um.

The loads are 23 mW for each channel tile, 27 mW for the scheduler tile and
5 mW for the strip, 124 mW in all at 0.70 V (the typical corner). Macro power
is the specification's, and logic power is the plan's estimate, so every
drop below is an estimate. M8 and M9 take sign-off's resistance of 0.01 per
micron of minimum-width wire.

The bump lattice puts VDD on three rows (33 bumps) and VSS on two (22 bumps),
each rail on its own 50 um grid, with each bump given as source points along
the M9 straps of its net under its 16 um pad. One run swaps the rails' rows.

2. Results
==========

The runs and their worst drops are listed below, in percent of 0.70 V
against the top's share of 2.2%. M7 is 0.544 um wide at a pitch of 8.64 um in
every run.

==== ========================= ====================== ========== ======= ======= ==========================
Run  M8 width/spacing/pitch    M9 width/spacing/pitch Tile loads VDD %   VSS %   Worst place
==== ========================= ====================== ========== ======= ======= ==========================
a    1.6 / 0.48 / 21.6         1.6 / 0.48 / 25.0,     not solved none    none    22 VSS pads over no VSS
                               offset 6.25                                       strap, no solve
b    1.6 / 0.48 / 21.6         1.6 / 0.48 / 25.0,     one node   1.61    1.72    u_chan0 (VSS)
                               on the columns
c    1.6 / 0.48 / 21.6         same as b              segments   2.50    2.06    u_chan3 east edge (VDD)
d    1.6 / 1.00 / 21.6         1.6 / 1.00 / 8.333     segments   1.85    1.48    u_chan3 east edge (VDD)
e    1.6 / 1.00 / 10.8         1.6 / 1.00 / 8.333     segments   1.24    0.96    u_chan3 east edge (VDD)
f    as e, VSS on three rows   as e                   segments   0.98    1.20    u_chan3 east edge (VSS)
==== ========================= ====================== ========== ======= ======= ==========================

Run e is the chosen grid. The same script run in OpenROAD's own build gave
the same worst drops for it (1.24% and 0.96%). Its report reads::

    IR straps: M7 0.544 0.192 8.64 2.16, M8 1.600 1.000 10.8 5.40, M9 1.600 1.000 8.333 1.693
    IR vias: at most 8.64 um between M7 vias along the partition supply straps
    bumps.py: VDD 33 bumps, 528 source points, fewest straps under a pad 2
    bumps.py: VSS 22 bumps, 352 source points, fewest straps under a pad 2
    IR VDD u_chan3  worst   8.68 mV  1.24 % at (554.9130, 26.3040)
    IR VDD u_sched  worst   5.80 mV  0.83 % at (295.1590, 56.5440)
    IR VDD rail worst 1.24 % of 0.70 V, within the top's share of 2.2 %
    IR VSS u_sched  worst   6.71 mV  0.96 % at (329.4550, 56.1600)
    IR VSS rail worst 0.96 % of 0.70 V, within the top's share of 2.2 %

3. Causes and changes
=====================

**M9 against the bumps (run a).** The flow's M9 pairs stand 2.08 um apart at
a 25 um pitch, while the pads of the two rails alternate every 25 um. With
the flow's offset every VDD pad covers a VDD strap and no VSS pad covers a
VSS strap, so the VSS bumps would feed nothing. The M9 pattern must follow
the bump columns. All later runs place the M9 pairs at a fixed shift from
the columns.

**Load model (runs b and c).** Run b set each tile's power on its instance.
The solver then joins all pin shapes of the tile to one node, which draws the
current at the centres of the M6 straps and shorts the straps together. Run c
spreads the same power over segments of the M6 straps by the partitions'
macro footprints and logic area. The drop rose from 1.61% to 2.50% on VDD
and from 1.72% to 2.06% on VSS, so the single node hides a sixth to a third
of the drop on this grid. A sign-off
check that models the blocks the same way may read lower than this estimate.

**Drop map of run c.** On VDD the worst load is at the east edge of
``u_chan3``. The last VDD bump column stands at x = 517.65, 42.65 um from the
die's east edge, and the channel's east macro column sits at that edge. The
zero-power probe pins of a diagnostic run read 12.7 mV on M9, 14.0 mV on M8
and 13.8 mV on M7 above the worst load of 17.5 mV, so three quarters of the
drop lie in the M8 and M9 mesh. On VSS the worst load is over the
scheduler's east queue macro (x = 329.5, y = 56.2), where the probes read
3.8 mV on M9, 10.2 mV on M8, 12.7 mV on M7 and 14.4 mV at the load. The
largest step is along M8, whose straps (every 21.6 um) carry the current
sideways from M9 straps 25 um apart.

**M9 (run d).** M9 went to a pitch of 8.333 um, a third of the column
spacing, with the pairs centred half a pitch from each column. Every pad now
covers two straps of its own net, whichever rail ``pdngen`` draws first, and
M9 carries three times the current per micron of die. VDD fell from 2.50% to
1.85% and VSS from 2.06% to 1.48%.

**M8 (run e).** Halving the M8 pitch to 10.8 um doubles the current that M8
carries per micron of die and halves the M7 run between M8 straps. VDD fell to 1.24% and VSS to
0.96%. At the east edge of ``u_chan3`` the probes now read 6.0 mV on M9 and
M8, 5.9 mV on M7 and 8.4 mV at the load, so the mesh still dominates there.
The east and west edges stay the worst places, because a die 560 um wide
leaves one rail's outermost column 42.65 um from the edge on each side.

**Spacing.** The flow's spacing of 0.48 um on M8 and M9 is below the 1.0 um
that the technology LEF's spacing table and the kit's DRC deck (M8.S.8,
M9.S.8) require for wires of this width and length, and ``pdngen`` warns about
it. Runs d to f use 1.0 um. The widths stay at 1.6 um, clear of the 2.0 um
maximum width and of the two-cut rule for M8 wires of 1.805 um and over.

**M7.** M7 stays at 0.544 um (its widest allowed width) and a pitch of
8.64 um. The run checks that M7 drops a via onto every partition M6 strap at
most 8.64 um apart, within the plan's 10 um. M7 and the vias onto the
partitions account for about 2.5 mV at the worst loads.

**Bump phase (run f).** With VSS on three rows and VDD on two, the worst
drops swap between the rails (0.98% and 1.20%), so either assignment of rows
stays within 1.24%.

4. Grid for the flow
====================

The top's grid settings proposed for the flow are listed below. Offsets count
from the core's west or south edge to the centre of the first strap, as
``pdngen`` takes them.

===== ======== ========== ========== ========== =================
Layer Width um Spacing um Pitch um   Offset um  Vias to the layer
                                                below
===== ======== ========== ========== ========== =================
M7    0.544    0.192      8.64       2.16       cut pitch 0.34 x
                                                0.08
M8    1.600    1.000      10.8       5.40       default
M9    1.600    1.000      8.333      1.693      cut pitch 0.114
                                                x 0.114
===== ======== ========== ========== ========== =================

The M9 offset belongs to the present die. It puts the centre of each M9 pair
4.167 um east of each bump column, and follows from the first VDD column x
as (x + 4.167 - 1.3 - 2.16) mod 8.333, where 1.3 is half a pair's width and
2.16 the core's west edge. The bump lattice (first VDD bump at x = 17.652,
y = 12.1, VSS grid shifted by 25 um in both directions) must be stated in the
integration notes. The sign-off sources for that lattice are
``build/ir/estimate/sources.toml``. For the finished top they are to be
written again from its DEF with ``bumps.py --def``.

5. Not covered
==============

The figures leave out the drop inside the partitions below their M6 straps
(0.3% each, judged in the partitions' sign-off), any spreading of macro
current through the partitions' M5, and bump, redistribution and package
resistance. Logic power is the plan's estimate, spread evenly. The grid's
design rules were not checked beyond ``pdngen``'s own warnings, current
density was not judged, and a lattice position that leaves only four bump
rows on the die was not run. No sign-off IR check has run on the top, which
has no routed layout yet.
