#!/bin/sh
kind=$1
source=$2
netlist=$3
work=$4
models=$5

for file in "$source" "$netlist"; do
  if [ ! -s "$file" ]; then
    echo "reset_xcheck: FAIL, $file is missing or empty"
    exit 1
  fi
done
if [ ! -d "$models" ]; then
  echo "reset_xcheck: FAIL, no cell models in $models"
  exit 1
fi
mkdir -p "$work"
rm -f "$work/registers.svh" "$work/reset_xcheck.vvp" "$work/reset_xcheck.log"

# registers to check
RESET_NETLIST=$netlist RESET_TARGET=$kind RESET_INCLUDE=$work/registers.svh FLOW_OUT=$work FLOW_THREADS=1 \
  timeout 600 yosys -q -l "$work/registers.log" -c tests/reset_xcheck/registers.tcl > /dev/null 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$work/registers.svh" ]; then
  tail -5 "$work/registers.log"
  echo "reset_xcheck: FAIL, no register list from $netlist (status $status)"
  exit 1
fi
grep '^reset registers:' "$work/registers.log"

# compile
# Icarus has no concurrent assertions, so -gno-assertions leaves them out.
# The RTL reads the kit models as libraries, so only the cells that it
# instantiates are compiled. A netlist takes the renamed flavours, whose
# UDPs are compiled once as a source.
libraries=
if [ "$kind" = rtl ]; then
  design="-c $source"
  for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
    libraries="$libraries -l $file"
  done
else
  design="-DNETLIST $source $models/primitives.v"
  for file in "$models"/*_*.v; do
    libraries="$libraries -l $file"
  done
fi
timeout 600 iverilog -g2012 -gno-assertions -s reset_xcheck_tb -I "$work" -o "$work/reset_xcheck.vvp" \
  tests/reset_xcheck/reset_xcheck_tb.sv $design tb/macros/*.v $libraries > "$work/compile.log" 2>&1
status=$?
grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'sorry: constant selects in always_\* processes' "$work/compile.log"
if [ $status -ne 0 ]; then
  echo "reset_xcheck: FAIL, $source does not compile (status $status)"
  exit 1
fi

# simulate
timeout 900 vvp -N "$work/reset_xcheck.vvp" > "$work/reset_xcheck.log" 2>&1
status=$?
cat "$work/reset_xcheck.log"
if [ $status -eq 124 ]; then
  echo "reset_xcheck: FAIL, the simulation timed out"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^reset_xcheck: PASS' "$work/reset_xcheck.log"; then
  exit 1
fi
