Monsoon-LBC specification
=========================

Monsoon-LBC is the loopback self-calibration engine of a coherent optical DSP.
It sends a stored periodic pattern on the four transmit lanes, captures the
four receive lanes (XI, XQ, YI, YQ) through the looped-back optical path at
four local-oscillator phases that firmware steps, and correlates every
transmit lane with every receive lane at 16 lags. From the correlations it
solves a 16-tap transmit response and a 16-tap receive response per lane by
fixed-point least squares and sends them to the precompensator and the
receive corrector.

The block is ``monsoon_lbc``, one flat ASAP7 macro at 1.0 GHz with about
61,000 standard cells after synthesis and 19 SRAMs. Registers, ports and the exact result of
every operation are defined in the interface specification. Module
boundaries and the signals between units are fixed in the units section of
the specification.

Function
--------

Data flow
~~~~~~~~~

Data moves from the west edge eastwards. Each pattern lane reads its pattern
RAM and launches two 32-bit beats per 64-bit word on ``tx_fclk``. The
returning samples are taken by the capture lanes on ``rx_fclk`` and written
into a ping or pong capture RAM. The correlator reads the pattern RAMs and
one set of capture RAMs and writes 256 correlations per phase into that
phase's result RAM. The solver combines the four result RAMs with the phase
weights and the inverse Gram matrix and leaves the taps in the two tap RAMs,
from which the coefficient writer sends them on the south edge. The AHB
slave on the east edge reaches the registers and, while the engine is idle,
every memory.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``lbc_pattern_ctrl``, ``lbc_pattern_lane`` (x4)
     - core_clk, tx_fclk
     - run state, transmit beat counter, alignment toggle, serializer and
       pattern output flops
   * - ``lbc_capture_ctrl``, ``lbc_capture_lane`` (x4)
     - rx_fclk
     - capture flops, receive beat counter, capture windows, capture RAM
       writes
   * - ``lbc_correlator``, ``lbc_corr_cluster``, ``lbc_mac8``
     - core_clk
     - ``CLUSTERS`` clusters of eight 8x8 MACs, feeders, pass scheduler,
       result writer
   * - ``lbc_solver``, ``lbc_mac18x24`` (x2)
     - core_clk
     - phase weighting, lane vectors, inverse-Gram product, tap rounding
   * - ``lbc_coef_writer``
     - core_clk
     - two coefficient channels with their timeout
   * - ``lbc_sequencer``
     - core_clk
     - calibration control, phase requests, capture requests and cancels,
       outcome and interrupts
   * - ``lbc_regs``
     - core_clk
     - registers, memory windows, core end of the AHB handshake
   * - ``lbc_ahb_slave``
     - hclk
     - AHB-Lite decode, early errors, hclk end of the handshake, ``irq``
   * - ``monsoon_lbc``
     - core_clk
     - frame counter, memory port selection, clock and reset structure

Alignment
~~~~~~~~~

Alignment is a command of its own (CTRL.ALIGN) and is never part of a
calibration. ALIGN restarts the pattern at transmit beat 0. When beat 0 is
launched, the pattern control changes ``align_toggle``, and the capture
control zeroes its free-running 256-beat receive counter when the toggle
arrives and answers with ``align_ack_toggle``, which sets STATUS.ALIGNED.

In loopback, ``rx_fclk`` is frequency-locked to ``tx_fclk`` and differs only
in phase, so the received pattern repeats every 256 receive beats. Once the
pattern and the receive counter run, the offset between transmit and receive
beats is fixed, and every capture that starts at receive beat CAPTURE_BEAT
sees the same samples. Because ``align_toggle`` crosses asynchronously, that
offset is known only to within one beat (four samples). Firmware therefore
measures LAG_BASE once after each alignment, and the pattern and the receive
counter keep running across calibrations. A calibration never realigns, so
the one-beat uncertainty cannot move the lags from one calibration to the
next.

Calibration sequence
~~~~~~~~~~~~~~~~~~~~

START is accepted when STATUS.ALIGNED is 1 and no capture cancel is pending.
Phase ``p`` is captured into buffer ``p mod 2`` of every lane and correlated
from it, so capture ``p+1`` may start only when correlation ``p-1`` has
finished. Captures and correlations then overlap as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Capture
     - Correlation
     - Firmware
   * - 1
     - C0 into ping
     -
     -
   * - 2
     - C1 into pong
     - X0 from ping
     - steps the LO to phase 1
   * - 3
     - C2 into ping
     - X1 from pong
     - steps the LO to phase 2
   * - 4
     - C3 into pong
     - X2 from ping
     - steps the LO to phase 3
   * - 5
     -
     - X3 from pong
     -

The solve and the coefficient write follow X3. Each capture is requested
SETTLE cycles after its turn comes, starts when the receive counter next
equals CAPTURE_BEAT, and fills 256 beats of all four lanes. The phase
request for phase ``p+1`` is raised as soon as capture ``p`` completes, so
firmware steps the LO while correlation ``p`` runs. The calibration ends
early on ABORT, a capture timeout, a capture gap, a coefficient timeout or a
receive reset, with the outcome codes of the interface specification.

An abort or timeout while a capture is outstanding sends a cancel to the
capture side and sets STATUS.CANCEL_PENDING. The capture side answers every
request with exactly one completion, which is complete, gap or cancelled.
CANCEL_PENDING clears when that completion arrives or when the capture side
is seen in reset. A START while it is set is refused (outcome REFUSED), so a
completion from an ended calibration can never be taken for a capture of the
next one.

Correlator
----------

Tasks and passes
~~~~~~~~~~~~~~~~

A task is one transmit lane ``t``, one receive lane ``r`` and one half ``h``
of the 16 lags, numbered ``k = 8t + 2r + h``, so a phase has 32 tasks. Pass
``n`` gives task ``n*CLUSTERS + c`` to cluster ``c``. With four clusters every
pass works on one transmit lane, so all clusters read the same pattern RAM,
each in its own slot.

A cluster holds eight MACs, one per lag ``8h + j``. Every MAC takes the same
receive sample, while the pattern samples move from MAC to MAC through the
operand registers, one cycle per MAC. MAC ``j`` therefore sums
``tx[n] * rx[(n + LAG_BASE + 8h + j) mod 1024]`` over the task's 1,024
samples and finishes one cycle after MAC ``j-1``.

Each MAC is an operand register pair, an 8x8 signed multiply into a 16-bit
product register and a 32-bit accumulator. The accumulate loop holds only the
adder and its clear mux and is the one single-cycle loop of the correlator. A
correlation is a sum of 1,024 products of at most 2^14 in magnitude, so it
stays within +-2^24 and needs 26 bits. The 32-bit accumulator cannot
overflow.

Cluster timing
~~~~~~~~~~~~~~

Each cluster gets one slot per 8-cycle frame on its pattern RAM and on each
capture RAM read port, and a task consumes one 64-bit word (8 samples) of
each per frame. The 1,031 receive samples of a task wrap around the
1,024-sample buffer onto its first word, which the feeder replays, and the
last pattern word of a task is kept while the next task's words are read, so
128 reads of each RAM cover a task.

Tasks of one cluster follow each other without a gap. Each accumulator is
read out in the cycle in which the first product of the next task replaces
its sum, so the eight results of a task leave on eight consecutive
cycles while the next task runs. A pass therefore takes 1,024 cycles.

Clusters start 9 cycles apart, one frame and one cycle. Each cluster then
meets its own slot at the same point of its 8-cycle read pattern, and its
eight result writes end before the next cluster's begin, so the single-port
result RAM sees one writer at a time. A phase takes ``ceil(32 / CLUSTERS)``
passes plus about 40 cycles to reach frame 0, fill the pipeline and drain the
last results, plus ``9 * (CLUSTERS - 1)`` cycles of stagger.

Sizing
~~~~~~

``CLUSTERS`` (3, 4 or 5) sets the number of MACs at 8 per cluster and is 4.

.. list-table::
   :header-rows: 1

   * - CLUSTERS
     - MACs
     - Passes per phase
     - Four phases (cycles)
     - Calibration (cycles)
   * - 3
     - 24
     - 11
     - 4 x (11 x 1,024 + 58) = 45,288
     - about 50,400
   * - 4
     - 32
     - 8
     - 4 x (8 x 1,024 + 67) = 33,036
     - about 38,200
   * - 5
     - 40
     - 7
     - 4 x (7 x 1,024 + 76) = 28,976
     - about 34,100

Three clusters miss the 42,000-cycle limit on the correlations alone. Five
clusters gain about 4,000 cycles that the limit does not need, at the cost of
eight more MACs whose accumulate loops must close in one cycle under the SLVT
cap. The RTL accepts all three values.

Solver
------

The solver uses only the eight pairs within a polarization, and the
interface specification, section Solve, defines every result bit-exactly.
The steps are:

1. Each correlation enters the 24-bit MAC port shifted right by CORR_SHIFT
   and saturated. The four phases of every pair are summed with the pair's
   own weights, four per pair and 32 in all.
2. Within each polarization, the transmit vector of a lane is its row mean
   over the two receive lanes less the mean of the polarization's four
   pairs, and the receive vector is the column mean.
3. Each lane vector enters the 18-bit port shifted right by VEC_SHIFT and
   saturated.
4. Each vector is multiplied by the 16x16 inverse Gram matrix.
5. The products are rounded, shifted right by OUT_SHIFT and saturated to 28
   bits. A transmit lane gets a unit impulse at tap SCALE.MAIN_TAP.

