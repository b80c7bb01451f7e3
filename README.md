# Puppis-EVB

Puppis-EVB is the event builder of a four-laser flow cytometer's acquisition
ASIC. It takes 64-bit pulse records from 32 detectors, aligns them in time,
gathers the records of each particle around its primary-beam record, and
streams the events on a 64-bit AXI4-Stream port, with control over AXI4-Lite.
It is built in IHP SG13G2 as one beam partition, `evb_beam`, placed four
times, and a top, `puppis_evb`. One layout serves two speed grades, 115 MHz
and 125 MHz. Main builds release 1.4, a respin of both levels' base layers:
the partial-write refusal and hold-off text of releases 1.3 and 1.3.1 are in
the sources, the layout flow optimizes on the parasitics that sign-off
extracts, and every input pin of the top carries an antenna diode. Release
1.4 is not signed off yet (section Release 1.4); the signed-off release is
1.3.1, commit 6e76fd5.

![Routed top: four partitions and their SRAMs outlined, the histogram SRAMs at the west end and the output FIFO SRAMs at the east end of the middle strip](doc/images/puppis_evb_routed.png)

The picture shows release 1.4's routed top with its four partitions merged
in, drawn from its final GDS (the layout of runs z5 and z6);
`make readme-image` draws it.

## Targets and results

The table gives release 1.4: the sign-off figures from its recording runs z3
and z4 (partition, 115 and 125 MHz) and z5 and z6 (top), and the layout
checks from the release run m11, which repeated the sign-off runs from a
clean clone with the same figures. The outlines are fixed at RTL freeze (the
plan, section RTL freeze), and the sign-off limits hold them by goals on die
area.

| Level | Die | Core |
|---|---|---|
| `evb_beam` | 1,340.16 x 680.40 um | 1,330.56 x 665.28 um |
| `puppis_evb` | 2,760.48 x 2,003.40 um | 2,710.56 x 1,995.84 um |

