==================================
Antvireo-MMC design specification
==================================

1. Design
=========

Antvireo-MMC is the four-channel NAND mass-memory controller of an
Earth-observation recorder chip. It takes payload data on a 64-bit
AXI4-Stream, spreads it over four flash channels one 1 KB sector at a time,
and plays it back in stream order. Each sector is protected by a BCH code that
corrects 24 bit errors. The block is built in ASAP7 for a 900 MHz core clock
and has about 122,000 placed cells and 24 SRAM macros.

The design has three levels, listed below. The scheduler and the channel are
hardened blocks with their own layouts, abstracts and sign-off runs.

=============  ==================  =================================================  =======
Level          Instances           Contents                                           Cells
=============  ==================  =================================================  =======
``mmc_top``    one                 APB registers, stripe sequencer, distributor,      12,000
                                   collector, BIST controller, clocks and resets
``mmc_sched``  ``u_sched``         stripe intake, remap table, four lanes with        18,000
                                   per-die queues, busy timers and dispatchers
``mmc_chan``   ``u_chan0`` to      page buffer, BCH codec, NAND sequencer and PHY     23,000
               ``u_chan3``         port
=============  ==================  =================================================  =======

The cell counts are the planned estimates. With four channels they add up to
122,000. The ports and registers of the top are specified in the interface
specification, and the ports between the levels in the partition interface
specification.

2. Data organization
====================

2.1 Sizes
---------

The sizes of the data units are listed below.

=================  =====================================  ===========================================
Unit               Size                                   Reason
=================  =====================================  ===========================================
sector             1,024 bytes, 128 stream words          unit of striping
BCH codeword       1,024 data and 42 parity bytes         t = 24 over GF(2^14) needs 24 x 14 = 336
                   (8,528 bits)                           parity bits, which fill 42 bytes
channel page       four codewords, 4,264 bytes            fits a 4,096 + 224-byte flash page and
                                                          leaves 56 bytes free
page-buffer half   4 KB, two 256x64 macros                four sectors of data; parity is not stored
stripe page        one channel page on each channel,      16 sectors
                   16 KB
stripe block       one flash block on each channel,       unit of erase and remap
                   128 stripe pages
logical space      2^17 stripe pages, 2 GB                1,024 stripe blocks
=================  =====================================  ===========================================

Sector ``s`` of a session goes to channel ``s mod 4``, as in the four-channel
controller of the reference document (Semiconductor Storage SoC for Portable
Devices, final report, appendix 7), where the sector number modulo four
selects the channel. A channel takes four consecutive sectors of its own from
each stripe page and programs them as one flash page.

2.2 Stripe page numbers
-----------------------

A stripe page number ``n`` has three fields: the way ``n[2:0]``, the page in
the block ``n[9:3]`` and the block group ``n[16:10]``. The stripe block index
is ``{n[16:10], n[2:0]}``, so eight consecutive stripe pages lie in eight
different stripe blocks. Firmware normally maps way ``w`` to die ``w``, so
consecutive pages go to different dies and their busy times overlap.

2.3 Remap table
---------------

The remap table has 1,024 entries, one for each stripe block. An entry holds a
16-bit field for each channel, with a valid bit, a 3-bit die and a 12-bit
physical block. Channel ``c``'s fields lie in lane ``c``'s own 256x64 macro,
four to a word. A die that fails as a whole is replaced by pointing its
entries at a spare die. Because the logical space is smaller than the flash
behind it, firmware can also move a stripe block to another physical block
when it is erased, for bad-block replacement and wear levelling. The table is
read when a stripe command enters the scheduler, and firmware must not change
the field of a stripe block that holds recorded data until that block is
erased again.

A field whose valid bit is 0 maps nothing. Its stripe command is completed in
order without flash access: a program drops its buffer half, a read delivers
zero sectors marked by ``m_axis_tuser``, an erase does nothing, and each is
reported as not mapped. The lane, the channel, the sequencer and the reference
model agree on this outcome, which keeps every channel's buffer halves in
step with the stripe order.

2.4 Flash
---------

Each die has 4,096 blocks of 128 pages of 4,320 bytes. A row address is the
block (12 bits) and the page (7 bits). The command set is that of the
reference document (the same report, chapter 2, section 2, item 1): read
00h/30h, program 80h/10h, erase 60h/D0h, read status 70h and reset FFh, with
five address cycles (two column and three row) and three row cycles for an
erase. Status bit 6 is ready and bit 0 is fail. Only 70h and FFh are accepted
by a busy die.

2.5 Sessions
------------

A record session ends with ``s_axis_tlast``. The distributor then pads the open
sector and the rest of the open stripe page with zero sectors, which encode to
valid all-zero codewords, and the sequencer programs that stripe page, so a
session always ends on a stripe-page boundary. The session length in stream
words is kept in a register that a core reset does not clear, and firmware
gives it back for playback, which ends with ``m_axis_tlast`` on the last valid
word. A session that reaches stripe page 2^17 - 1 stops there with a
space-full status bit instead of wrapping to page 0.

A program whose status reports a failure cannot be retried, because its
buffer half has been refilled long before the status returns. The failure is
reported with its stripe page and channel in a failure queue that raises
``irq``. The session goes on. The report is the record of the failure, and
playback marks only those of the page's sectors that cannot be corrected
(interface specification, section 2.6). An erase failure is reported before any program reaches the
block, so firmware remaps the block then and loses nothing.

3. Units
========

3.1 Unit list
-------------

The units and their planned sizes are listed below. Each unit is a module of
its own.

