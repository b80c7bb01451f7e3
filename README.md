# Puppis-EVB

Puppis-EVB is the event builder of a four-laser flow cytometer's acquisition
ASIC. It takes 64-bit pulse records from 32 detectors, aligns them in time,
gathers the records of each particle around its primary-beam record, and
streams the events on a 64-bit AXI4-Stream port, with control over AXI4-Lite.
It is built in IHP SG13G2 as one beam partition, `evb_beam`, placed four
times, and a top, `puppis_evb`. One layout serves two speed grades, 115 MHz
and 125 MHz. The current release is 1.3.1: release 1.3's top, which refuses
partial AXI4-Lite writes in metal alone on release 1.2's base layers, with a
spare antenna diode on each strobe net and hand-off timing views made from
sign-off's own parasitics.

![Routed top: four partitions and their SRAMs outlined, the histogram SRAMs at the west end and the output FIFO SRAMs at the east end of the middle strip](doc/images/puppis_evb_routed.png)

The picture shows release 1.3.1's routed top with its four partitions merged
in, drawn from the changed top's final GDS (run x1, the layout that runs x2
and x3 signed off); `make readme-image README_GDS=FILE` draws it. The changes
of releases 1.3 and 1.3.1 lie at the east end of the middle strip:

![ECO region: the east end of the middle strip, the changed top faint, the 35 nets that release 1.3 rerouted in orange and the 8 of release 1.3.1 in magenta, with the spare clusters and strobe pins labelled](doc/images/eco_region.png)

`make eco-image` draws it from the changed top's DEF and GDS and the nets that
each pass rerouted.

## Targets and results

The table gives release 1.3.1: the changed top from its recording runs x2
(115 MHz) and x3 (125 MHz) and its checks (runs x4 to x6), and the partition,
which releases 1.3 and 1.3.1 keep, from its release 1.2 runs b12 and g4. The
release run m10 (section Release 1.3.1) repeated them from a clean clone, with
the same results. The
outlines are fixed at RTL freeze (the plan, section RTL freeze), and the
sign-off limits hold them by goals on die area.

| Level | Die | Core |
|---|---|---|
| `evb_beam` | 1,340.16 x 680.40 um | 1,330.56 x 665.28 um |
| `puppis_evb` | 2,760.48 x 2,003.40 um | 2,710.56 x 1,995.84 um |

