===========================
sandgrouse-roi interface
===========================

The hub ``roi_hub`` takes four 64b/66b hit streams, one from each sensor tile,
stores every hit record by bunch crossing and answers coarse triggers with the
matching records, framed in 64b/66b. This document gives what is seen at the
ports and in the ring registers, fully enough to build a testbench from. The
plan (``doc/plan.rst``) explains how the hub is built.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - ``core_clk``
     - 1.002 GHz (998 ps)
     - chip PLL
   * - ``lane0_clk`` .. ``lane3_clk``
     - 501 MHz (1,996 ps)
     - recovered by each PHY, asynchronous to every other clock
   * - ``ring_clk``
     - 100 MHz (10 ns)
     - asynchronous

Every domain has its own active-low reset input (``core_rst_n``,
``lane0_rst_n`` .. ``lane3_rst_n``, ``ring_rst_n``). Each is synchronized
inside the hub and acts synchronously. A reset must be held for at least four
cycles of the slowest clock that it meets (in practice 40 ns, four ring
cycles). After the input rises, the domain leaves reset within four of its own
cycles.

No port accepts a transfer while the logic behind it is in reset: lane blocks
are ignored while their lane is in reset, triggers while the core is in reset,
and ring frames while the ring is in reset.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``laneN_clk``
     - in
     - 1
     -
     - recovered clock of lane N (N = 0..3)
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - reset of lane N's receive logic, low active
   * - ``laneN_block``
     - in
     - 66
     - ``laneN_clk``
     - 66 bits of the serial stream each cycle, bit 0 first on the wire
   * - ``trg_valid``
     - in
     - 1
     - ``core_clk``
     - trigger request
   * - ``trg_bx``
     - in
     - 12
     - ``core_clk``
     - crossing of the trigger
   * - ``trg_mask``
     - in
     - 32
     - ``core_clk``
     - one bit for each geometric group (bit g for group g)
   * - ``ro_valid``
     - out
     - 1
     - ``core_clk``
     - a readout block is on ``ro_block``
   * - ``ro_block``
     - out
     - 66
     - ``core_clk``
     - readout block, aligned, bit 0 first on the wire
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, low active
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 1, 1
     - ``ring_clk``
     - ring input from the left neighbour
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 1, 1
     - ``ring_clk``
     - ring output to the right neighbour
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13, 13
     - test clock
     - scan chains (see the plan); ``scan_out`` is 0 in the RTL

Lane stream
===========

Block alignment and lock
------------------------

A lane delivers one 66-bit word per ``laneN_clk`` cycle with no valid signal.
The words are consecutive pieces of the serial stream, but block boundaries
can lie at any of the 66 bit offsets. With the previous word ``W_old`` and the
current word ``W_new`` joined as ``C = {W_new, W_old}``, the block at offset
``o`` is ``C[o+65:o]``.

In an aligned block ``B``, ``B[1:0]`` is the sync header and ``B[65:2]`` is the
scrambled payload ``P[63:0]``. A header of ``2'b10`` marks a data block and
``2'b01`` a control block, while ``2'b00`` and ``2'b11`` are invalid. Since
``B[0]`` is sent first, a data block starts with 0 and then 1 on the wire and a
control block with 1 and then 0, as in IEEE 802.3, clause 49 (transmission
order and block structure).

The lane looks for lock at one offset at a time:

* Unlocked, it counts valid headers in a row. An invalid header moves the
  offset by one bit (a slip) and restarts the count. After ``lock_good``
  valid headers in a row (ring register, default 64) the lane is locked.
* Locked, it counts invalid headers in windows of 64 headers. When the count
  reaches ``lock_bad`` (default 16) within one window, lock is lost, the
  offset slips by one bit and the search starts again.

Descrambling
------------

The payload is scrambled with the self-synchronous scrambler
x^58 + x^39 + 1 of IEEE 802.3 clause 49, over the payload bits of consecutive
blocks in wire order (``P[0]`` first). Sync headers are not scrambled. With
``s`` the scrambled and ``d`` the plain bit stream,
``d[i] = s[i] ^ s[i-39] ^ s[i-58]``.

Block types
-----------

A control block's type is its first payload byte ``P[7:0]`` after
descrambling.

