=======================================
Release 1.1 ECO: FAIL_COUNT in STATUS
=======================================

Release 1.1 adds ``STATUS.FAIL_COUNT`` (bits 12:8) and makes
``STATUS.FAIL_PENDING`` follow it, as the interface specification gives in
sections 2.5 and 2.6.1. The change is an ECO on the routed top of release 1.0
(``build/mmc_top/eco/6_final.odb``, the output of its ECO stage). The RTL and
bench changes are the patches ``eco/fail_count/rtl.patch`` and
``eco/fail_count/bench.patch``, which ``make fail-count-sources`` applies to
copies under ``build/mmc_top_fail_count/src``. ``make fail-count`` synthesizes
the patched top as the reference and runs ``eco/fail_count/eco.tcl`` on the
routed top. The partitions, their views and their sign-off are those of 1.0.

1. Logic
========

The queue's free map holds the fill level as a thermometer code, so the count
is decoded from the 16 free-map flip-flops with no new register, and the clock
tree and scan chains stay as they are. The ECO script finds the free-map
registers, the access engine's state, ``select[5]`` and ``access_error``, and
the result bits ``rdata[5]`` and ``rdata[12:8]`` by name. Every one of them is
a scan flip-flop with QN alone, so the decode takes the held map straight
from QN. A STATUS read (state 2, ``select[5]``, no access error) chooses the
pending flag for bit 5 and adds the count to bits 12:8, which other registers
may drive and STATUS left at 0.

The plan written into ``signoff/mmc_top_fail_count.toml`` before the first
run was 29 cells, up to 32 with repair, no cell moved, and 56 nets rerouted,
up to 70 with neighbours. The goals have not changed since.

2. Runs
=======

All runs start from the same database and take about 75 seconds for edit,
final report, extraction, GDS and both timing sessions. The ECO stage's timing
of release 1.0 (``flow/hooks/eco.tcl``) judges each result in every mode at
SS and FF; its repair runs only where the change broke a check.

The attempts are listed below with what the check found before repair.

===  ================================================  =====  ==========================  =====================
Run  Placement and cells                               Cells  Check before repair         Repair
===  ================================================  =====  ==========================  =====================
1    each cell at the centre of its nets, x1 gates     29     setup -420.8 ps at          6 buffers, 13 resized
                                                              ``rdata[12]``, 26 slew
2    decode at the free map, select and multiplexers   30     30 slew, up to 580 ps       9 buffers, 5 resized
     at the result register, last gates x2
3    as 2, the ECO's nets routed on M4 to M7           30     31 slew, up to 491 ps       12 cells
4    as 2, routed on M5 to M7                          30     router left 457 faults,     none, dropped
                                                              extraction refused 282
5    last OR gates half way, pair gates x2             30     7 slew on bits 2 to 4       6 cells
6    repeaters half way for bits 2 to 4                32     none                        none
7    as 6, each cell on the free site within 10 um     32     none                        none
     under the fewest M2 shapes
8    as 7, counting the M2 shapes within a micron      32     none                        none
     and one row of the site
===  ================================================  =====  ==========================  =====================

The free map sits at x = 52 um and the result register at x = 236 um, in the
top's north strip. Runs 1 to 3 showed that no gate meets the 320 ps slew limit
over those 185 um on the lower metals, and run 4 that the ECO's nets cannot be
held to the upper ones in that strip. Run 6 splits each of the five count bits
into two halves: bits 0 and 1 by their last OR gate, bits 2 and 3 by a BUFx4,
and bit 4 by an INVx4 fed from the free map's INVx3. It needs no repair and
is the ECO that ``make fail-count`` builds.

