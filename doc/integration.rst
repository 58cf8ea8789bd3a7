=================================
Antvireo-MMC integration notes
=================================

Antvireo-MMC is delivered to the chip as one hard block, ``mmc_top``, in
ASAP7. It holds the top level and five hardened tiles, four channel
partitions (``mmc_chan``) and one scheduler partition (``mmc_sched``), with
24 SRAM macros inside the tiles. The chip sees a rectangle with signal pins
on its north, west and south edges, supply pins on M9, two clocks (``clk``
at 1 GHz, 900 MHz in releases 1.0 and 1.1, and ``pclk`` at 100 MHz,
asynchronous to each other) and two active-low resets. The ports and registers are specified in
``doc/interface.rst``, and the design in ``doc/spec.rst``.

The chip takes release 1.6 (commit ``f1e24d0``, record ``release_1_6``),
whose views ``make handoff`` builds (section 7). Sections 1 to 6 describe the
block as release 1.0 built it, with measured figures from its final
databases (commit ``33bb48e``, record ``release_1_0``). Sections 7.1 to 7.6
give what each later release changes for the chip, and release 1.6 carries
every one of those changes. Each figure stands once in this document, with
the run record in ``runs/`` that gives it. The block is not signed off at the
top (section 9).

1. Outline
==========

1.1 Die and floorplan
---------------------

The die is 582.336 x 130.68 um (76,100 um2), derived in section 8.1.1 of the
specification. Its origin is the south-west corner, and every coordinate
below is in um from it. The parts of the floorplan are listed below.

==============  ==================  ================  ==========================================
Part            x                   y                 Content
==============  ==================  ================  ==========================================
core            12.096 to 580.176   2.16 to 128.52    standard-cell rows of the top
west channel    2.16 to 12.096      2.16 to 128.52    wires from the west pins, no cells
south strip     12.096 to 580.176   2.16 to 4.32      buffers of the PHY ports, under the tiles
tile row        12.096 to 580.176   4.32 to 108.0     the five tiles and four gaps of 9.936 um
north strip     12.096 to 580.176   108.0 to 128.52   stream pipelines, distributor, collector,
                                                      sequencer, BIST controller, APB registers
==============  ==================  ================  ==========================================

The tiles stand west to east as listed below. None is rotated or mirrored.

===========  ===========  =========  =================
Instance     Master       x          Size
===========  ===========  =========  =================
``u_chan0``  mmc_chan     12.096     103.68 x 103.68
``u_chan1``  mmc_chan     125.712    103.68 x 103.68
``u_sched``  mmc_sched    239.328    113.616 x 103.68
``u_chan2``  mmc_chan     362.88     103.68 x 103.68
``u_chan3``  mmc_chan     476.496    103.68 x 103.68
===========  ===========  =========  =================

1.2 Layers
----------

The block uses every routing layer over its whole outline, as listed below.

=========  ==============================================================
Layers     Use
=========  ==============================================================
M1 to M6   signals and supply of the partitions inside their tiles
M1 to M7   signals of the top, over the tiles on M7
M8, M9     the top's supply grid, whose M9 straps are the supply pins
=========  ==============================================================

1.3 Pins
--------

Signal pins sit on the die edge, 0.024 um wide and 0.24 um deep, at a pitch
of 0.288 um. They are placed by ``flow/floorplan.py`` from the groups below,
and their places are those of the final DEF. Spans give the first and last
pin centre.

====================================  =====  =====  ====  ======================
Ports                                 Edge   Layer  Pins  Span
====================================  =====  =====  ====  ======================
``s_axis_*``                          north  M5     67    x 271.596 to 290.604
``clk``                               north  M5     1     x 291.180
``m_axis_*``                          north  M5     68    x 291.756 to 311.052
``scan_in[0]`` to ``scan_in[71]``     west   M4     72    y 31.500 to 51.948
``scan_out[0]`` to ``scan_out[71]``   west   M4     72    y 52.236 to 72.684
``test_mode``, ``scan_en``,           west   M4     5     y 72.972 to 74.124
``bist_done``, ``bist_fail``,
``bist_mode``
``rst_n``, ``presetn``, ``pclk``      west   M4     3     y 74.700 to 75.276
``apb_*``, ``irq``                    west   M4     82    y 75.852 to 99.180
``phy0_*``                            south  M5     26    x 60.348 to 67.548
``phy1_*``                            south  M5     26    x 173.964 to 181.164
``phy2_*``                            south  M5     26    x 411.132 to 418.332
``phy3_*``                            south  M5     26    x 524.748 to 531.948
====================================  =====  =====  ====  ======================

