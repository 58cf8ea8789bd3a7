==========================================
BIST and scan simulations on the netlists
==========================================

The memory BIST of the 24 macros was simulated on the RTL of the top with
its partitions and on the final netlist of every level, and the scan shift
on the final netlist of every level. The runs use the make targets of
``tests/README.rst``, section 6, at commit 10ecc6e. The netlists are those in
``build/LEVEL/final/`` from the second pass (``route_second.rst``). Every
stage's input hashes matched the sources of this commit, so they stand for
it.

1. Commands
===========

The three targets were run as below. The default ``SIM_STAGE`` is ``eco``,
which the flow does not have yet, so the final netlists were named.

::

    make bist-rtl
    make bist-final SIM_STAGE=final
    make scan-final SIM_STAGE=final

Make checked the input hashes of every flow stage behind the final
netlists and ran no stage. This was confirmed by running the same commands
with a shell that refused every synthesis, layout and stage command.

2. Results
==========

Every level passed. The verdict lines are listed below.

::

    BIST RTL PASS mmc_top 24 macros 5135 cycles
    BIST FINAL PASS mmc_chan 4 macros 5133 cycles (build/mmc_chan/final/6_final.v)
    BIST FINAL PASS mmc_sched 8 macros 5133 cycles (build/mmc_sched/final/6_final.v)
    BIST FINAL PASS mmc_top 24 macros 5135 cycles (build/mmc_top/final/6_final.v)
    SCAN FINAL PASS mmc_chan 12 chains 550 shift cycles (build/mmc_chan/final/6_final.v)
    SCAN FINAL PASS mmc_sched 12 chains 573 shift cycles (build/mmc_sched/final/6_final.v)
    SCAN FINAL PASS mmc_top 12 chains 596 shift cycles (build/mmc_top/final/6_final.v)

The top's 5,135 cycles run from the change of ``bist_mode`` to the change
of ``bist_done``, and the testbench found the same count in
``BIST_CYCLES``. That is a tenth of the specification's limit of 50,000
cycles, in the RTL and in the netlists alike. The partitions' 5,133 cycles
are the length of the bench's own bus sequence, from the rise of
``bist_run`` to the reading of ``bist_fail``. In the second run of every
level each macro reported its stuck cell (``BIST_RESULT`` 00ffffff at the
top, ``bist_fail`` 1111 in the channel and 11111111 in the scheduler). The
shift counts equal those of the earlier ``scan-shift`` runs.

The wall times are listed below. Each simulation used 4 threads. The
machine was shared and loaded (load average 16 to 19 on 15 cores), so the
times are upper figures. ``-o build/LEVEL/final.done`` for every level skips
the hash checks of the flow stages.

=====================================  ===========  =========
Command                                Simulations  Wall time
=====================================  ===========  =========
``make bist-rtl``                      2            6.7 s
``make bist-final SIM_STAGE=final``    6            26.9 s
the same with ``-o``                   6            19.8 s
``make scan-final SIM_STAGE=final``    3            21.5 s
the same with ``-o``                   3            15.6 s
=====================================  ===========  =========

Two further runs were made with ``-o`` on the placed netlists. ``make
bist-final SIM_STAGE=place`` passed on every level with the same cycle
counts (26.2 s). ``make scan-shift SCAN_STAGE=place``, the CI run, passed
with 550, 573 and 596 shifts (16.9 s), now through the same recipe as
``scan-final``. The BIST runs of the partitions' own testbenches
(``+test=bist``) were also run once by hand on the final netlists, outside
make. Both printed ``BENCH PASS``, after 20,668 cycles for the channel and
9,881 for the scheduler.

3. Bad inputs
=============

Each check was seen to fail on a bad input. The runs are listed below. The
netlist runs took the final netlists (``SIM_STAGE=final``, with ``-o``).

