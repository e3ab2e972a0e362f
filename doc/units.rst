Monsoon-LBC units
=================

This part of the specification fixes the units of the RTL and the signals
between them. Register and port behaviour is in the interface specification.
Every module is in ``rtl/``, one module per file named after the module.

Conventions
-----------

- ``clk`` names a unit's clock. ``rst`` is an active-high synchronous reset
  from the unit's domain. Only ``lbc_reset_sync`` has an asynchronous reset.
- Every flop is on a rising edge. No flop has an initial value.
- A toggle is a one-bit flop that changes once per event. Data sent with a
  toggle is held from the toggle's change until the answer.
- Crossing synchronizers are ``lbc_sync`` instances in the receiving domain.
  Toggles cross with 4 stages and reset states with 2, so that a domain always
  sees its partner's reset before any toggle that the reset cleared.
- Memories are reached only through the ``lbc_sram_*`` and
  ``lbc_regfile_128x64`` wrappers. A macro's inputs (``ce``, ``we``,
  ``addr``, ``wdata``) come straight from flops, and its read data goes
  straight into the wrapper's output register. Where a memory has several
  users, the top selects the request by slot or owner and registers it, so a
  unit's request in cycle k reaches the macro in cycle k+1 and is answered on
  ``rdata`` in cycle k+3. A single-user memory's request may be registered by
  its user, with the same cycle k+3 answer counted from the request logic.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Net
     - Made by
     - Drives
   * - ``core_clk``
     - port
     - all core logic, SRAM ``clk`` pins, capture RAM ``rclk``, the divider
   * - ``tx_clk``
     - ``lbc_clock_div2`` then ``lbc_clock_mux`` (``core_clk`` in test mode)
     - pattern output flops, the ``tx_fclk`` port
   * - ``rx_clk``
     - ``lbc_clock_mux`` of port ``rx_fclk`` (``core_clk`` in test mode)
     - capture flops and capture control, capture RAM ``wclk``
   * - ``h_clk``
     - ``lbc_clock_mux`` of port ``hclk`` (``core_clk`` in test mode)
     - AHB slave

.. list-table::
   :header-rows: 1

   * - Reset
     - Made by
     - Notes
   * - ``core_rst``
     - ``lbc_reset_sync`` on ``core_clk`` from ``core_rst_n``
     - two asynchronous-assert stages and two plain stages, so assertion is
       synchronous as well as release
   * - ``tx_rst``
     - ``lbc_reset_sync`` on ``tx_clk``, asserted by ``core_rst``
     - released four ``tx_clk`` edges after the divider restarts; its
       assertion comes from a ``core_clk`` flop and is timed
   * - ``rx_rst``
     - ``lbc_reset_sync`` on ``rx_clk`` from ``rx_rst_n``
     - as ``core_rst``
   * - ``h_rst``
     - ``~hresetn``
     - no synchronizer, as AMBA defines it

The divider is held by ``core_rst`` delayed by six ``core_clk`` cycles. The
delay gives the ``tx_clk`` logic three edges with ``tx_rst`` asserted before
the clock stops, so the pattern port and the align toggle are cleared, and
its even length keeps the phase between ``frame`` and ``tx_clk``. ``tx_clk``
then stands still until the core leaves reset. Every clock gate's enable is ORed with its domain's reset.

Frame counter
-------------

``frame[2:0]`` is a ``core_clk`` counter in the top, cleared by ``core_rst``
and incremented every cycle. The divider is released by the same reset, so
``tx_clk`` rises on the ``core_clk`` edges that end frames 1, 3, 5 and 7.
``frame`` allots the single port of each pattern RAM:

- slots 0 and 4: the lane's pattern unit,
- slots 1, 2, 3, 5 and 6: correlator clusters 0 to 4,
- any slot: the AHB window, only while the engine is idle and the pattern is
  stopped.

Each capture RAM read port serves correlator cluster ``c`` in slot ``c`` and
the AHB window while the engine is idle.

Datapath units
--------------

