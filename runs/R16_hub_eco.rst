=====================================================
R16: an ECO on the top's routed database
=====================================================

Run: the script that became ``flow/scripts/eco_hub.tcl`` (commit of this
record), on a copy of the R13 routed database, with R13's clock layers (M4
up) and the detailed router on eight threads. It ran in a scratch folder
outside ``make``. Our own lines and the tool's are in
``excerpts/R16_hub_eco.txt``.

Cause and fix
=============

R14 showed that a repair on estimated parasitics, followed by a fresh
global route, cannot close the top: the global route after it read -196.8
ps. The figures that sign-off judges come from extraction, so the last
repair has to work on the routed database with extracted parasitics. The
partition's ECO had given that up for the top, because rerouting only the
touched nets grew to 252,221 markers in its first pass (R09). R13 showed
why: extraction drops the router's patches from the database in memory,
and that ECO extracted in the same session that then routed.

The ECO now extracts in a child process and works on the database with its
patches. It reads the extraction at both corners (the placement estimate
goes in first, only to be the resizer's source for the nets it changes),
takes the clock NDRs off while the incremental global route is open,
repairs slew, setup and hold with only the moves whose nets can be rebuilt
from the changed cells (no pin swaps, clones or buffer removals), legalizes
the new and resized cells with every other cell locked, puts the fillers
back where nothing stands now, drops the wires of every net on a changed or
moved cell, closes the incremental global route and routes in detail.

Repair
======

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction (child process)
     - setup -344.3 ps, hold -90.1 ps, the same as sign-off's
   * - repair_design
     - 235 slew and 17 capacitance misses, 191 buffers in 231 nets, 27
       cells resized
   * - repair_timing -setup
     - -191.1 to -33.4 ps, 928 to 4 endpoints; 123 buffers, 757 cells
       resized (520 to another Vt)
   * - repair_timing -hold
     - -90.1 to +10.0 ps with 921 hold buffers
   * - legalization
     - 3,843 cells new or resized, average move 0.1 um, largest 19.0 um
   * - fillers
     - 164,740 of 168,177 back in place, 15,819 plain fillers in the gaps
   * - incremental global route
     - 3,773 nets without wires, closed without GRT-0228 or GRT-0183

The four setup endpoints left are lane 0's release FIFO read pointer,
whose launching register is clocked late: a clock fix, not a repair.
These figures rest on the extraction with the repaired nets estimated
from placement; the ECO's own extraction after routing was not reached.

Detailed routing
================

The router read every net's guides, and its first pass went over the whole
die as a full route does: 5,581 markers and 30 GB a third of the way in,
after 18 minutes on eight threads. A second try kept the repaired database
(saved before the detailed route) and dropped the guides of the 60,020
nets that still had their wires, so that only the 7,205 nets without wires
had guides. That pass was no quicker (six minutes for each tenth of the
die) and had 13,703 markers half way. Both were stopped, the second after
36 minutes, because neither could end in the time that was left.

A third try
===========

The same repaired database went through the detailed router once more,
with every guide kept, on eight threads and the machine to itself for its
first pass:

::

   [INFO DRT-0199]   Number of violations = 17954.
   [INFO DRT-0267] cpu time = 08:34:23, elapsed time = 01:07:20, memory = 29702.22 (MB), peak = 31536.07 (MB)

Its second pass ran at about a tenth of the die every ten minutes, so the
route would have needed three hours or more. It was stopped ten minutes
into that pass, so that the machine could route R17, whose tree and
repair replace R13's. The ECO's detailed route therefore has still not
been finished on the top, and its extracted slack is not known.

Clock groups balanced again
===========================

The ECO stage of commit ``61d216b`` first balances the top's clock groups
again on the extracted clock nets. It was run on the same R13 database,
outside ``make``, with R13's extraction read back instead of a new one and
R13's clock layers, up to the saved repaired database:

::

   worst slack max -344.3
   worst slack min -90.1
   ECO: clock round 1, target 412.7 ps, top registers 364.4 to 537.2 ps, 85 groups delayed, 0 gates lifted
   ECO: clock round 2, target 414.5 ps, top registers 390.8 to 537.2 ps, 15 groups delayed, 0 gates lifted
       final |       0 |     633 |      109 |      0 |     0 |    +0.0% |  -15.483 |      -88.1 |      -15.5 |      4 | u_store.g_lane\[0\].u_fifo.read_pointer\[1\]$_SDFF_PP0_/D
       final |       0 |     966 |            0 |    +0.6% |  10.005 |   0.000 | u_store.g_bank[0].u_bank.space[2]$_SDFF_PP1_/SI
   ECO: 4087 cells moved or added, 164419 of 168177 fillers restored, 17970 plain fillers in the gaps
   ECO: 3905 nets to route again

The setup repair ended at -15.5 ps on 4 endpoints instead of -33.4 ps, and
hold was met with 966 buffers. R13's gates drive subtrees, so none was
moved up the tree. This database was not routed.

What was learned
================

* The ECO's repair on extracted parasitics works on the top: setup from
  -344.3 to -33.4 ps on 4 endpoints and hold met. The stage up to the
  detailed route, extraction included, took 14 minutes.
* Its incremental global route closes once the clock NDRs are off.
* Its detailed route costs about as much as a full one (an hour for the
  first pass on eight threads, while other runs shared the machine). A
  route with the untouched nets held fixed did not converge better. The
  ECO stage therefore keeps every guide, and a top run plans about three
  hours for it.
