=====================
Hub testbench
=====================

The testbench ``roi_hub_tb`` drives ``roi_hub`` only at its ports and checks
every readout frame against a reference model written from the interface
specification. Four lane transmitters send 64b/66b streams at fixed bit
offsets (3, 29, 0 and 47 in most runs, other odd and even offsets in
``review``, ``merge`` and ``age``), a ring master sends and checks ring
frames, and a trigger driver keeps its own copy of the four request slots. The model
(``model/roi_model_pkg.sv``) holds the CRC, the scrambler, the lane frame
builder, the record of every lane frame sent and the expected answer to a
trigger.

Clocks and runs
===============

Every run uses the nominal clocks: ``core_clk`` at the period given by
``+period_ns`` (0.998 ns), the four lane clocks at 1.996 ns with phases of
0.137, 0.611, 1.173 and 1.589 ns, and ``ring_clk`` at 10 ns. The lane clocks
share one period because the tiles share a reference. Resets are held low from
time zero for 100 ns.

The bench is built and run by ``tb/run.sh`` exactly as the sign-off tool does
it. The script runs every run below and fails unless each ends with
``BENCH PASS``. The sign-off takes only the first list, because it takes at
most twelve runs. With two build jobs the build takes about 3.5 minutes, and
all 100 runs about two minutes.

.. list-table::
   :header-rows: 1

   * - runs
     - taken by
   * - the twelve runs of the test plan, at the default seed
     - the sign-off, with coverage and mutants, and ``tb/run.sh``
   * - ``sync_order``, the 38 runs of stopped and late lanes, the 25 runs
       of joining, low ``merge_wait`` and re-seeds, the 23 hot-bank runs and
       ``queued_record``
     - ``tb/run.sh`` only (``make bench-runs``, in CI)

How a frame is judged
=====================

The bench numbers the crossings it sends and remembers, for every lane and
crossing, the records, the send times of the start and end blocks and what the
hub must do with the frame. The default is that the frame is stored whole.
Around a reset, a lock loss, a configuration write or a lane offset beyond the
deskew range the test marks a time window, and frames that start inside it
become "never stored", "cut" or "uncertain" according to the rules below.

.. list-table::
   :header-rows: 1

   * - expectation
     - records in the answer
     - lane flags
   * - stored whole
     - all records in the mask, unless the bank count saturated, the bank
       dropped records of the crossing, or the entry was overwritten
     - absent 0, error set only for a bad frame CRC
   * - cut
     - the records before the cut, or a subset when the cut came from outside
     - absent 0, error 1
   * - never stored
     - none
     - absent 1, error 0
   * - uncertain
     - any subset of the frame, each record once
     - not judged

A record in an answer must have been sent by the lane named in its data block
for that crossing, must belong to a group in the mask and must appear once.
The end block must carry the CRC of the header and data payloads and the
number of data blocks. Overwritten entries are judged against a range, because
bank writes of later crossings go on while a request reads. The lower bound
counts records of later crossings whose lane frames ended more than 200 ns
before the trigger, the upper bound every record sent before the end block.
The lower bound is taken at the trigger and not at the header block because a
slot can read its banks long before its header leaves, while the framer is
still sending the frames of earlier triggers.

Status bit 2 must be set when a bank count of the crossing saturated, and may
be set only when some bank took more than 21 records of it. In a frame with
bit 2 set, a bank that took more than 21 records may lack any of them after
its first 21 (interface specification, "Bank load"), so the bench then asks
such a bank for its first 21 only, and only when one lane wrote it. With the
full mask and no uncertain lane, records sent plus entries overwritten must
lie between the count that the banks must have kept (all records of a bank
that took at most 21, and with bit 2 set 21 of one that took more) and the
readable count of
the crossing.

A request is called settled when every lane frame of its crossing in the
current epoch ended more than 600 ns before the trigger. Such a crossing is
readable, so the request never waits, and its header must leave within 14
cycles of the trigger or within 2 cycles of the end block of the frame ahead
of it, whichever is later. A header that leaves later means that the slot was
held back by something other than the output stream.

The readout stream is descrambled from its second block after a core reset.
The sync header of every block is compared with the headers of IEEE 802.3,
clause 49, which the bench types in wire order itself, so a data block must
start with 0 and a control block with 1 even if the model's constants were
reversed.
``ro_valid`` must come every second cycle, and unused payload bits must be 0.
The ring master compares ``ring_out_data`` and ``ring_out_frame`` with its
own input 58 cycles earlier in every cycle, with the hop count decreased and
the status and read data taken from the acting node.