| Target | Limit | 115 MHz | 125 MHz | Run |
|---|---|---|---|---|
| `evb_beam` sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | b12, g4 |
| `puppis_evb` release 1.3.1 sign-off (`strobe_diodes`) on the partition's new views | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | x2, x3 |
| `puppis_evb` release 1.2 sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | m7 |
| Rebuilt release 1.2 layouts against their record | no difference | 34 and 38 layers, 41,006 and 69,061 cells match | same layouts | m7, `make check-base` |
| Rebuilt release 1.3 top against its record | no difference | 38 layers, 69,061 cells match | same layout | x8, `make check-release13` |
| Metal-only change against release 1.2 (sign-off's `[frozen]`) | base layers, ports, pins, outline kept | 0 cells added, removed, resized or moved; 37 nets rerouted | same | x2, x3 |
| Spare diode on each strobe net | one each, from the cluster nearest the pin | c41, c29, c40 and c28, 123 to 243 um from their pins; 8 nets rerouted | same | x1 |
| Refused writes checked by the testbench | >= 75 | 91 | 91 | x2, x3 |
| Hold-off lowered under load (`holdoff` run) | every record delivered, late counts as specified | passes, 40 of 40 seeds in each simulator | same | x2, x3, x7 |
| Partition die area | <= 911,900 um2 | 911,845 um2 | same layout | b12 |
| Top die area | <= 5,530,400 um2 | 5,530,346 um2 | same layout | x2 |
| Partition setup slack, slow corner | >= 0 | +0.852 ns | +0.355 ns | b12, g4 |
| Partition hold slack, fast corner | >= 0 | +0.079 ns | +0.079 ns | b12, g4 |
| Top setup slack, slow corner, on the new views | >= 0 | +0.875 ns | +0.413 ns | x2, x3 |
| Top hold slack, fast corner, on the new views | >= 0 | +0.069 ns | +0.069 ns | x2, x3 |
| Flat setup and hold across the levels, all modes and corners | >= 0 | +0.691 ns, +0.047 ns | +0.291 ns, +0.047 ns | x5, `make check-flat-timing` |
| Partition boundary groups within their budgets | top's share <= budget | half the period | every group | x5, `make boundary-budgets` |
| Skew at the port registers across the levels | <= 0.5 ns (1.2 ns in shift) | 0.211 ns | 0.211 ns | x5, `make check-port-skew` |
| Partition static IR drop | <= 0.6% | 0.040% | 0.044% | b12, g4 |
| Top static IR drop | <= 1.0% | 0.367% | 0.399% | x2, x3 |
| Both levels added, at 1.25 times full load | <= 2% per rail | VDD 0.826%, VSS 0.679% | VDD 0.898%, VSS 0.738% | x5, `make check-ir-levels` |
| DRC of the changed top's merged GDS with the kit's extra rules | no marker | none | same layout | x4 |
| Partition utilization (cells over core less macros) | reported | 58.1% routed | same layout | x5, `make check-floorplan-routed` |
| Row channels between partitions | < 40 um | 30.24 um | same layout | x5, `make check-top-floorplan` |
| Header latency from window close, every uncontended window | <= 10 cycles | 7 cycles | 7 cycles | x2, x3 (testbench) |
| Gap cycles inside an event | 0 | 0 | 0 | x2, x3 (testbench) |
| List throughput at full load | one word per cycle | 0.986 | 0.986 | x2, x3 (testbench) |
| Full-load power, typical corner | no limit | 63.7 mW | 69.3 mW | x2, x3 |
| Idle cell power / full load, final netlists, patched testbench | <= 15% | 7.8% | 7.8% | x5, `make check-power-final` |
| One-beam cell power / full load | <= 40% | 37.8% | 37.8% | x5 |
| Flops behind clock gates | >= 92% | 96.5% partition, 96.4% top | same netlists | x5, `make check-clock-gating` |
| Scan chains, at most 500 flops, spares included | shift clean at 40 ns | 8 x 375 or 376 partition, 10 x 415 or 416 top | same | x5, `make check-scan` |
| BIST on all 13 SRAMs, final netlists, at the grade's clock | passes | passes | passes | x5, `make check-bist-netlist` |
| BIST test time, `clk` cycles after reset | 10,247 partition, 17,927 top | exact in both testbenches | exact | b12, x2, g4, x3 |
| No unknown control output after reset, patched RTL | none | none | same RTL | x5, `make check-xprop` |
| Hand-off views from sign-off's SPEF, every arc at every port | within 10 ps | partition 2.1 ps, top 3.6 ps (the top's output delay tables timed on its layout) | the same views | y0, `make check-views` |
| Views never optimistic against a layout with ideal inputs | by at most 10 ps | 0.7 ps partition, 3.4 ps top | same | y0 |
| Sign-off's SPEF files in corner order | C slow > typ > fast, R never lower at a slower corner | every net of both levels (R equal at all corners) | same | x6, `make spef-order-*` |
| Strobe pins' allowed chip metal | >= the least of the other `s_axil_` inputs | 12,630 um2 or more against 14.6 um2 (13.3 um2 in release 1.3) | same | x6, `make pin-antenna` |
| Coverage, lines and branches, patched RTL | >= 90% | 98.6% and 98.8% partition, 99.2% and 98.8% top | same | b12, x2 |
| Mutants caught, all and control, patched RTL | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 partition, 27 of 30 and 20 of 20 top | same | b12, x2 |
| Planted faults (refusal off, late records miscounted or dropped) | fail the testbench | all three fail it | all three | x2, x3 |
| Cells, top's own, synthesized from the patched RTL | about 14,000 (synthesized) | 15,363 | same | x2 |
| Cells, partition, placed (logic to ties) | about 16,000 (placed) | 17,128 | same | n1, `make cell-count` |
| Spare cells, ties included | 570 and 1,233 by the plan's rule | 570 partition (3.2%), 1,233 top (4.9%) | same | n1, `make cell-count` |
| Spares taken by releases 1.3 and 1.3.1 | in reach, no new cell | 14 and 4 of 1,233 at the top, all in the strip's east end | same | x5, x6, `make spares-taken` |
| Spare distance from every site, per region | <= 150 um | 143.4 um partition, 145.0 um strip, 140.1 um margins | same | n1, `make check-spares` |
| `N_SLOTS` | 8 to 24 | 8 | 8 | s1 |

