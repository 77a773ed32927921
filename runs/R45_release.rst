==================================================================
R45: release run of the release 1.4 RTL, the top misses setup
==================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on commit ``9715abd`` in a
worktree of its own, started at 05:47. The partition's databases came from
the same build folder's earlier run of the same partition inputs (the
content stamps matched, so make rebuilt nothing of the partition), and the
partition's sign-off ran again with ``--record``. The top was built from
synthesis on. The lines are in ``excerpts/R45_release.txt``.

The RTL differs from release 1.3 in six places: the seed and the wait for
a trailing lane in the release merge, the re-seed rule with the index's
valid vector, the bank overload rule (``roi_bank``, ``roi_crossbar``,
``roi_store``, ``roi_index``, ``STS_LOST`` in the statistics and ring
registers), the elastic buffer's follow level, and the sync header order
in the frame parser and the framer. The flow scripts and constraints are
release 1.3's.

Partition
=========

SIGNOFF PASS with 27 checks: setup +22.2 ps and hold +6.8 ps over both
modes and corners (release 1.3: +16.0 and +5.3 ps), 19,793 synthesized
cells, a die of 4,968.3 um2, mutants 96.7% (all) and 85.0% (control) with
the survivor ``stretch_count[0]`` of the elastic buffer, as before.

Top
===

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS / TNS at SS
     - failing endpoints
   * - placement (estimate, 80 ps repair margin)
     - -116.8 / -43,616.2 ps
     - 1,182
   * - tree stage (estimate, propagated clocks)
     - -185.2 / -85,654.1 ps
     - 1,293
   * - first global route, before repair
     - -49.3 / -3,592.3 ps
     - 331
   * - repair on the global routes, fresh global route
     - -105.5 / -4,530.4 ps
     - 360

The synthesized top has 52,006 cells (release 1.3: 51,654), within the
locked size ratio. The tree put the top's registers at 334.3 to 381.4 ps
on the placement estimate and 324.6 to 373.6 ps on the global routes, as
in release 1.3, so the clock is not the cause. The worst paths are the
release loop (a lane FIFO's ``head_valid`` through the merge and the
crossbar's grant back to the FIFO heads, about 1 ns of logic and wire)
and the crossbar's ``granted`` register to the banks' queue entries and
their clock gate enables.

The repair stage's setup repair went from -36.1 ps to -109.8 ps on its
own estimate, its slew report still lists violations (423.8 ps against
320 ps at worst), and hold was met (+23.5 ps at SS, +9.5 ps at FF).
Release 1.3's ECO recovered tens of ps, not a hundred, so the run was
stopped at 08:02 as the shift-mode hold stage began. The top has no routed database, no GDS
and no sign-off run of release 1.4.

Where the time went
===================

To find which change lengthened the paths, the top was placed four more
times in scratch folders with the flow of ``9715abd`` and the partition of
release 1.4, each with the top RTL of release 1.3 plus one change at most
(the commits are the tips of the branches on which each change was made):

.. list-table::
   :header-rows: 1

   * - top RTL
     - core_clk WNS / TNS after placement
     - failing endpoints
   * - release 1.3 (``adecb92``)
     - +3.0 / 0 ps
     - 0
   * - with the re-seed change (``f171cce``)
     - -21.6 / -430.8 ps
     - 72
   * - with the seed and trailing-lane change (``9f2e245``)
     - -11.1 / -22.9 ps
     - 3
   * - with the bank overload rule (``30aa635``)
     - -167.7 / -49,918.3 ps
     - 1,175
   * - all six (R45)
     - -116.8 / -43,616.2 ps
     - 1,182

The bank overload rule costs the placement about 170 ps. In its placement
the banks' ``space`` registers are reached from the lane FIFO heads with
-79.1 ps and the ``overloaded`` flags with -33.4 ps. The flag is computed
from the merge's open of the next crossing (``crossing_open``), which is
decided late in the release loop's cycle and must now reach all eight
banks, up to 120 um from the merge, in the same cycle. The crossbar also
takes the flag into its grant space and its match. A placement run is not
a proof of the mechanism; it is the next thing to change: the flag can be
cleared from a registered copy of the open, with the grants of the cycle
after an open exempt from dropping, so that no new signal crosses the band
in the loop's cycle.

What was not checked
====================

The top was not routed to the end, so none of its sign-off checks, the
clock report, flat timing, the boundary check or the hand-off views ran
on release 1.4's top. The project's partition checks ran in CI on its
synthesized and placed netlist (scan shift, four-state reset check,
shift-enable trace, floorplan check). The four scratch placements differ
in their random placement as well as their RTL, so differences of a few
tens of ps among the small changes mean little.
