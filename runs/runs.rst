=================
Antvireo-MMC runs
=================

Each run that decided something has a record in this folder, named in the
last column. WNS and TNS are setup figures at the slow corner. Hold, overflow
and DRC are "none" where the stage reached does not give them yet. The
pictures in ``pictures/`` are made from the DEFs of every level: the placed
ones by ``make pictures``, the routed ones by ``make pictures-final``, and
the README's picture of the routed top by ``make picture-readme``.

=============  ==========  ==============  ======================  ==========  ========  ============  =====  ==========================  ==============
Run            Level       Stage reached   WNS                     TNS         Hold      Overflow      DRC    Area or figure              Record
=============  ==========  ==============  ======================  ==========  ========  ============  =====  ==========================  ==============
synth P=4      mmc_chan    synthesis       +2 ps (estimate)        none        none      none          none   2,549 um2 cells             synth_first
synth P=6      each level  synthesis       +2 to +8 ps (estimate)  none        none      none          none   chan 2,808, sched 2,814,    synth_first
                                                                                                              top 2,051 um2 cells
top place 1    mmc_top     placement       -376 ps                 not read    none      none          none   die 582 x 129 um            place_first
top place 2    mmc_top     placement       -25 ps                  not read    none      none          none   die 582 x 129 um            place_first
top groute 1   mmc_top     global route    not read                not read    none      1,515 gcells  none   strip 16.2 um               place_first
top groute 2   mmc_top     global route    not read                not read    none      83 gcells     none   strip 20.52 um              place_first
place 840f5c2  mmc_chan    placement       +95.4 ps                0           none      none          none   10,749 um2 die              place_first
place 840f5c2  mmc_sched   placement       +100.0 ps               0           none      none          none   11,780 um2 die              place_first
place 840f5c2  mmc_top     placement       +90.1 ps                0           none      none          none   74,841 um2 die              place_first
IR 1 to 4      mmc_top     floorplan grid  none                    none        none      none          none   VDD 2.50% to 1.24%          ir_estimate
route 1        mmc_chan    GDS             +68.6 ps                0           +8.3 ps   0             0      latency 219.0 ps, missed    route_first
route 1        mmc_top     GDS             -260.8 ps               -13,537 ps  +8.9 ps   100 tracks    0      top registers 493.2 ps      route_first
SRAM pins off  mmc_chan    global route    not read                0           +10 ps    0             none   1,379 hold buffers          route_first
SRAM pins on   mmc_chan    global route    not read                0           +10 ps    0             none   998 hold buffers            route_first
route final    mmc_chan    GDS             +62.3 ps                0           +3.1 ps   1 track       0      6,186 um2 cells, 60%        route_first
route final    mmc_sched   GDS             +49.4 ps                0           +6.9 ps   3 tracks      0      6,568 um2 cells, 58%        route_first
route final    mmc_top     GDS             -96.8 ps                -6,531 ps   +9.8 ps   213 tracks    0      58,344 um2 with tiles       route_first
flat final     all levels  flat timing     -1068.9 ps              -19,292 ps  +9.1 ps   none          none   insertion 496.6, skew 72.2  route_first
signoff        mmc_chan    sign-off        +15.1 ps                0           +2.9 ps   1 track       0      IR 0.41% against 0.3%       signoff_first
signoff        mmc_sched   sign-off        +26.3 ps                0           +6.2 ps   3 tracks      0      IR 1.05% against 0.3%       signoff_first
IR grids       partitions  IR analysis     none                    none        none      none          none   sched 0.29% to 0.16%        ir_partition
route second   mmc_chan    GDS             +29.3 ps                0           +8.9 ps   16 tracks     0      6,222 um2 cells, 60%        route_second
route second   mmc_sched   GDS             +42.0 ps                0           +1.3 ps   3 tracks      0      6,560 um2 cells, 58%        route_second
top 0.55       mmc_top     GDS             -68.7 ps                -395 ps     +8.9 ps   4,209 tracks  0      placement density 0.55      route_second
top 0.40       mmc_top     global route    not read                not read    none      354 tracks    none   placement density 0.40      route_second
top 0.30       mmc_top     GDS             +14.6 ps                0           +5.9 ps   67 tracks     0      placement density 0.30      route_second
top margin     mmc_top     GDS             -176.8 ps               -4,733 ps   +10.9 ps  110 tracks    0      setup margin 25 ps          route_second
top LVT pads   mmc_top     GDS             -7.1 ps                 -7 ps       +10.0 ps  458 tracks    0      tiles 490.4 to 497.9 ps     route_second
route final    mmc_top     GDS             +35.2 ps                0           +8.3 ps   100 tracks    0      58,589 um2 with tiles       route_second
flat final     all levels  flat timing     +38.0 ps                0           +8.3 ps   none          none   insertion 495.3, skew 77.5  route_second
signoff 2      mmc_chan    sign-off        +27.8 ps                0           +8.1 ps   16 tracks     0      SIGNOFF PASS                signoff_second
signoff 2      mmc_sched   sign-off        +42.1 ps                0           +5.4 ps   3 tracks      0      SIGNOFF PASS                signoff_second
signoff 2      mmc_top     sign-off        +14.1 ps                0           +8.0 ps   100 tracks    2,965  SIGNOFF OPEN                signoff_second
bist, scan     all levels  final netlist   none                    none        none      none          none   BIST 5,135 cycles           bist_scan
cells A        mmc_top     global route    +0.8 ps                 0           +12.6 ps  147 tracks    none   26,176 own cells            top_cells
cells B        mmc_top     global route    -10.3 ps                -34.7 ps    +10.9 ps  113 tracks    none   17,765, edge repair off     top_cells
cells C to G   mmc_top     global route    +84.8 to +104.0 ps      0           +10.0 ps  19 to 273     none   17,796 to 15,528 cells      top_cells
cells H        mmc_top     global route    +93.1 and +98.8 ps      0           +10.0 ps  31 and 51     none   15,329 and 15,053 cells     top_cells
third 1        mmc_top     GDS             +90.9 ps (ECO)          0           +9.3 ps   113 tracks    0      17,765 own cells            route_third
third 2        mmc_top     GDS             +38.0 ps (ECO)          0           +10.4 ps  73 tracks     0      16,239 own cells            route_third
third 3        mmc_top     GDS             +1.6 to +45.0 ps (ECO)  0           +0.5 to   31 to 100     0      15,668 to 15,921 cells      route_third
                                                                               +10.5 ps
