=====================================================
R17: the top with split clock gates, to detailed routing
=====================================================

Run: ``make repair-hub`` and ``make route-hub`` from R15's placement
(unchanged), with the tree stage of commit ``0ed31b4`` and the repair and
route stages of commit ``cb35bc9``, against the partition of R12
(unchanged). Our own lines and the tool's are in
``excerpts/R17_hub_route.txt``.

Cause and fix
=============

R15's balanced tree spread the top's registers over 372.6 to 522.8 ps on
the placement estimate. The late tail was the gated registers: the tree
builder hung two or three buffer levels under each clock gate, so that a
gate of 34 to 213 registers clocked them 80 to 130 ps after its own clock
pin, and balancing only delays early groups. Gate by gate, the worst were
the index's close, response and valid gates (128 to 138 registers) and the
core status sender's held-word gate (213).

The tree stage now splits every gate by location. Its registers are halved
along the longer side until a cluster holds at most 16 within 20 um of half
perimeter, and a copy of the gate at the cluster's centre drives it
directly. The tree builder gets only the ``core_clk`` and ``ring_clk`` root
nets, so no buffer goes under a gate. A first try that split by count alone
(at most 16 registers) left a bank entry's 15 registers spread over 34 fF,
with 153 ps of clock slew at SS and the group 50 ps late, which is why the
clusters are also bounded in size. Early gates are delayed on their own
clock pin, so that their enables gain the time too.

Tree
====

.. list-table::
   :header-rows: 1

   * - figure (placement estimate, SS)
     - R15
     - R17
   * - clock gates
     - 187
     - 187, split into 1,229 (167 of them split)
   * - balancing target (median of gated registers)
     - 389.3 ps
     - 356.1 ps
   * - top registers after balancing
     - 372.6 to 522.8 ps
     - 340.7 to 407.1 ps
   * - project clock report, core_clk across both levels (limit 100 ps)
     - not run
     - 114.8 ps skew, 407.1 ps insertion
   * - setup after the tree, before repair
     - -131.0 ps, 421 endpoints
     - -178.8 ps, 739 endpoints
   * - setup after the tree stage's repair
     - -74.5 ps when stopped
     - -84.5 ps, 113 endpoints (800 iterations)
   * - hold after the tree stage's repair
     - not reached
     - +10.0 ps with 4,436 hold buffers

The picture is ``pictures/roi_hub_cts_R17.png``. The sign-off command's
equivalence and RTL checks were run on this tree database (``--only
rtl,equiv``, outside a whole run): equiv passes, and rtl passes too, so the
recoded state machine of R13 is gone with synthesis keeping state
encodings, and the split gates are proved as enables. The pending row for
rtl is removed. Setup starts worse than in R15 because each bank entry's
gate copies now sit among their registers, away from the enable logic. The
tree stage's repair brings those enables within 15 ps; what is left is the
release FIFOs' head registers (-87.5 ps) and the bank queue counters.

Global route
============

On the global routes the same tree reads the top's registers between 356.0
and 452.1 ps, 96 ps apart against 66 ps on the placement estimate, and
setup misses by 299.5 ps on 988 endpoints (R13: 295.2 ps on 860). The worst
path, in lane 1's release FIFO, crosses two nets of 29 and 44 fF that
global routing makes slow (230 and 297 ps of cell delay), which the repair
on the global routes has to buffer.

Repair on the global routes
===========================

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - global routes' parasitics, read back
     - setup -287.9 ps, hold -38.1 ps
   * - slow clock nets split
     - 17 (eight core_clk leaves or trunk nets, four ring_clk leaves, three ring configuration gates, two others), 61 to 174 ps at their loads
   * - repair_design
     - 162 slew and 7 capacitance misses, 143 buffers in 164 nets
   * - repair_timing -setup, bounded
     - -162.8 to -99.9 ps, 877 to 88 endpoints; 73 buffers in, 50 out, 443 cells resized, 28 pin swaps (55 minutes)
   * - repair_timing -hold
     - -41.2 to +10.0 ps with 1,489 hold buffers
   * - fresh global route
     - setup -225.2 / -51,855.4 ps on 769 endpoints, hold +3.2 ps at SS and -32.7 ps at FF, 286 pins over the 320 ps slew limit

As in R14, the fresh global route loses most of what the repair gained
(-99.9 to -225.2 ps). The tree is the larger part of it this time. On the
fresh global routes the top's registers lie between 360.4 and 504.1 ps
(median 405.4 ps), 144 ps apart against 66 ps on the placement estimate
that the tree was balanced on. Whole regions come out late: lane 1's
release FIFO gates see their clock at 450 to 458 ps and bank 1's entry
gates at 442 to 447 ps, against about 400 ps elsewhere, because their
trunk and leaf nets route slower than estimated. The worst path, into
lane 0's release FIFO head, is launched from a register clocked at 422 ps
and captured at one clocked at 327 ps (early, with derates), and carries a
27 fF net from the FIFO's read multiplexer to the head register (207 ps
of cell delay on an OA211x2). The tree has to be balanced again on routed
clock nets, which the ECO stage now does on the extracted ones.

