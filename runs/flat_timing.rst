===========================================
Flat timing of the top and its partitions
===========================================

The figures of sections 2 to 4 are superseded by the flat timing of the
final layouts in ``runs/route_second.rst``, section 4, where the scan paths
of section 3 meet setup. The method of section 1, the failing inputs of
section 5 and the limits of section 6 still hold.

1. Setting
==========

``make flat-timing`` reads the top's netlist and the netlists of both
partitions, links ``mmc_top`` flat with its copies ``u_chan0`` to ``u_chan3``
and ``u_sched``, and reads the top's parasitics and those of each copy at its
instance (``flow/timing/flat.tcl``). The top's SDC of each mode sets the
clocks, the 5% early and late derates and the port budgets. The macros get
the 10% derate of their typical view, and clock pessimism removal is on. Each
session holds one corner and one mode, SS or FF by ``func``, ``bist`` and
``shift``, and ``flow/timing/flat_summary.py`` collects the six into one
summary and verdict.

Clock insertion is read at every flip-flop and macro clock pin, early and
late. Skew is the largest over every launch and capture pair that a path
joins, in both levels, with pessimism removal and without the clock
uncertainty. Clock gates are part of the tree, so their enable checks are
left out of the skew. The same skew is also taken over the worst path to each
endpoint that crosses a partition pin. The run covers finding R8 of the
design review.

The runs were made on the flow at commit ``c2debe5``, with the clock-tree and
routing stages that were being added at the time. The placed state times each
level's placement netlist, on parasitics estimated from its placement and
written per level as SPEF, with ideal clocks. The routed state times the
final netlists with their extracted SPEF and propagated clocks. The flow was
rebuilding the levels meanwhile, so the routed files of the three levels were
copied together from one run of the flow, and timed with
``TIMING_STAGE=final``. Two routed runs were timed. In the first, the top's
final stage had stopped on its own clock latency check (mean 493.2 ps
against 480 +- 10). In the second, the top met that check (481.0 ps).

2. Results on the routed levels
===============================

The six sessions of the second routed run (125,954 cells) are listed below.
Times are in ps, and "Ends" counts the failing endpoints.

======  =====  =========  =========  ====  ========  =============  ===========  =========  ==========  =========
Corner  Mode   Setup WNS  TNS        Ends  Hold WNS  Crossing       Crossing     Insertion  Skew setup  Skew hold
                                                     setup / ends   hold / ends
======  =====  =========  =========  ====  ========  =============  ===========  =========  ==========  =========
SS      func   -1023.7    -20920.0   46    +29.8     -1023.7 / 40   +59.0 / 0    510.9      83.7        78.5
SS      bist   -1023.7    -20920.0   46    +29.8     -1023.7 / 40   +59.0 / 0    510.9      83.7        78.5
SS      shift  +4310.3    0          0     +29.8     +4310.2 / 0    +59.0 / 0    510.9      83.7        78.5
FF      func   -165.0     -701.4     11    +8.4      -165.0 / 11    +9.5 / 0     298.2      45.4        49.7
FF      bist   -165.0     -701.4     11    +8.4      -165.0 / 11    +9.5 / 0     298.2      45.4        49.7
FF      shift  +5169.0    0          0     +8.4      +5169.0 / 0    +9.5 / 0     298.2      45.4        49.7
======  =====  =========  =========  ====  ========  =============  ===========  =========  ==========  =========

Hold meets in every mode at both corners. Insertion reaches at most 510.9 ps
against 595 ps, at the scheduler's macros. Skew reaches 83.7 ps at setup
and 78.5 ps at hold against 100 ps, and both worst pairs cross levels, as
the report shows::

    Clock clk
      500.8 source latency u_sched/g_lane[3].u_lane.cmd_valid$_SDFF_PP0_/CLK ^
     -404.1 target latency u_chan3/u_cmd_fifo.in_valid$_SDFF_PP0_/CLK ^
      -12.9 CRPR
    --------------
       83.7 setup skew

    Clock clk
      396.0 source latency u_chan0/u_buffer.g_macro[1].u_sram.bist_fail$_SDFFE_PP0P_/CLK ^
     -481.5 target latency u_bist_ctrl.fail_q[1]$_SDFF_PP0_/CLK ^
        7.1 CRPR
    --------------
      -78.5 hold skew

The late latency by level at SS is given below. The plan's arrival target is
480 ps at every level.

========  ======  =====  =====  ===========  =========  =========
Level     Kind    Clock  Pins   Least early  Mean late  Most late
========  ======  =====  =====  ===========  =========  =========
top       flop    pclk   89     177.1        203.1      204.6
top       flop    clk    4,444  410.6        481.0      490.4
u_chan0   flop    clk    4,285  394.8        466.7      481.4
u_chan0   macro   clk    4      413.1        478.6      486.1
u_chan1   flop    clk    4,285  402.3        476.1      490.8
u_chan2   flop    clk    4,285  403.5        476.6      491.3
u_chan3   flop    clk    4,285  402.5        475.1      489.8
u_sched   flop    clk    4,569  416.2        482.1      507.5
u_sched   macro   clk    8      434.7        503.1      510.9
========  ======  =====  =====  ===========  =========  =========

