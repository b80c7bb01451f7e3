Puppis-EVB interface
====================

This note specifies what is seen at the ports and registers of the top
(``puppis_evb``) and of the beam partition (``evb_beam``). The testbench and the
reference model are written from it. Timing budgets and floorplan are in the
plan.

Records and time
----------------

Every detector record and every list word is 64 bits wide.

============  ======  ===================================================
Field         Bits    Meaning
============  ======  ===================================================
timestamp     63:40   core clock cycles, wraps every 2^24 cycles
channel       39:35   ``{beam[1:0], detector[2:0]}``
peak          34:23   pulse height
area          22:7    pulse integral
width         6:0     pulse width in cycles
============  ======  ===================================================

The partition overwrites the detector bits of the channel with the number of
the input that accepted the record, and leaves the beam bits zero. The top
overwrites the beam bits with the partition's number. Peak, area and width pass
unchanged.

The acquisition time base enters on ``det_time``. The top registers it once and
drives the result to every partition as ``ts_now``, so ``ts_now`` is
``det_time`` delayed by one cycle. Each partition registers ``ts_now`` again,
and its merge, transit stage and release use that copy, which is ``det_time``
delayed by two cycles. Inside a partition, times are compared with that copy
under the following rule. A stored time ``x`` is *ahead* of ``ts_now`` while
``(x - ts_now) mod 2^24`` lies in 1 to 2^17. Otherwise it is *due*, and its
age is ``(ts_now - x) mod 2^24``. Two stored times are ordered by the key
``(x - ts_now - 2^17 - 1) mod 2^24``, compared as unsigned numbers, so that a
time that waited for longer than half the wrap still counts as old. A time is
*earlier* than another when its key is smaller.

The top compares times with its own ``ts_now``. A record normally leaves its
partition only once ``a + RELEASE_LAG`` is due on the partition's copy, which
is one cycle older, so no time at the top lies ahead of ``ts_now``. The top
therefore takes every time as due, with the age ``(ts_now - x) mod 2^24``, and
orders times by the key ``(x - ts_now - 1) mod 2^24``. A time that reads ``d``
cycles ahead of ``ts_now``, as a stale record released after a jump can
(section Record path), is ``2^24 - d`` cycles old at the top.

Adjusted times
~~~~~~~~~~~~~~

A record of detector ``d`` in beam ``b`` gets the adjusted time

``a = ts + FINE_OFFSET[d] + transit_offset(b)  (mod 2^24)``

where the fine offset is added at the partition input and the transit offset
in front of the partition's FIFO. Every later stage and every list word carries
``a`` in the timestamp field.

Beam partition ``evb_beam``
---------------------------

Ports
~~~~~

========================  =====  ===================================================
Port                      Dir    Function
========================  =====  ===================================================
``clk``                   in     core clock, from the top's root clock gate
``rst_n``                 in     core reset, active low, from the top's synchronizer
``det_valid[7:0]``        in     detector ``d`` offers a record
``det_ready[7:0]``        out    detector ``d`` record is taken when valid and ready
``det_data[511:0]``       in     record of detector ``d`` in bits ``64*d+63:64*d``
``rec_valid``             out    a released record is offered
``rec_ready``             in     the top takes it
``rec_data[63:0]``        out    released record
``cfg_req``               in     register request, held until ``cfg_ack``
``cfg_we``                in     1 for a write
``cfg_addr[5:0]``         in     word address
``cfg_wdata[31:0]``       in     write data
``cfg_ack``               out    one-cycle answer
``cfg_rdata[31:0]``       out    read data, valid with ``cfg_ack``
``ts_now[23:0]``          in     time base from the top
``transit_offset[15:0]``  in     new transit offset
``transit_load``          in     one-cycle strobe that loads ``transit_offset``
``busy``                  out    the partition needs its clock
``test_mode``             in     scan test, not read inside the partition
``scan_en``               in     scan shift enable
``scan_in[7:0]``          in     scan chain inputs
``scan_out[7:0]``         out    scan chain outputs
``mbist_mode``            in     run the memory BIST after reset
``mbist_done``            out    BIST finished
``mbist_fail``            out    BIST found a fault
========================  =====  ===================================================

