=====================================================
R14: the top repaired on its global routes
=====================================================

Run: ``make route-hub`` from the R13 global route (``5_1_global_route``,
unchanged) with the route stage of commit ``8a514c1``, then finishing with
the ECO stage of commit ``b04685e``. Our own lines and the tool's are in
``excerpts/R14_hub_route.txt``.

Cause and fix
=============

R13 had no repair after the clock tree, and its global route read core_clk
setup at -295.2 ps with 500 pins over their slew or capacitance limit. R12
had dropped the repair at global routing because closing the incremental
route stopped with

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (478, 68) usage=65535 limit=3300

An edge usage of 65535 is a 16-bit usage wrapped below zero. The router's
rip-up refunds more usage than it charged on a net with a non-default rule,
which our clock nets carry. The first attempt of R14 took those rules off
the clock nets for the repair, and setup repair then stopped ten minutes in
inside the resizer's own incremental route:

::

   [ERROR GRT-0183] Net net20455: heap underflow during 3D maze routing.

So the repair now keeps away from the global router. The global route's
parasitics are written to SPEF and read back, so that the resizer only
estimates the nets it changes (from placement), and a full global route
follows the repair. The global route stage is saved on its own, and the
repair, fill and detailed routing form a stage of their own that starts
from it. The detailed router stops after ten passes: in R13 the passes from
the ninth on spent 39 minutes on the one marker between the index macros.

Repair
======

On the global route's parasitics the repair started from -283.7 ps of
setup and -107.4 ps of hold, and ended at

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - repair_design
     - 190 slew and 12 capacitance misses, 156 buffers in 190 nets, 13 cells resized
   * - repair_timing -setup
     - -212.9 to -41.5 ps, 655 to 4 endpoints; 85 buffers in, 32 out, 573 cells resized (402 to another Vt), 79 pin swaps
   * - repair_timing -hold
     - -107.4 to +10.0 ps with 3,660 hold buffers (mostly on scan inputs)
   * - detailed placement
     - average move 0.2 um, largest 24.1 um, HPWL +2%

The fresh global route after the repair did not keep that:

::

   group            wns_ps       tns_ps  failing
   core_clk         -196.8     -31644.9      717
   worst hold slack at ss -4.5 ps
   worst hold slack at ff -30.5 ps

and 213 pins read over the 320 ps slew limit or over their capacitance
limit (R13 after routing, on our extraction: 500): up to 622 ps at one data
pin, 509 ps at the ring status registers' clock pins, and up to 447 ps at
55 scan-enable pins of bank entries.
The nets that the repair made or changed were estimated from
placement, which reads short against the global routes on this die, and the
fresh route took many other nets another way. The repair on estimated
parasitics halves the global route's setup miss but cannot close it.

Detailed routing
================

Detailed routing started from the repaired global route and was stopped
50 minutes into its first pass, at 90% of the die with 13,014 markers
counted (R13's whole first pass took 35 minutes). Its pace showed that the
route would take another three hours, and the top's next run changes the
synthesis, the floorplan, the grid and the clock layers, so that a routed
R14 would have been replaced before its sign-off. The machine went to that
run instead. Nothing of R14 was finished or signed off.

What was learned
================

* A repair of the top must not run on the global router's incremental
  mode in this OpenROAD: it stopped with GRT-0228 with the clock NDRs on
  and with GRT-0183 with them off.
* A repair on estimated parasitics followed by a fresh global route halves
  the setup miss (-295.2 to -196.8 ps at global routing) and fixes hold at
  global routing to -30.5 ps, but leaves slew misses on the scan enable and
  on long data nets. What remains has to be fixed on the routed database
  with extracted parasitics, by an ECO whose detailed route keeps the
  router's patches.
* The clock nets carry a good part of the setup miss: the worst path after
  the repair, into lane 0's release FIFO read pointer, is launched late.
