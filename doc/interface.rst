Monsoon-LBC interface
=====================

Monsoon-LBC is driven by firmware over AHB-Lite. Firmware loads a periodic
pattern and an inverse Gram matrix, sets weights and scaling, aligns the
loopback and starts a calibration. The block then captures the four receive
lanes at four local-oscillator phases that firmware steps on request,
correlates every transmit lane with every receive lane, solves 16-tap transmit
and receive responses and sends them over the two coefficient channels. This
document states what is seen at the ports and in the registers. Internal
structure is described in the specification.

Lanes are numbered 0 to 3 in the order XI, XQ, YI, YQ. Lanes 0 and 1 form the
X polarization and lanes 2 and 3 the Y polarization. All samples are signed
8-bit two's complement.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, clears the core_clk and tx_fclk logic
   * - ``rx_fclk``
     - in
     - 1
     -
     - Forwarded receive clock, 500 MHz, asynchronous to ``core_clk``
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - Capture reset, active low, clears the rx_fclk logic
   * - ``cap_xi_data``, ``cap_xq_data``, ``cap_yi_data``, ``cap_yq_data``
     - in
     - 32 each
     - rx_fclk
     - Receive beats, four samples each
   * - ``cap_xi_valid``, ``cap_xq_valid``, ``cap_yi_valid``, ``cap_yq_valid``
     - in
     - 1 each
     - rx_fclk
     - Beat valid
   * - ``tx_fclk``
     - out
     - 1
     -
     - Forwarded transmit clock, ``core_clk`` divided by 2
   * - ``pat_xi_data``, ``pat_xq_data``, ``pat_yi_data``, ``pat_yq_data``
     - out
     - 32 each
     - tx_fclk
     - Pattern beats, four samples each
   * - ``pat_xi_valid``, ``pat_xq_valid``, ``pat_yi_valid``, ``pat_yq_valid``
     - out
     - 1 each
     - tx_fclk
     - Pattern running
   * - ``coef_tx_valid``, ``coef_tx_addr``, ``coef_tx_data``
     - out
     - 1, 6, 28
     - core_clk
     - Transmit taps to the precompensator
   * - ``coef_tx_ready``
     - in
     - 1
     - core_clk
     - Precompensator ready
   * - ``coef_rx_valid``, ``coef_rx_addr``, ``coef_rx_data``
     - out
     - 1, 6, 28
     - core_clk
     - Receive taps to the receive corrector
   * - ``coef_rx_ready``
     - in
     - 1
     - core_clk
     - Receive corrector ready
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 250 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, must be asserted and released synchronously to
       ``hclk``
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 16, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - Interrupt, active high level
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: every flop on ``core_clk``, SRAMs disabled
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - core_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - core_clk
     - Scan chain outputs

In functional mode ``test_mode`` and ``scan_en`` are 0. ``scan_out`` is driven
only once the scan chains are stitched into the netlist, and reads 0 in the
RTL.

Sample order
------------

A beat carries four consecutive samples. Bits ``[8k+7:8k]`` hold sample ``k``
of the beat, so bits ``[7:0]`` hold the earliest sample. Beat ``b`` of the
pattern carries pattern samples ``4b`` to ``4b+3``. Capture beat ``b`` (the
``b``-th beat of a capture window) carries captured samples ``4b`` to
``4b+3``.

