==========================
Antvireo-MMC design review
==========================

The plan was reviewed against the requirements before design work, and a
second review later worked further cases through it. Each finding below is a
failing case, with its severity, the fix now in the specification, and the
test or run that covers it. T is one page transfer, about 11,540 core cycles.
The column "Where it ran" names where the covering test or run was last run:
"CI bench" is sign-off's bench check in ``make test`` on every landing, on the
RTL and bench of each level of release 1.6, whose top bench runs
``r4_core_reset`` and ``r5_resets`` as the first parts of its run
``resets``; "sign-off gatesim" is the same bench runs on the
synthesized and final netlists in the whole sign-off runs; ``make model``
runs the protocol models outside CI; the other names are run records in
``runs/``.

1. First review
===============

The findings of the first review are listed below.

====  ========================================  ========  ========================================  ==============================================  ======================
Id    Failing case                              Severity  Fix                                       Covered by                                      Where it ran
====  ========================================  ========  ========================================  ==============================================  ======================
R1    Playback of stripe pages 0 to 7 with die  high      Each channel moves page data in strict    Top bench run ``test=r1_r2_playback`` (die 0    CI bench; sign-off
      0 taking 5T and dies 1 to 7 taking 2T:              stripe order and fills its halves in      at 5T and the rest at 2T, then read times       gatesim
      pages 1 and 2 fill both halves while the            that order. Array reads still start on    drawn from 1T to 6T, an erase ahead of          (signoff_third); make
      collector waits for page 0, and no half             any idle die.                             playback, an idle watchdog). Protocol model     model
      can drain.                                                                                    ``mmc_pipeline`` (half ownership, deadlock).
R2    With ``m_axis_tready`` low for 4T a       high      Each die is idle, busy or holding data.   Top bench run ``test=r1_r2_playback``           CI bench; sign-off
      finished die takes the read for page 10             A die holding data takes no command       (``m_axis_tready`` low for 3T from the middle   gatesim
      and overwrites page 2 in its page                   until its data have moved. One operation  of the first stripe page, against 10T in the    (signoff_third)
      register.                                           per die.                                  finding, with data compare). The flash model
                                                                                                    fails any command to a die holding unread
                                                                                                    data.
R3    A session of 17 sectors and 40 words      high      At ``tlast`` the open stripe page is      Top bench run ``test=r3_session_ends`` (1       CI bench; sign-off
      never programs its last stripe page, and            padded with zero sectors and programmed.  word, 16 and 20 sectors, 20 sectors and 3       gatesim
      a session reaching page 2^17 - 1 wraps              The length is kept for playback. The      words, a start at page 131,070 with three       (signoff_third)
      onto page 0.                                        session stops at the last page with a     pages offered).
                                                          space-full bit.
R4    A core reset during a program leaves the  high      After a core reset each channel resets    Top bench run ``test=r4_core_reset``. The       CI bench; sign-off
      die busy. The next program to it is                 its dies and polls them before the        flash model fails any command but 70h and FFh   gatesim
      ignored and its status is taken for the             scheduler takes a command. Pages in       to a busy die.                                  (signoff_third)
      new page.                                           flight are reported lost.
R5    Configuration kept in two copies is       high      One copy of every register, in the core   Top bench run ``test=r5_resets`` (every         CI bench and
      split by a reset of one domain alone.               domain, behind handshake synchronizers.   register written, each reset alone in           four-state check;
                                                                                                    mid-traffic, first access after release). The   signoff_third;
                                                                                                    four-state reset check in the simulator on the  signoff_third
                                                                                                    RTL, synthesized and final netlists of every
                                                                                                    level.
R6    A reset falling just after an edge lets   medium    The reset synchronizer output gates the   Top bench run ``test=r5_resets`` (resets at     CI bench; sign-off
      two beats through after assertion.                  handshakes. Superseded by S4: the port    several offsets within a cycle, outputs         gatesim
                                                          gates take the reset on the same edge as  changing only at clock edges), also on the      (signoff_third)
                                                          the logic.                                synthesized and final netlists.
R7    A failed program can be neither retried   medium    The failure is reported with its page     Top bench run ``test=r7_status_fail`` (program  CI bench; sign-off
      nor remapped without losing more pages.             and channel in a failure queue with       fail on die 3 at page 50, erase fail and        gatesim
                                                          ``irq``, which is its record. Playback    remap).                                         (signoff_third)
                                                          flags only the page's sectors that
                                                          cannot be corrected. Erase failures are
                                                          reported before programs reach the
                                                          block.
