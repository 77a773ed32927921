======================================================
R31: release run with the ECO, the top signed off
======================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``2069a19`` with an empty build folder, on this machine, started at 17:25
and finished at 20:20, 2 hours 55 minutes later. The clone was brought to
commit ``5834623`` at 18:04, while the partition was being built, and to
``b3289c8`` at about 18:20, during the top's placement. That added the shift stage's 20 ps of chain-output hold (``5834623``, read by
the top's shift stage at 18:54) and the pending list without the top's
slack and electrical rows (read by sign-off at 19:50). Nothing that an
earlier stage had read changed. The flow is R29's, finished from the ECO
on the routed database (R30). The lines are in ``excerpts/R31_release.txt``
and the picture is ``pictures/roi_hub_final_R31.png``.

Both levels gave **SIGNOFF PASS**: the partition with 27 checks and R29's
figures, the top with 29 checks (the rest not applicable), in both modes
at every corner. The project's clock report and flat timing in shift mode
fail, so the design is not signed off as a whole.

Time
====

.. list-table::
   :header-rows: 1

   * - step
     - finished
     - took
   * - synthesis of both levels
     - 17:28
     - 3 min
   * - partition to GDS and its views
     - 18:07
     - 39 min
   * - top floorplan, supply grid and placement
     - 18:22
     - 15 min
   * - top tree stage
     - 18:34
     - 12 min
   * - top first global route
     - 18:41
     - 7 min
   * - top repair stage
     - 18:54
     - 13 min
   * - top shift-mode hold stage (47 buffers)
     - 18:56
     - 2 min
   * - top detailed route (clean)
     - 19:26
     - 30 min
   * - top ECO: extraction, repair, legalization (683 cells)
     - 19:31
     - 5 min
   * - top ECO: detailed route of 667 nets and extraction (clean)
     - 19:49
     - 18 min
   * - top finish and GDS
     - 19:50
     - 1 min
   * - top sign-off
     - 20:05
     - 15 min
   * - project checks, context check and hand-off views
     - 20:20
     - 15 min

Results
=======

Through its detailed route the top repeated R29 except for the six more
shift-stage buffers: -14.8 ps of setup on the flow's extraction before
the ECO (R29 -20.5 ps). The ECO delayed 79 clock groups, inserted 53 hold
buffers and routed 667 nets again, and left +7.5 ps of setup and +3.7 ps of
hold on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - check (top)
     - R29
     - R31
   * - slack, core_clk setup at SS
     - -20.5 ps, 12 endpoints
     - +7.5 ps
   * - slack, hold (func, FF and TT)
     - +1.6 ps at FF
     - +3.7 ps at FF
   * - slack, shift mode
     - output hold -0.2 ps at FF at ``scan_out[6]``
     - met
   * - electrical
     - 5 pins over the slew limit at SS
     - met (13 of 13)
   * - clocks (clock slew at TT, port registers)
     - 54.2 ps, port registers within 15.9 ps
     - 49.9 ps, port registers within 15.5 ps
   * - ir, static drop
     - 0.78% VDD, 0.73% VSS
     - 0.78% VDD, 0.73% VSS
   * - cell area, power (TT, workload)
     - 8,943 um2, 107.1 mW
     - 8,997 um2, 107.3 mW
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

The project's checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - project check
     - R31
   * - scan shift, shift-enable trace, Vt mix, utilization and channels
     - pass (2 and 13 chains; SLVT 18.8% and 11.9%; 59.5%; 7.78 to 8.21 um)
   * - clock report: core_clk across both levels (limit 100 ps skew, 600 ps insertion)
     - fails: 127.6 ps of skew, 409.3 ps of insertion; the top's registers over 127.6 ps, the SRAMs over 93.7 ps
   * - clock report: lane clocks and Gray buses
     - pass (137.4 ps and 37.5 ps; 143.0 ps and 69.1 ps at worst)
   * - flat timing, func
     - passes (setup +7.5 ps at SS, hold +3.7 ps at FF)
   * - flat timing, shift
     - fails: test_clk hold -33.3 ps at SS and -8.5 ps at FF at the trigger inputs
   * - context check
     - func closes at SS and FF; shift cannot time the partitions' scan inputs (no setup arcs in their views), the chain outputs close with 30.1 ps of hold at FF

The flat shift miss is the one R29 had. The flat check times the trigger
inputs against the mean clock arrival of both levels' registers, which
the partitions' early lane registers pull down, while sign-off, which
sees the partitions as macros, times them against the mean of the top's
own and passes them. Which of the two the chip's tester will hold to has
not been settled, so the miss stays listed.

The core_clk skew is R29's less the ECO's balance (134.6 to 127.6 ps). Its
latest group is still the request slot whose clock gate sits 30 um from
its registers, which the tree fixes of R30 (B2, in the flow since
``449b51e``, after this run) take away on the global routes; they have not
been routed yet.

Hold buffers
============

4,322 in the tree stage, 1,127 and 143 in the repair stage, 47 in shift
mode, 53 in the ECO.
