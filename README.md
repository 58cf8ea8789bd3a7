# Antvireo-MMC

Antvireo-MMC is the four-channel NAND mass-memory controller of an
Earth-observation recorder chip. It takes payload data on a 64-bit
AXI4-Stream, stripes it over four flash channels one 1 KB sector at a time,
protects each sector with a BCH code that corrects 24 bits, and plays the
stream back in order. A scheduler interleaves program, read and erase over
eight dies per channel by their busy times, through a 1,024-entry bad-block
and spare-die table. The block is built in ASAP7 for a 900 MHz core clock,
with memory BIST and full scan. It has three levels: the top `mmc_top`, the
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
results, with the run record (in `runs/`) and the commit that gave each. The
whole sign-off runs are recorded in `runs/signoff_second.rst`; the layout
figures come from the final databases of commit b69e03b.

| Target | Limit | Measured | Record | Commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | mmc_chan PASS, mmc_sched PASS, mmc_top OPEN: every check passes but drc rule M4.W.3, which stands in `signoff/pending` as a `tool:` row | signoff_second | b69e03b |
| Setup at SS, 5% OCV, 33 ps uncertainty, 900 MHz | slack 0 | sign-off: +27.8 ps chan, +42.1 ps sched, +14.1 ps top; flat over all levels: +38.0 ps | signoff_second, route_second | b69e03b |
| Hold at FF, 8 ps uncertainty | slack 0 | sign-off: +8.1 ps chan, +5.4 ps sched, +8.0 ps top; flat over all levels: +8.3 ps | signoff_second, route_second | b69e03b |
| Clock insertion at any flop or macro pin, both levels | at most 595 ps | 495.3 ps (flat timing) | route_second | b69e03b |
| Skew over both levels | at most 100 ps | 77.5 ps between registers joined by a path (flat timing) | route_second | b69e03b |
| Port budgets: stream, PHY, APB | 445 ps, 555 ps, 4.5 ns | in the SDC of every mode; sign-off's slack and constrained checks pass at every level | signoff_second | b69e03b |
| Starting utilization, channel and scheduler | 54%, 52% | 53.9%, 51.8% (floorplan check) | route_second | b69e03b |
| Top channels between tiles | at most 12 um | 9.936 um | route_second | b69e03b |
| SLVT share of cells | at most 32%, per level and in all | 0% at every level and in all (LVT and RVT only) | route_second | b69e03b |
| Static IR drop, top | 2.2% of the rail | 1.30% VDD, 1.31% VSS (sign-off, bump sources) | signoff_second | b69e03b |
| Static IR drop, partition | 0.3% of the rail | channel 0.13% VDD, 0.17% VSS; scheduler 0.19% VDD, 0.19% VSS (sign-off) | ir_partition, signoff_second | b69e03b |
| Scan chains | at most 450 flip-flops, inside one level | 358 chan, 381 sched, 404 top (84 in the top's pclk chain); shift simulation passes on every chain of the final netlists | route_second | b69e03b |
| Coverage of each level's bench | 90% of lines and branches | chan 99.2% and 99.2%, sched 100% and 100%, top 99.7% and 99.4% (in CI) | signoff_second | b69e03b |
| Stripe command to the channel input registers | at most 8 cycles | 6 | signoff_second | b69e03b |
| Sustained record | at least 1,200 MB/s | 1,423 MB/s | signoff_second | b69e03b |
| Sustained playback, 24 errors per codeword | at least 1,200 MB/s | 1,391 MB/s | signoff_second | b69e03b |
| Memory BIST on 24 macros | at most 50,000 cycles | 5,135, in RTL and on the synthesized and final netlists | signoff_second | b69e03b |
| Cells, channel (planned 23,000) | ceiling 46,000 | 17,241 synthesized, 19,729 routed | route_second | b69e03b |
| Cells, scheduler (planned 18,000) | ceiling 36,000 | 19,866 synthesized, 21,929 routed | route_second | b69e03b |
| Cells, top's own (planned 12,000) | ceiling 24,000 | 11,596 synthesized, 26,176 routed | route_second | b69e03b |
| Die outline | stated at RTL freeze | 582.336 x 130.68 um = 76,100 um2 (specification, section 8.1.1) | route_second | b69e03b |

The channel is 25% under its estimate with the codec parallelism at its
largest allowed value (6 bits per cycle), because the codec is smaller than
planned, and the scheduler is 10% over because of its 32 die timers
(runs/synth_first.rst). The cell ceilings bind the synthesized counts; the
top's routed count doubles its synthesized one through repair, hold
buffers and the repeaters of the scan inputs to the far tiles.

## RTL freeze

The RTL is frozen at commit 1cca155 ("Clock the scheduler's queue macros
only in cycles that access them"), the last RTL change, which the
scheduler's IR drop called for (runs/ir_partition.rst). From here on an RTL
change needs a reason from a report, a review or a failing test. The die
outline that the starting utilizations give, 582.336 x 130.68 um, is derived
in section 8.1.1 of the specification.

## Closed and open

Closed: the specification, interface and review table; the reference model
and the two protocol models; the RTL of every unit at full size, frozen; the
three self-checking benches, which pass in Verilator and in the simulator,
and their coverage, now in CI; every level through the whole flow to GDS,
rebuilt by make from committed files; the whole sign-off runs of the
channel and the scheduler (SIGNOFF PASS); flat timing over all levels; the
macro-pin report; the scan shift and four-state reset checks on the final
netlists.

The top's whole sign-off run passes every check but `drc`, on 2,965
markers of rule M4.W.3 (runs/signoff_second.rst). They are the landings of
the partitions' SRAM grid vias on the SRAMs' own M4 supply stripes: at the
top, sign-off takes the SRAMs inside the partitions as empty cells rather
than as their LEF pins, as the partitions' own runs take them, where the
same geometry passes. The item stands in `signoff/pending` as a `tool:` row,
and `make check-sram-vias` stands in: it checks that every M4 via landing
over an SRAM lies inside one of that SRAM's supply stripes.

Open: the top's drc item above (a `tool:` row); 16 mutant survivors over the
three levels, which by the arguments of runs/mutants_second.rst show at no
port but are not proved; the top's global route keeps an overflow of about 100
tracks against the router's adjusted capacity, with no gcell edge short of
real tracks; the layout holds 4% more cells than the 122,000 planned (127,021).

## Using the repository

The checks that CI runs are one command:

    make test

It runs the reference model's tests, the four-state reset check on the RTL,
`signoff run --only lock,design,bench,coverage` and `--only mutants` at every
level, the placement of every level with its checks, the equivalence proof
of the channel's placed netlist against its RTL, `signoff run --early` on
every placed level, and the scan shift through every chain. Outside CI, `make
model` runs the two protocol models (about 2.5 minutes), `make flow-all`
places every level, `make final-mmc_top` takes every level to GDS (about ten
minutes), `make flat-timing` times all levels flat, `make
macro-pins-mmc_chan macro-pins-mmc_sched` reports the paths into the macros,
`make scan-shift` and `make reset-x-final` check the final netlists, `make
check-sram-vias` checks the partitions' via landings on the SRAMs (the own
check that stands in for the top's drc item in `signoff/pending`), `make
ir-sources` writes the top's supply sources, `make pictures pictures-final`
draws the layout pictures (`make picture-readme` the one above), and `make
signoff` runs the whole sign-off of every level, the partitions first.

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
| `signoff/` | sign-off configurations, the specification's limits and open items |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool-specific make include, scripts and notes |
