# Antvireo-MMC

Antvireo-MMC is the four-channel NAND mass-memory controller of an
Earth-observation recorder chip. It takes payload data on a 64-bit
AXI4-Stream, stripes it over four flash channels one 1 KB sector at a time,
protects each sector with a BCH code that corrects 24 bits, and plays the
stream back in order. A scheduler interleaves program, read and erase over
eight dies per channel by their busy times, through a 1,024-entry bad-block
and spare-die table. The block is built in ASAP7 for a 900 MHz core clock,
with memory BIST and full scan, and in a 1 GHz speed grade of the same
outline. The latest release, 1.6, is release 1.5 with three faults mended,
which releases 1.0 to 1.5 carry. It has three levels: the top `mmc_top`,
the scheduler partition `mmc_sched` and the channel partition `mmc_chan`,
which is placed four times.

![Routed top level of release 1.6: the five tiles with their SRAM macros, the north and south strips, the spare cells and the port groups](runs/pictures/mmc_top_1ghz_fix_readme.png)

## Targets and results

The targets of the specification are listed below against the measured
results of release 1.6, the release that the project delivers. Every figure
comes from one `make signoff` run on a clean checkout of commit f1e24d0
(record `release_1_6`), with its flat timing and scripts, unless the row
says otherwise. Release 1.0's table at 900 MHz is in
[doc/releases.rst](doc/releases.rst), section 2.3.

