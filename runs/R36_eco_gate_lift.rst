==========================================================
R36: ECO with clock gates lifted from 30 ps
==========================================================

Run: the ECO stages of commit ``9693974`` by hand on a copy of R32's routed
top, as in R35, with clock gates lifted from 30 ps after the median
instead of 40. The clock report ran on the flow's extraction. Not signed
off.

In R32 three clock gates of the index's valid vector, 35 ps after the
median, were the top's latest registers. The ECO lifted five gates, and
the setup slack improved, but the skew rose.

.. list-table::
   :header-rows: 1

   * - figure
     - R32 (sign-off extraction)
     - R36 (flow extraction)
   * - setup at SS
     - -19.5 ps, 22 endpoints
     - -12.7 ps, 4 endpoints, -39.1 ps in all
   * - core_clk skew across both levels
     - 102.8 ps
     - 111.9 ps
   * - latest top registers
     - index valid gates, 385.0 ps
     - bank 3's entries, 392.3 ps (378.6 ps in R32)
   * - earliest top register, early arrival
     - bank 7's entry, 283.4 ps
     - ``u_merge.base[3]``, 281.0 ps

A lifted gate moves its clock pin onto the input net of the buffer above
it, whose other loads then see more capacitance and arrive later. The ECO
lifts gates from 40 ps again (commit ``cc927f7``), as R30 had found for
lifts in the tree.
