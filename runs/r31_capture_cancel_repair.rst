r31: capture cancel repair, function and first layouts
=======================================================

Run r31 is the development work on the capture cancel repair of release
1.3: the bench, coverage, mutants and jitter runs on the repaired RTL, and
two starts of both grades' flows into the working build folder. Neither
start was routed in detail. The layouts that release 1.3 declares are run
r32's.

Fault
-----

A calibration that ends by CAPTURE_TIMEOUT 1 or 0, or by ABORT, in its
first capture cycle flips the cancel toggle one core cycle after the
request toggle. Both cross to ``rx_fclk`` in ``u_capture_ctrl.u_toggle_sync``.
When both were taken on one edge, ``req_event`` set ``pending`` and
``cancel_last`` followed ``cancel_in``, so the cancel was consumed. The new
``cancel_edge`` test shows it on release 1.2's RTL:

.. code-block:: text

    BENCH FAIL at 38758.805 ns: CAPTURE_TIMEOUT 1, SETTLE 0, calibration 0, CAPTURE_BEAT 29:
      CANCEL_PENDING still 1 in a read 15 core cycles after irq rose (reads from cycle 14 on
      must see it clear), clear by cycle 535
    after the cancelled captures: capture buffer 0 of lane 0 beat 1 reads 0x2500fdcb, it held 0x250000c5

With ``+keep_going`` it failed 78 of 150 calibrations at 1,000 MHz and 79 of
150 at 1,100 MHz, and the buffer check on all four lanes.

Two mends
---------

The first mend took a request and a cancel on one edge as a request that
ends at once with status CANCELLED. It passed the test with the RTL
synchronizer, but with the jitter model (``tb/models/lbc_sync.sv``,
``+sync_jitter=50``) 18 of 150 calibrations still failed: a cancel taken
one edge ahead of its request found nothing pending and was dropped. The
same mend would also let a stale cancel, whose capture had completed as the
calibration ended, end the next calibration's request if both were taken on
one edge. Both flows had been started on the first mend; they were stopped
after global routing.

.. code-block:: text

    first mend, global route, SS   core_clk setup WNS   hold WNS   utilization after the tree
    1,000 MHz                      +11.6 ps             +13.9 ps   54.2%
    1,100 MHz                      +4.3 ps              +20.2 ps   54.3%

The second mend gives each cancel the request toggle's value of the
capture that it ends (``cap_cancel_tag``), and the capture logic matches
the two by it, in whichever order they are taken (specification, section
Release 1.3). The flows were started again on it and stopped at detailed
routing to free the cores for run r32, which builds the same commit from a
clean checkout.

A design review of the second mend found one more case (design review,
C4). A cancel taken two edges after its request, with the beat counter at
CAPTURE_BEAT on the edge between, writes one beat into index 0 after BUSY
fell. Jitter seeds 4, 7, 8, 11, 25, 29, 31, 38 and 54 of 200 failed the
test's buffer check for that reason alone. The interface specification now
states it, the test allows exactly that beat (sampled by the 6th
``rx_fclk`` edge after a cancelled calibration's end, the same beat on all
four lanes), and ``make crossing-test`` runs seed 4.

Function
--------

On commit 5ecacab:

.. code-block:: text

    PASS  bench        17 of 17 items passed      (1,000 MHz list)
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed        survivors 9, 96, 98, 100, 101
    PASS  bench        17 of 17 items passed      (1,100 MHz list)
    test=cancel_edge,seed=1,sync_jitter=50 PASS
    test=cancel_edge,seed=4,sync_jitter=50 PASS
    test=cancel_edge,seed=2,sync_jitter=50,period_ns=0.909,rx_period_ns=1.818,hclk_period_ns=4.0 PASS

The jitter runs of ``cancel_edge`` passed for seeds 1 to 60 at 1,000 MHz
and 1 to 20 at 1,100 MHz, and the test failed on release 1.2's RTL in all
four runs (seeds 1 and 2 at each clock set). Coverage and mutants were run
on the bench before the buffer check was narrowed to the allowed beat, and
the bench lists again after it. The stale-cancel case of the first mend is
not reached by any bench run. It was worked through cycle by cycle in the
review.
