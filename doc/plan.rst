===================
sandgrouse-roi plan
===================

sandgrouse-roi is the region-of-interest readout hub of one pixel module of a
collider tracker with a two-stage trigger. Four sensor tiles stream every hit
over 33 Gb/s links. The hub stores each hit record by bunch crossing and
answers coarse triggers, which name a crossing and a mask of 32 geometric
groups, with the matching records. It is built in ASAP7 as the top
``roi_hub`` with the lane receive logic hardened once as the partition
``roi_lane`` and placed four times. What is seen at the ports and in the
registers is given in the interface specification; this document explains
how the hub does it, and derives its sizes and margins.

Levels and clocks
=================

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - clocks
   * - partition
     - ``roi_lane``
     - ``u_lane0`` .. ``u_lane3``
     - ``lane_clk``, ``core_clk``
   * - top
     - ``roi_hub``
     - one
     - ``core_clk``, ``lane0_clk`` .. ``lane3_clk`` (at the partitions),
       ``ring_clk``

.. list-table::
   :header-rows: 1

   * - SDC clock
     - mode
     - period
     - setup / hold uncertainty
     - source
   * - ``core_clk``
     - func
     - 998 ps
     - 30 / 8 ps
     - chip PLL, top pin at the centre of the top edge
   * - ``lane_clk`` (``lane0_clk`` .. ``lane3_clk`` at the top)
     - func
     - 1,996 ps
     - 60 / 8 ps
     - PHY recovery, pin under each partition
   * - ``ring_clk``
     - func
     - 10 ns
     - 200 / 8 ps
     - ring, pin on the left short edge
   * - ``test_clk``
     - shift
     - 10 ns
     - 200 / 8 ps
     - one SDC clock on every clock port

Every clock is asynchronous to every other in func mode. In shift mode the
chip's clock controller drives the test clock into every clock port,
``scan_en`` is 1, and all registers form one domain at 100 MHz. Timing is
signed off at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with
5% derates on cells and nets and 10% on the SRAMs, whose views are typical
only.

Data flow and rates
===================

A lane delivers one 66-bit block per 1,996 ps, which is 33.07 Gb/s. A bunch
crossing lasts 25 core cycles (24.95 ns, so ``core_clk`` is 25 times the
40.08 MHz crossing rate), which is 12.5 lane cycles. A lane frame spends two
blocks on its start and end, so at line rate a lane sends 10.5 data blocks,
21 records, per crossing. The four lanes together send 84 records per
crossing, 3.36 records per core cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - capacity
     - load at line rate
   * - lane receive
     - 2 records per lane cycle
     - 1.68 per lane cycle
   * - deskew and release, per lane
     - 2 items per core cycle
     - 0.92 items per core cycle
   * - crossbar
     - 4 records per core cycle
     - 3.36 (84%)
   * - one bank
     - 1 write per core cycle
     - 0.42
   * - readout
     - 1 block per 2 core cycles
     - set by the trigger rate

Each lane can pass two items per cycle, so a lane that has fallen behind can
catch up, and the crossbar takes up to two records from one lane. A crossing
therefore takes about a quarter of its records in cycles, not as many cycles
as its busiest lane has records. At line rate the crossbar has 16% headroom.

A bank takes 10.5 records per crossing, so its 256 entries hold about 24
crossings at line rate. The index holds 128 crossings, which matches an
average occupancy near a fifth of line rate.

Lane partition
==============

On ``lane_clk`` the partition aligns the stream (132-to-66 barrel aligner with
the lock and slip rules of the interface specification), descrambles the
payload, checks the frame CRC 64 bits per cycle, and unpacks records as they
arrive. The end item of each frame carries the CRC result.

The elastic buffer is a dual-clock FIFO of 8 entries, one entry per lane cycle
holding up to two items, with Gray-coded write and read pointers crossing
through two-stage synchronizers. On ``core_clk`` the read side splits each
entry into items and writes up to two items per core cycle into the deskew
buffer of ``DESKEW_DEPTH`` items. The deskew buffer sends up to two head items
per cycle to the top under credit flow control. The partition holds 16
credits, one for each entry of the top's release FIFO.

