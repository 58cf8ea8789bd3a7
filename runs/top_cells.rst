=====================
Top cells by purpose
=====================

1. Setting
==========

The top level ``mmc_top`` synthesizes to 11,596 cells and ends routed with
26,176 cells of its own (27,208 with its taps and end caps), against the
plan's 12,000. This record finds where the difference comes from. It reads
the routed top of the second pass (run "route final", record
``route_second``, last layout change ``b69e03b``), as it stands in the build,
and changes no part of the flow.

``make added-cells`` (``flow/cells.mk``, commit ``55c3ca4``) ran in 20 s at 4
threads. It lists the instances of twelve stage databases
(``flow/stage_cells.tcl``), times the final database with the flow SDC, the
partitions' routed WC and BC views and the extracted SPEF at both corners
(``flow/added_paths.tcl``, loaded as the final report loads it), and classes
and groups the cells (``flow/added_cells.py``). Its report is
``build/mmc_top/cells/report.txt``. The tables below are copied from it and
shortened.

Nine trials then ran the top again from the saved floorplan database to global
route, each in a scratch folder (``build/mmc_top/cells_trials/``) at 4
threads in 1.5 to 3 minutes, with settings given on the flow's command line
and hook copies kept outside the repository. Section 8 lists them.

2. Cells by purpose
===================

Each cell of the final database takes the first class below that fits. A
cell whose name is in the synthesized netlist is synthesis logic. Other cells
are classed by the name that the layout step gave them and by the stage in
which that name first appears. A repeater of the repair steps whose buffer
tree starts at a ``scan_in`` port or reaches a ``scan_out`` port counts as
a scan repeater.

====================================  ======  ========  =======  ======
Class                                 Cells   Area um2  Cells %  Area %
====================================  ======  ========  =======  ======
synthesis logic                       11,537    2379.6    42.4%   62.4%
ties                                      20       0.9     0.1%    0.0%
port buffers                             323      27.7     1.2%    0.7%
scan AND gates                            12       1.0     0.0%    0.0%
scan output buffers                        4       0.4     0.0%    0.0%
hold buffers                           3,485     280.0    12.8%    7.3%
scan input repeaters                     520      93.8     1.9%    2.5%
scan output repeaters                    563      94.6     2.1%    2.5%
timing-driven placement buffers        1,991     172.7     7.3%    4.5%
design-rule repair at placement           64       5.8     0.2%    0.2%
design-rule repair at global route     6,984     609.8    25.7%   16.0%
setup repeaters                          265      27.2     1.0%    0.7%
setup logic rebuilt                       47       4.1     0.2%    0.1%
clock tree buffers                       356      83.0     1.3%    2.2%
clock latency padding                      5       0.6     0.0%    0.0%
tap cells                                880      25.7     3.2%    0.7%
end caps                                 152       4.4     0.6%    0.1%
own cells                             27,208    3811.2   100.0%  100.0%
fillers (apart)                       15,835     329.2        -       -
decaps (apart)                        32,222    7516.6        -       -
partitions (apart)                         5   54777.9        -       -
====================================  ======  ========  =======  ======

Of the 11,596 synthesized cells, 11,537 reach the final database. The
floorplan swaps 4,523 flip-flops for scan flip-flops, most of the 331 um2
that its stage adds, and repair resizes or changes the threshold voltage of
967 others. The layout removes 59.

3. Cells by stage
=================

The own cells after each stage database are listed below, with the cells
added and removed and those that changed master.

=====================  =====================================================  ======  =======  =======  =========  ========
Stage                  Steps                                                  Added   Removed  Resized  Own cells  Area um2
=====================  =====================================================  ======  =======  =======  =========  ========
1_synth                netlist read                                                -        -        -     11,596    2047.1
2_1_floorplan          ties, scan flip-flops, setup sizing                        36        2    4,523     11,630    2378.3
2_3_floorplan_tapcell  taps and end caps                                       1,032        0        0     12,662    2408.4
3_3_place_gp           port buffers, scan stitching, timing-driven buffering   3,152       24      629     15,790    2699.0
3_4_place_resized      design-rule repair                                        325        4       89     16,111    2721.5
3_5_place_dp           detailed placement, setup repair                          253      499    1,555     15,865    2703.9
4_1_cts                clock tree, latency padding, setup and hold repair      1,596       75      715     17,386    2888.1
5_1_grt                design-rule, setup and hold repair on global routes    10,120      298    3,143     27,208    3811.2
5_2_route to 6_final   detailed route, fill, clock trim                            0        0        5     27,208    3811.2
=====================  =====================================================  ======  =======  =======  =========  ========

