r14: the coef_stall test on release 1.0's RTL and on the patched copy
=====================================================================

Run r14 built the testbench with Verilator, as ``tests/cases/crossing_run.sh``
does, once from release 1.0's ``rtl/`` and once from the copy with
``eco/coef_stall_rtl.patch`` applied, both with ``eco/coef_stall_tb.patch``
applied to ``tb/``. The expected values of the ``coef_stall`` test were
written from the interface specification before the RTL patch was read.

Release 1.0's RTL
-----------------

The test fails at its first case, and with ``+keep_going`` on 25 checks,
every one of them on COEF_STALL alone. OUTCOME and every planned timeout
cycle were already right on release 1.0.

.. code-block:: text

    BENCH FAIL at 81238.805 ns: transmit stall: OUTCOME 5 with COEF_STALL 0, expected 5 with 1, STATUS 0x0536 (...)
    also failed at 117390.805 ns: receive stall: OUTCOME 5 with COEF_STALL 0, expected 5 with 2, STATUS 0x0536 (...)
    also failed at 153326.805 ns: both channels stalled: OUTCOME 5 with COEF_STALL 0, expected 5 with 3, STATUS 0x0536 (...)
    also failed at 260806.805 ns: COEF_TIMEOUT 0, transmit stalled: OUTCOME 5 with COEF_STALL 0, expected 5 with 1, STATUS 0x0536 (...)
    also failed at 1050314.805 ns: STATUS reads at neighbouring offsets never went from the old pair to the new one
    BENCH FAIL: 25 failed checks in test coef_stall

Patched RTL
-----------

``+test=coef_stall`` passes with seeds 1, 2 and 3, and every run of the
release 1.0 bench list passes on the patched copy with the patched bench
(workload, registers, interrupts, resets seeds 1 to 3, errors, latency
seeds 1 and 2, fullscale, recovery and testmode).

.. list-table::
   :header-rows: 1

   * - Case
     - Expected OUTCOME, COEF_STALL
     - Release 1.0
     - Patched
   * - transmit stall, COEF_TIMEOUT 30
     - COEF_TIMEOUT, 01
     - 00
     - pass
   * - receive stall, COEF_TIMEOUT 23
     - COEF_TIMEOUT, 10
     - 00
     - pass
   * - both channels from the same cycle
     - COEF_TIMEOUT, 11
     - 00
     - pass
   * - COEF_TIMEOUT 0, one channel stalled
     - COEF_TIMEOUT, 01 or 10
     - 00
     - pass
   * - ABORT seen from 1 cycle before to 1 cycle after the timeout cycle
     - ABORTED, 00
     - pass
     - pass
   * - ABORT seen 2 cycles after it
     - COEF_TIMEOUT, 01
     - 00
     - pass
   * - receive reset seen from 1 cycle before to 1 cycle after it
     - RX_RESET, 00
     - pass
     - pass
   * - receive reset seen 2 cycles after it
     - COEF_TIMEOUT, 01
     - 00
     - pass
   * - refused START after a timeout
     - REFUSED, 00
     - pass
     - pass
   * - successful calibration after a timeout
     - OK, 00
     - pass
     - pass
   * - core reset in WRITE
     - NONE, 00
     - pass
     - pass
   * - ``hresetn`` alone after a timeout
     - kept
     - 00
     - pass
   * - STATUS reads swept over the change
     - old or new pair, once
     - fail
     - pass

The cases that already passed on release 1.0 check that the field stays 0,
which release 1.0 gives trivially. ABORT and receive reset land in the
planned cycles by a latency measured in a reference trial. The receive
reset is taken as seen in the last cycle with ``valid`` at 1, as for ABORT,
which the specification states only for ABORT. The test was not run with
the synchronizer jitter model or on a netlist, and the read sweep covers
only a change from 00 to a mask.
