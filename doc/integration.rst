Monsoon-LBC integration
=======================

Monsoon-LBC is delivered as one flat ASAP7 hard macro, ``monsoon_lbc``. It
sits between the transmit and receive front-ends on its west edge, the
precompensator and the receive corrector on its south edge, and the fabric
on its east edge. The DSP clock spine reaches it at the north-east corner.
Firmware drives it over AHB-Lite. Register and port behaviour is defined in
the interface specification.

These notes describe release 1.3 at 1,000 MHz, laid out from the RTL with
STATUS.COEF_STALL and the capture cancel repair. Its pins, outline and port
timing are release 1.1's. Release 1.3's 1,100 MHz grade is described in the
last section.

Figures that change from run to run are given in tables, each with the run
that measured it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - die (LEF ``SIZE``)
     - 138.672 x 207.36 um
     - r34
   * - core, at 2.16 um from each die edge
     - 134.352 x 203.04 um
     - r34
   * - signal pins
     - 452
     - r34
   * - supply pins
     - VDD and VSS straps on M8 and M9 in the LEF, on M9 in the DEF and GDS
     - r34

Pins
----

Signal pins lie on the die edge, on M4 on the west and east edges and on M5
on the south and north edges. The span is that of the pin centres along the
edge, measured from the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Layer
     - Span (um, r34)
   * - capture lane XI (``cap_xi_data``, ``cap_xi_valid``)
     - 33
     - west
     - M4
     - y 3.804 to 34.524
   * - ``rx_rst_n``
     - 1
     - west
     - M4
     - y 36.108
   * - capture lane XQ
     - 33
     - west
     - M4
     - y 37.740 to 68.460
   * - ``rx_fclk``
     - 1
     - west
     - M4
     - y 70.092
   * - capture lane YI
     - 33
     - west
     - M4
     - y 71.724 to 102.444
   * - capture lane YQ
     - 33
     - west
     - M4
     - y 105.660 to 136.380
   * - pattern lane XI (``pat_xi_data``, ``pat_xi_valid``)
     - 33
     - west
     - M4
     - y 138.732 to 154.092
   * - pattern lane XQ
     - 33
     - west
     - M4
     - y 155.532 to 170.892
   * - ``tx_fclk``
     - 1
     - west
     - M4
     - y 171.612
   * - pattern lane YI
     - 33
     - west
     - M4
     - y 172.332 to 187.692
   * - pattern lane YQ
     - 33
     - west
     - M4
     - y 189.132 to 204.492
   * - transmit coefficients (``coef_tx_*``)
     - 36
     - south
     - M5
     - x 51.516 to 76.716
   * - receive coefficients (``coef_rx_*``)
     - 36
     - south
     - M5
     - x 79.020 to 104.220
   * - AHB-Lite (``h*``, ``irq``), with ``hclk`` at y 101.580
     - 93
     - east
     - M4
     - y 55.116 to 152.268
   * - ``scan_out``, ``scan_in``, ``scan_en``
     - 17
     - north
     - M5
     - x 122.700 to 133.452
   * - ``test_mode``
     - 1
     - north
     - M5
     - x 134.124
   * - ``core_rst_n``
     - 1
     - north
     - M5
     - x 134.796
   * - ``core_clk``
     - 1
     - north
     - M5
     - x 137.532, beyond the core's east edge

Within a lane, data bit 0 is at the south end and the valid pin at the north
end. A coefficient channel runs from west to east as valid, address, data
and ready. The AHB pins run from ``hrdata[0]`` at the south to
``hwdata[31]`` at the north, and the north group from ``scan_out[0]`` in the
west to ``core_clk`` in the east. Each capture lane's pins lie beside its own
pair of capture SRAMs, so the front-end should keep the same lane order.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Frequency
     - Source
     - Relation
   * - ``core_clk``
     - in
     - 1.0 GHz
     - DSP clock spine
     - main clock
   * - ``tx_fclk``
     - out
     - 500 MHz
     - ``core_clk`` divided by 2 in the block
     - synchronous to ``core_clk``, forwarded with the pattern data
   * - ``rx_fclk``
     - in
     - 500 MHz
     - receive front-end, forwarded with the capture data
     - asynchronous to ``core_clk``, frequency-locked to ``tx_fclk`` in
       loopback
   * - ``hclk``
     - in
     - 250 MHz
     - fabric
     - asynchronous to every other clock