====  ========================  ===================================================
Run   Target                    Bad input
====  ========================  ===================================================
1     ``bist-rtl``              ``BIST_FAULT=u_chan2.u_buffer.g_macro[1]``
2     ``bist-final-mmc_top``    ``BIST_FAULT=u_chan2.\u_buffer.g_macro[1]``
3     ``bist-final-mmc_sched``  ``BIST_FAULT=g_lane[3].u_lane.u_queue``
4     ``bist-final-mmc_chan``   ``BIST_FAULT=g_macro[2]``
5     ``bist-final-mmc_top``    ``SIM_WALL=1``
6     ``bist-rtl``              ``BIST_LIMIT=5000``
7     ``scan-final-mmc_chan``   a copy of the netlist whose ``bist_addr_q[0]``
                                flip-flop has ``SE`` tied to 0 (``SCAN_NETLIST``)
8     ``scan-final-mmc_chan``   a copy whose ``bist_addr_q[0]`` takes ``SI`` from
                                its ``D`` net
9     ``scan-final-mmc_top``    ``SIM_WALL=1``
====  ========================  ===================================================

Every run exited with an error, and its last line was the FAIL line below
(long lines cut at ``...``)::

    1  BIST RTL FAIL mmc_top: pass: simulator exit 1: BENCH FAIL bist: bist_fail 1, expected 0 (cycle 10828)
    2  BIST FINAL FAIL mmc_top: pass: simulator exit 1: BENCH FAIL bist: bist_fail 1, expected 0 (cycle 10827) (...)
    3  BIST FINAL FAIL mmc_sched: pass: ... bist_fail 10000000 at pass cycle 294, expected at most 00000000 (...)
    4  BIST FINAL FAIL mmc_chan: pass: ... bist_fail 0100 at pass cycle 294, expected at most 0000 (...)
    5  BIST FINAL FAIL mmc_top: pass: timed out after 1 s (build/mmc_top/final/6_final.v)
    6  BIST RTL FAIL mmc_top: 5135 cycles, over the limit of 5000
    7  SCAN FINAL FAIL mmc_chan: shift: simulator exit 1: ... SCAN SHIFT FAIL: 107 bits wrong (...)
    8  SCAN FINAL FAIL mmc_chan: chains not traced (...)
    9  SCAN FINAL FAIL mmc_top: shift: timed out after 1 s (build/mmc_top/final/6_final.v)

The stuck cell of ``BIST_FAULT`` holds bit 5 of word 17 at 1. In the
channel it was found at the first read of word 17, in cycle 294 of the pass,
and at the top the pass ended with ``bist_fail`` 1 and ``BIST_RESULT``
00000200 (channel 2, macro 1). The scheduler's queue macro of lane 3 is bit
7 of its ``bist_fail``. The verdict script was also run by hand on copies of
a passing BIST log and a passing scan log with their verdict lines removed.
Both ended with ``... FAIL ...: no verdict in the log`` and exit 1.

4. Continuous integration
=========================

All three targets together take under a minute on this machine, loaded.
``bist-rtl`` needs no layout and could join CI at about 7 s.
``bist-final`` and ``scan-final`` need the final netlists, which CI does not
build, since its flow stops at placement. Taking every level to GDS adds
about ten minutes, which would put CI well past its 20 minutes. On the
placed netlists that CI already builds, ``make bist-final SIM_STAGE=place``
takes about 26 s and could join it. None of the targets was added to CI.

5. Not run and weaknesses
=========================

The points below were not run or remain weak.

* No ``eco`` stage exists yet. With the default ``SIM_STAGE``, make stops
  with ``No rule to make target 'build/mmc_chan/eco.done'`` and exit 2, with
  no FAIL line of the targets' own.
* The netlists ran without delays (``-nospecify``, no SDF), so the runs
  check function alone. The at-speed BIST bus is left to the timing of the
  ``bist`` mode.
* The macro models have one fault, a cell stuck at 1. Coupling, address
  decoder and transition faults, which March C- is meant to find, were not
  modelled.
* The partition benches drive the BIST bus from a copy of the controller's
  sequence. A fault of the controller itself shows only in the top's runs.
* A simulator that itself exits with status 124 would be reported as timed
  out, which is the exit status of the time-out.
* The four-state reset check (``reset-x-final``) still takes
  ``build/LEVEL/final/`` and does not follow ``SIM_STAGE``.
