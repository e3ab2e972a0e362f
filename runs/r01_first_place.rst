r01: first placement of the full design
=======================================

The first full-size run took the complete RTL (synthesis stamp 93e23c72,
CLUSTERS = 4) through synthesis, floorplan, power grid, scan flop
replacement, global and detailed placement on the planned core of
123.82 x 185.76 um. Setup was read at SS with ideal clocks, the SDC's derates
and uncertainties, and placement parasitics, before any timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 61,509 (48,329 logic, 8,858 flops, 9 clock gates, 4,292 buffers, 19 macros)
   * - synthesis area
     - 13,315 um2, of which 5,623 um2 macros
   * - cells and taps after placement
     - 8,944 um2
   * - utilization
     - 63.3% (target 54%)
   * - core_clk WNS / TNS
     - -886.4 ps / -886.4 ps, one endpoint
   * - tx_fclk, forwarded tx_fclk, rx_fclk, hclk WNS
     - +586.1, +69.4, +572.4, +617.1 ps

The one failing endpoint was the core's synchronizer of the AHB reset::

   -886.4  hresetn  u_regs.u_host_reset_sync.stage[0]$_DFF_P_/D

hresetn is an AHB input with a 1.8 ns input delay, and it fed a core_clk
synchronizer straight from its pin, where the crossing bound is 1.0 ns. No
constraint can meet that. The core now synchronizes a copy of the reset
registered on hclk, launched on the same hclk edge that clears the request
toggle, so the ordering of reset level and toggle between the domains is
kept.

The next worst paths had positive slack: the coefficient ready inputs into
the writer's pointers (+9 to +23 ps), the solver's 18x24 multiplier
(+98.5 ps) and the hclk to core_clk read-data crossing (+98.8 ps against its
1.0 ns bound).

Utilization was 9.3 points over target because the cell area came out 31%
over the plan's 6,800 um2 estimate. The core is now sized from this run: the
placed 8,944 um2, grown by about 8% for the clock trees and repair, gives a
planned 9,700 um2 of cells and (9,700 + 5,623) / 0.54 = 28,376 um2 of core.

CLUSTERS stays at 4. Four clusters already count 61,509 cells against the
plan's 48,000, and a correlator synthesized alone grows from 26,584 cells at
4 clusters to 33,332 at 5, so 5 would move the count further from the plan.
Three clusters would miss the 42,000-cycle goal.

Not run: clock tree, routing, hold, the FF corner and the shift mode's
timing.