The global-route stage alone adds 10,120 cells, more than all earlier layout
steps together. The surviving cells of each class came in as follows (stage
columns by their number).

==================================  ======  ===  =====  =====  ===  ===  =====  ======
Class                               1       2_1  2_3    3_3    3_4  3_5  4_1    5_1
==================================  ======  ===  =====  =====  ===  ===  =====  ======
synthesis logic                     11,537    -      -      -    -    -      -       -
ties                                     -   20      -      -    -    -      -       -
port buffers                             -    -      -    323    -    -      -       -
scan AND gates and output buffers        -    -      -     16    -    -      -       -
hold buffers                             -    -      -      -    -    -  1,181   2,304
scan input repeaters                     -    -      -    125   62    9     14     310
scan output repeaters                    -    -      -     65   56   25     10     407
timing-driven placement buffers          -    -      -  1,991    -    -      -       -
design-rule repair                       -    -      -      -   64    -      -   6,984
setup repeaters and rebuilt logic        -    -      -      -    -  178     19     115
clock tree and latency padding           -    -      -      -    -    -    361       -
tap cells and end caps                   -    -  1,032      -    -    -      -       -
==================================  ======  ===  =====  =====  ===  ===  =====  ======

4. Repeaters by net
===================

Every added repeater was traced back through other repeaters to its driver
and on to the loads that are not repeaters. The groups name the driver and
the farthest kind of load (a partition pin before a port before top logic).
The span is the half perimeter of the box around driver and loads. The
largest groups are listed below.

====================================  =========  =====  =====  =====  =====  =====  ======  =======  ==========
Driver to loads                       Placement  Rules  Setup  Scan   Hold   Ports  All     Span um  Longest um
====================================  =========  =====  =====  =====  =====  =====  ======  =======  ==========
register QN to top logic                    420  2,563      9      0  2,626      0   5,618       33         516
logic Y to top logic                        483  1,604     44      0    175      0   2,306      133         469
channel stream to top logic                 463  1,031     18      0    216      0   1,728      247         452
scheduler command to channel command        165    447     96      0      0      0     708      140         207
test port to top logic                      183    283     59      0      0      0     525      380         601
stream port to top logic                      0      0      0      0    435     67     502        7          51
scan port to channel scan                     0      0      0    359      0     25     384      380         562
channel command to scheduler command         91    259      2      0      0      0     352      141         204
channel scan to scan port                     0      0      0    319      1      2     322      386         545
logic Y to scan port                          0      0      0    155      0      0     155      444         613
other groups                                186    861     37    250     32    229   1,595        -           -
all                                       1,991  7,048    265  1,083  3,485    323  14,195      129         617
====================================  =========  =====  =====  =====  =====  =====  ======  =======  ==========

The design-rule repair sits mostly on short nets of the north strip (2,563
on register outputs with a mean span of 33 um), not on long ones. Of the
7,775 buffers that the flow names for slew repair, 4,407 stand in the lowest
8 um of the strip, next to the tiles' top edge at y = 108 um.

5. Hold buffers
===============

