Release 1.7: spare flops on every clock root
============================================

Release 1.7 is release 1.6 with further spare clusters at the top, so that
every register has a spare flop on its own clock root in reach of the ECO
stage, and with the top's routing changed to keep the timing that the new
cells cost. The partition's layout is release 1.6's, byte for byte. This
record gives the failing case, the layouts that led to the fix, and the
figures before and after. Release 1.6's figures are those of runs z13 to z17,
u6 and m13 (run record r12). Runs u7 to u12, z18 to z21, m14 and m15 are in
``runs/runs.csv``.

The failing case
----------------

The top's functional test ECO (``tests/cases/eco_top``, a flag in
``evb_regs`` set by an access answered SLVERR) needs two spare flops on the
ungated core clock. On release 1.6's top the stage stopped in its edit:

::

    missing: a free spare flop on clock root u_core_clock_mux.u_cell/X within 300 um
      of (1428.3, 1127.3) um for u_regs.error_seen$_DFF_PN0_, the nearest is
      spare_c09_flop at 334.3 um
    FAIL: the change does not fit the spares within 300 um

Each cluster took the root of most of its 16 nearest registers. The register
block's crossing side lies among the merge and format units, so the clusters
there took their gated clocks. The spare check, run with its new rule on
release 1.6's top, gives the largest distance from a register to a spare flop
on its own root:

::

    clock root                        flops spares  worst_um  flop
    u_axil_clock_mux.u_cell/X            83      1    1111.8  u_axil.req$_DFFE_PP_
    u_core_clock_mux.u_cell/X           626      7     751.4  u_mbist.captured[62]$_DFF_PN0_
    u_gate_coinc.u_cell/GCLK           1272     13     360.3  u_coinc.stage_place[2]$_DFF_P_
    u_gate_format.u_cell/GCLK           683     15     179.6  u_format.sequence_number[16]$_DFF_PN0_
    u_gate_hist.u_cell/GCLK             650     15     241.0  u_loop.g_peak[0].report[1]$_DFF_PN0_
    u_gate_merge.u_cell/GCLK            763      8     216.0  u_merge.g_port[1].skid_reg[10]$_DFF_P_

The fix
-------

Every top register without a spare flop on its own root within 140 um gets a
full cluster on that root, placed by the same cover as the others over 20 um
squares around such registers (``spares::cover_roots``). The spare check
holds every register of both levels within 150 um of a spare flop on its root,
and its far-spares case now also draws a register 282.6 um from both spare
flops.

The first layout (run u7) placed these clusters with the others, before the
chains were stitched. The incremental placement of the chains then moved
registers by over 200 um, and the check failed on the final layout at
363.1 um (``u_mbist.captured[2]``) and 176.3 um (``u_axil.s_axil_rdata[17]``).
The rule now runs once the chains are placed, and each new spare flop joins
the chain of the nearest chain flop, right after it (run u9). It added 27
clusters: 10 on the core clock, 6 on ``axil_clk``, 3 each on the merge,
histogram and format roots and 2 on the coincidence root.

Timing
------

Run u7's top missed setup at 125 MHz on extracted wires by 26 ps, on a
histogram SRAM's read-modify-write path (``A_DOUT`` to ``B_DIN[2]`` of
``gen_hist[0]``). Three hold buffers that the routing stage had put on
``B_DIN[2]`` on global-route estimates cost the path 0.32 ns, while the
extracted wires gave that pin 0.212 ns of hold slack at the fast corner. A new
stage on the routed database (``flow/puppis_evb/repair.tcl``) takes such
buffers out from the endpoint back while every hold check through them keeps
the flow's 0.1 ns margin. On run u7's layout it took two out (run u8):

::

    Taking out hold66678 on the path to gen_hist[0].u_hist.u_sram.u_macro/B_DIN[2]: hold slack 0.212 ns, delay 0.043 ns
    Taking out hold66677 on the path to gen_hist[0].u_hist.u_sram.u_macro/B_DIN[2]: hold slack 0.212 ns, delay 0.037 ns
    func_slow   setup_slack_ns   0.106 setup_tns_ns     0.000 hold_slack_ns   0.167 hold_tns_ns     0.000

Run u9's layout missed by 0.110 ns on ``gen_hist[1]``'s ``B_DIN[0]``, a path
with no hold buffer, whose SRAM output drives 93 fF through a ``buf_1``. The
stage could take out only two buffers of another path (-0.084 ns). The cause
lay in the routing stage's setup repair on global routes, which went by its
worst end, a root gate's enable that global routes read about 0.5 ns worse
than the extracted wires, and stopped with 24 ends missing, its worst end at
-0.778 ns (``gen_beam_gate[1].u_gate_beam.u_cell/GATE``). The router's log
of that repair is quoted in tools/README.rst.

With every end within reach closed there (run u10), the top met setup with
room on the extracted wires, and the new stage found nothing to take out:

==========================================  ==========  ==========  ==========
Worst slack at 125 MHz, func, ns            u7          u9          u10
==========================================  ==========  ==========  ==========
Setup after the tree, placement wires       +0.227      +0.358      +0.358
Setup on global routes after repair         -0.516      -0.557      +0.117
Setup, extracted wires                      -0.026      -0.110      +0.336
Setup after the repair stage                +0.106 u8   -0.084      +0.336
Hold, fast corner, extracted wires          +0.070      +0.084      +0.080
==========================================  ==========  ==========  ==========

The routing stage's setup repair resized 1,560 cells and added 6 in run u10,
against 3 resized and 1 added in release 1.6's layout.

Figures
-------

The release 1.7 layout was rebuilt from commit 16edc02 in a fresh working
build (run u10) and recorded by sign-off at both grades, with drc, lvs,
mutants, coverage, gatesim and faults left to the release run (runs z20 and
z21, all other checks passed):

==================================  ==================  ==================  ==============
Figure                              Release 1.6         Release 1.7         Runs
==================================  ==================  ==================  ==============
Top setup, 115 / 125 MHz, ns        +0.911 / +0.212     +0.802 / +0.330     z15 z16, z20 z21
Top hold, ns                        +0.071              +0.080              z15, z20
Top placed cells                    31,642              32,060              z15, z20
Top cell area, um2                  506,504             529,527             z15, z20
Spare clusters and groups, top      59 and 30           86 and 30           u6, u10
Spare cells, top                    1,271 (4.0%)        1,784 (5.6%)        u6, u10
Top IR drop, 115 / 125 MHz          0.375% / 0.408%     0.393% / 0.427%     z15 z16, z20 z21
Full-load power, sign-off, mW       69.4 / 75.5         69.7 / 75.8         z15 z16, z20 z21
==================================  ==================  ==================  ==============

The test ECOs on the new layouts (``make eco-tests``, run u11) all passed the
stage's checks, with no cell added, moved, resized or removed:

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

The top flag's flops are ``spare_c61_flop`` and ``spare_c60_flop``, 32.1 and
100.5 um from the changed nets, both of clusters added by the new rule.

Sign-off's mutant rows
----------------------

The mutant check was run again on main at 63fd660 for both levels (runs z18
and z19, ``--only mutants``) with sign-off 1.6d. It drew the same mutants and
left the same survivors: 2 and 92 in the partition, 5, 28, 92 and 107 at the
top. The ``tool:`` rows for partition mutant 92 and top mutants 5 and 28
stand.

What failed or went unchecked
-----------------------------

- The repair stage's removal of hold buffers ran on run u7's layout only. On
  the release layout it found no endpoint that misses setup and left the
  database as it was.
- The test ECOs were not signed off. ``make eco-signoff`` for the top's
  change was started in the working build beside the first release run, m14.
  With both at work the machine ran out of memory, and m14's run of
  ``puppis_evb_125`` failed its faults check on one planted fault whose bench
  compile was killed:

  ::

      FAIL  faults       8 of 9 items passed, 1986 s
              fail partition_reset_raw: no item of bench went from pass to fail (error run: make
              exited with 2: c++: fatal error: Killed signal terminated program cc1plus; ...)

  Both runs were stopped. ``make eco-signoff`` has not been run since.

The release run
---------------

Runs z20 and z21 left out drc, lvs, mutants, coverage, gatesim and faults.
The release run was repeated alone on commit 12a98d1 as m15 (``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone with ``build/`` empty and an empty
HOME) and passed whole in 117 minutes:

::

    signoff:evb_beam             PASS
    views:evb_beam-115           PASS
    signoff:evb_beam_125         PASS
    views:evb_beam-125           PASS
    drc-extra-rules:puppis_evb   PASS
    signoff:puppis_evb           PASS
    signoff:puppis_evb_125       PASS
    checks:levels                PASS
    checks:correlation           PASS
    checks:layout-record         PASS
    handoff                      PASS
    handoff:pins                 PASS
    cases                        PASS

Both layouts were rebuilt and matched ``eco/base``. Its sign-off figures equal
those of the recording runs z13, z14, z20 and z21, and its layout checks those
of run u12. The top's mutant check left survivors 5, 28, 92 and 107, as in
runs z18 and z19; the partition's left 2 and 92. The views were within 2.2 ps
of the partition's layout and 1.6 ps of the top's, and the least input-pin
allowance is 8,344.4 um2 at ``scan_in[10]``.

After the release
-----------------

The layout scripts then took the router's own options from procedures in
``tools/router.tcl`` (commit 39a61da), so that they keep to OpenROAD's
commands. The same commands run. In the working build every stage of both
levels ran again and wrote the same final DEF byte for byte, and ``make
check-base`` matched both layouts to ``eco/base`` (run u13).

The release run on commit 32a7f1c (run m16, beside ``make ci`` at 4 jobs, run
ci19) passed whole in 147 minutes with m15's figures: the same sign-off slacks,
views within 2.2 and 1.6 ps, the least input-pin allowance 8,344.4 um2, and
the mutant survivors 2 and 92 in the partition and 5, 28, 92 and 107 at the
top, so the ``tool:`` rows stand. ``make ci`` passed 16 of 16 steps in 65
minutes.
