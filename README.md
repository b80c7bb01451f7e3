# Puppis-EVB

Puppis-EVB is the event builder of a four-laser flow cytometer's acquisition
ASIC. It takes 64-bit pulse records from 32 detectors, aligns them in time,
gathers the records of each particle around its primary-beam record, and
streams the events on a 64-bit AXI4-Stream port, with control over AXI4-Lite.
It is built in IHP SG13G2 at 115 MHz as one beam partition, `evb_beam`, placed
four times, and a top, `puppis_evb`.

![Routed top: four partitions and their SRAMs outlined, the histogram SRAMs at the west end and the output FIFO SRAMs at the east end of the middle strip](doc/images/puppis_evb_routed.png)

The picture shows the routed top with its four partitions merged in, drawn
from the final GDS of the layouts of runs b6 and c5 (commit 79655f4);
`make doc-image` draws it and the routed partition that the plan shows.

## Targets and results

Both levels are signed off at RTL freeze: the sign-off command gave SIGNOFF
PASS for `evb_beam` in run b6 and for `puppis_evb` in run c5 (commit
79655f4), in all three modes at the slow and fast corners, and the project's
own checks pass on the same layouts. `make signoff` on a clean clone of
commit 244a94d rebuilt both levels from synthesis, gave SIGNOFF PASS for both
with their figures within 2% of the recorded ones, and passed every project check
(run m1, 29 minutes). The top's DRC ran the kit's main rules
without the extra ones, as the command does at a release of a block over
10,000 cells.

RTL freeze is declared on the RTL of commit 8c3ed34. Since then an RTL change
needs a reason from a report, a review or a failing test, given in its commit.
The outlines are fixed from the measured area of the frozen RTL (the plan,
section RTL freeze):

| Level | Die | Core |
|---|---|---|
| `evb_beam` | 1,340.16 x 680.40 um | 1,330.56 x 665.28 um |
| `puppis_evb` | 2,760.48 x 2,003.40 um | 2,710.56 x 1,995.84 um |

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `evb_beam` sign-off | SIGNOFF PASS | SIGNOFF PASS | b6, 79655f4 |
| `puppis_evb` sign-off | SIGNOFF PASS | SIGNOFF PASS | c5, 79655f4 |
| Partition setup slack, slow corner, 8.70 ns | >= 0 | +0.661 ns | b6 |
| Partition hold slack, fast corner | >= 0 | +0.076 ns | b6 |
| Top setup slack, slow corner | >= 0 | +0.642 ns | c5 |
| Top hold slack, fast corner | >= 0 | +0.067 ns | c5 |
| Flat setup and hold across the levels, all modes and corners | >= 0 | +0.443 ns, +0.055 ns | f2, `make check-flat-timing` |
| Skew at the port registers across the levels | <= 0.5 ns (1.2 ns in shift) | 0.104 ns | l1, `make check-port-skew` |
| Partition static IR drop | <= 0.6% | 0.046% | b6 |
| Top static IR drop | <= 1.0% | 0.341% | c5 |
| Both levels added, at 1.25 times full load | <= 2% per rail | VDD 0.726%, VSS 0.633% | l1, `make check-ir-levels` |
| Partition utilization (cells over core less macros) | 56% | 56.0% routed, 51.8% placed | b6, `make check-floorplan-routed` |
| Row channels between partitions | < 40 um | 30.24 um | `make check-top-floorplan` |
| Header latency from window close | <= 10 cycles | 7 cycles | c5 (bench) |
| Gap cycles inside an event | 0 | 0 | c5 (bench) |
| List throughput at full load | one word per cycle | 0.986 | c5 (bench) |
| Idle cell power / full load, final netlists | <= 15% | 7.8% | p3, `make check-power-final` |
| One-beam cell power / full load, final netlists | <= 40% | 37.5% | p3 |
| BIST run cell power / full load | no limit | 42.3% (71.5% with SRAMs, an estimate) | p3 |
| Flops behind clock gates | >= 92% | 96.5% partition, 96.4% top | `make checks-final` |
| Scan chains, at most 500 flops | shift clean | 8 x 372 partition, 10 x 409 or 410 top | `make checks-final` |
| BIST on all 13 SRAMs, final netlists | passes | passes | `make check-bist-netlist` |
| BIST test time, `clk` cycles after reset | 10,247 partition, 17,927 top | exact in both benches | b6, c5 |
| No unknown control output after reset | none | none | `make check-xprop` |
| Coverage, lines and branches | >= 90% | 98.6% and 98.8% partition, 99.2% and 98.8% top | b6, c5 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 partition, 27 of 30 and 19 of 20 top | b6, c5 |
| Cells, partition (synthesized) | about 16,000 | 13,697 | b6 |
| Cells, top's own (synthesized) | about 14,000 | 15,323 | c5 |
| Cells in all levels, placed | about 78,000 | 67,033 | c5 |
| `N_SLOTS` | 8 to 24 | 8 | s1 |