The per-pair weights let firmware give each coupled I/Q pair equal gain and
sign when the LO rotates I into Q. A response common to all lanes of a
polarization cannot be told apart into its transmit and receive shares, and
the convention puts it on the receive side. The transmit response is a unit
impulse at MAIN_TAP plus what differs between transmit lanes, so taps before
the main tap keep the precursors. A transmit tap set convolved with a receive
tap set matches the measured cascade delayed by MAIN_TAP samples, and the
reference model checks that.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - sample
     - signed 8 bits
     -
   * - correlation
     - signed 32 bits
     - +-2^24 (26 bits)
   * - port value (24-bit port)
     - signed 24 bits, saturated
     -
   * - weight
     - signed 18 bits
     -
   * - weighted pair sum
     - exact
     - 4 x 2^17 x 2^23 = 2^42 (44 bits)
   * - lane vector before shift
     - exact
     - 2^44 (46 bits)
   * - lane vector (18-bit port)
     - signed 18 bits, saturated
     -
   * - inverse Gram entry
     - signed 24 bits
     -
   * - Gram product
     - exact
     - 16 x 2^17 x 2^23 = 2^44 (46 bits)
   * - tap
     - signed 28 bits, Q4.24, saturated
     - 1.0 is 0x1000000

Every intermediate fits the 48-bit accumulator of ``lbc_mac18x24``. Step 1
takes 8 x 16 x 4 = 512 products and step 4 takes 8 x 16 x 16 = 2,048, so the
two MACs need about 1,280 cycles of arithmetic. The solve is budgeted at
4,000 cycles, and its length is to be measured.

Memories
--------

All 19 memories are ASAP7 fakeram macros behind the ``lbc_sram_*`` and
``lbc_regfile_128x64`` wrappers. Their simulation models are the project's
own. The Liberty models are typical-only, so every timing or power figure
that rests on them is an estimate, and the constraints derate the macros by
10%. A macro's inputs come straight from flops and its read data goes
straight into the wrapper's output register.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Area (um2)
     - Clock
     - Users
   * - ``g_pattern[0..3].u_pattern_ram``
     - fakeram7_128x64
     - 16.72 x 21.60
     - 4 x 361.2
     - core_clk
     - pattern lane, correlator, AHB
   * - ``g_capture[0..3].g_buffer[0..1].u_capture_ram``
     - fakeregfile_128x64
     - 8.36 x 33.60
     - 8 x 280.9
     - write rx_fclk, read core_clk
     - capture lane (write), correlator and AHB (read)
   * - ``g_result[0..3].u_result_ram``
     - fakeram7_256x32
     - 8.36 x 42.00
     - 4 x 351.1
     - core_clk
     - correlator (write), solver and AHB (read)
   * - ``u_gram_ram``
     - fakeram7_256x32
     - 8.36 x 42.00
     - 351.1
     - core_clk
     - AHB (write), solver and AHB (read)
   * - ``g_tap[0..1].u_tap_ram``
     - fakeram7_64x28
     - 14.63 x 6.00
     - 2 x 87.8
     - core_clk
     - solver, coefficient writer, AHB

The macro area is 1,444.6 + 2,247.2 + 1,755.6 + 175.6 = 5,623 um2. Every
signal pin of these macros is on its west side.

Pattern RAM slot frame
~~~~~~~~~~~~~~~~~~~~~~

A pattern RAM has one port and three users. The 3-bit frame counter in the
top allots its cycles:

.. list-table::
   :header-rows: 1

   * - Slot
     - User
   * - 0, 4
     - the lane's pattern unit
   * - 1, 2, 3, 5
     - correlator clusters 0 to 3
   * - 6
     - correlator cluster 4 (only with five clusters)
   * - 7
     - unused while the engine runs
   * - any
     - AHB window, only while the engine is idle and the pattern is stopped

The pattern lane reads one word in every four cycles, which is exactly the
two beats that ``tx_fclk`` sends in that time. The divider is released by
the same reset as the frame counter, so ``tx_fclk`` rises on the core edges
that end frames 1, 3, 5 and 7, and the word read in slot 0 or 4 is handed to
the transmit flops at a fixed edge. A capture RAM read port serves cluster
``c`` in slot ``c`` and the AHB window while the engine is idle.

SRAM hold budget
~~~~~~~~~~~~~~~~

A fakeram input needs 50 ps of hold. With the 10% derate and 10 ps of hold
uncertainty that is 50 x 1.1 + 10 = 65 ps, while a flop beside the macro
gives about 43 ps at FF. The macro clock pins are therefore planned about
35 ps ahead of their input registers, which leaves 43 + 35 - 65 = 13 ps.
Hold buffers cover the spread beyond that, and their count is to be measured
after routing.

The early clock costs the write side 35 ps, which it can spare, because a
flop, a short wire and 55 ps of setup leave most of the 970 ps after the
setup uncertainty. The read side gains the 35 ps. Its path is 218 ps of access time,
240 ps with the derate, plus a short wire and the setup of the output
register, about 300 ps of its 970.

The 35 ps offset counts in the 80 ps core_clk skew target, which is measured
over registers and SRAM clock pins together, so the register tree itself
must stay within about 45 ps. The write clocks of the capture regfiles are
set early the same way in the ``rx_fclk`` tree.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty setup / hold
     - Insertion target
   * - core_clk
     - port ``core_clk``, northeast corner
     - 1.0 ns
     - 30 / 10 ps
     - 350 ps from the pin, 80 ps skew
   * - tx_fclk
     - ``lbc_clock_div2`` from core_clk
     - 2.0 ns
     - 60 / 10 ps
     - 420 ps from the core_clk pin
   * - rx_fclk
     - port ``rx_fclk``, west edge
     - 2.0 ns
     - 60 / 10 ps
     - 200 ps planned to the capture flops
   * - hclk
     - port ``hclk``, east edge
     - 4.0 ns
     - 120 / 10 ps
     - none

tx_fclk is a generated clock of core_clk and is timed with it. rx_fclk and
hclk are asynchronous to core_clk and to each other. An ``lbc_clock_mux`` at
the root of tx_fclk, rx_fclk and hclk selects core_clk in test mode.

core_clk
~~~~~~~~

core_clk enters at the northeast corner while most of its sinks lie toward
the west edge, so its tree is built in two parts. A buffered trunk on M6 and
M7, with double width and double spacing, runs from the pin to the core
centre, about 62 + 93 = 155 um. An H-tree of two levels then reaches four
quadrant taps, about 31 + 46.5 = 77.5 um from the centre. The tree builder
builds only below the taps, and the SRAM clock pins are connected above the
register leaves after the tree is built, so that they arrive early. Clock wires
are estimated with M5 and M6 resistance, and clock cells are LVT or SLVT.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget at SS
   * - trunk, corner pin to core centre
     - 80 ps
   * - H-tree, centre to quadrant taps
     - 70 ps
   * - tap buffer, clock gate, two buffer levels
     - 175 ps
   * - total
     - 325 ps of 350

The 25 ps left is small. If the first tree misses, SLVT clock cells and a
shorter trunk are the first remedies.

tx_fclk
~~~~~~~

The divider takes core_clk from its own branch off the trunk along the north
edge, not through the H-tree. Its flop is a plain fast flop outside the scan
chains. The tx_fclk tree is local to the pattern band and feeds the pattern
output flops and the ``tx_fclk`` port from one tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget at SS
   * - trunk branch to the divider
     - 100 ps
   * - divider
     - 60 ps
   * - test mux
     - 50 ps
   * - local tree to flops and port
     - 80 ps
   * - total
     - 290 ps of 420

rx_fclk
~~~~~~~

rx_fclk enters on the west edge beside the capture pins. The 132 capture
flops hang ungated from its tree just below the test mux, and the tree to
them is planned at 200 ps or less at SS. The write stage of each lane has its
own clock gate. Hold at a capture flop needs the clock at CK to arrive no
later than the data, which changes at the pins 250 ps after the launching
edge, less the hold time and 10 ps of uncertainty, plus the pin-to-D delay.
No hold buffer is put on a capture path. Each beat is written into its half
of a regfile word through the write mask at the second edge after its
capture flop, two cycles inside the 4-cycle limit, whatever the gaps in
valid.

hclk
~~~~

hclk enters on the east edge and feeds a local tree at the AHB slave. Its
insertion delay is not constrained because the AHB ports are timed against
the mean hclk arrival.

Clock gates
~~~~~~~~~~~

Clock gates are ``lbc_clock_gate`` instances, one per correlator cluster, one
for the solver and one per capture lane's write stage. Each has its test
enable on ``scan_en`` and is placed high in its tree so that it drives a
balanced subtree. Each enable is ORed with its domain's reset, so gated flops
see every reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Made by
     - Domain
   * - ``core_rst``
     - ``core_rst_n``
     - ``lbc_reset_sync`` on core_clk
     - core_clk logic, the divider
   * - ``tx_rst``
     - (from ``core_rst``)
     - ``lbc_reset_sync`` on tx_clk, asserted by ``core_rst``
     - pattern output flops, ``align_toggle``
   * - ``rx_rst``
     - ``rx_rst_n``
     - ``lbc_reset_sync`` on rx_clk
     - capture logic
   * - ``h_rst``
     - ``hresetn``
     - inverted pin, no synchronizer
     - AHB slave, ``irq``

All flops except those in ``lbc_reset_sync`` use a synchronous reset, because
no ASAP7 scan flop has an asynchronous one. ``lbc_reset_sync`` has two
asynchronous-assert stages followed by two plain flops in its domain.
Every synchronous reset, every clock-gate enable and the divider are driven
from the last plain flop, so assertion reaches the logic on a clock edge and
is timed like the release. ``core_rst_n`` and ``rx_rst_n`` may assert at any
time. ``hresetn`` is released synchronously to hclk as AMBA defines it, is
timed as an AHB input and is used without a synchronizer, so the slave takes a
transfer in the first cycle after the release.

