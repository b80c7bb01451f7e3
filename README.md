# Puppis-EVB

Puppis-EVB is the event builder of a four-laser flow cytometer's acquisition
ASIC. It takes 64-bit pulse records from 32 detectors, aligns them in time,
gathers the records of each particle around its primary-beam record, and
streams the events on a 64-bit AXI4-Stream port, with control over AXI4-Lite.
It is built in IHP SG13G2 at 115 MHz as one beam partition, `evb_beam`, placed
four times, and a top, `puppis_evb`.

![Placed top: four partitions, the histogram SRAMs at the west end and the output FIFO SRAMs at the east end of the middle strip](doc/images/puppis_evb_placed.png)

The picture shows the placed top of run p1 (commit 3558da5); `make top-image`
draws it.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `evb_beam` sign-off | SIGNOFF PASS | SIGNOFF PASS | b3, 222a02e |
| `puppis_evb` sign-off | SIGNOFF PASS | not run | open |
| Partition setup slack, slow corner, 8.70 ns | >= 0 | +0.494 ns | b3, 222a02e |
| Partition hold slack, fast corner | >= 0 | +0.074 ns | b3, 222a02e |
| Partition static IR drop | <= 0.6% | 0.042% | b3, 222a02e |
| Partition utilization (cells over core less macros) | 56% | 55.8% placed, 59.9% routed | p1 3558da5, b3 222a02e |
| Top setup slack after placement, slow corner | >= 0 | +0.202 ns | p1, 3558da5 |
| Top static IR drop, grid estimate | <= 1.0% | 0.39% | p1, 3558da5 (power from the plan's estimate) |
| Header latency from window close | <= 10 cycles | 7 cycles | top bench, 2461fad |
| Gap cycles inside an event | 0 | 0 | top bench, 2461fad |
| Idle cell power / full load | <= 15% | 5.1% | p2, placed netlists, 1247836 |
| One-beam cell power / full load | <= 40% | 35.7% | p2, placed netlists, 1247836 |
| Flops behind clock gates | >= 92% | 96.5% partition, 96.4% top | p2, 1247836 |
| Cells, partition (synthesized) | about 16,000 | 13,623 | p1, 3558da5 |
| Cells, top's own (synthesized) | about 14,000 | 15,323 | p1, 3558da5 |
| `N_SLOTS` | 8 to 24 | 8 | s1 |

Figures come from the runs in `runs/` (table `runs/runs.csv`, one record for
each run that decided something) and, for sign-off, from `runs/signoff.csv`.

## What is closed and what is open

Closed:

- The RTL of both levels, the reference models and both testbenches. Both
  benches pass under the sign-off command; the partition's bench reaches 98.6%
  of lines and 98.8% of branches and catches 29 of 30 and 18 of 20 mutants.
- The partition from synthesis to GDS, signed off by the sign-off command
  (runs b2 and b3).
- The top from synthesis through detailed placement with the power grid of the
  plan and the TopMetal2 spacing check.
- Power at placement from bench activity, the clock-gated share and a scan
  shift through every chain of both levels.

Open:

- The top's clock tree, routing, GDS and sign-off run.
- RTL freeze and the outlines it fixes. The routed partition sits at 59.9% of
  its core less macros, against the plan's 56%.
- Flat timing across the hierarchy, four-state control-output and BIST
  simulations on the final netlists, and the added IR drop of both levels.
- Three partition mutants survive that no port shows with the kit's SRAM model
  (see `doc/design_review.rst` and the runs).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources of both levels (lock, design,
bench, and for the partition coverage and mutants), the partition flow
through placement with its floorplan check and equivalence proof, early
sign-off of both levels, and the project's own checks on their bad cases. It
ends with a line `N passed, N failed`.

Other targets:

| Target | Builds |
|---|---|
| `make synth` | netlists of both levels |
| `make place timing` | the partition to detailed placement, timing per mode |
| `make cts route finish gds abstract` | the partition to GDS and its LEF and Liberty views |
| `make top` | the top to detailed placement, its IR estimate, picture and TopMetal2 check |
| `make checks` | power from bench activity, clock-gated share, scan shift |

Sign-off of a level: `signoff run signoff/evb_beam.toml` (then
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
