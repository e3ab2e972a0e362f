# Monsoon-LBC

Monsoon-LBC is the loopback self-calibration engine of a coherent optical
DSP, built as one flat ASAP7 block at 1.0 GHz. It sends a stored periodic
pattern on four transmit lanes, captures the four receive lanes at four
local-oscillator phases, correlates every transmit lane with every receive
lane at 16 lags on 32 MACs, and solves 16-tap transmit and receive responses
that it sends to the precompensator and the receive corrector. It has 19
SRAMs, four clocks (core_clk, the forwarded tx_fclk, rx_fclk and hclk) and
two modes (func and scan shift).


![Floorplan of release 1.3's 1,000 MHz final database, run r34](doc/images/monsoon_lbc.png)

The picture shows run r34's final database of release 1.3 at 1,000 MHz with
routing off: the SRAMs outlined and named, the standard cells shaded by
unit, and the core_clk trunk and quadrant taps in red. The routed view is
`doc/images/monsoon_lbc_routed.png`.

## Status

Release 1.3 is commit a36ec24. It repairs the capture cancel: a cancel that
reaches the capture logic on the same `rx_fclk` edge as its request, or
ahead of it, ends that request at once, so STATUS.CANCEL_PENDING clears
within the round trip of the two crossings and nothing of that request is
written to a capture buffer (interface specification, section Calibration).
It comes in two speed grades, each laid out anew from the same RTL on
release 1.1's outline, pins and macro placement: `monsoon_lbc` at 1,000 MHz
and `monsoon_lbc_1100` at 1,100 MHz, a drop-in for it with core_clk at
909 ps, tx_fclk and rx_fclk at 1,818 ps and hclk at 4,000 ps
(specification, sections Release 1.2 and Release 1.3). `rtl/` and `tb/`
include release 1.1's STATUS.COEF_STALL change.

Run r34 is `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean
clone of commit 7d343cd, into an empty build folder, with the locked limits
beside the clone. It built both grades to their GDS side by side. The
1,100 MHz grade passed every own check and its hand-off there, and its
sign-off ended

    SIGNOFF PASS monsoon_lbc_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 1,000 MHz grade's sign-off failed on slews (37 pins over 320 ps at SS),
so commit a36ec24 adds the 1,100 MHz grade's slew repair to the 1,000 MHz
ECO stage. In the same clone, pulled to a36ec24, make rebuilt the 1,000 MHz
grade from its ECO stage on (no earlier stage's inputs changed), and its
own checks, hand-off and sign-off then ran as `make signoff` runs them:

    SIGNOFF PASS monsoon_lbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

`signoff run --release` then passed for both grades in that clone
(`runs/r34_release_1_3.rst`). No uninterrupted clean-checkout `make
signoff` of commit a36ec24 has been run. `signoff/pending` is empty.

Releases 1.0 (commit d857414), 1.1 (commit 1694078, a functional ECO on
release 1.0's final database) and 1.2 (commit 214478f) have the capture
cancel fault. `make signoff` at commit 33c3999 rebuilds all three. Release
1.1's ECO files stay in the tree, outside the build and CI, and run at that
commit: `eco/` with its make rules in `eco/eco.mk`,
`flow/monsoon_lbc/eco_coef_stall.tcl` and `eco_cone.tcl`,
`scripts/eco_taps.py`, `tests/cases/eco_taps_bad.py` and
`signoff/monsoon_lbc_eco.toml`.

What is open:

- The 1,100 MHz grade's hold repair is not wholly at its cause. The
  clock-arrival step reaches its targets only in part, and the flow repairs
  hold with both corners loaded, which gives the divided tx_fclk the slow
  corner's latency at FF too, so some of its delay cells answer misses that
  sign-off does not see (specification, section Release 1.2, and runs r29
  and r30).
- The capture cancel test has known limits. Its check that CANCEL_PENDING
  is clear 14 core cycles after `irq` rises passes any confirmation up to
  about 30 cycles, because `irq` is the earliest sign of the end at the
  ports. At the rated clocks its three calibrations for each SETTLE value
  repeat one another. A stale cancel meeting the next calibration's
  request (design review, C3) is reached by no bench run, and the branch
  that holds a cancel taken ahead of its request is covered only by the
  jitter runs of `make crossing-test`, not by the sign-off bench. No
  sign-off bench run takes a cancel while a capture window is open either:
  that branch of the capture logic is uncovered in both grades' coverage
  of run r34. Whether the bench reached it before the repair was not
  checked.
- What releases 1.0 and 1.1 leave out (specification, sections Release 1.0
  and Release 1.1) holds for release 1.3, and the known weaknesses in the
  run records stand.

![The 1,100 MHz grade's final database, run r34](doc/images/monsoon_lbc_1100.png)

The picture is the 1,100 MHz grade's final database drawn as the one above;
the routed view is `doc/images/monsoon_lbc_1100_routed.png`.

## Targets

The figures come from run r34 on the two final databases of commit
a36ec24, and are recorded in `runs/signoff.csv`. The 1,100 MHz grade's
limits are the 1,000 MHz ones with the periods at 909 and 1,818 ps. The SRAM views are typical-only, so
every timing figure that includes an SRAM is an estimate.

| Target | Limit | 1,000 MHz | 1,100 MHz | Source |
|---|---|---|---|---|
| setup in func at SS | 0 ps | +60.3 ps at 1,000 ps | +29.8 ps at 909 ps | sign-off |
| hold in func at FF, TT, SS | 0 ps | +9.1, +15.0, +22.9 ps | +9.1, +14.3, +24.3 ps | sign-off |
| setup in shift at SS | 0 ps | +4.72 ns | +4.67 ns | sign-off |
| hold in shift at FF, TT, SS | 0 ps | +9.1, +15.0, +24.9 ps | +9.1, +14.3, +24.3 ps | sign-off |
| core_clk insertion from the corner pin | 350 ps at SS | 320.7 ps | 318.8 ps | `make measure` |
| core_clk skew, registers and SRAM clock pins | 80 ps at SS | 57.3 ps (registers alone 45.2 ps) | 51.6 ps (registers alone 44.2 ps) | `make measure` |
| tx_fclk insertion through the divider | 420 ps | 396.4 ps | 394.4 ps | `make measure` |
| the 33 pins of one pattern lane | within 40 ps | 34.5 ps (XQ) | 32.7 ps (XQ) | `make measure` |
| capture sampling offset | 20 ps in a lane, 60 ps over all | 12.1 ps (XQ), 18.9 ps | 8.9 ps (YQ), 19.8 ps | `make measure` |
| SLVT share of standard cells | at most 35% | 2.3% | 2.4% | `make measure` |
| utilization (cells, taps and macros over the core) | 54.0 to 54.5% | 54.3% (14,800 um2) | 54.3% (14,801 um2) | `make measure` |
| outline | 1.5 tall to 1 wide, west edge long | 138.672 x 207.36 um (1.495), 28,755 um2 against at most 28,900 | the same, frozen against the 1,000 MHz grade | floorplan check, sign-off |
| static IR drop, 2 mW per SRAM | 3% per rail | 2.68% VDD, 2.75% VSS | 1.89% VDD, 2.39% VSS | sign-off |
| DRC | no class beyond a stock block's | 0 markers in the windows judged | 0 markers in the windows judged | sign-off |
| routing and LVS | clean | 0 of 65,843 signal nets open, 0 shorts | 0 of 65,887 signal nets open, 0 shorts | sign-off |
| scan chains | 8, within 10% of each other | 6 of 1,107 and 2 of 1,108 flops, 3 lockup latches, all 8 shift in order | the same | `make scan-shift`, floorplan check |
| pins, pin order and outline against the 1,000 MHz grade | unchanged | not applicable | 0 changes | sign-off, frozen |
| hand-off models against the netlist | 6 ps optimistic, 10 ps pessimistic (the project's bounds) | 42 of 42 rows, +5.1 and -8.0 ps at worst | 42 of 42 rows, +5.3 and -7.4 ps at worst | `make handoff-models` |
| four-phase calibration | at most 42,000 core cycles | 35,672 | 35,634 | bench run test=workload |
| coverage | 90% of lines and branches | 98.9%, 98.4% | 98.7%, 98.4% | sign-off |
| mutants caught | 85% of all, 70% in control logic | 96.7%, 80.0% | 96.7%, 80.0% | sign-off |
| power on the workload | none | 116.2 mW at TT (estimate) | 123.7 mW at TT (estimate) | sign-off |

Runs and their records are in `runs/`. Runs r31 to r33 are the first
builds of release 1.3 and r34 the build that declares it
(`runs/r34_release_1_3.rst`). Earlier records: r17 declares release 1.1,
r18 covers the testbench's clock period options, r19 to r28 are the speed
grade's passes, r29 declares release 1.2 and r30 is a trial of the grade's
hold repair.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.3, one module per file; `rtl/files.f` lists them |
| `eco/` | release 1.1's ECO (RTL and testbench patches, next-state logic, the net it reads and its make rules), kept outside the build |
| `tb/` | top-level testbench, SRAM simulation models and the synchronizer jitter model |
| `model/` | bit-exact reference model of correlation and solve, with its tests |
| `constraints/` | SDC for the func and shift modes, and the 1,100 MHz grade's func SDC |
| `flow/` | Tcl flow library, the block's stage scripts and, in `flow/monsoon_lbc_1100/`, the 1,100 MHz grade's setup, grid, clock-tree additions and ECO stage |
| `scripts/` | helper scripts of the flow, the project's own checks and two diagnostics that run records use |
| `mk/` | make rules of the own checks, the hand-off and the 1,100 MHz grade's flow |
| `tests/` | scan shift and four-state reset simulations, and bad inputs for the own checks |
| `signoff/` | sign-off configurations of both grades and of release 1.1's ECO, locked limits and open items |
| `speed_grade/` | the 1,100 MHz grade's design file, with its clocks and bench list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is the block's sign-off,
together with OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout (and a Python with its `klayout` module, `$PYTHON_EXE`), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with pytest
and numpy.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model tests, `signoff run signoff/monsoon_lbc.toml --only
lock,design,bench,coverage,mutants` and `signoff run
signoff/monsoon_lbc_1100.toml --only lock,design,bench`, the flow through
detailed placement with the scan chains stitched, the floorplan and scan
target check, the proof of the shift mode's cuts to scan flops' D pins, the
four-state reset simulation on the RTL and the synthesized netlist, the
reset-order and capture cancel tests with synchronizer jitter (each of
these with its check on a bad input), and `signoff run --early` on the
placed database. For the 1,100 MHz grade it runs the flow through detailed
placement (`make grade-place`), the floorplan and scan target check on that
database and `signoff run signoff/monsoon_lbc_1100.toml --early` on it. A
CI run of commit 7d343cd, on a clean clone with an empty HOME and at low
priority beside two flows, passed in 43 minutes. The clock trees, routing,
sign-off, own checks and hand-off are left to `make signoff`, which takes
about two hours.

The 1,100 MHz grade's bench list is the 1,000 MHz list's twelve runs with
`+rx_period_ns=1.818 +hclk_period_ns=4.0`, and the sign-off command adds
`+period_ns=0.909`. It is the only run of the function at 1.1 GHz with
hclk no longer a multiple of the core period. Without the two options the
testbench runs rx_fclk at twice and hclk at four times the core period.

    make signoff

builds both grades up to the GDS side by side (`make -j2` of the two
flows, 8 threads each): the 1,000 MHz grade under `build/monsoon_lbc/` (or
the folder that `OUT` names) and the 1,100 MHz grade under
`build/monsoon_lbc_1100/`. Each flow runs synthesis, floorplan and power
grid, placement and scan stitching, clock tree, routing, the ECO stage on
the routed database and the final views. The 1,100 MHz grade runs the
1,000 MHz stage scripts through `flow/monsoon_lbc_1100/released_stage.tcl`,
with its own setup (`constraints/monsoon_lbc_1100_func.sdc`), grid,
clock-tree additions and ECO stage. On both final databases `make signoff`
runs the floorplan and scan target check, the shift proof, `make measure`
(the targets that the sign-off command does not measure), `make scan-shift`
(a shift through every chain, with the order inside each chain) and the
reset simulation on the RTL, the synthesized and the final netlist. It
writes each grade's hand-off views with `make handoff handoff-models`, and
runs `signoff run` on both configurations side by side (three at once ran
out of memory in run r23). The 1,100 MHz grade's own checks and hand-off
run with `FLOW_SETUP=flow/monsoon_lbc_1100/setup.tcl`, and its [frozen]
table reads the 1,000 MHz grade's final database. The target fails if any
step fails, and `SIGNOFF_FLAGS=--record` records both runs in
`runs/signoff.csv`. Each stage reruns only when the content of its inputs
changes, and the flows are pinned at 8 threads (`THREADS`). Stages of the
1,100 MHz grade alone: `make grade-synth`, `grade-floorplan`,
`grade-place`, `grade-cts`, `grade-route`, `grade-final`, `make
grade-trial` and `grade-trial-congestion` for the placement trial, and
`make grade-hold-census` for the hold misses by cause on the clock-tree
database (`CENSUS_REPAIR=1` also repairs hold again, once with the fast
corner alone and once with both corners, and counts the buffers).

`make handoff` writes into `build/monsoon_lbc/handoff/` (or `HANDOFF_OUT`) the GDS, the LEF, a
Liberty model for each mode (func, shift) at SS, TT and FF, the netlist, the
SPEF, each mode's SDC with the port budgets resolved, and the hand-off report
of lane spreads and insertion delays. It reads each view back, compares the
LEF's pins with the GDS and each model with the netlist, and fails where one
differs. The integration notes describe the views and what they leave out.

The checks on bad inputs are `make check-floorplan-bad`, `prove-shift-bad`,
`measure-bad`, `scan-shift-bad`, `scan-order-bad`, `reset-xcheck-bad`,
`crossing-test-bad`, `handoff-bad`, `handoff-bad-sdc`, `handoff-bad-lef`,
`handoff-bad-report` and `handoff-models-bad`.
