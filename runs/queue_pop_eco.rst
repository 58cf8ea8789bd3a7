==============================================
Release 1.4: the FAIL_QUEUE pop in metal alone
==============================================

Release 1.4 changes one documented behaviour of the top: a ``FAIL_QUEUE``
read now removes its report at the end of its own execute cycle, so a report
that enters in that cycle finds the entry that the read frees, and a full
queue keeps it (interface specification, sections 2.6, 2.6.1 and 4). The
change is made on the routed top of release 1.3 by rewiring six of its spare
cells and metal alone. ``make queue-pop`` builds it under
``build/mmc_top_queue_pop/`` from the patches in ``eco/queue_pop/``, and
``signoff/mmc_top_1ghz_queue_pop.toml`` judges it. The partitions are those
of release 1.3.

1. Choice of the change
=======================

In releases 1.0 to 1.3 the register engine registers the pop,
``fail_pop <= read_strobe && select[FAIL_QUEUE] && fail_head[31]``, so the
queue takes it in the cycle after the read's execute cycle. The obvious fix,
a pop taken straight from that term, was timed on the 1.3 database before
any edit (a scratch timing session at SS, ``func``):

==============================================================  ===========  ==========
Path                                                            Arrival      Slack
==============================================================  ===========  ==========
read select term at the pop register's D (state to AND5)        963.5 ps     +435.4 ps
pop register's QN to the queue's clock-gate enables             1,127.0 ps   +175.7 ps
==============================================================  ===========  ==========

The term arrives 380 ps after the pop register's output, so a pop taken from
it would miss the clock-gate enables by about 200 ps, and no spare cell can
make up for that. The read is therefore registered one cycle ahead: a new
register ``read_execute`` takes ``state == DECODE && !access_write`` and is 1
in the execute cycle of every read, and the pop becomes
``read_execute && select[FAIL_QUEUE] && fail_head[31]``, three register bits.
``read_strobe`` then has no reader and leaves the RTL. The change needs one
flip-flop and an AND of three bits, which the nearest cluster holds, so the
example fix of the job was kept rather than replaced by another.

The RTL patch (``eco/queue_pop/rtl.patch``) applies to the copies of release
1.1. The bench patch changes the ``fail_count`` run, whose full-queue trial
stated the old behaviour, and adds the ``queue_pop`` run: a full queue meets
groups of four reports and single reports from two cycles before to two
cycles after a read's execute cycle, each checked against the table of
section 2.6 and read back in order. Both runs fail on the 1.3 RTL, at the
execute-cycle trials alone, and pass on the patched RTL at 1.000 and
1.111 ns::

    queue_pop: full queue, a group in the execute cycle: STATUS.FAIL_COUNT: register 014 reads 00000f23, expected 00001020
    fail_count: full queue, group in the execute cycle of a read: register 014 reads 00000f23, expected 00001020

2. Plan
=======

The patched RTL, synthesized alone at the grade's period
(``build/mmc_top_queue_pop/synth/``), has the 4,533 registers of release
1.3, with ``u_regs.read_execute`` in place of ``u_regs.fail_pop``, whose
cone is gone. In the 1.3 netlist every register is a scan flip-flop with QN
alone, and the terms are found as below.

=====================  ==================================================  ================================
Term                   Net in the 1.3 top                                  Found by
=====================  ==================================================  ================================
decode and not reset   A input of select[8]'s AO32 driven by a NOR2 of     the AO32 that drives each select
                       the decode OR3 and the reset                        register's D, hold term shared
                                                                           by all 24
not access_write       QN of ``u_regs.access_write``                       register name
not select[8]          QN of ``u_regs.select[8]``                          register name
not head valid         QN of ``u_stripe_seq.u_fail_queue.head[31]``        register name
not pop                QN of ``u_regs.fail_pop``: its one functional load  register name, SI load left
                       (an OR2 of the queue) and the next flop's SI
=====================  ==================================================  ================================

The script takes the cluster nearest the centre of those cells with the
cells it needs unused (``spare_01``, 5.4 um away), and rewires six of its
cells:

==============  ===========  ================================================
Spare           Cell         Use
==============  ===========  ================================================
spare_01_nand2  NAND2x1      decode and not reset, with not access_write
spare_01_inv1   INVx1        its complement, the read register's D
spare_01_dff    DFFHQNx1     ``read_execute``, on select[8]'s clock leaf net
spare_01_ao22   AO22x1       A2 and B2 tied high: OR of not read and not select
spare_01_nor2   NOR2x1       the pop, with not head valid
spare_01_inv4   INVx4        not pop, to the old pop register's load
==============  ===========  ================================================

