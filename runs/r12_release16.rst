Release 1.6: the partitions reset from the top's synchronizer
=============================================================

Release 1.6 is release 1.5 with each partition reset from the top's
synchronized core reset, laid out again at both levels. This record gives the
failing case, its cause and fix, the layout runs, and the figures before and
after. Release 1.5's figures are those of runs z8 to z12 and m12 (run record
r11). Runs u4 to u6, z13 to z17 and m13 are in ``runs/runs.csv``.

The failing case
----------------

Release 1.5 gave each partition the raw ``rst_n``, and each partition
synchronized it on its own root-gated clock. A partition that had been idle
long enough for its root gate to close sampled the pin only once the top's
wake flags, set by the top's own synchronized reset just after l2, or a
``det_valid``, ``cfg_req`` or ``transit_load`` of its own opened the gate. It
then entered reset one or two edges after the top, at l3 or l4. At the edge
before, its ``det_ready`` was loaded from ``busy_next``, which holds
``|det_valid`` and ``cfg_req``, so ``det_ready`` was high at an edge in reset.
A record taken there was cleared by the partition's reset a cycle later and
counted nowhere.

The ``resets`` run of the top testbench now resets idle partitions 12 times,
4 to 8 cycles long, after 220 idle cycles, with one offer first sampled at l2,
another at l3 and, in eight rounds, a partition read taken at l1, across all
four beams. It checks ``det_ready`` at every edge from l3 to h2, that both
records are taken after h2, and the list and counters against the model. On
release 1.5's RTL:

::

    ERROR [resets] cycle 505 ts_now ffe490: det_ready 000000ff at clk edge 1 of the core reset
    ERROR [resets] cycle 506 ts_now ffe491: det_ready ff000000 at clk edge 2 of the core reset
    ERROR [resets] cycle 509 ...: idle reset 0, 4 cycles, b0 d0 from l2, b0 d5 from l3, b3 read at l1:
          record of b0 d0 taken at cycle 505, l1 is cycle 503 and h2 cycle 508
    ERROR [resets] cycle 723 ...: EVENT_COUNT: read 00000000, expected 00000001

With the error limit raised, all 12 rounds failed and all 24 records were
taken at l3 or l4. The bench's earlier rule let ``det_ready`` be high at the
first two edges in reset, which is how release 1.5 passed it. On the mended
RTL the run passes with seeds 1 and 2: 24 of 24 records taken after h2, and
``det_ready`` judged low at 69 edges in reset.

The fix
-------

Each partition's ``rst_n`` now comes from the top's core reset synchronizer,
which runs on the ungated ``clk``, so every partition is in reset at the top's
edges in reset whatever its root gate did. Inside the partition the reset
passes a kit buffer, the root of its reset tree, to the flops' asynchronous
resets; the partition's synchronizer is gone and its ``test_mode`` pin is no
longer read. The partition's ``rst_n`` is timed against ``clk`` in function
and BIST, half the period on each side of the pin, and stays asynchronous in
shift, where the top's synchronizer passes its pin through. The partition's
BIST test time, counted from its own ``rst_n``, is 10,245 cycles; the top's is
unchanged. The minimum reset length stands.

