==================================================
Second pass of every level to GDS
==================================================

1. Setting
==========

The second pass took every level from synthesis to GDS again with ``make
views-mmc_chan``, ``make views-mmc_sched`` and ``make final-mmc_top``, after
the changes of section 3, each at 4 threads. A partition took about two
minutes from synthesis to its routed views, the top about three. Figures are
late-derated at the slow corner (SS) for setup and latency and at the fast
corner (FF) for hold, on extracted wires, with each level's flow SDC, from
the final report of each level (``build/LEVEL/final/report.log``). SRAM paths
rest on the macros' typical-only views with a 10% derate, so they are
estimates. The commits are those of the run table; the last layout change is
``Top clock: RVT padding only again`` (``b69e03b``).

2. Results
==========

=================================  ================  =================  =================
Figure                             ``mmc_chan``      ``mmc_sched``      ``mmc_top``
=================================  ================  =================  =================
cells, fillers and taps aside      19,729            21,929             26,181 (5 tiles)
cells with SLVT                    0                 0                  0
cell area with macros (um2)        6,222             6,560              58,589
utilization                        60%               58%                82% (tiles in)
die (um)                           103.68 x 103.68   113.616 x 103.68   582.336 x 130.68
worst setup slack at SS            +29.3 ps          +42.0 ps           +35.2 ps
total negative setup slack         0                 0                  0
worst hold slack at FF             +8.9 ps           +1.3 ps            +8.3 ps
global route overflow (tracks)     16                3                  100
router violations                  0                 0                  0
mean flip-flop latency             226.5 ps          230.8 ps           474.5 ps
flip-flop latency range            208.5 to 241.5    227.2 to 235.6     460.3 to 486.5
=================================  ================  =================  =================

Over all levels, with the channel four times, the layout holds 127,021 cells
(fillers and taps aside), 4% over the 122,000 of the requirements. The top's
own cells are 11,596 synthesized and 26,176 placed and routed: repair,
hold buffers and the repeaters of the scan inputs to the far tiles doubled
them. The top's overflow of 100 tracks lies on 100 gcell edges against the
router's adjusted capacity; no edge is short of tracks.

The partitions' registers, timed through the top's tree, arrive as below
(pin arrival plus the partition's own mean, against 480 +- 10 ps).

=============  ===========  ============  ==========
Tile           Pin          Own latency   Registers
=============  ===========  ============  ==========
``u_chan0``    249.9 ps     226.5 ps      476.4 ps
``u_chan1``    259.7 ps     226.5 ps      486.2 ps
``u_chan2``    248.0 ps     226.5 ps      474.5 ps
``u_chan3``    256.1 ps     226.5 ps      482.6 ps
``u_sched``    247.5 ps     230.8 ps      478.3 ps
=============  ===========  ============  ==========

3. Runs that decided something
==============================

**Partition IR drop.** The partitions' own drop, 0.41% and 1.05% against
0.3%, led to a clock gate on the 64x28 macros and to M5 straps of 0.216 um at
a pitch of 2.16 um (record "Partition IR drop").

**Scan inputs in one cycle.** The flow SDC gave ``scan_in*`` nine cycles,
sign-off one, so the top's scan inputs to the far tiles went unbuffered and
missed setup by up to 1,019 ps in ``func`` and ``bist``. The flow now times
them in one cycle; only ``test_mode`` and ``scan_en``, which every sign-off
mode holds constant, keep the shift period.

**PHY port buffers.** Sign-off's ``electrical`` check wants a buffer at each
port. The top's cells stood only in the north strip, and a hook took the
buffers of the PHY ports out. A south strip of one block step (2.16 um) now
runs under the tiles, four of its rows clear of the tiles' halo, and every
port keeps its buffer. The die grew from 128.52 to 130.68 um in height.

**Clock padding.** One padding buffer adds 15 to 20 ps. The channel's tree,
at 231.3 ps against an aim of 242, got one, reached 249.8 ps and 252.2 ps
after repair, and failed the tree step's check (FLW-42). A buffer is now
added only while the tree is outside the tolerance or when it lands within
half of it, and the tree step allows one flavour swap (5 ps) beyond the
tolerance, which the trim after routing takes back. With the south strip the
top's routed tree landed 14 ps earlier than its estimate, and its tree step
aims that much higher.

**Scan chain 0 on pclk.** The stitcher's order of clock domains followed the
order of the cells. Domains now take their chains smallest first, so the APB
registers always form chain 0, and the top's SDC times ``scan_in[0]`` and
``scan_out[0]`` against ``pclk``. Timed against ``clk``, ``scan_in[0]`` met
the APB registers through the bound between the clocks and missed setup by
15.8 ps in sign-off::

    fail setup/func/SS: -0.015849 ns (at least 0), scan_in[0] to u_apb_slave.req_addr[7]$_DFFE_PP_/SI

**Via cells of the partitions' GDS.** Sign-off's LVS of the top failed with
``mmc_sched is not drawn as in its library``. The top's GDS merge adds the
shapes of cells that share a name, and via cells are named by their layers,
cut array and size but not by every enclosure, so the scheduler's cell in
the top's GDS carried a 2 nm M5 sliver at each macro pin (an XOR of the two
GDS files on M5: 161,920 database units squared, nothing on other layers). A
partition's via cells now carry its name (``flow/gds_prefix.py``), and the
XOR of each partition against its cell in the top is empty on every layer.

