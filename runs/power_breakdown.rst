==================================
Power breakdown of release 1.4
==================================

Release 1.5 must take release 1.4's function with 20% less power at TT on
the same workloads. Before its plan (specification, section 9.2) was
written, sign-off's power check was run alone on the routed partitions of
release 1.3, which release 1.4 keeps, and on the release 1.4 top, and each
run's ``power/instances.tsv`` was summed by unit, cell kind and threshold
voltage with ``flow/power/breakdown.py``.

1. Runs
=======

The runs below took the configurations of releases 1.3 and 1.4 with
``--only power``, each into a scratch folder of its own, on a build of
commit 502f4d2. Their figures equal the release runs' in runs/signoff.csv.

==================  ===========================  ==========  ==================================
Level               Configuration                power_mw    Workload
==================  ===========================  ==========  ==================================
channel             mmc_chan_1ghz_spares         33.727      ``test=random``, seed 2, PHY
                                                             always ready, 82,911 ns
scheduler           mmc_sched_1ghz_spares        41.989      ``test=random``, seed 1
top, own cells      mmc_top_1ghz_queue_pop       3.928       ``test=workload``
==================  ===========================  ==========  ==================================

The top's own run had no partition runs beside it, so its figure is its own
cells alone. In the release run it adds the partitions' own figures:
3.93 + 4 x 33.73 + 41.99 = 180.8 mW.

2. Breakdown
============

The sums by cell kind are listed below in mW. The assumed macro power
(``power.macro_mw``, 4 mW per 256x64 and 1.5 mW per 64x28) is outside
``instances.tsv`` and is listed on its own row.

===========================  =========  =========  =========
Part                         Channel    Scheduler  Top
===========================  =========  =========  =========
Assumed macro power          16.000     22.000     none
SRAM macros (Liberty)        11.287     11.837     none
Registers                    3.564      5.463      2.009
Clock tree buffers           1.391      2.441      1.732
Logic and buffers            1.458      0.245      0.168
Clock gates                  0.027      0.001      0.019
Total                        33.727     41.989     3.928
===========================  =========  =========  =========

Each page-buffer macro takes 2.82 mW, of which 2.69 mW is internal power at
its clock pin and 0.13 mW leakage, and each remap macro the same. Each
gated queue macro takes 0.14 mW, of which 0.011 mW at its clock pin. The enables' duty in the workloads' activity
(``ce_in`` of each macro) is 3.4%, 3.4%, 1.9% and 1.9% in the page buffer
and 0.28% in each remap macro, against 0.41% in each queue macro. Leakage of
the standard cells is 5.3 uW in a channel (LVT 2.3, RVT 3.0) and 4.9 uW in
the scheduler (LVT 1.9, RVT 3.0), nothing against the macros' 0.52 and 1.03 mW.

By unit, the channel's page buffer (``u_buffer``) takes 12.18 mW, of which
0.89 mW are its registers, and the decoder 1.67 mW. In the scheduler each
lane takes 4.14 mW, nearly all in its remap macro. At the top, the stripe
sequencer's registers take 0.93 mW and the register engine's 0.42 mW.

Registers whose data input changes in fewer than 0.5% of cycles take
1.34 mW in a channel (1,385 registers, 0.74 mW in the decoder and 0.32 mW in
the page buffer) and 5.08 mW in the scheduler (4,367 registers, 1.15 mW in
each lane). That is the bound of measure P3.

3. Estimates before routing
===========================

``make GRADE=G POWER_STAGE=cts power-estimate-LEVEL`` runs the same
workload on a stage's netlist and reads its activity with placement
parasitics at TT (``flow/power/power.mk``). It was run on the clock-tree
stage of release 1.3 and of the first release 1.5 build, so that the
measures were judged before routing. The figures leave out the assumed
macro power.

===========  =================  =================  ==========
Level        Release 1.3, CTS   Release 1.5, CTS   Change
===========  =================  =================  ==========
channel      17.746 mW          6.417 mW           -11.33 mW
scheduler    20.080 mW          9.293 mW           -10.79 mW
===========  =================  =================  ==========

In the channel the macros fall from 11.29 to 0.84 mW (0.52 of it leakage),
the registers from 3.53 to 3.07 mW and the logic from 1.47 to 1.12 mW, since
the record data no longer enter the idle macros' registers. In the scheduler
the macros fall from 11.84 to 1.12 mW. The estimate of release 1.3 at CTS is
within 0.1 mW of its sign-off figure, so the method was kept for the later
runs. The estimates give 22.4 mW for a channel and 31.3 mW for the
scheduler with the assumed macro power, against goals of 27.0 and 33.6 mW.
