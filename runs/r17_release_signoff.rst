r17: release 1.1 signed off by one make signoff from a clean checkout
=====================================================================

Run r17 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` on a clean clone of commit 1694078, into an empty build folder,
with the locked limits beside the clone. Commit 1694078 holds the same RTL,
patches, flow, constraints and configurations as 2fcdcae, the commit of
run r16. The two commits between them changed only the records and the
documents. The run started at 01:13:49 UTC, ended at 02:41:57 UTC and
exited 0. Then ``signoff run --release`` ran for both configurations in the
same clone.

r16 reached the same state in two invocations, because its first stopped
on a shell syntax error of the signoff recipe. r17 is the single run that
the release needs.

What the one invocation did
---------------------------

.. code-block:: text

    1_synth done in 43 s
    2_floorplan done in 17 s
    3_place_global done in 114 s
    3_place done in 114 s
    4_cts done in 287 s
    5_route done in 1003 s
    5_eco_extract done in 20 s
    5_eco done in 581 s
    6_final done in 151 s
    6_gds done in 9 s
    1_synth done in 37 s
    5_eco_taps done in 4 s
    5_eco_cone done in 2 s
    5_eco done in 593 s
    6_final done in 149 s
    6_gds done in 9 s

The first ten lines are release 1.0 (39 minutes). The last six are the
ECO: the patched copy's synthesis, the tap search, the cone, the ECO stage
and the finish stage (13 minutes). The make then ran the own checks on both
final databases, wrote the hand-off views and compared the models on
release 1.1's, and ran both sign-offs side by side.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS monsoon_lbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS monsoon_lbc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    compare: PASS, 42 rows within 6 ps optimistic and 10 ps pessimistic
    handoff: PASS, 13 views in build/monsoon_lbc_eco/handoff, each read back

With ``--release``, which also compares every recorded figure with
``runs/signoff.csv``:

.. code-block:: text

    SIGNOFF PASS monsoon_lbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS monsoon_lbc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``--record`` wrote ``runs/signoff.csv`` again with the same content as
r16's, so every recorded figure of both releases came out equal to r16's,
and release 1.0's equal to r13's.

Own checks
----------

On each final database (release 1.0, then release 1.1):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - floorplan and scan target check
     - 23 of 23 pass
     - 23 of 23 pass
   * - scan flops, chains
     - 8,854; 8 chains of 1,106 to 1,107
     - 8,856; 8 chains of 1,107
   * - shift proof
     - PASS, 0 failures
     - PASS, 0 failures
   * - ``make measure``
     - 7 of 7 met
     - 7 of 7 met
   * - scan shift, every chain with its order
     - 8 chains pass
     - 8 chains pass
   * - reset simulation on RTL, synthesized and final netlist
     - 3 of 3 pass
     - 3 of 3 pass (patched RTL, reference netlist, ECO netlist)

ECO stage
---------

.. code-block:: text

    eco: 108 cone cells and 2 flops added
    eco: u_sequencer.stall_mask[0]$_DFFE_PP_ into chain 4 ahead of u_regs.coef_timeout[12]$_SDFFE_PP1P_
    eco: u_sequencer.stall_mask[1]$_DFFE_PP_ into chain 0 ahead of u_solver.post_result[8]$_DFF_P_
    eco: 3 hold buffers
    nets rerouted 180
    detailed route violations 0

.. list-table::
   :header-rows: 1

   * - Frozen figure or goal
     - r17
     - Goal
   * - cells added
     - 113 (108 cone, 2 flops, 3 hold buffers)
     - at most 122
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0
   * - nets rerouted
     - 200 (180 stripped by the stage, 20 neighbours)
     - at most 237
   * - ports, pins, pin order, outline, placement, clock tree
     - 0 changes, the two mask flops excepted
     -

Timing before and after
-----------------------

Worst slack in ps from the sign-off command, release 1.0 then release 1.1,
both from r17.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - func setup
     - 48.4 / 48.4
     - 186.0 / 186.4
     - 261.1 / 261.1
   * - func hold
     - 26.7 / 26.7
     - 16.4 / 16.4
     - 6.6 / 6.6
   * - func output setup
     - 131.3 / 131.3
     - 182.1 / 182.1
     - 190.8 / 190.8
   * - func output hold
     - 89.2 / 89.2
     - 62.0 / 61.6
     - 44.5 / 44.5
   * - shift setup
     - 4,716.8 / 4,716.8
     - 4,785.3 / 4,785.3
     - 4,826.2 / 4,826.2
   * - shift hold
     - 27.5 / 27.5
     - 16.4 / 16.4
     - 9.3 / 9.3
   * - shift output hold
     - 84.2 / 82.6
     - 55.0 / 54.1
     - 38.6 / 37.9

Recovery and removal are unchanged in both modes, and every worst path has
the same start and end in both releases.

Scan and clock before and after
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - chains
     - 0 and 4 of 1,106 flops, 6 of 1,107
     - 8 of 1,107 flops
   * - chains that invert
     - 1, 2, 3, 5, 6, 7
     - all 8
   * - lockup latches
     - 3 (chain 0)
     - 3 (chain 0)
   * - core_clk insertion at SS
     - 321.8 ps
     - 321.8 ps
   * - core_clk skew, registers alone
     - 49.4 ps, 41.3 ps
     - 49.4 ps, 41.7 ps
   * - tx_fclk insertion
     - 400.8 ps
     - 400.8 ps
   * - core_clk port skew at SS
     - 14.0 ps
     - 14.0 ps
   * - hclk mean arrival at its 90 port registers, SS
     - 132.4 ps
     - 134.3 ps
   * - hclk port skew at SS
     - 7.2 ps
     - 7.5 ps
   * - worst clock slew at TT (``u_ahb_slave.hrdata[7]``)
     - 53.0 ps
     - 53.8 ps (limit 60 ps)
   * - signal nets open
     - 0 of 65,525
     - 0 of 65,638

Why hclk moved
--------------

The ECO changes no ``hclk`` tree cell, yet ``hclk`` arrives about 2 ps
later. r16 left the cause open. In r17 it was traced on both final
databases, with sign-off's SS parasitics of each:

* ``scripts/clock_arrival_trace.tcl`` lists the SS arrival at every pin of
  the ``hclk`` tree. The port and its buffer's input do not move. The first
  pin that moves is the test clock mux input ``u_h_mux.u_select/A1``, which
  is 0.98 ps later. Then ``clkbuf_0_h_clk/A`` is 1.34 ps later and the leaf
  buffers 1.90 to 2.04 ps. The 99 sinks are 1.75 to 2.42 ps later, 2.01 ps
  on average; these figures include the constraints' derates.
* The wiring of all 16 ``hclk`` tree nets is the same in both final DEFs.
* ``scripts/spef_coupling.py`` compares ``net14703``, the net from the
  ``hclk`` port buffer to the mux. Its capacitance rises from 6.476 to
  7.044 fF. It gains coupling to nets that the ECO rerouted:

  * ``_000111_``, 0.465 fF (``u_regs.coef_timeout[7]``, read by the cone);
  * ``net14793``, 0.125 fF (the scan enable branch that now reaches the
    mask flops);
  * ``eco_coef_stall_net_89``, 0.103 fF (a cone net);
  * ``_000603_``, 0.068 fF (``u_sequencer.writer_timeout_seen``, read by
    the cone);
  * ``_000112_``, 0.017 fF (``u_regs.coef_timeout[8]``, also the new scan
    link to ``stall_mask[0]``).

  It loses 0.033 fF to ``_000106_``.
* The mux output net ``h_clk`` is unchanged, at 0.134 fF.

So the cause is crosstalk capacitance: rerouted ECO nets now run beside
the wire from the ``hclk`` port buffer to the test clock mux. The slower
edge at the mux then grows through the tree's slews. Every ``hclk`` figure
stays within its limit, and the hand-off views, written from release 1.1's
database, include the shift.

Hand-off
--------

The views were written from the ECO's final database into
``build/monsoon_lbc_eco/handoff/``. Its report is the same as r16's, and
``runs/r16_handoff_report.txt`` is an excerpt of it. The model comparison
passed 42 of 42 rows, as in r16. The worst optimistic row is +5.0 ps
(``rx_rst_n`` setup, func at SS), and the worst pessimistic row is -7.2 ps
(``hrdata[24]``, shift at SS).

Not run or not covered
----------------------

The bad-input checks are not part of ``make signoff`` and were not rerun
in r17. CI runs those that it holds. The model comparison's bad case was
last run on release 1.0's database. DRC is judged on sampled windows, as in
release 1.0. The power and drop figures rest on typical-only SRAM views and
are estimates.

Both final DEFs, comments aside, are identical to r16's, so the flow and
the ECO stage repeated exactly at 8 threads.
