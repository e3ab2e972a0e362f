r12: the ECO again on r11's routed database, without open nets
==============================================================

Run r12 is a trial in a scratch build folder. The ECO stage of commit
8aa049c ran on a copy of run r11's routed database and its parasitics
(``flow/monsoon_lbc/eco.tcl`` at 8 threads, then ``finish.tcl`` and the GDS
merge), and ``signoff run --only routing,lvs,parasitics`` judged the result.

Cause found on r11
------------------

On r11's final database the four chain-0 buffers sat abutting, and of the
four nets between them and chain 0's first SI pin, the two that join the
first three buffers had no wire. The ECO inserted those buffers and moved
the capture cells before it started incremental global routing, so that
router never took two of the new nets, and detailed routing left them
without wire and reported no violation. The ECO now starts incremental
global routing before it moves or adds any cell, and after detailed routing it checks that every signal net with
more than one pin has wire.

That check run on r11's ECO database (the bad input) stops with:

.. code-block:: text

    Error: guard.tcl, 3 2 nets with more than one pin have no wire: net18358 net18359

and on r11's routed database it passes.

Result
------

.. code-block:: text

    supply: 3 VDD M7 straps added over the tap SRAMs
    eco: 111 capture cells moved to their pins
    [INFO RSZ-0032] Inserted 277 hold buffers.
    routed nets: every signal net with more than one pin has wire
    cells added 281
    nets rerouted 789
    detailed route violations 0

The sign-off command on the trial's final database:

.. code-block:: text

    FAIL  lvs          7 of 8 items passed, 196 s
            fail pending/opens: nothing fails under the pending row monsoon_lbc:lvs:opens: remove the row
    FAIL  parasitics   3 of 4 items passed, 243 s
            fail pending/*: nothing fails under the pending row monsoon_lbc:parasitics:*: remove the row
    FAIL  routing      6 of 7 items passed, 580 s
            fail pending/opens: nothing fails under the pending row monsoon_lbc:routing:opens: remove the row

Each check failed only on its pending row, which had become stale, so the
three rows were removed. The flow's own slack report at the end of the
final stage matched r11's within 0.2 ps on every clock but hclk, whose setup
slack fell from 136.8 to 93.5 ps at SS and from 310.0 to 271.2 ps at FF
with the chain-0 buffers now wired.

Hand-off models
---------------

The same session tried the earliest-arrival arcs of the hand-off models on
r11's final database at SS (``handoff_liberty.tcl`` of commit ba70c85 and
``compare_models.tcl`` against r11's netlist reports):

.. code-block:: text

    func   ss  coefficient         144     33.0 coef_tx_ready              19.6 coef_rx_ready          PASS
    shift  ss  coefficient         140     -4.0 coef_tx_data[24]           -3.4 coef_rx_data[5]        PASS
    compare: PASS, 14 rows within 40 ps

A single added arc with both transitions left the func coefficient hold at
195.2 ps, because OpenSTA timed it with the writer's arc's tables; one arc
for each output transition gave the figures above.

The models of both modes at TT and FF, written the same way on r11's final
database, then passed too: ``compare: PASS, 42 rows within 40 ps`` over
both modes at SS, TT and FF.