Each deskew entry holds one item, which is about one core cycle of a lane's
data at line rate (0.92 items per cycle), so each entry below the drop level
adds about 1 ns to the lane-to-lane offset that the hub tolerates. The plan
allowed 16 to 48 entries and asked for the depth that brings the partition
nearest its estimate of 22,000 cells. The first synthesis gave 11,747 cells
at 16 entries, 15,593 at 32 and 19,880 at 48, so we chose 48 entries. The
drop level lies 16 entries below the depth, so the hub tolerates at least
32 ns. The release FIFO's 16 items add to that at lower item rates. At 18
records a crossing a lane about 40 ns late is kept, less where a
crossing's records crowd one bank or reads take the banks, and one 48 ns
late is not. This falls short of the 48 ns that 1 ns per entry would give
at this depth, because 16 entries are the reserve.

Drop level
----------

The merge drops a late or stopped lane on the full flags of the other lanes'
deskew buffers. While the drop is pending, the lanes in step go on receiving
behind full release FIFOs. Each deskew buffer must take all that arrives
until the merge draws on it again, or its elastic buffer overflows and cuts a
frame. The buffer therefore raises its flag at a drop level below its depth,
and the merge waits at most 8 cycles of full flags, whatever ``merge_wait``
says. The reserve above the drop level covers that wait and the latency
around it.

A lane delivers at most two items per lane cycle, one item per core cycle.
The partition loads its flag register in the same edge as the count that
reaches the drop level. From that edge the buffer takes items for these
cycles before its count can fall:

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - the flag into the top's input register
     - 1
   * - the merge's wait, including the cycle that drops the lane
     - 8
   * - close of the crossing and open of the next, on the registered drop
     - 1
   * - first grant of the lane in step, which pops an item
     - 1
   * - the credit through the top's credit register, the partition's credit
       register and its credit count, then the first send
     - 3
   * - total
     - 14

Fourteen cycles bring at most 14 items. A pair of items can pass the level
together, which adds one, and one more covers a first grant that waits a
cycle for the crossbar. The reserve is thus 16 items, and the drop level 32.
A grant that waits longer, behind the crossbar's rotation or a full bank
queue, adds one item a cycle to the elastic buffer instead. At the drop level
that buffer holds the one or two entries in flight across its synchronizers,
and it has room for six more, 12 items. The reserve and the cap go together:
a wait of 8 cycles is the most that 16 items cover, so a larger
``merge_wait`` cannot overrun the reserve. The count before a dropped lane
rejoins has no such cap and waits for the whole ``merge_wait``.

The reserve is spent across crossings as well as within one wait. A lane
that trails by a little more than the others can hold waits for it in every
crossing that are each shorter than ``merge_wait``, and a lane that is
dropped and rejoins starts a new wait each time. Both kept the lanes in step
at their drop level for thousands of cycles until an elastic buffer
overflowed. The merge therefore counts the full cycles of its waits for a
lane over all of the lane's crossings, and restarts the count only in a
cycle in which it does not wait for the lane and no other lane is full. A
dropped lane rejoins ``merge_wait`` cycles after its drop, and only in a
cycle in which no other lane is full, so each wait for it begins with the
others below their drop level. It need not be empty first, because a lane at
line rate may never be. The table above holds for one late lane: its
counted cycles since the others were last below their drop level never
exceed the cap. The counts are kept per lane, so several late lanes whose
waits do not overlap could together spend up to 7 cycles each and one more
before a drop, 22 cycles for three lanes, which the reserve and the elastic
buffer do not cover. No traffic of the bench or of the review reaches that
case, and it is listed in the review table.

Cut frames
----------

A frame that is cut (a start block inside a frame, a bad block inside a frame,
loss of lock, an elastic overflow, a lane reset) must still reach the top as a
closed frame with an error flag, or its records would be taken for the next
crossing's. The lane side discards everything up to the next start block after
a cut. The core side tracks whether a start item has passed without its end;
when a start item arrives with a frame open, it inserts an end item with the
cut flag ahead of it. One rule thus covers every cause of a cut, including a
lane reset, which clears the lane side's own record of the open frame.

Elastic buffer and resets
-------------------------

One side's reset never clears a pointer, because a Gray pointer that jumps
from 0111 to 0000 changes three bits at once and can be captured half-way. The
side in reset holds its pointer. While either side is in reset the core side
copies the synchronized write pointer into its read pointer, so the buffer is
empty when both sides run again. Each side sees the other's reset as a level
through a synchronizer. The four synchronizers (both pointers and both reset
levels) have no reset, so that they keep tracking the other side through a
reset of their own side. The core reset level is stretched so that a one-cycle
core reset is seen by the slower lane clock, and the lane side therefore still
sees a core reset for about 12 ns after the core side has left it.

