# Monsoon-LBC

Monsoon-LBC is the loopback self-calibration engine of a coherent optical
DSP, built as one flat ASAP7 block at 1.0 GHz. It sends a stored periodic
pattern on four transmit lanes, captures the four receive lanes at four
local-oscillator phases, correlates every transmit lane with every receive
lane at 16 lags on 32 MACs, and solves 16-tap transmit and receive responses
that it sends to the precompensator and the receive corrector. It has 19
SRAMs, four clocks (core_clk, the forwarded tx_fclk, rx_fclk and hclk) and
two modes (func and scan shift).

![Final layout, run r08](doc/images/monsoon_lbc.png)

The block has been taken from RTL to GDS and through a whole sign-off run
in both modes at SS, TT and FF (run r08), which ended SIGNOFF OPEN. Every
check passes but slack, whose one open item is hold in the shift mode from
the capture inputs to the 132 capture flops (-78.9 ps at SS). It is listed
in `signoff/pending` with its cause, so the design is not signed off. The
list also holds two items of the project's own: no bench run varies the
crossing delays inside the block, so the reset-ordering rule rests on the
structure alone, and the locked limits plan 96,000 cells where the
requirements estimate about 48,000.

The RTL is frozen at commit c9fecce. A later change to the RTL needs a reason
from a report, a review or a failing test, named in its commit.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup in func at SS | 0 ps | +65.0 ps | r08, sign-off |
| hold in func at FF, TT, SS | 0 ps | +1.7, +10.0, +19.1 ps | r08, sign-off |
| setup in shift at SS | 0 ps | +4.70 ns | r08, sign-off |
| hold in shift at SS | 0 ps | -78.9 ps at the 132 capture flops, open | r08, sign-off |
| core_clk insertion from the corner pin | 350 ps at SS | 347.4 ps | r08, `make measure` |
| core_clk skew, registers and SRAM clock pins | 80 ps at SS | 78.6 ps (estimate) | r08, `make measure` |
| tx_fclk insertion through the divider | 420 ps | 403.4 ps | r08, `make measure` |
| the 33 pins of one pattern lane | within 40 ps | 35.9 ps (YQ) | r08, `make measure` |
| capture sampling offset | 20 ps in a lane, 60 ps over all | 12.1 ps (YI), 14.4 ps | r08, `make measure` |
| SLVT share of standard cells | at most 35% | 2.3% | r08, `make measure` |
| utilization (cells, taps and macros over the core) | 54% | 52.2% | r08, `make measure` |
| outline | 1.5 tall to 1 wide, west edge long | 141.10 x 211.68 um | r08, floorplan check |
| static IR drop, 2 mW per SRAM | 3% per rail | 2.99% (estimate) | r08, sign-off |
| DRC, LVS and routing | no violation beyond a stock block's | 0 markers in the 66 windows judged, LVS clean, 0 router violations | r08, sign-off |
| scan chains | 8, balanced | 1,106 to 1,107 flops, 3 lockup latches, all 8 shift correctly | r08, `make scan-shift` |
| four-phase calibration | at most 42,000 core cycles | 35,672 | bench run test=workload |
| coverage | 90% of lines and branches | 99.0%, 98.6% | r08, sign-off |
| mutants caught | 85% of all, 70% in control logic | 86.7%, 80.0% | r08, sign-off |

Runs and their records are in `runs/`. The SRAM views are typical-only, so
every timing figure that includes an SRAM is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/` | top-level testbench and SRAM simulation models |
| `model/` | bit-exact reference model of correlation and solve, with its tests |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | Tcl flow library and the block's stage scripts |
| `scripts/` | helper scripts of the flow and the project's own checks |
| `tests/` | scan shift and four-state reset simulations, and bad inputs for the own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is the block's sign-off,
together with OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
Python 3 with pytest and numpy.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model tests, `signoff run signoff/monsoon_lbc.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement with
the scan chains stitched, the floorplan and scan target check, the proof of
the shift mode's hold cut to scan flops' D pins (each with its check on a
bad database), the four-state reset simulation, and `signoff run --early` on
the placed database.

    make signoff

builds every stage under `build/monsoon_lbc/` (or the folder that `OUT`
names) up to the GDS: synthesis, floorplan and power grid, placement and scan
stitching, clock tree, routing, the hold ECO and the final views. It then
runs the floorplan and scan target check on the final database, `make
measure` (the targets that the sign-off command does not measure), `make
scan-shift` (a shift through every chain of the final netlist), `make
reset-xcheck`, `make handoff` (the LEF, Liberty, SDC, netlist, SPEF and GDS
views, each read back) and the whole `signoff run`. It fails if any of them
fails, and `SIGNOFF_FLAGS=--record` records the run in `runs/signoff.csv`.
`make measure-bad`, `make scan-shift-bad` and `make check-floorplan-bad`
show each own check failing on a damaged input. Each stage reruns only when
the content of its inputs changes, and the flow is pinned at 8 threads
(`THREADS`).