=======  ===================================  ===================================================  =======
Level    Unit                                 Function                                             Cells
=======  ===================================  ===================================================  =======
top      APB slave, registers, crossings      configuration, commands, status, remap access, irq   3,000
top      stripe sequencer                     sessions, stripe commands, tags, failure queue       2,000
top      stripe distributor                   stream to four channel write ports, one slice each   2,500
top      stripe collector                     four channel read ports to the stream, in order      2,500
top      BIST controller                      March C- engine, result collection                   1,500
top      clock and reset                      reset synchronizers, clock gates                     500
sched    intake and completion                stripe commands in, completions out, table port      2,000
sched    lane (x4)                            remap read, per-die queues, busy timers, dispatcher  4 x 4,000
chan     NAND sequencer and PHY port          command, address, data and status cycles             3,500
chan     page buffer                          four 256x64 macros with collars, arbitration         2,500
chan     BCH encoder                          P-bit parallel 336-bit LFSR                          2,000
chan     syndromes                            24 odd syndromes, P bits per cycle                   4,000
chan     key-equation solver                  inversionless Berlekamp-Massey, folded multipliers   4,000
chan     Chien search and correction          24 x P constant multipliers, in-buffer correction    7,000
=======  ===================================  ===================================================  =======

SRAMs, clock gates and synchronizers sit behind the wrappers
``mmc_sram_256x64``, ``mmc_sram_64x28``, ``mmc_clock_gate`` and ``mmc_sync``
(with ``mmc_reset_sync`` for the resets). Each SRAM wrapper holds its BIST
collar and compare logic. The macros are ``fakeram_256x64`` (20) and
``fakeram7_64x28`` (4). Their simulation models are the project's own, because
the kit's models are missing or OR a write into the old word. The 64x28
wrapper clocks its macro through a clock gate enabled by the macro's chip
enable (and opened by ``test_mode``), because that macro's clock pin draws
power on every edge whether enabled or not: at the workload each queue macro
took 4.05 mW ungated and 1.63 mW gated (run record: partition IR drop).

3.2 Stripe sequencer, distributor and collector
-----------------------------------------------

The sequencer turns a session into stripe commands, one per stripe page (one
per stripe block for an erase), each with one of 32 tags. It keeps a
completion table with one bit per channel for each tag, retires tags in order,
and reports failures. A program command for stripe page ``n`` is issued once
all 16 sectors of ``n`` have been written to the channels, so a channel never
waits for data on the flash bus. Read commands are issued ahead as far as the
tags allow.

The distributor has one slice above each channel. Word ``k`` of a session goes
to channel ``(k / 128) mod 4``. Each channel grants two buffer halves after
reset and returns one with each ``wr_free``, and the stream stalls while the
next word's channel has no half. The collector takes the sectors back in
stream order from an 8-word buffer per channel, which it refills by word
credits.

3.3 Scheduler lanes
-------------------

Lane ``c`` of the scheduler serves channel ``c``. It reads channel ``c``'s
remap field, queues the command in the die's queue (eight per-die queues of
eight entries in the lane's 64x28 macro), and dispatches channel commands by
the dies' busy times. Each die is idle, busy or holding data. A read leaves its
die holding data when its busy time has ended and its status shows ready, and
the die takes no other command until its data have been moved. Each die has at
most one operation in flight.

Page data move in strict stripe-page order in both directions, and each
channel fills and drains its two buffer halves in that order. Array reads,
programs after their transfer and erases run on any idle die in any order, by
busy time. A data move may leave a queue, or take the bypass of section 6.1,
only when it is the oldest data move of its lane that has not been made. A
later page on an idle die therefore waits behind an older page on a busy die,
which keeps the page data and the address of each program together. The
dispatcher's priorities are stated in the partition interface specification,
section 3.5.

Busy times count in ticks of 64 cycles from the end of the operation's last
bus beat. When a die's time has passed, the lane polls its status, and polls
again every ``T_POLL`` ticks while the die is busy. Every busy wait has a
limit: a die still busy ``T_LIMIT`` ticks after the last bus beat of its
operation is marked dead,
reported, and its operation and queued commands complete in order as
failures. Its data moves are replaced by drop commands, so the buffer halves
stay in step. Dead dies are skipped until the next core reset.

3.4 Start-up after a core reset
-------------------------------

After a core reset the dies' states are unknown, since a die may still be
busy with an operation that the reset cut short. When firmware first sets
``CTRL.ENABLE``, each lane sends reset (FFh, accepted while busy) to every die
of its channel that ``DIE_MASK`` does not leave out, and polls status until the
die is ready. A die that is not ready within ``T_LIMIT`` ticks, or that the mask
leaves out, is marked dead, so one dead die cannot stop the block. The
scheduler takes stripe commands only once every die is ready or dead. The
stripe pages that were in flight at the reset are lost, and the registers
``OLDEST_PAGE`` and ``NEWEST_PAGE``, which a core reset does not clear, name
them.

3.5 Channel
-----------

The page buffer has two halves of two macros each, so the distributor or the
flash side fills one half while the other drains. On record, the sequencer
sends each half's four sectors through the encoder to the PHY, appending each
sector's parity. On playback, the data bytes are written to the buffer as
they arrive and all bytes of each codeword pass through the decoder. The
decoder's corrections are made in the buffer by read, modify and write, and a
half goes to the collector once its four codewords are decoded.

The codec parallelism ``P`` is ``BCH_BITS_PER_CYCLE`` in ``mmc_pkg``. The
syndromes, the key-equation solver and the Chien search form a three-stage
codeword pipeline, so each stage has one codeword time to finish (section
6.3).

4. Clocks and resets
====================

4.1 Clocks
----------