R8    Unequal partition trees and 5% OCV give   high      One arrival target T = 480 ps.            The flat-timing script on the final layouts:    signoff_third
      110 to 120 ps of skew between levels.               Partitions build to a mean latency of     latency at every flop and macro pin, 495.3 ps
                                                          230 ps, and the top delivers each         at most, and skew over every launch and
                                                          partition pin at T less that latency.     capture pair, 77.5 ps at most.
R9    The top's drop share of 1.9% cannot be    high      Shares of 2.2% at the top and 0.3% in     Static IR estimate on the floorplanned top      ir_estimate;
      met over the scheduler tile (2.7 W/mm2).            each partition, bumps as source points    with the partitions as macros, 1.24% VDD and    ir_partition;
                                                          on the straps, straps sized for the       0.96% VSS (trial netlist). The sign-off IR      signoff_third
                                                          scheduler.                                check at each level: channel 0.13% VDD and
                                                                                                    0.17% VSS, scheduler 0.19% and 0.19%, top
                                                                                                    1.30% VDD and 1.31% VSS.
R10   The queue write address passed a pointer  medium    A queue address and entry register at     Scheduler bench figure                          CI bench; signoff_third
      mux and the read address came from the              edge 4, and the bypass into the output    ``stripe_latency_cycles``, 6. A report of
      dispatcher, so neither came from a                  register at edge 5.                       every path ending at a macro's address, data
      register.                                                                                     or enable pin on the final layouts: each from
                                                                                                    a register through the collar mux, worst slack
                                                                                                    +320.4 ps.
R11   Choosing P for a cell count could add     medium    P is set between 4 and 6 among the        Syntheses of the channel at P = 4, 5 and 6      synth_first; CI bench
      logic only to reach a size.                         values whose decode stage keeps 10% of    with cells per unit. Top bench run
                                                          the codeword time. P = 3 is excluded.     ``test=workload`` with 24 errors in every
                                                                                                    codeword (1,391 MB/s at P = 6).
====  ========================================  ========  ========================================  ==============================================  ======================

Three further points were noted without being counted as faults: the flow
must leave ``test_mode`` and ``scan_en`` free so that shift paths get hold
repair, the logical space is smaller than the flash so that firmware can move
stripe blocks at erase, and cell area may exceed the estimate, so the first
synthesis sets the tile sizes.

2. Second review
================

The findings of the second review are listed below. Each held for the plan as
it then stood.

====  ========================================  ========  ========================================  ==============================================  ======================
Id    Failing case                              Severity  Fix                                       Covered by                                      Where it ran
====  ========================================  ========  ========================================  ==============================================  ======================
S1    One die that never becomes ready after a  high      Every busy wait has the limit             Top bench run ``test=remap`` (stuck die,        CI bench; sign-off
      core reset stops start-up, and with it              ``T_LIMIT``. A die past it is marked      masked die). Scheduler bench runs               gatesim
      all 32 dies. A die stuck busy in a                  dead and its commands fail in order.      ``test=startup`` and ``test=random``.           (signoff_third)
      session stops its lane.                             ``DIE_MASK`` leaves dies out of
                                                          start-up.
S2    The bypass sends page 9 on idle die 1     high      A data move bypasses or leaves a queue    Scheduler bench run ``test=order`` (page 8 on   CI bench; sign-off
      ahead of page 8 on busy die 0, so the               only as the oldest data move of its       busy die 0, page 9 on idle die 1). Protocol     gatesim
      channel programs page 8's data at page              lane.                                     model ``mmc_pipeline``.                         (signoff_third); make
      9's address.                                                                                                                                  model
S3    A read byte left in the PHY by a core     high      ``phyN_flush`` is 1 during a core reset,  Top bench run ``test=r4_core_reset`` with a     CI bench; sign-off
      reset is taken as the first status after            and the PHY discards its pending beats    byte pending. Channel bench run                 gatesim
      it, and every later byte is one position            and bytes.                                ``test=reset``.                                 (signoff_third)
      late.
