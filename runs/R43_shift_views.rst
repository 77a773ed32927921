==================================================================
R43: shift-mode views of the partition for the boundary check
==================================================================

Run: in a copy of release run R41's build, the abstract stage of commit
``389c2dd`` (the partition's views in both modes at SS, FF and TT) and
``make context`` on R41's layouts, after a first version of the shift
views. The lines are in ``excerpts/R43_shift_views.txt``.

The boundary check failed in shift mode in every release run so far (R31,
R32, R41): the partition's Liberty view is written with the functional
SDC, whose false path on ``scan_in`` leaves the scan inputs without setup
arcs, so the top's chains into the partitions could not be timed against
the test controller's budget. The abstract stage now also writes
``roi_lane_shift_<corner>.lib`` from the shift SDC, with ``scan_en`` free
as in the flow and in the check, and the check reads that view in shift
mode. The functional views, which the top's flow and sign-off read, came
out byte for byte as R41's, so no stage of the top is redone.

The first shift view put the shift SDC's one test clock on both clock
pins, and the timing model then related every input arc to both pins. A
lane register's input arc at the ``core_clk`` pin, whose clock reaches the
partition about 200 ps after the lane clock at the top, read as a hold
miss of -66.7 to -76.2 ps at ``lane_block[32]`` of every partition, and
``scan_out[5]`` missed hold by 11.8 ps at FF. For the model each pin now
gets a clock of the test clock's waveform, after the clock tree midpoints
are taken on the test clock. Each input arc is then related to its own
pin alone, the functional arcs carry the same values as in the functional
view, and the scan inputs gain their setup arcs.

.. list-table::
   :header-rows: 1

   * - boundary check in shift mode, R41's layouts
     - functional view (R41)
     - shift view
   * - ``scan_in`` (13 endpoints, 3 ns budget)
     - 8 partition scan inputs without a setup arc, FAIL
     - setup +6,269.0 ps at SS, hold +28.7 ps at FF
   * - ``scan_out`` hold at FF
     - +30.9 ps
     - +37.4 ps
   * - lane blocks hold at FF
     - +40.8 ps
     - +40.8 ps
   * - verdict
     - FAIL in shift at SS and FF
     - PASS in both modes at SS and FF

The shift views are not part of the hand-off, whose Liberty views stay
the functional ones. The boundary check's bad case (``make context-bad``)
was run again on the same copy and fails as it must (setup -271.0 ps at
the trigger inputs).
