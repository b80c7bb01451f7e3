Speed grade at 125 MHz and release 1.1
=======================================

Release 1.0 was closed at 8.70 ns. We timed its layouts against the 125 MHz
configurations first (run k1), then closed one layout at 8.00 ns and signed it
off at both grades (runs b10, c9, g2, h2). No RTL changed.

Release 1.0 at 125 MHz
----------------------

Run k1 read the worst paths of both levels and of flat timing at the slow
corner before anything changed::

    evb_beam_125    setup -0.039 ns  now[1] to u_merge.g_level2[0].u_node.u_main_gate.u_cell/GATE, 1 endpoint
    puppis_evb_125  setup -0.070 ns  m_axis_tready to u_outfifo.free_words[10], 3 endpoints
    flat            setup -0.065 ns  u_regs.primary[0] to u_coinc.stage_place[9], 7 endpoints

The partition's path ends at a root clock gate that sees its clock 0.80 ns
before the launching flop, with the cone's last gate (an a21oi_1) driving
59 fF at 0.78 ns of slew. The top's path has the list stream's 3.40 ns. The
flat path has 7.3 ns from clock to data and starts 0.30 ns later in the tree
than it ends. All three were within the reach of synthesis and repair, so the
first attempt was the flow itself at 8.00 ns: the synthesis target, sizing
and buffering by repair, with the constraints of the 125 MHz grade.

Closure
-------

The flow at 8.00 ns closed both levels and flat timing at the first attempt
(run k2). The partition's boundary budgets then took three more layouts to
settle, because the top's share of each group moves with each top layout.

======  ======================================  ==============  ==============  ===============
Run     Change                                  Partition       Top             Flat, 125 MHz
======  ======================================  ==============  ==============  ===============
k1      release 1.0 layouts                     -0.039 ns       -0.070 ns       -0.065 ns
k2      flow at 8.00 ns, half-period budgets    +0.47 ns        +0.41 ns        +0.159 ns
k3      budgets from the shares of k2           +0.45 ns        +0.31 ns        +0.261 ns
k4      reset trees, shares + 0.25 ns           +0.65 ns        +0.41 ns        +0.443 ns
k5      decap; sign-off b9, c8, g1, h1          +0.580 ns       +0.320 ns       +0.330 ns
final   shares + 0.5 ns                         +0.201 ns       +0.230 ns       +0.090 ns
======  ======================================  ==============  ==============  ===============

Partition and top figures of k2 to k4 are the flow's own extracted timing at
the slow corner; k1, k5 and the final row are the sign-off command's at
125 MHz. In k5 flat timing passed, but the top took 4.145 ns of ``ts_now``
against the partition's budget of 3.70 ns, so ``make boundary-budgets``
failed. Each budget is now 0.5 ns above the largest share of k2 to k5, and the
final layout has every group within its budget by 0.43 ns or more. The plan
(section Speed grade at 125 MHz) gives the table of shares.

Flat timing also ran on the placed databases of both levels (stage 4_cts) at
125 MHz, with wires estimated from placement: +0.156 ns setup and +0.057 ns
hold on the layout of k5 (run f3), and +0.026 ns and +0.033 ns on the final
layout (run f4). Estimated wires leave out the constant nets of the tie cells
and of the buffers, inverters and delay cells that repair put on them, which
the check accepts on placed databases only.

Reset trees
-----------

Each reset synchronizer now drives a planned buffer tree, built after global
placement: its loads are clustered by location into groups of at most eight
and 0.5 pF, a buffer sits at each group's centre, and each is sized for a
slew of 0.15 ns at the slow corner. ``make reset-tree-report`` reads them on
the final layouts at 125 MHz::

    Reset trees of evb_beam in 6_final.odb, func mode, slow corner, 125 MHz
    Reset tree below u_reset_sync.u_bypass/X
      loads 2974, of which reset pins 2974
      levels 8, buffers 433: 2 sg13g2_buf_1, 6 sg13g2_buf_16, 1 sg13g2_buf_2, 407 sg13g2_buf_4, 17 sg13g2_buf_8
      insertion from u_reset_sync.stage2$_DFF_PN0_/CLK: min 1.263 ns, max 1.779 ns
      worst recovery slack 5.674 ns at u_transit.offset[10]$_DFF_PN0_/RESET_B
      worst removal slack 1.175 ns at u_release.out_body[10]$_DFF_PN0_/RESET_B
    Reset trees of puppis_evb in final.odb, func mode, slow corner, 125 MHz
    Reset tree below u_core_reset_sync.u_bypass/X
      loads 1219, of which reset pins 1207
      levels 10, buffers 190: 3 sg13g2_buf_1, 8 sg13g2_buf_16, 3 sg13g2_buf_2, 156 sg13g2_buf_4, 20 sg13g2_buf_8
      insertion from u_core_reset_sync.stage2$_DFF_PN0_/CLK: min 1.251 ns, max 2.106 ns
      worst recovery slack 5.379 ns at ts_now[0]$_DFF_PN0_/RESET_B
      worst removal slack 0.976 ns at u_format.sequence_number[5]$_DFF_PN0_/RESET_B
    Reset tree below u_axil_reset_sync.u_bypass/X
      loads 38, of which reset pins 36
      levels 12, buffers 22: 6 sg13g2_buf_1, 1 sg13g2_buf_16, 4 sg13g2_buf_2, 8 sg13g2_buf_4, 3 sg13g2_buf_8
      insertion from u_axil_reset_sync.stage2$_DFF_PN0_/CLK: min 0.678 ns, max 1.861 ns
      worst recovery slack 13.738 ns at u_axil.s_axil_rdata[29]$_DFF_PN0_/RESET_B
      worst removal slack 0.771 ns at u_axil.error$_DFFE_PN0P_/RESET_B