Each PHY group lies under its channel tile, facing the PHY outside the block.
Every port has a buffer of its own inside the block. The east edge has no
signal pin.

1.4 Keep-outs
-------------

The chip places no cell and routes no wire over the block's outline, on any
layer from M1 to M9. Wires reach the signal pins from outside the outline, on
the pin's own layer. The block keeps its own cells 2.16 um inside its north,
south and east edges and 12.096 um inside its west edge. The supply bumps
over the block follow the lattice of section 4.2.

2. Clocks
=========

2.1 Clock entry
---------------

``clk`` enters at the middle of the north edge (section 1.3) and drives one
tree. The top's tree reaches its own registers and the clock pin of each
tile, and each tile's own tree reaches its registers and SRAM clock pins.
``pclk`` enters on the west edge and reaches the 89 registers on the APB
side of the crossings. The partitions see only ``clk``.

2.2 Latency for the chip's clock plan
-------------------------------------

Every register and macro clock pin of every level is aimed at one arrival
T = 480 ps from the ``clk`` pin, late-derated at the slow corner
(specification, section 8.3), and the specification allows at most 595 ps
at any of them. The chip's clock plan must balance the arrival at the
``clk`` pin against that latency. The port budgets of section 5 count from the mean
arrival of the block's registers, so an arrival at the pin plus about
480 ps is the edge at which the block launches and captures at its ports.

The arrival measured at every level is listed below in ps, late-derated in
functional mode (flat timing of record ``signoff_third``). The early figure
is the least early-derated arrival. The timing views carry the same tree as
their clock tree path (section 5.3).

========  ======  =====  =====  ========  =========  =========  ========  =========  =========
Level     Kind    Clock  Pins   SS least  SS mean    SS most    FF least  FF mean    FF most
                                early     late       late       early     late       late
========  ======  =====  =====  ========  =========  =========  ========  =========  =========
top       flop    pclk   89     151.6     174.7      175.7      87.7      101.7      103.2
top       flop    clk    4,444  402.4     475.9      486.9      230.7     276.9      287.6
u_chan0   flop    clk    4,285  392.6     469.5      488.3      225.1     266.8      277.2
u_chan0   macro   clk    4      401.6     462.0      464.4      230.0     262.8      264.5
u_chan1   flop    clk    4,285  395.1     472.0      490.8      224.8     266.3      276.8
u_chan1   macro   clk    4      404.1     464.5      466.9      229.7     262.4      264.0
u_chan2   flop    clk    4,285  393.1     470.3      489.0      227.0     269.0      279.4
u_chan2   macro   clk    4      402.2     462.8      465.1      231.8     265.0      266.7
u_chan3   flop    clk    4,285  392.7     469.7      488.5      225.7     267.5      278.0
u_chan3   macro   clk    4      401.7     462.2      464.6      230.6     263.6      265.2
u_sched   flop    clk    4,569  414.1     478.9      485.4      232.1     268.5      273.2
u_sched   macro   clk    8      423.6     486.1      492.5      237.7     270.7      273.0
========  ======  =====  =====  ========  =========  =========  ========  =========  =========

The skew between registers joined by a path, over both levels, is 78.0 ps
at setup and 76.5 ps at hold at SS, and 51.0 ps and 55.0 ps at FF, against
100 ps (same record). Clock uncertainty inside the block is 33 ps for setup
and 8 ps for hold, with 5% on-chip variation on every cell and wire.

3. Resets
=========

3.1 Reset ports
---------------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are active low and asserted asynchronously. Each enters a reset
synchronizer on its own clock, whose output passes two more registers, so
the logic and the port gates take the reset on one clock edge, two to three
cycles after the port falls. Each clock must therefore run while its reset
is asserted. Inside the block each reset port is timed to one period of
``clk`` (1.111 ns, or 10 ns in scan shift), without a hold check.

3.2 Each reset alone
--------------------

What each reset does is listed below. The interface specification states it
in full (sections 3.1 to 3.3).

=================  ======================================  ====================================  =====================================
Reset              Outputs while asserted                  Returned to reset values              Kept
=================  ======================================  ====================================  =====================================
``rst_n`` alone    ``s_axis_tready``, ``m_axis_tvalid``,   core registers, ``FAIL_QUEUE``,       remap table, ``SESSION_WORDS``,
                   ``phyN_tx_valid``, ``phyN_rx_ready``    ``DEAD_DIES``, every die's state      ``OLDEST_PAGE``, ``NEWEST_PAGE``,
                   at 0, ``phyN_flush`` at 1                                                     the APB side