Memory words are 64 bits, eight samples. Word ``a`` of a pattern or capture
buffer holds samples ``8a`` to ``8a+7``, sample ``8a+k`` in bits
``[8k+7:8k]``. Its low half (bits ``[31:0]``) is beat ``2a`` and its high half
beat ``2a+1``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Seen elsewhere
   * - ``core_rst_n``
     - 64 ns (64 ``core_clk`` cycles, 16 ``hclk`` cycles, 32 ``rx_fclk`` cycles)
     - every register and state of the core_clk and tx_fclk logic. The
       pattern stops and ``tx_fclk`` stands still at 1. After the release
       ``tx_fclk`` first falls on the 11th or 12th ``core_clk`` edge and
       first rises one ``core_clk`` cycle later.
     - AHB transfers to mapped addresses end with ERROR, no wait state, while
       the core is seen in reset, and a transfer waiting on the core ends with
       ERROR. The core leaves reset on the 4th or 5th ``core_clk`` edge after
       the release, and the slave sees this on the 2nd or 3rd ``hclk`` edge
       after that. A transfer whose address phase is on or before that edge
       still ends with ERROR, which can happen up to 17 ns (4.25 ``hclk``
       cycles) after the release. The capture logic cancels a pending capture
       and forgets its alignment.
   * - ``rx_rst_n``
     - 64 ns (32 ``rx_fclk`` cycles)
     - the capture logic, its beat counter and alignment
     - The core clears STATUS.ALIGNED. A calibration in progress ends with
       outcome RX_RESET and a pending cancel is complete.
   * - ``hresetn``
     - 64 ns (16 ``hclk`` cycles)
     - the AHB slave and the ``irq`` output register
     - The core forgets a request that it has not yet answered. A write that
       reached the core before the reset was seen there may or may not take
       effect. Registers keep their values.

``core_rst_n`` and ``rx_rst_n`` may assert asynchronously. Their release is
synchronized inside the block, and the clocks must run during the minimum
length. ``hresetn`` must be asserted synchronously to ``hclk``, which is
narrower than AMBA, where HRESETn may assert asynchronously. Its release
follows AMBA, and the slave takes a transfer in the first cycle after it. A
reset shorter than its minimum length leaves the handshakes between clock
domains in an undefined state.

Where a delay is given as one of two clock edges, the later edge applies
when a synchronizer takes the change one edge late.

No port accepts a transfer while the logic behind it is in reset. While
``core_rst_n`` is effective, ``coef_tx_valid`` and ``coef_rx_valid`` are 0,
and so are every ``pat_*_valid`` and ``pat_*_data`` once ``tx_fclk`` has
run. At power-up ``tx_fclk`` stands still during the reset, because
``core_rst_n`` holds its divider, so ``pat_*_valid`` and ``pat_*_data`` are
unknown until the first ``tx_fclk`` edges after the release of
``core_rst_n``, and 0 from then until a pattern starts. The receiver of the
pattern port ignores them until ``tx_fclk`` runs. While ``rx_rst_n`` is
effective nothing is written to the capture buffers.

Capture port
------------

Data and valid are sampled on the rising edge of ``rx_fclk``. They change no
sooner than 250 ps and are settled by 1,000 ps after the launching edge at the
pins. Each pin feeds one capture flop directly. A capture window is 256
consecutive beats, and each of its beats must have ``valid`` high on all four
lanes. A beat with ``valid`` low on any lane ends the capture with outcome
CAPTURE_GAP. Beats outside a capture window are ignored.

A beat reaches its capture buffer at most 4 ``rx_fclk`` cycles after the edge
that samples it at the pins.

Pattern port
------------

``tx_fclk`` is ``core_clk`` divided by two. Data and valid change after the
rising edge of ``tx_fclk`` and are meant to be sampled on its falling edge.
At the pins, data is stable at least 700 ps before and 300 ps after the
falling edge.

While the pattern runs, ``pat_*_valid`` is 1 and the lanes send beats 0 to 255
of their pattern RAMs, in order and repeating, all four lanes on the same
beat. Once ``tx_fclk`` has run, ``pat_*_data`` is 0 whenever ``pat_*_valid``
is 0, which covers a stopped pattern, a restart and the core reset.
CTRL.ALIGN starts the pattern, or restarts it, at beat 0 within 64 core
cycles. During a restart valid may drop for some beats. CTRL.STOP stops it
at the next beat boundary, before the write's data phase ends.

Coefficient port
----------------

