===============================================================
R38: SRAM balance buffers as BUFx12f in the tree stage
===============================================================

Run: a copy of R31's build (the same placement as R32) with the flow of
commit ``074ddcd`` and one change in the balance procs of the tree stage
and of the global routes: a group that holds an SRAM clock pin is delayed
by a BUFx12f instead of a BUFx4. It ran the tree stage, the first global
route and the repair stage, and was judged there on the global routes. The
change is not in the flow.

R33 found the SRAMs of the output queue, bank 2 and bank 3 the latest
sinks of the B2 tree, each 60 ps behind a BUFx4 that the tree stage's
balance had put outside the macro. R32's ECO resizes those buffers on the
routed top. Done in the tree stage, the fix reaches the global routes and
the repair.

.. list-table::
   :header-rows: 1

   * - global routes after the repair stage
     - B2 (R32's flow)
     - R38
   * - top registers, late
     - 329.4 to 385.0 ps
     - 329.8 to 378.5 ps
   * - earliest early arrival
     - 283.5 ps
     - 283.9 ps
   * - skew of the top's registers (late less early)
     - 101.5 ps
     - 94.6 ps
   * - partition clock pins, late
     - 218.4 to 234.4 ps
     - 217.9 to 233.3 ps
   * - worst hold on the fresh global route after the repair
     - -9.2 ps at FF
     - +9.9 ps at FF

The tree stage also inserted 3,693 hold buffers against 4,123, and the
repair stage 663 and 125 against 883 and 89. The latest registers are then
the framer's and the index's split clock
gates at 378 ps. It was not routed; the fix in the flow stays the ECO's
resize (R33).
