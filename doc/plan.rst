Puppis-EVB plan
===============

Puppis-EVB builds coincidence events for a four-laser flow cytometer. It sits
between 32 pulse processors, eight per laser beam, and the host DMA. Each pulse
processor offers 64-bit records stamped with the acquisition time base. We
align the records in time, gather the records of each particle around its
record in the primary beam, and send each event as a header followed by its
records on a 64-bit AXI4-Stream port. The core clock is 115 MHz in IHP SG13G2,
and the host reaches the registers over AXI4-Lite at half that rate. Release
1.1 signs the same layout off at 125 MHz as well (section Speed grade at
125 MHz).

The block is one hardened beam partition, ``evb_beam``, placed four times
(``u_beam0`` to ``u_beam3``), and the top, ``puppis_evb``, which holds the
logic common to all beams. The ports, registers and the behaviour seen at them
are specified in the Puppis-EVB interface, and this plan uses its names
without repeating its tables.

Data flow
---------

Beam partition
~~~~~~~~~~~~~~

A partition turns the records of one beam's eight detectors into a single
stream ordered by adjusted time, and holds each record back until a fixed lag
after that time.

=====  ================  =========================================================
Stage  Unit              Work
=====  ================  =========================================================
1      ``beam_ingress``  skid buffer of two records per detector, fine offset,
                         detector number, record counter
2-4    ``beam_merge``    eight-way merge in three levels of registered two-way
                         nodes
5      ``beam_transit``  adds the beam's transit offset, clamps after a decrease
6      ``beam_fifo``     1,024 records in two 512x64 banks (even and odd entries),
                         write skid and read prefetch
7      ``beam_release``  offers the head record once ``a + L`` is due
\-     ``beam_regs``     register slave on the ``cfg_`` bus
\-     ``beam_mbist``    march BIST of both banks
=====  ================  =========================================================

The merge nodes compare adjusted times by the ordering key of the interface
specification (section Records and time). The key sorts by age relative to
``ts_now``, so a record that waited through a long output stall still counts
as older than a new one, and the transit clamp uses the same order. The FIFO
absorbs the difference in transit offset between the beams. The release then
offers each record L cycles after its adjusted time, whatever its beam's
offset.

Top
~~~

=====  ===========================  ==================================================
Stage  Unit                         Work
=====  ===========================  ==================================================
1      ``evb_merge``                input register at each record port
2-3    ``evb_merge``                four-way merge in two levels, beam number written,
                                    primary beam first on equal times
4      ``evb_coinc``                coincidence window, ``N_SLOTS`` slots in two banks
4-6    ``evb_hist`` x3              read on port A, increment with forwarding, write
                                    on port B
\-     ``evb_loop``                 histogram scan, peak search, transit offset rewrite
5-8    ``evb_format``,              header and records into a 1,024-word FIFO in two
       ``evb_outfifo``              512x64 banks, AXI4-Stream master
\-     ``evb_axil``                 AXI4-Lite slave on ``axil_clk``
\-     ``evb_regs``                 registers, counters, ``cfg_`` master
\-     ``evb_mbist``                march BIST of the five top SRAMs
=====  ===========================  ==================================================

The top registers ``det_time`` once and drives the result to the partitions and
the top units as ``ts_now``. The window unit opens a window at a primary record
that finds none open, collects the records that follow into slots and sends
each secondary record to its beam's histogram. The formatter writes each closed
event into the output FIFO, which drives the list stream. The loop scans the
histograms and rewrites the secondary beams' transit offsets so that each peak
settles on the target bin.

Clocks and modes
----------------

The periods below are those of the 115 MHz grade. The 125 MHz grade runs
``clk`` at 8.00 ns and ``axil_clk`` at 16.00 ns with the same structure.

============  =========  =============================================  ========================
Clock         Period     Source                                         Clocks
============  =========  =============================================  ========================
``clk``       8.70 ns    port ``clk``                                   all units but the
                                                                        AXI4-Lite slave
``axil_clk``  17.40 ns   port ``axil_clk``, ``clk`` divided by two in   ``evb_axil``
                         the chip's clock controller
``scan_clk``  40 ns      port ``scan_clk``, a test pin                  all flops in ``shift``
============  =========  =============================================  ========================

The constraints declare ``axil_clk`` as a generated clock of ``clk`` on the
``axil_clk`` port. Its rising edges coincide with every second ``clk`` edge,
so a path between the two domains is timed as a synchronous path of one
``clk`` period (8.70 ns) and has no synchronizer. The ``clk`` side cannot tell
which of its edges is also an ``axil_clk`` edge. A signal between the domains
is therefore a level held until the other side answers (``req`` stays high
until ``ack`` rises, and ``ack`` until ``req`` falls) and not a one-cycle
strobe.

``scan_clk`` replaces both functional clocks through one clock mux per clock
at the top (``evb_clock_mux``), selected by ``test_mode``. The root clock gates
follow the muxes, so each partition has a single clock pin and no clock mux.

=========  =============  ===========  ==============  ==================
Mode       ``test_mode``  ``scan_en``  ``mbist_mode``  Clocks
=========  =============  ===========  ==============  ==================
``func``   0              0            0               ``clk``,
                                                       ``axil_clk``
``shift``  1              1            0               ``scan_clk``
``bist``   0              0            1               ``clk``
=========  =============  ===========  ==============  ==================

Clock gating
~~~~~~~~~~~~

With fine gates alone, the clock tree and about 1,440 ungated flops (8% of
about 18,000) keep toggling at idle, which the design review estimated at 40 to
57% of full-load cell power. We gate at two levels.

- Root gates sit at the top after the clock muxes. There is one per partition,
  ahead of its clock pin, and one for each of four top units: the merge, the
  window and slots, the histograms and loop, and the formatter and output FIFO.
  The register block, the AXI4-Lite slave, the time base register and the
  reset synchronizers run ungated.
- Fine gates (``evb_clock_gate``, an ``sg13g2_slgcp_1`` with ``scan_en`` on its
  test enable) sit in front of the register groups that load on an enable.
  At least 92% of flops are behind one. State bits, valid bits, the time base
  registers and synchronizers stay ungated.

A root gate is enabled while any of its conditions holds.

=========================  ==============================================================
Root gate                  Enabled while
=========================  ==============================================================
Partition                  ``busy``, any of its eight ``det_valid``, ``cfg_req`` or
                           ``transit_load`` is high
Merge                      any ``rec_valid`` is high or a record is held in the merge
Window and slots           the merge offers a record, a window is open, or a bank has
                           not been drained
Histograms and loop        an update arrives, a clear or scan pass runs, the loop
                           counts towards a scan, or a beam waits after a rewrite
Formatter and output FIFO  a closed event waits, or a word is in the FIFO or on the
                           list output
=========================  ==============================================================

Each root gate is also enabled while the registered ``mbist_mode`` is high,
and its test enable is ``scan_en``, so it passes the clock in ``bist`` and in
``shift``.

``transit_load`` is in the partition's enable because a load strobe in a cycle
with the clock stopped would be lost. The histogram and loop clock runs through
clear passes, scans and the loop's waits for the same reason, because their
counters advance on it.

Stopping a partition's clock has two consequences at its ports. ``det_ready``
is low whenever ``busy`` is low, so a stopped partition takes no record. In the
first cycle after its clock restarts, no merge node forwards a record, because
the partition's copy of ``ts_now`` is then out of date.

A root gate sits at the root of its tree, so its clock arrives earlier than the
flops' clock by the insertion delay below it. An enable path therefore has the
period less the uncertainty and that insertion delay. The partition enables
are the longest, because ``det_valid`` enters on the north and south die edges
(see Channels).

Resets
------

``rst_n`` resets everything on ``clk`` and ``axil_rst_n`` the AXI4-Lite slave
on ``axil_clk``. Both are active low and pass through a two-stage synchronizer
(``evb_reset_sync``) whose first stage alone samples the pin, so each internal
reset asserts and releases two edges of its clock after the pin. Every flop
then changes at its own clock's edges, also when the other domain enters reset,
and the signals between the domains (``req`` one way, ``ack``, ``ack_error``,
``ack_rdata`` and the core reset level the other) are timed paths between two
synchronous clocks. ``req``, ``ack`` and ``ack_error`` take their reset through
the D input, so the paths that a reset takes into the other domain go through
data pins that the timing check sees. The partitions have no synchronizer of
their own. Each takes the top's synchronized core reset, which runs on the
ungated ``clk``, so a partition enters and leaves reset at the same edges as the
top's units, whether its root gate was open or closed as the pin fell. Inside
the partition the reset only passes a buffer, the root of its reset tree, to the
asynchronous resets of its flops, and its port is timed against ``clk`` with
half the period on each side, recovery and removal included. ``test_mode``
bypasses the two synchronizers, which then pass the pins to the partitions as
well, and no scan chain ends on a synchronizer's first stage.
``make check-reset-crossings`` lists every path on which one reset pin reaches
a flop of the other clock without passing a synchronizer of that clock.

The minimum lengths in the interface specification (section Resets) follow
from the handshakes that a reset must clear. Call the edges of a clock at which
the pin is low l1, l2 and so on, and those at which it is high again h1, h2.

- ``rst_n`` low for 4 ``clk`` cycles covers l1 to l4. The core, partitions
  included, is in reset from just after l2 to just after h2, so at l3, l4, h1
  and h2, and ``det_ready`` is low at each of them. A record offered at l2 or
  later waits at its port. The wake flags open every root gate from l3 to two
  cycles after h2, so every unit and partition takes the edges as the reset
  ends. The four edges in reset span two ``axil_clk`` edges in either phase. At the first the AXI4-Lite
  slave clears its readies and answers a request that was waiting, and a request
  taken at that edge is answered at the second, both with SLVERR while the core
  is still in reset.