Each channel transfers one tap in every ``core_clk`` cycle in which ``valid``
and ``ready`` are both 1. Once ``valid`` is 1, address and data are held until
the transfer. After a successful solve, each channel sends its 64 taps in
ascending address order. The two channels are independent, and neither
waits for the other. Address ``16*L + i`` is tap ``i`` of lane ``L``. Data
is a signed 28-bit tap with 24 fraction bits (Q4.24), so 1.0 is 0x1000000.

If ``valid`` stays 1 with ``ready`` 0 for max(COEF_TIMEOUT, 1) consecutive
cycles on either channel, the writer times out in the last of those cycles.
Both channels drop ``valid`` in the next cycle, the taps not yet sent are not
sent, and the calibration ends with outcome COEF_TIMEOUT. STATUS.COEF_STALL
then shows which channels reached the limit. An abort drops ``valid`` the
same way. A receiver must therefore take each tap
on its own address and must not assume that all 64 arrive.

AHB-Lite slave
--------------

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are 1.
IDLE and BUSY transfers get OKAY with no wait state. Every register and memory
location is 32 bits wide.

A transfer ends with the two-cycle ERROR response and no wait state before it
when:

- ``hsize`` is not 2 (32 bits) or ``haddr[1:0]`` is not 0,
- the address is not mapped, or
- the core is seen in reset.

Any other transfer is passed to the core clock domain, and the slave holds
``hreadyout`` low until the core answers. Wait states depend on the clock
ratio. There are at least 6, and at most 9 at the rated clocks. The core
answers with ERROR when:

- the access writes a read-only register or window,
- a memory window is accessed while STATUS.BUSY is 1,
- the pattern window is accessed while STATUS.PATTERN_RUN is 1, or
- the core enters reset before it answers.

A write that ends with ERROR has no effect. A read that ends with ERROR
returns 0 on ``hrdata``. Transfers take effect in the order of their address
phases. A transfer's effect is complete before its data phase ends, so a read
that follows a write sees it.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Base
     - Size (bytes)
     - Name
     - Access
   * - 0x0000
     - 0x30
     - control and status registers
     - see below
   * - 0x0100
     - 0x80
     - WEIGHT[0..31]
     - RW
   * - 0x1000
     - 4 x 0x400
     - pattern lane ``t`` at ``0x1000 + 0x400*t``
     - RW, idle and pattern stopped
   * - 0x2000
     - 0x400
     - inverse Gram matrix
     - RW, idle
   * - 0x3000
     - 4 x 0x400
     - correlation results of phase ``p`` at ``0x3000 + 0x400*p``
     - RO, idle
   * - 0x4000
     - 0x100
     - transmit taps
     - RO, idle
   * - 0x4100
     - 0x100
     - receive taps
     - RO, idle
   * - 0x8000
     - 8 x 0x400
     - capture buffer ``b`` of lane ``r`` at ``0x8000 + 0x800*r + 0x400*b``
     - RO, idle

Every other address is unmapped.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4C424301
     - block identifier
   * - 0x04
     - CTRL
     - WO, reads 0
     - 0
     - [0] START, [1] ABORT, [2] PHASE_ACK, [3] ALIGN, [4] STOP
   * - 0x08
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] PATTERN_RUN, [2] ALIGNED, [3] PHASE_REQ,
       [5:4] REQ_PHASE, [6] CANCEL_PENDING, [11:8] OUTCOME,
       [13:12] COEF_STALL
   * - 0x0C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE, [1] ERROR, [2] PHASE
   * - 0x10
     - IRQ_ENABLE
     - RW
     - 0
     - [2:0], one enable per IRQ_STATUS bit
   * - 0x14
     - CAPTURE_BEAT
     - RW
     - 0
     - [7:0] beat of the receive beat counter at which captures start
   * - 0x18
     - LAG_BASE
     - RW
     - 0
     - [9:0] first lag in samples
   * - 0x1C
     - SETTLE
     - RW
     - 0
     - [15:0] core cycles before each capture request
   * - 0x20
     - CAPTURE_TIMEOUT
     - RW
     - 0xFFFFF
     - [19:0] core cycles from a capture request to its completion
   * - 0x24
     - COEF_TIMEOUT
     - RW
     - 0xFFFF
     - [15:0] core cycles that a coefficient channel may wait for ready
   * - 0x28
     - SCALE
     - RW
     - 0
     - [3:0] CORR_SHIFT, [12:8] VEC_SHIFT, [20:16] OUT_SHIFT, [27:24] MAIN_TAP
   * - 0x100 + 4*k
     - WEIGHT[k]
     - RW
     - 0
     - [17:0] signed weight, reads sign-extended to 32 bits

