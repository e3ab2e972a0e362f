#!/bin/sh
# usage: run_stage.sh NAME OUT COMMAND...
# Runs one flow stage with its log in OUT/logs and its runtime in
# OUT/reports/runtime.txt, and shows the end of the log when it fails.
set -u
name=$1
out=$2
shift 2
mkdir -p "$out/logs" "$out/reports"
log=$out/logs/$name.log
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ -f "$out/reports/runtime.txt" ]; then
  grep -v "^$name " "$out/reports/runtime.txt" > "$out/reports/runtime.tmp" || true
else
  : > "$out/reports/runtime.tmp"
fi
echo "$name $seconds s" >> "$out/reports/runtime.tmp"
mv "$out/reports/runtime.tmp" "$out/reports/runtime.txt"
if [ $status -ne 0 ]; then
  tail -25 "$log"
  echo "$name failed after $seconds s, log in $log" >&2
  exit $status
fi
echo "$name done in $seconds s"