``u_chan0`` arrives about 10 ps before the other channels and 15 ps before
the scheduler. Its pin is driven 10 ps earlier than the others by the top.

The two routed runs compare as follows, at SS in ``func``.

=============================  =================  =================
Figure                         First routed       Second routed
=============================  =================  =================
top flip-flops, mean late      493.2 ps           481.0 ps
channels, mean late            477.3 to 483.5 ps  466.7 to 476.6 ps
scheduler, mean late           494.8 ps           482.1 ps
insertion, most                525.3 ps           510.9 ps
skew at setup                  90.6 ps            83.7 ps
skew at hold                   84.4 ps            78.5 ps
hold WNS (SS, FF)              +30.7, +8.9        +29.8, +8.4
setup WNS                      -1044.1 ps         -1023.7 ps
failing setup endpoints        75                 46
=============================  =================  =================

3. Cause of the setup misses
============================

Every failing endpoint in ``func`` and ``bist`` is on a scan path at both
corners: a ``scan_in`` port into the first flip-flop of a chain in a
partition or in the top, or the last flip-flop of a chain to a ``scan_out``
port. These ports have the top's test budget of 445 ps at the core clock. The
worst runs from the west edge to the far tile through 26 slew buffers, most of
them ``BUFx2``, which take 1.42 ns from the port to the partition pin::

    Startpoint: scan_in[66] (input port clocked by clk)
    Endpoint: u_chan3/u_cmd_fifo.in_entry[11]$_DFF_P_
     445.0  923.0 ^ input external delay
      33.1  956.1 ^ scan_in[66] (in)
      52.1 1008.2 ^ rebuffer13415/Y (BUFx3_ASAP7_75t_R)
      ...
      68.3 2375.2 ^ load_slew6233/Y (BUFx2_ASAP7_75t_R)
      54.5 2429.7 ^ u_chan3/hold2071/Y (BUFx4_ASAP7_75t_R)
           2497.3   data arrival time
          -1023.7   slack (VIOLATED)

In ``shift`` mode, at 100 MHz, the same paths meet with 4.3 ns to spare. With
``scan_en`` held at 0 in ``func`` and ``bist``, the scan input of each
flip-flop is not selected, but the constraints still time it. Either the top
buffers these wires for timing, or the two modes' SDCs exclude the scan
ports, with a written reason. The partitions' own test budget (864 ps)
leaves 419 ps between the top's port and the partition pin, against 1.42 ns
here.

4. Results on the placed levels
===============================

The placed state (108,366 cells) gave the figures below. The clocks are
ideal, so every clock pin is timed at 0 ps, and insertion and skew say
nothing until the trees are built. The summary reports them as "ideal".

======  =====  =========  ====  ========  ====  ============
Corner  Mode   Setup WNS  Ends  Hold WNS  Ends  Crossing
                                                setup / ends
======  =====  =========  ====  ========  ====  ============
SS      func   -319.4     20    +20.7     0     -319.4 / 15
SS      bist   -319.4     20    +20.7     0     -319.4 / 15
SS      shift  +5014.6    0     +20.7     0     +5014.6 / 0
FF      func   +166.7     0     -1.7      4     +166.7 / 0
FF      bist   +166.7     0     -1.7      4     +166.7 / 0
FF      shift  +5500.7    0     -1.7      4     +5500.7 / 0
======  =====  =========  ====  ========  ====  ============

The setup misses are the same scan paths, shorter before routing. The four
hold misses are ``addr_in[3]`` of page-buffer macro 2 in each channel, before
the flow's hold repair, and they are gone on the routed levels.

5. Failing inputs
=================

The scripts were seen to fail on the bad inputs listed below, and the make
target failed each time.

=================================================  ==========================================================
Input                                              Result
=================================================  ==========================================================
propagated clocks on the placed levels (no tree)   insertion 60,331 ps and skew 26,559 ps reported as misses
the scheduler's SPEF read at ``u_chan0``           session stopped (``STA-1644``), six FAULT lines
the top's placed SPEF with its routed netlist      session stopped, 11,153 loaded nets without parasitics
a placed netlist removed during a run              session stopped, six FAULT lines
a repeated or malformed line in a result file      FAULT, unparsed or repeated line
an empty report or a missing session               FAULT
targets of 500 ps and 80 ps on the first run       insertion and both skews reported as misses
=================================================  ==========================================================

6. Not checked
==============

The flow extracts one SPEF a level, which serves both corners here, while
the sign-off command extracts one a corner. The crossing skew is taken over
the worst path to each crossing endpoint, not over every crossing pair. The
full skew over every pair covers those too. The insertion and skew figures
rest on the macros' typical view.