signoff 3a     all levels  sign-off        +27.5 ps (top)          0           +1.8 ps   100 tracks    2,792  record failed, 4bc6c8b      signoff_third
signoff 3b     mmc_chan    sign-off        +31.1 ps                0           +6.9 ps   12 tracks     0      SIGNOFF PASS                signoff_third
signoff 3b     mmc_sched   sign-off        +48.8 ps                0           +6.9 ps   1 track       0      SIGNOFF PASS                signoff_third
signoff 3b     mmc_top     sign-off        +27.5 ps                0           +1.8 ps   100 tracks    2,792  SIGNOFF OPEN                signoff_third
flat 3         all levels  flat timing     +41.8 ps                0           +0.05 ps  none          none   insertion 492.5, skew 78.0  signoff_third
ECO 1          mmc_top     ECO, GDS        +24.9 ps (ECO)          0           +0.44 ps  none          0      29 cells, repair needed     fail_count_eco
ECO 2 to 5     mmc_top     ECO, GDS        +43.3 to +44.9 ps       0           +0.3 to   none          0      30 cells, slew repair       fail_count_eco
                                           (ECO)                               +0.45 ps                       (run 4 dropped)
ECO 6          mmc_top     ECO, GDS        +43.8 ps (ECO)          0           +0.45 ps  none          0      32 cells, 87 nets           fail_count_eco
ECO 8          mmc_top     ECO, GDS        +43.7 ps (ECO)          0           +0.38 ps  none          0      32 cells, 68 nets           fail_count_eco
ECO 8 flat     all levels  flat timing     +41.83 ps               0           -0.04 ps  none          none   one top hold endpoint       fail_count_eco
ECO 8 swap     all levels  flat timing     +41.83 ps               0           +0.38 ps  none          none   one LVT to RVT swap         fail_count_eco
release 1.1    mmc_top     sign-off        +28.2 ps                0           +1.6 ps   100 tracks    2,792  ECO's top OPEN, 59d9182     release_1_1
release 1.1    all levels  flat timing     +41.83 ps               0           +0.38 ps  none          none   insertion 492.5, skew 78.0  release_1_1
1GHz P1        mmc_chan    ECO stage       -17.25 ps (ECO)         not read    +2.16 ps  none          none   900 MHz flow at 1000 ps     grade_1ghz
1GHz P1        mmc_sched   ECO stage       +4.75 ps (ECO)          not read    -1.63 ps  none          none   after the ECO's repair      grade_1ghz
1GHz P2        mmc_chan    ECO stage       +0.66 ps (ECO)          not read    -7.48 ps  none          none   repair price 10             grade_1ghz
1GHz P3        mmc_chan    ECO stage       +23.19 ps (ECO)         0           +7.97 ps  3 tracks      0      scan-in least delay 30 ps   grade_1ghz
1GHz P3        mmc_sched   ECO stage       +24.14 ps (ECO)         0           +5.15 ps  0             0      scan-in least delay 30 ps   grade_1ghz
1GHz T1        mmc_top     ECO stage       +11.48 ps (ECO)         0           +4.47 ps  217 tracks    0      price 10 at the top         grade_1ghz
1GHz T2        mmc_top     ECO stage       +23.78 ps (ECO)         0           +5.69 ps  110 tracks    0      default price at the top    grade_1ghz
1GHz T3        mmc_top     ECO stage       +36.36 ps (ECO)         0           +7.47 ps  75 tracks     0      top density 0.27            grade_1ghz
1GHz T3        all levels  flat timing     +44.81 ps               0           +5.34 ps  none          none   insertion 489.0, skew 68.8  grade_1ghz
release 1.2    mmc_top     sign-off        +56.7 ps                0           +7.0 ps   75 tracks     2,370  grade top OPEN, 1cddc44     release_1_2
release 1.2    mmc_chan    sign-off        +23.9 ps                0           +7.3 ps   3 tracks      0      PASS                        release_1_2
release 1.2    mmc_sched   sign-off        +25.2 ps                0           +5.7 ps   0             0      PASS                        release_1_2
bus old 1GHz   mmc_top     RTL bench       none                    none        none      none          none   bus 370.4 MB/s, failed      flash_pacing
bus 900 MHz    mmc_top     RTL bench       none                    none        none      none          none   1,423 and 1,392 MB/s        flash_pacing
bus 1 GHz      mmc_top     RTL bench       none                    none        none      none          none   1,427 and 1,394 MB/s        flash_pacing
spares S1      mmc_chan    ECO stage       +17.94 ps (ECO)         0           +8.32 ps  2 tracks      0      286 spares, reach 16.1 um   spares_1_3
spares S1      mmc_sched   ECO stage       +25.10 ps (ECO)         0           +4.91 ps  1 track       0      325 spares, reach 15.8 um   spares_1_3
spares S1      mmc_top     ECO stage       +34.66 ps (ECO)         0           +0.95 ps  71 tracks     0      234 spares, reach 21.4 um   spares_1_3
spares S1      all levels  flat timing     +43.19 ps               0           +5.26 ps  none          none   insertion 496.0, skew 75.5  spares_1_3
SRAM LEFs      mmc_top     sign-off drc    none                    none        none      none          2,436  kit SRAM LEFs: unchanged    spares_1_3
queue_pop E1   mmc_top     ECO stage       -27.09 ps (ECO)         -109.4 ps   +0.95 ps  71 tracks     0      11 nets, pop via AOI21      queue_pop_eco
queue_pop E2   mmc_top     ECO stage       -103.48 ps (ECO)        -1,801 ps   +0.95 ps  71 tracks     0      12 nets, select from BUFx2  queue_pop_eco
queue_pop E3   mmc_top     ECO stage       +13.02 ps (ECO)         0           +0.95 ps  71 tracks     0      14 nets, six spares         queue_pop_eco
queue_pop E3   all levels  flat timing     +13.02 ps               0           +4.57 ps  none          none   insertion 496.0, skew 75.5  queue_pop_eco
power 1.4      each level  sign-off power  none                    none        none      none          none   33.73, 41.99, 3.93 mW       power_breakdown
estimate CTS   chan+sched  clock tree      none                    none        none      none          none   1.5: 6.42 and 9.29 mW       power_breakdown
lp L1          mmc_chan    ECO stage       -17.5 ps (flow)         -126.6 ps   +7.8 ps   5 tracks      0      22.41 mW at sign-off        low_power
lp L1          mmc_sched   ECO stage       -21.4 ps (flow)         -108.1 ps   +3.0 ps   0             0      31.20 mW at sign-off        low_power
lp L1          mmc_top     final           +3.4 ps (flow)          0           +5.8 ps   347 tracks    0      u_chan3 491.7 ps, failed    low_power
lp L2          mmc_top     ECO stage       +26.6 ps (flow)         0           +5.8 ps   126 tracks    0      density 0.25, aligned       low_power
lp L2          all levels  flat timing     +31.09 ps               0           +3.91 ps  none          none   insertion 492.4, skew 68.3  low_power
release 1.5    mmc_chan    sign-off        +20.2 ps                0           +6.7 ps   5 tracks      0      22.41 mW, goal 27.0         release_1_5
release 1.5    mmc_sched   sign-off        +21.9 ps                0           +3.5 ps   0             0      31.20 mW, goal 33.6         release_1_5
release 1.5    mmc_top     sign-off        +27.7 ps                0           +5.3 ps   126 tracks    2,362  124.93 mW, goal 144.6       release_1_5
fix W1         mmc_sched   timing          +21.1 ps                0           +6.2 ps   4 tracks      none   read pacing, 1 GHz met      faults_1_6
fix W1         mmc_top     timing          +28.7 ps                0           +7.1 ps   108 tracks    none   bist_mode +250.4 ps SS      faults_1_6
release 1.6    mmc_chan    sign-off        +20.2 ps                0           +6.7 ps   5 tracks      0      22.41 mW, goal 27.0         release_1_6
release 1.6    mmc_sched   sign-off        +21.1 ps                0           +6.2 ps   4 tracks      0      31.06 mW, goal 33.6         release_1_6
release 1.6    mmc_top     sign-off        +28.7 ps                0           +7.1 ps   108 tracks    2,510  124.77 mW, goal 144.6       release_1_6
release 1.6    all levels  flat timing     +33.34 ps               0           +7.67 ps  none          none   insertion 499.3, skew 78.6  release_1_6
CI 5c2eca5     mmc_chan    placement       -9.7 ps (estimate)      -9.7 ps     none      none          none   check FAIL, 44 spare pins   head_1_6
CI 0ae4817     mmc_chan    placement       -9.7 ps (estimate)      -9.7 ps     none      none          none   check PASS, 44 spare pins   head_1_6
CI 0ae4817     mmc_sched   placement       -7.0 ps (estimate)      -18.2 ps    none      none          none   check PASS, 50 spare pins   head_1_6
CI 0ae4817     mmc_top     placement       -100.3 ps (estimate)    -857.7 ps   none      none          none   check PASS, 36 spare pins   head_1_6
head 2511270   mmc_chan    sign-off        +20.2 ps                0           +6.7 ps   5 tracks      0      as release 1.6, PASS        head_1_6
head 2511270   mmc_sched   sign-off        +21.1 ps                0           +6.2 ps   4 tracks      0      as release 1.6, PASS        head_1_6
head 2511270   mmc_top     sign-off        +28.7 ps                0           +7.1 ps   108 tracks    2,510  as release 1.6, OPEN        head_1_6
=============  ==========  ==============  ======================  ==========  ========  ============  =====  ==========================  ==============

