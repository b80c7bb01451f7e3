Puppis-EVB integration notes
============================

Puppis-EVB is delivered as one hard macro, ``puppis_evb``, which contains its
four beam partitions. It takes the records of 32 pulse processors on its north
and south edges and sends the event list to the host DMA from its east edge.
Its ports and behaviour are specified in the Puppis-EVB interface
specification, and the Puppis-EVB plan gives its floorplan, budgets and
derivations.

The macro has two speed grades, 115 MHz and 125 MHz, in one layout. It was
closed at 125 MHz and signed off at both, so the GDS, LEF, Liberty views and
netlists are the same for both grades, and the chip chooses the grade by the
clock that it drives. Figures below are those of release 1.7, from its
release run m15 (``make signoff`` on a clean clone), unless a row names
another run. Release 1.7 has new base layers at the top and the partitions of
release 1.6. Its pins lie where release 1.6 put them, so a chip that used
release 1.6 takes every mask, the GDS and the views again, and its routing to
the pins stands.

Macro
-----

- The outline is 2,760.48 x 2,003.40 um, fixed at RTL freeze.
- The macro routes on every layer from Metal1 to TopMetal2, and its LEF
  obstructs each of them over the whole outline, so no chip wire may run over
  it. Chip routing reaches the pins at the edges only.
- Signal pins sit on the outline: Metal2 on the north and south edges, Metal3
  on the east and west edges. The detector pins keep a pitch of 2.6 um, so the
  chip needs a routing channel along the north and south edges as wide as its
  pulse processors' buses require.
- The GDS holds the layouts of the kit's SRAMs and of the four partitions, so
  the chip's GDS merge needs nothing but the macro's own file.
- Every cell inside is the kit's standard cell or SRAM, and all run from one
  supply pair, ``VDD`` and ``VSS``, at 1.2 V.

Pins by edge
------------

The table is printed by ``scripts/handoff/pin_map.py`` from the macro's LEF of
run m15. Positions are pin centres along the edge, from its west or south end.

=====  =====================  =========  =========  =====  =========  =======
Edge   Pins                   Direction  Layer      Count  From (um)  To (um)
=====  =====================  =========  =========  =====  =========  =======
north  ``det_data``           input      Metal2     1024   45.60      2714.88
north  ``VDD (supply taps)``  inout      TopMetal2  3      235.02     2065.44
north  ``det_ready``          output     Metal2     16     651.36     2109.12
north  ``det_valid``          input      Metal2     16     683.04     2077.44
north  ``VSS (supply taps)``  inout      TopMetal2  3      695.04     2525.46
east   ``s_axil_araddr``      input      Metal3     12     725.76     1265.88
east   ``s_axil_awaddr``      input      Metal3     12     727.44     1264.20
east   ``s_axil_wdata``       input      Metal3     32     827.40     1162.56
east   ``m_axis_tdata``       output     Metal3     64     851.76     1151.64
east   ``m_axis_tlast``       output     Metal3     1      963.48     963.48
east   ``m_axis_tvalid``      output     Metal3     1      970.20     970.20
east   ``m_axis_tready``      input      Metal3     1      971.04     971.04
east   ``s_axil_rdata``       output     Metal3     32     1063.44    1159.20
east   ``rst_n``              input      Metal3     1      1115.52    1115.52
east   ``s_axil_wstrb``       input      Metal3     4      1201.20    1203.72
east   ``clk``                input      Metal3     1      1258.32    1258.32
east   ``axil_clk``           input      Metal3     1      1260.00    1260.00
east   ``s_axil_wready``      output     Metal3     1      1265.04    1265.04
east   ``s_axil_awready``     output     Metal3     1      1266.72    1266.72
east   ``s_axil_arready``     output     Metal3     1      1267.56    1267.56
east   ``s_axil_awvalid``     input      Metal3     1      1268.40    1268.40
east   ``s_axil_wvalid``      input      Metal3     1      1269.24    1269.24
east   ``s_axil_arvalid``     input      Metal3     1      1270.08    1270.08
east   ``s_axil_bvalid``      output     Metal3     1      1270.92    1270.92
east   ``s_axil_bresp``       output     Metal3     2      1271.76    1277.64
east   ``s_axil_bready``      input      Metal3     1      1272.60    1272.60
east   ``s_axil_rvalid``      output     Metal3     1      1273.44    1273.44
east   ``s_axil_rresp``       output     Metal3     2      1274.28    1275.96
east   ``s_axil_rready``      input      Metal3     1      1275.12    1275.12
east   ``axil_rst_n``         input      Metal3     1      1276.80    1276.80
south  ``det_data``           input      Metal2     1024   45.60      2714.88
south  ``VSS (supply taps)``  inout      TopMetal2  3      235.02     2065.44
south  ``det_ready``          output     Metal2     16     651.36     2109.12
south  ``det_valid``          input      Metal2     16     683.04     2077.44
south  ``VDD (supply taps)``  inout      TopMetal2  3      695.04     2525.46
west   ``scan_in``            input      Metal3     42     725.76     1277.64
west   ``scan_out``           output     Metal3     42     739.20     1264.20
west   ``det_time``           input      Metal3     24     798.84     1141.56
west   ``scan_en``            input      Metal3     1      1002.96    1002.96
west   ``mbist_mode``         input      Metal3     1      1004.64    1004.64
west   ``mbist_done``         output     Metal3     1      1080.24    1080.24
west   ``test_mode``          input      Metal3     1      1133.16    1133.16
west   ``mbist_fail``         output     Metal3     1      1134.84    1134.84
west   ``scan_clk``           input      Metal3     1      1250.76    1250.76
=====  =====================  =========  =========  =====  =========  =======