- ``axil_rst_n`` low for 2 ``axil_clk`` cycles keeps the slave in reset for at
  least two ``axil_clk`` cycles, four ``clk`` edges at which ``req`` is low. The
  register block needs one to mark a request it had taken so that its answer is
  discarded, whatever the state of the level handshake.

After ``rst_n`` releases with ``mbist_mode`` low, a clear-only pass writes zero
to the 256 bins of all three histograms in parallel, which takes 256 cycles.

Memories
--------

===================================  =====  ================  ==========  ============================
Macro                                Count  Size (um)         Slow read   Use
===================================  =====  ================  ==========  ============================
``RM_IHPSG13_1P_512x64_c2_bm_bist``  10     784.48 x 191.34   6.4 ns      record FIFO banks (two per
                                                                          partition), output FIFO
                                                                          banks (two at the top)
``RM_IHPSG13_2P_256x32_c2_bm_bist``  3      702.83 x 136.97   5.3 ns      histograms
===================================  =====  ================  ==========  ============================

Each SRAM sits in a wrapper, ``evb_sram_sp`` for the single-port macro and
``evb_sram_dp`` for the two-port macro, which reads on port A and writes on
port B.

- ``*_DLY`` and the bit masks are tied high.
- ``*_MEN`` is driven only in a cycle with a read or a write, so an SRAM is
  selected only on access.
- The BIST ports are selected by ``mbist_mode`` registered on ``clk``. The
  macro allows no access in the cycle before or after ``*_BIST_EN`` changes,
  so the wrapper holds both enables low around the change, and ``mbist_mode``
  may change only while ``rst_n`` is low. An assertion in the wrapper checks it.
- The two-port wrapper also asserts that no read meets a write to the same
  address unless the user forwards around it.

Read times and hold are from the kit's slow-corner Liberty models (1.08 V,
125 C). The 512x64 read data goes straight into a register, which takes about
7.1 ns of the 8.45 ns left after setup uncertainty. The histogram path reads
port A, adds one with forwarding for back-to-back hits on one bin, and writes
port B in the next cycle. It takes about 7.2 ns against 9.2 ns, because the
write data setup of port B is negative by about 0.75 ns.

The macros need up to 1.05 ns of input hold at the slow corner. We clock the
SRAMs early from the tree, which adds to the input hold margin and shortens
the read path, and we add delay cells on the inputs where the early tap is not
enough.

Floorplan
---------

Utilization
~~~~~~~~~~~

We define utilization as the standard-cell area, taps, buffers and clock tree
included and fill excluded, over the core area less the macro area. The
sign-off command's ``utilisation_pct`` counts the macros as cells and is not
this figure. A script of the project measures ours on the placed and the
routed partition.

Partition outline
~~~~~~~~~~~~~~~~~

We planned the partition at about 16,000 cells, 3,500 of them scan flops, and
two 512x64 SRAMs, and the area in the table below follows from those cells at 56%
utilization. The routed partition holds 17,128 cells, 2,976 of them scan flops
(run m2, commit ff2f3cd, see Placed cells by class under RTL
freeze). ``N_SLOTS`` sizes only the top, so it does not change this count.

=======================================================  =====================
Item                                                     Area
=======================================================  =====================
3,500 scan flops at 68.9 um2 (``sg13g2_sdfrbp_1``,       241,000 um2
18.24 x 3.78 um)
12,500 other cells, mostly small gates and buffers of    109,000 um2
7 to 15 um2
Cells                                                    350,000 um2
Cells at 56% utilization                                 625,000 um2
Two SRAMs, 2 x 150,102 um2                               300,200 um2
Core                                                     925,200 um2
2:1 outline, 1,360 x 680 um                              924,800 um2
=======================================================  =====================

At that outline our utilization is 350,000 / 624,600 = 56.0%, while
``utilisation_pct`` would read 650,200 / 924,800 = 70.3%.

Inside the partition (seen at R0, with the outer edge to the north):

- The two SRAMs sit at the west end, one above the other, with their pin edges
  facing a 100 um channel between them that holds the FIFO bank logic. The stack is
  2 x 191.34 + 100 = 482.7 um tall and 784.48 um wide, with the lower SRAM on
  the inner edge.
- The detector logic runs along the whole outer edge in the 197 um left above
  the stack.
- The merge fills the 575 um east of the SRAMs, and the release sits by the
  record port at the east end of the inner edge.

.. figure:: images/evb_beam_routed.png

   The routed partition at R0, outer edge to the north, SRAMs outlined
   (release 1.5, the layout of runs u3 and z8 to z11).

Die outline
~~~~~~~~~~~

The north partitions sit at R0 (``u_beam0``, west) and MY (``u_beam1``, east),
the south ones at MX (``u_beam2``, west) and R180 (``u_beam3``, east). All four
record ports then meet near the die centre, and the partitions' SRAMs lie at
the west or east end of the die.

=====================================================  ================
Item                                                   Size
=====================================================  ================
Width, 2 x 1,360 um partitions and a 30 um channel     2,750 um
Height, 2 x 680 um partitions, a 540 um middle strip   1,950 um
and a 25 um margin at the north and south edges
Die area                                               5.36 mm2
=====================================================  ================

The middle strip is as tall as the output FIFO pair, which is stacked like the
partition's (482.7 um), plus a keep-out of about 28 um to the partitions above
and below. The output FIFO SRAMs stand at the east end of the strip around the
stream port, and the three histogram SRAMs stand in a column at the west end
(3 x 136.97 = 410.9 um and gaps). The merge, window and slots fill the centre
under the four record ports. The strip has 1,485,000 um2, of which the five
macros take 589,000 um2. The top's cells, about 4,000 scan flops and 10,000
other cells or 363,000 um2, fill about 40% of the rest, which leaves room for
the four 64-bit record buses that converge on the merge.

The 25 um margins hold three rows for the detector ports' buffers, which sign-off
asks for at every port, and their short wires to the partition pins.

The die is fixed at RTL freeze around the frozen partition outline (see RTL
freeze below): 2,760.48 x 2,003.40 um, with a 30.24 um channel in each row, a
592.68 um middle strip and 24.96 um margins.

Channels
~~~~~~~~

The channel between the two partitions of a row is 30 um wide, under the 40 um
limit. It carries the 16 ``det_valid`` wires of the two partitions, with their
buffers, from the die edge down to the root gates in the middle strip. The
``det_valid`` pins of each partition are placed at the end of its outer edge
nearest the channel, so each wire runs about 50 um along the margin and 680 um
down the channel. Nothing else crosses the channel.

Pins
~~~~

==========================  ========================================  =====  ============  ========
Edge                        Signals                                   Pins   Span          Pitch
==========================  ========================================  =====  ============  ========
Partition, outer            ``det_valid``, ``det_ready``,             528    1,360 um      2.58 um
                            ``det_data``
Partition, inner            ``rec_``, ``cfg_``, ``ts_now``,           204    575 um        2.8 um
                            ``transit_``, clock, reset, ``busy``,
                            scan, BIST
Die, north and south        detector ports of two beams               1,056  2,720 um      2.58 um
Die, east                   ``m_axis_``, ``s_axil_``, ``clk``,        177    540 um        3.05 um
                            ``rst_n``, ``axil_clk``, ``axil_rst_n``
Die, west                   ``det_time``, test and BIST pins          110    540 um        4.9 um
==========================  ========================================  =====  ============  ========

On the outer edge, 2.58 um is five tracks of Metal2 or Metal4 (0.48 um pitch)
per pin, so the detector pins fit on one layer. The inner-edge pins sit east
of the lower SRAM. The east and west die pins stay within the middle strip.

Power grid and IR drop
----------------------

Partitions place and route their supply up to TopMetal1. They use Metal1 rails,
Metal5 straps that also cross the SRAMs' Metal4 supply pins, and TopMetal1
straps that form the supply pins. The straps are symmetric about the
partition's vertical centre line, so all four orientations present VDD and
VSS at the same x.