**Scan outputs.** The four-state check on the final netlists found every
``scan_out`` unknown after reset, because a port showed the last flip-flop of
its chain, which may hold no reset, where the RTL ties it low. Stitching put
an AND with ``scan_en`` in front of each port; sign-off's ``electrical`` then
found 12 channel ports meeting that gate with no buffer, so a buffer follows
the gate. The four-state check now passes on every level's final netlist.

**Top congestion.** The top's global route overflowed by 736 and then 4,209
tracks on two runs that differed only in the partitions' views, all
horizontal (M2, M4, M6), in the strip between x = 200 and 240 um over its
whole height, on nets of the top's own logic. A cell count by 20 x 5 um bins
of the placed top showed the logic packed between x = 140 and 460 um at the
target density of 0.55, and both ends of the strip nearly empty, though the
strip holds 23% cells. Placed at 0.40 the global route overflowed by 354
tracks, at 0.30 by 67 with no gcell edge short of tracks (7% more wire,
420,950 um), and the routed top met setup by 14.6 ps. Later runs at 0.30
read 92 to 242 tracks, never with an edge short of tracks.

**Top IR drop.** The top's first whole sign-off run, with each partition
at its own run's power (33.5 mW a channel, 40.2 mW the scheduler, against
the plan's 23 and 27), read 2.49% VDD against the top's 2.2%, at the
scheduler (record "Second whole sign-off runs"). The M7 and M8 straps were
made denser (section 3 of that record), and the top was routed again.

**Partition clock pins.** With the new grid, u_chan3 and then u_sched ended
0.8 ps past 480 +- 10 ps: one RVT padding buffer in front of a pin added 20
to 24 ps, and the pins moved 8 to 14 ps earlier when routed, where the top's
registers moved 16. The pins now aim at a route shift of their own (11 ps),
try three places between the pin and its driver, and take a buffer only as
the root does. LVT padding candidates were tried too and taken back: the
trim after routing could then no longer take delay out of a pin, and a
trunk swap left all five tiles 10.4 to 17.9 ps past the band. The tiles'
registers now lie between 474.5 and 486.2 ps.

**Scan outputs at the top.** A setup margin of 25 ps in the top's repairs,
tried for three test ports that ended 11 to 17 ps short, gave -176.8 ps on
the scan outputs of the far chains and tiles and was taken back. Those ports
leave through an AND with ``scan_en`` and change only in shift, which every
sign-off mode but shift holds constant, so the top's flow SDC gives them the
shift period, as it does the scan controls. The partitions' scan outputs
were given the shift period at first too, and sign-off then found
``u_chan3/scan_out[10]`` to ``scan_out[70]`` 743 ps short in ``func``: their
AND gates lie inside the partitions, whose timing views keep the path from
the clock to ``scan_out`` whatever ``scan_en`` holds, so they keep one
cycle. The routed top then met setup by 35.2 ps and hold by 8.3 ps.

4. Own scripts on the final layouts
===================================

