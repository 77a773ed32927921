===================================================================
R48: release run of the release 1.4 RTL with the weighted placement
===================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on commit ``c810d70`` in a
worktree of its own, started at 17:49. The partition's physical databases
came from a run of the same partition inputs on commit ``c93fb02`` in
another build folder that day (the content stamps matched, so make rebuilt
nothing of the partition); the partition's sign-off ran again with
``--record``. The top was built from synthesis on. The lines are in
``excerpts/R48_release.txt``.

The RTL differs from R45's in two modules. The release merge keeps a lane's
error flag when it leaves inside a crossing and rejoins before the close,
drops a joined lane only while it holds at most one item and had no record
refused by the crossbar, and counts a joining lane's start at or before the
last closed crossing toward the re-seed. The latency bank grants a read,
while a lane taking part is at its drop level, only with its write queue
empty or after sixteen cycles. The flow is R47's, with the top's placement
net weight of 8.

Partition
=========

SIGNOFF PASS with 27 checks and the lock compared: setup +22.2 ps and hold
+6.8 ps over both modes and corners, 19,793 synthesized cells, a die of
4,968.3 um2, as in R45.

Top
===

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS / TNS at SS
     - failing endpoints
     - R45
   * - placement (estimate, 80 ps repair margin)
     - -31.4 / -3,357.0 ps
     - 260
     - -116.8 ps, 1,182
   * - tree stage (estimate, propagated clocks)
     - -188.5 / -27,372.2 ps
     - 498
     - -185.2 ps, 1,293
   * - first global route, before repair
     - -35.7 / -1,555.6 ps
     - 102
     - -49.3 ps, 331
   * - repair on the global routes, fresh global route
     - -52.2 / -878.6 ps
     - 96
     - -105.5 ps, 360
   * - detailed route (to 0 violations in 31.6 minutes)
     - not timed in the stage
     - 
     - not routed
   * - ECO on the extracted route, before its repair
     - -32.5 ps
     -
     -
   * - finish stage (extracted parasitics, after the ECO)
     - -46.2 / -407.9 ps
     - 20
     - not routed

The synthesized top has 52,236 cells, within the locked size ratio. The
detailed route ended with no violation and 706,972 um of wire (707,211 um
after the ECO). The repair stage took the top from -35.7 ps on the
first global routes to -52.2 ps after its fresh global route, where R45
went from -49.3 to -105.5 ps, and hold stayed met at SS (+9.3 ps) and
read -16.9 ps at FF on its own estimate, which the later stages repaired
(+21.8 ps at SS and -0.0 ps with one endpoint at FF in the finish stage).
The ECO delayed the capture group of 16 of the failing bank entries and
ended at -41.6 ps on its own estimate; it changed 768 cells and routed 1,008
nets again with no violation.

The routed top after the ECO, and its placement:

.. image:: pictures/roi_hub_final_R48.png

.. image:: pictures/roi_hub_place_R48.png

What fails
==========

Every failing endpoint of the finish stage starts at the crossbar's
registered grant (``u_crossbar.granted``) and ends at a queue entry of bank
0 or 1 or at the clock-gate enable of one (20 endpoints, -46.2 ps at
worst). With the net weight of R47, the placer kept the FIFO heads with the
merge, which no longer fails, but put the merge and the crossbar at x = 440
to 470 um, to the right of bank 7, whose queue logic sits near x = 430 um,
while bank 0's sits near x = 155 um. After the tree the worst of these
paths (-188.5 ps on the placement estimate) spent 349 ps in one NOR2 gate at
the end of a 290 um net; the repair on the global routes buffered it, and
about 45 ps were left. Placement centroids (x in um):