Valid/ready transfers follow the AXI4-Stream rule: a transfer happens at a
rising edge where both are high, and a raised valid stays high with stable data
until the transfer.

Record path
~~~~~~~~~~~

Each detector input holds up to two records in a registered skid buffer, so
``det_ready`` is a register output. An accepted record gets its fine offset
added and its detector number written, and increments ``RECORD_COUNT[d]``.
An accepted record gets the fine offset that its detector's ``FINE_OFFSET``
holds in the cycle in which the port takes it.

Eight inputs merge in a tree of three levels of two-way nodes: (0,1), (2,3),
(4,5), (6,7), then pairs of those, then the last node. A node at level ``k``
(1 to 3) forwards the earlier of its two heads when both inputs hold a record.
On equal times the input with the lower detector numbers goes first. When only
one input holds a record, the node forwards it only once its age is at least
``HOLDOFF + k``. A record that leaves the merge earlier than the record that
left before it is *late*. It keeps its time, increments ``LATE_COUNT[d]``, and
passes on. The merge forgets the record that left before once that record is
2^23 cycles old, because its time would soon read as ahead of ``ts_now``, and
once it reads as more than 512 cycles ahead, which only a gap across the wrap
or a jump can cause. The first record after such a gap is never late. The top
merge forgets its reference once it is 2^23 cycles old (section Merge). A merge
applies these rules only while its clock runs. A partition whose clock stays
stopped while ``ts_now`` moves on by 2^24 - 512 to 2^24 cycles (modulo 2^24)
sees its reference read up to 512 cycles ahead, and counts the first record
after the gap as late.

The transit stage adds the transit offset. After the offset decreases, that
is, from a ``transit_load`` that loads a value lower than the offset in use
until the first record that is neither late nor stale is written unclamped or
the reference is dropped, the adjusted time of a record that is neither late
nor stale is clamped to be no earlier than the reference, and ``CLAMP_COUNT``
increments. The reference is the adjusted time of the last record written
before, and no record is clamped at other times. It is dropped once the FIFO
is empty and the reference is due, so a long idle gap never clamps to an old
time.

The FIFO holds 1,024 records. When it is full, records stay in the merge and
the skid buffers, and ``det_ready`` falls. Records leave in FIFO order. The
record at the FIFO head is released in the first cycle in which
``a + RELEASE_LAG`` is due against the partition's copy of ``ts_now`` and the
output register is free, that is, ``rec_valid`` is low or ``rec_ready`` is
high. From the next cycle ``rec_valid`` is high with the record on
``rec_data``, so at most one record leaves per cycle. A record that is not late
and was accepted no more than ``RELEASE_LAG - 8`` cycles after its timestamp
is at the FIFO head by the time it is due. The stream never goes back in time
except for late and stale records and for the first record written after the
clamp reference was dropped.

The partition sees a *jump* of the time base in every cycle in which
``ts_now`` is not its copy plus one. The first cycle after a reset or after a
restart of the partition's clock counts as a jump too. Every record that the
partition holds when its copy takes the new value becomes *stale*, and so does
a record whose time after the fine offset reads more than 512 cycles ahead of
the partition's copy in the cycle in which it is taken. In the cycle after a
jump, no merge node forwards a record and the transit stage takes none. A
stale record is due and earlier than every record that is not stale, so it
leaves each merge node at once and is released as soon as it is at the FIFO
head. Stale records keep the order of their keys among themselves. A stale
record keeps its time and is never clamped, and it drops the clamp reference.
A jump drops the clamp reference, and also the merge's reference if the
partition holds a record, so a record written after the jump keeps its own
adjusted time. No record held at a jump waits for its length. A record taken
after it with a time up to 512 cycles ahead is not stale, and it waits up to
512 cycles longer than normal. A record stamped before a jump can be counted
late, and at the top it reads as old and may be counted late or unmatched.
After a reset or a clock restart the partition holds no record, and the merge
keeps its reference.