The plan (section Cell counts against the plan) explains the cell rows, and
its section Spare cells and the ECO stage derives the spare count from the
distance rule. Runs are listed in `runs/runs.csv`, with records of those that
decided something (release 1.3.1's in `runs/r8_release131.rst` and
`runs/r9_output_tables.rst`), and the
sign-off figures in `runs/signoff.csv`. The SRAM power figures rest on the
kit's typical Liberty model and are estimates.

## Release 1.3.1

Release 1.3.1 is commit 6e76fd5, on which `make signoff
SIGNOFF_FLAGS=--release` passed whole from a clean clone with `build/` empty
and an empty HOME (run m10, 137 minutes). The rebuilt release 1.2 layouts and
the rebuilt release 1.3 top matched their records; both partition
configurations, release 1.2's top and the changed top gave SIGNOFF PASS at
both grades at the release bars; the views were written from those runs and
every view of both levels passed its check at every port; the kit's extra DRC
rules, the layout checks of both releases, the hand-off and all 18 bad cases
of the release passed.

Two earlier release runs did not pass whole. Run m9 (commit e0c827b) failed
the view check on two pessimistic late arcs of the top's shift views at the
slow corner, 10.7 and 11.0 ps against the 10 ps bar, and one bad case that
read a file a clean build does not make (fixed in 6c96ec3). Run m8
(commit 3f53174) was stopped, because a clean build did not write the
partition's views before the changed top's sign-off read them (fixed in
e0c827b). Commit 6e76fd5 has the top's output delay tables timed on its
layout (run record r9); the bar was not changed.

Release 1.3.1 keeps the function, RTL, patch, outlines, limits and targets of
release 1.3 at both grades, and its layouts keep release 1.2's base layers
(the plan, section Hand-off views at sign-off's parasitics, and the strobe
pins protected).

- **Timing views.** Every Liberty view of both levels, functional and shift,
  at each corner and grade, is written from the layout with the SPEF that
  sign-off extracted for that corner in the run of that grade
  (`flow/views.mk`), and the hand-off's SPEF files are the run's own. The
  changed top's configurations `signoff/strobe_diodes*.toml` read the
  partition's new views. The earlier views came from the flow's extraction,
  with a tenth of the kit's via resistance and no corner scaling; against the
  new ones they were up to 478 ps optimistic on the top's slow clock-to-output
  (run record r8). On the new views the top's setup slack rose by 64 ps at the
  partition inputs and its hold there fell by 30 ps, with no endpoint failing,
  so no timing-fix pass was needed.
  The top's views carry every output's delay tables timed on the layout
  itself, since the writer raises its late tables (run record r9).
- **Strobe pins.** The ECO stage's third kind, `diodes`, joined one spare
  diode to each `s_axil_wstrb` net in a second pass on the release 1.3 top
  (`eco/strobe_diodes`), after the rebuilt release 1.3 top had matched its
  record in `eco/release_1_3`. Each strobe pin now allows the chip 12,630 um2
  or more of metal before a diode is needed, against 13.3 um2 before.
- **Hold-off case.** A second patch, `eco/holdoff/holdoff.patch`, states in
  the interface specification what lowering `HOLDOFF` under load does, and the
  model and the testbench's `holdoff` run follow it. The run passes.

| Target | Builds |
|---|---|
| `make signoff SIGNOFF_FLAGS=--release` | the release: both levels of release 1.2 rebuilt and held to their record, their sign-off at both grades and checks, release 1.3's change and its record, release 1.3.1's pass, the partition's views from its runs, the changed top's sign-off at both grades, the kit's extra DRC rules on its GDS, every layout check, the hand-off in `build/eco/partial_writes/eco/strobe_diodes/handoff` and the release's bad cases |
| `make release-131 release-131-checks release-131-handoff release-131-cases` | those steps one by one, once the sign-off runs exist |

