Spare cells, antenna diodes by need and the ECO stage: release 1.2
==================================================================

Release 1.2 keeps the RTL, benches, outlines and limits of release 1.1 and
adds spare cells to both levels, diodes by need at the top, and a scripted
metal-only ECO stage. The layouts were built once with every change in place
(runs b12, c11, g4 and h4 recorded their sign-off, run n1 holds the project's
checks), and a clean clone rebuilt and released them (run m5).

Spares in the flow
------------------

The first layouts with spares placed 41 clusters in the partition from a
hexagonal grid and then 35 with a greedy cover over a separate dense grid;
the cover over one set of sample points, with candidates moved to free
places first, gave 30 at a dense radius of 140 um. The top took 56 clusters
and 30 margin groups, and one more cluster at the centre of the bus slave's
registers so that a spare flop sits on ``axil_clk``.

Three faults showed on the way, each in a run of the sign-off command or a
project check on the layouts with spares:

- Sign-off's ``constrained`` check failed on 29 scan data pins in every mode,
  each fed by a spare flop (a partial run of ``evb_beam_125``). With the
  clock gate's enable on a tie cell, the timer read the gate's output as a
  stopped clock whatever the test enable. The enable now comes from the spare
  flop's own output, which reset holds low; the same check then passed
  (26 of 26 items), and no chain ends on a spare flop.
- The scan trace of ``make check-scan`` stopped on the open outputs of spare
  buffers and inverters. It now passes over a cell with an open output, and
  every flop of both levels, spares included, shifts clean.
- The power check ran no figures: the identifiers of the dump had shifted, an
  SRAM model's real variable got one starting with ``#``, and the timer's
  reader took it for a time step (``stoll``). Real variables now leave the
  dump; the idle run annotates all 340,968 pins again.

Diodes
------

Without the blanket diodes, the router's antenna check was clean but
sign-off's failed the top on ``u_beam0/rst_n`` (Metal4, 336.67 against
200)::

    fail nets: 1 nets break an antenna rule: net9664 on Metal4 at u_beam0/rst_n (ratio 336.67, at most 200.00)

The partition's LEF names Metal5 for the gate area of ``rst_n``, which the
router follows and sign-off does not. A screen on the LEF's own figures puts
a diode beside the 8 partition pins whose inner wire alone reaches 140
(``rst_n`` 245, ``clk`` 150), and sign-off's antenna check then passed.

===============================  ==============  ===========
Diodes                           Release 1.1     Release 1.2
===============================  ==============  ===========
Top, at partition pins           3,175           8
Top, repair on detailed routes   0               13
Partition                        1               1
===============================  ==============  ===========

The stricter deck found nothing on either release 1.2 GDS (run a3).

Sign-off and checks
-------------------

The recording runs on the layouts of n1 (commit 4a19120), setup at the slow
corner and hold at the fast corner:

==============  ========  ==========  ==========  =============================
Configuration   Run       Setup (ns)  Hold (ns)   Release 1.1 (setup, hold)
==============  ========  ==========  ==========  =============================
evb_beam        b12       +0.852      +0.079      +0.686, +0.083 (b10)
puppis_evb      c11       +0.811      +0.069      +0.645, +0.082 (c9)
evb_beam_125    g4        +0.355      +0.079      +0.201, +0.083 (g2)
puppis_evb_125  h4        +0.411      +0.069      +0.230, +0.082 (h2)
==============  ========  ==========  ==========  =============================

Every project check then passed at both grades (run n1): flat timing
+0.691/+0.047 ns at 115 MHz and +0.291/+0.047 ns at 125 MHz, the boundary
budgets with 0.136 ns or more, skew at the port registers 0.211 ns, added IR
VDD 0.895% and VSS 0.735% at 125 MHz, idle 7.8% and one beam 37.8% of full
load at both grades, 96.5% and 96.4% of flops behind clock gates, BIST on
the final netlists, and the hand-off views within 8.8 ps of their layouts.

ECO stage
---------

``make eco-tests`` (run e0) made the three test ECOs on the release 1.2
layouts, and ``make eco-signoff`` signed each off at both grades (runs e1 to
e8) and ran the layout checks on them (run e9). The plan (section Test ECOs)
has the figures. The first sign-off of the top change failed one check::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst _14338_/Y 9 (at most 8)

The stage had given a released net a ninth load. It now buffers such a leaf
with a spare ``buf_4`` and moves the released loads nearest the buffer behind
it, and the top change then passed at both grades.

Every layout check passed on every test ECO at both grades (run e9). The
checks read the ECO's netlist and wires, and the top change moves the
partition's ``register_answer`` share from 3.041 to 3.510 ns, inside its
4.10 ns budget, because the new flag is ORed into ``ack_rdata``.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of e2b38bb
with ``build/`` empty and an empty HOME (run m5). It rebuilt both levels from
synthesis, and the final DEF of each level was byte for byte that of n1::

    SIGNOFF PASS evb_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_evb: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS evb_beam_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puppis_evb_125: 31 passed; not applicable: frozen, rebuilt, faults

Every project check then passed at both grades, the spare check passed, and
the hand-off was built with every view within 8.8 ps of its layout. The run
took 100 minutes, beside the ECO sign-offs and a CI run; the first try on
4a19120 was stopped at the top's route stage, where a regular expression over
the partition LEF took about 23 minutes, and restarted on the fix (e2b38bb),
which gives a byte-identical top.

Not run on release 1.2: the kit's extra DRC rules on the top's merged GDS
(run x2 passed them on release 1.1), and flat timing on the placed databases
(run f4 on release 1.1).