Hold-off changes
~~~~~~~~~~~~~~~~

A written ``HOLDOFF`` applies from the cycle in which the partition performs
the write, to the records already in the merge as well as to later ones.
Raising it only makes lone records wait longer, so no record becomes late.

Lowering it from ``H`` to ``H'`` lets every lone record whose age has reached
``H' + k`` leave its node at once. A record with an earlier time can then
still be on its way up from a lower level, where the old value held it, and
it leaves the merge after the later record. It is late under the rule of
section Record path. It keeps its time, increments ``LATE_COUNT[d]`` of its
own detector and is written to the FIFO behind the later record, which
releases it as soon as it is at the head. No record is lost or repeated, and
the records that arrive after the change keep their order.

Only a record that is in the merge when the new value takes effect can become
late in this way, and only if its time after the fine offset,
``ts + FINE_OFFSET[d]``, lies from ``n - H - 3`` to ``n - H'``, where ``n`` is
the partition's copy of ``ts_now`` in that cycle. Each record that leaves a
node ahead of it while it waits there, as in a burst, widens this range by one
cycle at both ends.

At the top, such a record arrives in the same input as the later record and
behind it, so the top merge cannot restore the order. It is late at the top
merge as well and increments ``TOP_LATE_COUNT`` once, and the window handles it
by the table of section Coincidence window. The top merge keeps the order
of every other record. A lowering made while the partition holds no record
makes none late.

Transit offset
~~~~~~~~~~~~~~

When ``transit_load`` is high at a clock edge, ``transit_offset`` becomes the
offset of every record that reaches the transit stage after that edge. The top
keeps the partition's clock running in that cycle. ``TRANSIT_OFFSET`` reads the
value in use. A load of a value lower than the offset in use lets the transit
stage clamp (section Record path).

Clock stopping and ``busy``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``busy`` is a register output. It is high while the partition is in reset
(section Resets), whatever ``det_valid`` and ``cfg_req`` do meanwhile. Out of
reset it is high while any record is held anywhere in
the partition, while BIST runs, while a ``cfg_`` request is being served, and in
the cycle after any ``det_valid`` was high. The top stops the
partition's clock only while ``busy``, every ``det_valid``, ``cfg_req`` and
``transit_load`` of that partition are low. ``det_ready`` is low whenever
``busy`` is low, so no record is accepted by a stopped partition. In the first
cycle after its clock restarts, no merge node forwards a record, because the
partition's copy of ``ts_now`` is then out of date.

Register bus
~~~~~~~~~~~~

The top raises ``cfg_req`` with stable ``cfg_we``, ``cfg_addr`` and
``cfg_wdata``. The partition performs the access and drives ``cfg_ack`` high
for exactly one cycle, one or more cycles later, with ``cfg_rdata`` valid in
that cycle. The top lowers ``cfg_req`` or presents the next request after that
cycle. The partition ignores ``cfg_req`` in the cycle in which it drives
``cfg_ack``. A write answer repeats the ``cfg_rdata`` of the last read answer,
or zero if there was none since reset. A read of an unused address returns zero, and a write there does
nothing.

Registers
~~~~~~~~~

=============  ====================  ====  =======  =============================================
Word address   Name                  Bits  Reset    Function
=============  ====================  ====  =======  =============================================
0x00           ``ID``                31:0  0x4245   read only, partition identity
0x01           ``HOLDOFF``           11:0  32       merge hold-off ``H`` in cycles
0x02           ``RELEASE_LAG``       15:0  64       release lag ``L`` in cycles
0x03           ``TRANSIT_OFFSET``    15:0  0        read only, offset in use
0x04           ``STATUS``            10:0  0        read only, FIFO fill level
                                     16             read only, ``mbist_done``
                                     17             read only, ``mbist_fail``
0x05           ``CLAMP_COUNT``       31:0  0        records clamped, a write clears
0x08-0x0F      ``FINE_OFFSET[d]``    7:0   0        fine offset of detector ``d``
0x10-0x17      ``RECORD_COUNT[d]``   31:0  0        records accepted, wraps, a write clears
0x18-0x1F      ``LATE_COUNT[d]``     31:0  0        late records, wraps, a write clears
=============  ====================  ====  =======  =============================================