``core_rst`` holds the divider, so tx_clk stands still while the core is in
reset. ``tx_rst`` is released two tx_clk edges after the divider restarts,
and its assertion comes from a core_clk flop and is timed.

What each reset does at the ports and registers, and its minimum length, is
stated in the interface specification, section Resets.

Reset levels and toggles
~~~~~~~~~~~~~~~~~~~~~~~~

Each domain's reset state is sent as a level to every domain that it talks
to. A level crosses with two synchronizer stages and a handshake toggle with
four. While a domain sees its partner in reset, it clears its end of every
handshake with that partner and ends the pending operation with a defined
result. While either side is in reset, the receiving domain reloads the
last-seen copy of each toggle from its synchronizer output. The synchronizer
flops themselves are never reset.

The two extra stages make the reset arrive first. The level is seen at most
three receiving edges after it is asserted, counting one edge lost to
metastability. A toggle that the reset cleared changes one sending cycle
later and needs at least four receiving edges, so it arrives at least one
edge after the level. With three stages it could arrive on the same edge,
which leaves no margin.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset of length ``R`` in a domain with period ``T_D`` must satisfy two
conditions. Its partner, with period ``T_P``, must still see the reset level
when the cleared toggle leaves its four-stage synchronizer. The toggle
changes ``T_D`` after the reset asserts and settles within 5 ``T_P``, while
the level is seen until at least ``T_P`` after the reset ends, so
``R > 4 T_P + T_D``. Its own last-seen copies must reload from synchronizers
that have settled, which takes 5 ``T_D``. The pin length bounds ``R`` from
below, because the synchronizer adds two edges at assertion and at least
three at release.

.. list-table::
   :header-rows: 1

   * - Reset
     - Partner condition
     - Own condition
     - Needed
     - Minimum length
   * - ``core_rst_n``
     - 4 x 4 + 1 = 17 ns (hclk), 4 x 2 + 1 = 9 ns (rx_fclk)
     - 5 x 1 = 5 ns
     - 17 ns
     - 64 ns
   * - ``rx_rst_n``
     - 4 x 1 + 2 = 6 ns (core_clk)
     - 5 x 2 = 10 ns
     - 10 ns
     - 64 ns
   * - ``hresetn``
     - 4 x 1 + 4 = 8 ns (core_clk)
     - 5 x 4 = 20 ns
     - 20 ns
     - 64 ns

The interface specification sets 64 ns (16 hclk cycles) for all three
resets, more than three times the largest need. The clocks of the domain and
of its partners must run during the reset. The tx domain sets no condition of its own because its
clock stands still during the core reset, and its flops are cleared on the
tx_clk edges after the release.

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - hclk
     - core_clk
     - request toggle with held ``req_addr``, ``req_write``, ``req_wdata``
     - toggle, 4 stages, held data
   * - core_clk
     - hclk
     - acknowledge toggle with held ``ack_rdata``, ``ack_error``
     - toggle, 4 stages, held data
   * - core_clk
     - hclk
     - ``core_in_reset``, interrupt level
     - level, 2 stages
   * - hclk
     - core_clk
     - ``hresetn``
     - level, 2 stages
   * - core_clk
     - rx_fclk
     - ``cap_req_toggle`` with held ``cap_req_buffer`` and ``cap_req_beat``,
       and ``cap_cancel_toggle`` with held ``cap_cancel_tag``
     - toggle, 4 stages, held data
   * - core_clk
     - rx_fclk
     - ``core_in_reset``
     - level, 2 stages
   * - rx_fclk
     - core_clk
     - ``cap_done_toggle`` with held ``cap_done_status``, and
       ``align_ack_toggle``
     - toggle, 4 stages, held data
   * - rx_fclk
     - core_clk
     - ``rx_in_reset``
     - level, 2 stages
   * - tx_fclk
     - rx_fclk
     - ``align_toggle``
     - toggle, 4 stages
   * - rx_fclk
     - core_clk
     - capture samples
     - the capture regfile, read only after ``cap_done_toggle`` arrives
   * - core_clk
     - tx_fclk
     - pattern words, run state, ``tx_rst`` assertion
     - synchronous, generated clock

Held data is stable from the toggle's change until the answer. Every
asynchronous crossing path carries ``set_max_delay -ignore_clock_latency`` of
1.0 ns and ``set_false_path -hold``, and no clock groups are used. The 1.0 ns
bound is at most one period of the fastest receiving clock, so held data is
settled at the receiving flops long before the four-stage toggle that
announces it. During a calibration a capture buffer changes hands only with
the request and done toggles, so its two ports never address it at the same
time.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Settings
     - Clocks
   * - func
     - ``constraints/monsoon_lbc_func.sdc``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - all four clocks
   * - shift
     - ``constraints/monsoon_lbc_shift.sdc``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - core_clk at 10 ns on every flop through the test muxes

In test mode every SRAM is disabled and the tx_fclk, rx_fclk and hclk roots
carry core_clk, so the ``tx_fclk`` port forwards core_clk.

Ports
-----

The ports are listed one by one in the interface specification, section
Ports. There are 452 signal pins.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Clock
     - Pins
   * - capture (``rx_fclk``, ``rx_rst_n``, ``cap_*``)
     - west, south part
     - M4
     - rx_fclk
     - 2 + 4 x 33 = 134
   * - pattern (``tx_fclk``, ``pat_*``)
     - west, north part
     - M4
     - tx_fclk
     - 1 + 4 x 33 = 133
   * - coefficient (``coef_*``)
     - south
     - M5
     - core_clk
     - 2 x 35 + 2 = 72
   * - AHB-Lite (``h*``, ``irq``)
     - east
     - M4
     - hclk
     - 58 in, 35 out = 93
   * - clock, reset, test (``core_clk``, ``core_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``)
     - north, east end
     - M5
     - core_clk
     - 4 + 8 + 8 = 20

The 33 pins of a lane (32 data and valid) are contiguous, with lanes in the
order XI, XQ, YI, YQ from south to north. Each capture lane's pins lie beside
its own pair of capture regfiles. Each capture bit goes from its pin through
the port buffer straight to its capture flop, with no other cell.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Budget outside the block
     - Reference
     - Left inside
   * - capture inputs
     - func
     - data changes no sooner than 0.25 ns and is settled by 1.0 ns after
       the launching edge
     - rx_fclk at its pin
     - 2.0 - 1.0 - 0.06 = 0.94 ns for setup
   * - pattern outputs
     - func
     - 0.7 ns setup and 0.3 ns hold to the falling edge
     - ``tx_fclk`` at its pin
     - data may change from 0.7 ns before to 0.3 ns after the rising edge
   * - coefficient inputs
     - func
     - 0.45 ns
     - mean core_clk arrival
     - 1.0 - 0.45 - 0.03 = 0.52 ns
   * - coefficient outputs
     - func
     - 0.5 ns
     - mean core_clk arrival
     - 1.0 - 0.5 - 0.03 = 0.47 ns
   * - AHB inputs and outputs
     - func
     - 1.8 ns
     - mean hclk arrival
     - 4.0 - 1.8 - 0.12 = 2.08 ns
   * - scan and test ports
     - func
     - 40% of the period
     - mean clock arrival
     -
   * - every port
     - shift
     - 40% of the period, 4 ns at 10 ns
     - mean clock arrival
     -

Every input is driven by a BUFx4_ASAP7_75t_R and every output drives 5 fF.
Minimum delays are 0 except the capture inputs' 0.25 ns and the pattern
outputs' -0.3 ns.

The pattern window follows from the sampling edge. Data launched at a rising
edge of ``tx_fclk`` is sampled at the falling edge 1,000 ps later and must be
stable from 700 ps before it, so it may change up to 300 ps after the rising
edge at the pins. It must also hold until 300 ps after the falling edge, and
the next launch is 1,000 ps after that, so data may also change up to 700 ps
before the rising edge. Data and forwarded clock come from one tree, so the window is wide,
and the binding target is the 40 ps spread of each lane's 33 pins.

Floorplan
---------

Area
~~~~

The first estimate of 48,000 cells was low. Synthesis at ``CLUSTERS`` = 4,
the lowest setting that meets the cycle limit, gives 61,342 standard cells
(run r08). The design is synthesized flat, so the count by unit below
attributes the cells of r08's synthesized netlist. Flops, clock gates and
macros carry the name of their unit. Every other cell is given to the unit of
the nearest of them that it drives, and cells that drive only output ports
reach none. The total is exact. The split between units is not, because 824
cells (1.3%) drive loads in more than one unit and were given to the nearer
one. The table was generated by ``scripts/cells_by_unit.tcl`` on r08's
synthesized netlist, and each row sums the leading instance names shown.

.. list-table::
   :header-rows: 1

   * - Unit (leading names)
     - Cells
     - Flops and clock gates
   * - correlator (``u_correlator``)
     - 31,418
     - 3,893
   * - solver (``u_solver``)
     - 15,932
     - 1,539
   * - registers (``u_regs``)
     - 5,569
     - 755
   * - pattern (``g_pattern_lane``, ``u_pattern_ctrl``)
     - 2,047
     - 545
   * - memory ports (``g_capture``, ``g_pattern``, ``g_result``,
       ``u_gram_ram``, ``g_tap``)
     - 1,871
     - 1,080
   * - coefficient writer (``u_coef_writer``)
     - 1,274
     - 311
   * - sequencer (``u_sequencer``)
     - 714
     - 94
   * - capture (``g_capture_lane``, ``u_capture_ctrl``)
     - 691
     - 361
   * - AHB slave (``u_ahb_slave``)
     - 424
     - 97
   * - top, clocks and resets
     - 708
     - 197
   * - driving only output ports
     - 694
     - 4
   * - total (r08 synthesis)
     - 61,342
     - 8,876

