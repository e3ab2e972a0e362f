Monsoon-LBC integration
=======================

Monsoon-LBC is delivered as one flat ASAP7 hard macro, ``monsoon_lbc``, of
141.10 by 211.68 um (core 136.78 by 207.36 um). It sits between the
transmit and receive front-ends on its west edge, the precompensator and the receive corrector on its south
edge, and the fabric on its east edge. Firmware drives it over AHB-Lite.
Register and port behaviour is defined in the interface specification, and
pin sides and layers in the specification, section Ports.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Frequency
     - Provided by
     - Notes
   * - ``core_clk``
     - northeast corner
     - 1.0 GHz
     - DSP clock spine
     - insertion inside the block is at most 350 ps from this pin
   * - ``rx_fclk``
     - west
     - 500 MHz
     - receive front-end, forwarded with the capture data
     - asynchronous in phase, frequency-locked to ``tx_fclk`` in loopback
   * - ``hclk``
     - east
     - 250 MHz
     - fabric
     - asynchronous
   * - ``tx_fclk`` (output)
     - west
     - 500 MHz
     - the block, ``core_clk`` divided by 2
     - forwarded with the pattern data

The chip balances its spine to the ``core_clk`` pin. The block's own
insertion delay from that pin, and the per-lane spreads at the capture flops
and the pattern pins, are given in the timing report from the final
database. The calibration relies on ``rx_fclk`` having exactly the frequency
of ``tx_fclk`` during loopback, which holds when the receive front-end
recovers its clock from the looped-back signal or derives it from the same
reference. A frequency offset would move the received pattern through the
capture windows from one phase to the next.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum length
   * - ``core_rst_n``
     - asynchronous
     - asynchronous, synchronized inside
     - 64 ns
   * - ``rx_rst_n``
     - asynchronous
     - asynchronous, synchronized inside
     - 64 ns
   * - ``hresetn``
     - synchronous to ``hclk``
     - synchronous to ``hclk``
     - 64 ns (16 ``hclk`` cycles)

All three are active low. The resets may be asserted alone or together and in
any order. ``core_clk``, ``rx_fclk`` and ``hclk`` must run throughout each
reset, because the handshakes between the domains are cleared by clocked
logic. A shorter reset leaves those handshakes undefined. ``tx_fclk`` stands
still while ``core_rst_n`` is asserted and restarts after its release.

The effect of each reset alone is stated in the interface specification,
section Resets. The main point for the chip is that registers and memories
survive ``hresetn`` and ``rx_rst_n``, while ``core_rst_n`` clears the
registers, stops the pattern and makes every AHB transfer end with ERROR
until it is released.

Firmware sequence
-----------------

After the resets are released, firmware brings the engine up as follows:

1. Load the pattern into the four pattern windows while STATUS.BUSY and
   STATUS.PATTERN_RUN are 0. Each 64-bit word is written as its low half
   followed by its high half, because the pattern RAM has no write mask.
2. Load the 256 words of the inverse Gram matrix.
3. Write the 32 phase weights, SCALE (CORR_SHIFT, VEC_SHIFT, OUT_SHIFT and
   MAIN_TAP), SETTLE, CAPTURE_BEAT, the two timeouts and IRQ_ENABLE.
4. Write CTRL.ALIGN and wait for STATUS.ALIGNED. The pattern now runs and
   keeps running across calibrations.
5. Measure the lag base once. Run calibrations at successive LAG_BASE values
   until the correlation peak of the loop appears in the result windows, then
   set LAG_BASE so that the peak falls at lag MAIN_TAP and the lags before it
   hold the precursors. The value holds until the next ALIGN.
6. For each calibration, write CTRL.START. On each phase interrupt, read
   STATUS.REQ_PHASE, step the local oscillator to that phase, wait for it to
   settle, clear IRQ_STATUS.PHASE and write CTRL.PHASE_ACK.
7. On the DONE or ERROR interrupt, read STATUS.OUTCOME and clear IRQ_STATUS.

The phase weights are chosen for the LO phases that firmware steps. For
steps of 90 degrees, a weight set that follows the cosine and sine of each
phase gives every coupled I/Q pair the same gain and sign. ALIGN is needed
again only after STOP, after ``rx_rst_n`` (which clears STATUS.ALIGNED) or
after ``core_rst_n``. Every new alignment needs a new lag base.

A START is refused (outcome REFUSED) while STATUS.ALIGNED is 0 or while
STATUS.CANCEL_PENDING is 1. After a calibration that ended in error,
firmware waits for CANCEL_PENDING to clear before it starts again. The pending
cancel clears when the capture side confirms it, or when ``rx_rst_n`` is
asserted. The contents of the result, tap and capture windows are undefined
after an error.

A calibration takes about 38,000 ``core_clk`` cycles when firmware answers
each phase request at once. Phase requests do not lengthen it while firmware
answers each one and SETTLE ends within about 7 us, because the next capture
then still completes before the current correlation.

Interrupts
----------

``irq`` is an active-high level on ``hclk``. It is 1 while any bit of
IRQ_STATUS that is enabled in IRQ_ENABLE is 1.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - DONE
     - a calibration ends with outcome OK
   * - ERROR
     - a calibration ends with any other outcome, or a START is refused
   * - PHASE
     - the block asks for the next LO phase

The bits are cleared by writing 1 to them. ``irq`` follows the registers a
few ``hclk`` cycles late, so the interrupt controller must be level-sensitive
and the handler should read IRQ_STATUS again before it returns.

