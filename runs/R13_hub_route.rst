=====================================================
R13: the top spread along its band, and routed
=====================================================

Run: ``make route-hub`` from the top's floorplan with the flow of commit
``afa626d``, against the partition of R12 (unchanged, its stamps carried
over). Our own lines and the tool's are in ``excerpts/R13_hub_route.txt``.

Cause and fix
=============

In R12 the placer, at a target density of 0.60, packed the top's logic
into the middle third of the band and left both ends empty. The detailed
router then needed 57 minutes for its first pass and left 23,871
markers, most of them M2 end-of-line keep-out at pin access. The router
also warned about 199 pins of ``u_lane1`` and 200 of ``u_lane2`` that were
off its M5 grid, because the partitions were snapped to the 54 nm site
grid only.

Three changes went into this run:

* The top is placed at a density of 0.45 with one site of padding either
  side of each cell. The logic now covers most of the band (picture
  ``pictures/roi_hub_place_R13.png``).
* Partition origins snap to 432 nm, a multiple of both the site and the
  M5 pitch. No pin of a partition is off the grid now (no DRT-0418 or
  DRT-0419).
* The top's detailed route runs on twelve threads (the partition keeps
  eight).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure (top, SS)
     - R12
     - R13
   * - setup after placement (estimate)
     - -3.7 ps
     - -3.3 ps (3 endpoints)
   * - top registers after balancing (placement estimate)
     - 364.6 to 469.8 ps
     - 365.1 to 428.8 ps
   * - core_clk skew, both levels (project clock report, estimate)
     - 157.4 ps
     - 130.9 ps
   * - hold buffers after the tree
     - 8,256
     - 7,535
   * - setup after the tree (estimate)
     - -4.0 ps (7 endpoints)
     - -2.3 ps (6 endpoints)
   * - global routing
     - 19 min, converged
     - 44 min, converged
   * - setup at global route (its estimate)
     - -186.7 / -38,172.6 ps, 1,126 endpoints
     - -295.2 / -68,960.2 ps, 860 endpoints
   * - detailed route, first pass
     - 57 min, 23,871 markers
     - 35 min, 20,596 markers

Detailed routing
================

The router's first pass took 35 minutes instead of 57 and left 20,596
markers instead of 23,871, still mostly M2 end-of-line keep-out (5,274).
The next passes cleared them quickly, and the last few took most of an
hour of nearly single-threaded repair, because the router's late passes
work on one region at a time:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - elapsed
     - peak memory
   * - 0
     - 20,596
     - 34:51
     - 32.8 GB
   * - 1
     - 2,656
     - 54:49
     - 36.9 GB
   * - 2
     - 1,607
     - 36:27
     - 36.9 GB
   * - 3
     - 64
     - 19:51
     -
   * - 4 to 7 (guide tiles)
     - 6, 5, 3, 3
     - 29:52
     -
   * - 8 to the last
     - 9 once, then 1
     - 39:09
     -

The whole route took 3 h 36 min (31 h 49 min of CPU). One marker stayed
to the end: an M4 spacing violation where the lowest read-data pin of
``u_index.g_macro[0]`` meets the edge of ``g_macro[1]`` stacked right
under it. The two index macros need a gap between them. Most of the time
went into the first three passes and into the last marker. The top's
route stage has no limit on the router's passes yet.

Finishing
=========

The ECO stage passes the top through with a report only. On our own
extraction at SS the routed top misses badly:

::

   before ECO: 500 pins over their slew or capacitance limit
   worst slack max -344.3
   worst slack min -90.1

The top's route stage has no repair at global routing (R12 dropped it
after GRT-0228), so long nets were never buffered after placement, and
the spread placement made them longer. The worst setup path at sign-off
runs from bank 4's ``read_allowed`` to the index's ``readable_bx``: the
flop drives 40.5 fF at 526 ps of slew, and three more nets on the path
carry 34 to 42 fF. Its launching clock is only 70 ps later than the
capturing one, so this path is a repair miss more than a clock one. At global routing
the worst one ran between two registers of lane 1's release FIFO, where
the launching register was clocked 151 ps after the capturing one: its
leaf hangs under a long trunk wire and three balancing buffers that were
sized on the placement estimate. The project's clock report on the
sign-off parasitics puts core_clk at 537.2 ps of insertion and 222.3 ps
of skew across both levels (130.9 ps on the placement estimate).

