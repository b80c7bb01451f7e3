Puppis-EVB design review
========================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row below is a fault shown with its failing case, and the plan
now carries the fix. Rows 1 to 17 come from the first review, and rows a to d
from a second review of the fixed plan. Rows e to i come from a review of the
layouts, reports and documents at RTL freeze, and rows j and k from the
hand-off view checks that followed it. Rows 18 to 25 come from a review of
the plan's 125 MHz speed grade, rows l to o from the review of release 1.0,
rows 26 to 32 from a review of the plan's spare cells and ECO stage for
release 1.2, rows 33 to 40 from a review of the plan's functional ECO for
release 1.3, rows p to r from the review of release 1.2, rows 41 to 44
from a review of the plan's release 1.3.1, rows 45 to 49 from a review of
the plan's release 1.4, and rows 50 to 53 from faults shown in release 1.4's
RTL and layouts, which release 1.5 mends.

The recomputed budgets closed: partition and die area, pin pitch on every edge
(2.6 um on a partition's outer edge), the 512x64 read path (about 7.1 of
8.45 ns), the histogram read, increment and write path (about 7.2 of 9.2 ns),
the clock-gate enable paths, the IR split, and eight scan chains per
partition. At 125 MHz the 512x64 read path takes about 6.9 of 8.00 ns, and the
port delays, the paths between ``clk`` and ``axil_clk``, scan shift at 40 ns,
the time spans of the register fields and the IR split closed as well.

