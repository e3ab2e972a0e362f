r06: first routed database and GDS
==================================

Run r06 took the r05 placement through the clock tree, routing, the final
views and a GDS with make (clock tree 386 s, route 3,626 s of which detailed
route 52 minutes, final 238 s, GDS 17 s). Detailed routing ended with 6
violations, all M4 metal spacing, so the stage was let through with
ROUTE_VIOLATIONS=6 and the database does not pass sign-off.

Each of the 6 violations sits where SRAMs are stacked flush (the pattern
2x2 block, the result column and the tap pair): a pin 0.048 um above a
macro's bottom edge lies against the full-height M4 obstruction of the macro
below. Stacked macros need a gap of a whole number of M4 pitches.

Timing on the final database with extracted parasitics, one SPEF per corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - core_clk setup / hold WNS
     - +75.2 / +33.5 ps
     - +287.9 / +8.2 ps
   * - tx_fclk hold WNS, one corner loaded
     - +30.3 ps
     - +11.4 ps
   * - forwarded tx_fclk setup, one corner loaded
     - +188.5 ps
     - +110.8 ps

With both corners in one session the divided and forwarded clocks read
-5.6 ps hold and +5.2 ps setup. Those figures mix the corners' latencies and
are not the sign-off reading. Global route had no overflow. Utilization is
53.1% and the SLVT share 2.0% of 71,629 cells. 2,264 hold buffers were added.

The clock targets were measured by scratch scripts, not yet by the project's
own scripts. core_clk insertion was at most 240 ps against 350. Skew over
registers and SRAM clock pins was 113 ps against 80, missed because the SRAM
clock pins landed 127 to 210 ps against a register spread of 181.6 to
240.1 ps. tx_fclk insertion was 238 to 245 ps against 420. The capture flops
were at most 120.5 ps below the rx_fclk mux against 200. The worst lane's
capture offset was 21.3 ps against 20, missed. The pattern pin spread was
40.8 ps on lane YQ against 40, missed.

A correction to r04 follows from the same scripts. Its 96 ps spread included
an SRAM clock pin, and the register spread alone was 70 ps. Its pattern
output slack was +171 ps with one corner loaded, not failing.

Not done: scan stitching and shift-mode timing, the whole sign-off run, and
the gap between stacked macros.
