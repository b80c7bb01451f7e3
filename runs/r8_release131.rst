Views at sign-off's parasitics and strobe diodes: release 1.3.1
================================================================

Release 1.3.1 keeps the function, RTL, patch and layouts of release 1.3 and
changes what the chip receives. The partition's and the top's timing views
are now written from sign-off's own SPEF, a second metal-only pass joins a
spare diode to each strobe net, and the hold-off case is back in the
testbench. Runs x0 to x8 are in ``runs/runs.csv``, and the release run that
names the commit is listed there too.

The views
---------

The flow's databases carry the platform's layer RC for estimation. Its wire
model is the kit's own pattern file, so the difference to sign-off lies in
the via resistances that the databases hold, a tenth of the kit's, and in the
corner scaling of capacitance that only sign-off applies. From ``make
layer-rc`` on release 1.3's layouts:

==========  ==================  ==================  =====
Layer       Flow, ohm           Sign-off, ohm       Ratio
==========  ==================  ==================  =====
Via1-Via4   2.0 a cut           20 a cut            0.10
TopVia1     0.40 a cut          4.0 a cut           0.10
TopVia2     0.22 a cut          2.2 a cut           0.10
==========  ==================  ==================  =====

The clock net that feeds ``u_beam0`` has 40.4 ohm in the flow's SPEF and
221.5 ohm in sign-off's, and the two longest signal nets about 700 against
1,530 ohm. Sign-off writes the same resistance at every corner and the
capacitance times 1.12, 1 and 0.88.

``make view-differences`` compares every arc of the old views with the new
ones, at a slew of 0 and a load of 10 fF, new minus old. The grades give the
same views, since the SPEF files of the two runs differ only in their date:

======================  ===========  =============  ==============================================
Views                   Delay, mean  Largest        Arc
======================  ===========  =============  ==============================================
``evb_beam`` slow       +86.5 ps     +173.3 ps      ``busy`` from ``clk``
``evb_beam`` typical    +36.3 ps     -83.0 ps       ``clk`` minimum period
``evb_beam`` fast       +16.1 ps     -115.7 ps      ``clk`` minimum period
``puppis_evb`` slow     +162.8 ps    +478.4 ps      ``mbist_fail`` from ``clk``
``puppis_evb`` typical  +33.8 ps     -176.7 ps      ``s_axil_wstrb[1]`` setup
``puppis_evb`` fast     -12.5 ps     -213.3 ps      ``s_axil_wstrb[1]`` setup
======================  ===========  =============  ==============================================

The ten largest of each pair are in the target's report. The partition's
clock-to-output at the slow corner is the largest shift (+120 to +173 ps on
``busy``, ``scan_out[0]``, ``mbist_fail`` and ``rec_data``).

The top's worst paths
---------------------

``make view-paths`` times release 1.3's top on sign-off's SPEF with the old
and with the new partition views, in the same way as sign-off (its figures on
the old views agree with sign-off's to 0.0 ps when the script runs in
OpenROAD on the run's own database):

=====  =====  ========================  =========  =========  ==========================================
Grade  Mode   Check                     Old views  New views  Worst path on the new views
=====  =====  ========================  =========  =========  ==========================================
115    func   setup, slow               +0.811 ns  +0.875 ns  ``det_data[936]`` to ``u_beam1``
115    func   setup out of a partition  +1.784 ns  +1.682 ns  ``u_beam3/mbist_done`` to ``mbist_done``
115    func   hold, fast                +0.069 ns  +0.069 ns  histogram SRAM data in
115    func   hold into a partition     +0.138 ns  +0.108 ns  ``det_data[1755]`` to ``u_beam3``
125    func   setup, slow               +0.411 ns  +0.413 ns  histogram SRAM read to ``u_mbist``
125    func   setup into a partition    +0.411 ns  +0.475 ns  ``det_data[936]`` to ``u_beam1``
both   shift  hold into a partition     +0.109 ns  +0.080 ns  ``det_data[1755]`` to ``u_beam3``
=====  =====  ========================  =========  =========  ==========================================

The new views take 30 ps from the hold margin at the partition inputs and add
64 ps of setup there; no endpoint fails, so no timing-fix pass was needed and
no spare was counted against an endpoint.

Release 1.2's top on the new views
----------------------------------

``signoff/release12_new_views.toml`` and ``_125.toml`` are release 1.2's
configurations with the partition's new views. The first run of each (run
x0) passed every check that applied, 30 of them, with no hold miss (worst hold
+0.069 ns, setup +0.875 and +0.413 ns), and failed only the record check,
since these configurations had no recorded figures. They were then run once
with ``--record`` (run x0, second row), outside the release verdict.

The diode pass
--------------

``make eco BUILD=build/eco/partial_writes ECO_CASE=eco/strobe_diodes`` on the
release 1.3 top (run x1, 77 s):