Bits outside the fields read as zero, and writes to them are ignored.
A write that clears a counter wins over an increment in the same cycle, and
that increment is lost. ``RELEASE_LAG`` must be at least ``HOLDOFF + 8``.

Top ``puppis_evb``
------------------

Ports
~~~~~

===========================  =====  ===================================================
Port                         Dir    Function
===========================  =====  ===================================================
``clk``                      in     core clock, 115 MHz
``rst_n``                    in     core reset, active low, synchronized inside
``det_valid[31:0]``          in     detector ``8*b+d`` of beam ``b`` offers a record
``det_ready[31:0]``          out    ready of that detector
``det_data[2047:0]``         in     record of detector ``i`` in bits ``64*i+63:64*i``
``det_time[23:0]``           in     acquisition time base
``m_axis_tdata[63:0]``       out    list word
``m_axis_tvalid``            out    list word valid
``m_axis_tlast``             out    last word of an event
``m_axis_tready``            in     DMA takes the word
``axil_clk``                 in     AXI4-Lite clock, ``clk`` divided by two
``axil_rst_n``               in     AXI4-Lite reset, active low, synchronized inside
``s_axil_awaddr[11:0]``      in     write address
``s_axil_awvalid``           in
``s_axil_awready``           out
``s_axil_wdata[31:0]``       in     write data
``s_axil_wstrb[3:0]``        in     write strobes, a write with any strobe low is refused
``s_axil_wvalid``            in
``s_axil_wready``            out
``s_axil_bresp[1:0]``        out    OKAY (0) or SLVERR (2)
``s_axil_bvalid``            out
``s_axil_bready``            in
``s_axil_araddr[11:0]``      in     read address
``s_axil_arvalid``           in
``s_axil_arready``           out
``s_axil_rdata[31:0]``       out    read data
``s_axil_rresp[1:0]``        out    OKAY (0) or SLVERR (2)
``s_axil_rvalid``            out
``s_axil_rready``            in
``test_mode``                in     scan test: ``scan_clk`` clocks every flop
``scan_en``                  in     scan shift enable
``scan_clk``                 in     scan clock, 25 MHz
``scan_in[41:0]``            in     chains 9:0 of the top, then 8 per partition
``scan_out[41:0]``           out    chain outputs, same order
``mbist_mode``               in     run every memory BIST after reset
``mbist_done``               out    every BIST controller finished
``mbist_fail``               out    some BIST controller found a fault
===========================  =====  ===================================================

``axil_clk`` rises with every other rising edge of ``clk`` at the block's pins.
Nothing in the block checks this.

Merge
~~~~~

Each partition's records enter a register. Four inputs merge in two levels of
two-way nodes, (0,1), (2,3) and then the last node, under the same rule as in
the partition but with the top's order and age (section Records and time),
except that a node at level ``k`` (1 or 2) forwards a lone record only once
its age is at least ``TOP_RELEASE_LAG + TOP_HOLDOFF + k``. Records reach the
top about ``RELEASE_LAG`` cycles after their adjusted time, so the top's
hold-off counts from the release. On equal times a record of the primary beam
goes first, else the lower beam number. The merge writes the beam number into
the channel. A record that leaves earlier than the one before it increments
``TOP_LATE_COUNT``. The merge forgets the record that left before once that
record is 2^23 cycles old, as a time that reads up to 2^23 cycles ahead of
``ts_now`` already is. A stale record that reaches the top with a time ahead
of ``ts_now`` is older there than every due record, so it passes them, and it
is late if it leaves after one.

