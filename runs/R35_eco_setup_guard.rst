==========================================================
R35: ECO with a setup guard on the clock balance
==========================================================

Run: the ECO stages of commit ``a67d197`` (``eco_hub``, ``eco_route_hub``,
then the finish stage from ``5_eco``) by hand on a copy of release run
R32's routed top (``5_route.odb``), with the scripts of the same commit.
``make`` would have rebuilt the tree as well, because the balance procs
that the tree stage also reads had changed. Not signed off: the figures are
the flow's own extraction, which gave R32's sign-off slack to 0.1 ps.

R32's ECO had delayed the crossbar's rotate register by 38 ps and turned
its paths to lane 0's FIFO heads from over +9 ps to -17.9 ps. Here the
balance leaves a group alone when it launches a path with under 50 ps of
setup slack.

.. list-table::
   :header-rows: 1

   * - figure
     - R32's ECO
     - R35
   * - groups delayed (rounds 1 and 2)
     - 79 and 10
     - 77 and 10, 2 kept for setup in each round
   * - hold buffers, cells changed, nets routed again
     - 68, 686, 766
     - 67, 622, 626
   * - setup at SS after the ECO route
     - -19.5 ps, 22 endpoints, -255.6 ps in all
     - -19.5 ps, 4 endpoints, -64.8 ps in all
   * - hold after the ECO route
     - +5.7 ps
     - +5.7 ps

The rotate paths met. The four that still fail are the crossbar's
``granted[3]`` to ``entry[12]`` of bank 1's four entries, where the ECO's
resize of ``rebuffer17223`` (BUFx10 to BUFx12f) on the 24.8 fF net to bank
1 reads 83.4 ps once routed against 54.3 ps before. Their clocks are the
same before and after the ECO.

Lines::

  ECO: clock round 1, target 348.4 ps, top registers 319.9 to 387.1 ps, 77 groups delayed, 0 gates lifted, 2 kept for setup
  ep -19.5 u_store.g_bank[1].u_bank.g_entry[2].entry[12]$_DFF_P_/D <- u_store.u_crossbar.granted[3]$_SDFF_PP0_/QN
  v rebuffer17223/Y (BUFx12f_ASAP7_75t_SL) 83.4 1157.7
