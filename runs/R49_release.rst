==========================================================
R49: release run with the merge and the crossbar centred
==========================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on commit ``15e186b`` in a
worktree of its own with an empty build folder, started at 23:20. At 02:31
the make stopped at the flow's guard against two detailed routes of the top,
because a scratch ECO route (R50) was running, and it was started again at
02:43 on the same build folder; the content stamps kept every finished
stage, and the partition's sign-off ran a second time. The make ended at
04:38 with ``sign-off failed: roi_hub`` after every check, the boundary
check and the hand-off views had run. The lines are in
``excerpts/R49_release.txt``.

The RTL and the benches are R48's. The flow differs from R48's in two
places: after the first timing-driven pass the placement moves the merge
and the crossbar (578 instances) as a whole so that their mean x is the
die's centre, holds them while the placer runs the pass again and then
releases them, and the scan stitch keeps a synchronizer's first stage off
a chain's end also where the netlist separates its hierarchy with ``.``.

Partition
=========

SIGNOFF PASS with 27 checks and the lock compared, in both sign-offs of the
run: setup +22.2 ps and hold +6.8 ps over both modes and corners, as in
R48, whose databases the partition repeats.

Top
===

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS / TNS at SS
     - failing endpoints
     - R48
   * - placement (estimate, 80 ps repair margin)
     - -2.0 / -2.0 ps
     - 1
     - -31.4 ps, 260
   * - tree stage (estimate, propagated clocks)
     - -59.1 / -2,660.1 ps
     - 280
     - -188.5 ps, 498
   * - first global route, before repair
     - -14.3 / -52.5 ps
     - 12
     - -35.7 ps, 102
   * - repair on the global routes, fresh global route
     - -84.2 / -2,156.2 ps
     - 57
     - -52.2 ps, 96
   * - detailed route (0 violations, 35.8 minutes, 772,540 um)
     - not timed in the stage
     -
     - 706,972 um
   * - ECO on the extracted route, before its repair
     - -87.8 ps
     -
     - -32.5 ps
   * - finish stage (extracted parasitics, after the ECO)
     - -83.6 / -11,004.0 ps
     - 713
     - -46.2 ps, 20

The repair stage's first repair on the global routes reached +2.9 ps, and
its second global route read -11.5 ps with 14 endpoints. The last balance
of the clock groups, the hold repair (1,305 and 185 buffers) and the
incremental global route that follows took it to -84.2 ps. The tree stage
inserted 3,730 hold buffers (R48: 4,095). The ECO delayed 70 capture
groups, changed 1,382 cells and routed 1,696 nets again with no violation
(773,244 um of wire); hold is met at SS (+26.8 ps) and FF (+6.7 ps) in the
finish stage.

What fails
==========

The move placed the loop's control well, and the weighted second pass then
let the FIFOs follow their partitions: lane 0's FIFO, read pointer
included, went to x = 166 um and lane 3's to 511 um, with the crossbar at
305 um and the merge at 300 um (R48 kept every FIFO head with the merge at
the right end of the band). On the detailed route, before the ECO (read on the scratch route of the
same placement in R50, whose ECO began at the same -87.8 ps), the worst path ran from the crossbar's ``rotate[1]`` through a BUFx24 that
drove 92 FIFO head inputs of three lanes (71.9 fF, 153.7 ps into the first
gate after it) and a BUFx5 driving 40 pop inputs (103.6 ps) to lane 0's
head register, 32 um from the crossbar. Its launch clock arrived at 387.9
ps late and its capture clock at 316.0 ps early, on branches that part at
the root buffer. The crossbar's grant to the queue entries of banks 2, 4,
5, 6 and 7 failed by 35 to 56 ps. After the ECO the worst endpoint is lane
0's read pointer at x = 166 um, from the same register.

The move is taken out of the flow again. R50 follows the ECO on this route
and on R48's.

The routed top after the ECO, and its placement:

.. image:: pictures/roi_hub_final_R49.png

.. image:: pictures/roi_hub_place_R49.png

Sign-off of the top
===================

``SIGNOFF FAIL roi_hub (not signed off): 25 passed; failed: crossings,
corners, electrical; open: slack``. Two of the three failed checks fail
only on their pending rows, which R48's misses had left:

* ``crossings``: every item passes, and the row for the core reset
  synchronizer at the end of scan chain 11 no longer holds. The first stage
  now sits inside the chain, with 71 flops after it.
* ``corners``: hold is met at FF in both modes, so the row for R48's
  one-endpoint hold miss no longer holds.
* ``electrical``: slew over 320 ps on five pins at SS (345.5 ps at worst,
  on ``place27244/A``, a buffer on the crossbar's grant path to bank 7)
  and on two at TT and FF, in both modes.
* ``slack`` (open, under its row): setup at SS -83.6 ps, 713 of 20,526
  endpoints, TNS -11.0 ns, from ``u_crossbar.rotate[1]`` to lane 0's read
  pointer.

``size``, ``lock``, ``design``, ``bench`` (20 of 20), ``equiv``,
``gatesim``, ``lvs``, ``drc``, ``routing``, ``ir``, ``power``,
``mutants`` and every other check pass.

The project's checks on the same layouts: scan shift through all 13 chains
of the top and both of the partition, the shift-enable trace, the
four-state reset check of both netlists, the Vt mix (SLVT 11.6% at the top,
17.5% in the partition), utilization and channels (7.83 to 8.26 um) and
the boundary check in both modes at SS and FF pass, and flat timing passes
in shift mode. The clock report misses core_clk's
skew across both levels by 1.1 ps (101.1 ps against 100 ps, insertion
400.9 ps; R48 127.3 ps), after the ECO delayed 70 capture groups, and flat
timing misses setup in func mode from the top's miss.

What was not checked
====================

The top has not been signed off. The flow of this run is no longer the
flow on ``main``, whose placement is R48's again; that flow has not been
laid out with the scan stitch's mended pattern beyond this run.
