#!/bin/bash
# usage: unit_bench.sh BENCH WORK RTL_FILE...
# exit 0 when the unit bench passes, 1 when its checker fails, 2 when it cannot build or run
bench=$1
work=$2
shift 2
python=${PYTHON:-python3}
verilator_options=()
cases=$(ls -d tests/cases/*/in.hex 2>/dev/null | xargs -r -n 1 dirname | xargs -r -n 1 basename)

case $bench in
  decoder) top=txr_cabac_dec_tb ;;
  encoder) top=txr_enc_tb ;;
  packer) top=txr_pack_tb ;;
  requant) top=txr_rqb_tb; verilator_options=(-GLANES=2) ;;
  io) top=txr_io_tb ;;
  registers) top=txr_regs_tb ;;
  stc_ticks) top=txr_stc_ticks_tb ;;
  token_fifo) top=txr_token_fifo_tb ;;
  rate_control) top=txr_rate_ctrl_tb ;;
  unpacker) top=txr_unpack_tb ;;
  *) echo "FAIL  unknown unit bench $bench"; exit 2 ;;
esac

stop() {
  echo "FAIL  $bench: $1"
  exit 2
}

miss() {
  echo "FAIL  $bench: $1"
  status=1
}

rm -rf "$work" && mkdir -p "$work" || stop "cannot make $work"
if [ -z "$cases" ]; then
  stop "no cases in tests/cases"
fi

# build
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 "${verilator_options[@]}" \
    --top-module $top --Mdir "$work/obj" -o bench -Itb -Irtl \
    tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/unit/icg_model.sv "$@" tb/unit/$top.sv \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  stop "$top did not build"
fi
run=$(realpath "$work/obj/bench")

# a run must end with exit status 0 and print its closing line
expect_run() {
  local log=$1
  local closing=$2
  shift 2
  timeout 600 "$@" > "$log" 2>&1
  local code=$?
  if [ $code -ne 0 ]; then
    grep -m 5 -E "ERROR|Error|FAIL|failed" "$log"
    miss "$(basename "$log") ended with status $code"
  elif ! grep -q -E "$closing" "$log"; then
    tail -5 "$log"
    miss "$(basename "$log") did not print '$closing'"
  fi
}

status=0
case $bench in
  decoder)
    for name in $cases; do
      $python tb/unit/txr_cabac_dec_case.py stimulus tests/cases/$name "$work/$name.stim" || stop "no stimulus for $name"
      (cd "$work" && timeout 600 "$run" +stim=$name.stim +out=$name.log +stall=20 > $name.run 2>&1) \
        || miss "$name.run ended with status $?"
      [ -s "$work/$name.log" ] || stop "$name left no log"
      $python tb/unit/txr_cabac_dec_case.py check tests/cases/$name "$work/$name.log" || status=1
    done
    ;;
  encoder | packer)
    for name in $cases; do
      $python tb/unit/txr_enc_cases.py $name --out "$work/cases" || stop "no stimulus for $name"
      if [ $bench = encoder ]; then
        arguments=$(cat "$work/cases/$name/enc.args")
      else
        arguments=$(cat "$work/cases/$name/pack.args")
      fi
      expect_run "$work/$name.log" "^PASS" "$run" $arguments
      grep -E "^(PASS|FAIL)" "$work/$name.log"
      grep -q "^FAIL" "$work/$name.log" && status=1
    done
    ;;
  requant)
    for name in $cases; do
      $python model/trace.py $name --out "$work/model" > /dev/null || stop "no model trace for $name"
      $python tb/unit/txr_rqb_cases.py "$work/model/$name" "$work/$name.txt" > /dev/null || stop "no cases for $name"
      expect_run "$work/$name.log" "^PASS" "$run" +cases="$work/$name.txt"
      expect_run "$work/$name.interleave.log" "^PASS" "$run" +cases="$work/$name.txt" +interleave +encoder_gap=2
      grep -h -m 3 "^ERROR" "$work/$name.log" "$work/$name.interleave.log"
      echo "$name: $(grep -h "^ctbs" "$work/$name.log")"
    done
    ;;
  io | registers | stc_ticks | token_fifo)
    expect_run "$work/run.log" "^$top: .* 0 errors" "$run"
    grep "^$top: " "$work/run.log" | tail -1
    ;;
  rate_control)
    (cd "$work" && timeout 600 "$run" > run.log 2>&1)
    code=$?
    if [ $code -ne 0 ]; then
      grep -m 5 -E "Error|failed" "$work/run.log"
      miss "run ended with status $code"
    fi
    [ -s "$work/rate_trace.txt" ] || stop "no rate trace"
    $python tb/unit/txr_rate_ctrl_check.py "$work/rate_trace.txt" | tail -1
    [ ${PIPESTATUS[0]} -eq 0 ] || miss "the rate trace breaks the control law"
    ;;
  unpacker)
    expect_run "$work/run.log" "^$top: .* 0 errors" "$run"
    grep "^$top: .* errors" "$work/run.log"
    for name in $cases; do
      expect_run "$work/$name.run" "dumped" "$run" +case=tests/cases/$name/in.hex +dump="$work/$name.txt"
      $python tb/unit/txr_unpack_case.py tests/cases/$name "$work/$name.txt" | tail -1
      [ ${PIPESTATUS[0]} -eq 0 ] || status=1
    done
    ;;
esac

if [ $status -eq 0 ]; then
  echo "PASS  $bench unit bench"
else
  echo "FAIL  $bench unit bench"
fi
exit $status