Unlisted bits read 0 and ignore writes. Offsets 0x2C and 0x30 to 0xFF and
0x180 to 0xFFF are unmapped. A STATUS read takes every field in the same
core cycle.

Writing 1 to a CTRL bit issues its command. Bits written 0 do nothing. When
several bits are 1 in one write, ABORT is taken first, then STOP, ALIGN,
START and PHASE_ACK.

``irq`` is 1 while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is 1. A change of
either register reaches ``irq`` on the 3rd or 4th ``hclk`` edge after the
next ``core_clk`` edge, within 4.25 ``hclk`` cycles at the rated clocks. A
write of 1 to an IRQ_STATUS bit in the core cycle in which the block sets
that bit leaves it set.

Outcome codes
~~~~~~~~~~~~~

STATUS.OUTCOME holds the outcome of the last calibration. It changes only
when a calibration ends or a START is refused.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - NONE
     - no calibration since reset
   * - 1
     - OK
     - taps solved and all 128 sent
   * - 2
     - ABORTED
     - CTRL.ABORT while busy
   * - 3
     - CAPTURE_TIMEOUT
     - a capture did not complete within CAPTURE_TIMEOUT cycles
   * - 4
     - CAPTURE_GAP
     - a beat in a capture window had ``valid`` low
   * - 5
     - COEF_TIMEOUT
     - a coefficient channel waited COEF_TIMEOUT cycles for ready
   * - 6
     - RX_RESET
     - the capture logic was seen in reset during the calibration
   * - 7
     - REFUSED
     - START while STATUS.ALIGNED was 0 or STATUS.CANCEL_PENDING was 1

An outcome of 1 sets IRQ_STATUS.DONE. Outcomes 2 to 7 set IRQ_STATUS.ERROR.

STATUS.COEF_STALL tells firmware which coefficient channel caused a
COEF_TIMEOUT. Release 1.0 reads 0 in these bits.

.. list-table::
   :header-rows: 1

   * - Bit
     - Channel
     - 1 when
   * - 12
     - transmit (``coef_tx_*``)
     - ``coef_tx_valid`` was 1 and ``coef_tx_ready`` 0 in each of the last
       max(COEF_TIMEOUT, 1) cycles, up to and including the cycle in which
       the writer timed out
   * - 13
     - receive (``coef_rx_*``)
     - the same for ``coef_rx_valid`` and ``coef_rx_ready``

Both bits are 1 when both channels reached the limit in the same cycle. With
COEF_TIMEOUT at 0 a channel reaches it in any cycle with ``valid`` 1 and
``ready`` 0, and a channel with ``ready`` 1 in that cycle reads 0.

The field changes exactly when OUTCOME changes. It takes the mask when a
calibration ends with COEF_TIMEOUT, and becomes 0 when a calibration ends
with any other outcome, when a START is refused and at the core reset.
``hresetn`` alone leaves it unchanged, as it leaves OUTCOME. The writer times
out in one cycle and the calibration ends in the next, when OUTCOME and
COEF_STALL are loaded together. An ABORT or a receive reset seen in either of
these two cycles ends the calibration with ABORTED or RX_RESET, and
COEF_STALL is then 0. Because a STATUS read takes both fields in one core
cycle, it never returns the OUTCOME of one calibration with the COEF_STALL
of another.