Detailed routing
================

The route stage now stops the router early, because the ECO routes the
whole die again. With ``-droute_end_iter 2`` it ran three passes (numbered
0 to 2, not two as the stage's comment first said), on twelve threads with
the machine to itself:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - elapsed
   * - 0
     - 18,191
     - 21:04
   * - 1
     - 2,270
     - 42:37
   * - 2
     - 1,303
     - 9:47

The whole stage took 75 minutes (R13's full route: 3 h 36 min) with a
peak of 32.2 GB. Of the 1,303 markers, 613 are M2 and M4 end-of-line
keep-out, 231 metal spacing and 81 shorts, all of them left for the ECO's
route. The picture is ``pictures/roi_hub_route_R17.png``.

The routed layout, before the ECO
=================================

The route stage's database was finished in a scratch folder (the finish
stage run on it directly, without the ECO) and given to the sign-off
command with ``--only ir,power,clocks,slack,electrical,parasitics,corners,placement,grid``,
outside a whole run. Our own extraction and the command agree:

.. list-table::
   :header-rows: 1

   * - figure
     - R13 (whole sign-off run)
     - R17 route stage (``--only``)
   * - core_clk setup at SS
     - -344.3 ps, 960 endpoints
     - -236.8 ps, 848 endpoints
   * - core_clk hold at FF
     - -90.1 ps
     - -24.1 ps, 140 endpoints
   * - shift-mode hold
     - -43.6 ps at ``scan_out[4]``
     - -43.2 ps at the core reset synchronizer's input, -10.3 ps at ``scan_out[4]`` (FF)
   * - pins over the 320 ps slew limit at SS
     - 417 (worst 1,117 ps)
     - 266 (worst 604 ps)
   * - static drop, VDD / VSS (limit 1.5%)
     - 3.59% / not reported
     - 0.73% / 0.76%
   * - clock pins over 60 ps of slew at TT
     - 189 of 8,989 (worst 267.3 ps)
     - 16 of 8,989 (worst 197.3 ps, a ring status synchronizer)
   * - project clock report, core_clk across both levels (sign-off parasitics)
     - 222.3 ps skew, 537.2 ps insertion
     - 170.1 ps skew, 463.2 ps insertion
   * - port registers off the mean clock arrival by more than 49.9 ps
     - none
     - 1 of 112 (``trigger_mask[0]``, 56.4 ps)

The bank entry registers no longer show up in the clock slew check: the
split gates drive them directly. The drop now passes, so the straps that stop half a halo from each
partition reach the row above it, and the pending row for ir is removed.
The placement, grid, power, parasitics and corners checks pass. The slew
misses include the scan enable at the split gates' test inputs (up to
582 ps at the index's response gate copies), because the enable net now
reaches 1,229 gates; the ECO's repair_design buffers it.

ECO on the routed database
==========================

``make eco-repair-hub`` extracted the route stage's layout in a child
process and balanced the clock groups on the extracted clock nets before
the repair:

::

   worst slack max -236.8
   worst slack min -24.1
   ECO: clock round 1, target 374.9 ps, top registers 339.9 to 463.2 ps, 138 groups delayed, 120 gates lifted
   ECO: clock round 2, target 376.1 ps, top registers 350.2 to 446.9 ps, 29 groups delayed, 79 gates lifted

The first round took the top's registers from 339.9 to 463.2 ps (123 ps
apart) to 350.2 to 446.9 ps (97 ps), with 167 delay buffers and 199 gate
moves over both rounds. The repair followed:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - repair_design
     - 92 buffers in 128 nets, 5 cells resized
   * - repair_timing -setup
     - -236.8 to -78.8 ps, 971 to 338 endpoints; 154 buffers, 858 cells resized
   * - repair_timing -hold
     - -43.3 to +10.0 ps with 1,185 hold buffers
   * - legalization and fillers
     - 2,109 cells new or resized, 164,491 of 166,568 fillers back, 10,244 plain fillers in the gaps
   * - incremental global route
     - 2,544 nets without wires, closed without GRT-0228 or GRT-0183

The stage took 40 minutes and saved ``5_eco_placed``. These figures rest on
the extraction with the changed nets estimated from placement. The worst
endpoint is still lane 0's release FIFO head, whose launching register is
clocked about 95 ps after the capturing one. The ECO's detailed route
(``make eco-hub``, about three hours) was not started, so R17 has no
finished layout and no whole sign-off run.

What is next
============

* Route the ECO (``make eco-hub``), finish and run the whole sign-off.
* Balance the tree on routed clock nets before the timing repair, not only
  in the ECO: the global routes shift whole regions by 50 ps and more
  against the placement estimate, and the repair on the global routes is
  then spent on skew.
* The release FIFO heads of lane 0 and lane 1 carry a long net from the
  read multiplexer to the head register; their launch and capture clocks
  come from opposite halves of the trunk.