The write pointer is cleared only while the lane side is in reset and sees the
core reset, and only while the core side copies it, so a pointer captured
half-way is overwritten by the next copy and never read. Because the pointer
and the lane reset level reach the core side through separate synchronizers
that can resolve a cycle apart, the level is sent ahead of the clear and held
after it. It rises one lane cycle after the lane reset does and falls two lane
cycles after the reset ends, and the lane side clears the pointer only once
its reset has lasted three lane cycles. The core side therefore follows from
at least two lane cycles before a clear until two lane cycles after it. A lane
reset of fewer than three lane cycles clears nothing, and the read pointer is
cleared by copying the cleared write pointer.

Top
===

Release and crossbar
--------------------

Each lane's items land in a release FIFO of 16 items at the centre of the top
band. The depth covers the credit round trip: an item leaves the partition's
output register, crosses the band to the top's input register, is written, is
popped, and its credit crosses back through two registers, about six cycles at
two items per cycle, 12 items.

The release merge releases crossings in order. It releases the oldest
crossing held by any participating lane; lanes whose head holds a later
crossing wait. A lane that shows the start of a later crossing at its head has
finished the current one. When every participating lane has finished, the
crossing closes and its index entry is written. The start window, seeding,
re-seeding, joining and dropping rules are given in the interface
specification, section "Lane participation and release".

The seed is compared in one cycle and taken in the next, on the lanes that
showed their starts in the compare. A lane that is dropped or starts to take
part in between does not hold the seed back. With a ``merge_wait`` of 0 or 1
a lane that is dropped for holding up the seed rejoins after one empty cycle
and is dropped again in the next, so the set of participating lanes may never
stay the same over two cycles.

A joining lane that has shown a start at or before the last closed crossing
is marked as trailing, and the merge waits for it from the next cycle. The
mark is registered beside the lane state, so the close and open logic sees
one flop per lane in place of the decode of the joining state. A joining lane
can be dropped while it discards, because its items arrive about as fast as
the merge takes them and its head may not empty before the reserve runs out.
A lane that has joined is dropped only in a cycle in which its release FIFO
holds at most one item and the crossbar refused none of its records in the
cycle before. That tells a lane that is behind from one whose records wait
for a bank. A lane 60 ns behind the others at 14 records a crossing shows the
records that have just arrived at its head in almost every cycle of the wait,
so an empty head would keep it in while the lanes in step overrun their
reserve. A lane in step whose records wait for a bank holds its backlog behind
them, or had one refused, and is kept. The refusal is registered from the
crossbar's grant, so it adds nothing to the release loop. Every full lane counts
toward a drop, also one whose own records wait for a bank. Counting only the
lanes that have finished the open crossing would keep a lane within the
tolerated offset in while an overloaded bank holds the others, but a lane
whose records wait for a bank is often already above its drop level when it
finishes, and the wait for a lane 80 ns behind would then overrun its
reserve.

The crossbar grants up to four records per cycle, up to two from one lane and
up to two into one bank, with rotating lane priority, and only into free
entries of the bank's write queue. A grant assigns the bank address and
counts the record in that bank's count for the crossing, so the records of one
crossing are contiguous in every bank. A bank that is overloaded drops the
records granted to it instead (see "Bank load" below).

Banks and index
---------------

Each of the eight banks is a 256x64 SRAM with a write queue of four entries. A
bank entry holds the record, its lane and its 12-bit crossing. The single port
is shared: the queue writes in every cycle in which no read is granted, a read
is granted while the queue holds fewer than two records, and a read that has
waited four cycles wins. While a lane taking part is at its drop level a read
is granted only while the queue is empty or once it has waited sixteen cycles.
Each bank has one wait counter, which restarts at every granted read, so the
slots that wait on one bank are served one at a time. The crossbar grants only
into free queue entries, so a record is dropped at a bank only when the bank
is overloaded. A bank's count for a crossing saturates at 127.

