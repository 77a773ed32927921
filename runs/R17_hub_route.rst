========================================================
R17: the top with split clock gates, to detailed routing
========================================================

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
clocked about 95 ps after the capturing one.

The ECO's detailed route
========================

``make eco-hub`` (commit ``04ab75a``, twelve threads) routed the repaired
database in 77 minutes, not the three hours that R13's tries had led us to
expect, and ended clean:

::

   [INFO DRT-0199]   Number of violations = 10906.    (pass 0)
   [INFO DRT-0199]   Number of violations = 1450.     (pass 1)
   [INFO DRT-0199]   Number of violations = 1215.     (pass 2)
   [INFO DRT-0199]   Number of violations = 13.       (pass 3)
   [INFO DRT-0199]   Number of violations = 4.        (passes 4 and 5)
   [INFO DRT-0199]   Number of violations = 0.        (pass 6)

What the router does with a routed database was read from the database
itself: a short script counted each net's wire entries before and after
the route. Of the 59,811 nets that came in routed, 59,095 left with their
wires unchanged and 716 were routed again round markers, and the 4,284
nets without wires (the ECO's changed nets and their neighbours) were
routed. The router's code takes its first three passes in an incremental
mode whenever a net comes with routing, in which a window routes only the
nets that have no wires. Each pass still visits every window of the die,
so passes 0 to 2 took about 25 minutes each; passes 3 to 6 worked only
round markers and took 10 minutes together. The ECO stage is therefore
already incremental in what it routes, and its cost is the three sweeps
of the die, which no option of the router skips.

On its own extraction after the route, the layout reads -227.0 ps of setup
at SS and -74.8 ps of hold at FF, far from the -78.8 ps that the ECO's
repair reported. The repair had judged its new and resized nets on the
placement estimate, which reads about 1.55 times too little wire delay
(see below), and the worst path now carries a 41 fF net from a buffer in
the merge logic to lane 0's FIFO counter with 170 ps of wire. The hold
miss is a scan hop into readout port 0, whose capture clock passes a
clock split buffer that drives 30 fF of routed wire in 106 ps.

Failing endpoints by unit
=========================

The route stage's 848 failing core_clk endpoints (extracted parasitics, SS)
were grouped by the units of their launching and capturing registers, with
a short Tcl script on ``5_route`` and its extraction. Distance is between
the two registers, skew is the launch clock's arrival less the capture
clock's (positive costs setup), and logic and wire split the data path into
cell arcs and net arcs. Groups of five endpoints or more:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst
     - distance
     - skew
     - logic
     - wire
   * - lane 0 release FIFO
     - banks (all eight)
     - 201
     - -130.6 ps
     - 186 um
     - 72.9 ps
     - 683.9 ps
     - 199.0 ps
   * - crossbar
     - banks
     - 162
     - -86.0 ps
     - 237 um
     - 93.9 ps
     - 714.2 ps
     - 103.3 ps
   * - lane 0 release FIFO
     - lane 3 release FIFO
     - 106
     - -107.1 ps
     - 323 um
     - 88.0 ps
     - 715.9 ps
     - 173.5 ps
   * - lane 0 release FIFO
     - lane 2 release FIFO
     - 106
     - -58.7 ps
     - 313 um
     - 104.2 ps
     - 671.3 ps
     - 166.8 ps
   * - lane 0 release FIFO
     - lane 0 release FIFO
     - 105
     - -236.8 ps
     - 218 um
     - 101.9 ps
     - 724.8 ps
     - 200.7 ps
   * - lane 0 release FIFO
     - lane 1 release FIFO
     - 101
     - -104.9 ps
     - 255 um
     - 96.9 ps
     - 704.6 ps
     - 171.1 ps
   * - lane 0 release FIFO
     - release merge
     - 31
     - -68.6 ps
     - 290 um
     - 86.6 ps
     - 681.1 ps
     - 165.4 ps
   * - readout port 0
     - index
     - 12
     - -96.8 ps
     - 99 um
     - 132.8 ps
     - 581.9 ps
     - 269.6 ps
   * - lane 1 release FIFO
     - lane 1 release FIFO
     - 5
     - -88.0 ps
     - 22 um
     - 90.5 ps
     - 693.9 ps
     - 219.8 ps
   * - banks
     - request slot 0
     - 5
     - -3.5 ps
     - 154 um
     - 59.9 ps
     - 760.2 ps
     - 82.1 ps

655 of the 848 start in lane 0's release FIFO. Its launching registers are
the heads and head-valid flags, which feed the merge decision that reads
every lane's heads and pops them, so the loop reaches all four FIFOs, the
crossbar and the banks in the cycle. The class is partly structural and
partly placement and clock: on R15's placement lane 0's FIFO registers
spread from x = 117 to 452 um (10th to 90th percentile 120 to 413 um), its
heads sat at about 443 um beside the merge (471 um), and its storage beside
partition 0. The launching clock arrives about 100 ps after the capturing
one on these paths, and wire is a fifth of the path. With the skew removed
the worst path would still miss by about 135 ps, and with the registers of
the loop together the wire would shrink by most of its 200 ps, so the next
placement keeps the heads, the merge and the crossbar in one region of the
band (R18).

Clock arrival by region
=======================

The same script read each top register's clock arrival on the placement
estimate and on the extraction of the route stage. The estimate holds at
both ends of the strip and reads 23 to 39 ps early in the middle, where the
clock nets run round the macro row:

.. list-table::
   :header-rows: 1

   * - x (um)
     - registers
     - estimate, mean (ps)
     - extracted, mean (ps)
     - extracted, latest (ps)
   * - 50 to 150
     - 1,881
     - 364.4
     - 366.8
     - 382.5
   * - 150 to 200
     - 981
     - 372.8
     - 384.9
     - 456.6
   * - 200 to 250
     - 719
     - 366.2
     - 401.0
     - 463.2
   * - 250 to 300
     - 1,368
     - 363.4
     - 402.4
     - 452.1
   * - 300 to 350
     - 576
     - 359.6
     - 394.5
     - 445.6
   * - 350 to 400
     - 532
     - 355.0
     - 377.8
     - 401.8
   * - 400 to 600
     - 2,386
     - 363.3
     - 364.8
     - 383.3

On 113 endpoints that fail on both, the extraction reads 72 ps more wire
delay than the estimate (about 1.55 times) and 15 ps more cell delay, and
the slack is 72 ps worse on average.

Finish and whole sign-off
=========================

``make finish-hub`` wrote ``6_final`` and the GDS (picture
``pictures/roi_hub_final_R17.png``), and the sign-off command ran whole on
it in both modes, from a clean worktree of commit ``302940d`` with the
build's databases linked in: SIGNOFF FAIL, with 22 checks passing, drc
(144 windows), lvs, rtl, equiv, gatesim, crossings, bench, coverage,
mutants, power (80.7 mW) and placement among them.

.. list-table::
   :header-rows: 1

   * - figure
     - R13 (whole run)
     - R17 route stage (``--only``)
     - R17 finished (whole run)
   * - core_clk setup at SS
     - -344.3 ps, 960 endpoints
     - -236.8 ps, 848 endpoints
     - -227.0 ps, 658 endpoints (+4.4 ps at TT)
   * - core_clk hold at FF
     - -90.1 ps
     - -24.1 ps
     - -74.8 ps, 562 endpoints
   * - pins over the 320 ps slew limit at SS
     - 417
     - 266
     - 161 (worst 583 ps, scan enable of the index's response gate copies)
   * - clock pins over 60 ps at TT
     - 189
     - 16
     - 17 (worst 162.6 ps, ring status synchronizers)
   * - static drop VDD / VSS (limit 1.5%)
     - 3.59% / not reported
     - 0.73% / 0.76%
     - 1.83% / 1.35%
   * - routing check
     - one index-macro marker
     - not run
     - pass
   * - core_clk skew and insertion, both levels (project clock report)
     - 222.3 / 537.2 ps
     - 170.1 / 463.2 ps
     - 209.5 / 516.4 ps

The worst setup path runs from lane 0's head-valid flag through the merge
to the same FIFO's stored count and carries 170 ps of wire on one 41 fF
net. The worst hold is the scan hop from an output-queue entry into
readout port 0, whose capture clock passes a clock split buffer that
reads 106 ps on its routed net. Both are the ECO's doing as much as the
tree's: the ECO judged its changed nets on the placement estimate. The
drop on VDD sits at the core_clk tree's buffers in the 8 um channel
between partitions 1 and 2, where the top's straps stop half a halo from
each partition; at the route stage the same region passed. The scan
enable nets at the split gates were not rebuilt by any repair and still
read 583 ps. The levels and record checks failed on bookkeeping (the
partition's own sign-off record was not in the clean worktree, and
``runs/signoff.csv`` held R13's figures); they were run again with
``--only routing,levels,record`` in the checkout after the update, and
all three pass.

The project's checks on the finished layout
===========================================

Run in the checkout on ``6_final`` and the sign-off parasitics of the
whole run (excerpts ``excerpts/clock_report_final.txt``,
``excerpts/flat_timing_R17.txt`` and ``excerpts/context_R17.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make scan-hub``)
     - 13 of 13 chains shift correctly
   * - shift-enable trace
     - pass, ``scan_en`` reaches 8,989 scan flops, 1,229 clock gates and 4
       partition pins through 390 buffers and inverters
   * - Vt mix
     - pass, SLVT 10.2% of the top's cells
   * - utilization and channels
     - pass, channels 7.67 to 8.10 um
   * - clock report
     - fail: core_clk 209.5 ps of skew and 516.4 ps of insertion across
       both levels; lane clocks 45.3 / 145.6 ps, Gray buses 45.2 / 103.4 ps
       pass; ring_clk 239.8 ps of skew listed without a limit
   * - flat timing, every driver annotated
     - fail: func core_clk setup -227.0 ps at SS, hold -46.0 ps at SS and
       -74.8 ps at FF, lane clocks and ring_clk met; shift test_clk hold
       -130.6 ps at SS and -83.7 ps at FF at the core reset synchronizer
   * - context check between the neighbours' views
     - functional mode closes at SS and FF; shift mode fails hold at FF on
       the scan inputs (-33.3 ps), ``scan_out[4]`` (-11.6 ps) and the
       trigger mask (-0.7 ps)

What is next
============

* The clock distribution across the strip (R18 tries the balancing on the
  global routes, with the target high rather than the median, and the
  partitions delayed with the top).
* Judge every changed net on a calibrated estimate: the placement estimate
  reads about 1.55 times too little wire delay.
* Rebuild the scan enable after the gates are split (R18).
* Keep the core_clk tree's buffers out of the channels between partitions,
  or give the channels straps.