``clk`` is the core clock, 1.111 ns. ``pclk`` is the APB clock, 10 ns,
asynchronous to ``clk``. The APB slave lives in the ``pclk`` domain and every
configuration and status register has a single copy in the ``clk`` domain. An
access crosses by a four-phase request and acknowledge handshake through
two-stage synchronizers, with address and data held in registers while the
handshake runs. From release 1.6 the core side of the handshake is cleared
only when both resets meet, as at power-up, so that a core reset neither
repeats an acknowledged access nor changes its result before the APB side
has taken it (interface specification, section 3.1). ``irq`` returns through
a synchronizer. The partitions see only
``clk``.

4.2 Resets
----------

Every core flip-flop has a synchronous reset or none, because no ASAP7 scan
flip-flop has an asynchronous reset. ``rst_n`` and ``presetn`` each enter a
reset synchronizer of asynchronously cleared, non-scan flip-flops. Its output
passes two more plain registers on the same clock, and the logic and the port
gates take the second one's output, so the assertion of a reset is also
synchronous. The logic enters reset on the same edge on which the ports stop
taking transfers, and no output changes between clock edges. The partitions
take the first register's output and register it once, so all levels enter
and leave reset on the same edge.

A core reset alone returns configuration to its defaults, sets a sticky
core-reset event that the APB side reports with ``irq``, and keeps
``s_axis_tready`` low until firmware sets the enable bit again. The session
length and the oldest and newest stripe pages of the latest session are kept
in registers that a core reset alone does not clear, because the firmware
needs them to find the lost pages and the end of the session. Resets of both
domains that meet clear them (interface specification, section 2.9). An APB
reset alone clears the APB slave and the ``pclk`` side of the crossings, and
configuration and traffic go on. The interface specification, section 3,
states both cases and the first access after each.

A core reset also asserts ``phyN_flush``, on which each PHY discards the beats
and read bytes it holds. Without it a byte left over from a read before the
reset would be taken as the first status byte after it, and every later byte
would be one position late.

5. Modes
========

The three modes and their settings are listed below.

=========  ========  ========  =============  ===========  =============
Mode       ``clk``   ``pclk``  ``test_mode``  ``scan_en``  ``bist_mode``
=========  ========  ========  =============  ===========  =============
``func``   1.111 ns  10 ns     0              0            0
``bist``   1.111 ns  10 ns     0              0            1
``shift``  10 ns     10 ns     1              1            0
=========  ========  ========  =============  ===========  =============

6. Latency and throughput
=========================

6.1 Stripe command latency
--------------------------

The stripe command path is counted in clock edges from the sequencer register
that launches it (edge 0). Every macro address and data input comes from a
register through its collar mux only.

=====  ======================================================================
Edge   Register or macro
=====  ======================================================================
1      scheduler input register, which also holds the remap macro address
2      remap macros sample the address through their collars
3      remap field register
4      queue address and entry register
5      queue macro writes the entry; with the die's queue empty, the die idle
       and no older data move waiting, the entry also bypasses the macro into
       the scheduler output register
6      channel command input register
=====  ======================================================================

The requirement allows eight edges, so two are spare. Without the bypass a
queued entry is read back at edge 6 and leaves at edge 7, which serves
commands that wait behind others.

6.2 Flash bus and stream rates
------------------------------

A program moves 80h, five address cycles, 4,264 data bytes, 10h, and one
status read (70h and one byte), 4,273 bus cycles. A read moves 00h, five
address cycles, 30h, one status read, 00h and 4,264 bytes, 4,274 bus cycles.
At 333 MB/s one bus cycle takes 2.7 core cycles, so one page transfer T takes
about 11,540 core cycles (12.8 us). A channel therefore moves at most
4,096 / 12.82 us = 319 MB/s of payload, and four channels 1,277 MB/s. The
required 1,200 MB/s is 94% of that limit, so the flash bus may be idle for at
most 6% of the time, start-up of the buffers included.