The index is two 128x64 SRAMs addressed by the crossing modulo 128. Each word
holds, for four banks, an 8-bit start address and a 7-bit count; the four
spare bits hold the lanes' error flags (first macro) and absent flags (second
macro). A valid vector of 128 flops marks the written entries, and a lost
vector of 128 flops beside it marks the crossings of which a bank dropped
records. A crossing
becomes readable when its index entry is written and every bank queue has
written its last record to the SRAM.

A close sets the valid bit of its crossing and clears the bits of the
crossings between the last closed crossing and it. In the window that is at
most seven bits, but the first close after a re-seed can be anywhere. Its
distance from the last closed crossing is therefore registered at the close
with the two crossing numbers, and in the next cycle, the index write, the
range between them is decoded into the vector. When the distance is not 1 to
127 every other bit is cleared, because the index can no longer tell which of
the older entries belong to the crossings that a request would name. A core
reset clears the whole vector. A re-seed changes neither the vector nor the
newest closed and newest readable crossings.

Bank load
---------

A bank writes at most one record a cycle, and its queue keeps it writing. A
grant fills an entry in the next cycle, the entry is written at the earliest
in the cycle after, and the freed entry reaches the crossbar one cycle later,
so four entries cover the three-cycle loop. The merge opens the next crossing
in the cycle in which it closes one, and the new crossing's first grant
follows one cycle later, a gap that the queue also covers. In the bench, a
crossing with K records in one bank and R reads of that bank granted while it
was open took K + R cycles from its open to its close, within one cycle, with
no other cost per crossing. We measured K = 84 and 92 without reads, K = 84
with R = 14, and K = 24 to 28 with R = 4 to 9.

At line rate a lane sends 21 records in the 25 cycles of a crossing, so a
bank fed by one lane has four cycles a crossing to spare, and these are what
works off a backlog after a drop. Reads of that bank take them first. Each
read takes one port cycle, and since a read that has waited four cycles wins,
reads can take a fifth of the port. For example, when one lane sends 21 to
25 records a crossing into one bank right after a drop, another lane adds two
or three and the triggers read the bank 4 to 9 times a crossing, each of
these crossings takes 30 to 36 cycles. Without dropping, the backlog at the
drop level then grows instead of shrinking until the elastic buffer of a lane
in step overflows.

The hub therefore drops records at a bank that cannot keep up, rather than let
the lanes' buffers overflow, and while a lane taking part is at its drop level
a read waits up to sixteen cycles instead of four, so that reads take at most
one cycle in seventeen from a bank that is writing. It then also loses the
grant that a queue of fewer than two records gives it, because a bank fed at
one lane's line rate holds fewer than two records in most cycles, and reads
granted that way took about one port cycle in six from it. They are not held
off further, because the records that an overloaded bank drops leave its port
free for them. Each bank registers an overloaded flag from the three
conditions of the interface specification, section "Bank load". A lane that
has finished the open crossing and shows the start of the next, while every
unfinished lane had a record refused by the crossbar, for 8 cycles in a row,
tells that the crossing is holding the lanes back, and the deskew buffers'
full flags tell that the lanes are out of their reserve. The refusals keep a
crossing that waits for a late lane's records from counting, and the 8
cycles keep the short waits of ordinary traffic from counting: in the
workload the lanes are out of step, an early lane waits at its next start in
most crossings, and a bank with 22 or more records of a crossing dropped one
now and then when a single such cycle started the shedding. A write queue with at most one
free entry tells that this bank is the one holding them back. Shedding
waited for the full flags alone before, and a lane whose records avoid the
loaded bank then filled its buffer first: with three lanes putting 20 to 30
records each into one bank every fourth crossing, the fourth lane reached
its drop level only after 41 to 66 of the crossing's records were written,
and its elastic buffer overflowed within a few microseconds. The held-back
term is decoded from the merge's registers and registered beside the
drop-level term before the banks use it, so it adds nothing to the release
loop. The 21 records let a bank fed by one lane at line rate write its whole
crossing, whatever the reads and the crossbar's rotation cost it, and keep a
bank that only saw a short burst from dropping anything. While its flag is
set, the bank reports free entries to the crossbar and discards what is
granted to it, so the crossbar and the merge work as before and the release
loop keeps its timing. The crossbar registers the flag with each grant, so a
record is dropped or written as the flag stood when it was granted, never by a
flag that rose before its entry was filled. The dropped records advance
neither the bank's write address nor its count for the crossing, so the
written records stay contiguous. The bank sets a lost flag for the crossing,
the index keeps it in its lost vector, and the readout reports it in status
bit 2.