Alignment and pattern
---------------------

The receive beat counter counts ``rx_fclk`` beats modulo 256 and runs freely
once aligned. CTRL.ALIGN clears STATUS.ALIGNED, (re)starts the pattern at beat
0 and sets STATUS.PATTERN_RUN. When beat 0 is launched, the receive side is
told and zeroes its beat counter on the 5th or 6th ``rx_fclk`` edge after
the launch. It reports back, and STATUS.ALIGNED is set on the 5th or 6th
``core_clk`` edge after that.
The offset between the transmit beat count and the receive beat count is then
fixed, but is known only to within one beat, so firmware measures the lag
base once after each alignment (from the correlation results of one
calibration) and keeps it for later calibrations. The pattern and the beat
counter keep running between calibrations.

CTRL.STOP stops the pattern and clears STATUS.PATTERN_RUN and STATUS.ALIGNED.
ALIGN and STOP are ignored while STATUS.BUSY is 1. ``rx_rst_n`` clears
STATUS.ALIGNED but not PATTERN_RUN.

An ALIGN that reaches the core while ``rx_rst_n`` is asserted, or before the
core sees its release, restarts the pattern but leaves STATUS.ALIGNED at 0.
The core sees the release on the 2nd or 3rd ``core_clk`` edge after the 5th
or 6th ``rx_fclk`` edge that follows it, within 7.5 ``rx_fclk`` cycles at
the rated clocks, so firmware aligns again after that time.

Calibration
-----------

CTRL.START while STATUS.BUSY is 0 starts a calibration if STATUS.ALIGNED is 1
and STATUS.CANCEL_PENDING is 0. Otherwise the START is refused: OUTCOME
becomes REFUSED and IRQ_STATUS.ERROR is set. START while BUSY is ignored.

A calibration runs as follows, with STATUS.BUSY at 1 throughout.

1. After SETTLE cycles the block requests capture 0. The request reaches the
   capture logic on the 5th or 6th ``rx_fclk`` edge after it is made, and
   the capture starts with the first beat after that at which the receive
   beat counter equals CAPTURE_BEAT. It fills buffer 0 of each lane with 256
   beats (1,024 samples).
2. When capture ``p`` (``p`` < 3) completes, the block sets STATUS.PHASE_REQ
   and IRQ_STATUS.PHASE, with STATUS.REQ_PHASE = ``p`` + 1, and firmware
   steps the local oscillator to phase ``p`` + 1. STATUS.REQ_PHASE is
   meaningful only while PHASE_REQ is 1. At the same time the correlation
   of phase ``p`` starts once the correlator is free.
3. CTRL.PHASE_ACK clears STATUS.PHASE_REQ. After SETTLE more cycles, and once
   the correlation of phase ``p`` - 1 has finished, capture ``p`` + 1 is
   requested into buffer ``(p+1) mod 2``. PHASE_ACK while PHASE_REQ is 0 is
   ignored.
4. When all four correlations have finished, the solver runs and the taps
   are sent.
5. BUSY falls with OUTCOME = OK and IRQ_STATUS.DONE set, once all 128 taps
   have been transferred.

A capture times out max(CAPTURE_TIMEOUT, 1) core cycles after its request,
unless its completion reaches the core by then. CTRL.ABORT while BUSY, a
timeout, a capture gap and a receive reset end the calibration at once.
BUSY and PHASE_REQ fall together, OUTCOME takes the cause, IRQ_STATUS.ERROR
is set and the coefficient channels drop ``valid``. CTRL.ABORT while not
BUSY is ignored.