The top owns TopMetal2. Six taps per rail enter along the north and south
edges. Each edge carries six bus segments end to end, alternating VDD and VSS
with one tap each, and the south edge is offset by one segment from the north.
North-south TopMetal2 straps, drawn by script because the layer's preferred
direction is horizontal, run from a segment of their net towards the other
edge and stop short of the segment there. No TopMetal2 line crosses another
net, and each x position gets VDD from one edge and VSS from the other.
TopMetal2 lines wider than 5 um keep 5 um apart wherever they run side by side
for over 50 um (the kit's TM2.bR), straps and buses included, and a project
check measures it.

Static drop is linear in current, and a partition's rails hang from the top's
grid, so the drops of the two levels add.

===========================================================  ===================
Figure                                                       Value
===========================================================  ===================
Limit at 1.25 times full-load power, per rail                2.0%
Same limit at full load, 2.0 / 1.25                          1.6%
Top share, TopMetal2 grid carrying the die current           1.0% (12 mV)
Partition share, Metal1 to TopMetal1                         0.6% (7.2 mV)
===========================================================  ===================

Millivolts are at the 1.20 V nominal supply. The top gets the larger share
because its straps carry the current of all four partitions and of the top
logic from the edge taps to the middle strip, about 975 um, while a
partition's current spreads from TopMetal1 straps over a 680 um height. Each level is checked
against its share with the full-load workload.

Time alignment
--------------

Merge hold-off H
~~~~~~~~~~~~~~~~

A node at level k forwards a lone head once its age reaches H + k. By then,
any record with an earlier adjusted time must have reached the node. A
record stamped ``ts`` by detector d is offered at most P cycles later, where P
is the pulse processors' longest latency from stamp to ``det_valid``. Its
adjusted time is ``a = ts + f_d``, so it arrives no later than a + P - f_d.
Fine offsets are not negative, so H >= P keeps the order, and the k covers
the register of each level below.

Fine offsets do not raise H, but they lengthen the wait of the early
detectors' records, which stay at a node until their partners arrive. Each
input buffers two records, so at the full-load rate of one record per 34 cycles
per detector, a spread of fine offsets over more than about 64 cycles starts to
hold ``det_ready`` low for the early detectors.

The default H of 32 covers pulse processors that offer each record within 32
cycles (278 ns) of its stamp, with any fine offsets. A pulse processor that
stamps the start of a pulse and offers the record after its end needs H of at
least its longest pulse (up to 127 cycles in the width field) plus its
processing time, and L raised with it.

Release lag L
~~~~~~~~~~~~~

A record that waits the full hold-off leaves the last merge level at age
H + 3. The transit stage, the FIFO's write skid and SRAM write, and the read
into the prefetch register add five cycles, so the record can be offered at
age H + 8. L >= H + 8 therefore lets each record that was not late leave at
a + L. The default L of 64 leaves 24 cycles over H + 8 at the default H, which
allows H up to 56 without changing L.

Top hold-off
~~~~~~~~~~~~

Each partition offers a record at a + L, so the top's hold-off only has to
cover the time from that release to the last top merge node. It is counted
from a + L, and a lone head at top level k waits until ``ts_now`` reaches
a + L + ``TOP_HOLDOFF`` + k. The default of 16 covers the following.

=====================================================================  ======
Item                                                                   Cycles
=====================================================================  ======
Input register and two merge levels after the partition's output       3
register
A burst of eight records with one time from one partition, released    7
one per cycle
A FIFO bank conflict at the partition head                             1
The first cycle after a partition's clock restarts                     1
Spare                                                                  4
Total                                                                  16
=====================================================================  ======

``TOP_RELEASE_LAG`` must equal the partitions' ``RELEASE_LAG`` for this count
to hold.

Guard G and window W
~~~~~~~~~~~~~~~~~~~~

One particle fires several detectors of the primary beam within a few cycles.
Primary records up to G after the window's time t join the open event, and a
later primary record closes it with the doublet flag. The default G of 4
covers a spread of four cycles (35 ns) in one particle's primary records after
fine alignment. It is also the doublet resolution, since two particles closer
than G in the primary beam make one event without the flag. G must stay below
W.

W is up to 255 cycles because ``WINDOW`` has eight bits, and each offset
d < W within the window then has a histogram bin. The default of 64 leaves
room on both sides of the default target bin of 16 for the spread of the
secondary beams.

A window closes on the first merged record at or after t + W, or on a primary
record after t + G. Both rules act on records in merge order, so a window
closes correctly after any back-pressure. Before a pause, no further record
may come, and the window closes by the timeout of the interface specification
(section Coincidence window) once ``ts_now - t`` reaches
``WINDOW + TOP_RELEASE_LAG + TOP_HOLDOFF + 16`` with the merge empty and all
``rec_valid`` low. By then no record inside the window can still be on its
way, because each reaches the top merge within L plus the top hold-off of its
adjusted time, and the 16 cycles cover the path from the merge to the window.
At the defaults the timeout is 160 cycles (1.39 us).

Buffers and throughput
----------------------

Full load and list throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The list output moves one word per cycle. An event of k records leaves as a
header and k records in k + 1 consecutive cycles, so the output carries at
most k / (k + 1) records per cycle. Full load is the record rate that keeps
the output busy in every cycle.

We define the full-load workload with events of ``N_SLOTS`` = 8 records and
all 32 detectors active. Each particle fires two detectors in each beam, a
different pair on successive particles.

==========================================  =====================================
Figure at full load, events of 8 records    Value
==========================================  =====================================
Events                                      one per 9 cycles, 12.8 M/s
Records, whole block                        8/9 per cycle, 102 M/s
Records per beam                            2/9 = 0.222 per cycle, 25.6 M/s
Records per detector                        1/36 per cycle, 3.2 M/s
==========================================  =====================================

For any event size the per-beam rate stays below 1/4 per cycle.

Record FIFO depth
~~~~~~~~~~~~~~~~~

A record is written into its partition's FIFO no earlier than F cycles before
its adjusted time, where F is the largest fine offset (up to 255), and leaves
at a + T + L, where T is the beam's transit offset. It stays at most T + L + F
cycles. With the per-beam rate r, the FIFO holds r (T + L + F) records, which
must stay within 1,024.

At the full-load rate of 2/9 per cycle, 1,024 records cover 4,608 cycles.
Less the default L and the largest F, the transit offset may reach 4,289 cycles
(37 us). The full-load workload keeps all transit offsets at or below 4,000
cycles. A larger offset at that rate fills the FIFO, and back-pressure then
reaches ``det_ready`` without losing records.

Output FIFO depth
~~~~~~~~~~~~~~~~~

The output FIFO holds 1,024 words in two 512x64 banks. That is at least 113
events of the largest size (``N_SLOTS`` + 1 = 9 words). At full
load the formatter writes one word per cycle, so the FIFO absorbs a DMA stall
of 1,024 cycles (8.9 us) before the formatter waits. A longer stall is taken
up by the slots and then by the partition FIFOs, as far as their transit
offsets leave room, before ``det_ready`` falls.

Consecutive words go to alternate banks. Each bank takes writes only in
cycles of its own phase and reads in the others, so the writer and the reader
never meet on a bank. A word that arrives out of its bank's phase waits one
cycle in a holding register. Every word of an event therefore takes the same
number of cycles, and a prefetch queue of four words on the read side absorbs
the one-cycle phase slip after a stall, so no cycle inside an event is empty.
Three words were seen to leave gaps in the unit bench.

Header latency
~~~~~~~~~~~~~~

From the cycle in which a window closes to its header on ``m_axis_tdata``
takes at most 10 cycles when the output is idle and ``m_axis_tready`` is high.
We budget it as follows.

=======  ================================================================
Cycle    Step
=======  ================================================================
0        window closes, on a record or on the timeout
1        bank handed to the formatter, which checks for room and starts
2        header in the formatter's output register
2 or 3   header written to its bank, or held one cycle for the bank's phase
3 or 4   header read back
4 or 5   read data captured
5 or 6   header in the output stage
6 or 7   header on ``m_axis_tdata``, ``m_axis_tvalid`` high
=======  ================================================================

This leaves three cycles of the ten to spare. The unit bench of the window,
formatter and output FIFO measured 6 or 7 cycles over about 370 events. The top
bench now places the close of every window from the record timing of the
interface specification, whether a record or the timeout closed it, and
measures 6 or 7 cycles on every window that closes with the output idle, 7 on
the first event after a reset (run t4).

Event slots
~~~~~~~~~~~

``N_SLOTS`` is planned at 16 and accepted from 8 to 24. Each slot holds a
record in each of two banks, 128 flops or about 7,600 um2 with its share of
the read multiplexer. The longest
event is ``N_SLOTS`` records, and the header's count field (five bits) holds
any value in the range. The top's scan chains bound the count from above (see
Scan chains).

The trial synthesis of the top set ``N_SLOTS`` from its measured area. The
top's own cells, partitions apart, came to the following at the slow corner.

=========  ======  =======================  =====  ==============
N_SLOTS    Cells   Cells without buffers    Flops  Area (um2)
=========  ======  =======================  =====  ==============
8          14,769  14,031                   4,078  301,697
12         15,758  14,935                   4,590  332,058
16         16,713  15,858                   5,102  361,728
=========  ======  =======================  =====  ==============

Eight slots come nearest the 14,000 cells of the plan, so ``N_SLOTS`` is 8.
An event then holds at most eight records, the opening primary record
included, and further records of the window are dropped and counted.

Test
----

Scan chains
~~~~~~~~~~~

Every flop is on a chain, and no chain holds more than 500 flops. Each
partition's chains run straight to top-level scan ports, so each level can be
tested alone.

===========  ===========  ======  =================
Level        Scan flops   Chains  Flops per chain
===========  ===========  ======  =================
Partition    2,977        8       373
Top          4,078        10      408
===========  ===========  ======  =================

The counts are those of the trial synthesis at ``N_SLOTS`` = 8. Eight top
chains would have held 510 flops each, so the top has ten, and ``scan_in`` and
``scan_out`` are 42 bits wide. One load of the longest chain takes 408 cycles
of ``scan_clk``, 16 us.

Memory BIST
~~~~~~~~~~~

When ``rst_n`` releases with ``mbist_mode`` high, each BIST controller runs
march C- (ten operations per word, one per cycle) on its SRAMs one at a time.

==========  =====================================  ================
Controller  Order                                  Cycles
==========  =====================================  ================
Partition   bank 0, bank 1                         2 x 5,120 =
                                                   10,240
Top         histograms 0 to 2, output banks 0, 1   3 x 2,560 +
                                                   2 x 5,120 =
                                                   17,920
==========  =====================================  ================

All five controllers start together, so ``mbist_done`` rises 17,927 cycles
(156 us) after the reset releases. The seven cycles beyond the march are the
reset synchronizer, the mode change in the wrappers and the final reads, and
the interface specification fixes the test time of each level. At most five SRAMs are active at once, one per
controller, and only the top's after 10,240 cycles.

Accessing all 13 SRAMs in every cycle would draw about twice full-load power.
Five of them draw about 5/13 x 2 = 0.77, about 0.8 of full-load power, and
counting the smaller 256x32 like the 512x64 errs high. The logic that runs in
``bist`` adds to this, chiefly the clock tree under the forced root gates. The
total must stay within the 1.25 times full load at which the grid is checked,
and the 0.8 leaves room for that logic, so the partitions need no stagger. The
BIST run's power is measured and reported beside the functional modes. On the
final netlists (run p3) it came to 42.3% of full-load cell power, and to
71.5% of full load with the SRAMs' power from their typical Liberty model,
which is an estimate.

Timing budgets at partition ports
---------------------------------

