Base-layer respin: release 1.4 against release 1.3.1
====================================================

Release 1.4 builds both levels again from the sources on main, now with the
partial-write refusal in ``rtl/evb_axil.sv``, the flow's RC at the kit's and
an antenna diode on every input pin of the top. This record compares its
layouts with release 1.3.1's and gives the correlation of the flow's timing
with sign-off's. Release 1.3.1's figures are those of the README at commit
6e76fd5 (runs b12, g4, x2 to x6 and m10); release 1.4's sign-off figures are
from the recording runs z3 to z6 and the layout checks from the release run
m11. Runs z1 to z7 and m11 are in ``runs/runs.csv``.

The flow's RC
-------------

The flow's estimates took the platform's fitted layer values, whose via
resistances are a tenth of the kit's, and its extraction used the kit's rules
with those via values and no corner scaling. ``scripts/fit_layer_rc.py``
fitted per-layer values to sign-off's extraction of release 1.3.1's routed
layouts, by least squares over 43,160 signal and 1,855 clock nets, with the
cut resistances held at the kit's (``make kit-rc-values``,
``flow/common/kit_rc_values.tcl``). The slow corner's signal values:

==========  ==============  ==============  ===========  =============
Layer       Platform R,     Fitted R,       Fitted C,    Share of the
            ohm/um          ohm/um          fF/um        signal wire
==========  ==============  ==============  ===========  =============
Metal2      2.54            0.453           0.129        20.8%
Metal3      1.54            0.448           0.209        32.6%
Metal4      0.63            0.438           0.138        18.9%
Metal5      0.68            0.443           0.161        25.8%
TopMetal1   (LEF)           0.014           0.120        1.8%
Via1-Via4   2.0 a cut       20 a cut (kit)
==========  ==============  ==============  ===========  =============

The fitted totals are within 0.5% of the extracted resistance and 0.1% of
the capacitance; per net the median error is 2.3% in R and 14% in C. The
fast corner's capacitance is the slow one's times 0.88 / 1.12, as sign-off
scales its files. The flow now extracts with OpenROAD, as sign-off does,
because the router's own extraction gave 5.3% more capacitance on the same
layout (``tools/README.rst``); the two SPEF files are then the same byte for
byte. The top's finish and route stages read their mode constraints again
after extraction, and then the SPEF, as sign-off does: before that change the
top's flow was 54 ps pessimistic on its worst setup endpoints, the detector
inputs of the partitions, whose port budgets count from the clock arrival
that the SDC measures when it is read.

Correlation
-----------

``make correlation`` times sign-off's runs again on their own exported
layouts, SPEF and constraints (the worst setup and hold equal the runs'
figures within 1 ps, or the check fails), takes the 100 worst setup
endpoints at the slow corner and the 100 worst hold endpoints at the fast
corner in the ``func`` mode, and times the same endpoints in the flow's own
sessions at each stage. Flow minus sign-off, in ps, at detailed route, and
the largest at the earlier stages:

=====================  ==================  ==================  =========================
Level and grade        Release 1.3.1 flow  Release 1.4 flow    Release 1.4, largest at
                       (mean, largest)     (mean, largest)     placement / tree / global
=====================  ==================  ==================  =========================
evb_beam 115, setup    +31.4, +128.5       +0.5, +0.8          +1417 / +250 / -413
evb_beam 125, setup    +46.1, +131.7       +0.4, -1.0          +1340 / +376 / -532
puppis_evb 115, setup  +4.8, +113.7        +6.4, +7.2          +3337 / +448 / -109
puppis_evb 125, setup  +12.4, +92.3        +5.7, -10.0         +3658 / +2153 / +2159
evb_beam, hold         +5.8, +15.2         -0.1, -0.5          -364 / +31 / +29
puppis_evb, hold       +16.0, +46.3        0.0, -1.4           -208 / +41 / +58
=====================  ==================  ==================  =========================

