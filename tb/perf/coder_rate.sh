#!/bin/bash
# usage: tb/perf/coder_rate.sh WORK [PLUSARGS...]
# builds the top bench with the cycle account bound into the design and runs the workload
work=$1
shift
rm -rf "$work" && mkdir -p "$work" || exit 1
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module argentite_txr_tb --Mdir "$work" -o bench \
    tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/scan/asap7_icg.sv tb/perf/icg_cell.sv \
    $rtl tb/argentite_txr_tb.sv tb/perf/txr_cycle_account.sv > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL  cycle account bench did not build"
  exit 1
fi
"$work/bench" +test=workload "$@" +period_ns=1.25 > "$work/run.log" 2>&1
status=$?
grep -E "FIGURE|steps per cycle|ACCOUNT|GAP|BENCH" "$work/run.log"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/run.log" || ! grep -q "^ACCOUNT window" "$work/run.log"; then
  echo "FAIL  workload run or cycle account"
  exit 1
fi
exit 0