The detector ports of beams 0 and 1 take the north edge and those of beams 2
and 3 the south edge, so each beam's 256 ``det_data`` bits and eight
``det_valid``/``det_ready`` pairs face the partition that serves them. The list
stream, AXI4-Lite, clocks and resets are on the east edge, and ``det_time``
and the test pins on the west edge.

Port budgets and loads
----------------------

The block was signed off with the external delays and drivers below. The
chip must keep its own delay to and from each pin within them at the grade
that it runs.

==================  ==================  ================  ================  ==============  ========
Ports               Modes               Delay, 115 MHz    Delay, 125 MHz    Driver          Load
==================  ==================  ================  ================  ==============  ========
``det_*``           func, bist, shift   3.5 ns            3.2 ns            sg13g2_buf_2    10 fF
``m_axis_*``        func, bist, shift   4.35 ns           4.35 ns           sg13g2_buf_4    20 fF
``s_axil_*``        func, bist, shift   7.8 ns            7.2 ns            sg13g2_buf_4    10 fF
other ports         func, bist          20% of 8.70 ns    20% of 8.00 ns    sg13g2_buf_4    10 fF
other ports         shift               20% of 40 ns      20% of 40 ns      sg13g2_buf_4    10 fF
==================  ==================  ================  ================  ==============  ========

The list stream keeps 4.35 ns at 125 MHz, because the DMA sits across the die
and its wire does not shrink with the clock.

``det_*`` and ``m_axis_*`` are timed against ``clk`` and ``s_axil_*`` against
``axil_clk``. Each input pin loads the chip through its antenna diode and one
buffer at the pin, and each clock pin through its diode and its clock cells.
The typical view gives 4.2 to 42.6 fF at data inputs (``scan_in`` the most),
14.4 to 16.6 fF at the strobes, 11.4 fF at ``clk``, 14.1 fF at ``axil_clk`` and
23.0 fF at ``scan_clk`` (run m15). The unread address bits
(``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``) reach no gate and load it
with 3.5 to 4.8 fF of pin and diode. Section Pin loads and antenna diodes
lists every pin. In release 1.0 the longest wire from a pin to its buffer was
220 um, on the west and east edges where SRAMs fill the rows next to the
outline. It was not measured again on this layout.

Clocks
------

============  =========  =========  ===================================================
Clock         115 MHz    125 MHz    Source in the chip
============  =========  =========  ===================================================
``clk``       8.70 ns    8.00 ns    core clock
``axil_clk``  17.40 ns   16.00 ns   ``clk`` divided by two in the chip's clock controller
``scan_clk``  40 ns      40 ns      test pin, used only with ``test_mode`` high
============  =========  =========  ===================================================

``axil_clk`` must come from the chip's clock controller as ``clk`` divided by
two. At the block's pins its rising edges coincide with every other rising
edge of ``clk``. The block times all paths between the two clocks as
synchronous paths of one ``clk`` period and has no synchronizer between them.
Nothing in the block checks the phase.

