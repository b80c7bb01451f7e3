Puppis-EVB integration notes
============================

Puppis-EVB is delivered as one hard macro, ``puppis_evb``, which contains its
four beam partitions. It takes the records of 32 pulse processors on its north
and south edges and sends the event list to the host DMA from its east edge.
Its ports and behaviour are specified in the Puppis-EVB interface
specification, and the Puppis-EVB plan gives its floorplan, budgets and
derivations. Figures below come from the release run m2 (``make signoff`` on a
clean clone, with the sign-off runs b7 and c6), unless a row names another run.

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
run m2. Positions are pin centres along the edge, from its west or south end.

=====  =====================  =========  =========  =====  =========  =======
Edge   Pins                   Direction  Layer      Count  From (um)  To (um)
=====  =====================  =========  =========  =====  =========  =======
north  ``det_data``           input      Metal2     1024   45.60      2714.88
north  ``VDD (supply taps)``  inout      TopMetal2  3      235.02     2065.44
north  ``VSS (supply taps)``  inout      TopMetal2  3      695.04     2525.46
north  ``det_ready``          output     Metal2     16     875.04     1885.44
north  ``det_valid``          input      Metal2     16     895.20     1865.28
east   ``s_axil_araddr``      input      Metal3     12     725.76     1268.40
east   ``s_axil_awaddr``      input      Metal3     12     727.44     1269.24
east   ``s_axil_wstrb``       input      Metal3     4      729.12     731.64
east   ``s_axil_wdata``       input      Metal3     32     850.92     1134.00
east   ``m_axis_tdata``       output     Metal3     64     851.76     1151.64
east   ``rst_n``              input      Metal3     1      874.44     874.44
east   ``s_axil_bresp``       output     Metal3     2      970.20     1275.12
east   ``m_axis_tlast``       output     Metal3     1      983.64     983.64
east   ``m_axis_tready``      input      Metal3     1      1029.84    1029.84
east   ``m_axis_tvalid``      output     Metal3     1      1032.36    1032.36
east   ``s_axil_rdata``       output     Metal3     32     1098.72    1186.92
east   ``s_axil_rvalid``      output     Metal3     1      1248.24    1248.24
east   ``clk``                input      Metal3     1      1255.80    1255.80
east   ``axil_clk``           input      Metal3     1      1259.16    1259.16
east   ``s_axil_rready``      input      Metal3     1      1260.84    1260.84
east   ``s_axil_bvalid``      output     Metal3     1      1261.68    1261.68
east   ``s_axil_awready``     output     Metal3     1      1262.52    1262.52
east   ``s_axil_bready``      input      Metal3     1      1270.08    1270.08
east   ``s_axil_arvalid``     input      Metal3     1      1270.92    1270.92
east   ``s_axil_wready``      output     Metal3     1      1271.76    1271.76
east   ``s_axil_arready``     output     Metal3     1      1272.60    1272.60
east   ``s_axil_awvalid``     input      Metal3     1      1273.44    1273.44
east   ``s_axil_wvalid``      input      Metal3     1      1274.28    1274.28
east   ``s_axil_rresp``       output     Metal3     2      1275.96    1276.80
east   ``axil_rst_n``         input      Metal3     1      1277.64    1277.64
south  ``det_data``           input      Metal2     1024   45.60      2714.88
south  ``VSS (supply taps)``  inout      TopMetal2  3      235.02     2065.44
south  ``VDD (supply taps)``  inout      TopMetal2  3      695.04     2525.46
south  ``det_ready``          output     Metal2     16     875.04     1885.44
south  ``det_valid``          input      Metal2     16     895.20     1865.28
west   ``scan_in``            input      Metal3     42     725.76     1277.64
west   ``scan_out``           output     Metal3     42     739.20     1264.20
west   ``det_time``           input      Metal3     24     851.76     1152.48
west   ``mbist_mode``         input      Metal3     1      997.92     997.92
west   ``scan_en``            input      Metal3     1      1007.16    1007.16
west   ``test_mode``          input      Metal3     1      1104.60    1104.60
west   ``mbist_fail``         output     Metal3     1      1120.56    1120.56
west   ``mbist_done``         output     Metal3     1      1128.12    1128.12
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
chip must keep its own delay to and from each pin within them.

==================  ==================  ================  ==============  ========
Ports               Modes               External delay    Driver          Load
==================  ==================  ================  ==============  ========
``det_*``           func, bist, shift   3.5 ns            sg13g2_buf_2    10 fF
``m_axis_*``        func, bist, shift   4.35 ns           sg13g2_buf_4    20 fF
``s_axil_*``        func, bist, shift   7.8 ns            sg13g2_buf_4    10 fF
other ports         func, bist          20% of 8.70 ns    sg13g2_buf_4    10 fF
other ports         shift               20% of 40 ns      sg13g2_buf_4    10 fF
==================  ==================  ================  ==============  ========

``det_*`` and ``m_axis_*`` are timed against ``clk`` and ``s_axil_*`` against
``axil_clk``. Input pins load the chip with 0.003 to 0.043 pF at data inputs (``scan_in`` the most), 0.015 pF at ``clk``, 0.012 pF at ``axil_clk`` and 0.062 pF at ``scan_clk`` (typical corner, from
the Liberty view), each through one buffer at the pin. The longest wire from a
pin to its buffer is 220 um, on the west and east edges where SRAMs fill the
rows next to the outline.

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
Nothing in the block checks the phase.