The estimate counted 7,000 flops and 41,000 other cells, and the other
logic did come to 41,007. The difference is in flops and in buffers and
inverters, which the estimate left out:

* Flops came to 8,867. The correlator alone holds 3,893 flops and clock
  gates, of which its 32 MACs take 2,048 in operand, product and accumulator
  registers and its feeders, scheduler and result writer the rest.
* Synthesis adds 4,267 buffers and 7,192 inverters. Of the inverters, 4,174
  are driven straight from a flop, because the kit's flop (DFFHQNx1) has only
  an inverted output.
* The correlator and the solver, with their MAC arrays, hold 77% of the
  cells.

Scan insertion swaps flops for scan flops one for one, so it adds area but
no cells. The specification's ceiling is 96,000 cells after
synthesis, twice the first estimate, because synthesis settings alone can
move the count by half.

The core is sized from the frozen design's measured final area. Run r08's
final database holds 9,177 um2 of cells and taps and 5,623 um2 of macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells, taps and macros (r08 final database)
     - 9,177 + 5,623 = 14,800 um2
   * - utilization, middle of the 54.0 to 54.5% window
     - 54.25%
   * - core area, 14,800 / 0.5425
     - 27,281 um2
   * - core height, the 2.16 um step nearest a die 1.5 tall to 1 wide
     - 94 steps, 203.04 um (752 rows)
   * - core width
     - 2,488 sites of 0.054 um, 134.352 um
   * - die, with a 2.16 um margin
     - 138.672 x 207.36 um, 28,755 um2, 1.495 tall to 1 wide

The die is within the specification's die-area goal of 28,900 um2, and the
west edge is a long side. The height moves in 2.16 um steps, which leaves a
window of 54.0 to 54.5% for the utilization. Utilization counts cells, taps and macros
over the core area, is measured on the final database and must lie in that
window. Run r08 was built on the earlier core of 136.78 x 207.36 um and
measured 52.2%.

Columns
~~~~~~~

The floorplan follows the data flow from west to east, and its width is the
sum of its columns.

.. list-table::
   :header-rows: 1

   * - Column
     - Width (um)
   * - west band, with the capture flops (south) and pattern output flops (north)
     - 15
   * - capture ping regfiles, mirrored so that their pins face east
     - 8.36
   * - capture channel, with the write, read address and read data registers
     - 15
   * - capture pong regfiles
     - 8.36
   * - correlator clusters and feeders, sequencer below
     - 40.9
   * - result SRAMs, mirrored
     - 8.36
   * - result channel, with the SRAM registers and the solver
     - 15
   * - result and inverse-Gram column
     - 8.36
   * - east band, with the AHB slave
     - 15
   * - total
     - 134.35

The height is set by the capture pair, four regfiles high with three
stacking gaps (4 x 33.6 + 3 x 0.48 = 135.84 um), under the pattern block, two
SRAMs high (2 x 21.6 + 0.48 = 43.68 um) against the north edge. That is
179.52 um of 203.04, which leaves 23.52 um between the two blocks. The pattern SRAMs stand 2 by 2 with pins facing a common 15 um
channel, so the block is 2 x 16.72 + 15 = 48.4 um wide and reaches from 15 to
63.4 um, over the west part of the correlator column.

The result SRAMs stand three high (126 um), and the fourth result SRAM and
the inverse-Gram SRAM two high (84 um), in two facing columns against the
north edge, west of the east band. The solver sits in the result channel and
below the shorter column, and the correlator fills the strip between the
SRAM fields. The tap SRAMs and the coefficient writer stand at the
south-east, near the coefficient pins.

.. code-block:: text

    north   scan, test and reset pins                 core_clk pin (NE corner)
         +------+-------------------+------------+--------------+------+
         | pat  | pattern SRAMs 2x2 |            |              |      |
         | out  | facing a channel  | correlator | result and   | AHB  |
    west +------+--+---------+--+---+ clusters   | inverse-Gram | slave| east
    pins | cap  |P | capture |P |   | and        | SRAMs, two   | band | AHB
         | in   |I | channel |O |   | feeders    | facing       |      | pins
         | band |N |         |N |   |            | columns      |      |
         |      |G |         |G |   +------------+--------------+      |
         |      |  |         |  |   | sequencer  | solver, taps |      |
         +------+--+---------+--+---+------------+--------------+------+
    south                 coefficient pins, coefficient writer

Placement rules
~~~~~~~~~~~~~~~

Macros are placed by script from the data flow, unrotated or mirrored about
the y axis only, on the manufacturing grid. Each macro is flush with a core
edge or has at least 14 um of rows beside it, and has a halo. Channels
narrower than that carry a soft blockage, including the 8.4 um between the
pattern block and the capture pair. Macros stacked in one column stand
0.48 um (ten M4 pitches) apart, because a macro flush on another puts a pin
one M4 pitch from the lower macro's obstruction, which breaks M4 spacing.

Power grid
----------

The grid uses M1 and M2 rails on the cell rows, M5 and M6 straps at a
5.4 um pitch, M7 straps of 0.544 um at 10.8 um, M8 straps of 1.6 um at
5.4 um and M9 straps of 1.6 um at 10.8 um, fed from the block's M9 pins. Each layer connects
to the next one up, with cut pitches of 0.078 um from V6 upwards and
0.114 um at V8 to keep the deck's cut spacing. The macros' M4 supply pins
connect to the M5 straps. Signals route on M2 to M7.

Static IR drop is limited to 3% per rail. Sign-off solves the grid at its
0.70 V supply, where 3% is 21 mV. The analysis counts 2 mW for each SRAM, 38 mW for the 19, or about
60 mA at 0.63 V. The logic power comes from the activity of the workload
bench run. Sign-off read 116.0 mW in all on run r08 and a worst drop of
2.99%, at the tap SRAMs, whose current climbs the M7 straps to the nearest
M8 strap. M8 carries no signals, so it runs at half the M7 pitch. On r08's
placed design with the supplies rebuilt, that took the drop on VDD to 2.73%
(halving the M7 pitch instead gave 2.33%, at a cost in M7 routing tracks).
On the 54% outline the tap SRAMs moved 2.43 um west against the straps, and
run r10 read 3.65% on VDD with one VDD M7 strap across g_tap[0]. The ECO
stage therefore adds VDD M7 straps 2.7 um either side of those over the tap
SRAMs, and run r11 read 2.68% on VDD and 2.74% on VSS. Both are estimates, because an SRAM's power is only what its Liberty
view and the 2 mW allowance state. The 3% is the block's share measured from
its own M9 pins, because the drop in the chip grid above adds to it.

Design for test
---------------

Every flop except those of the reset synchronizers and the divider is on one
of 8 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. With about 7,000
flops a chain holds about 875, which shift in 8.75 us at 100 MHz. Chains are
stitched by placement and kept within one clock tree where possible. Where a
chain passes from one tree to another, a lockup latch holds the data for
half a cycle to absorb the skew between the trees in shift.

No chain ends on a synchronizer's first stage, so that no output port is
driven from a node that can go metastable in functional mode. Clock gates are
opened by ``scan_en`` in shift. The SRAMs are disabled in test mode and are
not tested by scan.

Throughput budget
-----------------

The limit is 42,000 core_clk cycles from the START write to done, with
firmware answering each phase request at once. Firmware's own settling time
for the LO is not part of the figure.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles (CLUSTERS = 4)
   * - SETTLE before the first capture
     - SETTLE
   * - first capture (request crossing, 256 beats at 2 ns, write and done
       crossing)
     - about 530
   * - wait for CAPTURE_BEAT before the first capture
     - 0 to 510
   * - four correlations, 4 x (8 x 1,024 + 67)
     - about 33,040
   * - solve
     - at most 4,000
   * - coefficient write, 64 taps per channel with ready high
     - about 100
   * - total
     - at most about 38,200 + SETTLE

With SETTLE at 0 the margin is about 3,800 cycles (9%). Captures 1 to 3 and
the phase handshakes run during the correlations and do not add to the
total, as long as firmware answers a phase request and SETTLE ends within
about 7,200 cycles (one correlation of about 8,260 cycles less a capture of
up to 1,040). The workload bench run reports the figure on its
``FIGURE calibration_cycles`` line, and the value is to be measured.

Verification
------------

Clock periods
~~~~~~~~~~~~~

The testbench takes the period of each input clock as a run option:
``+period_ns`` for core_clk, ``+rx_period_ns`` for rx_fclk and
``+hclk_period_ns`` for hclk. Without the last two, rx_fclk runs at twice and
hclk at four times the core_clk period, as in every run of releases 1.0 and
1.1. Release 1.2's runs use 0.909, 1.818 and 4.0 ns. Each high phase is
rounded to a whole picosecond and the low phase takes the rest, so that a
period such as 909 ps keeps its length. The testmode run ignores the rx_fclk
and hclk options, because every domain then runs on core_clk.

Port timing in the testbench is set in absolute time, as at the pins.
Capture data changes 250 to 1,000 ps after the rx_fclk edge, ``hresetn`` is
held for the whole number of hclk cycles that covers 64 ns, and AHB inputs
change 1/16 of an hclk period after the edge.

Timed experiments (the capture window search, the latency test, the aborts
planned against a reference calibration and the coefficient stall landings)
start on a grid that repeats every 256 rx_fclk beats at one phase to core_clk
and rx_fclk. When hclk is not a whole number of core_clk cycles, the
testbench lengthens one low phase of hclk by less than a period to put an
edge on the grid. No hclk cycle is shorter than the hclk period.

The testbench supports the periods below. Outside them a run may fail for a
reason of the testbench, and the grid stops the run with a message when
rx_fclk is not a whole number of core_clk cycles.

