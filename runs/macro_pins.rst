=====================================
Paths into the SRAM macros' inputs
=====================================

The slacks of section 2 are superseded by the run on the final layouts in
``runs/route_second.rst``, section 4. The method of section 1 and the failing
inputs of section 3 still hold.

1. Setting
==========

Every macro input is fed by the BIST collar's 2:1 mux, whose legs come from
the BIST bus register and the functional register, with ``bist_run_q`` as the
select. ``make macro-pins-mmc_chan`` and ``make macro-pins-mmc_sched`` time
every path that ends at a macro's ``addr_in``, ``wd_in``, ``we_in`` or
``ce_in`` pin (``flow/timing/macro_pins.tcl``). Each level is read at the slow
corner (LVT and RVT, SS), with its own ``func`` and ``bist`` SDC and the
macros' typical view derated by 10%, one session a mode. The run covers
finding R10 of the design review.

A path passes when it starts at a flip-flop and holds only buffers,
inverters and at most two AND-OR gates, which is what a 2:1 mux maps to.
The pin's whole fan-in cone must also have at most three sources, all of them
register clock pins, and at most two such gates, and every source must start
a timed path. A pin with no timed path fails.

The scripts ran on two states of each partition. The placed state is the
placement netlist with parasitics estimated from the placement and an ideal
clock. The routed state is the final netlist with its extracted SPEF and its
own clock tree, from the flow's clock-tree and routing stages at commit
``c2debe5``, the same files as the second routed run of the flat timing
record.

2. Results
==========

The results of the four runs of each state are listed below. The two modes
give the same figures, since the partitions' ``func`` and ``bist`` SDCs differ
only in their comments.

===========  =====  ======  ====  =====  =======  ==================  ==================
Level        Mode   Macros  Pins  Paths  Failing  Worst slack placed  Worst slack routed
===========  =====  ======  ====  =====  =======  ==================  ==================
mmc_chan     func   4       296   1,184  0        +483.8 ps           +391.2 ps
mmc_chan     bist   4       296   1,184  0        +483.8 ps           +391.2 ps
mmc_sched    func   8       440   1,752  0        +340.3 ps           +322.6 ps
mmc_sched    bist   8       440   1,752  0        +340.3 ps           +322.6 ps
===========  =====  ======  ====  =====  =======  ==================  ==================

Each pin has four paths, two from the select (one through its inverter) and
one from each leg. The collar maps to an ``OR2`` or ``NOR2`` gate followed by
an ``AO21`` or ``OAI21`` gate. Bit 27 of each queue macro's write data has
only the select and the BIST leg, because its functional leg is constant, and
synthesis reduced its mux to one gate. The worst routed slack by pin is given
below, in ps.

=================================  ========  ========  ========  ========
Macros                             addr_in   wd_in     we_in     ce_in
=================================  ========  ========  ========  ========
page buffer (mmc_chan, 256x64)     +457.1    +391.2    +452.1    +551.2
remap table (mmc_sched, 256x64)    +322.6    +406.0    +522.6    +512.2
command queue (mmc_sched, 64x28)   +480.2    +417.6    +540.3    +494.7
=================================  ========  ========  ========  ========

The worst paths start at the select register, whose buffer tree reaches all
the collar gates of its level. The first lines of the routed channel's report
read::

    Endpoint                                         Startpoint                                      Slack  Result Cells
    u_buffer.g_macro[0].u_sram.u_macro/addr_in[0]    bist_run_q$_SDFF_PP0_                           520.7  PASS   BUFx2 INVx5 BUFx3 OAI21x1
    u_buffer.g_macro[0].u_sram.u_macro/addr_in[0]    bist_run_q$_SDFF_PP0_                           595.0  PASS   BUFx2 OR2x2 OAI21x1
    u_buffer.g_macro[0].u_sram.u_macro/addr_in[0]    bist_addr_q[0]$_DFF_P_                          681.9  PASS   OR2x2 OAI21x1
    u_buffer.g_macro[0].u_sram.u_macro/addr_in[0]    u_buffer.g_macro[0].addr[0]$_DFF_P_             682.9  PASS   BUFx4 BUFx4 BUFx2 BUFx2 OAI21x1

and those of the routed scheduler's queue macro::

    g_lane[0].u_lane.u_queue.u_macro/addr_in[0]      bist_addr_q[0]$_DFF_P_                          736.9  PASS   NOR2x2 AO21x1
    g_lane[0].u_lane.u_queue.u_macro/addr_in[0]      g_lane[0].u_lane.port_addr[0]$_DFF_P_           749.7  PASS   INVx1 BUFx4 BUFx2 AO21x1
    g_lane[0].u_lane.u_queue.u_macro/we_in           g_lane[0].u_lane.port_we$_SDFF_PP0_             792.3  PASS   INVx1 BUFx2 AO21x1

The queue's address comes straight from ``port_addr``, the queue address
register at edge 4 that finding R10 of the design review added.

3. Failing inputs
=================

The check was seen to fail on three bad inputs. A copy of the routed channel
netlist had an ``AND2`` gate inserted into the cone of
``u_buffer.g_macro[0].u_sram.u_macro/addr_in[0]``, with ``bist_we_q`` as its
second input and its SPEF edited to match. Both modes then failed on that
pin::

    MACRO_PINS mmc_chan func pins 296 paths 1185 failing 5 worst_slack 391.2 FAIL
    u_buffer.g_macro[0].u_sram.u_macro/addr_in[0]    bist_addr_q[0]$_DFF_P_                          669.3  FAIL   OR2x2 AND2x2 OAI21x1
        3 gates in the cone
        3 gates on the path
        4 sources

A missing SPEF stopped the session (``STA-1640``), and the scheduler's SPEF
read onto the channel netlist stopped it at the parasitics check, with 18,581
loaded nets left without parasitics. The make target failed each time.

4. Not checked
==============

Only setup is reported. The SDC's 10% derate on the macros scales their own
arcs (clock to ``rd_out``), not their 50 ps setup time, so it does not move
these slacks, and the setup time itself is not derated. The margin of 322 ps
covers that many times over. The list of AND-OR cells that may form the mux
is written for the ASAP7 cell names. The SPEF of the routed levels comes from
the flow's own extraction, and not from the sign-off command's.
