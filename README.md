# Antvireo-MMC

Antvireo-MMC is the four-channel NAND mass-memory controller of an
Earth-observation recorder chip. It takes payload data on a 64-bit
AXI4-Stream, stripes it over four flash channels one 1 KB sector at a time,
protects each sector with a BCH code that corrects 24 bits, and plays the
stream back in order. A scheduler interleaves program, read and erase over
eight dies per channel by their busy times, through a 1,024-entry bad-block
and spare-die table. The block is built in ASAP7 for a 900 MHz core clock,
with memory BIST and full scan, and in a 1 GHz speed grade of the same
outline. It has three levels: the top `mmc_top`, the scheduler partition
`mmc_sched` and the channel partition `mmc_chan`, which is placed four times.

![Routed top level: the five tiles with their SRAM macros, the north and south strips and the port groups](runs/pictures/mmc_top_readme.png)

## Targets and results

The targets of the specification are listed below against the measured
results. Every figure comes from one `make signoff` run on a clean checkout
of commit 33bb48e, the release 1.0 run (record `release_1_0`), and the last
column names the commit and the run record in `runs/` that analyses it.

| Target | Limit | Measured | Commit, record |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | mmc_chan PASS, mmc_sched PASS, mmc_top OPEN: every check passes but drc rule M4.W.3, which stands in `signoff/pending` as a `tool:` row; `make check-sram-vias` stands in and passes | 33bb48e, `signoff_third` |
| Setup at SS, 5% OCV, 33 ps uncertainty, 900 MHz | slack 0 | sign-off: +31.1 ps chan, +48.8 ps sched, +27.5 ps top; flat over all levels: +41.8 ps | 33bb48e, `signoff_third` |
| Hold at FF, 8 ps uncertainty | slack 0 | sign-off: +6.9 ps chan, +6.9 ps sched, +1.8 ps top; flat over all levels: +0.05 ps | 33bb48e, `signoff_third` |
| Clock insertion at any flop or macro pin, both levels | at most 595 ps | 492.5 ps (flat timing) | 33bb48e, `signoff_third` |
| Skew over both levels | at most 100 ps | 78.0 ps between registers joined by a path (flat timing) | 33bb48e, `signoff_third` |
| Port budgets: stream, PHY, APB | 445 ps, 555 ps, 4.5 ns | in the SDC of every mode; sign-off's slack and constrained checks pass at every level | 33bb48e, `signoff_third` |
| Starting utilization, channel and scheduler | 54%, 52% | 53.9%, 51.8% (floorplan check) | 33bb48e, `signoff_third` |
| Top channels between tiles | at most 12 um | 9.936 um | 33bb48e, `signoff_third` |
| SLVT share of cells | at most 32%, per level and in all | 0% at every level and in all (LVT and RVT only) | 33bb48e, `signoff_third` |
| Static IR drop, top | 2.2% of the rail | 1.30% VDD, 1.25% VSS (sign-off, bump sources) | 33bb48e, `signoff_third` |
| Static IR drop, partition | 0.3% of the rail | channel 0.14% VDD, 0.16% VSS; scheduler 0.19% VDD, 0.19% VSS (sign-off) | 33bb48e, `signoff_third` |
| Scan chains | at most 450 flip-flops, inside one level | 358 chan, 381 sched, 404 top (84 in the top's pclk chain); shift simulation passes on every chain of the final netlists | 33bb48e, `signoff_third` |
| Coverage of each level's bench | 90% of lines and branches | chan 99.2% and 99.2%, sched 100% and 100%, top 99.7% and 99.4% (in CI) | 33bb48e, `signoff_third` |
| Stripe command to the channel input registers | at most 8 cycles | 6 | 33bb48e, `signoff_third` |
| Sustained record | at least 1,200 MB/s | 1,423 MB/s | 33bb48e, `signoff_third` |
| Sustained playback, 24 errors per codeword | at least 1,200 MB/s | 1,391 MB/s | 33bb48e, `signoff_third` |
| Memory BIST on 24 macros | at most 50,000 cycles | 5,135, in RTL and on the final netlist of every level | 33bb48e, `bist_scan`, `signoff_third` |
| Cells, channel (planned 23,000) | ceiling 46,000 | 17,241 synthesized, 18,925 routed | 33bb48e, `route_third` |
| Cells, scheduler (planned 18,000) | ceiling 36,000 | 19,866 synthesized, 21,786 routed | 33bb48e, `route_third` |
| Cells, top's own (planned 12,000) | ceiling 24,000 | 11,620 synthesized, 15,921 routed | 33bb48e, `route_third` |
| Cells in all, four channels (planned 122,000) | estimate | 113,407 routed, 7% under | 33bb48e, `route_third` |
| Die outline | stated at RTL freeze | 582.336 x 130.68 um = 76,100 um2 (specification, section 8.1.1), at most 76,100 um2 in the limits | 33bb48e, `signoff_third` |

The later releases' figures, and why the cell counts differ from the plan,
are given in [doc/releases.rst](doc/releases.rst).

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

## Using the repository

The checks that CI runs (`.ci/run`) are one command:

    make test

It runs the reference model's tests, the four-state reset check and the
memory BIST on the RTL, `signoff run --only lock,design,bench,coverage` and
`--only mutants` at every level, and `--only lock,design,bench` on the
release 1.1 configuration and on the three of the 1 GHz grade (benches at
`period_ns=1.0`). It places every level with its checks, proves the
channel's placed netlist equal to its RTL, and runs `signoff run --early` on
every placed level and the scan shift through every chain. Release 1.3 has
the RTL, bench and design descriptions of release 1.2, so CI runs only
`--only lock,design` on it and leaves out its bench runs. The release 1.4
top has RTL and bench of its own (patched copies under
`build/mmc_top_queue_pop/src/`), and CI runs `--only lock,design,bench` on
it. CI leaves out the grades' layouts, their coverage
and mutants, and every check that needs a routed layout. `make signoff` and
`make signoff-900` run those.

The sign-off of the design is one command outside CI:

    make signoff

It builds every level of releases 1.2 and 1.3 to GDS through their ECO
stages (under `build/grade_1ghz/` and `build/grade_1ghz_spares/`) and makes
release 1.4 by its ECO on the release 1.3 top. It runs the `signoff`
command on each configuration alone, the partitions first, then the
project's own scripts on the final layouts: flat timing, the macro-pin
report, the scan shift and the memory BIST on the final netlists, the
four-state reset check, the floorplan and scan-target check and the SRAM via
check. Release 1.4 keeps the partitions of release 1.3, with their
macro-pin reports and SRAM via check. One summary line is printed per
configuration and per script, and the command fails if any failed. A
release run adds `SIGNOFF_FLAGS=--record`, which writes the figures to
`runs/signoff.csv`. The release 1.4 run took 148 minutes (record
`release_1_4`).

`make signoff-900` judges the 900 MHz releases 1.0 and 1.1 in the same way,
with a summary of its own (`build/signoff/summary-900.txt`). It has not been
timed alone, and the release 1.2 run, which judged releases 1.0 to 1.2
together, took 114 minutes (record `release_1_2`). `make signoff-1ghz`,
`make signoff-1ghz_spares` and `make signoff-queue-pop` judge release 1.2,
1.3 or 1.4 alone.

`make handoff` writes the hand-off views of every release under `build/`
and reads each back ([doc/integration.rst](doc/integration.rst), section 7).
Single steps are targets of their own, such as `make final-LEVEL`,
`flat-timing`, `scan-final`, `check-sram-vias`, `model` (the protocol models,
about 2.5 minutes) and `picture-readme` (the picture above). The 1 GHz
releases take them with `GRADE=1ghz` or `GRADE=1ghz_spares`, and the ECO
releases under the prefixes `fail-count-` and `queue-pop-`.

## Open items

The items below are open, and [doc/releases.rst](doc/releases.rst) lists
them per release.

- The top's drc `tool:` row at every release, described below (2,792
  markers at 1.0 and 1.1, 2,370 at 1.2, 2,436 at 1.3 and 1.4, records
  `release_1_0` to `release_1_4`).
- 16 mutant survivors, each with a written argument that no port shows it,
  none proved (record `mutants_second`).
- The top's global route overflow after repair, with no violation after
  detailed routing (100 tracks at 1.0, record `route_third`, and 71 at 1.3,
  record `release_1_3`).
- The thinnest timing figures, flat hold +0.05 ps at FF in release 1.0
  (record `signoff_third`) and flat setup +13.02 ps at SS on the changed
  pop of release 1.4 (record `release_1_4`).
- The 30 ps least delay that the 1 GHz partitions' scan inputs take from
  the top, which a change of the top must keep (specification, section 8.5).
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
`make check-sram-vias` (with `GRADE=1ghz` or `GRADE=1ghz_spares` on the
1 GHz releases), the project's own check, stands in for the item and passes.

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
