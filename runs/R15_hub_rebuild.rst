=====================================================
R15: the top from synthesis with R13's fixes
=====================================================

Run: ``make repair-hub`` from an empty top build, with the flow of commit
``c9e5af7``, against the partition of R12 (unchanged). It was stopped in
the tree stage's setup repair, 2 h 20 min after it started, so that no run
was left open; this record gives the stages that it
finished. Our own lines and the tool's are in
``excerpts/R15_hub_rebuild.txt``.

Cause and fix
=============

R13's whole sign-off run and the traces after it called for changes that
reach back to synthesis and the floorplan, so the top is built anew:

* Synthesis keeps state encodings (``-nofsm``), for the rtl check.
* The two index macros stand two halos apart, for the router's last marker.
* The top's M5 straps stop half a halo from a partition, so that the row
  just above each partition gets its vias (static drop).
* Clock nets route from M5 up, so that their horizontal runs cross the
  macros on M6 instead of going round them on M4.
* Clock nets that read more than 60 ps at their loads on the global routes
  are split before the repair (clock slew).
* The scan ports' budgets count from the mean clock arrival (sdc).

Results so far
==============

.. list-table::
   :header-rows: 1

   * - figure
     - R13
     - R15
   * - cells after synthesis
     - 50,971
     - 51,353
   * - setup after placement (estimate)
     - -3.3 ps (3 endpoints)
     - -56.8 ps (4 endpoints)
   * - top registers after balancing (placement estimate)
     - 365.1 to 428.8 ps
     - 372.6 to 522.8 ps
   * - ring_clk, average sink wire in the tree builder's report
     - 327.6 um
     - 364.5 um

The placement picture is ``pictures/roi_hub_place_R15.png``; the index
pair now shows its gap. Placement took 33 minutes instead of 12, on a
machine shared with two other runs.

The balanced tree is worse than R13's on the placement estimate: the latest
register group lands 134 ps after the target, against 47 ps in R13. The
balancing only delays early groups, so the late gated groups set the skew.
The ring clock is still built without leaf buffers, and its split on the
global routes is what has to fix its slew.

The tree stage's setup repair started from -131.0 ps on 421 endpoints
(R13's tree stage ended at -2.3 ps) and had reached -74.5 ps, with 247
endpoints left, when the run was stopped. The tree and the repair are the
next work: the late gated groups have to come in before the repair, or
the setup it fixes is skew.
