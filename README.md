# Puppis-EVB

Puppis-EVB is the event builder of a four-laser flow cytometer's acquisition
ASIC. It takes 64-bit pulse records from 32 detectors, aligns them in time,
gathers the records of each particle around its primary-beam record, and
streams the events on a 64-bit AXI4-Stream port, with control over AXI4-Lite.
It is built in IHP SG13G2 as one beam partition, `evb_beam`, placed four
times, and a top, `puppis_evb`. One layout serves two speed grades, 115 MHz
and 125 MHz. Main builds release 1.7, which is signed off: on its commit,
12a98d1, `make signoff SIGNOFF_FLAGS=--release` passed whole from a clean
clone with `build/` empty and an empty HOME (run m15, 117 minutes). The
commits after it change documents, and have the layout scripts take the
router's own options from `tools/router.tcl`; the same commands run, and the
layouts that main rebuilds are release 1.7's, the same DEF byte for byte (run
u13). The release run passed whole on main's commit 32a7f1c as well (run m16,
147 minutes), with the same figures.

![Routed top: four partitions and their SRAMs outlined, the histogram SRAMs at the west end and the output FIFO SRAMs at the east end of the middle strip](doc/images/puppis_evb_routed.png)

The picture shows release 1.7's routed top with its four partitions merged
in, drawn from its final GDS (the layout of runs z20, z21 and m15);
`make readme-image` draws it.

## Targets and results

The table gives release 1.7 as its release run m15 built it from a clean
clone of commit 12a98d1: both layouts rebuilt and matched to their record in
`eco/base`, SIGNOFF PASS at the release bars for all four configurations, and
every layout check at both grades. A row that names another run gives a
figure that m15 does not print, from the same layouts or the same RTL. The
outlines are fixed at RTL freeze (the plan, section RTL freeze), and the
sign-off limits hold them by goals on die area.

| Level | Die | Core |
|---|---|---|
| `evb_beam` | 1,340.16 x 680.40 um | 1,330.56 x 665.28 um |
| `puppis_evb` | 2,760.48 x 2,003.40 um | 2,710.56 x 1,995.84 um |