Before, repair had built the partition's reset into chains of up to 19 levels
(468 sg13g2_buf_1), with 1.06 to 5.08 ns of insertion delay and 2.35 ns of
recovery slack at placement. The bus reset's tree spans more than 1,000 um, so
its long nets are left to repair, which adds repeaters against crosstalk.

Decap cells
-----------

Run d1 ran the kit's DRC (main rules) on the partition with decap cells
placed as fill after routing, and again with them placed before detailed
routing. Neither showed a marker of rule M1.b. Both showed the same 2,048
``metal1_pin_Offgrid`` markers along the SRAM macros' pin rows and the density
rules of an unfilled block, as the layout without decap does. The flow routes
from Metal2 up and adds Metal1 only in via enclosures on cell pins, which is
likely why the cells stay clean. A small test layout with two decap cells
overlapping by 0.1 um did give M1.b, so the deck checks the rule. Both levels
now place decap before detailed routing, which left the routed nets of the
partition unchanged.

Repair cells and diodes
-----------------------

Every repair step now writes the cells that it added or resized, and
``make repair-breakdown`` tables them by step and by region. The top's final
layout (run m3):

========================  ======  ==========  ======  =========  =============  =======  ==========================================================
Step                      Repair  Repair um2  Diodes  Diode um2  Other classes  Resized  Needed by
========================  ======  ==========  ======  =========  =============  =======  ==========================================================
3_place placement          3,207      25,520       0          0              0      694  slack (timing-driven placement buffers) and scan stitching
3_place reset_tree             0           0       0          0            183        0  none (planned reset tree, not repair)
3_place design               145       1,335       0          0              0       39  electrical (slew, capacitance, fanout)
3_place ties                   0           0       0          0            872        0  none (one tie per load)
3_place setup                131       1,167       0          0              0    1,123  slack (setup)
4_cts ports                    0           0       0          0          2,386        0  electrical (port buffers)
4_cts clock_tree               0           0       0          0            860        0  clocks
4_cts scan_clock               0           0       0          0              2        0  clocks
4_cts sram_clock               0           0       0          0              7        0  clocks
4_cts clock_balance            0           0       0          0             24        0  clocks
4_cts setup                  772       5,710       0          0              0    1,903  slack (setup)
4_cts hold                   380       3,420       0          0              0        1  slack (hold)
5_route partition_diodes       0           0   3,175     17,282              0        0  none shown (precaution at partition pins)
5_route design               132       1,163       0          0              0       33  electrical (slew, capacitance, fanout)
5_route setup                 11          80       0          0             11      554  slack (setup)
5_route hold                 297       2,400       0          0              0       95  slack (hold)
5_route slew_margin           12         154       0          0              0       34  electrical (slew on extracted wires)
5_route antennas               0           0       0          0              0        0  antenna
5_route decap                  0           0       0          0         44,630        0  none (decap and gap fill ahead of detailed routing)
5_route route_antennas         0           0       0          0              0        0  antenna
Total                      5,087      40,949   3,175     17,282         48,975    4,476
========================  ======  ==========  ======  =========  =============  =======  ==========================================================

Most of the top's repair class comes from timing-driven global placement,
which buffers long nets while it places (slack). All 3,175 diodes are the
route stage's own at the partition pins, put in because the partitions'
abstract carries no antenna values, and antenna repair added none. No check
has yet been shown to need them.

Release runs
------------

Each configuration ran ``signoff run --release`` with an output folder of its
own on the layout of the recording runs (b11, c10, g3, h3)::

    SIGNOFF PASS evb_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_evb: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS evb_beam_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_evb_125: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of fc99563 (run m3)
rebuilt layouts identical to those, gave the same four verdicts and passed
every project check at both grades, and then failed its hand-off's view check
at the top's shift views (``test_mode`` setup 0.34 to 0.56 ns off). The
layout side of the check took register checks only, while the timing model
also counts the clock-gating check at each clock mux that ``test_mode``
selects. Once the check counted them (commit f2c1107), ``make handoff`` in the
same clone passed (run m4), every view within 7.7 ps of its layout. The kit's
extra DRC rules passed on the merged top GDS (run x2).

What was not run
----------------

- No RTL changed, so no equivalence proof against release 1.0's RTL, no
  bounded sequential check and no port-by-port comparison were needed.
- The kit's DRC with decap cells ran on the partition only (run d1). The top
  and the partition are judged with decap by their sign-off runs.
- No extra bench was written beside the held benches: both ran at 8.00 ns in
  the 125 MHz configurations and passed, and no test was found missing.
- ``make signoff`` was not repeated whole on the head after the view check's
  fix; the fix touches only the hand-off's check, which m4 ran.