The flag holds until the next open. A flag that
followed the queue from cycle to cycle would let the bank write a record or
two between drops, and the bank would take the rest of a hot crossing at
about 1.5 records a cycle instead of two. The held flag takes a crossing of
135 records in one bank (32, 31 or 32, 40 and 32 from the four lanes) in about
21 + (135 - 21) / 2 = 78 cycles, which leaves the lanes time to catch up on
light crossings after it, at the price of more records lost from the
crossings that overload a bank.

The crossbar takes at most two records a cycle for one bank, so a crossing
with K records in its busiest bank takes about 21 + (K - 21) / 2 cycles once
the next crossing waits, plus its reads of that bank, 25 cycles at K = 29 without reads.
With three lanes sending 21 records each into a bank of its own, the
crossbar's rotation alone stretches the 21 grants of a bank over up to 24
cycles, so the threshold counts records and not cycles. Heavier crossings are absorbed by the deskew
and elastic buffers only as long as lighter ones follow, and a sustained load
such as two lanes at line rate into one bank still cuts a frame. Lifting the
limit for an overloaded bank would lengthen the crossbar's allocation, which
is on the release loop with about 5 ps of setup slack.

Requests and readout
--------------------

A trigger takes one of four request slots. A slot compares its crossing with
the newest readable crossing, reads the index entry, checks the age again
against the newest closed crossing, and then reads the crossing's entries in
the eight banks, starting at a different bank from the other slots. The bank
read, the 5-to-32 group decode and the mask test share one cycle at the bank.
Matched records go to the slot's quarter of the 256x64 output queue, which is
written in odd cycles and read in even cycles. The framer sends frames in
trigger order, one block every second cycle.

.. list-table:: Trigger latency budget (core cycles)
   :header-rows: 1

   * - step
     - cycle
   * - trigger in the input register
     - 0
   * - slot allocated, age compared
     - 1 to 2
   * - index read, data registered
     - 3 to 4
   * - header block built, scrambled, registered at ``ro_block``
     - 5 to 8
   * - first bank read with mask test, returned to the slot
     - 5 to 7
   * - output queue write and read (alternate cycles)
     - 8 to 10
   * - first data block at ``ro_block``
     - 11 to 12

The requirement's 14 cycles bind the header block, which leaves by cycle 8.
The rows of the first data block assume that the first entry read matches the
mask and that no bank write is waiting. Each entry read before the first match
adds a cycle, and a read can wait up to four cycles behind the bank's write
queue (sixteen while a lane taking part is at its drop level), so the first
data block has no fixed bound. With neither, the budget leaves two cycles of
the 14, one of which can be taken by the phase of ``ro_valid``.

Configuration ring
------------------

The ring node on ``ring_clk`` holds each 56-bit frame whole before it acts on
it, so the latency through the block is fixed at one frame plus its input and
output registers. Configuration reaches the core and lane domains as held
data behind a synchronized toggle, and status returns through a two-phase
handshake. A receiving side ignores the toggle while the ring is in reset and
loads the held data in its first cycle after its own reset or the ring's, so
its copy never depends on the toggle's history.
A sending side changes its held status word only on the ring's acknowledge,
so that no capture sees it change. Its toggle and the synchronizer of the
acknowledge are cleared only by the ring's reset, so the handshake runs on
through the domain's own reset and never takes the domain's reset for an
acknowledge. While the domain is in reset the word it sends is 0, which
reaches the ring within one round trip of the handshake (about 30 ns).

Reset of one domain alone
=========================

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what the rest of the hub sees
   * - lane N
     - the lane side of partition N: aligner, lock, descrambler, parser,
       lane counters; the lane's configuration copy is reloaded afterwards
     - lane N stops taking part at once; the crossing in progress flags it
       absent, or in error if it had sent part of it; its items in the
       elastic, deskew and release buffers are discarded; after the reset it
       locks again and joins at its first start item after the last closed
       crossing
   * - core
     - every ``core_clk`` register: the partitions' core sides, release,
       index valid vector, write queues, request slots, framer, statistics,
       trigger numbering; the core configuration copy is reloaded afterwards
     - the lanes keep running; their elastic buffers are emptied by the
       pointer rule; the first close afterwards is seeded from the oldest
       start item offered; triggers are ignored during the reset
   * - ring
     - the ring node, the held configuration (back to reset values) and the
       status copies
     - the core and lanes load the reset values in their first cycle after
       the ring's reset; traffic and counters go on

