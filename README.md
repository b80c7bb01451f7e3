# Puppis-EVB

Puppis-EVB is the event builder of a four-laser flow cytometer's acquisition
ASIC. It takes 64-bit pulse records from 32 detectors, aligns them in time,
gathers the records of each particle around its primary-beam record, and
streams the events on a 64-bit AXI4-Stream port, with control over AXI4-Lite.
It is built in IHP SG13G2 as one beam partition, `evb_beam`, placed four
times, and a top, `puppis_evb`. One layout serves two speed grades, 115 MHz
and 125 MHz.

![Routed top: four partitions and their SRAMs outlined, the histogram SRAMs at the west end and the output FIFO SRAMs at the east end of the middle strip](doc/images/puppis_evb_routed.png)

The picture shows the routed top with its four partitions merged in, drawn
from the final GDS of run m3 (commit fc99563); `make doc-image` draws it and
the routed partition that the plan shows.

## Release 1.1

Release 1.1 is commit fc99563. It adds the 125 MHz grade (`clk` 8.00 ns,
`axil_clk` 16.00 ns) to the same macro: one layout, closed at 8.00 ns and
signed off against the 115 MHz limits and against the 125 MHz limits, with one
set of hand-off views for both. The chip chooses the grade by the clock that
it drives.

- Sign-off at the release bars, each configuration with its own output
  folder: SIGNOFF PASS for `evb_beam` (run b11) and `puppis_evb` (c10) at
  115 MHz, and for `evb_beam_125` (g3) and `puppis_evb_125` (h3) at
  125 MHz. Runs b10, c9, g2 and h2 recorded the figures on the same layout.
- `make signoff SIGNOFF_FLAGS=--release` on a clean clone of fc99563, with
  `build/` empty, rebuilt both levels from synthesis, ran all four
  configurations at the release bars (all SIGNOFF PASS) and every project
  check at both grades (all passed), and built the hand-off, in 67 minutes
  (run m3). The layouts were byte for byte those of the recording runs. Its
  last step failed: the hand-off's view check found the top's shift views
  0.34 to 0.56 ns off their layout at `test_mode`. The fault was the check's,
  whose layout side left out the clock-gating checks at the clock muxes that
  the timing model counts. With that fixed (commit f2c1107), `make handoff`
  in the same clone passed (run m4).
- Changed from 1.0: the flow synthesizes and lays out both levels at 8.00 ns,
  with the partition's boundary budgets taken from flat timing; planned reset
  trees replace the repair chains; decap cells go in ahead of detailed
  routing; the hand-off gains shift-mode Liberty views and each mode's SDC at
  both grades; every project check runs at both grades, power, IR and BIST
  with the bench at each grade's clock. The RTL and the testbenches are those
  of release 1.0.
- Open: the four mutants that no port shows, as in 1.0, and the known
  weaknesses below.

To rebuild either grade, clone the repository, link `build/` to an empty
folder and run `make signoff SIGNOFF_FLAGS=--release`, which signs off both
grades on the one layout and builds the hand-off in `build/handoff`. A single
grade's sign-off is `signoff run signoff/evb_beam.toml` then
`signoff/puppis_evb.toml` for 115 MHz, or the `_125` configurations for
125 MHz. `make signoff-extra-rules` runs the kit's extra DRC rules on the top.

## Release 1.0

Release 1.0 is commit ff2f3cd, the 115 MHz macro alone. `make signoff SIGNOFF_FLAGS=--release` on a clean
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
the recording runs b10 and c9 (115 MHz) and g2 and h2
(125 MHz) on commit fc99563, which the release runs repeated on the same
layout. The project's checks are those of run m3. The outlines are fixed at
RTL freeze (the plan, section RTL freeze), and the sign-off limits hold them
by goals on die area.

| Level | Die | Core |
|---|---|---|
| `evb_beam` | 1,340.16 x 680.40 um | 1,330.56 x 665.28 um |
| `puppis_evb` | 2,760.48 x 2,003.40 um | 2,710.56 x 1,995.84 um |