.. list-table::
   :header-rows: 1

   * - block
     - header
     - type
     - fields
   * - idle
     - control
     - ``0x78``
     - none; may appear anywhere and is ignored
   * - frame start
     - control
     - ``0x1E``
     - ``P[19:8]`` crossing number (bunch crossing modulo 4096)
   * - data
     - data
     -
     - ``P[31:0]`` first record, ``P[63:32]`` second record
   * - frame end
     - control
     - ``0xE1``
     - ``P[39:8]`` CRC-32 of the frame

Unused fields are sent as 0 and ignored on receipt. A frame is one start
block, any number of data blocks and one end block, with idle blocks allowed
between any two. A lane frame carries the hits of one crossing.

Hit record
----------

Each record follows the 1 x 4 pixel region of the RD53 readout chips
("Pixel digital architecture", region-based digital logic).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - region address
   * - ``[15:11]``
     - geometric group (0..31), tested against ``trg_mask``
   * - ``[2:0]``
     - bank select (0..7)
   * - ``[19:16]``, ``[23:20]``, ``[27:24]``, ``[31:28]``
     - ToT of pixels 0 to 3; ``0xF`` means no hit

A record whose four ToT values are all ``0xF`` carries no hit. It is a filler
that pads a data block, and is dropped by the lane (the CRC still covers it).

Frame CRC
---------

