Partition to GDS and sign-off
=============================

Runs r1, b1 and b2 took the partition from placement to GDS and through two
whole runs of the sign-off command.

Run r1 (commit 22f791a) built the clock tree with the two SRAMs hung early
from the clock port, repaired setup and hold over all modes at both corners,
routed with no overflow and no router violation, filled and merged the GDS.

=========  ===========================  ===========================
Stage      func setup slack slow/fast   func hold slack slow/fast
=========  ===========================  ===========================
4_cts      0.569 / 2.747 ns             0.228 / 0.100 ns
5_1_grt    0.676 / 2.810 ns             0.171 / 0.070 ns
6_final    0.576 / 2.827 ns             0.259 / 0.086 ns
=========  ===========================  ===========================

A quick sign-off read on the first route failed ``electrical:port_buffers``
with 276 ports that met logic with no buffer. The clock tree stage now buffers
every port but ``clk``, inserting buffers by hand on the three test inputs
that case analysis holds constant in ``func``.

Run b1, the first whole sign-off, failed on two items outside the layout::

    FAIL  structure    4 of 6 items passed, 8 s
            fail constant_output: 2 constant outputs not listed ... rec_data[38], rec_data[39]
            fail unread_input: 56 unread inputs not listed ... cfg_wdata[16], ...
    ERROR record       0 of 1 items passed, 0 s

The beam bits of the channel are zero in the partition by the specification,
and the unread inputs are ``cfg_wdata[31:16]`` and the channel field of each
detector record, which the partition overwrites. Commit 8fc645b lists them
with their reasons. Run b2 then passed, and recorded its figures in
``runs/signoff.csv``::

    PASS  slack        60 of 60 items passed, 194 s
    PASS  lvs          10 of 10 items passed, 246 s
    PASS  ir           2 of 2 items passed, 386 s
    PASS  drc          3 of 3 items passed, 511 s
    SIGNOFF PASS evb_beam: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

============================  ===============
Figure (run b2)               Value
============================  ===============
Setup slack, slow corner      0.542 ns
Hold slack, fast corner       0.094 ns
Cell area                     326,610 um2
Utilization as planned        59.9%
Static IR drop                0.047%
Power (bench workload)        10.94 mW
Lines / branches covered      98.6% / 98.8%
Mutants caught                29 of 30, 18 of 20
============================  ===============

The partition's outline was sized at placement with a 5% allowance, and the
clock tree and repair added 7.5% of cell area, so the routed partition sits at
59.9% against the plan's 56%. The outline is set again at RTL freeze from the
routed area.

Run b3 (commit 222a02e) repeated the whole sign-off after the partition merge
learned to forget a reference that reads far ahead of ``ts_now``. The layout
was rebuilt from the changed RTL (run r2) and passed again::

    SIGNOFF PASS evb_beam: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with 0.494 ns of setup slack at the slow corner, 0.074 ns of hold slack at
the fast corner and 0.042% of static drop. Its figures replace run b2's in
``runs/signoff.csv``.