| Target | Limit | 115 MHz | 125 MHz | Run |
|---|---|---|---|---|
| `evb_beam` sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | b11, g3 |
| `puppis_evb` sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | c10, h3 |
| Partition die area | <= 911,900 um2 | 911,845 um2 | same layout | b10 |
| Top die area | <= 5,530,400 um2 | 5,530,346 um2 | same layout | c9 |
| Partition setup slack, slow corner | >= 0 | +0.686 ns | +0.201 ns | b10, g2 |
| Partition hold slack, fast corner | >= 0 | +0.083 ns | +0.083 ns | b10, g2 |
| Top setup slack, slow corner | >= 0 | +0.645 ns | +0.230 ns | c9, h2 |
| Top hold slack, fast corner | >= 0 | +0.082 ns | +0.082 ns | c9, h2 |
| Flat setup and hold across the levels, all modes and corners | >= 0 | +0.490 ns, +0.053 ns | +0.090 ns, +0.053 ns | m3, `make check-flat-timing` |
| Flat setup and hold at placement (stage 4_cts) | >= 0 | +0.473 ns, +0.033 ns | +0.026 ns, +0.033 ns | f4 |
| Partition boundary groups within their budgets | top's share <= budget | half the period | every group, by 0.43 ns or more | m3, `make boundary-budgets` |
| Skew at the port registers across the levels | <= 0.5 ns (1.2 ns in shift) | 0.129 ns | 0.129 ns | m3, `make check-port-skew` |
| Partition static IR drop | <= 0.6% | 0.047% | 0.051% | b10, g2 |
| Top static IR drop | <= 1.0% | 0.345% | 0.375% | c9, h2 |
| Both levels added, at 1.25 times full load | <= 2% per rail | VDD 0.791%, VSS 0.628% | VDD 0.860%, VSS 0.683% | m3, `make check-ir-levels` |
| DRC of the merged top with the kit's extra rules | no marker | none | same layout | x2, `make signoff-extra-rules` |
| Partition utilization (cells over core less macros) | reported | 56.5% routed, 52.6% placed | same layout | m3, `make check-floorplan-routed` |
| Row channels between partitions | < 40 um | 30.24 um | same layout | m3, `make check-top-floorplan` |
| Header latency from window close, every uncontended window | <= 10 cycles | 7 cycles | 7 cycles | c9, h2 (bench) |
| Header latency of the first event after a core reset | exactly 7 cycles | 7 cycles | 7 cycles | c9, h2 (bench) |
| Gap cycles inside an event | 0 | 0 | 0 | c9, h2 (bench) |
| List throughput at full load | one word per cycle | 0.986 | 0.986 | c9, h2 (bench) |
| Full-load power, typical corner | no limit | 62.3 mW | 67.7 mW | c9, h2 |
| Idle cell power / full load, final netlists | <= 15% | 7.4% | 7.4% | m3, `make check-power-final` |
| One-beam cell power / full load, final netlists | <= 40% | 37.2% | 37.2% | m3 |
| BIST run cell power / full load | no limit | 43.9% (72.1% with SRAMs, an estimate) | 43.9% (72.1% with SRAMs, an estimate) | m3 |
| Flops behind clock gates | >= 92% | 96.5% partition, 96.4% top | same netlists | m3, `make check-clock-gating` |
| Scan chains, at most 500 flops | shift clean at 40 ns | 8 x 372 partition, 10 x 409 or 410 top | same | m3, `make check-scan` |
| BIST on all 13 SRAMs, final netlists, at the grade's clock | passes | passes | passes | m3, `make check-bist-netlist` |
| BIST test time, `clk` cycles after reset | 10,247 partition, 17,927 top | exact in both benches | exact | b10, c9, g2, h2 |
| No unknown control output after reset | none | none | same RTL | m3, `make check-xprop` |
| Timing views against their layouts, functional and shift | within 10 ps | 1.3 ps partition, 5.1 ps top functional, 7.7 ps top shift | same views | m4, `make check-views` |
| Coverage, lines and branches | >= 90% | 98.6% and 98.8% partition, 99.2% and 98.8% top | same | b10, c9, g2, h2 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 partition, 27 of 30 and 20 of 20 top | same | b10, c9, g2, h2 |
| Cells, partition (synthesized) | about 16,000 | 13,755 | same | b10 |
| Cells, top's own (synthesized) | about 14,000 | 15,412 | same | c9 |
| Cells in all levels, placed (four partitions and the top) | about 78,000 | 92,407 | same | m3, `make cell-count` |
| `N_SLOTS` | 8 to 24 | 8 | 8 | s1 |

Runs are listed in `runs/runs.csv`, with records of those that decided
something, and the sign-off figures in `runs/signoff.csv`. The SRAM power
figures rest on the kit's typical Liberty model and are estimates.

## What is closed and what is open

Closed:

- The RTL of both levels, frozen on commit 8c3ed34, with the reference models
  and both testbenches. No RTL changed after freeze.
