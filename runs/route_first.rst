==============================================
First clock trees and routing of every level
==============================================

Superseded by ``runs/route_second.rst`` (record "Second pass of every
level to GDS"), which took every level to GDS again. The figures below are
those of the first pass.

1. Setting
==========

Both partitions and then the top were taken from placement through the clock
tree, global and detailed routing, filler cells and the GDS merge with ``make
final-mmc_top``, which also writes both partitions' routed views. The three
levels were then timed as one design by the flat timing script (record "Flat
timing of the top and its partitions"), in every mode at SS and FF. Each level
used 4 threads. A partition took about a minute from synthesis to GDS and the
top about two. Figures are late-derated at the slow corner (SS, 0.63 V, 100 C)
for setup and latency, and at the fast corner (FF) for hold, on wires
extracted with the kit's rules, with the flow's SDC of each level. SRAM paths
rest on the macros' typical-only views with a 10% derate, so they are
estimates.

2. Results
==========

The final figures of each level are listed below.

===============================  ================  =================  =================
Figure                           ``mmc_chan``      ``mmc_sched``      ``mmc_top``
===============================  ================  =================  =================
cells, fillers and taps aside    19,307            22,033             23,660 (5 tiles)
cell area with macros (um2)      6,186             6,568              58,344
utilization                      60%               58%                83% (tiles in)
worst setup slack at SS          +62.3 ps          +49.4 ps           -96.8 ps
total negative setup slack       0                 0                  -6,531 ps
worst hold slack at FF           +3.1 ps           +6.9 ps            +9.8 ps
hold buffers (tree, global       716 + 272         448 + 124          465 + 1,142
route)
global route overflow (tracks)   1                 3                  213
router violations                0                 0                  0
mean flip-flop latency           227.9 ps          231.6 ps           474.4 ps
flip-flop latency range          215.7 to 245.0    228.2 to 235.1     461.2 to 496.6
SRAM or tile clock pins (mean)   225.5 ps          233.9 ps           249.8 ps
===============================  ================  =================  =================

Hold slack includes the 8 ps hold uncertainty and was repaired to a margin of
10 ps. Overflow is counted against the global router's adjusted capacity. At
the top its 213 tracks lie on 208 gcell edges in the strip above the
scheduler, 144 of the tracks on M4 and 50 on M2, and no edge is short of real
tracks::

    Total          3702207        598924           16.18%             4 /  1 / 213
    [INFO GRT-9038] Overflow: 213 tracks on 208 gcell edges, 0 edges short of tracks.

Detailed routing of the top went from 3,179 violations after its first pass
to none after its sixth.

The partitions' registers, timed through the top's tree, are listed below
(pin arrival plus the partition's own mean).

=============  ===========  ============  ==========
Tile           Pin          Own latency   Registers
=============  ===========  ============  ==========
``u_chan0``    251.7 ps     227.9 ps      479.6 ps
``u_chan1``    252.3 ps     227.9 ps      480.2 ps
``u_chan2``    246.8 ps     227.9 ps      474.7 ps
``u_chan3``    252.7 ps     227.9 ps      480.6 ps
``u_sched``    245.7 ps     231.6 ps      477.3 ps
=============  ===========  ============  ==========

Flat timing of the three levels, on the final layouts, read::

    Corner Mode  Setup WNS        TNS  Ends Hold WNS  ... Insertion Skew setup Skew hold
    SS     func    -1068.9   -19292.2    45     32.6  ...     496.6       72.1      72.2
    SS     shift    4265.1        0.0     0     32.6  ...     496.6       72.1      72.2
    FF     func     -201.3     -851.8    12      9.1  ...     290.8       46.4      50.1

    Level    Kind   Clock   Pins Least early  Mean late Most late
    top      flop   clk     4444       403.3      474.4     496.6
    u_chan2  flop   clk     4285       397.8      468.5     485.6
    u_sched  flop   clk     4569       408.7      472.5     476.0

The largest insertion is 496.6 ps against 595 ps, and the skew between
registers joined by a path is 72.2 ps against 100 ps. The level means lie
between 468.5 and 476.0 ps. Hold is met in every mode at both corners. The
setup misses are the ``scan_in`` paths of section 4.

3. Runs that decided something
==============================

**Estimate against extraction.** The first routed channel read 219.0 ps
against the 230.8 ps that the tree step had estimated, and failed its
latency check. The tree step now aims off its target by the drop seen in the
first routed trees (12 ps up for the partitions, 3 ps down for the top). The
drop then varied from 5 to 18 ps from run to run, so after detailed routing a
trim swaps trunk buffers between LVT and RVT of the same size, which changes
no wire. Padding is RVT and the tree LVT, so the trim can move either way.

**Padding step.** One ``BUFx12`` between the port and the root added 22.8 ps
and took the channel past its aim (FLW-42). Each step now tries every padding
cell in a trial that is taken back, keeps the nearest, and trims sizes at the
end.

**SRAM clock pins.** Taking the SRAM clock pins off the net before the tree
and hanging each on the nearest register leaf afterwards was tried against
leaving them on the net, on the channel. The SRAM figures below are from the
tree step, the hold buffers from the tree step and the global route.

===================================  ===================  =========
Figure                               Off, then on a leaf  Left on
===================================  ===================  =========
SRAM clock pins against flip-flops   +8.4 ps              -2.6 ps
worst SRAM input hold before repair  -20.9 ps             -5.0 ps
SRAM inputs under the hold margin    264                  90
hold buffers, tree and global route  967 + 412            720 + 278
===================================  ===================  =========

The tree builder gives each SRAM a leaf of its own in the register tree and
balances it with the flip-flops, so the pins stay on the net.

**Scan output buffers.** Sign-off's ``electrical`` check failed on 8 of the
channel's 12 ``scan_out`` ports, which the last flip-flop of a chain drove
with no buffer, because placement buffers its ports while ``scan_out`` is
still tied low. Stitching now puts a buffer beside the last flip-flop. A
fixed ``BUFx2`` RVT cell took the channel's worst setup slack from +68.5 to
+35.1 ps, on ``scan_out`` (106 ps of slew at a scheduler port), so the
buffer is LVT and left to repair to size.

**Partition clock pins.** The tree builder balances the top's flip-flops
against the partitions' clock pins by the routed views' own insertion delay.
Left at that, the top's flip-flops read 493.2 ps, 13 ps past T, and the
tiles' registers 485.4 to 498.8 ps. Each partition pin is now padded to the
top's aim less the partition's mean latency, and trimmed after routing
against the top's routed mean. The table below shows the runs.

=============================  ==============  ==================
Run                            Top registers   Tile registers
=============================  ==============  ==================
tree builder alone             493.2 ps        485.4 to 498.8 ps
pins padded, no trim           481.0 ps        472.9 to 485.1 ps
pins padded and trimmed        474.4 ps        474.7 to 480.6 ps
=============================  ==============  ==================

4. Sign-off checks
==================

``signoff run --only`` ran on the final DEF and GDS of each level, from
scratch configurations under ``build/route/signoff`` that are the committed
ones with the routed files and, at the top, the routed views. Its results are
listed below.

===================  ======================  ======================  ========================
Check                ``mmc_chan``            ``mmc_sched``           ``mmc_top``
===================  ======================  ======================  ========================
placement, grid,     pass                    pass                    pass
macros
routing              pass (6 of 6)           pass (6 of 6)           pass (6 of 6)
parasitics           pass                    pass                    pass
electrical           pass                    pass                    fail: 40 PHY inputs
                                                                     reach a tile unbuffered
slack, every mode    pass, setup +15.1 ps,   pass, setup +26.3 ps,   fail: setup -1,019 ps in
and corner           hold +2.9 ps            hold +6.2 ps            ``func`` and ``bist``
clocks               pass                    pass                    pass
===================  ======================  ======================  ========================

The top's slack misses are 46 paths at SS from the west ``scan_in`` ports to
the far tiles' scan inputs, timed in one cycle at 445 ps of input delay in
the ``func`` and ``bist`` modes::

    fail setup/func/SS: -1.0189 ns (at least 0), scan_in[70] to u_chan3/scan_in[10];
      46 of 9850 endpoints miss, by 18.49 ns in all

The flow's SDC gives the scan inputs nine cycles, so the flow neither sees
nor repairs them, and 550 um of wire do not fit in one cycle. The 40 PHY
inputs have no buffer because ``hooks/feedthrough.tcl`` takes the port
buffers off ports wired straight to a tile: the top has no rows under the
tiles, and a buffer in the strip cost 25 ps on the PHY paths at placement.

An earlier scheduler layout failed ``slack`` in the ``func`` and ``bist``
modes by 4.7 ps, from ``scan_in[10]`` to a lane's first chain flip-flop. The
flow's SDC gives the scan inputs nine cycles for setup, so hold repair put
128 ps of buffers on that input, while those modes time it in one cycle at
864 ps of input delay. The final layout passes it.

5. Failed or not checked
========================

The flow's timing of the top misses setup by 96.8 ps, on the ``SE`` pins of
the APB slave's flip-flops only. ``scan_en`` is an input on ``clk``, and the
top's flow SDC bounds every path from ``clk`` to ``pclk`` to 1,111 ps with
``-ignore_clock_latency``. Its input delay counts from the registers' mean
arrival, so 445 ps of budget and 470 ps of tree leave 186 ps for the wire to
90 flip-flops in the west strip. A path delay exception outranks the
multicycle that the SDC gives the scan inputs, so repair cannot help. The
sign-off modes hold ``scan_en`` by case analysis and do not see these paths.

The top's ``scan_out`` ports on the west edge take the chains of all five
tiles. In one run that repair did not close, ``u_chan3``'s chains missed by
333 ps at global route, over some 550 um of wire at 40% of the clock. The
final run meets them by 28 ps in the top's own report, but they stay its
tightest ``clk`` paths with the PHY outputs of ``u_chan2`` and ``u_chan3``.

Not run: power, IR drop, DRC and LVS at any level, every function and logic
check, and an equivalence proof of the routed netlists. The top's IR sources
were written from its final DEF with ``bumps.py`` (36 VDD and 22 VSS bumps,
904 points; the westmost VDD pads cover one strap each) but not solved
on the routed top. The floorplan estimate of the IR-drop record, run again on
the present die and grid, reads 0.96% on VDD and 1.45% on VSS, against the
top's share of 2.2%.
Metal fill is not inserted (the platform has none), and ASAP7 has no antenna
rules. The latency trim's steps are 5 to 15 ps, so a level can still land
outside its 10 ps tolerance after a change, and the final step then fails.