The bus stays busy if a die is idle whenever a half is ready to move. With
eight dies used in turn, die ``d`` is needed again eight page transfers after
its last one, so any busy time shorter than seven page transfers (one
transfer is the die's own data move) leaves the bus free of waits. This holds
only if the die's next array read leaves as soon as its data have moved, so
a read's data move is not sent while another is in the channel or while an
idle die waits to send its array command (partition interface
specification, section 3.5, from release 1.6).

6.3 Codec rate and margins
--------------------------

The codec takes ``P`` bits per cycle, which is ``P`` x 112.5 MB/s at 900 MHz.
One codeword time at the bus rate is 1,066 x 2.7 = 2,878 cycles, and each
pipeline stage must finish within it with at least 10% to spare, corrections
included. The figures for the allowed values of ``P`` are listed below
(syndromes: 8,528 / ``P`` cycles; Chien search: 8,528 / ``P`` cycles plus up to
24 corrections of three cycles each).

===  ==========  ===========  ================  ======================
P    Rate        Syndromes    Chien search      Margin to 2,878 cycles
===  ==========  ===========  ================  ======================
3    338 MB/s    2,843        2,915             none (excluded)
4    450 MB/s    2,132        2,204             23%
5    563 MB/s    1,706        1,778             38%
6    675 MB/s    1,422        1,494             48%
===  ==========  ===========  ================  ======================

``P`` started at 4. After the first synthesis it was set among 4, 5 and 6 to
bring the channel nearest its planned 23,000 cells, and is 6. The channel
then has 17,241 cells, 25% under its estimate, because the codec is smaller
than planned: the syndromes are kept as 24 remainders by the minimal
polynomials, which the key-equation solver turns into syndromes, and the Chien
search shares its constant factors. The extra codec rate is not used by the
flash bus. The measured stage times at ``P`` = 6 are 1,037 cycles for the
key-equation solver and at most 1,490 cycles for the Chien search with 24
corrections, and the syndromes keep pace with the bus (run record: first
syntheses).

7. Test
=======

7.1 Scan
--------

Scan replaces every flip-flop except the reset synchronizers and the first
stages of data synchronizers. Clock gates are ``ICGx1_ASAP7_75t_R`` with the
test enable driven by ``test_mode``. The flow leaves ``test_mode`` and
``scan_en`` free, so shift paths get hold repair, and the sign-off modes hold
them by case analysis. Chains stay in one level and in one clock domain, and
were planned at 400 flip-flops at most, which leaves margin under the limit of
450. The top's ``pclk`` domain has a chain of its own (84 flip-flops), so its
other eleven chains hold 404 or 405 (403 or 404 before release 1.6). Domains take their chains smallest first,
so the APB registers always form chain 0, and ``scan_in[0]`` and
``scan_out[0]`` are timed against ``pclk`` at 40% of its period in every mode,
the other test ports against ``clk``. Each ``scan_out`` bit leaves its level
through an AND with ``scan_en``, so it is 0 outside shift, as the RTL's tie
has it, and the four-state check on the final netlists finds no unknown
output. The first synthesis
counted 4,533 flip-flops at the top, 4,569 in the scheduler and 4,285 in each
channel (at ``P`` = 6), against the plan's estimate of 5, 5 and 8 chains,
so every level has 12 chains, 72 in all. The chain counts are listed below
and stand in ``mmc_pkg``.

==========  ======  ====================
Level       Chains  Top ports
==========  ======  ====================
mmc_top     12      0 to 11
mmc_sched   12      12 to 23
mmc_chan    12      24 + 12c to 35 + 12c
==========  ======  ====================

7.2 Memory BIST
---------------

The BIST controller at the top runs March C- (10N operations) with a solid and
a checkerboard background on all 24 macros in parallel. The 64-word macros
take part for addresses 0 to 63 of each element. The bus to each partition is
registered at the top's output and at the partition's input, and each collar
compares its read data against the expected data delayed with it, so no read
data return to the top. One pass takes 2 x 10 x 256 = 5,120 access cycles
plus the pipeline, about 5,200 cycles against the limit of 50,000.

8. Floorplan and clocking
=========================

8.1 Floorplan
-------------

The floorplan follows the data flow. Five tiles stand in one row on the south
edge: ``u_chan0``, ``u_chan1``, ``u_sched``, ``u_chan2`` and ``u_chan3``, west to
east. The scheduler sits in the middle, so its command paths are at most one
tile long. A top strip runs along the north edge above the row and holds the
stream pins and pipelines at its centre, one distributor and collector slice
above each channel, the sequencer and BIST controller above the scheduler,
and the APB registers at its west end. Each PHY group leaves on the south edge
under its tile, and APB and test ports on the west edge.

The first tile sizes come from the estimates below.

==========  ===========  ============  ===========  =============  ===========
Tile        Cell area    Macro area    Utilization  Tile area      Size
==========  ===========  ============  ===========  =============  ===========
channel     2,800 um2    2,809 um2     54%          10,400 um2     100 x 104 um
scheduler   2,100 um2    3,160 um2     52%          10,100 um2     97 x 104 um
==========  ===========  ============  ===========  =============  ===========

With gaps of 10 um between tiles and a top strip 16 um high, the die is about
550 x 125 um. Macros keep their pins, which are on their west edge in M4,
facing the logic they serve, and are not rotated.

8.1.1 Die outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/floorplan.py`` computes the outline from the synthesized netlists of
the frozen RTL. Each partition's core is its cell and macro area at its
starting utilization, over the core height of a tile (103.68 um less two
margins of 1.08 um, 101.52 um); its width adds the margins and rounds up to
the block step of 0.432 um, on which partition pins meet the top's tracks.

==========  ==========  ==========  ===========  ============  ============  ================
Partition   Cell area   Macro area  Utilization  Core area     Core width    Tile
==========  ==========  ==========  ===========  ============  ============  ================
channel     2,808.2     2,751.9     54%          10,296.5 um2  101.42 um     103.68 x 103.68
scheduler   2,809.0     3,052.9     52%          11,272.9 um2  111.04 um     113.616 x 103.68
==========  ==========  ==========  ===========  ============  ============  ================

The top adds, west to east, a margin of 2.16 um, a wire channel of 9.936 um
for the west pins, the five tiles with four gaps of 9.936 um (at most 12 um),
and a margin of 2.16 um; south to north, a margin of 2.16 um, a strip of
2.16 um whose rows hold the PHY ports' buffers under the tiles, the tiles'
103.68 um, the top strip of 20.52 um (the height at which the top's global
route first fitted, run record: first placements) and a margin of 2.16 um::

    width  = 2.16 + 9.936 + 4 x 103.68 + 113.616 + 4 x 9.936 + 2.16 = 582.336 um
    height = 2.16 + 2.16 + 103.68 + 20.52 + 2.16                      = 130.68 um
    area   = 582.336 x 130.68                                          = 76,099.7 um2

Sign-off reads the same figure as ``die_area_um2`` = 76,100 (run record:
second sign-off runs).

8.2 Routing and power grid
--------------------------

Partitions route on M1 to M6 and carry their supply pins on M6 straps. The top
routes signals up to M7 and builds the M8 and M9 grid, which reaches the
partitions' M6 pins through M7 vias at a pitch of 10 um or less. The supply
enters on M9 at feed points under a flip-chip bump array with a pitch of at
most 50 um. A partition is fed only at its M6 pins, so its own drop comes
from its M5 straps and their vias up to M6: its M5 straps are 0.216 um wide
at a pitch of 2.16 um, its M6 straps 0.288 um at 4.32 um (run record:
partition IR drop).

8.3 Clock tree budget
---------------------

The clock enters at the north centre. The top's tree runs to the five
partition clock pins, which sit at the middle of their north edges. Clock
figures are late-derated values at the slow corner. Every register and macro
clock pin of every level is budgeted against one arrival target T = 480 ps.
Both partitions build their trees to an internal mean latency of 230 ps
within 10 ps, padding the faster one, and the top delivers each partition pin
at T less that partition's measured mean latency. The top's own registers are
balanced to T within 10 ps.

The skew budget is then 30 ps inside a partition, 20 ps of alignment between
levels and about 45 ps of on-chip variation on the unshared part of the tree,
95 ps in all against the limit of 100 ps. The late insertion is about
1.05 x 505 = 530 ps, which leaves 65 ps under the limit of 595 ps for the
shift between a partition's tree-stage abstract and its routed views.

8.4 Partition port budgets
--------------------------

Every port between the levels is registered on both sides, so its top-level
wire has a whole cycle. The share of the cycle outside a partition is counted
on the longest top channel, a 250 um run from the middle of the top strip to
an outer tile, at the slow corner, as listed below (ps).

=================================================  ======
Part of the outside path                           Time
=================================================  ======
top register clock to output                       65
wire and repeaters, 250 um at 80 ps per 100 um     200
clock skew between levels                          95
setup of the capturing top register                40
=================================================  ======

A partition input therefore has an input delay of 65 + 200 + 95 = 360 ps and
an output an output delay of 200 + 95 + 40 = 335 ps, from the mean clock
arrival. The channel's PHY ports lead straight to the top's own ports under
the tile, so they take the top's budget of 555 ps, 20 ps for the port's driver
and the short wire to the die edge, and 20 ps for the alignment of the two
levels' trees, 595 ps either way. The test ports come from the top's west
edge and take the top's 40% of the clock (444 ps), 400 ps for 500 um of wire
to the far tile and 20 ps of alignment, 864 ps. In shift mode every port has
4.42 ns of the 10 ns period. The same figures stand in each partition's
sign-off file and SDC.

8.5 Speed grade at 1 GHz
------------------------

The 1 GHz speed grade is the function of release 1.1 (FAIL_COUNT in STATUS)
built again at a core period of 1.000 ns as a drop-in for the 900 MHz block:
the same outline, pin positions, tiles, macro placement, port budgets in ps
and clock plan. Every other target of this specification holds unchanged.
The grade is built by the flow with ``GRADE=1ghz`` (flow/grade.mk) under a
build folder of its own; its sign-off files are ``signoff/LEVEL_1ghz.toml``.

Constraints. Each SDC takes the core period from ``MMC_CLK_PERIOD_PS``
(1111 ps without it), and every figure that follows the period is computed
from it: the clock, the core-period bounds of the crossings at the top, the
shift multicycle paths of the flow's SDC (10 cycles at 1 GHz, 9 at 900 MHz),
and the test-port budgets, 40% of the core clock at the top (400 ps) and
400 + 400 + 20 = 820 ps at a partition. The stream (445 ps), PHY (555 ps) and
APB (4.5 ns) budgets of the top and the partitions' level and PHY budgets of
section 8.4 (360, 335 and 595 ps) are absolute delays and stay. The clock plan
of section 8.3 stays: T = 480 ps, partitions at 230 ps.

Scan inputs of the partitions. Each partition's scan inputs have 1000 - 820 =
180 ps inside the tile at 1 GHz, against 247 ps at 900 MHz, and their paths
end on the first flip-flop of each chain, whose clock arrives up to 37 ps
before the mean at SS and up to 17 ps after it at FF (channel, first layout
of the grade). With a least input delay of 0, setup at SS and hold at FF then
left no room on all twelve channel chains: the first run missed hold by up to
7.5 ps with 4 to 19 ps of setup slack, and no delay fits that window, since a
buffer costs about twice as much at SS as it gains at FF. In the grade the
partitions' scan inputs therefore take a least delay of 30 ps
(``MMC_SCAN_IN_MIN_PS``): the top's shortest path from a scan_in port to a
partition scan input at FF was 36 ps on the 1.0 top (port buffer and wire to
``u_chan0``), less 6 ps. The top's hold check at the partition pins, through
the partitions' timing views, holds the top to it, and flat timing checks the
two levels together. At 900 MHz the least delay stays 0.

Threshold voltages. Every layout run of the grade follows the plan below. It
was written after the partitions' first two runs of the grade (record
``grade_1ghz``, runs P1 and P2, which used it already) and before the first
run of the whole grade through its top; the shares reached stand in the
grade's release record (``release_1_2``): no SLVT cell at any level.

