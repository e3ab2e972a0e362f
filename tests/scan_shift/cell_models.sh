#!/bin/sh
set -e
models=$1
out=$2
mkdir -p "$out"

# The UDPs are written once and compiled as a source, because each renamed
# copy of the kit would define them again.
awk '/^primitive /{name = $2; copy = !(name in seen); seen[name] = 1}
     copy {print}
     /^endprimitive/{copy = 0}' "$models"/asap7sc7p5t_*_RVT_TT_*.v > "$out/primitives.v"

# LVT and SLVT cells have the RVT functions, so each flavour is a renamed
# copy. Flop outputs get a 100 ps delay because the clock trees simulate with
# zero delay, and a flop that sees its clock a few deltas late would otherwise
# take its neighbour's new value. Gates that only feed timing checks are
# dropped, since Icarus ignores the checks.
for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
  group=$(basename "$file" | sed 's/^asap7sc7p5t_\([A-Z]*\)_RVT.*/\1/')
  for flavour in R L SL; do
    sed -e '/^primitive /,/^endprimitive/d' \
      -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e '/\/\/ Timing/,/specify/{/^\t\(and\|or\|not\|buf\) /d}' \
      -e '/^module \(DFF\|SDF\)/,/^endmodule/s/^\(\s*\)buf (\(QN\?\), /\1buf #0.1 (\2, /' \
      "$file" > "$out/${group}_$flavour.v"
  done
done
