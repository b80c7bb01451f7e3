# Puppis-EVB

Puppis-EVB is the event builder of a four-laser flow cytometer's acquisition
ASIC. It takes 64-bit pulse records from 32 detectors, aligns them in time,
gathers the records of each particle around its primary-beam record, and
streams the events on a 64-bit AXI4-Stream port, with control over AXI4-Lite.
It is built in IHP SG13G2 as one beam partition, `evb_beam`, placed four
times, and a top, `puppis_evb`. One layout serves two speed grades, 115 MHz
and 125 MHz. Main builds release 1.5: release 1.4's base-layer respin with
three faults of its RTL mended (a host write of a transit offset lost to the
loop, a `det_time` jump that held and clamped records, and reset crossings
between `clk` and `axil_clk`) and the top placed without the buffers of its
virtual repair, laid out again at both levels (section Release 1.5).
Release 1.5 is signed off at both grades: its release run m12 passed whole on
commit c6a1f46 (section Release 1.5).

![Routed top: four partitions and their SRAMs outlined, the histogram SRAMs at the west end and the output FIFO SRAMs at the east end of the middle strip](doc/images/puppis_evb_routed.png)

The picture shows release 1.5's routed top with its four partitions merged
in, drawn from its final GDS (the layout of runs z10 and z11);
`make readme-image` draws it.

## Targets and results

The table gives release 1.5: the sign-off figures from its recording runs z8
and z9 (partition, 115 and 125 MHz) and z10 and z11 (top), and the layout
checks from the release run m12, which repeated the sign-off runs from a
clean clone. The outlines are fixed at RTL freeze (the plan, section RTL
freeze), and the sign-off limits hold them by goals on die area.

| Level | Die | Core |
|---|---|---|
| `evb_beam` | 1,340.16 x 680.40 um | 1,330.56 x 665.28 um |
| `puppis_evb` | 2,760.48 x 2,003.40 um | 2,710.56 x 1,995.84 um |