.. list-table::
   :header-rows: 1

   * - Condition
     - Reason
   * - core_clk at least 0.7 ns
     - the pattern port's 700 ps setup is checked at the pins, where data
       changes on the rising edge of tx_fclk
   * - rx_fclk longer than 1.0 ns
     - capture data is settled 1,000 ps after the launching edge
   * - rx_fclk a whole, even number of core_clk periods (two in every
       release)
     - the grid must return to one phase of core_clk every 256 beats, and
       the core resets of the capture sweep end at one phase of tx_fclk
   * - hclk from the rx_fclk period to 7 core_clk periods
     - a grid edge must be reachable within one hclk period, and the stall
       landings plan their hclk edge 8 core cycles ahead
   * - no clock slower than in release 1.0 (1.0, 2.0 and 4.0 ns)
     - the testbench's time-outs are set in ns for those periods

Crossing delays
~~~~~~~~~~~~~~~

The testbench can be built with a simulation model of ``lbc_sync`` whose
first stage keeps the old value of a changing bit for one more edge, with a
chance set by ``+sync_jitter`` and seeded from the bench seed.
``make crossing-test`` runs the crossing and reset tests with this delay at
50%, some from a random start state, with every reset at its minimum length,
alone and together. Each crossing case first sets a toggle and then resets
its domain, so that the reset clears the toggle, and checks that the partner
domain ignores it. The cases are an ALIGN followed by ``hresetn``, a core
reset under a read that waits on the core, and a receive reset during
capture 1. ``make crossing-test-bad`` runs the same test on a copy of the RTL
with two-stage toggle synchronizers, which must fail with the delay on and
pass without it. A core reset seen late on the capture side cannot show at
the ports, because the reset level clears the one early edge before a window
opens or a done toggle is sent.

Test mode
~~~~~~~~~

Every macro is disabled in test mode and keeps its output, so a memory
window returns the same word at every address and throughout a calibration
run in test mode. A capture that completes in the cycle in which
CAPTURE_TIMEOUT runs out counts as complete. The testmode run checks this to
the cycle, because every flop then runs on ``core_clk``.

With ``test_mode`` and ``scan_en`` at 0, the sign-off checks ``rtl`` and
``equiv`` prove that every register's clock, edge and next state, every
output and every macro input of the final netlist equal the RTL and the
synthesized netlist. This covers the three test clock muxes, the scan muxes
and the SRAM enables. Glitches and delays are left to the timing checks, and
the power-up state to the gate-level bench runs and the reset simulation.

Mutants
~~~~~~~

Five mutants of the last function sign-off survive (numbers 9, 96, 98, 100
and 101). None changes port behaviour that the interface specification
defines:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports cannot show it
   * - 9, a MAC's reset of ``first_a`` removed
     - every core reset lasts at least two core cycles, and on each of them
       ``first_a`` takes a ``first_in`` that is already reset
   * - 96, the capture write enable held on
     - the write clock gate is already open in every cycle that writes or
       clears, so the extra edges only reach idle RAM pins
   * - 98, the solver's row tag not cleared on abort
     - one extra tap write follows an aborted solve, the tap window is
       undefined after an error, and the next solve rewrites every tap
   * - 100, one bit of a cluster's task number inverted
     - the bit flips every cycle and every marker comes an even number of
       cycles after ``go``, so each marker sees the right task number
   * - 101, the Gram RAM enable held on
     - the RAM reads in extra cycles, but every user samples it at the fixed
       latency after its own access

Assertions at start
~~~~~~~~~~~~~~~~~~~

The RTL assertions are disabled by their domain's reset, which reaches the
flops two clock edges after the reset pin. From a random start state they
can fire on those first edges (``a_no_write_without_accept`` did in 3 of 6
random starts), so the testbench switches assertions off until the power-on
reset has been applied to every domain.

Reset simulation
~~~~~~~~~~~~~~~~

``make reset-xcheck`` runs a four-state Icarus testbench on the RTL and on
the synthesized netlist, and ``make reset-xcheck-final`` on the final
netlist with ``test_mode`` and ``scan_en`` at 0. Each run starts with every
listed flop unknown and applies the power-up reset, each reset alone and the
three together, each at 64 ns. Data, address and ``scan_in`` inputs are
unknown whenever the protocol leaves them free. The control points are the
``hreadyout``, ``hresp``, ``irq``, ``coef_*_valid``, ``pat_*_valid`` and
``tx_fclk`` outputs, the enables of every SRAM and clock gate, and the three
clock mux outputs. The registers checked are listed from the synthesized
netlist by a cone search: the flops that drive a control point through
logic, and the flops with a reset that form their next state (303 in all).

RTL simulation takes the else branch of an ``if`` on an unknown condition
and the default arm of a ``case``, so a missing reset on the AHB transfer
state passes the RTL run and fails only the netlist run.
``make reset-xcheck-bad`` shows both kinds of failure. Registers without a
reset that hold request data are not judged, because they are loaded before
use. ``scan_out`` carries the last flop of each chain, which has no reset.
At power-up ``tx_clk`` does not run during the reset, so ``pat_*_valid`` stays
unknown until the first ``tx_clk`` edges after the release, as the interface
specification states in section Resets. The testbench judges the outputs
from the release of all internal resets on, which comes after those edges.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``make scan-shift`` shifts flush patterns and a random sequence through all
8 chains of the final netlist at 100 MHz and compares ``scan_out`` with
``scan_in`` for length and polarity. During the last 64 cycles it reads
every flop of the chain list by name and checks that flop k holds the bit
sent k + 1 edges earlier, inverted once for every flop ahead of it.
``make scan-shift-bad`` and ``make scan-order-bad`` fail a broken SI
connection and two swapped flops.

RTL freeze
----------

The RTL was frozen at commit c9fecce. The design had then passed the
testbench, coverage, mutants, equivalence and the RTL comparison of the
whole sign-off run r07. A later change to the RTL needs a reason from a
report, a review or a failing test, named in its commit. Two such changes
are in ``rtl/``: STATUS.COEF_STALL (section Release 1.1) and the capture
cancel repair (section Release 1.3).

Release 1.0
-----------

Release 1.0 is commit d857414. Run r13 built it with ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone into an empty build
folder, and its record is in the runs folder. The sign-off command ended
SIGNOFF PASS in both modes at SS, TT and FF, and ``signoff run --release``
in the same clone, with the locked limits beside it, passed 29 checks,
among them the lock and the comparison of every recorded figure. The
floorplan and scan check, the shift proof, the measured targets, the scan
shift through all 8 chains, the reset simulation on the RTL, the
synthesized and the final netlist, and ``make handoff`` with its model
comparison all passed on that run's final database.

The release includes the RTL frozen at commit c9fecce, the constraints of
both modes, and the hand-off views that ``make handoff`` writes: GDS, LEF,
a Liberty model for each mode at SS, TT and FF, the final netlist, SPEF,
each mode's SDC with the port budgets resolved, and the hand-off report of
lane spreads and insertion delays. The integration notes describe them.

It does not include, or covers only in part:

* SRAM layouts and characterized SRAM views. The kit's SRAM macros have no
  layout and typical-only timing, so every timing and power figure that
  rests on an SRAM is an estimate.
* LVS against devices. The kit has no LVS deck, so the sign-off traced the
  GDS's metal and vias to the cells' pins.
* DRC over the whole die. The deck ran on 59 of the die's 294 windows, and
  the kit has no antenna rules.
* Test beyond the scan shift. No test patterns are generated, the capture
  cycle of a scan test has no constraints, and the SRAMs are not tested by
  scan.
* Five mutants that the testbench does not catch, listed with their reasons
  in section Mutants.

Release 1.1
-----------

Release 1.1 adds STATUS.COEF_STALL (interface specification, Outcome codes),
so that firmware can tell which coefficient channel held ``ready`` low when a
calibration ends with COEF_TIMEOUT. It is a functional ECO on release 1.0's
final database. At commit 33c3999, ``make`` rebuilds release 1.0 from
``rtl/`` as it was frozen and applies the ECO to it. From release 1.3 on,
the change is part of ``rtl/`` and ``tb/``, and the ECO's files stay in
``eco/`` (with its make rules in ``eco/eco.mk``), outside the build.

Change
~~~~~~

The change is kept in ``eco/`` as patches, which ``make eco-src`` applied to
a copy of ``rtl/`` and ``tb/`` at commit 33c3999:

* The coefficient writer gives, for each channel, whether its stall count
  has reached max(COEF_TIMEOUT, 1). In the cycle after the writer timed out
  the count of an expired channel has moved on by one, so the flag is set
  exactly on the channels that timed out.
* The sequencer loads a two-bit stall mask with those flags when
  ``writer_timeout_seen`` is 1, which is the cycle in which OUTCOME takes
  COEF_TIMEOUT or, if an ABORT or a receive reset wins, another outcome.
  STATUS[13:12] shows the mask while OUTCOME is COEF_TIMEOUT and 0 under any
  other outcome, so the field changes exactly when OUTCOME does.
* The testbench's ``coef_stall`` test covers the cases of the interface
  specification. It fails on release 1.0's RTL and passes on the patched
  copy.

Two flops hold the new state. A mask captured in the timeout cycle itself
would need two flops more, to keep the old mask visible for the one cycle
before OUTCOME changes, and four new flops do not fit the scan chains (see
Scan below).

The ECO's bench list has 12 runs, the most that the sign-off command takes:
the new ``coef_stall`` run replaces the third seed of ``resets``, which
still runs in ``make crossing-test``.

ECO stage
~~~~~~~~~

``make eco-final`` runs the change on release 1.0's final database, in the
order of release 1.0's own ECO stage:

1. The copy is synthesized with the released script. That netlist is the
   reference of the ECO's equivalence check.
