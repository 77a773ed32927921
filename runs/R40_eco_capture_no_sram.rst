=================================================================
R40: ECO with capture delays that skip the SRAMs, signed off
=================================================================

Run: the ECO stages of commit ``43b8914`` by hand on a copy of release run
R32's routed top, as in R37, then the GDS, ``signoff run
signoff/roi_hub.toml``, the project's clock report and flat timing in that
copy, beside R32's signed-off partition. The ECO is the flow's ECO at the
time of this record, so a release run of that commit repeats it, as far as
R32's stages repeat (R32 repeated R31's placement byte for byte).

Ten capture groups of banks 0 and 1 were delayed and the output queue's
SRAM was left alone. The top gave **SIGNOFF PASS** with 30 checks: setup
+3.8 ps at SS (``granted[3]`` to bank 0's ``entry[20]``), hold +5.7 ps at
FF, electrical 13 of 13, clock slew 36.8 ps at TT, port register skew
16.2 ps, drop 0.78% on VDD and 0.76% on VSS, drc, lvs and routing passing.
Flat timing of both levels passes in both modes at SS and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - R32
     - R37
     - R40
   * - sign-off of the top
     - FAIL, setup -19.5 ps
     - PASS, +3.7 ps
     - PASS, +3.8 ps
   * - core_clk skew across both levels (limit 100 ps)
     - 102.8 ps
     - 119.8 ps
     - 105.3 ps
   * - core_clk insertion (limit 600 ps)
     - 386.2 ps
     - 400.6 ps
     - 386.1 ps
   * - SRAM arrivals, spread
     - 68.0 ps
     - 103.2 ps
     - 68.0 ps
   * - hold buffers in the ECO, cells changed, nets routed again
     - 68, 686, 766
     - 72, 639, 600
     - 72, 648, 632

The skew is now held by the top's registers alone (105.3 ps): the earliest
early arrival is 280.8 ps and the latest late 386.1 ps. The first clock
report of this run stopped (``ring_clk is a virtual clock``) because the
scratch script had left the top's SDC in ``FUNC_SDC`` for the partition's
run; run again without it, it gave the figures above.