| Target | Limit | 115 MHz | 125 MHz | Run |
|---|---|---|---|---|
| `evb_beam` sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | z3, z4, m11 |
| `puppis_evb` sign-off on the partition's views from its runs, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | z5, z6, m11 |
| Rebuilt layouts against their record (`eco/base`) | no difference | 34 and 38 layers, 40,976 and 72,709 cells match | same layouts | m11, `make check-base` |
| Refused writes checked by the testbench | >= 75 | 91 | 91 | z5, z6 |
| Hold-off lowered under load (`holdoff` run) | every record delivered, late counts as specified | passes | passes | z5, z6 |
| Partition die area | <= 911,900 um2 | 911,845 um2 | same layout | z3 |
| Top die area | <= 5,530,400 um2 | 5,530,346 um2 | same layout | z5 |
| Partition setup slack, slow corner | >= 0 | +0.684 ns | +0.484 ns | z3, z4 |
| Partition hold slack, fast corner | >= 0 | +0.088 ns | +0.088 ns | z3, z4 |
| Top setup slack, slow corner | >= 0 | +0.688 ns | +0.288 ns | z5, z6 |
| Top hold slack, fast corner | >= 0 | +0.083 ns | +0.083 ns | z5, z6 |
| Flow's timing against sign-off's at detailed route, 100 worst setup and hold endpoints | within 1% of the period | partition 0.8 ps, top 7.2 ps largest | partition 1.0 ps, top 10.0 ps | z3 to z6, `make correlation` |
| Flat setup and hold across the levels, all modes and corners | >= 0 | +0.511 ns, +0.057 ns | +0.111 ns, +0.057 ns | m11, `make check-flat-timing` |
| Partition boundary groups within their budgets | top's share <= budget | (checked at 125 MHz) | `records` 5.95 ns against 3.15, `busy` 4.88 against 2.80: missed | m11, `make boundary-budgets` |
| Skew at the port registers across the levels | <= 0.5 ns (1.2 ns in shift) | 0.171 ns | 0.171 ns | m11, `make check-port-skew` |
| Partition static IR drop | <= 0.6% | 0.037% | 0.040% | z3, z4 |
| Top static IR drop | <= 1.0% | 0.466% | 0.507% | z5, z6 |
| Both levels added, at 1.25 times full load | <= 2% per rail | VDD 0.899%, VSS 1.024% | VDD 0.977%, VSS 1.114% | m11, `make check-ir-levels` |
| DRC of the top's merged GDS with the kit's extra rules | no marker | none | same layout | z7, m11 |
| Every input pin's allowed chip metal, technology LEF's rule | >= 2,000 um2 | 7,268 um2 or more (3,598 by the kit's deck), at `det_valid[0]` | same layout | m11, `make pin-antenna` |
| Every input pin's net: pin, its diode, one port buffer (clocks: their cells) | 2,220 pins | all | same layout | m11, `make pin-nets` |
| Partition utilization (cells over core less macros) | reported | 58.4% routed | same layout | m11 layout, `scripts/check_floorplan.py --routed` |
| Row channels between partitions | < 40 um | 30.24 um | same layout | m11, `make check-top-floorplan` |
| Header latency from window close, every uncontended window | <= 10 cycles | 7 cycles | 7 cycles | z5, z6 (testbench) |
| Gap cycles inside an event | 0 | 0 | 0 | z5, z6 (testbench) |
| List throughput at full load | one word per cycle | 0.986 | 0.986 | z5, z6 (testbench) |
| BIST test time, `clk` cycles after reset | 10,247 partition, 17,927 top | exact in both testbenches | exact | z3 to z6 |
| Full-load power, typical corner | no limit | 64.1 mW | 69.7 mW | z5, z6 |
| Idle cell power / full load, final netlists | <= 15% | 7.6% | 7.6% | m11, `make check-power-final` |
| One-beam cell power / full load | <= 40% | 40.8%, missed | 40.8%, missed | m11 |
| Flops behind clock gates | >= 92% | 96.5% partition, 96.4% top | same netlists | m11, `make check-clock-gating` |
| Scan chains, at most 500 flops, spares included | shift clean at 40 ns | 8 x 376 partition, 10 x 415 or 416 top | same | m11, `make check-scan` |
| BIST on all 13 SRAMs, final netlists, at the grade's clock | passes | passes | passes | m11, `make check-bist-netlist` |
| No unknown control output after reset | none | none | same RTL | m11, `make check-xprop` |
| Hand-off views from sign-off's SPEF, every arc at every port | within 10 ps | partition 1.8 ps, top 2.5 ps, in 48 sessions of both timers | the same views | m11, `make check-views` |
| Sign-off's SPEF files in corner order | C slow > typ > fast, R never lower at a slower corner | every net of both levels (18,054 and 30,652; R equal at all corners) | same | m11, `make spef-order-*` |
| Coverage, lines and branches | >= 90% | 98.6% and 98.8% partition, 99.2% and 98.8% top | same | z3, z5 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 partition, 27 of 30 and 20 of 20 top | same | z3 to z6 |
| The four surviving mutants at the SRAM macros' and partitions' pins (project check) | each fails the testbench | all four | same RTL | `make check-macro-pins-cases` |
| Planted faults (refusal off, late records miscounted or dropped) | fail the testbench | all three fail it | all three | z5, z6 |
| Cells, top's own, synthesized | about 14,000 (synthesized) | 15,363 | same | z5 |
| Cells, partition, placed (logic to ties) | about 16,000 (placed) | 17,783 | same | z3, `make cell-count` |
| Spare cells, ties included | by the plan's rule | 608 partition, 1,309 top | same | `make cell-count` |
| Spare distance from every site, per region | <= 150 um | 143.4 um partition, 145.0 um strip, 140.1 um margins | same | m11, `make check-spares` |
| `N_SLOTS` | 8 to 24 | 8 | 8 | s1 |

The plan (section Cell counts against the plan) explains the cell rows, and
its section Spare cells and the ECO stage derives the spare rule. Runs are
listed in `runs/runs.csv`, with records of those that decided something
(release 1.4's in `runs/r10_release14.rst`), and the sign-off figures in
`runs/signoff.csv`. The SRAM power figures rest on the kit's typical Liberty
model and are estimates.

## Release 1.4

Release 1.4 is not signed off. Its release run m11, `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of commit 45f0c73 with `build/`
empty and an empty HOME, rebuilt both layouts byte for byte as recorded in
`eco/base`, and gave SIGNOFF PASS at the release bars for both levels at
both grades. The kit's extra DRC rules, the correlation, flat timing, port
skew, the added IR drop, gating, scan, BIST on the final netlists and the
four-state check passed, and so did the hand-off, with every view of both
levels within 2.5 ps of its layout and every input pin that reaches a gate
allowing 7,268 um2 or more. Every bad case of the release failed as it must
but `output-tables-case`, whose view stopped at the dropped point as it must
while the case looked for release 1.3.1's pin load in the message (fixed on
main). It failed on five items:

- The one-beam cell power is 40.8% of full load at both grades, against the
  limit of 40% (release 1.3.1: 37.8%). The top's own one-beam power rose by
  1.06 mW: 0.49 mW in its clock tree, which grew from 948 to 1,191 buffers,
  and 0.49 mW of combinational power, in the repair cells that the kit's RC
  added (7,846 against 4,633) and in a window that held 894 records against
  819. Full-load power barely moved (32.5 against 32.2 mW at 115 MHz), since
  the partitions' clock power fell. This is a target miss of the layout; no
  fix was tried in this release run.
- The partition's boundary budgets at 125 MHz: the top takes 5.95 ns of
  the `records` group's paths against a budget of 3.15 ns (at `u_beam0`;
  2.50 to 4.53 ns at the other three) and 4.88 ns of `busy` against 2.80.
  Flat timing across both levels still meets (+0.111 ns at 125 MHz), so the
  partition's outputs arrive early enough, but the top's side of these paths
  no longer fits the share that the partition was closed against. Not
  diagnosed in this run.
- `repair-breakdown` stopped on the cells of the flow's new steps, which its
  step list did not name; it now does, and the breakdown of m11's top
  passes.
- `check-floorplan-routed` stopped, because the release's layout checks ran
  three makes side by side that raced on one layout stamp file; they run one
  after the other on main since. Run on m11's partition alone, the check
  passes with 58.4% routed utilization.
- `cell-count` stopped on the scan clock's new pin buffer, which the class
  rules put among the port buffers while it drives the clock muxes; it now
  counts with the clock tree, and the count on m11's layouts passes.

Release 1.4 is a respin of both levels' base layers with one layout for both
grades (the plan, section Base-layer respin). Names, clocks, modes,
partitions, floorplan, outlines, limits and targets are those of release
1.3.1.

- **Fold-back.** The partial-write refusal of release 1.3 is in
  `rtl/evb_axil.sv`, in the form the metal-only change took: a write with any
  strobe low leaves the `axil_clk` side with address bit 11 set in the
  unreset payload registers, which the `clk` side answers with SLVERR, and no
  flop with a reset carries the refusal (review row 46). The interface
  specification, the reference model and the top testbench carry both
  patches' text, and the top's configurations hold the refused-write goal,
  the `holdoff` run and the three planted faults. The RTL froze again at
  commit 8b2648c. The ECO stage's test ECOs are patches on these sources.
- **The flow's RC.** Every flow step estimates with per-layer values fitted
  to sign-off's extraction at the scene's corner, with the kit's cut
  resistances, and extracts as sign-off does (`flow/common/kit_rc.tcl`, run
  record r10). At detailed route the flow's timing of the 100 worst setup
  and hold endpoints is within 10 ps of sign-off's at both levels and
  grades, where release 1.3.1's flow was up to 132 ps off.
- **Input pins.** Each of the top's 2,220 input pins carries an
  `sg13g2_antennanp` on its own net, placed after port buffering beside its
  port buffer and held there (review row 47). The pin table of the
  integration notes gives every pin's allowance.
- **Mutants.** The interface specification states that an SRAM port is
  selected only for the access it needs and never while its logic is in
  reset, what `busy` shows in reset, and that a bin at 2^32 - 1 holds. The
  testbenches check these with checkers bound to the SRAM macros and the
  partitions, which catch all four survivors on their patches
  (`make check-macro-pins-cases`). Sign-off's bench may not reach inside the
  design, so those files stay out of its bench lists, and its mutant check
  still counts the four as survivors (`signoff/pending`, rows starting
  `tool:`).

| Target | Builds |
|---|---|
| `make signoff SIGNOFF_FLAGS=--release` | the release: both levels built, their sign-off at both grades with the partition's views from its runs, the kit's extra DRC rules on the top's GDS, every layout check at both grades, the correlation, the layouts against their record, the hand-off in `build/handoff` with the pin checks, and the release's bad cases |

Release 1.3.1 is commit 6e76fd5. Its patches, configurations and records
left main with release 1.4; it is rebuilt there with `git checkout 6e76fd5`
and `make signoff SIGNOFF_FLAGS=--release` in a clean clone with `build/`
empty (`doc/release_notes.rst`).

## What is closed and what is open

Closed:

- Release 1.4's layouts of both levels: SIGNOFF PASS at both grades at the
  release bars (recording runs z3 to z6, repeated in m11), and the kit's
  extra DRC rules on the top's merged GDS (z7, m11).
- The fold-back of releases 1.3 and 1.3.1: every refused-write case (91
  checked), the `holdoff` run and the three planted faults in the top's own
  configurations; coverage and mutant figures as in release 1.3.1; review
  rows 45 to 49.
- The flow's RC at the kit's, with its correlation: every one of the 100
  worst setup and hold endpoints of each level and grade within 1% of the
  period of sign-off's at detailed route (largest 10 ps), and the earlier
  stages recorded (run record r10).
- Every input pin of the top protected by a diode on its own net, each
  allowing at least 2,000 um2 by the LEF's rule; the pin-net check and the pin
  table's bar, each seen to fail on a diode moved behind its buffer.
- The four surviving mutants, each caught at the SRAM macros' or partitions'
  pins by the project's own check on its patch.
- The record of release 1.4's layouts in `eco/base` for the next metal-only
  change, with its bad case (a cell moved by one site).
- The project's own checks, each seen to fail on a bad input in
  `tests/cases`.

Open:

- Release 1.4 itself: its release run m11 failed on the one-beam power
  ratio (40.8% against 40% at both grades) and on the partition's boundary
  budgets for `records` and `busy` at 125 MHz, so no commit is named as
  release 1.4. The three script faults that m11 also showed are fixed on
  main, but not yet seen to pass in a release run.
- The four mutants still count as survivors in sign-off's mutant check
  (91 in the partition, 6, 18 and 28 at the top), because sign-off's bench
  may not reach inside the design, where they differ; `signoff/pending`
  holds them in rows starting `tool:`, and `make check-macro-pins` with its
  cases stands in.
- The ECO stage on the release 1.4 base: the top's functional test ECO stops
  in its edit, with no free spare flop on the ungated core clock within
  300 um of `u_regs` (nearest 337.7 um), because a spare cluster takes the
  majority clock of its nearest flops and the register block's neighbours
  are now on gated roots. The partition's functional ECO, the timing fix and
  the diode kind pass the stage's own checks, but no test ECO was signed
  off at either grade (`make eco-signoff` was not run).

Known weaknesses:

- The flow's estimates at global route read about 24% more capacitance
  and 35% more resistance than the extraction on the partition, so repair
  there buys slack that detailed routing returns, and the top's repair
  cells grew by 3,213 against release 1.3.1 (run record r10).
- The top's margin rows hold the detector port buffers, the 2,220 pin diodes
  and setup repair's buffers and some flops, 83.6% of their area after the
  diodes went in (the tree stage's report).
- The router gives nets under case analysis no edge, so the test inputs'
  nets are repaired with their case analysis lifted in one pass before
  detailed routing; the finish stage stops on any limit that pass missed.
- The view writer raises each late delay table by up to 13 ps and
  characterizes input checks with the other inputs at its largest
  transition (tools/README.rst); the top's output delay tables are timed on
  the layout instead, its input checks and the partition's arcs are the
  writer's.
- The views of the two grades are the same files in content; each grade keeps
  its own, written from its own run.
- The rest are as in release 1.3.1 (`doc/release_notes.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources of both levels at both grades
(lock, design, bench, coverage and mutants, and at the top the three planted
faults), the testbenches with their checkers bound to the SRAM macros and
partitions with the four mutants' patches as bad cases, the unknown-strobe
case and the lookup of sign-off's SPEF on its bad case, the partition flow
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
| `make signoff` | the release (section Release 1.4); `SIGNOFF_FLAGS=--release` or `--record` pass to every sign-off run |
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

Required tools: the sign-off command `signoff`, OpenROAD, KLayout with its
Python module, Verilator, GNU patch, and the four tools that
`tools/README.rst` lists with their versions and steps. The IHP SG13G2 kit
is read from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, registers and behaviour of both levels.
- `doc/design_review.rst`: the review table and the tests that cover it.
- `doc/integration.rst`: notes for chip integration.
- `doc/release_notes.rst`: releases 1.0 to 1.3.1.
- `runs/`: the table of runs, the sign-off figures and a record of each run
  that decided something.