A change of ``TOP_HOLDOFF`` while records flow acts on the top merge as a
change of ``HOLDOFF`` acts on a partition's merge (section Hold-off changes).
Raising it makes no record late. Lowering it from ``H`` to ``H'`` can make
late only a record that is in the top merge when the new value takes effect,
with an adjusted time from ``ts_now - TOP_RELEASE_LAG - H - 2`` to
``ts_now - TOP_RELEASE_LAG - H'``, widened in the same way by records queued
ahead of it. Such a record increments ``TOP_LATE_COUNT``, and the window
handles it by the table of section Coincidence window. The timeout of an open
window shortens with the new
value.

Coincidence window
~~~~~~~~~~~~~~~~~~

The primary beam ``P`` is a register. Records from the merge are taken one per
cycle in order. With no window open, a primary record opens one at its time
``t`` and takes slot 0. A secondary record that finds no open window is
discarded and counted in ``UNMATCHED_COUNT``.

With a window open at ``t``, a record at time ``x`` with ``d = x - t mod 2^24``
is handled in the first matching row. Earlier follows the top's order (section
Records and time), so a stale record with a time ahead of ``ts_now`` is
earlier than a window opened by a due record. A window opened by such a
record is closed by the next due record, for which ``d >= WINDOW``.

================================================  ====================================================
Case                                              Outcome
================================================  ====================================================
``x`` earlier than ``t`` (a late record)          discarded, ``UNMATCHED_COUNT``
``d >= WINDOW``                                   window closes, the record is then taken as with no
                                                  window open
primary beam, ``d <= GUARD``                      joins the event
primary beam, ``d > GUARD``                       window closes with the doublet flag, the record
                                                  opens a new window
secondary beam                                    joins the event, updates that beam's histogram at
                                                  bin ``d``
================================================  ====================================================

A record joins the event in the next free slot. With all ``N_SLOTS`` slots
taken it is dropped, the event's overflow flag and drop count are set, and
``DROPPED_COUNT`` increments. A secondary record in the window updates the
histogram whether or not it found a slot.

An open window also closes without a record once ``ts_now - t`` reaches
``WINDOW + TOP_RELEASE_LAG + TOP_HOLDOFF + 16`` while the top merge is empty and
every partition's ``rec_valid`` is low. The last event before a pause then
leaves without waiting for another record.

Slots come in two banks. One fills while the other drains to the output. A
closed event waits in its bank until the formatter has taken the event before
it. While both banks are full, the merge output stalls, and back-pressure
reaches the partitions and ``det_ready``.

Record timing
~~~~~~~~~~~~~

The cycle in which a window closes follows from the partitions' released
streams and from ``det_time``. On its way from a partition's FIFO to the
window, a record passes the registers below.

====================  ==========================================================
Register              Holds the record from
====================  ==========================================================
partition output      the cycle after the FIFO head is released, with
                      ``rec_valid`` high
top input register    the cycle after the transfer on ``rec_valid`` and
                      ``rec_ready``
node output           the cycle after the node decides
decision stage        the cycle after it takes the record from the last node
====================  ==========================================================

A record that arrives while its input register stays occupied waits in a skid
register behind it. ``rec_ready`` is a register output, low in every cycle in
which the skid register holds a record.

A node decides in every cycle in which its output register is empty or passes
its record on in that cycle. It looks at the heads of its two inputs, which
are the input registers at level 1 and the output registers of the level-1
nodes at level 2. It takes the earlier head when both hold a record, and a
lone head only once its age, ``ts_now - a`` with the top's ``ts_now``, is at
least ``TOP_RELEASE_LAG + TOP_HOLDOFF + k``. A node forwards at most one record
per cycle.

The decision stage takes the last node's record in a cycle in which the stage
is empty or its record is decided and leaves, unless both banks hold a closed
event. A record taken in one cycle is decided in the next. A primary record
that is to open a window while the bank it needs still holds a closed event
stays in the stage until that bank is free.

A window closed by a record closes in the cycle in which that record is
decided. The timeout closes a window in the first cycle in which
``ts_now - t`` has reached ``WINDOW + TOP_RELEASE_LAG + TOP_HOLDOFF + 16``
while the decision stage, the node output registers, the input and skid
registers are empty and every ``rec_valid`` is low. The header latency under
List output counts from this close cycle.

List output
~~~~~~~~~~~