Test plan
=========

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - specification rules
     - review findings
     - figures
   * - ``workload``
     - 120 crossings on four lanes at line rate, per-lane counts from 14 to
       28 records with each lane within 8 records of its share, random
       triggers for recent and old crossings, six latency triggers with the
       full mask while the lanes are idle, ``STS_RECORDS`` read before and
       after
     - Lane stream, Storage, Triggers, Readout stream
     - 1
     - ``records_per_kcycle``, ``header_latency_cycles``,
       ``data_latency_cycles``, ``cycles``
   * - ``ring``
     - every register type, status codes 001 to 100, hop counts 3 and 15,
       plain runs of 30 and 55 bits, a data gap, status registers after
       traffic, writes refused during a lane and a core reset, core status
       read 1.1 us into that 3.2 us core reset, a frame inside a ring reset,
       a frame 0 to 4 cycles after each of five ring resets, configuration
       back to reset values after a ring reset, eight core resets swept over
       the status handshake, writes to ``STS_LANES`` and ``LANE_STS2``, then ``lock_bad`` 1 on lane 0 shown by
       a single bad header before and during a ring reset and ignored after
       it, with 10 bad headers in a row on the default 16; then a ring reset
       of 300 ns in traffic with every crossing asked for, a read cut by it, a
       ``CORE_CTRL`` read four cycles after it, and ``STS_RECORDS``,
       ``STS_DROPS``, ``STS_LANES`` and ``LANE_STS0`` unchanged by it
     - Configuration ring, Clocks and resets
     - 9
     -
   * - ``lane_reset``
     - each lane reset alone in mid-traffic with the full answer of the
       crossings at its start and the lane flags of every crossing until the
       lane is back, lane 2 in the middle of a 120-record frame, a CRC error
       on lane 0, then lane 0 held in reset for 2.5 us with ``STS_LANES`` and
       ``LANE_STS0`` read during it, ``STS_DROPS``, ``STS_LANES`` and
       ``LANE_STS0`` at the end; twelve ``LANE_CFG`` writes acted on from
       20 ns before to 46 ns after the end of a 300 ns lane reset, three on
       each lane, each followed by a single bad header between two frames that
       shows the ``lock_bad`` in force; thirteen lane 2 resets swept over the
       ring's capture of ``LANE_STS2``; then nine lane 0 resets swept over the
       status handshake
     - Clocks and resets, Errors, Lane participation and release
     - 10
     -
   * - ``core_reset``
     - lane 1 30 ns behind, two ``CORE_CTRL`` writes, a core reset in
       mid-traffic with a trigger in every cycle from three before its end to
       twelve after, none of those sampled in the reset taken, ``CORE_CTRL``
       and ``STS_LANES`` read back; then 24 core resets swept over the
       ring's capture of ``STS_DISCARDS``, with every lane out of the merge
     - Clocks and resets, Triggers, Registers
     - 9
     -
   * - ``lane_errors``
     - bad CRC, cuts by an invalid header, an unknown control type and a new
       start, idles inside a frame, stray data and end blocks, fillers in the
       low record and a block of two fillers, three bad start crossings, a
       skipped crossing, the wrap from 4095 to 0, loss and regain of lock
       inside a frame, then the error counters; then 4,100 bad CRCs on lane 1
       (disabled) and 17 lock losses on lane 3, read back exactly
     - Errors, Start window and seeding
     - 6
     -
   * - ``deskew``
     - lane 2 40 ns late, then 80 ns late, then in step, the clocks of lanes
       3, 0 and 1 stopped for 300 ns in turn (every lane must count a drop),
       then ``merge_wait`` 255 with lane 2 90 ns late, the other lanes
       judged and their cut counts in ``LANE_STS`` unchanged, then lane 3
       stopped for 300 ns with ``merge_wait`` still 255 so that it restarts
       within 255 cycles of its drop, ``STS_LANES`` read 1 us after the
       restart while it sends (lane 3 back, 255 cycles after its drop) and
       after the traffic, and again no cut counted by the other lanes
     - Joining and dropping, Errors
     - 1, 16, 19
     -
   * - ``triggers``
     - requests before the first close, expired, skipped and overwritten
       crossings, four waiting slots and a refused fifth, a trigger in every
       cycle while slots free, more than 256 triggers, then 24 full-mask
       answers of 48 to 76 records with two or three frames outstanding, so
       that every slot is taken while older frames leave
     - Triggers, Outcomes where requests meet
     - 3, 4, 5, 8
     -
   * - ``banks``
     - 84 records into bank 5 in one crossing, 130 records into bank 3 from
       one lane, 140 into bank 6 from two lanes; then slot 1 reads a
       crossing of 120 records, 90 of them sent to bank 2, with mask 0 while
       a crossing sends 120 records to bank 2, slot 2 waits for that
       crossing, slot 3 holds a finished empty answer and slot 0 waits for
       the empty crossing that closes right after it, so that both waiting
       slots ask for the index together; 84 records into bank 2 in one
       crossing and 120 in the next, the first asked for with the full mask
       while the second keeps bank 2 busy; then, for every bank, a crossing
       of 24 records in that bank alone, asked for with the full mask 30 ns
       after lanes 0 and 1 start 22 records each into the bank, and the hot
       crossings read back whole
     - Storage, Bank load, Triggers, Outcomes where requests meet
     - 15, 17
     -
   * - ``review``
     - lane 1 16 ns behind rejoins after its reset and after a disable and
       enable, then a core reset released between the starts of lanes 0, 2
       and 3 and the start of lane 1
     - Joining and dropping, Start window and seeding
     - 2, 7
     -
   * - ``gap``
     - every lane disabled for 40 crossings, two requests for crossings in
       the gap waiting through it and answered not recorded, a crossing sent
       while the lanes were disabled asked for afterwards and answered not
       recorded, a crossing sent whole before the disable asked for after the
       re-seed and answered with its records, a sequence error counted, and
       ``STS_LANES`` at the lanes' last crossing
     - Start window and seeding
     - 14
     -
   * - ``merge``
     - lane 1 16 ns behind; twice, after crossing N closes, lanes 0, 2 and 3
       send nothing for N+1 and start N+2 at least 8 ns before lane 1 starts
       N+1 (once with 4 records, once empty); lane 1 disabled over the ring
       100 to 230 ns into a 300-record frame and enabled 1.15 us later; every
       crossing asked for; no sequence error, no drop and discards on lane 1
       only
     - Lane participation and release, Start window and seeding, Joining and
       dropping
     - 2, 7; merge model: opening rule, cut on start
     -
   * - ``age``
     - 300 crossings at the crossing rate with 0 to 3 records per lane, lane
       flags that differ between B and B+128, a skipped crossing every 29 and
       bursts of four empty crossings two lane cycles apart; about 100
       full-mask triggers 124 to 131 crossings behind the newest closed
       crossing at random cycles
     - Triggers, Storage
     - 4; pipeline model: age check at index read
     -

Every run also checks that ``ro_valid`` is 0 while the core is in reset.

In ``banks`` the lanes in step reach their drop level behind the large
crossings, so the hot banks drop records. At the sign-off's seed bank 5 drops
13 of its 84 records and bank 6 drops 72 of its 140, so the crossing from two
lanes does not reach the saturated count. The run checks the rules of "How a
frame is judged" on every answer, which for the 130 records of bank 3 means
at most 127 records, each once, status bit 2 and the lane's first 21 records.
A count that wraps (review finding 17) therefore still fails the run. Because
status bit 2 is set both for a saturated count and for dropped records, and
the run does not read ``STS_LOST``, the bench asks for only those 21 even when
the bank dropped nothing. That the first 127 are returned is thus not checked.

The third phase of ``banks`` times reads against a busy write queue. Lanes 0
and 1 send two records a cycle into one bank, which writes one, so the
bank's queue holds two records for about 40 cycles. A lane holds at most 24
items of that crossing, fewer than the drop level, so a read may wait at
most four cycles behind the queue. The crossing asked for has its 24
records in the hot bank alone, the request is settled and the frame ahead
has left, so the first data block must leave within 14 + 4 = 18 cycles of
the trigger and the header within 14. In the RTL they leave after
16 and 6 cycles in every bank. A second request with an empty mask keeps
the bank's port busy, and afterwards every record of each hot crossing must
come back exactly once.

Resets by domain
----------------

Each domain's reset is given alone in mid-traffic, with the traffic across
it judged by the rules above, and an access is made in the first cycles after
it ends.

