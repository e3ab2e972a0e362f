# Monsoon-LBC

Monsoon-LBC is the loopback self-calibration engine of a coherent optical
DSP, built as one flat ASAP7 block at 1.0 GHz. It sends a stored periodic
pattern on four transmit lanes, captures the four receive lanes at four
local-oscillator phases, correlates every transmit lane with every receive
lane at 16 lags on 32 MACs, and solves 16-tap transmit and receive responses
that it sends to the precompensator and the receive corrector. It has 19
SRAMs, four clocks (core_clk, the forwarded tx_fclk, rx_fclk and hclk) and
two modes (func and scan shift).

![Floorplan of release 1.1's final database, run r16](doc/images/monsoon_lbc.png)

The picture shows run r16's final database of release 1.1 with routing off:
the SRAMs outlined and named, the standard cells shaded by unit, and the
core_clk trunk and quadrant taps in red. The routed view is
`doc/images/monsoon_lbc_routed.png`.

## Status

Release 1.1 is commit 1694078. It adds the STATUS.COEF_STALL field
(interface specification, section Outcome codes) as a functional ECO on
release 1.0's final database, and it changes the scan chains (integration
notes, section Scan test). Release 1.0 is commit d857414, and `make` still
rebuilds it exactly.

Run r17 is one uninterrupted `make signoff SIGNOFF_FLAGS=--record THREADS=8`
on a clean clone of commit 1694078, into an empty build folder, with the
locked limits beside the clone. Its flow stages built release 1.0 and the
ECO to their GDS in 52 minutes; it then judged both final databases and
exited 0 after 1 hour 28 minutes in all. Both configurations ended

    SIGNOFF PASS monsoon_lbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS monsoon_lbc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's configuration includes the same locked limits, a [frozen] table
against release 1.0's final database and its own goals on cells added,
moved and removed and nets rerouted. Every one of the project's own checks
passed on both final databases, and the hand-off views were written from
the ECO's. `signoff run --release` in the same clone, which also compares
every recorded figure with `runs/signoff.csv`, passed for both (see the run
record). The lock check compared `signoff/monsoon_lbc.limits.toml` with the
locked limits and passed. `signoff/pending` is empty.

