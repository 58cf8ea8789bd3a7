=====================================
Antvireo-MMC interface specification
=====================================

Antvireo-MMC records a 64-bit AXI4-Stream onto four NAND flash channels and
plays it back. This document specifies what is seen at the ports of
``mmc_top`` and in its registers. Sizes and codes that both the hardware and
the testbench use stand in ``rtl/mmc_pkg.sv``. The ports between the levels are
specified in the partition interface document.

1. Ports
========

1.1 Port list
-------------

The ports are listed below by interface. All ports except those of the APB
interface and ``irq`` are synchronous to ``clk``.

===================  ===  ====  ============================================
Port                 Dir  Bits  Function
===================  ===  ====  ============================================
``clk``              in   1     core clock, 900 MHz
``rst_n``            in   1     core reset, active low, asynchronous assertion
``pclk``             in   1     APB clock, 100 MHz, asynchronous to ``clk``
``presetn``          in   1     APB reset, active low, asynchronous assertion
``s_axis_tdata``     in   64    record stream data
``s_axis_tvalid``    in   1     record stream valid
``s_axis_tready``    out  1     record stream ready
``s_axis_tlast``     in   1     last word of the record session
``m_axis_tdata``     out  64    playback stream data
``m_axis_tvalid``    out  1     playback stream valid
``m_axis_tready``    in   1     playback stream ready
``m_axis_tlast``     out  1     last word of the playback session
``m_axis_tuser``     out  1     word belongs to a sector that is not intact
``phyN_tx_valid``    out  1     flash beat valid, N = 0 to 3
``phyN_tx_ready``    in   1     flash beat taken by the PHY
``phyN_tx_kind``     out  2     beat kind
``phyN_tx_die``      out  3     die (chip enable) of the beat
``phyN_tx_byte``     out  8     command, address or write data byte
``phyN_rx_valid``    in   1     read byte valid
``phyN_rx_ready``    out  1     read byte taken
``phyN_rx_byte``     in   8     read byte
``phyN_flush``       out  1     PHY must discard its pending beats and bytes
``apb_psel``         in   1     APB select
``apb_penable``      in   1     APB enable
``apb_pwrite``       in   1     APB write
``apb_paddr``        in   12    APB byte address
``apb_pwdata``       in   32    APB write data
``apb_prdata``       out  32    APB read data
``apb_pready``       out  1     APB ready
``apb_pslverr``      out  1     APB error
``irq``              out  1     interrupt, level, synchronous to ``pclk``
``test_mode``        in   1     test mode, 0 in function
``scan_en``          in   1     scan shift enable
``scan_in``          in   72    scan chain inputs
``scan_out``         out  72    scan chain outputs
``bist_mode``        in   1     memory BIST request
``bist_done``        out  1     memory BIST finished
``bist_fail``        out  1     memory BIST found a fault
===================  ===  ====  ============================================

1.2 Record stream
-----------------

The record stream follows the AXI4-Stream handshake. A word is taken at a
rising edge of ``clk`` with ``s_axis_tvalid`` and ``s_axis_tready`` both 1.
``s_axis_tready`` is 1 only during a record session, and falls while the
page buffers of the channel that takes the next word are full.

Byte ``k`` of a sector is bits ``8*(k%8)+7`` down to ``8*(k%8)`` of word
``k/8``. Words 0 to 127 of the session form sector 0, which goes to channel 0,
and sector ``s`` goes to channel ``s % 4``. Sixteen sectors form one stripe
page, and stripe page ``START_PAGE + i`` holds sectors ``16*i`` to
``16*i + 15`` of the session.

The word with ``s_axis_tlast`` = 1 ends the session. The open sector and the
rest of the open stripe page are then filled with zero sectors, and that
stripe page is programmed, so a session always ends on a stripe-page
boundary. If the session reaches stripe page 131,071 (2^17 - 1), that page is
programmed, ``s_axis_tready`` stays 0 for the rest of the session, and
``STATUS.SPACE_FULL`` and ``EVENTS.SPACE_FULL`` are set. The session then ends
once that page is programmed, and ``SESSION_WORDS`` holds its length.