The chip balances its spine to the ``core_clk`` pin. Inside the block,
signals cross between ``core_clk``, ``rx_fclk`` and ``hclk`` only through
synchronizers with held data and through the two-clock capture SRAMs, so
the chip needs no phase relation between them. The calibration relies on ``rx_fclk`` having exactly the frequency of
``tx_fclk`` during loopback, which holds when the receive front-end recovers
its clock from the looped-back signal or derives it from the same reference.
A frequency offset would move the received pattern through the capture
windows from one phase to the next.

Each interface is timed at the block's pins as follows.

.. list-table::
   :header-rows: 1

   * - Interface
     - Reference
     - Outside the block
   * - capture inputs ``cap_*``
     - rising edge of ``rx_fclk`` at its pin
     - data changes no sooner than 250 ps and is settled by 1,000 ps after
       the edge
   * - pattern outputs ``pat_*``
     - falling edge of ``tx_fclk`` at its pin
     - the front-end needs 700 ps of setup and 300 ps of hold
   * - coefficient outputs
     - ``core_clk``
     - 500 ps output delay
   * - coefficient inputs (``coef_*_ready``)
     - ``core_clk``
     - 450 ps input delay
   * - AHB inputs and outputs
     - ``hclk``
     - 1.8 ns input and output delay

The block launches ``pat_*_data`` and ``pat_*_valid`` on the rising edge of
``tx_fclk`` and forwards ``tx_fclk`` from the same clock tree. The front-end
samples on the falling edge, 1,000 ps later, so data may change at the pins
from 700 ps before to 300 ps after each rising edge. The 33 pins of each
lane lie within 40 ps of each other, and the front-end must keep its own
routing of each lane matched to the forwarded clock, because the window is
defined at the block's pins.

Every capture pin feeds one flop through its port buffer with no other
logic, and the 33 flops of a lane sample within 20 ps of each other, all 132
within 60 ps. The budgets of the coefficient and AHB ports are set in the
block against the mean clock arrival at its registers, and the hand-off SDC
fixes that reference to one register's clock pin.

.. list-table::
   :header-rows: 1

   * - Measured at SS
     - Limit
     - Value
     - Run
   * - ``core_clk`` insertion from the corner pin
     - 350 ps
     - 320.7 ps
     - r34
   * - ``tx_fclk`` insertion through the divider
     - 420 ps
     - 396.4 ps
     - r34
   * - spread of the 33 pins of one pattern lane
     - 40 ps
     - 34.5 ps (XQ)
     - r34
   * - sampling offset spread in one capture lane
     - 20 ps
     - 12.1 ps (XQ)
     - r34
   * - sampling offset spread over all capture lanes
     - 60 ps
     - 18.9 ps
     - r34
   * - mean clock arrival at the port registers, ``core_clk``, ``rx_fclk``,
       ``hclk``
     -
     - 271.1, 196.3, 136.5 ps
     - r34, sign-off

Every figure that includes an SRAM clock pin, the ``core_clk`` insertion
among them, is an estimate, because the kit's SRAM views are typical-only.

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
6. For each calibration, set the local oscillator to phase 0, then write
   CTRL.START. On each phase interrupt, read STATUS.REQ_PHASE, step the
   local oscillator to that phase, wait for it to settle, clear
   IRQ_STATUS.PHASE and write CTRL.PHASE_ACK.
7. On the DONE or ERROR interrupt, read STATUS.OUTCOME and clear IRQ_STATUS.

The phase weights are chosen for the LO phases that firmware steps. For
steps of 90 degrees, a weight set that follows the cosine and sine of each
phase gives every coupled I/Q pair the same gain and sign. ALIGN is needed
again only after STOP, after ``rx_rst_n`` (which clears STATUS.ALIGNED) or
after ``core_rst_n``. After ``rx_rst_n``, firmware writes ALIGN no sooner
than 8 ``rx_fclk`` cycles (16 ns) after the release. An ALIGN that reaches
the core earlier restarts the pattern but can leave STATUS.ALIGNED at 0, and
firmware then aligns again. Every new alignment needs a new lag base.

