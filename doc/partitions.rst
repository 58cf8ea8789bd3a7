======================================
Antvireo-MMC partition interfaces
======================================

The controller is built from one top level, ``mmc_top``, one scheduler
partition, ``mmc_sched`` (instance ``u_sched``), and one channel partition,
``mmc_chan``, placed four times (``u_chan0`` to ``u_chan3``). This document
specifies the ports between these levels. The top-level ports and registers
are specified in the interface document.

1. Boundary rules
=================

1.1 Registers and skid
----------------------

Every partition port is driven by a register and captured by a register on the
other side, so each top-level wire between levels has a whole clock cycle. A
handshake therefore cannot use a combinational ready. Two schemes are used:

* Registered ready. The sender may send one beat in any cycle in which its own
  registered copy of ``ready`` is 1. The receiver must still accept 8 beats
  (``SKID_BEATS`` in ``mmc_pkg``) after it lowers ``ready``.
* Credits. The receiver returns one pulse for each buffer unit that it frees,
  and the sender keeps the count. Both counts start at their reset values
  on the same clock edge.

1.2 Reset
---------

``rst_n`` of a partition is a synchronous, active-low reset. The top delivers it
one cycle ahead of its own internal reset, and the partition registers it once,
so all levels enter and leave reset on the same clock edge. A partition drives
every valid, ready and credit output low while it is in reset. Partitions see
only ``clk``.

1.3 Test ports
--------------

``test_mode`` and ``scan_en`` are static in functional mode. ``scan_in`` and
``scan_out`` carry the scan chains that are stitched after placement. In the RTL
``scan_out`` is tied low; in the layout each bit leaves through an AND with
``scan_en``, so it stays 0 outside shift. The channel and the scheduler have 12 chains each
(``SCAN_CHAINS_CHAN`` and ``SCAN_CHAINS_SCHED`` in ``mmc_pkg``).

2. Data organization
====================

2.1 Sectors and codewords
-------------------------

A sector is 1,024 bytes, or 128 words of the 64-bit stream. Byte ``k`` of a
sector is bits ``8*(k%8)+7`` down to ``8*(k%8)`` of word ``k/8``. Sector ``s`` of
the record stream goes to channel ``s % 4``.

Each sector is protected by a binary BCH code over GF(2^14) with the field
polynomial x^14 + x^5 + x^3 + x + 1 and t = 24. The generator g(x) is the least
common multiple of the minimal polynomials of alpha^1, alpha^3, ..., alpha^47 and
has degree 336. A codeword is the 1,024 data bytes followed by 42 parity bytes.
On the flash bus the bytes go in order and each byte goes most significant bit
first. Bus bit ``j`` (``j = 8*byte + 7 - bit``) is the coefficient of
x^(8527-j), so the codeword is c(x) = m(x) x^336 + (m(x) x^336 mod g(x)).

2.2 Flash page
--------------

The channel page holds four codewords back to back from column 0, which is
4,264 bytes of a 4,320-byte flash page. Columns 4,264 to 4,319 are never
written. The four codewords of a channel page are the four sectors that the
channel takes from one stripe page, in stream order.

2.3 Stripe pages and the remap table
------------------------------------

A stripe page ``n`` has 17 bits: way ``n[2:0]``, page in block ``n[9:3]`` and
block group ``n[16:10]``. The stripe block index is ``{n[16:10], n[2:0]}``.
The remap table holds one 16-bit field for each stripe block and channel, as
listed below.

========  ========  =========================================
Bits      Name      Meaning
========  ========  =========================================
15        valid     the field maps the stripe block
14:12     die       die on the channel
11:0      block     physical block in that die
========  ========  =========================================

Lane ``c`` keeps channel ``c``'s fields in its own 256x64 macro, four fields to
a word, at word ``index[9:2]`` and bits ``16*index[1:0]+15`` down to
``16*index[1:0]``. A flash row address is ``{block, n[9:3]}`` (19 bits).

3. Scheduler ports
==================

3.1 Stripe commands
-------------------

The sequencer at the top sends stripe commands with a registered ready. The
fields are listed below.

================  =====  ================================================
Port              Bits   Meaning
================  =====  ================================================
``stripe_valid``  1      a command is offered
``stripe_op``     2      0 program, 1 read, 2 erase
``stripe_page``   17     stripe page; for an erase, bits 9:3 are ignored
``stripe_tag``    5      the sequencer's tag, returned in ``done_tag``
``stripe_ready``  1      registered ready, 8 beats of skid
================  =====  ================================================

``stripe_ready`` stays low until the start-up of section 3.4 has finished, and
a command offered before then is ignored. The sequencer holds at most 32
commands in flight, one for each tag. The skid is a 10-entry hold queue in
front of the lookup. A command leaves it only when every die queue has room for
it and for everything already in the lookup, so the lanes never refuse an
entry, and ``stripe_ready`` is low while the hold queue is not empty. Operation
code 3 is not defined, and such a command completes with ``DONE_UNMAPPED``
without a channel command.

