=========================================================
R22: a core_clk trunk placed by geometry, judged on routes
=========================================================

Run: a tree stage with a designed trunk, from R19's placement in a scratch
worktree, against the tree stage of the flow (R19's own ``4_1_tree``), both
measured on the placement estimate and on a global route of the tree
database (``route.tcl``'s layer adjustments, 50 congestion iterations). The
trunk script was written for this run and is not in the flow: it did not
meet the target, and the next attempt needs routing that this one lacked.

The trunk starts at a BUFx24 beside the ``core_clk`` pin, drops to the band
between the output queue and the index macros, and branches as an H-tree
along the band: 148 um to each half (with a repeater at mid-span), 74 um to
each quarter, and 8 region taps at the centres of eight equal x-regions, at
y 53.1 um. BUFx24 and BUFx16f buffers sit at the branch points, legalized
and then fixed. Each top register and clock gate moved to its nearest
region tap (52 to 852 clock pins a region), the tree builder ran only below
the taps, and each partition pin got a tap from the latest trunk level that
arrives early enough, with BUFx4 stages in front until its registers lie
within 10 ps of the target. The trunk nets got a rule with double spacing
(the kit's M6 and M7 widths allow 0.032 um or 0.16 um and up, so double
width is not legal).

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - flow's tree, estimate
     - flow's tree, global route
     - trunk, estimate
     - trunk, global route
   * - top registers, min to max
     - 337.2 to 424.9 ps
     - 351.4 to 468.4 ps
     - 425.1 to 475.3 ps
     - 434.3 to 542.9 ps
   * - spread, top registers
     - 87.7 ps
     - 117.0 ps
     - 50.2 ps
     - 108.6 ps
   * - spread, both levels (partition pin plus 115.5 ps inside)
     - 89.6 ps
     - 121.9 ps
     - 50.2 ps
     - 108.6 ps
   * - partition pins, lanes 0 to 3
     - 237.7, 230.0, 219.8, 250.3 ps
     - 258.0, 259.7, 231.0, 252.2 ps
     - 337.2, 334.9, 335.2, 336.0 ps
     - 342.4, 340.4, 403.8, 389.3 ps
   * - register clock slew, worst
     - 75.0 ps
     - 90.8 ps
     - 62.2 ps
     - 63.9 ps
   * - global route overflow
     -
     - none
     -
     - none

On the estimate the trunk halves the spread and puts the four partition
pins within 3 ps of each other. On the global route most of that is lost:
the right half of the trunk routed 50 to 54 um longer than the left, partly
on M5 round the macro row (the centre net 224.6 um against 148, the right
repeater net 128.3 against 74, the right half net 202.4 against 148), so
partitions 2 and 3 arrive 49 to 63 ps after 0 and 1. Insertion rises to
543 ps against 600, because the trunk puts six stages above the tree
builder's three or four. The tree stage's setup repair started from the
same -249.9 ps as the flow's and was stopped after 41 minutes, so there are
no figures after the repair.

Equal lengths by placement do not survive the global router. The trunk's
wires have to be routed and fixed before anything else is routed, on tracks
kept free for them, and fewer stages above the taps would keep the
insertion down. Neither was tried here.
