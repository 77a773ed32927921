================================
sandgrouse-roi integration notes
================================

The chip places ``roi_hub`` as one hard block, a strip of 591.678 x
113.400 um in ASAP7 between two neighbours. Four copies of the partition
``roi_lane`` stand along its bottom edge, each over the PHY of its lane, and
eleven SRAM macros stand in one row along its top edge. This note gives what
chip integration needs at the boundary: the outline, the pins, the layers and
supplies, the clocks, resets and port budgets, scan, and the views that are
handed over. What the ports do is given in the interface specification.

The layouts of release run R41 (commits ``04a9daf`` to ``3ffa214``) give
SIGNOFF PASS at both levels, and the project's own checks pass on them,
with 97.9 ps of core_clk skew across the levels against 100 ps. Release
1.1 (R31, tag ``v1.1``) was the previous release with SIGNOFF PASS at both
levels, and its core_clk skew missed the limit (127.6 ps). R41 has R31's
floorplan. The outline and the supply figures below are R31's where a
run is named so, and otherwise R27's, which has the same floorplan. Unless
a run is named beside a figure, the other measured figures (partition and
pin coordinates, layer use, clock arrivals) were taken from R13's finished
layout of the top and the partition of R12, with R17's beside them where
they differ, and have not been measured again on R27, whose partition is
0.54 um narrower. The
SRAMs are the PDK's abstract macros with typical-only timing views, so every
timing, power and IR figure that involves them is an estimate.

Outline and placement
=====================