Every endpoint's worst hold path at BC was traced, and each hold buffer is
counted once, with the endpoint whose path needs it most. "Slack w/o" is the
slack less the delay of the hold buffers on the path, so it ignores the load
that a removed buffer would hand back. "Need" is the most that one endpoint
of the group needs to reach the flow's hold margin of 10 ps. Launch is the
early clock arrival at the launching register (at a partition output its
clock pin, at a port the port's reference), capture the late arrival at the
capturing pin, CRPR the pessimism removed and Hold the check's own time. At
a partition input that time is the view's, which includes the partition's
own tree. Times are in ps. "At tree" counts the buffers that the clock-tree
stage put in.

================================  =====  =======  =======  =====  =========  =========  =====  ======  =======  ====  ====  ========
Group                             Ends   Buffers  At tree  Delay  Slack w/o  Worst w/o  Need   Launch  Capture  CRPR  Hold  Data w/o
================================  =====  =======  =======  =====  =========  =========  =====  ======  =======  ====  ====  ========
scan shift, top to top            1,288    2,624      903   30.1        7.3      -23.2   33.2   246.0    281.1  15.7   8.3      42.8
port paths                          113      488      277   62.6       -7.4      -46.3   56.3   218.7    252.8   1.6  11.9      45.0
partition output to top register    183      324        1   27.1       51.7       14.2   -4.2   132.4    280.7  12.0   4.8     200.8
top to top                           29       48        0   21.6       44.6       13.6   -3.6   249.8    288.5  16.3   7.2      82.2
scan ports and partition chains       1        1        0   13.2       51.9       51.9  -41.9   131.1    282.8   8.4   0.0     203.2
================================  =====  =======  =======  =====  =========  =========  =====  ======  =======  ====  ====  ========

By the ends of the path, three groups hold 94% of the buffers.

================================  =====  =======  =======  =====  =========  =========  =====  ======  =======  ====  ====  ========
Group                             Ends   Buffers  At tree  Delay  Slack w/o  Worst w/o  Need   Launch  Capture  CRPR  Hold  Data w/o
================================  =====  =======  =======  =====  =========  =========  =====  ======  =======  ====  ====  ========
register QN to register SI        1,288    2,624      903   30.1        7.3      -23.2   33.2   246.0    281.1  15.7   8.3      42.8
stream port to register D            72      444      277   88.9      -31.3      -46.3   56.3   248.8    280.7   0.0   8.0      16.6
channel stream to register D        115      219        1   31.0       38.6       14.2   -4.2   133.8    281.2  12.1   3.0     185.0
scheduler control to register D      60       90        0   20.1       74.9       26.8  -16.8   130.1    279.8  11.8   7.9     228.7
register QN to register D            29       48        0   21.6       44.6       13.6   -3.6   249.8    288.5  16.3   7.2      82.2
others                               50       60        0      -          -          -      -       -        -     -     -         -
================================  =====  =======  =======  =====  =========  =========  =====  ======  =======  ====  ====  ========

All endpoints, with hold buffers or without, group as follows. No path from
a top register into a partition carries a hold buffer. At BC the
partitions' clock pins take the clock at 149.4 ps (late) and the top's
registers at 250.1 ps (early), and the views' hold of 80.2 ps leaves those
paths 56.4 ps of slack at worst.

================================  =====  ========  ===========  =========  ======  =======  ====  ====
Group                             Ends   Buffered  Worst slack  Worst w/o  Launch  Capture  CRPR  Hold
================================  =====  ========  ===========  =========  ======  =======  ====  ====
port paths                        4,814       118         20.7      -46.3   251.1    278.3   0.4   6.5
scan shift, top to top            4,511     1,289          8.3      -23.2   245.8    279.3  24.0   6.9
top to top                        2,276        29         20.4       13.6   247.2    278.4  24.1   4.9
partition output to top register  2,191       592         49.8       14.2   134.2    280.1  10.0   0.7
top register to partition input     515         0         56.4       56.4   250.1    149.4   9.9  80.2
scan ports and partition chains     144         1         46.1       46.1   202.0    225.4   4.5  37.9
partition to partition              144         0        115.8      115.8   131.3    149.9   6.3  83.7
================================  =====  ========  ===========  =========  ======  =======  ====  ====

Between two top registers, the buffers follow how much of the clock tree
the two registers share. "Skew seen" is capture less launch less CRPR.

===================  =====  =======  ==============  ====  =========  ========  =====
Clock branch         Ends   Buffers  Capture-launch  CRPR  Skew seen  Data w/o  Need
===================  =====  =======  ==============  ====  =========  ========  =====
other clock gate     1,258    2,591            35.0  15.5       19.5      43.0    2.6
ungated, other leaf     48       66            39.0  16.9       22.1      56.7   -6.9
same leaf net           11       15            33.3  33.3        0.0      63.5  -37.8
===================  =====  =======  ==============  ====  =========  ========  =====

Without its buffers, the path of 1,621 hold buffers would miss hold, that of
758 would meet it by less than the 10 ps margin (225 by under 5 ps), and that
of 1,106 would meet the margin as well.

6. Setup repeaters and placement buffers
========================================

The setup repeaters, the rebuilt logic and the buffers of timing-driven
placement were grouped by the worst setup path at WC through them. 2,273 of
2,303 lie on a timed path; the other 30 drive channel ``cpl_status`` bits
that the channel view gives no arc.

================================  ====  =========  =====  =======  ======  =========
Group                             Ends  Placement  Setup  Rebuilt  Slack   Length um
================================  ====  =========  =====  =======  ======  =========
top to top                         499        851     53       47   108.4        124
partition output to top register   217        479     21        0   126.3        235
port paths                         204        267     80        0   113.3        297
partition to partition             140        226     98        0   112.5        134
top register to partition input     99         95      7        0   324.4         78
scan ports and partition chains      9         37      6        0  3912.4         19
scan shift, top to top               6          6      0        0   853.8         31
================================  ====  =========  =====  =======  ======  =========

The largest are the channels' ``rd_data`` into the collector (200 endpoints,
460 placement buffers, 243 um apart on average), the scheduler's commands
into the channels (102 endpoints, 261 cells) and ``scan_en`` into the
registers' ``SE`` pins (130 endpoints, 207 cells, 369 um).

