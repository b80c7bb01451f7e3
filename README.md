# Puppis-EVB

Puppis-EVB is the event builder of a four-laser flow cytometer's acquisition
ASIC. It takes 64-bit pulse records from 32 detectors, aligns them in time,
gathers the records of each particle around its primary-beam record, and
streams the events on a 64-bit AXI4-Stream port, with control over AXI4-Lite.
It is built in IHP SG13G2 at 115 MHz as one beam partition, `evb_beam`, placed
four times, and a top, `puppis_evb`.

![Routed top: four partitions and their SRAMs outlined, the histogram SRAMs at the west end and the output FIFO SRAMs at the east end of the middle strip](doc/images/puppis_evb_routed.png)

The picture shows the routed top with its four partitions merged in, drawn
from the final GDS of run m2 (commit ff2f3cd); `make doc-image` draws it and the
routed partition that the plan shows.

## Release 1.0

Release 1.0 is commit ff2f3cd. `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of that commit, with `build/` empty, rebuilt both levels from synthesis
in 30 minutes (run m2). The sign-off command gave SIGNOFF PASS for
`evb_beam` (run b8) and SIGNOFF PASS for `puppis_evb` (run c7) at the release
bars, with every figure within 2% of runs b7 and c6, which recorded them on
the same layouts. Every project check passed on those layouts, and the
hand-off views of both levels were built and checked. The kit's extra DRC
rules, which a release run of a block over 10,000 cells leaves out, passed on
the top's merged GDS in run x1, and the partition's own normal runs include
them.

To rebuild the release, clone the repository, link `build/` to an empty
folder, and run `make signoff SIGNOFF_FLAGS=--release`, then
`make signoff-extra-rules`. The hand-off views are then in `build/handoff`.
What stays open is listed below and in `signoff/pending`: four mutants that
no port shows, and the known weaknesses.

## Targets and results

The table is the one place where figures stand. Sign-off figures come from
runs b7 and c6 (commit f958fc0), which the release run m2 (commit ff2f3cd)
repeated within 2% on the same layouts. The project's checks are those of
run m2. The outlines are fixed at RTL freeze (the plan, section RTL freeze),
and the sign-off limits hold them by goals on die area.

| Level | Die | Core |
|---|---|---|
| `evb_beam` | 1,340.16 x 680.40 um | 1,330.56 x 665.28 um |
| `puppis_evb` | 2,760.48 x 2,003.40 um | 2,710.56 x 1,995.84 um |

| Target | Limit | Measured | Run |
|---|---|---|---|
| `evb_beam` sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | b8 (m2) |
| `puppis_evb` sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | c7 (m2) |
| Partition die area | <= 911,900 um2 | 911,845 um2 | b7 |
| Top die area | <= 5,530,400 um2 | 5,530,346 um2 | c6 |
| Partition setup slack, slow corner, 8.70 ns | >= 0 | +0.661 ns | b7 |
| Partition hold slack, fast corner | >= 0 | +0.076 ns | b7 |
| Top setup slack, slow corner | >= 0 | +0.578 ns | c6 |
| Top hold slack, fast corner | >= 0 | +0.078 ns | c6 |
| Flat setup and hold across the levels, all modes and corners | >= 0 | +0.418 ns, +0.055 ns | m2, `make check-flat-timing` |
| Skew at the port registers across the levels | <= 0.5 ns (1.2 ns in shift) | 0.113 ns | m2, `make check-port-skew` |
| Partition static IR drop | <= 0.6% | 0.046% | b7 |
| Top static IR drop | <= 1.0% | 0.336% | c6 |
| Both levels added, at 1.25 times full load | <= 2% per rail | VDD 0.763%, VSS 0.651% | m2, `make check-ir-levels` |
| DRC of the merged top with the kit's extra rules | no marker | none | x1, `make signoff-extra-rules` |
| Partition utilization (cells over core less macros) | 56% | 56.0% routed, 51.8% placed | b7, `make check-floorplan-routed` |
| Row channels between partitions | < 40 um | 30.24 um | m2, `make check-top-floorplan` |
| Header latency from window close, every uncontended window | <= 10 cycles | 7 cycles | c6 (bench) |
| Header latency of the first event after a core reset | exactly 7 cycles | 7 cycles | c6 (bench) |
| Gap cycles inside an event | 0 | 0 | c6 (bench) |
| List throughput at full load | one word per cycle | 0.986 | c6 (bench) |
| Full-load power, typical corner | no limit | 61.7 mW | c6 |
| Idle cell power / full load, final netlists | <= 15% | 7.6% | m2, `make check-power-final` |
| One-beam cell power / full load, final netlists | <= 40% | 37.3% | m2 |
| BIST run cell power / full load | no limit | 42.4% (71.5% with SRAMs, an estimate) | m2 |
| Flops behind clock gates | >= 92% | 96.5% partition, 96.4% top | m2, `make checks-final` |
| Scan chains, at most 500 flops | shift clean | 8 x 372 partition, 10 x 409 or 410 top | m2, `make checks-final` |
| BIST on all 13 SRAMs, final netlists | passes | passes | m2, `make check-bist-netlist` |
| BIST test time, `clk` cycles after reset | 10,247 partition, 17,927 top | exact in both benches | b7, c6 |
| No unknown control output after reset | none | none | m2, `make check-xprop` |
| Timing views against their layouts | within 10 ps | 0.9 ps partition, 5.1 ps top | m2, `make check-views` |
| Coverage, lines and branches | >= 90% | 98.6% and 98.8% partition, 99.2% and 98.8% top | b7, c6 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 partition, 27 of 30 and 20 of 20 top | b7, c6 |
| Cells, partition (synthesized) | about 16,000 | 13,697 | b7 |
| Cells, top's own (synthesized) | about 14,000 | 15,323 | c6 |
| Cells in all levels, placed (four partitions and the top) | about 78,000 | 93,096 | m2, `make cell-count` |
| `N_SLOTS` | 8 to 24 | 8 | s1 |

Runs are listed in `runs/runs.csv`, with records of those that decided
something, and the sign-off figures in `runs/signoff.csv`. The SRAM power
figures rest on the kit's typical Liberty model and are estimates.

## What is closed and what is open

Closed:

- The RTL of both levels, frozen on commit 8c3ed34, with the reference models
  and both testbenches. No RTL changed after freeze.
- Both levels from synthesis to GDS at the frozen outlines, which the
  sign-off limits hold by their die-area goals, with scan chains, clock
  trees, power grids and hand-off views, signed off by the sign-off command at
  the release bars.
- The project's own checks, each seen to fail on a bad input in
  `tests/cases`: floorplan of both levels, TopMetal2 spacing, power from
  bench activity on the final netlists, clock-gated share, scan shift through
  every chain, flat timing, skew at the port registers across the levels, the
  added IR drop, four-state control outputs, BIST on the final netlists, the
  hand-off LEF and timing views, the cell count by class, and the top bench's
  latency checks. No SDC limits the slew on clock paths, so the slew at every
  clock-tree pin is not measured; `make check-port-skew` fails if one does.
- The hand-off views of both levels (`make handoff`, part of `make signoff`)
  and the integration notes.
- A one-off run of a stricter copy of the kit's antenna deck, which counts no
  diode as protection, found nothing on the final top's merged GDS (run a2). It is not part of `make`.

Open, each in `signoff/pending`:

- Four mutants that no test catches, one in the partition (91) and three at
  the top (6, 18, 28). Each row gives the reason that no port shows it.

Known weaknesses:

- The top bench places each window's close from its own replay of the record
  path. Its rule for a bank that may or may not be free is not proven, and
  under continuous load most windows have the output busy or follow an
  excluded one, so the latency figure rests mostly on lighter phases.
- The one-beam power figure is pessimistic, because its bench drives beam 0
  at 0.27 to 0.29 records per cycle against the plan's 0.222.
- A partition whose clock stays stopped for 2^24 - 512 to 2^24 cycles counts
  the first record after the gap as late (the interface specification,
  section Record path).
- The added IR drop takes the worst node of each level and scales each level
  by its bench's record rate, so it errs high.
- The kit has one set of extraction rules, so the hand-off's three SPEF files
  carry the same nominal RC, and the Liberty views cover the functional mode
  only.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources of both levels (lock, design,
bench, coverage and mutants), the partition flow through placement with its
floorplan check and equivalence proof, early sign-off of both levels, the top
through placement with its floorplan check, and the project's own checks on
their bad cases. It ends with a line `N passed, N failed`.

Other targets:

| Target | Builds |
|---|---|
| `make signoff` | both levels to GDS, the sign-off command on each (`SIGNOFF_FLAGS=--release` or `--record`), every check below on the final layouts, and the hand-off views |
| `make signoff-extra-rules` | the kit's extra DRC rules on the top's merged GDS |
| `make synth` | netlists of both levels |
| `make place timing` | the partition to detailed placement, timing per mode |
| `make cts route finish gds abstract` | the partition to GDS and its LEF and Liberty views |
| `make top` | the top to GDS, its IR estimate, picture and TopMetal2 check |
| `make checks-final` | power from bench activity, clock-gated share and scan shift on the final netlists |
| `make check-flat-timing check-xprop check-bist-netlist` | flat timing, four-state control outputs, BIST on the final netlists |
| `make check-levels` | added IR drop, skew at the port registers, top floorplan (`LEVELS_BEAM_RUN`, `LEVELS_TOP_RUN` name the sign-off runs) |
| `make check-floorplan-routed` | the routed partition against the frozen outline |
| `make handoff` | GDS, LEF, Liberty, netlists, parasitics, constraints and the power and IR reports of both levels in `build/handoff`, with the view and LEF checks |
| `make cell-count` | placed cells of both final layouts by class |
| `make doc-image` | the pictures of the routed top and partition |
| `make check-cases check-levels-cases check-handoff-cases` | the project's checks on their bad inputs (`check-views-case` needs the routed partition) |

Sign-off of one level: `signoff run signoff/evb_beam.toml` (then
`signoff/puppis_evb.toml`).

Required tools: the sign-off command `signoff`, OpenROAD, KLayout with its
Python module, Verilator, and the four tools that `tools/README.rst` lists
with their versions and steps. The IHP SG13G2 kit is read from `$PDK_ROOT`
and the flow platform from `$FLOW_HOME`.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, registers and behaviour of both levels.
- `doc/design_review.rst`: the review table and the tests that cover it.
- `doc/integration.rst`: notes for chip integration.