Run 6 rerouted 87 nets against the 70 of the plan: the 59 nets of the new and
rewired pins and 28 neighbours. Of those, 21 had an M2 wire within 0.4 um of
a new cell, which the router moved aside for the new pins, and 7 lay on the
paths of the new nets. ``eco/fail_count/sites.py`` therefore places each new
cell on the free site (the start layout's fillers count as free) within 10 um
of its anchor that has the fewest M2 shapes of the start layout around it,
the search widening where no gap is wide enough. Counting the shapes over the
cell alone (run 7) left 23 neighbours, since the wires that the new pins
displaced ran beside the cells rather than over them. Counting those within a
micron and one row (run 8) left 9, and 68 nets in all. Run 8 is the ECO that
``make fail-count`` builds; its cells lie up to 15 um from their anchors.

3. Result of run 8
==================

The cells that the script adds are listed below.

=================================================  =====  ===============================
Group                                              Cells  Masters
=================================================  =====  ===============================
held-map inverters                                 8      INVx1, INVx3 (bit 15)
pair and group terms, bits 0 to 3                  8      AO22x2, AND2x4
last gates and repeaters half way                  5      OR4x2, OR2x2, BUFx4, INVx4
pending flag                                       1      OR5x1
STATUS read select and its complement              4      AND3x1, NOR2x1, AND2x2, INVx1
result multiplexers                                6      AO22x1 (bit 5), AO21x1
=================================================  =====  ===============================

The figures of the frozen check of the sign-off command (run ``fc.logic3``)
are listed below against the plan.

==============  ====  ===========  ============================================
Figure          Plan  Reached      Note
==============  ====  ===========  ============================================
cells_added     32    32           29 planned, three repeaters added in run 6
cells_removed   0     0
cells_resized   none  1            the hold swap of section 4
cells_moved     0     0
nets_rerouted   70    68           59 of the new and rewired pins, 9 neighbours
==============  ====  ===========  ============================================

Each neighbour keeps its route but one M2 segment, which the router replaced
with a short M2 to M4 detour beside a new cell's pin.

Ports, pins, pin order, outline, placement and clock tree are unchanged. The
fillers that the script takes out and lays again are not counted by the
check. Detailed routing ended with 0 violations.

The slack at the six changed result bits, from the ECO stage's timing on the
extracted wires (``paths.tcl``), is listed below.

======================  =========  ===========  ===========
Check                   1.0        1.1 (run 6)  1.1 (run 8)
======================  =========  ===========  ===========
setup, SS, func         +244.9 ps  +199.2 ps    +148.1 ps
hold, SS, func          +119.5 ps  +147.5 ps    +183.2 ps
setup, FF, func         +687.2 ps  +664.7 ps    +645.5 ps
hold, FF, func          +48.6 ps   +61.9 ps     +80.1 ps
======================  =========  ===========  ===========

Over the whole top the ECO stage reads setup +43.7 ps at SS and hold +0.38 ps
at FF after run 8, against +43.9 ps and +0.46 ps at 1.0, with no slew,
capacitance or fanout fault. The hold figure belongs to a scan path from one
flip-flop to the next that the ECO does not touch, whose wires the
neighbours' detours moved.

4. Flat timing and hold
=======================

Flat timing over all levels on run 8 read a hold slack of -0.04 ps at FF at
``u_distributor.take_pos[10]``, from the input ``s_axis_tvalid`` (+0.05 ps
at release 1.0), which the ECO stage had not seen. The input's delay counts
from the register nearest the mean clock arrival, which flat timing finds
inside a partition, 6.3 ps earlier than the top's own register that the top
alone counts from. The path's wires lie near the new cells, and it lost
0.09 ps. The flat summary printed the slack as -0.0 and passed it; it now
prints slack to 0.01 ps and fails on any failing endpoint (commit
``033d928``), and it failed on this run.

``make fail-count`` now runs flat timing after the edit and takes every
endpoint of the top under 1 ps of flat hold at FF to ``hold.tcl``. That
script swaps the LVT cell nearest the endpoint on its shortest path to its
RVT twin, which has the same footprint and pins, so nothing moves and no
wire changes, and undoes a swap that costs setup slack. Its lines are
listed below.

::

    HOLD swap   _12779_  AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_R for u_distributor.take_pos[10]$_SDFFE_PP0P_/D
                (top alone 6.27 ps, now 10.50 ps)
    HOLD left   u_stripe_seq.complete_q[20]$_SDFF_PP0_/SI (top alone 0.38 ps): no cell to swap
    HOLD result 1 swaps, hold 0.38 ps at FF, setup 43.74 ps at SS

The endpoint that is left is a scan path from one flip-flop to the next,
which reads +0.38 ps alone and flat. Flat timing then passes in every mode at
SS and FF: setup +41.83 ps, hold +0.38 ps at FF, insertion 492.5 ps and skew
78.0 ps, on 113,463 cells against 113,431 at 1.0.

5. Equivalence
==============

The sign-off command's equivalence check compares the next state of every
register over all register values, reachable or not. The first patch took
bit 5 of a STATUS read into the OR of every selected register, so with
``select`` not one-hot the ECO's multiplexer differed on ``rdata[5]``. The
patch now gives ``FAIL_PENDING`` alone in bit 5 when ``select[5]`` is 1, which
``select`` being one-hot makes the same in every reachable state. Equivalence
with the resynthesized patched top and the check against its RTL then pass on
all 4,533 registers (``fc.logic2``, and ``fc.logic3`` for equivalence on
run 8).

6. Not run here
===============

The whole sign-off of the ECO's top and the release run are in the release
record (``release_1_1``). Global-route overflow is not measured again, since
the ECO routes only its own nets incrementally; the top's figure of 1.0
(100 tracks after repair) stands.
