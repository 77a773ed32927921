=========================================================================
R51: release run of the drop, rejoin and shedding mends (not finished)
=========================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on commit ``06cb10c`` in a
worktree of its own, started at 20:34. The RTL is that of commit
``ad2c920``: the drop count over a lane's crossings, the rejoin only while
no other lane is full, and the banks' shedding once the crossing has held
the lanes back for 8 cycles (review findings 40 and 41). The flow is
R48's with the mended scan stitch, the flow on ``main`` since ``84dc64e``.
The build folder was empty except for the partition, whose stages had been
built from the same files in the same folder an hour earlier (the flow and
the partition's RTL are unchanged since), so the content stamps kept them
and the run started with the partition's sign-off. The lines are in
``excerpts/R51_release.txt``.

The session ended while the top's first global route still ran, so the
run was stopped there, at about 00:00.

Partition
=========

SIGNOFF PASS with 27 checks and the lock compared: setup +22.2 ps and hold
+6.8 ps over both modes and corners, 19,793 synthesized cells and an
outline of 4,968.3 um2. The partition's databases repeat R48's and R49's,
and its recorded figures are theirs.

Top
===

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS / TNS at SS
     - failing endpoints
     - R48
   * - synthesis
     - 52,130 cells
     -
     - 52,236 cells
   * - placement (estimate, 80 ps repair margin; 64,230 cells with taps,
       53.88%)
     - -38.1 / -1,248.2 ps
     - 123
     - -31.4 ps, 260
   * - tree stage (estimate, propagated clocks; 3,748 hold buffers)
     - -147.8 / -25,710.2 ps
     - 497
     - -188.5 ps, 498
   * - first global route
     - not finished (see below)
     -
     - -35.7 ps, 102

The placement's repair ended at -28.5 ps on lane 1's FIFO head register,
where R48's had ended on lane 0's, so the release loop is still the
critical part of the top. The placement and the tree stage took 24 and 21
minutes.

The global route began at 21:29. R48's and R49's took about 36 minutes;
this one was still running at 00:00, when the session had to end, and its
log held only the loading lines, which the tool writes out at the end. A
debugger's stack at 23:25 showed it in FastRoute's maze routing, the loop
that removes overflow. A scratch probe on the same tree database, with the
stage's layer adjustments and options but 5 congestion iterations and
congestion allowed (its script is not in the flow), ended with 208
overflow after disabling the non-default rule of four clock nets, the
stage's way of relieving congestion round after round:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              529445        168111           31.75%             1 /  0 / 19
   M4             1195339        368929           30.86%             2 /  0 / 44
   M6             1024105        324268           31.66%             2 /  0 / 144
   M7             1253335         42946            3.43%             1 /  0 /  1
   Total          6286929       1250605           19.89%             6 /  0 / 208
   Total wirelength: 865790 um

All 89 congested cells of its report are horizontal, and all but two lie in
the logic band between the partitions and the macros, at y = 40 to 65 um
and x = 150 to 350 um, on nets of the release FIFOs, the banks' read data
and the trigger mask. With 50 iterations a round, the stage goes on
removing clock rules for hours. The band's horizontal layers are the
release loop's, so the fix belongs to the placement (the density of the
band's middle, or the FIFOs' spread along it), which the next run of this
RTL must change before its route; the route's options alone would only
trade the overflow for detours on the loop.

The placed top:

.. image:: pictures/roi_hub_place_R51.png

What was not run
================

The repair on the global routes, the shift-mode hold stage, the detailed
route, the ECO, the finish stage, the top's sign-off, the project's checks
on the top, the context check and the hand-off views did not run, so the
top of release 1.4 has no sign-off figures from this RTL. The pending rows
still give R49's misses, the last top sign-off of release 1.4.

The RTL on ``main`` has changed since this run's commit (review finding 42,
a dropped lane rejoins ``merge_wait`` cycles after its drop), so the next
release run lays out that RTL.
