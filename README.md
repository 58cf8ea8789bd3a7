# Antvireo-MMC

Antvireo-MMC is the four-channel NAND mass-memory controller of an
Earth-observation recorder chip. It takes payload data on a 64-bit
AXI4-Stream, stripes it over four flash channels one 1 KB sector at a time,
protects each sector with a BCH code that corrects 24 bits, and plays the
stream back in order. A scheduler interleaves program, read and erase over
eight dies per channel by their busy times, through a 1,024-entry bad-block
and spare-die table. The block is built in ASAP7 for a 900 MHz core clock,
with memory BIST and full scan, and in a 1 GHz speed grade of the same
outline (release 1.2), which release 1.3 gives spare cells for metal-only
changes and release 1.4 changes in metal alone. It has three levels: the top `mmc_top`, the
scheduler partition `mmc_sched` and the channel partition `mmc_chan`, which is
placed four times.

![Routed top level: the five tiles with their SRAM macros, the north and south strips and the port groups](runs/pictures/mmc_top_readme.png)

The design is specified in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), the ports between the
levels in [doc/partitions.rst](doc/partitions.rst), and the review findings
with their tests in [doc/design_review.rst](doc/design_review.rst). How the
chip takes the block, with its outline, clock latency, supply, port budgets,
test interface and hand-off files, is described in
[doc/integration.rst](doc/integration.rst).

## Targets and results

The targets of the specification are listed below against the measured
results, with the run record (in `runs/`) that gave each. Every figure comes
from one `make signoff` run on a clean checkout of commit 33bb48e, the
release 1.0 run (record `release_1_0`), unless the record column says
otherwise.

