# Puppis-EVB

Puppis-EVB is the event builder of a four-laser flow cytometer's acquisition
ASIC. It takes 64-bit pulse records from 32 detectors, aligns them in time,
gathers the records of each particle around its primary-beam record, and
streams the events on a 64-bit AXI4-Stream port, with control over AXI4-Lite.
It is built in IHP SG13G2 at 115 MHz as one beam partition, `evb_beam`, placed
four times, and a top, `puppis_evb`.

![Placed top: four partitions, the histogram SRAMs at the west end and the output FIFO SRAMs at the east end of the middle strip](doc/images/puppis_evb_placed.png)

The picture shows the placed top of commit fd80bb8; `make doc-image` draws it.

## Targets and results

Both levels are signed off: the sign-off command gave SIGNOFF PASS for
`evb_beam` in run b3 (commit 222a02e) and for `puppis_evb` in run c3 (commit
fd80bb8), in all three modes at the slow and fast corners. The top's DRC ran
the kit's main rules without the extra ones, as the command does at a release
of a block over 10,000 cells. RTL freeze is not declared yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `evb_beam` sign-off | SIGNOFF PASS | SIGNOFF PASS | b3, 222a02e |
| `puppis_evb` sign-off | SIGNOFF PASS | SIGNOFF PASS | c3, fd80bb8 |
| Partition setup slack, slow corner, 8.70 ns | >= 0 | +0.494 ns | b3, 222a02e |
| Partition hold slack, fast corner | >= 0 | +0.074 ns | b3, 222a02e |
| Top setup slack, slow corner | >= 0 | +0.560 ns | c3, fd80bb8 |
| Top hold slack, fast corner | >= 0 | +0.078 ns | c3, fd80bb8 |
| Flat setup and hold across the levels, all modes and corners | >= 0 | +0.374 ns, +0.074 ns | `make check-flat-timing` on runs c3 and b3 |
| Partition static IR drop | <= 0.6% | 0.042% | b3, 222a02e |
| Top static IR drop | <= 1.0% | 0.336% | c3, fd80bb8 |
| Both levels at 1.25 times full load | <= 2% | 0.47%, added by hand | b3 and c3 |
| Partition utilization (cells over core less macros) | 56% | 55.8% placed, 59.9% routed | p1 3558da5, b3 222a02e |
| Header latency from window close | <= 10 cycles | 7 cycles | c3 (bench) |
| Gap cycles inside an event | 0 | 0 | c3 (bench) |
| List throughput at full load | one word per cycle | 0.986 | c3 (bench) |
| Idle cell power / full load | <= 15% | 5.1% | p2, placed netlists |
| One-beam cell power / full load | <= 40% | 35.7% | p2, placed netlists |
| Flops behind clock gates | >= 92% | 96.5% partition, 96.4% top | p2 |
| BIST on all 13 SRAMs, final netlists | passes | passes | `make check-bist-netlist` on the layouts of c3 and b3 |
| Cells, partition (synthesized) | about 16,000 | 13,697 | b3 |
| Cells, top's own (synthesized) | about 14,000 | 15,323 | c3 |
| Cells in all levels, placed | about 78,000 | 67,033 | c3 |
| `N_SLOTS` | 8 to 24 | 8 | s1 |
| Die, top | about 2,750 x 1,950 um | 2,704.80 x 1,973.16 um | c3 |

Figures come from the runs in `runs/` (table `runs/runs.csv`, one record for
each run that decided something) and, for sign-off, from `runs/signoff.csv`.
The SRAM power figures rest on the kit's typical Liberty model and are
estimates.

## What is closed and what is open

Closed:

- The RTL of both levels, the reference models and both testbenches. The
  benches cover 98.6% and 99.2% of lines and 98.8% of branches at the two
  levels, and catch 29 of 30 and 26 of 30 mutants.
- Both levels from synthesis to GDS, with scan chains, clock trees, power
  grids and hand-off views, signed off by the sign-off command.
- The project's own checks: floorplan, TopMetal2 spacing, power from bench
  activity at placement, clock-gated share, scan shift through every chain,
  flat timing, four-state control outputs and BIST on the final netlists.

Open (each in `signoff/pending`):

- RTL freeze and the outlines it fixes. The routed partition sits at 59.9% of
  its core less macros, against the plan's 56%.
- Power of the routed netlists and of the BIST run, a script that adds the IR
  drop of both levels, and one that measures skew at the port registers
  across the levels.
- Surviving mutants: three in the partition and seven at the top, each
  needing a better test.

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
| `make top` | the top to GDS, its IR estimate, picture and TopMetal2 check |
| `make checks` | power from bench activity, clock-gated share, scan shift |
| `make check-flat-timing check-xprop check-bist-netlist` | flat timing, four-state control outputs, BIST on the final netlists |
| `make handoff` | GDS, LEF, Liberty, netlists, parasitics and constraints of both levels in `build/handoff` |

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