``lbc_pattern_ctrl`` and ``lbc_pattern_lane`` (x4)
  The lane's core part reads one word in slots 0 and 4 of each frame and
  passes it to its ``tx_clk`` part, which sends the low half and then the
  high half. ``lbc_pattern_ctrl`` holds the run state, the transmit beat
  counter and the align toggle. Its core inputs are ``pattern_start`` (pulse:
  start or restart at beat 0) and ``pattern_stop`` (pulse). It returns
  ``pattern_run`` (level, core). When beat 0 is launched after a start it
  changes ``align_toggle`` (``tx_clk``), which goes to the capture control.
  Each lane's RAM port is ``pat_ce``, ``pat_addr[6:0]``, ``pat_rdata[63:0]``.
  Its outputs ``pat_data[31:0]`` and ``pat_valid`` come straight from
  ``tx_clk`` flops.

``lbc_capture_ctrl`` and ``lbc_capture_lane`` (x4), ``rx_clk`` domain
  Each lane has its 33 capture flops fed straight from the pins, then a write
  stage that writes each beat into its half-word through the regfile's write
  mask (``wen``, ``waddr[6:0]``, ``wdata[63:0]`` with the beat in both halves,
  ``wmask[63:0]``), at the second edge after its capture flop. The lane drives
  the write ports of both of its buffers. The write stage has a clock gate,
  enabled while a capture window is open.
  ``lbc_capture_ctrl`` holds the free-running beat counter, which
  ``align_toggle`` zeroes, and the capture state. Core interface (toggles and
  held data, synchronized on the receiving side):

  - in: ``cap_req_toggle``, ``cap_req_buffer``, ``cap_req_beat[7:0]``,
    ``cap_cancel_toggle``, ``core_in_reset`` (level)
  - out: ``cap_done_toggle``, ``cap_done_status[1:0]`` (0 complete, 1 gap,
    2 cancelled), ``align_ack_toggle``, ``rx_in_reset`` (level, ``rx_rst``)

  Every capture request gets exactly one done toggle. A cancel with no
  capture pending or running is ignored. While ``core_in_reset`` is seen, the
  capture state is cleared and the last-seen copies of the core toggles reload
  from their synchronized inputs.

``lbc_correlator``, ``lbc_corr_cluster``, ``lbc_mac8``
  ``CLUSTERS`` (3, 4 or 5, default 4) clusters of eight MACs. A phase's 32
  tasks are numbered ``k = 8*t + 2*r + h`` (transmit lane ``t``, receive lane
  ``r``, half ``h`` of the 16 lags); pass ``n`` gives task ``n*CLUSTERS + c``
  to cluster ``c``. A cluster computes lags ``8h`` to ``8h+7`` and writes its
  eight sums into the phase's result RAM at ``16*(4t+r) + 8h + j``. The
  transmit sample is chained through the cluster's eight MACs while all of
  them take the same receive sample, so MAC ``j`` ends its task one cycle
  after MAC ``j-1`` and each sum is read out in the cycle that its clear mux
  starts the next task. Tasks therefore run back to back at 1,024 cycles, and
  one result register per cluster suffices. Clusters start 9 cycles apart,
  so their result writes never meet. ``lbc_mac8`` is an operand register pair, an 8x8 signed
  product register (16 bits) and a 32-bit accumulator whose loop holds only
  the adder and its clear mux. Each cluster has one ``lbc_clock_gate``.

  - control: ``start`` (pulse), ``phase[1:0]``, ``lag_base[9:0]`` (held while
    busy), ``abort`` (pulse), ``busy``, ``done`` (pulse)
  - pattern RAMs, one port per transmit lane ``t``: ``pat_ce[t]``,
    ``pat_addr[t]``, and ``pat_rdata[t]`` from the shared output register;
    requests only in the clusters' slots
  - capture RAMs, one port per receive lane ``r``: ``cap_ce[r]``,
    ``cap_addr[r]``, ``cap_rdata[r]``; the top routes them to buffer
    ``phase mod 2``
  - result RAM: ``res_ce``, ``res_addr[7:0]``, ``res_wdata[31:0]`` (writes
    only), routed by the top to result RAM ``phase``

