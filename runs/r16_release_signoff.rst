r16: release 1.0 and the coefficient stall ECO from a clean checkout
====================================================================

Run r16 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean
clone of commit 4cba2b4, into an empty build folder, with the locked limits
beside the clone. The first invocation built release 1.0 to its GDS, then
the ECO's reference netlist, taps, cone, stage, final views and GDS, and
stopped on a shell syntax error of the signoff recipe before any check ran.
After the fix (commit 2fcdcae, which changes only that recipe) the clone
was updated and ``make signoff`` ran again. It rebuilt nothing, since no
stage's inputs had changed, and ran every check on both final databases.
Then ``signoff run --release`` ran for both configurations in the same
clone.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS monsoon_lbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS monsoon_lbc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    compare: PASS, 42 rows within 6 ps optimistic and 10 ps pessimistic

With ``--release``, which also compares every recorded figure with
``runs/signoff.csv``:

.. code-block:: text

    SIGNOFF PASS monsoon_lbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS monsoon_lbc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's recorded figures came out equal to run r13's, so ``make``
still rebuilds release 1.0 with its figures. On both final databases the
floorplan and scan check passed 23 of 23 targets, the shift proof passed,
the 7 measured targets were met, the scan shift passed through all 8 chains
with their order, and the reset simulation passed on the RTL, the
synthesized netlist and the final netlist (release 1.1: the patched RTL,
its reference netlist and the ECO's final netlist). ``make handoff`` and
its model comparison ran on the ECO's final database.

ECO stage
---------

.. code-block:: text

    eco: 108 cone cells and 2 flops added
    eco: u_sequencer.stall_mask[0]$_DFFE_PP_ into chain 4 ahead of u_regs.coef_timeout[12]$_SDFFE_PP1P_
    eco: u_sequencer.stall_mask[1]$_DFFE_PP_ into chain 0 ahead of u_solver.post_result[8]$_DFF_P_
    eco: 3 hold buffers
    eco: 2332 fill cells removed around the new cells
    detailed route violations 0

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - r16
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

Worst slack in ps from the sign-off command, release 1.0 then release 1.1.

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

Recovery and removal are unchanged in both modes. Every worst path has the
same start and end as in release 1.0. The mean ``hclk`` arrival at its port
registers moved by 1.9 ps, although no ``hclk`` tree cell changed. Detailed
routing rerouted 20 nets beyond those that the stage stripped, and an
``hclk`` tree net among them is the likely cause. That was not traced in
r16; run r17's record traces it to coupling from rerouted ECO nets, with
every ``hclk`` tree wire unchanged.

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
   * - core_clk sinks in the measurement
     - 8,293
     - 8,295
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
   * - hclk mean arrival at its port registers, SS
     - 132.4 ps
     - 134.3 ps
   * - IR drop VDD, VSS
     - 2.68%, 2.75%
     - 2.68%, 2.75%
   * - signal nets open
     - 0 of 65,525
     - 0 of 65,638
   * - utilization, SLVT share
     - 54.2%, 2.3%
     - 54.2%, 2.3%

Hand-off
--------

The views were written from the ECO's final database into
``build/monsoon_lbc_eco/handoff/``. The model comparison passed 42 of 42
rows, the worst optimistic difference being +5.0 ps (``rx_rst_n`` setup,
func at SS) and the worst pessimistic -7.2 ps (``hrdata[24]``, shift at
SS). ``runs/r16_handoff_report.txt`` is an excerpt of its report.

Not run or not covered
----------------------

The bad-input checks were not rerun in r16; CI runs those that it holds,
and the model comparison's bad case was last run on release 1.0's database.
DRC is judged on sampled windows, as in release 1.0. The power and drop
figures rest on typical-only SRAM views and are estimates.