The die is 591.678 x 113.400 um (67,096 um^2, 5.2 to 1, R27), with the
core inset by 1.08 um on every side. The core width comes from four
partitions, three channels of 8 um and an end channel of 8 um at each side,
4 x 137.376 + 3 x 8 + 2 x 8 = 589.504 um, which the 54 nm site grid makes
589.518 um (R17, with the partition of R12 at 137.916 um: 593.838 um). The
core height comes from the 3 um lift, the partition, the 30 um logic band and
the 42 um macro row, 3 + 36.18 + 30 + 42 = 111.18 um, rounded up to 412 rows
of 0.27 um (111.24 um). The top's own cells fill only 20.9% of the core that
the partitions and macros leave free (R15's floorplan), so cell area does not
set the outline.

The partition is 137.376 x 36.180 um (R20, R27; 137.916 um in R12). Every copy is placed in R0, lifted to
y = 2.970 um so that the top's port buffers fit in the rows under it, with
its x origin on a 432 nm grid (a multiple of both the site and the M5
pitch). The snapping makes the channels slightly uneven.

.. list-table:: Partitions (um, lower left to upper right)
   :header-rows: 1

   * - instance
     - x
     - y
     - channel to the next
   * - ``u_lane0``
     - 9.072 to 146.988
     - 2.970 to 39.150
     - 8.100
   * - ``u_lane1``
     - 155.088 to 293.004
     - 2.970 to 39.150
     - 8.100
   * - ``u_lane2``
     - 301.104 to 439.020
     - 2.970 to 39.150
     - 7.668
   * - ``u_lane3``
     - 446.688 to 584.604
     - 2.970 to 39.150
     -

The macros have their signal pins on one edge on M4, and each is turned so
that those pins face the centre of the die. The output queue and the index
pair stand either side of a 20 um gap centred under the ``core_clk`` pin.

.. list-table:: Macros (um, lower left corner)
   :header-rows: 1

   * - macro
     - master
     - orientation
     - x
     - y
   * - bank 0 to bank 3
     - ``fakeram_256x64`` (16.72 x 42.0 um)
     - MY
     - 163.296, 190.032, 216.768, 243.456
     - 70.320
   * - output queue
     - ``fakeram_256x64``
     - MY
     - 270.192
     - 70.320
   * - index macro 0
     - ``fakeram7_128x64`` (16.72 x 21.6 um)
     - R0
     - 306.912
     - 90.720
   * - index macro 1
     - ``fakeram7_128x64``
     - R0
     - 306.912
     - 69.120 (66.960 from R15 on)
   * - bank 4 to bank 7
     - ``fakeram_256x64``
     - R0
     - 333.648, 360.336, 387.072, 413.808
     - 70.320

In R13 the two index macros are stacked edge to edge. From R15 on they stand
two halos (2.16 um) apart, because R13's router left a spacing marker
between them.

Pins
====

Signal pins sit on the die edge, on M5 along the bottom and top edges and
on M4 along the short edges. A signal pin is 0.024 um wide and 0.084 um deep
(0.192 um for ``core_clk`` and the four lane clocks). The flow gives each
group of ports an edge and a span of it, and the pin placer puts the pins
inside that span where the first global placement draws them.

.. list-table:: Top pins in R13's finished layout (um from the lower left corner of the die)
   :header-rows: 1

   * - edge, layer
     - ports
     - position
     - span allowed
   * - bottom, M5
     - ``lane0_block[65:0]``, ``lane0_rst_n``
     - x = 23.004 to 61.596 (``lane0_rst_n`` at 25.308)
     - 22.864 to 133.196, 80% of ``u_lane0`` around its centre
   * - bottom, M5
     - ``lane1_block[65:0]``, ``lane1_rst_n``
     - x = 169.116 to 207.708 (``lane1_rst_n`` at 171.420)
     - 168.880 to 279.212
   * - bottom, M5
     - ``lane2_block[65:0]``, ``lane2_rst_n``
     - x = 315.036 to 353.628 (``lane2_rst_n`` at 317.340)
     - 314.896 to 425.228
   * - bottom, M5
     - ``lane3_block[65:0]``, ``lane3_rst_n``
     - x = 460.572 to 499.164 (``lane3_rst_n`` at 462.876)
     - 460.480 to 570.812
   * - bottom, M5
     - ``lane0_clk`` .. ``lane3_clk``
     - x = 78.012, 224.028, 370.044, 515.628
     - under each partition's own ``lane_clk`` pin
   * - top, M5
     - ``core_clk``
     - x = 296.892
     - centre of the edge
   * - top, M5
     - ``ro_block[65:0]``, ``ro_valid``
     - x = 207.900 to 231.324 (``ro_valid`` at 220.380)
     - 207.843 to 385.995, shared by the four groups of the top edge
   * - top, M5
     - ``trg_bx[11:0]``, ``trg_mask[31:0]``, ``trg_valid``
     - x = 222.684 to 224.796, 224.988 to 230.940, 231.132
     -
   * - top, M5
     - ``core_rst_n``
     - x = 232.284
     -
   * - top, M5
     - ``scan_in[12:0]``, ``scan_out[12:0]``, ``scan_en``
     - x = 220.572 to 385.884 (``scan_en`` at 384.732)
     -
   * - left, M4
     - ``ring_clk``, ``ring_in_data``, ``ring_in_frame``, ``ring_rst_n``
     - y = 46.620, 41.436, 41.244, 28.380
     - 28.350 to 85.050, the middle half of the edge
   * - right, M4
     - ``ring_out_data``, ``ring_out_frame``
     - y = 42.204, 41.244
     - 28.350 to 85.050

Note that the trigger and readout pins came out 65 to 89 um left of the
centre in R13 and in R17 alike, above bank 2 and the channel beside it, and
not over the gap under ``core_clk``. The span allows that, and the output PHY and trigger receiver
must reach them there.

Because the pins follow each build's placement, their positions inside a span
change from one build to the next. The edges, the layers, the spans and the
lane and clock pins stay. R15's placement, which R17 carries, moves these:

.. list-table:: Pins that moved between R13 and R15's placement (um)
   :header-rows: 1

   * - ports
     - R13
     - R15 and R17
   * - ``ro_block[65:0]``, ``ro_valid``
     - x = 207.900 to 231.324, 220.380
     - x = 207.900 to 220.572, 220.764
   * - ``core_rst_n``
     - x = 232.284
     - x = 231.324
   * - ``scan_in[12:0]``, ``scan_out[12:0]``
     - x = 220.572 to 385.884
     - x = 217.884 to 385.884
   * - ``ring_in_data``, ``ring_in_frame``, ``ring_rst_n``
     - y = 41.436, 41.244, 28.380
     - y = 28.764, 28.380, 28.572
   * - ``ring_out_data``, ``ring_out_frame``
     - y = 42.204, 41.244
     - y = 42.780, 46.428

Chip integration should therefore take pin positions from the LEF of the
layout that it receives, never from this table.

The partition's pins are all on M5 (its LEF, R12), in its own coordinates.
Along its bottom edge are ``lane_block[65:0]`` at x = 13.980 to 52.572,
``lane_rst_n`` at 16.284 and ``lane_clk`` at 68.940. Along its top edge the
configuration and status pins (``cfg_*``, ``sts_*``), ``dsk_live`` and
``scan_out[1:0]`` lie at x = 34.524 to 46.044, and the rest of the deskew
port, ``core_clk``, ``core_rst_sync``, ``scan_en`` and ``scan_in[1:0]`` at
x = 85.788 to 103.260, with ``cfg_data[7]`` (the unused bit) at 89.820.

Layers
======

The partition uses M1 to M5, and its LEF blocks M1 to M5 over its whole
outline but 1.08 um at each short end. The top routes its own signals on M2
to M7 and its clock nets on M5 to M7 (from R15 on). Over a partition the
top has only M6 and M7, and over a macro M5 to M7. Nothing of the block is
on M8 or M9, so these two layers are free over the whole die. The chip must
keep M1 to M7 clear over the outline.

.. list-table:: What each layer carries (signal wire of R13 and of the partition of R12)
   :header-rows: 1

   * - layer
     - direction
     - partition
     - top
   * - M1
     - vertical
     - cell pins and supply rails
     - cell pins and supply rails, no signal wire
   * - M2
     - horizontal
     - rails (0.018 um at 0.54 um), 21,257 um of signal wire
     - rails, 99,152 um
   * - M3
     - vertical
     - 37,661 um
     - 158,232 um
   * - M4
     - horizontal
     - 43,966 um
     - 207,010 um, SRAM signal and supply pins, the pins on the short edges
   * - M5
     - vertical
     - 6,518 um, supply straps (0.12 um at 5.4 um) that are its supply pins,
       its signal pins
     - 72,461 um, straps (0.12 um at 5.4 um, 2.7 um over the SRAMs), the
       pins on the long edges
   * - M6
     - horizontal
     -
     - 152,196 um, straps (0.288 um at 5.4 um) over the partitions and
       macros too
   * - M7
     - vertical
     -
     - 26,944 um, straps (0.544 um at 10.8 um) that are the block's supply
       pins
   * - M8, M9
     -
     -
     - free

Supplies and static IR drop
===========================

The block has one supply pair, ``VDD`` and ``VSS``, and its pins are the
M7 straps: 55 of each, 0.544 um wide, running from y = 1.071 to 112.329 um,
with ``VDD`` centred at x = 3.752 + 10.8k um and ``VSS`` at x = 3.080 +
10.8k um (k = 0 to 54). The chip's grid lands on them from M8. Inside, the
top's M6 straps land on the partitions' M5 straps and on M5 straps across
each SRAM's M4 supply pins.

The specification allows 2% of the supply for the static drop on each rail.
Because the drops of the two levels add, the project shares it as 0.5% inside
a partition and 1.5% in the top. Each level is analysed with ideal supplies on
its own pins (the partition's M5 straps, the top's M7 straps), so the drop in
the chip's grid down to the block's M7 straps comes on top of these figures
and is the chip's to budget. The top's figures are estimates, because the
power of the partitions and SRAMs comes from their views and from the
specification's 3 mW for each 256x64 macro and 2 mW for each 128x64 macro.

.. list-table:: Static drop (sign-off ir check)
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - partition
     - 0.5%
     - 0.16%
     - 0.18%
     - R12 (whole sign-off run)
   * - top
     - 1.5%
     - 0.78%
     - 0.73%
     - R31 (whole sign-off run), estimate
   * - top
     - 1.5%
     - 1.12%
     - 1.08%
     - R27 (whole sign-off run), estimate
   * - top
     - 1.5%
     - 1.83% (fails)
     - 1.35%
     - R17 (whole sign-off run), estimate
   * - top
     - 1.5%
     - 0.73%
     - 0.76%
     - R17 route stage (``--only``), estimate
   * - top
     - 1.5%
     - 3.59% (fails)
     - 0.63%
     - R13 (whole sign-off run), estimate

R13's layout failed on VDD on the row just above each partition, where the
top's straps stopped a full halo from the partition. From R15 on they stop
half a halo from it, and R17's route stage passed with 0.18% + 0.76% = 0.94%
of the 2% for both levels. R17's finished layout fails again on VDD, at the
core_clk tree's buffers in the 8 um channel between partitions 1 and 2 under
the clock's drop from the top edge, so the two levels take 0.18% + 1.83% =
2.01% there. R27's layout passes again, with 0.16% + 1.12% = 1.28% of the
2% on VDD at the worst point of each level, and R31's 0.16% + 0.78% =
0.94%. The block draws 107.3 mW on the workload at TT (R31, estimate;
107.9 mW in R27).

Clocks
======

Every clock enters on one pin and is asynchronous to every other in func
mode. The block has no clock multiplexer of its own, so in shift mode the
chip's clock controller must drive the test clock into every clock port.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - loads
     - arrival at the registers
   * - ``core_clk``
     - 998 ps
     - chip PLL
     - the top's registers, the eleven SRAMs and each partition's
       ``core_clk`` pin
     - 537.2 ps at the latest (R13, project clock report), mean 391.9 ps at
       SS, 299.7 ps at TT, 248.3 ps at FF (R13)
   * - ``lane0_clk`` .. ``lane3_clk``
     - 1,996 ps
     - recovered by the lane's PHY
     - the lane side of one partition only
     - 145.6 ps of insertion from the partition's pin, 45.3 ps of skew (R09,
       project clock report)
   * - ``ring_clk``
     - 10 ns
     - the configuration ring
     - the ring node, ring registers and status copies
     - mean 252.3 ps at SS, 195.5 ps at TT, 164.9 ps at FF (R13)
   * - ``test_clk`` (shift)
     - 10 ns
     - chip clock controller, on every clock port
     - every register
     - mean 383.3 ps at SS (R13)