The partition bench drives ``rst_n`` as the top's synchronizer does and resets
a stopped partition; the SRAM and ``busy`` pin checkers judge every macro and
partition against the top's edges in reset. Planted faults:
``partition_reset_raw.patch`` (release 1.5's reset, top) and
``beam_reset_late.patch`` (a partition that enters reset one edge late).
``reset_sync_late.patch``, which the partition no longer has a synchronizer
for, moved to the top's configurations. Mutant 18's patch was drawn again on
the new RTL.

Layouts
-------

The first layout of the mended sources (run u4) placed the partition's reset
buffer where timing-driven placement rebuffered through it, so its reset tree
took 6 loads; the buffer is now kept from that rebuffering and the tree takes
all 3,055. The top of run u4 met its own timing (+0.215 ns at 125 MHz) but
took more than the partition's budgets of two output groups in flat timing:

::

    records   output  4.013  worst, budget 3.150 ns
    busy      output  3.677  worst, budget 2.800 ns

The worst ``records`` path left ``u_beam2``'s ``rec_valid`` through a
``buf_1`` and a ``nor4_1`` with 1.0 ns of slew to ``u_coinc.window_open``. The
top's own timing reads these paths through the partition's view with 2.5 to
3 ns of slack, so nothing repaired them, and release 1.5 met the budgets by
placement alone. The top's flow now bounds every partition output path by its
budget from the timing-driven placement to each setup repair
(``flow/puppis_evb/budgets.tcl``). A bound at the repairs alone brought
``records`` to 2.671 ns but left ``busy`` at 3.305 ns, whose root gate is
clocked about 1.7 ns ahead of the partition's registers; with the capture
clock counted and the bound set before placement, the run u5 top meets both:

::

    records   output  1.932  worst, budget 3.150 ns
    busy      output  2.781  worst, budget 2.800 ns
    PASS: every group within its budget

Figures
-------

The new layouts were recorded by sign-off at both grades (runs z13 to z16,
SIGNOFF PASS for all four), and run u6 ran the release's layout checks on
them in the working build:

==================================  ==================  ==================  ==============
Figure                              Release 1.5         Release 1.6         Runs
==================================  ==================  ==================  ==============
Partition setup, 115 / 125 MHz, ns  +0.728 / +0.377     +0.673 / +0.445     z8 z9, z13 z14
Partition hold, ns                  +0.098              +0.102              z8, z13
Top setup, 115 / 125 MHz, ns        +0.877 / +0.323     +0.911 / +0.212     z10 z11, z15 z16
Top hold, ns                        +0.073              +0.071              z10, z15
Flat setup at 125 MHz, ns           +0.201              +0.212              m12, u6
Partition placed cells              21,816              21,186              z8, z13
Top placed cells                    31,194              31,642              z10, z15
Partition IR drop, 115 / 125 MHz    0.061% / 0.066%     0.087% / 0.094%     z8 z9, z13 z14
Top IR drop, 115 / 125 MHz          0.381% / 0.414%     0.375% / 0.408%     z10 z11, z15 z16
Full-load power, sign-off, mW       70.7 / 76.8         69.4 / 75.5         z10 z11, z15 z16
One beam / full load                37.2%               37.4%               m12, u6
Idle / full load                    6.8%                7.0%                m12, u6
``records`` / ``busy`` share, ns    2.838 / 2.349       1.932 / 2.781       m12, u6
Mutants, partition                  29 of 30, 18 of 20  29 of 30, 19 of 20  z8, z13
Mutants, top                        28 of 30, 18 of 20  28 of 30, 18 of 20  z10, z15
==================================  ==================  ==================  ==============

The partition lost its synchronizer's two flops and gained a 3,055-load reset
tree from its pin buffer. The mutant draw shifted by one index: the top's
survivor 108 of release 1.5 (a merge node forwarding in the cycle after a
jump) is now 107.

The release run
---------------

Run m13 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
79734f9, with ``build/`` empty and an empty HOME, and passed whole in 140
minutes. It rebuilt both layouts, which matched ``eco/base`` (42,162 and
73,432 cells), and gave the same sign-off, layout check and hand-off figures
as runs z13 to z16 and u6:

::

    SIGNOFF PASS evb_beam: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS evb_beam_125: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS puppis_evb: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS puppis_evb_125: 32 passed; not applicable: frozen, rebuilt
    drc-extra-rules:puppis_evb   PASS
    checks:levels                PASS
    checks:correlation           PASS
    checks:layout-record         PASS
    handoff                      PASS
    handoff:pins                 PASS
    cases                        PASS

The hand-off's views were within 2.2 ps of their layouts in the partition and
1.8 ps at the top. Run u6's row in ``runs/runs.csv`` had given 1.3 ps, one
view's figure, and now gives these. The integration notes and the pin table
carry run m13's figures. Before the run, the spare check's bad case still
drew the partition's old reset synchronizer and failed on two faults more than
it plants; its drawing now follows the reset buffer (commit 79734f9), and
``make ci`` passed whole on a clean clone of that commit.

What failed or went unchecked
-----------------------------

- The top's functional test ECO stops on the new top for want of a free spare
  flop on the ungated core clock within 300 um of the register block (the
  nearest is 334.3 um away). The other three test ECOs pass the stage's
  checks, in the working build. No ECO was signed off.
- Run u4's ECO tests ran on the first top of the mended sources, before the
  budget bounds.