``presetn`` alone  ``apb_pready``, ``irq`` at 0            APB slave, ``pclk`` side of the       core registers and traffic
                                                           crossings
both overlapping   all of the above                        all of the above, ``SESSION_WORDS``,  remap table
                                                           ``OLDEST_PAGE``, ``NEWEST_PAGE``
=================  ======================================  ====================================  =====================================

A core reset sets ``EVENTS.CORE_RESET``, which raises ``irq`` once enabled.
An APB access that meets a core reset is carried out once, with the outcome
that the interface specification gives by the time of ``apb_pready``
(section 3.1). ``s_axis_tready`` stays 0 after the
release until firmware has enabled the block again and a record session has
begun. An APB access in progress when ``presetn`` falls is abandoned. At
power-up both resets are asserted together for at least 8 cycles of
``pclk``, with both clocks running. Resets that only nearly meet also
overlap after their synchronizers, and the interface specification gives the
bound (section 2.9). The remap table is cleared by no reset and is undefined
after power-up.

3.3 PHY flush
-------------

``phyN_flush`` is 1 while the core logic is in reset. While it is 1 each
PHY must discard every beat that it has taken and not yet carried out on the
flash bus, and every read byte that it has not yet returned. The first byte
after a core reset then answers the first read beat after it. The block
resets and polls every die before it takes a stripe command again, because a
die may still be busy with an operation that the reset cut short.

4. Power
========

4.1 Supply rails
----------------

The block has one supply domain, VDD and VSS, with no power switch or level
shifter. The supply pins are the M9 straps listed below, which run north to
south from y = 2.151 to 128.529. Each VSS strap stands 2.6 um west of a VDD
strap, so the straps form pairs.

=====  ======  ========  ========  ==========  ==========
Net    Straps  Width um  Pitch um  First x     Last x
=====  ======  ========  ========  ==========  ==========
VDD    68      1.6       8.333     21.635      579.946
VSS    68      1.6       8.333     19.035      577.346
=====  ======  ========  ========  ==========  ==========

The corners of the timing views are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
FF (0.77 V, 0 C).

4.2 Bump pattern
----------------

The IR-drop figures assume flip-chip bumps on a 25 um lattice, with each rail
on every other site of every other row, so that each rail has its own 50 um
grid and neighbouring bumps stand 35 um apart (``flow/ir/bumps.py``). The
lattice is centred on the die with as many rows and columns as keep every
16 um pad on it. On this die it has the rows listed below, where k counts
the columns from 0.

======  ======  ==================  =====
Row y   Rail    Columns x           Bumps
======  ======  ==================  =====
15.34   VDD     16.168 + 50 k       12
40.34   VSS     41.168 + 50 k       11
65.34   VDD     16.168 + 50 k       12
90.34   VSS     41.168 + 50 k       11
115.34  VDD     16.168 + 50 k       12
======  ======  ==================  =====

The M9 strap pairs are set 4.167 um east of each bump column, so every pad
covers two straps of its own net, except the westmost VDD column, whose pads
cover one. Sign-off takes each bump as source points every 2 um along the
straps under its pad, as written by ``make ir-sources`` into
``signoff/mmc_top.sources.toml`` from the routed top's DEF. A chip bump array
other than this one must be checked against the block's straps, and the drop
measured again.

4.3 IR-drop share
-----------------

The drops of the levels add, so the limit of 2.5% per rail is shared as
2.2% for the top and 0.3% for each partition (specification, section 9). The
static drop that sign-off measured at the power of section 4.4, at the
typical corner, is listed below (record ``signoff_third``).

=============  =======  ========  ========
Level          Share    VDD drop  VSS drop
=============  =======  ========  ========
``mmc_top``    2.2%     1.30%     1.25%
``mmc_chan``   0.3%     0.14%     0.16%
``mmc_sched``  0.3%     0.19%     0.19%
=============  =======  ========  ========

The bumps are ideal sources in these figures. Bump, redistribution and
package resistance are the chip's and come on top.

4.4 Power
---------

Sign-off's power check runs a bench on each final netlist with its extracted
wires, in functional mode at the typical corner, with ``clk`` at 1.111 ns.
At the top it adds each tile at its own partition run's power. The figures
and the bench run that gave each are listed below (record
``signoff_third``). Sign-off's report of each level names its run.

