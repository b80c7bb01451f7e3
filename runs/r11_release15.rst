Release 1.5: three design faults mended, one new layout
=======================================================

Release 1.5 is release 1.4 with three faults of its RTL mended and the top's
placement changed, laid out again at both levels. This record gives each
failing case, its cause and fix, and the layout figures before and after.
Release 1.4's figures are those of runs z3 to z6 and m11 (run record r10),
repeated on this machine by run u1. The release run m12 on commit c6a1f46
passed whole and names release 1.5. Runs u1 to u3, z8 to z12 and m12 are in
``runs/runs.csv``.

Transit offset lost to the loop
-------------------------------

With the loop steering beam ``b`` from ``TRANSIT_OFFSET[b]`` = 1000 (peak at
bin 5, ``LOOP_TARGET`` 0, ``LOOP_STEP`` 3), a host write of V was answered
OKAY and then lost when the register block performed it in the cycle in which
the loop was in ``STEER``: the offset read 997 at the top and in the partition.
``evb_loop`` formed ``steered_offset`` from ``offsets[current_beam]`` in
``STEER``, registered it, and raised ``load`` one cycle later, so the value came
from the offset that the write had replaced. The rewrite is now formed in the
cycle of the load (``SETTLE``) from the offset held then, which also removes
the ``load_offset`` register and its gate. A write in that cycle still wins,
and the rewrite counts in ``LOOP_REWRITES`` either way.

The ``loop`` run of the top testbench repeats the case 64 times from a reset,
with the write stepped one ``axil_clk`` cycle at a time on both ``clk``
phases across the rewrite:

==========================  =================================  ==================
RTL                         Outcome                            Runs
==========================  =================================  ==================
before                      997 once, V - 3 or V otherwise     1 of 64 fails
after                       V - 3, then V, one change-over     64 of 64 pass
==========================  =================================  ==================

``tests/cases/loop_load_late.patch`` puts the one-cycle lag back and is a
planted fault of the top's configurations.

Jumps of ``det_time``
---------------------

After ``det_time`` jumped back by less than 2^17, every time held in the
block read as ahead of ``ts_now``. The partition's release waited for
``a + RELEASE_LAG`` to fall due on the new count, a merge node held a lone
record until its age reached the hold-off, and the transit stage clamped every
later record to its reference, whether or not the offset had decreased, and
dropped the reference only once it was due. The top's merge and window judged
times by the same rule.

A partition now sees a jump when ``ts_now`` is not its copy plus one. Every
record that it holds then is *stale* (a flag in each input, merge node and the
transit stage, a write position for the records already in the FIFO, and bit
38 of the FIFO word for those written later), and so is a record taken more
than 512 cycles ahead of the partition's copy. A stale record is due and the
oldest everywhere, is never clamped and keeps its time. The clamp applies
only from a load of a lower offset until a record is written unclamped or the
reference is dropped. At the top no time can lie ahead of ``ts_now``, so the
merge and the window order by age. The cases, on RTL, before and after:

====================================================  ==============  ================
Case (interface figures of the fault)                 Before          After
====================================================  ==============  ================
Restart 3,000 lower, the pre-jump record's event      3,366 cycles    17 cycles
  after the jump
Post-jump record's timestamp on the list              T + 300         T - 2,495, own
``CLAMP_COUNT`` of partition 1                        1               0
All 32 detectors busy, longest take to release        3,590 cycles    381 (398 with
  of a pre-jump record                                                no jump)
Same, post-jump records listed with another time      15              0
Reset with a record stamped 5,000 before the          4,950 cycles    14 cycles (the
  restart, longest ``det_ready`` low                                  reset itself)
====================================================  ==============  ================

The ``timejump`` run of the top testbench and the ``release`` run of the
partition's bound each record's release by its normal latency with a stated
margin, hold post-jump records to their own adjusted times and
``CLAMP_COUNT`` to 0, and bound a detector's wait at its port by the merge
hold-off. On the RTL before the mend they failed with records 2,982 to 11,973
cycles over the bound. ``tests/cases/jump_stale_ignored.patch``, a release
that judges stale heads by their time, is a planted fault at both levels.

The partition holds 52 flops more (3,028 registers against 2,976 in
synthesis), and its synthesized cells rose from 13,757 to 15,503, about 1,300
of them in the eight input checks, a three-input 24-bit subtraction each.

Reset crossings
---------------

Each reset pin cleared both stages of its synchronizer, so its assertion
reached flops of the other clock between their edges. ``req``, cleared by the
AXI reset, entered the register block's ``state``, ``cfg_req``, ``ack``,
``abandoned``, transit loads and gate enables; the core reset level, ``ack``,
``ack_error`` and ``ack_rdata`` entered the slave's ``finish``, responses,
readies (as an asynchronous clear) and read data. Zero-delay simulation cannot
show this, so ``make check-reset-crossings`` lists every such path on the RTL:
71 before the mend (25 from ``rst_n`` into ``axil_clk``, 46 from
``axil_rst_n`` into ``clk``), none after. The synchronizers now sample the pin
in their first stage only; ``req``, ``ack`` and ``ack_error`` take their reset
through D; the slave clears its readies and zeroes read data on the core reset
level at ``axil_clk`` edges. The testbenches check the new rules edge by edge:
one answer per request, SLVERR and zero data for a request cut off by the core
reset, and AXI outputs that change only at ``axil_clk`` edges. The planted
faults ``reset_sync_async.patch``, ``axil_reset_okay.patch`` and
``reset_sync_late.patch`` each fail a bench.

