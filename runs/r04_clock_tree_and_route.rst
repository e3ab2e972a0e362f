r04: first clock tree and routing attempt
=========================================

Run r04 took the r03 placement through the clock tree stage and global
routing, and stopped in detailed routing. The clock, route and finish
scripts were still being written during the run, so the figures below come
from the stage reports of that working copy, not from a committed state.

The core_clk tree is built from the north-east pin to four quadrant taps, and
the tree builder works only below the taps. The divider takes its own branch,
and the SRAM clock pins are hung on the register tree after it is built.
Timing was repaired at SS and FF after the tree.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - After the tree and repair
     - After global route and repair
   * - core_clk setup WNS
     - +28.0 ps
     - -1.9 ps (one endpoint)
   * - forwarded tx_fclk setup WNS (pattern outputs)
     - -8.5 ps
     - -14.2 ps
   * - hold WNS, SS / FF
     - +18.9 / +4.4 ps
     - +26.2 / +6.9 ps
   * - core_clk insertion to registers, min / mean / max
     - 86.2 / 300.4 / 328.8 ps
     -
   * - core_clk spread over registers, quadrant subtrees only
     - 96 ps (232.8 to 328.8 ps)
     -
   * - rx_fclk capture tree, max / spread
     - 198.6 / 29.1 ps
     -
   * - utilization, SLVT share
     - 52.6%, 2.1%
     -
   * - global route overflow
     -
     - 0 (M2 29.4%, M3 33.7% used)

Against the targets, the core_clk insertion meets 350 ps, but its skew of
96 ps over the quadrant subtrees misses 80 ps. The 86.2 ps sink is the divider
flop, which sits on its own branch by design and belongs with tx_fclk. The
forwarded-clock pattern outputs miss setup by 8.5 to 14.2 ps.

Detailed routing ended its first pass with 9,718 violations and then stopped::

   [INFO DRT-0180] Post processing.
   [ERROR DRT-0206] checkConnectivity error.

Before that, the router reported 927 macro pins off the routing grid
(DRT-0418), all on the nine macros that sit flush with the north edge: 138
pins on each pattern SRAM and 75 on each result SRAM and on the inverse-Gram
SRAM. The capture and tap SRAMs, placed from the south edge, reported none.
Their pins are on M4, whose pitch is 0.048 um, and the north edge lay at
210.60 um, half a pitch off the M4 grid counted from the core origin. A check of each macro signal pin's centre against the M4 track grid
found 918 of 2,710 off track on the r03 placement, and none on r05. The
floorplan now makes the core height a whole number of 2.16 um steps (8 rows,
45 M4 pitches), so a macro flush with the north edge keeps its pins on track.
The die stays 1.5 tall to 1 wide by deriving the width from the height.

Not run: detailed routing after the fix, GDS, the sign-off run, and the
project's insertion, skew, lane-spread and capture-offset scripts.