1.3 Playback stream
-------------------

The playback stream follows the AXI4-Stream handshake: once
``m_axis_tvalid`` is 1, it and the data stay unchanged until
``m_axis_tready`` is 1. The words of the session come out in the order in
which they were recorded, ``LENGTH`` words in all, and ``m_axis_tlast`` is 1
on the last one. The padding words of the last stripe page are read but not
sent.

``m_axis_tuser`` is 1 on every word of a sector that is not intact. A sector
is not intact when its codeword had more errors than the code corrects, or
when its stripe block was not mapped or its die was dead (it then reads as
zeros).

1.4 Flash PHY
-------------

Each channel drives one PHY, which carries the flash bus. A beat is taken at a
rising edge of ``clk`` with ``phyN_tx_valid`` and ``phyN_tx_ready`` both 1.
The beat kinds are listed below.

====  ================  =====================================================
Kind  Name              Beat
====  ================  =====================================================
0     command latch     ``phyN_tx_byte`` is a command
1     address latch     ``phyN_tx_byte`` is an address cycle
2     data write        ``phyN_tx_byte`` is a data byte
3     data read         one byte is read; ``phyN_tx_byte`` is 0
====  ================  =====================================================

Each data read beat returns one byte on ``phyN_rx_byte``, in beat order, with
``phyN_rx_valid`` and ``phyN_rx_ready`` as a handshake. The PHY moves one beat
in about 2.7 cycles of ``clk`` (333 MB/s). ``phyN_tx_die`` selects the die
that a beat goes to. While ``phyN_tx_valid`` is 1 and ``phyN_tx_ready`` is 0,
the beat's kind, die and byte stay unchanged, and ``phyN_tx_valid`` stays 1.

``phyN_flush`` is 1 while the core logic is in reset. While it is 1, the PHY
must discard every beat that it has taken and not yet carried out on the bus,
and every read byte that it has not yet returned, so that the first byte after
a core reset answers the first read beat after it.

The commands that the controller uses are those of the reference document
(Semiconductor Storage SoC for Portable Devices, final report, chapter 2,
section 2, item 1) and are listed below with their beats. ``A`` is five
address cycles: column bits 7:0, column bits 15:8, then row bits 7:0, 15:8 and
23:16. The row is ``{block[11:0], page[6:0]}`` and unused bits are 0. ``R`` is
the three row cycles alone.

===============  ================================================================
Operation        Beats
===============  ================================================================
reset            command FFh
status           command 70h, one data read beat (bit 6 ready, bit 0 fail)
array read       command 00h, ``A`` with column 0, command 30h
read data out    command 00h, 4,264 data read beats from column 0
program          command 80h, ``A`` with column 0, 4,264 data write beats, command 10h
erase            command 60h, ``R``, command D0h
===============  ================================================================

Read data out follows a status read that has shown the die ready. Each flash
page holds four codewords of 1,066 bytes from column 0, the four sectors of
one stripe page that the channel takes, each followed by its 42 BCH parity
bytes. Columns 4,264 to 4,319 are never written.

A command goes to a busy die only if it is status or reset. A die that holds
the data of an array read gets no other command until that data has been
read out.

1.5 APB
-------

The APB port follows the AMBA APB protocol with wait states. In the access
phase ``apb_pready`` stays 0 until the register access has been carried out
in the core domain and its result has returned. With ``pclk`` at 100 MHz and
``clk`` at 900 MHz or 1 GHz, an access takes 4 wait states, and one to
``TABLE_DATA`` takes 5. A ``TABLE_DATA`` access takes up to 8 (9 at 900 MHz)
while stripe lookups take the table, and the first access after an APB reset
takes up to 9 (10 for ``TABLE_DATA``) while the crossing returns to idle. An
access that meets a core reset waits for the release (section 3.1). ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle in
which ``apb_pready`` is 1, and ``apb_prdata`` is 0 otherwise. An access to an
address that is not in the register map completes with ``apb_pslverr`` = 1 and
has no effect. A write to a read-only register completes without error and
has no effect. ``apb_paddr[1:0]`` are ignored.

