# Antvireo-MMC

Antvireo-MMC is the four-channel NAND mass-memory controller of an
Earth-observation recorder chip. It takes payload data on a 64-bit
AXI4-Stream, stripes it over four flash channels one 1 KB sector at a time,
protects each sector with a BCH code that corrects 24 bits, and plays the
stream back in order. A scheduler interleaves program, read and erase over
eight dies per channel by their busy times, through a 1,024-entry bad-block
and spare-die table. The block is built in ASAP7 for a 900 MHz core clock,
with memory BIST and full scan, and in a 1 GHz speed grade of the same
outline, whose latest release (1.5) gates the SRAM clocks for 31% less
power. It has three levels: the top `mmc_top`, the scheduler partition
`mmc_sched` and the channel partition `mmc_chan`, which is placed four times.

![Routed top level of release 1.5: the five tiles with their SRAM macros, the north and south strips, the spare cells and the port groups](runs/pictures/mmc_top_1ghz_lp_readme.png)

## Targets and results

The targets of the specification are listed below against the measured
results of release 1.5, the head of the product line. Every figure comes
from one `make signoff` run on a clean checkout of commit 4d19709 (record
`release_1_5`), with its flat timing and scripts, unless the row says
otherwise. Release 1.0's table at 900 MHz is in
[doc/releases.rst](doc/releases.rst), section 2.3.

| Target | Limit | Measured, release 1.5 | Record |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | mmc_chan PASS, mmc_sched PASS, mmc_top OPEN on drc rule M4.W.3 alone, a `tool:` row of `signoff/pending` for which `make GRADE=1ghz_lp check-sram-vias` stands in and passes | `release_1_5` |
| Power at TT on the sign-off workloads (estimate) | chan 27.0, sched 33.6, top 144.6 mW | 22.41, 31.20, 124.93 mW (release 1.4: 33.73, 41.99, 180.83) | `release_1_5`, `low_power` |
| Setup at SS, 5% OCV, 33 ps uncertainty, 1 GHz | slack 0 | sign-off: +20.2 ps chan, +21.9 ps sched, +27.7 ps top; flat: +31.09 ps | `release_1_5` |
| Hold at FF, 8 ps uncertainty | slack 0 | sign-off: +6.7 ps chan, +3.5 ps sched, +5.3 ps top; flat: +3.91 ps | `release_1_5` |
| Clock insertion at any flop or macro pin, both levels | at most 595 ps | 492.4 ps, the 24 gated macro pins among the sinks (flat timing) | `release_1_5` |
| Skew over both levels | at most 100 ps | 68.3 ps between registers joined by a path (flat timing) | `release_1_5` |
| Port budgets: stream, PHY, APB | 445 ps, 555 ps, 4.5 ns | in the SDC of every mode; slack and constrained checks pass at every level | `release_1_5` |
| Starting utilization, channel and scheduler | 54%, 52% | 53.9%, 51.8% (floorplan check) | `release_1_5` |
| Top channels between tiles | at most 12 um | 9.936 um, the floorplan of release 1.0 | `release_1_5` |
| SLVT share of cells | at most 32%, per level and in all | 0% at every level and over the block's 128,019 standard cells, taps and end caps among them | `release_1_5` |
| Static IR drop, top and partition | 2.2%, 0.3% of the rail | top 1.01%; channel 0.20%, scheduler 0.19% (sign-off, worst rail) | `release_1_5` |
| Scan chains | at most 450 flip-flops, inside one level | 358 chan, 381 sched, 404 top; shift passes on every chain of the final netlists | `release_1_5` |
| Coverage of each level's bench | 90% of lines and branches | chan 99.2% and 99.2%, sched 100% and 100%, top 99.7% and 99.4% | `release_1_5` |
| Stripe command to the channel input registers | at most 8 cycles | 6 | `release_1_5` |
| Record and playback at `period_ns=1.0` | at least 1,200 MB/s | 1,427 and 1,394 MB/s | `release_1_5` |
| Memory BIST on 24 macros | at most 50,000 cycles | 5,135, in RTL and on the final netlists, through the gated macro clocks | `release_1_5` |
| Spare cells (specification, section 8.6) | about 1.5%, reach 25 um | 286 chan, 325 sched, 234 top; reach 16.0, 15.9, 21.1 um | `release_1_5` |
| Cells in all, four channels (planned 122,000) | estimate | 118,411 placed without taps and end caps (sign-off's count per level), 3% under | `release_1_5` |
| Die outline, tiles and pins | those of release 1.0 | 582.336 x 130.68 um, the floorplan of release 1.0 | `release_1_5` |

## Releases

The RTL is frozen at commit 1cca155, and from there an RTL change needs a
reason from a report, a review or a failing test. Each release listed below
was built and judged once from a clean checkout with an empty `build/`, and
[doc/releases.rst](doc/releases.rst) gives its detail.

| Release | Commit | Content | Verdict | Record |
|---|---|---|---|---|
| 1.0 | 33bb48e | the block at 900 MHz | partitions signed off, top OPEN on its drc `tool:` row | `release_1_0` |
| 1.1 | 59d9182 | ECO on the routed 1.0 top that adds `STATUS.FAIL_COUNT` | partitions of 1.0, top OPEN on its drc `tool:` row | `release_1_1` |
| 1.2 | 1cddc44 | 1 GHz speed grade of 1.1, a drop-in of the same outline | partitions signed off, top OPEN on its drc `tool:` row | `release_1_2` |
| 1.3 | d95a380 | 1.2 with spare cells at every level | partitions signed off, top OPEN on its drc `tool:` row | `release_1_3` |
| 1.4 | b2ee586 | metal-only ECO on the routed 1.3 top that keeps a report meeting the read of a full `FAIL_QUEUE` | partitions of 1.3, top OPEN on its drc `tool:` row | `release_1_4` |
| 1.5 | 4d19709 | 1.4's function built again with gated SRAM clocks, 31% less power, a drop-in for 1.4 | partitions signed off, top OPEN on its drc `tool:` row | `release_1_5` |

## Using the repository

The checks that CI runs (`.ci/run`) are one command:

    make test

It runs the reference model's tests, the four-state reset check and the
memory BIST on the RTL, `signoff run --only lock,design,bench,coverage` and
`--only mutants` at every level, `--only lock,design,bench` on the three
configurations of release 1.5, whose RTL is its own (benches at
`period_ns=1.0`), and `--only lock,design` on those of releases 1.1 to 1.4.
It places every level with its checks, proves the placed channels of
release 1.0 and of release 1.5 equal to their RTL, and runs `signoff run
--early` on every placed level and the scan shift through every chain.
The RTL and benches of releases 1.1 to 1.4 are frozen and locked, so CI
leaves out their bench runs, which `make signoff` (release 1.4),
`make signoff-1ghz` (release 1.2) and `make signoff-900` (release 1.1) run.
CI also leaves out the grades' full layouts, their coverage and mutants,
and every check that needs a routed layout, which those commands run. CI
took 17 minutes 19 seconds alone on a clean clone with an empty HOME
(record `release_1_5`).

The sign-off of the design is one command outside CI:

    make signoff

It builds every level of release 1.3 and of release 1.5 to GDS through their
ECO stages (under `build/grade_1ghz_spares/` and `build/grade_1ghz_lp/`) and
makes release 1.4 by its ECO on the release 1.3 top. It runs the `signoff`
command on each configuration alone, the partitions first, then the
project's own scripts on the final layouts: flat timing, the macro-pin
report, the scan shift and the memory BIST on the final netlists, the
four-state reset check, the floorplan and scan-target check and the SRAM via
check. One summary line is printed per configuration and per script, and the
command fails if any failed. A release run adds `SIGNOFF_FLAGS=--record`,
which writes the figures to `runs/signoff.csv`. The release 1.5 run took
104 minutes (record `release_1_5`).

`make signoff-1ghz` judges release 1.2, and `make signoff-900` the 900 MHz
releases 1.0 and 1.1, each with a summary of its own under
`build/signoff/`. `make signoff-1ghz_spares`, `make signoff-queue-pop` and
`make signoff-1ghz_lp` judge release 1.3, 1.4 or 1.5 alone. `make handoff`
writes the hand-off views of every release under `build/` and reads each
back ([doc/integration.rst](doc/integration.rst), section 7). Single steps
are targets of their own, such as `make final-LEVEL`, `flat-timing`,
`scan-final`, `check-sram-vias`, `power-estimate-LEVEL` (power before
routing), `model` (the protocol models) and `picture-readme`. The 1 GHz
releases take them with `GRADE=1ghz`, `GRADE=1ghz_spares` or
`GRADE=1ghz_lp`, and the ECO releases under the prefixes `fail-count-` and
`queue-pop-`.

## Open items

The items below are open, and [doc/releases.rst](doc/releases.rst) lists
them per release.

- The top's drc `tool:` row at every release, described below (2,792
  markers at 1.0 and 1.1, 2,370 at 1.2, 2,436 at 1.3 and 1.4, 2,362 at 1.5,
  records `release_1_0` to `release_1_5`).