The top's port budgets are fixed targets. Detector ports have
3.5 ns of external delay, the list stream 4.35 ns and AXI4-Lite 7.8 ns of its
17.4 ns period, with 0.25 ns setup and 50 ps hold uncertainty on all clocks.
A partition port gets what the top leaves of the 8.45 ns after the top's wire,
buffers and register, measured on the top's placed database at the slow
corner. Each port path inside the top starts or ends at a register next to
the port, except the detector ports, which pass straight from the die pins,
and ``busy``, which ends on a root gate.

==================================================  ====  ====================================
Partition ports                                     Dir   Budget at the partition pin
==================================================  ====  ====================================
``det_valid``, ``det_data``                         in    3.5 ns, the top's own budget
``det_ready``                                       out   3.5 ns, the top's own budget
``rec_valid``, ``rec_data``                         out   4.35 ns, half the period
``rec_ready``                                       in    4.35 ns
``cfg_req``, ``cfg_we``, ``cfg_addr``,              in    4.35 ns
``cfg_wdata``, ``ts_now``, ``transit_offset``,
``transit_load``
``cfg_ack``, ``cfg_rdata``                          out   4.35 ns
``busy``                                            out   4.35 ns
``scan_in``, ``scan_out`` in ``shift``              both  20 ns, half the scan period
==================================================  ====  ====================================

Power budgets
-------------

Standard-cell power is measured from testbench activity, first on the placed
netlist and then on the routed one, in three states.

- Full load is the workload defined under Full load and list throughput.
- Idle has the clocks running, no records, and the host reading ``STATUS``
  back to back over AXI4-Lite.
- One beam has beam 0, the primary, at its full-load rate with the loop
  enabled, and the other three beams idle.

========================================  ==========================
Budget                                    Limit
========================================  ==========================
Idle cell power                           at most 15% of full load
One-beam cell power                       at most 40% of full load
Flops behind clock gates                  at least 92%
SRAM selects                              only in access cycles
========================================  ==========================

Each partition holds about a fifth of the cells and the top a little less.
With one beam active, its partition and the top's path from merge to output
take most of the 40%, so the three idle partitions and the histograms must sit
at the idle floor, which only the root gates reach.

Speed grade at 125 MHz
----------------------

Release 1.1 adds a faster grade of the same hard macro, with ``clk`` at
8.00 ns and ``axil_clk`` at 16.00 ns, still divided by two from ``clk``.
``scan_clk`` stays at 40 ns. We close one layout at 8.00 ns and sign it off
twice, against the 115 MHz limits and against the 125 MHz limits
(``signoff/evb_beam_125.toml`` and ``signoff/puppis_evb_125.toml``). A Liberty
arc does not depend on the clock period, so one set of hand-off views serves
both grades, and the chip chooses the grade by the clock that it drives.

==========================================  ==============  ==============
Budget                                      115 MHz         125 MHz
==========================================  ==============  ==============
``clk`` period                              8.70 ns         8.00 ns
``axil_clk`` period                         17.40 ns        16.00 ns
Setup and hold uncertainty, every clock     0.25 ns, 50 ps  0.25 ns, 50 ps
``det_`` input and output delay (40%)       3.5 ns          3.2 ns
``m_axis_`` input and output delay          4.35 ns         4.35 ns
``s_axil_`` input and output delay (45%)    7.8 ns          7.2 ns
Partition ``rec_``, ``cfg_``, ``ts_now``,   half the        from flat
``transit_``, ``busy``                      period          timing, below
``scan_clk`` period, shift budgets          40 ns           40 ns
==========================================  ==============  ==============

The list stream's budget stays at 4.35 ns, because the DMA sits across the
die and its wire takes the same time at either grade. That leaves the block
3.40 ns after setup uncertainty at 125 MHz.

Constraints of both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mode of each level has one SDC. It sources ``constraints/speed_grade.sdc``,
which takes the grade from ``SPEED_GRADE`` (115 when unset) and sets the
period and the budgets above. The 125 MHz configurations pass
``SPEED_GRADE=125`` to every mode, and synthesis and layout run at 125 MHz.
The 115 MHz configurations keep their limits.

Partition boundary budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

At 115 MHz a partition's inner ports keep half the period. At 125 MHz each
boundary group keeps the top's share of its worst path in flat timing at the
slow corner, which ``make boundary-budgets`` measures on the routed layouts
of both levels. For an input the share is the arrival at the partition's port
buffer after the mean clock arrival at that partition's registers. For an
output it is the time from its port buffer to the end of the period at that
mean arrival, less the setup uncertainty. The largest share over the four
partition instances counts.

The shares move with each top layout, by up to 1.0 ns for the time base, so
we set each budget 0.5 ns above the largest share of the four 125 MHz layouts
before the final one and round it up to 50 ps. The partition registers
``ts_now``, ``cfg_ack``, ``cfg_rdata`` and ``busy`` at its pins, so the
largest budgets cost it little. The same make target compares the shares of the
final layouts with these budgets and fails on any group that the top has taken
more of.

========================================  ====  =====  =====  =====  =====  =======  ======
Group                                     Dir   k2     k3     k4     k5     Final    Budget
========================================  ====  =====  =====  =====  =====  =======  ======
``rec_ready``                             in    0.697  0.752  0.822  0.695  0.793    1.35
``rec_valid``, ``rec_data``               out   2.648  2.600  2.435  2.419  1.969    3.15
``cfg_req``, ``cfg_we``, ``cfg_addr``,    in    3.211  2.998  3.316  3.077  3.044    3.85
``cfg_wdata``
``cfg_ack``, ``cfg_rdata``                out   3.349  2.639  2.722  3.587  2.796    4.10
``ts_now``                                in    3.174  3.424  3.585  4.145  3.377    4.65
``transit_offset``, ``transit_load``      in    2.210  1.780  2.119  1.981  1.922    2.75
``busy``                                  out   2.250  1.962  2.293  2.216  2.366    2.80
========================================  ====  =====  =====  =====  =====  =======  ======

Shares are in ns, from the runs named in the header (``runs/runs.csv``). In
run k2 the partition had half the period on every group, in k3 the shares of
k2 rounded up, and in k4 and k5 those of k2 and k3 with 0.25 ns added. Run k5
took 4.145 ns for the time base against its budget of 3.70 ns, which led to
the 0.5 ns margin. The final column comes from run m3.

Closure
~~~~~~~

The release 1.0 layouts, timed at 125 MHz, missed in three places.

- In the partition, by 0.039 ns, from ``now[1]`` to the enable of
  ``u_merge.g_level2[0].u_node.u_main_gate``. That clock gate sees its clock
  0.80 ns before the launching flop, and the last gate of the cone drives
  59 fF at 0.78 ns of slew.
- At the top, by 0.070 ns, from ``m_axis_tready`` to the output FIFO's fill
  count, in the 3.40 ns that the list stream leaves.
- In flat timing, by 0.065 ns, from the primary beam register to the window's
  slot placement, a path of 7.3 ns of logic that starts 0.30 ns later in the
  tree than it ends.

Synthesis and layout at 8.00 ns closed all three with no RTL change. The
partition, the top and flat timing then met 125 MHz on the placed databases
and on the final ones (figures in the targets table of the README). The RTL
is still that of RTL freeze, so release 1.0's equivalence and bench results
carry over, and no register moved.

Two changes of the flow came with closure. Each reset synchronizer now drives
a planned buffer tree, clustered by location under the fanout limit of 8 and
sized for its loads, where repair had built chains of single-drive buffers.
Decap cells go in ahead of detailed routing, since a run of the kit's DRC
found no M1.b marker with them, placed either way.

The outline is fixed and closure may add cells, so the floorplan checks hold
the outline and report the utilization of the one layout.

Spare cells and the ECO stage (release 1.2)
-------------------------------------------

Release 1.2 gives both levels base layers that a later metal-only change can
build on, and the scripted stage that makes such a change. The function, RTL,
benches, outlines, limits and targets are those of release 1.1, at both
grades.

Spare clusters
~~~~~~~~~~~~~~

A full cluster holds 15 spare cells and four tie cells in two rows of about
37 um (274 um2):

==========================  =====  ==========================================
Cell                        Count  Use
==========================  =====  ==========================================
``sg13g2_nand2_2``          2      logic
``sg13g2_nor2_2``           2      logic
``sg13g2_inv_2``            2      logic, polarity
``sg13g2_mux2_1``           1      logic
``sg13g2_a21oi_1``          1      logic
``sg13g2_o21ai_1``          1      logic
``sg13g2_xor2_1``           1      logic
``sg13g2_buf_4``            1      slew and long-wire repair
``sg13g2_dlygate4sd3_1``    1      hold repair
``sg13g2_sdfrbp_1``         1      register
``sg13g2_slgcp_1``          1      the register's clock gate
``sg13g2_antennanp``        1      antenna repair inside the ECO stage
``sg13g2_tielo``            3      low level for 24 inputs
``sg13g2_tiehi``            1      high level for one input, and for an ECO
==========================  =====  ==========================================

Each tie cell drives at most eight inputs, the Liberty fanout limit, and the
outputs of the logic spares stay open. A small group at the top's edge
margins holds one ``buf_4``, two ``inv_2``, one delay cell and a tie cell.
Spares are named ``spare_cNN_ROLE`` (clusters) and ``spare_sNN_ROLE`` or
``spare_nNN_ROLE`` (south and north groups), which the checks and the ECO
stage rely on.

The spare flop is clocked through its cluster's clock gate. The gate's test
enable is ``scan_en``, and its clock input is a sink of the tree of the unit
around it. Its functional enable is the spare flop's own output, which the
reset holds low and which the flop's tied-low data keeps low, so in function
the flop takes no clock edge. We do not tie the enable to a tie cell because
the timing analysis then reads the gate's output as a stopped clock in every
mode, test enable or not, and the scan data pin of the next flop on the chain
is left untimed (sign-off's ``constrained`` check failed on 29 such pins of
the partition before this change). An ECO that uses the flop moves the
enable to the tie-high net or to its own enable logic.