.. list-table::
   :header-rows: 1

   * - unit
     - R48
     - centre trial (below)
   * - crossbar (median)
     - 454.5
     - 322.2
   * - merge (median)
     - 473.6
     - 346.9
   * - lane 0 FIFO (90th percentile)
     - 428.1
     - 314.4
   * - lane 1 FIFO (mean)
     - 218.4
     - 297.5
   * - lane 3 FIFO (mean)
     - 520.2
     - 510.0
   * - bank 0 queue logic (median)
     - 156.3
     - 166.5
   * - bank 7 queue logic (median)
     - 432.7
     - 434.7

Centre trial
============

A scratch placement of the same netlist and floorplan, with R48's flow and
one change: after the first timing-driven pass, the 578 instances of the
merge and the crossbar were moved by the same distance (143.1 um to the
left) so that their mean x is the die's centre, fixed there while the
placer ran the timing-driven pass again, and then released::

    foreach inst $moved {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift}] $y
      $inst setPlacementStatus FIRM
    }
    global_placement -timing_driven -routability_driven -density $density {*}$weight_options

Unlike the boxes of R18 and R46 it keeps the units' own spread. The placed
top read -2.0 ps with one failing endpoint (R48: -31.4 ps, 260), and -59.1
ps with 280 failing endpoints after the tree stage on the placement
estimate (R48: -188.5 ps, 498), with 3,730 hold buffers (R48: 4,095).
Its first global route (the route stage, 50 iterations) finished in 33.5
minutes and read -14.3 / -52.5 ps with 12 failing endpoints before repair
(R48: -35.7 / -1,555.6 ps, 102). The move is now in the top's placement
(``hub_place_centre_units`` in ``flow/scripts/settings.tcl``); no repair,
detailed route or sign-off has run on it.

.. image:: pictures/roi_hub_place_R48_centre.png

Sign-off of the top
===================

``SIGNOFF FAIL roi_hub (not signed off)``. The pending list of the run
still held the rows written when the top had no routed database, so
nineteen checks failed only on "nothing fails under the pending row":
placement, structure, grid, equiv, electrical, parasitics, gatesim, power,
lvs, constrained, clocks, exceptions, sdc, routing, ir, rtl, drc, goals and
record. Each of them passed every other item, and ``size``, ``lock``,
``design``, ``bench`` (20 of 20), ``macros``, ``coverage``, ``mutants`` and
``levels`` passed outright. These are the three checks with misses of their
own, now the rows of ``signoff/pending``:

* ``corners`` and ``slack``: setup at SS -46.2 ps, 20 of 20,441 endpoints,
  TNS -407.9 ps, from the crossbar's grant to bank 0's and 1's queue
  entries and clock-gate enables; hold at FF -0.025 ps on one endpoint
  (``u_lane1/dsk_data[46]`` to ``u_store.in_data[110]``) in func and shift.
* ``crossings``: the core reset synchronizer's first stage
  (``u_core_reset.u_sync.chain[0]``) ends the top's scan chain 11, so it
  also drives ``scan_out[11]``. The scan stitch keeps first stages off the
  chain ends by name, and its pattern took only ``/`` as a hierarchy
  separator, while this netlist names the register with ``.``. In earlier
  layouts no first stage fell at a chain end. The pattern now takes both.

The project's checks on the same layouts: scan shift through all 13 chains
of the top and both of the partition, the shift-enable trace, the
four-state reset check of both netlists, the Vt mix (SLVT 11.3% at the top,
17.5% in the partition), utilization and channels (7.83 to 8.26 um) and the
boundary check in both modes at SS and FF pass. The clock report fails on
core_clk's skew across both levels, 127.3 ps against 100 ps (insertion
406.5 ps against 600 ps; R44 had 97.9 ps), and flat timing fails on the
top's setup miss in func and shift. The ECO delayed the capture clock of 16
groups of bank queue entries for setup; how much of the skew that adds was
not measured.

What was not checked
====================

The top has not been signed off, so no hand-off of release 1.4's top is a
signed-off view. The centre move and the scan stitch's pattern were put
into the flow after this run and have not been laid out past the first
global route (the move) or at all (the pattern).
