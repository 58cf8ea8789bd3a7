=================================
Release 1.6: three faults mended
=================================

Release 1.6 mends three faults that releases 1.0 to 1.5 carry: an APB access
carried out twice across a core reset, playback under 1,200 MB/s with long
array reads, and ``bist_mode`` untimed in sign-off. The mends are the
patches of ``fixes/`` and the top's func and bist SDC. Every figure below
comes from the simulator on the release 1.5 sources (``build/mmc_lp/src``)
and on release 1.6's (``build/mmc_fix/src``), at ``period_ns=1.0``, or from
the working build of ``GRADE=1ghz_fix``, as each paragraph says.

1. APB access across a core reset
=================================

The core side of the register handshake in ``mmc_regs`` (``u_req_sync``,
``state``, ``busy`` and ``ack``) was cleared by the core reset, while the
APB side kept ``req`` high until its synchronized acknowledge came. An
access acknowledged just before the reset was taken again after the release,
on the reset values, and a second execution could rewrite ``rdata`` while
``prdata_q`` captured it. ``fixes/reset_handshake.patch`` clears that state
only on ``power_rst_n``, takes no request while the core is in reset, drops
an access caught in decode or execute, so that ``req`` brings it back once
after the release, and sends a ``TABLE_DATA`` access that the reset caught
in the table again after the release, with its address and data held in
registers of their own. The interface specification, section 3.1, gives the
outcomes and their ``apb_pready`` bounds, which allow one late synchronizer
edge beyond what the RTL shows.

A scratch sweep, with resets of 2 to 14 ``clk`` cycles falling every 0.5 ns
from 5 ns before to 74.5 ns after the setup edge, at two ``pclk`` phases,
made 8,320 accesses on each source. Its results are listed below.

=====================================================  ============  ============
Case                                                   Release 1.5   Release 1.6
=====================================================  ============  ============
``TABLE_DATA`` writes standing at both fields          520 of 2,080  0
``TABLE_DATA`` reads returning neither field           114           0
``rdata`` changed between acknowledge and ``req`` low  1,716         0
accesses outside the outcome bounds                    1,794         0
=====================================================  ============  ============

The bench run ``resets`` (``fixes/README.rst``, section 2.1) sweeps 0 to 70
ns with resets of 2 and 14 cycles. It fails on release 1.5 with 148 errors,
such as::

    BENCH FAIL reset sweep: 2-cycle reset 27000 ps into a TABLE_DATA write (field 0 00003037,
      field 517 00003037): carried out twice (rst_n fell at 247420620 ps for 2000 ps,
      apb_pready 50750 ps after the rise)

and passes on release 1.6, with this count of outcomes::

    reset sweep: apb_pready                    before   after   twice   never   other
    reset sweep: before rst_n falls                88       0       0       0       0
    reset sweep: while rst_n is low               128       0       0       0       0
    reset sweep: rise to the after bound          560     120       0       0       0
    reset sweep: later                              0     232       0       0       0

With the after bound moved inside the true one (3 ``pclk`` cycles from the
fall in place of 4 plus 2 ``clk``) the run fails 95 times on release 1.6, so
its outcome check bites. The wait states of interface specification 1.5
were measured at 1 GHz in the scratch bench (4, 5 for ``TABLE_DATA``, up to
8 under a forced 32-cycle burst of stripe lookups, 9 and 10 after an APB
reset), and derived at 900 MHz (9 under lookups).

Left open: a ``TABLE_DATA`` write that the reset catches inside the table
can reach the macro twice, at the same field with the same data, 52 times in
the 2,080 writes of the scratch sweep. The sweep ran with the scheduler idle,
at a 10:1 clock ratio, and without an APB reset during the core reset, which
acts as a power-up and may lose an access caught in the table.

2. Playback pacing with long array reads
========================================