Release 1.2, the 1,100 MHz speed grade, is commit 214478f. It is a
drop-in for release 1.1 with core_clk at 909 ps, tx_fclk and rx_fclk at
1,818 ps and hclk at 4,000 ps, synthesized from release 1.1's RTL and laid
out anew on release 1.1's outline, pins and macro placement
(specification, section Release 1.2). Run r29, one uninterrupted `make
signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean clone of commit
214478f into an empty build folder, with the locked limits beside the
clone, rebuilt all three releases, passed every own check and both
hand-offs on their final databases, and exited 0 after 2 hours 10
minutes. Its three sign-offs ended

    SIGNOFF PASS monsoon_lbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS monsoon_lbc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS monsoon_lbc_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and `signoff run --release` in the same clone passed for all three
(`runs/r29_release_1_2.rst`). Releases 1.0 and 1.1 rebuilt to their
recorded figures. The grade's flow offsets the setup repair's upsizing by
downsizing off the critical cones (5.79 um2 upsized, 8.94 um2 recovered),
keeps its port drivers as the setup repairs leave them, repairs hold first
by clock arrival and then by delay cells, and repairs slews on extracted
parasitics in its ECO stage. The specification, section Implementation,
gives the figures and the hold census by cause. What is open for the
grade:

- The hold repair is not wholly at its cause. The clock-arrival step
  reaches its targets only in part: the SRAM clock pins land 2 to 76 ps
  after the 35 ps lead that they are hung for. And the flow repairs hold
  with both corners loaded, which gives the divided tx_fclk the slow
  corner's latency at FF too: repaired again from the clock-tree database
  with the flow's cells, hold takes 3,326 buffers with both corners (the
  flow's own count is 3,327) and 2,229 with the fast corner alone, as
  sign-off reads it. About 350 of the difference sit at the pattern lanes,
  where that error puts the misses; how much of the rest a repair that
  also keeps setup at SS would need was not measured (run r29's record).
  Trial run r30 (scratch, judged at global route, not kept) repaired that
  crossing's hold one corner at a time and left 2,339 hold buffers after
  the tree against 3,327; the route and ECO stages would need the same
  (`runs/r30_grade_hold_trial.rst`). A change of the hold repair needs a
  new clean-checkout build to declare.
- What releases 1.0 and 1.1 leave out (specification, sections Release 1.0
  and Release 1.1) holds for the grade too, and the known weaknesses in the
  run records stand.

![The speed grade's final database, run r29](doc/images/monsoon_lbc_1100.png)

The picture is the grade's final database drawn as release 1.1's above; the
routed view is `doc/images/monsoon_lbc_1100_routed.png`.

What each release includes and leaves out is stated in the specification,
sections Release 1.0 and Release 1.1, and the integration notes list what
the hand-off views leave out.

## Targets

Release 1.1's figures come from run r17 on its final database (recorded in
`runs/signoff.csv`). Run r16 of commit 2fcdcae, which has the same code,
gave the same figures and the same final databases. Release 1.0's figures
are in `runs/`, run r13, and r16 and r17 rebuilt them unchanged. Release
1.2's figures come from run r29 on the grade's final database of commit
214478f, built from a clean checkout (run r28 built the same database); its
limits are release 1.x's with the periods at 909 and 1,818 ps. The SRAM views are
typical-only, so every timing figure that includes an SRAM is an estimate.

| Target | Limit | Release 1.1 (r17) | Release 1.2 (r29) | Source |
|---|---|---|---|---|
| setup in func at SS | 0 ps | +48.4 ps at 1,000 ps | +21.7 ps at 909 ps | sign-off |
| hold in func at FF, TT, SS | 0 ps | +6.6, +16.4, +26.7 ps | +6.1, +15.0, +19.0 ps | sign-off |
| setup in shift at SS | 0 ps | +4.72 ns | +4.67 ns | sign-off |
| hold in shift at FF, TT, SS | 0 ps | +9.3, +16.4, +27.5 ps | +6.1, +15.0, +19.4 ps | sign-off |
| core_clk insertion from the corner pin | 350 ps at SS | 321.8 ps | 326.7 ps | `make measure` |
| core_clk skew, registers and SRAM clock pins | 80 ps at SS | 49.4 ps (registers alone 41.7 ps) | 64.7 ps (registers alone 52.4 ps) | `make measure` |
| tx_fclk insertion through the divider | 420 ps | 400.8 ps | 389.9 ps | `make measure` |
| the 33 pins of one pattern lane | within 40 ps | 36.0 ps (YI) | 37.5 ps (YQ) | `make measure` |
| capture sampling offset | 20 ps in a lane, 60 ps over all | 13.4 ps (XI), 17.1 ps | 11.8 ps (XQ), 16.2 ps | `make measure` |
| SLVT share of standard cells | at most 35% | 2.3% | 2.5%, by unit in the run record | `make measure` |
| utilization (cells, taps and macros over the core) | 54.0 to 54.5% | 54.2% | 54.3% (14,821 um2) | `make measure` |
| outline | 1.5 tall to 1 wide, west edge long | 138.672 x 207.36 um (1.495), 28,755 um2 against at most 28,900 | the same, frozen against release 1.1 | floorplan check, sign-off |
| static IR drop, 2 mW per SRAM | 3% per rail | 2.68% VDD, 2.75% VSS | 1.89% VDD, 2.39% VSS | sign-off |
| DRC | no class beyond a stock block's | 0 markers in the windows judged | 0 markers in the windows judged | sign-off |
| routing and LVS | clean | 0 of 65,638 signal nets open, 0 shorts | 0 of 66,160 signal nets open, 0 shorts | sign-off |
| scan chains | 8, balanced, none over 1,107 | 8 of 1,107 flops, 3 lockup latches, all 8 shift in order | 8 of 1,107 flops, 3 lockup latches, all 8 shift in order | `make scan-shift` |
| ECO: cells added, removed, resized, moved | 122, 0, 0, 0 (the ECO's goals) | 113, 0, 0, 0 | not applicable | sign-off, frozen |
| ECO: nets rerouted | 237 (the ECO's goal) | 200 | not applicable | sign-off, frozen |
| pins, pin order and outline against release 1.1 | unchanged | not applicable | 0 changes | sign-off, frozen |
| hand-off models against the netlist | 6 ps optimistic, 10 ps pessimistic (the project's bounds) | 42 of 42 rows, +5.0 and -7.2 ps at worst | 42 of 42 rows, +4.2 and -6.8 ps at worst | `make handoff-models` |
| four-phase calibration | at most 42,000 core cycles | 35,672 | 35,634 | bench run test=workload |
| coverage | 90% of lines and branches | 99.0%, 98.6% | 98.9%, 98.6% | sign-off |
| mutants caught | 85% of all, 70% in control logic | 96.7%, 80.0% | 96.7%, 80.0% | sign-off |
| power on the workload | none | 116.0 mW at TT (estimate) | 123.6 mW at TT (estimate) | sign-off |

Runs and their records are in `runs/`; run r17's is
`runs/r17_release_signoff.rst`, and run r18's, on the testbench's clock
period options and the speed grade's clocks, is
`runs/r18_testbench_clock_periods.rst`. The grade's passes are runs r19
(trial at placement), r20 (first routed pass), r21 and r22 (closure), and
r23 is the first clean-checkout build of all three releases. Runs r24 to
r26 are the closure passes of the sizing offset and the ECO's slew repair,
r27 the second clean-checkout build, r28 the pass that keeps the port
drivers out of the recovery, r29 the clean-checkout build that declares
release 1.2 (`runs/r29_release_1_2.rst`), and r30 a trial of the hold
repair one corner at a time.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; `rtl/files.f` lists them |
| `eco/` | release 1.1's RTL and testbench patches, its new next-state logic and the net it reads |
| `tb/` | top-level testbench, SRAM simulation models and the synchronizer jitter model |
| `model/` | bit-exact reference model of correlation and solve, with its tests |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | Tcl flow library, the block's stage scripts and, in `flow/monsoon_lbc_1100/`, the speed grade's setup, grid, clock-tree additions and ECO stage |
| `scripts/` | helper scripts of the flow, the project's own checks and two diagnostics that run records use |
| `mk/` | make rules of the own checks, the hand-off and the speed grade's flow |
| `tests/` | scan shift and four-state reset simulations, and bad inputs for the own checks |
| `signoff/` | sign-off configurations of release 1.0, the ECO and the speed grade, locked limits and open items |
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
lock,design,bench,coverage,mutants`, `signoff run
signoff/monsoon_lbc_eco.toml --only lock,design,bench` and `signoff run
signoff/monsoon_lbc_1100.toml --only lock,design,bench` on the patched copy
of release 1.1, the tap search's check on a bad input, the flow through
detailed placement with the scan chains stitched, the floorplan and scan target check, the proof of
the shift mode's cuts to scan flops' D pins, the four-state reset simulation
on the RTL and the synthesized netlist, the reset-order test with
synchronizer jitter (each of these with its check on a bad input), and
`signoff run --early` on the placed database. For the speed grade it runs
the flow through detailed placement (`make grade-place`), the floorplan and
scan target check on that database and `signoff run
signoff/monsoon_lbc_1100.toml --early` on it. A CI run measured 21 minutes
on a clean clone of commit ba0f747 with 7 of the 15 cores. The grade's
clock tree, routing, sign-off, own checks and hand-off are left to `make
signoff`, which takes over an hour for the grade alone.

