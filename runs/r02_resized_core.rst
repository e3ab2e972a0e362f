r02: placement on the resized core
==================================

Run r02 repeated r01 at commit 1ad7dc1 with the two changes that r01 called
for: the core sized from r01's placed cell area (137.54 x 206.28 um instead
of 123.82 x 185.76 um), and the hclk copy of the AHB reset. The coefficient
writer's next states were also rewritten to put ready last, which did not
survive synthesis (see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - cells after synthesis
     - 61,509
     - 61,841
   * - cells and taps after placement
     - 8,944 um2
     - 8,980 um2
   * - utilization
     - 63.3%
     - 51.5%
   * - core_clk WNS / TNS
     - -886.4 / -886.4 ps
     - -42.6 / -3,686.4 ps
   * - failing core_clk endpoints
     - 1
     - 285

Every failing endpoint starts at a coefficient ready input::

   -42.6  coef_rx_ready  u_coef_writer.g_channel[1].read_pointer[0]$_SDFFE_PP0P_/D
   -37.2  coef_rx_ready  u_coef_writer.g_channel[1].sent[0]$_SDFFE_PP0P_/D

The ready inputs arrive 450 ps into the cycle and pass 12 gate levels and a
fanout tree of 25 into the writer's counters. Writing each next state as a
two-way choice selected by ready did not shorten the path, because ABC
restructures the logic without the inputs' arrival times. The miss is within
the 50 ps allowed at placement and timing repair has not run yet, so the
next step is the clock tree and repair stage. If repair cannot close it, the
writer's output stage needs a registered structure in which ready only
selects between two held entries.

The other clocks have positive slack (tx_fclk +606.6, forwarded tx_fclk
+66.4, rx_fclk +806.7, hclk +589.1 ps). Not run: clock tree, routing, hold,
the FF corner and the shift mode's timing.
