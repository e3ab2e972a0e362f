r03: keep-outs, die outline and a registered writer ending
==========================================================

Run r03 placed the design at commit f615774. Since r02 the floorplan gives
every macro a 2 um halo blocked for placement, and sizes the die, not the
core, to 1.5 tall to 1 wide (core 137.54 x 208.44 um). The floorplan and scan
target check then passed all 23 of its targets on the placed database; on
r02 it had found 17 cells inside macro keep-outs and a die of 1.4846 to 1.

The first placement with the keep-outs read -51.1 ps at SS, with 333 failing
endpoints, all from the coefficient ready inputs::

   -51.1  coef_tx_ready  u_correlator.g_cluster[3].u_cluster.step[13]$_SDFFE_PP1P_/D
   -50.4  coef_tx_ready  u_coef_writer.g_channel[0].credits[2]$_SDFF_PP1_/D
   -46.7  coef_tx_ready  u_solver.row[2]$_SDFFE_PP0P_/D

A ready input reached the correlator and the solver because the writer's
timeout and done went combinationally into the sequencer's stop, which
aborts every unit in the same cycle. The sequencer now takes registered
copies of both. The writer still drops valid in the cycle after a timeout on
its own, so the port behaviour is unchanged, and the outcome and interrupt
follow one cycle later. The bench passed all runs after the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - core_clk WNS / TNS (ps)
     - -42.6 / -3,686.4
     - +45.8 / 0
   * - tx_fclk, forwarded tx_fclk, rx_fclk, hclk WNS (ps)
     - +606.6, +66.4, +806.7, +589.1
     - +577.2, +65.9, +543.5, +543.2
   * - cells and taps
     - 8,980 um2
     - 8,968 um2
   * - utilization
     - 51.5%
     - 50.9%
   * - SLVT cells
     - not counted
     - 0 of 68,048

The worst core_clk path is now the hclk to core_clk crossing of the AHB
request address into a tap RAM address register (+45.8 ps against its 1.0
ns bound). The coefficient writer's own ready paths, at -42.6 ps in r02, no
longer appear among the 20 worst: with the stop registered, synthesis no
longer merged them into the sequencer's logic.

Not run: clock tree, routing, hold, the FF corner and the shift mode's
timing.