=================================  ==========  ======================  ===================================
Level                              Power       Of it, SRAMs or tiles   Bench run
=================================  ==========  ======================  ===================================
``mmc_top``, its own logic         3.3 mW      none                    top, ``test=workload``
``mmc_chan``, each of four         32.0 mW     26.2 mW in 4 SRAMs      channel, ``test=random``, seed 2,
                                                                       PHY always ready
``mmc_sched``                      40.0 mW     32.7 mW in 8 SRAMs      scheduler, ``test=random``, seed 1
``mmc_top`` with its five tiles    171.4 mW    168.0 mW in the tiles   as above
=================================  ==========  ======================  ===================================

Release 1.5's figures, with its SRAM clocks gated, are listed in section
7.5. Only the top's own logic is measured on the sustained workload. The
partitions' benches have no sustained workload of their own, so each
partition's sign-off file names its random traffic run at full pace. The
SRAMs dominate either way. Each is charged the
specification's assumed 4 mW per 256x64 or 1.5 mW per 64x28 macro, and its
view adds 2.55 mW for the clock pin on every edge (0.13 mW for a 64x28 macro
behind its clock gate). Every figure of this section and of section 4.3 is
therefore an estimate.

5. Timing at the ports
======================

5.1 Modes
---------

The block is timed in three modes, each with its own SDC in
``constraints/``, as listed below.

=========  =====================  =====================  =====================================
Mode       ``clk``                ``pclk``               Inputs held constant
=========  =====================  =====================  =====================================
``func``   1.111 ns               10 ns                  ``test_mode`` 0, ``scan_en`` 0
``bist``   1.111 ns               10 ns                  ``test_mode`` 0, ``scan_en`` 0
``shift``  10 ns                  10 ns                  ``test_mode`` 1, ``scan_en`` 1,
                                                         ``bist_mode`` 0
=========  =====================  =====================  =====================================

``bist_mode`` is not held in ``func`` and ``bist``, so its path to the BIST
controller's mode register, the only register that it feeds, is timed
against its budget of section 5.2 in both. The two SDC are otherwise the
same. In ``shift`` every flip-flop takes its scan input, so the path is not
a shift path.

Paths between ``clk`` and ``pclk`` are bounded to one period of ``clk``
(one shift period in ``shift``) and have no hold check, since each is a
handshake synchronizer or data held stable behind one.

5.2 Port budgets
----------------

Each port has the input or output delay below outside the block, against
the block's mean register arrival of its clock (section 2.2), in every
corner. The chip's path to or from the port must fit in that share. The
block assumes a ``BUFx2_ASAP7_75t_R`` driver on every input and a load of
10 fF on every output.

================================================  =====  =========  =========  =========
Ports                                             Clock  ``func``   ``bist``   ``shift``
================================================  =====  =========  =========  =========
``s_axis_*``, ``m_axis_*``                        clk    445 ps     445 ps     4,000 ps
``phyN_*``                                        clk    555 ps     555 ps     4,000 ps
``apb_*``, ``irq``                                pclk   4,500 ps   4,500 ps   4,000 ps
``test_mode``, ``scan_en``, ``bist_*``,           clk    445 ps     445 ps     4,000 ps
``scan_in[1:71]``, ``scan_out[1:71]``
``scan_in[0]``, ``scan_out[0]``                   pclk   4,000 ps   4,000 ps   4,000 ps
================================================  =====  =========  =========  =========

The stream, PHY and APB budgets are the specification's. The test ports
have 40% of their clock, and chain 0 holds the APB registers, so its two
ports are timed against ``pclk``. The budgets of the partitions, which the
top gives them, are derived in section 8.4 of the specification and stand in
their hand-off files (section 7).

5.3 Timing views
----------------

The Liberty views of each level are written from its final database on its
extracted wires, with the clock tree built, one corner per session. They are
timing models without power. Each carries, for every port, the setup and
hold of inputs and the clock-to-output delay of outputs against the level's
clock pin, and the tree's latency as its clock tree path. They are written
from the functional mode's constraints, so the ``bist`` and ``shift`` modes
are judged by the block's own sign-off and SDCs, not by the views. Paths
inside an SRAM rest on the macros' typical-only Liberty with a derate of 10%
at SS and FF, so those arcs are estimates.

6. Test interface
=================

6.1 Scan
--------

