=====================================================================
R19: the top with a placement margin and balancing on global routes
=====================================================================

Run: ``make repair-hub`` in a scratch worktree of commit ``af6ddbe``, from
synthesis of the frozen RTL and R12's partition, with the flow that R18
could not judge: a placement with an 80 ps setup margin and its wire
estimate scaled by 1.25, a tree stage that rebuilds the scan enable after
splitting the clock gates, and a repair stage that balances the clock
groups on the global routes, repairs, routes afresh and repairs design
rules and hold once more on the fresh routes. R18's box is gone. The tool's
and our own lines are in ``excerpts/R19_hub_repair.txt``, and the picture
of the repaired placement is ``pictures/roi_hub_repair_R19.png``.

The run was not routed. While it ran, the RTL changed (commit ``72637bd``
and after) and the top was started again on it (R21), so R19 only judges
the flow.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - R17
     - R19
   * - placement, setup
     - not recorded (no margin)
     - -91.8 ps with the 80 ps margin, 900 endpoints
   * - after the tree stage's repair, setup (estimate)
     - -84.5 ps, 113 endpoints
     - -102.7 ps, 472 endpoints (scaled estimate)
   * - hold buffers in the tree stage
     - 4,436
     - 1,353
   * - first global route, setup
     - -299.5 ps, 988 endpoints
     - -166.7 ps, 169 endpoints, -7.2 ns total
   * - top registers on the global routes, before and after balancing
     - 356.0 to 452.1 ps, not balanced
     - 349.2 to 497.4 ps, then 414.9 to 466.3 ps (2,491 groups delayed in four rounds)
   * - repair_timing on the global routes
     - -162.8 to -99.9 ps
     - -141.4 to -115.4 ps
   * - hold buffers on the global routes
     - 1,489
     - 3,050, and 538 more on the fresh routes
   * - fresh global route, setup
     - -225.2 ps, 769 endpoints, -51.9 ns total
     - -169.3 ps, 367 endpoints, -12.0 ns total
   * - fresh global route, hold at FF
     - -32.7 ps
     - +3.2 ps
   * - pins over the slew limit on the fresh routes
     - 286
     - 3 (worst 334.1 ps)

What the changes did. The placement margin made the global route start
much closer: 169 failing endpoints against 988, and a total a seventh of
R17's. The scan enable built anew and the last design-rule repair left 3
slew misses instead of 286. The balancing on the global routes did what it
was meant to (148 ps of spread down to 51 ps), but it delays every early
group to the 95th percentile, which moved the whole tree about 50 ps later
and cost 3,050 hold buffers, more than R17's tree stage and global routes
together. The fresh global route still undoes the repair, from -115.4 to
-169.3 ps, as in R14 and R17: the repair judges the nets it changes on the
placement estimate.

R21 reads the same flow on the new RTL, and its global route gives the
reasons for what is left (see its record).
