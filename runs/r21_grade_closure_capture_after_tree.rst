r21: closure pass, capture cells placed in the clock-tree stage
================================================================

Run r21 is ``make grade-final THREADS=8`` with the flow of commit 2ef3082, into
``build/monsoon_lbc_1100``, then the whole sign-off and the own checks on
its final database.

What changed from run r20, and why
----------------------------------

* The capture buffers and flops move to the rows of their pins in the
  clock-tree stage, after the setup repair and ahead of hold repair and
  legalization, instead of in the ECO stage. In run r20 the ECO moved 95 of
  them among locked cells, and its route left 86 violations at the west
  edge.
* The ECO stage routes again around a pin without access point, and if its
  incremental route leaves violations it routes every signal net again on
  the global route's guides (run r20's DRT-1231).
* The grade's stages that are release 1.x's unchanged now run the released
  scripts through ``released_stage.tcl`` rather than copies. The placed
  database came out byte for byte equal to run r19's (same MD5), so the
  wrapper changes nothing.

Stages
------

.. code-block:: text

    4_cts      392 s   95 capture cells moved, cells and taps 9,174 um2 (54.2%)
    5_route    955 s   no overflow, 0 detailed-route violations
    5_eco              1 capture cell moved, 331 hold buffers, 335 cells added,
                       0 detailed-route violations (the incremental route alone)
    6_final, 6_gds     written

Sign-off
--------

``signoff run signoff/monsoon_lbc_1100.toml -D build=build/monsoon_lbc_1100
-D release=build/monsoon_lbc_eco --out build/signoff/grade_pass2``:

.. code-block:: text

    SIGNOFF FAIL monsoon_lbc_1100 (not signed off): 29 passed; failed: record;
    not applicable: antenna, rebuilt, levels, faults

    setup func SS  +21.9 ps  coef_rx_ready to u_coef_writer.g_channel[1].issued[6]
    output setup func SS +73.9 ps  pat_yq_valid
    hold func FF   +7.3 ps   g_capture_lane[2].u_capture_lane.beat_q[4] to a capture regfile's wdata_in
    hold shift FF  +7.3 ps   the same path
    setup shift SS +4.684 ns
    IR drop VDD 1.89%, VSS 2.39% at g_tap[1]
    power 123.6 mW at TT, frozen 0 changes, 35,634 cycles

``record`` fails only because ``runs/signoff.csv`` has no row of the grade.

Own checks
----------

With ``FLOW_SETUP=flow/monsoon_lbc_1100/setup.tcl``:

.. code-block:: text

    check-floorplan (6_final)  23 of 23 targets pass
    prove-shift                PASS, 0 failures
    scan-shift                 PASS, 8 chains, each in list order
    reset-xcheck               RTL and synthesized netlist pass
    reset-xcheck-final         final netlist passes
    make measure               6 of 7 targets met:

    core_clk insertion 330.3 ps (350)     core_clk skew 64.7 ps (80)
    tx_fclk insertion  389.7 ps (420)     pattern lanes 38.1 ps in YQ (40)
    capture offsets    20.8 ps in XQ (20)  FAIL, 21.1 ps over all (60)
    SLVT 2.4%          utilization 54.4%, cells and taps 9,209 um2

The capture miss
----------------

The offsets of lane XQ, each the clock arrival at the flop less the data
arrival at its D pin, from a copy of the measurement that prints each flop:

.. code-block:: text

    cap_xq_data[28]  clock 197.1  data 33.0  offset 164.0
    cap_xq_data[30]  clock 197.0  data 32.8  offset 164.2
    ...
    cap_xq_data[2]   clock 216.9  data 32.5  offset 184.4
    cap_xq_data[13]  clock 217.7  data 32.8  offset 184.8

The data arrivals lie within 0.6 ps; the spread is the rx_fclk tree's. The
tree was built with the flops where placement had put them, and they moved
to their pins after it, so that the leaves that the tree builder had
clustered for them no longer sit among them. Run r20, which moved them
after routing, measured 19.1 ps for the same reason.

What the next pass changes
--------------------------

The capture cells move to their pins at the start of the clock-tree stage,
before the tree is built, and the stage's own legalization ahead of the tree
puts them on legal sites.