The speed grade's bench list is release 1.1's twelve runs with
`+rx_period_ns=1.818 +hclk_period_ns=4.0`, and the sign-off command adds
`+period_ns=0.909`. It runs the same tests on the same RTL as the ECO's
list, at other clocks. CI keeps both lists whole: the ECO's list is release
1.1's sign-off at its own clocks, the grade's is the only run of the
function at 1.1 GHz with hclk no longer a multiple of the core period, and
the two together add about a minute. Without the two options the testbench
runs rx_fclk at twice and hclk at four times the core period, as every
release 1.x run does.

    make signoff

builds release 1.0 under `build/monsoon_lbc/` (or the folder that `OUT`
names) up to the GDS: synthesis, floorplan and power grid, placement and scan
stitching, clock tree, routing, the ECO on the routed database and the final
views. It then builds release 1.1 under `build/monsoon_lbc_eco/`: the patches
in `eco/` applied to a copy of `rtl/` and `tb/`, that copy synthesized with
the released script as the equivalence reference, and the ECO stage
(`flow/monsoon_lbc/eco_coef_stall.tcl`) on release 1.0's final database,
followed by the released finish stage and the GDS. On both final databases
it runs the floorplan and scan target check, the shift proof, `make measure`
(the targets that the sign-off command does not measure), `make scan-shift`
(a shift through every chain, with the order inside each chain) and the
reset simulation on the RTL, the synthesized and the final netlist. It
writes the hand-off views from release 1.1's database with `make handoff
handoff-models`, and runs `signoff run` on both configurations side by side
and then on the grade's (three at once ran out of memory in run r23).
It fails if any of them fails, and `SIGNOFF_FLAGS=--record` records both
runs in `runs/signoff.csv`. Each stage reruns only when the content of its
inputs changes, and the flow is pinned at 8 threads (`THREADS`).

The same command builds release 1.2, the speed grade, under
`build/monsoon_lbc_1100/`, beside release 1.0's and 1.1's flow (`make -j2`
of the two chains, 8 threads each). The grade synthesizes release 1.1's
patched copy and runs release 1.x's stage scripts through
`flow/monsoon_lbc_1100/released_stage.tcl`, with its own setup
(`constraints/monsoon_lbc_1100_func.sdc`), grid, clock-tree additions and
ECO stage. Its own checks and hand-off run with
`FLOW_SETUP=flow/monsoon_lbc_1100/setup.tcl`, which the own-check scripts
read in place of release 1.x's setup, and its hand-off goes to
`build/monsoon_lbc_1100/handoff/`. The third sign-off is `signoff run
signoff/monsoon_lbc_1100.toml`, whose [frozen] table reads release 1.1's
final database. Stages of the grade alone: `make grade-synth`,
`grade-floorplan`, `grade-place`, `grade-cts`, `grade-route`, `grade-final`,
`make grade-trial` and `grade-trial-congestion` for the placement
trial, and `make grade-hold-census` for the hold misses by cause on the
clock-tree database (`CENSUS_REPAIR=1` also repairs hold again, once with
the fast corner alone and once with both corners, and counts the buffers).

`make handoff` writes into `build/monsoon_lbc/handoff/` (or `HANDOFF_OUT`) the GDS, the LEF, a
Liberty model for each mode (func, shift) at SS, TT and FF, the netlist, the
SPEF, each mode's SDC with the port budgets resolved, and the hand-off report
of lane spreads and insertion delays. It reads each view back, compares the
LEF's pins with the GDS and each model with the netlist, and fails where one
differs. The integration notes describe the views and what they leave out.

The checks on bad inputs are `make check-floorplan-bad`, `prove-shift-bad`,
`measure-bad`, `scan-shift-bad`, `scan-order-bad`, `reset-xcheck-bad`,
`crossing-test-bad`, `handoff-bad`, `handoff-bad-sdc`, `handoff-bad-lef`,
`handoff-bad-report`, `handoff-models-bad` and `eco-taps-bad`.