Each event leaves as a header followed by its ``k`` records in slot order,
``k + 1`` consecutive words with ``m_axis_tlast`` on the last. While
``m_axis_tready`` stays high, no cycle inside an event has ``m_axis_tvalid``
low. From the cycle in which a window closes to the cycle in which its header
is on ``m_axis_tdata`` with ``m_axis_tvalid`` high takes at most 10 cycles when
the output is idle and ``m_axis_tready`` is high. For the first event after a
core reset it takes exactly 7 cycles.

============  =====  ========================================================
Header field  Bits   Meaning
============  =====  ========================================================
time          63:40  ``t``, adjusted time of the opening primary record
channel       39:35  channel of the opening primary record
count         34:30  ``k``, records in the event including the opening one
doublet       29     closed by a primary record later than ``t + GUARD``
overflow      28     some record was dropped for lack of a slot
dropped       27:20  records dropped from this event, saturating at 255
sequence      19:0   event number, 0 for the first event after reset, wraps
============  =====  ========================================================

The output FIFO holds 1,024 words. When it lacks room for a whole event, the
formatter waits, and the slots and the merge behind it stall.

Histograms and transit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the three secondary beams has a 256-bin histogram of 32-bit counts,
which saturate. Histogram ``i`` (0 to 2) serves the ``i``-th beam other than
``P`` in rising beam order. An update adds one to a bin in the cycle after it
reads it. Back-to-back updates of one bin each count. A bin that holds
2^32 - 1 keeps that count, and an update of it is still taken, not refused.

When the loop is enabled (``CTRL`` bit 8) and a histogram has taken an update
since its last scan, the loop scans it ``LOOP_INTERVAL`` cycles after that
update, or after the write that enabled the loop if that came later. Counting
the cycle of that update, or of the enabling write, as cycle 0, updates to
that histogram are taken up to cycle ``LOOP_INTERVAL + 1``, or later while
another histogram is being scanned. From the next cycle until the scan's last
clear they are refused and counted in ``HIST_REFUSED_COUNT``. Clearing the
enable restarts the count. A new ``LOOP_INTERVAL`` applies at once, to a count
that is running as well. Only one histogram is scanned at a time, the others
waiting their turn in rising order after the one scanned last. A scan reads
and clears all 256 bins, starting one cycle after the write of the last update
that was taken. The scan finds the peak: the bin with the highest count, the
lowest bin on ties.
``PEAK[i]`` records its bin and count after every scan, the clear-only scan
after a wait included.

If the peak count is at least ``LOOP_MIN_COUNT`` and the beam is not waiting
after a rewrite, the loop rewrites that beam's transit offset to
``offset - clamp(peak_bin - LOOP_TARGET, -LOOP_STEP, +LOOP_STEP)``, saturating
at 0 and 65,535, and increments ``LOOP_REWRITES``. A beam that was rewritten
waits ``TOP_RELEASE_LAG + new offset + WINDOW`` cycles, and the first scan that
ends after that wait only clears its histogram. An idle beam never reaches the
minimum count, so its offset stays put. A rewrite whose value a host write
overrides still increments ``LOOP_REWRITES``, and its wait counts the loop's
value as the new offset.

After every core reset with ``mbist_mode`` low and after ``CTRL.primary``
changes, a clear-only pass writes zero to every bin of all three histograms.
Updates that arrive during it are refused and counted. The pass cancels a
scan that the loop has not yet started, and ``PEAK[i]`` of that histogram then
keeps its value.

Control registers
~~~~~~~~~~~~~~~~~

AXI4-Lite carries one transaction at a time. A write waits until both
``s_axil_awvalid`` and ``s_axil_wvalid`` are high, and is accepted in the
``axil_clk`` cycle in which ``s_axil_awready`` and ``s_axil_wready`` are high
together. It is answered on B. A read is answered on R. The idle slave picks
one waiting request at an ``axil_clk`` edge and takes it at the next edge. A
write that waits at the picking edge goes before a read, refused or not.
Addresses are byte addresses of 32-bit words, and the low two bits are
ignored.

