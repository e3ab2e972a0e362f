r15: first pass of the coefficient stall ECO
============================================

Run r15 rebuilt release 1.0 with ``make final THREADS=8`` in a fresh build
folder and ran the ECO on its final database (``make eco-final``, 8
threads) from the working tree that became commit 07811e8, which added only
a limit of 2 hold buffers a pin to it, then ``signoff run
signoff/monsoon_lbc_eco.toml`` on the result and the project's own checks on
its final database.

Design before the run
---------------------

A mask taken in the writer's timeout cycle needs four flops: two for the
new mask and two to keep the old one visible for the one cycle before
OUTCOME changes. Release 1.0's chains hold 8,854 flops against 8 x 1,107 =
8,856, so only two flops fit without a chain growing past 1,107. The mask
is therefore loaded one cycle later, with ``writer_timeout_seen``, from a
comparison of each channel's stall count, which there has moved on by one.
That comparison is new logic, and it maps to 108 cells with a ripple
compare against 191 with a subtraction.

Tap search
----------

The only net that the cone reads from the released logic is the select of
a register read answer. On release 1.0's final netlist:

.. code-block:: text

    eco_taps: register_read _047739_ true level 10
    eco_taps: register_read _047787_ inverted level 11

With uniform random register values a search for the channels' own expiry
nets matched a comparison off by one, because a random 16-bit count almost
never meets COEF_TIMEOUT's edge. Register buses that a tap reads now take
values near a common base in each vector, and that false match is gone.

Stage
-----

Two attempts stopped before routing. The first stopped on a chain member
without a synthesis suffix (``_111215_``), which the register lookup did not
know. The second stopped on a scan link with no hold path: it put
``stall_mask[1]`` ahead of ``g_capture[0].g_buffer[0].u_capture_ram.rdata[5]``,
which a lockup latch feeds. Flops behind a lockup latch are now left out.
The third attempt completed:

.. code-block:: text

    eco: 108 cone cells and 2 flops added
    eco: u_sequencer.stall_mask[0]$_DFFE_PP_ into chain 4 ahead of u_regs.coef_timeout[12]$_SDFFE_PP1P_
    eco: u_sequencer.stall_mask[1]$_DFFE_PP_ into chain 0 ahead of u_solver.post_result[8]$_DFF_P_
    eco: u_regs.coef_timeout\[12\]$_SDFFE_PP1P_/SI hold slack 20.4 ps at the fast corner, 1 buffers
    eco: u_sequencer.stall_mask\[1\]$_DFFE_PP_/SI hold slack 19.8 ps at the fast corner, 1 buffers
    eco: u_solver.post_result\[8\]$_DFF_P_/SI hold slack 18.0 ps at the fast corner, 1 buffers
    eco: 2332 fill cells removed around the new cells
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
   * - cells added (sign-off's frozen check)
     - 113 (108 cone, 2 flops, 3 hold buffers)
   * - cells removed, resized, moved
     - 0, 0, 0
   * - nets without wire before routing
     - 185
   * - nets rerouted (frozen check)
     - 202
   * - detailed route violations
     - 0
   * - chains
     - 8 of 1,107 flops, all inverting

Sign-off
--------

The first sign-off run with only the logic checks passed ``equiv`` and
``structure`` and failed ``frozen`` on the clock tree alone:

.. code-block:: text

    FAIL  frozen       5 of 6 items passed, 107 s
            fail clock_tree: 2 changes: u_sequencer.stall_mask[0]$_DFFE_PP_ (added), u_sequencer.stall_mask[1]$_DFFE_PP_ (added)
    PASS  equiv        6 of 6 items passed, 149 s

The two flops were then listed under ``except``, and the whole run passed
29 checks. ``record`` failed only because ``runs/signoff.csv`` had no row
for ``monsoon_lbc_eco`` yet. Setup in func at SS stayed at +48.4 ps and hold
at FF at +6.6 ps, both on paths that the ECO does not touch, and the same
five mutants as in release 1.0 survive. The floorplan and scan check (23
targets), the shift proof, the 7 measured targets, the scan shift through
all 8 chains against the new chain list and the reset simulation on the
patched RTL, its netlist and the ECO's final netlist all passed.

Fix that followed
-----------------

The stage stripped the wires of every net on the pins of ``ack_rdata[12]``
and ``[13]``, although only their D nets changed, so their clock leaf, scan
and output nets were rerouted for nothing. It now strips only the new
cells' nets, which include the old D nets. The goals were set from the
stage's limits (2 hold buffers on each of 6 pins), not from this run.
