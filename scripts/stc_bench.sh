#!/bin/bash
# usage: stc_bench.sh WORK RESET_SYNC_FILE
# exit 0 when the STC tick unit bench passes with no error counted, 1 when it fails or cannot run
work=$1
reset_sync=$2
rm -rf "$work" && mkdir -p "$work" || exit 1
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module txr_stc_ticks_tb --Mdir "$work" -o bench \
    rtl/txr_sync.sv "$reset_sync" rtl/txr_stc_ticks.sv tb/unit/txr_stc_ticks_tb.sv \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL  STC tick bench did not build"
  exit 1
fi

"$work/bench" > "$work/run.log" 2>&1
status=$?
grep -m 5 ERROR "$work/run.log"
grep 'txr_stc_ticks_tb:' "$work/run.log"
if [ $status -eq 0 ] && grep -q 'txr_stc_ticks_tb: .* 0 errors' "$work/run.log"; then
  exit 0
fi
exit 1