The block balances its ``axil_clk`` tree against its ``clk`` tree from the
pins, so the chip must balance the two pins, not the registers. Any skew
between the pins comes out of the setup and hold margins of the paths between
the two clocks. In flat timing (run u12) the paths from ``clk`` to
``axil_clk`` keep at least +2.929 ns of setup and +0.259 ns of hold, and those
from ``axil_clk`` to ``clk`` +1.563 ns and +0.210 ns, at either grade, so the
chip may let ``axil_clk`` lag ``clk`` at the pins by up to 0.25 ns and lead it
by up to 0.21 ns. Flat timing of both levels
in all modes and corners meets with at least +0.209 ns of setup and +0.078 ns
of hold at either grade (run u12). The clock uncertainties of the sign-off
(0.25 ns for setup, 0.05 ns for hold) already hold jitter and are not part of
this skew.

Time base and detectors
-----------------------

``det_time[23:0]`` is the acquisition time base. It counts ``clk`` cycles,
increments by one in each cycle and wraps at 2^24. The pulse processors must
stamp their records from the same counter, and the chip drives ``det_time``
from a ``clk`` register with the same input budget as the detector ports.

- Each pulse processor must offer a record within ``HOLDOFF`` cycles of its
  stamp (32 by default). Slower pulse processors need ``HOLDOFF`` raised, and
  ``RELEASE_LAG`` and ``TOP_RELEASE_LAG`` with it (interface specification,
  section Registers). A record offered later is passed on and counted late,
  and it can miss its event.
- A jump of ``det_time`` does not stall the block, but records stamped before
  it can be counted late or unmatched. A partition releases every record that
  it holds at the jump at once, and records stamped after it keep their own
  times (interface specification, section Record path). We recommend
  restarting the counter only while ``rst_n`` is low.
- Detector ports follow the AXI4-Stream valid/ready rule. ``det_ready`` falls
  under back-pressure and while a partition's clock is stopped, and the pulse
  processor then holds its record.

Every register field and record field counted in cycles spans less time at
125 MHz, by 8%.

======================================  ================  ==========  ==========
Field                                   Cycles            115 MHz     125 MHz
======================================  ================  ==========  ==========
Timestamp and ``det_time``, wrap        2^24              145.96 ms   134.22 ms
Histogram bin                           1                 8.70 ns     8.00 ns
``WINDOW``, largest                     255               2.22 us     2.04 us
``HOLDOFF``, ``TOP_HOLDOFF``, largest   4,095             35.6 us     32.8 us
``TRANSIT_OFFSET``, largest             65,535            570.2 us    524.3 us
``RELEASE_LAG``, largest                65,535            570.2 us    524.3 us
``LOOP_INTERVAL``, largest              2^24 - 1          145.96 ms   134.22 ms
``LOOP_INTERVAL``, reset value          65,536            570.2 us    524.3 us
Record width field, largest             127               1.10 us     1.02 us
======================================  ================  ==========  ==========

Each partition's record FIFO holds 1,024 records. A record waits in it for
its beam's transit offset T, the release lag L and up to the largest fine
offset F, so at a beam's record rate r the FIFO holds r (T + L + F). At full
load a beam carries 2/9 records per cycle, 25.6 M records/s at 115 MHz and
27.8 M records/s at 125 MHz, and 1,024 records last 4,608 cycles. With the
default L of 64 cycles and the largest F of 255, the longest transit covered
at full load is 4,289 cycles.

=========================================  ==========  ==========
At full load                               115 MHz     125 MHz
=========================================  ==========  ==========
Records per beam                           25.6 M/s    27.8 M/s
List words                                 115 M/s     125 M/s
Longest transit offset, 4,289 cycles       37.3 us     34.3 us
=========================================  ==========  ==========

The transit time is set by the flow cell, not by the clock, so the faster grade
covers 3.0 us less of it. A beam whose transit lies between 34.3 and 37.3 us
runs full load at 115 MHz but fills its FIFO at 125 MHz, and back-pressure
then reaches ``det_ready``. The 9% of extra list throughput holds only for
transits of 34.3 us and less. A longer transit needs a lower record rate,
since no register setting enlarges the FIFO.

The list stream's format, a header and the event's records in consecutive
words, is given in the interface specification, section List output. The
header leaves at most 10 cycles after its window closes when the output is
idle (7 measured at both grades, runs z20 and z21).

Resets
------

============== ============================== ========================================
Reset          Minimum length                 Effect
============== ============================== ========================================
``rst_n``      4 ``clk`` cycles               all ``clk`` logic, records are lost
``axil_rst_n`` 2 ``axil_clk`` cycles          AXI4-Lite slave only
============== ============================== ========================================