A START is refused (outcome REFUSED) while STATUS.ALIGNED is 0 or while
STATUS.CANCEL_PENDING is 1. After a calibration that ended in error,
firmware waits for CANCEL_PENDING to clear before it starts again. The pending
cancel clears when the capture side confirms it, or when ``rx_rst_n`` is
asserted. After an error the result and tap windows are undefined, and a
capture buffer holds every beat of its window sampled before the capture
ended.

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

The bits are cleared by writing 1 to them. ``irq`` follows the registers up
to 4.25 ``hclk`` cycles late at the rated clocks (one ``core_clk`` and four
``hclk`` cycles), so the interrupt controller must be level-sensitive and
the handler should read IRQ_STATUS again before it returns.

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
COEF_TIMEOUT or ABORTED, after RX_RESET during the write, and after
``core_rst_n`` during the write, when OUTCOME reads NONE. Firmware must then
either run a new calibration or restore the previous taps by its own
means.

Pattern and capture ports
-------------------------

All four pattern lanes send the same beat at the same time, beats 0 to 255
of the pattern in order and repeating while ``pat_*_valid`` is 1. After
ALIGN, valid may drop for some beats while the pattern restarts at beat 0.

``cap_*_valid`` must be 1 on all four capture lanes for every beat of a
capture window, because a gap ends the calibration with outcome
CAPTURE_GAP.

Scan test
---------

Every flop except those of the reset synchronizers and the clock divider is
on one of 8 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. A shift
runs as follows:

1. ``test_mode`` is held at 1 for the whole test. Every flop then runs on
   ``core_clk`` through the test clock muxes, ``tx_fclk`` forwards
   ``core_clk``, the SRAMs are disabled, and ``rx_fclk`` and ``hclk`` are
   not used.
2. ``core_rst_n`` and ``rx_rst_n`` are held deasserted (1) through the
   shift.
3. ``scan_en`` is set to 1, and ``core_clk`` shifts the chains at up to
   100 MHz.

The chains are stitched by placement, one clock tree after another, with a
lockup latch wherever a chain passes from one tree to the next. The scan
flop (SDFH) inverts from SI to its output, so a chain with an odd number of
flops inverts and ``scan_out`` then gives the complement of the bit shifted
in. In the RTL ``scan_out`` reads 0, and it is driven only in the netlist
after scan insertion.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - ``scan_out`` against ``scan_in``
     - Release (run)
   * - 0
     - 1,107
     - 3
     - inverted
     - 1.3, both grades (r34)
   * - 1, 2, 4, 5, 6
     - 1,107 each
     - 0
     - inverted
     - 1.3, both grades (r34)
   * - 3, 7
     - 1,108 each
     - 0
     - same
     - 1.3, both grades (r34)
   * - 0 to 7
     - 1,107 each
     - 3 in chain 0
     - inverted
     - 1.1 (r16)

Release 1.3 has two more flops than release 1.1 (the cancel tag's capture
side, ``u_capture_ctrl.cancel_held``, and ``u_sequencer.cap_cancel_tag``),
so chains 3 and 7 grow to 1,108 flops and no longer invert. A test program
written for release 1.1 must be changed for those chains. The order of
each chain is in the chain list beside the final database.

A full load therefore takes 1,108 shift cycles, 11.08 us at 100 MHz. The
flow writes the order of every chain to ``scan_chains.txt`` beside the final
database.

Supply
------

The block is supplied through its M9 pins, which are vertical straps 1.6 um
wide at a 10.8 um pitch, VDD and VSS alternating 5.4 um apart. Below them
M8 straps of 1.6 um at 5.4 um, M7 straps of 0.544 um at 10.8 um (with two
more VDD straps over the tap SRAMs, added by the ECO), and M5 and M6 straps
at 5.4 um reach the cell rails on M1 and M2. The SRAMs take their supply
from the M5 straps. Signals route inside the block on M2 to M7, which the
LEF blocks over the whole outline. M8 and M9 carry only the supply straps,
so the chip may run no signal over the block on those layers either.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - Centres (um)
     - Length (um)
     - Run
   * - VDD
     - 12
     - x 11.56 to 130.36
     - y 2.151 to 205.209
     - r34
   * - VSS
     - 13
     - x 6.16 to 135.76
     - y 2.151 to 205.209
     - r34

