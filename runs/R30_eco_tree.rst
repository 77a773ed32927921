======================================================================
R30: the ECO on R29's routed top, and tree fixes on R29's placement
======================================================================

Run: scratch worktrees on R29's databases, copied from its build folder.
The ECO stages of commit ``89284d2`` (``eco_hub``, ``eco_route_hub``,
finish from ``5_eco``) ran on R29's routed top and were signed off with
``signoff run --out`` in a folder of their own. The tree-stage fixes below
ran from R29's placement through the tree stage, the first global route
and the repair stage (B1, B2). The lines are in
``excerpts/R30_eco_tree.txt``.

The ECO on the routed top
=========================

The ECO balances the clock groups once more on the extracted parasitics
(to the median arrival since commit ``ddc8fa2``), then repairs slew, setup
and hold, legalizes only the cells it changed and routes only their nets.

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - extraction of R29's route
     - setup -20.5 ps at SS, hold +1.6 ps
   * - clock balance
     - 69 and 10 groups delayed; the top's registers from 320.1 to 409.4 ps before, 327.4 to 409.4 ps after
   * - repair
     - 15 slew buffers, 15 setup buffers and 26 cells resized, 89 hold buffers; 686 cells new, resized or moved, 660 nets to route again
   * - detailed route of the changed nets
     - 64 markers after the first passes, 0 after the fifth; 24 minutes with extraction
   * - extraction of the ECO's route
     - setup +2.3 ps at SS, hold +3.6 ps

Sign-off of the result passed every check of the layout and the timing
but one: setup +2.3 ps at SS, hold met in func at every corner, slew and
capacitance met (electrical 13 of 13), clock slew met, drc, lvs, routing,
ir and the rest as in R29. Power came out at 79.8 mW against R29's
107.1 mW only because the scratch folder held no run of the partition,
whose 6.871 mW each the release counts four times. The one timing miss is the shift
output hold at ``scan_out[6]`` (from lane 3's chain end), -1.2 ps at FF
where R29 read -0.2 ps: the ECO's clock balance delayed 79 groups, which
moved the mean arrival that the output budget counts from. The checks
lock, levels and record could not pass in the scratch folder (no shared
lock, no partition run in the same folder, a figures file from an older
run), and are not results.

The project's clock report on the ECO's top gives 127.5 ps of core_clk
skew across the levels (R29 134.6 ps) and 409.5 ps of insertion.

Two changes followed. The finish stage reads the ECO's database by default
(commit ``2069a19``). The shift-mode stage gives the chain outputs 20 ps of
hold beyond its repair margin (commit ``5834623``): on R29's repaired
database it then adds 47 buffers instead of 41, and no chain output is
among the ten worst hold endpoints of any corner after it.

Tree-stage fixes (B1, B2)
=========================

R29's record traced the skew's tails to three causes in the tree. Two
trials from R29's placement took them on:

* B1: a clock gate left away from its one cluster moves to the cluster's
  centre (three request slot gates moved), a partition whose registers
  arrive more than 40 ps after the target has its tap lifted one level up
  the trunk, and the clock groups are balanced once more on the fresh
  global route of the repair stage. The repair stage's clock-net split
  also took every load behind the new buffer where all were far.
* B2: B1, with the clock-net split judged by the slew at register loads
  only and run in the tree stage as well, on the placement estimate.

.. list-table::
   :header-rows: 1

   * - figure (SS, late)
     - R29
     - B1
     - B2
   * - top registers after the tree (estimate)
     - 337.9 to 404.1 ps
     - 336.8 to 392.4 ps
     - 336.8 to 392.4 ps
   * - clock slew at TT after the tree (estimate), worst
     - 93.3 ps core, 78.3 ps ring
     - 42.4 ps core (SRAM pins), 78.3 ps ring
     - 42.4 ps core, 43.8 ps ring
   * - first global route, setup
     - -5.7 ps, 6 endpoints
     - -4.2 ps, 5 endpoints
     - -6.1 ps, 2 endpoints
   * - top registers on the first global route
     - 329.1 to 389.9 ps
     - 328.5 to 383.6 ps
     - 329.7 to 387.1 ps
   * - clock nets split in the repair stage
     - 4 (one a trunk net)
     - 4 (the trunk net with all 3 loads)
     - none
   * - top registers after the repair stage
     - 328.2 to 407.6 ps
     - 330.3 to 440.2 ps
     - 329.4 to 385.0 ps
   * - SRAM clock pins after the repair stage
     - 337.9 to 385.2 ps
     - 361.1 to 383.5 ps
     - 341.6 to 385.0 ps
   * - partition pins, lanes 0 to 3, after the repair stage
     - 218.9, 220.3, 253.8, 253.5 ps
     - 218.2, 218.8, 253.4, 251.9 ps
     - 218.4, 218.9, 219.7, 234.4 ps
   * - every core_clk sink of both levels after the repair stage (partitions at pin + 114.3 ps)
     - 328.2 to 407.6 ps, 79.4 ps
     - 330.3 to 440.2 ps, 109.9 ps
     - 329.4 to 385.0 ps, 55.6 ps
   * - setup after the repair stage
     - -3.5 ps, 7 endpoints, -10.6 ps total
     - -9.8 ps, 29 endpoints, -131.2 ps total
     - -7.4 ps, 6 endpoints, -16.6 ps total
   * - hold at FF after the repair stage
     - +9.2 ps
     - -0.5 ps
     - -9.2 ps
   * - hold buffers in the repair stage
     - 1,127 and 143
     - 1,347 and 167
     - 883 and 89

B1 was worse. Its split put the whole trunk net of lanes 2 and 3 behind
a buffer, which made lane 3's release FIFO region late, and the final
balance then lifted 25 gates there onto their parents' nets, whose added
load pushed the latest groups from 402 to 440 ps. Lifting onto a trunk
net is not a safe move on routed clock nets.

B2 did what it was meant to on the global routes: no trunk net split, the
request slot's registers on time, the partitions of lanes 2 and 3 back
beside the others, and every core_clk sink of both levels within 55.6 ps
before derates, against 79.4 ps in R29. Its final balance delayed three
groups and lifted none. It cost setup on the estimate (-7.4 ps against
-3.5 ps) and left a hold miss of 9.2 ps at FF after the stage's last
repair, which the ECO's hold repair on the routed top is there to cover.
B2 has not been routed, so what it gives at sign-off is not known. Its
changes go into the flow with this record, after the release run R31 had
started, and the next release run routes them.
