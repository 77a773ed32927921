=================================================================
R37: ECO with capture delays, the top signed off again
=================================================================

Run: the ECO stages of commit ``cc927f7`` by hand on a copy of release run
R32's routed top (``5_route.odb``), as in R35, then the GDS, ``signoff run
signoff/roi_hub.toml`` and the project's clock report and flat timing in
that copy, beside R32's signed-off partition. The lines are in
``excerpts/R37_eco.txt`` and the picture is
``pictures/roi_hub_final_R37.png``.

The ECO has the setup guard of R35, the SRAM buffer resize of R33 and
gates lifted from 40 ps, and a new step: the capture group of each setup
miss gets a BUFx4 ahead of it, where its registers keep 60 ps of hold
slack at their data inputs, its launched paths 50 ps of setup slack, and
its mean arrival lies within 30 ps after the median. Eleven groups were
delayed: the output queue's SRAM and ten entry groups of banks 0 and 1,
the capture side of the crossbar paths that R32 and R35 left failing.

The top gave **SIGNOFF PASS** with 30 checks: setup +3.7 ps at SS
(``granted[3]`` to bank 0's ``entry[20]``), hold +5.7 ps at FF, electrical
13 of 13, clock slew 36.8 ps at TT, port register skew 16.2 ps, drop
0.78% on VDD and 0.76% on VSS, drc, lvs and routing passing.

.. list-table::
   :header-rows: 1

   * - figure
     - R31
     - R32
     - R37
   * - sign-off of the top
     - PASS
     - FAIL, setup -19.5 ps
     - PASS, setup +3.7 ps
   * - core_clk skew across both levels (limit 100 ps)
     - 127.6 ps
     - 102.8 ps
     - 119.8 ps
   * - core_clk insertion (limit 600 ps)
     - 409.3 ps
     - 386.2 ps
     - 400.6 ps (the output queue's SRAM)
   * - SRAM arrivals, spread
     - 93.7 ps
     - 68.0 ps
     - 103.2 ps
   * - top registers' skew
     - 127.6 ps
     - 102.8 ps
     - 105.3 ps
   * - hold buffers in the ECO, cells changed, nets routed again
     - 53, 683, 667
     - 68, 686, 766
     - 72, 639, 600

The project's other checks on this layout: flat timing of both levels
passes in both modes at SS and FF (func setup +3.7 ps, shift hold +28.5 ps
at SS and +7.8 ps at FF), and the clock report passes the lane clocks
(37.5 ps, 137.4 ps) and the Gray buses. Scan, the shift-enable trace, Vt
mix and utilization were not run again on this copy; the ECO changes no
chain and adds 11 clock buffers, 72 hold buffers and 14 repair buffers to
R32's layout, on which they pass.

The capture delays closed setup but cost skew. The output queue's SRAM,
351 ps after its buffer resize, was judged before its delay and landed at
400.6 ps, the latest sink of both levels. The next ECO judges a group with
the buffer's delay added (R39).

The ECO's log prints, for ten of the eleven groups, a path slack of +72 to
+84 ps beside endpoints that failed in R32's extraction (-3.4 to -9.8 ps).
The groups are the right ones; the printed figure is not understood and
is not used. Later reading of the script found the cause: the loop that
reads the group's hold slack reused the variable that held the setup
slack, so the log printed the last D input's hold slack. The loop has its
own variable since commit 7a7ab35, which changes the log and nothing else.