Bench runs are named by testbench and test, ``tb_puppis_evb`` for the top and
``tb_evb_beam`` for the partition.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - One particle fires six primary detectors over two cycles. Each primary
       record closes the window before it, so the particle gives five
       one-record events and a sixth that holds the secondaries, timed from
       the wrong primary.
     - serious
     - Primary records up to G after the window's time join the open event.
       Only a later primary record closes it, with the doublet flag.
     - ``tb_puppis_evb +test=cases``
   * - 2
     - Detectors 1 to 3 silent, detector 0 at a, 4 and 5 at a+1, 6 and 7 at
       a+2. The a+1 record waits alone at the last node, becomes eligible and
       leaves ahead of the a record, which is still climbing the tree.
     - serious
     - A node at level k holds a lone head until its age reaches H + k, in
       the partition and at the top.
     - ``tb_evb_beam +test=merge``, and the order check on each ``rec_``
       stream and the top merge output in all bench runs
   * - 3
     - The primary beam has transit offset 0. Its records reach the top after
       the top's hold-off has expired, so secondaries in bins 0 to 5 find no
       window and are lost.
     - serious
     - Each partition releases a record L cycles after its adjusted time, with
       L >= H + 8. The top's hold-off then covers only the path from release
       to the top merge.
     - ``tb_evb_beam +test=release``, ``tb_puppis_evb +test=cases``
   * - 4
     - A one-cycle done strobe on ``clk`` falls between two ``axil_clk``
       edges and the AXI4-Lite read never completes. About half of the
       partition register reads hang, depending on the ``cfg_`` latency.
     - serious
     - Signals between the two clocks are levels held until the other side
       answers.
     - ``tb_puppis_evb +test=registers`` (``cfg_`` latencies of both
       parities, back-to-back accesses), ``tb_evb_beam +test=registers``
   * - 5
     - A beam idle for more than half the time base wrap is clamped to a stale
       reference and waits about 66 ms. With the output held for 80 ms, every
       head reads as not yet due for another 66 ms.
     - serious
     - A head is not yet due only while its due time lies 1 to 2^17 cycles
       ahead of ``ts_now``. The clamp reference is dropped once the FIFO is
       empty and the reference is due.
     - ``tb_puppis_evb +test=timejump`` (``det_time`` jumps by more than 2^23
       cycles), ``tb_puppis_evb +test=stall`` (output held for longer),
       ``tb_evb_beam +test=alias``
   * - 6
     - The histogram SRAMs power up unknown. The first update writes X+1, a
       scan finds an X peak, and X reaches ``transit_offset`` and the outputs.
     - serious
     - A clear-only pass writes zero to all bins after every core reset with
       ``mbist_mode`` low.
     - ``tb_puppis_evb +test=resets`` in four-state simulation, on RTL and
       netlist, and ``tb_puppis_evb +test=bist``
   * - 7
     - With one beam active, the idle beams' histograms are empty, the peak
       search returns bin 0, and each scan steps their offsets until they can
       no longer lock.
     - serious
     - An offset is rewritten only when the peak count reaches
       ``LOOP_MIN_COUNT``.
     - ``tb_puppis_evb +test=onebeam`` (the idle beams' offsets do not move)
   * - 8
     - ``rst_n`` alone while a partition read is outstanding leaves
       ``s_axil_rvalid`` low for good. ``axil_rst_n`` alone for two cycles
       lets a late answer complete the host's next read with wrong data.
     - serious
     - During a core reset the AXI4-Lite slave holds ``s_axil_awready`` and
       ``s_axil_arready`` low and answers an accepted request with SLVERR.
       After an AXI4-Lite reset alone, answers to older requests are
       discarded.
     - ``tb_puppis_evb +test=resets`` (each reset alone in mid-transfer, in
       each cycle of a transfer between the clocks, and an access in the first
       cycle after it ends), ``tb_evb_beam +test=reset``
   * - 9
     - With fine gates only, about 1,440 flops, 2,000 gate clock pins and
       their tree toggle at idle. Idle comes to 40 to 57% of full-load cell
       power and one beam to about 71%.
     - serious
     - Root clock gates for each partition and each top unit, enabled by
       activity and forced on in ``shift`` and ``bist``.
     - ``tb_puppis_evb +test=idle``, ``tb_puppis_evb +test=onebeam`` and
       ``tb_puppis_evb +test=workload`` on the placed netlists (``make
       check-power``), run p2: idle 5.1% and one beam 35.7% of full load.
       On the final netlists of the frozen layouts with their extracted wires
       (``make check-power-final``, run p3): idle 7.8% and one beam 37.5%.
   * - 10
     - VDD and VSS buses run side by side on TopMetal2 along each edge, with
       straps of both nets dropping from them on the same layer. Every VSS
       strap crosses the VDD bus, a short.
     - serious
     - Alternating VDD and VSS segments along each edge, offset by one
       segment between north and south, with straps that stop short of the
       other net's segment.
     - TopMetal2 spacing check on the routed top (``make top-tm2-check``,
       no violation; it fails on its bad case), and the top's routing, LVS
       and DRC checks in sign-off runs c3 and c5, all passed.
   * - 11
     - A partition restarts after 100 ms idle. In its first cycle its copy of
       ``ts_now`` is stale by more than half a wrap, so a node forwards
       without waiting and a record of the same particle follows out of order.
     - serious
     - The partition makes no merge decision in the first cycle after its
       clock restarts, and holds ``det_ready`` low while stopped.
     - ``tb_evb_beam +test=clock_stop``, under the order check of row 2
   * - 12
     - The primary is beam 2 and a beam-1 secondary has the same time. If
       beam 1 wins the tie, the secondary lands in the previous window.
     - minor
     - On equal times the top merge forwards the primary beam first.
     - ``tb_puppis_evb +test=cases``
   * - 13
     - An update writes bin 0 on port B in the cycle in which the scan reads
       bin 0 on port A. The macro has no conflict handling and returns
       undefined data.
     - minor
     - One idle cycle between the last update and the scan, and after the
       scan's last clear.
     - Assertion in the two-port SRAM wrapper in all top runs, and
       ``tb_puppis_evb +test=loop``
   * - 14
     - After an offset rewrite, records queued with the old offset keep
       arriving for about one offset time. Back-to-back scans apply the same
       correction several times and the loop overshoots.
     - minor
     - The next rewrite of a beam waits ``TOP_RELEASE_LAG`` plus the new
       offset plus ``WINDOW`` cycles, and a cleared histogram.
     - ``tb_puppis_evb +test=loop`` (the offset settles without overshooting
       the target by more than one step)
   * - 15
     - ``mbist_mode`` falls in a cycle in which a port is enabled, against
       the macro's rule on ``*_BIST_EN``. The FIFO pointers then no longer
       match the SRAM after the march.
     - minor
     - ``mbist_mode`` is registered in the wrapper, both enables are held low
       around the change, and it may change only while ``rst_n`` is low.
     - Assertions in the SRAM wrappers, ``tb_puppis_evb +test=bist`` and
       ``tb_evb_beam +test=bist`` (BIST, then traffic after a reset)
   * - 16
     - The sign-off figure ``utilisation_pct`` counts the macros and reads
       70% for the planned partition, not 56%.
     - minor
     - The plan defines utilization as cells over the core less the macros,
       measured by a script of the project.
     - Floorplan check in CI (``make check-floorplan``) at placement, and
       ``make check-floorplan-routed`` on the frozen outline: 51.8% placed,
       56.0% routed (commit 505b0c1)
   * - 17
     - All 13 SRAMs under BIST at once draw about twice full-load power, and
       the grid drops about 3% in ``bist``.
     - minor
     - Partitions 0 and 1 were to run BIST first, then 2 and 3. Replaced by
       the fix of row d.
     - See row d
   * - a
     - Only a later primary record closed a window. A rule on ``ts_now``
       would close it after back-pressure before the stalled records arrive,
       and before a pause the last event would stay open.
     - serious
     - The window closes on the first merged record at or after t + W, or by
       the timeout of the interface specification (section Coincidence
       window) once nothing is in flight.
     - ``tb_puppis_evb +test=stall``, ``tb_puppis_evb +test=cases``, and the
       header latency in every top run that forms events, counted from the
       close cycle that the bench predicts (interface specification, section
       Record timing) for windows closed either way
   * - b
     - A ``transit_load`` strobe falls in a cycle in which the partition's
       clock is stopped, or a histogram pass or loop wait runs with its
       unit's clock stopped. The new offset or the count is lost.
     - serious
     - ``transit_load`` is in the partition's root gate enable, and the
       histogram and loop clock runs through passes, scans and waits.
     - ``tb_evb_beam +test=transit``, ``tb_puppis_evb +test=loop``
   * - c
     - After a long output stall, old records compare as later than new ones,
       block their beam, and the transit clamp holds new times to the stale
       ones.
     - serious
     - All merges and the clamp order times by age relative to ``ts_now``,
       with the key of the interface specification (section Records and
       time).
     - ``tb_puppis_evb +test=stall``, ``tb_evb_beam +test=fifo_full``,
       ``tb_evb_beam +test=alias``
   * - d
     - The stagger of row 17 could not be started, since all controllers
       begin when the reset releases and nothing holds partitions 2 and 3
       back. Even staggered, nine SRAMs run at once, about 9/13 of twice
       full-load power, above the 1.25 times full load at which the grid is
       checked.
     - serious
     - Each controller tests its SRAMs one at a time, so five of the 13 are
       active at once, about 0.8 of full-load power, and the partitions need
       no stagger.
     - ``tb_puppis_evb +test=bist``, ``tb_evb_beam +test=bist``, and the
       BIST window of ``make check-power-final`` (run p3): five SRAMs active,
       42.3% of full-load cell power, 71.5% with the SRAMs (an estimate).
   * - e
     - Under load most windows close on the first merged record at or after
       t + W, but the top bench measured the header latency only on windows
       closed by the timeout. The case that the 10-cycle bound is for was not
       measured.
     - serious
     - The interface specification (section Record timing) states the cycle
       in which each record reaches the window. The bench replays every phase
       through that path from ``det_time`` and places the close of every
       window, by a record or by the timeout. No RTL change was needed: the
       latency is at most 7 cycles.
     - header latency in every ``tb_puppis_evb`` run that forms events (runs
       t4 and c6), ``make check-bench-cases``
   * - f
     - The README gave 67,033 placed cells in all levels from a run before the
       detector ports were buffered, and the plan still planned the partition
       at about 16,000 cells.
     - minor
     - ``make cell-count`` classes every instance of both final layouts, and
       the plan (section RTL freeze) gives the table and the measured
       partition size.
     - ``make cell-count``, ``make cell-count-case`` (run m2)
   * - g
     - The top's DRC had never run the kit's extra rules, which a release of
       over 10,000 cells leaves out.
     - minor
     - A configuration of its own runs them on the merged top GDS.
     - ``make signoff-extra-rules`` (run x1)
   * - h
     - Five mutants survived, none shown at any port.
     - minor
     - The interface specification states that the first event after a core
       reset has a header latency of exactly 7 cycles, and the bench checks it,
       which catches mutant 107. The other four stay in ``signoff/pending``
       with the reason that no port shows them. The design was not changed.
     - ``tb_puppis_evb +test=cases`` and every run after a reset (run t4)
   * - i
     - The README showed the placed top with the partitions as boxes, not the
       final layout.
     - minor
     - ``make doc-image`` draws the routed top and the routed partition from
       their GDS.
     - ``make doc-image``
   * - j
     - The top's timing view was 10 to 18 ps optimistic at eight
       ``s_axil_wdata`` inputs. Setup repair at placement had buffered their
       wires next to the loads, and port buffering then skipped them, which left
       up to 1.6 mm of bare wire on a pin.
     - serious
     - Every input keeps a buffer at its pin, and repair leaves port buffers
       alone. The longest pin wire is now 220 um, where SRAMs take the rows at
       the edge.
     - ``make check-views`` (run m2)
   * - k
     - After that change a clock gate's enable sat on 1.2 mm of wire from an
       o21ai_1, 2% over its slew limit with the sign-off extraction, while the
       routing stage's wire estimate read it 30% lighter.
     - serious
     - Slew is repaired again after hold repair with a 40% margin.
     - sign-off electrical check (run c6)
   * - 18
     - Release 1.0's flat path crosses a partition boundary and is worse than
       either level's own. With boundary budgets scaled to half of 8.00 ns,
       both levels close and the flat path still fails.
     - serious
     - The partition's 125 MHz boundary budgets are the top's share of each
       group's worst flat path (plan, section Speed grade at 125 MHz), and
       flat timing runs at 125 MHz on the placed databases as well as the
       final ones.
     - ``make boundary-budgets`` (runs k2, k3, k4 and m3), flat timing at
       125 MHz at placement (run f3) and on the final layouts (m3)
   * - 19
     - A bench at 8.70 ns gives 115 MHz toggle rates, so power and IR at
       125 MHz read 8.7% low, and no SRAM is shown passing BIST at 8.00 ns.
     - serious
     - Every power, added-IR and netlist BIST run of the 125 MHz grade runs
       the bench at 8.00 ns and names its period, and each check fails when
       given the other grade's benches or runs.
     - ``make checks-grades`` (m3), ``check-power-case``,
       ``check-ir-levels-case``, ``check-port-skew-case``
   * - 20
     - A carry-select increment added for speed would use its upper half only
       after 65,535 hits on one bin, which the held bench never reaches.
     - serious
     - No RTL changed: synthesis and layout closed 125 MHz alone.
     - coverage and mutants of all four configurations (runs b10, c9, g2,
       h2)
   * - 21
     - A moved register for an early root-gate enable cannot be matched
       against release 1.0 by an equivalence proof, and a missed case loses a
       clock edge unseen.
     - minor
     - No register moved, so neither the bounded sequential check nor the
       port-by-port comparison was needed.
     - ``git diff`` of ``rtl/`` against release 1.0 is empty
   * - 22
     - Closure adds cell area, and a check that holds 56% utilization fails
       both grades on the one layout.
     - minor
     - The floorplan checks hold the outline and report the utilization (52.6%
       placed, 56.9% routed).
     - ``make check-floorplan``, ``make check-floorplan-routed``, and their bad
       case, which must fail on the outline
   * - 23
     - A DMA path that needs 4.2 ns of wire fails if the list stream's budget
       scales to 4.0 ns at 125 MHz.
     - minor
     - ``m_axis_`` keeps 4.35 ns, which leaves the block 3.40 ns.
     - sign-off of ``puppis_evb_125`` (run h2)
   * - 24
     - The record FIFO bounds transit time times record rate, which does not
       depend on the clock, so the 9% gain is lost for long transits.
     - minor
     - The integration notes give the longest transit covered at full load at
       each grade (37.3 us and 34.3 us), with its derivation.
     - integration notes, section Time base and detectors
   * - 25
     - A ``transit_load`` pulse while a partition's clock is stopped would be
       lost.
     - no fault
     - The interface specification (section Transit offset) keeps the
       partition's clock running in the load cycle.
     - ``tb_puppis_evb +test=loop`` (runs c9 and h2)
   * - 26
     - A hold fix puts a spare buffer on a net: its netlist equals the
       released RTL, so a check that needs a proof against changed RTL
       rejects it. A functional change run under the release configurations
       fails their equivalence and bench checks wherever the change shows.
     - serious
     - Every ECO has its own configuration for each grade, with the changed
       RTL and bench (the released ones for a timing fix) and a ``[frozen]``
       table that starts from the released layout and keeps base layers,
       ports, pins and outline, so the sign-off command judges the metal-only
       rule.
     - Sign-off of each test ECO at both grades through its own
       configurations, with the frozen figures recorded (runs e1 to e8)
   * - 27
     - The flat worst path at 125 MHz ends where the spare grid is densest. A
       spare input and 150 um of wire add about 30 fF, 0.1 to 0.2 ns at the
       slow corner, and the router also moves neighbouring wires. The top
       still passes alone while flat timing fails unseen.
     - serious
     - Changed nets are routed with every other net held as special wiring
       and spliced back, a net that gains far loads gets a spare buffer at
       its driver, and every ECO reruns flat timing at both grades, the
       boundary budgets, the port-register skew, the added IR drop and the
       power figures.
     - ``make eco-signoff`` (run e9), and the nets-rerouted figure of each
       test ECO against the nets that the change touches (run e0)
   * - 28
     - A fix in the AXI4-Lite slave needs one more state bit on ``axil_clk``,
       but every spare gate hangs from ``clk``: the bit lands on a ``clk``
       flop that loads twice per ``axil_clk`` cycle. A spare on the ungated
       tree also toggles while its unit's root gate is off.
     - serious
     - Each spare clock gate takes the root-gated clock of the unit around
       it, one cluster sits on ``axil_clk`` at the centre of the bus slave's
       registers, and the mapper matches each new register's clock root,
       naming a mismatch as missing.
     - ``make check-spares`` lists every spare flop's domain, root and reset
       (run n1). The top test ECO's two registers land on spare flops under
       their own root, the core clock mux (run e0). No case yet asks for an
       ``axil_clk`` register, so the mapper's refusal of a wrong root is
       untested.
   * - 29
     - At the top the rows are the middle strip and the edge margins, and the
       margins hold the 2,112 detector port buffers. A 150 um rule over all
       sites either stops placement or leaves every margin site about 700 um
       from a spare, with no hold fix in reach on the port paths.
     - serious
     - The rule is set per region: full clusters within 150 um in the
       partition and the middle strip, small groups (buffer, inverters, delay
       cell) at most 300 um apart along each edge margin.
     - ``make check-spares`` per region (run n1) and its bad case
       ``make check-spares-case``
   * - 30
     - The partition's reset tree drives groups of 8, the Liberty fanout
       limit. Wiring a used spare flop's reset to a leaf makes 9 loads, and
       no new buffer is allowed.
     - minor
     - Spare flops' reset pins are loads of the reset tree, which is built
       with them. A new register without reset moves its reset pin to the
       cluster's tie-high cell.
     - ``make reset-tree-report`` on the release 1.2 layouts (run n1)
   * - 31
     - The top stitched its scan chains after a quick placement, before
       global placement, so spares inserted after global placement would miss
       the chains.
     - minor
     - The top now stitches after global placement, and spares go in before
       stitching at both levels. No chain ends on a spare flop.
     - ``make check-scan``: every flop of both levels, spares included, on a
       chain and shifting clean (run n1)
   * - 32
     - Rerouted long nets break antenna rules again, and a diode is a new
       cell that the metal-only rule forbids.
     - minor
     - One antenna diode in each cluster, and an antenna check and repair
       inside the stage.
     - The antenna and route DRC checks of each test ECO (run e0) and their
       sign-off (runs e1 to e8)
   * - 33
     - ``[frozen]`` starts from a rebuild of release 1.2. If the installed
       tools place one cell a site away, the change is wired to the moved
       cell, the frozen check and a layer comparison pass against the moved
       base, and the metal masks land one site off on wafers that carry the
       real release 1.2 base layers.
     - serious
     - A committed record of the release 1.2 layouts of both levels, made by
       its generator (merged-shape digests per GDS layer, a digest of the
       placed-cell list). The release compares the rebuilt layouts with it
       before the change is made and stops on any difference.
     - ``make check-base`` in the release run, and ``make check-base-case``
       on a layout with one cell moved by one site
   * - 34
     - A release 1.3 RTL kept in ``rtl/``, with release 1.2 restored by a
       reverse patch, breaks the rule for changes made as ECOs: CI's flow and
       proofs then build the patched RTL in full, which is not the release,
       and a later edit of the slave makes the reverse patch fail or apply to
       text that is not release 1.2.
     - serious
     - The frozen RTL, testbenches and scripts stay. The change is one patch
       in ``eco/`` that ``make`` applies to copies in ``build/``, with its own
       sign-off configuration per grade (locked limits, ``[frozen]``, own
       goal).
     - ``signoff lock`` on main, sign-off of both configurations of the
       change, and CI's steps that apply the patch and run the patched
       testbench
   * - 35
     - Release 1.2 told integration that ``s_axil_wstrb`` is ignored, so a
       chip may have tied it low or left it open. After the metal change a
       low strobe refuses every write, so ``CTRL``, ``WINDOW``, the transit
       offsets and the partition registers stay at reset, and an open one
       floats a gate input.
     - serious
     - The release 1.3 integration notes ask for the master's strobes or a
       tie to high, say what a low or open strobe does, give the new pin
       load and ask the chip to confirm the connection before the metal
       masks are ordered.
     - The integration notes (section Release 1.3), the view check on the
       strobe pins and ``make check-strobe-lef``
   * - 36
     - A spare flop with a reset that carries the refusal next to ``req``:
       ``axil_rst_n`` asserts just before a ``clk`` edge, the two flops clear
       through different branches of the reset tree, whose order no
       constraint checks, and the register block samples ``req`` high with
       the refusal gone. A partial write to ``CTRL`` then takes effect with
       an undefined lane, which no RTL simulation shows.
     - serious
     - The refusal sets bit 11 of the address in the request payload, whose
       registers have no reset and load in the same edge as the request. The
       ``clk`` side answers such an address with SLVERR and writes nothing.
       No flop carries the refusal.
     - The testbench's reset sweep, and equivalence of the changed layout
       with the patched RTL (the stage's netlist check and sign-off's
       ``equiv`` and ``rtl``)
   * - 37
     - The released testbench raises address and data together and holds
       the strobe until the next write. A slave that reads the strobe a cycle
       late passes, and with a master that shows its next data while B waits
       it answers SLVERR to a full write that took effect. Partial writes are
       never swept against the resets.
     - serious
     - The patched testbench changes strobe, data and address in the cycle
       after each handshake, splits address and data cycles, shows the next
       data while B waits, and sweeps a partial write against each reset
       alone and both together at minimum length, in each ``clk`` cycle from
       handshake to B.
     - The ``strobes`` run of the patched testbench, coverage and mutants on
       the patched RTL, and the release 1.2 RTL failing that run
   * - 38
     - The east edge has no spare groups, and the ``s_axil_`` pins (729 to
       1,268 um up the edge) are about 700 um from the nearest margin group.
       A case names one kind of ECO, so a hold fix on the strobe paths had no
       stated route.
     - minor
     - The change maps onto the strip's clusters between the slave and the
       east edge. A hold shortfall would take a second, timing-fix pass on the
       functional change's database.
     - The change's spares by cluster and the fast-corner hold of the strobe
       paths at both grades, +0.506 ns (run w0), so no second pass
   * - 39
     - The hand-off and the configurations still treat the strobes as
       unread: a LEF without antenna gate area, Liberty without arcs, a view
       check whose ports leave them out, and the allowance of an unread
       input.
     - minor
     - The change's configurations drop the allowance, its hand-off writes
       new views, the view check compares two strobe pins and the LEF check
       asks for their gate area. The integration notes give the wire area
       that each pin allows.
     - The view and LEF checks of the changed top's hand-off
   * - 40
     - The change statement left open whether a refused write reaches the
       ``clk`` side, what a waiting write is when only address or only data
       is valid, and what an unknown strobe does.
     - minor
     - The interface specification in the patch states the handshake rule,
       that a refused write never reaches the ``clk`` side as a write, and
       that an unknown strobe is a testbench error.
     - The patched interface specification, and the testbench written from
       it
   * - 41
     - The kit's wire resistance lengthens the partition's internal clock in
       a fast view made from sign-off's parasitics, so the release 1.2 top's
       configuration could show a small hold miss at a partition input. The
       release run allows nothing open, and release 1.2's base cannot change,
       so such a miss would fail the release for good.
     - serious
     - Release 1.2's configurations stay as they were signed off, as the
       record that the rebuilt base still passes. Release 1.2's top is run
       once on the new partition views (``signoff/release12_new_views*.toml``),
       outside the release, and what it shows is recorded as a finding.
     - Run x0: every check passed at both grades on the new views,
       with no hold miss (worst hold +0.069 ns); only the record check failed,
       as these configurations have no recorded figures
   * - 42
     - A miss that only the new views show has positive slack in the ECO
       stage's own timing, which uses the flow's estimating RC and the old
       views, so its timing-fix pass would find nothing. One view serves
       four instances, so a shift on a 24-bit bus gives 96 endpoints against
       57 delay cells in the strip.
     - serious
     - The changed top is judged by sign-off on the new views first, and the
       failing endpoints are counted against the spares in reach before any
       timing-fix pass. A setup miss, or hold beyond the spares, stops the
       release and stays listed with its figure.
     - Sign-off of the changed top on the new views at both grades (runs x2
       and x3): no failing endpoint, so no timing-fix pass ran
   * - 43
     - The views and their check read the same SPEF, so a slip between
       corner names that builds the slow view from the fast SPEF agrees with
       itself and hands the chip a slow view with about 20% less wire
       capacitance than sign-off used. Unmatched SPEF nets are only warnings.
       Release 1.3's old views as a bad case also fail on the strobe arcs
       that the diode loads, so they show nothing about RC.
     - serious
     - The check finds the corner's SPEF in the sign-off run by the corner's
       role, holds each net's capacitance and resistance to slow over typical
       over fast across the three files, fails on any loaded net that the
       SPEF leaves out, and compares every arc and check at every port. Its
       bad case is the top's slow view built from the fast SPEF of the same
       run, which fails on ``m_axis_tvalid``.
     - ``make check-views spef-order`` in the hand-off, and
       ``check-views-signoff-case``, ``spef-order-case`` and
       ``check-signoff-spef-case``
   * - 44
     - No ECO kind makes the diode change: the functional kind finds the
       patched RTL unchanged, the timing-fix kind finds no failing endpoint,
       and the antenna repair acts only on failing nets and takes the diode
       nearest the loads. A cluster holds one diode, so two pins nearest one
       cluster cannot both take it.
     - minor
     - A third kind for named nets joins the free spare diode nearest each
       pin, the next cluster's where one is taken, and fails naming every
       net with none in reach. It runs as a second pass on the release 1.3
       database, whose scripts stay as they are, after the rebuilt release
       1.3 top has matched its record.
     - The pass on the four strobe nets (run x1), ``make
       eco-diodes-case-bad``, ``make check-release13`` and
       ``check-release13-case``
   * - 45
     - The ECO stage's test ECOs were full copies of release 1.2's sources,
       whose bench drives random strobes and fails on any answer but OKAY.
       With the folded ``evb_axil.sv``, 15 of 16 writes are refused, the
       start-up configuration fails in all but 1 of 256 runs, and the test
       ECOs' sign-offs fail at both grades. Their configurations also still
       allowed the strobes as unread inputs.
     - serious
     - Each test ECO is a patch on the release 1.4 sources, applied to copies
       in the ECO's build folder, and its configurations lose the strobes'
       allowance.
     - The test ECOs made from their patches on the release 1.4 base (``make
       eco`` beside runs z3 to z6): the partition's change, the timing fix
       and the diode kind passed the stage's checks, and the top's change
       stopped for want of a spare flop on the ungated clock in reach. Their
       sign-off at both grades (``make eco-signoff``) was not run and is
       open
   * - 46
     - A refusal restated in a flop of its own, reset by ``axil_rst_n``
       beside ``req``, can clear through a shorter reset branch than ``req``
       when the reset asserts just before a ``clk`` edge, and a refused byte
       write to ``CTRL`` is then taken. RTL and untimed netlist simulation,
       the crossing check and equivalence all miss it.
     - serious
     - Release 1.3's rule stays: the refusal is answered on the ``axil_clk``
       side or travels towards ``clk`` only in unreset payload registers.
     - The folded ``evb_axil.sv`` was read against the rule: the refusal
       enters only bit 11 of ``word_addr``, an unreset payload register, and
       no flop with a reset depends on it. The top testbench's ``strobes``
       cases assert each reset in every cycle from the handshake to the B
       handshake
   * - 47
     - A diode placed at the pin before port buffering makes every input net
       look unbuffered to the port-buffer step, which inserts a new buffer
       between pin and diode. Each pin then reaches one gate and no
       diffusion, about 40 um2 of allowance, while a pin check that only
       compares the strobes with the other ``s_axil_`` inputs still passes,
       and 2,220 extra buffers fill the margin rows.
     - serious
     - The diode sits on the pin's own net between the pin and its port
       buffer, placed after port buffering. The pin check fails on any input
       below 2,000 um2, and its bad case has one diode behind its buffer.
     - ``make pin-antenna pin-nets`` in the release run m11, and
       ``pin-antenna-case`` and ``pin-nets-case`` among its bad cases
   * - 48
     - Bench checks on SRAM wrapper pins and a bin preset through the
       wrapper's model use RTL hierarchy that the flat synthesized netlist
       does not have, so sign-off's netlist run of the bench fails to
       elaborate.
     - minor
     - The benches check the SRAM macros' own pins and preset bins through
       the macro model, by paths that exist in both the RTL and the netlist.
     - Sign-off's bench and gate-level runs on RTL and netlist at both levels
       and grades (runs z3 to z6), which carry no checker, and ``make
       check-macro-pins`` with its four mutant cases, which bind the checkers
       to the kit's macros and the partitions by module name. It runs on the
       RTL; the ``resets`` and ``idle`` runs were also run once on the final
       netlists, where all 17 checkers bound and both passed
   * - 49
     - The release 1.4 list of layout checks took in every check of release
       1.3.1, among them the checks of a metal-only change against its base
       (spares taken by each pass, layers changed against release 1.2, the
       release 1.3 record), which cannot run on new base layers, and a check
       that cannot run fails.
     - minor
     - The plan lists the checks that carry over to a new base, and those of
       the metal-only changes leave main with their releases.
     - The release run's list of steps (``flow/release.mk``)
   * - 50
     - With the loop steering beam ``b`` from ``TRANSIT_OFFSET[b]`` = 1000 to
       997, a host write of V performed in the cycle before the loop's load
       was answered OKAY but lost: the offset read 997 at the top and in the
       partition. The loop had formed its value from the offset that the
       write replaced.
     - serious
     - The loop forms the rewrite in the cycle of the load from the offset
       held then, so the result is V (a write in that cycle wins) or V - 3.
     - ``tb_puppis_evb`` ``loop`` (64 runs stepping the write one
       ``axil_clk`` cycle at a time across the rewrite), planted fault
       ``loop_load_late.patch``
   * - 51
     - A backward jump of ``det_time`` by 3,000 while records were held kept
       them for about the jump's length (3,365 cycles), and every record
       stamped after it was clamped to the last time before it, with no
       offset decrease. A record stamped before a reset's restart of the
       counter blocked its detector for up to 3,740 cycles.
     - serious
     - A partition marks every record that it holds at a jump, and every record
       taken more than 512 cycles ahead, as stale: due and oldest everywhere,
       never clamped. The clamp applies only after an offset decrease. At the
       top no time can be ahead of ``ts_now``, so its merge and window order
       by age (interface specification, Record path).
     - ``tb_puppis_evb`` ``timejump`` and ``tb_evb_beam`` ``release`` (the
       restart cases), planted fault ``jump_stale_ignored.patch`` at both
       levels
   * - 52
     - Each reset's asynchronous assertion reached flops of the other clock:
       ``req`` cleared by the AXI reset into the register block's state and
       gate enables, and the core reset level, ``ack``, ``ack_error`` and
       ``ack_rdata`` into the slave's responses, readies and read data. A
       request could be answered twice or never, OKAY with half-cleared data,
       or a ready could fall between edges.
     - serious
     - Both synchronizers sample their pin in the first stage only, so every
       flop changes at its own clock's edges. ``req``, ``ack`` and
       ``ack_error`` take their reset through D, and the slave clears its
       readies and zeroes read data on the synchronous core reset level. The
       minimum reset lengths stand (plan, section Resets).
     - ``make check-reset-crossings`` (71 paths before, none after) with its
       bad case, the reset checks of both testbenches edge by edge, planted
       faults ``reset_sync_async.patch``, ``axil_reset_okay.patch`` and
       ``reset_sync_late.patch``
   * - 53
     - The top's timing-driven placement kept the buffers of its virtual
       repair, 12,130 added and 6,417 left at the end, mostly ``buf_1`` with
       1.1 to 1.4 ns slews on the partitions' record and busy nets. The top
       took 5.44 ns of the ``records`` group against the partition's budget
       of 3.15 ns at 125 MHz and drew the one-beam ratio to 40.8%.
     - serious
     - Global placement drops the virtual buffers, and repair after
       placement buffers the placed wires.
     - ``make boundary-budgets`` and ``make check-power-final`` on the
       release 1.5 layouts
   * - 54
     - A partition whose root clock gate was closed as ``rst_n`` fell sampled
       the pin only from l2 or l3, on its own gated clock, and entered reset
       one or two edges after the top. A ``det_valid`` or ``cfg_req`` seen at
       the edge before raised ``det_ready`` at l3 or l4, and the record taken
       there was lost to the partition's reset and counted nowhere.
     - serious
     - Each partition takes the top's synchronized core reset, so it is in
       reset at the top's edges in reset. Its own synchronizer is gone, its
       ``rst_n`` is timed against ``clk``, and the minimum reset length stands
       (plan, section Resets).
     - ``tb_puppis_evb`` ``resets`` (12 resets of idle partitions, failing on
       release 1.5), the partition bench's reset cases of a stopped
       partition, the SRAM and ``busy`` pin checkers against the top's edges
       in reset, planted faults ``partition_reset_raw.patch`` and
       ``beam_reset_late.patch``
   * - 55
     - Each top cluster took the clock root of most registers around it, so
       the core clock's registers of the register block and the BIST lay up
       to 751 um from a spare flop of their root. The top's functional test
       ECO, a flag in ``evb_regs``, found none within the ECO stage's 300 um
       (the nearest at 334.3 um) and stopped.
     - serious
     - Once the chains are placed, every top register without a spare flop
       on its own root within 140 um gets a cluster on that root, whose flop
       joins the nearest chain (plan, section Spare flops on every clock
       root).
     - ``make check-spares`` (every register within 150 um of a spare flop
       on its root; the far-spares case fails on a register 283 um away),
       ``make eco ECO_CASE=tests/cases/eco_top`` on the release 1.7 layout
   * - l
     - The Liberty views covered the functional mode only, so a chip team
       could not time scan shift across the macro.
     - minor
     - ``make handoff`` also writes views of scan shift for both levels at
       three corners, with ``scan_in``, ``scan_en``, ``test_mode`` and
       ``scan_out`` arcs, and compares them with their layouts.
     - ``make check-views`` (run m4), ``make check-views-shift-case``
   * - m
     - The fill held no decap cells, on a claim that they break rule M1.b
       that no run had shown.
     - minor
     - The kit's DRC found no M1.b marker with decap cells placed as fill
       after routing or before detailed routing. Both levels now place decap
       cells before detailed routing.
     - DRC experiment (run d1), sign-off DRC of both levels (runs b10 and c9)
   * - n
     - The top's repair class was 23% of its cells beside 3,172 antenna
       diodes, and no record said which repair added them or where.
     - minor
     - Every repair step writes the cells it added, and ``make
       repair-breakdown`` tables them by step and region with the check that
       needs each group (run record r5).
     - ``make repair-breakdown``, ``make repair-breakdown-case``
   * - o
     - The reset release in both levels was a chain of single-drive buffers
       built by repair, 4.5 ns in the partition.
     - minor
     - A planned buffer tree from each synchronizer, clustered by location
       and sized for its loads.
     - ``make reset-tree-report`` (m3)
   * - p
     - The release 1.2 top's final GDS was signed off without the kit's
       extra DRC rules, which last ran on release 1.1. A hand-off GDS needs
       every rule of the kit's deck.
     - minor
     - The extra rules run on the release 1.3 top's merged GDS as part of the
       release.
     - ``signoff-extra-rules-13`` in the release run
   * - q
     - The plan's "about 1.5%" of spares did not follow from its own rule,
       which needs about 30 clusters of 19 cells in the partition, 570 cells
       or 3.2%.
     - minor
     - The plan derives the count from the rule, and the README compares the
       layouts with that figure.
     - ``make check-spares`` (run n1)
   * - r
     - The README had grown to three release sections and about 300 lines.
     - minor
     - The history of releases 1.0 to 1.2 moved into the release notes; the
       README keeps the current release, the targets, what is open and how to
       build.
     - The README and ``doc/release_notes.rst``
