# Monsoon-LBC

Monsoon-LBC is the loopback self-calibration engine of a coherent optical
DSP, built as one flat ASAP7 block at 1.0 GHz. It sends a stored periodic
pattern on four transmit lanes, captures the four receive lanes at four
local-oscillator phases, correlates every transmit lane with every receive
lane at 16 lags on 32 MACs, and solves 16-tap transmit and receive responses
that it sends to the precompensator and the receive corrector. It has 19
SRAMs, four clocks (core_clk, the forwarded tx_fclk, rx_fclk and hclk) and
two modes (func and scan shift).

![Placed layout, run r05](doc/images/monsoon_lbc.png)

The design is not signed off. The RTL is not frozen. The committed flow has
been run through detailed placement; a first clock tree and routing attempt
(run r04) stopped in detailed routing, and its cause is fixed in the
floorplan but not yet rerun.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS after placement, before repair | WNS no worse than -50 ps | +82.2 ps | r05 |
| four-phase calibration | at most 42,000 core cycles | 35,672 | bench run test=workload, commit f615774 |
| utilization (cells, taps and macros over the core) | 54% | 51.4% after placement | r05 |
| SLVT share of standard cells | at most 35% | 0% after placement; 2.1% after the clock tree and repair | r03; r04, working copy |
| core_clk insertion from the corner pin | 350 ps at SS | 328.8 ps, from the clock stage's report | r04, working copy |
| core_clk skew | 80 ps at SS | 96 ps over the quadrant subtrees, from the clock stage's report | r04, working copy |
| tx_fclk insertion through the divider | 420 ps | not measured | |
| pattern pins of one lane | within 40 ps | not measured | |
| capture sampling offset | 20 ps in a lane, 60 ps over all | not measured | |
| static IR drop, 2 mW per SRAM | 3% | not measured | |
| setup and hold, both modes, SS and FF | 0 | not run | |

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is the block's sign-off,
together with OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
Python 3 with pytest.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model tests, `signoff run signoff/monsoon_lbc.toml --only
lock,design,bench,mutants`, the flow through global placement, the
floorplan and scan target check (and its check on a bad database), the
four-state reset simulation, and `signoff run --early` on the placed
database. `make place` builds the design through detailed placement under
`build/monsoon_lbc/`. Each stage reruns only when the content of its inputs
changes.
