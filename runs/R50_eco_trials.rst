==============================================================
R50: ECO trials on the routed tops of R48 and the centre move
==============================================================

Scratch runs of the top's ECO and finish stages, each in a build folder of
its own, on two routed databases of the release 1.4 RTL: R48's detailed
route (the weighted placement, merge and crossbar right of bank 7) and a
detailed route of the centre move, made from the same placement as R49
before the release run reached it (its stage figures up to the repair are
R49's to the tenth of a picosecond). Nothing of these trials is in the flow.
The finish stage times the extracted route at SS and FF as in the flow.

.. list-table::
   :header-rows: 1

   * - trial
     - ECO
     - ECO's own estimate, end of its setup repair
     - finish stage, core_clk WNS / TNS at SS
     - failing endpoints
     - hold at FF
   * - R48 as released
     - the flow's
     - -41.6 ps
     - -46.2 / -407.9 ps
     - 20
     - -0.0 ps, 1 endpoint
   * - R48, finished from the detailed route
     - none
     - 
     - -32.5 / -649.1 ps
     - 61
     - -2.2 ps, 5 endpoints
   * - R48, ECO without its clock work
     - repair only (no rebalance, SRAM buffers, capture delays or clock trim)
     - from -29.4 to -76.2 ps
     - -69.2 / -5,014.5 ps
     - 257
     - +9.4 ps
   * - centre move, the flow's ECO
     - the flow's
     - from -79.5 to -46.8 ps
     - -83.6 / -11,004.0 ps
     - 713
     - +6.7 ps
   * - centre move, long nets split first
     - the flow's, after 11 buffers on the fanout nets of failing paths
     - from -41.0 to -39.6 ps
     - -71.7 / -9,427.8 ps
     - 604
     - +6.7 ps

The split groups a net's loads along x (at most 16 loads within 30 um), and
gives every group not beside the driver a BUFx6f at its centroid. It took
the worst net of the centre move, the crossbar's ``rotate[1]`` fanout of 92
loads, from one BUFx24 to three drivers.

What the trials show
====================

The ECO's own repair makes setup worse on these layouts. Without its clock
work it started at -29.4 ps on R48's extracted route and ended its setup
repair at -76.2 ps by its own count, and the finish stage read -69.2 ps.
With its clock work (the flow's ECO) it ended at -46.2 ps, 13.7 ps worse
than leaving the route as it was, but with hold met. On the centre move
its estimate said -46.8 ps and the finish stage read -83.6 ps, so its
estimate of the changed nets was 37 ps short. In release 1.3 the ECO was what
closed the top (+7.5 ps in R31, against -20.5 ps finished from the route
in R29). The ECO reads the extracted
parasitics, and every net it changes is then timed on the placement
estimate; how far that accounts for the gap was not measured.

The best routed database of release 1.4 is therefore R48's detailed route
without the ECO for setup (-32.5 ps), which misses hold at FF by 2.2 ps on
five endpoints. An ECO that repairs only hold was not tried.

What was not checked
====================

No trial was signed off, and none ran the project's checks. The centre
move's trials used the scan chains of the flow before R49, whose order
differs from R49's in one flop.
