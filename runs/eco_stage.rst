==================================================
ECO stage
==================================================

1. Setting
==========

The ECO stage (``flow/hooks/eco.tcl``, ``make eco-LEVEL``, run by ``make
final-LEVEL`` and ``make signoff``) is the flow's last stage. It reads the
final database of a level with the SDC of each mode (``func``, ``bist``,
``shift``), and times each at SS and FF, six scenes, on the final SPEF with
the clock tree propagated. It prints one line per scene with the worst setup
and hold slack, and one with the slew, capacitance and fanout violations.
Where a scene misses its margin (5 ps of setup, 0 ps of hold) or a limit is
broken, it takes the fillers out and runs only the repair of that kind:
``repair_design`` for limits, ``repair_timing -setup`` or ``-hold``. Only new,
resized or moved cells are legalized, with every other cell locked, the
wires of each net whose pins changed are removed and routed again, globally
and in detail, and the route stage's fillers are laid again. The flow's
final report and GDS merge then run on its database as the flow variant
``eco``, and the timing is printed again. Views, the top's GDS merge,
sign-off, flat timing, the simulations and the hand-off take its files.

The setup margin covers the difference between this timer and sign-off's:
on the channel's second-pass layout it read +29.3 ps where sign-off read
+27.8 ps, and hold +4.1 ps where sign-off read +8.1 ps.

2. The stage on the present layouts
===================================

On the layouts of ``make signoff`` at commit ``33bb48e`` the stage found
nothing to fix at any level, and its database is the final one unchanged.
The lines it printed before (and, the same, after) are below, in ps.

=============  ======  ======  ============================  ==========
Level          Mode    Corner  Worst setup                   Worst hold
=============  ======  ======  ============================  ==========
``mmc_chan``   func    SS      +22.9                         +37.4
``mmc_chan``   func    FF      +115.9                        +7.9
``mmc_chan``   bist    SS      +29.4                         +31.3
``mmc_chan``   bist    FF      +125.4                        +7.8
``mmc_chan``   shift   SS      +5362.4                       +31.3
``mmc_chan``   shift   FF      +5448.5                       +7.8
``mmc_chan``   limits  -       slew 0, cap 0, fanout 0       -
``mmc_sched``  func    SS      +49.2                         +21.5
``mmc_sched``  func    FF      +133.6                        +6.4
``mmc_sched``  bist    SS      +48.4                         +22.3
``mmc_sched``  bist    FF      +133.2                        +6.8
``mmc_sched``  shift   SS      +5370.9                       +22.3
``mmc_sched``  shift   FF      +5455.0                       +6.8
``mmc_sched``  limits  -       slew 0, cap 0, fanout 0       -
``mmc_top``    func    SS      +43.9                         +28.9
``mmc_top``    func    FF      +293.7                        +0.5
``mmc_top``    bist    SS      +45.0                         +29.3
``mmc_top``    bist    FF      +293.6                        +0.5
``mmc_top``    shift   SS      +5159.0                       +29.3
``mmc_top``    shift   FF      +5555.5                       +0.5
``mmc_top``    limits  -       slew 0, cap 0, fanout 0       -
=============  ======  ======  ============================  ==========

The reports it read are kept beside its log (``build/LEVEL/eco/before.paths.rpt``
and ``before.limits.rpt``).

3. Repairs seen
===============

The repair path was run twice on real misses.

**Channel, hold margin of 6 ps.** To exercise the path, the stage was run
on the channel's second-pass layout with ``ECO_HOLD_MARGIN=6``, where its
fast-corner hold in ``func`` was +4.1 ps. Hold repair added 173 buffers and
resized 119 cells, the 292 changed cells were legalized with the rest
locked, the wires of 223 nets were removed, and detailed routing went from
7 violations to 0 in three passes; 25,841 fillers were laid again. The run
took 27 s. The margin stays at 0 ps.

**Top, slew at the scan outputs.** In a scratch run of the third pass the
stage found nine slew misses at the top, on the ``scan_out`` buffers of the
top's chains (591 ps at worst against 320 ps), which stood beside each
chain's last flip-flop and drove the wire to the west edge. It changed 214
cells, but could not repair the kept buffers themselves, and the after
report still showed the nine misses. The buffers now stand beside their
ports (record "Third pass", section 2), and the stage found nothing on the
next run.

4. Not run
==========

No functional ECO was made. A later one builds on this stage with its own
sign-off configuration, as the requirements ask.