## What is closed and what is open

Closed:

- Release 1.3.1, signed off on commit 6e76fd5 by the whole release run m10
  from a clean clone.
- The hand-off's view check: every view of both levels, functional and shift,
  at each corner and grade, is within 3.6 ps of its layout and never more
  than 3.4 ps optimistic (run y0, repeated in m10). The top's views carry
  every output's early and late delay tables timed on the layout itself in
  the session that writes the view (`scripts/handoff/output_tables.tcl`),
  because the view writer raises each late table by up to 13 ps, which had
  put `mbist_done` and `mbist_fail` 10.7 and 11.0 ps above the layout (run
  x6, run record r9).
- Release 1.3.1 on release 1.2's base layers: the diode pass, the changed
  top's sign-off at both grades on the partition's views made from sign-off's
  parasitics, the kit's extra DRC rules on its GDS, every layout check of the
  released levels on it, and its hand-off with the spares that each pass took,
  the GDS layers that changed and every pin's antenna allowance.
- Release 1.2's top on the new partition views, once and outside the release
  (run x0): every check passed at both grades with no hold miss, and a second
  run of each recorded its figures. The finding against release 1.2 is that
  its hand-off views were up to 478 ps optimistic against sign-off's
  parasitics; its layouts pass on the new ones.
- The RTL of both levels, frozen on commit 8c3ed34, with the reference
  models and both testbenches, and the patches of releases 1.3 and 1.3.1 on
  copies of them.
- The project's own checks, each seen to fail on a bad input in
  `tests/cases` (among them the view check's slow view written from the fast
  SPEF, the SPEF order check given the fast file as the slow one, a SPEF that
  leaves a loaded net out, the release 1.3 record's moved cell, the diode
  kind asking for more diodes than are in reach, and a strobe pin without its
  diode). No SDC limits the slew on clock paths, so the slew at every
  clock-tree pin is not measured; `make check-port-skew` fails if one does.
- The integration notes for release 1.3.1, the plan's section on it and the
  review rows 41 to 44.

Open, each in `signoff/pending`:

- Four mutants that no test catches, one in the partition (91) and three at
  the top (6, 18, 28). Each row gives the reason that no port shows it.

Known weaknesses:

- The view writer raises each late delay table by up to 13 ps and
  characterizes input checks with the other inputs at its largest
  transition, which the view check reproduces (tools/README.rst). The top's
  output delay tables are timed on the layout instead; its input checks and
  every arc of the partition's views are the writer's, so the partition's
  late clock-to-output arcs keep their raise (within 2.1 ps of the layout
  at the check's load of 10 fF, run y0).
- The top's output delay tables take the clock transitions of all the
  writer's tables, whose largest differ slightly, so some tables hold two
  points 0.6 ps apart near 2.5 ns. The index still rises, and both timers
  read it (run y0).
- The views of the two grades are the same files in content; each grade keeps
  its own, written from its own run.
- The flow's estimating RC stays at the platform's values, with a tenth of the
  kit's via resistance, because the layout builds are frozen; the next job
  that builds new base layers should set it to the kit's.
- The two planted hold-off faults were caught by the `cases` and `workload`
  runs first; in the simulator the `holdoff` run fails on both as well
  (run x7).
- The strobe pins' allowance uses the technology LEF's diffusion curve; the
  kit's KLayout antenna deck is stricter (20,000 for a diode of this size)
  and still allows about 6,200 um2 (the integration notes).
- A full flow of the patched RTL (`make patched-flow`) was not run.
- The rest are as in release 1.3 (`doc/release_notes.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources of both levels at both grades and
on the patched sources of release 1.3.1 (lock, design, bench, coverage and
mutants, and the planted faults of release 1.3.1), the lookup of sign-off's
SPEF on its bad case, the partition flow through placement with its floorplan
check and equivalence proof, early sign-off of both levels at both grades, the
top through placement with its floorplan check, the project's own checks on
their bad cases, and the partition routed with both older ECO kinds and the
base record on their bad cases. The checks of the views, the diode kind and
the release 1.3 record need routed layouts and sign-off runs, so their bad
cases run in the release run (`make release-131-cases`). It ends with a line
`N passed, N failed`.

Other targets:

| Target | Builds |
|---|---|
| `make signoff` | the release (above); `SIGNOFF_FLAGS=--release` or `--record` pass to every sign-off run |
| `make check-base base-record` | the rebuilt release 1.2 layouts against `eco/base`, and the record itself (written once, on release 1.2) |
| `make eco ECO_CASE=eco/partial_writes` | the release 1.3 change on the built release 1.2 top, in `build/eco/partial_writes` |
| `make eco BUILD=build/eco/partial_writes ECO_CASE=eco/strobe_diodes` | release 1.3.1's diode pass on the release 1.3 top, in `build/eco/partial_writes/eco/strobe_diodes` |
| `make check-release13 release13-record` | the rebuilt release 1.3 top against `eco/release_1_3`, and the record itself (written once, on release 1.3) |
| `make signoff-views check-views spef-order-evb_beam spef-order-puppis_evb` | the views of both levels from the sign-off runs, their check at every port, and the SPEF corner order |
| `make pin-antenna`, `make view-figures` | every top pin's load and allowed chip metal, and the figures of run record r8 |
| `make layer-changes CHANGED_GDS=FILE` | GDS layers that differ from the release 1.2 top, with changed shapes per layer |
| `make checks-grades` | every final check, those that depend on the clock at 115 and at 125 MHz |
| `make boundary-budgets` | the top's share of each partition boundary group in flat timing at 125 MHz, against the partition's budgets |
| `make repair-breakdown reset-tree-report clock-tree-report` | repair cells and diodes by step, region and antenna rule, the reset trees' insertion delay and slack, and each clock tree's sinks, insertion delay and skew |
| `make check-spares` | spare distances per region, masters, clocks and resets of the spares in both final layouts, and their inventory with the spares that a change took |
| `make antenna-strict` | the kit's antenna deck with no diode counted as protection, on both final GDS files |
| `make eco ECO_CASE=tests/cases/eco_NAME`, `make eco-tests eco-signoff` | the test ECOs of release 1.2, and their sign-off at both grades with the layout checks |
| `make signoff-extra-rules` | the kit's extra DRC rules on the release 1.2 top's merged GDS |
| `make synth`, `make place timing`, `make cts route finish gds abstract`, `make top` | both netlists, the partition to GDS with its views, the top to GDS |
| `make checks-final`, `make check-flat-timing check-xprop check-bist-netlist`, `make check-levels` | the final checks one by one (`GRADE=115` or `125`) |
| `make handoff` | GDS, LEF, functional and shift Liberty and sign-off's SPEF at each grade, netlists, constraints and the power and IR reports of both levels in `build/handoff` |
| `make cell-count`, `make doc-image readme-image eco-image` | placed cells by class, and the pictures of the routed top and partition and of the ECO region |
| `make check-cases check-levels-cases check-handoff-lef-case check-spares-case eco-case-bad eco-hold-case-bad check-base-case check-strobe-unknown-case check-signoff-spef-case`, `make release-131-cases` | the project's checks on their bad inputs |

Sign-off of one level: `signoff run signoff/evb_beam.toml` (then
`signoff/puppis_evb.toml`), the `_125` configurations for the 125 MHz
grade, `signoff/strobe_diodes.toml` or `strobe_diodes_125.toml` for release
1.3.1's top, and `signoff/release12_new_views*.toml` for release 1.2's top on
the partition's new views.

Required tools: the sign-off command `signoff`, OpenROAD, KLayout with its
Python module, Verilator, GNU patch, and the four tools that
`tools/README.rst` lists with their versions and steps. The IHP SG13G2 kit
is read from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, registers and behaviour of both levels, as of
  release 1.2; the changes of releases 1.3 and 1.3.1 are in their patches.
- `doc/design_review.rst`: the review table and the tests that cover it.
- `doc/integration.rst`: notes for chip integration.
- `doc/release_notes.rst`: releases 1.0 to 1.3.
- `runs/`: the table of runs, the sign-off figures and a record of each run
  that decided something.
