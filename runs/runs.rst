====
Runs
====

Each run that decided something has a record beside this table. Slacks are
at SS with the SDC's derates and uncertainty; before the clock tree they use
ideal clocks and estimated wires, after routing extracted parasitics. Area
is the standard-cell area (taps included, fill left out).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - core_clk WNS / TNS
     - hold (worst)
     - overflow
     - DRC
     - area
   * - R01
     - ``4a17ead``
     - partition
     - synthesis, depth 16, 32, 48
     - not timed
     -
     -
     -
     - 19,880 cells at 48
   * - R02
     - ``b1bb8f7`` to ``dd0235d``
     - top
     - synthesis
     - not timed
     -
     -
     -
     - 78,998, then 50,677 cells
   * - R03
     - ``0d7c7dd``
     - partition
     - routed, GDS
     - +14.7 / 0 ps
     - +7.4 ps (FF)
     - 0
     - 0 (router)
     - 2,762.5 um2
   * - R04
     - ``b1bb8f7``, ``55dd9fc``
     - top
     - placed
     - -179.1 / -117,943 ps, then -4.2 / -29.7 ps
     - not timed
     -
     -
     - 36,019.6 um2
   * - R05
     - ``bf5aa48``
     - top
     - placed
     - -1.3 / -2.3 ps
     - not timed
     -
     -
     - 34,789.3 um2
   * - R06
     - ``0d7c7dd``
     - partition
     - sign-off, every check but the function group
     - +13.1 ps (every mode and corner)
     - -10.8 ps, then -0.6 ps
     - 0
     - 0 (KLayout deck)
     - 2,762.5 um2
   * - R07
     - ``8b6c0f1``
     - partition
     - sign-off, every check
     - +12.4 ps (every mode and corner)
     - +4.5 ps
     - 0
     - stale GDS (rebuilt in R08)
     - 2,763.4 um2
   * - R08
     - ``695a22d``
     - partition
     - sign-off, every check, recorded
     - +12.4 ps (every mode and corner)
     - +4.5 ps
     - 0
     - 0 (KLayout deck)
     - 2,763.4 um2
   * - R09
     - ``035ad3f``
     - partition
     - ECO, GDS, sign-off, every check, recorded: SIGNOFF PASS
     - +10.9 ps (every mode and corner)
     - +3.2 ps
     - 0
     - 0 (KLayout deck)
     - 2,763.6 um2
   * - R10
     - ``b0e8b61``
     - top
     - clock tree; global route not finished
     - -9.3 / -25.3 ps (estimate)
     - -168.6 ps (FF)
     - not finished
     -
     - not recorded
   * - R11
     - ``18f130b`` and the band
     - top
     - placed, trial floorplans, global route without iterations
     - -3.7 / -18.4 ps (30 um band)
     - not timed
     - 2,748 (22,731 with 18 um)
     -
     - not recorded
   * - R12
     - ``3f633dc``
     - partition
     - built anew, GDS, sign-off, every check: SIGNOFF PASS
     - +10.9 ps (every mode and corner)
     - +3.2 ps
     - 0
     - 0 (KLayout deck)
     - 2,763.6 um2
   * - R12
     - ``3f633dc``, ``e8443a9``
     - top
     - clock tree, global route, detailed route stopped in its second pass
     - -4.0 / -11.5 ps after the tree (estimate); -186.7 / -38,172.6 ps at global route
     - -0.9 ps after the tree (estimate)
     - none left (no GRT-0116)
     - 23,871 after the router's first pass
     - not recorded
   * - R13
     - ``afa626d``
     - top
     - placed along the band, tree, routed to one marker, GDS, whole sign-off run (SIGNOFF FAIL, 16 checks pass); re-finished with the router's patches kept
     - -3.3 ps after placement; -295.2 / -68,960.2 ps at global route; -344.3 / -62,034.1 ps extracted (sign-off, SS)
     - -90.1 ps (FF, sign-off)
     - none left (no GRT-0116)
     - 1 (router, M4 spacing between the index macros)
     - 34,901.7 um2 placed, macros and partitions included
   * - R14
     - ``8a514c1``
     - top
     - repaired on the global route's parasitics, global route again, detailed route stopped in its first pass
     - -283.7 to -41.5 ps in repair (estimate); -196.8 / -31,644.9 ps at the fresh global route
     - -30.5 ps (FF, global route)
     - not in the stage logs
     - not reached
     - not recorded
   * - R15
     - ``c9e5af7``
     - top
     - synthesis with -nofsm, floorplan, placement with R13's fixes; tree stage stopped in its setup repair
     - -56.8 ps after placement (estimate); -131.0 ps after the tree, -74.5 ps when stopped
     - not timed
     -
     -
     - 34,881.8 um2 placed, macros and partitions included
   * - R16
     - ``eco_hub.tcl`` on the R13 database
     - top
     - ECO on the routed database: extraction, repair, legalization and incremental global route done; detailed route stopped twice in its first pass
     - -344.3 to -33.4 ps in repair (extracted, 4 endpoints)
     - -90.1 to +10.0 ps in repair
     - none (incremental global route)
     - not reached
     - not recorded
   * - R17
     - ``0ed31b4``, ``cb35bc9``, ``61d216b``, ``04ab75a``
     - top
     - tree with split clock gates on R15's placement, repair on the global routes, three router passes, ECO on the routed database, finished, GDS, whole sign-off run
     - -84.5 ps after the tree (estimate); -99.9 ps in repair, -225.2 / -51,855.4 ps at the fresh global route; -236.8 ps extracted before the ECO; -78.8 ps in the ECO's repair (estimate for changed nets); -227.0 ps at sign-off (SS, 658 endpoints)
     - -74.8 ps (FF, sign-off)
     - not in the stage logs
     - 0 (router); drc and lvs pass
     - 8,910.3 um2 of cells (sign-off)
   * - R18
     - ``923f49f``
     - top
     - placement with the release loop's registers in one box, scaled wire estimate and setup margin, tree with the scan enable rebuilt; stopped in its first global route, which did not converge
     - -50.1 ps after placement (scaled estimate, 660 endpoints); -187.5 to -70.0 ps in the tree stage's repair; -73.6 ps after the tree
     - +8.2 ps after the tree (estimate), 3,918 hold buffers
     - not reached (GRT-0273, clock rules taken off net by net)
     - not reached
     - 35,328.4 um2 placed, macros and partitions included
   * - R19
     - ``af6ddbe``
     - top
     - placement margin, tree, global route, repair on the global routes with balancing and a fresh global route; not routed (RTL superseded)
     - -91.8 ps placed (80 ps margin); -102.7 ps after the tree (scaled estimate); -166.7 / -7,157.7 ps at global route; -169.3 / -12,030.1 ps after repair (fresh global route)
     - +3.2 ps (FF, global routes)
     - none (no congestion report)
     - not routed
     - not recorded
   * - R20
     - ``72637bd``, ``152c596``
     - partition
     - built anew with the post-freeze RTL, GDS, sign-off, every check, recorded: SIGNOFF PASS
     - +16.0 ps (every mode and corner)
     - +5.3 ps
     - 0
     - 0 (KLayout deck)
     - 2,720.5 um2
   * - R21
     - ``70b4642``, ``152c596``
     - top
     - post-freeze RTL: placement, tree, global route, repair with a fresh global route; not routed
     - -5.3 ps placed (80 ps margin); -64.1 ps after the tree (scaled estimate); -164.4 / -21,270.5 ps at global route; -94.8 / -8,554.1 ps on the fresh global route, -313.9 ps after the last repair
     - +5.3 ps (FF, global routes)
     - none (no congestion report)
     - not routed
     - not recorded
   * - R22
     - scratch, from R19's placement
     - top
     - tree stage with a core_clk trunk, global route of the tree; stopped in the tree stage's repair
     - not reached
     - not reached
     - none
     - not routed
     - not recorded
   * - R23
     - scratch, ``8357142``
     - top
     - R21's global route repaired again, balancing to the median; not routed
     - -35.7 ps after repair; -161.8 / -3,811.8 ps on the fresh global route; -103.3 / -2,429.9 ps after the last repair
     - -25.3 ps (FF, global routes)
     - none (no congestion report)
     - not routed
     - not recorded
   * - R24
     - scratch, ``a9f4e60``
     - top
     - R21's global route repaired four ways (changed nets judged on the placement estimate or on their own global routes, routed again incrementally or afresh); not routed
     - -20.1 ps as the repair on global routes saw it; -141.1 ps routed incrementally (A1), -103.4 ps routed afresh (A4); -129.0 / -4,773.2 ps after the last repair (A4)
     - -11.7 ps (FF, global routes, A4)
     - incremental route stopped (GRT-0229, GRT-0116)
     - not routed
     - not recorded
   * - R25
     - scratch, ``a9f4e60``
     - top
     - R22's trunk with the clock nets above the leaves on M6 and M7 only, to a global route; fixed trunk wires probed
     - not timed (clock figures only: 106.4 ps spread of the top's registers on global routes)
     -
     - none
     - not routed
     - not recorded
   * - R26
     - scratch, ``a9f4e60``
     - top
     - resistance-aware global routes: R24's repaired netlist routed afresh, and the flow's route and repair stages from R21's tree with the option; not routed
     - -16.0 ps on R24's netlist (plain -103.4); flow: -5.7 / -19.9 ps first global route, -3.5 / -10.6 ps after the repair stage
     - +9.2 ps (FF, global routes)
     - none
     - not routed
     - not recorded
   * - R27
     - ``a9f4e60``
     - both
     - release 1.0: ``make signoff`` from an empty build folder, both levels to GDS and sign-off
     - partition +16.0 ps; top -88.7 / -3,239 ps at SS (sign-off, 178 endpoints)
     - partition +5.3 ps; top -20.7 ps (FF), -34.4 ps (shift output hold, FF)
     - none
     - 0 (router and sign-off deck on 144 windows)
     - top 67,096 um2 die, 9,259 um2 of cells
   * - R28
     - ``ed85da4`` to ``8c4610c``, scratch
     - top
     - R26's layout (A6) routed in detail and finished; the shift-mode hold stage tried on its repaired database; a release run stopped in its detailed route when the session ended
     - -14.1 / -61.7 ps (flow extraction, 11 endpoints)
     - +1.1 ps (FF, flow extraction); shift +10.0 ps (FF, global routes)
     - none
     - 0 (router)
     - not recorded
   * - R29
     - ``8c4610c``
     - both
     - release run: ``make signoff`` from an empty build folder, both levels to GDS and sign-off, finished from the detailed route
     - partition +16.0 ps; top -20.5 / -117.4 ps at SS (sign-off, 12 endpoints)
     - partition +5.3 ps; top +1.6 ps (FF), -0.2 ps (shift output hold, FF)
     - none
     - 0 (router and sign-off deck)
     - top 67,096 um2 die, 8,943 um2 of cells
   * - R30
     - scratch, ``89284d2`` and after
     - top
     - the ECO on R29's routed top, signed off in a folder of its own; tree fixes from R29's placement to the repair stage (B1, B2), not routed
     - ECO: +2.3 ps at SS (sign-off); B2: -7.4 / -16.6 ps after the repair stage
     - ECO: met in func, -1.2 ps shift output hold at FF; B2: -9.2 ps (FF, global routes)
     - none
     - ECO: 0 (router and sign-off deck)
     - top 8,997 um2 of cells after the ECO
   * - R31
     - ``2069a19`` to ``b3289c8``
     - both
     - release run: ``make signoff`` from an empty build folder, both levels to GDS with the top's ECO, sign-off: SIGNOFF PASS at both levels
     - partition +16.0 ps; top +7.5 ps at SS (sign-off)
     - partition +5.3 ps; top +3.7 ps (FF), shift met
     - none
     - 0 (router and sign-off deck)
     - top 67,096 um2 die, 8,997 um2 of cells
   * - R32
     - ``76e179e`` to ``8e23a25``
     - both
     - release run: ``make signoff`` from an empty build folder with the tree fixes of R30 (B2) and the ECO's SRAM buffer resize; partition SIGNOFF PASS, top SIGNOFF FAIL on setup alone
     - partition +16.0 ps; top -19.5 ps at SS on 22 endpoints (sign-off)
     - partition +5.3 ps; top +5.7 ps (FF), shift met
     - none
     - 0 (router and sign-off deck)
     - top 67,096 um2 die, 8,948 um2 of cells
   * - R33
     - scratch, after ``79a3bf1``
     - top
     - ECO clock balance trials on R31's route, to the legalized ECO database (B3, B3', B4)
     - not routed
     - B4: 52 hold buffers
     - none
     - not run
     - B4: 658 cells changed
   * - R34
     - ``f1e132b``
     - both
     - flat timing of R31's layouts with sign-off's port references, one corner a session
     - func +7.5 ps at SS (flat)
     - shift +26.2 ps SS, +7.8 ps FF (flat)
     - -
     - -
     - -
   * - R35
     - scratch, ``a67d197``
     - top
     - the ECO with a setup guard on the balance, on R32's route, to GDS; not signed off
     - -19.5 ps on 4 endpoints (flow extraction)
     - +5.7 ps
     - none
     - 0 (router)
     - 622 cells changed
   * - R36
     - scratch, ``9693974``
     - top
     - as R35 with gates lifted from 30 ps; not signed off
     - -12.7 ps on 4 endpoints (flow extraction)
     - +0.2 ps (flow)
     - none
     - 0 (router)
     - 751 cells changed
   * - R37
     - scratch, ``cc927f7``
     - top
     - the ECO with capture delays on R32's route, to GDS, sign-off of the top: SIGNOFF PASS
     - +3.7 ps at SS (sign-off)
     - +5.7 ps (FF), shift met
     - none
     - 0 (router and sign-off deck)
     - top 8,949 um2 of cells, 639 changed
   * - R39
     - scratch, ``2355ee8``
     - top
     - as R37 with the buffer's delay added before judging; no group delayed, stopped in the ECO route
     - not reached
     - not reached
     - none
     - not run
     - 622 cells changed
   * - R40
     - scratch, ``43b8914``
     - top
     - the ECO with capture delays that skip the SRAMs on R32's route, to GDS, sign-off of the top: SIGNOFF PASS; core_clk skew 105.3 ps
     - +3.8 ps at SS (sign-off)
     - +5.7 ps (FF), shift met
     - none
     - 0 (router and sign-off deck)
     - top 8,949 um2 of cells, 648 changed
   * - R42
     - scratch, ``04a9daf`` and the trim's first version, which its record describes (``420b11e`` holds the second)
     - top
     - the ECO with the late-clock trim on R32's route, to GDS, sign-off of the top: SIGNOFF FAIL on drc and lvs; core_clk skew 98.3 ps
     - +3.9 ps at SS (sign-off)
     - +5.7 ps (FF), shift met
     - none
     - 0 (router), 1 (sign-off deck, V1.S.2)
     - top 8,952 um2 of cells, 661 changed
   * - R41
     - ``04a9daf`` to ``3ffa214``
     - both
     - release run: ``make signoff`` from an empty build folder, with the ECO's clock trim; SIGNOFF PASS at both levels, every project check met, core_clk skew 97.9 ps
     - partition +16.0 ps; top +4.6 ps at SS (sign-off)
     - partition +5.3 ps; top +5.7 ps (FF), shift met
     - none
     - 0 (router and sign-off deck)
     - top 67,096 um2 die, 8,948 um2 of cells, 660 changed in the ECO
   * - R43
     - ``389c2dd``, on a copy of R41's build
     - partition views, top boundary
     - the partition's shift-mode views and the boundary check on R41's layouts: passes in both modes at SS and FF
     - -
     - -
     - -
     - -
     - -
   * - R44
     - ``9c90192``, at ``7a7ab35`` from the partition's placement on
     - both
     - release run: ``make signoff`` from an empty build folder, with the shift views and the four-state check in ``make checks``; SIGNOFF PASS at both levels, every project check and the boundary check in both modes met, ``make signoff`` ends without an error; databases byte for byte R41's
     - partition +16.0 ps; top +4.6 ps at SS (sign-off)
     - partition +5.3 ps; top +5.7 ps (FF), shift met
     - none
     - 0 (router and sign-off deck)
     - top 67,096 um2 die, 8,948 um2 of cells, 660 changed in the ECO
   * - R45
     - ``9715abd``
     - both
     - release run of the release 1.4 RTL: partition SIGNOFF PASS; top placed, tree, global route and repair, stopped before the detailed route; four scratch placements of the release 1.3 top RTL with one change each (bank overload rule -167.7 ps)
     - partition +22.2 ps; top -116.8 / -43,616.2 ps placed, -185.2 ps after the tree (estimate), -49.3 / -3,592.3 ps at global route, -105.5 / -4,530.4 ps after repair
     - partition +6.8 ps; top +9.5 ps (FF, repair stage)
     - not in the stage logs
     - not routed
     - top 35,088.1 um2 placed, 52,006 synthesized cells
   * - R47
     - scratch, ``9803151`` and the net weight now in the flow
     - top
     - timing-driven placement with the largest net weight 4 and 8, then the tree stage and a global route probe for weight 8
     - weight 8: -7.8 / -7.8 ps placed, -86.2 / -11,472.9 ps after the tree (estimate); weight 4: -126.1 ps placed
     - not reached
     - 311 after the tree in a five-iteration probe (R45's database: 268)
     - not routed
     - top 35,120.6 um2 placed (weight 8)
   * - R46
     - ``702ea5b``
     - both
     - release run with the release loop's registers held in a 120 um box at the centre of the band: partition SIGNOFF PASS; top placed and tree built, stopped in its first global route (overflow); seven scratch placements of other boxes and the placer's own region (stopped)
     - partition +22.2 ps; top -32.2 / -2,478.9 ps placed, -83.1 / -19,669.4 ps after the tree (estimate)
     - partition +6.8 ps; top not reached
     - 8,382 after the tree in a five-iteration probe (R45's database: 268)
     - not routed
     - top 35,296.5 um2 placed, 52,006 synthesized cells
   * - R48
     - ``c810d70``
     - both
     - release run of the release 1.4 RTL with the weighted placement: partition SIGNOFF PASS; top routed clean, ECO, SIGNOFF FAIL on setup, a one-endpoint hold miss and a reset synchronizer at a scan chain end; a scratch placement with the merge and crossbar moved to the centre, to its first global route
     - partition +22.2 ps; top -31.4 / -3,357.0 ps placed, -188.5 ps after the tree (estimate), -35.7 ps at global route, -52.2 / -878.6 ps after repair, -46.2 / -407.9 ps at sign-off (20 endpoints); centre trial -2.0 ps placed, -59.1 ps after the tree, -14.3 / -52.5 ps at global route
     - partition +6.8 ps; top -0.025 ps (FF, one endpoint)
     - not in the stage logs
     - 0 (router and sign-off deck)
     - top 67,072 um2 die, 9,116 um2 of cells, 52,236 synthesized cells, 768 changed in the ECO
   * - R49
     - ``15e186b``
     - both
     - release run with the merge and the crossbar moved to the die's centre between the placement passes: partition SIGNOFF PASS; top routed clean, ECO, SIGNOFF FAIL on setup, slew on five pins and two stale pending rows
     - partition +22.2 ps; top -2.0 / -2.0 ps placed, -59.1 ps after the tree (estimate), -14.3 ps at global route, -84.2 / -2,156.2 ps after repair, -87.8 ps before the ECO, -83.6 / -11,004.0 ps at sign-off (713 endpoints)
     - partition +6.8 ps; top +6.7 ps (FF, finish stage), met in sign-off
     - not in the stage logs
     - 0 (router and sign-off deck)
     - top 52,236 synthesized cells, 773,244 um of wire, 1,382 cells changed in the ECO
   * - R50
     - scratch, on R48's route and a route of R49's placement
     - top
     - ECO and finish trials: R48's route finished without the ECO, R48's ECO without its clock work, the centre move's ECO with and without long fanout nets split first
     - R48 unchanged -32.5 / -649.1 ps (61); ECO without clock work -69.2 / -5,014.5 ps (257); centre move -83.6 / -11,004.0 ps (713), with the split -71.7 / -9,427.8 ps (604)
     - -2.2 ps at FF (R48 unchanged), else met
     - not in the stage logs
     - not run
     - 11 split buffers
   * - R51
     - ``06cb10c``
     - both
     - release run of the drop, rejoin and shedding mends (RTL of ``ad2c920``): partition SIGNOFF PASS; top placed and through the tree stage, global route unfinished when the session ended
     - partition +22.2 ps; top -38.1 / -1,248.2 ps placed (123), -147.8 / -25,710.2 ps after the tree (estimate, 497)
     - partition +6.8 ps; top not reached
     - not reached
     - not routed
     - top 52,130 synthesized cells, 64,230 placed with taps (53.88%)
   * - R38
     - scratch, ``074ddcd`` and a change not in the flow
     - top
     - SRAM balance buffers as BUFx12f in the tree stage, from R31's placement to the repair stage
     - -130.4 ps before the repair (global routes)
     - +9.9 ps (FF, fresh global route)
     - none
     - not run
     - -

Hold buffers by stage
=====================

The top's hold repair at each stage, counted from the resizer's own lines
(RSZ-0032). The tree stage repairs on the placement estimate, the later
stages on global-route or extracted parasitics, every one at SS and FF
with the SDC's derates and a 10 ps margin.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - global routes
     - ECO on the routed database
   * - R13
     - 8,256
     - not recorded
     - not recorded
   * - R14
     - from R13
     - 3,660
     - not reached
   * - R16
     - from R13
     - from R13
     - 921
   * - R17
     - 4,436
     - 1,489
     - 1,185
   * - R18
     - 3,918
     - not reached
     - not reached
   * - R19
     - 1,353
     - 3,050 and 538
     - not run
   * - R21
     - 4,322
     - 2,738 and 358
     - not run
   * - R23
     - from R21
     - 449 and 10
     - not run
   * - R24 (A1, A2, A4)
     - from R21
     - 449 and 109; 68; 0 and 1,335
     - not run
   * - R26 (A6)
     - from R21
     - 1,127 and 143
     - not run
   * - R27
     - 4,322
     - 449 and 10
     - not run
   * - R28 (A6)
     - from R21
     - from R26, then 41 in shift mode
     - not run
   * - R29
     - 4,322
     - 1,127 and 143, then 41 in shift mode
     - not run
   * - R30 (ECO on R29; B2)
     - B2: 4,123
     - B2: 883 and 89
     - ECO: 89
   * - R31
     - 4,322
     - 1,127 and 143, then 47 in shift mode
     - 53
   * - R32
     - 4,123
     - 883 and 89, then 46 in shift mode
     - 68
   * - R35, R36, R37, R40, R42
     - from R32
     - from R32
     - 67; 77; 72; 72; 68
   * - R38
     - 3,693
     - 663 and 125
     - not run
   * - R41
     - 4,123
     - 883 and 89, then 46 in shift mode
     - 67
   * - R44
     - 4,123
     - 883 and 89, then 46 in shift mode
     - 67
   * - R45
     - 3,838
     - 430 (repair stage), then stopped
     - not run
   * - R46
     - 3,680
     - not reached (stopped in the global route)
     - not run
   * - R47
     - 4,170
     - not run
     - not run
   * - R48
     - 4,095
     - 963 and 114, then 163 in shift mode
     - 117
   * - R49
     - 3,730
     - 1,305 and 185, then 22 in shift mode
     - 223
   * - R51
     - 3,748
     - not reached
     - not run