| Target | Limit | 115 MHz | 125 MHz | Run |
|---|---|---|---|---|
| `evb_beam` sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | z8, z9, m12 |
| `puppis_evb` sign-off on the partition's views from its runs, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | z10, z11, m12 |
| Rebuilt layouts against their record (`eco/base`) | no difference | 34 and 38 layers, 41,810 and 73,131 cells match | same layouts | m12, `make check-base` |
| Refused writes checked by the testbench | >= 75 | 91 | 91 | z10, z11 |
| Hold-off lowered under load (`holdoff` run) | every record delivered, late counts as specified | passes | passes | z10, z11 |
| Host write of `TRANSIT_OFFSET` across the loop's rewrite (`loop` run) | V or V - 3 in every cycle | 64 of 64 runs | same RTL | z10, z11 |
| `det_time` restarts while records are held and after a reset (`timejump`, `release` runs) | no wait for the jump, own times kept, no clamp | passes | passes | z8 to z11 |
| Reset assertion reaching the other clock without a synchronizer | none | none (71 paths before the mend) | same RTL | `make check-reset-crossings` |
| Partition die area | <= 911,900 um2 | 911,845 um2 | same layout | z8 |
| Top die area | <= 5,530,400 um2 | 5,530,346 um2 | same layout | z10 |
| Partition setup slack, slow corner | >= 0 | +0.728 ns | +0.377 ns | z8, z9 |
| Partition hold slack, fast corner | >= 0 | +0.098 ns | +0.098 ns | z8, z9 |
| Top setup slack, slow corner | >= 0 | +0.877 ns | +0.323 ns | z10, z11 |
| Top hold slack, fast corner | >= 0 | +0.073 ns | +0.073 ns | z10, z11 |
| Flow's timing against sign-off's at detailed route, 100 worst setup and hold endpoints | within 1% of the period | partition 14.9 ps, top 14.7 ps largest | partition 1.0 ps, top 14.7 ps | m12, `make correlation` |
| Flat setup and hold across the levels, all modes and corners | >= 0 | +0.601 ns, +0.073 ns | +0.201 ns, +0.073 ns | m12, `make check-flat-timing` |
| Partition boundary groups within their budgets | top's share <= budget | (checked at 125 MHz) | `records` 2.838 ns against 3.15, `busy` 2.349 against 2.80, every group within | m12, `make boundary-budgets` |
| Skew at the port registers across the levels | <= 0.5 ns (1.2 ns in shift) | 0.134 ns | 0.134 ns | m12, `make check-port-skew` |
| Partition static IR drop | <= 0.6% | 0.061% | 0.066% | z8, z9 |
| Top static IR drop | <= 1.0% | 0.381% | 0.414% | z10, z11 |
| Both levels added, at 1.25 times full load | <= 2% per rail | VDD 0.884%, VSS 0.746% | VDD 0.961%, VSS 0.812% | m12, `make check-ir-levels` |
| DRC of the top's merged GDS with the kit's extra rules | no marker | none | same layout | z12, m12 |
| Every input pin's allowed chip metal, technology LEF's rule | >= 2,000 um2 | 8,386.8 um2 or more (4,057.2 by the kit's deck), at `scan_in[7]` | same layout | m12, `make pin-antenna` |
| Every input pin's net: pin, its diode, one port buffer (clocks: their cells) | 2,220 pins | all | same layout | m12, `make pin-nets` |
| Partition utilization (cells over core less macros) | reported | 64.9% routed (57.1% placed) | same layout | m12 layout, `scripts/check_floorplan.py --routed` |
| Row channels between partitions | < 40 um | 30.24 um | same layout | m12, `make check-top-floorplan` |
| Header latency from window close, every uncontended window | <= 10 cycles | 7 cycles | 7 cycles | z10, z11 (testbench) |
| Gap cycles inside an event | 0 | 0 | 0 | z10, z11 (testbench) |
| List throughput at full load | one word per cycle | 0.986 | 0.986 | z10, z11 (testbench) |
| BIST test time, `clk` cycles after reset | 10,247 partition, 17,927 top | exact in both testbenches | exact | z8 to z11 |
| Full-load power, typical corner | no limit | 70.7 mW | 76.8 mW | z10, z11 |
| Idle cell power / full load, final netlists | <= 15% | 6.8% | 6.8% | m12, `make check-power-final` |
| One-beam cell power / full load | <= 40% | 37.2% | 37.2% | m12 |
| Flops behind clock gates | >= 92% | 95.3% partition, 96.4% top | same netlists | m12, `make check-clock-gating` |
| Scan chains, at most 500 flops, spares included | shift clean at 40 ns | 8 x 382 partition, 10 x 413 or 414 top | same | m12, `make check-scan` |
| BIST on all 13 SRAMs, final netlists, at the grade's clock | passes | passes | passes | m12, `make check-bist-netlist` |
| No unknown control output after reset | none | none | same RTL | m12, `make check-xprop` |
| Hand-off views from sign-off's SPEF, every arc at every port | within 10 ps | partition 2.2 ps, top 2.0 ps, in 48 sessions of both timers | the same views | m12, `make check-views` |
| Sign-off's SPEF files in corner order | C slow > typ > fast, R never lower at a slower corner | every net of both levels (22,138 and 30,999) | same | m12, `make spef-order-*` |
| Coverage, lines and branches | >= 90% | 98.8% and 98.9% partition, 98.9% and 98.5% top | same | z8, z10 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30 and 18 of 20 partition, 28 of 30 and 18 of 20 top | same | z8 to z11 |
| The surviving mutants at the SRAM macros' and partitions' pins (project check) | each fails the testbench | all four cases | same RTL | `make check-macro-pins-cases` |
| Planted faults (refusal off, late records miscounted or dropped, loop load late, stale heads ignored, reset synchronizers async or late, cut-off request answered OKAY) | fail the testbench | all nine fail it (seven at the top, two in the partition) | all nine fail it (seven at the top, two in the partition) | m12 |
| Cells, top's own, synthesized | about 14,000 (synthesized) | 15,320 | same | z10 |
| Cells, partition, placed (logic to ties) | about 16,000 (placed) | 21,283 | same | z8, `make cell-count` |
| Spare cells, ties included | by the plan's rule | 532 partition, 1,233 top | same | `make cell-count` |
| Spare distance from every site, per region | <= 150 um | 143.4 um partition, 145.0 um strip, 140.1 um margins | same | m12, `make check-spares` |
| `N_SLOTS` | 8 to 24 | 8 | 8 | s1 |

The plan (section Cell counts against the plan) explains the cell rows, and
its section Spare cells and the ECO stage derives the spare rule. Runs are
listed in `runs/runs.csv`, with records of those that decided something
(release 1.5's in `runs/r11_release15.rst`), and the sign-off figures in
`runs/signoff.csv`. The SRAM power figures rest on the kit's typical Liberty
model and are estimates.

## Release 1.5

Release 1.5 is commit c6a1f46. On it, `make signoff SIGNOFF_FLAGS=--release`
passed whole from a clean clone with `build/` empty and an empty HOME (run m12,
146 minutes): both layouts rebuilt and matched their record in `eco/base`,
SIGNOFF PASS at the release bars for both levels at both grades with every
planted fault caught, the kit's extra DRC rules, every layout check at both
grades, the correlation, the hand-off with its pin checks, and every bad case
of the release. The commits after it change the documents and one bad case's
expected message (`make check-macro-pins-cases`), not the design or its
scripts.

Release 1.5 keeps release 1.4's names, clocks, modes, partitions, floorplan,
outlines, limits and targets, and builds new base layers for both levels (the
plan, section Three mends on new base layers; run record r11).

- **Transit offset against the loop.** The loop forms a rewrite in the cycle
  of its load from the offset held then, so a host write performed while the
  loop steers is the offset the rewrite starts from; before, one write timing
  left 997 where V or V - 3 was due (review row 50).
- **Jumps of `det_time`.** A partition marks every record that it holds at a
  jump, and every record taken more than 512 cycles ahead, as stale: due and
  oldest everywhere, never clamped, released at once with its own time. The
  transit stage clamps only after an offset decrease, and the top orders every
  held time by its age. A restart 3,000 cycles lower now delays the pre-jump
  record's event by 17 cycles instead of 3,366 (review row 51).
- **Reset crossings.** Both synchronizers sample their pin in the first stage
  only, so each reset reaches the other clock's flops only at clock edges;
  `req`, `ack` and `ack_error` take their reset through D, and the AXI4-Lite
  slave clears its readies and zeroes read data on the core reset level.
  `make check-reset-crossings` found 71 such paths before and none after
  (review row 52).
- **The top's placement.** Global placement no longer keeps the buffers of
  its virtual repair, which had left 6,417 `buf_1`-sized rebuffer cells on the
  top's nets, the one-beam ratio at 40.8% and the top's share of the
  partitions' `records` and `busy` paths over their budgets (review row 53).

Each mend has a testbench check that failed before it, and a planted fault
that undoes it in sign-off's configurations. Release 1.4's layout is not
released; its record is run record r10 and the release notes.

| Target | Builds |
|---|---|
| `make signoff SIGNOFF_FLAGS=--release` | the release: both levels built, their sign-off at both grades with the partition's views from its runs, the kit's extra DRC rules on the top's GDS, every layout check at both grades, the correlation, the layouts against their record, the hand-off in `build/handoff` with the pin checks, and the release's bad cases |

Release 1.3.1 is commit 6e76fd5. It is rebuilt with `git checkout 6e76fd5`
and `make signoff SIGNOFF_FLAGS=--release` in a clean clone with `build/`
empty (`doc/release_notes.rst`).

## What is closed and what is open

Closed:

- Release 1.5's layouts of both levels: SIGNOFF PASS at both grades at the
  release bars (recording runs z8 to z11, repeated in m12), and the kit's
  extra DRC rules on the top's merged GDS (z12, m12).
- The three design faults of release 1.4's RTL, each with a testbench check
  that failed before its mend, a planted fault that undoes it, and the
  reset-crossing check of the RTL with its bad case.
- The one-beam power ratio and the partition's boundary budgets at 125 MHz,
  which release 1.4 missed, on the new layout.
- The four mutants that survived release 1.3.1 are caught by the project's
  check at the SRAM macros' and partitions' pins.
- Every input pin of the top protected by a diode on its own net; the flow's
  RC at the kit's with its correlation; the record of release 1.5's layouts in
  `eco/base`.
- The project's own checks, each seen to fail on a bad input in
  `tests/cases`.

Open:

- Mutants 92 in the partition (the SRAM read enable during writes) and 5 and
  28 at the top still count as survivors in sign-off's mutant check, because
  its bench may not reach inside the design, where they differ;
  `signoff/pending` holds them in rows starting `tool:`, and
  `make check-macro-pins` with its cases stands in.
- Three new mutants survive sign-off's mutant check within its bars, and no
  test was found for them: 2 in the partition and 92 at the top keep the
  clamp armed after a record has been written unclamped, which differs only
  when a record that is not late falls earlier than the clamp reference with
  no new decrease, which the merge's order allows only after the partition's
  output has stalled for 2^23 cycles with records held; 108 at the top lets a
  merge node forward in the cycle after a jump, which moves one record by one
  cycle.
- The ECO stage on the release 1.5 base: the four test ECOs (the partition's
  and the top's functional changes, the hold fix and the diode kind) pass the
  stage's own checks on the new layouts, but none was signed off at either
  grade (`make eco-signoff` was not run).

Known weaknesses:

- The partition's input check for records stamped far ahead costs about 1,300
  cells, a three-input 24-bit subtraction per detector, and setup repair
  after the clock tree grew with the stale flags in the merge's compare: the
  partition's routed utilization rose from 58.4% to 64.9% (placed 57.1%).
- The top's clock tree builder now drives its clock nets with inverter pairs.
  The clock-gate check follows them; the other layout checks read the
  tree's cells by name or through the timer.
- The partition testbench's long-lag case in its `release` run passes a
  record through a time-base jump, which now releases it at the jump, so lags
  above 200 cycles are no longer checked there.
- The testbenches check that a stopped partition's clock returns at the third
  edge of a core reset only through its outcome, and the AXI4-Lite "only at
  `axil_clk` edges" check allows 0.4 of a period, which suits RTL, not
  gate-level timing.
- The flow's estimates at global route read more capacitance and resistance
  than the extraction, so repair there buys slack that detailed routing
  returns (run record r10).
- The top's margin rows hold the detector port buffers and the 2,220 pin
  diodes, and the router gives nets under case analysis no edge, so the test
  inputs' nets are repaired with their case analysis lifted before detailed
  routing (run record r10).
- The view writer raises each late delay table by up to 13 ps and
  characterizes input checks with the other inputs at its largest transition
  (tools/README.rst).
- The rest are as in release 1.3.1 (`doc/release_notes.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources of both levels at both grades
(lock, design, bench, coverage and mutants, and at 115 MHz the planted faults,
seven at the top and two in the partition), the testbenches with their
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
| `make signoff` | the release (section Release 1.5); `SIGNOFF_FLAGS=--release` or `--record` pass to every sign-off run |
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
- `doc/release_notes.rst`: releases 1.0 to 1.5.
- `runs/`: the table of runs, the sign-off figures and a record of each run
  that decided something.
