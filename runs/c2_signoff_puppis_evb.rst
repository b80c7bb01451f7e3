Top to GDS and its first sign-off runs
======================================

Run t1 took the top from placement to GDS: clock trees from both clock muxes
through the root gates, the bus registers' tree delayed at its root to meet
the core's, the SRAMs clocked about 0.5 ns early, the partitions' clock pins
balanced against their views' insertion delay of 1.41 ns, a diode beside each
partition pin, setup and hold repair over all modes at both corners, routing
with no overflow and no router violation, fill and the merged GDS.

Sign-off run c1, on an earlier layout of the same scripts, failed six checks::

    FAIL  structure    fail constant_output: ... s_axil_bresp[0], s_axil_rresp[0]
    FAIL  crossings    fail reset/rst_n: rst_n reaches u_beam0.rst_n, which is no flip-flop ...
    FAIL  electrical   fail port_buffers: 2112 ports meet logic with no buffer or pad between
    FAIL  lvs          fail opens: 709 opens ... fail shorts: 215 shorts ...
    FAIL  gatesim      fail synth/test=stall: fails from ones ... output FIFO fill 0 while held

The structure and crossing items are listed now with their reasons. The LVS
faults were the diodes of that layout, which the final layout places legally.
The gate-level failure was the bench's: a ready-high stretch could outlast the
particle train, so nothing was left for the final hold. The same failure came
from the RTL with two seeds out of eight, and the bench now ends each stretch
before the train does.

Run c2 on commit 49aa584 failed one item::

    FAIL  electrical   27 of 28 items passed, 141 s
            fail port_buffers: 2112 ports meet logic with no buffer or pad between: det_data[0], ...
    PASS  lvs          12 of 12 items passed, 417 s
    PASS  drc          3 of 3 items passed, 430 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL puppis_evb (not signed off): 29 passed; failed: electrical

The detector ports lie on the die edge straight over the partitions' pins,
4.8 um away, with no row between, so the top has no buffer on them. The fix is
a margin of rows between the die edge and each partition, a buffer on each
detector port there, and a partition input budget that allows for that buffer.

==================================  ===========
Figure (run c2)                     Value
==================================  ===========
Setup slack, slow corner            0.105 ns
Hold slack, fast corner             0.053 ns
Static IR drop                      0.222%
Power (bench workload, all levels)  62.1 mW
Cells in all levels                 67,033
Header latency, gap cycles          7, 0
==================================  ===========

Commit fd80bb8 moved the partitions 24.96 um in from the north and south die
edges, which leaves three rows under the TopMetal2 edge segments, and buffered
the detector ports there like every other port (run t2). A first try at
28.8 um put a rail at the segments' edge, where the grid found no via, and
the power grid stage stopped on it. Run c3 then passed::

    PASS  electrical   28 of 28 items passed, 156 s
    PASS  lvs          12 of 12 items passed, 469 s
    PASS  drc          3 of 3 items passed, 492 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS puppis_evb: 30 passed; not applicable: frozen, rebuilt, faults, record

==================================  ===========  ===========
Figure                              Run c2       Run c3
==================================  ===========  ===========
Setup slack, slow corner            0.105 ns     0.560 ns
Hold slack, fast corner             0.053 ns     0.078 ns
Static IR drop                      0.222%       0.336%
Top cells placed                    22,672       27,837
Die                                 2,664.48 x   2,704.80 x
                                    1,931.58 um  1,973.16 um
==================================  ===========  ===========

The top's DRC ran the kit's main rules without the extra ones, as sign-off
does at a release of a block over 10,000 cells (``[decks] extra_rules =
false``). The extra rules were not run on the top.