Spares go in fixed after global placement and before scan stitching, so the
spare flops join the chains, which are stitched by location, and their reset
pins join the planned reset trees, which are built afterwards. No chain ends
on a spare flop, since its output would then drive ``scan_out`` untimed in
function. The logic spares and tie cells are ``dont_touch``; the flops and
clock gates are not, because the tree builder must connect them, and the
spare check confirms that no later step resized or moved any spare.

Placement by region
~~~~~~~~~~~~~~~~~~~

The rule is a distance from every standard-cell site to the nearest spare of
each type, set by region and found by query in ``flow/common/spares.tcl``:

- Partition, and the top's middle strip between the partition rows: full
  clusters within 150 um (straight line, centre to centre). Over the
  partition's merge and release logic and the top's coincidence window,
  formatter and register block the radius is 140 um, on the box that holds the
  middle four fifths of those units' cells after global placement.
- The top's north and south edge margins, whose rows hold the detector port
  buffers: small groups within 150 um of every margin site, which puts them at
  most 300 um apart along each edge.

Sample points lie every 4.8 um along each row. Candidate centres lie on a
20 um grid, each moved to the nearest free place (two stacked rows clear of
macros, halos, blockages and fixed cells), and the candidate that serves the
most open sample points goes in first, until none is open. A centre serves a
point within the radius less half a cluster's width. One extra cluster sits
at the centre of the ``axil_clk`` registers and takes that clock. At the top,
once the chains are placed, every register that has no spare flop on its own
clock root within 140 um gets further clusters on that root (section Spare
flops on every clock root).

``make check-spares`` measures the final layouts (run n1):

============================  =========  ==========  ======================
Figure                        Partition  Top         Limit
============================  =========  ==========  ======================
Full clusters                 30         57          \-
Small groups                  0          30          \-
Spare cells, ties included    570        1,233       570 and 1,233 by rule
Share of placed cells         3.22%      4.91%       reported
Worst distance, clusters      143.4 um   145.0 um    150 um
Worst distance, margins       \-         140.1 um    150 um
============================  =========  ==========  ======================

The count follows from the distance rule. A centre serves the points within
the radius less half a cluster's width, about 131 um, and squares of
131 x 1.41 = 186 um side tile a region. The partition's core of 1,330.56 by
665.28 um then needs 8 by 4 = 32 clusters on a grid, and the greedy cover
placed 30: 30 clusters of 19 cells are 570 cells, 3.2% of the partition's
placed cells. The top's strip, 2,710 by 593 um less its SRAMs, needs at most
15 by 4 = 60 and took 57, and its two margins took 30 groups of five cells:
1,233 cells, 4.9%. An earlier estimate of about 1.5% counted clusters only
where logic stands, which the rule does not. The partition's routed
utilization rises from 56.5% to 58.1% (``make
check-floorplan-routed``, run n1); it is reported, not held.

Clocks, resets and scan of the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each cluster's clock gate takes the root-gated clock that most of its 16
nearest registers reach, traced up through buffers and fine clock gates. In
the partition that is ``clk`` for all 30. At the top (``make
clock-tree-report``, run n1):

=============================  =========  ===========  =========  ========
Root                           Registers  Spare flops  Insertion  Skew
=============================  =========  ===========  =========  ========
``u_gate_merge``               763        6            1.65-2.00  0.35
``u_gate_coinc``               1,272      13           1.74-2.06  0.32
``u_gate_hist``                668        17           1.75-2.01  0.26
``u_gate_format``              683        13           1.85-2.09  0.24
core clock mux (ungated)       626        7            1.65-1.91  0.26
``axil_clk`` mux               83         1            2.50-2.72  0.22
partition ``clk``              2,976      30           1.06-1.32  0.26
=============================  =========  ===========  =========  ========

Insertion delays are late arrivals in ns at the slow corner in function at
125 MHz, spare flops and spare clock gates included. Spare flops take the
reset of their domain: the core or bus reset synchronizer at the top, the
partition's reset buffer below. They shift with the chains, which hold
375 to 376 flops in the partition and 415 or 416 at the top, and every flop
of both levels, spares included, shifts clean (``make check-scan``, run n1).

Antenna diodes by need
~~~~~~~~~~~~~~~~~~~~~~

The partition's abstract gives each pin the gate area that it reaches, its
driver's diffusion and the partial metal area of its wire inside the
partition, and the views step checks the gate and diffusion figures against
the routed layout. Release 1.1 still put a diode beside every partition pin
at the top, 3,175 in all. Release 1.2 drops them: the top's repair adds a
diode only where the antenna check finds a ratio over the kit's rule less a
30% margin, on the global routes and again on the detailed routes, which are
first routed without the router's own cure so that its report exists.

One case needs more. The router reads a partition pin's gate area from the
layer that the LEF names for it, while sign-off counts it on every layer.
Without the blanket diodes, sign-off failed the top on ``u_beam0/rst_n``
(Metal4, a ratio of 337 against 200), whose wire inside the partition runs
43 um2 of Metal4 before it reaches its gate on Metal5. The top now puts a
diode beside every partition pin whose inner wire alone reaches 140 against
the pin's own gates: ``rst_n`` (245) and ``clk`` (150) of each partition.

==========================  ===========================  ====  ======
Step                        Rule broken before repair    Nets  Diodes
==========================  ===========================  ====  ======
Partition pins              Metal5 CAR (``rst_n``)       3     4
Partition pins              TopMetal1 CAR (``clk``)      4     4
Detailed routes             Metal4 and Metal5 CAR        1     1
Detailed routes             Metal5 CAR                   1     1
Detailed routes             TopMetal1 CAR                1     1
Detailed routes             within the 30% margin        10    10
==========================  ===========================  ====  ======

The top holds 21 diodes and the partition one (``make repair-breakdown``,
run n1), where release 1.1 had 3,175 and one. Another 178 nets over the rule
on the detailed routes were cured by the router with metal bridges alone.
The stricter copy of the kit's antenna deck, which counts no diode as
protection, found nothing on either level's final GDS (``make
antenna-strict``, run a3: 5.4 minutes for the partition, 17.2 for the top).

The ECO stage
~~~~~~~~~~~~~

``make eco ECO_CASE=tests/cases/eco_NAME`` takes the released routed database
of one level and a change, and writes a new routed database, DEF, GDS,
netlist, SPEF and, for the partition, LEF and Liberty views in
``build/eco/NAME``. That folder mirrors the build folder, with the released
files of the other level, so the project's checks run there with ``BUILD``
pointed at it. A case's ``case.mk`` names its level, its kind, its changed
RTL and bench, and for a timing fix its case constraint. The stage never
adds, moves, resizes or removes a cell, and its report fails the run if one
was.

- A functional change is synthesized as the release is, and compared point
  by point with the released netlist (simulation, structural matching, and a
  proof where those disagree). The cones of the registers and outputs that
  differ are cut at the first nets that the released layout already carries,
  mapped onto the spare cell types alone by synthesis with every other cell
  barred, and placed on the free spares nearest to the pins they join,
  within 300 um. A new register takes a spare flop whose clock gate hangs
  from the same root as the register's clock; its enable moves to the
  cluster's tie-high net or to the new enable, its reset stays on the reset
  tree, or moves to tie-high where the register has none. A net that gains
  loads more than 100 um away gets a spare ``buf_4`` beside its driver. The
  stage stops, naming the cell type, count, clock root or distance that is
  missing, when no spare in reach fits.
- A timing fix reads the case constraint, finds the failing hold endpoints
  and splits each net with the nearest free spare delay cell (or buffer), in
  up to three rounds. It stops naming the endpoint when none is left in
  reach.

The changed nets are routed in a scratch session read from the DEF, with
every other net held as special wiring, and their wiring is spliced back into
the patched layout, so the router moves no neighbour and no clock trunk.
The antenna check and the router's DRC check then run on the result, and a
violation on a changed net takes the spare diode of the nearest cluster. A
last check compares the changed layout's netlist with the changed RTL's
netlist, the used spares renamed to the registers they stand for.

Each ECO has a sign-off configuration per grade (``signoff/eco_*.toml``): the
locked limits, the changed RTL and bench through a design file of its own
(the released ones for a timing fix), and a ``[frozen]`` table that starts
from the released layout and keeps base layers, ports, pins and outline. A
partition change is also signed off inside the released top, whose
configuration freezes the top's ports and netlist and reads the changed
partition's views. ``make eco-signoff`` makes every test ECO, signs each off
at both grades with its own output folder, and runs flat timing, the
boundary budgets, the skew at the port registers, the added IR drop and the
power figures on it.

Test ECOs
~~~~~~~~~

Three test changes are kept in ``tests/cases`` with their RTL and bench
changes. They are not released.

- ``eco_beam``: the partition gains a sticky flag, set while its record FIFO
  is full and cleared by a write to STATUS, read as STATUS bit 18 through a
  register of its own that is ORed into ``cfg_rdata``.
- ``eco_top``: the top gains a sticky flag, set by an access answered with
  SLVERR and cleared by a write to STATUS, read as STATUS bit 18 in the same
  way.
- ``eco_hold``: a case constraint asks 0.35 ns of hold on three body bits
  from the partition's last merge stage to its transit stage, which fail by
  about 0.2 ns at the fast corner on the released layout.

The stage ran each case on the release 1.2 layouts (run e0), and sign-off
judged each at both grades with its own configuration (runs e1 to e8). The
frozen figures are sign-off's own; it found no cell added, removed, resized
or moved in any case.