Control units
-------------

``lbc_ahb_slave``, ``h_clk`` domain
  Decodes size, alignment and mapped ranges, and answers those errors itself.
  Passes every other transfer to the core as a request toggle with held
  ``req_addr[15:0]``, ``req_write`` and ``req_wdata[31:0]``. It waits for the
  core's acknowledge toggle with held ``ack_rdata[31:0]`` and ``ack_error``.
  While the core is seen in reset (``core_in_reset``, 2 stages), it answers
  ERROR at once, and a waiting transfer ends with ERROR. ``irq`` is the
  synchronized core interrupt level, registered.

``lbc_regs``, ``core_clk`` domain
  The core end of the AHB handshake. It holds the registers, decodes the
  core-side errors, performs memory window accesses through the top's
  memory ports and returns read data. While ``h_rst`` is seen (``hresetn``
  synchronized, 2 stages), it forgets an unanswered request and reloads the
  last-seen request toggle.

``lbc_sequencer``
  Runs a calibration as the interface specification states: settle, capture
  requests and timeouts, phase requests, correlations, solve, coefficient
  write, outcome and interrupts. It owns the core ends of the capture
  handshake and the cancel.

``lbc_solver`` and ``lbc_mac18x24`` (x2)
  Runs the five solve steps with two 18x24 MACs with 48-bit accumulators. It
  reads the four result RAMs and the Gram RAM, writes the eight lane vectors
  into the tap RAMs (transmit vectors into the transmit tap RAM, receive
  vectors into the receive tap RAM, at ``16*L + l``), then reads each lane
  vector back and overwrites it with the lane's taps. One Gram read serves
  both MACs, which work on transmit lane ``L`` and receive lane ``L``
  together. It has one ``lbc_clock_gate``.

``lbc_coef_writer``
  Reads both tap RAMs and drives the two coefficient channels, with the
  timeout.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Contains
   * - ``lbc_sram_128x64``, ``lbc_sram_256x32``, ``lbc_sram_64x28``
     - ``fakeram7_*`` (``ce`` forced low in test mode), output register
   * - ``lbc_regfile_128x64``
     - ``fakeregfile_128x64`` (write port on ``rx_clk``, read port on
       ``core_clk``, both disabled in test mode), read output register
   * - ``lbc_clock_gate``
     - ``ICGx*`` cell; test enable on ``scan_en``
   * - ``lbc_clock_mux``
     - two-input clock selector, ``test_mode`` picks ``core_clk``
   * - ``lbc_clock_div2``
     - one fast flop and an inverter, outside the scan chains
   * - ``lbc_sync``
     - ``STAGES`` flops in a chain
   * - ``lbc_reset_sync``
     - two asynchronous-assert flops and two plain flops

Memories and their users
------------------------

.. list-table::
   :header-rows: 1

   * - Instance (in the top)
     - Wrapper
     - Users
   * - ``g_pattern[t].u_pattern_ram``
     - ``lbc_sram_128x64``
     - pattern lane ``t`` (slots 0, 4), correlator (its slots), AHB (idle,
       pattern stopped)
   * - ``g_capture[r].g_buffer[b].u_capture_ram``
     - ``lbc_regfile_128x64``
     - write: capture lane ``r``; read: correlator (phase ``p`` reads buffer
       ``p mod 2``), AHB (idle)
   * - ``g_result[p].u_result_ram``
     - ``lbc_sram_256x32``
     - write: correlator in phase ``p``; read: solver, AHB (idle)
   * - ``u_gram_ram``
     - ``lbc_sram_256x32``
     - write: AHB (idle); read: solver, AHB (idle)
   * - ``g_tap[k].u_tap_ram``
     - ``lbc_sram_64x28``
     - solver (read and write), coefficient writer, AHB (idle); ``k`` = 0
       transmit, 1 receive
