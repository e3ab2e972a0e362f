r18: each clock's period as a testbench option, and the speed grade's clocks
===========================================================================

Until commit 576a65d the testbench derived rx_fclk and hclk from
``+period_ns`` as twice and four times the core period. A workload for the
1,100 MHz grade at 909 ps would therefore run hclk at 3,636 ps, faster than
the 4,000 ps that the grade signs off, and the sign-off power check runs no
clock faster than its SDC period. Commit 576a65d adds ``+rx_period_ns`` and
``+hclk_period_ns`` with the old derivation as their defaults, and removes
the testbench's assumptions that hclk and rx_fclk are whole multiples of the
core period. Run r18 shows that release 1.x's runs are unchanged and runs
release 1.1's twelve runs at the grade's clocks. No flow stage was run.

What assumed a whole ratio
--------------------------

.. list-table::
   :header-rows: 1

   * - Place
     - Assumption
     - Change
   * - clock generators
     - each half period is ``period / 2``, so 909 ps ran as 910 ps
     - the high phase is rounded to a whole ps and the low phase takes the
       rest
   * - ``wait_grid``
     - 128 hclk edges are 256 receive beats
     - the grid repeats every 256 rx_fclk beats in core cycles, and hclk is
       steered onto it by lengthening one low phase by less than a period
   * - AHB drive time
     - ``0.25 * period``
     - ``h_period / 16``, the same at the default ratio
   * - capture drive time
     - 0.25 to 1.0 of half an rx_fclk period
     - 250 to 1,000 ps after the edge, as at the pins
   * - ``hresetn`` length, six places
     - 16 hclk cycles are 64 ns
     - the whole number of hclk cycles that covers 64 ns
   * - capture time-out report
     - 48 core cycles for the error to reach ``irq`` and be polled
     - 12 hclk cycles in core cycles (48 at the default ratio, 53 at the
       grade's)
   * - core reset swept under an AHB read
     - 44 core cycles from an hclk edge, 4 core cycles per hclk
     - 11 hclk cycles from a grid edge
   * - reset sweep ends, REFUSED allowance, core reset under a read
     - 24 core cycles, 16 ns, 2 core cycles
     - 6, 4 and 1/2 hclk periods
   * - core reset release in the capture sweeps
     - an hclk edge fixes the phase of tx_fclk
     - release on a grid edge at the grid's core_clk parity
   * - coefficient stall landings (``eco/coef_stall_tb.patch``)
     - hclk edges exactly 4 core cycles apart
     - edges planned on the grid, every 4 core cycles at the default ratio
       and every 2 (one rx_fclk cycle) at the grade's

The ALIGN deadline, the 6-cycle wait state minimum, the interrupt latency
and the watchdogs were read and left as they are: they count from events or
are stated in hclk cycles or ns. The testbench's limits on the periods are
given in the specification, section Clock periods. The patch of the ECO's
testbench no longer applied, because one of its hunks sits in ``run_hclk``,
and it was written anew. ``make eco-synth`` then resynthesized release
1.1's equivalence reference, whose stamp includes the patches, and the
netlist came out identical (md5 97ccedeb...).

Release 1.x runs unchanged
--------------------------

Both bench lists ran at the default ratio on commit 576a65d, and every log
was compared with a log of the same run made before the change.

.. code-block:: text

    PASS  bench        17 of 17 items passed, 42 s     (monsoon_lbc)
    figures: bench_calibration_cycles=35672
    PASS  bench        17 of 17 items passed, 44 s     (monsoon_lbc_eco)
    figures: bench_calibration_cycles=35672

All 24 logs are identical apart from Verilator's two lines of wall time,
speed and memory. ``make crossing-test`` passed its five runs and ``make
crossing-test-bad`` still failed the copy with two-stage toggles on 59
checks with the jitter and on none without it.

The grade's clocks
------------------

``signoff run signoff/monsoon_lbc_1100.toml --only lock,design,bench`` ran
release 1.1's twelve runs on release 1.1's RTL copy with ``+rx_period_ns=1.818
+hclk_period_ns=4.0``, and the command added ``+period_ns=0.909``.

.. code-block:: text

    pass run/test=workload,seed=1,rx_period_ns=1.818,hclk_period_ns=4.0: BENCH PASS
    ...
    pass run/test=coef_stall,seed=1,rx_period_ns=1.818,hclk_period_ns=4.0: BENCH PASS
    pass clock/core_clk: period_ns is 0.909; the runs applied 0.909 ns
    pass clock/rx_fclk: period_ns is 1.818; the runs applied 1.818 ns
    pass clock/hclk: period_ns is 4.0; the runs applied 4.0, 4.001 ns
    figures: bench_calibration_cycles=35634

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.x clocks
     - Grade's clocks
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - calibration (core cycles, goal 42,000)
     - 35,672
     - 35,634
   * - capture windows start after START
     - 221 beats
     - 87 beats
   * - calibration time
     - 35.7 us
     - 32.4 us
   * - lines and branches covered
     - 99.0%, 98.6% (r17)
     - 98.9%, 98.6%
   * - mutants caught, all and control
     - 96.7%, 80.0% (r17)
     - 96.7%, 80.0%

The plan expected about 38,000 cycles, because each hclk handshake takes
about 4.4 core cycles. The phase handshakes overlap the correlations,
however, and the first capture waited 268 core cycles less for
CAPTURE_BEAT, because the receive beat counter stood at another count when
START came. The rest of the calibration took about 230 cycles more. The
runs whose experiments are steered read hclk at up to 4.001 ns on average,
and the workload at 4.000 ns.

Coverage and mutants of the grade's configuration ran once (``--only
coverage,mutants``, 3 minutes) and left the same five survivors as release
1.x, 9, 96, 98, 100 and 101. ``make crossing-test``'s five runs, with the
synchronizer jitter, also passed at the grade's clocks on release 1.0's
RTL, whose crossings release 1.1 keeps.

The grade's constraints
-----------------------

``constraints/monsoon_lbc_1100_func.sdc`` and, for comparison, release
1.x's functional constraints were read by OpenSTA with release 1.1's final
database and SPEF at SS, and ``check_setup -verbose`` ran on each. Neither
file raised a warning while it was read, and the clocks came out at 909, 1,818 (tx_fclk,
tx_fclk_out and rx_fclk) and 4,000 ps. Both files leave the same one output
without a delay, the ``tx_fclk`` port, which carries the forwarded clock and
which sign-off treats as a clock. No slack was reported, because the grade
has no netlist of its own.

.. code-block:: text

    Warning: There is 1 output port missing set_output_delay.
      tx_fclk
    Warning: There is 1 unconstrained endpoint.
      tx_fclk

Bad inputs and what stays open
------------------------------

Each changed check was seen to fail once on a scratch copy, which was then
discarded:

* a capture time-out bound 70 cycles too tight fails ("capture timeout
  reported 1528 core cycles after START"),
* the old grid of 128 hclk edges fails both latency seeds at the grade's
  clocks ("CAPTURE_BEAT raised by 37 moved the capture window by 105
  beats"),
* stall landings that ignore the rx_fclk parity fail ("receive reset seen 2
  cycles after the timeout cycle"), and
* a REFUSED allowance of 0 fails ``resets``, so the allowance is used at the
  grade's clocks.

The capture time-out check is loose at any ratio: ``irq`` is seen 1,492 to
1,496 cycles after the end of the START data phase against a bound of
1,548 (1,553 at the grade's clocks), so a bound with no slack would still
pass. It was not tightened in this run. The grade's twelve runs were not
run with the synchronizer jitter model or on a netlist, and the grade has
no netlist yet.
