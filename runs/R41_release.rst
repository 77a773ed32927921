=======================================================================
R41: release run, both levels signed off and every project check met
=======================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``04a9daf`` with an empty build folder, started at 02:38 and finished at
05:56, 3 hours 18 minutes later, beside the scratch run R42. At 04:53 the
top's detailed route ended, and the make process was held for a minute
while the clone was brought to commit ``3ffa214``, so that the top's ECO
stage and every later step ran that commit. Between the two commits only
the ECO's scripts, the ECO stage's prerequisites in ``flow/physical.mk``
and run records changed, so nothing that an earlier stage had read
changed. The lines are in ``excerpts/R41_release.txt`` and the picture is
``pictures/roi_hub_final_R41.png``.

Every database up to the top's detailed route is byte for byte R32's
(``3_place.odb``, ``5_route.odb`` and the partition's ``6_final.odb`` have
R32's hashes), so the ECO ran on the same routed top as R40 and R42.

Both levels give **SIGNOFF PASS**: the partition with 27 checks (setup
+16.0 ps, hold +5.3 ps over both modes and corners), the top with 29 checks
(setup +4.6 ps at SS, hold +5.7 ps at FF, shift mode met, electrical 13 of
13, clock slew 34.0 ps at TT, port register skew 16.0 ps, drop 0.78%,
drc, lvs and routing passing). The ``record`` check is not applicable in a
run that writes ``runs/signoff.csv``. Every project check passes on these
layouts: scan shift through all 13 chains of the top and both of the
partition, the shift-enable trace, Vt mix (SLVT 12.0% at the top, 18.8% in
the partition), utilization (59.5%) and channels (at most 8.21 um), the
clock report in both modes and flat timing of both levels in both modes
at SS and FF. The make ends with an error because the boundary check, as
in R31 and R32, cannot time the partitions' scan inputs in shift mode.

The ECO's clock trim
====================

After the balance and the capture delays, the ECO read the earliest early
arrival at SS (280.4 ps at ``u_merge.base[3]``) and set the bound at
375.4 ps. Two rounds gave 25 drivers their SLVT cell of the same
footprint: 15 clock gates, five capture buffers, two balance buffers, two
leaf buffers above the index's valid-vector gates and partition 3's tap.
No cell changed size. The step estimated the top's clock pins at 375.2 ps
late at most and partition 3 at 372.3 ps. The data repair that follows
found 21 setup endpoints and resized 28 cells (27 in R40 and R42), the
hold repair inserted 67 buffers,
660 cells changed, seven empty sites got fillers and 679 nets were routed
again with no violation left.

.. list-table::
   :header-rows: 1

   * - figure
     - R32 (release, old ECO)
     - R40 (R32's route, ECO of ``43b8914``)
     - R41
   * - core_clk skew across both levels (limit 100 ps)
     - 102.8 ps
     - 105.3 ps
     - 97.9 ps
   * - core_clk insertion (limit 600 ps)
     - 386.2 ps
     - 386.1 ps
     - 378.8 ps
   * - top registers, latest late
     - 386.2 ps
     - 386.1 ps
     - 378.8 ps
   * - partition 3, latest late
     - not recorded
     - 379.2 ps
     - 372.1 ps
   * - setup at SS (sign-off)
     - -19.5 ps on 22 endpoints
     - +3.8 ps
     - +4.6 ps
   * - hold (sign-off, worst corner)
     - +5.7 ps at FF
     - +5.7 ps at FF
     - +5.7 ps at FF
   * - clock slew at TT (limit 60 ps)
     - 36.8 ps
     - 36.8 ps
     - 34.0 ps
   * - static drop VDD (limit 1.5%)
     - 0.78%
     - 0.78%
     - 0.78%
   * - power at TT
     - 107.1 mW
     - 107.2 mW
     - 107.2 mW
   * - standard-cell area
     - 8,947.8 um2
     - 8,949 um2
     - 8,948.2 um2

The skew is now 2.1 ps inside its limit. The top's registers reach 378.8
ps on sign-off's parasitics against the ECO's estimate of 375.2 ps, so
the route added 3.6 ps of the 5 ps that the bound keeps back. The earliest
register is still one of the release loop's launchers (280.9 ps), which
the ECO leaves alone because its paths have under 50 ps of setup slack.

A trial of the ECO stage on a copy of R32's route, before ``3ffa214``,
stopped at the filler step: the placer's filler command, called after the
ECO had restored the old fillers, placed 929,068 fillers over them,
because it keeps the grid of its last legalization. The ECO now finds the
empty sites with its own row scan, which on R42's database fills the same
79 sites as a fresh filler command.

The four-state reset check reads the synthesized netlists and is not part
of ``make signoff``. Run in R41's build after the release (``make
xcheck-lane xcheck-hub``), it passes at both levels: no unknown control
output in 1,000 core cycles. Those netlists are R32's, byte for byte.