Sign-off run
============

A first ``signoff run signoff/roi_hub.toml -j 13 --record`` on the
finished top was stopped in its DRC. The whole run was then made again on
the same database, from commit ``1854e0d``, and took 59 minutes. Its lines are in ``excerpts/R13_hub_signoff.txt`` and its figures in
``signoff.csv``. It ended

::

   SIGNOFF FAIL roi_hub (not signed off): 16 passed; failed: exceptions, levels, record;
   open: gatesim, rtl, crossings, routing, ir, drc, lvs, slack, clocks, electrical, sdc

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, placement, grid, bench, structure, coverage,
       equiv, macros, parasitics, corners, power, mutants, constrained,
       goals
     - pass
   * - levels, record
     - failed only on their pending rows, now removed
   * - slack
     - setup -344.3 ps at SS (960 endpoints), hold -74.9 ps at SS, -90.1 ps
       at FF, shift-mode output hold -43.6 ps at ``scan_out[4]``
   * - electrical
     - 417 pins over the slew limit at SS (worst 1,117 ps), 9 over
       capacitance
   * - clocks
     - clock slew up to 267.3 ps at TT on 189 clock pins: 183 bank entry
       registers and six ring status registers
   * - ir
     - VDD drop 3.59% against 1.5%, all of it on the row just above each
       partition
   * - routing
     - 16 of 21 items fail on the router's own rules read back from the
       database: 23,278 M2 min-area misses, 6,711 corner-spacing misses on
       M2 to M6, 3,995 min-area misses on M3 to M6, 44 end-of-line and 6
       spacing misses (one of them the marker between the index macros)
   * - drc
     - on 144 of the die's 720 windows: V1.M2.EN.2 29,918, M3.S.6 1,974,
       M2.S.6 280, M4.S.2 16, V1.S.3 6, and the 10 M2 shapes missing from
       the GDS
   * - lvs
     - the same 10 M2 shapes missing from the GDS
   * - rtl
     - 1,626 of 9,041 registers' next states differ from the RTL, the
       framer's CRC first, and 35 registers of the final netlist have no
       partner in the RTL (``u_store.u_crossbar.granted_record[0][32]``
       and on)
   * - gatesim
     - the ``core_reset`` test fails on the final netlist (6 refused
       requests reported where the bench counted 5)
   * - crossings
     - 433 crossings without an entry, and the top's entries match none
   * - sdc
     - the partitions' core_clk scan inputs read -391.9 ps of minimum
       input budget against the mean clock arrival
   * - exceptions
     - the setup false paths from ``scan_in*`` and to ``scan_out*`` match
       no path in either mode

Most of the routing and DRC misses have one cause. The ECO stage passes
the top through, but it saved the database after its extraction, which
drops the router's patches. The routed database's DEF has 110,994 patch
rectangles and the final one 447, which are only the via definitions.
The ECO stage now saves a layout that passes through before extracting
it.

The gate-level failure is a race in the bench. Verilator runs a
nonblocking write in a task called from an initial block as a blocking
one, so in the final netlist the trigger-valid register took
``trg_valid`` from before the clock edge while the other registers took it
from after, and one more trigger was refused. The bench now drives those
inputs 0.1 ns after the edge. With that, the final netlist passes
``core_reset`` from all four starts and the RTL passes every test, in a
run of the bench outside sign-off.

The crossing entries used ``?`` where only ``*`` is a wildcard. With the
entries rewritten (commit ``4cac5da``), ``signoff run --only crossings``
on this database passes every item but its pending row: 368 crossings are
verified by their structure and 72, into the partitions, rest on their
written reasons. The SDC change for the scan inputs (commit ``32d7d1d``)
passes ``--only sdc`` on this database the same way.