3.2 Completions
---------------

Each lane reports each stripe command once, on its own completion port, and
the top accepts one completion per lane per cycle. The codes are listed below.

=======  =================  =================================================
Code     Name               Meaning
=======  =================  =================================================
0        ``DONE_OK``        program or erase status passed, or read data moved
1        ``DONE_FAIL``      program or erase status bit 0 was set
2        ``DONE_DEAD``      the die timed out or is marked dead
3        ``DONE_UNMAPPED``  the remap field was not valid
=======  =================  =================================================

A program completes when its status has been read, a read when its data has
been moved into the page buffer (or dropped), and an erase when its status has
been read. ``done_dead`` has one bit for each die of each channel (bit
``8*c + d``) and is set when that die is marked dead. ``done_started`` is 1
once the start-up has finished.

3.3 Remap table access
----------------------

The top reaches the table through a request and acknowledge pair, with one
request outstanding at a time. ``tbl_req`` is a one-cycle pulse, and the top
waits for ``tbl_ack`` before the next one. ``tbl_rdata`` is valid with the
acknowledge and held until the next read. ``tbl_addr`` is ``{index[9:0], channel[1:0]}``.
A write reads the macro word, replaces the field and writes the word back, and
is acknowledged when the write is done. A read is acknowledged with the field in
``tbl_rdata``. Stripe lookups have priority over table requests on the macro.
From release 1.6 the top holds ``tbl_addr``, ``tbl_write`` and ``tbl_wdata``
through a core reset, and sends a request that the reset caught before its
acknowledge again after the release. The field may then be written twice, with
the same data.

3.4 Configuration and start-up
------------------------------

The ``cfg_*`` inputs are static copies of the configuration registers.
Busy times count in ticks of 64 cycles (``TICK_CYCLES``). The scheduler waits for
``cfg_start`` after its reset and then starts every die whose bit in
``cfg_die_mask`` is 0 as follows:

1. It sends ``CMD_RESET`` to the die.
2. After ``cfg_t_reset`` ticks it polls with ``CMD_STATUS``, and again every
   ``cfg_t_poll`` ticks until status bit 6 is 1.
3. If bit 6 is still 0 ``cfg_t_limit`` ticks after the reset, the die is marked
   dead.

Masked dies are marked dead at once. When every die is ready or dead,
``done_started`` rises and the scheduler takes stripe commands.

3.5 Lanes and dies
------------------

Each lane keeps eight per-die queues of eight entries in its 64x28 macro, at
address ``{die, slot}``. A stripe command holds its entry from the lookup until
it completes, also while it runs on the die, so at most eight commands for
one die of a lane have left the hold queue and not completed. Each die is idle, busy, or holding data. A die is
busy from the completion of its array command's last beat until a status poll
returns bit 6 = 1. A read then leaves the die holding data until its data has
been moved. A die has at most one operation in flight, and each die's queue is
served in order.

The lane keeps the order in which its data-moving operations (program
transfers and read data transfers) arrived, and moves data in that order only.
A command for a die that is marked dead is completed with ``DONE_DEAD``, and a
command whose remap field is not valid with ``DONE_UNMAPPED``. Both still take
their turn in the data order: a program is sent as ``CMD_DROP_WRITE`` and a read
as ``CMD_DROP_READ``, so that the channel's buffer halves stay in step.

The oldest data move leaves only when it is also the head of its die's queue.
A drop leaves in its turn whatever the state of its die. An erase on a dead
die or with an unmapped field completes from the head of its queue, in a cycle
in which the lane takes no channel completion, so a lane reports at most one
completion per cycle. A read that takes the bypass sends only its read-array
command, and its data move joins the data order like any other.

The dispatcher picks at most one command per lane per cycle, in this order:

1. The oldest data move, when its die is idle (program) or holds its data (read).
2. A status poll for a die whose busy time has run out.
3. A read array command or an erase for an idle die whose queue head it is.

A read's data move (``CMD_READ_DATA`` or ``CMD_DROP_READ``) also waits
while another read's data move is in the channel, and while an idle die has
an array command to send or a queue head to load. The channel runs its
commands in order, and a data move waits at the head of its queue for a free
buffer half, so the read array of the die whose data have just moved then
goes ahead of the next data move (specification, section 6.2). Releases 1.0
to 1.5 lack this wait (Antvireo-MMC releases, section 8.1).

A busy wait has a limit. A die that is still busy ``cfg_t_limit`` ticks after
its command is marked dead, and its queued commands complete in order with
``DONE_DEAD``. When the limit runs out, one more status poll is made, and the
die is marked dead on its not-ready answer. A program or erase in flight then
completes with ``DONE_DEAD``, and a read in flight keeps its place in the data
order and leaves as ``CMD_DROP_READ``.

A wait of ``N`` ticks ends on the ``(N+1)``-th tick after it is loaded, so it
lasts between ``64N + 1`` and ``64(N + 1)`` cycles and never ends early. A
command with an unmapped field is queued on the die that the field's die bits
name, and an unmapped erase completes without a channel command when it
reaches the head of that queue. Status polls and resets carry row 0, and an
erase carries the page bits as 0.

