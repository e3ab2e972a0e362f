r22: closure pass, capture cells placed before the tree; SIGNOFF PASS
=====================================================================

Run r22 is ``make grade-final THREADS=8`` from commit ba0f747's flow into
``build/monsoon_lbc_1100``, then ``signoff run signoff/monsoon_lbc_1100.toml
--record``, the own checks with the grade's setup and ``make handoff
handoff-models`` on its final database. The stages ran pinned to eight
cores beside a CI preview on the other seven. Release 1.0's and 1.1's
databases were not rebuilt in this run.

What changed from run r21, and why
----------------------------------

Only one thing: the capture buffers and flops move to the rows of their
pins at the start of the clock-tree stage, before the tree, instead of
after the setup repair. In run r21 the tree had been built around their
placed positions and lane XQ's clock arrivals spread by 20.8 ps after the
move.

Stages
------

.. code-block:: text

    1_synth          61 s   61,553 cells, the netlist of release 1.1's reference
    2_floorplan      26 s
    3_place_global  253 s
    3_place          98 s   cells and taps 8,611 um2
    4_cts           330 s   95 capture cells moved, then the tree:
                              after the tree        8,911 um2
                              after the Vt pass     8,917 um2 (360 swaps, 263 upsized)
                              after release repair  8,926 um2 (127 buffers, 2 upsized)
                              after hold repair     9,177 um2 (3,436 hold buffers)
    5_route         935 s   145 hold buffers, 9,188 um2, 0 violations
    5_eco           555 s   1 capture cell moved, 332 hold buffers, 336 cells added,
                            0 violations from the incremental route
    6_final         154 s   9,212 um2
    6_gds             9 s

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS monsoon_lbc_1100: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

``record`` is not applicable in a ``--record`` run, which wrote the grade's
rows into ``runs/signoff.csv``; the rows of releases 1.0 and 1.1 did not
change. Figures:

.. code-block:: text

    setup func SS        +24.5 ps  coef_rx_ready to u_coef_writer.g_channel[1].issued[6]
    output setup func SS +74.4 ps  pat_yq_valid (the forwarded clock, one corner)
    hold func FF          +6.5 ps  g_capture_lane[3].u_capture_lane.wen_q[1] to a capture regfile's wen_in
    hold func TT, SS     +15.2, +14.9 ps
    setup shift SS       +4.700 ns
    hold shift FF, TT, SS +9.4, +15.2, +18.4 ps
    IR drop              VDD 1.89%, VSS 2.39%, both at g_tap[1]'s supply pins
    power                123.6 mW at TT on the workload at 909, 1,818 and 4,000 ps
    routing              0 of 66,243 signal nets open, 0 shorts
    frozen               ports, pins, pin order and outline unchanged against release 1.1
    goals                35,634 cycles (42,000), die 28,755 um2 (28,900)
    cells                synthesis 61,534 as sign-off counts them, cell area 9,018.8 um2

Own checks
----------

With ``FLOW_SETUP=flow/monsoon_lbc_1100/setup.tcl`` on the final database:

.. code-block:: text

    check-floorplan (6_final)  23 of 23 targets pass, utilization 54.4%
    prove-shift                PASS, 0 failures
    scan-shift                 PASS, 8 chains of 1,107 flops, each in list order
    reset-xcheck               PASS on the RTL copy and on the grade's synthesized netlist
    reset-xcheck-final         PASS on the final netlist

``make measure`` (``build/measure/grade_targets.txt``), 7 of 7 targets met:

.. code-block:: text

    core_clk insertion  331.0 ps (350)      core_clk skew  65.6 ps (80), registers alone 50.4
    tx_fclk insertion   389.5 ps (420)      pattern lanes  37.3 ps in YQ (40)
    capture offsets     11.9 ps in XQ (20), 16.7 ps over all (60)
    SLVT                2.4%, 1,573 of 65,053 cells (35%)
    utilization         54.4%, cells and taps 9,212 um2, macros 5,623 um2

SLVT by unit: the clock tree 1,212 of 1,227 cells, u_solver 75 of 16,000
(0.5%), u_sequencer 11 of 750 (1.5%), u_coef_writer 7 of 1,289 (0.5%),
u_correlator 4 of 31,209, g_capture and u_regs 1 each, every other unit 0.

Hand-off
--------

``make handoff handoff-models`` with the grade's setup and SDC, into
``build/monsoon_lbc_1100/handoff``:

.. code-block:: text

    handoff: PASS, 13 views in build/monsoon_lbc_1100/handoff, each read back
    abstract: 138.67 x 207.36 um, 452 signal pins on their sides and layers
    liberty: func 1,142 arc sets, shift 756, at SS, TT and FF, 454 pins each
    sdc: func monsoon_lbc_func.sdc read back, 40,336 slacks within 0.5 ps
    compare: PASS, 42 rows within 6 ps optimistic and 10 ps pessimistic
             (+4.2 ps at core_rst_n, func SS, the most optimistic;
              -6.8 ps at hrdata[13], shift SS hold, the most pessimistic)

Area (G1)
---------

Cells, taps and macros take 14,835 um2, 54.4% of the 27,279 um2 core and
32 um2 under the 54.5% bound; release 1.1 takes 14,795 um2. The grade adds
40 um2:

* the Vt pass's 263 upsized cells and the released repair's 127 buffers
  and 2 upsized cells, 15 um2 together, with no area recovered elsewhere,
  which the specification's order asks for and this pass did not do;
* 3,913 hold buffers in all (3,436 at the tree, 145 at global route and
  332 in the ECO) against release 1.1's 3,644.

Hold was repaired by delay cells as in release 1.x, not first by clock
arrival as the specification asks. Run r19's count at the tree shows where
they go: of 3,423, 940 drove a scan flop's SI pin directly, 149 a D pin,
1,513 another hold buffer and the rest other cells' inputs.

Drop map (G2)
-------------

As in run r20: g_tap[1] 1.89% on VDD and 2.39% on VSS, g_tap[0] 1.68% and
2.24%, the worst capture regfile 1.60% and 1.47%, 99% of the cells' supply
pins at most 0.30% and 0.27%. The grid was not extended to the capture
regfiles.

What is left
------------

* Release 1.2 is not declared: the one clean-checkout ``make signoff
  SIGNOFF_FLAGS=--record THREADS=8`` that rebuilds releases 1.0, 1.1 and the
  grade into an empty build folder has not been run, so neither the
  releases' rebuild to their recorded figures nor ``signoff run --release``
  on the grade has been seen.
* Sizing was not offset by downsizing, and hold was not repaired by clock
  arrival first (above).