Inside the block both trees reach their registers about 2.9 ns after the pin
at the slow corner, within 0.04 ns of each other, so the chip must balance
the two pins, not the registers. Any skew between the pins comes out of the
margins of the paths between the two clocks, which flat timing of both levels
gives as follows (run m2, worst of the slow and fast corners).

==========================  ===============  ===============
Paths                       Setup slack      Hold slack
==========================  ===============  ===============
``clk`` to ``axil_clk``     3.332 ns         1.473 ns
``axil_clk`` to ``clk``     1.756 ns         0.222 ns
==========================  ===============  ===============

So ``axil_clk`` may reach its pin at most 0.22 ns before ``clk`` and at
most 1.47 ns after it. The clock uncertainties of the sign-off
(0.25 ns for setup, 0.05 ns for hold) already hold jitter and are not part of
this skew.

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
  processor then holds its record.

The list stream's format, a header and the event's records in consecutive
words, is given in the interface specification, section List output. The
header leaves at most 10 cycles after its window closes when the output is
idle (7 measured, run t4).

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

Supply and IR drop
------------------

Supply enters through six taps per rail on TopMetal2, three on the north edge
and three on the south edge, with ``VDD`` and ``VSS`` alternating along each
edge and the south edge offset by one tap from the north. The chip's grid must
feed every tap, since the block's own grid assumes all twelve.

The requirements allow 2% of the supply per rail at 1.25 times full-load
power, from the taps to the cells of both levels. Measured with ideal supplies
at the taps, the block drops as follows.

============================================  ==========  ==========
Static IR drop                                VDD         VSS
============================================  ==========  ==========
Top, at its bench workload (run c6)           0.336%      0.280%
Partition, at its bench workload (run b7)     0.040%      0.046%
Both levels added, at 1.25 times full load    0.763%      0.651%
Left of the 2% for the chip's grid            1.237%      1.349%
============================================  ==========  ==========

The added figure takes the worst node of each level and scales it to 1.25
times full load, so it errs high. Full-load power is 61.7 mW at the
typical corner (run c6), idle 7.6% of it, one beam 37.3%, and the
BIST run 42.4% of the cell power (71.5% with the SRAMs, an
estimate from their typical model), from bench activity on the routed
netlists with their parasitics.

Test pins
---------

===================  ========  ===================================================
Pin                  Func      Function
===================  ========  ===================================================
``test_mode``        0         ``scan_clk`` replaces ``clk`` and ``axil_clk``,
                               reset synchronizers bypassed
``scan_en``          0         scan shift
``scan_clk``         0         scan clock, 25 MHz
``scan_in[41:0]``    0         chains 9:0 of the top, then eight per partition
``scan_out[41:0]``   open      chain outputs, same order
``mbist_mode``       0         run the memory BIST after ``rst_n`` releases
``mbist_done``       open      all BIST controllers finished
``mbist_fail``       open      a BIST controller found a fault
===================  ========  ===================================================

The Func column gives the tie-off in functional operation.

- For scan shift, ``test_mode`` and ``scan_en`` are high and ``scan_clk``
  clocks every flop. The top's ten chains hold 409 or 410 flops and each
  partition's eight chains 372, so a shift takes 410 ``scan_clk`` cycles.
- ``mbist_mode`` may change only while ``rst_n`` is low. To run the BIST, the
  chip raises ``mbist_mode`` during a core reset, releases ``rst_n`` with
  ``clk`` running at its functional rate, and waits for ``mbist_done``.
  ``mbist_done`` is first sampled high at ``clk`` cycle 17,927 after the reset
  is sampled released, and ``mbist_fail`` is then valid. Both hold until the
  next reset. A later reset with ``mbist_mode`` low returns the block to normal
  operation.

Hand-off views
--------------

``make handoff`` builds the views below from the final databases into
``build/handoff``, one folder a level, and ``make signoff`` builds them last.
Each level's folder also holds a note that lists its files.

==============  ===========================================================
View            Content
==============  ===========================================================
GDS             layout, with the partitions and the SRAMs in the top's file
LEF             abstract with pins, obstructions on every routed layer and
                the supply taps
Liberty         timing model of the functional mode at the slow, typical and
                fast corners, each written in a session of its own
Netlists        final Verilog, with and without supply pins
SPEF            parasitics of the final layout, one file a corner
SDC             constraints of the ``func``, ``shift`` and ``bist`` modes
Reports         power at idle, one beam, full load and the BIST run, and the
                static IR drop of each level and of both added
==============  ===========================================================

Each Liberty view is read back in two timers and compared with the timing of
its own layout at six ports. The largest difference in run m2 was
5.1 ps for the top and 0.9 ps for the partition.

Known weaknesses
----------------

- The kit has one set of extraction rules, so the three SPEF files carry the
  same nominal RC. The sign-off command raises and lowers capacitance at the
  slow and fast corners itself, and the Liberty views are written from the
  nominal RC.
- The Liberty views model the functional mode only. Scan shift and BIST are
  timed at the block's sign-off, and the chip's own runs of those modes use
  the netlist.
- The committed constraints call a helper of the sign-off command. The hand-off
  carries each mode written out by the timer with every helper resolved, which
  refers to internal register pins of this netlist.
- A partition whose clock stays stopped while ``det_time`` moves on by 2^24 -
  512 to 2^24 cycles counts the first record after the gap as late (interface
  specification, section Record path).
- The power figure for one beam is pessimistic, because its bench drives beam
  0 at 0.27 to 0.29 records per cycle against the plan's 0.222.