The records are listed below.

=================  ==============================================================
Record             Content
=================  ==============================================================
synth_first        first syntheses, cells per unit, choice of the codec's ``P``
place_first        placement of every level, worst paths, fixes of the top
ir_estimate        static drop of the floorplanned top, choice of the straps
                   (superseded by signoff_second and ir_partition)
route_first        clock trees, routing and GDS of every level, flat timing
                   (superseded by route_second)
mutants_first      first mutant runs of the three benches and their survivors
                   (the scheduler's superseded by signoff_second)
flat_timing        flat timing across both levels, placed and routed (figures
                   superseded by route_second)
macro_pins         every path ending at a macro's address, data or enable pin
                   (figures superseded by route_second)
signoff_first      whole sign-off runs of the two partitions (superseded by
                   signoff_second)
ir_partition       the partitions' own IR drop, its diagnosis and fix
route_second       second pass of every level to GDS, the top's congestion,
                   flat timing and the own scripts on the final layouts
                   (figures superseded by route_third)
signoff_second     whole sign-off runs of every level on the second pass
                   (superseded by signoff_third)
bist_scan          memory BIST on the RTL and every level's final netlist, scan
                   shift through every chain of the final netlists
model_second       the two protocol models run against the frozen specification
top_cells          the top's own cells by purpose, stage and path, their causes,
                   and trials of the fixes to global route
mutants_second     every mutant survivor, the scheduler runs that catch three,
                   the arguments for the rest, and the CI time
eco_stage          the flow's last stage, repair on the routed database in every
                   mode, what it found on the final layouts and the repairs seen
route_third        third pass: the top's repair cells at their causes, the
                   attempts at the top's global-route overflow, final figures
signoff_third      the two ``make signoff`` runs of the third pass, renewed
                   record figures, the own scripts on the final layouts
release_1_0        the release run from a clean checkout: sign-off, hand-off
                   views and the release bars
fail_count_eco     release 1.1 ECO on the routed top: plan, eight runs, sites,
                   frozen figures, slack at the changed bits, equivalence
fail_count_bench   the release 1.1 bench: checks in every run, the
                   ``fail_count`` run, its timed reads, time, mutants
release_1_1        the release 1.1 run from a clean checkout: sign-off of
                   both releases, hand-off views and the ECO's release bars
grade_1ghz         the 1 GHz speed grade: synthesis, three partition runs, three
                   top runs, the causes and the fixes, flat timing
release_1_2        the release 1.2 run from a clean checkout: sign-off of all
                   three releases, hand-off views, the grade's release bars,
                   and the table of the two grades per level
flash_pacing       the flash model's bus and busy times in ns, its bus rate
                   check seen to fail on the old pacing, record and playback
                   of both grades before and after
spares_1_3         the spare cells of release 1.3 on every level: plan against
                   placement, the spare check seen to fail, timing and routing
                   against release 1.2, the SRAM LEF trial of the top's drc
release_1_3        the release 1.3 run from a clean checkout: sign-off of both
                   1 GHz releases, hand-off views with the spare lists, the
                   release bars, and the table of releases 1.2 and 1.3 per level
queue_pop_eco      release 1.4, the FAIL_QUEUE pop in metal alone: choice of the
                   change, plan, three runs, frozen figures, timing
release_1_4        the release 1.4 run from a clean checkout: sign-off of the
                   three 1 GHz releases, hand-off views of 1.3 and 1.4, the
                   release bars of 1.4, and the table of the two tops
power_breakdown    power of release 1.4 by unit, cell kind and Vt, the macro
                   enables' duty, and the estimate before routing
low_power          release 1.5: function, power before routing, the layout
                   runs of the partitions and the two tops, sign-off of every
                   level and the project's scripts on the working build
release_1_5        the release 1.5 run from a clean checkout: sign-off of
                   releases 1.3 to 1.5, hand-off views of 1.5, its release
                   bars, CI alone, and the table of releases 1.4 and 1.5
faults_1_6         release 1.6: the three faults of releases 1.0 to 1.5, their
                   causes and mends, the bench runs before and after, and
                   the weaknesses found on the way
release_1_6        the release 1.6 run from a clean checkout: sign-off, hand-off
                   views, release bars, CI alone, and the table of releases
                   1.5 and 1.6 per level
head_1_6           the head builds, checks and hands off release 1.6 alone: CI,
                   the placed check with spares, the mutant survivors of
                   release 1.6, and sign-off and hand-off at the head
=================  ==============================================================
