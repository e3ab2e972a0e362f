#!/bin/sh
# usage: crossing_run.sh FILE_LIST WORK RUN...
# Each RUN is a quoted set of plusargs. The exit status is 1 when a run fails
# and 2 when the bench cannot be built or a run leaves no verdict.
list=$1
work=$2
shift 2
if [ ! -s "$list" ] || [ -z "$work" ] || [ $# -eq 0 ]; then
  echo "crossing: FAIL, usage: crossing_run.sh FILE_LIST WORK RUN..."
  exit 2
fi
if [ -z "$CELL_MODELS" ]; then
  echo "crossing: FAIL, CELL_MODELS names no kit cell models"
  exit 2
fi
mkdir -p "$work"
rm -rf "$work/obj" "$work"/*.log

# sources, with the RTL synchronizer left out
sources=$(sed -e 's/\/\/.*//' -e '/^[-+]/d' "$list" | grep -v '/lbc_sync\.sv$')
if [ "$(sed -e 's/\/\/.*//' "$list" | grep -c '/lbc_sync\.sv$')" -ne 1 ]; then
  echo "crossing: FAIL, $list does not name lbc_sync.sv exactly once"
  exit 2
fi
libraries=
for file in $CELL_MODELS; do
  libraries="$libraries -v $file"
done

# build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial unique --x-assign unique -j 2 \
  --Mdir "$work/obj" --top-module monsoon_lbc_tb -o bench \
  tb/models/lbc_sync.sv $sources tb/macros/*.v $libraries tb/lbc_tb_pkg.sv tb/monsoon_lbc_tb.sv \
  > "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
  grep -m 10 '%Error' "$work/build.log"
  echo "crossing: FAIL, the bench does not build, log in $work/build.log"
  exit 2
fi

# runs
status=0
for run in "$@"; do
  name=$(echo "$run" | sed -e 's/^ *+//' -e 's/  *+/,/g')
  log="$work/$name.log"
  timeout 600 "$work/obj/bench" $run +period_ns=1 > "$log" 2>&1
  code=$?
  jitter=$(grep -c '^sync jitter [0-9]*% in ' "$log")
  if grep -q '^BENCH FAIL\|%Error' "$log"; then
    grep -m 3 '^BENCH FAIL\|%Error' "$log"
    echo "$name FAIL"
    status=1
  elif [ $code -ne 0 ] || ! grep -q '^BENCH PASS$' "$log"; then
    echo "$name FAIL, no verdict (exit $code), log in $log"
    exit 2
  elif echo "$run" | grep -q 'sync_jitter=[1-9]' && [ "$jitter" -ne 10 ]; then
    echo "$name FAIL, the jitter model is on in $jitter synchronizers, 10 expected"
    exit 2
  else
    echo "$name PASS"
  fi
done
exit $status
