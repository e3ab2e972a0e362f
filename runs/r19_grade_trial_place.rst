r19: the speed grade's trial at placement
==========================================

Run r19 is the first flow run of release 1.2, the 1,100 MHz speed grade. It
ran ``make grade-place THREADS=8`` from the grade's own stage scripts in
``flow/monsoon_lbc_1100`` into an empty ``build/monsoon_lbc_1100``, then
``make grade-trial`` (the worst paths by class at SS in both modes),
``make grade-trial-congestion`` (a global route of the placed database
that is not kept) and ``signoff run signoff/monsoon_lbc_1100.toml --early``
on the placed database. The clock-tree stage that followed (``make
grade-cts``) was read with the same trial script, with propagated clocks,
because the placed database's ideal clocks cannot judge the forwarded-clock
outputs. Figures below are from this run.

Synthesis
---------

Release 1.1's RTL copy (``make eco-src``) was synthesized by the grade's
copy of the released script with the ABC delay target at 909 ps. The
netlist is byte for byte release 1.1's equivalence reference:

.. code-block:: text

    cells 61,553 (logic 48,394, flops 8,869, clock gates 9, buffers 4,260)
    area 13,316.09 um2 (Yosys, SS Liberty)          release 1.1: the same

The released ABC script (``abc_area.script``) has no ``{D}`` placeholder,
so the delay target does not enter the mapping. Synthesis is not tightened
further, because the classes below show no path whose netlist structure
limits it.

Floorplan and grid
------------------

The floorplan script computes release 1.x's outline, macro places and pin
places from the same constants, so the die (138.672 x 207.36 um), core and
pins are release 1.1's. The [frozen] check of the whole sign-off compares
them with release 1.1's final database. The grid has finding G2's changes
from this first run:

* the M5 and M6 straps over the two tap SRAMs run at 2.7 um, half the
  core's pitch, in a macro grid of their own (pdngen puts them in place of
  the core grid's straps over the SRAMs and their 2 um halo), and
* the three VDD M7 straps that release 1.x's ECO stage added over the tap
  SRAMs are built with the grid (``supply: 3 VDD M7 straps added over the
  tap SRAMs``).

The capture regfiles' straps are unchanged until the grade's own drop map
is read.

Worst paths by class, SS, placement parasitics, ideal clocks
-------------------------------------------------------------

From ``build/monsoon_lbc_1100/reports/trial_place_func.txt``. Each
endpoint's worst path is counted once, in one class.

.. code-block:: text

    class                        endpoints  failing     worst
    accumulate loops                  2048        0     161.2
    SRAM read paths                    472        0     597.6
    SRAM inputs                        574        0     557.4
    capture regfile read side         2235        0     300.5
    coefficient inputs                  47        0     106.3
    coefficient outputs                 70        0      75.3
    pattern outputs                    132        5     -72.4
    capture inputs                     132        0     679.9
    crossings                         1447        0      34.0
    resets                               4        0     881.2
    other register paths             13841       20     -13.2

Causes, read from each class's worst path:

* Accumulate loops (32 loops, 2,048 endpoints): +161.2 ps. The worst runs
  from ``acc[0]`` to ``acc[27]`` of one 8-bit multiply-accumulate through a
  carry chain of 19 cells (682 ps). Two AO21 and AOI21 stages with 8 to
  11 fF of load take 150 ps, which sizing would shorten, but the loop has
  the margin without it.
* SRAM read paths: +597.6 ps. The SRAMs' clock-to-output is 218 ps with its
  derate, and every read data bit goes to a flop close by. Not critical.
* Capture regfiles' read side, core_clk from the northeast pin: +300.5 ps,
  from a capture read data flop into the register read mux (543 ps).
* Coefficient outputs: +75.3 ps against 379 ps. ``u_coef_writer.running``
  drives 11 fF and an inverter with five loads before the output buffer.
* Coefficient inputs: +106.3 ps against 429 ps.
* Pattern outputs: -72.4 ps. With ideal clocks the forwarded clock reaches
  its pin with no latency, so the data's clock-to-pin delay (221 ps, of
  which 148 ps is the pattern flop's QN into 18.6 fF) is set against the
  209 ps window, less 60 ps of uncertainty. The tree hangs the forwarded
  clock's buffer on a tx_fclk leaf, so the check is read again after the
  tree below.
* Capture inputs: +679.9 ps. Pin buffer straight into the flop (50 ps).
* Crossings at 909 ps: +34.0 ps, from ``u_ahb_slave.req_addr`` on hclk
  through the register read decode into ``u_regs.ack_rdata`` on core_clk
  (851 ps against the 909 ps bound).