- Synthesis maps to LVT and RVT, as at 900 MHz. At 1000 ps it met its layout
  estimate on both partitions with these two: the channel by 1 ps with
  17,523 cells (17,245 at 900 MHz), the scheduler by 0 ps with 19,934
  (19,874). Offered SLVT as well, it took 189 SLVT cells in the channel (1.1%)
  for 2 ps more, so SLVT brings nothing at synthesis.
- Placement, clock tree, hold repair, routing and the ECO stage's repair read
  LVT and RVT alone, and may swap a cell between the two. The layout steps
  may spend more area for speed than at 900 MHz (about 10% of area for 1% of
  the period), since the partitions keep their 1.0 outlines at 58 to 60%
  utilization.
- SLVT enters only where a timing report of the ECO stage shows a setup path
  that LVT cannot close after that repair: a same-footprint swap of cells on
  that path, each named in the run record with the path it serves. A cell is
  swapped only if its paths keep at least the flow's hold margin (10 ps) at
  FF after the swap. The share is counted by the floorplan and scan-target
  check on each final layout, per level and over the whole block, against
  the limit of 32%.
- The clock trees stay LVT BUFx12 with LVT or RVT padding, as at 900 MHz.
  SLVT buffers would shorten insertion but widen the spread between the slow
  and fast corners, which costs hold; the insertion budget of section 8.3
  (about 530 ps against 595) is unchanged, since the tree's plan is.
