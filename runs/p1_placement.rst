First placement of both levels
==============================

Run p1 took both levels from synthesis through detailed placement
(``make all top``) on commit 3558da5, with scan flops swapped in and stitched,
at the slow corner with 5% derates and 0.25 ns setup uncertainty. Clocks are
ideal, so hold is not judged yet.

==========  ======  ===========  =============  ==========  ===========
Level       Mode    WNS (ns)     Worst setup    Worst hold  Cell area
                                 slack (ns)     (ns)        (um2)
==========  ======  ===========  =============  ==========  ===========
evb_beam    func    0.000        +0.783         -0.691      247,385
evb_beam    shift   0.000        +16.311        -0.691
evb_beam    bist    0.000        +0.783         -0.360
puppis_evb  func    0.000        +0.202         -0.406      306,960
puppis_evb  shift   0.000        +27.239        -0.426
puppis_evb  bist    0.000        +0.202         -0.426
==========  ======  ===========  =============  ==========  ===========

The partition placed at 55.8% utilization as the plan defines it (cells over
the core less the macros), in a core of 1,299.84 x 650.16 um, with eight scan
chains of 372 flops. The floorplan check passed.

The top's own cells fill its middle strip to about 61%. Its detector paths,
which pass from the die pins straight into the partitions, had failed by
0.136 ns against the partition's earlier view in an engineering run; with the
view from this run they meet. The estimated static drop of the top's grid is
0.39% on VDD and 0.37% on VSS at 82.3 mW, which is an estimate of 1.25 times
full load from the plan's figures, not from simulated activity.

Hold misses are at the SRAM data inputs, whose hold time is up to 1.05 ns at
the slow corner. They are left for the clock tree, which clocks the SRAMs
early, and for hold repair.
