r27: clean-checkout make signoff of commit 0e32906; the grade's hand-off fails
===============================================================================

Run r27 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` on a clean clone of commit 0e32906, into an empty build folder
under ``/var/cache``, with the locked limits beside the clone, followed in
the same clone by ``signoff run --release`` on the three final databases
(releases 1.0 and 1.1 side by side, then the grade). It started at 16:57
and ``make signoff`` ended at 18:56 with exit status 2. Run r26's sign-off
and a CI preview shared the machine with it for a while.

Flows
-----

Release 1.0's and the grade's flows ran side by side (``make -j2``), the
ECO after release 1.0. Global routing took 1,469 and 1,441 s with the other
runs beside it. The grade's final database is byte for byte run r26's.

Own checks
----------

On each of the three final databases: the floorplan check (23 of 23
targets), the shift-cut proof (0 failures), ``make measure`` (7 of 7
targets), scan shift through all 8 chains in list order, and the reset
simulation on the RTL, the synthesized and the final netlists all passed.
The grade's figures are run r26's (core_clk insertion 327.0 ps, skew
64.8 ps, utilization 54.3%).

Hand-off
--------

Release 1.1's views were written and read back (13 views) and its model
comparison passed (42 rows). The grade's failed in all four Liberty
sessions at the same check of the hand-off script:

.. code-block:: text

    func_ss  earliest rise at coef_rx_valid from core_clk, 646.1 ps, lies after the latest, 631.6
    func_tt  earliest 463.1 ps, latest 459.4
    func_ff  earliest 468.6 ps, latest 415.5
    shift_ss the same as func_ss

The model's load index had halved (1.44 to 92.16 fF against run r22's
2.88 to 184.32), and the failing point is at 46.08 fF. The sizing
recovery of commit d2ad483 had taken coef_rx_valid's output buffer
``output9099`` from BUFx4 to BUFx2, whose limit is 23 fF, and the failing
point lies beyond that limit. That the writer's arc and the script's
measured arrival part only there is inferred from these figures, not
traced. Run r22's final database has the BUFx4, and its hand-off passed. No other view of the grade was written.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS monsoon_lbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS monsoon_lbc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS monsoon_lbc_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``--record`` runs rewrote ``runs/signoff.csv``: the rows of releases
1.0 and 1.1 did not change, and the grade's rows took run r26's figures
(setup +21.1 ps, hold +6.4 ps, 123.6 mW, cell area 9,003.1 um2 as sign-off
counts it).

``signoff run --release`` in the same clone, which applies the release bars
and compares every recorded figure with ``runs/signoff.csv``:

.. code-block:: text

    SIGNOFF PASS monsoon_lbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS monsoon_lbc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS monsoon_lbc_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

So releases 1.0 and 1.1 still rebuild to their recorded figures, and the
grade's sign-off passes the release bars; only its hand-off stands
between this run and the release.

What it leaves
--------------

Release 1.2 is not declared: ``make signoff`` failed on the grade's
hand-off. The next commit keeps every cell on a port's net out of the
recovery, so that the grade's port drivers stay as the setup repairs leave
them.