- Hold at FF is repaired with LVT and RVT cells at the flow's margin of 10 ps
  in every level, as at 900 MHz. Faster data paths at 1 GHz come from sizing
  and buffering, not from faster clocks, so the hold windows stay those of
  the 900 MHz tree; the flat timing script measures hold at FF across the
  levels with insertion and skew.

8.6 Spare cells
---------------

Release 1.3 is the 1 GHz grade of section 8.5 with spare cells at every
level, so that a later fix can be made in metal alone once the base layers of
a chip are made. Function, floorplan, pins, constraints, limits and the
threshold-voltage plan are those of the grade. The release builds with
``GRADE=1ghz_spares`` (flow/grade.mk); ``GRADE=1ghz`` still builds release
1.2 without spares. The plan below was set before the first layout run of
the release and written down during its placement step.

Cluster. Every level places the same cluster of 13 RVT cells, the flavour
of 73% to 87% of each level's cells at 1 GHz, in two rows of 3.24 um
(1.75 um2). The kit has no multiplexer cell, so AO22 with the inverter serves
as one.

=========  ===============  ===============================================
Name       Cell             Inputs at rest
=========  ===============  ===============================================
dffr       DFFASRHQNx1      D and CLK low, RESETN and SETN high (inactive)
dff        DFFHQNx1         D and CLK low
ao22       AO22x1           all low
xor2       XOR2x1           all low
aoi21      AOI21x1          all low
oai21      OAI21x1          all low
nand2      NAND2x1          all low
nor2       NOR2x1           all low
inv4       INVx4            low
buf2       BUFx2            low
inv1       INVx1            low
tiehi      TIEHIx1          drives the cluster's high net
tielo      TIELOx1          drives the cluster's low net
=========  ===============  ===============================================

Each cluster holds its own tie cells, so that a change disconnects an input
from a net that serves only its cluster. Outputs are left unconnected.
Instances are named ``spare_NN_KIND`` and the tie nets ``spare_NN_low`` and
``spare_NN_high``, with NN the cluster's number, so an ECO script finds them
by name.

Count. Each level carries about 1.5% of its standard cells as spares,
counted without taps on the grade's routed layouts (release 1.2), in whole
clusters.

==========  ==============  ========  ===========  ============
Level       Cells, 1.2      Clusters  Spare cells  Share
==========  ==============  ========  ===========  ============
channel     19,193          22        286          1.49%
scheduler   21,929          25        325          1.48%
top         15,891          18        234          1.47%
==========  ==============  ========  ===========  ============

Over the block (four channels) this is 1,703 cells and 229 um2 of area. The
channel's core then rises by 0.4% of its area, within its free area of about
3,400 um2.

Distribution. ``flow/spare_plan.py`` spreads a level's clusters over its
free row area: the core less the macro and tile halos, the gaps between the
top's tiles and a pin zone of 4.32 um along each core edge that carries
pins, where the port buffers stand. It samples that area on a 1.08 um
lattice, starts from the point nearest its centre, adds the point farthest
from every cluster so far until the count is reached, and then moves each
cluster to the middle of the points nearest it until none moves. Every
standard cell must lie within 25 um of a cluster's centre. The top strip
binds: its 18 clusters stand 31 um apart along the 16 um of the strip
outside its pin zone, which leaves up to 20 um to the farthest row, and the
partitions' 287 and 267 um2 of free area per cluster give about 12 um. The
plan's own reach over the lattice is 14.1 um in the channel, 13.1 um in the
scheduler and 18.9 um at the top. The top's south strip is a pin zone that
holds only the PHY ports' buffers under the tiles, which no change of the
top's logic reaches, and its distance is reported without a limit.

Stage. The clusters are created after global placement, once the scan chains
are stitched, so that no spare flip-flop joins a chain. Detailed placement
legalizes them, and the placement step fixes them in place (FIRM) after its
setup repair, so the clock tree, the routing and the ECO stage leave them
where they are. Logic cells and ties are dont_touch, so that no repair sizes,
buffers or removes them. The flip-flops are left free, because the tree
builder stops at a dont_touch flip-flop; with a tied clock and no load they
are no sink of the tree and no endpoint of a repair.

Clock tree. A spare flip-flop is not part of the tree. A change that uses one
connects its clock pin to the nearest leaf net of the tree in its clock
domain, behind the same clock gate as the registers it joins, which adds one
clock pin to that leaf and moves the leaf's arrival by its load alone. The
change's sign-off then judges insertion (595 ps) and skew (100 ps) with the
new sink, and its frozen table lists the clock tree under its exceptions.

Checks. The floorplan and scan-target check counts each level's spares
against the plan, their masters, their ties and free outputs, that none lies
in a keep-out or a scan chain, and the largest distance from a standard cell
to the nearest cluster's centre against 25 um. ``make handoff`` writes a
list of the spares of each level (instance, cell, location, and whether a
change has used it) beside the release's views. A change names the spares it
used, which the check then takes as connected rather than tied.

Release 1.4 is the first such change: six cells of the top's cluster 1,
the flip-flop among them, on the leaf net of the register bits it joins
(run record ``queue_pop_eco``).

9. Power
========

9.1 Supply and drop
-------------------

Macro power is taken as 4 mW per 256x64 and 1.5 mW per 64x28. The power
densities and drop shares are listed below (logic power is an estimate).

==========  =============  =============  ===========  ============
Tile        Macros         Logic          Density      Drop share
==========  =============  =============  ===========  ============
channel     16 mW          7 mW           2.2 W/mm2    0.3%
scheduler   22 mW          5 mW           2.7 W/mm2    0.3%
top         none           5 mW           low          2.2%
==========  =============  =============  ===========  ============

