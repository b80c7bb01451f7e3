Puppis-EVB integration notes
============================

Puppis-EVB is delivered as one hard macro, ``puppis_evb``, which contains its
four beam partitions. It takes the records of 32 pulse processors on its north
and south edges and sends the event list to the host DMA from its east edge.
Its ports and behaviour are specified in the Puppis-EVB interface, and the
Puppis-EVB plan gives its floorplan, budgets and derivations.

Macro
-----

- The outline is 2,760.48 x 2,003.40 um, fixed at RTL freeze.
- The macro routes on all layers up to TopMetal2, so no chip signal may run
  over it.
- Supply enters through six taps per rail on TopMetal2, along the north and
  south edges. The block's own grid takes up to 1.6% of the supply at
  full-load power (2% at 1.25 times full load). The drop in the chip's grid up
  to the taps comes on top of that.
- Detector ports lie on the north edge (beams 0 and 1) and the south edge
  (beams 2 and 3), the list stream, AXI4-Lite, clocks and resets on the east
  edge, and ``det_time`` and the test pins on the west edge. The LEF gives the
  pin positions.

Clocks
------

============  =========  ===================================================
Clock         Rate       Source in the chip
============  =========  ===================================================
``clk``       115 MHz    core clock
``axil_clk``  57.5 MHz   ``clk`` divided by two in the chip's clock controller
``scan_clk``  25 MHz     test pin, used only with ``test_mode`` high
============  =========  ===================================================

``axil_clk`` must come from the chip's clock controller as ``clk`` divided by
two. At the block's pins its rising edges coincide with every other rising
edge of ``clk``. The block times all paths between the two clocks as
synchronous paths of one ``clk`` period and has no synchronizer between them.
Nothing in the block checks the phase. The chip's clock tree must balance the
two pins, because any skew between them comes out of the block's timing
margin.

Time base and detectors
-----------------------

``det_time[23:0]`` is the acquisition time base. It counts ``clk`` cycles,
increments by one in each cycle and wraps at 2^24. The pulse processors must
stamp their records from the same counter, and the chip drives ``det_time``
from a ``clk`` register with the same 3.5 ns input budget as the detector
ports.

- Each pulse processor must offer a record within ``HOLDOFF`` cycles of its
  stamp (32 by default). Slower pulse processors need ``HOLDOFF`` raised, and
  ``RELEASE_LAG`` and ``TOP_RELEASE_LAG`` with it (interface specification,
  section Registers). A record offered later is passed on and counted late,
  and it can miss its event.
- A jump of ``det_time`` does not stall the block, but records stamped before
  it can be counted late or unmatched. We recommend restarting the counter
  only while ``rst_n`` is low.
- Detector ports follow the AXI4-Stream valid/ready rule. ``det_ready`` falls
  under back-pressure and while a partition's clock is stopped, and the pulse
  processor then holds its record. Inputs and outputs have 3.5 ns of external
  delay at the pins, for pulse processors that abut the block.

The list stream leaves on ``m_axis_*`` with 4.35 ns of external output delay.
Its format, a header and the event's records in consecutive words, is given in
the interface specification, section List output. AXI4-Lite uses 7.8 ns of its
17.4 ns period outside the block.

Resets
------

============== ============================== ========================================
Reset          Minimum length                 Effect
============== ============================== ========================================
``rst_n``      4 ``clk`` cycles               all ``clk`` logic, records are lost
``axil_rst_n`` 2 ``axil_clk`` cycles          AXI4-Lite slave only
============== ============================== ========================================

Both resets are active low, assert asynchronously and are released through
synchronizers inside the block. The clocks must run while a reset is
released. At power-up we assert both together with the clocks running and
release them in either order. Later, each can be asserted alone while the
other domain keeps running. A host access caught by a core reset is answered
with SLVERR. An access may be presented in the first cycle after either reset
ends, and it waits until the block has left reset.

Test pins
---------

===================  ========  ===================================================
Pin                  Func      Function
===================  ========  ===================================================
``test_mode``        0         ``scan_clk`` replaces ``clk`` and ``axil_clk``,
                               reset synchronizers bypassed
``scan_en``          0         scan shift
``scan_clk``         0         scan clock, 25 MHz
``scan_in[39:0]``    0         chains 7:0 of the top, then eight per partition
``scan_out[39:0]``   open      chain outputs, same order
``mbist_mode``       0         run the memory BIST after ``rst_n`` releases
``mbist_done``       open      all BIST controllers finished
``mbist_fail``       open      a BIST controller found a fault
===================  ========  ===================================================

The Func column gives the tie-off in functional operation.

- For scan shift, ``test_mode`` and ``scan_en`` are high and ``scan_clk``
  clocks every flop. No chain is longer than 500 flops.
- ``mbist_mode`` may change only while ``rst_n`` is low. To run the BIST, the
  chip raises ``mbist_mode`` during a core reset, releases ``rst_n`` with
  ``clk`` running at its functional rate, and waits for ``mbist_done``. A
  later reset with ``mbist_mode`` low returns the block to normal operation.
  The run time is 17,927 ``clk`` cycles, as the interface specification gives it.

Hand-off views
--------------

``make handoff`` builds the views below and gathers them in
``build/handoff``, one folder a level. The partition's LEF and Liberty come
from its routed layout, one corner a session. The top has no LEF or Liberty
view of its own in this release.

==============  ===========================================================
View            Content
==============  ===========================================================
GDS             layout, partitions merged into the top
LEF             abstract with pins, blockages and supply taps
Liberty         timing model at the slow, typical and fast corners
Netlists        final Verilog netlists
SPEF            extracted parasitics at the slow corner's rules
SDC             constraints for the ``func``, ``shift`` and ``bist`` modes
==============  ===========================================================

The power and IR reports from sign-off go with the views.