Release 1.3.1's flow had 6, 20, 2 and 2 setup endpoints beyond 1% of the
period at detailed route (partition 115 and 125, top 115 and 125); release
1.4's has none, at either level, grade or side. At placement the flow reads
setup 0.35 to 1.5 ns optimistic on average, because its clocks are ideal
there, and after the tree within a few tens of ps on most endpoints. The
global-route estimates read long nets heavy (on the partition, about 24% more capacitance
than the extraction on the same layout), so the partition's setup at global
route is about 0.3 ns pessimistic and repair there buys slack that detailed
routing gives back. The top's largest differences after the tree and at
global route at 125 MHz (2.15 ns) are on a few endpoints whose paths the
repairs after those stages rebuilt. The full tables are written by ``make
correlation`` to ``build/correlation/kit``, and release 1.3.1's with
``CORRELATION_RC=platform`` on its layouts.

Layouts
-------

=====================================  ==================  ==================
Figure                                 Release 1.3.1       Release 1.4
=====================================  ==================  ==================
Partition cells, logic to ties         17,128 (spares      17,783
                                       570)
Partition spares (clusters)            570 (30)            608 (32)
Partition utilization, routed          58.1%               58.4%
Top cells, logic to ties               24,985              28,661
Top spares (clusters, small groups)    1,233 (57, 30)      1,309 (61, 30)
Top timing and hold repair cells       4,633               7,846
Pin antenna diodes                     0 (4 spare diodes   2,220
                                       on the strobes)
Antenna repair diodes, top             21                  21
Top margin rows, cells and diodes      not measured        83.6% after the
                                                           diodes at the tree
=====================================  ==================  ==================

The top's repair cells grew by 3,213, most of them ``rebuffer`` cells of
setup repair (3,702 to 6,415), and its clock tree from 948 to 1,191
buffers. The estimates that repair works on now carry
the kit's via resistance and corner capacitance, and on global routes they
read, on the partition, about 24% more capacitance and 35% more resistance than the extraction
of the same layout, so repair buffers long nets that the extracted layout
would not need. The diodes sit beside the port buffers; the margin rows, which
setup repair at placement had already filled to 65% with its own buffers and
some flops, reach 83.6% with them after port buffering (the tree stage's
report). Their use after routing was not measured.

Two faults of the new flow showed at sign-off on the first layouts (runs z1
and z2) and were fixed in the flow before the recording runs:

- ``scan_clk`` met its clock muxes with no buffer (``electrical``,
  ``port_buffers``), because on the kit's wire values its net needed no
  repeater. It now gets a port buffer of its own.
- Thirteen scan-enable pins saw a 3.9 ns edge against 2.5 ns
  (``electrical``, slew, every mode): setup repair at the tree had strung
  single-drive inverters along ``scan_en`` to flops in the margin rows, and
  the router gives a net under case analysis no edge, so neither its repair
  nor its reports saw them. The held test inputs' nets are now repaired with
  their case analysis lifted, and the finish stage stops on any slew or
  capacitance violation with it lifted.

Timing
------

==========================  ==================  ==================
Slack, ns (setup / hold)    Release 1.3.1       Release 1.4
==========================  ==================  ==================
Partition, 115 MHz          +0.852 / +0.079     +0.684 / +0.088
Partition, 125 MHz          +0.355 / +0.079     +0.484 / +0.088
Top, 115 MHz                +0.875 / +0.069     +0.688 / +0.083
Top, 125 MHz                +0.413 / +0.069     +0.288 / +0.083
==========================  ==================  ==================

What limits each (runs z3 to z6):

- Partition setup: the register read path from ``cfg_addr[1]`` into
  ``u_regs.cfg_rdata[2]``, an input under its 20% budget through the read
  mux, then the detector inputs into ``u_ingress.main_ts``. The flow now
  closes at 125 MHz on the kit's wires, so the port paths were sized for
  them and the 125 MHz slack rose by 0.13 ns.
- Partition hold: the detector inputs into ``u_ingress.main_pulse``, padded
  to the flow's 0.1 ns margin, +0.088 ns at sign-off.
- Top setup: ``det_data[168]`` into ``u_beam0``. The path is the input
  budget (3.2 ns from the mean clock arrival at 125 MHz), the port buffer
  (0.20 ns) and the partition's input setup from its view (2.53 ns), so the
  top's own share is the buffer; the partition's views, now written from the
  kit's parasitics in a layout sized on them, ask more at ``det_data`` than
  release 1.3.1's did.