``test_mode`` opens every clock gate and ``scan_en`` selects the scan input
of every scan flip-flop. Both are 0 in function. In shift both clocks run at
100 MHz (10 ns), since chain 0 shifts on ``pclk`` and every other chain on
``clk``. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and each
``scan_out`` bit leaves through an AND with ``scan_en``, so it is 0 outside
shift. The reset synchronizers and the first stages of the data
synchronizers are not scanned.

The chains of release 1.6 are listed below by level (floorplan and scan
check on the final layouts of its release run, record ``release_1_6``).
Every scan flip-flop passes its data inverted, so a chain of an odd number of
flip-flops inverts its data.

===========  ===============  ======  =====  =============================  ==================
Level        Ports            Chains  Clock  Flip-flops                     Inverting chains
===========  ===============  ======  =====  =============================  ==================
top          0                1       pclk   84                             none
top          1 to 11          11      clk    404 on 1, 3, 6 and 9, 405 on   2, 4, 5, 7, 8, 10,
                                             the others                     11
``u_sched``  12 to 23         12      clk    381 on 12, 16 and 20,          12, 16, 20
                                             382 on the others
``u_chanC``  24 + 12C to      12      clk    357 on the first eleven, 358   all but 35 + 12C
             35 + 12C                        on 35 + 12C
===========  ===============  ======  =====  =============================  ==================

C is the channel, 0 to 3. A full load or unload therefore takes 405 shift
cycles. Releases 1.0 to 1.5 have other counts and parities at the top and
in the scheduler (record ``route_third`` for release 1.0). The scan shift
simulation passed alternating and random bits through every chain of every
level's final netlist at 10 ns and compared them at the scan outputs (record
``signoff_third``, ``make scan-final``).

6.2 Memory BIST
---------------

A rising edge of ``bist_mode`` starts one pass of March C- with a solid and a
checkerboard background on all 24 macros at once, at the core clock.
``bist_mode`` may rise only while no session is active, because the pass
overwrites every macro, the remap table included. The ports while it is 1,
and a core reset during a pass, are as the interface specification states
(section 1.6). At the end ``bist_done`` rises and ``bist_fail`` is
1 if any macro failed. Both hold until ``bist_mode`` falls. The register
``BIST_RESULT`` names the failing macros and ``BIST_CYCLES`` counts the cycles
from ``bist_mode`` rising to ``bist_done`` rising (interface specification,
section 2.10).

One pass took 5,135 cycles of ``clk`` in RTL and on the final netlists of
every level, against a limit of 50,000 (records ``bist_scan`` and
``signoff_third``).

6.3 Simulations of the test interface
-------------------------------------

The make targets below run the test interface in the simulator.

======================  ==========================================================
Target                  Run
======================  ==========================================================
``make bist-rtl``       memory BIST on the RTL of every level
``make bist-final``     memory BIST on the final netlists of every level
``make scan-final``     scan shift through every chain of the final netlists
``make scan-shift``     the same at a chosen stage (``SCAN_STAGE``, the ECO
                        stage by default)
``make reset-x-final``  four-state check that no control output is unknown after
                        reset, on the final netlists
======================  ==========================================================

7. Hand-off files
=================

``make handoff`` builds the files below for each level of release 1.6 into
``build/grade_1ghz_fix/handoff/LEVEL/``, where LEVEL is ``mmc_top``,
``mmc_chan`` or ``mmc_sched``. The chip takes those of ``mmc_top``. Those of
the partitions serve a flat check of the top or a change of a tile. Section
7.6 gives what the chip sees changed from release 1.5.

===============================  ==========================================================
File                             Content
===============================  ==========================================================
``LEVEL.gds``                    layout, the top's with its tiles, every SRAM as an empty
                                 cell of its macro's name
``LEVEL.lef``                    abstract with pins, supply pins and obstructions
``LEVEL_SS.lib``                 timing view at SS (section 5.3)
``LEVEL_TT.lib``                 timing view at TT
``LEVEL_FF.lib``                 timing view at FF
``LEVEL.v``                      final netlist, with the scan chains, clock trees and
                                 buffers, without fillers, decaps and taps
``LEVEL_SS.spef``                extracted parasitics under the SS name
``LEVEL_TT.spef``                the same under the TT name
``LEVEL_FF.spef``                the same under the FF name
``LEVEL.func.sdc``               functional mode (section 5)
``LEVEL.bist.sdc``               at-speed BIST mode
``LEVEL.shift.sdc``              scan shift mode
``LEVEL.MODE.budget.sdc``        partitions only: the clock and the port budgets that the
                                 top gives the partition in each mode (specification,
                                 section 8.4)