==========================  ==================  ==================  ==============
Figure                      ``eco_beam``        ``eco_top``         ``eco_hold``
==========================  ==================  ==================  ==============
Spares used                 2 flops, 8 gates    2 flops, 9 gates,   3 delay cells
                                                5 buffers
Nets the change touches     11 released, 8 new  22 released, 14     6 released, 3
                                                new                 new
Nets rerouted (sign-off)    19                  36                  11
Cells added, removed,       0                   0                   0
resized, moved
Setup, 115 / 125 MHz (ns)   +0.858 / +0.355     +0.810 / +0.410     +0.852 / +0.355
Hold, fast corner (ns)      +0.079              +0.069              +0.079
Stage run time              106 s               78 s                67 s
==========================  ==================  ==================  ==============

Each spare flop comes with its own cluster's clock gate, which the table does
not count. The hold case's three endpoints failed by 0.178, 0.109 and
0.087 ns on the released layout and pass by 0.094 ns or more after the fix
(sign-off's fast corner with the case constraint). Two nets beside the hold
case's new delay cells were rerouted because their wires shut in the new
pins; no other net moved. The partition change signed off inside the
released top too (runs e3 and e4), with hold at +0.055 ns at 115 MHz against
+0.069 ns for the released top. The top change first failed sign-off's
fanout limit (a ninth load on a net), so the stage now buffers a leaf that
would pass the limit and moves the nearest released loads behind the buffer.

Cell counts against the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's two cell estimates count different things. The partition's
16,000 cells (section Partition outline) are placed cells: flops, logic and
the buffers and repair cells that layout adds, priced at 56% utilization.
The top's 14,000 (section Event slots) are synthesized cells, from the trial
synthesis, without port buffers, trees, repair or ties. Their sum, about
78,000 for four partitions and the top, therefore compares with neither the
synthesized nor the placed count. Like with like, on the release 1.2 layouts
(``make cell-count``, run n1):

=========================================  ============  =========  ==========
Count                                      Plan          Partition  Top
=========================================  ============  =========  ==========
Synthesized cells                          14,000 (top)  13,755     15,412
Placed, logic to ties (seven classes)      16,000        17,128     23,752
                                           (partition)
Port buffers in the placed count           \-            672        2,386
Clock and reset tree buffers               \-            1,063      1,138
Repair cells                               \-            2,099      4,633
Tie cells                                  \-            266        870
Spare cells, ties included                 by rule       570        1,233
Antenna diodes, decap and fill             excluded      23,306     44,067
=========================================  ============  =========  ==========

The placed count of all levels is 4 x 17,128 + 23,752 = 92,264 cells
without spares and 95,777 with them. The plan has no placed estimate for the
top, whose port buffers (2,386), repair (4,633) and trees (1,138) make most
of the difference to its synthesized count.

Partial writes refused (release 1.3)
------------------------------------

Release 1.3 is the first functional change made in metal alone. The chip
keeps release 1.2's base layers, and the top takes the change in its metal
and via layers. Outlines, limits and targets are those of release 1.2 at
both grades, and the partitions do not change.

The change
~~~~~~~~~~

Release 1.2 ignored ``s_axil_wstrb``, so a byte store from the host (a write
with some strobes low) also wrote the other lanes with whatever the master
left on them. From release 1.3 a write whose strobe is not 0xF in its
accepting cycle changes nothing at any address and is answered SLVERR. Full
writes and reads behave as before. The interface specification in the patch
(section Control registers) gives the rule, the handshake cycle that decides
it, what each reset does to a refused write, and that an unknown strobe is a
testbench error.

The refusal is decided in ``evb_axil`` on the ``axil_clk`` side. A refused
write sets bit 11 of the word address that goes into the request payload, so
the ``clk`` side sees an address from 0x800 up, which it already answers
with SLVERR, with no register write and no ``cfg_req``. The payload
registers have no reset, and the address is loaded in the same edge as the
rest of the request, so no reset can separate the refusal from the request
(review row 36). The change needs no flop and four gates in the synthesized
netlist.

How the change is kept
~~~~~~~~~~~~~~~~~~~~~~

The RTL, testbenches and scripts of release 1.2 stay as they are, so
``make`` still rebuilds the release 1.2 layouts. The change lives in
``eco/partial_writes``:

- ``partial_writes.patch`` changes the interface specification, the
  reference model, ``rtl/evb_axil.sv`` and the top testbench. ``make
  patched-source`` applies it to copies in
  ``build/eco/partial_writes/source`` with a file list for the patched
  testbench.
- ``case.mk`` makes it a functional case of the ECO stage on the top, with
  the strobe ports named for the timing report.

Each grade has its own sign-off configuration
(``signoff/partial_writes.toml`` and ``partial_writes_125.toml``). It reads
the patched RTL, model and testbench through its own design file, includes
the locked limits, and starts its ``[frozen]`` table from the rebuilt release
1.2 top, keeping base layers, ports, pins and outline. Equivalence is proved
against the patched RTL's netlist. The strobes lose release 1.2's allowance
as unread inputs, and a goal asks that the testbench checks at least 75
refused writes (15 strobe patterns at five addresses). A full flow of the
patched RTL would give new base layers. It is not the release, and we have
not run it.

The base is release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

``[frozen]`` compares the change with a rebuild of release 1.2, so a rebuild
that the installed tools made differently would carry its drift into the
change unseen. ``eco/base`` therefore holds a record of the release 1.2
layouts of both levels, made by ``make base-record``
(``scripts/layout_record.py``): a digest of the merged shapes of each GDS
layer and a digest of the placed-cell list (name, master, origin,
orientation). ``make check-base`` compares the rebuilt layouts with it and
fails on any difference, and the release runs it before the change is made.
``make check-base-case`` shows it failing on a layout with one cell moved by
one site.

Where the change is made
~~~~~~~~~~~~~~~~~~~~~~~~

The stage synthesizes the patched RTL and finds one changed point, the data
input of ``u_axil.word_addr[9]``, whose flop sits at (2,382, 1,274) um near
the east edge. Its cone maps onto nine spare gates (three ``a21oi``, three
``inv``, two ``nand2`` and one ``nor2``).
The four strobe pins and one released net that gains loads more than 100 um
away each take a spare ``buf_4``. The 14 spares come from the six clusters
of the strip's east end, between the address register and the ``s_axil_``
pins (729 to 1,268 um up the east edge, which has no margin groups):

==========  ===================  ===============================================
Cluster     Centre (um)          Spares taken
==========  ===================  ===============================================
spare_c17   2,525.0, 1,005.5     ``nand2_1``, ``a21oi``
spare_c28   2,504.9, 1,266.3     ``inv_0``, ``inv_1``, ``nor2_1``, ``a21oi``,
                                 ``buf`` (``s_axil_wstrb[2]``)
spare_c29   2,525.0, 725.8       ``buf`` (``s_axil_wstrb[0]``)
spare_c32   2,624.9, 1,005.5     ``nand2_0``, ``buf`` (a released net)
spare_c40   2,605.2, 1,266.3     ``a21oi``, ``inv_0``, ``buf`` (``s_axil_wstrb[3]``)
spare_c41   2,624.9, 722.0       ``buf`` (``s_axil_wstrb[1]``)
==========  ===================  ===============================================

The change takes no flop, so the ``axil_clk`` cluster (``spare_c00``, at the
centre of all ``axil_clk`` registers, 800 um west of the address register)
keeps its flop and clock gate, and the gates have no clock domain to match.
35 nets were rerouted (21 released, 14 new) with every other net held, the
antenna check found no violation, and no cell was added, moved, resized or
removed (run w0). An earlier run, whose cone came out in a different order,
left one antenna violation on a 261 um net, and the stage's repair joined a
spare diode to it; since then the stage orders its cones, so a change maps
the same way in every run.

The strobe ports
~~~~~~~~~~~~~~~~

The strobes keep the AXI4-Lite budget of the locked limits (7.8 of 17.4 ns
at 115 MHz, 7.2 of 16.0 ns at 125 MHz). The paths from the strobe pins through
their spare buffers and the cone end at ``word_addr[9]``:

==========================================  ===========  ===========
Path to ``word_addr[9]``                    115 MHz      125 MHz
==========================================  ===========  ===========
Setup from a strobe, slow corner            +4.242 ns    +3.442 ns
Hold at the register, fast corner           +0.432 ns    +0.432 ns
Hold from a strobe, the stage's own timing  +0.506 ns    +0.506 ns
==========================================  ===========  ===========

The first two rows are sign-off's (runs w1 and w2). Its worst hold at the
register comes from ``s_axil_araddr[11]``, so the strobe paths hold with more.
The hold margin comes from the buffer and 110 to 285 um of wire, so no
timing-fix pass with spare delay cells was needed. Each strobe pin now ends
on a ``buf_4`` input, so its pin load, the LEF's antenna gate area and the
Liberty arcs change. The hand-off's view check compares ``s_axil_wstrb[0]``
and ``s_axil_wstrb[3]`` with the layout, and ``make check-strobe-lef`` asks
for a gate area on every strobe pin of the LEF (release 1.2's LEF, which has
none, is its bad case). No strobe net needs a diode inside the block. The
integration notes give the wire area that the chip may add on each pin.

Checks on the changed top
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds the release 1.2 layouts, holds them to their
record, makes the change on the rebuilt top and signs it off at both grades
with its own configurations, beside the release 1.2 runs. It then runs every layout
check of the released levels in the change's folder, which mirrors the build
folder: flat timing across the levels, the partition's boundary budgets,
port-register skew, added IR drop, idle and one-beam power from the patched
testbench, the clock-gated share, scan shift through every chain, BIST on the
final netlists and the spare check, whose inventory marks the spares taken.
The hand-off of the changed top follows, with its view and LEF checks and a
report of the GDS layers that differ from release 1.2 for the mask order.
The kit's extra DRC rules run on the changed top's merged GDS in a run of
their own.

Hand-off views at sign-off's parasitics, and the strobe pins protected (release 1.3.1)
--------------------------------------------------------------------------------------

Release 1.3.1 changes what the chip receives, not what the block does. Its
function, RTL, patch, outlines, limits and targets are those of release 1.3
at both grades, and its layouts keep release 1.2's base layers.

Timing views
~~~~~~~~~~~~

Until release 1.3 the hand-off's SPEF files and Liberty views were
extracted from the flow's databases, which carry the platform's layer RC for
estimation, with the same nominal RC at every corner. Sign-off extracts with
the kit's resistances and via resistances whatever the database holds, and
writes the capacitance times 1.12 at the slow corner and 0.88 at the fast one.
The two differ by about five times in wire resistance on the clock net that
feeds ``u_beam0`` (40 against 221 ohm). The view check agreed with the views
because it read the layout with the same extraction.

From release 1.3.1 every view of both levels, functional and shift, at each
corner and speed grade, is written from the layout read with the SPEF that
sign-off extracted for that corner in the run of that grade
(``scripts/handoff/signoff_view.tcl``, ``flow/views.mk``). The SPEF is read
from the run's folder and never extracted again. A run that is missing, older
than its layout or of another layout stops the view, and so does a loaded net
that the SPEF leaves out. The top's views read the partition's views of the
same grade, mode and corner. The hand-off's SPEF files are the run's own.

The view writer tabulates each clock-to-output arc on a grid of loads, each
0.6 of the next up to the driver's limit, keeps a few of its points and
raises the late table above the rest. At the top, whose clock-to-output arcs
are the longest of either level (up to 8.4 ns at the slow corner), that put
the late tables up to 13 ps above the layout, over the view check's bar at
the chip's load. The top's views therefore have every output's early and
late delay tables timed again in the same session, on the same layout, SPEF
and constraints, at every clock transition of the view's tables and at the
writer's loads continued down to the pin's own capacitance by the same ratio,
with the other inputs held as the writer holds them
(``scripts/handoff/output_tables.tcl``). The writer's own view is kept beside
it. The partition's views keep the writer's tables, which are within 2.1 ps
of the layout and are what the changed top was signed off on.

The view check finds the corner's SPEF in the sign-off run by the corner's
role, which the run's timing scripts name, and not through the view's inputs.
It times every port that the view's mode constrains and compares every arc
and check with the view, in the router's timer and in OpenSTA, within 10 ps as
before. It also holds the three SPEF files of each run to their order: every
net's capacitance is highest at the slow corner and lowest at the fast one,
and its resistance is never lower at a slower corner. Sign-off writes one
resistance for every corner, so the resistances are equal. The check's bad
case is the top's slow view written from the fast SPEF of the same run, which
must fail on ``m_axis_tvalid``, away from the strobe pins.

The changed top's configurations (``signoff/strobe_diodes.toml`` and
``strobe_diodes_125.toml``) read the partition's new views, so sign-off of the
changed top judges the partition as the chip will. Release 1.2's
configurations stay as they were signed off, as the record that the rebuilt
base still passes. Release 1.2's top was run once on the new views
(``signoff/release12_new_views*.toml``) outside the release.

