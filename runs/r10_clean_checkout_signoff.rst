r10: the first make signoff from a clean checkout
=================================================

Run r10 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
27c974f in an empty build folder, at 8 threads. It rebuilt every stage from
synthesis on the 54% outline, with the clock gates hung from the H-tree, M8
at half pitch and a 10 ps hold margin in the ECO, and ran the project's own
checks, the hand-off and the whole sign-off. The flow took 76 minutes (route
2,009 s, ECO 1,346 s). The sign-off run had no lock to compare in that clone.

Global routing had no overflow, and detailed routing and the ECO (268 cells
added, 535 nets rerouted) ended with 0 violations. The sign-off ended
SIGNOFF FAIL: 25 checks passed, ir failed and slack was open.

.. code-block:: text

    FAIL  ir           1 of 2 items passed, 1165 s
            fail drop/VDD: 3.6457 % (at most 3), 25.5 mV at g_tap[0].u_tap_ram.u_macro (114.197, 5.28)
    OPEN  slack        45 of 48 items passed, 282 s
            fail hold/shift/FF: -0.013286 ns (at least 0), scan_in[0] to u_ahb_slave.hrdata[20]$_SDFFE_PN0P_/SI;
            36 of 19284 endpoints miss, by 0.1313 ns in all

The capture inputs no longer appear: the shift constraints now cut them to
the scan flops' D pins. The project's measurement script failed one target.

.. code-block:: text

    capture offsets      worst lane 27.4 ps in xi, all lanes 31.9 ps ... limit 20.0 ps in a lane, 60.0 ps over all  FAIL

Causes
------

IR drop. The tap SRAMs sit 15 um from the east core edge, so on the narrower
core they moved 2.43 um west against the supply straps, which are laid from
the west edge. Only one VDD M7 strap then crossed g_tap[0]. Sign-off's own
solver script, run on r10's database with its supplies rebuilt, read 3.65%
as built, 2.80% with M7 at half pitch, 2.73% with the tap SRAMs moved 8.37
um west and 2.10% with both. The fix taken in the ECO, without rebuilding
the floorplan, adds VDD M7 straps 2.7 um either side of those over the tap
SRAMs, with the grid's own vias: 2.68% on the same database.

Shift hold. Of the 36 endpoints, all but one were data inputs (hwdata and
the other AHB inputs) to scan flops' D pins, which are not real in shift and
are now cut like the capture inputs. The last, scan_in[0] to chain 0's first
flop, is real. That flop is on the hclk tree, which the func constraints
keep apart from the scan_in ports, so no hold repair saw it. The ECO adds
four buffers ahead of it.

Capture offsets. Detailed placement left some capture flops and port buffers
away from their pins. cap_xi_valid's flop was 34 um north of its pin (data
at D 40.6 ps against 28 ps for its neighbours), and twelve XI flops stood about 9 um
east of the others. The ECO moves each capture flop and port buffer that is
off its pin's row back beside the west edge. YQ's 20.4 ps is mostly clock,
two leaf buffers 11 ps apart, which the move does not address.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r10
   * - die
     - 141.10 x 211.68 um
     - 138.67 x 207.36 um, 28,755 um2
   * - utilization
     - 52.2%
     - 54.2%
   * - setup in func at SS
     - +65.0 ps
     - +46.8 ps
   * - hold in func at FF / TT / SS
     - +1.7 / +10.0 / +19.1 ps
     - +2.4 / +16.3 / +21.4 ps
   * - hold in shift at FF
     - -78.9 ps at SS, capture inputs
     - -13.3 ps, scan_in[0]
   * - core_clk insertion / skew
     - 347.4 / 78.6 ps
     - 321.8 / 49.4 ps
   * - tx_fclk insertion, pattern lane
     - 403.4 / 35.9 ps
     - 400.8 / 36.0 ps
   * - capture offset, worst lane / all
     - 12.1 / 14.4 ps
     - 27.4 / 31.9 ps
   * - IR drop, VDD / VSS
     - 2.99 / 2.73%
     - 3.65 / 2.75%
   * - power on the workload
     - 116.0 mW
     - 116.0 mW
   * - DRC markers judged
     - 0 (66 of 330 windows)
     - 0 (59 of 294 windows)

The insertion and skew figures now include SRAM clock pins at the latest
point (an estimate, since the SRAM views are typical only); the registers
alone spread 41.4 ps. The floorplan and scan check passed 23 of 23, all 8
chains shifted, and the hand-off wrote and read back every view. That
clone's measurement script still held utilization to at most 54%, so it
also printed a FAIL for 54.2%, which the window of 54.0 to 54.5% passes.
