=====================================
Flash model paced in time
=====================================

1. Cause and change
===================

The testbench's flash model paced its bus and its busy times in core
cycles: ``tx_ready`` in 10 of every 27 cycles, and reads, programs, erases
and resets busy for 600, 2,400, 4,000 and 200 cycles. At 1.111 ns that is
the 333 MB/s part of the specification (section 6.2), but the 1 GHz grade's
benches run at ``period_ns=1.0``, where the same pattern is a 370 MB/s bus
and every busy time is 10% shorter. The grade's record and playback figures
of release 1.2 (1,581 and 1,546 MB/s, record ``release_1_2``) therefore
counted on buses 11% faster than the part, and no check failed on it.

The model now reads ``+period_ns`` itself and counts time in ps from its
clock edges (commit 1c81db0). In the pattern mode it gives one slot for each
3.0 ns, in the cycle at whose end the next whole byte time has passed; the
random mode gives a slot with probability period / 3.0 ns. Busy times are
given in ns and kept in ps, and the defaults are the former cycle counts at
1.111 ns (666.6, 2,666.4, 4,444 and 222.2 ns). The channel bench gives its
busy times in ns and bounds a page transfer by 3.0 ns a beat. The top bench
keeps its busy times in cycles of ``clk``, as it keeps the busy-time
registers, and converts them to ns, so the runs with the fast PHY and the
patch of release 1.1 keep their meaning. The workload takes its busy times
from the page transfer time, 12,820 ns, and sets its registers from the
same cycle counts, so at 1 GHz the reads last 3,205 cycles and the
registers hold 50 ticks (45 at 900 MHz).

Each model now also measures its bus (commit 7c19005). In the pattern mode
a burst is a run of slots that the channel takes one after another. For a
burst of 4,096 bytes or more the model divides the bytes less one by the
simulation time from the first byte to the last, and a rate outside
333.3 MB/s within 1% is a model error, which fails the run. The top bench's
workload prints ``FIGURE flash_bus_mbps`` and fails when a model measured
no page, and the channel bench does the same in each run with page
transfers in the pattern mode. The check thus runs in every bench check of
the seven configurations, at 1.111 ns and at 1.0 ns. The notes of
``tests/README.rst`` follow the change (commit 93ac1a0).

2. The check on the old pacing
==============================

The check was seen to fail once on the old pacing. A scratch clone of
7c19005 had its slot function given back the 10-in-27 pattern (one line of
``tests/mmc_flash_model.sv``), and the commands below ran in it.

::

    make fail-count-sources
    signoff run signoff/mmc_top_1ghz.toml --only bench -j 5 --out /tmp/hb-oldpace-top_1ghz
    signoff run signoff/mmc_chan_1ghz.toml --only bench -j 5 --out /tmp/hb-oldpace-chan_1ghz
    signoff run signoff/mmc_top.toml --only bench -j 5 --out /tmp/hb-oldpace-top

The grade's top failed on its workload run, and the grade's channel on
every run with page transfers in the pattern mode (6 of its 11 runs).
Lines of the two reports are shown below.

::

    FAIL  bench        15 of 16 items passed, 62 s
            fail run/test=workload,period_ns=1.0: BENCH FAIL flash ch0: bus moved 4271 bytes in 11529.0 ns, 370.4 MB/s, outside 333.3 MB/s within 1%, after: test workload
    SIGNOFF FAIL mmc_top_1ghz (not signed off): 0 passed; failed: bench

    FAIL  bench        8 of 14 items passed, 22 s
    SIGNOFF FAIL mmc_chan_1ghz (not signed off): 0 passed; failed: bench

At 1.111 ns the old pacing passed the check at 333.4 MB/s and gave the
recorded 1,423 and 1,391 MB/s, as it should. The clone was then deleted,
and no committed file holds the old pacing.

3. Figures
==========

The figures before and after the change are listed below. Each comes from
``signoff run signoff/CONFIG.toml --only bench -j 5``, on 3a21a1a before
and on 7c19005 after, with ``mmc_top`` for 900 MHz and ``mmc_top_1ghz`` for
1 GHz; the stripe latency comes from ``mmc_sched`` and ``mmc_sched_1ghz``.
``make check-function`` on 93ac1a0 gave the same figures again.