Flat timing (``make flat-timing``) read every level's final netlist and
extracted parasitics, each channel copy by ``read_spef -path``::

    Corner Mode  Setup WNS  TNS  Ends Hold WNS  TNS  Ends  ... Insertion Skew setup Skew hold
    SS     func       38.0  0.0     0     26.6  0.0     0  ...     495.3       77.5      74.0
    SS     shift    4861.4  0.0     0     26.6  0.0     0  ...     495.3       77.5      74.0
    FF     func      288.5  0.0     0      8.3  0.0     0  ...     294.1       46.1      44.8
    FLAT_TIMING PASS (6 of 6 sessions, 0 targets missed, 0 faults)

The largest insertion is 495.3 ps against 595 ps, and the skew between
registers joined by a path 77.5 ps against 100 ps. The level means lie
between 471.4 and 480.3 ps. Hold is met by 8.3 ps at FF.

The clock arrival at every register and macro clock pin, by level, is listed
below in ps, late-derated in ``func`` at both corners. ``make flat-timing``
was run again at commit ``02bc246`` on a copy of the same final databases and
gave the same summary line for line; the FF columns are taken from that run's
``build/ftiming/flat/FF.func/latency.rpt``.

========  ======  =====  =====  ========  =========  =========  ========  =========  =========
Level     Kind    Clock  Pins   SS least  SS mean    SS most    FF least  FF mean    FF most
                                early     late       late       early     late       late
========  ======  =====  =====  ========  =========  =========  ========  =========  =========
top       flop    pclk   89     195.4     223.7      227.6      113.4     131.5      138.1
top       flop    clk    4,444  405.0     474.5      486.5      239.1     282.1      294.1
u_chan0   flop    clk    4,285  391.0     471.4      486.3      229.3     275.1      284.5
u_chan0   macro   clk    4      398.9     468.1      477.4      234.0     275.9      285.9
u_chan1   flop    clk    4,285  399.3     480.3      495.3      235.6     282.0      291.5
u_chan1   macro   clk    4      407.2     477.1      486.4      240.3     282.8      292.8
u_chan2   flop    clk    4,285  393.1     473.5      488.4      231.9     277.9      287.4
u_chan2   macro   clk    4      400.9     470.2      479.5      236.6     278.7      288.7
u_chan3   flop    clk    4,285  396.2     477.2      492.2      235.1     281.5      291.0
u_chan3   macro   clk    4      404.1     474.0      483.3      239.8     282.3      292.3
u_sched   flop    clk    4,569  414.0     475.8      480.6      243.0     279.2      283.8
u_sched   macro   clk    8      420.8     483.5      489.1      246.2     281.4      283.1
========  ======  =====  =====  ========  =========  =========  ========  =========  =========

The macro-pin report (``make macro-pins-mmc_chan macro-pins-mmc_sched``, R10)
found every path into a macro's address, data or enable pin to be a register
and the collar mux, with worst slacks of +338.8 ps (channel, 1,184 paths) and
+320.4 ps (scheduler, 1,756 paths) in ``func`` and ``bist``.

The scan shift (``make scan-shift``) passed through every chain of every
level on the final netlists (550, 573 and 596 shifts at 10 ns), and again at
commit ``02bc246`` on the copy named above. The chain lengths it read are
listed below. Every scan flip-flop passes its data inverted, so a chain of
an odd number of flip-flops inverts and one of an even number does not.

The chains are numbered within each level.

==========  =======  =====  ======================================  ================
Level       Chains   Clock  Flip-flops                              Inverting
==========  =======  =====  ======================================  ================
mmc_top     0        pclk   84                                      none
mmc_top     1 to 11  clk    403 in 1, 3, 5, 7 and 9, 404 in others  1, 3, 5, 7, 9
mmc_sched   0 to 11  clk    380 in 0, 4 and 8, 381 in others        all but 0, 4, 8
mmc_chan    0 to 11  clk    357 in 0 to 10, 358 in 11               0 to 10
==========  =======  =====  ======================================  ================

The four-state reset check (``make reset-x-final``) passed on every level's
final netlist. The scan shift script was seen to fail on a netlist whose
``scan_out`` gate took a data net in place of ``scan_en`` (chain 3 reaches
nothing).