Registers are written only as whole words. A write whose ``s_axil_wstrb`` is
not 0xF in the cycle in which it is accepted is refused at every address (top
registers, counters, unused addresses, partition registers and addresses from
0x800 up). A refused write changes no register, clears no counter, raises no
``cfg_req`` towards a partition and is answered SLVERR on B. The strobe, data
and address presented after the accepting cycle change nothing.

The refusal is decided on the ``axil_clk`` side in the accepting cycle. The
request that it hands to the ``clk`` side carries an address from 0x800 up,
which the ``clk`` side answers with SLVERR and no write, in the payload
registers that have no reset. A refused write therefore never reaches the
``clk`` side as a write, whichever reset asserts while it is in flight. A
strobe that is unknown in the accepting cycle is an error of the bus master,
and the testbench stops on it.

============  ======================  =====  ===========  ============================================
Address       Name                    Bits   Reset        Function
============  ======================  =====  ===========  ============================================
0x000         ``ID``                  31:0   0x50455642   read only
0x004         ``CTRL``                1:0    0            primary beam ``P``
                                      8      0            loop enable
0x008         ``WINDOW``              7:0    64           window length ``W``, 1 to 255
0x00C         ``GUARD``               7:0    4            guard ``G``
0x010         ``TOP_HOLDOFF``         11:0   16           top merge hold-off
0x014         ``TOP_RELEASE_LAG``     15:0   64           must equal the partitions' ``RELEASE_LAG``
0x018         ``LOOP_TARGET``         7:0    16           target bin
0x01C         ``LOOP_MIN_COUNT``      31:0   32           minimum peak count for a rewrite
0x020         ``LOOP_STEP``           15:0   4            largest change of an offset
0x024         ``LOOP_INTERVAL``       23:0   65536        cycles to a scan, see the loop rules
0x030-0x03C   ``TRANSIT_OFFSET[b]``   15:0   0            beam ``b``; a write loads the partition
0x040         ``STATUS``              10:0   0            read only, output FIFO fill level
                                      16                  read only, a window is open
                                      17                  read only, a clear pass or scan runs
                                      24                  read only, ``mbist_done``
                                      25                  read only, ``mbist_fail``
0x050         ``EVENT_COUNT``         31:0   0            events written to the output FIFO
0x054         ``DOUBLET_COUNT``       31:0   0            doublets, a write clears
0x058         ``DROPPED_COUNT``       31:0   0            records dropped for lack of a slot
0x05C         ``UNMATCHED_COUNT``     31:0   0            secondary or late records with no window
0x060         ``TOP_LATE_COUNT``      31:0   0            late records at the top merge
0x064         ``HIST_REFUSED_COUNT``  31:0   0            histogram updates refused
0x068         ``LOOP_REWRITES``       31:0   0            transit offsets rewritten by the loop
0x070-0x078   ``PEAK[i]``             7:0    0            read only, bin of histogram ``i``'s last peak
                                      31:8   0            its count, saturating
0x400-0x7FC   partition registers                               beam ``addr[9:8]``, word ``addr[7:2]``
============  ======================  =====  ===========  ============================================

Bits outside the fields read as zero, and writes to them are ignored. The
fill level in ``STATUS`` counts the words written to the output FIFO and not
yet taken on the list output, the one on ``m_axis_tdata`` included, and is at
most 1,024.

Counters wrap, and a write to one clears it. A clearing write wins over an
increment in the same cycle, and that increment is lost. Reads of unused
addresses below
0x400 return zero with OKAY, and writes there do nothing. Addresses from 0x800
up answer SLVERR. A partition access is answered when the partition's
``cfg_ack`` comes back. The loop forms a rewrite of beam ``b`` from the offset that
``TRANSIT_OFFSET[b]`` holds in the cycle in which it rewrites, so a host write
in an earlier cycle is the offset that it starts from. A host write in that
cycle wins, and the loop's value is lost.

Resets
~~~~~~