Coefficient port
----------------

Each channel sends one tap in every ``core_clk`` cycle in which ``valid`` and
``ready`` are both 1. After a successful solve each channel sends its 64 taps
in ascending address order, and address and data hold while ``valid`` waits
for ``ready``. Data is a signed Q4.24 value, so 1.0 is 0x1000000.

``valid`` can fall without a transfer. If either channel waits COEF_TIMEOUT
cycles for ``ready``, or firmware aborts, both channels drop ``valid`` in the
next cycle and the remaining taps are not sent. The receivers must therefore
take every tap at its own address and must not assume that all 64 arrive. A
receiver can be left with a mix of new and old taps after outcome
COEF_TIMEOUT or ABORTED, and firmware must then either run a new calibration
or restore the previous taps by its own means.

Pattern port and forwarded clock
--------------------------------

The block launches ``pat_*_data`` and ``pat_*_valid`` on the rising edge of
``tx_fclk`` and forwards ``tx_fclk`` with them. The transmit front-end
samples on the falling edge of the forwarded clock. At the block's pins data
is stable at least 700 ps before and 300 ps after that falling edge, and
the 33 pins of each lane lie within 40 ps of each other. The front-end must
keep its own routing of each lane matched to the forwarded clock, because
the window is defined at the block's pins.

All four lanes send the same beat at the same time, beats 0 to 255 of the
pattern in order and repeating while ``pat_*_valid`` is 1. After ALIGN,
valid may drop for some beats while the pattern restarts at beat 0.

Capture port
------------

The receive front-end launches ``cap_*_data`` and ``cap_*_valid`` on the
rising edge of ``rx_fclk``. At the block's pins data must change no sooner
than 250 ps and be settled by 1,000 ps after that edge. Every pin feeds a
flop with no logic in front. ``cap_*_valid`` must be 1 on all four lanes for
every beat of a capture window, because a gap ends the calibration with
outcome CAPTURE_GAP.

Scan and test mode
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - static 1 during scan test, 0 in functional use
   * - ``scan_en``
     - 1 during shift
   * - ``scan_in[7:0]``
     - inputs of the 8 scan chains
   * - ``scan_out[7:0]``
     - outputs of the 8 scan chains

In test mode every flop runs on ``core_clk``, the ``rx_fclk`` and ``hclk``
pins are not used, ``tx_fclk`` forwards ``core_clk`` and the SRAMs are
disabled. ``core_rst_n`` and ``rx_rst_n`` must stay deasserted through the
shift. Shift is timed at 100 MHz. The reset synchronizers and the clock
divider are not on the chains. In the RTL ``scan_out`` reads 0, and it is
driven only in the netlist after scan insertion.

The chains are stitched by placement, one clock tree after another, with a
lockup latch wherever a chain passes from one tree to the next. Every scan
flop inverts from SI to its output, so a chain with an odd number of flops
inverts.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - ``scan_out`` against ``scan_in``
   * - 0 and 4
     - 1,106
     - 3 in chain 0, none in chain 4
     - same polarity
   * - 1, 2, 3, 5, 6 and 7
     - 1,107
     - none
     - inverted

A load therefore takes 1,107 shift cycles, 11.07 us at 100 MHz. The flow
writes the order of each chain to ``scan_chains.txt`` beside the final
database.

Power
-----

The block is supplied through M5, M6 and M7 straps and an M8 and M9 mesh at
a 10.8 um pitch from its M9 pins. Static IR
drop inside the block is held to 3% per rail, 19 mV at the 0.63 V SS supply,
counting 2 mW for each of the 19 SRAMs (38 mW). The logic power is taken
from the activity of the workload bench run and is to be measured. The chip
grid's own drop adds to the block's, so the chip budget must leave the block
its 3%. Signals route inside the block on M2 to M7.

Hand-off views
--------------

``make handoff`` builds each view from the final database into
``build/monsoon_lbc/handoff/`` and reads each one back. The timing models are
written one mode and one corner (SS, TT, FF) to a session, with no driving
cell on the inputs.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the block
   * - LEF
     - abstract with pins, blockages and the M9 supply pins
   * - Liberty
     - timing models for the func and shift modes
   * - SDC
     - constraints for the func and shift modes
   * - netlist
     - scan-inserted Verilog netlist
   * - SPEF
     - extracted parasitics

The hand-off also includes the report of the per-lane spread at the capture
flops and the pattern pins and of the ``core_clk`` insertion delay from the
corner pin (``make measure``). The Liberty and the timing figures rest on
typical-only SRAM models and are therefore estimates.

The timing models leave out what OpenSTA's model writer cannot follow, and
the integrator must time these paths from the netlist and SPEF instead:

* The pattern outputs ``pat_*`` have no arcs in the func models, because
  the writer does not follow the clock divided inside the block.
* ``tx_fclk`` has no arc in either mode. The writer gives it arcs related
  to itself, which OpenSTA rejects, and those are removed.
* In the shift models six ``scan_in`` and six ``scan_out`` ports have no
  arcs. Their chains start or end behind a clock gate whose test enable is
  held at 1, and OpenSTA passes no clock edge through such a gate.

The SDC files are the block's own. They source the sign-off helper that
sets each port budget against the mean clock arrival, so they are read with
the netlist, the SPEF and the corner's libraries loaded.
