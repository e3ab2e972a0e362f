r32: first clean-checkout build of release 1.3
==============================================

Run r32 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean
clone of commit 3eb7933, into an empty build folder, with the locked limits
beside the clone. Both grades' flows ran side by side and reached their GDS
in about 50 minutes. The run was not let finish: it found one miss on each
grade, and each needed a change of a committed flow script.

.. code-block:: text

    stage         1,000 MHz   1,100 MHz
    1_synth          45 s        45 s
    3_place_global  124 s       114 s
    4_cts           267 s       389 s
    5_route       1,007 s     1,015 s
    5_eco           659 s       632 s
    6_final         182 s       177 s

1,000 MHz: core_clk skew
------------------------

``make measure`` on the final database:

.. code-block:: text

    core_clk insertion   343.5 ps at g_capture[2].g_buffer[0].u_capture_ram.u_macro/rclk ... PASS
    core_clk skew        96.4 ps over 8295 sinks, late 96.4 from
                         u_correlator.g_cluster[2].u_cluster.mark_next$_SDFF_PP0_/CLK to
                         g_capture[2].g_buffer[0].u_capture_ram.u_macro/rclk, early 85.2,
                         registers alone late 75.5 ... limit 80.0 ps  FAIL

Every other own check passed. A trace of the core_clk arrivals
(``scripts/clock_arrival_trace.tcl``) showed two outliers. The flop
``mark_next`` of correlator cluster 2 sat on ``clknet_2_2_0`` of the
south-west subtree, an inner net of the tree builder, and arrived at
247.1 ps, where the next core_clk register arrived at 275 ps. The read
clock of capture regfile ``g_capture[2].g_buffer[0]`` was hung at the tree
stage on a leaf net (287.6 ps at its buffer, 343.5 ps at the pin), where
its neighbours in the same column hung on ``clknet_2_2_0`` and landed at
314 ps. Within the tree stage's 40 um reach of that buffer there were only
leaf nets. The same flow had given 49.4 ps of skew on release 1.1's
netlist (run r17).

The fix (commit 49dc56b) is a step of the 1,000 MHz ECO stage on the
routed parasitics: every register on an inner tree net moves to the
nearest leaf of its subtree, and every core_clk macro clock buffer whose
pin lands after the latest register is hung again on the tree net within
60 um that lands it nearest to the tree stage's target. Run on r32's
routed database with a reach of 40 um, the step moved ``mark_next`` and
the buffer, registers alone fell to 45.3 ps and skew to 79.2 ps, but the
read clock stayed at 344.4 ps on another leaf. The 60 um version was not
finished on r32's database (the session was killed for memory while three
other jobs ran). Its result is run r34's.

1,100 MHz: crossings
--------------------

The grade's sign-off failed on one item:

.. code-block:: text

    FAIL  crossings    11 of 12 items passed
          fail synchroniser/u_ahb_slave.req_toggle: u_pattern_ctrl.align_toggle to
          u_capture_ctrl.u_toggle_sync.stage[2]: stage 1 of 4 (u_capture_ctrl.u_toggle_sync.stage[2])
          must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_2,
          u_capture_ctrl.u_toggle_sync.stage[5]
    SIGNOFF FAIL monsoon_lbc_1100 (not signed off): 28 passed; failed: crossings

The two new flops of release 1.3 moved the stitching order by two, so the
first stage of the align toggle's synchronizer became the last flop of the
``rx_fclk`` tree, where chain 0 passes through a lockup latch to the next
tree. The stitcher kept first stages off the end of a chain only. From
commit 7d343cd it keeps them off the end of each tree's part too. A
placement of the grade with that commit put
``u_capture_ctrl.u_toggle_sync.stage[11]``, a last stage, ahead of the
latch. Every other check of the grade passed: setup +29.9 ps, hold
+8.6 ps, 123.7 mW, and the own checks, with 51.6 ps of core_clk skew.

The 1,000 MHz sign-off of r32 was stopped after its crossings, grid and
equivalence checks had passed, to free memory.

Run r33 was the same build of commit 49dc56b, stopped in placement when
the crossings miss was read.