The drop limit of 2.5% per rail is shared as 2.2% at the top and 0.3% in each
partition, at the typical corner, since the drops of the levels add. VDD and
VSS each have their own 50 um bump grid (an array pitch of about 35 um), each
bump is given to sign-off as source points along the M9 straps under its 16 um
pad, the M8 and M9 straps are sized for the scheduler's density, and the top's
M7 vias reach the partitions' M6 pins at a pitch of 10 um or less. Sign-off's
own drop on the routed levels is listed in the README's table of targets.

9.2 Power reduction of release 1.5
----------------------------------

Release 1.5 takes the function of release 1.4 at 1 GHz with 20% less power
at TT on the workloads of releases 1.3 and 1.4, as a drop-in with the same
outline, pins, port budgets and clock plan. The goals are 27.0 mW for the
channel, 33.6 mW for the scheduler and 144.6 mW for the top with the
partitions' own figures. Every figure below is an estimate, since the kit's
SRAM views are typical-only and the macro power of section 9.1 is assumed.

9.2.1 Where release 1.4 spends its power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown below comes from sign-off's power check on the routed
partitions of release 1.3, which release 1.4 keeps, and on the 1.4 top,
summed by cell kind with ``flow/power/breakdown.py`` (run record
``power_breakdown``). The assumed macro power of section 9.1 is a fixed
16 mW in each channel and 22 mW in the scheduler, and no measure can reduce it.

==========================  =========  =========  =========  =========
Part (mW)                   Channel    Channel    Scheduler  Scheduler
                            1.4        1.5 est.   1.4        1.5 est.
==========================  =========  =========  =========  =========
Assumed macro power         16.00      16.00      22.00      22.00
SRAM clock pins (Liberty)   10.76      0.30       10.80      0.08
SRAM leakage                0.52       0.52       1.03       1.03
Registers                   3.56       3.3        5.46       5.46
Clock tree buffers          1.39       1.39       2.44       2.44
Logic and buffers           1.46       1.46       0.25       0.25
Clock gates                 0.03       0.03       0.00       0.00
Total                       33.73      23.0       41.99      31.3
==========================  =========  =========  =========  =========

The 1.4 columns are sign-off's figures on the routed levels. The 1.5 columns
are estimates, in which the SRAM clock pins scale by the enables' duty on
the same workloads (below) and the page buffer's registers lose the clock
power of the 288 registers that P2 gates (section 9.2.2). The channel's workload is
the bench run ``test=random`` with seed 2 and the PHY always ready, and the
scheduler's is ``test=random`` with seed 1, the runs that the sign-off
configurations of releases 1.3 and 1.4 name.

The top's own cells take 3.9 mW (clock tree 1.73 mW, registers 2.01 mW),
and its figure adds the partitions' own, so release 1.4's top comes to
3.9 + 4 x 33.73 + 41.99 = 180.8 mW.

The Liberty of every SRAM macro charges 1.345 pJ on each edge of its clock
pin, enabled or not. The queue macros have been gated since release 1.0, so
the 20 256x64 macros (page buffer and remap table) give about 2.7 mW each,
10.8 mW a channel and 10.8 mW in the scheduler. On the workloads their
enables are high in 1.9% to 3.4% of cycles in the page buffer and in 0.28%
in the remap table. The remap duty comes from the lookups of the scheduler
bench's random stripe traffic and its table writes, which are far denser than
the chip's stripe commands. Leakage at TT is 0.5 mW in a channel and 1.0 mW in
the scheduler, nearly all of it in the macros, and the standard cells leak
5 uW a level. The threshold-voltage mix therefore cannot reduce power at TT.

9.2.2 Measures
~~~~~~~~~~~~~~

Each measure considered is listed below with its expected saving, derived
from the breakdown and the enables' duty.

===  ================================================  ==========  ==========  ========
No.  Measure                                           Channel     Scheduler   Taken
===  ================================================  ==========  ==========  ========
P1   Gate the clock of each 256x64 macro by its        -10.5 mW    -10.7 mW    yes
     collar's enable, as the queue macros are
P2   Gate the page buffer's address and write-data     -0.3 mW     none        yes
     registers (72 a macro) by the access term
P3   Load enables on the other registers whose data    at most     at most     no
     change in under 0.5% of cycles                    -1.0 mW     -5.1 mW
P4   A smaller clock tree                              part of     part of     no
                                                       1.39 mW     2.44 mW
P5   Leakage by threshold voltage (LVT to RVT)         under       under       no
                                                       0.005 mW    0.005 mW
===  ================================================  ==========  ==========  ========