Both resets are active low and may change at any time. Each passes through a
synchronizer on its own clock, which takes it in and out two edges later, so
the clocks must run while a reset is asserted and while it is released. The
partitions take the core reset from that synchronizer, so they enter and leave
it at the same edges as the rest of the block, and a record offered during a
core reset waits at its port until the reset ends. At power-up we assert both
together with the clocks running and release them in either order. Later, each can be asserted alone while the
other domain keeps running. A host access caught by a core reset is answered
with SLVERR. An access may be presented in the first cycle after either reset
ends, and it waits until the block has left reset.

Supply and IR drop
------------------

Supply enters through six taps per rail on TopMetal2, three on the north edge
and three on the south edge, with ``VDD`` and ``VSS`` alternating along each
edge and the south edge offset by one tap from the north. The chip's grid must
feed every tap, since the block's own grid assumes all twelve.

The requirements allow 2% of the supply per rail at 1.25 times full-load
power, from the taps to the cells of both levels. Measured with ideal supplies
at the taps, each level drops as follows at its bench workload, from the
sign-off run of each grade with the bench at its clock. Sign-off gives one
figure per level, and its split between the rails was not recorded for this
layout.

==========================================  ==========  ==========
Static IR drop at the bench workload        115 MHz     125 MHz
==========================================  ==========  ==========
Top (runs z20, z21)                         0.393%      0.427%
Partition (runs z13, z14)                   0.087%      0.094%
==========================================  ==========  ==========

The two levels added at 1.25 times full load leave the following for the
chip's grid.

==========================================  ==========  ==========  ==========  ==========
Static IR drop, both levels                 VDD, 115    VSS, 115    VDD, 125    VSS, 125
==========================================  ==========  ==========  ==========  ==========
Added, at 1.25 times full load              0.897%      0.798%      0.975%      0.868%
Left of the 2% for the chip's grid          1.103%      1.202%      1.025%      1.132%
==========================================  ==========  ==========  ==========  ==========

The added figure takes the worst node of each level and scales it to 1.25
times full load, so it errs high. Full-load power at the typical corner is
69.7 mW at 115 MHz and 75.8 mW at 125 MHz (runs z20 and z21). Idle is 7.1%
of the full-load cell power at both grades and one beam 37.5% (run u12), from
bench activity on the routed netlists with their parasitics at each grade's
clock. The BIST run draws 47.5% of the full-load cell power, and 72.8% with
the SRAMs, within the 1.25 times full load at which the grids are checked (run
u12).

Test pins
---------

===================  ========  ===================================================
Pin                  Func      Function
===================  ========  ===================================================
``test_mode``        0         ``scan_clk`` replaces ``clk`` and ``axil_clk``,
                               reset synchronizers bypassed
``scan_en``          0         scan shift
``scan_clk``         0         scan clock, 25 MHz at both grades
``scan_in[41:0]``    0         chains 9:0 of the top, then eight per partition
``scan_out[41:0]``   open      chain outputs, same order
``mbist_mode``       0         run the memory BIST after ``rst_n`` releases
``mbist_done``       open      all BIST controllers finished
``mbist_fail``       open      a BIST controller found a fault
===================  ========  ===================================================

The Func column gives the tie-off in functional operation.

- For scan shift, ``test_mode`` and ``scan_en`` are high and ``scan_clk``
  clocks every flop. The top's ten chains hold 414 to 419 flops and each
  partition's eight chains 381 or 382, so a shift takes 419 ``scan_clk`` cycles
  (run u12).
- ``mbist_mode`` may change only between two ``clk`` edges at which the core
  is in reset (interface specification, section Resets). To run the BIST, the
  chip raises ``mbist_mode`` during a core reset, releases ``rst_n`` with
  ``clk`` running at its functional rate, and waits for ``mbist_done``.
  ``mbist_done`` is first sampled high at ``clk`` cycle 17,927 after the reset
  is sampled released (156.0 us at 115 MHz, 143.4 us at 125 MHz), and
  ``mbist_fail`` is then valid. Both hold until the
  next reset. A later reset with ``mbist_mode`` low returns the block to normal
  operation.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff``, one folder a
level, and ``make signoff`` builds them last. Each level's folder also holds a
note that lists its files. From release 1.3.1 the timing views and the SPEF
files of each speed grade are in ``timing/115`` and ``timing/125``. Each view
is written from the layout read with the SPEF that sign-off extracted for
that corner in the run of that grade, and the SPEF files are the run's own.
The views of the two grades are the same, because a Liberty arc does not
depend on the clock period, and are kept apart so that each names its run.

