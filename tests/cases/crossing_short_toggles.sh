#!/bin/sh
# Copies the RTL to $1 with every four-stage toggle synchronizer cut to two
# stages, and writes the copy's file list to $1/files.f.
out=$1
if [ -z "$out" ]; then
  echo "crossing_short_toggles: FAIL, no output folder given"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
sed -i 's/\(\.STAGES *(\)4)/\12)/' "$out"/rtl/*.sv

# the design has five toggle synchronizers and five level synchronizers
short=$(grep -c '\.STAGES *(2)' "$out"/rtl/*.sv | awk -F: '{ n += $2 } END { print n }')
long=$(grep -c '\.STAGES *(4)' "$out"/rtl/*.sv | awk -F: '{ n += $2 } END { print n }')
if [ "$short" -ne 10 ] || [ "$long" -ne 0 ]; then
  echo "crossing_short_toggles: FAIL, $short two-stage and $long four-stage synchronizers in the copy, 10 and 0 expected"
  exit 1
fi
sed "s|^rtl/|$out/rtl/|" rtl/files.f > "$out/files.f"
echo "crossing_short_toggles: $out holds the RTL with two-stage toggle synchronizers"