7. Causes
=========

**Edge repair near the tiles (6,984 cells).** The layout tool's design-rule
repair on global routes also sharpens edges on nets that it takes to run
into or over hardened blocks, and cuts long nets. At this run it counted
6,253 and 1,416 such nets and put in 8,249 buffers. No limit asks for this.
Sign-off's electrical check takes Liberty's and the SDC's slew, capacitance
and fanout, which the same repair meets with 93 buffers when the cure is off
(trial B). ``tools/README.rst`` names the setting.

**Scan chains across clock gates (2,624 cells).** The stitcher orders each
chain by place, so neighbours in a chain often hang under different clock
gates (1,258 of 1,288 buffered shift endpoints). Their common clock path ends
above the gates, the 5% derate acts on the rest, and the shift path from
``QN`` to ``SI`` has only 43 ps of data delay against 19.5 ps of skew seen,
8.3 ps of hold, 8 ps of uncertainty and 10 ps of margin. Neighbours on one
leaf net see no skew and need none.

**Hold padding past the margin (1,106 cells).** Hold repair on global
routes found 297 endpoints under its margin. After 818 buffers none was
left, with the worst at +12.5 ps, and it went on to 2,304 buffers with that
figure unchanged. The final analysis finds 1,106 buffers whose paths meet the
margin without them. Among them are all 324 on paths from the partitions'
outputs to top registers (14.2 ps at worst without them), all but one put in
on global routes.

**Stream input budget (444 cells).** The stream inputs' minimum delay of
0 ps counts from the mean clock arrival at BC (248.8 ps), while the capturing
registers take the late-derated arrival (280.7 ps) and no pessimism is
removed between the two. The 72 inputs need up to 56 ps and carry 89 ps
on average, in six buffers each. The port budget is the specification's and
stays.

**Scan ports on the west edge (1,083 cells and the setup limit).** The 72
``scan_in`` and 72 ``scan_out`` ports sit on the west edge, and the partitions'
chains end in tiles up to 580 um away, so their nets span 380 um on average
and up to 617 um. The flow times ``scan_in`` in one core cycle after its 40%
input delay, because sign-off's functional and BIST modes time the
partitions' views, whose scan arcs do not see ``scan_en``. With the edge
repair off, those paths to ``u_chan3`` miss setup at global route by up to
10.3 ps (trial B).

**Placement density 0.30 (wire).** At 0.30 the strip's logic spreads over
the whole 582 um. The collector's four slices sit between x = 360 and 540 um
(medians 442 to 455 um), over ``u_chan2`` and ``u_chan3``, so the ``rd_data``
of ``u_chan0`` and ``u_chan1`` crosses up to 430 um, and the channels'
stream nets carry 1,728 repeaters with a mean span of 247 um. The
distributor's slices, by contrast, stand over their own channels.

**BIST bus (about 250 cells).** The BIST controller's registers stand near
the tiles that they drive. About 250 repeaters lie on nets from or to the
BIST bus, with setup slack of 254 ps or more.

**Clock arrival at BC.** The clock plan holds at the fast corner too. Flat
timing of the second pass at FF (run "flat final") puts the top's registers
at a mean late arrival of 282.1 ps and the partitions' at 275.1 to 282.0 ps.
The hold buffers of the top come from the causes above, not from a
difference between the levels' trees.

8. Trials
=========

Each trial ran the flow from the saved ``2_floorplan`` database through
placement, clock tree and global route, with the settings of the trials
above it and one more. The counts are own cells without taps, as the final
database gives them in the base run. Setup and hold are the repair's last
figures on global routes, hold against its 10 ps margin. Overflow counts the
tracks over the router's adjusted capacity after repair.

=====  ===================================  =========  ========  =====  =====  =========  ======  ==========  ========  ========  =======
Trial  Added setting                        Own cells  Area um2  Hold   Rules  Placement  Clock   Setup WNS   Hold WNS  Overflow  Wire um
=====  ===================================  =========  ========  =====  =====  =========  ======  ==========  ========  ========  =======
A      none (the flow as it is)                26,176    3781.1  3,485  7,787      2,570     356  +0.8 ps     +12.6 ps       147  422,995
B      edge repair off                         17,765    2997.7  2,454     93      2,707     518  -10.3 ps    +10.9 ps       113  425,828
C      scan ports at the shift period          17,796    2997.3  2,535    112      2,632     518  +103.3 ps   +11.1 ps       127  426,175
D      no hold padding past the margin         16,424    2880.0  1,165    110      2,632     518  +101.6 ps   +10.0 ps       273  423,977
E      chains ordered by clock gate            15,684    2821.9    402    116      2,659     507  +104.0 ps   +10.3 ps        41  407,089
F      delay cells for hold                    15,558    2771.2    294    181      2,805     352  +84.8 ps    +10.3 ps        27  406,174
G      port buffers kept                       15,528    2781.2    273    139      2,831     369  +102.9 ps   +10.4 ps        19  404,093
H1     G at placement density 0.45             15,329    2753.8    460    346      2,176     347  +93.1 ps    +10.0 ps        31  376,277
H2     G at placement density 0.60             15,053    2734.8    264     96      2,319     392  +98.8 ps    +10.1 ps        51  361,714
=====  ===================================  =========  ========  =====  =====  =========  ======  ==========  ========  ========  =======

