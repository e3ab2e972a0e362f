r07: stitched chains, clean route and the first whole sign-off run
===================================================================

Run r07 took the design from a new floorplan to a GDS with the commits up
to 6a871b7: stacked SRAMs 0.48 um apart, 8 scan chains stitched at
placement, clock nets that no longer share a cell's name, and test-port
repair. Stage times at 8 threads were 712 s for the clock tree, 2,019 s for
routing and 284 s for the final views. Global routing had no overflow on any
layer and detailed routing ended with 0 violations, so the six M4 spacing
violations of r06 are gone.

The chain list that placement wrote had every parity at 0. Each SDFH flop
inverts (QN is the inverse of SI in shift), so a chain of 1,107 flops is
inverting. The stitcher was corrected afterwards, and for this run the
parity column was rewritten from the flop counts before the scan shift
simulation.

Whole sign-off run
------------------

``signoff run signoff/monsoon_lbc.toml --record`` on the final database:
24 checks passed, 4 failed, 6 were not applicable.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, placement, macros, grid, routing, power,
       corners, parasitics, electrical, sdc, exceptions, clocks, goals, lvs
     - pass (coverage 99.0% of lines and 98.6% of branches, mutants 86.7%
       and 80.0% in control logic, 11,134 crossings all listed)
   * - slack
     - fail: hold -5.25 ps at FF and -0.17 ps at TT in both modes, 12
       endpoints, all SI pins between the correlator clusters' gated
       subtrees
   * - constrained
     - fail: 134 ports timed for setup with hold cut in shift (the capture
       inputs and the two resets)
   * - ir
     - fail: 3.75% on VDD and 4.16% on VSS (29.1 mV) at the tap SRAMs,
       against 3%
   * - drc
     - fail: 121 M6.W.2 and 21 V7.M7.EN.1 markers in 66 of 330 windows

Sign-off's own figures: setup slack +66.9 ps at SS, hold -5.3 ps at FF,
utilization 52.2%, 64,399 placed cells, 116.0 mW, 354,247 um of wire.

Project checks on the same database
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Limit
   * - core_clk insertion from the corner pin
     - 346.2 ps
     - 350 ps
   * - core_clk skew, registers and SRAM pins
     - 73.4 ps (registers alone 68.7 ps)
     - 80 ps
   * - tx_fclk insertion, port falling edge
     - 400.6 ps
     - 420 ps
   * - worst pattern lane spread
     - 37.3 ps (YQ)
     - 40 ps
   * - capture offset, worst lane / all lanes
     - 12.1 ps (YI) / 14.4 ps
     - 20 / 60 ps
   * - SLVT share
     - 2.3%
     - 35%
   * - utilization
     - 52.2%
     - 54%

All eight chains shifted 512 checked bits correctly in the scan shift
simulation (``make scan-shift``, 4 minutes). The figures that include SRAM
clock pins are estimates, because the SRAM views are typical only.

The skew target is met because SRAM clock pins now hang only on nets of the
tree builder. In r06 they also hung on the hand-built taps and arrived up to
140 ps ahead of the latest registers.

Correction to r06
-----------------

r06's clock figures (240 ps insertion, 113 ps skew, 238 to 245 ps for
tx_fclk) rested on a SPEF from which OpenSTA had dropped the parasitics of
the 42 hand-built clock nets (STA-1652), because each net had the name of
its buffer. The measurement script reads 346.5 ps, 150.0 ps and 396.2 ps on
the r06 database once those nets are kept. The capture offset miss there
(23.3 ps on XQ) and the pattern miss (40.8 ps on YQ) stand.

Diagnosis and fixes
-------------------

The M6.W.2 markers are M6 pads 1.536 um tall in the via stacks from M5 to M8,
where the limit on a vertical M6 extent is 0.64 um. The V7.M7.EN.1 markers
are V7 cuts in the same stacks, whose M7 pads are only as wide as the cut.
The mesh is rebuilt with 0.544 um M7 straps, so that every step from M5 to M9
lands on a strap, and M8 and M9 at half the pitch, which also answers the IR
miss. The hold misses go to a new ECO stage that repairs hold on parasitics
extracted from the routed database. The shift constraints keep hold on the
capture inputs, because sign-off wants a clocked port to keep it.

Not done in this run: the ECO stage, which was written after it.
