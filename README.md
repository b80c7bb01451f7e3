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
from the final GDS of run n1 (commit 4a19120, release 1.2); `make doc-image`
draws it and the routed partition that the plan shows.

## Release 1.2

Release 1.2 is commit e2b38bb. It is the macro of release 1.1, with the
same RTL, benches, outlines, limits and targets at both grades, on base
layers that take later changes in metal alone:

- Spare cells in both levels: 30 clusters in the partition and 57 at the top,
  each with 15 spare cells (gates, a buffer, a delay cell, a scan flop with its
  clock gate and a diode) and four tie cells, within 150 um of every
  standard-cell site, and 30 small groups along the top's edge margins. Spare
  flops are on the scan chains and reset trees, and each spare clock gate
  hangs from the clock of the unit around it. `make check-spares` measures
  the distances per region and lists every spare flop's clock and reset; the
  hand-off carries each level's spare inventory.
- Antenna diodes by need: the top's 3,175 partition-pin diodes are gone. A
  diode goes where the router's check finds a rule broken, or beside a
  partition pin whose inner wire alone nears the ratio as sign-off reads it:
  21 at the top.
- A scripted metal-only ECO stage (`make eco`), with a functional and a
  timing-fix kind, shown on a test change of each level and on a hold fix,
  each signed off at both grades through a configuration of its own
  (`make eco-signoff`). The test ECOs are not released. The stage's fanout
  fix (commit 87ab553) came after the release commit, which `make signoff`
  does not touch; the top test ECO was made with it.

- `make signoff SIGNOFF_FLAGS=--release` on a clean clone of e2b38bb, with
  `build/` empty and an empty HOME, rebuilt both levels from synthesis, gave
  SIGNOFF PASS for all four configurations at the release bars, passed every
  project check at both grades and the spare check, and built the hand-off,
  in 100 minutes beside other runs (run m5). The layouts were byte for byte
  those of the recording runs b12, c11, g4 and h4 (run n1).
- Changed from 1.1: spare cells and their check, diodes by need, the spare
  inventory in the hand-off, the clock-tree report, and the ECO stage. The
  top now stitches its scan chains after global placement. The RTL, the
  testbenches and the limits are those of release 1.1.
- Open: the four mutants that no port shows, as in 1.1, and the known
  weaknesses below.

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

The table is the one place where figures stand, for release 1.2. Sign-off
figures come from the recording runs b12 and c11 (115 MHz) and g4 and h4
(125 MHz) on the layouts of commit 4a19120, which the release run m5
repeated from a clean clone. The project's checks are those of run n1 on the
same layouts. The outlines are fixed at RTL freeze (the plan, section RTL
freeze), and the sign-off limits hold them by goals on die area.

| Level | Die | Core |
|---|---|---|
| `evb_beam` | 1,340.16 x 680.40 um | 1,330.56 x 665.28 um |
| `puppis_evb` | 2,760.48 x 2,003.40 um | 2,710.56 x 1,995.84 um |

