#!/bin/sh
netlist=$1
chains=$2
work=$3
models=$4

for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "scan shift: FAIL, $file is missing or empty"
    exit 1
  fi
done
mkdir -p "$work"
rm -f "$work/scan_shift.vvp" "$work/scan_shift.log" "$work/chain_order.svh"

# flops by name, in list order
if ! tclsh tests/scan_shift/chain_order.tcl "$chains" "$work/chain_order.svh"; then
  echo "scan shift: FAIL, no order list from $chains"
  exit 1
fi

# compile
# Icarus ignores specify blocks and reports each edge path with ifnone in
# the kit models, so those lines are kept out of the output.
libraries=
for file in "$models"/*_*.v; do
  libraries="$libraries -l $file"
done
timeout 600 iverilog -g2012 -s scan_shift_tb -I "$work" -o "$work/scan_shift.vvp" \
  tests/scan_shift/scan_shift_tb.sv "$netlist" tb/macros/*.v "$models/primitives.v" $libraries \
  > "$work/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log"
if [ $status -ne 0 ]; then
  echo "scan shift: FAIL, $netlist does not compile (status $status)"
  exit 1
fi

# shift
timeout 1200 vvp -N "$work/scan_shift.vvp" +chains="$chains" > "$work/scan_shift.log" 2>&1
status=$?
cat "$work/scan_shift.log"
if [ $status -eq 124 ]; then
  echo "scan shift: FAIL, the simulation timed out"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^scan shift: PASS' "$work/scan_shift.log"; then
  exit 1
fi
