Power at placement from bench activity
======================================

Run p2 (``make check-power`` on commit 1247836's scripts, with the placed
netlists of run p1 and the top bench as it stood then) simulated the top
bench's ``idle``, ``onebeam`` and ``workload`` runs on the gate-level netlists
of both levels in the four-state simulator, dumped the activity of a
3,000-cycle window of each, and computed standard-cell power at the typical
corner with placement parasitics. All 310,651 pins took their activity from
the dumps.

==========  =========  ==============  ================  ==================
Run         Top cells  Each partition  Cells in total    Ratio to full load
==========  =========  ==============  ================  ==================
idle        1.114 mW   0.013 mW        1.165 mW          5.1% (limit 15%)
onebeam     5.359 mW   2.744 / 0.020   8.164 mW          35.7% (limit 40%)
workload    12.997 mW  2.43 to 2.50    22.884 mW         100%
==========  =========  ==============  ================  ==================

At full load the clock takes 3.571 mW, the flops 14.271 mW and the rest of the
logic 5.042 mW. The SRAMs, 29.2 mW at full load, are left out of the ratios and
rest on the kit's typical Liberty model, so they are estimates.

The root gates do what finding 9 of the design review asked: at idle only the
top's ungated flops, the time base and the AXI4-Lite side toggle, and each
partition draws 13 uW. The one-beam figure is pessimistic, because the bench
drives beam 0 at 0.27 to 0.29 records per cycle against the plan's 0.222 per
beam at full load.

Not yet measured: the clock tree's share, which placement does not have, the
routed netlists, and the BIST run.