| Target | Limit | 115 MHz | 125 MHz | Run |
|---|---|---|---|---|
| `evb_beam` sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | m5 |
| `puppis_evb` sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | m5 |
| Partition die area | <= 911,900 um2 | 911,845 um2 | same layout | b12 |
| Top die area | <= 5,530,400 um2 | 5,530,346 um2 | same layout | c11 |
| Partition setup slack, slow corner | >= 0 | +0.852 ns | +0.355 ns | b12, g4 |
| Partition hold slack, fast corner | >= 0 | +0.079 ns | +0.079 ns | b12, g4 |
| Top setup slack, slow corner | >= 0 | +0.811 ns | +0.411 ns | c11, h4 |
| Top hold slack, fast corner | >= 0 | +0.069 ns | +0.069 ns | c11, h4 |
| Flat setup and hold across the levels, all modes and corners | >= 0 | +0.691 ns, +0.047 ns | +0.291 ns, +0.047 ns | n1, `make check-flat-timing` |
| Partition boundary groups within their budgets | top's share <= budget | half the period | every group, by 0.136 ns or more | n1, `make boundary-budgets` |
| Skew at the port registers across the levels | <= 0.5 ns (1.2 ns in shift) | 0.211 ns | 0.211 ns | n1, `make check-port-skew` |
| Partition static IR drop | <= 0.6% | 0.040% | 0.044% | b12, g4 |
| Top static IR drop | <= 1.0% | 0.367% | 0.399% | c11, h4 |
| Both levels added, at 1.25 times full load | <= 2% per rail | VDD 0.823%, VSS 0.676% | VDD 0.895%, VSS 0.735% | n1, `make check-ir-levels` |
| DRC of the merged top with the kit's extra rules | no marker | none on release 1.1 (x2); not repeated on 1.2 | same layout | x2 |
| Partition utilization (cells over core less macros) | reported | 58.1% routed | same layout | n1, `make check-floorplan-routed` |
| Row channels between partitions | < 40 um | 30.24 um | same layout | n1, `make check-top-floorplan` |
| Header latency from window close, every uncontended window | <= 10 cycles | 7 cycles | 7 cycles | c11, h4 (bench) |
| Header latency of the first event after a core reset | exactly 7 cycles | 7 cycles | 7 cycles | c11, h4 (bench) |
| Gap cycles inside an event | 0 | 0 | 0 | c11, h4 (bench) |
| List throughput at full load | one word per cycle | 0.986 | 0.986 | c11, h4 (bench) |
| Full-load power, typical corner | no limit | 63.8 mW | 69.3 mW | c11, h4 |
| Idle cell power / full load, final netlists | <= 15% | 7.8% | 7.8% | n1, `make check-power-final` |
| One-beam cell power / full load, final netlists | <= 40% | 37.8% | 37.8% | n1 |
| BIST run cell power / full load | no limit | 46.5% (72.7% with SRAMs, an estimate) | 46.5% (72.7% with SRAMs, an estimate) | n1 |
| Flops behind clock gates | >= 92% | 96.5% partition, 96.4% top | same netlists | n1, `make check-clock-gating` |
| Scan chains, at most 500 flops, spares included | shift clean at 40 ns | 8 x 375 or 376 partition, 10 x 415 or 416 top | same | n1, `make check-scan` |
| BIST on all 13 SRAMs, final netlists, at the grade's clock | passes | passes | passes | n1, `make check-bist-netlist` |
| BIST test time, `clk` cycles after reset | 10,247 partition, 17,927 top | exact in both benches | exact | b12, c11, g4, h4 |
| No unknown control output after reset | none | none | same RTL | n1, `make check-xprop` |
| Timing views against their layouts, functional and shift | within 10 ps | 8.8 ps or less | same views | n1, `make check-views` |
| Coverage, lines and branches | >= 90% | 98.6% and 98.8% partition, 99.2% and 98.8% top | same | b12, c11, g4, h4 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 partition, 27 of 30 and 20 of 20 top | same | b12, c11, g4, h4 |
| Cells, top's own, synthesized | about 14,000 (synthesized) | 15,412 | same | c11 |
| Cells, partition, placed (logic to ties) | about 16,000 (placed) | 17,128 | same | n1, `make cell-count` |
| Cells, top, placed (logic to ties) | no estimate | 23,752 | same | n1 |
| Spare cells, ties included | about 1.5% of placed cells | 570 partition (3.2%), 1,233 top (4.9%) | same | n1, `make cell-count` |
| Spare distance from every site, per region | <= 150 um | 143.4 um partition, 145.0 um strip, 140.1 um margins | same | n1, `make check-spares` |
| Antenna diodes | by need | 1 partition, 21 top (3,175 in release 1.1) | same | n1, `make repair-breakdown` |
| Stricter antenna deck, no diode counted | listed | nothing on either level | same GDS | a3, `make antenna-strict` |
| Test ECOs signed off at both grades | SIGNOFF PASS | all eight configurations of the partition change (alone and inside the released top), the top change and the hold fix | same | e1 to e8 |
| Layout checks on each test ECO (flat timing, budgets, port skew, added IR, power) | pass at both grades | all passed | all passed | e9, `make eco-signoff` |
| `N_SLOTS` | 8 to 24 | 8 | 8 | s1 |

The plan (section Cell counts against the plan) explains the cell rows: the
partition's estimate counts placed cells and the top's synthesized ones, so
each is compared with its own kind.

Runs are listed in `runs/runs.csv`, with records of those that decided
something, and the sign-off figures in `runs/signoff.csv`. The SRAM power
figures rest on the kit's typical Liberty model and are estimates.

## What is closed and what is open

Closed:

- The RTL of both levels, frozen on commit 8c3ed34, with the reference models
  and both testbenches. No RTL changed after freeze.
