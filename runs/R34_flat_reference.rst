=====================================================================
R34: flat timing with sign-off's port references, on R31's layouts
=====================================================================

Run: ``tests/physical/flat_timing.tcl`` of commit ``f1e132b``, one mode and
one corner a session, on the sign-off netlists and parasitics of release
run R31 (commit ``b3289c8``). Nothing was rebuilt.

R31's flat check missed shift-mode hold by 33.3 ps at SS and 8.5 ps at FF,
at the trigger inputs (``u_readout.trigger_bx``), while sign-off of the top
passed the same paths. The two disagreed on the port budgets' reference,
not on the paths. The top's SDC sets every port budget at the mean clock
arrival of the registers (``at_mean_arrival``). Sign-off reads the top with
the partitions as timing views, so the mean is taken over the top's own
registers. Linked flat, the 11,388 partition registers join the mean. In
shift mode the test clock also drives the lane trees, which are about 140 ps
from their pins against about 400 ps for the core tree, so the mean moved
early and the inputs' minimum delay with it. The hand-off SDC puts the
budgets where sign-off puts them, so the flat run now reads the reference
register that sign-off chose at the top for each clock, from its effective
SDC at the same mode and corner, and times only the paths across the
levels differently from sign-off. Since sign-off chooses the register at
each corner alone, the flat run also loads one corner a session.

.. list-table::
   :header-rows: 1

   * - run
     - mode
     - corner
     - worst setup
     - worst hold
   * - R31 (mean of both levels)
     - shift
     - SS / FF
     - met
     - -33.3 / -8.5 ps at ``u_readout.trigger_bx``
   * - R34
     - shift
     - SS
     - +8,839.5 ps
     - +26.2 ps at ``u_bank[1].allocate[6]/SI``
   * - R34
     - shift
     - FF
     - +9,185.0 ps
     - +7.8 ps at ``u_lane2/u_deskew/storage[5][13]/SI``
   * - R34
     - func
     - SS
     - core_clk +7.5 ps
     - core_clk +23.8 ps, lane clocks +29.6 ps
   * - R34
     - func
     - FF
     - core_clk +311.1 ps
     - core_clk +3.7 ps at a bank SRAM's ``wd_in[25]``, lane clocks +8.1 ps

The check still fails where the budget is wrong. With the reference set at
a lane register (``tests/cases/flat_timing_lane_reference.sdc``) the shift
run at SS reports ``hold -165.8 u_readout.trigger_bx[3]$_DFF_P_/D`` and
``FLAT TIMING FAIL``. The two earlier bad cases (1 ns of setup uncertainty
on core_clk, u_lane2's parasitics left out at FF) still fail as before.

Lines from the runs::

  flat_reference shift SS: test_clk at u_store.g_lane[2].u_fifo.g_column[1].g_row[5].entry[2]$_DFF_P_/CLK
  ss     test_clk       hold           26.2 u_store.g_bank[1].u_bank.allocate[6]$_SDFF_PP0_/SI
  FLAT TIMING PASS shift: no negative slack
  flat_reference shift FF: test_clk at u_store.g_bank[6].u_bank.g_entry[0].entry[32]$_DFF_P_/CLK
  ff     test_clk       hold            7.8 u_lane2/u_deskew/storage[5][13]$_DFFE_PP_/SI
  FLAT TIMING PASS shift: no negative slack

The flat run now depends on a sign-off run of the top at the same mode and
corner, and stops when its effective SDC is missing or names more than one
reference register for a clock.
