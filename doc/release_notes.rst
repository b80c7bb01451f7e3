Puppis-EVB release notes
========================

Puppis-EVB is released as one hard macro, and every release of the block is
named by its commit. The releases are listed newest first, each with the runs
behind its figures.

Release 1.7
-----------

Release 1.7 is commit 12a98d1, on which ``make signoff
SIGNOFF_FLAGS=--release`` passed whole from a clean clone with ``build/``
empty and an empty HOME (run m15, 117 minutes): both layouts rebuilt and
held to their record, SIGNOFF PASS at the release bars for both levels at both
grades with every planted fault caught, the extra DRC rules, every layout
check, the correlation, the hand-off and every bad case.

Release 1.7 is release 1.6 with further spare clusters at the top, so that
every register has a spare flop on its own clock root within 150 um, and with
the top's routing closing every setup end in reach (the plan, section Spare
flops on every clock root; run record r13). The partition's layout is release
1.6's. The top's functional test ECO, which stopped on release 1.6, passes the
ECO stage's checks. Release 1.7 changes every mask of the top against release
1.6, and the chip takes its GDS and views again. The pins did not move.

The commits after 12a98d1 change documents, and have the layout scripts take
the router's own options from ``tools/router.tcl``. The same commands run,
and both layouts rebuilt from them are release 1.7's, the same DEF byte for
byte (run u13). The release run on commit 32a7f1c passed whole with the same
figures (run m16, 147 minutes).

Release 1.6
-----------

Release 1.6 is commit 79734f9, on which ``make signoff
SIGNOFF_FLAGS=--release`` passed whole from a clean clone with ``build/``
empty and an empty HOME (run m13, 140 minutes): both layouts rebuilt and held
to their record, SIGNOFF PASS at the release bars for both levels at both
grades with every planted fault caught, the extra DRC rules, every layout
check, the correlation, the hand-off and every bad case.

Release 1.6 is release 1.5 with every partition reset from the top's
synchronized core reset, in one new layout of both levels for both grades
(the plan, section The partitions' reset). A partition whose clock was stopped
as ``rst_n`` fell is now in reset at the top's edges in reset, so a record
offered during the reset waits at its port. The top's placement and setup
repairs bound the partitions' output paths by their boundary budgets. Both
levels gave SIGNOFF PASS at both grades in runs z13 to z16 and m13 (run
record r12). Release 1.6 changes every mask against release 1.5, and its
pins moved along the edges (the integration notes, section Pins by edge).

Release 1.5
-----------

Release 1.5 is commit c6a1f46, on which ``make signoff
SIGNOFF_FLAGS=--release`` passed whole from a clean clone with ``build/``
empty and an empty HOME (run m12, 146 minutes): both layouts rebuilt and held
to their record, SIGNOFF PASS at the release bars for both levels at both
grades, every layout check, the correlation, the hand-off and every bad case.

Release 1.5 is release 1.4 with three faults of its RTL mended and the top's
placement changed, in one new layout of both levels for both grades (the
plan, section Three mends on new base layers). A host write of a transit
offset performed while the loop steers is no longer lost; a jump of
``det_time`` no longer holds the records stamped before it for the jump's
length or clamps the records after it; and each reset reaches the other
clock's flops only at clock edges. The top's placement keeps no buffers of
its virtual repair, which brings the one-beam power under its limit and the
top's share of the partition's ``records`` and ``busy`` paths within their
budgets (run record r11). Release 1.5 changes every mask against release 1.4.

Release 1.4
-----------

Release 1.4 is not signed off. Its release run m11, on commit 45f0c73 from a
clean clone with ``build/`` empty and an empty HOME, gave SIGNOFF PASS at
the release bars for both levels at both grades and passed the extra DRC
rules, the correlation and the record comparison, but failed the one-beam
power ratio (40.8% of full load against 40%) and the partition's boundary
budgets for ``records`` and ``busy`` at 125 MHz, and stopped on three faults
of the release's own scripts that main has fixed since (run record r10). The
signed-off release stayed 1.3.1, and release 1.5 replaces it.

Release 1.4 is a respin of both levels' base layers, one layout for both
grades, with the names, clocks, modes, floorplan, outlines, limits and
targets of release 1.3.1 (the plan, section Base-layer respin). Releases 1.3
and 1.3.1 are folded into the sources: ``rtl/evb_axil.sv`` refuses partial
writes, and the interface specification, reference model and top testbench
carry both patches' text. The layout flow estimates and extracts with the
kit's RC at each step's corner, and its timing after detailed route is within
10 ps of sign-off's on the 100 worst setup and hold endpoints of each level
and grade (run record r10). Every input pin of the top carries an antenna
diode on its own net, between the pin and its port buffer. The four mutants
that survived are caught by checkers bound to the SRAM macros and the
partitions, a project check beside sign-off's bench. Release 1.4 changes
every mask against release 1.3.1.

Release 1.3.1
-------------

Release 1.3.1 is commit 6e76fd5, on which ``make signoff
SIGNOFF_FLAGS=--release`` passed whole from a clean clone with ``build/``
empty and an empty HOME (run m10, 137 minutes): both bases rebuilt and held
to their records, every sign-off configuration of both levels and of the
changed top at both grades, the views made from those runs with every arc
at every port within 3.6 ps, every layout check, the hand-off and the
release's bad cases. An earlier run (m9, on e0c827b) failed the view check on
two pessimistic late arcs of the top's shift views at the slow corner (10.7
and 11.0 ps against the 10 ps bar); from 6e76fd5 the top's views carry output
delay tables timed on the layout (run record r9), and the bar stayed.

