r08: supply mesh through M7 and the hold ECO
============================================

Run r08 rebuilt the design from synthesis in a fresh folder with the fixes
that r07's sign-off run called for: the supply mesh steps through 0.544 um
M7 straps, M8 and M9 run at a 10.8 um pitch, and a new ECO stage repairs
hold on parasitics extracted from the routed database. It ran with
``make final THREADS=8`` at the flow of commit bda6cb5 in 78.6 minutes
(route 2,134 s, ECO 1,154 s) and then ``make signoff``. Placement, scan
stitching and the clock tree came out as in r07, because the mesh below M7
is unchanged.

Global routing had no overflow, and detailed routing ended with 0
violations. The ECO found 97 hold endpoints within its 5 ps margin, added
106 buffers, rerouted 209 nets and ended with 0 violations.

Sign-off before and after
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - DRC markers judged (66 of 330 windows)
     - 142 (M6.W.2, V7.M7.EN.1)
     - 0
   * - static IR drop, worst rail
     - 4.16% (VSS)
     - 2.99%
   * - hold in func at FF / TT / SS
     - -5.3 / -0.2 / +9.0 ps
     - +1.7 / +10.0 / +19.1 ps
   * - setup in func at SS
     - +66.9 ps
     - +65.0 ps
   * - placed cells, utilization
     - 64,399, 52.2%
     - 64,507, 52.2%
   * - power on the workload
     - 116.0 mW
     - 116.0 mW

The first whole run on r08 passed 26 checks and failed two. The exceptions
check found the shift mode's hold cut without a reason next to it, because
the list of crossing sources stood between the comment and the command. The
slack check found recovery at the reset synchronizers short by 3.35 ns in
shift, because the resets carried the 40% port budget there as well as the
1 ns bound. Both were fixed in the shift constraints, where the resets are
now constant (they stay deasserted through the shift), and the whole run
was made again on the same database and recorded with ``--record``. That run
ended SIGNOFF OPEN: 27 checks passed, and slack is open on the one item
below. Setup in shift is +4.70 ns at SS.

The slack check also fails hold in shift from the capture inputs to the 132
capture flops, by 78.9 ps at SS, 66.0 ps at TT and 57.0 ps at FF. This is
listed in signoff/pending. The capture flops take core_clk through the
rx_fclk test mux, at 356 ps from the pin at SS against the 260 ps mean
arrival that the port budget refers to (read on r07, whose tree r08
repeats), and the capture path may carry no hold buffer.

Project checks on the final database
------------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Limit
   * - core_clk insertion from the corner pin
     - 347.4 ps
     - 350 ps
   * - core_clk skew, registers and SRAM pins
     - 78.6 ps (registers alone 68.9 ps)
     - 80 ps
   * - tx_fclk insertion, port falling edge
     - 403.4 ps
     - 420 ps
   * - worst pattern lane spread
     - 35.9 ps (YQ)
     - 40 ps
   * - capture offset, worst lane / all lanes
     - 12.1 ps (YI) / 14.4 ps
     - 20 / 60 ps
   * - SLVT share
     - 2.3%
     - 35%
   * - utilization
     - 52.2%
     - 54%

The floorplan and scan target check passed 23 of 23 targets on the final
database, all eight chains shifted correctly, the four-state reset
simulation passed, and ``make handoff`` wrote and read back all 12 views.
Insertion, skew and IR drop pass with little room (2.6 ps, 1.4 ps and
0.01 points). The figures that include SRAM pins or SRAM power are
estimates, because the SRAM views are typical only.

Not checked: the DRC deck ran on 66 of the die's 330 windows, as sign-off
draws them, so the other windows were not judged in this run.