If a capture was outstanding when the calibration ended, the block cancels
it and sets STATUS.CANCEL_PENDING until the capture logic confirms the cancel
or is seen in reset. The capture logic confirms it on the 6th or 7th
``rx_fclk`` edge after the end, also when the cancel arrives on the same edge
as its request, and CANCEL_PENDING clears on the 5th or 6th ``core_clk`` edge
after that. A capture that ended on its own before the cancel arrived clears
the bit no later. A capture that was cancelled never completes a later
calibration's capture. After a calibration that ended in error, a capture
buffer holds every beat of its window that was sampled at the pins before
the capture ended, and the contents of the result and tap windows are
undefined. A cancel ends the capture when the capture logic takes it, so
the beats sampled until then are written. When the calibration ends in the
first capture cycle, at most one beat is written. A receive reset ends the
capture when ``rx_rst_n`` falls at the pin, and the one or two beats sampled
after that may be written as well.

LAG_BASE is taken at START. The other registers are read while the
calibration runs, so firmware must not change CAPTURE_BEAT, SETTLE, the
timeouts, SCALE or the weights while STATUS.BUSY is 1. The results of a
calibration during which one of them changed are undefined.

No reset clears the memories. After ``core_rst_n`` the contents of every
memory are undefined, and firmware loads the pattern and the inverse Gram
matrix again. ``rx_rst_n`` and ``hresetn`` leave the pattern, Gram, result and
tap memories unchanged.

Correlation
-----------

With ``tx_t[n]`` the pattern samples of lane ``t`` and ``rx_r[n]`` the
captured samples of lane ``r`` in phase ``p`` (``n`` = 0 to 1023), the block
computes for every pair and every lag ``l`` = 0 to 15

``C_p[t][r][l] = sum over n of tx_t[n] * rx_r[(n + LAG_BASE + l) mod 1024]``

exactly, as a signed 32-bit value, and stores it at word ``16*(4*t + r) + l``
of the phase's result window (byte offset four times that).

Solve
-----

The solver uses only pairs within a polarization. Pair ``q`` =
``4*P + 2*i + j`` (``P``, ``i``, ``j`` each 0 or 1) joins transmit lane
``t = 2P + i`` and receive lane ``r = 2P + j``. WEIGHT[``4*q + p``] is its
weight ``w[q][p]`` in phase ``p``, so firmware can give the coupled pairs
equal gain and sign whatever the local oscillator does to I and Q. Gram word
``16*a + b`` holds ``G[a][b]`` in its bits ``[23:0]`` as a signed value.
``>>>`` is an arithmetic shift right (rounding toward minus infinity) and
``sat_n`` clamps to the range of an ``n``-bit signed number. Intermediate
values are exact.

1. ``c = sat_24(C_p[t][r][l] >>> CORR_SHIFT)`` and
   ``W[q][l] = sum over p of w[q][p] * c``.
2. For each polarization ``P`` and lag ``l``, with ``S`` the sum of
   ``W[q][l]`` over its four pairs:
   ``T_(2P+i)[l] = (2*(W[4P+2i][l] + W[4P+2i+1][l]) - S) >>> 2`` and
   ``R_(2P+j)[l] = (W[4P+j][l] + W[4P+2+j][l]) >>> 1``.
3. ``v = sat_18(T >>> VEC_SHIFT)`` for each transmit vector and
   ``v = sat_18(R >>> VEC_SHIFT)`` for each receive vector.
4. ``h[a] = sum over b of G[a][b] * v[b]``, for ``a``, ``b`` = 0 to 15.
5. ``tap[a] = sat_28(((h[a] + rnd) >>> OUT_SHIFT) + u[a])``, where ``rnd`` is
   ``2^(OUT_SHIFT-1)`` (0 when OUT_SHIFT is 0), and ``u[a]`` is 0x1000000 for
   a transmit lane at ``a`` = MAIN_TAP and 0 otherwise.

Transmit taps of lane ``L`` go to transmit tap word ``16*L + a`` and the
``coef_tx`` channel, receive taps to receive tap word ``16*L + a`` and the
``coef_rx`` channel. Tap windows return the 28-bit tap sign-extended to 32
bits.