| Target | Limit | 115 MHz | 125 MHz | Run |
|---|---|---|---|---|
| `evb_beam` sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | m15 |
| `puppis_evb` sign-off on the partition's views from its runs | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | m15 |
| Sign-off at the release bars on a clean clone (`make signoff SIGNOFF_FLAGS=--release`) | passes whole | passes, 117 minutes | passes | m15, commit 12a98d1 |
| Rebuilt layouts against their record (`eco/base`) | no difference | 42,162 and 71,259 cells match | same layouts | m15 |
| Hand-off views against their layouts, every arc | within 10 ps | partition 2.2 ps, top 1.6 ps | same views | m15 |
| Idle partitions through a core reset (`resets` run): `det_ready` low from l3 to h2, offers taken after h2 | 12 resets, 24 records | 24 of 24 after h2, 69 edges judged | same RTL | m15 (testbench) |
| Refused writes checked by the testbench | >= 75 | 91 | 91 | m15 |
| Hold-off lowered under load (`holdoff` run) | every record delivered, late counts as specified | passes | passes | m15 |
| Host write of `TRANSIT_OFFSET` across the loop's rewrite (`loop` run) | V or V - 3 in every cycle | 64 of 64 runs | same RTL | m15 |
| `det_time` restarts while records are held and after a reset (`timejump`, `release` runs) | no wait for the jump, own times kept, no clamp | passes | passes | m15 |
| Reset assertion reaching the other clock without a synchronizer | none | none | same RTL | ci18, `make check-reset-crossings` |
| Partition die area | <= 911,900 um2 | 911,845 um2 | same layout | m15 |
| Top die area | <= 5,530,400 um2 | 5,530,346 um2 | same layout | m15 |
| Row channels between partitions | < 40 um | 30.24 um | same layout | m15, `make check-top-floorplan` |
| Partition setup slack, slow corner | >= 0 | +0.673 ns | +0.445 ns | m15 |
| Partition hold slack, fast corner | >= 0 | +0.102 ns | +0.102 ns | m15 |
| Top setup slack, slow corner | >= 0 | +0.802 ns | +0.330 ns | m15 |
| Top hold slack, fast corner | >= 0 | +0.080 ns | +0.080 ns | m15 |
| Flow's timing against sign-off's at detailed route, 100 worst setup and hold endpoints | within 1% of the period | partition 2.2 ps, top 9.4 ps largest | partition 1.3 ps, top 14.4 ps | m15, `make correlation` |
| Flat setup and hold across the levels, all modes and corners | >= 0 | +0.609 ns, +0.078 ns | +0.209 ns, +0.078 ns | m15, `make check-flat-timing` |
| Partition boundary groups within their budgets | top's share <= budget | (checked at 125 MHz) | `records` 2.097 ns against 3.15, `busy` 2.736 against 2.80, every group within | m15, `make boundary-budgets` |
| Skew at the port registers across the levels | <= 0.5 ns (1.2 ns in shift) | passes | passes | m15, `make check-port-skew` |
| Partition static IR drop | <= 0.6% | 0.087% | 0.094% | m15 |
| Top static IR drop | <= 1.0% | 0.393% | 0.427% | m15 |
| Both levels added, at 1.25 times full load | <= 2% per rail | VDD 0.897%, VSS 0.798% | VDD 0.975%, VSS 0.868% | m15, `make check-ir-levels` |
| DRC of the top's merged GDS with the kit's extra rules | no marker | none | same layout | m15 |
| Partition utilization (cells over core less macros) | reported | 64.0% routed | same layout | m15, `make check-floorplan-routed` |
| Every input pin's allowed chip metal, technology LEF's rule | >= 2,000 um2 | 8,344.4 um2 or more (4,014.7 by the kit's deck), at `scan_in[10]` | same layout | m15, `make pin-antenna` |
| Header latency from window close, every uncontended window | <= 10 cycles | 7 cycles | 7 cycles | m15 (testbench) |
| List throughput at full load | one word per cycle | 0.986 | 0.986 | m15 (testbench) |
| Gap cycles inside an event | 0 | 0 | 0 | m15 (testbench) |
| BIST test time, `clk` cycles after reset | 10,245 partition (from its own `rst_n`), 17,927 top | exact in both testbenches | exact | m15 |
| Full-load power, typical corner | no limit | 69.7 mW | 75.8 mW | m15 |
| Idle cell power / full load, final netlists | <= 15% | 7.1% | 7.1% | m15, `make check-power` |
| One-beam cell power / full load | <= 40% | 37.5% | 37.5% | m15, `make check-power` |
| Flops behind clock gates | >= 92% | 95.4% partition, 96.4% top | same netlists | m15, `make check-clock-gating` |
| Scan chains, at most 500 flops, spares included | shift clean at 40 ns | 8 x 381 or 382 partition, 10 x 414 to 419 top | same | m15, `make check-scan` |
| BIST on all 13 SRAMs, final netlists, at the grade's clock | passes | passes | passes | m15, `make check-bist-netlist` |
| No unknown control output after reset | none | none | same RTL | m15, `make check-xprop` |
| Coverage, lines and branches | >= 90% | 98.8% and 98.9% partition, 98.9% and 98.5% top | same | m15 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 partition, 28 of 30 and 18 of 20 top | same | m15 |
| The surviving mutants at the SRAM macros' and partitions' pins (project check) | each fails the testbench | all five cases | same RTL | ci18, `make check-macro-pins-cases` |
| Planted faults (refusal off, late records miscounted or dropped, loop load late, stale heads ignored, reset synchronizers async or late, cut-off request answered OKAY, release 1.5's partition reset, partition reset late) | fail the testbench | all eleven (nine at the top, two in the partition) | all eleven | m15 |
| Cells, top's own, synthesized | about 14,000 (synthesized) | 15,348 | same | m15 |
| Cells, partition, placed | about 16,000 (placed) | 21,186 | same | z13 |
| Spare cells, ties included | by the plan's rules | 551 partition, 1,784 top | same | m15, `make check-spares` |
| Every register within reach of a spare flop on its own clock root | <= 150 um | 131.5 um partition, 135.9 um top | same layouts | m15, `make check-spares` |
| Test ECOs on the release layouts (`make eco-tests`) | each passes the ECO stage's checks | all four, the top's functional change included | same layouts | u11 |
| `N_SLOTS` | 8 to 24 | 8 | 8 | s1 |

The plan (section Cell counts against the plan) explains the cell rows, and
its section Spare cells and the ECO stage derives the spare rule. Runs are
listed in `runs/runs.csv`, with records of those that decided something
(release 1.7's in `runs/r13_release17.rst`), and the sign-off figures in
`runs/signoff.csv`. The SRAM power figures rest on the kit's typical Liberty
model and are estimates.

## Release 1.7

Release 1.7 has release 1.6's names, clocks, modes, partitions, floorplan,
outlines, limits, targets and pins, and its partition layout; the top has new
base layers (the plan, section Spare flops on every clock root; run record
r13).

- **Spare flops on every clock root.** The ECO stage maps a new register only
  onto a spare flop of its own clock root, within 300 um. Once the scan
  chains are placed, every top register without such a flop within 140 um
  gets a spare cluster on its root, whose flop joins the nearest chain.
  `make check-spares` holds every register of both levels within 150 um of a
  spare flop on its root.
- **The top's routing.** The setup repair on global routes closes every end
  within reach, and a stage on the routed database takes out hold buffers
  that cost a path missing setup on the extracted wires while the hold
  margin stays.

| Target | Builds |
|---|---|
| `make signoff SIGNOFF_FLAGS=--release` | the release: both levels built, their sign-off at both grades with the partition's views from its runs, the kit's extra DRC rules on the top's GDS, every layout check at both grades, the correlation, the layouts against their record, the hand-off in `build/handoff` with the pin checks, and the release's bad cases |

Release 1.7 is commit 12a98d1, release 1.6 commit 79734f9, release 1.5 commit
c6a1f46, and release 1.3.1 commit 6e76fd5. Each is rebuilt with `git
checkout` of its commit and `make signoff SIGNOFF_FLAGS=--release` in a clean
clone with `build/` empty (`doc/release_notes.rst`).

## What is closed and what is open

Closed:

- Release 1.7, commit 12a98d1: its release run m15 passed whole on a clean
  clone. Both layouts were rebuilt and matched `eco/base`; all four
  configurations gave SIGNOFF PASS at the release bars, with every planted
  fault caught (nine at the top, two in the partition); the kit's extra DRC
  rules passed on the top's merged GDS; every layout check passed at both
  grades, and the correlation; the hand-off passed, with its pin checks; and
  every bad case of the release failed as it must.
- All four test ECOs, the top's functional change included, pass the ECO
  stage's checks on the release layouts (run u11, working build).
- Sign-off's mutant survivors that differ only at the SRAM macros' and
  partitions' pins fail the testbenches with checkers bound there
  (`make check-macro-pins`, whose cases run in CI).
- The project's own checks, each seen to fail on a bad input in
  `tests/cases`. `make ci` passed whole (16 of 16 steps) on a clean clone of
  32a7f1c with an empty HOME, at 4 jobs beside run m16 (run ci19, 65
  minutes).
- The integration notes' layout figures and the pin table
  (`doc/pin_antenna.rst`) are release 1.7's, from run m15.

Open:

- The test ECOs are not signed off on release 1.7: `make eco-signoff` has
  not been run on its layouts.
- Mutants 92 in the partition (the SRAM read enable during writes) and 5 and
  28 at the top count as survivors in sign-off's mutant check, because its
  bench may not reach inside the design, where they differ;
  `signoff/pending` holds them in rows starting `tool:`. Sign-off 1.6d drew
  the same survivors in runs z18, z19, m15 and m16, and `make check-macro-pins`
  with its cases stands in.
- Two mutants survive sign-off's mutant check within its bars, and no test
  was found for them: 2 in the partition and 92 at the top keep the clamp
  armed after a record has been written unclamped, which differs only after
  the partition's output has stalled for 2^23 cycles with records held; 107
  at the top lets a merge node forward in the cycle after a jump, which moves
  one record by one cycle.

Known weaknesses:

- The `busy` group keeps 64 ps of its budget (2.736 ns against 2.80 ns): its
  root gate is clocked about 1.7 ns ahead of the partition's registers, so the
  top's part of that path can only be a short wire.
- Spare cells are 5.6% of the top's placed cells, and the routing stage's
  setup repair resizes 1,560 cells.
- The repair stage on the routed database has taken hold buffers out only on
  a trial layout (run u8); on the release layout it finds nothing to do.
- The top's budget bounds take the partition's mean clock insertion as a
  constant (1.45 ns at the slow corner), read off its clock tree.
- The partition's input check for records stamped far ahead costs about 1,300
  cells, and its routed utilization is 64.0%.
- The top's clock tree builder drives its clock nets with inverter pairs.
  The clock-gate check follows them; the other layout checks read the
  tree's cells by name or through the timer.
- The partition testbench's long-lag case in its `release` run passes a
  record through a time-base jump, so lags above 200 cycles are not checked
  there, and the AXI4-Lite "only at `axil_clk` edges" check allows 0.4 of a
  period, which suits RTL, not gate-level timing.
- Under the second simulator the partition's late-reset fault is caught at
  the first reset of each run; the later reset checks of the `reset` run were
  seen failing on it only in the four-state simulator.
- The view writer raises each late delay table by up to 13 ps and
  characterizes input checks with the other inputs at its largest transition
  (tools/README.rst).
- The rest are as in release 1.5 (`doc/release_notes.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources of both levels at both grades
(lock, design, bench, coverage and mutants, and at 115 MHz the planted faults,
nine at the top and two in the partition), the testbenches with their
checkers bound to the SRAM macros and partitions with the four mutants'
patches as bad cases, the unknown-strobe case, the lookup of sign-off's SPEF on
its bad case and the reset-crossing check of the RTL, the partition flow
through placement with its floorplan check and equivalence proof, early
sign-off of both levels at both grades, the top through placement with its
floorplan check, the project's own checks on their bad cases, and the
partition routed with the ECO stage and the layout record on their bad cases.
The checks of the views, the pin diodes, the correlation and the diode kind
need routed layouts and sign-off runs, so their bad cases run in the release
run (`make signoff-cases`). It ends with a line `N passed, N failed`.

Other targets:

| Target | Builds |
|---|---|
| `make signoff` | the release (section Release 1.7); `SIGNOFF_FLAGS=--release` or `--record` pass to every sign-off run |
| `make signoff-runs signoff-checks signoff-handoff signoff-cases` | its steps one by one |
| `make check-base base-record` | the rebuilt layouts against `eco/base`, and the record itself (written once, on the release) |
| `make correlation`, `make kit-rc-values` | the flow's timing of the 100 worst setup and hold endpoints at each stage against sign-off's, per level and grade, and the flow's per-layer RC fitted to sign-off's extraction |
| `make signoff-views check-views spef-order-evb_beam spef-order-puppis_evb` | the views of both levels from the sign-off runs, their check at every port, and the SPEF corner order |
| `make pin-antenna pin-nets` | every top pin's load and allowed chip metal with the 2,000 um2 bar, and each input pin's net (pin, diode, port buffer) |
| `make check-macro-pins` | both testbenches with checkers bound to the SRAM macros and partitions, which sign-off's bench may not carry |
| `make checks-grades` | every final check, those that depend on the clock at 115 and at 125 MHz |
| `make boundary-budgets` | the top's share of each partition boundary group in flat timing at 125 MHz, against the partition's budgets |
| `make repair-breakdown reset-tree-report clock-tree-report` | repair cells and diodes by step, region and antenna rule, the reset trees' insertion delay and slack, and each clock tree's sinks, insertion delay and skew |
| `make check-reset-crossings` | every path on which a reset's asynchronous assertion reaches a flop or clock gate of the other clock, in the top's RTL with its partitions in functional mode (its bad case runs in `make check-cases`) |
| `make check-spares` | spare distances per region, masters, clocks and resets of the spares in both final layouts, and their inventory |
| `make antenna-strict` | the kit's antenna deck with no diode counted as protection, on both final GDS files |
| `make eco ECO_CASE=tests/cases/eco_NAME`, `make eco-source eco-signoff` | a test ECO on the built layouts, its patched sources, and the test ECOs' sign-off at both grades with the layout checks |
| `make signoff-extra-rules` | the kit's extra DRC rules on the top's merged GDS |
| `make synth`, `make place timing`, `make cts route finish gds abstract`, `make top` | both netlists, the partition to GDS with its views, the top to GDS |
| `make checks-final`, `make check-flat-timing check-xprop check-bist-netlist`, `make check-levels` | the final checks one by one (`GRADE=115` or `125`) |
| `make handoff` | GDS, LEF, functional and shift Liberty and sign-off's SPEF at each grade, netlists, constraints and the power and IR reports of both levels in `build/handoff` |
| `make cell-count`, `make doc-image readme-image` | placed cells by class, and the pictures of the routed top and partition |
| `make check-cases check-levels-cases check-handoff-lef-case check-spares-case eco-case-bad eco-hold-case-bad eco-diodes-case-bad check-base-case check-strobe-unknown-case check-signoff-spef-case`, `make signoff-cases` | the project's checks on their bad inputs |

Sign-off of one level: `signoff run signoff/evb_beam.toml` (then
`signoff/puppis_evb.toml`, which reads the partition's views made from that
run by `make beam-views-115`), and the `_125` configurations for the 125 MHz
grade.

Required tools: the sign-off command `signoff`, OpenROAD, Yosys with its
built-in SystemVerilog reader, KLayout with its Python module, Verilator, GNU
patch, and the four tools that
`tools/README.rst` lists with their versions and steps. The IHP SG13G2 kit
is read from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, registers and behaviour of both levels.
- `doc/design_review.rst`: the review table and the tests that cover it.
- `doc/integration.rst`: notes for chip integration.
- `doc/release_notes.rst`: releases 1.0 to 1.7.
- `runs/`: the table of runs, the sign-off figures and a record of each run
  that decided something.