Planned size
============

The plan first estimated 22,000 cells for a partition and 18,000 of the
top's own, beside the partitions and the macros, and the specification's
limits plan twice as many, 44,000 and 36,000 cells. The partition stayed near
its estimate, with 19,880 cells at ``DESKEW_DEPTH`` 48 (R01). The top did
not. The synthesized netlist that R13's sign-off run read has 50,971 cells,
46,799 of them with buffers and ties aside, which is 2.6 times the estimate.
The planned size of the top is therefore corrected to about 51,000 cells,
and 18,000 remains its first estimate. The top has been neither padded nor
cut towards either figure. The specification's size check allows 1.5 times
its planned 36,000 cells with buffers and ties aside, which is 54,000, so
the top has about 7,200 cells to spare.

The estimate left out the storage (R02). The top holds 8,989 flops, and the
kit's flops give only an inverted output, so 3,399 of the 4,147 inverters in
R15's netlist (below) sit on a flop output. A register that holds its value
costs a flop and a feedback multiplexer unless its clock is gated, which the
187 clock gates do for 6,441 flops (see Clock gates). Most of the other cells
of a storage unit are the write selection and the read multiplexers around
its stored bits.

The table below counts the cells of the build's synthesized netlist, which is
R15's. It has 51,353 cells, 382 more than R13's, because synthesis now keeps
the RTL's state encodings (``-nofsm``). Flops and clock gates are counted by their
hierarchical names. The netlist is flat, so the other cells carry no unit,
and each is counted with the unit of the nearest flop, clock gate, macro or
output port that it drives. Logic between two units thus counts with the one
that it feeds, so the split between neighbouring units is approximate, while
the total and the flop counts are exact.