The CRC is the common CRC-32 (reflected polynomial ``0xEDB88320``, initial
value and final XOR of all ones, as Python's ``zlib.crc32``) over the payload
of the start block and of each data block, each taken as 8 bytes with
``P[7:0]`` first. Idle blocks are not covered.

Errors
------

.. list-table::
   :header-rows: 1

   * - event
     - result
   * - CRC of the end block differs
     - the frame's records are stored, and the lane's CRC-error flag is set
       for the crossing
   * - a start block inside a frame, an invalid header or unknown control
       type inside a frame, loss of lock, elastic buffer overflow, or a lane
       reset inside a frame
     - the frame is cut: its records so far are stored, the lane's error
       flag is set for the crossing, the cut is counted, and everything up
       to the next start block is discarded
   * - data or end block outside a frame
     - ignored
   * - start crossing not 1 to 8 after the last closed crossing
     - the frame is discarded and counted as a sequence error of that lane;
       the merge waits for the lane while it discards the frame, as for a
       frame in progress, so a lane whose starts stay outside the window is
       dropped by the drop rule, again after each rejoin

A start block that ends a cut frame begins a new frame.

Lane participation and release
==============================

A lane takes part in the merge only while it is enabled (ring register
``CORE_CTRL``), its receive side is out of reset, it is locked and it has not
been dropped. The items of a lane that does not take part are discarded and
counted.

The hub releases crossings in order. Crossing ``N`` is closed when every
participating lane has delivered its end item for ``N``, or shows the start of
a later crossing at its head, or has stopped taking part. A lane that
delivered nothing for ``N`` is flagged absent in ``N``, whether or not it took
part, so a disabled or unlocked lane shows as absent. A lane that stops taking
part during ``N`` after delivering some of it but not its end item gets its
error flag for ``N``, also when it takes part again before ``N`` closes,
because what it delivered of ``N`` while it was out is discarded.

Start window and seeding
------------------------

A start item is accepted only if its crossing is 1 to 8 after the last closed
crossing (modulo 4096). A start item that reaches the head of its lane while a
crossing is open is judged when that crossing closes. Crossings between the
last closed one and the accepted one are skipped: their index entries read as
not recorded.

A crossing is opened for release when every participating lane that has
joined, or that the merge waits for while it joins, shows a start item at its
head, and the oldest of these crossings is taken. A lane whose head shows a
start item while its previous frame is still open has that frame cut: the
lane gets its error flag in the open frame's crossing, and the start item is
then judged as a new start.

After a core reset the hub has no last closed crossing, and after a re-seed
it has no start window. In both cases it waits until every participating lane
shows a start item at its head (or has been dropped), then takes the oldest of
these crossings as the next to release. From then on the start window applies,
counted from the crossing before that one.

A re-seed happens when the last two start items of every participating lane
were rejected, whatever their crossings. For a lane that is joining, a start
at or before the last closed crossing, which it discards, counts as rejected
here. So the hub also re-seeds when every lane comes back behind the last
closed crossing, as after the tiles' crossing numbers went back while no lane
took part. A joining lane that the merge does not wait for (one that has shown
no start yet, for example a silent lane) does not hold the re-seed back,
provided one participating lane had its last two starts rejected. Rejections
are counted again from zero for a lane that has a start accepted, joins or
stops taking part, and for every lane at the re-seed. The re-seed keeps the
last closed crossing for the index and the trigger age checks, so crossings
stored before it stay readable and waiting requests wait on. The first close
after the re-seed skips the crossings between the last closed crossing and its
own, as a close in the window does. If its crossing is not 1 to 127 after the
last closed one, every other index entry reads as not recorded. For example,
with 1000 the last closed crossing, a first close of 1040 leaves 913 to 1000
readable and makes 1001 to 1039 read as not recorded, while a first close of
1300 or of 700 leaves no older crossing readable.

Joining and dropping
--------------------

A lane that starts to take part (after lock, a lane reset, enabling or a drop)
joins at its first start item whose crossing is after the last closed
crossing. Earlier items are discarded and counted in ``STS_DISCARDS``. If the
lane joins in the cycle in which its start's crossing closes, that start is
judged against the start window instead and counted as a sequence error.
Between a re-seed and its seed a lane joins at its first start, and from the
seed to the next close the crossing before the one taken at the seed stands
for the last closed crossing in this rule and in the one below. The merge does
not wait for a joining lane, so a lane that is silent holds up no crossing,
until the lane shows a start item for the last closed crossing or an earlier
one while no other lane's deskew buffer is full. Such a lane is running behind
the others, and from then on the merge waits for it as for a lane that has
joined, until it joins or is dropped.

The wait is what lets a late lane back in. A lane that trails the others by
more than their frame length (20 ns behind frames of 18 ns, for example)
shows every start only after the others have closed that crossing, so it
would never find a start after the last closed crossing. While the merge
waits, the last closed crossing stays where it is, so the lane's starts soon
come after it. Meanwhile the other lanes fill their deskew buffers as they
do behind a joined lane that is late, so a lane within the tolerated offset
joins before they reach their drop level, and a lane further behind is
dropped by the rule below. The wait does not start while another lane's
buffer is full, because that buffer may still be drawing on its reserve
after the lane's last drop.

A frame that the lane cuts is closed by an end item with the cut flag when
the lane's next start block arrives. Until then its crossing stays open,
unless the lane stops taking part or is dropped.

Each lane's deskew buffer holds ``DESKEW_DEPTH`` items, 48 in this design. It
counts as full once it holds 32 items, its drop level, which keeps 16 in
reserve. The merge waits for a lane that takes part while the lane has not
finished the open crossing, or, between crossings, has not shown the start
that the next open needs. For each lane the merge counts the cycles in which
it waits for the lane while another participating lane's deskew buffer is
full. The count
runs on from one crossing to the next, so short waits add up while the
other lanes stay at their drop level. It restarts at the lane's drop, and in
a cycle in which the merge does not wait for the lane and no other
participating lane is full. A lane is dropped, flagged and counted when the count reaches
``merge_wait`` (``CORE_CTRL``, default 4), in a cycle in which the merge
waits for it, another participating lane is full, and this lane is joining,
or holds at most one item in its release FIFO and had none of its records
refused by the crossbar in the cycle before. A lane that is behind the
others holds only what has just arrived, while a lane whose records wait for
a bank holds a backlog behind them or has one refused, and is not dropped.
For the drop, a ``merge_wait`` above 8 counts as 8. The reserve takes what
the other lanes receive until the drop takes effect, so a lane in step loses
no frame when another lane is dropped.

A dropped lane rejoins by the joining rule ``merge_wait`` cycles after its
drop, with no limit of 8 on this count, in the first cycle from then on in
which no other participating lane's deskew buffer is full, whether or not it
is still sending. Each wait for a rejoined lane draws on the other lanes'
reserve, so a lane is not let back in while that reserve is spent. For
example, a lane 80 ns behind is dropped, rejoins once the others are below
their drop level, is waited for again when it shows a start at or before the
last closed crossing, and is dropped again, while the lanes in step work off
their backlog. A lane that has stopped rejoins as a silent lane, which the
merge does not wait for.

The hub tolerates a lane-to-lane offset of at least 32 ns, the items below
the drop level at one item per ns, and a lane 80 ns behind the others is
dropped. The release FIFO's 16 items come on top of the drop level, so at
lower item rates a lane further behind is kept (at 18 records a crossing,
40 ns in the bench).

Storage
=======

Records are stored in eight banks of 256 entries, bank ``b`` holding the
records whose region address has ``[2:0] == b``. Each bank holds the records of
one crossing contiguously. Each crossing's index entry holds, for each bank,
the start address and a 7-bit count of its records. The count saturates at 127:
a bank that wrote 127 or more records for a crossing returns only the first
127, and frames of that crossing carry status bit 2.

A bank is written in a ring, so a crossing's entries are overwritten once 256
newer records have gone into that bank. A crossing that puts more than 256
records into one bank overwrites its own first entries, and which 127 of its
records are returned is then free. The index holds 128 crossings.

Bank load
---------

A bank writes one record in every core cycle in which its port does not serve
a read, which is 25 records in the 25 cycles of a crossing. One lane at line
rate sends 21 records a crossing. Crossings are released in order, so a
crossing is released no faster than its busiest bank writes its records and
serves the reads granted to it meanwhile, and a bank that falls behind holds
back every lane.

A crossing holds back the lanes in a cycle in which a lane taking part has
finished it and shows the start of a later crossing at its head, while every
other lane taking part that has not finished it had a record refused by the
crossbar in the cycle before. The crossing is then kept open by records that wait for the
crossbar, not by records still to arrive from a late lane. A
bank becomes overloaded when all of the following held in the cycle before:

* a lane taking part had its deskew buffer at the drop level, or the open
  crossing had held back the lanes for 8 cycles in a row,
* the bank's write queue had at most one free entry,
* the bank had taken at least 21 records of the open crossing.

It stays overloaded until the next crossing opens. An open clears the flag
and the bank's count for the crossing in its own cycle, and no bank becomes
overloaded in that cycle, so the flag of one crossing never drops a record
of the next. The records that the crossbar takes
for an overloaded bank are dropped instead of written, up to two a cycle.
They leave the release FIFOs as written records do, they are counted in
``STS_LOST``, the bank's count in the index covers only the records written,
and every frame of the crossing carries status bit 2. Dropping touches no
other bank and no lane flag. It follows that:

* no bank starts to drop records of a crossing before it has held back the
  lanes for 8 cycles in a row or a lane taking part is at its drop level, so
  a crossing that the hub takes before the next one arrives, or that waits
  for a lane within the tolerated offset, loses nothing,
* a bank never drops any of the first 21 records that it takes of a crossing,
  so a crossing with at most 21 records in every bank, one lane's line rate,
  loses none with any backlog and any reads.

Shedding starts once a lane has waited with its next crossing behind records
that the crossbar refuses, not only when a lane's buffer reaches the drop
level. A lane whose records avoid the loaded bank finishes the crossing early
and then waits, and its buffer would fill first if the bank went on writing
one record a cycle. The 8 cycles leave the short waits of ordinary traffic,
in which lanes out of step finish a crossing a few cycles apart, to the
buffers.

With the next crossing waiting, a crossing whose busiest bank takes K records
(K above 21) is released in about 21 + (K - 21) / 2 cycles, plus one
cycle for each read of that bank granted meanwhile. Reads of a bank that is
writing wait up to sixteen cycles while a lane is at its drop level (see
"Outcomes where requests meet"), so they then add at most two cycles here.
While no lane is at its drop level a read waits at most four cycles, and
each read granted adds its cycle. The
release thus stays within the 25 cycles of a crossing up to K = 29 without
reads of the bank and up to K = 25 with two, and the lanes in step keep up
with crossings of that size. A heavier crossing takes longer, and the lanes
then catch up on lighter crossings after it. For example, 135 records in one
bank every fourth crossing from all four lanes, with 8 records spread over
the banks in each crossing between, take about 78 + 3 x 4 cycles of the 100
once the lanes are at their drop level, so records are lost but no frame is
cut. No lane finishes such a crossing early, so here shedding waits for the
drop level. A load that lasts longer than the deskew and elastic
buffers absorb still overflows an elastic buffer and cuts a frame, for
instance two lanes at line rate into one bank for many crossings.

Triggers
========

A trigger is sampled on every ``core_clk`` edge at which ``trg_valid`` is 1 and
the core is out of reset. It takes one of four request slots; a trigger that
finds all four busy is refused, counted (``STS_REFUSED``) and reported in the
first header block put on ``ro_block`` two or more core edges after the edge
that sampled it. A header block put on at the next edge does not carry it. A
slot is busy from the edge after the one that sampled its trigger up to the
edge that puts its frame's end block on ``ro_block``; a trigger sampled at the
next edge finds the slot free. Accepted triggers are numbered from 0 after a
core reset, modulo 256.

Let ``R`` be the newest readable crossing: the newest closed crossing whose
index entry has been written and whose records have all been written to the
banks. For a request for crossing ``B``:

.. list-table::
   :header-rows: 1

   * - condition (modulo 4096)
     - answer
   * - no crossing readable since core reset, or ``B - R`` in 1..2047
     - the request waits
   * - ``R - B`` in 128..2048
     - empty frame, status expired
   * - otherwise the index entry is read; if then ``C - B`` is 128 or more,
       with ``C`` the newest closed crossing
     - empty frame, status expired
   * - index valid bit of ``B`` clear
     - empty frame, status not recorded
   * - otherwise
     - one data block for each stored record of ``B`` whose group bit is set
       in the trigger's mask

A stored entry whose crossing is not ``B`` has been overwritten. It is not
sent, and is counted in the end block.

Frames leave in the order in which their triggers were accepted. The order of
records within a frame is free. Without contention (the crossing is readable
and every earlier frame has left), the header block leaves within 14 core
cycles of the trigger. The first data block leaves within 14 cycles when the
first entry read matches the mask and no bank write is waiting. Each entry
read before the first match adds a cycle, and a wait behind the bank's write
queue adds up to four, or up to sixteen while a lane taking part is at its
drop level.

Readout stream
==============

``ro_valid`` is 1 in every second core cycle, the first time within six
cycles after ``core_rst_n`` rises; the block on ``ro_block`` in those cycles is
part of the stream. Blocks have the lane stream's format: ``[1:0]`` header,
``[65:2]`` payload, scrambled with the same scrambler, which runs on over every
block sent. Between frames the hub sends idle blocks (``0x78``).

.. list-table::
   :header-rows: 1

   * - block
     - header
     - fields of the payload before scrambling
   * - header
     - control, type ``0x1E``
     - ``[19:8]`` crossing ``B``, ``[27:20]`` trigger number, ``[35:28]``
       status, ``[39:36]`` CRC-error or cut flag of lanes 3..0, ``[43:40]``
       absent flag of lanes 3..0, ``[51:44]`` triggers refused since the
       previous header block (saturating at 255)
   * - data
     - data
     - ``[31:0]`` record, ``[33:32]`` lane that sent it
   * - end
     - control, type ``0xE1``
     - ``[39:8]`` CRC-32 over the header and data payloads, ``[51:40]``
       records sent, ``[63:52]`` entries found overwritten (saturating)

Status bits: ``[0]`` expired, ``[1]`` not recorded, ``[2]`` a bank count of the
crossing reached 127, or an overloaded bank dropped records of the crossing
(see "Bank load"). Lane flags and bit 2 are 0 in expired and not-recorded
frames. The CRC is computed as for a lane frame.

Configuration ring
==================

Frames
------

The ring is bit-serial on ``ring_clk``. A frame is 56 bits with
``ring_in_frame`` at 1 for each of them, most significant bit first. Frames may
follow each other without a gap, so a run of ``ring_in_frame`` is cut into
56-bit frames from its start; a remainder shorter than 56 bits is passed on
unchanged and not acted on.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[55:52]``
     - hop count; the node that receives 0 acts on the frame
   * - ``[51]``
     - 1 write, 0 read
   * - ``[50:43]``
     - register address
   * - ``[42:11]``
     - data: written value, or the value read
   * - ``[10:8]``
     - status, set by the acting node
   * - ``[7:0]``
     - reserved, passed on unchanged

Every frame leaves with its hop count decreased by one (0 becomes 15). The
acting node sets the status to ``3'b001`` done, ``3'b010`` refused (the
register's domain is in reset; nothing is written), ``3'b011`` no such
register or ``3'b100`` read-only register. The ring output repeats the input
exactly 58 ``ring_clk`` cycles later, with these changes made. While the ring
is in reset, ``ring_out_frame`` and ``ring_out_data`` are 0 and input frames
are dropped.

Registers
---------

Configuration registers are written over the ring into a held copy in the ring
domain, and handed to their domain through a synchronized toggle. The domain
loads the held copy on each toggle change, in its first cycle after its own
reset, and in its first cycle after the ring's reset; it ignores the toggle
while the ring is in reset. A read returns the held fields, and other bits
read as 0. Status registers return a snapshot of their domain that is at most
1 us old. From at most 100 ns after their domain's reset input is asserted
until it is released, they read as 0, and a read never returns a mix of two
snapshots.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - fields (reset value)
   * - ``0x00``
     - ``ID``
     - ring
     - ro
     - ``0x524F4901``
   * - ``0x01``
     - ``CORE_CTRL``
     - core
     - rw
     - ``[3:0]`` lane enables (``0xF``), ``[11:4]`` ``merge_wait`` (4)
   * - ``0x02`` .. ``0x05``
     - ``LANE_CFG0`` .. ``3``
     - lane N
     - rw
     - ``[6:0]`` ``lock_good`` (64), ``[12:8]`` ``lock_bad`` (16); a value of 0
       acts as 1
   * - ``0x10``
     - ``STS_RECORDS``
     - core
     - ro
     - records written to the banks since core reset
   * - ``0x11``
     - ``STS_TRIGGERS``
     - core
     - ro
     - triggers accepted since core reset
   * - ``0x12``
     - ``STS_REFUSED``
     - core
     - ro
     - triggers refused since core reset
   * - ``0x13``
     - ``STS_SEQ_ERRORS``
     - core
     - ro
     - start items outside the window, 8 bits per lane (lane 0 in
       ``[7:0]``), saturating
   * - ``0x14``
     - ``STS_DROPS``
     - core
     - ro
     - lane drops, 8 bits per lane, saturating
   * - ``0x15``
     - ``STS_DISCARDS``
     - core
     - ro
     - items discarded while a lane did not take part, 8 bits per lane,
       saturating
   * - ``0x16``
     - ``STS_LANES``
     - core
     - ro
     - ``[3:0]`` lanes taking part, ``[7:4]`` lanes dropped, ``[19:8]`` last
       closed crossing, ``[20]`` a closed crossing exists
   * - ``0x17``
     - ``STS_LOST``
     - core
     - ro
     - ``[15:0]`` records dropped at overloaded banks since core reset,
       saturating
   * - ``0x18`` .. ``0x1B``
     - ``LANE_STS0`` .. ``3``
     - lane N
     - ro
     - ``[15:0]`` CRC errors, ``[23:16]`` cut frames, ``[30:24]`` lock losses,
       ``[31]`` locked; counters saturate and clear at lane reset

A write to a status register or ``ID`` is answered read-only, to any other
address no such register. A write to a configuration register whose domain is
in reset is refused.

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two or more records for one bank in a cycle
     - at most two are granted to one bank, in lane priority order that
       rotates every cycle; the rest wait at their release FIFO heads
   * - records for an overloaded bank
     - granted as for any bank and dropped instead of written (see "Bank
       load")
   * - records of one lane
     - are stored in the order received
   * - a bank read against its write queue
     - while no lane taking part is at its drop level, a read is granted
       while the queue holds fewer than two records or once it has waited
       four cycles; while one is, a read is granted only while the queue is
       empty or once it has waited sixteen cycles; otherwise the queue
       writes
   * - reads of two or more slots for one bank
     - the slot with the oldest trigger reads first; the others wait, and
       the bank's wait counter restarts at every granted read
   * - a bank's queued record while reads keep coming
     - below the drop level a read on a queue of fewer than two records goes
       first, so a last queued record can wait as long as other slots keep
       reading the bank, and its crossing becomes readable only then
   * - an index write against an index read
     - the write (a crossing closing) goes first; the read waits one cycle
   * - a request for a crossing being closed
     - waits until the crossing is readable
   * - output queue write and read
     - writes in odd cycles, reads in even cycles; they never meet
   * - four busy slots and a fifth trigger
     - the fifth is refused and counted
   * - a ring write to a domain in reset
     - refused, status ``3'b010``, nothing written
   * - a trigger in the cycle in which a slot's end block is on ``ro_block``
     - the trigger, sampled at the next edge, takes the freed slot
