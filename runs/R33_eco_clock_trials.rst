===========================================================
R33: ECO clock balance trials on R31's routed top
===========================================================

Run: ``eco_hub.tcl`` (the ECO up to its legalized database, without the
route) on a copy of R31's ``5_route.odb`` and its extraction, three times
with the balance changed as below, on the working tree after commit
``79a3bf1``. The clock figures come from the ECO's own log and from a
scratch STA session on the ECO's database with R31's extraction and the
placement estimate on the changed nets, so they are estimates. A copy of
R31's build also ran the flow of commit ``76e179e`` from the tree stage to
the shift-hold stage (the tree fixes of R30, B2), which release run R32
repeated exactly; its figures below are on the global routes.

Where the skew sits
===================

The project's clock report counts skew as the latest late arrival less
the earliest early arrival, over every core_clk sink of both levels. At
the earliest register of R31 the early arrival is 45.7 ps under the late
one, which is the 5% derates on 330 ps of tree, so the late arrivals must
stay within about 54 ps of each other.

.. list-table::
   :header-rows: 1

   * - database
     - top registers, late
     - earliest early
     - top registers' skew
     - latest sinks
   * - R31 after sign-off
     - 327.4 to 409.3 ps
     - 281.7 ps (bank 7 entry)
     - 127.6 ps
     - a split gate clone 30 um from its registers (409.2), bank 2's SRAM (386.6)
   * - B2 tree on R31's placement, global routes
     - 329.4 to 385.0 ps
     - 283.5 ps (lane 2 FIFO entry)
     - 101.5 ps
     - the SRAMs of the output queue, bank 2 and bank 3 (385.0, 382.0, 379.4)

B2 moved the split gate clone to its registers, and the SRAMs became the
latest sinks. Each of the three hangs on a BUFx4 that the tree stage's
balance put between its BUFx12f leaf and the pin. Legalized outside the
macro, the BUFx4 takes 60 ps from its input (322.1 ps) to the pin
(382.0 ps) with 64 ps of slew, where the plan wants the SRAM clock pins on
BUFx12f or larger.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - change in the ECO's balance
     - result
     - kept
   * - B3
     - groups delayed from 8 ps (not 20) before the median, gates lifted from 25 ps (not 40) after it, no group delayed that launches a path with under 30 ps of setup slack
     - 334 and 308 groups delayed, 26 gates lifted; the lifted gates landed early (312.6 ps) and the median moved from 346.6 to 353.1 ps between rounds; 163 hold buffers, 2,211 cells changed
     - no
   * - B3'
     - as B3 with the median taken once and gates lifted from 40 ps
     - 334 and 20 groups delayed, 4 kept for setup; top registers 331.7 to 409.3 ps, earliest early 287.6 ps at ``u_store.g_lane[0].u_fifo.head_valid[0]``, skew of the top's registers 121.6 ps against 127.6; one single-register group delayed to 404.2 ps; 943 hold endpoints, 128 hold buffers, 1,559 cells changed
     - no
   * - B4
     - an SRAM clock pin more than 20 ps after the median gets its BUFx4 balance buffer as a BUFx12f
     - four SRAMs from 376.5 to 386.6 ps to 346.0 to 356.2 ps; 458 hold endpoints, 52 hold buffers, 658 cells changed, 669 nets to route
     - yes, commit ``8e23a25``

The floor of the late arrivals is held by registers that launch the
release loop (the lane FIFOs' head flags), whose paths have under 30 ps of
setup slack, so delaying the early groups raised the floor by only 4 ps
while it cost 900 to 1,900 more changed cells and a new late group. B4
costs little and takes the SRAMs out of the tail. Release run R32 took
commit ``8e23a25`` before its ECO stage.

The BUFx4 ahead of each SRAM comes from the tree stage's balance, which
inserts the same cell for every group. Giving an SRAM's group a BUFx12f
there is the fix at the cause; it needs a new tree and route and is not
in the flow.

Lines::

  ECO: clock round 1, target 346.6 ps, top registers 319.5 to 409.3 ps, 334 groups delayed, 26 gates lifted, 4 early groups kept for setup
  ECO: clock round 2, target 353.1 ps, top registers 312.6 to 409.3 ps, 308 groups delayed, 0 gates lifted, 6 early groups kept for setup
  ECO: SRAM clock u_store.g_bank[2].u_bank.u_sram.u_ram/clk at 386.6 ps, clkbal_core_clk_1_15916892 resized to BUFx12f
  clkbal_core_clk_1_15116885 BUFx4_ASAP7_75t_L in 319.1 out 378.9; input net clknet_sram_3 with 1 loads, driver clkbuf_sram_3/Y
     u_store.g_bank[2].u_bank.u_sram.u_ram/clk 382.0 slew 64.1
