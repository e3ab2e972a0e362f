r11: closure by ECO on r10's routed database
=============================================

Run r11 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit
577b715, in the clone of run r10. Between the two commits only the ECO
script, the shift constraints, the project's own checks and the documents
changed, so make's content stamps kept every stage up to the routed database
and reran the ECO, the final views, every own check, the hand-off and the
whole sign-off. The ECO took 1,455 s.

The ECO did three things on the routed database besides the hold repair:

* Three VDD M7 straps over the tap SRAMs, 2.7 um either side of the grid's
  own, with its own via arrays to the VDD M6 and M8 straps.
* 111 capture flops and port buffers moved back to their pins' rows beside
  the west edge.
* Four buffers ahead of chain 0's first SI pin.

Its first detailed-routing pass left 875 violations (156 on r10, where only
hold buffers were added), and the fourth pass ended with 0.

The sign-off ended SIGNOFF FAIL: 24 checks passed, and routing, lvs,
parasitics and slack failed.

.. code-block:: text

    FAIL  routing      5 of 6 items passed, 879 s
            fail opens: 2 of 65525 signal nets open: net18359 (scan_in_0_hold_118362/Y on M1 at
            134.929 95.004 um does not reach scan_in_0_hold_218363/A), net18358 (...)
    FAIL  lvs          6 of 7 items passed, 531 s
    FAIL  parasitics   0 of 3 items passed, 287 s
            fail SS: 2 of 65523 loaded nets have no or partial parasitics (unrouted or open?): net18358, net18359
    FAIL  slack        48 of 49 items passed, 298 s
            fail pending/hold/shift/*: nothing fails under the pending row monsoon_lbc:slack:hold/shift/*: remove the row
    PASS  ir           2 of 2 items passed, 1084 s
    PASS  drc          3 of 3 items passed, 1007 s

Every setup and hold check passes in both modes at every corner, so the
slack check fails only on the pending row that r10's fixes made stale; the
row is gone. The three other failures have one cause. ``insert_buffer
-location`` put the four chain-0 buffers at one point, legalization left
them abutting, and the ECO's detailed route left the two nets between the
first three without wire, so chain 0 is open in the layout while the
netlist, which the scan shift simulation reads, is correct. The fix is to
place those buffers apart, or to use one delay cell, and to run the ECO
again. That was not done in this session.

Project checks on the final database
------------------------------------

.. code-block:: text

    core_clk insertion   321.8 ps at g_capture[2].g_buffer[0].u_capture_ram.u_macro/rclk ... limit 350.0 ps  PASS
    core_clk skew        49.4 ps over 8292 sinks ... registers alone late 41.3 ... limit 80.0 ps  PASS
    tx_fclk insertion    400.8 ps ... limit 420.0 ps  PASS
    pattern lanes        worst 36.0 ps in yi ... limit 40.0 ps in a lane  PASS
    capture offsets      worst lane 13.4 ps in xi, all lanes 16.9 ps ... limit 20.0 ps in a lane, 60.0 ps over all  PASS
    slvt share           2.3%, 1454 of 64335 standard cells ... limit 35.0%  PASS
    utilization          54.2%, cells and taps 9160 um2 and macros 5623 um2 over a core of 27279 um2 ... limit 54.0 to 54.5%  PASS

The floorplan and scan check passed 23 of 23 targets and the shift proof its
three parts. All 8 chains shifted with the right length, polarity and order,
and the reset simulation passed on the RTL, the synthesized and the final
netlist. The hand-off wrote every view and read each back: the LEF's 454
pins match the GDS, each mode's resolved SDC gives the block SDC's slacks
within 0.5 ps (0.000 ps largest), and the Liberty models of each mode agree
arc for arc at SS, TT and FF (650 arc sets in func, 264 in shift).

The model comparison failed 6 of its 42 rows, all on the coefficient
outputs' hold, where the model is optimistic by 195.2 ps at SS, 135.3 ps at
TT and 103.4 ps at FF in both modes, against a bound of 40 ps. The model
writer keeps one clock-to-output at each output, the latest, and these
outputs have paths of very different length. The pattern rows, the worst
that pass, read 26.0 ps pessimistic at SS. So ``make handoff``, and with it
``make signoff``, ended with a failure.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - capture offset, worst lane / all
     - 27.4 / 31.9 ps
     - 13.4 / 16.9 ps
   * - IR drop, VDD / VSS
     - 3.65 / 2.75%
     - 2.68 / 2.74%
   * - hold in shift at FF
     - -13.3 ps
     - +9.7 ps
   * - hold in func at FF / TT / SS
     - +2.4 / +16.3 / +21.4 ps
     - +6.6 / +16.4 / +25.6 ps
   * - setup in func at SS
     - +46.8 ps
     - +47.2 ps
   * - utilization
     - 54.2%
     - 54.2%