A check that fails on the new views would be fixed in metal by the ECO
stage's timing-fix kind, timed on sign-off's SPEF and the new views, once the
spares in reach had been counted against the failing endpoints. One partition
view serves four instances, so a shift on a bus repeats on every copy. No
endpoint failed, so no timing-fix pass ran.

The layout builds are frozen scripts. The top's layout build keeps reading
the partition views that its flow wrote, and the flow's estimating RC stays,
so that the rebuilt bases match their records.

The strobe pins
~~~~~~~~~~~~~~~

Release 1.3 wired each ``s_axil_wstrb`` pin through 110 to 285 um of Metal5
to a spare ``buf_4``, which left the chip 13.3 to 37.0 um2 of wire on the pin
before the kit's cumulative antenna ratio of 200 was exceeded. The block's
other inputs have their port buffer at the pin. Release 1.3.1 joins one spare
antenna diode to each strobe net, in metal and via layers alone, with every
other net held. The ECO stage's third kind, ``diodes``, takes for each named
net the free spare diode nearest its port, the next cluster's where one is
taken, and fails naming every net with none within 300 um. The nets are taken
in the order that the case gives (``eco/strobe_diodes/case.mk``), chosen so
that each diode lies in the cluster of its strobe's own buffer:

===================  ===================  ==================
Net                  Diode                Distance from pin
===================  ===================  ==================
``s_axil_wstrb[1]``  ``spare_c41_diode``  123.2 um
``s_axil_wstrb[0]``  ``spare_c29_diode``  222.7 um
``s_axil_wstrb[3]``  ``spare_c40_diode``  142.5 um
``s_axil_wstrb[2]``  ``spare_c28_diode``  242.8 um
===================  ===================  ==================

The pass runs on the release 1.3 database as a second change, and the
scripts of the release 1.3 pass stay as they are, so the rebuilt release 1.3
top still matches its record. The netlist stays equal to the patched RTL. A
diode's diffusion (2.0154 um2 in the LEF) raises the ratio that the chip may
use on the pin to the kit's diffusion curve, so each strobe pin allows the
chip more wire than the least of the top's other ``s_axil_`` inputs.

The release 1.3 record
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's changed top was made byte for byte the same in each run.
``eco/release_1_3`` holds its record, made by the same generator as release
1.2's (``make release13-record``), and the release compares the rebuilt
release 1.3 top with it before the second pass (``make check-release13``).
Its case moves one of the change's spare gates by one site and must fail. The
masks of release 1.3 are not ordered. Release 1.3.1 replaces its metal masks,
and the layer report against release 1.2 lists those that change.

The hold-off case
~~~~~~~~~~~~~~~~~

Release 1.3's patched testbench first lowered a partition's ``HOLDOFF``
while records flowed, failed 20 of 120 seeds, and was then changed to only
raise it. A second patch (``eco/holdoff/holdoff.patch``, applied after the
first) states in the interface specification what a change of ``HOLDOFF``
under load does, from its rule on late records: lowering it lets records of
the new age leave at once, an earlier record still climbing the merge then
leaves after them and is late, keeps its time and is counted, and no record is
lost or repeated. The model follows the text, and the ``holdoff`` run lowers
``HOLDOFF`` in every partition while records flow and checks that every
record is delivered and the late counts against the model. Sign-off's bench
has twelve runs at most, so the ``registers`` and ``strobes`` tests share one
run, with both checks kept. Two planted faults, late records miscounted or
dropped, must fail the testbench.

Checks and release
~~~~~~~~~~~~~~~~~~

The changed top's configurations give SIGNOFF PASS at both grades with
``[frozen]`` from the rebuilt release 1.2 top. Every layout check of release
1.3 runs again on the release 1.3.1 top at both grades, and the kit's extra
DRC rules on its merged GDS. The hand-off holds both levels' views and SPEF
per grade, the spare inventory with the pass that took each spare, and the
layer report. The integration notes give every pin's load and the chip wire
that its antenna data allow, from the release 1.3.1 LEF
(``scripts/handoff/pin_antenna.py``). Release 1.3.1 names the commit on
which ``make signoff SIGNOFF_FLAGS=--release`` passed whole from a clean
clone with ``build/`` empty.

Base-layer respin (release 1.4)
-------------------------------

Release 1.4 is a full-mask spin of both levels, with one layout for both
grades. Every later job on this block builds new base layers, and those must
carry what the block does today, which releases 1.3 and 1.3.1 kept as two
patches applied to copies. The respin folds them into the sources, lets the
layout flow optimize on the parasitics that sign-off extracts, protects every
input pin of the top against antenna damage from the chip's wiring, and gives
the four surviving mutants better tests. Names, clocks, modes, prefixes,
partitions, floorplan, outlines, limits and targets stay those of release
1.3.1 at both grades.

Fold-back
~~~~~~~~~

Release 1.3's change is now part of ``rtl/evb_axil.sv``, and the text of both
patches is part of the interface specification, the reference model and the
top testbench. The function at every port and register is that of release
1.3.1. The RTL keeps the form that the metal-only change took: a write with
any strobe low leaves the ``axil_clk`` side with address bit 11 set in the
unreset payload registers, which the ``clk`` side answers with SLVERR and
never writes. No flop with a reset carries the refusal towards ``clk``, so
the two reset branches cannot separate it from ``req``. The refused-write
goal (at least 75 checked), the ``holdoff`` run and the planted faults are
part of the top's own configurations.

The ECO stage's test ECOs become patches on the release 1.4 sources, applied
to copies in the ECO's build folder, and their configurations no longer allow
the strobes as unread inputs.

The flow's RC
~~~~~~~~~~~~~

Up to release 1.3.1 the flow estimated and extracted with the platform's
layer RC, whose via resistances are a tenth of the kit's and which scales no
capacitance by corner, so placement, the clock tree, repair and routing sized
against wires that sign-off does not see. From release 1.4 every flow step
times the slow scenes with the kit's maximum RC and the fast scenes with its
minimum RC, as sign-off extracts them (``flow/common/kit_rc.tcl``). The
flow's timing of the 100 worst setup endpoints at the slow corner and the 100
worst hold endpoints at the fast corner must lie within 1% of the period of
sign-off's at detailed route, per level and grade, and the same endpoints are
recorded at placement, after the clock tree and at global route
(``make correlation``).

Input pins protected
~~~~~~~~~~~~~~~~~~~~

Each input pin of the top carries an ``sg13g2_antennanp`` on its own net,
between the pin and its port buffer. The diodes are placed after port
buffering, so that the buffering step never sees a bare input and never puts
a buffer between pin and diode, and the pin nets are then held. Each pin
must allow at least 2,000 um2 of chip metal by the technology LEF's rule
(10 mm of Metal2 at 0.2 um). The ``det_`` pins are protected as well, since
the chip's wires to them are the chip's.