| Target | Limit | Measured, release 1.6 | Record |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | mmc_chan PASS, mmc_sched PASS, mmc_top OPEN on drc rule M4.W.3 alone, a `tool:` row of `signoff/pending` for which `make GRADE=1ghz_fix check-sram-vias` stands in and passes | `release_1_6` |
| Record and playback with busy times just under seven page transfers (88 us), `period_ns=1.0` | at least 1,200 MB/s | 1,358 and 1,346 MB/s over 16 stripe pages (release 1.5: 1,358 and 1,020) | `release_1_6`, `faults_1_6` |
| Record and playback in the workload, busy times of a quarter and a half of a transfer | at least 1,200 MB/s | 1,427 and 1,394 MB/s over 10 stripe pages | `release_1_6` |
| An APB access that meets a core reset | carried out once | no access twice, lost or with another word in the sweep of bench run `resets` (release 1.5: 148 errors) | `release_1_6`, `faults_1_6` |
| `bist_mode` against `clk` in func and bist | timed, 400 ps budget | +249.1 ps setup at SS, +48.3 ps hold at FF (flat timing) | `release_1_6` |
| Power at TT on the sign-off workloads (estimate) | chan 27.0, sched 33.6, top 144.6 mW | 22.41, 31.06, 124.77 mW | `release_1_6` |
| Setup at SS, 5% OCV, 33 ps uncertainty, 1 GHz | slack 0 | sign-off: +20.2 ps chan, +21.1 ps sched, +28.7 ps top; flat: +33.34 ps | `release_1_6` |
| Hold at FF, 8 ps uncertainty | slack 0 | sign-off: +6.7 ps chan, +6.2 ps sched, +7.1 ps top; flat: +7.67 ps | `release_1_6` |
| Clock insertion at any flop or macro pin, both levels | at most 595 ps | 499.3 ps, the 24 gated macro pins among the sinks (flat timing) | `release_1_6` |
| Skew over both levels | at most 100 ps | 78.6 ps between registers joined by a path (flat timing) | `release_1_6` |
| Port budgets: stream, PHY, APB | 445 ps, 555 ps, 4.5 ns | in the SDC of every mode; slack and constrained checks pass at every level | `release_1_6` |
| Starting utilization, channel and scheduler | 54%, 52% | 53.9%, 51.8% (floorplan check) | `release_1_6` |
| Top channels between tiles | at most 12 um | 9.936 um, the floorplan of release 1.0 | `release_1_6` |
| SLVT share of cells | at most 32%, per level and in all | 0% at every level and over the block's 128,260 standard cells, taps and end caps among them | `release_1_6` |
| Static IR drop, top and partition | 2.2%, 0.3% of the rail | top 1.01%; channel 0.20%, scheduler 0.19% (sign-off, worst rail) | `release_1_6` |
| Scan chains | at most 450 flip-flops, inside one level | 358 chan, 382 sched, 405 top; shift passes on every chain of the final netlists | `release_1_6` |
| Coverage of each level's bench | 90% of lines and branches | chan 99.2% and 99.2%, sched 100% and 100%, top 99.7% and 99.4% | `release_1_6` |
| Stripe command to the channel input registers | at most 8 cycles | 6 | `release_1_6` |
| Memory BIST on 24 macros | at most 50,000 cycles | 5,135, in RTL and on the final netlists, through the gated macro clocks | `release_1_6` |
| Spare cells (specification, section 8.6) | about 1.5%, reach 25 um | 286 chan, 325 sched, 234 top; reach 16.0, 15.7, 20.8 um | `release_1_6` |
| Cells in all, four channels (planned 122,000) | estimate | 118,652 placed without taps and end caps (sign-off's count per level), 3% under | `release_1_6` |
| Die outline, tiles and pins | those of release 1.0 | 582.336 x 130.68 um, the floorplan of release 1.0 | `release_1_6` |

## Releases

The RTL is frozen at commit 1cca155, and from there an RTL change needs a
reason from a report, a review or a failing test. Each release listed below
was built and judged once from a clean checkout with an empty `build/`, and
[doc/releases.rst](doc/releases.rst) gives its detail. Release 1.6 is the
release that the project builds, checks and delivers, and the head builds
no other. Releases 1.0 to 1.5 are not rebuilt, and each carries the three
faults that release 1.6 mends: an APB
access carried out twice across a core reset, playback under 1,200 MB/s
with array reads near seven page transfers, and `bist_mode` untimed in
sign-off (section 8 of the releases document).

| Release | Commit | Content | Verdict | Faults of 1.6 | Record |
|---|---|---|---|---|---|
| 1.0 | 33bb48e | the block at 900 MHz | partitions signed off, top OPEN on its drc `tool:` row | carries all three | `release_1_0` |
| 1.1 | 59d9182 | ECO on the routed 1.0 top that adds `STATUS.FAIL_COUNT` | partitions of 1.0, top OPEN on its drc `tool:` row | carries all three | `release_1_1` |
| 1.2 | 1cddc44 | 1 GHz speed grade of 1.1, a drop-in of the same outline | partitions signed off, top OPEN on its drc `tool:` row | carries all three | `release_1_2` |
| 1.3 | d95a380 | 1.2 with spare cells at every level | partitions signed off, top OPEN on its drc `tool:` row | carries all three | `release_1_3` |
| 1.4 | b2ee586 | metal-only ECO on the routed 1.3 top that keeps a report meeting the read of a full `FAIL_QUEUE` | partitions of 1.3, top OPEN on its drc `tool:` row | carries all three | `release_1_4` |
| 1.5 | 4d19709 | 1.4's function built again with gated SRAM clocks, 31% less power, a drop-in for 1.4 | partitions signed off, top OPEN on its drc `tool:` row | carries all three | `release_1_5` |
| 1.6 | f1e24d0 | 1.5 with the three faults mended, a drop-in for 1.5 | partitions signed off, top OPEN on its drc `tool:` row | mends them | `release_1_6` |

The builds, hand-off views, ECOs and sign-off of releases 1.0 to 1.5 run
at commit d0166af, where `make final-LEVEL` lays out release 1.0, `make
handoff` writes the views of releases 1.0 to 1.5, `make signoff` builds
releases 1.3 to 1.5 and the ECO scripts of releases 1.1 and 1.4 (`eco/`)
run. Those scripts and patches stay in the tree, outside the build and CI.
At the head, `rtl/` holds the frozen RTL to which the patches of releases
1.1 to 1.6 apply, and its synthesis at 900 MHz, from which the floorplans
are computed, is the only step that runs without a grade.

## Using the repository

The checks that CI runs (`.ci/run`) are one command:

    make test

It runs the reference model's tests, and the four-state reset check and the
memory BIST on the RTL of release 1.6. It runs `signoff run --only
lock,design,bench,coverage` and `--only mutants` on the three configurations
of release 1.6 (benches at `period_ns=1.0`), and `--only lock,design` on
those of releases 1.0 to 1.5. It places every level of release 1.6 with its
checks, proves the placed channel equal to its RTL, and runs `signoff run
--early` on every placed level and the scan shift through every chain. CI
leaves out every check that needs a routed layout, which `make signoff`
runs. CI took 19 minutes 33 seconds alone on a clean clone with an empty
HOME (record `head_1_6`).

The sign-off of the design is one command outside CI:

    make signoff

It builds every level of release 1.6 to GDS through its ECO stage (under
`build/grade_1ghz_fix/`), runs the `signoff` command on each configuration
alone, the partitions first, then the project's own scripts on the final
layouts: flat timing, the macro-pin report, the scan shift and the memory
BIST on the final netlists, the four-state reset check, the floorplan and
scan-target check and the SRAM via check. One summary line is printed per
configuration and per script, and the command fails if any failed. A
release run adds `SIGNOFF_FLAGS=--record`, which writes the figures to
`runs/signoff.csv`. The release 1.6 run took 37 minutes 10 seconds (record
`release_1_6`).

`make handoff` writes the hand-off views of release 1.6 under
`build/grade_1ghz_fix/handoff/LEVEL`, and reads each back. The chip takes
those of `mmc_top` ([doc/integration.rst](doc/integration.rst), section 7).
Single steps are targets of their own, taken with `GRADE=1ghz_fix`, such as
`make final-LEVEL`, `flat-timing`, `scan-final`, `check-sram-vias`,
`power-estimate-LEVEL` (power before routing) and `picture-readme`, and
`model` runs the protocol models. `make fix-sources` writes the release 1.6
sources, release 1.5's copies with the patches of `fixes/`
([fixes/README.rst](fixes/README.rst)).

## Open items

The items below are open, and [doc/releases.rst](doc/releases.rst) lists
them per release.

- The top's drc `tool:` row at every release, described below (2,792
  markers at 1.0 and 1.1, 2,370 at 1.2, 2,436 at 1.3 and 1.4, 2,362 at 1.5,
  2,510 at 1.6, records `release_1_0` to `release_1_6`).