2. ``scripts/eco_taps.py`` finds in release 1.0's final netlist the net that
   selects the register path of a read answer, by simulating the netlist on
   random register values. Only this one net is tapped. Every other input of
   the new logic is a register output.
3. The new next-state logic, written on those nets in
   ``eco/coef_stall_cone.sv``, is mapped by Yosys and ABC with the released
   library and script, to 108 cells.
4. The ECO stage reads the database with its parasitics, starts incremental
   global routing, adds the two mask flops and the cone and moves the D pins
   of ``u_regs.ack_rdata[12]`` and ``[13]`` to the cone, which ORs the new
   term into their old next state. Every start cell is locked, and the new
   cells are placed at the mean of the pins that they connect and then
   legalized. Fill is removed only around the new cells.
5. It stitches the mask flops into the scan chains, puts hold buffers on
   the new scan links where the fast corner needs them, routes, checks that
   every net has wire, refills and writes the new chain list.
6. The released finish stage extracts and times the result in a session of
   its own, and writes the final views.

A miss after extraction is mended by running the stage again with new
settings. No repair is made after routing.

Each mask flop hangs on the ungated ``core_clk`` leaf of
``u_sequencer.writer_timeout_seen``, whose registered timeout loads it. The
writer, sequencer and register file have no clock gate, and a mask flop on a
solver leaf would see no edge in WRITE, when the solver's gate is closed.

Scan
~~~~

Release 1.0 has six chains of 1,107 flops and two (0 and 4) of 1,106, so
one mask flop goes into each of chains 0 and 4, and every chain then holds
1,107 flops. Each is put ahead of the flop of its own clock tree that adds
the least wire, away from the lockup latches. Chains 0 and 4 now invert, so
the scan table of the integration notes changes with release 1.1.

ECO goals
~~~~~~~~~

The ECO's sign-off configuration bounds the change, from its size before
the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells added
     - 122
     - 108 cone cells, 2 flops, and at most 2 hold buffers on each of the 6
       pins that the stage repairs (the SI pins of the mask flops and of the
       flops behind them, and the mask flops' D pins)
   * - cells removed, resized, moved
     - 0
     - every start cell is locked, and only fill is taken out
   * - nets rerouted
     - 237
     - 190 nets on the new cells' pins (108 cone outputs, 64 released nets
       that the cone reads, the mask flops' QN, clock and scan enable nets,
       the 2 scan nets they join and up to 12 hold buffer nets), and a
       quarter more for the neighbours that detailed routing rips up

The [frozen] table keeps ports, pins, pin order, outline, placement and the
clock tree as released. Its only exceptions are the two mask flops, which
are new sinks of the clock tree.

Release
~~~~~~~

Release 1.1 is commit 1694078. Run r17 built release 1.0 and the ECO with
one uninterrupted ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a
clean clone into an empty build folder, and its record is in the runs
folder. Both sign-off configurations ended SIGNOFF PASS in both modes at
SS, TT and FF, the ECO's with its [frozen] table and goals, and ``signoff
run --release`` passed for both. Release 1.0's recorded figures came out
unchanged. The project's own checks passed on both final databases, and
the hand-off views and their model comparison come from release 1.1's.
Commit 2fcdcae has the same code, and its run r16 gave the same final
databases.

Release 1.1 leaves out what release 1.0 leaves out (section Release 1.0).
The ``coef_stall`` test takes a receive reset as seen in the last cycle
with ``valid`` at 1, as it does for ABORT, and lands it there by a latency
measured in a reference trial. It was not run with the synchronizer jitter
model or on a netlist.

The mean ``hclk`` arrival at the AHB port registers moved by 1.9 ps at SS,
within every limit, although no ``hclk`` tree cell or wire changed. In r17
the cause was traced to coupling capacitance: nets that the ECO rerouted
now run beside the wire from the ``hclk`` port buffer to the test clock
mux, and their coupling raises that wire's capacitance by 0.57 fF.


Release 1.2
-----------