- Both levels from synthesis to GDS at the frozen outlines, which the
  sign-off limits hold by their die-area goals, with scan chains, clock
  trees, planned reset trees, power grids, decap, spare cells, antenna diodes
  by need and hand-off views, closed at 8.00 ns and signed off by the
  sign-off command at both speed grades.
- The project's own checks, each seen to fail on a bad input in
  `tests/cases`, and those that depend on the clock at both grades: floorplan
  of both levels, TopMetal2 spacing, power from bench activity on the final
  netlists, clock-gated share, scan shift through every chain, flat timing,
  the partition's boundary budgets at 125 MHz, skew at the port registers
  across the levels, the added IR drop, four-state control outputs, BIST on
  the final netlists, the hand-off LEF and timing views of both modes, the
  cell count by class, the repair breakdown, the spare distances and clocks,
  the partition LEF's antenna figures, and the top bench's latency checks. No
  SDC limits the slew on clock paths, so the slew at every clock-tree pin is
  not measured; `make check-port-skew` fails if one does.
- The hand-off views of both levels (`make handoff`, part of `make signoff`),
  with each level's spare inventory, and the integration notes.
- The ECO stage and its test ECOs (the plan, section Spare cells and the ECO
  stage), with its bad cases: a change that needs more spares than are in
  reach (`make eco-case-bad`) and a hold fix with too few delay cells in
  reach (`make eco-hold-case-bad`).
- The stricter antenna deck on both levels' release 1.2 GDS (run a3).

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
- The top's share of the partition's boundary paths moves with each top
  layout (by up to 1.0 ns in release 1.1). On the release 1.2 layout the
  budgets at 125 MHz hold it with 0.136 ns or more (the records group), and
  `make boundary-budgets` must be rerun after any change of the top's layout,
  an ECO included.
- At 125 MHz the record FIFO covers a transit of at most 34.3 us at full load,
  against 37.3 us at 115 MHz (the integration notes, section Time base and
  detectors).
- The kit's DRC with decap cells placed was run once on the partition alone
  (run d1); each level's sign-off DRC judges its final layout.
- The kit's extra DRC rules were not run on the release 1.2 top (47 minutes on
  release 1.1, run x2); the partition's recording runs include them.
- The spares take 3.2% of the partition's placed cells and 4.9% of the top's,
  against about 1.5% planned, because the distance rule covers every row.
- The ECO stage's clock-root match was shown only on `clk` roots; no test
  change yet needs an `axil_clk` register, and its antenna repair with spare
  diodes never ran, because no test change broke an antenna rule.
- The one-beam power rose from 37.2% to 37.8% of full load with the spares,
  within the 40% limit.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources of both levels at both grades
(lock, design, bench, coverage and mutants), the partition flow through
placement with its floorplan check and equivalence proof, early sign-off of
both levels at both grades, the top through placement with its floorplan
check, the project's own checks on their bad cases, and the partition routed
with both ECO kinds on their bad cases. On a clean clone of commit 87ab553 it
passed all 15 steps in 17 minutes beside other runs. It ends with a line `N passed, N failed`.

Other targets:

| Target | Builds |
|---|---|
| `make signoff` | both levels to GDS, the sign-off command on the four configurations (`SIGNOFF_FLAGS=--release` or `--record`), every check below on the final layouts at both grades, and the hand-off views |
| `make checks-grades` | every final check, those that depend on the clock at 115 and at 125 MHz |
| `make boundary-budgets` | the top's share of each partition boundary group in flat timing at 125 MHz, against the partition's budgets |
| `make repair-breakdown reset-tree-report clock-tree-report` | repair cells and diodes by step, region and antenna rule, the reset trees' insertion delay and slack, and each clock tree's sinks, insertion delay and skew |
| `make check-spares` | spare distances per region, masters, clocks and resets of the spares in both final layouts, and their inventory |
| `make antenna-strict` | the kit's antenna deck with no diode counted as protection, on both final GDS files |
| `make eco ECO_CASE=tests/cases/eco_NAME` | one metal-only ECO on the released layouts, in `build/eco/NAME` |
| `make eco-tests eco-signoff` | every test ECO, and their sign-off at both grades with the layout checks |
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
| `make check-spares-case eco-case-bad eco-hold-case-bad` | the spare check and both ECO kinds on their bad cases (the ECO cases need the routed partition) |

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