``irq`` is 1 while any bit of ``EVENTS`` is set whose bit in ``IRQ_ENABLE`` is
also set. It follows the core-domain state through a synchronizer. It rises or
falls on the third or fourth ``pclk`` edge after the ``clk`` edge that follows
the core cycle setting the event or carrying out the clearing write, so
between 2 ``pclk`` cycles and 1 ``clk`` cycle plus 4 ``pclk`` cycles after that
core cycle.

1.6 Test
--------

``test_mode`` and ``scan_en`` are 0 in function. With ``test_mode`` = 1 every
clock gate is open, and with ``scan_en`` = 1 the scan chains shift from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 11 are in the top, 12 to 23 in
the scheduler, and 24 + 12c to 35 + 12c in channel ``c``. Chain 0 holds the
``pclk`` domain's flip-flops and shifts on ``pclk``, and every other chain
shifts on ``clk``, so both clocks run during shift. Each chain holds at most
405 flip-flops. The reset synchronizers and the first stages of
the data synchronizers are not scanned. Chains invert data. Each ``scan_out``
bit leaves through an AND with ``scan_en``, so it is 0 whenever ``scan_en`` is
0, as in the RTL, where it is tied low.

``bist_mode`` starts the memory BIST when it rises. The BIST runs March C-
with a solid and a checkerboard background on all 24 macros in parallel, and
takes about 5,200 cycles. ``bist_done`` then rises, and ``bist_fail`` is 1 if
any macro showed a fault. Both stay until ``bist_mode`` falls, which clears
them. While ``bist_mode`` is 1 the stream ports are idle, and the PHY ports
carry only the resets and status polls of a start-up that is under way
(section 2.2). ``bist_mode`` must rise only while no session is active, since
BIST overwrites every macro, the remap table included. A core reset ends a
BIST pass. If ``bist_mode`` is still 1 when the core leaves reset, a new pass
starts.

2. Registers
============

2.1 Register map
----------------

The registers are 32 bits wide, at the byte offsets listed below. Bits not
listed read 0 and ignore writes.

======  ==================  ======  ============  ==========================================
Offset  Name                Access  Reset         Function
======  ==================  ======  ============  ==========================================
0x000   ``ID``              RO      0x4D4D4301    block identification
0x004   ``CTRL``            RW      0x00000000    enable
0x008   ``SESSION``         RW      0x00000000    session start and state
0x00C   ``START_PAGE``      RW      0x00000000    first stripe page of a session
0x010   ``LENGTH``          RW      0x00000000    playback words or erase blocks
0x014   ``STATUS``          RO      see 2.5       state
0x018   ``EVENTS``          RW1C    0x00000002    sticky events
0x01C   ``IRQ_ENABLE``      RW      0x00000000    interrupt enables, as ``EVENTS``
0x020   ``FAIL_QUEUE``      RO      0x00000000    oldest failure report; a read removes it
0x024   ``SESSION_WORDS``   RO      see 2.9       words of the latest record session
0x028   ``OLDEST_PAGE``     RO      see 2.9       oldest stripe page not complete
0x02C   ``NEWEST_PAGE``     RO      see 2.9       newest stripe page issued
0x030   ``T_READ``          RW      0x00000200    array read busy time
0x034   ``T_PROG``          RW      0x00000800    program busy time
0x038   ``T_ERASE``         RW      0x00002000    erase busy time
0x03C   ``T_RESET``         RW      0x00000010    reset busy time
0x040   ``T_POLL``          RW      0x00000004    status poll interval
0x044   ``T_LIMIT``         RW      0x0000FFFF    busy time limit
0x048   ``DIE_MASK``        RW      0x00000000    dies left out at start-up
0x04C   ``DEAD_DIES``       RO      0x00000000    dies marked dead
0x050   ``TABLE_ADDR``      RW      0x00000000    remap field address
0x054   ``TABLE_DATA``      RW      none          remap field at ``TABLE_ADDR``
0x058   ``BIST_RESULT``     RO      0x00000000    failing macros of the last BIST pass
0x05C   ``BIST_CYCLES``     RO      0x00000000    cycles of the last BIST pass
======  ==================  ======  ============  ==========================================

