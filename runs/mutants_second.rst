=================================
Second mutant runs of the benches
=================================

1. Setting
==========

``signoff run signoff/LEVEL.toml --only mutants -j 4`` ran on each level in
turn at commit ``02bc246``, with the draw of the earlier runs (record "First
mutant runs"), to list the survivors exactly. The first try on the
scheduler stopped after 29 s on a full ``/tmp`` ("error writing to
/tmp/...: No space left on device" in the bench build) and was repeated
once the space was back. Every survivor's mutated line was then read
against the partition interface specification. Three scheduler mutants show
at the ports and now fail bench runs. The other sixteen change no port
under legal inputs, by the arguments below. No RTL and no draw was changed.

The score lines of the mutants check are listed below.

==============  ======================================  ======================================
Level           Before (``02bc246``)                    After (``2a87d66``)
==============  ======================================  ======================================
``mmc_chan``    26 of 30 (86.667 %), control 16 of 20   not rerun, bench unchanged
``mmc_sched``   26 of 30 (86.667 %), control 19 of 20   28 of 30 (93.333 %), control 20 of 20
``mmc_top``     26 of 30 (86.667 %), control 18 of 20   not rerun, bench unchanged
==============  ======================================  ======================================

The channel's line also says "3 others proved equivalent, 1 set aside", and
the top's "2 others proved equivalent". The sign-off command decides a
survivor only where its proof ends within about a minute, so the survivors
below are those of which it could not decide.

2. Channel partition
====================

2.1 Survivors
-------------

The channel's survivors are listed below. None of them shows at a port.

=====  ================================  ============================================  ========
No.    Place                             Mutation                                      Argument
=====  ================================  ============================================  ========
2      ``rtl/mmc_chan_program.sv:128``   ``byte_ok`` stuck at 1 in ``beat_valid``      2.2 (a)
5      ``rtl/mmc_chan_buffer.sv:74``     macro 3's ``ce`` set in every cycle           2.2 (b)
27     ``rtl/mmc_bch_encoder.sv:143``    ``skip`` resets to 1                          2.2 (c)
29     ``rtl/mmc_bch_solver.sv:229``     ``delta`` resets with bit 7 set               2.2 (d)
92     ``rtl/mmc_chan_buffer.sv:74``     macro 1's ``ce`` set in every cycle           2.2 (b)
94     ``rtl/mmc_chan_program.sv:116``   ``enc_data_ready`` stuck at 1 in              2.2 (a)
                                         ``enc_fire``
102    ``rtl/mmc_chan_halves.sv:120``    the dropped-half flags lose their reset       2.2 (e)
107    ``rtl/mmc_chan_phy.sv:96``        ``phy_tx_die`` loaded in every cycle with     2.2 (f)
                                         a beat in the hold register
=====  ================================  ============================================  ========

2.2 Arguments
-------------

(a) Mutant 2 pushes a stale byte when the PHY queue has room in a program
cycle without a byte, and mutant 94 loses a byte when the encoder refuses
one. Neither case arises. The PHY's hold register takes a beat from the
queue at most every second cycle, because a refill sets ``hold_valid`` and
the next refill needs it clear, so a slot freed in one cycle is never
followed by another in the next. During the data phase the program fills
each slot in the cycle it frees, except in the cycle after a word's last
byte and the cycle after every third parity byte, and both follow a push,
so no slot is free then. The six command and address beats leave at most
two free slots when the data phase starts, and the encoder has taken the
first byte at least three cycles earlier. The encoder takes 6 bits a cycle,
and bytes reach it no faster than the PHY queue takes them, one every two
cycles, so it holds at most 12 bits after each byte. Only at the start of
the data phase can four bytes reach it in a row, and the PHY queue then
holds the fifth back for a cycle, in which its buffer drains from 14 bits.
``byte_ready`` is therefore 1 whenever the program offers a byte. The
argument was checked in simulation with both conditions printed, over the
eleven sign-off runs and 468 more runs of seven tests with random, bursty
and always-ready PHY patterns. Neither condition was seen, and the queue
never had more than one free slot when the data phase began.

(b) Mutants 5 and 92 enable a page-buffer macro in idle cycles, where it
reads the collector's address. The write enable, address and data of every
real access are unchanged, and every user of a macro's read data (program,
correction, collector) takes it in the second cycle after its own access,
which holds the data of that access. Only the macro's power changes. This
is the kind that sign-off sets aside, but its analysis did not end on the
channel.

(c) Mutant 27 resets ``skip`` to 1. The encoder leaves reset in its flush
state, which sets ``skip`` to 0 in every cycle, and ``skip`` is read only in
the parity state and by the parity byte, which the program selects only in
its parity phase. The wrong value lasts one cycle and reaches nothing.

(d) Mutant 29 resets ``delta`` to a nonzero value. ``delta`` enters only the
locator and correction rings, which the solver loads with 1 and 0 in the
first two passes of every solve, and it is rewritten at the first slot of
each pass. Before the first solve ``lambda_valid`` is 0, and the Chien
search takes the locator only with it.

(e) Mutant 102 keeps the dropped-half flags through a reset. A flag is read
only through ``play_dropped``, which the collector side uses only while its
half is ready. Reset frees both halves, and a half becomes ready only by
``read_drop``, which sets its flag, or by decoding after ``read_claim``,
which clears it.

(f) Mutant 107 reloads ``phy_tx_die`` while a beat waits for
``phy_tx_ready``. The die changes only when the next command starts. A
program, erase, array read or reset completes only once the queue, the hold
register and the output are empty, and a status or read data command only
once its last byte has returned, which a PHY does only after taking its last
read beat. So no beat waits when the die changes. Only a PHY that returns
bytes without read beats, or keeps bytes through ``phy_flush``, would show
it, and the interface specification rules both out.

3. Scheduler partition
======================

3.1 Survivors
-------------

The scheduler's survivors are listed below.

=====  ==============================  ============================================  ======================
No.    Place                           Mutation                                      Run or argument
=====  ==============================  ============================================  ======================
9      ``rtl/mmc_clock_gate.sv:12``    lane 1: queue macro's clock gate enable       3.3 (a)
                                       stuck at 1
12     ``rtl/mmc_sched_lane.sv:231``   lane 3: ``port_direct`` never set, so no      ``+test=queue_full``,
                                       entry is loaded as the head of an empty       zero-wait bursts
                                       queue at once
15     ``rtl/mmc_sched_die.sv:203``    lane 3 die 5: ``need_reset`` cleared by the   3.3 (b)
                                       first command other than ``CMD_RESET``
27     ``rtl/mmc_sched_lane.sv:487``   lane 2 die 3: room level 3 granted at 5       ``+test=queue_full``,
                                       entries instead of 4                          room check
100    ``rtl/mmc_sched_die.sv:237``    lane 2 die 1: ``timed_out`` set in the cycle  ``+test=timers``,
                                       after the limit count reaches 0, one tick     limit case
                                       early
=====  ==============================  ============================================  ======================

3.2 New bench runs
------------------

The new cases sit in existing runs, since the scheduler bench already has
the twelve runs that sign-off allows, so the mutants check runs them with
no change to the configuration.

**Mutant 100.** The rule of the partition interface specification
(section 3.5) that a wait of N ticks ends on tick N + 1 also holds for the
limit. The ``timers`` run now erases every die ten times
with ``cfg_t_erase`` and ``cfg_t_limit`` at 2 ticks and dies that answer 120
cycles after each erase. The limit then ends at least 129 cycles after the
erase, so no die may be given up. The mutant gives up lane 2's die 1 on the
poll forced after the second tick::

    BENCH FAIL cycle 3354: lane 2 stripe 4 (op 2 page 00401): code 2 before its outcome was known

**Mutant 12.** With zero busy waits and dies that answer within 8 cycles, a
status poll can return before the lane has reloaded the head of the die's
queue, since reloads wait for a cycle without lookups. ``queue_full`` now
sends sixteen bursts of 24 commands (a program to every die, then two erases
each) at different offsets from the previous burst. On the mutant, a
bypassed program's die returns to idle without its completion, and its
program can no longer leave in data order::

    BENCH FAIL cycle 179450: no progress for 60000 cycles: 197 of 200 stripe commands done

**Mutant 27.** The partition specification now states that a stripe command
holds its die queue entry until it completes. Every run checks the
consequence: while more than eight commands for one die of a lane are sent
and not completed, ``stripe_ready`` is 0, since the ninth waits in the hold
queue. ``queue_full`` now sends nine commands for die 3 of each lane in
turn, the other lanes spreading them over their dies, with a pause of one
or two cycles before each of the last eight. A pause before the sixth
command makes the ninth meet room level 3 with five entries queued, which
the mutant grants::

    BENCH FAIL cycle 144571: lane 2 die 3: 9 stripe commands queued, but stripe_ready is 1

Each of the three new cases was seen to fail on its mutant, built from the
mutated netlist that sign-off writes, with seeds 1 to 7 for the runs, and to
pass on the RTL with seeds 1 to 9. The room check was seen to fail only on
mutant 27. ``timers`` and ``queue_full`` also pass in the four-state
simulator.

3.3 Arguments
-------------

(a) Mutant 9 clocks lane 1's queue macro in every cycle. The macro's chip
enable is unchanged and 0 in the extra cycles, and a 64x28 macro holds its
contents and its read data while its enable is 0, so only the power of its
clock pin changes.

(b) Mutant 15 keeps ``need_reset`` at 1 after the die's start-up reset is
sent and clears it at the next command to that die instead. The die state
is then ``DIE_SENT`` and then ``DIE_BUSY``, and it leaves ``DIE_BUSY`` only
through a status poll, which is that next command, since a die is given up
only on a poll's answer. ``need_reset`` reaches the outputs only through
``can_array`` and ``up``, which need ``DIE_IDLE``, and through ``array_op``,
which the dispatcher takes only from a die with ``can_array`` set. ``start``
is a single pulse after reset, so every output is unchanged.

4. Top level
============

4.1 Survivors
-------------

The top's survivors are listed below. All lie in logic that the top bench
reaches only through the partitions or the registers, and none shows at a
port.

=====  =================================  ==========================================  ========
No.    Place                              Mutation                                    Argument
=====  =================================  ==========================================  ========
4      ``rtl/mmc_chan_halves.sv:79``      ``u_chan2``: bit 1 of ``decode_count``      4.2 (a)
                                          stuck at 0
6      ``rtl/mmc_bch_chien.sv:181``       ``u_chan0``: the Chien search's ``hits``    4.2 (b)
                                          lose their reset
13     ``rtl/mmc_chan_playback.sv:67``    ``u_chan1``: read requests while a dropped  4.2 (c)
                                          half plays back
25     ``rtl/mmc_chan_buffer.sv:65``      ``u_chan0``: ``play_hit[2]`` stuck at 1     4.2 (c)
90     ``rtl/mmc_chan_playback.sv:67``    ``u_chan2``: read requests in every cycle   4.2 (c)
93     ``rtl/mmc_regs.sv:307``            ``tbl_wdata`` loaded in every state but     4.2 (d)
                                          the execute state
=====  =================================  ==========================================  ========

4.2 Arguments
-------------

(a) ``decode_count`` counts the claimed halves that wait for decoding, at
most two. With bit 1 stuck at 0 a count of 2 reads as 0, but a claim at a
count of 2 needs a third free half, and a decode result at that count
writes 1 either way (0 less 1 is 3, of which bit 1 is lost). The decode
half and tail follow the same sequence.

(b) After a reset the Chien search keeps stale ``hits`` and emits them as
corrections in the first cycles, which flip bits of half 0 in the page
buffer. At the top the first record or read data can reach a channel only
after firmware has set ``CTRL.ENABLE`` and the dies have been reset and
polled, thousands of cycles later, and both fill every word of a half
before it is used.

(c) Mutants 13, 25 and 90 add reads of a page-buffer macro at the
collector's address, at the lowest priority. Mutant 25 also grants the
collector side in every cycle, but that side is never refused: the flash
side, the corrections and the distributor work only on other halves than
the one that plays back (partition interface specification, section 4.4).
The extra reads change only the macro's read data in cycles that no user
takes, as in 2.2 (b).

(d) ``access_wdata`` is loaded only when an APB access enters the core
domain and holds until the next one, so ``tbl_wdata`` has the same value
when ``tbl_req`` rises. The scheduler samples it only with ``tbl_req``.

5. CI time
==========

The time of each command at ``-j 4`` on the shared build machine is listed
below. The scheduler was then timed twice more at each of ``02bc246`` and
``2a87d66``, alternately, so that both saw the same load. Those pairs are
the figures given for it.

==============  =====================  =================  =================
Level           Command                Before             After
==============  =====================  =================  =================
``mmc_chan``    lock to coverage       38 s               not rerun
``mmc_chan``    mutants                232 s              not rerun
``mmc_sched``   lock to coverage       34.4 s, 32.1 s     38.5 s, 32.0 s
``mmc_sched``   mutants                137.4 s, 119.0 s   119.2 s, 112.6 s
``mmc_top``     lock to coverage       147 s              not rerun
``mmc_top``     mutants                1,220 s            not rerun
==============  =====================  =================  =================

The scheduler's twelve runs take 3.1 to 3.3 s together in sign-off's
simulator, against 2.6 to 2.7 s before, and its lock-to-coverage time
changes by less than the spread of the load, a few seconds. Its mutants
check is 6 to 18 s shorter, since three fewer mutants run all twelve runs.
The channel and the top are unchanged, so the checks take a little less
time in all at ``-j 4``. CI's own ``-j 8`` was not timed.

The first version of the new cases had its loops unrolled by the simulator,
which raised the scheduler bench's build from about 11 s to 24 s and the
lock-to-coverage time to 47 to 49 s. The loops were rewritten, and the build
now takes 12 to 16 s. The room check then cost about 1 s over the twelve
runs until it was limited to cycles with ``stripe_ready`` at 1 and commands
outstanding.

Coverage of the scheduler stays at 100% of 485 lines and 212 branches.

6. Not checked
==============

The channel and top mutants and benches were not rerun, since neither
bench nor any RTL changed. Mutant 12 fails only through the bench's stall
watchdog, 60,000 cycles after the lost completion, and the cases for
mutants 12 and 100 catch them only where the tick falls in a window of the
burst or the erase. They did so at seeds 1 to 7, as the waits fall, not by
design. The arguments of 2.2, 3.3 and 4.2 rest on the RTL and, for 2.2 (a),
on simulation. No property was proved for them, and sign-off's own proofs
did not end. The new cases ran on the RTL in the four-state simulator but
not on any netlist. Gate-level runs belong to the whole sign-off, which was
not run, and ``make test`` was not run.