The mean arrivals matter to the chip because the budgets of the trigger,
readout, ring and scan ports count from them (see Port budgets). The lane
clocks cross the top only from the bottom-edge pin to the partition pin
right above it.

Resets
======

Each domain has its own active-low reset pin (``core_rst_n``,
``lane0_rst_n`` .. ``lane3_rst_n``, ``ring_rst_n``). The pins are
asynchronous, and each is synchronized inside the block (a lane reset inside
its partition). A reset must be held low for at least four cycles of the slowest
clock that it meets, which is 40 ns in practice, and the domain leaves reset
within four of its own cycles after the pin rises.

The chip may reset one domain alone. No port accepts a transfer while the
logic behind it is in reset, and the other domains go on. The interface
specification gives the full rules (sections "Clocks and resets", "Lane
participation and release" and "Configuration ring").

.. list-table:: A reset of one domain alone, as seen at the ports
   :header-rows: 1

   * - reset
     - during the reset
     - afterwards
   * - ``laneN_rst_n``
     - ``laneN_block`` is ignored, and the lane stops taking part at once.
       Frames give lane N's absent flag for the crossings that it misses and
       its error flag for the one it was sending. Ring writes to
       ``LANE_CFGN`` are refused (status ``3'b010``) and ``LANE_STSN`` reads
       0. Triggers, readout and the other lanes go on.
     - The lane locks again (``lock_good`` valid headers, 64 by default)
       and joins at its first start block after the last closed crossing.
       Its status counters start from 0.
   * - ``core_rst_n``
     - Triggers are ignored, and ``ro_valid`` and ``ro_block`` are held at
       0, so a frame being sent is cut without its end block. Ring writes
       to ``CORE_CTRL`` are refused and the core status registers read 0.
       The lanes keep receiving and keep their lock.
     - ``ro_valid`` is 1 for the first time within six cycles, and idle
       blocks follow until a trigger is answered. Triggers are numbered from
       0 again. The hub waits until every participating lane shows a start
       block and releases from the oldest of them. Crossings stored before
       the reset are no longer readable.
   * - ``ring_rst_n``
     - ``ring_out_data`` and ``ring_out_frame`` are 0 and ring frames are
       dropped. Lane traffic, triggers and readout go on.
     - Every domain loads the configuration registers' reset values. The
       ring output again repeats the input 58 ``ring_clk`` cycles later.

Port budgets
============

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output
into 5 fF. The lane streams are timed against the lane clock at its pin. The
trigger, readout, ring and scan ports count from the mean clock arrival at
the block's registers, which puts the outside register at that arrival. For
example, at SS in R13 a trigger is launched by an edge 391.9 ps after the
edge at the ``core_clk`` pin and must reach ``trg_*`` within 500 ps after
it, so the chip's tree must clock the trigger receiver at about the block's
own mean arrival. Sign-off holds every port register within 49.9 ps (5% of
the period) of that mean. R13 met it, and after R17's route stage one of 112
registers (``trigger_mask[0]``) was 56.4 ps off.

.. list-table:: Top's port budgets (the specification's limits)
   :header-rows: 1

   * - ports
     - mode
     - clock and reference
     - input max / min
     - output max / min
   * - ``laneN_block[65:0]``
     - func
     - ``laneN_clk`` at its pin
     - 800 / 0 ps
     -
   * - ``trg_*``
     - func
     - ``core_clk``, mean arrival
     - 500 / 0 ps
     -
   * - ``ro_*``
     - func
     - ``core_clk``, mean arrival
     -
     - 450 / 0 ps
   * - ``ring_in_*``, ``ring_out_*``
     - func
     - ``ring_clk``, mean arrival
     - 4,000 / 0 ps
     - 4,000 / 0 ps
   * - ``core_rst_n``, ``ring_rst_n``
     - func
     - none, 998 ps to the first synchronizer stage, hold not timed
     -
     -
   * - ``laneN_rst_n``
     - func
     - none, 500 ps to the partition's pin, hold not timed
     -
     -
   * - ``scan_en``
     - func
     - held at 0
     -
     -
   * - every port
     - shift
     - ``test_clk``, mean arrival
     - 3,000 / 0 ps
     - 3,000 / 0 ps

In func mode the scan ports keep the 3 ns scan budget on their chain's clock
only so that they count as constrained, and their setup is then cut. A
minimum of 0 means that the outside must hold the data until the clock edge
arrives at the reference.

The partition's budgets are derived from the top's in its functional SDC. Its
lane stream gets 850 ps against its own ``lane_clk`` pin (the top's 800 ps
plus about 50 ps for the port buffers under the partition). The deskew port
and ``core_rst_sync`` get 550 ps outside the partition from the mean
``core_clk`` arrival, input and output. The lane reset, configuration and
status pins get 500 ps inside the partition, and every pin gets 3,500 ps in
shift mode.

Scan
====

Every register is a scan flop (``SDFHx1``), and every chain stays in one
clock domain, so no chain needs a lockup latch. The top has 13 chains on
``scan_in[12:0]`` and ``scan_out[12:0]``. Bits 7:0 pass through the
partitions, two to each, and bits 12:8 are the top's own.

.. list-table:: Scan chains (chain files of R15's placement and of R12's partition, with the same 8,989 flops at the top as R13)
   :header-rows: 1

   * - bits
     - chain
     - clock
     - flops
   * - 0, 2, 4, 6
     - lane side of ``u_lane0`` .. ``u_lane3``
     - ``laneN_clk``
     - 1,028 each
   * - 1, 3, 5, 7
     - core side of ``u_lane0`` .. ``u_lane3``
     - ``core_clk``
     - 1,822 each
   * - 8 to 11
     - the top's own
     - ``core_clk``
     - 2,108 each
   * - 12
     - the top's own
     - ``ring_clk``
     - 557

In shift mode the chip drives the test clock (100 MHz) into all six clock
ports and holds ``scan_en`` at 1. The longest chain has 2,108 flops, so one
load or unload takes 21.1 us. Every ``SDFHx1`` stage inverts, so a chain of
odd length delivers its bits inverted, which is true of bit 12 only. No chain
ends on a synchronizer's first stage. In functional mode ``scan_en`` must be
0.

Neighbour views and the context check
=====================================

The repository keeps boundary views of the block's neighbours under
``flow/views/``: the four lane PHYs, the trigger receiver, the output PHY and
the two ring neighbours, each as a Verilog black box, a LEF and a Liberty
view. The arcs of each view carry the specification's budget for its side of
the ports that it meets. The context check (``make context``, cases under
``tests/context/``) links the top's final netlist between these views and
times it in both modes at SS and FF, so that the budgets are checked from a
neighbour's register through the block's pin to the block's register.
``make context-bad`` runs it on its bad case, which must fail. No run of the
context check is recorded yet.

Hand-off views
==============

``make handoff`` writes the views for chip integration into
``build/handoff/``, for the top and for the partition.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - layout
     - GDS
   * - abstract
     - LEF
   * - timing
     - Liberty at SS, TT and FF
   * - netlist
     - final Verilog netlist
   * - parasitics
     - SPEF for each corner
   * - constraints
     - SDC for each mode (``func``, ``shift``)

The views are written from the finished layouts in the build. Those of
release run R41 were written by its ``make signoff``, and both levels are
signed off. The SRAMs' views are the PDK's own (``fakeram_256x64``,
``fakeram7_128x64``).

Open items
==========

Both levels give SIGNOFF PASS in release run R41, and the project's own
checks pass on its layouts: core_clk across both levels has 97.9 ps of
skew against 100 ps and 378.8 ps of insertion against 600 ps, and flat
timing of both levels passes in both modes at SS and FF, with each port
budget at the register that sign-off chose at the top (R34). The sign-off
pending list is empty. The boundary check closes every budget in both
modes at SS and FF on R41's layouts with the partition's shift-mode views,
which give the scan inputs their setup arcs (R43). R41's own run of the
check, with the functional view in both modes, could not time those
inputs, as in R31 and R32. The table below gives the earlier releases.

.. list-table::
   :header-rows: 1

   * - item
     - R17 (frozen RTL)
     - R27 (release 1.0)
   * - core_clk setup at SS
     - -227.0 ps on 658 endpoints (+4.4 ps at TT)
     - -88.7 ps on 178 endpoints
   * - hold
     - -46.0 ps at SS, -74.8 ps at FF
     - -1.5 ps at TT (``trg_bx[5]``), -20.7 ps at FF on 6 endpoints
   * - shift-mode hold
     - -14.8 ps at FF at ``scan_out[4]``
     - -34.4 ps at FF at ``scan_out[4]``, -8.7 ps at SS into the core
       reset synchronizer
   * - slew and capacitance at SS
     - 161 pins over (worst 583 ps, the scan enable at split clock gates),
       capacitance met
     - 19 pins over (worst 436.9 ps), capacitance met
   * - core_clk across both levels (limits 100 ps of skew, 600 ps of
       insertion)
     - 209.5 ps of skew, 516.4 ps of insertion
     - 251.5 ps of skew, 533.2 ps of insertion
   * - clock slew at TT (limit 60 ps)
     - 17 pins, worst 162.6 ps
     - 3 pins, worst 109.1 ps
   * - static drop on VDD (limit 1.5%)
     - 1.83%
     - 1.12% (passes)
   * - routing
     - passes
     - passes
   * - flat timing across both levels, every driver annotated
     - func as in sign-off; shift misses test_clk hold by 130.6 ps at SS and
       83.7 ps at FF at the core reset synchronizer
     - func as in sign-off; shift misses test_clk hold by 41.5 ps at SS and
       33.3 ps at FF
   * - boundary timing between the neighbours' views
     - functional mode closes at SS and FF; shift mode misses hold at FF on
       the scan inputs (-33.3 ps), ``scan_out[4]`` (-11.6 ps) and the
       trigger mask (-0.7 ps)
     - functional mode closes at SS and FF (smallest margin +6.9 ps);
       shift mode misses hold at ``scan_out[4]`` (-11.2 ps at SS, -30.1 ps
       at FF), and the scan inputs have no setup arcs in the partition's
       view

R13's figures are in its record: -344.3 ps of setup, 3.59% of drop on VDD
and 222.3 ps of core_clk skew.

Four faults of the frozen RTL were found by the benches and are fixed in
the RTL, which R27 has. An in-step lane lost a frame when another
lane stopped or fell 80 ns behind; the lower drop level that fixes it leaves
the hub a tolerated lane-to-lane offset of at least 32 ns instead of 48
(interface specification, section "Joining and dropping"). A reset of a
lane or of the core during a ring capture of its status word gave a capture
of a changing word, and non-overlapping resets at power-up left the elastic
buffer's write pointers apart. R17's layout and R12's partition have the old
RTL.
