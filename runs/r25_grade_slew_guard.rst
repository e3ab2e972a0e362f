r25: closure pass, sizing offset with a slew guard; SIGNOFF FAIL on slews
========================================================================

Run r25 is ``make grade-final THREADS=8`` into ``build/monsoon_lbc_1100``
from the clock-tree stage on, with the flow of commit d2ad483 less that
commit's split of the area report (the split was added after the run; the
same stage with it rebuilt a byte-identical clock-tree database, so its
figures are quoted below). Then ``signoff run
signoff/monsoon_lbc_1100.toml`` and ``make measure`` with the grade's
setup. Synthesis, floorplan and placement are run r22's.

What changed from run r24, and why
----------------------------------

In run r24 the recovery downsized drivers of long nets on placement
parasitics, global routing found 101 slew misses, and their repair gave
back more area than the recovery had saved. Here a cell that the recovery
changed gets its former cell back where its output slew at SS exceeds 60%
of the libraries' 320 ps limit, before the Vt-only repair.

Stages
------

.. code-block:: text

    4_cts     445 s   582 cells changed by the recovery, 210 of them given back
                      after the tree                8,911.22 um2
                      after the setup repairs       8,926.27 um2
                        upsizing and Vt swaps         +5.79
                        buffers                       +9.26
                      after the recovery and the Vt-only repair
                                                    8,916.43 um2
                        recovered by downsizing       -9.84
                      after hold repair             9,159 um2 (3,327 hold buffers)
    5_route   991 s   2 slew misses at global route (4 buffers), 147 hold buffers
    5_eco     633 s   338 hold buffers, 342 cells added, 0 violations
    6_final   166 s   9,196 um2

The upsizing (5.79 um2) is offset by the area recovered off the critical
cones (9.84 um2). The 127 buffers of release 1.x's repair, which isolate
the pattern flops' scan loads, are not upsizing, and with them the setup
repairs still add 5.21 um2 at the tree. The final database holds
9,196 um2 of cells and taps against run r22's 9,212 and 3,812 hold buffers
against 3,913.

Sign-off
--------

.. code-block:: text

    SIGNOFF FAIL monsoon_lbc_1100 (not signed off): 29 passed; failed: electrical;
    not applicable: antenna, rebuilt, levels, faults

    slew func SS        40 pins over; worst _082391_/A1 347.2 ps (at most 320)
    slew func FF        49 pins over; worst _082391_/A1 370.1 ps
    setup func SS       +21.1 ps  u_sequencer.timer[1] to u_coef_writer.g_channel[0].sent[6]
    hold func FF         +6.4 ps  result_wdata[22] to g_result[2]'s wd_in[22]
    hold shift FF        +6.4 ps  the same path
    IR drop             VDD 1.89%, VSS 2.39%, at g_tap[1]
    power               123.6 mW at TT
    routing             0 of 66,144 signal nets open, 0 violations

The pins over the limit are the loads of net15348, which one BUFx10
(``place15351``) drives into 99 AO21x1 gates over 25 um. Run r22's final
database has the same net, driver and loads and passed, so this net sits
near the limit in every pass; the flow checks slews only on global-route
parasitics, which read it under the limit here.

``make measure``, 7 of 7 met: core_clk insertion 327.0 ps, skew 64.8 ps
(registers alone 52.0 ps), tx_fclk insertion 390.1 ps, pattern lanes
37.5 ps in YQ, capture offsets 11.9 ps in XQ and 16.3 ps over all, SLVT
2.5% (1,607 of 64,954 cells), utilization 54.3% (cells and taps
9,196 um2).

What is left
------------

The next pass (commit 0e32906) repairs slews on the extracted parasitics
in the ECO stage, with a 10% margin, before the hold repair.
