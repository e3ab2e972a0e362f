r05: core height on the M4 track grid
=====================================

Run r05 placed the design with the floorplan fix that r04 called for: the
core height is a whole number of 2.16 um steps (207.36 um), and the width
follows from the 1.5 to 1 die (core 136.782 um wide, die 141.10 x 211.68 um).
All 2,710 macro signal pins now lie on M4 tracks, against 918 off track in
r03. The floorplan and scan target check passes all 23 targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r05
   * - core
     - 137.54 x 208.44 um
     - 136.78 x 207.36 um
   * - core_clk WNS / TNS at SS
     - +45.8 / 0 ps
     - +82.2 / 0 ps
   * - tx_fclk, forwarded tx_fclk, rx_fclk, hclk WNS
     - +577.2, +65.9, +543.5, +543.2 ps
     - +608.9, +66.9, +695.0, +527.9 ps
   * - cells and taps
     - 8,968 um2
     - 8,964 um2
   * - utilization
     - 50.9%
     - 51.4%
   * - macro pins off the M4 tracks
     - 918
     - 0

The slack gain comes from placement alone; the RTL is unchanged since r03.
Placement figures use ideal clocks and are taken before timing repair.

Not run: the clock tree and routing on this placement.