.. list-table::
   :header-rows: 1

   * - domain
     - reset alone in mid-traffic
     - access just after the reset
     - run
   * - core
     - in traffic with lane 1 30 ns behind, frames around it judged,
       ``ro_valid`` low and triggers ignored during it, ``CORE_CTRL`` writes
       refused during it (``ring``)
     - a trigger in every cycle from three before the end of the reset to
       twelve after, the first taken at most four cycles after the input
       rises and none before
     - ``core_reset``, ``ring``
   * - core
     - 24 resets in traffic swept over a status capture
     - ``STS_DISCARDS`` read 0 to 46 ns after the reset input falls, no
       capture of a changing held word
     - ``core_reset``
   * - ring
     - 300 ns in traffic, a read cut by it and not acted on, every crossing
       answered, the configuration back at its reset values, counters
       unchanged
     - a frame 0 to 4 cycles after each of five ring resets, and a
       ``CORE_CTRL`` read 4 cycles after the reset in traffic
     - ``ring``
   * - lane 0
     - 50 ns in traffic, and 2.5 us with ``STS_LANES`` and ``LANE_STS0`` read
       during it
     - ``LANE_CFG0`` writes acted on 20 ns before and 4 and 30 ns after the
       end of a reset
     - ``lane_reset``
   * - lane 1
     - 45 ns in traffic
     - ``LANE_CFG1`` writes 13 ns before and 11 and 35 ns after
     - ``lane_reset``
   * - lane 2
     - 60 ns in traffic, inside a 120-record frame
     - ``LANE_CFG2`` writes 6 ns before and 17 and 41 ns after
     - ``lane_reset``
   * - lane 3
     - 40 ns in traffic
     - ``LANE_CFG3`` writes 2 ns before and 22 and 46 ns after
     - ``lane_reset``

A lane's blocks are its own access too, but a lane needs at least
``lock_good`` headers after its reset before it takes part, so the bench
judges its first frames after a reset only from 800 ns on.

