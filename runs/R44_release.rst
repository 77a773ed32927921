=====================================================================
R44: release run, both levels signed off and every check met in one run
=====================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``9c90192`` with an empty build folder, started at 06:52 and finished at
09:50, 2 hours 58 minutes later. During the partition's placement the
clone was brought to commit ``7a7ab35``, which adds the four-state reset
check to ``make checks`` and corrects a log line of the ECO's capture
delay, so every stage of the top and every check ran that commit. The
lines are in ``excerpts/R44_release.txt`` and the pictures are
``pictures/roi_hub_final_R44.png`` and ``pictures/roi_lane_final_R44.png``.

This is the first release run with the partition's shift-mode views
(R43) and with the four-state reset check inside ``make signoff``. The
make ended without an error: no level in ``signoff.failed`` and no
failing project check.

Every database has R41's hash (the partition's ``6_final.odb``, the top's
``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``5_eco.odb`` and
``6_final.odb``), so the layouts are R41's and its figures stand. The GDS
files differ only in their date records. The functional views of the
partition are byte for byte those of R41, and its shift views are those of
R43.

Results
=======

.. list-table::
   :header-rows: 1

   * - check
     - R41 (release)
     - R44 (release)
   * - partition sign-off
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - top sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS / hold at FF (top, sign-off)
     - +4.6 ps / +5.7 ps
     - +4.6 ps / +5.7 ps
   * - boundary check (``make context``)
     - func passes, shift fails (no setup arcs on the scan inputs)
     - passes in func and shift at SS and FF (scan inputs +6,269.0 ps
       setup, scan outputs +37.4 ps hold at FF)
   * - four-state reset check
     - run by hand after the release, passes
     - inside ``make signoff``, passes at both levels
   * - scan shift, shift-enable trace, Vt mix, utilization, channels
     - pass
     - pass (13 and 2 chains, SLVT 12.0% and 18.8%, 59.5%, at most
       8.21 um)
   * - clock report
     - core_clk 97.9 ps skew, 378.8 ps insertion
     - the same
   * - flat timing, both modes at SS and FF
     - pass
     - pass
   * - ``make signoff`` exit
     - error (boundary check)
     - no error

The step times: the partition to GDS in 37 minutes and its sign-off in 6;
the top's placement at 07:43, the tree at 07:57, the global route at 08:05,
repair at 08:30, the detailed route at 08:58, the ECO at 09:20 and its
sign-off at 09:35, then the project's checks, the boundary check and the
hand-off views in 15 minutes. Beside it ran one CI check of a fresh clone
(8 minutes) and two reruns of its partition mutant step, from about 07:20
to 07:35.

What was not checked
====================

The sign-off deck's drc ran on 144 of the top's 720 windows and 36 of the
partition's 56, as the command chooses. The mutants' survivors are the
ones listed in the README. Skew keeps 2.1 ps of margin, as in R41.