- 16 mutant survivors, each with a written argument that no port shows it,
  none proved (record `mutants_second`).
- The top's global route overflow after repair, with no violation after
  detailed routing (100 tracks at 1.0, record `route_third`, 71 at 1.3,
  record `release_1_3`, and 126 at 1.5, record `low_power`).
- The thinnest timing figures, flat hold +0.05 ps at FF in release 1.0
  (record `signoff_third`) and flat setup +13.02 ps at SS on the changed
  pop of release 1.4 (record `release_1_4`).
- The 30 ps least delay that the 1 GHz partitions' scan inputs take from
  the top, which a change of the top must keep (specification, section 8.5).
- No test shows a clock gate closing but the per-macro power of the
  sign-off runs (design review C6, record `low_power`).
- SRAM timing, power and IR drop, which rest on the kit's typical-only SRAM
  views and the specification's assumed macro power, so they are estimates
  ([doc/integration.rst](doc/integration.rst), section 8).

## Sign-off

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS is signed off, and open items stand in `signoff/pending`. The design is
not signed off. At every release the top stands OPEN in `make signoff` on
one `tool:` row of `signoff/pending`, drc rule M4.W.3, and fails the release
bars (`signoff run --release`) on that item alone. Every marker lies on an
M4 supply stripe of an SRAM inside a partition, which sign-off takes at the
top as an empty cell, while the partitions' own runs pass the same geometry.
`make check-sram-vias` (with `GRADE=1ghz`, `GRADE=1ghz_spares` or
`GRADE=1ghz_lp` on the 1 GHz releases), the project's own check, stands in
for the item and passes.

## Tools and documents

The project also needs OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Yosys, KLayout, Verilator, rumur and Python 3. The tools that
synthesize, place and route, simulate and prove equivalence, their versions
and the step each runs, are described in [tools/README.rst](tools/README.rst).
`build/` holds every result and is never committed.

The design is specified in [doc/spec.rst](doc/spec.rst), with its ports
and registers in [doc/interface.rst](doc/interface.rst), the ports between
levels in [doc/partitions.rst](doc/partitions.rst), the review in
[doc/design_review.rst](doc/design_review.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and runs in
[runs/runs.rst](runs/runs.rst).