2.2 CTRL
--------

Bit 0, ``ENABLE``, allows sessions. The first time it is set after a core
reset, each channel resets its dies with FFh and polls their status until they
are ready or the limit ``T_LIMIT`` has passed (section 2.7). Sessions can start
once ``STATUS.STARTED`` is 1. Clearing ``ENABLE`` holds ``s_axis_tready`` at 0
and refuses new sessions, while commands already issued run to completion. An
active playback or erase session goes on to its end. A record session takes
no word until ``ENABLE`` is set again.

2.3 SESSION, START_PAGE and LENGTH
----------------------------------

A write of ``SESSION.OP`` (bits 1:0) starts a session, as listed below. A
write of 0 has no effect. A read returns the operation of the active session,
or 0.

====  ==========  ===========================================================
OP    Session     Meaning
====  ==========  ===========================================================
1     record      takes the record stream from stripe page ``START_PAGE`` on
2     playback    plays ``LENGTH`` words back from stripe page ``START_PAGE``
3     erase       erases ``LENGTH`` stripe blocks from the block of ``START_PAGE``
====  ==========  ===========================================================

``START_PAGE`` (bits 16:0) is a stripe page number. ``LENGTH`` (bits 27:0) is
the number of words of a playback session, from 1 to the words recorded, or
the number of stripe blocks of an erase session, from 1 to 1,024. An erase
session erases stripe block indices ``b`` to ``b + LENGTH - 1``, where ``b`` is
``{START_PAGE[16:10], START_PAGE[2:0]}``. The indices wrap after 1,023.
``START_PAGE`` and ``LENGTH`` are taken when a session starts, so writing them
during a session changes only the next one.

A session start is refused, and ``EVENTS.REFUSED`` is set, when a session is
active, when ``ENABLE`` is 0, when ``STATUS.STARTED`` is 0, when ``LENGTH`` is 0
for playback or erase, or while ``bist_mode`` is 1. ``EVENTS.SESSION_DONE`` is
set when every stripe command of the session has completed on all four
channels and, for playback, the last word has been sent.

2.4 EVENTS and IRQ_ENABLE
-------------------------

The event bits are listed below. Each is set by the core and cleared by
writing 1 to it. A write that clears a bit in the cycle in which the core
sets it leaves the bit set.

===  ================  ======================================================
Bit  Name              Set when
===  ================  ======================================================
0    ``SESSION_DONE``  a session has completed
1    ``CORE_RESET``    the core domain has been reset; 1 after every reset
2    ``FAIL``          a report has entered ``FAIL_QUEUE``
3    ``SPACE_FULL``    a record session reached the last stripe page
4    ``DIE_DEAD``      a die has been marked dead
5    ``BIST_DONE``     a BIST pass has finished
6    ``FAIL_LOST``     a report was lost because ``FAIL_QUEUE`` was full
7    ``REFUSED``       a session start was refused
===  ================  ======================================================

2.5 STATUS
----------

The status bits are listed below.

