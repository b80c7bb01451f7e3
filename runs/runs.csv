run,commit,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,note
s1,before ae89d9c,puppis_evb,synthesis,,,,,,361728,16713,N_SLOTS 16; partitions as black boxes
s1,before ae89d9c,puppis_evb,synthesis,,,,,,332058,15758,N_SLOTS 12
s1,before ae89d9c,puppis_evb,synthesis,,,,,,301697,14769,N_SLOTS 8; chosen
p1,3558da5,evb_beam,3_place,0.000,0.000,-0.691,,,247385,13623,slow corner func; worst setup slack +0.783 ns; utilization 55.8%
p1,3558da5,puppis_evb,3_place,0.000,0.000,-0.426,,,306960,15323,slow corner func; worst setup slack +0.202 ns; own cells only
r1,22f791a,evb_beam,4_cts,0.569,0.000,0.228,,,326913,16876,slow func setup and hold; clock tree with the SRAMs clocked early
r1,22f791a,evb_beam,5_1_grt,0.676,0.000,0.171,0,,,,global route before repair; overflow cleared in extra rounds
r1,22f791a,evb_beam,6_final,0.576,0.000,0.259,0,0,326610,16933,extracted; 0 router violations; utilization 59.9% as the plan defines it
b1,22f791a,evb_beam,signoff,0.542,0.000,0.094,0,0,326610,16933,SIGNOFF FAIL on structure (2 constant outputs and 56 unread inputs not listed) and record (no row yet)
b2,8fc645b,evb_beam,signoff,0.542,0.000,0.094,0,0,326610,16933,SIGNOFF PASS; hold 0.094 ns at the fast corner; IR drop 0.047%
p2,1247836,both,3_place power,,,,,,,,idle 5.1% and one beam 35.7% of full-load cell power (22.884 mW) from bench activity on the placed netlists
r2,222a02e,evb_beam,6_final,0.548,0.000,0.215,0,0,327666,17193,relaid out after the merge's late-reference change; extracted
b3,222a02e,evb_beam,signoff,0.494,0.000,0.074,0,0,327666,17193,SIGNOFF PASS; recorded in runs/signoff.csv; IR drop 0.042%
t1,49aa584,puppis_evb,final,0.143,0.000,0.060,0,0,427316,22672,routed top; own timing at extraction; TopMetal2 check clean
c1,49aa584,puppis_evb,signoff,0.105,0.000,0.053,0,0,427316,22672,"run 1 on the 20:14 layout: structure, crossings, LVS (diodes), gatesim (bench stall run) and port buffers failed"
c2,49aa584,puppis_evb,signoff,0.105,0.000,0.053,0,0,427316,22672,SIGNOFF FAIL on electrical:port_buffers alone (2112 detector ports); LVS and DRC clean; IR drop 0.222%
t2,fd80bb8,puppis_evb,final,0.565,0.000,0.081,0,0,461046,27837,24.96 um edge margins with rows; every detector port buffered
c3,fd80bb8,puppis_evb,signoff,0.560,0.000,0.078,0,0,461046,27837,SIGNOFF PASS; recorded in runs/signoff.csv; IR drop 0.336%; levels passed on run b3's GDS
f1,fd80bb8,both,flat timing,0.374,0.000,0.074,,,,,flat across the top of c3 and four partitions of b3 with both sign-off extractions; worst hold in shift at the fast corner
r3,505b0c1,evb_beam,6_final,0.691,0.000,0.077,0,0,327806,17129,frozen outline 1330.56 x 665.28 um core; utilization 56.0% routed and 51.8% placed
t3,505b0c1,puppis_evb,final,0.720,0.000,0.070,0,0,460607,26990,frozen die 2760.48 x 2003.40 um; TopMetal2 check clean
b4,505b0c1,evb_beam,signoff,0.661,0.000,0.076,0,0,327806,17129,SIGNOFF FAIL on record alone (core and die areas changed with the outline)
b5,fc174b9,evb_beam,signoff,0.661,0.000,0.076,0,0,327806,17129,SIGNOFF PASS; recorded; IR drop 0.046%
c4,fc174b9,puppis_evb,signoff,0.642,0.000,0.067,0,0,460607,26990,SIGNOFF PASS; recorded; IR drop 0.341%
b6,79655f4,evb_beam,signoff,0.661,0.000,0.076,0,0,327806,17129,SIGNOFF PASS at RTL freeze; recorded; mutants 30 of 30 and 19 of 20
c5,79655f4,puppis_evb,signoff,0.642,0.000,0.067,0,0,460607,26990,SIGNOFF PASS at RTL freeze; recorded; IR drop 0.341%; mutants 27 of 30 and 19 of 20
f2,79655f4,both,flat timing,0.443,0.000,0.055,,,,,flat across the top of c5 and four partitions of b6 with their extractions; worst hold in shift at the fast corner
l1,79655f4,both,levels,,,,,,,,on runs b6 and c5: added IR drop VDD 0.726% and VSS 0.633% at 1.25 times full load; worst port-register skew 0.104 ns
p3,31a2ce5,both,final power,,,,,,,,make checks-final on the layouts of r3 and t3: idle 7.8% and one beam 37.5% of full-load cell power (30.257 mW); BIST run 42.3%
a1,244a94d,puppis_evb,antenna,,,,,0,,,one-off run of a stricter copy of the kit antenna deck (no diode counted as protection) in KLayout on the merged final.gds of c5: 0 items in 11 minutes; not a project check and not in make
m1,244a94d,both,make signoff,0.642,0.000,0.055,,0,,,"make signoff from a clean clone: synthesis to GDS of both levels, SIGNOFF PASS for both with the record compared, every project check passed; 29 minutes at 8 jobs"
t4,8986f76,puppis_evb,bench and mutants,,,,,,,,signoff --only bench coverage mutants with the header-latency predictor: latency at most 7 cycles on every measured window of 9 runs (closed by a record or the timeout); mutants 27 of 30 and 20 of 20 (107 caught); coverage 99.2% lines and 98.8% branches
b7,f958fc0,evb_beam,signoff,0.661,0.000,0.076,,0,327806,17129,SIGNOFF PASS with --record; IR 0.046%; die area goal 911845 of 911900 um2; mutants 30 of 30 and 19 of 20; coverage 98.6% and 98.8%
c6,f958fc0,puppis_evb,signoff,0.578,0.000,0.078,,0,480979,,SIGNOFF PASS with --record after the port-buffer and slew-repair changes; IR 0.336%; die area goal 5530346 of 5530400 um2; header latency 7; mutants 27 of 30 and 20 of 20; power 61.7 mW
x1,f958fc0,puppis_evb,drc extra rules,,,,,0,,,make signoff-extra-rules: the kit's main and extra DRC rules on the merged final.gds of c6 passed with no marker (partition GDS judged by its own earlier pass) in 17 minutes
b8,ff2f3cd,evb_beam,signoff release,0.661,0.000,0.076,,0,327806,17129,run m2: signoff --release; SIGNOFF PASS with every figure within 2% of b7; extra DRC rules left out as at every release over 10000 cells
c7,ff2f3cd,puppis_evb,signoff release,0.578,0.000,0.078,,0,480979,,run m2: signoff --release; SIGNOFF PASS with every figure within 2% of c6; extra DRC rules left out (run x1 ran them)
m2,ff2f3cd,both,make signoff release,0.418,0.000,0.055,,0,,93096,make signoff SIGNOFF_FLAGS=--release on a clean clone with build/ empty in 30 minutes at 8 jobs: b8 and c7 pass; every project check passed (flat timing +0.418/+0.055 ns; port skew 0.113 ns; added IR VDD 0.763% VSS 0.651%; idle 7.6% one beam 37.3% BIST 42.4%; gated 96.5%/96.4%; scan; xprop; BIST netlist; views within 5.1 ps); hand-off built; 93096 placed cells
a2,ff2f3cd,puppis_evb,antenna,,,,,0,,,one-off run of the stricter copy of the kit antenna deck (no diode counted as protection) on the merged final.gds of m2 (same file as c6): 0 items in 14 minutes; not part of make
k1,f558577,both,signoff timing at 125 MHz,-0.070,-0.151,,,,,,release 1.0 layouts timed against the 125 MHz configurations: partition -0.039 ns (now[1] to the enable of u_merge.g_level2[0].u_node.u_main_gate; 1 endpoint) and top -0.070 ns (m_axis_tready to u_outfifo.free_words[10]; 3 endpoints); flat timing -0.065 ns (u_regs.primary[0] to u_coinc.stage_place[9])
k2,before 12bc317,both,route at 125 MHz,0.409,0.000,0.088,0,0,,,first layout closed at 8.00 ns with half-period partition budgets: flow timing partition +0.47 ns and top +0.41 ns; flat +0.159 ns; boundary shares (share 1) 0.697 2.648 3.211 3.349 3.174 2.210 2.250 ns
k3,before 12bc317,both,route at 125 MHz,0.312,0.000,0.044,0,0,,,"partition closed at the share-1 budgets rounded to 50 ps: flat +0.261 ns; shares (share 2) 0.752 2.600 2.998 2.639 3.424 1.780 1.962 ns, two groups over those budgets, so each budget was set 0.25 ns above the larger share"
k4,2f62fcc,both,route at 125 MHz,0.414,0.000,0.069,0,0,,,planned reset trees and the final budgets: flow timing partition +0.652 ns and top +0.414 ns; every group within its budget; partition reset insertion 1.09 to 1.55 ns against up to 5.3 ns of chains
d1,2f62fcc,evb_beam,drc with decap,,,,,0,,,"one-off kit DRC (main rules) of the partition with sg13g2_decap_8 and _4 placed as fill after routing and again before detailed routing: no M1.b marker either way (2048 metal1_pin_Offgrid markers on the SRAM macros' pin rows and the density rules of an unfilled block in both, as without decap); 16770 decap cells (198563 um2); routing unchanged"
f3,a8d495b,both,flat timing at placement,0.156,0.000,0.057,,,,,flat timing at 125 MHz on the placed databases of both levels (stage 4_cts) with wires estimated from placement: func and bist slow +0.156 ns; hold +0.057 ns (shift fast); 2502 constant nets without estimated wires accepted
b9,a8d495b,evb_beam,signoff,0.645,0.000,0.059,,0,332852,17430,SIGNOFF PASS with --record at 115 MHz on the release 1.1 layout; IR 0.045%; power 11.1 mW; mutants 30 of 30 and 19 of 20
g1,a8d495b,evb_beam,signoff 125,0.580,0.000,0.059,,0,332852,17430,SIGNOFF PASS with --record at 125 MHz (evb_beam_125.toml) on the same layout; IR 0.049%; power 12.1 mW at the 8.00 ns bench; mutants 30 of 30 and 19 of 20
c8,a8d495b,puppis_evb,signoff,1.020,0.000,0.084,,0,461739,,SIGNOFF PASS with --record at 115 MHz on the release 1.1 layout; IR 0.353%; power 61.9 mW; header latency 7; mutants 27 of 30 and 20 of 20
h1,a8d495b,puppis_evb,signoff 125,0.320,0.000,0.084,,0,461739,,SIGNOFF PASS with --record at 125 MHz (puppis_evb_125.toml) on the same layout; IR 0.384%; power 67.3 mW at the 8.00 ns bench; header latency 7; mutants 27 of 30 and 20 of 20
k5,96bfa5a,both,boundary budgets,0.330,0.000,0.068,,,,,"flat timing of the b9 and c8 layouts at 125 MHz passed (+0.330/+0.068 ns) but make boundary-budgets failed: the top took 4.145 ns of ts_now into u_beam3 against the partition's 3.70 ns budget (shares 0.695 2.419 3.077 3.587 4.145 1.981 2.216 ns); every budget was then set 0.5 ns above the largest share of k2 to k5, and the layout and its sign-off were redone"
b10,4941b60,evb_beam,signoff,0.686,0.000,0.083,,0,330243,17100,SIGNOFF PASS with --record at 115 MHz on the release 1.1 layout; IR 0.047%; power 11.15 mW; mutants 30 of 30 and 19 of 20; coverage 98.6% and 98.8%
g2,4941b60,evb_beam,signoff 125,0.201,0.000,0.083,,0,330243,17100,SIGNOFF PASS with --record at 125 MHz on the same layout; worst setup path on a boundary group at its flat budget; IR 0.051%; power 12.13 mW at the 8.00 ns bench; mutants 30 of 30 and 19 of 20
c9,4941b60,puppis_evb,signoff,0.645,0.000,0.082,,0,469200,,SIGNOFF PASS with --record at 115 MHz on the release 1.1 layout; IR 0.345%; power 62.3 mW; header latency 7; mutants 27 of 30 and 20 of 20; coverage 99.2% and 98.8%
h2,4941b60,puppis_evb,signoff 125,0.230,0.000,0.082,,0,469200,,SIGNOFF PASS with --record at 125 MHz on the same layout; IR 0.375%; power 67.75 mW at the 8.00 ns bench; header latency 7; mutants 27 of 30 and 20 of 20
b11,4941b60,evb_beam,signoff release,0.686,0.000,0.083,,0,330243,17100,signoff run --release with its own --out on the layout of b10: SIGNOFF PASS (record within 2%)
g3,4941b60,evb_beam,signoff release 125,0.201,0.000,0.083,,0,330243,17100,signoff run --release of evb_beam_125.toml with its own --out on the layout of g2: SIGNOFF PASS (record within 2%)
c10,fc99563,puppis_evb,signoff release,0.645,0.000,0.082,,0,469200,,signoff run --release with its own --out on the layout of c9: SIGNOFF PASS (record within 2%)
h3,fc99563,puppis_evb,signoff release 125,0.230,0.000,0.082,,0,469200,,signoff run --release of puppis_evb_125.toml with its own --out on the layout of h2: SIGNOFF PASS (record within 2%)
x2,fc99563,puppis_evb,drc extra rules,,,,,0,,,make signoff-extra-rules on the merged final.gds of c9: the kit's main and extra DRC rules passed with no marker (47 minutes beside other runs)
f4,fc99563,both,flat timing at placement,0.026,0.000,0.033,,,,,flat timing on the placed databases of the release 1.1 layout (stage 4_cts) with estimated wires: +0.026/+0.033 ns at 125 MHz and +0.473/+0.033 ns at 115 MHz; passes once inverters and delay cells on tie nets count as constant (0a1d202)
m3,fc99563,both,make signoff release,0.090,0.000,0.053,,0,,92407,"make signoff SIGNOFF_FLAGS=--release on a clean clone with build/ empty in 67 minutes at 8 jobs: layouts byte for byte those of b10 and c9; all four configurations SIGNOFF PASS at the release bars; every project check passed at both grades (flat +0.490/+0.053 ns at 115 MHz and +0.090/+0.053 ns at 125 MHz; port skew 0.129 ns; added IR VDD 0.791/0.860% VSS 0.628/0.683%; idle 7.4% one beam 37.2% BIST 43.9% at both grades; boundary groups within budget by 0.43 ns or more); the hand-off's view check failed on the top's shift views at test_mode (0.34 to 0.56 ns), a fault of the check"
m4,f2c1107,both,handoff,,,,,,,,make handoff in the clone of m3 after the view check counted clock-gating checks: every view within 10 ps (1.3 ps partition; top 5.1 ps functional and 7.7 ps shift); hand-off built
n1,4a19120,both,layout with spares and checks,0.291,0.000,0.047,,0,,95777,layouts with spare clusters (30 partition; 57 and 30 margin groups top) and top diodes by need (21) built by make top gds abstract; make signoff SIGNOFF_FLAGS=--record then the project checks: flat +0.691/+0.047 ns at 115 MHz and +0.291/+0.047 ns at 125 MHz; port skew 0.211 ns; added IR VDD 0.823/0.895% VSS 0.676/0.735%; idle 7.8% one beam 37.8% BIST 46.5% at both grades; boundary groups within budget by 0.136 ns or more; spares within 143.4 um (partition) 145.0 um (strip) 140.1 um (margins); check-scan and check-power failed first on the spares and passed after their fixes (14141df and 357c0d1; see r6); handoff views within 8.8 ps
b12,4a19120,evb_beam,signoff record 115,0.852,0.000,0.079,,0,339598,,signoff run --record of evb_beam.toml on the layout of n1: SIGNOFF PASS
c11,4a19120,puppis_evb,signoff record 115,0.811,0.000,0.069,,0,467297,,signoff run --record of puppis_evb.toml on the layout of n1: SIGNOFF PASS (a first run on the layout without the partition-pin diodes failed antenna on u_beam0/rst_n)
g4,4a19120,evb_beam,signoff record 125,0.355,0.000,0.079,,0,339598,,signoff run --record of evb_beam_125.toml on the layout of n1: SIGNOFF PASS
h4,4a19120,puppis_evb,signoff record 125,0.411,0.000,0.069,,0,467297,,signoff run --record of puppis_evb_125.toml on the layout of n1: SIGNOFF PASS
a3,4a19120,both,antenna strict,,,,,0,,,make antenna-strict on the release 1.2 GDS of both levels: 31 rules and no finding on either level (5.4 minutes partition; 17.2 minutes top; one thread each)
e0,4a19120,both,eco stage,,,,,0,,,make eco-tests on the release 1.2 layouts: beam 10 spares and 19 nets rerouted (11 released; 8 new) in 106 s; top 16 spares and 36 nets (22; 14) in 104 s; hold 3 delay cells and 11 nets (8; 3) in 67 s; every case 0 cells added removed resized or moved; 0 antenna violations and 0 route DRC markers; the changed netlists equal the changed RTL's; the top case was made again after the fanout fix (78 s)
e1,4a19120,evb_beam,eco signoff 115,0.858,0.000,0.079,,0,,,signoff run --record of eco_beam.toml on build/eco/beam: SIGNOFF PASS; frozen base layers ports pins outline unchanged; cells added removed resized moved 0; nets rerouted 19
e2,4a19120,evb_beam,eco signoff 125,0.355,0.000,0.079,,0,,,signoff run --record of eco_beam_125.toml: SIGNOFF PASS; frozen figures as e1
e3,4a19120,puppis_evb,eco signoff 115,0.849,0.000,0.055,,0,,,signoff run --record of eco_beam_top.toml (released top with the changed partition's views and GDS; frozen ports and netlist): SIGNOFF PASS
e4,4a19120,puppis_evb,eco signoff 125,0.413,0.000,0.055,,0,,,signoff run --record of eco_beam_top_125.toml: SIGNOFF PASS
e5,87ab553,puppis_evb,eco signoff 115,0.810,0.000,0.069,,0,,,signoff run --record of eco_top.toml on build/eco/top made again after the fanout fix: SIGNOFF PASS; cells added removed resized moved 0; nets rerouted 36 (a first run on the stage's earlier result failed electrical: fanout 9 at _14338_/Y)
e6,87ab553,puppis_evb,eco signoff 125,0.410,0.000,0.069,,0,,,signoff run --record of eco_top_125.toml: SIGNOFF PASS; frozen figures as e5
e7,4a19120,evb_beam,eco signoff 115,0.852,0.000,0.079,,0,,,signoff run --record of eco_hold.toml with the case constraint: SIGNOFF PASS; the three case endpoints +0.094/+0.159/+0.230 ns at the fast corner (-0.178/-0.109/-0.087 ns on the released layout); nets rerouted 11
e8,4a19120,evb_beam,eco signoff 125,0.355,0.000,0.079,,0,,,signoff run --record of eco_hold_125.toml: SIGNOFF PASS
e9,87ab553,both,eco layout checks,0.291,0.000,0.047,,,,,make eco-signoff layout checks on each test ECO at both grades: all passed; flat +0.691/+0.291 ns setup and +0.047 ns hold in every case; port skew 0.211 ns (partition and hold cases) and 0.224 ns (top case); added IR VDD 0.823/0.895% VSS 0.676/0.735%; idle 7.8% and one beam 37.8%; boundary budgets within by 0.135 ns or more (the top case moves register_answer from 3.041 to 3.510 ns against 4.10)
e10,d43ea4c,both,eco benches,,,,,,,,"simulator runs (seed 1) of each test change's bench: eco_beam 12 of 12 on the changed RTL and fails fifo_full on the released RTL; eco_top 11 of 11 and fails registers on the released RTL; the released top bench fails stall on the changed partition, so eco_beam carries its own copy of the top bench"
m5,e2b38bb,both,make signoff release,0.291,0.000,0.047,,0,,95777,make signoff SIGNOFF_FLAGS=--release on a clean clone of e2b38bb with build/ empty and an empty HOME in 100 minutes at 8 jobs (beside the ECO sign-offs and CI): layouts byte for byte those of n1; all four configurations SIGNOFF PASS at the release bars with every record within 2%; every project check passed at both grades; spare check passed; hand-off built with every view within 8.8 ps
w0,a6b0578,puppis_evb,eco stage,0.406,0.000,0.087,,0,,,make eco ECO_CASE=eco/partial_writes on the release 1.2 top: 1 changed point (u_axil.word_addr[9]/D); 9 spare gates and 5 spare buf_4 from clusters c17 c28 c29 c32 c40 c41; nets rerouted 35 (21 released; 14 new); 0 cells added removed resized or moved; 0 antenna violations and 0 route DRC markers; changed netlist equal to the patched RTL's; two runs gave the same DEF and GDS byte for byte (an earlier run before the cone order fix mapped 6 buffers and repaired one antenna violation with spare_c28_diode); slack of the stage's own timing at 125 MHz
w1,fe7388c,puppis_evb,eco signoff 115,0.811,0.000,0.069,,0,,25006,signoff run --record of partial_writes.toml: SIGNOFF PASS; frozen base layers ports pins outline unchanged; cells added removed resized moved 0; nets rerouted 35; refused writes 91; planted refusal-off fault caught; a first run on the bench of e9841d0 failed gatesim (strobes run from all ones)
w2,fe7388c,puppis_evb,eco signoff 125,0.411,0.000,0.069,,0,,25006,signoff run --record of partial_writes_125.toml: SIGNOFF PASS; frozen figures as w1
w3,e9841d0,puppis_evb,drc extra rules,,,,,0,,,signoff run --only drc of partial_writes_extra_rules.toml on the changed top's merged GDS: the kit's main and extra DRC rules passed with no marker (15 minutes beside other runs); the partition is a black box there and its own run holds its rules
w4,fe7388c,puppis_evb,eco layout checks,0.291,0.000,0.047,,,,,make release-eco-checks in build/eco/partial_writes at both grades: every check passed; flat +0.691/+0.291 ns setup and +0.047 ns hold; port skew 0.211 ns; added IR VDD 0.826/0.898% VSS 0.679/0.738%; idle 7.8% and one beam 37.8% from the patched testbench; gating 96.5/96.4%; every chain shifts clean; BIST passes at both grades; boundary budgets within by 0.136 ns or more; 14 spares marked used; 22 minutes
w5,081f16e,puppis_evb,eco handoff,,,,,,,,make release-eco-handoff: views of the changed top within 8.8 ps of the layout in both timers with s_axil_wstrb[0] and [3] added; strobe pins carry 0.3146 um2 of gate area in the LEF; layers changed Metal2 to Metal5 TopMetal1 Via1 to Via4 TopVia1 (24 to 260 shapes each); a first try failed the view check by up to 144 ps because the changed database lacked the platform's layer RC that the released ones carry
w6,e9841d0,puppis_evb,eco bench,,,,,,,,simulator runs of the patched testbench: all 12 runs pass on the patched RTL; the strobes run fails on the release 1.2 RTL (answer OKAY to a refused write and registers overwritten); five hand-made refusal mutants all fail the strobes run; a testbench copy driving an unknown strobe stops at cycle 289
w7,fe7388c,puppis_evb,eco bench,,,,,,,,Verilator runs of the patched testbench after the HOLDOFF fix: the strobes run passes 120 of 120 (seeds 1 to 40 with no random reset and random resets 1 and 2; 100 of 120 before the fix); the other 11 runs pass from all ones
m6,081f16e,both,make signoff release,,,,,,,,make signoff SIGNOFF_FLAGS=--release on a clean clone of 081f16e with build/ empty and an empty HOME: the rebuilt release 1.2 layouts matched their record (38 and 34 layers and every cell); the change came out byte for byte that of w0; the extra DRC rules of the changed top failed because they started before the partition's run had written the report they read; stopped after 12 minutes and run again as m7 with the order fixed
m7,984c688,both,make signoff release,0.291,0.000,0.047,,0,,95777,make signoff SIGNOFF_FLAGS=--release on a clean clone of 984c688 with build/ empty and an empty HOME in 90 minutes (four sign-off runs side by side at 4 jobs each; CI beside it): rebuilt release 1.2 layouts matched their record (34 and 38 layers; 41006 and 69061 cells) and are byte for byte those of m5; the change byte for byte that of w0; all six configurations SIGNOFF PASS at the release bars with every record within 2%; extra DRC rules on the changed top passed; every project check passed on both releases at both grades; both hand-offs built with every view within 8.8 ps; the strobe LEF check and its bad case passed
x0,1572017,puppis_evb,signoff on new views,0.413,0.000,0.069,,0,,25006,signoff run of release12_new_views.toml and _125.toml (release 1.2's top on the partition's views from its sign-off runs) outside the release: every check passed at both grades with no hold miss (setup +0.875/+0.413 ns; hold +0.069 ns); the first run of each failed only the record check for want of recorded figures; a second run of each with --record gave SIGNOFF PASS
x1,dc1b5ce,puppis_evb,eco stage diodes,0.406,0.000,0.087,,0,,,make eco BUILD=build/eco/partial_writes ECO_CASE=eco/strobe_diodes on the release 1.3 top: spare diodes of c41 c29 c40 c28 on s_axil_wstrb[1] [0] [3] [2] at 123.2 to 242.8 um from their pins; 8 nets rerouted (4 strobes and 4 tie nets); 0 cells added removed resized or moved; 0 antenna violations and 0 route DRC markers; netlist equal to the patched RTL's (16714 points); strobe hold +0.504 ns; 77 s; the same database byte for byte in two runs; the bad case stops in the edit naming 12 nets
x2,1572017,puppis_evb,eco signoff 115,0.875,0.000,0.069,,0,,25006,signoff run --record of strobe_diodes.toml on the partition's new views: SIGNOFF PASS; frozen base layers ports pins outline unchanged against release 1.2; cells added removed resized moved 0; nets rerouted 37; 0 antenna violations; refused writes 91; coverage 99.2/98.8%; mutants 27/30 and 20/20; the three planted faults caught
x3,1572017,puppis_evb,eco signoff 125,0.413,0.000,0.069,,0,,25006,signoff run --record of strobe_diodes_125.toml: SIGNOFF PASS; frozen figures as x2
x4,1572017,puppis_evb,drc extra rules,,,,,0,,,signoff run --only drc of strobe_diodes_extra_rules.toml on release 1.3.1's merged GDS: the kit's main and extra DRC rules passed
x5,aad3e9b,puppis_evb,eco layout checks,0.291,0.000,0.047,,,,,make release-131-checks in build/eco/partial_writes/eco/strobe_diodes at both grades: every check passed; flat +0.691/+0.291 ns setup and +0.047 ns hold; port skew 0.211 ns; added IR VDD 0.826/0.898% VSS 0.679/0.738%; idle 7.8% and one beam 37.8%; boundary budgets met; 18 spares marked used; 30 minutes
x6,f18da4a,both,eco handoff,,,,,,,,make release-131-handoff and release-131-cases: views of both levels from sign-off's SPEF at both grades; the view check at every port passed every session of the partition (2.1 ps or less) and of the top but its shift views at the slow corner (mbist_done and mbist_fail late rise 10.7 and 11.0 ps above the layout; both grades; both timers); optimism against ideal inputs 0.7 ps partition and 3.4 ps top; SPEF corner order held on every net (resistance equal at all corners); spares by pass 14 and 4; layers changed Metal2 to Metal5 TopMetal1 Via1 to Via4 TopVia1; every strobe pin allows 12630 um2 or more against 14.6 um2 at s_axil_wdata[14]; every bad case failed as it must
x7,1572017,puppis_evb,eco bench,,,,,,,,simulator runs of the testbench patched for release 1.3.1: the holdoff run passes 40 of 40 seeds in the project's simulator and 40 of 40 in Verilator with 110 and 140 late records in all; all 12 sign-off runs pass in 11.0 s; two RTL copies with late records miscounted or dropped fail it; registers and strobes share one run with 1099 checks
x8,3b89900,puppis_evb,release 1.3 record,,,,,,,,make release13-record on the release 1.3 top (w0 repeated byte for byte in m6 and m7): 38 layers and 69061 cells; make check-release13-case with spare_c17_nand2_1 moved one site fails in the DEF and the GDS
m8,3f53174,both,make signoff release,,,,,,,,make signoff SIGNOFF_FLAGS=--release on a clean clone of 3f53174: the changed top's sign-off failed at both grades because the rule that writes the partition's views stood before the list of views was known and wrote none in a clean build; stopped after 68 minutes; fixed in e0c827b
m9,e0c827b,both,make signoff release,0.291,0.000,0.047,,0,,95777,"make signoff SIGNOFF_FLAGS=--release on a clean clone of e0c827b with build/ empty and an empty HOME in 150 minutes (CI beside it for the first 100): rebuilt release 1.2 layouts and the release 1.3 top matched their records; both partition and both release 1.2 top configurations and both release 1.3.1 configurations SIGNOFF PASS at the release bars; the partition's views the same byte for byte as x6's; extra DRC rules passed; checks of both releases passed; the hand-off failed only on the two late arcs of the top's shift views at the slow corner (10.7 and 11.0 ps; both grades; both timers); the bad cases failed only on the spare count by pass, which read release 1.3's inventory that a clean build does not make"
m9b,6c96ec3,both,release bad cases,,,,,,,,make release-131-cases on m9's build after the spare count's case was changed to read the changed top's inventory: every case failed as it must (17 cases)
y0,6e76fd5,both,eco handoff,,,,,,,,make release-131-handoff on the build of runs x0 to x8 with the top's output delay tables timed on its layout: every view check session of both levels at both grades passed in both timers (partition 2.1 ps and top 3.6 ps largest difference; optimism 0.7 and 3.4 ps); mbist_done and mbist_fail late rise agree with the layout to 0.0 ps at slew 0; the partition's views byte for byte those of m9; strobe pins unchanged (12630 um2 or more); run record r9
y1,6e76fd5,both,release bad cases,,,,,,,,make release-131-cases on the same build: every case failed as it must (18 cases) including output-tables-case (one measured point of mbist_fail dropped stops the view)
m10,6e76fd5,both,make signoff release,0.291,0.000,0.047,,0,,95777,make signoff SIGNOFF_FLAGS=--release on a clean clone of 6e76fd5 with build/ empty and an empty HOME in 137 minutes: passed whole; rebuilt release 1.2 layouts and the release 1.3 top matched their records; both partition and both release 1.2 top configurations and both release 1.3.1 configurations SIGNOFF PASS at the release bars (changed top +0.875/+0.413 ns setup and +0.069 ns hold); views of both levels byte for byte those of y0 and every view check session passed (partition 2.1 ps and top 3.6 ps); checks of both releases; extra DRC rules; hand-off; 18 bad cases; names release 1.3.1
z1,before 75c5860,evb_beam,signoff dev,0.484,0.000,0.088,,0,341748,17783,signoff run of evb_beam and evb_beam_125 on the first layout with the kit's RC: every layout check passed (setup +0.684 and +0.484 ns; hold +0.088 ns); bench groups stopped on a bench file that the design files did not yet list
z2,before 848a097,puppis_evb,signoff dev,0.286,0.000,0.067,,0,,,signoff run of puppis_evb and puppis_evb_125 on the first top with pin diodes and the kit's RC: slack passed (setup +0.686 and +0.286 ns; hold +0.067 ns); electrical failed on 13 scan-enable pins at 3.9 ns against 2.5 ns and on scan_clk meeting its muxes with no buffer; design failed on the bench's bind lines
z3,45f0c73,evb_beam,signoff record 115,0.684,0.000,0.088,,0,341748,17783,signoff run --record of evb_beam: SIGNOFF PASS; coverage 98.6% lines and 98.8% branches; mutants 30 of 30 and 19 of 20 (91 survives); IR 0.037%; power 11.2 mW
z4,45f0c73,evb_beam,signoff record 125,0.484,0.000,0.088,,0,341748,17783,signoff run --record of evb_beam_125: SIGNOFF PASS; IR 0.040%; power 12.2 mW
z5,45f0c73,puppis_evb,signoff record 115,0.688,0.000,0.083,,0,517774,30902,signoff run --record of puppis_evb on the partition's views from z3: SIGNOFF PASS; refused writes 91; coverage 99.2% and 98.8%; mutants 27 of 30 and 20 of 20 (6 18 28 survive); three planted faults caught; IR 0.466%; power 64.1 mW
z6,45f0c73,puppis_evb,signoff record 125,0.288,0.000,0.083,,0,517774,30902,signoff run --record of puppis_evb_125 on the partition's views from z4: SIGNOFF PASS; IR 0.507%; power 69.7 mW
z7,45f0c73,puppis_evb,extra DRC rules,,,,,0,,,signoff run --only drc of signoff/puppis_evb_extra_rules.toml on the top's merged GDS: passed
m11,45f0c73,both,make signoff release,0.111,0.000,0.057,,0,,,make signoff SIGNOFF_FLAGS=--release on a clean clone of 45f0c73 with build/ empty and an empty HOME in 92 minutes: failed; layouts rebuilt byte for byte as z3 to z6 and matched eco/base; all four configurations SIGNOFF PASS at the release bars; extra DRC rules; correlation (largest 10 ps at detailed route); flat timing +0.511/+0.111 ns setup and +0.057 ns hold; port skew 0.171 ns; IR; gating; scan; BIST; four-state; spares; hand-off (views within 2.5 ps; every input pin 7268 um2 or more) passed; one-beam power 40.8% over 40% and boundary budgets of records and busy at 125 MHz missed; repair-breakdown cell-count and check-floorplan-routed stopped on script faults fixed after; every bad case failed as it must but output-tables-case whose expected message held release 1.3.1's pin load
u1,659dcab,both,layout and checks,0.211,0.000,0.072,,0,,,release 1.4 rebuilt on a new machine of the same tools: top flow +0.211 ns setup and -0.387 ns hold at placement; make check-power-final at 115 MHz: one beam 40.8% (13.233 / 32.469 mW) as m11; make boundary-budgets at 125 MHz: records 5.437 ns (u_beam0) and busy 4.560 ns (u_beam1) over their budgets of 3.15 and 2.80; worst records path through buf_1 rebuffer and max_length cells with 1.1 to 1.4 ns slews; run record r11
u2,659dcab + place.tcl,puppis_evb,layout and checks,0.210,0.000,0.072,,0,,,release 1.4's top placed with -keep_resize_below_overflow 0: 3168 rebuffer cells left against 6417; flow final +0.210 ns setup and +0.072 ns hold at 125 MHz; one beam 39.5% (11.953 / 30.277 mW); idle 7.9%; boundary budgets all within (records 2.454 ns and busy 2.011 ns); run record r11
u3,6f0bf39,both,layout and checks,0.316,0.000,0.074,,0,379908,21816,release 1.5 layouts (three mends and the top's placement change): partition flow +0.374 ns setup and +0.098 ns hold and top +0.316 and +0.074 at 125 MHz; partition placed 57.1% and routed 64.9%; one beam 37.2% at both grades (12.434 / 33.443 mW at 115 MHz); idle 6.8%; boundary budgets within (records 2.726 ns and busy 2.285 ns); every level check passed but clock gating (the check stopped at the top's clock inverters and counted 1.6%; 96.4% once it follows them) and the checks that need sign-off runs; top functional test ECO passed its stage checks; run record r11
z8,78bd2b6,evb_beam,signoff record 115,0.728,0.000,0.098,,0,379908,21816,signoff run --record of evb_beam: SIGNOFF PASS; coverage 98.8% lines and 98.9% branches; mutants 29 of 30 and 18 of 20 (2 92 107 survive); planted faults jump_stale_ignored and reset_sync_late caught; IR 0.061%; power 13.2 mW
z9,78bd2b6,evb_beam,signoff record 125,0.377,0.000,0.098,,0,379908,21816,signoff run --record of evb_beam_125: SIGNOFF PASS; IR 0.066%; power 14.4 mW
z10,78bd2b6,puppis_evb,signoff record 115,0.877,0.000,0.073,,0,507214,31194,signoff run --record of puppis_evb on the partition's views from z8: every check passed but faults; refused writes 91; coverage 98.9% and 98.5%; mutants 28 of 30 and 18 of 20 (5 28 92 108 survive); IR 0.381%; power 70.7 mW; 4 of 7 planted faults caught and 3 stopped with their bench's compile unfinished after 60 minutes while a CI run beside it had filled the memory (the same three failed the bench in a run on the same sources alone)
z11,78bd2b6,puppis_evb,signoff record 125,0.323,0.000,0.073,,0,507214,31194,signoff run --record of puppis_evb_125 on the partition's views from z9: as z10; IR 0.414%; power 76.8 mW; the same 3 planted faults stopped on the compile time-out
z12,78bd2b6,puppis_evb,extra DRC rules,,,,,0,,,signoff run --only drc of signoff/puppis_evb_extra_rules.toml on the release 1.5 top's merged GDS: passed
m12,c6a1f46,both,make signoff release,0.201,0.000,0.073,,0,,,make signoff SIGNOFF_FLAGS=--release on a clean clone of c6a1f46 with build/ empty and an empty HOME in 146 minutes: passed whole; layouts rebuilt and matched eco/base; all four configurations SIGNOFF PASS at the release bars with all planted faults caught (seven at the top and two in the partition); extra DRC rules; every level check at both grades (flat +0.601/+0.201 ns setup and +0.073 ns hold; port skew 0.134 ns; IR VDD 0.884/0.961% VSS 0.746/0.812%; idle 6.8%; one beam 37.2%; gating 95.3/96.4%; records 2.838 ns and busy 2.349 ns within budget); correlation (largest 14.9 ps at detailed route); hand-off (views within 2.2 ps; every input pin 8386.8 um2 or more); every bad case failed as it must; names release 1.5
u4,35616b2,both,layout and checks,0.215,0.000,0.074,,0,374374,21186,release 1.6 layouts (partitions reset from the top's synchronizer): partition flow +0.447 ns setup and +0.102 ns hold and top +0.215 and +0.074 at 125 MHz; partition routed 64.0%; partition reset tree 3055 loads (a first build had 6: placement rebuffered through the reset buffer); make boundary-budgets at 125 MHz failed: records 4.013 ns and busy 3.677 ns over 3.15 and 2.80; run record r12
u5,51b798d,puppis_evb,layout and checks,0.211,0.000,0.071,,0,,,release 1.6 top with its output paths bounded by the partition's budgets in placement and setup repair: flow +0.211 ns setup and +0.071 ns hold at 125 MHz; boundary budgets all within (records 1.923 ns and busy 2.751 ns); one beam 37.4% (12.236 / 32.707 mW) and idle 7.0% at 115 MHz; sign-off slack on the partition's views +0.911 / +0.212 ns; run record r12
z13,35616b2,evb_beam,signoff record 115,0.673,0.000,0.102,,0,374374,21186,signoff run --record of evb_beam: SIGNOFF PASS; coverage 98.8% lines and 98.9% branches; mutants 29 of 30 and 19 of 20 (2 92 survive); planted faults jump_stale_ignored and beam_reset_late caught; IR 0.087%; power 12.9 mW
z14,35616b2,evb_beam,signoff record 125,0.445,0.000,0.102,,0,374374,21186,signoff run --record of evb_beam_125: SIGNOFF PASS; IR 0.094%; power 14.1 mW
z15,0afb473,puppis_evb,signoff record 115,0.911,0.000,0.071,,0,506504,31642,signoff run --record of puppis_evb on the partition's views from z13: SIGNOFF PASS; refused writes 91; coverage 98.9% and 98.5%; mutants 28 of 30 and 18 of 20 (5 28 92 107 survive); 9 of 9 planted faults caught; IR 0.375%; power 69.4 mW
z16,0afb473,puppis_evb,signoff record 125,0.212,0.000,0.071,,0,506504,31642,signoff run --record of puppis_evb_125 on the partition's views from z14: SIGNOFF PASS; as z15; IR 0.408%; power 75.5 mW
z17,0afb473,puppis_evb,extra DRC rules,,,,,0,,,signoff run --only drc of signoff/puppis_evb_extra_rules.toml on the release 1.6 top's merged GDS: passed
u6,57bd242,both,layout checks and hand-off,0.212,0.000,0.071,,0,,,"make signoff-checks in the working build on the layouts of z13 to z16: every level check at both grades passed (flat +0.667/+0.212 ns setup and +0.071 ns hold; IR both levels VDD 0.859/0.934% VSS 0.794/0.863%; idle 7.0%; one beam 37.4%; boundary budgets within, records 1.932 ns and busy 2.781 ns; scan, BIST, x-propagation, clock gating, spares 551 and 1271); correlation within 1% (largest 11.1 ps); layouts match eco/base; hand-off passed (views within 2.2 ps of their layouts in the partition and 1.8 ps at the top; every input pin 2000 um2 or more; 2220 pin diodes); run record r12"
m13,79734f9,both,make signoff release,0.212,0.000,0.071,,0,,,make signoff SIGNOFF_FLAGS=--release on a clean clone of 79734f9 with build/ empty and an empty HOME in 140 minutes: passed whole; layouts rebuilt and matched eco/base (42162 and 73432 cells); all four configurations SIGNOFF PASS at the release bars (partition +0.673/+0.445 ns and top +0.911/+0.212 ns setup; hold +0.102 and +0.071 ns) with all planted faults caught (nine at the top and two in the partition); extra DRC rules; every level check at both grades (flat +0.667/+0.212 ns setup and +0.071 ns hold; IR VDD 0.859/0.934% VSS 0.794/0.863%; idle 7.0%; one beam 37.4%; records 1.932 ns and busy 2.781 ns within budget); correlation (largest 11.1 ps at detailed route); hand-off (views within 2.2 ps partition and 1.8 ps top; every input pin 8347.0 um2 or more); every bad case failed as it must; names release 1.6
z18,63fd660,evb_beam,signoff mutants,,,,,,,,"signoff run --only mutants of evb_beam with sign-off 1.6d, the tool: rows tried again: 29 of 30 and 19 of 20 caught; survivors 2 and 92 as in z13"
z19,63fd660,puppis_evb,signoff mutants,,,,,,,,"signoff run --only mutants of puppis_evb with sign-off 1.6d: 28 of 30 and 18 of 20 caught; survivors 5, 28, 92 and 107 as in z15"
u7,before 9f8942e,puppis_evb,final,-0.026,-0.026,0.070,,0,,,"top with clusters by clock root placed before the chains, 125 MHz on extracted wires: gen_hist[0] B_DIN[2] misses behind three hold buffers; the spare check fails at 363.1 um (u_mbist.captured[2]) after the chains were placed"
u8,before 9f8942e,puppis_evb,repair on the routed database,0.106,0.000,0.070,,0,,,u7 with two hold buffers of gen_hist[0] B_DIN[2] taken out by the new repair stage
u9,before 16edc02,puppis_evb,repair on the routed database,-0.084,,0.084,,0,,,"clusters by clock root after the chains are placed: -0.110 ns on extracted wires at gen_hist[1] B_DIN[0], -0.084 after the repair stage; the spare check passes"
u10,16edc02,puppis_evb,final,0.336,0.000,0.080,,0,529527,32060,"release 1.7 layout in the working build: every setup end within reach closed on global routes; +0.339 ns at finish; 86 clusters and 30 groups, 1784 spare cells; eco/base records 71259 cells"
u11,16edc02,both,ECO tests,0.336,0.000,0.080,,0,,,"make eco-tests on the release 1.7 layouts: all four test ECOs pass the stage's checks; the top flag takes spare_c60 and spare_c61 flops, 2 flops 9 gates 4 buffers, 36 nets"
z20,16edc02,puppis_evb,signoff record 115,0.802,0.000,0.080,,0,529527,32060,"signoff run --record --only all but drc, lvs, mutants, coverage, gatesim and faults, of puppis_evb on the partition's views: 25 passed; IR 0.393%; power 69.7 mW"
z21,16edc02,puppis_evb,signoff record 125,0.330,0.000,0.080,,0,529527,32060,as z20 for puppis_evb_125: 25 passed; IR 0.427%; power 75.8 mW
u12,12a98d1,both,layout checks,0.209,0.000,0.078,,0,,,"make signoff-checks in the working build on the release 1.7 layouts and the runs z13, z14, z20 and z21: every level check at both grades passed (flat +0.609/+0.209 ns setup and +0.078 ns hold; IR both levels VDD 0.897/0.975% VSS 0.798/0.868%; idle 7.1%; one beam 37.5%; budgets records 2.097 ns and busy 2.736 ns; clock gating 96.4% top; scan 10 chains of 414 to 419 at the top; spares 551 and 1784, every register within 135.9 um of a spare flop on its root); correlation within 1% (largest 14.4 ps); layouts match eco/base"
m14,12a98d1,both,make signoff release,,,,,,,,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 12a98d1 with build/ empty and an empty HOME: partition runs, views and the extra DRC rules passed; puppis_evb_125 failed its faults check when the bench compile of partition_reset_raw was killed for memory while a test ECO sign-off ran beside it; stopped and repeated as m15"
m15,12a98d1,both,make signoff release,0.330,0.000,0.080,,0,529527,32060,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 12a98d1 with build/ empty and an empty HOME, alone, 117 minutes: passed whole; SIGNOFF PASS for evb_beam and puppis_evb at 115 and 125 MHz at the release bars with every planted fault caught (9 top, 2 partition); extra DRC rules; layout checks at both grades (flat +0.209/+0.078 ns; budgets records 2.097 ns and busy 2.736 ns; row channels 30.24 um); correlation; layouts match eco/base; views within 2.2 ps (partition) and 1.6 ps (top); least input-pin allowance 8,344.4 um2; every bad case failed as it must"
u13,39a61da,both,rebuild,,,,,,,,"make gds abstract top in the working build after the layout scripts took the router's own options from tools/router.tcl: every stage of both levels ran again (7 minutes) and wrote the same final DEF byte for byte; make check-base: both layouts match eco/base"
ci19,32a7f1c,both,make ci,,,,,,,,"make ci JOBS=4 on a clean clone of 32a7f1c with an empty HOME, beside m16: 16 passed, 0 failed, 65 minutes"
m16,32a7f1c,both,make signoff release,0.330,0.000,0.080,,0,529527,32060,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 32a7f1c with build/ empty and an empty HOME, beside ci19, 147 minutes: passed whole with m15's figures; layouts match eco/base (42,162 and 71,259 cells); views within 2.2 ps (partition) and 1.6 ps (top); least input-pin allowance 8,344.4 um2; mutant survivors 2, 92 partition and 5, 28, 92, 107 top"