===============================  ==========================================================

The kit has one set of extraction rules, so the three SPEF files are the
same. Every file is read back once by the tool that would use it, and
``make handoff`` fails on any read that fails: the LEF by the router with
the kit's technology LEF, the Liberty by the timer, the netlist linked at
every corner, the SPEF annotated with no loaded net left without
parasitics, and the SDCs read on the linked netlist without a warning.

The SDCs in ``constraints/`` set their port delays against the register
nearest the mean clock arrival, which a procedure of the sign-off command
(``/opt/signoff/sdc.tcl``) finds. The hand-off SDCs are written out by the
timer with that register named, so they read without the sign-off command.

Releases 1.0 to 1.5 carry the faults that release 1.6 mends (Antvireo-MMC
releases, section 8.1). Their views are built at commit ``d0166af``, where
``make handoff`` writes those of release 1.0 into ``build/handoff/LEVEL/``
and those of the later releases as sections 7.1 to 7.5 give.

7.1 Release 1.1 views
---------------------

At commit ``d0166af``, ``make handoff-fail-count`` builds the views of
release 1.1 into ``build/handoff-1.1/``. Those of ``mmc_top`` are written
from the ECO's database (``build/mmc_top_fail_count/eco/``) in the same way
and with the same names as in the table above, and are read back by the same
sessions. Those of ``mmc_chan`` and ``mmc_sched`` are copies of the release
1.0 views, since the ECO leaves the partitions as they are. The LEF, pins and
outline of ``mmc_top`` equal those of release 1.0, and its Liberty views have
the same pins and arcs, since the added cells lie between internal registers.
Its netlist, SPEF and GDS hold the 32 added cells and their wires.

7.2 1 GHz grade views
---------------------

At commit ``d0166af``, ``make handoff-1ghz`` builds the views of the 1 GHz
speed grade (specification, section 8.5) into ``build/grade_1ghz/handoff/``,
one folder per level, with the same names as in the table above, written from
the grade's own layouts (``build/grade_1ghz/LEVEL/eco/``) and read back by
the same sessions. For the chip the grade differs from release 1.1 as
follows.

* Outline and pins: the same. The die (582.336 x 130.68 um), the tiles, the
  macros and every pin of ``mmc_top.lef`` stand where those of release 1.0
  stand, since the grade's floorplan is computed from the 900 MHz synthesis.
  The layout inside the outline, the netlist and the parasitics are the
  grade's own.
* Clock: 1 GHz on ``clk`` in functional and BIST modes; ``pclk`` and scan
  shift stay at 100 MHz. The clock plan is that of section 2.2 (registers at
  480 ps, insertion at most 595 ps, skew at most 100 ps across the levels).
* Timing models: the Liberty views of the grade are written at 1.000 ns, and
  the SDC of each mode carry the 1 GHz clock and the test-port budget of 40%
  of it (400 ps). The stream, PHY and APB budgets (445 ps, 555 ps, 4.5 ns)
  are the same in ps.
* Power: the grade's power comes from the benches run at 1.000 ns, and the
  supply sources and grid are those of release 1.0; the figures stand in the
  grade's release record (``release_1_2``).

7.3 Release 1.3 views and spare cells
-------------------------------------

At commit ``d0166af``, ``make handoff-1ghz_spares`` builds the views of
release 1.3, the 1 GHz grade with spare cells (specification, section 8.6),
into ``build/grade_1ghz_spares/handoff/`` with the names of the table above,
read back by the same sessions. Outline, pins, clocks, timing views and port
budgets are those of the 1 GHz grade (section 7.2); the layout, netlist and
parasitics are release 1.3's own. Each level's folder adds
``LEVEL_spares.csv``, the list of its spare cells with instance, cell, lower
left corner in um and orientation, written from the final DEF and read back
against the plan and the netlist.

The chip gains a route for a fix after its base layers are made. Every level
carries the same cluster of 13 cells (two flip-flops, eleven gates and two
ties) at about 1.5% of its standard cells: 286 cells in the channel, 325 in
the scheduler and 234 at the top, 1,703 over the block. Every standard cell
outside the top's south strip lies within 25 um of a cluster. A spare's
inputs are tied to its own cluster's tie cells and its outputs are free, so a
change rewires spares and metal alone and leaves every cell, the fill and
the base layers as they are. Such a change is made on the routed database of
the level, with the level's own sign-off and, inside a partition, the top
judged again on the new partition views. The netlist of each level holds the
spares, which the chip's own checks must accept: they drive nothing, their
flip-flops have a tied clock and are no clock sinks, and none is in a scan
chain.

