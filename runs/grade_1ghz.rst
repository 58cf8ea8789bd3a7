==============================================
1 GHz speed grade: runs to the grade's layout
==============================================

The 1 GHz grade (specification, section 8.5) is the function of release 1.1
built again at a core period of 1.000 ns on the floorplan of release 1.0. It
builds with ``make grade-1ghz`` (``make GRADE=1ghz``, ``flow/grade.mk``) under
``build/grade_1ghz/``. Every run below starts from synthesis of the patched
copies of release 1.1 at 1000 ps; the partitions build side by side at four
threads each, then the top. The figures are those of each level's ECO stage
(``build/grade_1ghz/LEVEL/eco/``), which times every sign-off mode at SS and
FF on extracted wires with sign-off's SDC (``ECO before`` and ``ECO after``
lines), and of the top's global route (``grt/congestion*.rpt``).

1. Synthesis
============

Synthesis maps to LVT and RVT, as at 900 MHz, with the constraints of
900 MHz at a period of 1000 ps.

==========  ===========  ==============================  ====================
Level       Cells        Estimate of synthesis            At 900 MHz
==========  ===========  ==============================  ====================
mmc_chan    17,523       met with 1 ps                    17,245 cells
mmc_sched   19,934       met with 0 ps                    19,874 cells
mmc_top     11,622       missed by 19 ps (a PHY port      11,597 cells (patched
                         path through ``u_chan0``)        copies, release 1.1)
==========  ===========  ==============================  ====================

A trial synthesis of the partitions with SLVT offered as well (outside the
flow, same constraints) took 189 SLVT cells in the channel for 2 ps more of
estimated slack, and 1 ps more in the scheduler; SLVT was left out
(specification, section 8.5).

2. Partitions
=============

==========  ===============================================  =============================  =============================
Run         Change                                           mmc_chan, setup / hold (ps)    mmc_sched, setup / hold (ps)
==========  ===============================================  =============================  =============================
P1          the 900 MHz flow at 1000 ps                      -17.25 / +2.16, no repair      +4.75 / -1.63 after repair
P2          the repair may spend 10% of area for 1% of       +0.66 / -7.48, hold not        not read before P3
            the period (default 1.2, 3 near the target)      repaired (11 ends)
P3          P2 with a least delay of 30 ps on the            +23.19 / +7.97, no repair      +24.14 / +5.15, no repair
            partitions' scan inputs                          needed                         needed
==========  ===============================================  =============================  =============================

Setup is the worst of modes ``func`` and ``bist`` at SS, hold the worst of
all modes at FF.

P1. The channel's worst setup ends were the first flip-flops of the scan
chains (``SI`` pins), fed from the ``scan_in`` ports with a test budget of
820 ps, and the ECO stage's repair changed no cell. Every repair step of the
flow stopped with "room to spare": the channel had about 3,400 um2 free, and
the repair judged that further steps gained less than they cost at its
default price of speed.

P2. With the price at 10% of area for 1% of the period, setup met (+8.2 ps in
``func``, +0.7 ps in ``bist``), but hold failed at FF on the first flip-flop
of all twelve channel chains, by up to 7.48 ps, with 4 to 19 ps of setup
slack on the same ends. The path is ``scan_in[k]``, its port buffer and one
to three hold buffers. The first flip-flop's clock arrives 37 ps before the
partition's mean at SS and 17 ps after it at FF (``u_sequencer.cur_die[2]``,
behind a clock gate; the port delays count from the register nearest the
mean at each corner). A buffer there costs about twice at SS what it gains at
FF, so no data delay fits the window: the repair inserted 65 buffers and
resized 127 cells without moving the worst end.

P3. The partitions' scan inputs take a least delay of 30 ps: the shortest
path of the 1.0 top from a ``scan_in`` port to a partition scan input at FF
is 36 ps (port buffer and wire to ``u_chan0/scan_in[3]``; the far tiles take
322 to 384 ps), less a margin of 6 ps. Both partitions then meet every mode
at both corners with no repair at the ECO stage. The top's hold check at
the partition pins holds the top to the 30 ps through the partitions' views;
on the grade's final top (T3) the shortest such path arrives 39 ps after the
top's mean clock at FF (``u_chan0/scan_in[6]``; 334 to 409 ps at the other
tiles), read in a scratch timing session on its extracted wires.

3. Top
======

==========  =============================================  ==============  ===========  ==============  =========
Run         Change                                         Setup (ps)      Hold (ps)    Overflow,       Router
                                                                                        first/repaired  faults
==========  =============================================  ==============  ===========  ==============  =========
1.0         release 1.0 top at 1111 ps                     +45.0           +0.5         128 / 100       0
T1          P3 partitions; price 10 at the top too         +11.48          +4.47        352 / 217       0
T2          the repair's default price at the top          +23.78          +5.69        160 / 110       0
T3          T2 with the top's placement density at 0.27    +36.36          +7.47        86 / 75         0
            for 0.30
==========  =============================================  ==============  ===========  ==============  =========

T1. The top met timing in every mode, but its global route overflowed by
352 tracks (217 after repair) against 128 and 100 on the 1.0 top, twice as
many gcell edges over capacity along the north strip, most above the east
half of ``u_chan1`` and above ``u_chan2`` and ``u_chan3``. The top has
8,700 um2 free over its rows, so the higher price bought speed by sizing in
the strip. T1's detailed route had no fault, but it started from an overflow
beyond that of 1.0 and was not kept.

T2. At the repair's default price the top met every mode with more slack
(+23.8 ps in ``bist``, +30.0 ps in ``func``) and the overflow fell to 160 and
110, spread along the strip (above ``u_chan1`` and above ``u_chan2`` and
``u_chan3``) with no net behind more than a few edges: still 10 tracks over
the 1.0 top.

T3. With the top's cells placed at a density of 0.27 the strip's cells
spread, and global route ended at 86 tracks, 75 after repair, under the 1.0
top's 128 and 100, with setup at global route no worse than T2's. T3 went on
to detailed routing (no fault) and the ECO stage, which needed no repair:
+36.36 ps setup (``bist``; +36.96 ps in ``func``) and +7.47 ps hold at FF.
T3 is the grade's top.

4. Flat timing and sign-off of the grade
========================================

Flat timing over all levels on the final layouts (``make 1ghz-flat-timing``,
33 s): setup +44.81 ps at SS, hold +5.34 ps at FF, insertion 489.0 ps
(limit 595), skew 65.2 ps for setup and 68.8 ps for hold (limit 100), every
mode at both corners.

The first whole sign-off runs of the grade (``signoff run`` on each
configuration, one at a time, at 12 cores) found two faults of the
configurations, both mended before the release run: the partitions' power
workloads named bench runs without ``period_ns=1.0`` (power and ir could not
run), and a pending row for the bench fault named no check (the
configuration was refused). With those mended, and runs recorded with
``--record``: ``mmc_chan_1ghz`` SIGNOFF PASS (setup +23.9 ps, hold +7.3 ps),
``mmc_sched_1ghz`` SIGNOFF PASS (+25.2 ps, +5.7 ps), ``mmc_top_1ghz`` SIGNOFF
OPEN on drc alone (+56.7 ps, +7.0 ps; 2,370 markers of rule M4.W.3 in the
deck's sampled windows). A scratch comparison put every one of the 2,370
markers on an M4 supply stripe of an SRAM inside a partition, as the
partitions' final DEFs place the 24 SRAMs; given a list with one marker
moved off the stripes, it counted that one as off. The release run is
record ``release_1_2``.
