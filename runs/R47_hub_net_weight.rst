====================================================================
R47: the top placed with the worst nets weighed more, up to the tree
====================================================================

Run: scratch placements of R45's synthesized top and floorplan with the
flow of commit ``9803151`` and one change to the timing-driven global
placement, four threads each, then the tree stage and a probe of the global
route on the better one. The partition is R45's. The lines are in
``excerpts/R47_hub_net_weight.txt``.

Cause and change
================

R46 showed that the placer pulls each lane's release FIFO towards its own
partition, so that the release loop spans up to 330 um of the band, and
that a box for the loop's registers mends the placement but overflows the
global route after the tree. In release 1.3's layouts, which met timing,
the FIFO heads of lanes 0 and 1 had happened to land near the merge. The
timing-driven placement already weighs the nets of the worst paths more
than the others; the change raises the largest weight
(``-timing_driven_net_weight_max``) so that the loop's nets can outweigh
the pull of a FIFO's store entries on its heads, without fixing any
register.

.. list-table::
   :header-rows: 1

   * - largest net weight
     - core_clk WNS / TNS after placement
     - failing endpoints
   * - placer default (R45)
     - -116.8 / -43,616.2 ps
     - 1,182
   * - 4
     - -126.1 / -50,182.3 ps
     - 1,163
   * - 8
     - -7.8 / -7.8 ps
     - 1

With weight 8 the mean x of the FIFOs' registers stays near their
partitions (lane 0 188.0 um, lane 3 525.4 um) and the merge and crossbar
near 440 um as before, and more of the FIFO heads sit with the merge: the
90th percentile of lane 0's and lane 1's registers is at 418 and 424 um,
against 359 and 405 um in R45 and 417 and 440 um in the placement of
release 1.3's top RTL. The one failing
endpoint is lane ``head_valid`` to a FIFO's ``stored`` count. Weight 4 was
worse than the default, so one placement at each weight is a sample, not a
trend.

Tree and global route
=====================

The tree stage on the weight-8 placement gave -86.2 ps on the placement
estimate with propagated clocks (R45: -185.2 ps, R46's box: -83.1 ps) and
inserted 4,170 hold buffers. The probe of R46, a global route after the
tree with the route stage's layer adjustments and five congestion
iterations:

.. list-table::
   :header-rows: 1

   * - database
     - wire length
     - overflow (M6 / M4 / M2 / total)
     - clock nets without NDR
   * - R45, placed at the default
     - 857,013 um
     - 149 / 94 / 24 / 268
     - 1
   * - R46, box of 120 um
     - 1,039,876 um
     - 5,502 / 2,230 / 622 / 8,382
     - 2
   * - weight 8
     - 891,108 um
     - 177 / 96 / 36 / 311
     - 2

In that probe the weight-8 database overflows about as much as R45's and
far less than R46's, so the weight is in the flow for the top
(``hub_place_net_weight`` in ``flow/scripts/settings.tcl``); the partition
places as before. The probe does not settle it: the route stage itself
(50 iterations) was started on the weight-8 database at 14:50 and had not
finished its first global route after 41 minutes, when it was stopped at
the end of the session. R45's took 27 minutes, and R46's had not finished
after 89. The next release run will show whether it converges.

What was not checked
====================

Nothing past the tree stage finished: the full global route was stopped
unfinished (above), and no repair on global routes, detailed route, ECO or
sign-off ran. A later run of the same flow on R45's netlist (commit
``c93fb02``, the partition rebuilt because the settings changed) placed the
top exactly as here (-7.8 ps, one endpoint, -86.2 ps and 4,170 hold buffers
after the tree), and its global route had not finished after 58 minutes
when it was stopped, because R48's top, on the release RTL, had already
finished its own in 32 minutes. The flow change alters the
content of ``settings.tcl`` and ``place.tcl``, so the next release run
rebuilds the partition's physical stages too, with the same commands as
before for the partition.
