=================================
R29: release run of ``8c4610c``
=================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``8c4610c`` with an empty build folder, on this machine, started at 15:07
and finished at 17:37, 2 hours 30 minutes later. The flow is R27's with
the resistance-aware global routes (R26) and the shift-mode hold stage
(R28), and it finishes from the detailed route without the ECO. The RTL
is unchanged since R27. The top reproduced R26's A6 layout through its
repair stage to the tenth of a picosecond (first global route -5.7 ps,
-3.5 ps after the repair stage, 1,127 and 143 hold buffers). The lines are
in ``excerpts/R29_release.txt`` and the picture is
``pictures/roi_hub_final_R29.png``.

This machine ran the same steps about twice as fast as R27's: the top's
detailed route took 30 minutes on 12 threads against 75.

Time
====

.. list-table::
   :header-rows: 1

   * - step
     - finished
     - took
   * - synthesis of both levels, side by side
     - 15:10
     - 3 min
   * - partition to GDS and its views
     - 15:43
     - 35 min
   * - top floorplan, supply grid and placement
     - 15:53
     - 10 min
   * - top tree stage
     - 16:07
     - 14 min
   * - top first global route
     - 16:14
     - 7 min
   * - top repair stage
     - 16:26
     - 12 min
   * - top shift-mode hold stage (41 buffers)
     - 16:28
     - 2 min
   * - top detailed route (12 threads, clean)
     - 16:58
     - 30 min
   * - top finish and GDS
     - 17:00
     - 2 min
   * - top sign-off (the partition's ran beside the top's placement)
     - 17:18
     - 18 min
   * - project checks, context check and hand-off views
     - 17:37
     - 19 min

Results
=======

The partition gave SIGNOFF PASS again (27 checks, the rest not
applicable), with R27's figures. The top gave SIGNOFF FAIL with 26 checks
passing, drc, lvs, routing, equiv, gatesim, crossings, ir and mutants
among them. Two checks stay open on their pending rows and one fails:

.. list-table::
   :header-rows: 1

   * - check (top)
     - R27
     - R29
   * - slack, core_clk setup at SS
     - -88.7 ps, 178 endpoints, -3.2 ns total
     - -20.5 ps, 12 endpoints, -117.4 ps total (crossbar grant to a bank entry)
   * - slack, hold at FF and TT (func)
     - -20.7 ps at FF, -1.5 ps at TT
     - met (+1.6 ps at FF into an SRAM's write data, +11.5 ps at TT)
   * - slack, shift mode
     - output hold at ``scan_out[4]`` down to -34.4 ps at FF; -8.7 ps at SS into the core reset synchronizer
     - output hold -0.2 ps at FF at ``scan_out[6]`` (lane 3's chain end), the rest met
   * - electrical, slew over 320 ps
     - 19 pins at SS, worst 436.9 ps
     - 5 pins at SS, worst 349.5 ps; none at TT or FF; capacitance met
   * - clocks, clock slew at TT
     - 3 pins up to 109.1 ps
     - met; the check fails only because its pending row had to go
   * - crossings
     - failed on a stale configuration entry
     - passes 14 of 14

The worst path runs from ``u_store.u_crossbar.granted[1]`` to an entry
register of bank 1. Its data take 927 ps, and the launching register is
clocked 50 ps after the capturing one, behind two of the tree stage's
balance buffers. Without that skew the path would meet by about 30 ps, so
what is left of the setup miss is clock skew, not logic.

The project's checks on the same layouts: scan shift (2 and 13 chains),
the shift-enable trace, the Vt mix (SLVT 18.8% in the partition, 11.9% at
the top), utilization (59.5%) and channels pass. The context check closes
every budget in func at SS and FF and cannot time shift at the partitions'
scan inputs, as before. The clock report and flat timing fail:

.. list-table::
   :header-rows: 1

   * - project check
     - R27
     - R29
   * - core_clk across both levels, skew (limit 100 ps)
     - 251.5 ps
     - 134.6 ps
   * - core_clk insertion from the top pin (limit 600 ps)
     - 533.2 ps
     - 409.4 ps
   * - the top's registers, spread
     - 196.4 ps
     - 134.6 ps
   * - the SRAMs, spread
     - 225.9 ps
     - 93.8 ps
   * - lane clocks, Gray buses
     - pass
     - pass (137.4 ps and 37.5 ps; 143.0 ps and 69.1 ps at worst)
   * - flat timing, func
     - setup -88.7 ps at SS, hold -20.7 ps at FF
     - setup -20.5 ps at SS, hold met
   * - flat timing, shift
     - hold -41.5 ps at SS, -33.3 ps at FF
     - hold -33.5 ps at SS and -7.4 ps at FF, both at trigger inputs (``trigger_bx``)

The flat shift check times the trigger inputs against the mean arrival of
every register of both levels, and sign-off, which sees the partitions as
macros, against the mean of the top's own, so the two read these ports
differently. Sign-off passes them.

Clock arrivals through the stages
=================================

The top's register clock pins (SS, late, without derates), with the tool
reading each stage's own parasitics. The partitions' registers sit at the
pin's arrival plus the partition's own 114.3 ps.

.. list-table::
   :header-rows: 1

   * - stage (parasitics)
     - top registers, min to max
     - 1st to 99th percentile
     - partition pins, lanes 0 to 3
   * - tree stage (placement estimate)
     - 337.9 to 404.1 ps
     - 339.1 to 388.1 ps
     - 227.7, 225.5, 223.6, 246.6 ps
   * - first global route
     - 329.1 to 389.9 ps
     - 331.1 to 378.4 ps
     - 217.7, 218.6, 218.0, 232.9 ps
   * - after the repair stage (fresh global route)
     - 328.2 to 407.6 ps
     - 332.2 to 376.3 ps
     - 218.9, 220.3, 253.8, 253.5 ps
   * - finished (sign-off parasitics)
     - 320.1 to 409.4 ps
     - 322.4 to 380.3 ps
     - 219.2, 223.4, 258.7, 249.6 ps

The body of the distribution holds within 60 ps from the tree to the
finish; the skew lives in a few groups and in the partitions of lanes 2
and 3. Each was traced to its cause in the tree:

* The latest group, ``u_readout.g_slot[0].u_slot.overwritten_count``
  (404.1 ps on the estimate, 409.4 ps finished), hangs on a clock gate that
  the placer left 30 um from its ten registers. The gate splitting only
  moves gates whose loads it splits, and these ten fit one cluster, so the
  gate's net spanned 62.5 um and read 107 ps of clock slew at SS. The
  repair stage then split that net and put half of the registers behind a
  further buffer.
* The repair stage's clock-net splitting judged a trunk net
  (``clknet_3_5_0_core_clk``, which feeds the taps of lanes 2 and 3) by the
  slew at its buffer loads and put two of its three loads behind a new
  buffer, which made both partitions about 34 ps later.
* The tree builder's clock-net repair put a long-wire buffer halfway along
  a 150 um ring clock leaf, and the tree took that buffer for a sink. It
  drove six ring status registers 74 um away, at 80 ps of clock slew at
  SS on the estimate, and was R27's clock slew miss at TT (109.1 ps). On
  the global routes it read 45 ps, which the repair stage's splitting does
  not catch. It passed at TT in this run.

The fixes were tried on this run's placement in R30.

The worst endpoints through the stages
======================================

Sign-off's five worst core_clk endpoints, timed again on each stage's
database with that stage's parasitics (SS, setup; ideal clocks at
placement, propagated after it; a scratch script, lines in the excerpt
file):

.. list-table::
   :header-rows: 1

   * - endpoint (bank 1)
     - placed
     - tree (estimate)
     - first global route
     - after the repair stage
     - finished (sign-off parasitics)
   * - ``g_entry[0].entry[6]``
     - +10.3 ps
     - -4.7 ps
     - +21.0 ps
     - -0.9 ps
     - -20.5 ps
   * - ``g_entry[1].entry[6]``
     - +10.1 ps
     - -8.2 ps
     - +23.0 ps
     - +1.2 ps
     - -16.5 ps
   * - ``g_entry[2].entry[6]``
     - +10.3 ps
     - -8.0 ps
     - +23.3 ps
     - +1.8 ps
     - -16.4 ps
   * - ``g_entry[3].entry[6]``
     - +12.7 ps
     - -4.9 ps
     - +21.6 ps
     - -0.1 ps
     - -15.1 ps
   * - ``g_entry[2].entry[13]``
     - +31.0 ps
     - -38.2 ps
     - +59.2 ps
     - +10.2 ps
     - -13.4 ps

The placement (with its 80 ps flow margin, not counted here) and the
global routes saw these paths with room to spare; between the repair
stage and sign-off they lost 14 to 24 ps. At sign-off the grant register
is clocked 50 ps after the entry gates; that skew was not measured on the
global routes. The worst paths at the earlier stages were elsewhere
(the release FIFOs' read pointers and heads) and were repaired there.

Hold buffers
============

4,322 in the tree stage, 1,127 and 143 in the repair stage, 41 in shift
mode, none after routing.

Not run
=======

The ECO stage (not in this flow's finish), and the partition again
(unchanged). This commit is not tagged: its top is not signed off.