Firmware places the main response at lag MAIN_TAP by its choice of LAG_BASE:
with a loop delay of ``D`` samples from pattern beat 0 to the pins, measured
together with the receive beat counter's alignment offset ``A`` and the
capture start CAPTURE_BEAT, LAG_BASE = ``(D - 4*(CAPTURE_BEAT + A) -
MAIN_TAP) mod 1024``. In practice the peak lag is found from the results of
one calibration after each alignment, as the integration notes describe.

The convention puts every response shared by all lanes of a polarization on
the receive side. The transmit responses carry only what differs between
transmit lanes, about a unit impulse at MAIN_TAP, so that a transmit tap set
convolved with a receive tap set of the same polarization matches the
measured cascade delayed by MAIN_TAP samples. The match is first order.
Let ``u`` be the unit impulse at MAIN_TAP, ``T_t`` the transmit deviation of
lane ``t`` (its transmit response less ``u``) and ``R_r - u`` the receive
spread of lane ``r`` (its receive response less ``u``). For a pattern whose
lanes are uncorrelated with each other at the 16 lags, each lag of the
product then differs from the delayed cascade by at most
``|T_t|_1 * |R_r - u|_1`` plus the fixed-point error, where ``|x|_1`` is the
sum of magnitudes in units of 0x1000000. The reference model's tests hold
the fixed-point error to 2^-9.

Memory windows
--------------

Pattern and capture words are 64 bits and take two addresses: the low half at
byte offset ``8a`` and the high half at ``8a + 4``. Reads return the addressed
half.

Writes to the pattern window are staged because the pattern RAM writes whole
words. A write to a low half is held in one staging register shared by all
four lanes and writes nothing. A write to a high half writes word ``a`` of
that lane with the written value as its high half and the staging register as
its low half. A pattern therefore loads correctly when each word's low half
is written before its high half, in any order of words and lanes as long as no
other low half is written in between. The staging register is cleared by
``core_rst_n`` only.

The inverse Gram window is read and written as 32-bit words. The correlation
result, tap and capture windows are read-only.

1,100 MHz speed grade
---------------------

The 1,100 MHz grade is a layout of the same RTL for a core clock of 1.1 GHz.
Its ports, pins, pin order, registers and behaviour are the 1,000 MHz
grade's, and this section gives only what differs.

.. list-table::
   :header-rows: 1

   * - Clock
     - 1,000 MHz grade
     - 1,100 MHz grade
   * - ``core_clk``
     - 1.0 GHz (1,000 ps)
     - 1.1 GHz (909 ps)
   * - ``tx_fclk``, ``core_clk`` divided by 2
     - 500 MHz
     - 550 MHz (1,818 ps)
   * - ``rx_fclk``, asynchronous
     - 500 MHz
     - 550 MHz (1,818 ps)
   * - ``hclk``, asynchronous
     - 250 MHz
     - 250 MHz (4,000 ps)

The port timing at the pins is unchanged in absolute time:

* Capture port: data and valid change no sooner than 250 ps and are settled
  by 1,000 ps after the launching ``rx_fclk`` edge.
* Pattern port: data is stable at least 700 ps before and 300 ps after the
  falling edge of ``tx_fclk``. The falling edge comes 909 ps after the
  rising edge, so data and valid change within a window from 609 ps before
  to 209 ps after the rising edge at the pins.
* Coefficient port: 450 ps input delay and 500 ps output delay on
  ``core_clk``.
* AHB-Lite: 1.8 ns input and output delay on ``hclk``.

SETTLE, CAPTURE_TIMEOUT and COEF_TIMEOUT count core cycles, so the same
value is 9% shorter in time. The minimum reset lengths stay 64 ns, which is
more than 70 ``core_clk`` cycles, 35 ``rx_fclk`` cycles and 16 ``hclk``
cycles at the grade's clocks. AHB wait states remain at least 6 ``hclk``
cycles.
