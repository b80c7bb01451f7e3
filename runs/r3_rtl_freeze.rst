RTL freeze and the fixed outlines
=================================

Until freeze the partition's core was sized from its synthesized cell area,
with 5% added for placement repair, at 56% utilization. Sign-off run b3
showed what that gave after routing::

    utilization 59.9% (cells 327666 um2, core 1302.72 x 650.16 um, macros 300205 um2)
    fault: utilization 59.9% lies outside 54 to 58%

The clock tree, hold repair and routing add 7 to 8% of cell area after
placement, which the allowance left out. We froze the RTL of commit 8c3ed34
and sized the core from the routed cell area of that RTL: 327,666 / 0.56 +
300,205 um2 of SRAMs gives 885,300 um2, which at 2:1 is 176 rows of 2,772
sites. The top's die follows with the same 24.96 um margins, 30.24 um row
channels and 592.68 um middle strip. Both outlines are now fixed settings of
the flow (commit 505b0c1), and the floorplans stop on a partition that does
not fit.

Run r3 laid out both levels at the new outlines. The partition's cells grew
from 302,769 um2 placed to 327,806 um2 routed::

    utilization 51.8% (cells 302769 um2, core 1330.56 x 665.28 um, macros 300205 um2)
    utilization 56.0% (cells 327806 um2, core 1330.56 x 665.28 um, macros 300205 um2)

Sign-off run b4 on that layout failed only its record check, because the
outline had changed against runs/signoff.csv. Runs b5 and c4 recorded the new
figures and passed, and runs b6 and c5 repeated them with the final benches.

==============================  ===============  ===============
Figure                          b3 and c3        b6 and c5
==============================  ===============  ===============
Partition core                  1,302.72 x       1,330.56 x
                                650.16 um        665.28 um
Partition utilization, routed   59.9%            56.0%
Partition setup, hold           +0.494, +0.074   +0.661, +0.076
Top die                         2,704.80 x       2,760.48 x
                                1,973.16 um      2,003.40 um
Top setup, hold                 +0.560, +0.078   +0.642, +0.067
Top static IR drop              0.336%           0.341%
Flat setup, hold                +0.374, +0.074   +0.443, +0.055
==============================  ===============  ===============

On the same layouts the project's checks gave idle 7.8% and one beam 37.5% of
full-load cell power on the final netlists, 0.726% (VDD) and 0.633% (VSS) for
both levels' IR drop added at 1.25 times full load, and 0.104 ns of worst
skew at the port registers across the levels.

Sign-off at freeze
------------------

Runs b6 and c5 ran on commit 79655f4, with the frozen RTL and outlines and the
benches that check the BIST test time to the cycle::

    PASS  mutants      2 of 2 items passed, 281 s
            note: survivor 91 (control): rtl/evb_sram_sp.sv:47: '!write' stuck at 1, ...
    SIGNOFF PASS evb_beam: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

    PASS  lvs          12 of 12 items passed, 579 s
    PASS  drc          3 of 3 items passed, 655 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS puppis_evb: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's benches catch 30 of 30 drawn mutants and 19 of 20 in control
logic, the top's 27 of 30 and 19 of 20. The survivors and the reason that no
port shows each of them are listed in signoff/pending. The top's DRC ran the
kit's main rules only, as the command does for a design of over 10,000 cells.
