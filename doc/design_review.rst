Monsoon-LBC design review
=========================

The plan was reviewed for ordinary operation (O), limits, errors and mode
changes (L) and budgets (B), and a second review of the revised plan gave the
findings R1 to R6. The plan of release 1.1, the coefficient stall status as
an ECO, was reviewed in the same way and gave E1 to E4. The plan of release
1.2, the 1,100 MHz speed grade, gave G1 to G3: its port, crossing, clock,
hold, scan, SLVT and throughput budgets were recomputed at 909 and 1,818 ps
and hold, and G3 came from the sign-off command's power rules. The capture cancel
repair of release 1.3, which changes a crossing, gave C1 to C4. Every finding
below has been fixed in the specification. G1 and G2 were judged on the
grade's final database in run r29, the build that declared release 1.2.
Bench runs are named by their ``test=`` plusarg, model tests by their names in
``model/test_lbc_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Capture windows were not tied to the pattern period. C2 began 9,090
       cycles after C0, 772 samples into the pattern, so phase 2's 16 lags
       held only sidelobes.
     - high
     - A free-running 256-beat receive counter, captures that start at
       CAPTURE_BEAT, and LAG_BASE to move the lags to the loop delay.
     - ``test_phases_captured_on_one_beat_peak_at_one_lag``, and bench run
       test=workload
   * - O2
     - With every transmit lane at δ+e and ideal receivers the correlations
       equal those of ideal transmitters and receivers at δ+e. Both tap sets
       read δ+e and the loop is corrected to δ−e.
     - high
     - First-order separation that puts the common response on the receive
       side.
     - ``test_responses_land_on_their_side_and_rebuild_the_cascade``
   * - O3
     - Serial preload and drain made a pass 8 + 1,024 + 3 + 8·CLUSTERS
       cycles, and 24 MACs needed 43,690 cycles for the correlations alone.
     - medium
     - Tasks follow each other with the drain overlapped, clusters staggered,
       and CLUSTERS at 4.
     - bench run test=workload (``FIGURE calibration_cycles`` against
       42,000)
   * - O4
     - The pattern RAM has no write mask, so a 32-bit write of a word's high
       half rewrote its low half.
     - medium
     - Low halves are staged and each word is written with its high half.
     - bench run test=registers (in order and shuffled), and
       ``test_pattern_window_stages_low_halves``
   * - O5
     - A correlation reaches 2^24 and needs 26 bits, which the 24-bit MAC
       port cannot take.
     - low
     - CORR_SHIFT and VEC_SHIFT with saturation.
     - ``test_full_scale_pattern_saturates_where_the_formulas_say``,
       ``test_worst_case_magnitudes_fit_48_bits``, and bench run
       test=fullscale (24-bit clamp and saturated taps)
   * - L1
     - ``rx_rst_n`` during C1 cleared the done toggle, so the core took C1 as
       done with 40 of 128 words written. ``core_rst_n`` during an AHB
       handshake lost a write and returned stale data with OKAY.
     - high
     - Reset levels sent to every partner, both ends of a handshake cleared,
       defined results, last-seen copies reloaded.
     - bench run test=resets
   * - L2
     - tx_fclk stands still during the core reset, so no edge sampled the
       reset, and gated flops never saw it. The beat select stayed unknown.
     - high
     - A reset synchronizer on tx_clk released after the divider restarts,
       and the reset ORed into every clock-gate enable.
     - bench run test=resets (from a random state), and make reset-xcheck
       (four-state simulation)
   * - L3
     - A synchronizer on ``hresetn`` held the slave in reset for two edges
       after AMBA's release, and the first transfer completed with OKAY and
       no effect.
     - high
     - ``hresetn`` used as AMBA defines it, without a synchronizer.
     - bench run test=resets (a write and a read in the first cycles after
       each release)
   * - L4
     - Packing two beats before the write took 6 rx_fclk cycles when valid
       dropped between them, and lost an odd final beat.
     - medium
     - Each beat written through the write mask at the second edge, and a
       gap ends the calibration with CAPTURE_GAP.
     - bench runs test=latency and test=errors
   * - L5
     - A dead lane or a receiver holding ready low kept the engine busy until
       ``core_rst_n``.
     - medium
     - ABORT, CAPTURE_TIMEOUT and COEF_TIMEOUT, each ending with an error
       outcome and an interrupt.
     - bench run test=errors
   * - B1
     - Two capture pairs, a band and the result pair needed 123 um before
       the correlator, against a width of 115 um.
     - high
     - One capture pair four high under the pattern block, and the width
       derived as the sum of its columns (123.44 um).
     - make check-floorplan (macro arrangement and channels), and placed runs
       r01 and r02
   * - B2
     - A scan-flop divider (87 to 116 ps) and the test mux (50 ps) put
       tx_fclk at 403 to 445 ps against 420, and the core tree below the taps
       needs 175 ps, not 100.
     - high
     - The divider on its own trunk branch as a plain fast flop, LVT or SLVT
       clock cells, and a core_clk plan of 325 ps.
     - make measure on run r13's final database (tx_fclk 400.8 ps, core_clk
       insertion 321.8 ps at SS)
   * - B3
     - Utilization was taken from the synthesis area, which was itself low
       (5,000 um2 against about 6,200).
     - medium
     - The core sized for 6,800 um2 of final cells (124 by 186 um), and
       utilization measured on the final database.
     - runs r01 and r02 (the core was resized from r01's placed area), and the
       utilization line of make check-floorplan
   * - B4
     - Three clusters need 11 passes a phase and miss 42,000 cycles.
     - medium
     - As O3.
     - As O3
   * - B5
     - Every SRAM input failed hold at FF, needing 65 ps against about 43
       ps from an adjacent flop.
     - medium
     - SRAM clock pins about 35 ps ahead of their input registers, and hold
       buffers budgeted for the rest.
     - hold at FF in run r13's sign-off (+6.6 ps in func, every SRAM input
       included)
   * - R1
     - Alignment at every START lands on either of two receive beats, so two
       calibrations with the same LAG_BASE could see lags four samples
       apart and shift every tap set by four.
     - high
     - CTRL.ALIGN as a command of its own, the pattern from transmit beat 0,
       pattern and receive counter kept running, LAG_BASE measured once per
       alignment.
     - bench run test=workload (the capture starts where the earlier
       calibrations predicted), bench run test=fullscale (a second
       calibration after one ALIGN starts at the same pattern sample), and
       ``test_phases_captured_on_one_beat_peak_at_one_lag``
   * - R2
     - With one weight per phase, an LO step of 90 degrees gives the XI to
       XI pair a cosine and the XQ to XI pair a sine, so no weight set adds
       both with equal gain and sign. Means over all 16 pairs mixed the two
       polarizations.
     - high
     - Four weights for each within-polarization pair (32), and transmit and
       receive means taken within each polarization.
     - ``test_rotation_couples_lanes_by_cos_and_sin``,
       ``test_identical_iq_lanes_get_identical_transmit_taps``
   * - R3
     - With the unit impulse fixed at tap 0, a cascade with a precursor
       needs a transmit response before tap 0, so the precursor was lost and
       the cascade check failed.
     - medium
     - SCALE.MAIN_TAP places the impulse, and the cascade check compares
       against the cascade delayed by MAIN_TAP.
     - ``test_main_tap_leaves_room_for_precursors``, and bench run test=workload
       (peak at the main tap)
   * - R4
     - After an abort during a capture, a new START could take the old
       capture's completion as its own C0 and correlate samples taken at the
       wrong LO phase.
     - high
     - A cancel to the capture side, START refused while the cancel is
       pending, and exactly one completion for every capture request.
     - bench run test=errors (REFUSED with a cancel pending, abort in each
       stage), and bench run test=resets (receive reset completes a cancel)
   * - R5
     - With toggles and reset levels both through two stages, an AHB
       transfer waiting on the core could see the cleared acknowledge toggle
       before the core reset, and end with OKAY and stale data.
     - high
     - Toggles cross with two stages more than the reset level, and the
       minimum reset lengths include the added stages.
     - bench run test=resets (each reset swept across the cycles of the AHB
       and capture handshakes). The bench sees only the ports and the RTL has
       no crossing delays, so a run with randomized crossing delays is not
       yet written.
   * - R6
     - A reset synchronizer that drove the synchronous resets and clock-gate
       enables directly asserted them at any point of the cycle. Part of a
       domain could miss the first reset edge, and the divider could cut a
       tx_fclk pulse short.
     - medium
     - Two plain flops after every reset synchronizer, and all synchronous
       resets, clock-gate enables and the divider driven from the last one.
     - reset paths timed in run r13's sign-off (recovery and removal in each
       corner), bench run test=resets (all resets from a random state), and make reset-xcheck
   * - E1
     - With the order incremental route, extraction, repair, a hold buffer on
       a new scan link has two nets with no guides or wire, and extraction in
       the same session drops the router's patches.
     - high
     - The released ECO stage's order: incremental global routing before any
       edit, edits and hold buffers, detailed routing, the routed-net check,
       and extraction and timing in a session of their own. A miss is mended
       by running the stage again.
     - the ECO stage's routed-net check, and the routing and LVS checks of
       the ECO's sign-off in runs r15 and r16
   * - E2
     - A mask flop on a solver leaf sees no edge in WRITE, when the solver's
       gate is closed, and reads 00 after a timeout.
     - high
     - The mask flops hang on the ungated core_clk leaf of
       ``u_sequencer.writer_timeout_seen``.
     - bench run test=coef_stall (transmit-only stall reads 01), and gatesim
       and equiv on the ECO's final netlist in runs r15 and r16
   * - E3
     - New flops in a chain change its length and, for an odd count, its
       polarity, so a test program written from release 1.0's notes no
       longer loads it.
     - medium
     - No chain passes 1,107 flops, the ECO writes the new chain list, and
       the integration notes' scan table gives release 1.1's chains as a
       change at the ports.
     - make scan-shift on the ECO's final database against its chain list,
       in runs r15 and r16
   * - E4
     - With COEF_TIMEOUT at 0 every channel meets "ready low for
       COEF_TIMEOUT cycles", while the writer expires only a channel with
       valid high and ready low, so a bench from the plan expects 11 where
       the RTL gives 01.
     - low
     - A bit is 1 when its channel had valid high and ready low for the last
       max(COEF_TIMEOUT, 1) cycles, ending in the timeout cycle.
     - bench run test=coef_stall (COEF_TIMEOUT 0 with one channel stalled),
       run r14
   * - G1
     - Release 1.1 fills 54.2% of the 27,279 um2 core, so the 54.5% bound
       leaves about 72 um2. A synthesis for 909 ps, upsizing and the extra
       hold cells that SLVT brings would add 2 to 5% of the standard-cell
       area (184 to 459 um2, 55.0 to 56.0%).
     - high
     - Setup closes by Vt swaps, which keep footprints, from release 1.1's
       synthesis settings. A cell is upsized only where area is recovered
       elsewhere, hold cells count against the same 72 um2, and neither the
       outline nor the utilization band is relaxed. A miss is listed.
     - the floorplan and scan check and ``make measure`` on the grade's
       placed and final databases, and the [frozen] outline check of the
       grade's sign-off. Run r29: 54.3%, 14,821 um2, 46 um2 under the
       bound, outline unchanged. The 5.79 um2 of upsizing are offset by
       8.94 um2 recovered off the critical cones; release 1.x's 127
       buffers (9.26 um2) and 3,827 hold buffers against 3,644 make the
       26 um2 that the grade adds over release 1.1 (specification,
       section Implementation).
   * - G2
     - 2.75% x 1.10 = 3.03% on VSS if the standard cells caused the whole
       drop at the worst point, before SLVT leakage, and a workload at
       1,000 ps would report the old current on the new grid.
     - medium
     - The grid is planned for the grade's current in its first floorplan,
       SLVT is kept to the cones that fail setup, and power and IR come from
       the workload at the grade's periods.
     - the power and IR checks of the grade's sign-off on the workload at
       909, 1,818 and 4,000 ps. Run r29: 123.6 mW at TT, 1.89% on VDD and
       2.39% on VSS at g_tap[1], against 2.68% and 2.75% for release 1.1;
       SLVT 2.5% of the cells.
   * - G3
     - ``+period_ns`` set core_clk and derived rx_fclk and hclk as 2x and 4x,
       so a workload at 909 ps ran hclk at 3,636 ps. The power check runs no
       clock faster than its SDC period, so the grade's power and IR checks
       could not pass.
     - high
     - ``+rx_period_ns`` and ``+hclk_period_ns`` set those clocks, with
       defaults that keep every release 1.x run as it was, and the bench's
       timing assumptions hold for any ratio in the specification's range.
     - release 1.1's twelve runs at 909, 1,818 and 4,000 ps in the grade's
       configuration, both release 1.x bench lists unchanged, run r18
   * - C1
     - A calibration that ends by CAPTURE_TIMEOUT 1 or 0, or by ABORT, in
       its first capture cycle sends the cancel one core cycle after the
       request. Taken on one ``rx_fclk`` edge, the request won and the
       cancel was consumed: the capture wrote a whole window after BUSY
       fell, and CANCEL_PENDING refused every START for 520 to 1,000 ns.
     - high
     - A cancel taken with its request ends it at once with status
       CANCELLED.
     - bench run test=errors (its ``cancel_edge`` steps), which fails on
       release 1.2's RTL
   * - C2
     - With a first synchronizer stage that resolves one edge late, or with
       the cancel's path a core period faster than the request's, the
       cancel is taken one edge ahead of its request, finds nothing
       pending and is dropped, and the request runs a whole capture (18 of
       150 trials under the jitter model with C1's fix alone).
     - medium
     - The cancel carries the request toggle's value of the capture that it
       ends (``cap_cancel_tag``), and a cancel for a request not yet taken
       is held until that request arrives.
     - ``make crossing-test``, test=cancel_edge with jitter at both clock
       sets
   * - C3
     - A capture that completes as the calibration ends leaves its cancel
       in flight. With START at once and SETTLE 0, that stale cancel and
       the next request can be taken on one edge, and with C1's fix alone
       the new calibration would fail with a cancelled capture.
     - medium
     - A cancel whose tag is the finished request's is dropped, whatever
       arrives with it.
     - worked through cycle by cycle in the review; no bench run reaches
       this case
   * - C4
     - A cancel taken two edges after its request, with the beat counter at
       CAPTURE_BEAT on the edge between, writes one beat into index 0 of
       the buffer after BUSY fell. The first version of the test and of
       the specification said that nothing is written.
     - low
     - The interface specification states that a cancel ends the capture
       when the capture logic takes it, and at most one beat when the
       calibration ends in the first capture cycle. The test allows exactly
       that beat.
     - ``make crossing-test``, test=cancel_edge seed 4 with jitter