``rst_n`` and ``axil_rst_n`` may change at any time. Each passes through a
synchronizer on its own clock, so the logic behind it enters reset just after
the second rising edge of that clock at which the pin is low, and leaves it
just after the second edge at which the pin is high. The edges between are the
edges *in reset*. ``rst_n`` must be low for at least 4 ``clk`` cycles, and
``axil_rst_n`` for at least 2 ``axil_clk`` cycles.

The partitions take the core reset from the top's synchronizer, which runs on
``clk`` ahead of the root clock gates, so each partition is in reset at the
top's edges in reset, whether its clock was stopped or running before.
At a partition's own ``rst_n`` pin the reset falls and rises just after ``clk``
edges, the partition's registers take their reset values as it falls, and the
edges at which it is low are the partition's edges in reset. A record offered
at an edge in reset waits at its port and is taken after the reset.

=================  =====================================================================
Reset              Outcome
=================  =====================================================================
``rst_n``          Every ``clk`` register returns to its reset value. Records in the
                   partitions, the merge, the slots and the output FIFO are lost, and
                   ``m_axis_tvalid``, ``det_ready`` and every ``rec_valid`` stay low
                   until it ends. ``s_axil_awready`` and ``s_axil_arready`` fall at
                   the first ``axil_clk`` edge in the core reset and stay low. A
                   request taken at or before that edge and not yet answered is
                   answered once, with SLVERR, and a read so answered returns zero.
                   The AXI4-Lite side keeps running, and its outputs change only at
                   ``axil_clk`` edges. With ``mbist_mode`` low a clear-only
                   histogram pass follows.
``axil_rst_n``     The AXI4-Lite slave is idle with every valid and ready low while in
                   reset. The ``clk`` side finishes a request that it had already taken and
                   discards the answer, so the answer never completes a later request.
                   A full-strobe write caught by the reset may or may not take effect,
                   and a refused write never does. Records keep flowing.
both               Both of the above.
=================  =====================================================================

SRAMs
~~~~~

Each partition keeps its FIFO in two single-port macros
(``RM_IHPSG13_1P_512x64_c2_bm_bist``), and the top keeps its output FIFO in two
more. Each histogram has a two-port macro (``RM_IHPSG13_2P_256x32_c2_bm_bist``),
read on port A and written on port B. The rules below hold at the macros' pins.
While a port's ``BIST_EN`` is high, its ``BIST_`` pins are the ones that count.

- A port is selected (``MEN`` high) only for the access that its cycle needs. A
  write has ``REN`` low, so no write-through read is made, and a read has
  ``WEN`` low.
- No port is selected at a ``clk`` edge in reset (section Resets), or at an
  edge at which ``rst_n`` is low with ``test_mode`` high. A reset that asserts in the middle of an
  event or a burst therefore writes no word.

Memory BIST
~~~~~~~~~~~

When ``mbist_mode`` is high as ``rst_n`` releases, every BIST controller runs a
march C- test over each of its SRAMs, one SRAM at a time. Each partition tests
its two banks, and the top its five SRAMs, so five SRAMs are active at once.
``mbist_done`` rises when all controllers have finished and stays high until the
next reset. ``mbist_fail`` is high when any controller found a fault.

The test time is fixed, as production test needs it. Counting the first
rising ``clk`` edge at which ``rst_n`` is sampled high as cycle 0,
``mbist_done`` is first sampled high at cycle 10,245 of a partition, whose
``rst_n`` comes from the top's synchronizer, and at cycle 17,927 of the top.
``mbist_mode`` may change only between two ``clk`` edges in reset (section
Resets), or while ``rst_n`` is low with ``test_mode`` high. While it is high,
``det_ready``, ``m_axis_tvalid`` and ``rec_valid`` stay low. A reset with
``mbist_mode`` low returns to normal operation.

Scan
~~~~

With ``test_mode`` high, ``scan_clk`` replaces ``clk`` and ``axil_clk`` and the
top's reset synchronizers pass their reset pins straight through, to the
partitions too. With ``scan_en``
also high, every flop shifts along its chain from ``scan_in`` to ``scan_out``.
No chain holds more than 500 flops.
