#!/bin/bash
# usage: token_bench.sh WORK RTL_FILE...
# exit 0 when the decoder token bench passes every case, 1 when it fails or cannot run
work=$1
shift
rm -rf "$work" && mkdir -p "$work" || exit 1
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module txr_dec_token_tb --Mdir "$work" -o bench -Itb -Irtl \
    tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv "$@" tb/unit/txr_dec_token_tb.sv \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL  token bench did not build"
  exit 1
fi

"$work/bench" +seed=1 > "$work/run.log" 2>&1
status=$?
tail -3 "$work/run.log"
if [ $status -eq 0 ] && grep -q "BENCH PASS" "$work/run.log"; then
  exit 0
fi
exit 1