7.4 Release 1.4 views
---------------------

At commit ``d0166af``, ``make handoff-queue-pop`` builds the views of release
1.4 into ``build/mmc_top_queue_pop/handoff/`` with the names of the table
above, read back by the same sessions. Those of ``mmc_top`` are written from
the ECO's database (``build/mmc_top_queue_pop/eco/``), and those of the
partitions from the databases of release 1.3, which the change leaves as they
are. The LEF of ``mmc_top`` is the same file as that of release 1.3, and its
Liberty views have the same pins and arcs, since the change lies between
internal registers. Its netlist and SPEF hold the six rewired spare cells
and their nets, and its GDS differs from that of release 1.3 in wires and
vias alone: every cell, the fill among them, stands where it stood. The
spare list of ``mmc_top`` marks the six cells that release 1.4 uses
(column ``used``), so 228 of its 234 spares remain for a later change.

Release 1.4 shows the route of section 7.3 on the block itself: a change of
a register's behaviour (interface specification, section 2.6) that a chip
made on the base layers of release 1.3 takes by its metal and via masks
alone. The change took one spare flip-flop, which joins a leaf of the clock
tree, and five spare gates of one cluster, 14 rerouted nets and one
neighbour, and kept every timing target (run record ``queue_pop_eco``).

7.5 Release 1.5 views and power
-------------------------------

At commit ``d0166af``, ``make handoff-1ghz_lp`` builds the views of release
1.5 into ``build/grade_1ghz_lp/handoff/`` with the names of the table above,
read back by the same sessions, the spare lists among them. Release 1.5 is a
drop-in for release 1.4. Its outline, tiles, pins, port budgets, clock
latency at the ports, supply and bump pattern, test interface and spare plan
are those of release 1.3, and its function is release 1.4's. Its layouts,
netlists, parasitics and timing views are its own, since every level was
built again.

The chip sees two differences. The first is power at TT on the sign-off
workloads, listed below from the release 1.5 sign-off runs (record
``low_power``), all estimates (section 8).

===============================  ===========  ===========  ======================
Level                            Release 1.4  Release 1.5  Of it, assumed macros
===============================  ===========  ===========  ======================
``mmc_chan``, each of four       33.7 mW      22.4 mW      16.0 mW
``mmc_sched``                    42.0 mW      31.2 mW      22.0 mW
``mmc_top``, its own cells       3.9 mW       4.1 mW       none
``mmc_top`` with its five tiles  180.8 mW     124.9 mW     86.0 mW
===============================  ===========  ===========  ======================

The second is that the clock pin of every 256x64 macro now sits behind a
clock gate in its collar (``ICGx1_ASAP7_75t_R``), enabled only in cycles
that access the macro, as the 64x28 macros already were, and that each
page-buffer slot clocks its address and write-data registers through a gate
of its own. The gates lie inside the partitions, so the chip's clock plan
and the partitions' clock pins are unchanged. ``test_mode`` high opens every
gate, so scan shift and capture clock the macros in every cycle, and BIST
opens each gate in the cycles that access its macro. A chip-level power or
IR analysis must take the macros' activity from a simulation of the gated
netlist, not a constant clock on their pins.

7.6 Release 1.6 views
---------------------

The views of section 7 are those of release 1.6, each level's spare list
(section 7.3) among them. Release 1.6 is a drop-in for release 1.5. Its outline, tiles, pins, port budgets, clock
latency at the ports, supply and bump pattern, test interface and spare plan
are those of release 1.5. Its layouts, netlists, parasitics and timing views
are its own, since every level was built again.

The chip sees four differences. An APB access that meets a core reset is
carried out once, with the outcome that the interface specification gives
by the time of ``apb_pready`` (section 3.1). A read's data move waits while
another is in the channel, so the commands on the PHY ports come in another
order and playback keeps 1,200 MB/s with array reads up to seven page
transfers (interface specification, section 5). The top's and the
scheduler's scan chains hold other numbers of flip-flops, which changes
which chains invert (section 6.1). ``bist_mode`` is timed against ``clk`` in
the func and bist modes of the top's SDC, so the chip's budget for it
(section 5.2) is checked at sign-off, where releases 1.0 to 1.5 held it by
case analysis.
Power at TT on the sign-off workloads is 22.4 mW for each channel, 31.1 mW
for the scheduler and 124.8 mW for the top with its five tiles (record
``release_1_6``), all estimates (section 8).

