r09: the outline at 54%
=======================

Run r09 placed and routed the frozen design on the outline that 54%
utilization gives: core 134.352 x 203.04 um, die 138.672 x 207.36 um
(28,755 um2), against r08's 136.78 x 207.36 um core. It ran with
``make final THREADS=8`` at the flow of commit 7fbbe44, from r08's synthesis,
and was stopped in its first detailed-routing pass once the clock tree had
shown what the next run had to change.

Placement and global routing
----------------------------

Detailed placement ended at 52.1% utilization with core_clk WNS +45.0 ps
before repair (ideal clocks). The clock stage brought the cells and taps to
9,163 um2, 54.2% of the core. Global routing had no overflow on any layer,
with M2 at 32% and M3 at 40% of their resources, and core_clk setup was
+13.9 ps at SS on global-route parasitics. The forwarded pattern outputs
read -27.2 ps there, which is the two-corner session's mix of corners on a
generated clock (the sign-off and the measurement script time them with one
corner loaded). Hold at FF was +2.1 ps on core_clk after the stage's repair.

Clock tree
----------

.. code-block:: text

    clock        registers by subtree root, slow              count    min   mean    max
    core_clk     clock_free_north_east                         1463  263.0  289.9  304.5
    core_clk     clock_free_south_west                          495  259.0  264.0  268.7
    core_clk     u_solver.u_clock_gate.u_icg                   1447  303.6  310.3  316.5
    core_clk     u_correlator.g_cluster[2]...u_clock_gate.u_icg  872  313.5  324.0  336.2

The latest register came at 336.2 ps before routing, 12.8 ps later than on
r08, which had measured 347.4 ps against the 350 ps limit once routed. Every
one of the five core_clk clock gates hung from a quadrant tap, so each gated
subtree started one gate later than the free subtree beside it. The gate
outputs arrived at 217 to 230 ps, the free buffers at 191 to 198 ps, and the
gated registers ended 30 to 40 ps after the free ones. That difference sets
both the insertion delay and the skew.

The fix hangs each gate from the H-tree branch of its side, one buffer
earlier. A trial of the clock stage with that change (build r10a, four
threads) gave:

.. list-table::
   :header-rows: 1

   * - Before routing, SS
     - r09
     - with gates on the branches
   * - latest register
     - 336.2 ps
     - 301.1 ps
   * - register spread, divider aside
     - 77.2 ps
     - 41.6 ps
   * - core_clk setup, tree alone
     - -5.5 ps
     - +19.1 ps
   * - core_clk hold at FF, tree alone
     - -54.8 ps, 656 endpoints
     - -45.4 ps, 527 endpoints
   * - cells and taps after the stage
     - 9,163 um2
     - 9,129 um2

Supply grid
-----------

The tap SRAMs hold the worst static drop (r08: 2.99% on VDD, 20.9 mV at
g_tap[0]). Sign-off's own solver script was run again on r08's routed
design with its supplies rebuilt by pdngen, one change at a time:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop on VDD
   * - as built
     - 2.99%
   * - M8 at 5.4 um instead of 10.8 um
     - 2.73%
   * - M7 at 5.4 um instead of 10.8 um
     - 2.33%
   * - M5 and M6 straps at 1.08 um over the tap SRAMs only
     - 3.71%

The current of the tap SRAMs climbs the M7 straps to the nearest M8 strap,
so a denser M5 and M6 over them alone only gathers it onto fewer M7 straps.
M8 carries no signals, so it now runs at 5.4 um. Halving the M7 pitch would
take a fifth of M7's tracks and was not done.

Not done in this run: detailed routing (stopped after its first pass with
10,991 violations, as routing normally starts), the ECO, the final views and
the sign-off run. The next run carries the tree and grid changes, a 10 ps
hold margin in the ECO, and the shift constraints that cut the capture
inputs.