The specification limits static IR drop to 3% per rail, measured from the
block's own M9 pins and counting 2 mW for each of the 19 SRAMs. The drop in
the chip grid adds to it, so the chip's budget must leave the block its 3%
on each rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Worst drop
     - Run
   * - VDD
     - 3%
     - 2.68%, at the tap SRAMs
     - r34, sign-off
   * - VSS
     - 3%
     - 2.75%
     - r34, sign-off

The analysis takes the logic power from the activity of the workload bench
run, 116.2 mW in all with the SRAMs on r34. Both drops are estimates,
because an SRAM's power is only what its Liberty view and the 2 mW allowance
state.

Hand-off views
--------------

``make handoff`` builds each view from the final database into
``build/monsoon_lbc/handoff/`` and reads each one back.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the block with the kit's standard cells merged in
   * - LEF
     - abstract of class BLOCK with the signal pins, the VDD and VSS straps
       on M8 and M9 as supply pins and a blockage over the whole outline on
       M1 to M7
   * - Liberty
     - one timing model for each mode (func, shift) and corner (SS, TT, FF),
       written from the final database and its SPEF with that corner alone
       loaded and with zero drive on every input
   * - SDC
     - the constraints of each mode as OpenSTA writes them back after
       reading them on the final database at SS, with the written reason of
       every exception
   * - netlist
     - scan-inserted Verilog netlist of the final database
   * - SPEF
     - parasitics extracted from the final database
   * - report
     - the spread of each capture lane's sampling offsets and of each
       pattern lane's pins, the ``core_clk`` insertion from the corner pin
       and the ``tx_fclk`` insertion through the divider, at SS in func mode

The block's own SDC sources a helper of the sign-off tool that places each
port budget against the mean clock arrival of the built tree. The hand-off
SDC has those budgets resolved, each against the clock pin of the register
nearest that mean, so it reads in OpenSTA with no helper and no flag.

The views leave out the following, and the chip must cover it from the
netlist and SPEF or by other means:

* The SRAMs have no layout in the kit, so their cells are empty in the GDS.
* Every arc through an SRAM rests on the kit's typical-only views, at every
  corner, and is an estimate.
* The models list VDD and VSS as plain inputs.
* The func models give ``tx_fclk`` and the pattern outputs rising-edge
  arcs from ``core_clk``, and the shift models give the six ``scan_in`` and
  six ``scan_out`` ports behind clock gates their arcs. OpenSTA's model
  writer leaves these out, so a step of ``make handoff`` adds each from STA
  of the final database at that corner, and the model says so in a comment.
* OpenSTA's model writer keeps one clock-to-output per output, the latest.
  Every clock arc to an output, those of the pattern outputs, ``scan_out``
  and ``tx_fclk`` included, therefore has two more arcs with the earliest
  arrival, one for each output transition, added by a step of
  ``make handoff`` from STA of the final database. The chip's STA takes the
  latest for setup and the earliest for hold. The coefficient outputs need
  them most, because their earliest arrival lies up to 254 ps before the
  latest at SS (r11).
* The delay arcs carry no derate, so the chip derates them like any cell.
  The setup and hold values of the inputs include the block's own derates
  (5%, and 10% on the SRAMs), because a chip's ``set_timing_derate
  -cell_delay`` does not reach a check arc. They are right for a chip that
  uses the same derates.
* The check values are scalars, measured with an ideal edge at the pin. The
  transition that the chip's driver gives the pin slows the first cell
  inside, which the models leave out (up to 5.0 ps of setup at SS).
* To time the pattern port from the model, the chip defines ``tx_fclk`` and
  ``tx_fclk_out`` on the model's ``tx_fclk`` pin and adds
  ``set_multicycle_path -hold 1 -start -from core_clk -to tx_fclk_out``,
  because the model launches the pattern on every ``core_clk`` edge. The
  pattern port is then pessimistic by the clock reconvergence credit of the
  clock path from ``core_clk`` through the divider to the root of the
  pattern clock tree. The pattern registers share that path with the
  ``tx_fclk`` pin inside the block, and no model can carry the credit. On
  release 1.0's final database, rebuilt, the credit is 36.9 to 43.6 ps at
  SS, up to 31.7 ps at TT and up to 25.4 ps at FF.