8. Estimates
============

The figures listed below rest on models that are not silicon data, and are
estimates.

* The SRAMs are the kit's ``fakeram_256x64`` and ``fakeram7_64x28``
  abstracts. They have a LEF and a typical Liberty only, no GDS and no
  simulation model of the kit's that suits, so the block's simulations use
  the project's own models (``tests/models``). Every SRAM timing arc at SS
  and FF is the typical one derated by 10%.
* The GDS holds each SRAM as an empty cell. The chip must merge the real
  macros' layouts, and DRC and LVS of the whole block must be repeated then.
* SRAM power is the specification's assumption, and the IR-drop and power
  figures of section 4 follow from it. The partitions' power is that of
  their benches' random traffic runs at full pace, since their benches have
  no sustained workload of their own (section 4.4).
* The bumps are ideal sources on an assumed lattice (section 4.2).

9. Open items
=============

Release 1.2, the 1 GHz grade (record ``release_1_2``), shares the items
below but for its own figures: its top carries the same ``tool:`` row
(2,370 markers), its thinnest flat figure is a hold slack of +5.34 ps at FF,
and its global route ends at 86 tracks of overflow (75 after repair). The
grade adds an item of its own, and had a bench fault that is now mended:

* The partitions' scan inputs take a least delay of 30 ps after the mean
  clock arrival (specification, section 8.5). The top's layout gives at
  least that, and a change of the top must keep it.
* The bench's flash model paced its bus in core cycles, so the grade's
  release figures for record and playback (1,581 and 1,546 MB/s) counted on
  buses of 370 MB/s, 11% faster than the flash part's. The model now paces
  its bus in ns and checks 333 MB/s within 1%, and the grade's figures are
  1,427 and 1,394 MB/s (run record ``flash_pacing``).

Release 1.3, the grade with spare cells (record ``release_1_3``), shares the
items of release 1.2 but for its own figures: its top's ``tool:`` row counts
2,436 markers, which the kit's SRAM LEFs leave as they are (record
``spares_1_3``), its thinnest flat figure is a hold slack of +5.26 ps at FF,
and its global route ends at 97 tracks of overflow (71 after repair).

Release 1.4, the metal-only change of release 1.3's top (record
``queue_pop_eco``), shares the items of release 1.3 with the same figures
but two: its thinnest flat figures are a setup slack of +13.02 ps at SS, on
the changed FAIL_QUEUE pop, and a hold slack of +4.57 ps at FF, and its
top's ``tool:`` row counts 2,436 markers, as release 1.3's does. Six of the
top's 234 spares are used, and the old pop register stays in its scan chain
with no functional load.

Release 1.5, the low-power implementation (records ``low_power`` and
``release_1_5``), shares the items of release 1.3 but for its own figures:
its top's ``tool:`` row counts 2,362 markers, its thinnest flat figure is a
hold slack of +3.91 ps at FF, and its global route ends at 157 tracks of
overflow (126 after repair). Its power figures rest on the same typical-only
SRAM views and assumed macro power as before, and no test but the power of
each macro in the sign-off runs shows that a clock gate closes. The read
register of the release 1.4 fix is an ordinary scan flip-flop in its chain.

The items below are open at release 1.0, and at release 1.1, whose top
carries the same ``tool:`` row (2,792 markers, record ``release_1_1``) and
whose thinnest flat figure is a hold slack of +0.38 ps at FF on a scan path
of the top.

* The top is not signed off. Its whole sign-off run passes every check but
  ``drc``, on 2,792 markers of rule M4.W.3 that all lie on the SRAMs' M4
  supply stripes inside the partitions. At the top, sign-off takes the SRAMs
  inside the partitions as empty cells, and the partitions' own runs pass
  with the same geometry. The item stands in ``signoff/pending`` as a
  ``tool:`` row, and ``make check-sram-vias`` stands in for it (record
  ``signoff_third``).
* Sixteen mutants of the three benches survive, each with a written argument
  that it changes no port, none of them proved (record ``mutants_second``).
* The top's global route ends with an overflow of 100 tracks against the
  router's adjusted capacity, with no gcell edge short of real tracks, and
  detailed routing ends with no violation. The cause is the north strip's
  height against the horizontal wire of the top's data flow; three attempts
  at the cause are recorded (record ``route_third``).
* The thinnest timing figure is the flat hold slack of +0.05 ps at FF on a
  stream input of the top (record ``signoff_third``).
