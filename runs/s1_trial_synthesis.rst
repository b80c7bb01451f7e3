Trial synthesis and the slot count
==================================

Run s1 synthesized the top at the slow corner with the partitions as black
boxes, once for each of three slot counts, on the working tree just before
commit ae89d9c (the top merge's hold-off change not yet in), with the
package's ``N_SLOTS`` changed in a scratch copy.

=========  ======  =======================  =====  ==========
N_SLOTS    Cells   Cells without buffers    Flops  Area (um2)
=========  ======  =======================  =====  ==========
8          14,769  14,031                   4,078  301,697
12         15,758  14,935                   4,590  332,058
16         16,713  15,858                   5,102  361,728
=========  ======  =======================  =====  ==========

Each slot costs about 128 flops and 250 cells. Eight slots come nearest the
planned 14,000 cells of the top, so the package now sets ``N_SLOTS`` to 8.

The top's flops at eight slots would have made eight scan chains of 510, over
the plan's 500, so the top now has ten chains and 42-bit scan ports.

The partition synthesized to 13,623 cells with 2,976 flops in run p1, against
the planned 16,000 and 3,500. Nothing was added to close the gap. The
breakdown by unit is in the synthesis summary (``make synth-beam``).