P1 and P2 are taken. P1 alone brings the channel to about 23.2 mW and the
scheduler to about 31.3 mW, 14% and 7% below their goals, and the top to
about 3.9 + 4 x 23.2 + 31.3 = 128 mW. The top holds no macro and needs no
measure of its own. P2 costs four clock gates a channel and removes the loads of
288 registers from the idle cycles, where the record data and the
collector's address otherwise enter every macro's registers. The bound of
P3 is the clock-pin power of every such register (1,385 in a channel, most
of them in the decoder, and 4,367 in the scheduler's lanes), less the page
buffer's 0.32 mW that P2 takes, and gates would save it only in part, since one gate serves a group of registers with
one enable; it is left out because P1 and P2 meet the goals with margin and
each new enable adds a timed path to a gate. P4 would reopen the clock plan
of section 8.3, and P5 gains nothing at TT, where the standard cells of a
level leak about 5 uW. The sign-off runs of release 1.5 measured 22.41 mW
in a channel, 31.20 mW in the scheduler and 124.93 mW at the top (run
record ``release_1_5``).

9.2.3 Effects on timing, test and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate of each 256x64 macro sits in its collar (``mmc_sram_256x64``), as
in the 64x28 collar. Its enable is the collar's ``ce_in``, the registered
functional enable or the registered BIST enable through the collar's
multiplexer, and ``test_mode`` is its test enable. The page buffer's second
gate in each macro slot clocks the address and write-data registers. Its
enable is the D input of the slot's ``ce`` register in every cycle, the OR of
the slot's four grants, so every access of a burst loads its own address and
data. Both gates are ICGx1 cells behind the ``mmc_clock_gate`` wrapper.

- Enable path. Both enables start at a register and pass one multiplexer or
  one OR of four terms, so they reach the gate's latch well inside the
  cycle. The gate's clock pin is ahead of its loads by the gate's delay
  (about 30 ps at SS), and the second gate's by the buffers of the subtree
  of 72 registers below it as well, which the path loses against an ungated
  register.
- One-cycle reads. The macro's read data still launch from its clock pin,
  and the tree builder balances the gated pin with the registers, so the
  reads through the collars keep the timing of release 1.4. The slack of
  these paths is read in every run.
- Insertion and skew. A gated branch adds the gate to the macro's path, so
  the tree's leaf ahead of it is shorter. Insertion must stay within 595 ps
  and skew within 100 ps across both levels (flat timing).
- Hold at the macro pins. The macro's inputs need about 50 ps of hold. If
  the gated pin arrives later than the registers that drive the collar,
  hold repair adds buffers at the macro's left edge.
- At-speed BIST. The BIST enable passes the collar's multiplexer, so each
  macro is clocked in every BIST cycle that accesses it, and the read
  compare registers stay on the ungated clock. BIST is run on the final
  netlists within the 50,000-cycle limit.
- Scan. ``test_mode`` opens every gate in shift and capture, so the page
  buffer's registers behind the second gate shift on the gated clock. The
  gates' enable latches are not scanned, as for the other clock gates.
- Reset. A core reset (section 4.2) clears the registered functional
  enables, so the gates close one cycle later and the macros keep their
  contents. The registered BIST enables carry the same synchronous reset.
  The first access after a reset is clocked on the same edge as without a
  gate. An APB reset reaches no gate, since every gate and enable is in the
  ``clk`` domain.

The gates leave no flip-flop and no port added, so the chains keep their
lengths, and the gates' enable pins are observed by no scan cell. A gate
that stayed open would pass the bench and BIST unseen, so each macro's clock
power is read one instance at a time in the sign-off power run.

9.2.4 Build
~~~~~~~~~~~

The change is a patch of its own (``lowpower/rtl.patch``) on the RTL of
release 1.4, which is the frozen RTL with the patches of releases 1.1 and
1.4, applied to copies under ``build/mmc_lp/src``. The function is judged by
the bench of release 1.4 unchanged. Because the spare clusters of section
8.6 hold no clock gate, the change needs new base layers at every level:
release 1.5 synthesizes and lays out all three levels again as the grade
``GRADE=1ghz_lp`` under ``build/grade_1ghz_lp``, on the floorplan, pins and
tiles of release 1.0, with the spare plan of section 8.6, and is judged by
the configurations ``signoff/*_1ghz_lp.toml``, which hold the power goals.
In release 1.5 the read register of the release 1.4 fix is an ordinary scan
flip-flop in a chain.

10. Protocol models
===================

The ordering of page data across dies, buffer halves and the collector is a
main job of the block, so it was model-checked before the scheduler RTL was
written. Two Murphi models in ``model/murphi`` check it at the smallest size at
which requests collide: two channels, two dies per channel and two buffer
halves. The message model lets every party move on its own and treats a
message that a state does not expect as an error. The pipeline model steps one
lane and its channel one clock edge at a time, with the per-die queues, die
states, data order, bypass and dispatcher of this specification. Both check
ownership of the buffer halves, that every programmed row holds the page its
command named, playback order and deadlock, from start states with the normal
mapping, two ways on one die, an unmapped way, a masked die and a stuck die.
``make model`` runs both, in about 2.5 minutes together.

The models fixed the following rules, which the partition interface
specification states: the oldest data move leaves only as the head of its
die's queue, drops leave in their turn whatever the die's state, a lane reports
at most one completion per cycle, a read's bypass sends only its read-array
command, a die is marked dead on a busy answer after its limit and never on a
timer alone, and record data of a new session enter only after the collector
has taken every playback half. They also showed that 32 stripe commands in
flight can all target one die queue of eight entries, which the scheduler's
hold queue covers by releasing a command only when its die queue has room.

The counterexamples found with deliberate faults, and the testbench runs that
now cover each case, are listed below.

=====================================================  =====================================================
Counterexample                                         Testbench run
=====================================================  =====================================================
reads moved in the order their dies finish             top ``test=r1_r2_playback``, scheduler ``test=order``
read array sent to a die holding unread data           top ``test=r1_r2_playback``, scheduler ``test=order``
record data of a new session written into a half       top ``test=r3_session_ends``
still holding playback data
program bypass ahead of an older drop                  scheduler ``test=unmapped``, ``test=startup``
half credit returned when a program starts             channel ``test=credits``
two completions from one lane in one cycle             scheduler ``test=unmapped``
read data move waiting for an idle die (deadlock)      scheduler ``test=order``
=====================================================  =====================================================

The models leave out start-up and resets in mid-traffic, status failures,
table writes while commands are in flight, the three-edge delay of the remap
lookup and the decoding time. Which of the stripe write at edge 5 and the
dispatcher's read of a queue head takes the queue macro's single port is not
modelled either; the scheduler gives the write the port and reloads the head
afterwards.

