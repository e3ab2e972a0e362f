r34: release 1.3 built and signed off
=====================================

Run r34 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean
clone of commit 7d343cd, into an empty build folder under ``/var/cache``,
with the locked limits beside the clone. It started at 10:40 and built both
grades to their GDS side by side by 11:30 (a CI run beside it at low
priority slowed the early stages):

.. code-block:: text

    stage         1,000 MHz   1,100 MHz
    1_synth          47 s        46 s
    3_place_global  125 s       128 s
    3_place         108 s       106 s
    4_cts           301 s       455 s
    5_route       1,266 s     1,307 s
    5_eco           799 s       807 s
    6_final         204 s       202 s

The 1,100 MHz grade
-------------------

Every own check on its final database passed (floorplan check 23 of 23,
shift proof, ``make measure`` 7 of 7, scan shift through all 8 chains in
list order, reset simulation on the RTL, the synthesized and the final
netlist), its hand-off wrote and read back 13 views with 42 of 42 model
rows within the bounds, and its sign-off ended

.. code-block:: text

    SIGNOFF PASS monsoon_lbc_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

    setup/func/SS  +29.8 ps      hold/func/FF  +9.1 ps     hold/shift/FF  +9.1 ps
    drop/VDD  1.8931 % (at most 3), 13.3 mV at g_tap[1].u_tap_ram.u_macro
    drop/VSS  2.3936 % (at most 3), 16.8 mV at g_tap[1].u_tap_ram.u_macro
    total     123.7 mW on the run test=workload,seed=1,rx_period_ns=1.818,hclk_period_ns=4.0
    crossings 12 of 12 items passed
    frozen    ports, pins, pin_order, outline: 0 changes
    core_clk insertion   318.8 ps, skew 51.6 ps (registers alone 44.2 ps)
    utilization          54.3%, cells and taps 9178 um2 and macros 5623 um2

The stitching change of commit 7d343cd put a last synchronizer stage ahead
of chain 0's third lockup latch, and the crossings check passed.

The 1,000 MHz grade
-------------------

Its own checks and hand-off passed in the first pass, with the clock
outlier step of the ECO stage (commit 49dc56b) moving the same two sinks as
on run r32's database:

.. code-block:: text

    eco: macro_clock_9 from clknet_leaf_38_clock_free_south_west_out to clknet_2_2_0_clock_free_south_west_out,
         321.3 ps at g_capture[2].g_buffer[0].u_capture_ram.u_macro/rclk against a target of 236.7
    eco: u_correlator.g_cluster\[2\].u_cluster.mark_next$_SDFF_PP0_/CLK from clknet_2_2_0_clock_free_south_west_out
         to clknet_leaf_38_clock_free_south_west_out, 15.2 um away
    core_clk insertion   322.6 ps at u_correlator.g_cluster[0].u_cluster.u_feeder.replay[41]$_DFFE_PP_/CLK  PASS
    core_clk skew        57.4 ps over 8295 sinks, registers alone late 45.3  PASS

Its sign-off failed on slews alone:

.. code-block:: text

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 37 pins over; worst _082959_/A1 0.3563 ns (at most 0.32)
          fail slew/func/FF: 41 pins over; worst _082959_/A1 0.3798 ns (at most 0.32)

This is the miss that the 1,100 MHz grade met in run r25, which its ECO
stage has repaired since run r26. Commit a36ec24 puts the same repair into
the 1,000 MHz ECO stage (``repair_design -slew_margin 10 -cap_margin 10
-match_cell_footprint`` on the extracted parasitics, before the hold
repair). The unfinished sign-off was stopped, the clone was pulled to
a36ec24, and make rebuilt the 1,000 MHz grade from its ECO stage on: the
stamps of every earlier stage, and all of the 1,100 MHz grade's, hash the
same content at both commits. The repair found 4 nets over the margin and
added 7 buffers:

.. code-block:: text

    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 258 hold buffers.
    eco: 269 cells added

The own checks, the hand-off and the sign-off of the 1,000 MHz grade then
ran as ``make signoff`` runs them, and ``signoff run --release`` ran for
both grades in the clone:

.. code-block:: text

    own checks status 0 (floorplan check 23 of 23, shift proof, make measure 7 of 7,
                         scan shift of all 8 chains in list order, reset simulation x3)
    core_clk insertion   320.7 ps, skew 57.3 ps (registers alone 45.2 ps)
    handoff: PASS, 13 views in build/monsoon_lbc/handoff, each read back
    compare: PASS, 42 rows within 6 ps optimistic and 10 ps pessimistic (+5.1 and -8.0 ps at worst)
    setup/func/SS  +60.3 ps      hold/func/FF  +9.1 ps     hold/shift/FF  +9.1 ps
    drop/VDD 2.68 %, drop/VSS 2.75 % at g_tap[0].u_tap_ram.u_macro; 116.2 mW at TT
    SIGNOFF PASS monsoon_lbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run --release, both grades side by side, 12:57 to 13:15:
    SIGNOFF PASS monsoon_lbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS monsoon_lbc_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``--release`` run's record check compared 16 figures with
``runs/signoff.csv``, which the two sign-offs had written with
``--record``.

Not run
-------

No uninterrupted clean-checkout ``make signoff`` of commit a36ec24 was
run. The 1,100 MHz grade's sign-off, own checks and hand-off ran at commit
7d343cd on the database that a36ec24 also builds. Device LVS, DRC beyond the
sampled windows and antenna rules are not available for the kit, as in
earlier releases.