==============  ===========================================================
View            Content
==============  ===========================================================
GDS             layout, with the partitions and the SRAMs in the top's file
LEF             abstract with pins, obstructions on every routed layer and
                the supply taps
Liberty         timing models of the functional mode and of scan shift at the
                slow, typical and fast corners of each grade, each written in
                a session of its own
Netlists        final Verilog, with and without supply pins
SPEF            sign-off's parasitics of the final layout, one file a corner
                and grade, capacitance times 1.12 at slow and 0.88 at fast,
                one resistance for every corner
SDC             constraints of the ``func``, ``shift`` and ``bist`` modes,
                and each mode as read at 115 and at 125 MHz
Reports         power at idle, one beam, full load and the BIST run, and the
                static IR drop of each level and of both added, at each grade
Spares          inventory of the level's spare cells, at the top with the
                release that took each (section Spare cells and ECOs)
==============  ===========================================================

The shift views leave ``test_mode`` and ``scan_en`` free, because a pin held
constant gets no arcs, so the chip's shift constraints must hold both at 1.
Each Liberty view is read back in two timers and compared with the timing of
its own layout at every port that its mode constrains, every arc and check,
within 10 ps. The layout side finds sign-off's SPEF in the run by the
corner's role. The view's writer characterizes each arc with the other
inputs at the largest transition of its tables in late paths and at 0 in
early ones, so the layout is timed the same way for that comparison, and the
view must also never be more than 10 ps optimistic against a layout with
ideal inputs. The writer raises each late delay table above the grid of
loads that it was built on, by up to 13 ps at the top. The top's views
therefore carry output delay tables timed on the layout itself, early and
late, at every clock transition of the view's tables and at loads from the
pin's own capacitance up to the driver's limit (7 to 15 points, each load
0.6 of the next), so that a load of a few femtofarads is read between close
points; the other arcs of the top and every arc of the partition's views are
the writer's. The top's views were within 1.6 ps of their layout and the
partition's within 2.2 ps (run m15).

Spare cells and ECOs
--------------------

Both levels carry spare cells in their base layers (release 1.2), so that a
later fix or small feature can be taken in the metal and via layers alone.
The hand-off gives each level's inventory as ``LEVEL_spares.csv``: every
spare cell with its cluster, role, cell, place, and for flops and clock gates
the clock root and reset.

=========================================  ==========  ==================
Spares                                     Partition   Top
=========================================  ==========  ==================
Full clusters (15 spares, 4 tie cells)     29          86 (seven on
                                                       ``axil_clk``)
Small groups at the edge margins           \-          30 (15 a margin)
Spare cells, ties included                 551         1,784
Largest distance from a row site           143.4 um    138.0 um (strip),
                                                       140.1 um (margins)
Largest distance from a register to a      131.5 um    135.9 um
spare flop on its own clock root
=========================================  ==========  ==================

A full cluster holds two each of ``nand2_2``, ``nor2_2`` and ``inv_2``, one
each of ``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``buf_4`` and
``dlygate4sd3_1``, a scan flop with asynchronous reset and its clock gate,
and an antenna diode. The spare flops are on the scan chains and the reset
trees, and take no clock edge in function. Every register has a spare flop on
its own clock root within 150 um, which a new register of that clock needs.
The plan (sections Spare cells and the ECO stage, and Spare flops on every
clock root) gives the placement rules and the clock roots.

An ECO is made on a released routed database, with the project's own stage:

1. Put the change in a case folder under ``tests/cases`` with a ``case.mk``
   (level, kind, and a patch on the sources that the stage applies to copies,
   the case constraint of a timing fix, or the nets that take a spare diode).
2. Run ``make eco ECO_CASE=tests/cases/eco_NAME``. The stage maps the change
   onto spares within 300 um, routes only the changed nets with the rest held,
   and writes the layout, GDS, netlist, SPEF and views in ``build/eco/NAME``.
   It stops and names what is missing when no spare fits.
3. Sign it off with a configuration of its own for each grade, like
   ``signoff/eco_beam.toml``, whose ``[frozen]`` table holds base layers,
   ports, pins and outline, and run the layout checks on the ECO's folder
   (``make eco-signoff`` does both for the test cases).

The test ECOs made on release 1.7's layouts (``make eco-tests`` in the
working build, run u11) took the following, with the flow's own timing on
extracted wires at 125 MHz. Each passed the stage's checks with no cell added,
moved, resized or removed. The top's functional change took the flops of two
clusters on the core clock that release 1.7 added. No ECO was signed off
(``make eco-signoff`` was not run).

