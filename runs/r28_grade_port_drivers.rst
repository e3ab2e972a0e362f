r28: closure pass, port drivers kept out of the recovery; SIGNOFF PASS, hand-off PASS
=====================================================================================

Run r28 is ``make grade-final THREADS=8`` from commit a59084d into
``build/monsoon_lbc_1100``, from the clock-tree stage on (synthesis,
floorplan and placement are run r22's, whose inputs did not change), then
``signoff run signoff/monsoon_lbc_1100.toml`` and ``make handoff
handoff-models`` with the grade's setup and SDC, side by side. It shared
the machine with run r27's ``--release`` runs. The other own checks and
``make measure`` were not run on this database.

What changed from run r26, and why
----------------------------------

Run r27's hand-off failed on the coef_rx_valid model after the recovery
had taken that output's buffer from BUFx4 to BUFx2. Every cell on a port's
net is now kept out of the recovery with the pattern output cones.

Stages
------

.. code-block:: text

    4_cts     612 s   578 cells kept out of the recovery, 550 changed, 209 given back
                      upsizing 5.79 um2, recovered 8.94 um2 (offset);
                      with release 1.x's buffers +6.11 um2 at the tree
                      3,327 hold buffers, 9,160 um2
    5_route  1055 s   2 slew misses at global route (4 buffers), 147 hold buffers, 9,172 um2
    5_eco     587 s   1 slew miss on extracted parasitics (1 buffer), 353 hold buffers,
                      358 cells added, 0 violations
    6_final   202 s   9,198 um2, 3,827 hold buffers in all

coef_rx_valid's buffer ``output9099`` is a BUFx4 again, as in run r22.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS monsoon_lbc_1100: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

    setup func SS        +21.7 ps  coef_rx_ready to u_coef_writer.g_channel[1].issued[6]
    hold func FF, TT, SS  +6.1, +15.0, +19.0 ps; FF: result_wdata[22] to g_result[2]'s wd_in[22]
    setup shift SS       +4.672 ns
    hold shift FF         +6.1 ps, the same path
    slew                 0 pins over; worst 277 ps at SS (320)
    IR drop              VDD 1.89%, VSS 2.39%, at g_tap[1]
    power                123.6 mW at TT
    routing              0 of 66,160 signal nets open
    cells                9,004.5 um2 as sign-off counts them

Hand-off
--------

.. code-block:: text

    handoff: PASS, 13 views in build/monsoon_lbc_1100/handoff, each read back
    liberty: func 1,142 arc sets, shift 756, at SS, TT and FF, 454 pins each
    sdc: func monsoon_lbc_func.sdc read back, 40,336 slacks within 0.5 ps
    compare: PASS, 42 rows within 6 ps optimistic and 10 ps pessimistic
             (+4.2 ps at core_rst_n, func SS, the most optimistic;
              -6.8 ps at hrdata[13], shift SS, the most pessimistic)

Area (G1)
---------

Utilization 54.3%: cells and taps 9,198 um2 and macros 5,623 um2,
14,821 um2 in all, 46 um2 under the 54.5% bound (from the flow's final
area report; ``make measure`` was not run).

What is left
------------

Release 1.2 is not declared: commit a59084d has not had its clean-checkout
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` with ``signoff run
--release`` on the grade, and its own checks other than the hand-off have
not been run on this database. ``runs/signoff.csv`` holds run r27's
figures of the grade (commit 0e32906's database), not these.
