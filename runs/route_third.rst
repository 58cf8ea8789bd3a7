==================================================
Third pass: the top's repair cells and congestion
==================================================

1. Setting
==========

The third pass changed the flow, not the RTL, where the record "Top cells
by purpose" (``top_cells``) had found the causes of the top's added cells,
and added the ECO stage (record "ECO stage"). Each change was first run
from synthesis to the ECO stage in a scratch copy of the build (the top and
both partitions, about eight minutes at 4 threads) and judged there at global
route and on the final report. The figures of section 4 come from the clean
build of ``make signoff`` at commit ``33bb48e`` (record "Third whole sign-off
run"). Overflow is given as the router reports it against its adjusted
capacity (25% of every layer held back), once after the first global route
and once after the repairs on global routes were routed again, which is the
route that detailed routing starts from (``grt_overflow_repaired``).

2. Causes and fixes
===================

**Crosstalk cures.** The router's repair buffered nets into and over the
hardened tiles against crosstalk, which neither sign-off nor the
specification asks for: 8,249 buffers in one repair on global routes, on
6,253 nets, and the cutting of 1,416 long nets. The cures are now off at
every level (``tools/layout.tcl``). The top's own cells fell from 26,176 to
17,765, its hold buffers from 3,485 to 2,454, and the overflow after repair
from 147 to 113 tracks. The partitions had two such buffers between them.

**Scan chains across clock gates.** Neighbouring flip-flops behind
different clock gates saw 19.5 ps of skew at FF on every shift path, and
hold repair put 2,624 buffers on the top's shift paths alone. The stitcher
now keeps the flip-flops of one gate together in a chain, groups ordered by
their mean height along the chain's strip. The top's hold buffers fell to
834, the channel's from 1,358 to 946.

**Hold padding past the margin.** The router's hold repair keeps more in
hand than the flow's 10 ps margin: at the top it went on from 818 to 2,304
buffers after every endpoint met 10 ps. Its repair calls now pad no
endpoint that meets the margin (``tools/layout.tcl``). On the partitions'
output paths into the top's registers, which met hold by 9.7 ps at worst
without a buffer, 751 buffers had stood.

**Port buffers.** With the cures off, timing-driven placement turned the
buffers of the top's long scan ports into inverter pairs, and 45
``scan_in`` and 12 ``scan_out`` ports met an inverter, where sign-off wants a
buffer at every port. Port buffers now go in before placement
(``flow/hooks/port_buffers.tcl``) and are kept through repair together with
the net to their port, and the stitcher gives every ``scan_in`` and
``scan_out`` that it connects a kept buffer beside the port. A first version
put the ``scan_out`` buffer beside the chain's last flip-flop; it then drove
the whole wire to the west edge and the ECO stage found nine slew misses of
up to 591 ps against 320 ps, which it could not repair on a kept cell. A
second version kept the buffers but not their port nets, and repair put an
inverter pair in front of 14 of them.

**Clock padding.** The partition clock pins at the top are padded with one
buffer each, which adds 12 to 24 ps. With RVT sizes alone, ``u_chan0``
ended 10.3 ps over its target after the tree, and its registers 491.3 ps
against 480 +- 10. The padding now takes LVT sizes too; in the scratch run
the five pins landed within 1.5 ps of their target after the tree and
within 2.4 ps after routing. (An earlier attempt with LVT candidates, in
record "Second pass of every level to GDS", had failed through a trunk swap
that the trim no longer makes.)

3. Overflow of the top's global route
=====================================

The overflow lies on horizontal gcell edges (M4 first, then M2 and M6) in
the north strip, between y = 108 and 123 um, spread over its whole length.
There the horizontal guides of M2, M4 and M6 fill 20 to 25 of the 22 to 26
tracks of each gcell edge that the router allows, in the rows without an M6
strap; the rows with one carry about 15. The strip's horizontal wire is
about 320 mm against about 510 mm of adjusted capacity. Half of it lies on
the nets of repeater chains: the stream data that the distributor sends to
all four channel slices (25 mm), the read data of ``u_chan0`` and ``u_chan1``
into the collector above ``u_chan2`` (35 mm), the scan ports on the west
edge and the scheduler's commands to the channels. Those follow from the
data flow of the frozen RTL and the pins of the specification.

The attempts below were each judged at global route on the top, the others
left as they were.

======  ===============================================  =====  ========  =========  ===========================
Run     Change                                           First  Repaired  Own cells  Taken
======  ===============================================  =====  ========  =========  ===========================
base    second pass, commit b69e03b                      100    147       26,176     -
1       crosstalk cures off                              164    113       17,765     yes
1a      1 with placement density 0.24 for 0.30           213    72        -          no: 2,104 hold buffers at
                                                                                     global route against 1,448
1b      1 with the router's reserve at 10% on M4 to M7   -      20        -          no: it changes the measure,
                                                                                     not the demand
2       1 with chains by clock gate and port buffers     93     73        16,239     yes
        kept after placement
3       2 with hold padding ended, port buffers from     25 to  31 to     15,668 to  yes
        before placement, scan port buffers, LVT         128    100       15,921
        padding (five runs)
3a      3 with the router's reserve at 15% on M4 to M7   -      31        -          no, as 1b
final   ``make signoff`` at ``33bb48e``                  128    100       15,921     -
======  ===============================================  =====  ========  =========  ===========================

Runs of step 3 that differed only in where a port buffer stood or in the
nets that repair could touch ended between 31 and 100 tracks, so the
overflow varies by some 70 tracks with small changes to placement. No gcell
edge was ever short of real tracks, and detailed routing ended with no
violation on every run. Even with the router's reserve cut to 15% or 10% on
M4 to M7, 20 to 31 tracks remained, on M2, M4 and M6 alike. The overflow
therefore follows from the strip's height (20.52 um) against the horizontal
wire that the top's data flow needs, not from a setting.

Three attempts at the cause were made and are kept: the crosstalk cures off
(8,249 buffers fewer), hold repair at its cause (from 3,485 hold buffers to
722) and the port buffers kept. The repaired overflow of the final layout, which keeps every port buffer,
is 100 tracks, and the best of the runs of step 3 was 31. A route without overflow
needs more horizontal tracks in the strip: a taller strip at the same die
area, with gaps between the tiles narrower than 9.936 um, changes the
outline stated at RTL freeze, and was not tried.

4. Results
==========

The figures below come from each level's final report after the ECO stage
(``build/LEVEL/eco/report.log``), late-derated at SS for setup and latency
and at FF for hold, with each level's flow SDC. The sign-off figures of every
mode are in record "Third whole sign-off run".

=================================  ================  =================  =================
Figure                             ``mmc_chan``      ``mmc_sched``      ``mmc_top``
=================================  ================  =================  =================
cells synthesized                  17,241            19,866             11,620
cells routed, no fillers or taps   18,925            21,786             15,921 (own)
hold buffers                       547               465                722
cells with SLVT                    0                 0                  0
cell area with macros (um2)        6,161             6,561              57,631 (tiles in)
utilization                        60%               58%                80% (tiles in)
worst setup slack at SS            +29.4 ps          +37.3 ps           +45.0 ps
worst hold slack at FF             +7.8 ps           +6.8 ps            +0.5 ps
overflow, first and repaired       12 and 12         4 and 1            128 and 100
router violations                  0                 0                  0
mean flip-flop latency             226.8 ps          226.0 ps           475.9 ps
longest scan chain                 358               381                404
=================================  ================  =================  =================

Over all levels, with the channel four times, the layout holds 113,407
cells (fillers and taps aside), 7% under the 122,000 of the requirements,
against 127,021 on the second pass. The partitions' registers, timed
through the top's tree, arrive at 474.6 to 478.3 ps (pin arrival plus the
partition's own mean, against 480 +- 10 ps).

The top's own cells are listed below by purpose, from ``make added-cells``
on the final database (record "Top cells by purpose" for the second pass).

==================================  ===========  ===========  =================
Class                               Second pass  Third pass   Third pass (um2)
==================================  ===========  ===========  =================
synthesis logic                     11,537       11,562       2,387.6
design-rule repair at global route  6,984        23           1.7
hold buffers                        3,485        722          58.2
timing-driven placement buffers     1,991        1,567        129.0
scan input and output repeaters     1,083        521          64.8
setup repeaters and rebuilt logic   312          632          54.4
clock tree and padding              361          346          79.9
port buffers and scan port cells    339          470          41.1
other                               84           78           5.8
all, taps aside                     26,176       15,921       2,822.7
==================================  ===========  ===========  =================

The second pass's areas are in record "Top cells by purpose" (3,781.1 um2
in all).

Of the 722 hold buffers, 436 lie on the stream and APB input paths, whose
minimum input delay of 0 is measured from the mean clock arrival while
capture is late-derated (up to 60 ps needed), and 243 on the top's own
shift paths, where chains still pass from one clock gate to the next.

5. Not run
==========

The scratch runs of section 3 went to the ECO stage but not through
sign-off. The router's reserve was changed only for the global route of
runs 1b and 3a.
