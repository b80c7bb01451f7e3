Closure and release 1.0
=======================

The layouts of RTL freeze (runs b6 and c5) were closed except for five
findings of a review of what had landed: header latency measured on timeout
windows only, an old placed-cell count, no run of the kit's extra DRC rules on
the top, five surviving mutants, and a picture of the placed top in the README.
The locked limits also gained die-area goals at the frozen outlines, which
both layouts meet (911,845 of 911,900 um2 and 5,530,346 of 5,530,400 um2).

Header latency
--------------

The interface specification now states the record timing from the partition's
release to the window's decision stage. The top bench replays every phase
through that path and places the close of every window, by a record or by the
timeout. Run t4 measured at most 7 cycles on every uncontended window of nine
bench runs, so no RTL change was needed::

    workload  68 measured (52 closed by a record, 16 by the timeout), max 7
    onebeam  334 measured (332 by a record), max 7
    resets   209 measured, 15 first events after a reset, each exactly 7

The specification now gives the first event after a core reset exactly 7
cycles, which catches mutant 107 (reset_wake[0] stuck low, 6 cycles).

Hand-off views
--------------

The new timing view of the top disagreed with its layout by 10.1 ps at
``s_axil_wdata[0]`` at the slow corner, and by up to 18.3 ps over a sweep of
295 ports (all at ``s_axil_wdata``). Setup repair at placement had buffered
those wires next to their loads, and port buffering then skipped them, which
left up to 1.6 mm of bare wire on a pin (0.11 to 0.22 pF). Every input now
gets a buffer at its pin and repair leaves port buffers alone. The view then
agrees within 5.1 ps.

That change moved a clock gate's enable cone: an o21ai_1 drove 1.2 mm of wire
to the gate, read as 1.74 ns of slew by the routing stage's estimate and
2.56 ns by the sign-off extraction, against a limit of 2.51 ns. Slew is now
repaired again after hold repair with a 40% margin. The new port buffers first
took their bus port's name with its index in brackets, which the sign-off
power check could not find in the parasitics; they are now named with
underscores.

=============================  ===============  ===============
Top                            c5 (79655f4)     c6 (f958fc0)
=============================  ===============  ===============
Setup slack, slow corner       +0.642 ns        +0.578 ns
Hold slack, fast corner        +0.067 ns        +0.078 ns
Cell area                      460,607 um2      480,979 um2
Longest wire pin to buffer     1,607 um         220 um
Power, full-load bench         62.6 mW          61.7 mW
Static IR drop                 0.341%           0.336%
=============================  ===============  ===============

Runs
----

Runs b7 and c6 recorded the figures of the final layouts. Run x1 ran the kit's
main and extra DRC rules on the top's merged GDS (no marker, 17 minutes).
Run m2 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of the
release commit with an empty ``build/``; its results stand in the README's
table.

Run m2 took 30 minutes at 8 jobs and ended::

    SIGNOFF PASS evb_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_evb: 31 passed; not applicable: frozen, rebuilt, faults
    PASS: VDD 0.763%, VSS 0.651%, limit 2% per rail
    PASS idle / full load: 2.294 / 30.331 mW = 7.6% (limit 15%)
    PASS onebeam / full load: 11.320 / 30.331 mW = 37.3% (limit 40%)

Its top GDS is the same file as that of runs c6 and x1 (the flow repeats
exactly at 8 threads). Run a2 ran the stricter antenna deck on it and found
nothing. Not run on the final layouts: a simulation of the netlists with
timing, and any check of the hand-off views in a chip-level flow.

