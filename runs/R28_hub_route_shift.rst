==================================================================
R28: R26's layout routed in detail, and hold repair in shift mode
==================================================================

Run: three pieces of work in scratch folders of commits ``ed85da4`` to
``8c4610c``. R26's database after the flow's repair stage (A6, resistance
aware global routes from R21's tree) was routed in detail and finished
with the flow's extraction. A new stage repaired shift-mode hold on the
same database. A trial of the timer's modes failed. A release run of
``8c4610c`` was started and stopped in the top's detailed route when the
session ended. The build folders of all four were on a machine that was
replaced before the next session, so no excerpt file or picture exists.
The figures below were copied from the tools' lines while the runs were
read, and nothing else of them can be looked at again.

A6 routed
=========

The detailed route took 4,674 s on 12 threads, ended with 0 violations
and peaked at 32.3 GB. The finish stage's extraction gave, at SS for
setup and at SS and FF for hold:

.. list-table::
   :header-rows: 1

   * - figure
     - R27 (release, plain global routes)
     - A6 routed (resistance aware)
   * - core_clk setup at SS
     - -88.7 ps, 178 endpoints, -3.2 ns total (sign-off)
     - -14.1 ps, 11 endpoints, -61.7 ps total (flow extraction)
   * - hold at SS
     - met
     - +17.5 ps
   * - hold at FF
     - -20.7 ps (sign-off)
     - +1.1 ps on core_clk, +2.3 ps on ring_clk
   * - lane clocks
     - met
     - met

The flow's extraction is not the sign-off's, and sign-off was not run on
this layout, so the two columns compare only roughly. The gain of the
resistance-aware global routes (R26) survived the detailed route: on the
same tree, the routed layout reads about 75 ps better than the release. Hold at TT and the slew count were not read.

Clock arrivals on the global routes
===================================

On A6's database after the repair stage, at SS with the global routes'
parasitics, the top's register clock pins arrive between 282.6 and
407.6 ps (late), with 98% of them between 332 and 376 ps. The tails are
few groups:

.. list-table::
   :header-rows: 1

   * - group
     - arrival (SS, late)
   * - release FIFO columns of lanes 2 and 3 (x 500 to 545 um)
     - from 282.6 ps
   * - ``u_readout.g_slot[0].u_slot.overwritten_count``
     - 407.6 ps
   * - ``u_framer.crc``
     - about 389 ps
   * - SRAM clock pins
     - 337.9 to 385.2 ps
   * - partition core_clk pins, lanes 0 to 3
     - 218.9, 220.3, 253.8, 253.5 ps

With about 147 ps inside a partition, the partitions' registers sit at
366 to 401 ps, so the skew across the levels is about 125 ps on the global
routes, against 100. After the detailed route, the finish stage's
``report_clock_latency`` gave 166.2 to 407.7 ps with both corners loaded,
which mixes them and is not a skew figure. The release's sign-off (R27)
read 251.5 ps of skew on its own tree. The tails point to three fixes: a
buffer in front of the early release FIFO groups, the partitions of lanes
2 and 3 tapped from an earlier trunk net, and the late groups lifted.
None has been tried.

Hold in shift mode
==================

R27 missed hold only in shift mode at the ports and at the core reset
synchronizer, where the one test clock reaches the partitions' lane chains
about 60 ps before the core registers. The functional repair cannot see
those paths. The new stage (``shift_hold_hub.tcl``, after the repair
stage) loads the shift constraints with ``scan_en`` left free and its own
paths cut for hold (sign-off holds it at 1), and repairs hold at SS, FF and
TT in two rounds of an incremental global route. On A6's repaired
database:

.. list-table::
   :header-rows: 1

   * - shift hold (global routes)
     - before
     - after (41 buffers, 289 s)
   * - SS
     - -27.3 ps (core reset synchronizer)
     - +21.5 ps
   * - FF
     - -20.5 ps; ``scan_out[4]`` -6.1 ps
     - +10.0 ps
   * - TT
     - not read
     - +16.3 ps

The functional figures did not move: setup -3.5 ps with -10.6 ps total,
hold +10.0 ps at FF and +16.3 ps at TT. The stage went into the flow
(commit ``8c4610c``), before the detailed route, and the ECO stages now
load TT beside SS and FF.

Modes in one session
====================

OpenROAD 26Q2 has the timer's modes (``set_mode``, ``read_sdc -mode``),
which would let one repair see both modes. Reading the shift SDC into a
second mode stopped the tool with signal 11 in
``Sdc::makeClkPinMappings`` at its second ``create_clock``. Shift mode
therefore gets its own stage and session.

What did not finish
===================

The release run of ``8c4610c`` passed the partition, the top's repair
stage and the new shift stage (41 buffers, as in the trial) and was in the
top's detailed route when the session ended. An ECO trial on A6's routed
database, with the ECO's clock balance aimed at the median arrival instead
of the 95th percentile, had finished neither its repair nor its route.
Both are lost with the build folders.