* ``test_mode`` and ``scan_en`` are constant in each mode and have no arcs,
  nor have ``rx_fclk`` and ``hclk`` in shift, where they are not used, and
  ``htrans[0]``, which the slave does not read.
* Only the shift is timed in test mode. The capture cycle of a scan test
  has no constraints of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off state of the views
   * - r11
     - SIGNOFF FAIL, on two open nets ahead of scan chain 0's first flop
       (routing, LVS and parasitics); every timing check passes
   * - r13
     - SIGNOFF PASS in both modes at SS, TT and FF, release 1.0 (commit
       d857414); the earlier model comparison passes 42 of 42 rows, worst
       33.8 ps, against a bound of 40 ps
   * - r16
     - SIGNOFF PASS in both modes at SS, TT and FF, release 1.1 (the ECO's
       final database); the model comparison passes 42 of 42 rows within
       6 ps optimistic and 10 ps pessimistic
   * - r34
     - SIGNOFF PASS in both modes at SS, TT and FF, release 1.3, both
       grades; the model comparison passes 42 of 42 rows on each, at worst
       +5.1 and -8.0 ps at 1,000 MHz and +5.3 and -7.4 ps at 1,100 MHz

Timing model comparison
-----------------------

``make handoff-models`` times each mode at SS, TT and FF twice, once from
the model in a one-instance wrapper and once from the final netlist with its
SPEF. Both sides read the mode's constraints with every port budget counted
from the clock at its port. The worst setup and hold slack at every port and
the arrival of ``tx_fclk`` are compared by group of ports, as the model's
figure less the netlist's, so that a positive difference is optimistic. The
netlist's clock reconvergence credit is taken out of its slack first,
because a model cannot carry it, and the largest credit of each group is
reported beside it.

On release 1.0's final database, rebuilt, the comparison of the earlier
models passed 42 of 42 rows against a bound of 40 ps. The rows above 10 ps
and their causes were as follows.

.. list-table::
   :header-rows: 1

   * - Rows
     - Before
     - After
     - Cause and fix
   * - func capture at SS, and coefficient, AHB and scan at every corner,
       setup and hold
     - +11.4 to +33.0 ps (``coef_tx_ready`` setup at SS)
     - -7.0 to +1.5 ps
     - The writer leaves every derate out of the check values, and the
       chip's cell delay derate does not reach a check arc. The check values
       of the inputs now include the block's derates.
   * - shift scan, setup, every corner
     - +15.8 to +23.5 ps
     - -5.2 to -2.8 ps
     - as above
   * - shift scan, hold, every corner
     - +17.7 to +33.8 ps (``scan_out[1]`` at SS)
     - -2.7 to -1.2 ps
     - The ``scan_out`` ports behind clock gates had the latest arrival only.
       They now have earliest-arrival arcs.
   * - func pattern, setup and hold, every corner
     - -15.2 to -26.0 ps
     - -0.8 to +3.5 ps, credit 25.4 to 43.6 ps
     - The model has no reconvergence credit, which the comparison now takes
       out and reports. The pattern outputs also had the latest arrival only.
   * - forwarded clock, early arrival, both modes at SS and TT, shift at FF
     - +10.6 to +18.0 ps
     - -3.2 to -1.3 ps
     - ``tx_fclk`` had the latest arrival only, while STA times its early
       edge with the early slews and pin loads. It now has earliest-arrival
       arcs.

The derates were first measured with the port budgets against their
reference pins inside the block. The clock path to a reference pin is
derated too, which put 12.5 ps too much into the hold value of
``coef_tx_ready`` at SS, so the model session now counts the budgets from
the clock at its port, as the comparison and a chip do.

Two terms remain after these fixes, and they set the bounds:

* The check values leave out the transition of the chip's driver at the
  input (15 to 18 ps from the constraints' BUFx4 at SS), which slows the
  first cell inside. This makes a model up to 5.0 ps optimistic in setup
  (``rx_rst_n`` at SS) and 1.5 ps in hold.
* At the outputs the model's latest arrival is up to 5.8 ps later and its
  earliest up to 7.2 ps earlier than the netlist's (``hrdata`` at SS), which
  is pessimistic both ways. Their earliest-arrival tables are not monotonic
  in load below 11.5 fF, and the lookup at the 5 fF port load plus the
  output's own 6.5 fF falls at the end of that range. This was not traced
  further.

A port may therefore be 6 ps optimistic (``MODELS_BOUND``), above the
5.0 ps of the input transition and below the block's own hold margin of
6.6 ps at FF (r13). It may be 10 ps pessimistic (``MODELS_PESSIMISM``), the
7.2 ps of the output tables rounded up. The arrival of ``tx_fclk`` may differ by 6 ps
either way. A pessimistic model is safe at the chip, so the wider bound only
has to catch a wrong arc. A rebuilt database whose comparison exceeds
either bound needs its cause found before the bound is raised. These are
the widest rows of the comparison after the fixes:

.. code-block:: text

    func   ss  pattern             264    43.6     +3.5 pat_yi_data[17]            +1.5 pat_xi_valid           PASS
    func   ss  ahb                 182     0.0     -5.8 hrdata[0]                  -7.0 hrdata[24]             PASS
    func   ss  reset                 2     0.0     +5.0 rx_rst_n                      -                        PASS
    shift  ss  ahb                  70     0.0     -4.6 hrdata[0]                  -7.2 hrdata[24]             PASS
    shift  ss  scan                 32     0.0     -5.2 scan_out[7]                -2.7 scan_out[0]            PASS
    compare: PASS, 42 rows within 6 ps optimistic and 10 ps pessimistic

``make handoff-models-bad`` makes the setup arc of ``cap_xi_data[5]`` 200 ps
longer in a copy of the func SS model, and the comparison must fail on that
port:

.. code-block:: text

    func   ss  capture             264     0.0   -198.7 cap_xi_data[5]             -0.4 cap_yq_data[7]         FAIL, setup differs by -198.7 ps at cap_xi_data[5], pessimistic
    compare: FAIL, 1 of 7 rows fail

The 1,100 MHz grade
-------------------

Release 1.3's 1,100 MHz grade is a drop-in for its 1,000 MHz grade at
core_clk 909 ps, tx_fclk and rx_fclk 1,818 ps and hclk 4,000 ps. Its die,
pins, pin layers and pin order are the 1,000 MHz grade's (the grade's
sign-off compares them with that final database and finds no change), so
its LEF can take the other's place. Its port budgets are given in the
interface specification, section 1,100 MHz speed grade. Its views below
are those of run r34.

``make signoff`` writes its views into ``build/monsoon_lbc_1100/handoff/``,
with the same names and the same kinds as the 1,000 MHz grade's (section
Hand-off views). Its Liberty models are written at the grade's clocks, and its
func SDC is ``constraints/monsoon_lbc_1100_func.sdc`` with the port budgets
resolved; its shift SDC is release 1.x's.

.. list-table::
   :header-rows: 1

   * - Item, run r34 (the views' database)
     - Value
   * - core_clk insertion from the corner pin, SS
     - 318.8 ps, at a capture regfile's read clock
   * - tx_fclk insertion through the divider, SS
     - 394.4 ps, at the tx_fclk port's falling edge
   * - pattern lane spread, the 33 pins of a lane
     - 30.6 (XI), 32.7 (XQ), 24.4 (YI), 25.9 ps (YQ), within 40 ps
   * - capture sampling offsets
     - 6.3 (XI), 5.9 (XQ), 3.8 (YI), 8.9 ps (YQ) in a lane, 19.8 ps over
       all
   * - mean clock arrival at the port registers, ``core_clk``, ``rx_fclk``,
       ``hclk``, SS
     - 273.1, 209.3, 136.0 ps
   * - Liberty arc sets
     - 1,142 in func and 756 in shift, at SS, TT and FF, 454 pins each
   * - models against the netlist
     - 42 of 42 rows within the bounds, +5.3 ps optimistic at worst
       (rx_rst_n, func SS setup) and 7.4 ps pessimistic (coef_tx_valid,
       func SS hold)
   * - power on the workload at the grade's clocks
     - 123.7 mW at TT (estimate)
   * - static IR drop
     - 1.89% on VDD, 2.39% on VSS, at the tap SRAMs' supply pins

The grade's grid has more straps than the 1,000 MHz grade's over the two
tap SRAMs in the south-east corner (M5 and M6 at half pitch, and three more
VDD straps on M7). They lie inside the block and do not change its supply pins.