Figures come from the runs in `runs/` (table `runs/runs.csv`, one record for
each run that decided something) and, for sign-off, from `runs/signoff.csv`.
Runs f2 and l1 are the project's checks on the layouts and sign-off runs of
b6 and c5, and p3 the power check on the same layouts. The SRAM power
figures rest on the kit's typical Liberty model and are estimates.

## What is closed and what is open

Closed:

- The RTL of both levels, frozen, with the reference models and both
  testbenches.
- Both levels from synthesis to GDS at the frozen outlines, with scan chains,
  clock trees, power grids and hand-off views, signed off by the sign-off
  command.
- The project's own checks, each seen to fail on a bad input in
  `tests/cases`: floorplan of both levels, TopMetal2 spacing, power from
  bench activity on the final netlists, clock-gated share, scan shift through
  every chain, flat timing, skew at the port registers across the levels, the
  added IR drop, four-state control outputs and BIST on the final netlists.
  No SDC limits the slew on clock paths, so the slew at every clock-tree pin
  is not measured; `make check-port-skew` fails if one does.
- A one-off run of a stricter copy of the kit's antenna deck, which counts no
  diode as protection, found nothing on the top's merged GDS (run a1). It is
  not part of `make`.

Open, each in `signoff/pending`:

- Surviving mutants that no test catches yet, one in the partition and four
  at the top. Each row gives the reason that no port shows it and what a test
  would need.

Known weaknesses:

- The top bench measures header latency only on windows closed by the
  timeout, whose close cycle it can place from `det_time`.
- The one-beam power figure is pessimistic, because its bench drives beam 0
  at 0.27 to 0.29 records per cycle against the plan's 0.222.
- A partition whose clock stays stopped for 2^24 - 512 to 2^24 cycles counts
  the first record after the gap as late (the interface specification,
  section Record path).
- The added IR drop takes the worst node of each level and scales each level
  by its bench's record rate, so it errs high.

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
| `make signoff` | both levels to GDS, the sign-off command on each, and every check below on the final layouts |
| `make synth` | netlists of both levels |
| `make place timing` | the partition to detailed placement, timing per mode |
| `make cts route finish gds abstract` | the partition to GDS and its LEF and Liberty views |
| `make top` | the top to GDS, its IR estimate, picture and TopMetal2 check |
| `make checks-final` | power from bench activity, clock-gated share and scan shift on the final netlists |
| `make check-flat-timing check-xprop check-bist-netlist` | flat timing, four-state control outputs, BIST on the final netlists |
| `make check-levels` | added IR drop, skew at the port registers, top floorplan (`LEVELS_BEAM_RUN`, `LEVELS_TOP_RUN` name the sign-off runs) |
| `make check-floorplan-routed` | the routed partition against the frozen outline |
| `make handoff` | GDS, LEF, Liberty, netlists, parasitics and constraints of both levels in `build/handoff` |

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