S4    Reset assertion gates handshake outputs   medium    Two plain registers after the             Top bench run ``test=r5_resets`` (reset at      CI bench; sign-off
      between clock edges, and reaches                    synchronizer, so the ports and the logic  several offsets within a cycle).                gatesim
      synchronous resets at an uncontrolled               take the reset on one edge.                                                               (signoff_third)
      time.
S5    A remap field with valid 0 has no         medium    An ordered drop command. Record frees     Top bench run ``test=remap``. Channel bench     CI bench; sign-off
      defined outcome, so a channel can shift             the half and reports, playback gives      run ``test=drop``. Scheduler bench run          gatesim
      by one page or hang.                                zero sectors with ``tuser``, erase        ``test=unmapped``.                              (signoff_third)
                                                          reports.
S6    A core reset clears everything that       medium    The session length and the oldest         Top bench run ``test=r4_core_reset``.           CI bench; sign-off
      identifies the lost pages and the length            incomplete and newest issued pages are                                                    gatesim
      of the session.                                     kept in registers that only a reset of                                                    (signoff_third)
                                                          both domains clears.
====  ========================================  ========  ========================================  ==============================================  ======================

3. Hazards of the 1 GHz speed grade
===================================

The 1 GHz speed grade (specification, section 8.5) keeps the design and its
floorplan and shortens the core period by 10%. The hazards below are its
own; each is covered by a run of the grade. "grade_1ghz" and "release_1_2"
are run records in ``runs/``.

====  ========================================  ========  ========================================  ==============================================  ======================
Id    Failing case                              Severity  Fix                                       Covered by                                      Where it ran
====  ========================================  ========  ========================================  ==============================================  ======================
G1    Faster data paths with the 900 MHz clock  high      The trees stay LVT with the 900 MHz       The flat-timing script on the grade's final     release_1_2
      trees miss hold at FF across the levels,            plan; hold is repaired at FF with LVT     layouts, every mode at SS and FF, with
      or a faster tree breaks the 595 ps                  and RVT cells at the flow's 10 ps         insertion against 595 ps and skew against
      insertion cap.                                      margin; SLVT only by named swaps with     100 ps; sign-off's slack and clocks checks of
                                                          their hold kept.                          each level.
G2    A partition's port budgets, set from      high      Level and PHY budgets are absolute and    Sign-off's slack, constrained and levels        grade_1ghz;
      wire and skew, leave too little of the              stay; test budgets follow the period      checks of the grade's top on the grade's        release_1_2
      1.000 ns cycle inside the tile, or the              (820 ps); the scan inputs take a least    partition views, and flat timing over all
      top cannot meet them.                               delay of 30 ps that the top's shortest    levels.
                                                          path gives.
G3    The grade's power at 1 GHz raises static  medium    Same grid and bump sources as the 900     Sign-off's power and ir checks of each level    release_1_2
      IR drop past 0.3% in a partition or 2.2%            MHz top; power from the benches run at    of the grade, from its benches at
      at the top.                                         ``period_ns=1.0``.                        ``period_ns=1.0``.
G4    At-speed BIST through the SRAM collars    medium    The collars' paths are timed in the       Sign-off's slack check in mode ``bist`` at      release_1_2
      misses 1 GHz, so a BIST pass at speed               ``bist`` mode at 1.000 ns like the        1.000 ns; the BIST runs on all 24 macros of
      proves nothing or fails in silicon.                 functional paths.                         the grade's final netlists; the macro-pin
                                                                                                    report in ``bist`` mode.
====  ========================================  ========  ========================================  ==============================================  ======================

4. Hazards of spare cells and metal-only changes
================================================

Release 1.3 adds spare-cell clusters at every level (specification, section
8.6), and release 1.4 makes a fix on the top's routed database in metal
alone (interface specification, section 2.6). The hazards below are those of
the spares and of such a change. "release_1_3", "spares_1_3",
"queue_pop_eco" and "release_1_4" are run records in ``runs/``.

====  ========================================  ========  ========================================  ==============================================  ======================
Id    Failing case                              Severity  Fix                                       Covered by                                      Where it ran
====  ========================================  ========  ========================================  ==============================================  ======================
H1    A spare flip-flop stops the tree          high      Spare flip-flops are left free and        Sign-off's clocks check of each level and the   spares_1_3;
      builder, or one that joins the tree                 clocked by their cluster's low tie, so    flat-timing script on the final layouts of      release_1_3;
      later breaks the 595 ps insertion cap               they are no sink; a change connects one   releases 1.3 and 1.4 (insertion against 595     queue_pop_eco;
      or the 100 ps skew.                                 to a leaf net of the registers it works   ps, skew against 100 ps); release 1.4 joins     release_1_4
                                                          with, behind the same clock gate, and     ``spare_01_dff`` to the leaf of
                                                          its sign-off judges the tree with the     ``u_regs.select[8]``, with insertion 496.0 ps
                                                          new sink.                                 and skew 75.5 ps after it.
