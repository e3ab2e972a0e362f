r24: closure pass, sizing offset by downsizing; SIGNOFF PASS, offset lost at global route
=========================================================================================

Run r24 is ``make grade-final THREADS=8`` into ``build/monsoon_lbc_1100``
from commit 3c1b9ab, whose flow is run r22's, with one change in the
clock-tree stage (``flow/monsoon_lbc_1100/cts_grade.tcl``): the recovery
step as the next commit has it, less that commit's slew guard. This form
of the step was not committed. Then ``signoff run
signoff/monsoon_lbc_1100.toml`` (no ``--record``), ``make measure`` with the
grade's setup, and ``make grade-hold-census`` on the clock-tree databases of
runs r22 and r24. Synthesis, floorplan and placement were not rerun: their
inputs had not changed, and their databases are run r22's.

What changed from run r22, and why
----------------------------------

The specification's order allows upsizing only where the same area is
recovered by downsizing off the critical cones; run r22 upsized 265 cells
and added 127 buffers (15 um2) and recovered nothing. After the two setup
repairs, run r24 runs ``repair_timing -recover_power 100 -setup_margin 40``,
which downsizes cells, or moves them to a slower Vt, on paths with slack,
and then a Vt-only setup repair back to the 40 ps margin, which costs no
area.

* With both corners loaded, the pattern outputs read up to 110 ps short
  against the forwarded clock in this stage (sign-off, one corner at a
  time, passed them by +74.4 ps in run r22). The recovery lets every path
  fall to the session's worst slack, so a first trial on run r22's
  clock-tree database took core_clk setup at SS from +24.1 to -107.5 ps
  on placement parasitics. The pattern outputs' cones (391 cells) are
  therefore kept out of the recovery, and their outputs cut from it while
  it runs.
* In a second trial on run r22's clock-tree database (after its hold
  repair), the recovery then took 20 um2 and the Vt-only repair brought
  setup at SS back to +40.3 ps.

Stages
------

.. code-block:: text

    4_cts           410 s   after the tree        8,911 um2
                            after the setup repairs 8,926 um2 (+15.05)
                            after the recovery and the Vt-only repair 8,907 um2
                              (-4.18 against the tree: the sizing is offset here)
                            after hold repair     9,147 um2 (3,291 hold buffers; run r22 3,436)
    5_route        1038 s   101 slew and 2 capacitance misses at global route
                            (run r22: 1), repaired with 225 buffers and 53 resized
                            cells; 163 hold buffers; 9,219 um2
    5_eco           636 s   291 hold buffers, 295 cells added, 0 violations
    6_final         181 s   9,241 um2

The recovery judged slews on placement parasitics. Global routing added
wire to the long nets whose drivers it had downsized, and the slew repair
there gave back more area than the recovery had saved: the final database
holds 9,241 um2 of cells and taps against run r22's 9,212.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS monsoon_lbc_1100: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

    setup func SS        +24.2 ps  u_sequencer.timer[1] to u_coef_writer.g_channel[1].sent[2]
    hold func FF          +7.5 ps  g_capture_lane[3].u_capture_lane.wen_q[1] to a capture regfile's wen_in
    hold shift FF         +9.6 ps
    IR drop              VDD 1.89%, VSS 2.39%, at g_tap[1]
    power                123.7 mW at TT
    routing              0 of 66,298 signal nets open, 0 shorts, 0 violations
    frozen               ports, pins, pin order and outline unchanged against release 1.1

``make measure``, 7 of 7 met: core_clk insertion 323.2 ps, skew 64.3 ps
(registers alone 54.4 ps), tx_fclk insertion 389.7 ps, pattern lanes
37.3 ps in YQ, capture offsets 11.9 ps in XQ and 16.5 ps over all, SLVT
2.5% (1,614 of 65,108 cells), utilization 54.5% (cells and taps 9,241 um2,
3 um2 under the 54.5% bound).

Hold census
-----------

``make grade-hold-census`` removes the hold buffers of a clock-tree
database, traces where they led, and counts the endpoints within the
flow's 10 ps hold margin at FF by launching and capturing clock, once with
the fast corner alone (as sign-off reads it) and once with both corners
loaded (as the flow repairs). On run r22's clock-tree database:

.. code-block:: text

    3,436 hold buffers: 1,400 lead to a scan flop's SI pin, 1,447 to a logic
    gate's input (the paths into the SRAMs' pins pass a gate or two), 374 to
    a pattern-lane flop's D pin, 197 straight to an SRAM pin, 18 to another D pin

    launch -> capture    fast corner alone          both corners
                         failing  worst     TNS     failing  worst     TNS
    core_clk -> core_clk   506   -41.4  -4,293.2      506   -41.4  -4,305.1
    core_clk -> tx_fclk     10   -16.4     -35.2      130   -94.2  -9,249.8
    hclk -> hclk            32    -7.9    -119.3       32    -7.9    -119.3
    rx_fclk -> rx_fclk     193   -39.3  -2,344.6      193   -39.3  -2,344.6

On run r24's clock-tree database, with the fast corner alone, 592
endpoints fail: 240 SRAM input pins (worst -41.4 ps, TNS -3,022 ps), 293
scan SI pins (-31.8 ps, -2,394 ps) and 59 D pins (-16.4 ps, -200 ps).

What this shows about the causes:

* The SRAM input pins carry half of the total shortfall. The fakeram needs
  50 ps of hold. Release 1.x's clock-tree stage hangs each SRAM clock pin
  on the tree net that should put it 35 ps ahead of its input registers,
  which is the repair by clock arrival that the specification asks for
  first, but the nets within reach arrive later than that: at run r22's
  tree the 28 macro clock pins landed 2 to 76 ps after their targets
  (``cts_macro_clocks.txt``). The hand-built trunk above them is left out
  on purpose, since SRAMs hung there arrived up to 140 ps ahead of the
  latest registers against the 80 ps skew target (run r06).
* The scan SI misses come from neighbouring chain flops on different leaf
  nets; the chains are release 1.x's, and moving register clocks is bounded
  by the same 80 ps skew target (64.3 ps in this run).
* With both corners loaded, the flow sees 130 core_clk to tx_fclk misses at
  FF down to -94.2 ps where the fast corner alone sees 10 down to -16.4 ps:
  the divided clock gets the slow corner's latency up to its divider at the
  fast corner too. At SS, which has no such error, the same crossing fails
  109 endpoints by up to 38.9 ps before hold repair (``cts_vt_slack.txt``),
  since the tx_fclk tree arrives after core_clk's. How many of the 374
  buffers on that crossing only answer the two-corner error was not
  measured.

A trial of a longer reach for the macro clock buffers (80 um in place of
40, in a scratch checkout, clock-tree stage only) put every core_clk SRAM
on its subtree's first net, at 266 to 290 ps against targets of 238 to
248 ps; the pattern SRAMs came out 18 ps later than in run r22. It was not
kept.

What is left
------------

* The sizing offset held at the tree and was lost at global route. The next
  pass gives a cell that the recovery changed its former cell back where
  its output slew exceeds a share of the libraries' limit.
* Release 1.2 is not declared.