3.6 Stripe command latency
--------------------------

The stripe command path is counted in clock edges from the sequencer register
that launches it (edge 0), as listed below.

=====  ====================================================================
Edge   Register or macro
=====  ====================================================================
1      scheduler input register, which also holds the remap macro address
2      remap macros sample the address through their collars
3      remap field register
4      queue address and entry register
5      queue macro write; the bypass loads the scheduler output register
6      channel command input register
=====  ====================================================================

The bypass at edge 5 is taken when the die's queue is empty, the die is idle,
the channel's ready is 1, and the command is not a data move, or is a data
move with no older data move waiting in the lane. Otherwise the entry waits in
its queue and leaves through the dispatcher's three register stages (choice,
commit and output), at edge 9 at the earliest.

4. Channel ports
================

4.1 Commands and completions
----------------------------

The lane sends commands with a registered ready (8 beats of skid). The channel
runs them one at a time, in order, and returns one completion for each, in the
same order. ``cpl_op`` and ``cpl_die`` repeat the command's. ``cpl_status`` is
the status byte of a ``CMD_STATUS`` and 0 otherwise. The bus beats of each
command are listed below. ``A`` is the five address cycles: column bits 7:0,
column bits 15:8, then row bits 7:0, 15:8 and 23:16, with the column 0 and
unused row bits 0.

==================  ====================================================  =========================
Command             PHY beats                                             Completion
==================  ====================================================  =========================
``CMD_RESET``       command FFh                                           after the beat
``CMD_STATUS``      command 70h, one read beat                            with the byte
``CMD_READ_ARRAY``  command 00h, A, command 30h                           after the last beat
``CMD_READ_DATA``   command 00h, 4,264 read beats                         after the last byte
``CMD_PROGRAM``     command 80h, A, 4,264 write beats, command 10h        after the last beat
``CMD_ERASE``       command 60h, row bytes 7:0, 15:8, 23:16, command D0h  after the last beat
``CMD_DROP_WRITE``  none                                                  at once
``CMD_DROP_READ``   none                                                  at once
==================  ====================================================  =========================

``CMD_PROGRAM`` sends the next full buffer half and frees it. It waits for a
full half. ``CMD_READ_DATA`` fills the next free buffer half and waits for one.
``CMD_DROP_WRITE`` frees the next full half without a bus transfer.
``CMD_DROP_READ`` takes the next free half and delivers 512 zero words with
``rd_user`` set.

4.2 Record data
---------------

The distributor writes 512 words (four sectors) into each buffer half, in
order, with ``wr_valid`` and ``wr_data``. There is no ready. The distributor
owns two half credits after reset and gets one back with each ``wr_free``
pulse, which the channel gives when a half has been sent or dropped.

4.3 Playback data
-----------------

The channel sends the words of each decoded half, in order, on ``rd_valid``
and ``rd_data``. ``rd_user`` is 1 on every word of a sector that could not be
corrected, and on every word of a dropped half. The collector holds an
8-word buffer for each channel. The channel starts with 8 word credits after
reset and gets one back with each ``rd_credit`` pulse. A half is free again once
its last word has been sent.

4.4 Page buffer
---------------

Half 0 is macros 0 and 1 and half 1 is macros 2 and 3. Record and playback
keep their own half pointers, each starting at half 0 after reset. Record data
of a new session may enter only once the collector has taken every playback
half, so the two directions never hold data in the buffer at the same time. Words 0 to 255 of a half
are in its first macro and words 256 to 511 in its second. Both directions
fill and drain the halves alternately, starting with half 0 after reset.
Corrections are made in the buffer by read, modify and write of the word that
holds the bit. Accesses from the flash side, the correction and the
distributor or collector share each macro's single port. The flash side has
priority, and the other two wait for a free cycle.

4.5 Flash PHY
-------------

The PHY port is specified with the top-level ports in the interface document.
``phy_flush`` is 1 while the channel is in reset.

5. BIST bus
===========

The BIST controller at the top drives the bus below to every partition, where
it is registered at the input.

================  =====  ======================================================
Port              Bits   Meaning
================  =====  ======================================================
``bist_run``      1      the collars take the macros
``bist_clear``    1      clears every collar's fail flag
``bist_ce``       1      access in this cycle
``bist_we``       1      write (1) or read and compare (0)
``bist_addr``     8      word address; 64x28 macros take part for 0 to 63 only
``bist_pattern``  2      bit 0 is written to or expected on the even data bits,
                         bit 1 on the odd ones
================  =====  ======================================================

Each collar compares the read data with the expected pattern one cycle after a
read and sets its sticky fail flag on a mismatch. The flags are returned on
``bist_fail``. In the channel, bit ``m`` is macro ``m``. In the scheduler, bit
``c`` is lane ``c``'s remap macro and bit ``4 + c`` lane ``c``'s queue macro.