H2    Hold of a changed path cannot be mended   high      The change plans its hold slack at FF     The change's own sign-off (slack at FF in       queue_pop_eco;
      by new buffers, since no cell may be                from its synthesized cone before its      every mode) and flat timing over all levels;    release_1_4
      added.                                              first run; a spare buffer or inverter     in release 1.4 the changed paths hold by
                                                          pair, or a longer route, mends a miss.    +58.45 ps or more, so none was needed.
H3    A spare input floats, or a tie cell       medium    Every input is on its own cluster's tie   The floorplan and scan-target check on each     spares_1_3;
      serves cells outside its cluster, so a              net (high for the reset and set pins,     final layout (every tie, every input and free   release_1_3
      change in one cluster upsets another.               low for the rest); outputs are left       output); sign-off's structure check (no
                                                          unconnected.                              undriven net).
H4    Spares read as unread logic or constant   medium    Spares carry no logic function: their     Sign-off's structure, equiv and rtl checks of   release_1_3
      outputs, or extra registers, and make               outputs drive nothing and their           each level of release 1.3.
      the structure or equivalence checks                 flip-flops have a constant clock.
      fail, or hide a real fault.
H5    A spare flip-flop enters a scan chain,    medium    Spares are created after the chains are   The floorplan and scan-target check (no spare   spares_1_3;
      or a chain loses a flip-flop.                       stitched, and are plain flip-flops        in a chain, every scan flip-flop in one); the   release_1_3
                                                          without a scan twin.                      scan shift script through every chain of the
                                                                                                    final netlists.
H6    Repair or legalization removes, sizes     medium    Logic spares and ties are dont_touch;     The floorplan and scan-target check's spare     spares_1_3;
      or moves spares, so the plan's reach is             every spare is fixed (FIRM) after the     count and reach on each final layout.           release_1_3
      lost.                                               placement step.
H7    A metal-only change moves, resizes or     high      The change edits connections and wires    Sign-off's frozen check with ``base_layers``    queue_pop_eco;
      adds a cell, or changes fill.                       on the routed database alone.             kept, against the release 1.3 DEF, and its      release_1_4
                                                                                                    goals of 0 cells added, removed, moved and
                                                                                                    resized; the ECO script's own count of cells.
====  ========================================  ========  ========================================  ==============================================  ======================

5. Review of the power change
=============================

Release 1.5 gates the clocks of the 20 256x64 macros and of the page
buffer's input registers (specification, section 9.2). The change alters the
clock architecture, so the plan was reviewed again by reading, with only the
requirements, the specification and the power plan, before its layout was
judged. The cases worked were a gate's enable arriving late in the cycle, a
read in the first cycle after a gated stretch, at-speed BIST through gated
macros, scan shift and capture with ``test_mode``, each reset alone in
mid-traffic, insertion, skew and hold at the macro pins, equivalence and the
spares, and the power figures themselves. Those cases showed no fault beyond
the findings below, which were fixed in the plan before its sign-off runs.
"low_power" and "power_breakdown" are run records in ``runs/``.

====  ========================================  ========  ========================================  ==============================================  ======================
Id    Failing case                              Severity  Fix                                       Covered by                                      Where it ran
====  ========================================  ========  ========================================  ==============================================  ======================
C1    The plan does not say how the change is   medium    Specification 9.2.4 states that the       The release 1.5 bench (that of release 1.4,     CI bench; low_power
      built. The spare clusters hold no clock             patch applies to the release 1.4 RTL      with ``test=fail_queue``) on its RTL, and the
      gate, so a metal-only change cannot make            (the frozen RTL with the patches of       sign-off of every level of ``GRADE=1ghz_lp``
      it, and a patch on the frozen RTL alone             releases 1.1 and 1.4) and that every      with its gatesim runs; the floorplan and
      would lose the release 1.4 pop fix.                 level is built again as                   
                                                          ``GRADE=1ghz_lp`` with spares.            scan-target check with the spares.