::

    Cells
      added    0
      removed  0
      resized  0
      moved    0
    Nets
      nets rerouted 8 (8 released nets, 0 new)
    Spares
      used 4: 4 in the edit, 0 diodes for antennas
      s_axil_wstrb[1]        spare_c41_diode    spare_c41  123.2
      s_axil_wstrb[0]        spare_c29_diode    spare_c29  222.7
      s_axil_wstrb[3]        spare_c40_diode    spare_c40  142.5
      s_axil_wstrb[2]        spare_c28_diode    spare_c28  242.8
    Checks on the changed layout
      antenna violations 0, router DRC markers 0, unplaced instances 0

The route script rips up each strobe net whole, so each grew by 2.8 to 4.8 um.
The strobe paths' slack moved by at most 2 ps (hold from a strobe +0.504 ns
in the stage's timing). The pass gave the same database byte for byte in two
runs. Its bad case, 16 data pins of the east edge asking for a diode where
four clusters are in reach, stops in the edit and names the twelve nets left
without one.

Sign-off
--------

Both configurations of the changed top gave SIGNOFF PASS on the new views
(runs x2 and x3, with ``--record``): setup +0.875 and +0.413 ns, hold
+0.069 ns, ``[frozen]`` with 0 cells added, removed, resized or moved and 37
nets rerouted against release 1.2, 0 antenna violations, 91 refused writes,
coverage 99.2% and 98.8%, mutants 27 of 30 and 20 of 20, and the three
planted faults caught. The two hold-off faults were caught by the ``cases``
and ``workload`` runs first. The kit's extra DRC rules passed on the changed
top's merged GDS (run x4).

Checks and hand-off
-------------------

``make release-131-checks`` (run x5) passed every layout check at both
grades: flat +0.691 and +0.291 ns setup and +0.047 ns hold, port skew
0.211 ns, added IR VDD 0.826 and 0.898%, idle 7.8% and one beam 37.8%, every
boundary group within its budget, and 18 spares marked used.

``make release-131-handoff`` (run x6) wrote the views of both levels from
sign-off's SPEF at both grades, and checked every arc at every port:

================================  ==================  ================
Views                             Largest difference  Largest optimism
================================  ==================  ================
``evb_beam``, all sessions        2.1 ps              0.7 ps
``puppis_evb`` functional         7.9 ps              3.4 ps
``puppis_evb`` shift, typ, fast   7.4 ps              2.4 ps
``puppis_evb`` shift, slow        11.0 ps (fails)     2.5 ps
================================  ==================  ================

The two faults, the same at both grades and in both timers:

::

    mbist_done late rise at slew 0: the view is 10.7 ps off the layout under the view's condition
    mbist_fail late rise at slew 0: the view is 11.0 ps off the layout under the view's condition

Both are pessimistic. The view's writer builds each delay table on a finer
grid of slews and loads than it keeps and raises the late table above every
point of that grid. These two outputs keep three load points (0.0059, 0.36 and
0.6 pF), so their late tables sit about 12.7 ps above the layout at every
point, while their early tables are exact. Timing the layout with every other
input at the largest transition moves neither arc. The bar was not changed,
so the hand-off step fails on these two arcs. Run record r9 describes the change
that closed them: the top's output delay tables timed on the layout.

Before that, the check at every port failed the partition's views by up to
24.2 ps on input setups (213 faults at slow). The writer characterizes each
input check with the other inputs at the largest transition of its tables in
late paths and at 0 in early ones, and timing the layout that way reproduced
every one within 0.1 ps. The check now times the layout as the writer does
for the two-sided bar, and also holds the view to at most 10 ps of optimism
against a layout with ideal inputs. Release 1.2's views fail the first form
on the same ports; the old check measured three ports of each level.

The SPEF files of every run held their corner order on every net, with the
resistance equal at all three corners. The spares by pass are 14 for release
1.3 and 4 for release 1.3.1, and the layer report lists Metal2 to Metal5,
TopMetal1, Via1 to Via4 and TopVia1. Every strobe pin allows 12,630 um2 or
more, against 14.6 um2 at ``s_axil_wdata[14]``, the least of the other
``s_axil_`` inputs. Every bad case of ``make release-131-cases`` failed as it
must.

The hold-off case
-----------------

The ``holdoff`` run passed 40 of 40 seeds in the project's simulator and 40
of 40 in Verilator (run x7). Across the seeds 110 and 140 records were counted
late, each inside the range that the specification allows. Two RTL copies
with late records miscounted or dropped fail it.

What was not run
----------------

The ECO stage's timing-fix kind did not run, because no endpoint failed. The
top's views of release 1.3 made the old way were compared with new ones of
the same layout (above), not with release 1.3.1's, whose layout differs by
the diodes.
