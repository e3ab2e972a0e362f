r29: clean-checkout make signoff of commit 214478f; release 1.2 declared
========================================================================

Run r29 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` on a clean clone of commit 214478f, into an empty build folder
under ``/var/cache``, with the locked limits beside the clone, followed in
the same clone by ``signoff run --release`` on the three final databases
(releases 1.0 and 1.1 side by side, then the grade). Commit 214478f has
commit a59084d's flow; the commits after a59084d changed only records and
documents. ``make signoff`` started at 20:51 and ended at 23:01 with exit
status 0.

Flows
-----

Release 1.0's and the grade's flows ran side by side (``make -j2``), the
ECO after release 1.0.

.. code-block:: text

    stage        release 1.0   grade    release 1.1 (ECO)
    1_synth         46 s        44 s         50 s
    2_floorplan     23 s        22 s
    3_place_global 134 s       132 s
    3_place        101 s       106 s
    4_cts          290 s       441 s
    5_route      1,188 s     1,170 s
    5_eco          659 s       646 s        723 s
    6_final        162 s       177 s        198 s

(The two columns of the side-by-side stages are matched by their order in
the log, which does not name the configuration; the ECO's rows are the
last.) The grade's final DEF, netlist and clock-tree database are byte for
byte run r28's, and its SPEF differs from run r28's only in its date line.

Own checks
----------

On each of the three final databases: the floorplan check (23 of 23
targets), the shift-cut proof (0 failures), ``make measure`` (7 of 7
targets), scan shift through all 8 chains in list order, and the reset
simulation on the RTL, the synthesized and the final netlists all passed.
Releases 1.0's and 1.1's figures are run r17's. The grade's:

.. code-block:: text

    core_clk insertion   326.7 ps at g_capture[2].g_buffer[0].u_capture_ram.u_macro/rclk, limit 350.0 ps
    core_clk skew        64.7 ps over 8294 sinks, registers alone 52.4, limit 80.0 ps
    tx_fclk insertion    389.9 ps, at the tx_fclk port 368.2 rising and 389.9 falling, limit 420.0 ps
    pattern lanes        worst 37.5 ps in yq (xi 26.7, xq 29.9, yi 36.2), limit 40.0 ps in a lane
    capture offsets      worst lane 11.8 ps in xq, all lanes 16.2 ps, limit 20.0 ps in a lane, 60.0 ps over all
    slvt share           2.5%, 1607 of 64970 standard cells, limit 35.0%
    utilization          54.3%, cells and taps 9198 um2 and macros 5623 um2 over a core of 27279 um2,
                         limit 54.0 to 54.5%
    scan chains          8 chains of 1107 flops, 3 lockup latches, all 8 shift in list order

Utilization 54.3% is 14,821 um2, 46 um2 under the 54.5% bound.

Hand-off
--------

Both hand-offs wrote and read back 13 views, and both model comparisons
passed. The grade's:

.. code-block:: text

    handoff: PASS, 13 views in build/monsoon_lbc_1100/handoff, each read back
    liberty: func 1,142 arc sets, shift 756, at SS, TT and FF, 454 pins each
    sdc: func monsoon_lbc_func.sdc read back on the netlist, 40,336 slacks within 0.5 ps
    compare: PASS, 42 rows within 6 ps optimistic and 10 ps pessimistic
             (+4.2 ps at core_rst_n, func SS, the most optimistic;
              -6.8 ps at hrdata[13], shift SS hold, the most pessimistic)

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS monsoon_lbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS monsoon_lbc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS monsoon_lbc_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade's sign-off, from its report:

.. code-block:: text

    setup func SS         +21.7 ps  coef_rx_ready to u_coef_writer.g_channel[1].issued[6]
    hold func FF          +6.1 ps   result_wdata[22] to g_result[2]'s wd_in[22]
    IR drop               VDD 1.89% (13.3 mV), VSS 2.39% (16.8 mV), at g_tap[1], at most 3%
    power                 123.6 mW at TT on the workload at 909, 1,818 and 4,000 ps
    routing               0 of 66,160 signal nets open, 0 violations, 0 shorts
    cells                 9,004.5 um2 as sign-off counts them

The ``--record`` runs rewrote ``runs/signoff.csv``: the rows of releases
1.0 and 1.1 did not change, and the grade's rows took this database's
figures (setup 0.021664 ns, hold 0.006088 ns, cell area 9,004.55 um2,
wire length 361,880 um); the others are as before.

``signoff run --release`` in the same clone, which applies the release bars
and compares every recorded figure with ``runs/signoff.csv`` (releases 1.0
and 1.1 side by side from 23:01 to 23:19, then the grade until 23:36):

.. code-block:: text

    SIGNOFF PASS monsoon_lbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS monsoon_lbc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS monsoon_lbc_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's record check compared its 16 recorded figures and passed. So
releases 1.0 and 1.1 still rebuild to their recorded figures, the grade
passes the release bars, and release 1.2 is declared at commit 214478f.

Hold census of the declared database
------------------------------------

Run r24's census left open how many of the hold buffers on the core_clk
to tx_fclk crossing only answer the flow's two-corner error. With
``CENSUS_REPAIR=1``, ``make grade-hold-census`` now repairs hold again, as
the flow does (10 ps margin, scan_en free, the flow's cell list), after
removing the hold buffers, once with the fast corner alone and once with
both corners loaded, and counts the new buffers. The script ran on this
run's clock-tree database, started directly with ``openroad`` and the
settings that the make target passes, at four threads each, after the
``--release`` runs:

.. code-block:: text

    hold buffers in the clock-tree database: 3,327 in 1,832 chains
      1,399 to a scan SI pin, 1,376 to a logic gate input, 374 to a pattern-lane D pin,
      160 to an SRAM input pin, 18 to another D pin
      chains of 6 to 9 buffers: 127 chains, 858 buffers

    repair again from the same state   fast corner alone   both corners
    endpoints within the 10 ps margin         1,611            1,649
    buffers inserted                          2,229            3,326
      to a scan SI pin                        1,301            1,404
      to a logic gate input                     738            1,377
      to a pattern-lane D pin                    19              371
      to an SRAM input pin                      155              155
      to another D pin                           16               19
      chains of 6 to 9 buffers                    0    126 (842 buffers)
    endpoints failing hold at FF after it         0                0

What this shows:

* The repair with both corners loaded gives back the flow's own count
  (3,326 against 3,327), so the census repeats the flow's repair.
* With the fast corner alone, as sign-off reads hold, the same repair
  needs 2,229 buffers, 1,097 fewer (80 um2 if they are BUFx2, 0.0729 um2
  each, as all of the flow's are; the census does not list their cells). Of
  these, 352 are at the pattern lanes' D pins, where the two-corner error
  puts the misses, and the chains of 6 to 9 buffers disappear. The rest
  of the difference is not split here: the repair with the fast corner
  alone does not see setup at SS, so some of its buffers may break setup
  that the repair with both corners keeps. That was not checked.
* Both repairs judge their buffers on placement parasitics before
  legalization and routing; nothing from them was routed or signed off.

A first version of this measurement left out the flow's cell list, and its
repairs took HB4xp67 delay cells, which the flow bars (``*xp*``, and the
RVT flavour). From a database written just before the flow's hold repair
(a scratch clone, clock-tree stage only, run at 6 threads, whose placement
figures matched this run's), a session with both corners and
without the list inserted 1,603 HB4xp67 RVT cells, and the same session
with the list 3,325 BUFx2 LVT. The 1,603 do not compare with the flow's
count and are not used above; they show only that those delay cells would
take about half as many cells.

So hold is repaired in the specified order, first by clock arrival and
then by delay cells, but about 350 of the delay cells by the pattern
lanes' count, and possibly up to 1,097, answer misses that the flow reads with both corners loaded and
sign-off does not see. This is listed as open for the grade.

What it leaves
--------------

Release 1.2 is declared at commit 214478f by this run. Open for the grade:
the hold repair's delay cells that answer only the two-corner error
(above), with the clock-arrival shortfall of run r24's census (the SRAM
clock pins 2 to 76 ps after their 35 ps lead). A repair of hold that reads
the fast corner alone and keeps setup at SS would change the grade's
database and needs a new clean-checkout build to declare. The known
weaknesses of the earlier records stand.