.. list-table:: Cells of the top by unit (R15's synthesized netlist)
   :header-rows: 1

   * - unit
     - flops
     - clock gates
     - other cells
     - all
   * - bank write queues and read captures (8)
     - 2,520
     - 48
     - 14,188
     - 16,756
   * - release FIFOs (4)
     - 2,344
     - 56
     - 9,764
     - 12,164
   * - output queue and its record buffers
     - 624
     - 16
     - 3,588
     - 4,228
   * - request slots (4)
     - 808
     - 40
     - 3,050
     - 3,898
   * - release merge
     - 336
     - 0
     - 2,805
     - 3,141
   * - index
     - 452
     - 3
     - 2,383
     - 2,838
   * - ring node, ring registers, configuration and status copies
     - 792
     - 11
     - 1,833
     - 2,636
   * - framer
     - 121
     - 1
     - 1,235
     - 1,357
   * - crossbar
     - 278
     - 0
     - 946
     - 1,224
   * - bank read ports
     - 88
     - 0
     - 1,130
     - 1,218
   * - statistics
     - 210
     - 12
     - 584
     - 806
   * - store input registers, credits and counter taps
     - 316
     - 0
     - 372
     - 688
   * - trigger input, index arbiter and readout control
     - 82
     - 0
     - 193
     - 275
   * - core reset, port buffers, inverters at the partition pins
     - 18
     - 0
     - 106
     - 124
   * - top
     - 8,989
     - 187
     - 42,177
     - 51,353

The five units that are mostly storage (the bank queues, the release FIFOs,
the output queue, the request slots and the ring and status copies) take
39,682 cells, 77% of the top, with 7,088 of its flops. A release FIFO, for
example, holds 586 flops and comes to 3,041 cells, about five cells for every
stored bit. The other units come to 11,671 cells together, well inside the
estimate, so the difference lies in the storage. Of the 51,353 cells, 4,203
are buffers from synthesis. R13's finished layout counts 63,288 cells, with
the buffers of repair, hold fixing and the clock tree.

The larger top does not change the outline. Its scan netlist covers
7,330.6 um^2 (R15's floorplan), 0.143 um^2 a cell against the 0.13 um^2
that the partition's outline assumes, and fills 20.9% of the core that the
partitions and macros leave free. The strip and the logic band set the die,
not the cell count.

Floorplan
=========

Partition
---------

The partition's size follows from its placed cell area at 58% utilization.
At the estimate of 22,000 cells and 0.13 um^2 per placed cell, that is
2,860 um^2 of cells in a core of 4,930 um^2, drawn about 138 x 37 um (137 rows
of 0.27 um). The outline is recomputed from each synthesis (see the run
records). Lane pins are on the bottom edge with ``lane_clk`` at its centre;
``core_clk``, the deskew port, configuration, status and scan pins are on the
top edge near the centre. The partition routes on M1 to M5, with M1 and M2
rails and M5 straps that are its supply pins.

Top
---

The die is a strip about six times longer than tall, between two neighbours.
The four partitions sit along the bottom edge, each over its PHY, about 3 um
above the edge so that the top's buffers for that lane's ports fit in the rows
below. They are separated by channels of 8 um (10 um at most). Four
partitions of 138 um and three channels give 576 um, so the die is about
600 um wide.

The eleven macros stand in one row along the top edge. A 256x64 macro is
16.72 x 42.0 um and a 128x64 macro 16.72 x 21.6 um, both with all signal pins
on one edge on M4. The output queue and both index macros sit at the centre
beside a gap under the trigger, readout and ``core_clk`` pins. Banks 0 to 3
are to the left and banks 4 to 7 to the right, each turned so that its pins
face the centre, with a logic channel of about 10 um on the pin side. Between
the macro row and the partitions lies a logic band of about 18 um. The die is
then about 3 + 37 + 18 + 42 um, about 100 um tall. The top came out 2.6 times
its estimate, and the buses that run along the strip then needed more
horizontal tracks than 18 um give, because over the partitions and the macros
only M6 runs horizontally for the top. The top is therefore built with a band
of 30 um and a die of about 594 x 113 um, while the partition keeps the outline
derived here.

The release loop (the merge's pop, every lane's release FIFO heads and the
crossbar's grant) closes in one cycle, so its registers should sit together
at the centre of the band. The placer does not keep them there: it pulls
each FIFO towards its own partition's deskew pins, because most of the
FIFO's nets go there, and in release 1.4's placements lane 0's FIFO heads
ended about 330 um from the merge. Holding the loop's registers in a box at
the centre mends the placement (the placed top went from -116.8 to -32.2 ps
in R46), but the heads then take their store's two read ports and the
arriving items across the band, 136 bits a lane, and with the clock tree
the global route overflows (R18, R46). The top therefore places the loop
freely, and the loop is the open timing problem of the top.

The top routes on M1 to M7. Its M6 and M7 grid covers the partitions and the
macros, M7 straps are the block's supply pins, and M5 straps over each macro
reach its M4 supply pins.

Clock plan
==========

``core_clk`` enters at the centre of the top edge and must reach four
partitions and eleven macros within 600 ps of insertion delay and 100 ps of
skew across both levels. We budget 400 ps of insertion with derates, 200 ps
from the top pin to a partition pin and 200 ps inside a partition, which
leaves 200 ps for the 5% late derate and the SRAM leaves. The 100 ps of skew is
shared as follows.

.. list-table::
   :header-rows: 1

   * - share
     - ps
     - reason
   * - derates on unshared branches
     - 40
     - 5% of about 400 ps of unshared path on each side
   * - inside a partition
     - 25
     - one balanced tree of about 5,000 um^2
   * - among the top's leaves
     - 20
     - leaves along 600 um of trunk
   * - between the levels
     - 15
     - the top's leaves are balanced to the partitions' latency

The tree is a balanced trunk on M6 and M7 along the strip with taps at each
partition's ``core_clk`` pin and at each macro group. The SRAM clock pins are
hung on the register tree after it is built, on ``BUFx12f`` or larger leaves
balanced again with that load, because a separate macro tree clocks the SRAMs
well before the registers. Each lane clock has its own tree inside its
partition, within 350 ps of the pin and 80 ps of skew.

The flow builds it as follows. The top's clock gates are first sized from
the wrapper's ``ICGx1`` (RVT) to ``ICGx4`` (LVT), which takes about 20 ps
off each gated branch. Each gate is then split by location: its registers
are halved along the longer side until a cluster holds at most 16 of them
within 20 um of half perimeter, and a copy of the gate placed at the
cluster's centre drives it directly. Without the split the tree builder put
two or three buffer levels under each gate, and a gate of 34 to 213
registers clocked them 80 to 130 ps after its own clock pin (R15). The
tree builder then makes a plain balanced tree from the ``core_clk`` and
``ring_clk`` pins to the registers and gates, without insertion delay,
because with it the tool counts the gates as macros and strings delay
buffers into the trunk. The SRAM clock pins are off the net while the tree
is built, and each then gets a ``BUFx12f`` leaf of its own beside its pin,
fed from the input net of the nearest ungated leaf.

A gated register still comes out about 40 to 60 ps after an ungated one,
because the gate itself and its wire add to the path. Every group of
registers on one leaf net that arrives before the median of the gated
registers therefore gets a ``BUFx4`` in front of it, round by round, until
it lies within 15 ps of that median. A gate that drives its registers
directly is delayed on its own clock pin, which also leaves its enable more
time. Gated groups that come out later stay as they are. Lifting their
gates up the tree would bring them in, but it clocked the bank entry gates
240 ps ahead of the crossbar registers that drive their enables, and that
enable path is the longest in the top. Each partition's ``core_clk`` pin
then gets a tap, a ``BUFx12f`` beside the pin fed from the trunk net that
arrives about the partition's own insertion delay (115.5 ps, carried in
its Liberty views as clock tree path arcs) and 30 ps ahead of the median.

On the R15 placement the split gives 1,042 gate copies, the balancing
target is 356.1 ps, and the top's registers lie between 340.7 and 407.1 ps
(R15 without the split: 372.6 to 522.8 ps). The project's clock report
reads 114.8 ps of skew across both levels with 407.1 ps of insertion on the
placement estimate (R17), against 100 ps and 600 ps. Earlier trees read
157.4 ps (R12) on the placement estimate, and 222.3 ps of skew with
537.2 ps of insertion on the routed and extracted top (R13), where the
global routes made the trunk slower and uneven.

The groups are balanced again on the global routes and, in the ECO, on
the routed and extracted top. The 5% derates put about 45 ps between a
register's late and early arrival, so the late arrivals must end within
about 55 ps of the earliest register's late arrival. The earliest
registers launch the release loop's critical paths, the longest in the
top, and keep their clock. The ECO therefore trims the late side last:
every clock gate or buffer that drives a pin arriving more than 95 ps
after the earliest early arrival takes its SLVT cell of the same
footprint, or the buffer above it does, which takes 5 to 8 ps off its
branch. A partition counts there with its registers' own late arrival
after its pin (146.8 ps). In release run R41 the trim changed 25 drivers,
and the project's clock report reads 97.9 ps of skew across both levels
with 378.8 ps of insertion on sign-off's parasitics.

The eight Gray pointer buses (two in each partition) are bounded by
``set_max_delay`` of 600 ps with the hold check cut, and the project's clock
report measures their bit-to-bit spread against 200 ps.

Power
=====

The static IR-drop limit of 2% of the supply is shared as 0.5% inside a
partition and 1.5% in the top, because the drops of the two levels add. The
macros are counted at 3 mW for each 256x64 macro and 2 mW for each 128x64
macro, 31 mW in all.

Scan
====

Every register is a scan flop (``SDFHx1``, whose ``QN`` output inverts the
chain). Chains never cross a clock domain, so they need no lockup latches:
each partition has one ``lane_clk`` chain and one ``core_clk`` chain, and the
top has four ``core_clk`` chains and one ``ring_clk`` chain, 13 in all. No
chain ends on a synchronizer's first stage. Clock gates are ``ICGx1`` cells
behind ``roi_clock_gate`` (sized to ``ICGx4`` in the top's clock tree
stage), with the test enable tied to ``scan_en``.

Clock gates
===========

The kit has no flop with an enable, so a register that holds its value costs
a flop and a feedback multiplexer. The top gates the clocks of its register
arrays that load as a group instead: each write-queue entry and the read
capture of every bank, each storage entry of the release FIFOs, the index's
valid vector and responses, the fields of each request slot, the record
buffers, and the status and configuration copies, 187 gates over 6,441
flops. Registers that load in most cycles stay on the free clock. Each gate
is an ``ICGx1`` cell behind ``roi_clock_gate`` with its test enable on
``scan_en``, so every register is clocked in shift mode. This took the top
from about 57,000 to 46,600 logic cells. The partition has no clock gates.