- 16 mutant survivors of the release 1.6 benches (8 in the channel, 2 in
  the scheduler, 6 at the top), each with a written argument that no port
  shows it under the inputs that the specifications allow, none proved
  (records `head_1_6` and `mutants_second`).
- The scheduler bench checks that a lane holds one read data move in the
  channel at a time, but not that a read data move also waits for an idle
  die's array command (partition interface specification, section 3.5,
  record `head_1_6`).
- The top's global route overflow after repair, with no violation after
  detailed routing (100 tracks at 1.0, record `route_third`, 71 at 1.3,
  record `release_1_3`, 126 at 1.5, record `low_power`, and 108 at 1.6,
  record `release_1_6`).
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
- Release 1.6: a `TABLE_DATA` write that a core reset catches inside the
  table can reach the macro twice with the same data; an APB reset during a
  core reset may lose such an access, a case the bench does not run; between
  the two `apb_pready` bounds of the interface specification, section 3.1,
  either outcome is possible; and the top's twelve bench runs take 47 to
  52 s together in sign-off's simulator, over its guide of 40 s (record
  `faults_1_6`).
- Found while the faults were mended and left as they are: a status poll
  that comes early when a die's limit runs out between two polls (4 of the
  scheduler bench's random seeds 15 to 100, on releases 1.5 and 1.6), and
  the third `bist_fault` run stopping on its watchdog in the four-state
  simulator while sign-off's simulator passes it (record `faults_1_6`).

## Sign-off

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS is signed off, and open items stand in `signoff/pending`. The design is
not signed off. At every release the top stands OPEN in `make signoff` on
one `tool:` row of `signoff/pending`, drc rule M4.W.3, and fails the release
bars (`signoff run --release`) on that item alone. In releases 1.0 to 1.5
every marker lay on an M4 supply stripe of an SRAM inside a partition, which
sign-off takes at the top as an empty cell, while the partitions' own runs
pass the same geometry. The command's version 1.6d still flags the rule on
the release 1.6 top. `make check-sram-vias` (with the release's `GRADE` on
the 1 GHz releases, `GRADE=1ghz_fix` for release 1.6), the project's own
check, stands in for the item and passes.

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