C2    The page buffer's second gate drives 72   low       The lead is stated as the gate and its    Sign-off's slack and clock-gating checks in     low_power
      register clock pins, so its clock pin               subtree; the tree builder buffers the     every mode, its electrical check, and the
      leads its loads by buffers as well as               subtree.                                  flat-timing script (insertion against 595 ps,
      the gate, more than the 30 ps stated.                                                         skew against 100 ps).
C3    "The term that sets ce" could be read     low       The enable is defined as the D input of   The channel and top bench runs on the RTL and   CI bench; low_power
      as the first grant of a burst alone, so             the slot's ``ce`` register in every       on the final netlists (record and playback
      a 128-word sector would repeat its first            cycle, the OR of its four grants.         with data compare).
      address and data.
C4    The reset case names a channel or         low       Reworded to the core reset; the APB       The bench's reset runs (``test=reset``,         CI bench; low_power
      scheduler reset, which section 4.2 does             reset reaches no gate; the BIST enable    ``r4_core_reset``, ``r5_resets``) on RTL and
      not define, and leaves the APB reset and            registers are stated to reset             final netlists; the four-state reset script
      the BIST enable registers unsaid.                   synchronously.                            on the final netlists.
C5    The breakdown's SRAM row holds leakage    low       Leakage split into its own row, the       Sign-off's power check on every level, summed   power_breakdown;
      with the clock pins, and the plan gives             expected 1.5 figures given per level      by ``flow/power/breakdown.py``.                 low_power
      no expected figure after the change, nor            beside the workloads they come from.
      the workloads.
C6    No test shows that a gate closes: a gate  low       Each macro's clock-pin power is read      Sign-off's power check of each level, with      low_power
      stuck open passes the bench, BIST and               one instance at a time in the sign-off    each macro's figure from its
      scan, and one open gate in the                      power run; a gate that stayed open        ``power/instances.tsv``.
      scheduler would miss its goal.                      would show its full 2.69 mW.
====  ========================================  ========  ========================================  ==============================================  ======================

Every covering run of the rows above but the bench of CI was repeated in the
release run from a clean checkout (record ``release_1_5``): the sign-off of
every level with its gate-level runs and power, flat timing, the four-state
reset check, and the floorplan and scan-target check.

6. Faults found after release 1.5
=================================

Three faults were found in release 1.5 that release 1.0 already had, so the
reviews above did not catch them. Release 1.6 mends them (interface
specification, sections 3.1 and 5, and integration notes, section 5.2).
"faults_1_6" and "release_1_6" are run records in ``runs/``.

====  ========================================  ========  ========================================  ==============================================  ======================
Id    Failing case                              Severity  Fix                                       Covered by                                      Where it ran
====  ========================================  ========  ========================================  ==============================================  ======================
F1    An APB access acknowledged just before    high      The register handshake is kept through a  Top bench run ``test=resets``, a sweep of the   CI bench;
      a core reset is taken again after the               core reset and cleared only at            reset's fall across TABLE_DATA, IRQ_ENABLE      faults_1_6;
      release, on the reset values, or its                power-up; an access not yet carried out   and EVENTS accesses against the outcome         release_1_6
      read word changes while the APB side                waits for the release (interface          bounds of section 3.1; fails on release 1.5.
      captures it; a TABLE_DATA write then                specification, section 3.1).
      stands at two fields.
F2    Array reads near seven page transfers     high      A read's data move waits while another    Top bench run ``test=long_busy`` (16 stripe     CI bench;
      hold playback under 1,200 MB/s, since a             is in the channel or an idle die has an   pages, 88 us programs and array reads, both     faults_1_6;
      freed die's read array waits behind                 array command to send (partition          rates against 1,200 MB/s); fails on release     release_1_6
      other dies' data moves in the channel's             interface specification, section 3.5).    1.5 at 1,020 MB/s.
      queue.
F3    Case analysis on ``bist_mode`` leaves     medium    The func and bist SDC leave               The flat-timing script, which fails when an     faults_1_6;
      its path to its register untimed in                 ``bist_mode`` free; the shift SDC keeps   input that a mode leaves free has no timed      release_1_6
      every sign-off mode.                                its case analysis.                        path, and sign-off's timing of the top in
                                                                                                    func and bist.
====  ========================================  ========  ========================================  ==============================================  ======================
