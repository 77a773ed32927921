=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who read only the requirements and the plan. They worked concrete
cases through it and reported the faults they could show. A second reading of
the plan, also on paper, added five cases. Each finding below gives the
failing case, the fix now in the plan and the interface specification, and the
testbench run or flow run that covers it. Bench runs are named by their
``+test`` argument (see ``doc/verification.rst``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Lanes alternating 25 and 17 records in opposite phase at line rate: a
       merge that takes one item per lane per cycle needs 27 cycles per
       25-cycle crossing, so the backlog fills the buffers and blocks are
       lost.
     - serious
     - Two items per lane per cycle through the deskew port and release
       stage; the crossbar grants four records per cycle, up to two from one
       lane.
     - ``workload`` (uneven lanes at line rate, ``records_per_kcycle``)
   * - 2
     - Lane 1 locks 10 ns into crossing 100 after the other lanes closed it;
       its start of 100 reopens the crossing and the index entry is
       rewritten with lane 1's counts only.
     - serious
     - A lane that starts to take part joins at its first start item whose
       crossing has not been closed.
     - ``review``, ``merge``; merge model (no crossing closes twice)
   * - 3
     - A trigger for a crossing before the first close since reset reads a
       never-written index word.
     - minor
     - Merged with finding 8.
     - ``review``
   * - 4
     - Between a close and the queues draining, a request for R-127 reads
       index word (R+1) mod 128 with the new crossing's flags.
     - minor
     - The age is checked again against the newest closed crossing in the
       cycle that reads the index.
     - ``triggers``, ``age``; pipeline model
   * - 5
     - A request 40 crossings old at line rate finds its entries overwritten
       and the frame looks complete.
     - minor
     - The end block carries the number of entries found overwritten.
     - ``triggers``
   * - 6
     - A bit error turns lane 2's start of 1001 into 1000 after 1000 closed,
       so 1000 is released and rewritten; a high-bit error stalls the lane.
     - serious
     - A start item is accepted only 1 to 8 crossings after the last closed
       one; any other is discarded with its frame and counted.
     - ``lane_errors``; merge model
   * - 7
     - After a core reset lane 0 restarts at N and lane 1 at N-1; N-1 never
       closes because lane 0 never sends its end item.
     - serious
     - A participating lane whose head is the start of a later crossing has
       finished the current one, and is flagged absent if it sent nothing.
     - ``review``, ``merge``; merge model (a close stays reachable)
   * - 8
     - After reset the first close is 500; a trigger for 450 reads word 66,
       never written, giving X in simulation and stale bank reads in
       silicon.
     - serious
     - A valid vector of 128 flops, cleared by core reset, set by a close and
       cleared for skipped crossings; a request whose bit is clear gets an
       empty frame marked not recorded.
     - ``review``, ``triggers``; pipeline model
   * - 9
     - After two ring writes the toggle is back at 0, so a core reset alone
       leaves the core on its defaults while the ring reads back programmed
       values.
     - serious
     - The receiving side ignores the toggle during a ring reset and loads
       the held data in its first cycle after its own reset or the ring's;
       the ring refuses a write to a domain in reset.
     - ``review``, ``core_reset``, ``ring``
   * - 10
     - A lane reset clears the Gray write pointer from 0111 to 0000; the core
       can capture 0100 and reread entries; a one-cycle core reset can be
       missed by the lane synchronizer.
     - serious
     - One side's reset never clears a pointer; while either side is in
       reset the core side copies the synchronized write pointer into its
       read pointer; both clear only while both are in reset; reset levels
       are stretched.
     - ``lane_reset``, ``core_reset`` (no duplicated records)
   * - 11
     - 300 + 250 ps of insertion with the 5% late derate is 577.5 ps against
       600 before the SRAM pins load their leaves; derates on unshared
       branches take half the skew.
     - serious
     - 400 ps with derates (200 to the partition pin, 200 inside); skew shared
       40/25/20/15 ps; SRAM clock pins on large leaves rebalanced with that
       load.
     - the clock tree runs of both levels and the project's clock report;
       the partition's tree (R03) spreads core_clk over 84 ps against the
       25 ps share, which is open
   * - 12
     - In shift mode core registers are clocked up to 200 ps after lane
       registers, so about 75 capture pins per partition need hold delay;
       gated registers are untimed in the flow.
     - minor
     - Hold checks on functional D inputs between registers of different
       functional clocks are cut in shift; the flow times shift with
       ``scan_en`` free.
     - shift-mode constraints; ``signoff --early`` in CI
   * - 13
     - The partitions covered the bottom edge, so each of the 272 lane ports
       would make a round trip of 74 um to its top-level buffer.
     - minor
     - Each partition stands about 3 um above the bottom edge with the port
       buffers in the rows below.
     - top floorplan and the floorplan check in CI

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - All lanes disabled for 40 crossings (or a common loss of lock): the
       first start is 41 ahead of the last closed crossing, so every frame
       is discarded as a sequence error until the crossing number wraps,
       about 100 us later.
     - serious
     - Re-seed once the last two starts of every participating lane were
       rejected. The last closed and newest readable crossings and the valid
       bits are kept, and the first close afterwards clears the valid bits
       between the last closed crossing and its own, or every other bit when
       it is not 1 to 127 after it.
     - ``gap``; merge model; store unit runs ``jump`` and ``jump_sparse``
   * - 15
     - A hot bank stalls the crossbar until an elastic buffer overflows; if
       the overflow drops the end of N and the start of N+1, the records of
       N+1 are stored as N with no flag.
     - serious
     - Every cut (overflow, lock loss, lane reset, bad block) closes the
       frame with an end item carrying the cut flag, and everything up to the
       next start is discarded.
     - ``lane_errors``, ``banks``
   * - 16
     - Lane 3's clock stops while its lock status stays set, or lane 3 runs
       100 ns late after a core reset and is never empty: the other lanes'
       buffers overflow before the drop rule acts, or it never acts.
     - serious
     - A lane is dropped when another lane's deskew buffer has been full for
       ``merge_wait`` cycles while the merge waits for it, whether or not it
       is empty.
     - ``deskew`` (a lane 80 ns late, and each lane's clock stopped in
       turn); the overflow of a healthy lane's elastic buffer that this
       rule still allowed is finding 19
   * - 17
     - 32 records from each lane for one crossing, all for one bank: the 7-bit
       count wraps from 127 to 0 and a valid entry reads as empty.
     - serious
     - The count saturates at 127, only the first 127 are returned, and the
       frame carries a saturation status bit.
     - ``banks``
   * - 18
     - After a core reset lane 0's first start is 105 and lane 1's, 30 ns
       later, is 104: release starts with 105 and then turns to 104, so the
       two crossings interleave in a bank.
     - serious
     - After a reset or re-seed the hub waits until every participating lane
       shows a start item (or is dropped), and starts with the oldest; the
       merge model showed that every later crossing must be opened the same
       way, or a lagging lane's older start is stranded.
     - ``core_reset``, ``review``, ``merge``; merge model

Bench findings
==============

The bench found this case on the frozen RTL. Its fix changes the drop rule
and the tolerated lane offset, so it is listed with the findings on the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - Lane 3's clock stops with the lanes in step at 18 records a crossing.
       Lane 3 is dropped about 4 cycles after the other deskew buffers are
       full, but by then every lane in step has filled its release FIFO and
       deskew buffer. Its elastic buffer of 8 entries must take all that
       arrives until the merge has worked off the backlog, overflows, and
       cuts a frame of lane 2. A lane 80 ns late does the same to lane 0,
       and a larger ``merge_wait`` cuts frames in every lane in step.
     - serious
     - The deskew buffer counts as full at a drop level 16 items below its
       depth, and the merge waits at most 8 cycles of full flags for a
       drop, whatever ``merge_wait`` says. The 16 items hold what a lane in
       step receives over that wait and until its credits return. The hub
       tolerates 32 ns instead of 48.
     - ``stopped_lane`` (seed 13), ``late_lane`` (seed 54), ``deskew`` (seed
       93, and lane 2 90 ns late with ``merge_wait`` 255 while no lane in
       step cuts a frame)

Review of the changes after the freeze
======================================

The drop level, the status senders' held word and the elastic buffer's
write pointer changed the plan after the freeze. A reviewer with no part in
those changes read only the requirements and the plan, worked cases through
the three changes and reported the faults below. Cases that held up: the
14-cycle derivation of the reserve, ``merge_wait`` from 0 to 8 and above 8,
a ring reset alone from either toggle state, overlapping resets released
in either order, and a core or lane reset alone in mid-traffic.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - Right after a drop the lanes in step sit near the drop level. A lane
       whose next crossings are short waits while another lane's long
       crossing is released, goes on receiving, fills the rest of its deskew
       buffer and then its 8-entry elastic buffer, and a frame is cut. With
       21 records of the long lane all in one bank the overflow is about 10
       items.
     - serious
     - The case with the long frames spread over the banks passes. With
       them all in one bank the bank is the cause, as it writes one record a
       cycle. While a lane is at its drop level, a bank that cannot keep up
       drops records, counts them in ``STS_LOST`` and flags the crossing in
       status bit 2, and reads of a bank wait up to sixteen cycles
       (interface specification, "Bank load").
     - ``drop_uneven`` (seed 1, and seed 1 with bank 5, both pass)
   * - 21
     - The stated tolerance of 32 ns is lower than what the design keeps:
       an early lane also holds the release FIFO's 16 items before its flag
       rises, so a lane 40 ns late is not dropped. At 48 entries, 1 ns per
       entry gives 48 ns.
     - minor
     - The specification states at least 32 ns. The plan adds that at 18
       records a crossing a lane about 40 ns late is kept, less where a
       crossing's records crowd one bank or reads take the banks, and one
       48 ns late is not, short of 48 ns because 16 entries are the
       reserve.
     - ``deskew`` (lane 2 40 ns late, not dropped)
   * - 22
     - Two cell counts for the partition at depth 48 in the plan.
     - minor
     - Both now give R01's 19,880.
     - R01
   * - 23
     - A core reset clears the sender's toggle, so nothing is sent during
       the reset and a status read 1.5 us into a 2 us reset returns the last
       word from before it.
     - serious
     - The toggle and the acknowledge's synchronizer are cleared only by
       the ring's reset, so the handshake runs on through the domain's
       reset and sends 0. The specification states that a status register
       reads 0 from at most 100 ns after its domain's reset is asserted.
     - ``lane_reset``, ``status_reset`` (partition bench), ``core_reset``
   * - 24
     - Clearing the toggle on the domain's own reset makes it differ from
       the acknowledge, which the ring takes as a new request, and the word
       loaded after the reset can change under the ring's capture.
     - serious
     - As for finding 23: the domain's reset no longer touches the toggle.
     - ``status_reset`` (partition bench), ``core_reset``
   * - 25
     - A lane reset of one lane cycle just after a core reset ends: the lane
       side still sees the core in reset and clears its write pointer,
       while the core, already out of reset, copies the old pointer, reads
       12 entries from an 8-entry buffer and sends stale items.
     - serious
     - The cleared pointer and the lane reset level cross through separate
       synchronizers that can resolve a cycle apart, so the level must
       cover the clear. The level that the read side follows rises two lane
       cycles before the write pointer can be cleared and falls two lane
       cycles after the lane reset ends, and the read side copies the
       pointer in every cycle of it (plan, section "Elastic buffer and
       resets"). A lane reset of fewer than three lane cycles clears
       nothing.
     - ``level_late``, ``pointer_late`` (elastic buffer bench, 600 cases
       each), ``reset_race`` (partition bench)
   * - 26
     - If the resets never overlap at power-up, nothing clears the Gray write
       pointer, and a four-state simulation keeps it unknown.
     - minor
     - The binary pointer is decoded from the Gray one, so both agree from
       any power-up state in silicon. The project's four-state reset check
       asserts every reset together, so it does not cover this order.
     - ``reset_order`` (16 random power-ups, two-state)

Review of the joining, re-seed, bank load and elastic buffer changes
====================================================================

Four later changes altered the plan: the elastic buffer's follow level, the
seed and the wait for a trailing lane, the re-seed that keeps the index, and
the bank load rule with its lost vector and sixteen-cycle read wait. A
reviewer with no part in them read only the requirements and the plan and
worked cases through the four changes. The reviewer recomputed the bank load
bound (135 records in 78 cycles, 25 cycles at 29 records), the read share of
one cycle in seventeen, the reserve of 16 items over a drop level of 32, the
header block's 8 cycles, and the follow level's lead of two core cycles over
a clear, and found them correct. Five of the seven cases below rest on text
that the plan left out and the RTL already had. The plan now states it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - A core reset in mid-traffic with the write pointer at 5 (Gray 0111):
       if the core reset cleared the write pointer's synchronizer, the read
       side would copy 0000 and then, with neither side in reset, read the
       five entries a second time.
     - serious on the plan's text
     - None needed in the RTL. The pointer and reset-level synchronizers
       of the elastic buffer have no reset. The plan now says so.
     - ``core_reset`` (hub and partition benches), ``aligned``,
       ``level_late``, ``pointer_late`` (elastic buffer bench)
   * - 28
     - Lane 3 runs a constant 60 ns behind the others, beyond the tolerated
       offset. After each drop it rejoins, shows a start at or before the
       last closed crossing, is trailing again and holds the next crossing
       until it is dropped again, in every crossing. The lanes in step stay
       near their drop level, and a bank that takes more than 21 records of
       a crossing drops the rest by the bank load rule.
     - serious
     - A joined lane is dropped while it holds at most one item in its
       release FIFO and had none of its records refused by the crossbar in
       the cycle before, where an empty head was needed before, so a lane
       that streams its frame far behind the others is dropped. A bank
       read no longer takes the port from a queue of fewer than two
       records while a lane is at its drop level, so a bank fed at one
       lane's line rate keeps up. The lane still rejoins and is dropped
       again in most crossings, and the lanes in step lose nothing.
     - ``late_hot`` (four settings, lane k 55 to 65 ns behind, one lane's
       line rate into one bank)
   * - 29
     - The crossing numbers jump back and the hub re-seeds at 7 with 2000
       as the last closed crossing. A lane that rejoins a cycle later would
       find its start of 7 before 2000 and be held as trailing.
     - serious on the plan's text
     - None needed in the RTL, which compares a joining lane's start with
       the start window's base: before the seed a joining lane joins at its
       first start, and after it the base is the crossing before the seed.
       The interface specification now says so in "Joining and dropping".
     - No bench run makes this case (a backward jump with a lane rejoining
       between the seed's compare and its close); the RTL was read
   * - 30
     - Four slots read one bank that takes one lane's 21 records a
       crossing. With one wait counter per read they would win in four
       cycles running, and the bank's writes would fall behind without
       reaching the overload rule.
     - serious on the plan's text
     - None needed in the RTL. Each bank has one wait counter, which
       restarts at every granted read. The plan now says so.
     - ``hot_read`` (four requests keep reading the loaded bank)
   * - 31
     - Lane 0 sends 30 records of a crossing to bank b while lanes 1 and 2
       are at their drop level behind lane 3, which holds the close. Bank
       b becomes overloaded and drops 9 records, although it would have
       written them before lane 3 finished.
     - minor
     - No change. Above one lane's line rate in one bank (21 records) the
       interface specification keeps records only until a lane is at its
       drop level or the crossing has held back the lanes for 8 cycles.
       Telling which bank holds the close would bring the merge's finished
       state into each bank's decision on the queue.
     - ``hot_overload``, ``hot_two_banks`` (loss only in the hot bank,
       flagged and counted)
   * - 32
     - 150 records of one crossing in one bank with no lane at its drop
       level: a 7-bit count would hold 22, and a trigger would get 22 of
       them with no status bit.
     - serious on the plan's text
     - None needed in the RTL. The count saturates at 127 and sets status
       bit 2, as the interface specification says in "Storage". The plan
       now says so.
     - ``banks``, and ``saturate`` (store unit bench)
   * - 33
     - The overload flag rises between a grant and the fill of its queue
       entry. A record counted at the grant but dropped at the fill would
       leave a stale entry inside the crossing.
     - minor on the plan's text
     - None needed in the RTL. The crossbar registers the flag with each
       grant, so a record is dropped or written as the flag stood at its
       grant. The plan now says so.
     - ``hot_overload``, ``hot_two_banks`` (``STS_LOST`` equal to the
       records missing from the answers)

Review of the release 1.4 merge changes
=======================================

Three later changes altered the release merge's rules: a lane that leaves
inside a crossing keeps its error flag when it rejoins before the close, a
joined lane is dropped only while it holds at most one item and had no
record refused by the crossbar, and a joining lane's start at or before the
last closed crossing counts toward the re-seed. A reviewer with no part in
them read only the requirements, the plan and the interface specification,
and worked cases through the three changes with a cycle model of the merge
as the documents describe it. The three findings below came out of that
reading. Finding 28 above is the case that the new drop rule mends.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - Lanes 0 to 2 each send 40 records of crossing N into bank 0, and
       lane 3, 30 ns behind and inside the tolerated offset, sends 32
       records of N into bank 4. Lanes 0 to 2 reach their drop level while
       bank 0 works through their records, and lane 3, whose record pairs
       are granted as they arrive, holds no item every other cycle and is
       dropped before its end item arrives, although dropping it lets
       nothing close sooner.
     - serious
     - Bank 0 sheds once the crossing has held back the lanes for 8
       cycles (finding 41), before lanes 0 to 2 reach their drop level, so
       the wait for lane 3 no longer meets a full lane. The tolerated
       offset holds with no exception for an overloaded bank.
     - ``overload_tolerated`` (no lane dropped, flagged or cut, lane 3
       included; bank 0, and bank 4 when lane 3's records reach it from a
       backlog, drop records beyond their first 21, counted and flagged;
       seeds 1, 2, 11 and 36, and 256 seeds outside ``tb/run.sh``)
   * - 35
     - A lane in step delivers its whole frame of N, end item included,
       and is reset between frames while N is still held open by the other
       lanes. The text "stops taking part during N after delivering some
       of it" would give it the error flag in N.
     - minor
     - The text now says "some of it but not its end item", as the RTL
       already did.
     - ``reset_after_end``
   * - 36
     - The crossing numbers go back while lanes 0 to 2 are out, and lane 3
       takes part, locked, with only idle blocks. Lanes 0 to 2 have their
       last two starts rejected, but lane 3 has shown no start, so no
       re-seed happens and lanes 0 to 2 lose their frames until the numbers
       come round.
     - minor
     - A joining lane that the merge does not wait for (it has shown no
       start at or before the last closed crossing) does not hold the
       re-seed back, provided one participating lane had its last two
       starts rejected.
     - ``jump_back +silent``

The bank's read rule changed in the same release: while a lane taking part
is at its drop level, a read is granted only while the write queue is empty
or once it has waited sixteen cycles. A second reading with the same
starting point worked cases through it. It recomputed the bank load figures
of the interface specification (21 + 2 cycles for a bank at one lane's line
rate with reads, 78 + 12 of 100 cycles for the 135-record example) and found
them correct, and it found the three cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 37
     - Trigger A's records all lie in bank 3, and triggers B, C and D,
       accepted in the next three cycles, read 60 entries each in bank 3.
       Nothing written said which waiting slot a bank serves first, and if
       B went first, A's first data block would leave at about cycle 72.
     - serious on the plan's text
     - None needed in the RTL, whose bank port takes the read of the slot
       with the oldest trigger. The interface specification now says so in
       "Outcomes where requests meet".
     - ``oldest_first`` (readout unit bench)
   * - 38
     - Bank 5's queue holds the last record of crossing 700, and three slots
       read 120 entries each of an older crossing in bank 5. Below the drop
       level each of their reads is granted on a queue of fewer than two
       records, so the record waits about 360 cycles and crossing 700 becomes
       readable only then.
     - minor
     - No change. No record is lost and no figure of the specification is
       broken, and the interface specification now states the wait in
       "Outcomes where requests meet". Giving a queued record that has
       waited four cycles the port would add a second wait counter to every
       bank.
     - ``queued_record`` (crossing 700 asked for while its record waits and
       crossing 720 right after the reads, both answered whole)
   * - 39
     - The plan said "a lane at its drop level" where the interface
       specification says "a lane taking part". A lane being disabled with
       40 items in its buffer is at its drop level for a few cycles while
       its items are discarded.
     - minor
     - The plan now says "a lane taking part", as the RTL has it.
     - No run (text only)

Bench findings of release 1.4
=============================

Two faults of the release 1.4 RTL cut frames of lanes in step in ordinary
traffic. Both fixes change rules of the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 40
     - Lane k at 14 records a crossing trails by 65 ns with ``merge_wait``
       8, beside one lane's line rate in one bank. The release keeps pace
       with lane k, the merge waits 0 to 4 cycles for it after each close,
       and the drop count restarted with every wait, so lane k is never
       dropped while the lanes in step sit at their drop level for
       thousands of cycles, until an elastic buffer overflows. At 80 ns
       with ``merge_wait`` 7, lane k is dropped, rejoins in the gap after
       its frame while the others are full, and costs them another wait
       in every second crossing.
     - serious
     - The count of full cycles of the waits for a lane runs over all of
       its crossings and restarts only when the lane is not waited for and
       no other lane is full. A dropped lane rejoins only in a cycle in
       which no other lane is full.
     - ``late_hot`` (65 ns with ``merge_wait`` 8 at seeds 203, 259 and
       304, 80 ns with ``merge_wait`` 7 at seed 93), ``drop_uneven
       +bank=5`` (seed 38: a stopped lane at line rate must still rejoin)
   * - 41
     - On every fourth crossing lanes a to c send 20 to 30 records each
       into bank B, and lane d sends 20 records a crossing that avoid it.
       Each hot crossing opens with no lane at its drop level, so bank B
       writes one record a cycle until lane d, whose later crossings pile
       up behind the crossing, reaches its drop level after 41 to 66 of
       the crossing's records. The hot crossings take 58 to 75 cycles,
       four crossings take more than their 100 cycles, and lane d's
       elastic buffer overflows within a few microseconds.
     - serious
     - A bank also sheds once the crossing has held back the lanes for 8
       cycles in a row (a lane has finished it and shows a later start,
       while every unfinished lane had a record refused), and the flag
       holds until the next open. The 8 cycles and the refusals keep the
       workload's lanes, which are out of step, from losing records.
     - ``in_step_hot`` (six runs), ``overload_tolerated``, ``workload``
       (1,024 seeds outside ``tb/run.sh``, no record lost)

Review of the drop count, rejoin and shedding changes
=====================================================

A reviewer with no part in findings 40 and 41 read only the requirements,
the plan and the interface specification, and worked cases through the two
changed rules by hand and with a small cycle model of the rules as written
(one buffer per lane for the release FIFO and deskew buffer, one bank, no
reads, drops or credit latency). The reviewer recomputed the reserve of 16
items over the drop level and found it holds for one late lane, and found
the 65 ns and 80 ns cases, the 32 ns offset at line rate and the bound of 25
cycles at K = 29 correct. The cases below came out of that reading. The
layout of the RTL had started when they were found. Finding 42 is mended
in the RTL after that layout, and findings 44 and 45 are open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 42
     - A dropped lane that sends 19 records a crossing or more leaves gaps
       of at most 3 empty cycles between its frames, so with ``merge_wait``
       4 it never becomes ready to rejoin while that rate lasts (15 records
       with ``merge_wait`` 8). The rule was the same before finding 40.
     - serious
     - A dropped lane rejoins ``merge_wait`` cycles after its drop, empty
       or not, in the first cycle in which no other lane is full, since
       that rule already protects the reserve. At exact line rate a dropped
       lane's head is never empty, so adding up empty cycles (tried) did
       not help.
     - ``late_lane +count=0`` (lane 2 at line rate, 80 ns behind and then
       back in step, must take part again within 700 ns; on the rule with
       empty cycles it stayed dropped to the end of the traffic)
   * - 43
     - A crossing closes with exactly 21 records in bank 0 while a lane is
       at its drop level, and the next opens in the same cycle. Read
       literally, the conditions of the cycle before would raise the flag
       at the open and drop every bank-0 record of the next crossing.
     - serious on the specification's text
     - None needed in the RTL: the open clears the flag and the bank's
       count in its own cycle, and the flag cannot rise in that cycle. The
       specification now says so.
     - The RTL was read; ``in_step_hot`` and ``hot_burst`` check that no
       bank loses one of its first 21 records
   * - 44
     - A lane at line rate sends 20 and 22 records on alternate crossings.
       Lanes 0 and 1 lead lanes 2 and 3 by 30 ns, lane 0 sends 22 records
       into bank 0 with its frame already buffered, and the others finish
       early. Lane 0 is refused from the third cycle, the crossing holds
       the lanes back for 8 cycles, and bank 0 drops lane 0's 22nd record
       while no lane is near its drop level.
     - serious
     - Open. Proposed: a threshold of 22 records, with line rate stated as
       20 and 22 records a crossing. Until then the plan's "the 21 records
       let a bank fed by one lane at line rate write its whole crossing"
       holds for frames of 21 records only.
     - No bench run (``hot_sustained`` sends 21 records a crossing)
   * - 45
     - Three lanes put 22 records each into bank 0 and 22 into other banks
       every fourth crossing, and lane 3 sends 20 a crossing into other
       banks. When a busy lane's bank-0 records alternate with other
       banks, the lane that gets bank 0's free entry is not refused in
       that cycle, the held-back count restarts, and shedding waits for the
       drop level as before finding 41 (lane 3 peaked at 57 items in the
       model, with no frame lost).
     - serious
     - Open. The proposed rule, an unfinished lane counting toward the
       hold when it holds two or more items or had a refusal, was tried: it
       lost a record in 7 of 256 ``workload`` seeds, where the present rule
       loses none in 1,024. No frame was lost in the reviewer's model.
     - No bench run (``in_step_hot`` puts every record of a hot frame into
       the loaded bank)
   * - 46
     - "Waits for a lane" was not defined, and under the joining text's use
       a lane 65 ns behind is waited for in almost every cycle.
     - minor
     - The specification now defines it: the lane takes part and has not
       finished the open crossing, or has not shown the start that the next
       open needs.
     - No run (text only)
   * - 47
     - The rejoin text read as if the empty cycles and the cycle without a
       full lane must meet, and the 80 ns example rejoined in a gap that a
       lane at line rate does not have.
     - minor
     - The rejoin no longer needs empty cycles (finding 42), and the
       specification says that "restarts at a drop" is the lane's own drop.
     - ``drop_uneven +bank=5`` (seed 38 rejoins while lane 3 streams)
   * - 48
     - The 135-record example of "Bank load" has all four lanes feeding the
       bank, so none finishes early and shedding waits for the drop level.
       Reads win after four cycles when shedding starts before the drop
       level, and a crossing that waits for a lane beyond the tolerated
       offset can bring the others to their drop level. The reserve is kept
       per lane, so three late lanes whose waits do not overlap could spend
       22 cycles before a drop.
     - minor
     - The specification's example, read wait and no-loss statement now
       say this, and the plan states the per-lane limit of the reserve
       argument. No traffic reaching the three-lane case was found.
     - ``hot_burst`` (the 135-record case with no frame cut)