| Target | Limit | Measured | Record |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | mmc_chan PASS, mmc_sched PASS, mmc_top OPEN: every check passes but drc rule M4.W.3, which stands in `signoff/pending` as a `tool:` row; `make check-sram-vias` stands in and passes | signoff_third |
| Setup at SS, 5% OCV, 33 ps uncertainty, 900 MHz | slack 0 | sign-off: +31.1 ps chan, +48.8 ps sched, +27.5 ps top; flat over all levels: +41.8 ps | signoff_third |
| Hold at FF, 8 ps uncertainty | slack 0 | sign-off: +6.9 ps chan, +6.9 ps sched, +1.8 ps top; flat over all levels: +0.05 ps | signoff_third |
| Clock insertion at any flop or macro pin, both levels | at most 595 ps | 492.5 ps (flat timing) | signoff_third |
| Skew over both levels | at most 100 ps | 78.0 ps between registers joined by a path (flat timing) | signoff_third |
| Port budgets: stream, PHY, APB | 445 ps, 555 ps, 4.5 ns | in the SDC of every mode; sign-off's slack and constrained checks pass at every level | signoff_third |
| Starting utilization, channel and scheduler | 54%, 52% | 53.9%, 51.8% (floorplan check) | signoff_third |
| Top channels between tiles | at most 12 um | 9.936 um | signoff_third |
| SLVT share of cells | at most 32%, per level and in all | 0% at every level and in all (LVT and RVT only) | signoff_third |
| Static IR drop, top | 2.2% of the rail | 1.30% VDD, 1.25% VSS (sign-off, bump sources) | signoff_third |
| Static IR drop, partition | 0.3% of the rail | channel 0.14% VDD, 0.16% VSS; scheduler 0.19% VDD, 0.19% VSS (sign-off) | signoff_third |
| Scan chains | at most 450 flip-flops, inside one level | 358 chan, 381 sched, 404 top (84 in the top's pclk chain); shift simulation passes on every chain of the final netlists | signoff_third |
| Coverage of each level's bench | 90% of lines and branches | chan 99.2% and 99.2%, sched 100% and 100%, top 99.7% and 99.4% (in CI) | signoff_third |
| Stripe command to the channel input registers | at most 8 cycles | 6 | signoff_third |
| Sustained record | at least 1,200 MB/s | 1,423 MB/s | signoff_third |
| Sustained playback, 24 errors per codeword | at least 1,200 MB/s | 1,391 MB/s | signoff_third |
| Memory BIST on 24 macros | at most 50,000 cycles | 5,135, in RTL and on the final netlist of every level | bist_scan, signoff_third |
| Cells, channel (planned 23,000) | ceiling 46,000 | 17,241 synthesized, 18,925 routed | route_third |
| Cells, scheduler (planned 18,000) | ceiling 36,000 | 19,866 synthesized, 21,786 routed | route_third |
| Cells, top's own (planned 12,000) | ceiling 24,000 | 11,620 synthesized, 15,921 routed | route_third |
| Cells in all, four channels (planned 122,000) | estimate | 113,407 routed, 7% under | route_third |
| Die outline | stated at RTL freeze | 582.336 x 130.68 um = 76,100 um2 (specification, section 8.1.1), at most 76,100 um2 in the limits | signoff_third |

The channel is under its estimate with the codec parallelism at its
largest allowed value (6 bits per cycle), because the codec is smaller than
planned, and the scheduler is 10% over because of its 32 die timers
(runs/synth_first.rst). The top's routed count is 37% over its synthesized
one: 2,720 repeaters on the long stream, read-data and scan wires, 722 hold
buffers, most of them on the stream inputs, whose budget leaves no hold
margin, 470 port buffers and the clock tree (runs/route_third.rst).

## RTL freeze

The RTL is frozen at commit 1cca155 ("Clock the scheduler's queue macros
only in cycles that access them"), the last RTL change, which the
scheduler's IR drop called for (runs/ir_partition.rst). From here on an RTL
change needs a reason from a report, a review or a failing test. The die
outline that the starting utilizations give, 582.336 x 130.68 um, is derived
in section 8.1.1 of the specification.

## Release 1.0

Release 1.0 is commit 33bb48e. From a clean checkout of it with an empty
`build/`, `make signoff` ran once, then `make handoff`, then `signoff run
--release` on each level (record `runs/release_1_0.rst`, with the commands,
times and verdicts).

Signed off: `mmc_chan` and `mmc_sched`, each SIGNOFF PASS in `make
signoff` and under the release bars (`signoff run --release`). Every project script passed on the final layouts: flat
timing over all levels in every mode at SS and FF, the macro-pin report, the
scan shift through every chain and the memory BIST on all 24 macros on the
final netlists, the four-state reset check, the floorplan and scan-target
check, and the SRAM via check. `make handoff` wrote and read back every view
of every level, 20 views in all, each passing.

Not signed off: `mmc_top`, whose sign-off is OPEN on one item in `make
signoff` and fails the release bars on that item alone. Its drc check flags 2,792 markers of rule M4.W.3, and all of them
lie on the M4 supply stripes of the SRAMs inside the partitions: at the top,
sign-off takes those SRAMs as empty cells, not as their LEF pins, as the
partitions' own runs take them, where the same geometry passes. The item
stands in `signoff/pending` as a `tool:` row, and `make check-sram-vias`
stands in for it and passes.

Open items, with their figures:

- the top's drc item above (2,792 markers, all on SRAM supply stripes);
- the top's global route ends with 100 tracks of overflow against the
  router's adjusted capacity (25% held back on every layer), with no gcell
  edge short of real tracks and no violation after detailed routing; three
  attempts at the cause took it from 147, and the rest follows from the
  north strip's height (runs/route_third.rst);
- 16 mutants survive the benches (8 of the channel, 2 of the scheduler, 6 of
  the top), each with a written argument that no port shows it, none proved
  (runs/mutants_second.rst);
- the thinnest timing figure is the flat hold slack at FF, +0.05 ps on a
  stream input of the top (runs/signoff_third.rst);
- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views
  and the specification's assumed macro power, so they are estimates
  ([doc/integration.rst](doc/integration.rst), section 8).


## Release 1.1

Release 1.1 is commit 59d9182. It adds `STATUS.FAIL_COUNT` (bits 12:8), the
number of reports held in `FAIL_QUEUE`, and makes `STATUS.FAIL_PENDING`
follow it in every read ([doc/interface.rst](doc/interface.rst), sections
2.5 and 2.6.1). The change is an ECO on the routed top of release 1.0, whose
sources, scripts and databases stay as they are: the RTL and bench changes
are patches in `eco/fail_count/`, applied to copies under `build/`, and
`eco/fail_count/eco.tcl` adds 32 cells to the routed top, decoding the count
from the queue's free map with no new register, places them on free sites
without moving any cell, routes only the changed nets and lays the fillers
again. One LVT to RVT swap then mends a hold path that flat timing found
0.04 ps short (records `fail_count_eco` and `fail_count_bench`). From a clean
checkout with an empty `build/`, `make signoff`, `make handoff` and
`signoff run --release` on the ECO's configuration ran once (record
`release_1_1`).

Signed off: nothing new. The partitions keep the sign-off of release 1.0,
and `make signoff` gave them SIGNOFF PASS again.

Not signed off: the top of release 1.1. Its configuration,
`signoff/mmc_top_fail_count.toml`, is OPEN in `make signoff` on the drc
`tool:` row alone (the same 2,792 markers of rule M4.W.3 on the partitions'
SRAM supply stripes as at release 1.0), and passes the frozen, equivalence,
bench, mutants and timing checks and its goals: 32 cells added (29 planned,
32 allowed), none moved or removed, 68 nets rerouted (56 planned, 70
allowed). Under the release bars (`signoff run --release`) it fails on that
item alone. Every project script passes on the ECO's top: flat timing
(setup +41.83 ps, hold +0.38 ps at FF, insertion 492.5 ps, skew 78.0 ps),
the scan shift, the BIST on all 24 macros, the four-state reset check and
the floorplan check.
`make handoff` wrote and read back the release 1.1 views in
`build/handoff-1.1/`, all passing.

The figures of the release 1.1 top that differ from the table above are
listed below (record `release_1_1`).

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Setup at SS, top (sign-off) | +27.5 ps | +28.2 ps |
| Hold at FF, top (sign-off) | +1.8 ps | +1.6 ps |
| Flat hold at FF | +0.05 ps | +0.38 ps |
| Top's own cells, synthesized and placed | 11,620 and 15,921 | 11,592 and 15,953 |
| Cells in all, four channels | 113,407 | 113,439 |

Open items of release 1.1 are those of release 1.0, with the flat hold
figure above in place of 1.0's.

## Release 1.2

Release 1.2 is commit 1cddc44: a 1 GHz speed grade of release 1.1, as a
drop-in for the chip with the same function, outline, pin positions, port
budgets in ps and clock plan ([doc/spec.rst](doc/spec.rst), section 8.5;
[doc/integration.rst](doc/integration.rst), section 7.2). It is an
implementation of its own, beside releases 1.0 and 1.1, which stay as they
are: the same SDC files with the core period as a setting (and a least
delay of 30 ps on the partitions' scan inputs), synthesis of the patched
release 1.1 copies at 1000 ps, the floorplan of release 1.0, and placement,
clock trees, hold repair, routing and the ECO stage of its own, under
`build/grade_1ghz/` (records `grade_1ghz` and `release_1_2`). Its sign-off
configurations are `signoff/mmc_chan_1ghz.toml`, `signoff/mmc_sched_1ghz.toml`
and `signoff/mmc_top_1ghz.toml`.

From a clean checkout with an empty `build/`, `make signoff` (with
`--record`), `make handoff` and `signoff run --release` on the grade's three
configurations ran once each (record `release_1_2`), but `make handoff`,
whose first call found a fault in the grade's hand-off rule, mended in
1cddc44, and ran again. `make signoff` also rebuilt
releases 1.0 and 1.1: every level's final DEF, netlist and SPEF and the
ECO's are byte for byte those of their release runs.

Signed off: the grade's partitions, `mmc_chan_1ghz` and `mmc_sched_1ghz`,
each SIGNOFF PASS in `make signoff` and under the release bars.

Not signed off: the grade's top, `mmc_top_1ghz`, OPEN in `make signoff` on
the drc `tool:` row alone (2,370 markers of rule M4.W.3 in its sampled
windows, every one on an SRAM M4 supply stripe inside a partition), and
failing the release bars on that item alone. Every project script passes on
the grade's final layouts: flat timing, the macro-pin reports, the scan
shift and the BIST on all 24 macros on the final netlists, the four-state
reset check, the floorplan and scan-target check with the SLVT share, and
the SRAM via check, which stands in for the drc item. `make handoff` wrote
and read back the grade's 20 views in `build/grade_1ghz/handoff/`.

| Target at 1 GHz | Limit | Measured (record `release_1_2`) |
|---|---|---|
| Setup at SS, 5% OCV, 33 ps, core period 1.000 ns | slack 0 | sign-off: +23.9 ps chan, +25.2 ps sched, +56.7 ps top; flat: +44.81 ps |
| Hold at FF, 8 ps, every mode | slack 0 | sign-off: +7.3 ps chan, +5.7 ps sched, +7.0 ps top; flat: +5.34 ps |
| Clock insertion, flop or macro pin, both levels | at most 595 ps | 489.0 ps (flat timing) |
| Skew over both levels | at most 100 ps | 68.8 ps (flat timing) |
| Port budgets: stream, PHY, APB | 445 ps, 555 ps, 4.5 ns | the same in the SDC of every mode; test ports 400 ps (40%) |
| SLVT share | at most 32%, per level and in all | 0% at every level and over the block's 124,200 standard cells (floorplan check) |
| Static IR drop, top and partition | 2.2%, 0.3% | top 1.359%; channel 0.148%, scheduler 0.195% |
| Scan chains | at most 450, inside one level | 358 chan, 381 sched, 404 top; shift passes on every chain |
| BIST on 24 macros | at most 50,000 cycles | 5,135 in RTL and on the top's final netlists (5,133 on each partition's) |
| Stripe command latency | at most 8 cycles | 6 |
| Record and playback at `period_ns=1.0` | at least 1,200 MB/s | 1,427 and 1,394 MB/s (record `flash_pacing`; the release run's 1,581 and 1,546 counted on a 370 MB/s bus, see below) |
| Cells in all, four channels (planned 122,000) | estimate | 114,592 placed (sign-off's count at each level), 6% under; 124,200 with taps and end caps |
| Power (TT, bench workload, with partitions) | none | 181.3 mW (171.4 mW at 900 MHz) |

Open items of release 1.2:

- the grade top's drc `tool:` row above (2,370 markers);
- a bench fault, mended after the release (record `flash_pacing`): the
  flash model paced its bus in core cycles (ready in 10 of every 27), so at
  `period_ns=1.0` it modelled a 370 MB/s bus, not the flash part's
  333 MB/s, and the release run's record and playback figures (1,581 and
  1,546 MB/s) counted on buses 11% faster. The model now paces its bus and
  busy times in ns and fails any run whose measured bus rate is not
  333 MB/s within 1%; the grade's figures are 1,427 and 1,394 MB/s;
- the partitions' scan inputs take a least delay of 30 ps from the top
  (specification, section 8.5), which the top meets by its own layout and
  which a change of the top must keep;
- the open items of release 1.0 that the grade shares: 16 mutant survivors
  with written arguments only, and SRAM figures that are estimates. The
  grade's global route ends at 86 tracks of overflow (75 after repair),
  under release 1.0's 128 and 100.

## Release 1.3

Release 1.3 is commit d95a380: the 1 GHz grade of release 1.2 with spare
cells at every level, so that a fix can reach the block after a chip's base
layers are made ([doc/spec.rst](doc/spec.rst), section 8.6;
[doc/integration.rst](doc/integration.rst), section 7.3). Function,
floorplan, pins, constraints, limits and threshold-voltage plan are those of
release 1.2. Every level carries the same cluster of 13 RVT cells (two
flip-flops, with and without asynchronous reset, nine gates and two ties),
about 1.5% of its standard cells, placed after scan stitching and fixed
after placement, with inputs tied and outputs free. It builds with
`make GRADE=1ghz_spares` under `build/grade_1ghz_spares/` (records
`spares_1_3` and `release_1_3`); `GRADE=1ghz` still builds release 1.2 byte
for byte. Its sign-off configurations are
`signoff/mmc_chan_1ghz_spares.toml`, `signoff/mmc_sched_1ghz_spares.toml`
and `signoff/mmc_top_1ghz_spares.toml`.

![Routed top of release 1.3 with its spare clusters marked in yellow](runs/pictures/mmc_top_1ghz_spares_readme.png)

From a clean checkout with an empty `build/`, `make signoff` (with
`--record`, 129 minutes), `make handoff-1ghz handoff-1ghz_spares` and
`signoff run --release` on the three configurations ran once each (record
`release_1_3`).

Signed off: the partitions `mmc_chan_1ghz_spares` and
`mmc_sched_1ghz_spares`, each SIGNOFF PASS in `make signoff` and under the
release bars.

Not signed off: the top `mmc_top_1ghz_spares`, OPEN in `make signoff` on the
drc `tool:` row alone (2,436 markers of rule M4.W.3, as many with the kit's
SRAM LEFs given to the configuration), and failing the release bars on that
item alone. Every project script passes on the final layouts: flat timing,
the macro-pin reports, the scan shift and the BIST on the final netlists,
the four-state reset check, the floorplan and scan-target check with the
SLVT share and the spares, and the SRAM via check. `make handoff` wrote and
read back the 23 views of release 1.3 in `build/grade_1ghz_spares/handoff/`,
the spare lists among them.

| Target at 1 GHz | Limit | Measured (record `release_1_3`) |
|---|---|---|
| Setup at SS, 5% OCV, 33 ps, core period 1.000 ns | slack 0 | sign-off: +18.8 ps chan, +25.8 ps sched, +57.4 ps top; flat: +43.19 ps |
| Hold at FF, 8 ps, every mode | slack 0 | sign-off: +7.3 ps chan, +4.5 ps sched, +8.7 ps top; flat: +5.26 ps |
| Clock insertion, flop or macro pin, both levels | at most 595 ps | 496.0 ps (flat timing) |
| Skew over both levels | at most 100 ps | 75.5 ps (flat timing) |
| SLVT share | at most 32%, per level and in all | 0% at every level and over the block's 125,718 standard cells (floorplan check) |
| Static IR drop, top and partition | 2.2%, 0.3% | top 1.359%; channel 0.168%, scheduler 0.195% |
| Scan chains | at most 450, inside one level | 358 chan, 381 sched, 404 top, no spare in a chain; shift passes on every chain |
| BIST on 24 macros | at most 50,000 cycles | 5,135 in RTL and on the top's final netlists |
| Record and playback at `period_ns=1.0` | at least 1,200 MB/s | 1,427 and 1,394 MB/s |
| Spare cells (plan: about 1.5% of each level's cells) | none | 286 chan, 325 sched, 234 top; 1,703 over the block (1.5%), 220 um2 |
| Distance from a standard cell to a spare cluster | at most 25 um (specification, section 8.6) | 16.1 um chan, 15.8 um sched, 21.4 um top (the south strip's port buffers, a pin zone, 116.5 um) |
| Cells in all, four channels (planned 122,000) | estimate | 116,110 placed (sign-off's count at each level), 5% under; 125,718 with taps and end caps |
| Power (TT, bench workload, with partitions) | none | 180.8 mW (181.3 mW in release 1.2) |

What the spares cost is listed per level in record `release_1_3`, section
3: no target, 1.1% of cell area, and 5 ps of the channel's setup slack.

Open items of release 1.3:

- the top's drc `tool:` row above (2,436 markers);
- the partitions' scan inputs take a least delay of 30 ps from the top,
  which the top's layout gives and a change of the top must keep;
- the open items of release 1.0 that the grade shares: 16 mutant survivors
  with written arguments only, and SRAM figures that are estimates. The
  top's global route ends at 97 tracks of overflow (71 after repair);
- release 1.4, below, is the metal-only fix on the routed release 1.3
  database.

## Release 1.4

Release 1.4 is commit b2ee586: release 1.3 with one fix made on its
routed top in metal alone. A `FAIL_QUEUE` read now removes its report at the
end of its own execute cycle, so a report that enters in that cycle finds
the entry that the read frees, and a full queue keeps it; releases 1.0 to
1.3 lost it ([doc/interface.rst](doc/interface.rst), sections 2.6, 2.6.1
and 4). The RTL and bench changes are patches in `eco/queue_pop/`, applied
to copies under `build/mmc_top_queue_pop/src/`. The read is registered one
cycle ahead, in a new register `read_execute`, so that the pop is an AND of
three register bits: a pop taken from the old read term would have missed
the queue's clock-gate enables by about 200 ps. The ECO script
(`eco/queue_pop/eco.tcl`, `make queue-pop`) finds the terms and the nearest
spare cluster by query on the routed release 1.3 top, rewires six of its
spares (the flip-flop, NAND2, INVx1, AO22, NOR2 and INVx4), and routes only
the changed nets. The partitions are those of release 1.3. The sign-off
configuration is `signoff/mmc_top_1ghz_queue_pop.toml`, with a `[frozen]`
table against the release 1.3 DEF (base layers, ports, pins, pin order,
outline and clock tree kept, the spare flip-flop excepted as a new sink) and
goals of 0 cells added, removed, moved and resized (records `queue_pop_eco`
and `release_1_4`).

![The top's north strip after the change: used spares red, rerouted wires by layer](runs/pictures/mmc_top_queue_pop_after.png)

From a clean checkout with an empty `build/`, `make signoff` (with
`--record`, 148 minutes, building and judging releases 1.2, 1.3 and 1.4),
`make handoff-1ghz_spares handoff-queue-pop` and `signoff run --release` on
the release 1.4 configuration ran once each (record `release_1_4`). Releases
1.2 and 1.3 rebuilt byte for byte in that run.

Signed off: no level of its own. Release 1.4 keeps the partitions of
release 1.3, which are signed off there.

Not signed off: the top `mmc_top_1ghz_queue_pop`, OPEN in `make signoff` on
the drc `tool:` row alone (2,436 markers of rule M4.W.3, as in release 1.3),
and failing the release bars on that item alone (30 passed). Every check of
the change passes in that run: the frozen check with `base_layers` kept and
the goals, `equiv` and `rtl`, the bench and the gate-level simulation with
the `fail_queue` run, and timing in every mode. Every project script passes
on its final layout: flat timing, the scan shift and the BIST on the final
netlists, the four-state reset check, and the floorplan and scan-target
check with the six used spares named; its partitions' macro-pin reports and
SRAM via check are those of release 1.3. `make handoff` wrote and read back
the 23 views of release 1.4 in `build/mmc_top_queue_pop/handoff/`, the
spare lists among them.

| Target at 1 GHz | Limit | Measured (record `release_1_4`) |
|---|---|---|
| The fix: a report meeting the read of a full `FAIL_QUEUE` is kept | bench run fails on 1.3, passes on 1.4 | the `fail_queue` run fails on the 1.3 RTL (5 errors, all at the execute cycle) and passes on the 1.4 RTL at 1.000 and 1.111 ns, and on the final netlist |
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 (sign-off's frozen check, `base_layers` kept) |
| Nets rerouted | plan 14, at most 24 | 15: the 14 of the plan and one neighbour |
| Equivalence with the resynthesized patched RTL and with the RTL | proved | `equiv` and `rtl` pass |
| Setup at SS, 5% OCV, 33 ps, core period 1.000 ns | slack 0 | sign-off: +36.6 ps top (partitions as 1.3); flat: +13.02 ps, on the changed pop |
| Hold at FF, 8 ps, every mode | slack 0 | sign-off: +9.1 ps top; flat: +4.57 ps |
| Clock insertion and skew, both levels | at most 595 ps and 100 ps | 496.0 ps and 75.5 ps (flat timing) |
| Spare cells left at the top | none | 228 of 234; 1,697 over the block |
| Record and playback at `period_ns=1.0` | at least 1,200 MB/s | 1,427 and 1,394 MB/s |
| Power (TT, bench workload, with partitions) | none | 180.8 mW |

Open items of release 1.4: those of release 1.3, with its top's `tool:` row
at 2,436 markers; the old pop register stays in its scan chain with no
functional load.

## Using the repository

The checks that CI runs are one command:

    make test

It runs the reference model's tests, the four-state reset check and the
memory BIST on the RTL, `signoff run --only lock,design,bench,coverage` and
`--only mutants` at every level, `--only lock,design,bench` on the release
1.1 configuration with its patched copies and on the three configurations
of the 1 GHz grade (benches at `period_ns=1.0`), the placement of every
level with its checks, the equivalence proof of the channel's placed netlist
against its RTL, `signoff run --early` on every placed level, and the scan
shift through every chain. Release 1.3 has the RTL, bench and design
descriptions of release 1.2, so CI runs only `--only lock,design` on its
three configurations and leaves out its bench runs, which would repeat those
of the grade. The release 1.4 top has RTL and bench of its own (patched
copies under `build/mmc_top_queue_pop/src/`), and CI runs `--only
lock,design,bench` on its configuration. CI leaves out the grades' layouts, their coverage and mutants,
and every check that needs a routed layout; `make signoff` and `make
signoff-900` run those.

The sign-off of the design is one command outside CI:

    make signoff

It builds every level of the two 1 GHz grades to GDS through their ECO
stages (release 1.2 under `build/grade_1ghz/`, release 1.3 with its spare
cells under `build/grade_1ghz_spares/`), makes release 1.4 by its ECO on the
top of release 1.3 (under `build/mmc_top_queue_pop/`), runs the `signoff`
command on each configuration alone, the partitions first, then the
project's own scripts on the final layouts of all three: flat timing, the
macro-pin report, the scan shift and the memory BIST on the final netlists, the four-state reset check, the
floorplan and scan-target check (with the SLVT share and, from release 1.3,
the spare cells) and the SRAM via check; release 1.4 keeps the partitions,
macro-pin reports and SRAM via checks of release 1.3. It prints one summary
line per configuration and per script, and fails if any failed; a release run adds
`SIGNOFF_FLAGS=--record`, which writes the figures to `runs/signoff.csv`.
In the release 1.4 run it took 148 minutes. The 900 MHz releases 1.0 and 1.1 are judged the same way by

    make signoff-900

which builds every level of release 1.0 and the release 1.1 ECO of its top,
with a summary of its own (`build/signoff/summary-900.txt`). It has not
been timed alone: the release 1.2 run, which built and judged releases 1.0,
1.1 and 1.2 together, took 114 minutes, and releases 1.0 and 1.1 rebuilt
byte for byte on the flow of release 1.3 in the working build (record
`release_1_3`). `make signoff-1ghz` and `make signoff-1ghz_spares` build
and judge one grade alone, and `make signoff-queue-pop` release 1.4 alone.
`make handoff` then writes the hand-off views of every level into `build/handoff/` (release 1.0), `build/handoff-1.1/`
(release 1.1), `build/grade_1ghz/handoff/` (release 1.2) and
`build/grade_1ghz_spares/handoff/` (release 1.3, with each level's spare
list), `build/mmc_top_queue_pop/handoff/` (release 1.4, with the spares it
used marked) and reads each back ([doc/integration.rst](doc/integration.rst),
section 7).

Single steps are targets of their own: `make final-LEVEL` (through the ECO
stage), `make flat-timing`, `make macro-pins-mmc_chan macro-pins-mmc_sched`,
`make bist-rtl`, `make bist-final`, `make scan-final`, `make reset-x-final`,
`make check-final`, `make check-sram-vias` (the own check that stands in for
the top's drc item in `signoff/pending`), `make added-cells` (the top's cells
by purpose), `make ir-sources` (the top's supply sources), `make model` (the
two protocol models, about 2.5 minutes) and `make pictures pictures-final`
(`make picture-readme` draws the picture above). For release 1.1: `make
fail-count-sources` (the patched copies), `make fail-count` (the reference
synthesis and the ECO), `make handoff-fail-count`, `make picture-fail-count`
and `make fail-count-flat-timing`, `fail-count-scan-final`,
`fail-count-bist-final`, `fail-count-reset-x-final` and
`fail-count-check-final`. For the 1 GHz releases: any target above with
`GRADE=1ghz` (release 1.2) or `GRADE=1ghz_spares` (release 1.3), for example
`make GRADE=1ghz_spares final-mmc_top`, under `build/grade_NAME/`; `make
grade-NAME` (every level), `make handoff-NAME`, and the scripts as `make
NAME-flat-timing`, `NAME-scan-final` and so on. For release 1.4: `make
queue-pop-sources` (the patched copies), `make queue-pop` (the reference
synthesis and the ECO on the routed 1.3 top), `make handoff-queue-pop`,
`make picture-queue-pop`, and `make queue-pop-flat-timing`,
`queue-pop-scan-final`, `queue-pop-bist-final`, `queue-pop-reset-x-final`
and `queue-pop-check-final`.

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS is signed off, and open items stand in `signoff/pending`. It also needs
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, KLayout,
Verilator, rumur and Python 3. The tools that synthesize, place and route, simulate and
prove equivalence, their versions and the step each runs, are described in
[tools/README.rst](tools/README.rst). `build/` holds every result and is never
committed.

| Folder | Content |
|---|---|
| `doc/` | specification, interfaces, review table and integration notes |
| `rtl/` | SystemVerilog of every level, one module per file |
| `tests/` | testbenches, flash and PHY model, macro models, test vectors |
| `model/` | reference model in Python and the protocol models |
| `constraints/` | SDC of every level and mode |
| `flow/` | floorplan generator, layout hooks and make rules |
| `eco/` | the release 1.1 and 1.4 ECOs: RTL and bench patches, ECO scripts and make rules |
| `signoff/` | sign-off configurations, the specification's limits and open items |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool-specific make include, scripts and notes |
