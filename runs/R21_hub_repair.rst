===================================================================
R21: the top on the post-freeze RTL, to the repaired global route
===================================================================

Run: ``make repair-hub`` in the build, from synthesis of the RTL of commit
``70b4642`` (51,654 cells) against R20's partition, with the flow of commit
``152c596``, which is R19's. Our own lines and the tool's are in
``excerpts/R21_hub_repair.txt``, and the picture of the repaired placement is
``pictures/roi_hub_repair_R21.png``. The run stopped before detailed
routing, as decided below.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - R19 (frozen RTL)
     - R21
   * - placement, setup with the 80 ps margin
     - -91.8 ps, 900 endpoints
     - -5.3 ps, 1 endpoint
   * - after the tree stage's repair (scaled estimate)
     - -102.7 ps, 472 endpoints
     - -64.1 ps, 280 endpoints
   * - top registers after the tree (estimate)
     - 343.0 to 416.7 ps
     - 337.6 to 393.7 ps
   * - hold buffers in the tree stage
     - 1,353
     - 4,322
   * - first global route, setup
     - -166.7 ps, 169 endpoints
     - -164.4 ps, 331 endpoints, -21.3 ns total
   * - top registers on the global routes, before and after balancing
     - 349.2 to 497.4, then 414.9 to 466.3 ps
     - 340.3 to 449.7, then 387.9 to 446.8 ps
   * - repair_timing on the global routes
     - -141.4 to -115.4 ps
     - -157.6 (read back) to -71.8 ps
   * - hold buffers on the global routes
     - 3,050 and 538
     - 2,738 and 358
   * - fresh global route, setup / hold at FF
     - -169.3 ps / -17.9 ps
     - -94.8 ps, 239 endpoints, -8.6 ns total / -54.4 ps
   * - after the last repair on the fresh routes
     - -169.3 ps, hold +3.2 ps, 3 slew pins
     - -313.9 ps, hold +5.3 ps, slew up to 921.7 ps

The same flow placed the new RTL far better than the frozen one: the
placement repair closed with its 80 ps margin, where R19's ended 84 ps
short. The RTL change touches only the drop count and the status senders,
so the difference lies in the placements, which we did not compare in
detail. The fresh global route read
-94.8 ps, the best figure any top has reached on global routes.

Where the slack goes
====================

The failing endpoints of the first global route, grouped by unit (launch
and capture register, global-route parasitics). Skew is the launch clock's
arrival less the capture clock's.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst
     - distance
     - skew
     - wire
   * - crossbar
     - banks
     - 191
     - -127.0 ps
     - 266 um
     - 96.0 ps
     - 183.9 ps
   * - banks
     - readout
     - 48
     - -131.3 ps
     - 100 um
     - 232.7 ps
     - 68.6 ps
   * - lane 1 release FIFO
     - lane 1 release FIFO
     - 43
     - -154.2 ps
     - 271 um
     - 143.1 ps
     - 151.3 ps
   * - banks
     - index
     - 12
     - -164.4 ps
     - 69 um
     - 214.2 ps
     - 316.9 ps
   * - lane 0 release FIFO
     - lane 0 release FIFO
     - 12
     - -154.6 ps
     - 307 um
     - 66.1 ps
     - 276.9 ps

Skew is now the larger part. The worst path, from bank 0's
``read_allowed`` to the index, is launched at 441.9 ps and captured at
328.6 ps after the 998 ps edge: 113 ps of skew, with 21 ps of it given back
as reconvergence pessimism. On its launch branch one leaf buffer reads
92.6 ps for a 4.8 fF load, because its input sits at the far end of a
32 fF net that the global router made slow. The tree was balanced on the
placement estimate to 56 ps, and the global routes spread it to 109 ps
before the repair stage balanced it again. The wire share is the rest: the
launching flop (an SDFHx1) drives 23.5 fF to the index for 157 ps, and a
buffer in the band drives 33.7 fF for 205 ps.

The last repair, on the fresh routes inside an incremental global route,
took setup from -94.8 to -313.9 ps. The new worst path crosses one
two-pin net between two placement buffers 153 um apart in lane 1's release
FIFO (``place10828`` to ``place10827``, present since placement), which the
incremental route gave 61 fF and 419.5 ps. R19's same step changed
nothing, so the step is not safe for nets that long.

Decision
========

Not routed. The issue's bar for detailed routing is setup within about
20 ps on global routes, hold met at FF and no slew miss; R21 reads
-313.9 ps after its last step and -94.8 ps before it. The next changes are
in the clock (balancing on global routes to a lower target, so that fewer
hold buffers follow, and a trunk whose routes are fixed before the signal
route, R22), in the last repair step (judge it by its own result and keep
the fresh route's database when it loses), and in the release FIFOs'
spread, which still leaves 153 to 307 um between registers of one loop.
