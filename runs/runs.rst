Runs
====

Setup figures are at SS with the SDC's derates and uncertainties. Placement
figures use ideal clocks and placement parasitics, before timing repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - r01
     - synthesis stamp 93e23c72
     - detailed placement
     - -886.4
     - -886.4
     - not run
     - not run
     - not run
     - 8,944
     - 63.3%
   * - r02
     - 1ad7dc1
     - detailed placement
     - -42.6
     - -3,686.4
     - not run
     - not run
     - not run
     - 8,980
     - 51.5%
   * - r03
     - f615774
     - detailed placement
     - +45.8
     - 0
     - not run
     - not run
     - not run
     - 8,968
     - 50.9%
   * - r04
     - working copy after 87d8ff2
     - detailed route, stopped (DRT-0206)
     - -1.9 (after global route)
     - -1.9
     - +6.9 ps at FF
     - 0
     - 9,718 after the first pass
     - 9,444
     - 52.6%
   * - r05
     - RTL of f615774, floorplan of the commit that adds this record
     - detailed placement
     - +82.2
     - 0
     - not run
     - not run
     - not run
     - 8,964
     - 51.4%
   * - r06
     - 0f9a655 and ROUTE_VIOLATIONS
     - GDS, 6 route violations
     - +75.2
     - 0
     - +8.2 ps at FF
     - 0
     - 6
     - 71,629 cells
     - 53.1%
   * - r07
     - 6a871b7
     - GDS and a whole sign-off run
     - +66.9 (sign-off)
     - 0
     - -5.3 ps at FF, 12 endpoints
     - 0
     - 0 router, 142 deck markers
     - 8,974
     - 52.2%
   * - r08
     - flow of bda6cb5
     - GDS, hold ECO and a whole sign-off run
     - +65.0 (sign-off)
     - 0
     - +1.7 ps at FF in func; -78.9 ps at SS in shift, 132 capture flops
     - 0
     - 0 router, 0 deck markers
     - 8,982
     - 52.2%
   * - r09
     - flow of 7fbbe44
     - first detailed-route pass, stopped
     - +45.0 (placed), +13.9 (global route)
     - 0
     - +2.1 ps at FF after the clock stage
     - 0
     - not run
     - 9,163 after the clock stage
     - 54.2% after the clock stage
   * - r10
     - 27c974f, clean checkout
     - GDS, hold ECO and a whole sign-off run
     - +46.8 (sign-off)
     - 0
     - +2.4 ps at FF in func; -13.3 ps at FF in shift, scan_in[0]
     - 0
     - 0 router, 0 deck markers
     - 8,966
     - 54.2%
   * - r11
     - 577b715, r10's clone
     - ECO on r10's routed database and a whole sign-off run
     - +47.2 (sign-off)
     - 0
     - +6.6 ps at FF in func, +9.7 ps at FF in shift
     - 0
     - 0 router, 0 deck markers, 2 open nets
     - 8,967
     - 54.2%
   * - r12
     - 8aa049c, on r11's routed database
     - ECO, final views and GDS; sign-off of routing, LVS and parasitics
     - +49.8 (flow report)
     - 0
     - +9.9 ps at FF in func (flow report)
     - 0
     - 0 router, deck not run, no open net
     - not run (9,160 with taps, flow report)
     - 54.2%
   * - r13
     - d857414, clean checkout (release 1.0)
     - GDS, hand-off and a whole sign-off run, SIGNOFF PASS
     - +48.4 (sign-off)
     - 0
     - +6.6 ps at FF in func, +9.3 ps at FF in shift
     - 0
     - 0 router, 0 deck markers, no open net
     - 8,967
     - 54.2%
   * - r14
     - eco/ patches of f510067, on release 1.0's RTL and the patched copy
     - bench only: coef_stall fails on release 1.0 (25 checks), passes on
       the patch
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r15
     - 07811e8, ECO on release 1.0 rebuilt
     - ECO, final views and GDS; whole sign-off of the ECO, 29 passed,
       record not yet written
     - +48.4 (sign-off)
     - 0
     - +6.6 ps at FF in func (sign-off)
     - 0
     - 0 router, 0 deck markers, no open net
     - 8,979
     - 54.2%
   * - r16
     - 4cba2b4 and 2fcdcae, clean checkout (release 1.0 and the ECO)
     - GDS of both, hand-off from the ECO, whole sign-off of both, SIGNOFF
       PASS twice
     - +48.4 (sign-off, both)
     - 0
     - +6.6 ps at FF in func, +9.3 ps at FF in shift (both)
     - 0
     - 0 router, 0 deck markers, no open net
     - 8,967 and 8,979
     - 54.2%
   * - r17
     - 1694078, clean checkout, one uninterrupted make signoff (release 1.0
       and the ECO)
     - GDS of both, hand-off from the ECO, whole sign-off of both, SIGNOFF
       PASS twice; final databases equal to r16's
     - +48.4 (sign-off, both)
     - 0
     - +6.6 ps at FF in func, +9.3 ps at FF in shift (both)
     - 0
     - 0 router, 0 deck markers, no open net
     - 8,967 and 8,979
     - 54.2%
   * - r18
     - 576a65d, bench only (release 1.0's and 1.1's lists, and 1.1's at
       909, 1,818 and 4,000 ps)
     - bench only: 24 default runs with unchanged logs, 12 of 12 at the
       grade's clocks, 35,634 cycles
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r19
     - working tree before 2ef3082, with copies of release 1.x's stage
       scripts (release 1.2)
     - the grade's trial: placement, trial report, congestion, early check
     - -13.2 (placement, ideal clocks)
     - -182.9
     - not run
     - 0
     - not run
     - 8,611
     - 52.2%
   * - r20
     - working tree before 2ef3082 (release 1.2), ECO and finish in
       build/grade_pass1
     - first routed pass; ECO left 86 route violations; sign-off of that
       database all but record
     - +22.3 (sign-off)
     - 0
     - +7.9 ps at FF (func and shift)
     - 0
     - 86 router markers after the ECO; deck passed on the windows drawn
     - 9,018 (sign-off), 9,211 with taps
     - 54.4%
   * - r21
     - 2ef3082 (release 1.2)
     - closure pass, capture cells placed after the tree; sign-off all but
       record; capture offsets 20.8 ps in XQ, over 20
     - +21.9 (sign-off)
     - 0
     - +7.3 ps at FF (func and shift)
     - 0
     - 0 router; deck passed on the windows drawn
     - 9,016 (sign-off), 9,209 with taps
     - 54.4%
   * - r22
     - ba0f747 (release 1.2)
     - closure pass, capture cells placed before the tree; SIGNOFF PASS with
       --record, own checks and hand-off pass
     - +24.5 (sign-off)
     - 0
     - +6.5 ps at FF in func, +9.4 ps at FF in shift
     - 0
     - 0 router; deck passed on the windows drawn
     - 9,019 (sign-off), 9,212 with taps
     - 54.4%
   * - r23
     - 248588e, clean checkout, make signoff of releases 1.0, 1.1 and 1.2
     - all three flows to GDS, own checks and both hand-offs pass; the three
       sign-offs side by side ran out of memory, no verdict
     - not judged (sign-off killed)
     - not judged
     - not judged
     - 0
     - 0 router
     - 9,160, 9,172 and 9,212 with taps
     - 54.2%, 54.2%, 54.4%
   * - r24
     - 3c1b9ab with the recovery step of the next commit, less its slew
       guard (not committed in this form)
     - SIGNOFF PASS; the recovery offset the setup repairs at the tree, and
       global route's slew repair (225 buffers) gave more back
     - +24.2 (sign-off)
     - 0
     - +7.5 ps at FF in func, +9.6 ps at FF in shift
     - 0
     - 0 router; deck passed on the windows drawn
     - 9,047 (sign-off), 9,241 with taps
     - 54.5%
   * - r25
     - d2ad483's flow less its area-report split
     - SIGNOFF FAIL on slews alone (40 pins of one net over 320 ps, 347 at
       worst); upsizing offset, 5.79 um2 upsized and 9.84 um2 recovered
     - +21.1 (sign-off)
     - 0
     - +6.4 ps at FF in func and in shift
     - 0
     - 0 router; deck passed on the windows drawn
     - 9,002 (sign-off), 9,196 with taps
     - 54.3%
   * - r26
     - 0e32906, restarted at the ECO stage
     - SIGNOFF PASS; slews repaired on extracted parasitics in the ECO
     - +21.1 (sign-off)
     - 0
     - +6.4 ps at FF in func and in shift
     - 0
     - 0 router; deck passed on the windows drawn
     - 9,003 (sign-off), 9,196 with taps
     - 54.3%
   * - r27
     - 0e32906, clean checkout, make signoff of releases 1.0, 1.1 and 1.2
     - three SIGNOFF PASS and three --release passes, own checks pass; the
       grade's hand-off fails its check on the coef_rx_valid model
     - +21.1 (grade, sign-off)
     - 0
     - +6.4 ps at FF in func and in shift (grade)
     - 0
     - 0 router
     - 8,967, 8,979 and 9,003 (sign-off)
     - 54.2%, 54.2%, 54.3%
   * - r28
     - a59084d, from the clock-tree stage
     - SIGNOFF PASS and hand-off PASS (42 model rows); port drivers kept out
       of the recovery
     - +21.7 (sign-off)
     - 0
     - +6.1 ps at FF in func and in shift
     - 0
     - 0 router; deck passed on the windows drawn
     - 9,005 (sign-off), 9,198 with taps
     - 54.3%
   * - r29
     - 214478f, clean checkout, make signoff of releases 1.0, 1.1 and 1.2
     - three SIGNOFF PASS and three --release passes, own checks and both
       hand-offs pass; release 1.2 declared
     - +21.7 (grade, sign-off)
     - 0
     - +6.1 ps at FF in func and in shift (grade)
     - 0
     - 0 router
     - 8,967, 8,979 and 9,005 (sign-off)
     - 54.2%, 54.2%, 54.3%
   * - r30
     - 226d7ce in a scratch clone, trial, not kept
     - global route; hold of core_clk to tx_fclk repaired one corner at a
       time: 2,339 hold buffers after the tree against 3,327
     - -4.9 (global route)
     - -4.9
     - tx_fclk at SS -0.0 ps at global route (1 path)
     - 0
     - not run
     - 9,071 after the tree, before the one-corner sessions
     - 53.9% after the tree
   * - r31
     - 5ecacab, working build, two starts of both grades
     - global route, stopped; capture cancel repair, first and second mend
     - +11.6 (1,000 MHz), +4.3 (1,100 MHz), first mend, global route
     - 0
     - +13.9 and +20.2 ps at SS, global route
     - not read
     - not run
     - not measured
     - 54.2% and 54.3% after the tree
   * - r32
     - 3eb7933, clean checkout, make signoff of both grades
     - final databases; 1,000 MHz skew 96.4 ps against 80 (make measure),
       1,100 MHz crossings fail (a synchronizer's first stage ahead of a
       lockup latch); stopped
     - +29.9 (1,100 MHz, sign-off)
     - 0
     - +8.6 ps (1,100 MHz, sign-off)
     - 0
     - 0 router
     - 8,987 (1,100 MHz, sign-off)
     - 54.3% and 54.3%
   * - r33
     - 49dc56b, clean checkout
     - placement, stopped when r32's crossings miss was read
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not measured
     - not measured
   * - r34
     - 7d343cd clean checkout, then a36ec24 in the same clone from the
       1,000 MHz ECO stage on
     - SIGNOFF PASS for both grades and --release passes, own checks and
       both hand-offs pass; release 1.3 declared
     - +60.3 (1,000 MHz), +29.8 (1,100 MHz), sign-off
     - 0
     - +9.1 ps at FF in func and in shift, both grades
     - 0
     - 0 router
     - 8,984 and 8,985 (sign-off)
     - 54.3% and 54.3%