- Top hold: ``gen_hist[1].u_hist.last_base[1]`` into its histogram SRAM,
  whose early clock tap takes hold margin from the data path, +0.083 ns.

Power and IR drop
-----------------

=====================================  ==================  ==================
Figure                                 Release 1.3.1       Release 1.4
=====================================  ==================  ==================
Full load, typical corner, 115 / 125   63.7 / 69.3 mW      64.1 / 69.7 mW
Idle cell power / full load            7.8%                7.6%
One beam / full load                   37.8%               40.8%, over 40%
Partition static IR drop, 115 / 125    0.040 / 0.044%      0.037 / 0.040%
Top static IR drop, 115 / 125          0.367 / 0.399%      0.466 / 0.507%
Both levels added, VDD, 115 / 125      0.826 / 0.898%      0.899 / 0.977%
=====================================  ==================  ==================

The one-beam figure misses its limit at both grades (run m11). The top's own
one-beam cell power rose from 7.70 to 8.76 mW at 115 MHz: its clock tree by
0.49 mW and its combinational cells by 0.49 mW, in the larger tree and the
repair cells, and in a window that held 894 records where release 1.3.1's
held 819. The partitions' clock power fell under full load (1.52 against
1.75 mW each), so full load rose only from 32.2 to 32.5 mW and the ratio
went over. The cure lies in the top's layout (the repair on heavy global-route
estimates and the tree that grew with it); no attempt was made in this run.

Release run m11
---------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 45f0c73 with
``build/`` empty and an empty HOME rebuilt both layouts the same byte for
byte as the build of runs z3 to z6, and matched ``eco/base``. Its four
sign-off runs gave SIGNOFF PASS at the release bars with the figures of z3
to z6, and the extra DRC rules, the correlation and the record comparison
passed. Of the layout checks, flat timing (+0.511 / +0.111 ns setup, +0.057
ns hold), port skew (0.171 ns), the added IR drop (VDD 0.899 / 0.977%, VSS
1.024 / 1.114%), gating, scan, BIST on the final netlists, the four-state
check and the spares passed. These failed:

- ``check-power``: one beam at 40.8% of full load, over 40% (above).
- ``boundary-budgets`` at 125 MHz: the top's share of the ``records`` group
  is 5.95 ns at ``u_beam0`` (2.50 to 4.53 ns at the others) against the
  partition's budget of 3.15 ns, and of ``busy`` 4.88 ns against 2.80 ns.
  Flat timing still meets, so the split, not the paths, is off; the top's
  side of these paths was not read further in this run.
- ``repair-breakdown``, ``cell-count`` and ``check-floorplan-routed`` stopped
  on faults of the release's own scripts (new flow steps unknown to the
  breakdown, the scan clock's pin buffer unknown to the cell classes, and
  three makes racing on one stamp file), fixed on main after the run. Run
  again on m11's layouts with the fixes, all three pass (58.4% routed utilization in the
  partition).

The hand-off passed: every view of both levels, functional and shift, at
every corner and grade, is within 1.8 ps (partition) and 2.5 ps (top) of its
layout in both timers, the SPEF files are in corner order on every net, each
input pin's net holds its pin, its diode and its port buffer, and every input
pin that reaches a gate allows 7,268 um2 or more of chip metal by the LEF's
rule (3,598 um2 by the kit's deck, at ``det_valid[0]``). The release's bad
cases all failed as they must except ``output-tables-case``: the view stopped
at the dropped point, naming it, but the case looked for release 1.3.1's
pin load of ``mbist_fail`` in the message; it now takes any load.

The run took 92 minutes.

What was not run
----------------

- The ECO stage's test ECOs were made on the release 1.4 layouts (``make
  eco`` for each case, beside runs z3 to z6), but not signed off (``make
  eco-signoff``). The partition's functional ECO, the timing fix and the
  diode kind passed their stage checks (metal-only, equivalence). The top's
  functional ECO stopped in its edit: no free spare flop on the ungated core
  clock lies within 300 um of ``u_regs.error_seen`` (the nearest,
  ``spare_c55_flop``, is 337.7 um away). The spares were placed again by the
  distance rule, which every type meets within 145 um, but a cluster takes
  the clock of the majority of its 16 nearest flops, and around the register
  block those are now on gated roots.