- Both levels from synthesis to GDS at the frozen outlines, which the
  sign-off limits hold by their die-area goals, with scan chains, clock
  trees, planned reset trees, power grids, decap and hand-off views, closed at
  8.00 ns and signed off by the sign-off command at the release bars of both
  speed grades.
- The project's own checks, each seen to fail on a bad input in
  `tests/cases`, and those that depend on the clock at both grades: floorplan
  of both levels, TopMetal2 spacing, power from bench activity on the final
  netlists, clock-gated share, scan shift through every chain, flat timing,
  the partition's boundary budgets at 125 MHz, skew at the port registers
  across the levels, the added IR drop, four-state control outputs, BIST on
  the final netlists, the hand-off LEF and timing views of both modes, the
  cell count by class, the repair breakdown, and the top bench's latency
  checks. No SDC limits the slew on clock paths, so the slew at every
  clock-tree pin is not measured; `make check-port-skew` fails if one does.
- The hand-off views of both levels (`make handoff`, part of `make signoff`)
  and the integration notes.
- A one-off run of a stricter copy of the kit's antenna deck, which counts no
  diode as protection, found nothing on release 1.0's merged top GDS (run a2).
  It is not part of `make` and was not repeated on release 1.1.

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
  carry the same nominal RC. The Liberty views cover the functional mode and
  scan shift, not BIST.
- The top's share of the partition's boundary paths moved by up to 1.0 ns
  between layouts. The budgets at 125 MHz hold it with 0.43 ns or more on the
  final layout, and `make boundary-budgets` must be rerun after any change of
  the top's layout.
- At 125 MHz the record FIFO covers a transit of at most 34.3 us at full load,
  against 37.3 us at 115 MHz (the integration notes, section Time base and
  detectors).
- The kit's DRC with decap cells placed was run once on the partition alone
  (run d1); each level's sign-off DRC judges its final layout.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources of both levels at both grades
(lock, design, bench, coverage and mutants), the partition flow through
placement with its floorplan check and equivalence proof, early sign-off of
both levels at both grades, the top through placement with its floorplan
check, and the project's own checks on their bad cases. It ends with a line `N passed, N failed`.

Other targets:

| Target | Builds |
|---|---|
| `make signoff` | both levels to GDS, the sign-off command on the four configurations (`SIGNOFF_FLAGS=--release` or `--record`), every check below on the final layouts at both grades, and the hand-off views |
| `make checks-grades` | every final check, those that depend on the clock at 115 and at 125 MHz |
| `make boundary-budgets` | the top's share of each partition boundary group in flat timing at 125 MHz, against the partition's budgets |
| `make repair-breakdown reset-tree-report` | repair cells and diodes by step and region, and the reset trees' insertion delay and slack |
| `make signoff-extra-rules` | the kit's extra DRC rules on the top's merged GDS |
| `make synth` | netlists of both levels |
| `make place timing` | the partition to detailed placement, timing per mode |
| `make cts route finish gds abstract` | the partition to GDS and its LEF and Liberty views |
| `make top` | the top to GDS, its IR estimate, picture and TopMetal2 check |
| `make checks-final` | power from bench activity, clock-gated share and scan shift on the final netlists (`GRADE=115` or `125`) |
| `make check-flat-timing check-xprop check-bist-netlist` | flat timing, four-state control outputs, BIST on the final netlists (`GRADE`) |
| `make check-levels` | added IR drop, skew at the port registers, top floorplan (`GRADE`; `LEVELS_BEAM_RUN_125` and the like name the sign-off runs) |
| `make check-floorplan-routed` | the routed partition against the frozen outline |
| `make handoff` | GDS, LEF, functional and shift Liberty, netlists, parasitics, constraints of both grades and the power and IR reports of both grades for both levels in `build/handoff`, with the view and LEF checks |
| `make cell-count` | placed cells of both final layouts by class |
| `make doc-image` | the pictures of the routed top and partition |
| `make check-cases check-levels-cases check-handoff-cases` | the project's checks on their bad inputs (`check-views-case` needs the routed partition) |

Sign-off of one level: `signoff run signoff/evb_beam.toml` (then
`signoff/puppis_evb.toml`), or the `_125` configurations for the 125 MHz
grade.

Required tools: the sign-off command `signoff`, OpenROAD, KLayout with its
Python module, Verilator, and the four tools that `tools/README.rst` lists
with their versions and steps. The IHP SG13G2 kit is read from `$PDK_ROOT`
and the flow platform from `$FLOW_HOME`.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, registers and behaviour of both levels.
- `doc/design_review.rst`: the review table and the tests that cover it.
- `doc/integration.rst`: notes for chip integration.