====  =================  =====================================================
Bit   Name               Meaning
====  =================  =====================================================
0     ``ACTIVE``         a session is active
1     ``STARTED``        the dies have been started and sessions can start
2     ``SPACE_FULL``     the latest record session reached the last stripe page
3     ``BIST_DONE``      a BIST pass has finished since the last core reset
4     ``BIST_FAIL``      that pass found a fault
5     ``FAIL_PENDING``   ``FAIL_COUNT`` is not 0
12:8  ``FAIL_COUNT``     reports held in ``FAIL_QUEUE``, 0 to 16
====  =================  =====================================================

``FAIL_COUNT`` comes with release 1.1, and section 2.6.1 gives its timing. In
release 1.0 bits 12:8 read 0 and ``FAIL_PENDING`` followed the queue's head
register, one cycle behind the queue.

2.6 FAIL_QUEUE
--------------

Failures are kept in a queue of 16 reports. A read returns the oldest report
and removes it, or 0 when the queue is empty. Reports enter in the order in
which their commands complete. One die's reports keep their order, and the
order between dies and between channels is free. The fields are listed below.

=====  ===========  ==========================================================
Bits   Name         Meaning
=====  ===========  ==========================================================
31     ``VALID``    the report is valid
29:28  ``CODE``     1 status fail, 2 die dead, 3 stripe block not mapped
27:26  ``KIND``     0 program, 1 read, 2 erase
25:24  ``CHANNEL``  channel of the failed command
16:0   ``PAGE``     stripe page; for an erase, the block's page with bits 9:3 zero
=====  ===========  ==========================================================

A program that fails cannot be retried, since its buffer half has been
refilled long before its status returns. The session goes on. The report is the
record of the failure, and playback marks only those of the page's sectors
that cannot be corrected. A failed erase is reported
before any program reaches the block, so firmware can remap the block first.
A read returns the head as it stands at the start of its execute cycle
(section 2.6.1), and from release 1.4 it removes that report at the end of the
same cycle. A report that enters in that cycle is taken behind the reports
already held, and it finds the entry that the read frees, so a full queue
keeps it. In releases 1.0 to 1.3 the read removed its report only in the next
cycle, so a report that met the read of a full queue was lost, and
``EVENTS.FAIL_LOST`` was set. Reports of one cycle enter in channel order, so
of a group that meets the read of a full queue the lowest channel's report is
the one kept.

The outcome of each case that meets a ``FAIL_QUEUE`` read is listed below, for
release 1.4 and for releases 1.0 to 1.3. Here the execute cycle is that of the
read, k reports (1 to 4) enter in the cycle named, and n is the number of
reports held at the start of the execute cycle.

=============================  ======================================  ======================================
Case                           Release 1.4                             Releases 1.0 to 1.3
=============================  ======================================  ======================================
k enter in the cycle before    the read returns the head, which the    as in 1.4
the execute cycle              k reports do not change; those beyond
                               16 are lost (``FAIL_LOST``)
k enter in the execute cycle   the read returns and removes the older  the read returns and removes the older
                               head; min(k, 17 - n) of the k are       head; min(k, 16 - n) of the k are
                               held and the rest lost, so a full       held and the rest lost, so all k are
                               queue keeps one of them                 lost at a full queue
k enter in the cycle after     min(k, 17 - n) are held; the read's     min(k, 17 - n) are held; the removal
the execute cycle              entry was freed a cycle before          frees its entry in this cycle
The queue is empty at the      the read returns 0 and removes          as in 1.4
execute cycle                  nothing; entering reports are held
Core reset at the execute      the queue is emptied; the removal and   as in 1.4
cycle                          entering reports are void
APB reset abandons the read    the core carries the read out and       as in 1.4
(section 3.2)                  removes its report, as above
=============================  ======================================  ======================================

Reads never meet each other, since the core carries out one access at a time.
Where k reports find fewer entries than k, those of the lowest channels are
held.

