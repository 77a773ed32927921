=================================================================
R23: R21's global route repaired with balancing to the median
=================================================================

Run: ``repair_hub.tcl`` on R21's ``5_1_global_route`` in a scratch
worktree of commit ``8357142``, with one change: the clock groups on the
global routes are balanced to the median arrival of the top's registers
instead of the 95th percentile. R19 and R21 showed that the high target
delays nearly every group, moves the whole tree about 50 ps later and costs
about 3,000 hold buffers. The lines are in ``excerpts/R23_hub_repair.txt``.

.. list-table::
   :header-rows: 1

   * - figure (SS, global-route parasitics)
     - R21 (95th percentile)
     - R23 (median)
   * - top registers after balancing
     - 387.9 to 446.8 ps, 1,923 groups delayed
     - 349.3 to 449.7 ps, 204 groups delayed, 13 gates lifted
   * - repair_timing on the global routes
     - to -71.8 ps
     - to -35.7 ps, 18 endpoints
   * - hold buffers on the global routes
     - 2,738
     - 449
   * - fresh global route, setup
     - -94.8 ps, 239 endpoints, -8.6 ns total
     - -161.8 ps, 112 endpoints, -3.8 ns total
   * - fresh global route, hold at FF
     - -54.4 ps
     - -102.9 ps
   * - after the last repair, setup
     - -313.9 ps, 287 endpoints
     - -103.3 ps, 101 endpoints, -2.4 ns total
   * - after the last repair, hold at FF
     - +5.3 ps
     - -25.3 ps (the repair stopped at -38.0 ps on SRAM data pins after 10 buffers)
   * - pins over the slew limit, worst
     - 921.7 ps
     - 563.3 ps

The median target leaves the late groups where they are, so the spread
stays at 100 ps, but it keeps the tree early, and the repair then reaches
-35.7 ps with a sixth of the hold buffers. As in every run so far, the fresh
global route takes most of that back, here to -161.8 ps on fewer endpoints
and a smaller total than R21's, and the hold at FF that the repair met on
the estimate of its new nets opens again (-102.9 ps). Neither target gives
a layout worth routing. Both runs point at the same cause: the repair judges
the nets it changes on the placement estimate, and a global route of the
result moves slack by 60 to 130 ps. The change stays out of the flow.

A second round, with a scratch script on the database of R23's fresh global
route, read those routes back (-155.1 ps), repaired again to -33.9 ps on 9
endpoints with 969 more hold buffers, and routed afresh: -115.7 ps on 258
endpoints (-8.7 ns total), hold -32.8 ps at FF. Repeating the round does not
converge; each fresh route takes back about 80 to 130 ps of what the repair
gained.
