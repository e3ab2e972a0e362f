r13: release 1.0, a whole make signoff from a clean checkout
============================================================

Run r13 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean
clone of commit d857414, into an empty build folder. It took 2 h 4 min of
wall time. Against run r11, the ECO starts incremental global routing before
its edits and checks for open nets (run r12 found the cause), the hand-off
models carry earliest-arrival arcs, and the pending list is empty.

Flow
----

.. code-block:: text

    1_synth 77 s
    2_floorplan 40 s
    3_place_global 234 s
    3_place 160 s
    4_cts 409 s
    5_route 2205 s
    5_eco_extract 31 s
    5_eco 1372 s
    6_final 282 s
    6_gds 14 s

The ECO gave the same result as the trial r12 on r11's routed database:

.. code-block:: text

    supply: 3 VDD M7 straps added over the tap SRAMs
    eco: 111 capture cells moved to their pins
    [INFO RSZ-0032] Inserted 277 hold buffers.
    routed nets: every signal net with more than one pin has wire
    detailed route violations 0

The 454 pin centres and layers of the final database equal run r10's.

Project checks on the final database
------------------------------------

.. code-block:: text

    check_floorplan: 6_final, 23 of 23 targets pass
    prove_shift_exception: PASS, 0 failures
    core_clk insertion   321.8 ps ... limit 350.0 ps  PASS
    core_clk skew        49.4 ps over 8292 sinks ... registers alone late 41.3 ... limit 80.0 ps  PASS
    tx_fclk insertion    400.8 ps ... limit 420.0 ps  PASS
    pattern lanes        worst 36.0 ps in yi ... limit 40.0 ps in a lane  PASS
    capture offsets      worst lane 13.4 ps in xi, all lanes 17.1 ps ... limit 20.0 ps in a lane, 60.0 ps over all  PASS
    slvt share           2.3%, 1454 of 64335 standard cells ... limit 35.0%  PASS
    utilization          54.2% ... limit 54.0 to 54.5%  PASS
    scan shift: PASS, 8 chains
    reset_xcheck: PASS, 19931 samples and 25 reads, no control point or reset state register unknown after reset

The reset simulation passed on the RTL, the synthesized and the final
netlist, and the scan shift checked each chain's order against the chain
list.

Hand-off
--------

.. code-block:: text

    liberty: monsoon_lbc_func_ss.lib cell monsoon_lbc, 454 pins as in the abstract, 876 arc sets
    liberty: monsoon_lbc_shift_ss.lib cell monsoon_lbc, 454 pins as in the abstract, 746 arc sets
    pins: 454 pins of the LEF match the GDS within 0.01 um by name, layer and shape, ...
    sdc: func monsoon_lbc_func.sdc read back on the netlist, check_setup clean, 40328 slacks within 0.5 ps (largest difference 0.000 ps)
    func   ss  coefficient         144     33.0 coef_tx_ready              19.6 coef_rx_ready          PASS
    shift  ss  scan                 32     23.5 scan_in[0]                 33.8 scan_out[1]            PASS
    compare: PASS, 42 rows within 40 ps
    handoff: PASS, 13 views in build/monsoon_lbc/handoff, each read back

The earliest-arrival arcs raise the arc sets of each func model from 650 to
876 and of each shift model from 264 to 746. The coefficient outputs' hold,
195.2 ps optimistic on r11 at SS, is now within 19.6 ps. The hand-off
report's excerpt is ``r13_handoff_report.txt``.

Sign-off
--------

.. code-block:: text

    PASS  slack        48 of 48 items passed, 256 s
    PASS  routing      6 of 6 items passed, 736 s
    PASS  lvs          7 of 7 items passed, 438 s
    PASS  parasitics   3 of 3 items passed, 252 s
    PASS  ir           2 of 2 items passed, 935 s
    PASS  drc          3 of 3 items passed, 946 s
    SIGNOFF PASS monsoon_lbc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone had no locked limits beside it, so the recorded run's lock check
was not applicable. With them copied beside the clone, two more runs of the
sign-off command followed on the same build:

.. code-block:: text

    signoff run ... --only lock
    PASS  lock         2 of 2 items passed, 0 s
    signoff run ... --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS monsoon_lbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - setup in func at SS
     - +47.2 ps
     - +48.4 ps
   * - hold in func at FF, TT, SS
     - +6.6, +16.4, +25.6 ps
     - +6.6, +16.4, +26.7 ps
   * - hold in shift at FF, TT, SS
     - +9.7, +16.4, +27.5 ps
     - +9.3, +16.4, +27.5 ps
   * - open nets
     - 2
     - 0
   * - IR drop VDD, VSS
     - 2.68%, 2.74%
     - 2.68%, 2.75%
   * - capture offset over all lanes
     - 16.9 ps
     - 17.1 ps
   * - model comparison rows passing
     - 36 of 42
     - 42 of 42
   * - wire length
     - 356,342 um
     - 356,362 um