==============================  ==============  =============  ==============  ===========
Figure                          900 MHz before  900 MHz after  1 GHz before    1 GHz after
==============================  ==============  =============  ==============  ===========
Record (``record_mbps``)        1,423 MB/s      1,423 MB/s     1,581 MB/s      1,427 MB/s
Playback (``playback_mbps``)    1,391 MB/s      1,392 MB/s     1,546 MB/s      1,394 MB/s
Flash bus (``flash_bus_mbps``)  333.4 MB/s (1)  333.3 MB/s     370.4 MB/s (1)  333.3 MB/s
BIST (``bist_cycles``)          5,135           5,135          5,135           5,135
Stripe latency                  6 edges         6 edges        6 edges         6 edges
==============================  ==============  =============  ==============  ===========

(1) The bench had no such figure before. These are the check's figures on
the old pacing in the scratch clone of section 2.

At 1 GHz both rates fall by about 10%, to the 900 MHz figures within 0.3%,
because the flash bus now sets the pace in ns at both periods. The record
span grew from 82,888 to 91,870 cycles. Both stay above 1,200 MB/s, by 19%
and 16%.

At 900 MHz the record rate is unchanged and the playback rate moves by one.
The old pattern gave 10/27 = 0.37037 slots per cycle, the new one
1,111/3,000 = 0.37033, one slot fewer in about 27,000 cycles (94,422
against 94,431 in the workload's 254,964 cycles), and some slots fall one
edge later, the first at edge 27 instead of 26. The record span (from
the first word of the third stripe page to the last) grew from 82,887 to
82,896 cycles, 1,423.3 to 1,423.1 MB/s. In playback the first word came 88
cycles later and the last 48 cycles later, so the span shrank from 105,996
to 105,956 cycles, 1,391.2 to 1,391.8 MB/s, which rounds to 1,392. The spans
were printed by a scratch copy of the bench with one more display line, and
were not committed. The BIST and the scheduler bench, which has its own
abstract dies and no flash model, are untouched.

The channel bench measures 333.0 MB/s at 1.111 ns and 333.3 MB/s at 1.0 ns.
Its clock halves are rounded to 556 ps, so it applies 1.112 ns (the bench
check's clock item says so), while the model counts 1.111 ns, and the
measurement, which reads the simulation time, shows the difference. Busy
times are now drawn in ps, so the channel runs with random busy times poll
a different number of times: the ``program`` run sent 239 commands at
1.111 ns against 251 before.

4. Other runs
=============

The runs below passed. The seven bench checks and the four-state run were
made on 7c19005, the make targets on 93ac1a0, whose benches are the same.
Sign-off ran at 5 jobs.

====================================================  ======================================================
Command                                               Result
====================================================  ======================================================
``make model-test reset-x bist-rtl check-function``   22 model tests, three reset checks, BIST RTL 5,135
                                                      cycles, lock, design and bench of the seven
                                                      configurations, coverage of the three levels
``make check-mutants``                                channel 26 of 30 and 16 of 20 in control logic,
                                                      scheduler 28 of 30 and 20 of 20, top 26 of 30 and
                                                      18 of 20 (17 min 13 s)
``signoff run signoff/CONFIG.toml --only bench``      all seven configurations, each in ``/tmp/hb-*``
top bench, ``+test=workload +period_ns=1.0``, in      1,427 and 1,394 MB/s, 333.3 MB/s, BENCH PASS
the four-state simulator
====================================================  ======================================================

Coverage is that of record ``signoff_third``: channel 99.2% of lines and
99.2% of branches, scheduler 100% and 100%, top 99.7% and 99.4%. The mutant
scores are those of record ``mutants_second``. The time of the top's bench
runs at 1.0 ns together, the sign-off figure ``rtl_simulation_s``, was
38.8 s before and 32.1 to 37.0 s after on this machine, within the 40 s of
the design description.

5. Not run
==========

No layout was built: ``make check-placed`` and ``make signoff`` were not
run, nor the bench on netlists (gatesim), ``bist-final`` or ``scan-final``.
The grade top's power at TT (181.3 mW in record ``release_1_2``) comes from
the workload's activity at 1.0 ns, which the change alters, and it was not
measured again. The release 1.2 table (then in the README, now in
``doc/releases.rst``, section 4.3), record ``release_1_2``,
``doc/integration.rst`` and the comment in ``signoff/pending`` still gave
the figures and the fault of the old pacing when this run was made.