2.6.1 Fill level (release 1.1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The core carries out one register access at a time, each in one ``clk`` cycle,
its execute cycle. A ``STATUS`` read returns the queue as it stands at the
start of that cycle, after every change taken at an earlier edge.
``FAIL_PENDING`` and ``FAIL_COUNT`` come from that one sample, so
``FAIL_PENDING`` is 1 exactly when ``FAIL_COUNT`` is not 0, in every read.

Up to four reports, one from each channel, enter the queue in one cycle and
are counted together from the next cycle on. The four channels' reports for
one stripe page enter as each lane completes, so they may enter in different
cycles. A ``FAIL_QUEUE`` read removes its
report at the end of its own execute cycle (release 1.4; in releases 1.1 to
1.3, in the cycle after it), and the next access is carried out at least three
cycles later. A ``STATUS`` read therefore never
meets a removal in its execute cycle, and it counts the removal of every
``FAIL_QUEUE`` read before it. A ``FAIL_QUEUE`` read that follows a ``STATUS``
read with ``FAIL_COUNT`` = n, with no core reset between them, returns a
valid report whenever n is not 0.

The outcome of each case that meets the execute cycle of a ``STATUS`` read,
or the cycle before it, is listed below. Here n is the number of reports
held at the start of the cycle in question.

==============================================  ==========================================================
Case                                            ``STATUS`` read returns
==============================================  ==========================================================
k reports, 1 to 4, enter in the execute cycle   ``FAIL_COUNT`` = n; the next read counts them
k reports entered in the cycle before           ``FAIL_COUNT`` = n + k
A ``FAIL_QUEUE`` read removed a report earlier  ``FAIL_COUNT`` = n, where n already lacks that report
k reports enter in the cycle of that removal    the count moves once, by k - 1; the removal frees one
                                                entry for them, so a full queue then takes one report
                                                (from release 1.4 that cycle is the read's execute
                                                cycle, before it the cycle after)
A report is lost to a full queue                ``FAIL_COUNT`` = 16; a lost report is never counted, and
                                                ``EVENTS.FAIL_LOST`` is set
Core reset alone                                the queue is emptied on the edge at which the logic takes
                                                the reset; a read waiting then, and the first read after
                                                the release, return ``FAIL_COUNT`` = 0 and
                                                ``FAIL_PENDING`` = 0
APB reset alone                                 the queue keeps its reports; the first read after the
                                                release returns the number held at its execute cycle,
                                                without the report of an abandoned ``FAIL_QUEUE`` read
                                                whose request had reached the core (section 3.2)
==============================================  ==========================================================

A read never returns part of a group of reports that entered together, a value
above 16, or a report that was lost.

2.7 Busy times
--------------

``T_READ``, ``T_PROG``, ``T_ERASE`` and ``T_RESET`` (bits 15:0) are the busy
times that the scheduler waits after an operation before its first status
poll, in ticks of 64 ``clk`` cycles. ``T_POLL`` (bits 7:0) is the interval
between further polls while the die is still busy. ``T_LIMIT`` (bits 15:0) is
the longest busy time: a die still busy ``T_LIMIT`` ticks after the last bus beat of
its operation is marked dead, its bit is set in ``DEAD_DIES``, ``EVENTS.DIE_DEAD`` is
set, and its operation and the commands queued for it complete as failures
with code 2, in order. A new value applies to operations that start after the
write.

``DIE_MASK`` and ``DEAD_DIES`` have one bit for each die, bit ``8c + d`` for die
``d`` of channel ``c``. A die whose ``DIE_MASK`` bit is 1 when start-up begins
gets no reset and is marked dead at once. Firmware points the remap fields of a
dead die's blocks at a spare die.

2.8 Remap table
---------------

The remap table maps each of the 1,024 stripe blocks, on each channel, to a
die and a physical block. ``TABLE_ADDR`` (bits 11:0) is ``{index[9:0],
channel[1:0]}``. A write of ``TABLE_DATA`` writes the field at ``TABLE_ADDR``, and
a read returns it. The field's bits are listed below.

=====  =========  =============================================================
Bits   Name       Meaning
=====  =========  =============================================================
15     ``VALID``  the stripe block is mapped on this channel
14:12  ``DIE``    die
11:0   ``BLOCK``  physical block
=====  =========  =============================================================

The table is read when a stripe command enters the scheduler. A stripe command
whose field has ``VALID`` = 0 is not sent to the flash: a program's data are
dropped, a read delivers zero sectors marked by ``m_axis_tuser``, and each
reports code 3 in ``FAIL_QUEUE``. The table is not cleared by any reset, and
its contents are undefined at power-up, so firmware writes every field before
use. An access to ``TABLE_DATA`` while ``bist_mode`` is 1 completes with
``apb_pslverr`` = 1 and has no effect.

2.9 Registers that survive a core reset
---------------------------------------

``SESSION_WORDS``, ``OLDEST_PAGE`` and ``NEWEST_PAGE`` are cleared whenever
``rst_n`` and ``presetn`` are asserted at the same time, as at power-up. Both
resets pass synchronizers, so the registers are also cleared when one reset
falls before the second rising edge of ``clk`` after the other rises, or the
third when that rise meets the synchronizer's first stage at its edge. A fall
less than one ``clk`` cycle after the other's rise therefore clears them, and a
fall three or more cycles after it keeps them. A core reset alone leaves them
as they were, so that firmware can find the pages lost by the reset and the
length of the session. Their fields are listed below.

===================  =====  ================================================
Register             Bits   Meaning
===================  =====  ================================================
``SESSION_WORDS``    27:0   words taken by the latest record session
``OLDEST_PAGE``      31     a stripe page of the latest session is not complete
``OLDEST_PAGE``      16:0   the oldest such page
``NEWEST_PAGE``      31     a stripe page of the latest session has been issued
``NEWEST_PAGE``      16:0   the newest such page
===================  =====  ================================================

``OLDEST_PAGE`` and ``NEWEST_PAGE`` follow the latest session of any kind. For
an erase session they name the block's page, with bits 9:3 zero, as
``FAIL_QUEUE`` does. After a core reset in mid-session, stripe pages
``OLDEST_PAGE`` to ``NEWEST_PAGE`` were in flight and are lost. A record
session that was cut short has stored the pages before ``OLDEST_PAGE``.

A record session that fills the whole space from page 0 takes 2^28 words,
which ``SESSION_WORDS`` reads as 0, beside ``STATUS.SPACE_FULL``. ``LENGTH``
ends at 2^28 - 1, so such a session is played back in two sessions.

2.10 BIST_RESULT and BIST_CYCLES
--------------------------------

``BIST_RESULT`` has one bit for each macro that failed the last pass: bit
``4c + m`` for macro ``m`` of channel ``c``, bit ``16 + c`` for the remap macro
of scheduler lane ``c``, and bit ``20 + c`` for its queue macro.
``BIST_CYCLES`` is the number of ``clk`` cycles from ``bist_mode`` rising to
``bist_done`` rising.

3. Resets
=========

3.1 Core reset alone
--------------------

``rst_n`` is synchronized to ``clk``. Its assertion passes two more registers,
so the logic and the port gates take it on the same clock edge, two to three
cycles after ``rst_n`` falls, and no transfer is accepted from that edge on.
Beats taken before it belong to the session that the reset ends. While the
core is in reset, ``s_axis_tready``, ``m_axis_tvalid``, ``phyN_tx_valid`` and
``phyN_rx_ready`` are 0 and ``phyN_flush`` is 1.

A core reset returns every core register to its reset value, clears
``FAIL_QUEUE``, ``DEAD_DIES`` and the state of every die, and sets
``EVENTS.CORE_RESET``, which raises ``irq`` once enabled. It keeps the remap
table and the registers of section 2.9.

An APB access that meets a core reset is carried out exactly once. One that
the core has carried out before it takes the reset completes with its result
from before the reset, and a read returns one whole word. One that the core
has not yet carried out stays waiting until the core leaves reset, and is
then carried out on the reset values. A ``TABLE_DATA`` access that the reset
catches while the table carries it out is sent again after the release, to
the same field with the same data, so it has the outcome of an access carried
out before the reset. The core takes no access while it is in reset.

The outcome follows from the time of ``apb_pready``, as listed below, where c
is one ``clk`` cycle and p one ``pclk`` cycle.

==============================================  ==============================================
``apb_pready`` rises                            Outcome
==============================================  ==============================================
before ``rst_n`` rises, or at most 2p + 6c      carried out before the reset
after it rises
more than 4p + 2c after ``rst_n`` falls, and    carried out after the release, on the reset
for ``TABLE_DATA`` also more than 4p + 14c      values
after ``rst_n`` rises
between the two                                 either; firmware reads the register back
==============================================  ==============================================

For registers other than ``TABLE_DATA`` the last case can occur only when
``rst_n`` is low for less than 2p - 4c. A ``TABLE_DATA`` write stands at the
field of the ``TABLE_ADDR`` value from before the reset or, if carried out
after the release, at field 0, and never at both.

After the release, ``s_axis_tready`` stays 0 until firmware has set
``CTRL.ENABLE``, the dies have been started and a record session has begun. A
word offered in the first cycle after the release is therefore not taken. The
first APB access after the release reads the reset values.

3.2 APB reset alone
-------------------

``presetn`` resets the APB slave and the ``pclk`` side of the crossings. From
the ``pclk`` edge that takes the reset, two to three cycles after ``presetn``
falls, until the release, ``apb_pready`` and ``irq`` are 0. Configuration, status and
traffic in the core domain go on. An access that was in progress when
``presetn`` fell is abandoned by the bus. If its request had already reached
the core domain, a write takes effect and a read of ``FAIL_QUEUE`` removes its
report. The first access after the release may see a few more wait states while
the crossing returns to idle, and then reads the current core values.

3.3 Power-up
------------

At power-up both resets are asserted together, with both clocks running, for
at least 8 cycles of ``pclk``. This also clears the registers of section 2.9,
which states when else they are cleared.

4. Shared resources
===================

Where two requests can meet on one register, address or resource, the outcome
is as listed below.

========================================  ===================================================
Case                                      Outcome
========================================  ===================================================
APB clears an ``EVENTS`` bit that the     the bit stays set
core sets in the same cycle
APB writes a busy time while a die        the running timer keeps its value; the next
is busy                                   operation uses the new one
APB reads ``FAIL_QUEUE`` while a report   the older head is returned and removed; the new
enters it                                 report stays if an entry is free, or is freed by
                                          the read in that cycle (release 1.4; section 2.6)
APB reads ``STATUS`` while reports enter  as section 2.6.1 lists (release 1.1)
or leave ``FAIL_QUEUE``
APB writes ``TABLE_DATA`` while a stripe  lookups come first; whether a command that enters
command looks up the same field           the scheduler in the same cycle sees the old or the
                                          new field is not defined, so firmware changes a
                                          field only for a stripe block that holds no
                                          recorded data
Two stripe commands for one die           served in order; the second starts when the
                                          first has completed, and after a read only when
                                          its data have been moved out
Distributor and flash side on one         never at the same time: a half is filled by the
page-buffer half                          distributor, then sent, then freed, in that
                                          order; the collector and the flash side share
                                          halves in the same way on playback
A session start while a session is        refused, ``EVENTS.REFUSED`` set
active
``bist_mode`` rises during a session      not allowed; the session's data are lost
========================================  ===================================================

5. Throughput
=============

With the PHY at 333 MB/s on every channel and die busy times shorter than seven
page transfers, the record and playback streams each move at least
1,200 MB/s over every session of at least three stripe pages (6,144 words).
The rates are measured at the stream ports: for record, from the first word
of the third stripe page of a session to the last word of the session, so
that the buffers filled at the start do not count; for playback, from the
first word to the last word sent.