Release 1.3.1 is rebuilt from its own commit, since its patches,
configurations and records left main when release 1.4 folded them into the
sources: ``git checkout 6e76fd5`` and ``make signoff SIGNOFF_FLAGS=--release``
in a clean clone with ``build/`` empty.

Release 1.3.1 keeps the function, RTL, patch and layouts of release 1.3 and
changes what the chip receives: hand-off views of both levels made from
sign-off's own parasitics, one spare antenna diode on each strobe net in a
second metal-only pass (``eco/strobe_diodes``), and the hold-off case back in
the testbench, specified in a second patch (``eco/holdoff/holdoff.patch``).
Its masks replace release 1.3's metal masks, which were not ordered. The
README gives its figures and what is open, and the plan (section Hand-off
views at sign-off's parasitics, and the strobe pins protected) its design.

Release 1.3
-----------

Release 1.3 is commit 984c688, on which ``make signoff
SIGNOFF_FLAGS=--release`` ran whole from a clean clone with ``build/`` empty
and an empty HOME (run m7, 90 minutes, every step passed). It keeps release
1.2's base layers and changes the top in metal and vias alone, so that an
AXI4-Lite write whose ``s_axil_wstrb`` is not all ones changes nothing and is
answered SLVERR (the plan, section Partial writes refused). Release 1.2 wrote
every accepted write as a full word. The partitions, outlines, limits and
targets are those of release 1.2 at both grades.

The change is one patch, ``eco/partial_writes/partial_writes.patch``
(interface specification, reference model, AXI4-Lite slave and top
testbench), applied to copies of the frozen sources, and an ECO case that the
ECO stage made on the rebuilt release 1.2 top, whose layouts were first held
to their record in ``eco/base``. The change, made by the ECO stage on the
release 1.2 top (run w0), and its sign-off (runs w1 and w2, and m7):

=========================================  ==================================================
Figure                                     Value
=========================================  ==================================================
Spares taken                               9 gates and 5 ``buf_4`` from clusters c17, c28,
                                           c29, c32, c40 and c41 at the strip's east end; no
                                           flop, no diode
Nets rerouted                              35 (21 released, 14 new), every other net held
Cells added, removed, resized, moved       0 (sign-off's ``[frozen]``)
GDS layers changed                         Metal2 to Metal5, TopMetal1, Via1 to Via4 and
                                           TopVia1, 24 to 260 changed shapes a layer (run w5)
Setup at the address register from a       +4.242 / +3.442 ns
strobe, slow corner, 115 / 125 MHz
Hold at that register, fast corner         +0.432 ns at both grades, its worst path from
                                           ``s_axil_araddr[11]``
Top setup slack, 115 / 125 MHz             +0.811 / +0.411 ns, as before the change
Top hold slack                             +0.069 ns, as before the change
Refused writes checked by the testbench    91 (at least 75)
Layout checks (run w4)                     flat +0.691 / +0.291 ns setup and +0.047 ns hold,
                                           port skew 0.211 ns, added IR VDD 0.826 / 0.898%,
                                           idle 7.8% and one beam 37.8%
=========================================  ==================================================

Its hand-off views came from the flow's extraction, and release 1.3.1's
supersede them. The strobe pins left the chip 13.3 to 37.0 um2 of metal
before a diode was needed, which release 1.3.1 mends. Its testbench only
raised ``HOLDOFF`` under load after the case that lowered it had failed 20 of
120 seeds, and release 1.3.1 puts that case back with its outcome specified.

Release 1.2
-----------

Release 1.2 is commit e2b38bb. It is the macro of release 1.1, with the same
RTL, benches, outlines, limits and targets at both grades, on base layers that
take later changes in metal alone:

- Spare cells in both levels: 30 clusters in the partition and 57 at the top,
  each with 15 spare cells (gates, a buffer, a delay cell, a scan flop with its
  clock gate and a diode) and four tie cells, within 150 um of every
  standard-cell site, and 30 small groups along the top's edge margins. Spare
  flops are on the scan chains and reset trees, and each spare clock gate
  hangs from the clock of the unit around it. ``make check-spares`` measures
  the distances per region and lists every spare flop's clock and reset. The
  hand-off carries each level's spare inventory.
- Antenna diodes by need: the top's 3,175 partition-pin diodes are gone. A
  diode goes where the router's check finds a rule broken, or beside a
  partition pin whose inner wire alone nears the ratio as sign-off reads it
  (21 at the top).
- A scripted metal-only ECO stage (``make eco``), with a functional and a
  timing-fix kind, shown on a test change of each level and on a hold fix,
  each signed off at both grades through a configuration of its own
  (``make eco-signoff``). The test ECOs are not released. The stage's fanout
  fix (commit 87ab553) came after the release commit, which ``make signoff``
  does not touch. The top test ECO was made with it.
- ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of e2b38bb, with
  ``build/`` empty and an empty HOME, rebuilt both levels from synthesis, gave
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

Targets and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table is the one place where figures stand, for release 1.2. Sign-off
figures come from the recording runs b12 and c11 (115 MHz) and g4 and h4
(125 MHz) on the layouts of commit 4a19120, which the release run m5 repeated
from a clean clone. The project's checks are those of run n1 on the same
layouts. The outlines are fixed at RTL freeze (the plan, section RTL freeze),
and the sign-off limits hold them by goals on die area.

==============  ========================  ========================
Level           Die                       Core
==============  ========================  ========================
``evb_beam``    1,340.16 x 680.40 um      1,330.56 x 665.28 um
``puppis_evb``  2,760.48 x 2,003.40 um    2,710.56 x 1,995.84 um
==============  ========================  ========================

.. list-table::
   :header-rows: 1
   :widths: 30 16 22 20 12

   * - Target
     - Limit
     - 115 MHz
     - 125 MHz
     - Run
   * - ``evb_beam`` sign-off, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - m5
   * - ``puppis_evb`` sign-off, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - m5
   * - Partition die area
     - <= 911,900 um2
     - 911,845 um2
     - same layout
     - b12
   * - Top die area
     - <= 5,530,400 um2
     - 5,530,346 um2
     - same layout
     - c11
   * - Partition setup slack, slow corner
     - >= 0
     - +0.852 ns
     - +0.355 ns
     - b12, g4
   * - Partition hold slack, fast corner
     - >= 0
     - +0.079 ns
     - +0.079 ns
     - b12, g4
   * - Top setup slack, slow corner
     - >= 0
     - +0.811 ns
     - +0.411 ns
     - c11, h4
   * - Top hold slack, fast corner
     - >= 0
     - +0.069 ns
     - +0.069 ns
     - c11, h4
   * - Flat setup and hold across the levels, all modes and corners
     - >= 0
     - +0.691 ns, +0.047 ns
     - +0.291 ns, +0.047 ns
     - n1, ``make check-flat-timing``
   * - Partition boundary groups within their budgets
     - top's share <= budget
     - half the period
     - every group, by 0.136 ns or more
     - n1, ``make boundary-budgets``
   * - Skew at the port registers across the levels
     - <= 0.5 ns (1.2 ns in shift)
     - 0.211 ns
     - 0.211 ns
     - n1, ``make check-port-skew``
   * - Partition static IR drop
     - <= 0.6%
     - 0.040%
     - 0.044%
     - b12, g4
   * - Top static IR drop
     - <= 1.0%
     - 0.367%
     - 0.399%
     - c11, h4
   * - Both levels added, at 1.25 times full load
     - <= 2% per rail
     - VDD 0.823%, VSS 0.676%
     - VDD 0.895%, VSS 0.735%
     - n1, ``make check-ir-levels``
   * - DRC of the merged top with the kit's extra rules
     - no marker
     - none on release 1.1 (x2); not repeated on 1.2
     - same layout
     - x2
   * - Partition utilization (cells over core less macros)
     - reported
     - 58.1% routed
     - same layout
     - n1, ``make check-floorplan-routed``
   * - Row channels between partitions
     - < 40 um
     - 30.24 um
     - same layout
     - n1, ``make check-top-floorplan``
   * - Header latency from window close, every uncontended window
     - <= 10 cycles
     - 7 cycles
     - 7 cycles
     - c11, h4 (bench)
   * - Header latency of the first event after a core reset
     - exactly 7 cycles
     - 7 cycles
     - 7 cycles
     - c11, h4 (bench)
   * - Gap cycles inside an event
     - 0
     - 0
     - 0
     - c11, h4 (bench)
   * - List throughput at full load
     - one word per cycle
     - 0.986
     - 0.986
     - c11, h4 (bench)
   * - Full-load power, typical corner
     - no limit
     - 63.8 mW
     - 69.3 mW
     - c11, h4
   * - Idle cell power / full load, final netlists
     - <= 15%
     - 7.8%
     - 7.8%
     - n1, ``make check-power-final``
   * - One-beam cell power / full load, final netlists
     - <= 40%
     - 37.8%
     - 37.8%
     - n1
   * - BIST run cell power / full load
     - no limit
     - 46.5% (72.7% with SRAMs, an estimate)
     - 46.5% (72.7% with SRAMs, an estimate)
     - n1
   * - Flops behind clock gates
     - >= 92%
     - 96.5% partition, 96.4% top
     - same netlists
     - n1, ``make check-clock-gating``
   * - Scan chains, at most 500 flops, spares included
     - shift clean at 40 ns
     - 8 x 375 or 376 partition, 10 x 415 or 416 top
     - same
     - n1, ``make check-scan``
   * - BIST on all 13 SRAMs, final netlists, at the grade's clock
     - passes
     - passes
     - passes
     - n1, ``make check-bist-netlist``
   * - BIST test time, ``clk`` cycles after reset
     - 10,247 partition, 17,927 top
     - exact in both benches
     - exact
     - b12, c11, g4, h4
   * - No unknown control output after reset
     - none
     - none
     - same RTL
     - n1, ``make check-xprop``
   * - Timing views against their layouts, functional and shift
     - within 10 ps
     - 8.8 ps or less
     - same views
     - n1, ``make check-views``
   * - Coverage, lines and branches
     - >= 90%
     - 98.6% and 98.8% partition, 99.2% and 98.8% top
     - same
     - b12, c11, g4, h4
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 30 of 30 and 19 of 20 partition, 27 of 30 and 20 of 20 top
     - same
     - b12, c11, g4, h4
   * - Cells, top's own, synthesized
     - about 14,000 (synthesized)
     - 15,412
     - same
     - c11
   * - Cells, partition, placed (logic to ties)
     - about 16,000 (placed)
     - 17,128
     - same
     - n1, ``make cell-count``
   * - Cells, top, placed (logic to ties)
     - no estimate
     - 23,752
     - same
     - n1
   * - Spare cells, ties included
     - about 1.5% of placed cells
     - 570 partition (3.2%), 1,233 top (4.9%)
     - same
     - n1, ``make cell-count``
   * - Spare distance from every site, per region
     - <= 150 um
     - 143.4 um partition, 145.0 um strip, 140.1 um margins
     - same
     - n1, ``make check-spares``
   * - Antenna diodes
     - by need
     - 1 partition, 21 top (3,175 in release 1.1)
     - same
     - n1, ``make repair-breakdown``
   * - Stricter antenna deck, no diode counted
     - listed
     - nothing on either level
     - same GDS
     - a3, ``make antenna-strict``
   * - Test ECOs signed off at both grades
     - SIGNOFF PASS
     - all eight configurations of the partition change (alone and
       inside the released top), the top change and the hold fix
     - same
     - e1 to e8
   * - Layout checks on each test ECO (flat timing, budgets, port skew,
       added IR, power)
     - pass at both grades
     - all passed
     - all passed
     - e9, ``make eco-signoff``
   * - ``N_SLOTS``
     - 8 to 24
     - 8
     - 8
     - s1

The plan (section Cell counts against the plan) explains the cell rows. The
partition's estimate counts placed cells and the top's synthesized ones, so
each is compared with its own kind.

Runs are listed in ``runs/runs.csv``, with records of those that decided
something, and the sign-off figures in ``runs/signoff.csv``. The SRAM power
figures rest on the kit's typical Liberty model and are estimates.

Closed and open at release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed:

- The RTL of both levels, frozen on commit 8c3ed34, with the reference models
  and both testbenches. No RTL changed after freeze.
- Both levels from synthesis to GDS at the frozen outlines, which the
  sign-off limits hold by their die-area goals, with scan chains, clock
  trees, planned reset trees, power grids, decap, spare cells, antenna diodes
  by need and hand-off views, closed at 8.00 ns and signed off by the
  sign-off command at both speed grades.
- The project's own checks, each seen to fail on a bad input in
  ``tests/cases``, and those that depend on the clock at both grades:
  floorplan of both levels, TopMetal2 spacing, power from bench activity on
  the final netlists, clock-gated share, scan shift through every chain, flat
  timing, the partition's boundary budgets at 125 MHz, skew at the port
  registers across the levels, the added IR drop, four-state control outputs,
  BIST on the final netlists, the hand-off LEF and timing views of both modes,
  the cell count by class, the repair breakdown, the spare distances and
  clocks, the partition LEF's antenna figures, and the top bench's latency
  checks. No SDC limits the slew on clock paths, so the slew at every
  clock-tree pin is not measured. ``make check-port-skew`` fails if one does.
- The hand-off views of both levels (``make handoff``, part of
  ``make signoff``), with each level's spare inventory, and the integration
  notes.
- The ECO stage and its test ECOs (the plan, section Spare cells and the ECO
  stage), with its bad cases: a change that needs more spares than are in
  reach (``make eco-case-bad``) and a hold fix with too few delay cells in
  reach (``make eco-hold-case-bad``).
- The stricter antenna deck on both levels' release 1.2 GDS (run a3).

Open, each in ``signoff/pending``:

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
  ``make boundary-budgets`` must be rerun after any change of the top's
  layout, an ECO included.
- At 125 MHz the record FIFO covers a transit of at most 34.3 us at full load,
  against 37.3 us at 115 MHz (the integration notes, section Time base and
  detectors).
- The kit's DRC with decap cells placed was run once on the partition alone
  (run d1). Each level's sign-off DRC judges its final layout.
- The kit's extra DRC rules were not run on the release 1.2 top (47 minutes on
  release 1.1, run x2). The partition's recording runs include them.
- The spares take 3.2% of the partition's placed cells and 4.9% of the top's,
  against about 1.5% planned, because the distance rule covers every row.
- The ECO stage's clock-root match was shown only on ``clk`` roots. No test
  change yet needs an ``axil_clk`` register, and its antenna repair with spare
  diodes never ran, because no test change broke an antenna rule.
- The one-beam power rose from 37.2% to 37.8% of full load with the spares,
  within the 40% limit.

Release 1.1
-----------

Release 1.1 is commit fc99563. It adds the 125 MHz grade (``clk`` 8.00 ns,
``axil_clk`` 16.00 ns) to the same macro: one layout, closed at 8.00 ns and
signed off against the 115 MHz limits and against the 125 MHz limits, with
one set of hand-off views for both. The chip chooses the grade by the clock
that it drives.

- Sign-off at the release bars, each configuration with its own output
  folder: SIGNOFF PASS for ``evb_beam`` (run b11) and ``puppis_evb`` (c10) at
  115 MHz, and for ``evb_beam_125`` (g3) and ``puppis_evb_125`` (h3) at
  125 MHz. Runs b10, c9, g2 and h2 recorded the figures on the same layout.
- ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of fc99563, with
  ``build/`` empty, rebuilt both levels from synthesis, ran all four
  configurations at the release bars (all SIGNOFF PASS) and every project
  check at both grades (all passed), and built the hand-off, in 67 minutes
  (run m3). The layouts were byte for byte those of the recording runs. Its
  last step failed. The hand-off's view check found the top's shift views
  0.34 to 0.56 ns off their layout at ``test_mode``. The fault was the
  check's, whose layout side left out the clock-gating checks at the clock
  muxes that the timing model counts. With that fixed (commit f2c1107),
  ``make handoff`` in the same clone passed (run m4).
- Changed from 1.0: the flow synthesizes and lays out both levels at
  8.00 ns, with the partition's boundary budgets taken from flat timing.
  Planned reset trees replace the repair chains, decap cells go in ahead of
  detailed routing, and the hand-off gains shift-mode Liberty views and each
  mode's SDC at both grades. Every project check runs at both grades, power,
  IR and BIST with the bench at each grade's clock. The RTL and the
  testbenches are those of release 1.0.
- Open: the four mutants that no port shows, as in 1.0, and the known
  weaknesses (section Closed and open at release 1.2).

To rebuild either grade, clone the repository, link ``build/`` to an empty
folder and run ``make signoff SIGNOFF_FLAGS=--release``, which signs off both
grades on the one layout and builds the hand-off in ``build/handoff``. A
single grade's sign-off is ``signoff run signoff/evb_beam.toml`` then
``signoff/puppis_evb.toml`` for 115 MHz, or the ``_125`` configurations for
125 MHz. ``make signoff-extra-rules`` runs the kit's extra DRC rules on the
top.

Release 1.0
-----------

Release 1.0 is commit ff2f3cd, the 115 MHz macro alone.
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with
``build/`` empty, rebuilt both levels from synthesis in 30 minutes (run m2).
The sign-off command gave SIGNOFF PASS for ``evb_beam`` (run b8) and SIGNOFF
PASS for ``puppis_evb`` (run c7) at the release bars, with every figure within
2% of runs b7 and c6, which recorded them on the same layouts. Every project
check passed on those layouts, and the hand-off views of both levels were
built and checked. The kit's extra DRC rules, which a release run of a block
over 10,000 cells leaves out, passed on the top's merged GDS in run x1, and
the partition's own normal runs include them.

To rebuild the release, clone the repository, link ``build/`` to an empty
folder, and run ``make signoff SIGNOFF_FLAGS=--release``, then
``make signoff-extra-rules``. The hand-off views are then in
``build/handoff``. What stays open is listed in ``signoff/pending`` and in
section Closed and open at release 1.2: four mutants that no port shows, and
the known weaknesses.