Release 1.2 is the 1,100 MHz speed grade: a second implementation of
release 1.1's function for a DSP that runs its core at 1.1 GHz, and a
drop-in for release 1.1 with the same outline, pins and pin order. Its
sign-off configuration and level name is ``monsoon_lbc_1100``. Release
1.2 is commit 214478f: run r29, a clean-checkout ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` of that commit, built all three
releases, and all three sign-offs and ``signoff run --release`` passed
(section Implementation). Releases 1.0 and 1.1 stay as released, and
their files are not changed by the grade.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.x
     - Release 1.2
     - Note
   * - core_clk
     - 1,000 ps
     - 909 ps (1.1 GHz)
     - the reason for the grade
   * - tx_fclk
     - 2,000 ps
     - 1,818 ps (550 MHz)
     - still core_clk divided by 2
   * - rx_fclk
     - 2,000 ps
     - 1,818 ps (550 MHz)
     - the receive front end runs at the transmit sample rate in loopback,
       and stays asynchronous
   * - hclk
     - 4,000 ps
     - 4,000 ps
     - the fabric does not change

Scan shift stays at 100 MHz. The uncertainties (30, 60, 60 and 120 ps for
setup, 10 ps for hold), the core_clk insertion of 350 ps and skew of 80 ps,
the tx_fclk insertion of 420 ps and the lane spreads (40 ps in a pattern
lane, 20 ps in a capture lane and 60 ps over all) stay in picoseconds. The
crossing bounds and the bounds on the two asynchronous resets shrink to
909 ps, one core period.

Port budgets
~~~~~~~~~~~~

The budgets outside the block stay in absolute time, because they are the
neighbours' figures and their paths do not get shorter with the core clock.
What they leave inside the block shrinks with the period.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Left inside, release 1.x
     - Left inside, release 1.2
   * - capture inputs, rx_fclk at its pin
     - data changes no sooner than 0.25 ns and is settled by 1.0 ns after
       the launching edge
     - 2.0 - 1.0 - 0.06 = 0.94 ns for setup
     - 1.818 - 1.0 - 0.06 = 0.758 ns for setup
   * - pattern outputs, ``tx_fclk`` at its pin
     - 0.7 ns setup and 0.3 ns hold to the falling edge
     - data may change from 0.7 ns before to 0.3 ns after the rising edge
     - data may change from 0.609 ns before to 0.209 ns after the rising
       edge
   * - coefficient inputs, mean core_clk arrival
     - 0.45 ns
     - 1.0 - 0.45 - 0.03 = 0.52 ns
     - 0.909 - 0.45 - 0.03 = 0.429 ns
   * - coefficient outputs, mean core_clk arrival
     - 0.5 ns
     - 1.0 - 0.5 - 0.03 = 0.47 ns
     - 0.909 - 0.5 - 0.03 = 0.379 ns
   * - AHB inputs and outputs, mean hclk arrival
     - 1.8 ns
     - 4.0 - 1.8 - 0.12 = 2.08 ns
     - unchanged
   * - scan and test ports in func, mean core_clk arrival
     - 40% of the period, 0.4 ns and 0.3636 ns
     - 1.0 - 0.4 - 0.03 = 0.57 ns
     - 0.909 - 0.3636 - 0.03 = 0.515 ns

The falling edge of ``tx_fclk`` now comes 909 ps after the launching edge,
so data must be at the pins no later than 209 ps after the rising edge
there, 91 ps sooner than in release 1.x. The pattern window is 818 ps wide
instead of 1,000 ps, so the 40 ps spread of each lane's 33 pins stays the
binding target. The capture side has 182 ps less for setup, and its hold
budget does not change.

Outline and pins
~~~~~~~~~~~~~~~~

The grade keeps release 1.1's die of 138.672 x 207.36 um (28,755 um2,
within the 28,900 um2 goal) and its core of 134.352 x 203.04 um, its pin
shapes and positions and the pin order on every edge. Its sign-off
configuration has a [frozen] table that keeps ports, pins, pin order and
outline against release 1.1's final database. Placement and the clock tree
are not frozen, because the grade is placed, clocked and routed anew.

Area
~~~~

Utilization stays in the floorplan check's band of 54.0 to 54.5% of the same
27,279 um2 core. Release 1.1's final database holds 9,172 um2 of cells and
taps and 5,623 um2 of macros, 54.2% (``make measure`` in run r17).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - upper bound, 54.5% of 27,279
     - 14,867
   * - release 1.1, cells, taps and macros
     - 14,795
   * - left for the grade
     - 72, or 0.8% of the cell and tap area
   * - lower bound, 54.0% of 27,279
     - 14,731, 64 below release 1.1

The 72 um2 must hold everything that the grade adds: what a synthesis for
909 ps adds, upsizing and the extra hold cells. Release 1.1 carries 3,644
hold buffers (BUFx2, 0.073 um2 each, 266 um2 in all), so a tenth more of
them would take 27 um2, over a third of the margin. An area recovery that
overshoots is bounded too, by the 64 um2 to the lower bound. Neither the
outline nor the band is relaxed if the grade does not fit. The miss is then
listed with its figure and cause.

Timing closure
~~~~~~~~~~~~~~

Release 1.1's worst setup slack at SS is +48.4 ps at 1,000 ps, so the same
paths would have about -43 ps at 909 ps, 5% of the period. The expected
critical paths are the 32 accumulate loops, the SRAM read paths (218 ps from
clock to output with the 10% derate of the typical-only views, which no Vt
choice can speed up) and the core_clk paths from the northeast pin to the
read sides of the capture regfiles on the west edge.

ASAP7's LVT and SLVT cells have the same footprints, so a Vt swap does not
move utilization, while upsizing and synthesis for a tighter target do.
Setup is therefore closed in this order:

1. Synthesis starts from release 1.1's settings with the target at 909 ps.
   It is tightened only where a report shows that the netlist's structure
   limits a path.
2. SLVT on the cones that fail setup, up to the 35% cap over all standard
   cells (release 1.x uses 2.3%, 1,454 of 64,448 cells). The share is
   reported per unit.
3. Upsizing, only where the same area is recovered by downsizing off the
   critical cones.

A path that Vt, sizing and placement cannot close is changed by a patch of
the grade's own, applied to its copy of release 1.1's RTL, with the report
that called for it.

Hold at FF (+6.6 ps in release 1.x) will lose margin where SLVT cells and
shorter clock paths meet. It is repaired at the cause, first by clock
arrival and then by delay cells counted in the area above.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 reads 2.68% on VDD and 2.75% on VSS against 3%. The standard
cells draw about 10% more at 1.1 GHz and SLVT cells leak more, while the 19
SRAMs stay at 2 mW each. If the cells caused the whole drop at the worst
point, VSS would reach 2.75 x 1.10 = 3.03%.

Release 1.1's drop map (sign-off of run r17, pin voltages on both rails)
shows where the drop comes from. The worst points on both rails are the
supply pins of the tap SRAM ``g_tap[0]`` at the south-east corner, where the
SRAMs' current climbs the M5 straps to the M7 and M8 straps. The capture
regfiles in the two west columns come next, at 1.3 to 1.5%. Away from the
SRAMs the drop is small: 99% of the standard-cell supply pins see at most
0.28% on VDD and 0.27% on VSS. The cells' share of the worst point is not
separated in the report, so the 3.03% is kept as the bound to plan for.

The grade's grid is therefore planned in its first floorplan for the higher
current:

* the VDD M7 straps over the tap SRAMs, which release 1.0's ECO stage added,
  are built with the grid,
* the M5 and M6 straps over the two tap SRAMs run at half the 5.4 um
  pitch, within the routing tracks that the straps leave, and the capture
  regfiles get the same where the grade's first drop map puts them next,
  and
* SLVT is kept to the cones that fail setup.

Power and IR come from the workload run at the grade's periods (core_clk
909 ps, rx_fclk 1,818 ps, hclk 4,000 ps). The 3% limit is unchanged.

Constraints
~~~~~~~~~~~

``constraints/monsoon_lbc_1100_func.sdc`` is arranged by clock and interface
as release 1.x's and differs from it only in the figures that follow from
the periods: core_clk at 909 ps, rx_fclk at 1,818 ps, the scan and test
ports at 363.6 ps (40% of 909), and the crossing and reset bounds at 909 ps.
The port budgets, uncertainties and derates are release 1.x's. Scan shift
uses release 1.x's ``constraints/monsoon_lbc_shift.sdc`` as it is, because
the shift clock stays at 10 ns and none of that file's figures follows the
functional periods.

Every exception of release 1.x is carried over, and its reason was checked
at the new periods:

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason at 909 and 1,818 ps
   * - case analysis on ``test_mode`` and ``scan_en``, and the core_clk
       inputs of the three test clock muxes cut
     - mode settings, which do not depend on the period
   * - ``core_rst_n`` and ``rx_rst_n`` bounded to 909 ps, no hold check
     - each is released through its own ``lbc_reset_sync``, and one core
       period is still the bound to that synchronizer
   * - the paths between core_clk or tx_fclk and rx_fclk or hclk bounded
       to 909 ps, no hold check
     - held data is stable from its toggle's change, and 909 ps is one
       period of the fastest receiving clock, so the data is settled at the
       receiving flops long before the four-stage toggle announces it. The
       levels through two-stage chains carry no data.

``constraints/monsoon_lbc_1100_func.sdc`` was read by OpenSTA on release
1.1's final netlist and parasitics (run r18). It matched every object, gave
the clock table above and left one output without a delay, the ``tx_fclk``
port, which carries the forwarded clock. Release 1.x's constraints give the
same warning on that netlist, and sign-off treats the port as a clock.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/monsoon_lbc_1100.toml`` includes the grade's locked limits and
names both modes. Its design file, ``speed_grade/design.json``, takes the
RTL and testbench from ``rtl/`` and ``tb/`` (release 1.2 took them from
release 1.1's patched copy), gives the clocks at the grade's periods and
lists release 1.1's twelve bench runs with ``+rx_period_ns=1.818
+hclk_period_ns=4.0``. The sign-off command adds
``+period_ns=0.909`` to each run. The power workload is the workload run of
that list. Coverage and mutants are judged as in release 1.0's
configuration, and the [frozen] table is described above.

Function at the grade's clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r18 ran the grade's twelve bench runs on release 1.1's RTL at 909,
1,818 and 4,000 ps, and all twelve passed. The sign-off command read
core_clk at 0.909 ns, rx_fclk at 1.818 ns and hclk at 4.0 ns, and at most
4.001 ns in the runs whose timed experiments lengthen an hclk cycle (section
Clock periods). The workload's calibration took 35,634 core cycles against
the goal of 42,000, 38 fewer than at release 1.x's clocks. The plan
expected about 38,000, because each hclk handshake takes about 4.4 core
cycles instead of 4, but the phase handshakes run during the correlations
(section Throughput budget). At the grade's clocks the capture windows
started 87 beats after START instead of 221, because the receive beat
counter, which ALIGN sets, stood at another count when START came. That is
268 core cycles less waiting for CAPTURE_BEAT, and the rest of the
calibration took about 230 cycles more. In time, the calibration takes
32.4 us instead of 35.7 us.

What stays as released
~~~~~~~~~~~~~~~~~~~~~~

* The function. The netlist is synthesized from release 1.1's RTL, the copy
  of ``rtl/`` with ``eco/`` applied, so STATUS.COEF_STALL is ordinary logic
  in the grade. No other RTL change is planned.
* The testbench and the bench list. ``tb/`` and ``eco/coef_stall_tb.patch``
  are fixed before any of the grade's timing work, and the throughput goal
  stays 42,000 core cycles.
* Outline, pins and pin order, and the interfaces' budgets outside the
  block.
* Macro placement, the power grid apart from the straps above, the clock
  tree structure and the scan architecture (8 chains of at most 1,107
  flops with lockup latches), rebuilt by release 1.x's scripts and changed
  only where a report of the grade shows the need.
* Scan shift and its constraints.
* The hand-off views and the own checks, which run on the grade's final
  database as on release 1.x's.

Implementation
~~~~~~~~~~~~~~

The grade's flow is ``flow/monsoon_lbc_1100``, built by ``make
grade-final`` into ``build/monsoon_lbc_1100``. Its setup reads release
1.x's and names the grade's functional constraints and synthesis target.
Release 1.x's stage scripts run unchanged through ``released_stage.tcl``,
which puts in the grade's setup, its grid and its two additions to the
clock-tree stage; each replaced text must stand exactly once in the
released script. The ECO stage is the grade's own.

* Synthesis of release 1.1's RTL copy with the target at 909 ps gives the
  same netlist as release 1.1's equivalence reference, 61,553 cells and
  13,316 um2 (run r19). The released ABC script has no delay-target
  placeholder, so the target does not enter the mapping, and no path at
  placement called for a tighter synthesis.
* Floorplan, pins, macro placement and scan are release 1.x's. The grid has
  the half-pitch M5 and M6 straps and the VDD M7 straps over the tap SRAMs
  (section Power grid and IR drop). The first drop map (run r20) put the
  tap SRAMs first (2.39% on VSS) and the capture regfiles next at 1.60% on
  VDD and 1.47% on VSS, so the grid was not extended to the regfiles.
* At the start of the clock-tree stage the capture buffers and flops move
  to the rows of their pins, as release 1.x's ECO stage does on the routed
  database. Moved in the ECO, they left 86 routing violations (run r20);
  moved after the tree, they spread lane XQ's clock by 20.8 ps (run r21).
* Setup is repaired by Vt first (``repair_timing -sequence vt_swap``), then
  by release 1.x's repair. The Vt pass swapped 360 cells and upsized 263.
  The released repair added 127 buffers that isolate the pattern flops'
  scan loads; without them the pattern outputs miss by 21.5 ps at one
  corner (run r21's trial).
* Upsizing is offset off the critical cones (from run r25 on). After the
  two setup repairs, ``repair_timing -recover_power`` downsizes cells, or
  moves them to a slower Vt, on paths with slack; a changed cell whose
  output slew at SS exceeds 60% of the libraries' 320 ps limit gets its
  former cell back; and a Vt-only repair restores the 40 ps margin. The
  pattern outputs' cones are kept out of the recovery, because with both
  corners loaded the flow reads them up to 110 ps short against the
  forwarded clock, and the recovery lets paths fall to the session's worst
  slack. The stage reports the upsizing, the buffers and the recovered
  area apart (``cts_sizing_offset.txt``): in run r29, 5.79 um2 upsized and
  8.94 um2 recovered; with the 127 buffers (9.26 um2) the setup repairs
  still add 6.11 um2 at the tree. Without the slew guard (run r24) global routing
  found 101 slew misses, and their repair gave back more area than the
  recovery had saved.
* The ECO stage repairs slews on the extracted parasitics with a 10%
  margin (from run r26 on), then hold as release 1.x's does, and routes
  again around a pin without an access point. Run r25's sign-off failed on
  slews alone: 40 pins of one net, a BUFx10 driving 99 gates, at most
  347 ps against 320, which global routing had passed.

* Every cell on a port's net is kept out of the recovery (from commit
  a59084d on). Run r27's hand-off failed its own check on the coef_rx_valid
  model: the recovery had taken that output's buffer from BUFx4 to BUFx2,
  the model's load index halved, and the earliest clock-to-output read
  14.5 ps after the latest at 46 fF. The grade is a drop-in for release
  1.1, so its port drivers stay as the setup repairs leave them.

Hold is repaired first by clock arrival and then by delay cells, in
release 1.x's order: the SRAM clock pins are hung on the tree net that
should put them 35 ps ahead of their input registers, and what is left is
repaired by delay cells. ``make grade-hold-census`` removes the hold
buffers of a clock-tree database and counts the misses at FF by cause
(run r24's record). On run r24's tree, with the fast corner alone, 592
endpoints fail: 240 SRAM input pins (worst -41.4 ps, half of the total
shortfall), 293 scan SI pins and 59 D pins. The clock-arrival step reaches
its targets only in part, and this is listed as a weakness:

* the 28 macro clock pins land 2 to 76 ps after their targets, because the
  tree nets within reach arrive later, and the hand-built trunk above them
  is left out, since SRAMs hung there arrived up to 140 ps ahead of the
  latest registers against the 80 ps skew target (run r06). A reach of
  80 um in place of 40 did not bring them closer (run r24's trial);
* the scan SI misses come from neighbouring chain flops on different leaf
  nets, and moving register clocks is bounded by the same skew target;
* with both corners loaded, the flow sees 130 core_clk to tx_fclk misses
  at FF, down to -94.2 ps, where the fast corner alone sees 10, down to
  -16.4 ps: the divided clock gets the slow corner's latency up to its
  divider. At SS the same crossing fails 109 endpoints by up to 38.9 ps,
  since the tx_fclk tree arrives after core_clk's.

``make grade-hold-census CENSUS_REPAIR=1`` also repairs hold again from
the clock-tree database with its hold buffers removed, with the flow's
cells, once with each corner setting, and counts the buffers (run r29's
record, on the declared database). With both corners loaded it inserts
3,326 buffers, the flow's own count within one, 371 of them at
pattern-lane D pins; with the fast corner alone 2,229, 19 there, and no
chain longer than five. So about 350 buffers answer only the two-corner
error at the pattern lanes. The rest of the difference of 1,097 is not
split: the repair with the fast corner alone does not see setup at SS, and
whether its buffers keep setup was not checked. This is listed as open: hold is
repaired in the specified order, but not all of its delay cells answer a
miss that sign-off sees. A trial that repairs that crossing's hold in
sessions with one corner loaded (run r30, judged at global route, not
kept) left 2,339 hold buffers after the tree against 3,327; its
utilization after the tree, before the one-corner sessions, was 53.9%,
under the band's floor.

Run r29's final database (commit 214478f, a clean-checkout build), signed
off with ``SIGNOFF PASS`` and passed ``signoff run --release``: setup
+21.7 ps at SS, hold +6.1 ps at FF in func and in shift, IR drop 1.89% on
VDD and 2.39% on VSS, 123.6 mW at TT on the workload at the grade's clocks,
utilization 54.3% (14,821 um2, 46 um2 under the 54.5% bound), 3,827 hold
buffers against release 1.1's 3,644, SLVT 2.5%. Every own check passed on
it, and its hand-off wrote and read back 13 views, with the 42 model rows
within +4.2 and -6.8 ps. Run r28 had built the same database.

Release 1.3
-----------

Release 1.3 repairs the capture cancel. A cancel that reaches the capture
logic on the same ``rx_fclk`` edge as its request, or ahead of it, ends that
request at once with status CANCELLED, so the capture logic confirms it
within the round trip of the two crossings, STATUS.CANCEL_PENDING clears,
and nothing of that request is written to a capture buffer (interface
specification, section Calibration). The release has two speed grades, each laid out anew from the
same RTL on release 1.1's outline, pins and macro placement:

.. list-table::
   :header-rows: 1

   * - Grade
     - Sign-off configuration
     - Flow
     - Build folder
   * - 1,000 MHz
     - ``signoff/monsoon_lbc.toml``
     - release 1.0's stage scripts in ``flow/monsoon_lbc``
     - ``build/monsoon_lbc``
   * - 1,100 MHz
     - ``signoff/monsoon_lbc_1100.toml``
     - release 1.2's, ``flow/monsoon_lbc_1100`` on top of ``flow/monsoon_lbc``
     - ``build/monsoon_lbc_1100``

RTL and testbench
~~~~~~~~~~~~~~~~~

``rtl/`` and ``tb/`` hold release 1.1's change (STATUS.COEF_STALL and the
``coef_stall`` test) and the repair. The capture request and the cancel
cross as two toggles of one four-stage synchronizer, launched at least one
core cycle apart, so either can be taken first or both on one ``rx_fclk``
edge. The sequencer therefore sends with each cancel a tag, the value of the
request toggle of the capture that it ends, held with the cancel toggle as
qualified data. ``lbc_capture_ctrl`` matches the two by the tag:

.. list-table::
   :header-rows: 1

   * - Cancel taken
     - Tag
     - Action
   * - with the request, on one edge
     - the new request's
     - the request ends at once with status CANCELLED, and no window opens
   * - after the request
     - the taken request's
     - the pending capture or the open window ends with status CANCELLED
   * - before the request
     - the coming request's
     - the cancel is held, and the request ends at once when it arrives
   * - after the capture has finished
     - the finished request's
     - dropped, since the done toggle already answers it

In the first three cases the done toggle answers the cancel one edge
later, as it answers a capture.

The other places where events of one synchronizer meet a priority were
read for the same fault, and none drops an event that the other side still
answers. The capture logic's align event changes only the beat counter and
its acknowledge. In the sequencer, a capture done wins over a capture
timeout and over a cancel in the same cycle, and the done is then the
answer that the cancel would have waited for. The AHB request, the register
acknowledge and the align acknowledge each cross alone.

The testbench's ``cancel_edge`` test ends calibrations by CAPTURE_TIMEOUT 1
and 0 in the first capture cycle, with SETTLE swept from 0 to 24 so that the
request meets every ``rx_fclk`` phase, and checks that CANCEL_PENDING is
clear 14 core cycles after ``irq`` rises, that the next START is taken, and
that the capture buffer that the requests named holds nothing but what the
interface specification allows. It fails on
release 1.2's RTL. The sign-off command takes twelve bench runs at most, so
the ``errors`` run includes it, and ``make crossing-test`` runs it with the
synchronizer jitter model at both clock sets, where a cancel can be taken
ahead of its request. The bench lists are release 1.1's twelve runs, and the
third seed of ``resets`` runs in ``make crossing-test``, as in release 1.1.

Layout
~~~~~~

Both grades are built by one ``make signoff``, side by side. The 1,000 MHz
grade runs release 1.0's flow and the 1,100 MHz grade release 1.2's, with
two changes for release 1.3:

* The scan stitcher keeps a synchronizer's first stage off the end of each
  clock tree's part of a chain, as it does at a chain's end, so that no
  first stage feeds a lockup latch.
* The 1,000 MHz ECO stage moves clock outliers on the routed parasitics. A
  register on an inner net of the tree builder's subtree moves to the
  nearest leaf of that subtree, and a core_clk macro clock buffer whose pin
  lands after the latest register is hung again on the tree net within
  60 um that lands it nearest to the tree stage's target. It then repairs
  slews on the extracted parasitics with a 10% margin, as the 1,100 MHz
  ECO stage does. In run r34 the first step moved one correlator flop and
  one capture regfile's read clock, and the slew repair added 7 buffers on
  4 nets.

The 1,100 MHz grade's [frozen] table keeps ports, pins, pin order and
outline against the 1,000 MHz grade's final database. The floorplan
script is release 1.0's, and the die, core and pin spans of run r34's
1,000 MHz database equal those that the integration notes give for
release 1.1. The two mask flops of STATUS.COEF_STALL and the two flops of
the cancel tag are ordinary scan flops, and the 8,858 scan flops fill six
chains of 1,107 and two of 1,108.

Release 1.1's ECO files stay in the tree, outside the build and CI:
``eco/`` with its make rules in ``eco/eco.mk``,
``flow/monsoon_lbc/eco_coef_stall.tcl``, ``flow/monsoon_lbc/eco_cone.tcl``,
``scripts/eco_taps.py``, ``tests/cases/eco_taps_bad.py`` and
``signoff/monsoon_lbc_eco.toml``. They run at commit 33c3999, where ``make
signoff`` rebuilds releases 1.0, 1.1 and 1.2.

Results
~~~~~~~

Run r34 built both grades from a clean clone of commit 7d343cd into an
empty build folder. The 1,000 MHz grade's sign-off then failed on slews
(37 pins over 320 ps at SS, which global routing had passed), and commit
a36ec24 gives its ECO stage the 1,100 MHz grade's slew repair. In the same
clone make rebuilt the 1,000 MHz grade from its ECO stage on, and its own
checks, hand-off and sign-off ran again. Both grades then signed off with
SIGNOFF PASS and passed ``signoff run --release``.

.. list-table::
   :header-rows: 1

   * - Figure, run r34
     - 1,000 MHz
     - 1,100 MHz
   * - setup at SS, func
     - +60.3 ps
     - +29.8 ps
   * - hold at FF, func and shift
     - +9.1 ps
     - +9.1 ps
   * - core_clk insertion and skew (registers alone)
     - 320.7 ps, 57.3 ps (45.2 ps)
     - 318.8 ps, 51.6 ps (44.2 ps)
   * - utilization
     - 54.3% (14,800 um2)
     - 54.3% (14,801 um2)
   * - static IR drop, VDD and VSS
     - 2.68%, 2.75%
     - 1.89%, 2.39%
   * - power on the workload at TT
     - 116.2 mW
     - 123.7 mW
   * - hold buffers (cells named ``hold*``)
     - 3,781
     - 3,696

The 1,100 MHz grade's hold repair is release 1.2's, and what is open for it
(section Release 1.2, Implementation) is open for release 1.3 too.
