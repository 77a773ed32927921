=======================================================================
R32: release run with the tree fixes of R30, setup missed by 19.5 ps
=======================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``76e179e`` with an empty build folder, started at 20:41 and finished at
00:02, 3 hours 21 minutes later, beside the scratch runs R33 to R36. The
clone was brought to commit ``8e23a25`` at 22:12, during the top's repair
stage. That added the ECO's SRAM buffer resize (R33, read by the ECO stage
at 22:47) and the flat timing check with sign-off's port references (R34,
read by the checks at 23:40). Nothing that an earlier stage had read
changed. It is the first routed top with the tree fixes of R30 (B2). The
lines are in ``excerpts/R32_release.txt``.

The partition gave SIGNOFF PASS with 27 checks and the figures of R31,
from the same netlist and database contents. The top gave **SIGNOFF FAIL**
on one check: setup at SS misses by 19.5 ps on 22 of 19,972 endpoints
(255.6 ps in all). Every other check of the top passed, electrical,
clocks, drc and lvs among them.

What changed against R31
========================

.. list-table::
   :header-rows: 1

   * - figure
     - R31
     - R32
   * - core_clk skew across both levels (project clock report, limit 100 ps)
     - 127.6 ps
     - 102.8 ps
   * - core_clk insertion (limit 600 ps)
     - 409.3 ps
     - 386.2 ps
   * - spread of the SRAMs' clock arrivals
     - 93.7 ps
     - 68.0 ps
   * - partition clock pins, late
     - 219.2 to 258.6 ps
     - 218.6 to 232.5 ps
   * - clock slew at TT (limit 60 ps)
     - 49.9 ps
     - 36.8 ps
   * - setup at SS (sign-off)
     - +7.5 ps
     - -19.5 ps, 22 endpoints
   * - hold (sign-off, worst corner)
     - +3.7 ps at FF
     - +5.7 ps at FF
   * - slew and capacitance
     - met
     - met (worst 287 ps against 320)
   * - static drop VDD / VSS (limit 1.5%)
     - 0.78% / 0.73%
     - 0.78% / 0.76%
   * - power at TT
     - 107.3 mW
     - 107.1 mW
   * - standard-cell area
     - 8,996.6 um2
     - 8,947.8 um2
   * - flat timing, shift mode (SS / FF hold)
     - -33.3 / -8.5 ps (mean of both levels)
     - +28.5 / +7.8 ps (sign-off's reference, R34)
   * - flat timing, func
     - passes
     - fails at SS with sign-off's setup miss, passes at FF

The tree fixes took the partitions' taps within 14 ps of each other and
the late tail from 409 to 386 ps. The earliest register (bank 7's entry,
283.4 ps early) and the index's valid-vector clock gates (385.0 ps late)
now bound the skew.

The setup miss
==============

Before the ECO the routed top read -11.6 ps at SS on its own extraction.
The ECO balanced 79 and 10 groups, resized four SRAM balance buffers,
repaired 39 setup endpoints and 445 hold endpoints (68 buffers), and
routed 766 nets again with no violation left. After it the extraction read
-19.5 ps, which sign-off confirmed. Two groups of paths fail:

.. list-table::
   :header-rows: 1

   * - paths
     - before the ECO
     - after
     - cause
   * - ``u_crossbar.rotate[0]`` to lane 0's FIFO head ``head[0][*]``
     - over +9 ps
     - -17.9 ps
     - the ECO's balance put a BUFx4 (``clkeco_1_71``) ahead of the rotate register's group, 38 ps later (315.8 to 354.1 ps)
   * - ``u_crossbar.granted[3]`` to bank 1's ``entry[12]``
     - -9.8 ps
     - -19.5 ps
     - same clocks; the repair sized ``rebuffer17223`` on the 24.8 fF net to bank 1 from BUFx10 to BUFx12f, which took 83.4 ps there against 54.3 ps once routed

The first is the ECO's own doing, and its fix is a setup guard on the
balance (R35). The second is a long net across the band that the ECO's
data repair cannot recover; its fix takes time from the clock at the
capture side (R37).

Checks
======

Scan shift (13 chains at the top, 2 in the partition), the shift-enable
trace, Vt mix (SLVT 12.1% at the top), utilization and channels pass. The
clock report fails on the core_clk skew alone (102.8 ps); the lane clocks
(37.5 ps, 137.4 ps) and the Gray buses (69.1 ps spread, 143.0 ps delay)
pass. The boundary check closes the functional mode at SS and FF and, as
in R31, cannot time the partitions' scan inputs in shift mode. The
hand-off views were written.