Trial A gave the base run's cell counts exactly, so the flow is repeatable
from its floorplan. In C the flow SDC gave ``scan_in`` and every
``scan_out`` the shift period, as it gives ``scan_en``. In E the stitcher
put each clock gate's flip-flops together in a chain, gates ordered by
their mean x and flip-flops by x within a gate, and cut the chains at equal
lengths. In B to H2, 12 to 18 ``scan_out`` ports of the partitions' chains
were left driven by an inverter of timing-driven placement, which sign-off
does not take as a port buffer. G's setting did not change that.

9. Proposals
============

The fixes below act at the causes, with RTL and limits unchanged, ranked by
the cells that the trials saved. Each saving is measured at global route
from the trial before it. With trial C (31 cells more) and trial G (30
fewer), they add up to the last line.

====  ===============================================  ================================  ===========  ========
Rank  Change                                           Where                             Cells saved  Area um2
====  ===============================================  ================================  ===========  ========
1     edge repair off before global placement, with    a hook before global placement    8,411 (A-B)  783
      a buffer put back at each ``scan_out`` port
2     hold repair keeps nothing past its margin        repair after the clock tree and   1,372 (C-D)  117
                                                       on global routes
3     chains ordered by clock gate, then by place      ``flow/hooks/scan_stitch.tcl``    740 (D-E)    58
4     placement density 0.45 to 0.60 once 1 to 3 are   ``PLACE_DENSITY`` in              199 to 475   27 to 46
      in                                               ``flow/mmc_top/config.mk``        (G-H)
5     delay cells allowed for hold repair              ``LAYOUT_DONT_USE`` in            126 (E-F)    51
                                                       ``tools/tools.mk``
6     scan ports at the shift period in the flow,      ``constraints/mmc_top.*.sdc``     none (B-C)   none
      with the functional and BIST modes' SDCs
      taking ``scan_in`` and ``scan_out`` as false
      paths (``scan_en`` is 0 there)
all   1 to 6 with density 0.60                                                           11,123       1,046
====  ===============================================  ================================  ===========  ========

Proposal 6 saves no cells, but proposal 1 needs it. Without it, the scan
inputs to the far tiles lose the repeaters that the edge repair gave them
and miss setup by 10.3 ps at global route. Its false paths need their
written reason, which holds because both modes keep ``scan_en`` at 0 and
every chain takes ``scan_in`` only through ``SI``. Proposal 1 also needs a
buffer put back at each ``scan_out`` port, since sign-off wants one at every
port that switches. A hold margin of 5 ps in place of 10 ps would take out
at most the 533 buffers of paths that meet 5 ps without them. It was not
tried, because flat timing reads hold a few ps worse than the top alone. A
fence that puts each collector slice over its channel would shorten the
``rd_data`` nets, which was not estimated.

With all six, the top would end near 15,000 own cells at global route, 25%
over the plan's 12,000, against 118% now.

10. Not run and weaknesses
==========================

No trial went past global route. Detailed route, extraction, the final
report, flat timing, the scan shift simulation and sign-off were not run on
any of them, so their setup and hold figures are the repair's estimates. The
base run added no cells after global route, so the counts should hold to the
end. The trials' clock trees took 347 to 518 buffers, a spread that was not
looked into. The order by clock gate in trial E ignores where a chain's ends
meet their ports.

The slack without hold buffers subtracts their delays along one path and
ignores the load that removing them would hand back to the driver. A buffer
shared by several endpoints counts with the one that needs it most. The
classes follow the names that the layout steps give their cells and the stage
in which a name first appears. The buffers of timing-driven placement may
also serve timing, and a repeater of the scan nets counts as a scan repeater
whatever step put it in.

``flow/added_cells.py`` was seen to fail on a tree table without its closing
line and on a hold table from which one buffer's path had been removed
(``ADDED_CELLS FAIL: 1 hold buffers on no traced path``).