Two things in this run are not clean. The ``exceptions`` and ``sdc``
items read a working copy of the func SDC that had the scan-port change
in it, because the file was edited while the run went on, while the
timing reports read the committed one. Whether the two scan false paths
match no path with the committed SDC as well is not known yet. The
``rtl`` miss has not been traced: ``equiv`` proves the final netlist equal
to the synthesized one, and the bench passes on both, so the difference
lies between the RTL as sign-off reads it and synthesis.

Re-finished
===========

The R13 routed database was taken through the ECO pass-through, finishing
and GDS again with the fixed ECO stage (commit ``b04685e``), and these
checks were run on it alone from commit ``32d7d1d`` plus a ``[[retimed]]``
entry for the two widened arrays and the framer's block kind. The block
kind left that entry again, since listing it did not clear the framer. The lines are in
``excerpts/R13_hub_refinished.txt``, and the bench, coverage and mutants with
the corrected bench in ``excerpts/R13_hub_bench_after_fix.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - whole run
     - re-finished
   * - routing
     - 16 of 21 rule items fail
     - one M4 spacing marker, between the index macros
   * - lvs
     - 10 M2 shapes missing from the GDS
     - passes
   * - gatesim
     - ``core_reset`` fails on the final netlist
     - passes (corrected bench)
   * - exceptions, sdc, constrained, crossings
     - exceptions, sdc and crossings fail
     - pass (committed SDC and entries)
   * - rtl
     - 1,626 registers differ, 35 without a partner
     - 105 registers differ, all in the framer
   * - bench, coverage, mutants
     - pass
     - pass (corrected bench), 3,357 records per 1,000 cycles
   * - drc (144 of 720 windows)
     - V1.M2.EN.2 29,918, M3.S.6 1,974, M2.S.6 280, M4.S.2 16, V1.S.3 6
     - passes

The 10 shapes that the GDS lacked were patches too. The rtl check pairs
registers by name first, and synthesis had stored two eight-word register
arrays (the crossbar's granted records, the index's track counters) as two
words of four, so their names shifted. They are listed as retimed now.
The remaining 105 registers read the framer's block-kind register, which
synthesis recoded one-hot. It has no reset, and in the proof both one-hot
bits may start at 1, a code that the RTL decodes as neither data nor end
and the netlist as both. After reset the register is always written before
it is read, so no run can show the difference. The top's synthesis now
keeps state encodings (``-nofsm``), which takes effect with its next
synthesis. DRC on the re-finished layout (``--only drc``, 36 minutes on
eleven jobs, ``excerpts/R13_hub_refinished_drc.txt``) passes on the same
144 windows: every judged DRC miss of the whole run was a lost patch.

Project checks
==============

On the same final database, with the sign-off parasitics:

* Clock report: core_clk across both levels 537.2 ps of insertion and
  222.3 ps of skew (FAIL against 100 ps), the top's registers 537.2 ps at
  the latest, the SRAMs spread over 146.7 ps. The partition's figures are
  unchanged.
* Flat timing, func: FAIL, with the same core_clk figures as sign-off;
  lane clocks and ring_clk met, hold inside the partitions +9.7 ps at FF.
* Flat timing, shift: FAIL, test_clk hold -133.0 ps at SS at the first
  stage of the core reset synchronizer and -90.2 ps at FF at
  ``scan_out[4]``; setup met.
* Scan shift on the final netlist with the routed partitions: all 13
  chains pass.
* Vt mix: 8.6% SLVT at the top (5,413 of 63,288 cells), 23.8% in the
  partition. Channels between partitions 8.10, 8.10 and 7.67 um.

Next
====

R14 repairs the top on its global routes. The patch loss, the bench race,
the crossing entries and the scan-input budgets are fixed in the commits
named above. The clock slew, the drop above the partitions and the index
macros' gap are changed for the top's next run from its floorplan.