Each of these checks was seen to fail once on a broken copy of the RTL: the
patches ``tests/cases/bench_resets_ignored.patch`` (readout reset tied off,
ring-held writes and a status source's reset dropped),
``bench_readout_reset_short.patch`` (the readout reset cut to its first
cycle) and ``bench_ring_reset_lost.patch`` (the ring registers never reset)
apply with ``git apply`` to a copy of the checkout.

Partition bench
---------------

The partition's own bench (``tb/unit/roi_lane_tb.sv``) drives the
partition's ports alone. ``tb/unit/run_lane.sh`` builds it and runs
``workload`` and every run in the table, ``reset_order`` from 16 random
power-up states. The partition's sign-off takes the same runs except
``reset_order``, as an extra bench for coverage and mutants.

.. list-table::
   :header-rows: 1

   * - domain
     - case
     - run
   * - lane
     - reset alone in mid-frame and relock at a new bit offset; reset with
       every buffer full, no entry of the elastic buffer comes out after it
     - ``lane_reset``
   * - lane
     - first cycle after the reset: the configuration's held copy is in
       force and headers seen during the reset do not count; ``LANE_STS``
       reads 0 at the end of 40 resets swept over the status handshake
     - ``lane_reset``
   * - lane
     - a reset swept over a status capture, no capture with bits in flight
     - ``status_reset``
   * - lane
     - counters saturate at 255, 127 and 65,535; ``lock_bad`` 9 kept
       through 8 bad headers just after a lock
     - ``counters``, ``lane_errors``
   * - core
     - one-cycle and long resets in mid-frame and between frames, no output
       in reset; a start block in the first lane cycle after the reset gives
       a whole frame; a full buffer drains two items a cycle
     - ``core_reset``, ``overflow``
   * - ring
     - reset in traffic with frames whole, counters kept and the
       configuration back at its reset values; a toggle during the reset
       ignored and a write in the first ring cycle after it loaded
     - ``ring_reset``
   * - lane and core
     - power-up with resets that do not overlap, from 16 random states
     - ``reset_order``
   * - lane and core
     - a lane reset of one or two lane cycles whose input falls 0 to 10 lane
       cycles after the start of a ten-cycle core reset, at eight phases of
       the lane clock 125 ps apart, each from a buffer that has passed 4 to
       6 entries; no item comes out until the frames sent after relock
     - ``reset_race``
   * - lane
     - one frame typed block by block with its sync headers in wire order and
       its CRC from ``zlib.crc32``, stored whole
     - ``sync_order``

The lane side sees a core reset for about six lane cycles after it ends,
through the stretch and its synchronizer, so a lane reset in that time can
clear the write pointer while the read side already runs. ``reset_race``
puts a lane reset of one or two lane cycles on every core edge of that
window and on both sides of it (176 cases). Resets that short never clear
the pointer, and the run checks that nothing comes out of them. The lane
clock's phase is set by stretching one of its low phases.

Elastic buffer bench
--------------------

In RTL simulation the synchronizers of the write pointer and of the lane
reset level always resolve on the same core edge, but in silicon either can
take a cycle longer. The elastic buffer bench (``tb/unit/roi_elastic_tb.sv``,
built and run by ``tb/unit/run_lane.sh``) therefore drives the elastic buffer
and the entry splitter alone and can delay the read side's copy of either
one by a core cycle. Because it reaches inside the buffer to do so, it is not
part of the sign-off.

Each run sweeps a lane reset of 1, 2, 3, 5 or 20 lane cycles that rises 0 to
14 lane cycles after a ten-cycle core reset begins, at eight phases of the
lane clock 125 ps apart (600 cases). Every case starts from a drained buffer
whose write pointer is away from 0 and whose next entry holds an old start
item, so a read made while the pointer is being cleared sends that start on.
Any item into the deskew buffer before the two frames sent after the reset
fails the run. In 144 cases the pointer is cleared after the core side has
left reset.

.. list-table::
   :header-rows: 1

   * - run
     - copy delayed by one core cycle
   * - ``aligned``
     - none
   * - ``level_late``
     - lane reset level
   * - ``pointer_late``
     - write pointer

The runs check the fix of review finding 25 (plan, "Elastic buffer and
resets"). A pointer captured half-way is not modelled. The rule that the read
side copies the pointer in every cycle of the level, from two lane cycles
before the clear to two lane cycles after it, is what covers that case.

Store, readout and ring benches
-------------------------------

Three more unit benches drive a block of the core at its own ports. Each has
its script in ``tb/unit``, and the sign-off does not take them.

.. list-table::
   :header-rows: 1

   * - script
     - bench
     - runs
   * - ``run_store.sh``
     - ``roi_store_tb``, the store (release FIFOs and merge, crossbar, banks
       and index) with lane models at line rate
     - ``+line_rate``, ``+saturate``, ``+core_reset``, ``+jump``,
       ``+jump_sparse``
   * - ``run_readout.sh``
     - ``tb_roi_readout``, the readout with a behavioural store
     - a single run through every request outcome, a wait through a
       re-seed, saturated and overwritten entries, a core reset, four slots
       reading one bank and random traffic. In the shared bank case triggers
       A to D arrive on consecutive edges for crossings stored in bank 3
       alone. Every read loaded into that bank's port must belong to the
       oldest trigger that wants the bank, and A's first data block must
       leave within 14 cycles (interface specification, "Outcomes where
       requests meet" and "Triggers")
   * - ``run_ring.sh``
     - ``roi_ring_tb``, the ring node and registers with their domain copies,
       then ``roi_hub_ring_tb``, ring access through the whole hub
     - one run each

In ``+jump`` every lane's crossing numbers jump 40 ahead near the end of the
traffic, and ``+jump_sparse`` then sends a frame only on every other crossing
(review finding 14). Each lane's two starts after the jump must be rejected
before the re-seed, the crossings before the jump must keep their index
entries, and those passed over and those without a frame must read as not
recorded (interface specification, "Start window and seeding").

``make unit-benches`` runs these scripts and ``tb/unit/run_lane.sh``, and
``make bench-runs`` runs ``tb/run.sh``. CI runs both in a group of their own,
beside the sign-off's bench runs of both levels with coverage and mutants in
its ``bench-mutants`` and ``lane-mutants`` steps.

Joining, low merge_wait and re-seeds
------------------------------------

These runs check how the release merge treats a lane that runs behind the
others, from seeding on and when it comes back, and how it follows the lanes
to new crossing numbers.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - what it checks
   * - ``merge_wait_low +wait=0 +seed=1``, ``+wait=1 +seed=3``
     - ``CORE_CTRL`` at ``0x00F`` or ``0x01F``, four lanes at line rate (20
       and 22 records on alternate crossings) with one lane 80 ns behind from
       the first crossing, after power-up and again after a core reset (lanes
       3 and 0 at seed 1, lanes 1 and 2 at seed 3), and every crossing asked
       for, the first four and every 16th with the full mask
     - the late lane is dropped and counted in ``STS_DROPS``, and the lanes
       in step keep every frame and count no cut frame in ``LANE_STS``
       ("Joining and dropping", "Start window and seeding")
   * - ``join_behind +case=reset``
     - 14 records a crossing, lane k 20 ns behind, its reset held 60 ns in
       traffic while its tile keeps sending
     - the joining lane's frames are stored from 800 ns after it came back,
       and ``STS_LANES`` shows every lane taking part at the end ("Joining
       and dropping")
   * - ``join_behind +case=reset_sparse``
     - the same with 1 record a crossing and lane k 8 ns behind
     - as above
   * - ``join_behind +case=drop``
     - 14 records a crossing, lane k 80 ns behind for 12 crossings, silent for
       two, then 20 or 28 ns behind
     - as above, and the lane is counted in ``STS_DROPS``
   * - ``join_behind +case=power_up``
     - lane k's reset released 2 us after the others, its frames 8 ns behind
       with 1 record a crossing
     - as above
   * - ``join_behind +case=all_resets``
     - all four lane resets held 60 ns together while the lanes are quiet,
       then frames of a start and an end block only, lane k 5 ns behind
     - as above
   * - ``reseed_keep +lane=1 +seed=1``, ``+lane=3 +seed=2``
     - one lane enabled (``merge_wait`` 4) with 0 to 5 records a crossing,
       reset for 60 ns, later out of lock, later disabled and enabled, each
       time coming back more than 8 crossings on
     - after each re-seed the crossings 3 and 20 before the newest one done
       before it are answered with their records, and the last four
       crossings of the lane are stored ("Start window and seeding")
   * - ``reseed_sparse +seed=1``, ``+seed=3``
     - four lanes at 4 records a crossing, and after 40 crossings every lane's
       crossing numbers jump ahead by 300 to 1,300 and the lanes send only
       every other crossing
     - the hub follows the lanes from the 8th crossing after the jump and
       stores their records ("Start window and seeding")
   * - ``leave_rejoin +seed=1``, ``+seed=2``, ``+wait=2 +seed=1``
     - ``CORE_CTRL`` at ``0x00F`` or ``0x02F``, lanes 0 to 2 at line rate (20
       and 22 records on alternate crossings) over all banks, and lane 3 at
       14 records a crossing 50 ns behind them (``+lag``), so that it is
       dropped and rejoins again and again. Over 600 crossings a full-mask
       request goes to one of the four newest crossings done every 60 to 120
       cycles while fewer than two are outstanding.
     - every lane's records in an answer agree with its flags (see below),
       and lanes 0 to 2 are never dropped and count no cut frame ("Lane
       participation and release")
   * - ``jump_back +seed=1``, ``+seed=2``
     - four lanes at 4 records a crossing, ``CORE_CTRL`` written to 0 before
       crossing 40, the lanes' crossing numbers 300 to 1,300 back
       (``+jump``) from crossing 60 while no lane takes part, and
       ``CORE_CTRL`` written to ``0x04F`` before crossing 64
     - the hub follows the lanes from the 8th crossing after the enable and
       stores their records ("Start window and seeding", "Joining and
       dropping")
   * - ``jump_back +silent=1 +seed=3``, ``+silent=3 +seed=4``
     - ``jump_back`` with lane K (``+silent``) sending only idle blocks from
       the crossing of the disable on, so that after the enable it takes part
       locked and enabled without ever showing a start
     - as ``jump_back`` for the other three lanes, lane K absent in every
       answer from the 8th crossing after the enable, and ``STS_LANES``
       showing lane K taking part at the end ("Start window and seeding",
       "Joining and dropping")
   * - ``reset_after_end +seed=1``, ``+seed=2``
     - on every fourth crossing lanes 0 to 2 send 40 records each into bank
       0 and lane 3, in step, sends 6 into the other banks, with 2 to 4
       records a lane between and crossings 25 lane cycles apart. Four
       times, 14 ns after the end block of lane 3's frame of such a crossing,
       ``lane3_rst_n`` is held low for 40 ns while bank 0 keeps the crossing
       open.
     - lane 3 is flagged neither absent nor error in that crossing and a
       full-mask answer returns its 6 records, lane 3 is absent or flagged
       in every crossing whose frame starts in its reset or in the 120 ns
       after it, and lanes 0 to 2 keep every frame, are never dropped and
       count no cut frame ("Lane participation and release", "Bank load")

``join_behind`` runs each case with two lanes (``+lane``), 0 and 3, 1 and 2,
2 and 0, 3 and 1, and 1 and 3 in the order above. The lanes in step send at
0 ns, so the late lane trails each of them by more than their frame length.
The joining lane gets the window that a lane in step gets after its own
reset, so its frames that start 800 ns (32 crossings) or more after it came
back must be stored and must not be flagged absent.

In ``reseed_sparse`` the hub must follow the lanes from the 8th crossing after
the jump on. The start window spans 8 crossings, so after 8 crossings in which
every lane sent starts outside it the lanes have plainly moved on. That allows
four frames here, where the re-seed of consecutive crossings needs three.
``STS_LANES`` read 60 crossings after the jump must show a last closed
crossing past that bound, every frame sent from there on is asked for with the
full mask, and ``STS_RECORDS`` must count their records. The requests are sent
only when ``STS_LANES`` shows the hub past the bound, because otherwise they
would wait until the old crossing numbers come back. Crossings before the jump
are asked for at least 8 crossings ahead of it, because they expire once the
hub follows.

``jump_back`` asks for the same after a jump back. When the lanes are enabled
again, every one of them shows starts at or before the last closed crossing,
as a lane that trails the others does. The two ``CORE_CTRL`` writes are posted
with fixed start cycles, so that they are acted on half a crossing before
crossings 40 and 64, which is about as close together as two ring frames can
be (56 ring cycles). ``STS_LANES`` read 60 crossings after the jump must show
a last closed crossing between the 8th crossing after the enable and the
newest one sent, since a hub that stayed at the old numbers would still be
past the bound modulo 4096. Crossings before the pause are asked for before it, because
once the hub follows the lanes a request for them would wait for crossing
numbers that do not come back.

With a silent lane the re-seed still comes at the other lanes' second start
after the enable, but the seeding that follows waits for every lane that
takes part to show a start or be dropped. The silent lane is dropped once the
other lanes have filled their deskew buffers, about eight crossings later in
both runs, and the frames sent meanwhile wait in the buffers and are stored
after the seed. The silent lane then takes part again as a joining lane that
shows no start, which the merge does not wait for. Both runs fail when only
the silent lane's exception is taken out of the re-seed rule, while the plain
``jump_back`` runs still pass, and they fail on the RTL before the release
merge change as the plain runs do.

In ``reset_after_end`` lane 3 stops taking part during the crossing after it
has delivered its end item, which must leave its data and flags as they are.
The crossings are 25 lane cycles apart rather than the 17 of ``hot_burst``.
At 17 the hub stays a few crossings behind the tiles, so lane 3's frame would
still wait in its buffers when the reset comes and the run would test a lane
that stops before it delivers anything. At 25 the merge takes lane 3's end
item about 10 ns before the reset takes the lane out, and the crossing closes
about 100 ns later. Lanes 0 to 2 hold the crossing open with bank 0, which
loses no record at either seed. The run asks for every light crossing with a
sparse mask and for one hot crossing in four with the full mask, among them
every crossing with a reset. Other hot crossings are not asked for, because a
request reads every entry of its crossing and, while a lane is at its drop
level, a read of the loaded bank waits up to sixteen cycles. A full-mask answer
whose bank 0 entries were overwritten still counts for lane 3 when none of
lane 3's banks can have wrapped by its end block. The RTL before the release
merge change set no error flag for a lane that leaves, so the run passes on
it. It fails on a copy of the present merge that also flags a lane leaving
after its end item, on which ``leave_rejoin +seed=1`` passes.

The model leaves lane 3 of ``leave_rejoin`` uncertain, so the run adds a check
of its own to every answer without an overwritten entry or status bit 2. For
each lane it counts the records of the mask that the lane sent for the
crossing and those in the answer. A lane flagged neither absent nor error
must return all of them, and an absent lane none. A lane that stops taking
part during a crossing keeps what it delivered before the stop, and a lane's
records are stored in the order received, so every lane must also return
each record of the mask that it sent before the last one returned. The check
covers lanes 0 to 2 as well, because the model does not count the records of
a full-mask answer while any lane is uncertain. With lane 3 50 ns behind,
about half of the answers lack some of its records.

Stopped and late lanes
----------------------

These runs check that the lanes in step keep every frame when another lane
stops, falls 80 ns behind or trails them by 55 to 65 ns (review findings 19,
20, 28 and 40), and that a lane 30 ns behind is kept whole while the others
overload a bank (finding 34).

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``stopped_lane +seed=13``
     - lanes in step at 18 records a crossing, the clocks of lanes 3, 0, 1 and
       2 stopped for 300 ns in turn, every crossing asked for, and every
       stopped lane counted in ``STS_DROPS``
   * - ``late_lane +seed=54``
     - lane 2 80 ns behind the others for 1.5 us, every crossing asked for,
       only lane 2 counted in ``STS_DROPS``, and lane 2 taking part again
       700 ns after it is back in step
   * - ``late_lane +count=0 +seed=54``
     - the same at line rate (20 and 22 records a crossing), whose frames
       leave no empty cycle at a dropped lane's head (review finding 42)
   * - ``deskew +seed=93``
     - the ``deskew`` run with another seed
   * - ``drop_uneven +seed=1``
     - lanes 0 to 2 at line rate with ``merge_wait`` 8, the clock of lane 3
       stopped for 300 ns three times; over two to four crossings that start
       from 30 ns before to 30 ns after each stop, one lane in step sends 0
       to 2 records a crossing and another 21 to 25, every crossing asked
       for, only lane 3 counted in ``STS_DROPS``, and no cut frame in
       ``LANE_STS`` of lanes 0 to 2
   * - ``drop_uneven +bank=5``, seeds 1 to 20 and 38
     - the same with every record of the long frames in bank 5; at seed 38
       the lanes in step stay full through lane 3's stop, so lane 3 rejoins
       while it streams again
   * - ``overload_tolerated``, seeds 1, 2, 11 and 36
     - after 24 light crossings, on every fourth crossing lanes 0 to 2 send
       40 records each into bank 0 and lane 3, 30 ns behind them, sends 32
       into bank 4, with 2 to 8 records a lane over all banks between, 12.5
       lane cycles apart. Every such crossing is asked for with the full
       mask, and recent crossings with random masks every 150 to 250 cycles.
   * - ``late_hot``, eight settings (below)
     - lane k at 14 records a crossing, 55 to 65 ns behind the others, lane h
       at 21 and 20 records on alternate crossings, all into bank b, and the
       two other lanes at 20 and 22 records. Lane k and the two other lanes
       use the other seven banks. ``merge_wait`` is 0 to 9, and over 420
       crossings a request with a mixed mask goes to one of the five newest
       crossings done about every 125 cycles. The lanes in step keep every
       record with neither flag, are never dropped and count no cut frame,
       while lane k may be dropped.

In ``drop_uneven`` the lane with short frames goes back to line rate
afterwards, and the lane with long frames sends less in the next crossings
until it is back at its share. With ``+bank=5`` a long frame puts up to 25
records into one bank while the lanes in step are at their drop level, and
with the reads of the triggers the bank can fall behind. It may then drop
records after its first 21, as "How a frame is judged" allows, while the lane
flags of the lanes in step are judged in full.

The settings of ``late_hot`` are these, and a setting left out is drawn from
the seed. The last four cut a frame of a lane in step on the RTL whose drop
count restarted at every wait and whose dropped lanes rejoined while others
were full (finding 40).

.. list-table::
   :header-rows: 1

   * - ``+lane`` (k)
     - ``+hot`` (h)
     - ``+bank`` (b)
     - ``+lag``
     - ``+wait``
     - ``+seed``
   * - 2
     - 0
     - 1
     - 60
     - 1
     - 1
   * - 1
     - 2
     - 0
     - 55
     - 2
     - 2
   * - 0
     - 3
     - 1
     - 64
     - 7
     - 15
   * - 3
     - 1
     - 2
     - 55
     - 8
     - 4
   * - drawn
     - drawn
     - drawn
     - 65
     - 8
     - 203, 259 and 304
   * - drawn
     - drawn
     - drawn
     - 80
     - 7
     - 93

Lane h alone fills bank b at one lane's line rate, which leaves the bank
about four cycles a crossing for the reads of the triggers, and lane k lies
between the tolerated offset and the 80 ns at which a lane is surely dropped.
Besides the model, the record check of ``leave_rejoin`` judges the lanes in
step.

In ``overload_tolerated`` the hub cannot write 120 records into bank 0 every
fourth crossing at the crossing rate, so bank 0 is overloaded ("Bank load").
Lane 3 is within the tolerated offset and is judged like the others. No lane
may be dropped, flagged or count a cut frame, and lanes 0 to 2 must return
every record outside bank 0 and at least 21 of bank 0's in each hot
crossing. The run reads ``STS_LOST`` at the end, and
because every hot crossing is seen whole in a full-mask answer, the losses
that the answers show must add up to it exactly. A bank loss without status
bit 2 fails the run, and so does bit 2 in a crossing where no bank can have
dropped a record.

Lane 3 reaches bank 4 from a backlog at up to two records a cycle, so bank 4
meets the overload conditions as well and drops some of lane 3's 32 records
in each hot crossing while lane 3 carries no flag. "Bank load" allows this for
any bank, so the run counts those losses with bank 0's. At seeds 1, 2, 11 and
36 ``STS_LOST`` is 979, 1,023, 1,037 and 1,002, of which bank 4 lost 68, 84,
84 and 78 (bench at the commit that added seeds 11 and 36). Seeds 11 and 36
failed on the RTL before the shedding change, which left hot crossings of
bank 0 open so long that their full-mask answers found entries overwritten.

Hot banks
---------

These runs load one or two banks at and above what a bank writes in a
crossing, mostly right after lane 3 is stopped and dropped, so that lanes 0
to 2 sit at their drop level (interface specification, "Bank load", and
review findings 15, 20 and 41). In ``in_step_hot`` no lane stops, and the
lane that avoids the loaded bank is the one whose buffer fills. It cut
frames of that lane in 24 of 32 seeds of load 1 and 7 of 32 of load 2 on
the RTL that shed only at the drop level. Except in ``hot_sustained`` every crossing is asked
for, a crossing with a hot bank with the full mask.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - loss
   * - ``hot_burst``, seeds 1, 3, 7, 8 and 18
     - on every fourth crossing the four lanes send 32, 31 or 32, 40 and 32
       records into one bank, another bank each time, and 2 records a
       crossing in between, with crossings 17 lane cycles apart
     - allowed
   * - ``hot_sustained``, seeds 1 and 2
     - every lane sends 21 records a crossing into a bank of its own at line
       rate and lane 3 stops, and the last 12 crossings are asked for after
       the traffic
     - none, and no frame with status bit 2
   * - ``hot_overload``, seeds 1, 5 and 7
     - twice, lane 3 stops and over the next six crossings one lane sends 23
       to 25 records a crossing into one bank and another lane 2 or 3
     - required
   * - ``hot_two_banks``, seeds 1 and 7
     - as ``hot_overload``, but two lanes send 23 to 25 records a crossing,
       each into a bank of its own
     - required
   * - ``hot_lane_reset``, seeds 9 and 12
     - ``hot_overload`` with a lane reset of 50 ns in each overload, of the
       hot lane in the first and of the lane that is neither hot nor partner
       in the second
     - allowed
   * - ``hot_read``, seeds 3, 5 and 10
     - twice, one lane sends 21 records a crossing into one bank after lane 3
       stops, while requests with an empty mask keep all four slots reading
       that bank
     - required
   * - ``in_step_hot``, load 1 at seeds 1, 4, 6 and 11, load 2 at seeds 5
       and 14
     - on every fourth crossing three lanes send 20 to 30 records each (load
       2: 28 to 38) into one bank and 2 records over the other banks
       between, and the fourth lane sends 20 records a crossing (load 2: 14)
       that avoid the bank, in step or 16 or 30 ns behind, with
       ``merge_wait`` 0 to 9 and no lane stopped
     - required

At the end each run reads ``STS_LOST``, ``STS_RECORDS``, ``STS_DROPS`` and
``LANE_STS``. The full-mask answers that saw every record of their crossing
give a bank's loss as its shortfall below a count of 127, and ``STS_LOST``
must lie between the loss that they show and that loss plus what the other
crossings could drop. ``STS_RECORDS`` plus ``STS_LOST`` must lie within the
range of records that the banks can have taken. A bank that took at most 21
records of a crossing must return them all. No lane in step may be dropped or
count a cut frame, and lane 3 must be counted in ``STS_DROPS`` (in
``hot_burst`` and ``in_step_hot`` no lane is dropped). In ``hot_lane_reset`` only the lane that is
never reset is held to no cut frame, because a lane reset clears the
counters.

A record held behind reads
--------------------------

``queued_record`` builds the case of review finding 38 twice, below the drop
level. Lane 0 sends 120 records of crossing 690 into bank 5, and when
crossing 700 starts, three triggers ask for 690 with an empty mask. Lane 1
sends four records of 700 into bank 5 while their 360 reads go on. Each read
finds fewer than two records queued and goes first, so the last record of 700
waits in the queue until the reads end, about 350 cycles. The next crossing
starts 500 ns later, so no newer close passes 700 in the meantime.

The first time, a fourth trigger asks for 700 behind the readers, before it
is readable, and its answer must hold all ten records of 700. The second time
(crossings 710 and 720), 720 is asked for as soon as the readers' last end
block has left. Their reads are over by then and a bank writes in every cycle
in which its port serves no read, so 720 is readable and the request meets no
contention. Its header must leave within 14 cycles and its first data block
within 18, and the answer must again be whole. At the end ``STS_RECORDS`` must
equal the records sent, and ``STS_LOST`` and ``STS_DROPS`` must read 0. The
specification gives no figure for the wait itself, only that it lasts while
the other slots read.

The run fails on two broken copies of the RTL. With
``tests/cases/bench_queued_record_early.patch`` the index does not wait for
bank 5's queued records, so 700 is answered while its last record is still
queued and the answer counts one entry overwritten instead of the record.
With ``bench_queued_record_lost.patch`` bank 5 counts a record that waited 32
cycles at the head of its queue as written without writing it, and both
answers lack that record.

Sync header order
-----------------

The partition's sign-off takes its ``sync_order`` run, and the top's runs it
through ``tb/run.sh``, since the top's sign-off list is full. Every run of the
top checks the readout's sync headers against the typed wire order. At the
top ``sync_order`` sends 12 crossings of 1 to 12 records on every lane and asks for each of them. The
sync header of every frame block comes from the wire order typed in the bench
(a data block 0 then 1, a control block 1 then 0) and not from the model, so
the lanes are checked against the standard as well as the readout. The
partition bench's run of the same name sends one typed frame.

Readings of the specification
=============================

The bench takes these readings where the interface specification leaves room.

* A trigger that is on the port in the same cycle as an end block on
  ``ro_block`` is sampled at the next edge and takes the freed slot.
* The hub must tolerate a lane offset of at least 32 ns, and the bench runs
  a lane 40 ns late at 18 records a crossing. The release FIFO's 16 items
  come on top of the deskew buffer's drop level, so whether a lane 33 to
  70 ns late is dropped depends on the item rate. At 18 records a crossing
  a lane about 40 ns late is kept, less where a crossing's records crowd
  one bank or reads take the banks, and one 48 ns late is not. The bench
  asks for a drop at 80 ns.
* When a lane stops or trails the others (by 55 to 65 ns or by 80 ns in the
  runs), the lanes in step keep every frame, with any ``merge_wait``. The
  specification lists an elastic buffer overflow among the causes of a cut,
  but the drop rule is there so that lanes in step never reach it.
* Runs of ``ring_in_frame`` longer than 56 bits are cut into frames from
  their start; the bench sends only whole frames and shorter runs.
* The first readable answer after a core reset tells which trigger met the
  first cycle out of reset. That cycle must come within four cycles of the
  reset input rising, and ``ro_valid`` must start one to four cycles after it.
* A request at the edge of the age limit may be answered in full or as
  expired. The bench brackets the newest closed crossing at the index read by
  the crossings started up to 20 ns after the trigger, and the newest readable
  one by the crossings that ended 80 ns before it. It asks for the full answer
  when the bracket gives at most 127 crossings of age, for expired when even
  the newest surely readable crossing is 129 or more ahead (a skipped crossing
  is passed only by the close after it), and accepts either in between. The
  run fails unless both outcomes occur in between.
* A lane that is disabled inside a frame gets its error flag in that
  crossing, and the records it delivered before the disable are stored. The
  cut is made on the core side, so the bench does not expect it in the lane's
  cut counter of ``LANE_STS``. The lane's items are counted in
  ``STS_DISCARDS`` while it is disabled.
* A lane that is held in reset takes no part in the merge, so it is never
  dropped and ``STS_LANES`` shows it out of the merge.
* A dropped lane rejoins ``merge_wait`` cycles after its drop once no other
  lane is full, whether or not it sends. With ``merge_wait`` at 255 a lane
  whose clock stopped and restarted within 255 cycles of its drop takes part
  again about 255 cycles after the drop, and ``STS_LANES`` shows it in
  ``[3:0]``.
* The 14-cycle latency applies to a request for a readable crossing once the
  frames of earlier triggers have left. Frames whose triggers arrived early
  enough follow each other with no idle block between them.
* A status register must read 0 once its domain's reset has reached the
  ring, which we take to be within 200 ns of the reset input falling. The ring
  node takes the value when the whole 56-bit frame is in, so a read posted
  200 ns into a reset takes its value about 760 ns into it, and every such
  reset is held at least 1 us.
* A ``LANE_CFG`` write that is acted on before its lane's reset input rises,
  in a reset held 300 ns, must be refused. Around the end of the reset it may
  be refused or done, but a write done at some offset means that every later
  offset is done too, and a done value must then be in force in the lane. The
  RTL refuses the writes acted on up to 17 ns after the input rises and does
  those from 22 ns on.
* The readout stream stands still in a core reset. ``ro_valid`` must be 0
  from the seventh cycle of a core reset until the reset input rises.
* A status read acted on in the first 50 ns of its sender's reset may return
  the whole word from before the reset or the reset word 0, and nothing else.
* After a lane is enabled again, its first frames may or may not be stored,
  because a lane that is behind can show a start whose crossing has closed.
  The bench leaves the frames that start up to 900 ns after the enable was
  posted open.

Status during a reset
=====================

A status copy that is not cleared in its domain's reset keeps the snapshot
from before the reset only if the reset begins after the ring has
acknowledged a snapshot and before the domain has sent the next one. That
window is a few ns of a handshake period of about 60 ns, so a single reset
usually misses it. A ring reset leaves the handshake in a known phase, and
the bench sweeps the domain's reset over the first handshake after it: lane 0
from 52 to 84 ns after the ring reset in ``lane_reset``, the core from 54 to
86 ns in ``ring``, both in steps of 4 ns.

A sender's held word changes only on the ring's acknowledge, and its own
reset makes the next word 0. Three sweeps put the reset input's fall ahead of
a status read, lanes 2 and 0 and the core, each by 0 to 46 ns in 24 steps.
The lane first counts 15 CRC errors and 3 cut frames, so that its
``LANE_STS`` register holds ``8003000F``. Every lane is taken out of the merge for
the core's sweep, so that ``STS_DISCARDS`` stays saturated at ``FFFFFFFF``.
Each read must give that word or 0, and both sweeps fail unless both words
occur.

The reset word reaches the ring's copy only through two ring flops, either as
the sender's reset level or as the toggle of the cleared word. The core's
sweep therefore fails on a 0 read less than 20 ns (two ring periods) after
the reset input falls. A lane's reset also passes the lane's three-stage
reset synchronizer first, which makes 26 ns at the earliest, and the lane
sweeps fail on a 0 read sooner than 24 ns. Such a read was captured from a held word that changed
while the capture was pending, and with wire delays it can be any mix of the
two words.

.. list-table::
   :header-rows: 1

   * - register
     - reads the old word
     - reads 0
   * - ``LANE_STS2`` (``lane_reset``)
     - up to 27.4 ns into the reset
     - from 28.7 ns
   * - ``LANE_STS0`` (``lane_reset``)
     - up to 27.7 ns into the reset
     - from 29.0 ns
   * - ``STS_DISCARDS`` (``core_reset``)
     - up to 24 ns into the reset
     - from 27 ns

Checks beside sign-off
======================

The sign-off command does not trace scan chains, simulate in four states or
time the levels together, so the project has its own scripts for these
(``make checks``), each with a bad input (``make checks-bad``).

The shift-mode constraints cut hold on functional D inputs between the two
trees of a partition and between the top's domains, all under the one test
clock. The cut is safe because ``scan_en`` is 1 in shift mode. In the kit's
Liberty every ``SDFH`` flop has ``next_state : "(!D * !SE) + (!D * !SI) +
(SE * !SI)"`` with ``QN`` the stored state, which is ``!SI`` whenever ``SE``
is 1, and the ``ICG`` cells pass the clock whenever ``SE`` is 1. The
shift-enable trace (``tests/scan/enable_trace.tcl``) proves the structure
on the database: every register is a scan flop, and every flop's and clock
gate's ``SE`` pin, and every partition's ``scan_en`` pin at the top, is
reached from the ``scan_en`` port through buffers and an even number of
inverters, with one driver on each net. It assumes the Liberty functions
above and that the kit's ``BUF``, ``HB``, ``INV`` and ``CKINVDC`` cells are
the buffers and inverters their names say. The timing of ``scan_en`` itself
is left to the shift-mode constraints.

The four-state reset check (``tests/xcheck/run.sh``) simulates each
level's ASAP7 netlist in Icarus through reset and fails if a control output
is unknown afterwards. Synthesis folds some synchronous resets into the
next-state logic, and where a flop's output and its inverse meet again at
one gate, Icarus keeps the flop unknown through reset although every real
power-up value gives the same next state. This happened to two request-slot
state flops of the top until its synthesis kept state encodings; the
current netlist passes without help. When the check fails on a cell netlist, it takes
every flop that is unknown at a clock edge 60 ns into reset with an unknown
next state, ties the known nets around its combinational cone to their
simulated values, leaves the unknown ones free (the flop's own output among
them), and asks Yosys's SAT solver to prove the next state constant. Only
flops with such a proof are forced to that state for one cycle, and the
check runs again. A register whose reset is really missing has a next state
that follows its own unknown output, so no proof exists and it stays
unknown. The bad case of the top holds the framer's phase flop, which
drives ``ro_valid``, through reset and is still caught. It used to hold
``frame_open``. With state encodings kept, an unknown ``frame_open`` no
longer reaches a control output in the check's 1,000 cycles, because the
framer's block kind then settles to idle whatever ``frame_open`` is and no
trigger ever opens a frame. The check sends no trigger, so framer state that
matters only inside a frame is outside it. A random screen ahead of the proofs can only
leave a flop unresolved, and flops whose clock is stopped in reset keep
their unknown value.

What is not checked
===================

The index read held up by a close cannot be seen at the ports. The ``age``
run sweeps the trigger over every cycle of the crossing period instead, so the
race is met without being identified. The bank's read rule is checked through
the latency bounds of "Triggers" alone. A read that waits longer than the rule
allows is caught (third phase of ``banks``), but one granted sooner is not,
because the specification bounds no latency from below.

Simulation without delays changes every bit of a held word at one instant,
so a capture that takes bits in flight still reads as a whole word. The
core's sweep finds such a capture only by its timing, and the crossings check
does not judge this reset-domain crossing.

Frames inside a marked window are judged loosely, as the table shows. The
order of records in a frame is not checked, because the specification leaves
it free. Which records a saturated bank returns is checked only when one
lane wrote that bank in the crossing, and then only for the lane's first 21
(see ``banks`` under "Test plan"). Entries of a crossing that are half
overwritten are checked against a range, not record by record.

Mutants left alive
==================

Seven of the mutants drawn by the sign-off tool survive the bench: four of
the 30 drawn over all modules (26 caught, the bar is 26) and three of the 20
in control logic (17 caught, the bar is 14). Four of them cannot change
anything in a state that the design reaches from reset, two change only
timing that the specification leaves free, and one clears a register whose
value no output can show.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run fails
   * - ``roi_index`` bit 2 of ``track_left`` stuck at 0
     - ``track_left`` never reaches 4. In every bank the free count that the
       crossbar grants against, the records queued and the grants in flight
       add up to four, and the crossbar never grants more than the free
       count. We enumerated the bank's control states from reset over every
       grant and read request (128 states), and a close finds at most three
       records outstanding once the write of its own cycle is counted.
   * - ``roi_bank`` ``push_valid[1]`` stuck at 1 (bank 2, entry 2)
     - The same enumeration shows that the queue never holds four records,
       and holds three with the write pointer at 1 only in a cycle in which
       the SRAM writes entry 2, so the entry is never overwritten before it
       is written. The ``banks`` run makes reads of every bank wait four
       cycles while two lanes keep its queue busy, and finds no difference.
   * - ``roi_bank`` ``~rd_req`` stuck at 0 in the clear of ``read_wait``
       (bank 6)
     - The wait counter then also counts cycles with no read requested, up
       to 16, so after a quiet spell a read takes the port at once instead
       of waiting behind the write queue. Reads only come sooner, and the
       write that a read passes is done one cycle later. The specification
       bounds latencies from above only, so no run can tell. In the third
       phase of ``banks`` bank 6's first data block leaves after 12 cycles
       instead of 16.
   * - ``roi_frame_parser`` ``payload_locked`` stuck at 1 for data blocks
     - A frame opens only on a start block seen with ``payload_locked``, and
       any block seen without it inside a frame cuts the frame.
       ``payload_locked`` falls one block after the invalid header that
       loses lock, and that header has already cut the frame, so an open
       frame always has ``payload_locked`` set.
   * - ``roi_store`` reset of ``in_live`` lost
     - ``in_live`` copies the partitions' live flags, which the same core
       reset stage clears at the same edge, so it is 0 from the second reset
       cycle on. Only a core reset shorter than two cycles would show it, and
       the specification asks for 40 ns.
   * - ``roi_deskew`` ``item_count[5]`` stuck at 0 in ``send_second``
     - Lane 2 then sends one item instead of two at counts of 32 and 33.
       Those counts occur when lane 2 is more than about 32 ns ahead of the
       others (at 22 records a crossing its deskew buffer holds 40 items
       40 ns ahead), but the merge
       then draws on lane 2 only as fast as the late lanes allow, and one
       item less delays a release by a cycle or two. We ran lane 2 40 to
       47 ns ahead at 20 to 22 records a crossing with the mutant in all
       four lanes, and every run ended as it did without it. Those runs had
       the drop level at the depth. With the drop level at 32 these counts
       also keep lane 2's full flag up, and the bench still finds no
       difference.
   * - ``roi_gated_status_tx`` ring reset lost from the clear of ``held``
     - While the ring is in reset the core's sender then loads its snapshot
       instead of 0. The ring captures nothing during its reset, and after
       it the sender's first load, of the snapshot in both cases, comes
       before the first toggle that the ring can see, so no capture ever
       takes the cleared word.

The mutant that takes the term for reads below the drop level out of bank
1's read rule is caught by the third phase of ``banks``. The read then waits
for an empty queue or for sixteen cycles, and the first data block leaves 28
cycles after the trigger, where 18 are allowed.

The mutant that inverts the capture condition of ``LANE_STS0``'s ring-side
copy is caught. With it the copy follows the held word outside the handshake,
and in the ``lane_reset`` run's sweep over lane 0 it reads 0 23.2 ns after
the lane's reset began, sooner than the lane's reset synchronizer and two ring
flops allow (26 ns at the earliest, and the run fails below 24 ns).

The partition's own bench catches the ``item_count[5]`` mutant in its
``overflow`` run, which drains a full deskew buffer and expects two items in
every cycle until the last ("two items after a cycle with fewer"), but the
top's mutants are drawn against the top's bench alone.

In the partition, the sign-off's draw with the partition's bench as an extra
bench catches 30 of 30 and 19 of 20 (R20). One control mutant lives,
``stretch_count[0]`` stuck at 0 in the elastic buffer. It changes only which
lane resets clear the write pointer, and the read side follows the lane
reset level through every clear, so nothing at the ports changes. The
elastic buffer bench, which shows that the read side follows through the
clear, is not part of the sign-off's draw.