The old pop register stays in place with its scan link and its D logic, and
drives nothing else. No cell is added, removed, moved or resized. The
rerouted nets are the six new ones, the five existing nets that gain a pin
(decode, access_write, select[8], head valid and the clock leaf), the old
pop net that loses one and the cluster's two tie nets: 14. The goals at 0
cells and 24 nets, 14 with room for ten neighbours, went into the
configuration after the runs of section 3 and before its first sign-off
run; the runs themselves had reported the nets they rerouted.

3. Runs
=======

Each run reads the 1.3 top, rewires by the script, routes the changed nets
alone (incremental global route, their wires destroyed, detailed route),
then writes the final report and GDS of a flow variant of its own. Each took
under a minute. Slack is the ECO stage's timing on extracted wires, worst of
``func`` and ``bist``; the pop's hold is that at FF.

===  =========================================================  ======  ===========  ==========  =========
Run  Pop made by                                                Nets    Pop setup    Pop hold    Router
===  =========================================================  ======  ===========  ==========  =========
E1   NOR2 of not select and not head valid, AOI21 with the      11      -27.09 ps    +97.57 ps   0
     read, driving the old load 32 um away
E2   NAND2 of the read and select[8] itself (an INVx1 behind    12      -103.48 ps   +95.00 ps   0
     a loaded BUFx2), NOR2 with not head valid, INVx4
E3   AO22 as OR of not read and not select, NOR2 with not       14      +13.02 ps    +109.02 ps  0
     head valid, INVx4 to the old load
===  =========================================================  ======  ===========  ==========  =========

At the start the pop register's path had +175.74 ps. E1 failed on the
AOI21x1 driving the 32 um wire to the queue (78 ps, 140 ps slew) behind the
head valid register's QN, which drives 8.2 fF of wire of its own (155 ps).
E2 moved the AND to a NAND2 but took the select bit from the inverter that
the AO32s read, 757 ps late behind a BUFx2 with 16.6 fF. E3 takes every bit
from a register's QN, puts head valid, the latest, one NOR2 from the end,
and drives the long wire from the INVx4: the pop reaches the queue at 752.6
ps against 779.4 in E1. E3 is the ECO that ``make queue-pop`` builds. The
script's two first attempts stopped before any edit: one on a check of the
decode net that was too narrow (3 of 24 select registers take it directly),
the other on the spares' dont_touch, which the script now clears on the
cells it uses and sets again.

4. Result
=========

The frozen check of the sign-off command, run ``qp.logic`` (``signoff run
--only logic``) on E3:

==============  ====  =======  =====================================
Figure          Plan  Reached  Note
==============  ====  =======  =====================================
cells_added     0     0
cells_removed   0     0
cells_moved     0     0
cells_resized   0     0
nets_rerouted   24    15       the 14 of the plan and one neighbour
==============  ====  =======  =====================================

Base layers, ports, pins, pin order and outline are unchanged. The clock
tree is unchanged but for ``spare_01_dff``, listed under ``except``, which
joins the leaf net ``clknet_leaf_34_clk`` as its 20th pin. The equivalence
checks against the resynthesized patched RTL (``equiv``) and against the
patched RTL (``rtl``) pass, with the spare flip-flop taken for
``read_execute``. The floorplan and scan-target check passes with the six
used spares named (``--used``), and was seen to fail without them (18
faults: each used input off its tie, each used output driving a net) and with
an unused spare named as used.

Timing of E3, from the sign-off command (``--only timing``, run
``qp.timing``) and the flat timing script over all levels:

===================================  =============  =============
Figure                               Release 1.3    Release 1.4
===================================  =============  =============
Top setup, sign-off                  +57.4 ps       +36.6 ps
Top hold, sign-off                   +8.7 ps        +9.1 ps
Flat setup, SS                       +43.19 ps      +13.02 ps
Flat hold, FF                        +5.26 ps       +4.57 ps
Insertion, flat                      496.0 ps       496.0 ps
Skew, flat                           75.5 ps        75.5 ps
Spare flip-flops with a tied clock   262            261
===================================  =============  =============

The pop's path is now the top's worst setup path. Flat hold is 0.69 ps
lower on each of the same worst paths from the top into the channels, whose
arrival is that much earlier; the cause was not traced. The change's own
paths hold by +58.45 ps or more at FF (the read register's D).

The pictures ``pictures/mmc_top_queue_pop_before.png`` and
``pictures/mmc_top_queue_pop_after.png`` show the top's north strip from
x = 118 to 172 um before and after, with the used spares in red and the
rerouted nets' wires by layer (``make picture-queue-pop``).