* Other register paths: -13.2 ps, 20 endpoints, all in
  ``u_sequencer``: ``timer`` through a 26-cell compare and two
  high-fanout select nets (14 and 16 loads, 148 ps of slew) into
  ``settle_count``. The placed database has had only design repair, no
  timing repair.

Scan shift (``trial_place_shift.txt``): no class fails; the worst setup
slack is +4,764.9 ps at 100 MHz, from a lockup latch into the capture
lane's first scan flop.

After the clock tree, one corner
--------------------------------

``4_cts.odb`` read with propagated clocks and only the SS Liberty loaded
(``trial_cts_func.txt``): no class fails. Pattern outputs +71.7 ps,
coefficient inputs +18.0 ps, other register paths +33.0 ps, accumulate
loops +149.4 ps, crossings +48.0 ps. The clock-tree stage's own report,
with both corners loaded, reads -110.1 ps on ``tx_fclk_out`` (132
endpoints), because the forwarded clock's source latency mixes the two
corners there; the released flow leaves that clock to sign-off for the
same reason. The stage's second setup repair worked on those 132 outputs
and inserted 127 buffers.

A trial of the next pass took the forwarded clock's outputs out of that
repair (a false path in the stage's session only). The Vt pass then closed
everything else with 100 swaps and no other move, and the cells and taps
came to 9,162 um2 instead of 9,176 um2. Read at one corner, though, the
pattern outputs then failed: -21.5 ps at ``pat_yq_data[29]``, whose flop
drives 18.6 fF into the scan chain's next SI pin. The 127 buffers had
isolated those loads. The exclusion was therefore dropped, and the
released repair keeps the forwarded clock's outputs.

Area and utilization
--------------------

.. code-block:: text

    placed            cells and taps 8,611.4 um2, macros 5,622.9 um2, 52.18%
    after the tree    cells and taps 8,912 um2                        53.3%
    after Vt repair   8,917 um2 (+5)
    after setup       8,927 um2 (+10, the 127 output buffers and 2 resizes)
    after hold        9,176.2 um2 (+249, 3,423 hold buffers), 54.25%,
                      67.8 um2 below the 54.5% bound

The clock tree and design repair add 301 um2, and hold repair 249 um2. Of
the 3,423 hold buffers, 1,513 drive another hold buffer, 940 drive a scan
flop's SI pin directly, 149 a flop's D pin and the rest the inputs of other
cells; where each chain of buffers ends was not traced.

SLVT share
----------

Placed: 0 of 58,523 named cells. After the tree and the Vt pass, 1,308 of
63,856 named cells (2.0%), of which 1,210 are clock buffers; the Vt pass
swapped 360 cells and upsized 263 (``Resized 623 instances: 263 up, 0 up
match, 0 down, 360 VT``). By unit: u_solver 74 (0.5%), u_sequencer 11
(1.5%), u_coef_writer 7 (0.5%), u_correlator 4, the rest 0 or 1.

Congestion
----------

Global route of the placed database with the route stage's layer
adjustments (``trial_congestion.log``): no overflow on any layer. Usage is
31.7% on M2, 40.3% on M3, 6.7% on M4, 11.6% on M5, 7.4% on M6 and 0.6% on
M7, 443,955 um of wire.

Picture
-------

``doc/images/monsoon_lbc_1100_place.png`` is the placed database: release
1.x's macro placement, cells spread over the free area.

Early sign-off
--------------

``signoff run signoff/monsoon_lbc_1100.toml --early
build/monsoon_lbc_1100/3_place.odb``: SIGNOFF PARTIAL, lock, placement,
constrained, exceptions and sdc passed (5 of 5), 39,258 timed endpoints,
21 exceptions, max delays 0.909 ns.

Decision
--------

The trial shows no class that Vt and the released repair cannot close: the
only failing classes at placement are the sequencer's compare, which the
Vt pass alone closed after the tree, and the pattern outputs, which pass
by 71.7 ps once the forwarded clock is propagated and the released repair
has buffered the pattern flops' scan loads. The grade's cost is area, not
delay. So:

1. No tighter synthesis and no RTL patch.
2. Setup is repaired by Vt first, then by the released repair.
3. The forwarded clock's outputs stay in the released repair (see above):
   its buffers are what closes them at one corner, for 10 um2.
4. Hold is the largest area item. It is read on the routed database,
   by cause, before any change to the tree.
