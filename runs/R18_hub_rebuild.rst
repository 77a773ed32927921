======================================================================================
R18: the top placed again with the release loop kept together, stopped at global route
======================================================================================

Run: the top's placement, tree and global route from R15's floorplan and
power grid (unchanged), in a scratch worktree with the flow of commit
``923f49f``, against the partition of R12 (unchanged). The run was stopped
in its global route.

Cause and fix
=============

R17's record traced three classes of miss that placement and the tree
could have prevented. The release loop (lane FIFO heads, merge, crossbar)
was spread over 200 to 300 um of the band, the placement estimate read
about 1.55 times too little wire delay on the failing paths, and the scan
enable nets had been buffered for the clock gates before the gates were
split, so that ten-load nets spanned up to 186 um. R18 changes the flow in
five places:

* Placement holds the loop's 1,054 registers (every release FIFO register
  except the storage entries, and the merge and crossbar registers) in a
  box of the band 150 um wide, centred under ``core_clk``, between the
  partitions and the lowest macro above it. They are set out in the order
  the first placement gave them and held while the timing-driven placement
  brings their logic. The placer's own region support was tried first and
  diverged (GPL-0305), after counting the whole core's fixed area against
  the region (``Utilization: -1.202 %``).
* The placement estimate scales the platform's signal wire resistance and
  capacitance by 1.25 each at the top, and placement repairs with an 80 ps
  setup margin for the skew that the tree will add.
* The tree stage removes every buffer of the scan enable after the gates
  are split and lets the repair build the enable's tree by location.
* The repair on the global routes balances the clock groups before any data
  repair, to the arrival that 95% of the top's registers reach rather than
  the median, delays the partitions' clock pins with them, and repairs
  design rules and hold once more after the fresh global route.

A first trial of the balancing alone, to the median, on R17's own global
route, took the top's registers from 354.3 to 460.4 ps to 372.0 to 441.1 ps,
but the worst setup at the start of the data repair moved from -162.8 ps
(R17) to -188.8 ps: the balancing delays early groups and leaves the late
ungated groups that launch the failing paths where they are. Hence the
high target.

Placement and tree
==================

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - R17 (R15's placement)
     - R18
   * - setup after placement (estimate)
     - -56.8 ps, 4 endpoints
     - -50.1 ps, 660 endpoints, TNS -11.75 ns (scaled estimate)
   * - placed cells, cell area
     - 63,664, 34,881.8 um2 with macros and partitions
     - 64,516, 35,328.4 um2
   * - gates split, copies
     - 187, 1,229
     - 171, 931
   * - scan enable buffers rebuilt
     - not rebuilt
     - 247 removed, the repair inserted 725 buffers in 141 nets
   * - top registers after balancing (estimate)
     - 340.7 to 407.1 ps
     - 345.0 to 419.4 ps, target 360.1 ps
   * - setup in the tree stage's repair (estimate)
     - -178.8 to -84.5 ps
     - -187.5 to -70.0 ps (scaled estimate)
   * - hold buffers in the tree stage
     - 4,436
     - 3,918
   * - setup after the tree stage (estimate)
     - not recorded
     - -73.6 ps, 992 endpoints

The placement repair with the margin went from -292.6 ps to -46.4 ps on the
scaled estimate, and its worst endpoint stayed in lane 0's release FIFO
(``head[0][68]``) although the loop's registers sat in the box. That path
is mostly logic, about 700 ps of it, so a box only takes the wire out of
it. The picture after the tree is ``pictures/roi_hub_cts_R18.png``: the
logic now stands between x = 100 and 500 um.

Global route
============

R17's first global route of the top took 15 minutes. R18's had not ended
after 88 minutes and was stopped. A probe of the same database with five
congestion iterations showed why:

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 4/5
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk
   [INFO GRT-0102] Start extra iteration 1/5
   ...
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_2_core_clk

The router found overflow after its iterations, took the non-default rule
off one clock net and began its iterations again, net by net; the stage
runs 50 iterations a round, and the tree has 2,456 clock nets. The band's
cell density is the same as R17's (0.40 to 0.48 between x = 100 and 500
um), so the extra demand is wire: with the heads in the box and the
storage entries beside the partitions, each lane's two read ports (68 bits)
and its write side now run along the band to the centre. To find which,
both placements were routed globally without a clock tree (ten congestion
iterations, congestion allowed):

.. list-table::
   :header-rows: 1

   * - placement
     - wire length
     - overflow M4 / M6 / total
     - usage M4 / M6
   * - R15 (R17's)
     - 787,073 um
     - 6 / 2 / 10
     - 28.2% / 25.1%
   * - R18
     - 1,053,353 um
     - 2,387 / 3,451 / 6,316
     - 34.0% / 37.0%

The box added a third to the wire, nearly all of it horizontal: the heads
in the box read the storage entries beside each partition over 68 bits per
lane, and the storage is written from the partition. The box was therefore
taken out of the flow (commit ``b060c11``); the scaled estimate, the
margin and the rebuilt scan enable stay, and the repair stages that R18
did not reach stay unjudged.

What failed or went unchecked
=============================

* The global route did not finish, so the repair on the global routes, the
  balancing to a high target, the partitions' delay and the repair after
  the fresh global route were not judged. No figure of R18 rests on
  routed parasitics.
* The scan enable's slew after the rebuild was not measured on routes.

What is next
============

* Keep the loop together only with its storage, or change the loop in the
  RTL (a registered merge decision), and judge any grouping on a global
  route of the placement before the tree, as above.
* Route the clock nets' non-default rule where it fits, so that the router
  does not walk the tree net by net.