A read's data move (``CMD_READ_DATA``) left the lane as soon as its die held
data, and data moves come first in the dispatcher. The channel runs its
commands in order, and each data move waits at the head of its queue for a
free buffer half. The read array of the die whose data had just moved then
stood behind up to five other dies' data moves, and that die's next read
started up to five transfers late. ``fixes/read_pacing.patch`` holds a read's
data move in the lane while another is in the channel or while an idle die
has an array command to send or a queue head to load (partition interface
specification, section 3.5). It adds three registers per lane and one gate
per die ahead of the dispatcher's move-ready register. The channel is
unchanged.

The figures before and after are listed below, in MB/s, for 16 stripe pages
with ways 0 to 7 on dies 0 to 7, the PHY at 333 MB/s and the sink always
ready, unless the row says otherwise.

=================================================  ============  ============
Figure                                             Release 1.5   Release 1.6
=================================================  ============  ============
playback, 80 us array reads                        1,002         1,346
playback, 88 us array reads (run ``long_busy``)    1,020         1,346
playback, 88 us array reads, 48 stripe pages       1,082         1,298
playback, 89.5 us array reads, 48 stripe pages     1,038         1,298
record, 88 us programs (run ``long_busy``)         1,358         1,358
record, 88 us programs, 48 stripe pages            1,300         1,300
workload record and playback                       1,427, 1,394  1,427, 1,394
stripe command latency (cycles, limit 8)           6             6
BIST cycles                                        5,135         5,135
=================================================  ============  ============

The 80 us and 48-page rows come from a scratch copy of the workload run, the
``long_busy`` rows from the committed run. The placed and routed scheduler
of the working build met 1 GHz at +21.1 ps setup and +6.2 ps hold (sign-off
timing), against +21.9 and +3.5 ps in release 1.5.

Left open: a die must also fit its status poll, the rounding of its busy
timer (up to 64 cycles) and its read-array beats inside the seven transfers,
so in about the last 0.2 us below 89.7 us a small wait per reuse of a die is
possible. 89.5 us still gave the full rate. Sink stalls combined with long
busy times were not run.

3. bist_mode timed in func and bist
===================================

The func, bist and shift SDC of the top held ``bist_mode`` by case analysis.
The port feeds only ``u_bist_ctrl.mode_q``, so the case analysis left that
path untimed in every sign-off mode. The func and bist SDC no longer hold
it, and the flat-timing script reports the worst setup and hold path from
each input that a mode leaves free, failing when there is none. On release
1.5's layout, the old SDC stopped every func and bist session of the script
on "no timed setup path from bist_mode", and the new one timed the path at
+312.2 ps setup at SS and +37.8 ps hold at FF. Sign-off's timing of the
working release 1.6 top lists the path in both modes::

    func SS  slack  max  setup  0.250383  u_bist_ctrl.mode_q$_SDFF_PP0_/D  bist_mode
    func FF  slack  min  hold   0.049029  u_bist_ctrl.mode_q$_SDFF_PP0_/D  bist_mode
    bist SS  slack  max  setup  0.250383  u_bist_ctrl.mode_q$_SDFF_PP0_/D  bist_mode
    bist FF  slack  min  hold   0.049029  u_bist_ctrl.mode_q$_SDFF_PP0_/D  bist_mode

4. Weaknesses seen on the way
=============================

The items below were found while the mends were made. They are not faults
of the mends, and they are left as they are.

* The third ``bist_fault`` run (``+macro_fault=u_macro
  +macro_fault_ns=40000``) stops on its watchdog after 100,001 cycles in the
  four-state simulator, on release 1.5 and on release 1.6 alike, because the
  second BIST pass never raises ``bist_done`` there. It passes in sign-off's
  simulator. The cause was not looked for.
* Scheduler bench ``random`` runs with seeds 15 to 100, outside the
  committed seeds 1 and 2, fail 4 times on release 1.5 and on release 1.6
  with "poll came 62 cycles after the previous poll". When a die's
  ``T_LIMIT`` runs out between two polls, its last poll can come before the
  poll interval has passed. A change that waits for the next regular poll
  was tried and passes those seeds, but it changes behaviour that the
  specification describes, and it is not in release 1.6.