Checks and release
~~~~~~~~~~~~~~~~~~

Spares are placed again by the distance rule on the new base, and a record of
the release 1.4 layouts of both levels is kept in ``eco/base`` for the next
metal-only change. The checks that judge a base run on the release 1.4
layouts at both grades: flat timing, boundary budgets, port skew, the added IR
drop, idle and one-beam power, gating, scan, BIST on the final netlists, the
four-state check, spares by region, the views from sign-off's parasitics with
their check and SPEF order, the pin table with its 2,000 um2 bar, and the
kit's extra DRC rules on the top's merged GDS. The checks of a metal-only
change against its base (spares taken by each pass, layers changed against
release 1.2, the release 1.3 record) have no base to judge on new layers and
leave main with releases 1.3 and 1.3.1. The ECO stage's three kinds run on
their test ECOs on the release 1.4 base at both grades. Release 1.4 names the
commit on which ``make signoff SIGNOFF_FLAGS=--release`` passed whole from a
clean clone with ``build/`` empty.

Three mends on new base layers (release 1.5)
---------------------------------------------

Release 1.4's RTL broke three rules of the interface specification with legal
input, and its layout missed the one-beam power ratio and two of the
partition's boundary budgets at 125 MHz. Release 1.5 mends all of them in one
new layout of both levels, at both grades, with the names, clocks, modes,
partitions, floorplan, outlines, limits and targets of release 1.4.

- The loop forms a transit offset rewrite in the cycle of its load, from the
  offset held then, so a host write performed while the loop steers is the
  offset that the rewrite starts from (review row 50).
- A partition marks the records that it holds at a jump of the time base as
  stale, and they leave at once with their own times. The transit stage
  clamps only after an offset decrease, and the top judges every held time by
  its age (review row 51).
- Both reset synchronizers sample their pin in the first stage only, so each
  reset reaches the other clock's flops only at clock edges, through timed
  paths (section Resets, review row 52).
- The top's timing-driven placement drops the buffers of its virtual repair,
  which had drawn the one-beam power over its limit and the top's share of the
  ``records`` and ``busy`` paths over the partition's budgets (review row 53).

Each mend has a test that failed before it and passes after it, and a
planted fault that undoes it. Release 1.5 is a new base, so the layout checks
of release 1.4 run on it at both grades, ``eco/base`` records its layouts, and
the ECO stage's test ECOs are patches on its sources. Release 1.5 names the
commit on which ``make signoff SIGNOFF_FLAGS=--release`` passed whole from a
clean clone with ``build/`` empty.

The partitions' reset (release 1.6)
-----------------------------------

Release 1.6 is release 1.5 with each partition reset from the top's
synchronized core reset, in one new layout of both levels at both grades, with
the names, clocks, modes, partitions, floorplan, outlines, limits and targets of
release 1.5 (section Resets, review row 54). The partition's ``rst_n`` is timed
against ``clk`` in function and BIST, with half the period on each side of the
pin at both grades, and its ``test_mode`` pin is kept in the interface but read
by nothing inside. The partition's BIST test time counts from its own ``rst_n``
and falls to 10,245 cycles, two fewer, with the top's unchanged. The checks and
records of release 1.5 carry over to the new base.

Spare flops on every clock root (release 1.7)
---------------------------------------------

The ECO stage maps a new register only onto a spare flop of the register's own
clock root, and release 1.6 gave each top cluster the root of most registers
around it. Where a small unit stands among larger ones, its registers had no
spare flop of their own root in reach. The register block's crossing side and
the BIST capture registers, on the ungated core clock, lay up to 751 um from
one, and the top's functional test ECO stopped at 334.3 um against the
stage's reach of 300 um. Release 1.7 is release 1.6 with further clusters at
the top, with the partition's layout, the names, clocks, modes, floorplan,
outlines, limits and targets of release 1.6.

- Once the chains are stitched and placed, every top register that has no
  spare flop on its own root within 140 um gets a full cluster on that root,
  placed by the cover of section Placement by region over 20 um squares around
  such registers. The rule runs after that placement because registers moved
  by more than 200 um in it.
- Each new spare flop joins the chain of the nearest chain flop, right after
  it, so the chains stay stitched by location and keep their last flops.
- ``make check-spares`` holds every register of both levels within 150 um of
  a spare flop on its root. The 10 um between the two radii leaves room for
  legalization. The partition, whose registers all take ``clk``, needs no
  further cluster, and its worst register lies 131.5 um from one.

The rule added 27 clusters, 10 of them on the core clock and 6 on
``axil_clk``: 86 clusters and 30 small groups, 1,784 spare cells, 5.6% of the
top's placed cells against 4.0% before.

The top's routing now closes every setup end in reach on global routes. The
repair there went by its worst end, a root gate's enable that global routes
read about half a nanosecond worse than the extracted wires, and stopped,
leaving the histogram SRAMs' read-modify-write paths. Those missed by up to
0.11 ns at 125 MHz on the first layout with the new clusters. A stage on the
routed database also takes out hold buffers where they cost a path that misses
setup on the extracted wires, while every hold check through them keeps the
flow's 0.1 ns margin; on the release 1.7 layout it found no such path.

RTL freeze
----------

RTL freeze is declared on the RTL of commit 8c3ed34. From then on an RTL
change needs a reason from a report, a review or a failing test, and its
commit gives that reason.

Release 1.4 lifted the freeze once, with the released patches of releases 1.3
and 1.3.1 as its reason, to fold them into ``rtl/evb_axil.sv``. Release 1.4's
RTL is frozen at commit 8b2648c, whose testbenches pass with coverage and
mutants at both grades on both levels. Release 1.5 lifted it for the three
faults of review rows 50 to 52, each with its failing test, and its RTL is
frozen at commit 155868f. Release 1.6 lifted it for review row 54, with the
top testbench's reset of idle partitions as its failing test, and its RTL is
frozen at commit c2685c1. Later RTL changes again need a reason from a report,
a review or a failing test.

The outlines above were planning figures. At freeze we measured the cell area
of the frozen RTL through routing and fixed both outlines from it. The
partition's cells grow from 302,769 um2 at placement to 327,806 um2 after the
clock tree, hold repair and routing (8.3%), so the outline is chosen for the
routed figure.

=====================================================  =====================
Item                                                   Frozen value
=====================================================  =====================
Partition cells after routing                          327,806 um2
Two SRAMs                                              300,205 um2
Partition core, 176 rows by 2,772 sites                1,330.56 x 665.28 um
Partition die, 4.80 um and 7.56 um margins             1,340.16 x 680.40 um
Utilization after routing                              56.0%
Utilization at placement                               51.8%
Top die                                                2,760.48 x 2,003.40 um
Top core, 24.96 um and one row from the edges          2,710.56 x 1,995.84 um
=====================================================  =====================

The flow takes the outlines as fixed settings (``CORE_WIDTH``,
``CORE_HEIGHT``, ``DIE_WIDTH``, ``DIE_HEIGHT``). The top's floorplan stops on
a partition that no longer fits with a row channel under 40 um, and the
partition's floorplan check holds the core to the frozen outline. Since
closure at 125 MHz added cells to the fixed outline, the check reports the
utilization and no longer bounds it. The release 1.1 partition reads 52.6%
placed and 56.5% routed (run m3). The sign-off limits hold both outlines
too, with a goal on die area of at most 911,900 um2 for the partition (911,845
um2 drawn) and 5,530,400 um2 for the top (5,530,346 um2 drawn).

Placed cells by class
~~~~~~~~~~~~~~~~~~~~~

The final layouts of both levels (run m3, commit fc99563) hold the
following instances. The partition is placed four times, so the last column
counts it four times. ``make cell-count`` reads each level's final DEF and
writes the same table with the instances per pattern to
``build/docs/cell_classes.txt``.

==================================  =========  ======  ===================
Class                               Partition  Top     4 x partition + top
==================================  =========  ======  ===================
Logic, clock gates included         10,068     10,495  50,767
Scan flops                          2,976      4,095   15,999
Clock tree buffers                  629        893     3,409
Reset tree buffers                  426        183     1,887
Timing, electrical and hold repair  2,061      5,087   13,331
Port buffers                        673        2,386   5,078
Tie cells                           266        872     1,936
Cells                               17,099     24,011  92,407
Fill                                7,451      11,528  41,332
Tap                                 0          0       0
Decap                               16,987     33,102  101,050
Antenna diodes                      1          3,175   3,179
SRAM macros                         2          5       13
==================================  =========  ======  ===================

Cells counts the first seven classes, which is the count that the partition
outline plans. The top's DEF also holds the four partition instances.

The master decides fill, decap, diodes, ties, flops and SRAMs. Every other cell
is classed by the name that synthesis or the flow gave it, and the count stops
on a master or a name that no class takes.

- Logic has the synthesized gates, the RTL's own instances and the gates of the
  cones that setup repair rebuilt. Clock gates stay in logic because the tree
  builder inserts none.
- The clock tree has the tree builder's buffers, the SRAM clock buffers and the
  delay buffers that balance the bus clock and the partition clock pins. A
  long-wire buffer counts in the tree when it drives a clock net, as the two on
  ``scan_clk`` do. Every buffer on a clock net must fall in this class.
- The reset trees are the planned buffer trees below the reset synchronizers
  and the partition's reset buffer (section Speed grade at 125 MHz).
- Repair has the buffers and delay cells of setup, electrical and hold repair.
- Port buffers keep their class after hold repair swaps some of them for delay
  cells.

No tap cells are placed because the platform's tap step only cuts rows. Decap
cells go in ahead of detailed routing and fill cells take what they leave. All
3,175 of the top's diodes sit at partition pins, and antenna repair added none.