==================  ==================  ========  =====  =======================
Change              Spares used         Nets      Stage  Flow's slack at 125 MHz
                                        rerouted  time   before and after
==================  ==================  ========  =====  =======================
Partition flag      2 flops, 9 gates,   28        120 s  setup +0.447 ns,
                    3 buffers                            unchanged
Top flag            2 flops, 9 gates,   36        114 s  setup +0.336 ns,
                    4 buffers                            unchanged
Hold fix            3 delay cells, 1    10        106 s  hold +0.102 ns kept
                    diode
Two input diodes    2 spare diodes      4         97 s   setup +0.336 ns,
                                                         unchanged
==================  ==================  ========  =====  =======================

Write strobes
-------------

A write whose ``s_axil_wstrb`` is not 0xF in its accepting cycle is refused
at every address: it changes no register, clears no counter, reaches no
partition, and is answered SLVERR on B (the interface specification).
The refusal is part of the RTL and the base layers. Release 1.2 ignored
the strobes, so a chip built for it may have tied them low or left them open.

The strobes must carry the bus master's strobes, or be tied high where the
master only ever writes whole words:

====================  ========================================================
Strobe connection     Effect
====================  ========================================================
Master's strobes      Full writes as before, partial writes refused (SLVERR)
Tied high             Every write taken as a full word
Tied low              Every write refused: ``CTRL``, ``WINDOW``, the transit
                      offsets and the partition registers keep their reset
                      values, and the loop, primary beam and window cannot be
                      set
Open                  A floating gate input, with writes refused or not at
                      random and crossing current in the first buffer
====================  ========================================================

Pin loads and antenna diodes
----------------------------

Every input pin of the top carries an antenna diode (``sg13g2_antennanp``)
inside the block, on the pin's own net between the pin and its port buffer,
so the chip may route a long wire to any input, ``det_`` pins included,
without a diode of its own. Each input must allow at least 2,000 um2 of chip
metal by the technology LEF's rule (10 mm of Metal2 at its minimum width),
and ``make pin-antenna`` fails on any that does not. Four inputs
(``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``, the byte offset) reach no
gate in the block and carry only their diode. The clock pins reach their
clock muxes, and ``scan_clk`` a buffer of its own, beside their diodes.

Every pin's load and the metal that the chip may add on it before an antenna
diode is needed follow, printed by ``scripts/handoff/pin_antenna.py`` from
the hand-off LEF and typical view, and ``doc/pin_antenna.csv`` lists every
pin. A pin whose net reaches gate area G in the block, where the block's worst
cumulative ratio is CAR (``ANTENNAMAXAREACAR``), lets the chip add
(R - CAR) x G of metal, R being the kit's ratio of 200 or, where the block
holds diffusion on the net, the kit's diffusion curve at that area. The
kit's KLayout deck is stricter: it takes a ratio of 20,000 on a net with more
than 0.16 um2 of diffusion, and its column gives the allowance by that rule.
Output pins reach no gate in the block, and their drivers' diffusion raises R
for the chip's own gates on those nets.

.. include:: pin_antenna.rst

Known weaknesses
----------------

- The hand-off views of releases 1.0 to 1.3 came from the flow's extraction
  and are superseded by those made from sign-off's parasitics since release
  1.3.1. A chip that timed the block from them should time it again.
- Lowering a partition's ``HOLDOFF`` while records flow lets a later record
  leave the partition's merge ahead of an earlier one, which is then counted
  late and kept (the interface specification, section Hold-off changes). Raise it, or change it while the partition is
  idle, where late records are unwanted.
- The kit has one set of extraction rules, so sign-off's three SPEF files
  carry the same resistance, and capacitance scaled by 1.12 and 0.88 at the
  slow and fast corners.
- The Liberty views model the functional mode and scan shift. BIST is timed at
  the block's sign-off only, and the chip's own runs of that mode use the
  netlist.
- The committed constraints call a helper of the sign-off command. The hand-off
  carries each mode written out by the timer with every helper resolved, which
  refers to internal register pins of this netlist.
- A partition whose clock stays stopped while ``det_time`` moves on by 2^24 -
  512 to 2^24 cycles counts the first record after the gap as late (interface
  specification, section Record path).
- The power figure for one beam is pessimistic, because its bench drives beam
  0 at 0.27 to 0.29 records per cycle against the plan's 0.222.