The top's placement buffers
---------------------------

Run u1 rebuilt release 1.4 from its commit and repeated its two misses:

::

    FAIL onebeam / full load: 13.233 / 32.469 mW = 40.8% (limit 40%)
    records           output    5.437  worst, budget 3.150 ns
    busy              output    4.560  worst, budget 2.800 ns

The worst ``records`` path left ``u_beam0`` through ``output4208`` at 3.80 ns
and crossed ``rebuffer12577`` and ``max_length15087``, both ``buf_1``, and an
``a22oi_1`` with slews of 1.1 to 1.4 ns, to reach ``u_merge`` at 8.66 ns with
0.98 ns of slack. The top's timing-driven global placement had added 12,130
buffers on estimated wires and kept them; 6,417 rebuffer cells were left in
the final top. With ``-keep_resize_below_overflow 0`` the placement drops
them and the repair after placement buffers the placed wires. On release
1.4's RTL (run u2) and on release 1.5's (run u3):

========================================  ===========  ===========  ===========
Figure, 115 MHz unless noted               u1           u2           u3
========================================  ===========  ===========  ===========
Top rebuffer cells, final                  6,417        3,168        2,339
Top flow setup / hold at 125 MHz, ns       (m11)        +0.210 /     +0.316 /
                                                        +0.072       +0.074
One beam / full load                       40.8%        39.5%        37.2%
Full-load cell power                       32.47 mW     30.28 mW     33.44 mW
Idle / full load                           7.6%         7.9%         6.8%
``records`` share at 125 MHz, ns           5.437        2.454        2.726
``busy`` share at 125 MHz, ns              4.560        2.011        2.285
========================================  ===========  ===========  ===========

Release 1.5's one-beam window held 848 records of beam 0 against 894 in u1,
because the mended RTL's benches change the traffic's timing; the bench still
drives beam 0 above the plan's full-load rate of 0.222 records per cycle.

Layouts
-------

Both levels were laid out again from the mended sources with the top's new
placement (run u3) and recorded by sign-off at both grades (runs z8 to z11).
The partition grew by the stale flags, the eight input checks and the setup
repair that the longer merge compare needed after the clock tree (3,264
cells added against 402 in release 1.4), while the top lost half of its
rebuffer cells:

==================================  ==================  ==================  ==============
Figure                              Release 1.4         Release 1.5         Runs
==================================  ==================  ==================  ==============
Partition setup, 115 / 125 MHz, ns  +0.684 / +0.484     +0.728 / +0.377     z3 z4, z8 z9
Partition hold, ns                  +0.088              +0.098              z3, z8
Top setup, 115 / 125 MHz, ns        +0.688 / +0.288     +0.877 / +0.323     z5 z6, z10 z11
Top hold, ns                        +0.083              +0.073              z5, z10
Partition cell area, um2            341,748             379,908             z3, z8
Partition routed utilization        58.4%               64.9%               m11, u3
Top cell area, um2                  517,774             507,214             z5, z10
Partition IR drop, 115 / 125 MHz    0.037% / 0.040%     0.061% / 0.066%     z3 z4, z8 z9
Top IR drop, 115 / 125 MHz          0.466% / 0.507%     0.381% / 0.414%     z5 z6, z10 z11
Full-load power, sign-off, mW       64.1 / 69.7         70.7 / 76.8         z5 z6, z10 z11
One beam / full load                40.8%               37.2%               m11, u3
Idle / full load                    7.6%                6.8%                m11, u3
``records`` / ``busy`` share, ns    5.95 / 4.88         2.726 / 2.285       m11, u3
Mutants, partition                  30 of 30, 19 of 20  29 of 30, 18 of 20  z3, z8
Mutants, top                        27 of 30, 20 of 20  28 of 30, 18 of 20  z5, z10
Coverage, top, lines / branches     99.2% / 98.8%       98.9% / 98.5%       z5, z10
==================================  ==================  ==================  ==============

The top's clock tree builder, left to choose its cells, now drives the top's
clock nets with pairs of inverters (976 of its clock cells). The clock-gate
check stopped at the first inverter and counted 1.6% of the top's flops as
gated; it follows inverters now and reads 96.4%.

What failed or went unchecked
-----------------------------

- In runs z10 and z11, three of the top's seven planted faults
  (``jump_stale_ignored``, ``reset_sync_async`` and ``loop_load_late``)
  stopped with their bench's compile unfinished after 60 minutes, while a CI
  run beside them had filled the machine's memory; the same three failed the
  top's bench, as they must, in a run of the faults alone on the same sources
  before, and again in the release run m12, which caught all seven at both
  grades.
- Three new mutants survive sign-off's mutant check within its bars (the
  README, section What is closed and what is open): 2 and 92 keep the clamp
  armed after a record is written unclamped, 108 lets a merge node forward
  in the cycle after a jump. Mutant 107, the lead check stuck off in one
  input, survived the partition bench's single-detector case, which now
  offers such a record on every detector.
- ``make eco-signoff`` was not run on the new base. The four test ECOs pass
  the stage's own checks on it (integration notes, section Spare cells and
  ECOs).
