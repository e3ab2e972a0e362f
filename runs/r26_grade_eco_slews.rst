r26: closure pass, slews repaired on extracted parasitics; SIGNOFF PASS
=====================================================================

Run r26 is ``make grade-final THREADS=8`` from commit 0e32906 into
``build/monsoon_lbc_1100``, restarted at the ECO stage, whose script was
the only input that changed since run r25 (the clock-tree stage's area
report was split in between, and the same stage with it rebuilt a
byte-identical database, so its stamp was brought up to date instead of
running it again). Then ``signoff run signoff/monsoon_lbc_1100.toml`` and
``make measure`` with the grade's setup. The run shared the machine with
the first stages of run r27.

What changed from run r25, and why
----------------------------------

Run r25's sign-off failed on slews alone: 40 pins of net15348, which one
BUFx10 drives into 99 AO21x1 gates over 25 um, at most 347 ps against the
libraries' 320 ps, after global routing had passed the net. The ECO stage
now runs ``repair_design -slew_margin 10 -cap_margin 10
-match_cell_footprint`` on the extracted parasitics before its hold
repair, with test_mode and scan_en free as in release 1.x's repairs. Every
placed cell is locked there, so resized cells keep their footprints, and
the buffers that it adds are legalized and routed with the hold buffers.

Stages
------

.. code-block:: text

    5_eco      618 s   2 slew misses on extracted parasitics, 2 buffers;
                       338 hold buffers; 344 cells added, 684 nets rerouted,
                       0 violations
    6_final    178 s   9,196 um2 of cells and taps

The stages before the ECO are run r25's: 3,327 hold buffers at the tree and
147 at global route, so 3,812 in all.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS monsoon_lbc_1100: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

    setup func SS        +21.1 ps  u_sequencer.timer[1] to u_coef_writer.g_channel[0].sent[6]
    output setup func SS +49.6 ps  coef_tx_data[2]; pattern outputs +87.3 ps at TT
    hold func FF, TT, SS  +6.4, +14.9, +21.7 ps; FF: result_wdata[22] to g_result[2]'s wd_in[22]
    setup shift SS       +4.674 ns
    hold shift FF, TT, SS +6.4, +14.9, +24.9 ps
    slew                 0 pins over; worst 277 ps at SS (320)
    IR drop              VDD 1.89%, VSS 2.39%, at g_tap[1]
    power                123.6 mW at TT on the workload at 909, 1,818 and 4,000 ps
    routing              0 of 66,146 signal nets open, 0 shorts, 0 violations
    frozen               ports, pins, pin order and outline unchanged against release 1.1
    goals                35,634 cycles (42,000), die 28,755 um2 (28,900)

``make measure``, 7 of 7 met:

.. code-block:: text

    core_clk insertion  327.0 ps (350)      core_clk skew  64.8 ps (80), registers alone 52.0
    tx_fclk insertion   390.1 ps (420)      pattern lanes  37.5 ps in YQ (40)
    capture offsets     11.9 ps in XQ (20), 16.3 ps over all (60)
    SLVT                2.5%, 1,607 of 64,956 cells (35%)
    utilization         54.3%, cells and taps 9,196 um2, macros 5,623 um2

SLVT by unit: the clock tree 1,212 of 1,227 cells, u_solver 103 of 16,005
(0.6%), u_coef_writer 11 of 1,286 (0.9%), u_sequencer 10 of 749 (1.3%),
u_correlator and u_regs 3 each, g_capture 1, every other unit 0.

Area (G1)
---------

Cells, taps and macros take 14,819 um2, 54.3% of the core and 48 um2 under
the 54.5% bound; run r22 took 14,835 um2 and release 1.1 takes 14,795. Of
the 24 um2 that the grade adds over release 1.1, the upsizing (5.79 um2)
is offset by 9.84 um2 recovered off the critical cones at the tree, and
the rest is release 1.x's 127 isolating buffers (9.26 um2) and hold
buffers (3,812 against 3,644).

The own checks and the hand-off were not run on this database here; run
r27 runs them on the same flow from a clean checkout.
