=====================================================================
R42: ECO with a late-clock trim, core_clk skew 98.3 ps, drc and lvs
=====================================================================

Run: the ECO of commit ``04a9daf`` with one new step, the first version of
the clock trim (not committed as run; commit ``420b11e`` holds the
second), by hand on a copy of release run R32's routed top (the same
routed database as R40), then the GDS, ``signoff run
signoff/roi_hub.toml``, the project's clock report and flat timing in that
copy, beside R32's signed-off partition. The lines are in
``excerpts/R42_eco.txt``.

R40 left core_clk at 105.3 ps of skew across the levels. Its clock report
on sign-off parasitics put the earliest early arrival at 280.9 ps, on the
release loop's launchers (``u_merge.base``, lane FIFO heads, crossbar
``rotate``), which the ECO keeps where they are because their paths have
under 50 ps of setup slack. The latest late arrivals were three split gates
of the index's valid vector at 385 to 386 ps, whose ICGx4 drives 16
registers with 52 ps of slew, the ten capture groups of banks 0 and 1 that
the ECO delays for setup (384 to 385 ps), and partition 3 at 379.2 ps.
With about 45 ps between a register's late and early arrival, the late side
must end near 376 ps.

The new step runs after the ECO's other clock changes and before its data
repair. It reads each register's SS arrivals on the routed top in a session
of its own, because the ECO's session holds three corners and its early
arrival property is the fast corner's. It bounds every late arrival at the
earliest early arrival plus 95 ps (the specification's 100 ps less 5 ps for
the route), and gives each driver of a clock pin beyond that bound the
first faster cell that brings the pins inside: the SLVT cell of the same
footprint, then the larger clock gates (ICGx5p33DC to ICGx8DC) or buffers.
Two rounds trimmed 22 drivers: 16 clock gates, three capture buffers and
three balance buffers. The step estimated the top's clock pins from 280.4 ps
early to 375.2 ps late.

.. list-table::
   :header-rows: 1

   * - figure
     - R40
     - R42
   * - core_clk skew across both levels (project clock report, limit 100 ps)
     - 105.3 ps, FAIL
     - 98.3 ps, pass
   * - top registers, late
     - 325.2 to 386.1 ps
     - up to 378.8 ps
   * - earliest early arrival
     - 280.8 ps
     - 280.8 ps
   * - core_clk insertion (limit 600 ps)
     - 386.1 ps
     - 379.2 ps (partition 3)
   * - setup at SS (sign-off)
     - +3.8 ps
     - +3.9 ps
   * - hold (sign-off, worst corner)
     - +5.7 ps at FF
     - +5.7 ps at FF
   * - clock slew at TT (limit 60 ps)
     - 36.8 ps
     - 33.6 ps
   * - hold buffers in the ECO, cells changed, nets routed again
     - 72, 648, 632
     - 68, 661, 680
   * - sign-off
     - PASS, 30 checks
     - FAIL on drc and lvs, 28 passed

The data repair after the trim met setup with the same 27 resized cells as
R40, and the skew passes. Sign-off failed two checks, both at the
enlarged clock gates of bank 0:

* drc: one V1.S.2 marker (V1 corner-to-corner spacing) at (158.76, 47.89),
  inside ``g_bank[0]...g_entry[2].u_gate.u_icg``, which the trim had made
  an ICGx6p67DC. The router reported no violation. Routes to the kit's
  ordinary clock gates and buffers have drawn no such marker in any
  sign-off run, so the larger gates leave the trim's list.
* lvs: one n-well without a tap at (158.95, 51.03). Rows 50.76 and
  51.03 um had two empty gaps (0.22 um and 0.54 um) beside the capture
  buffers. The legalizer had moved a resized gate, and the spot it left had
  held no filler, so the ECO's filler restore did not cover it. A
  ``filler_placement`` of plain fillers on that stage's database filled 79
  empty sites in ten rows, these two gaps among them.

Flat timing of both levels passes in both modes at SS and FF. The trim's
next version, which release run R41 ran, keeps every clock gate at its
size, moves a trim at the top of a ladder to the buffer that feeds the
gate unless that moves the earliest register, counts the partitions with
the 146.8 ps of their own late arrival (the view's clock tree path gives
114.3 ps, so partition 3 was not seen as late), and fills empty sites
before the ECO route.
