#!/bin/bash
# usage: tb/perf/coder_rate.sh WORK [PLUSARGS...]
# builds the top bench with the cycle account bound into the design and runs the workload
work=$1
shift
rm -rf "$work" && mkdir -p "$work" || exit 1
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1

# parser state codes, in the order of the decoder's state type
python3 - rtl/txr_cabac_dec.sv > "$work/states.txt" <<'PY' || exit 1
import re, sys
text = open(sys.argv[1]).read()
body = re.search(r'typedef enum logic \[\d+:0\] \{(.*?)\} parse_state_t', text, re.S).group(1)
for code, name in enumerate(n.strip() for n in body.split(',')):
    print(code, name)
PY
defines=""
for name in S_SWITCH S_CTU_TAKE S_ABOVE_READ S_CTU_END S_WPP_STORE; do
  code=$(awk -v n=$name '$2 == n {print $1}' "$work/states.txt")
  [ -n "$code" ] || { echo "FAIL  no state $name in the decoder"; exit 1; }
  defines="$defines +define+STATE_$name=$code"
done

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 $defines \
    --top-module argentite_txr_tb --Mdir "$work" -o bench \
    tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/scan/asap7_icg.sv tb/perf/icg_cell.sv \
    $rtl tb/argentite_txr_tb.sv tb/perf/txr_cycle_account.sv > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL  cycle account bench did not build"
  exit 1
fi
"$work/bench" +test=workload "$@" +period_ns=1.25 > "$work/run.log" 2>&1
status=$?
grep -E "FIGURE|steps per cycle|ACCOUNT|BENCH" "$work/run.log"

# parser gaps by state, largest first
awk 'NR == FNR {name[$1] = $2; next} $1 == "GAP" {print $4, name[$3]}' "$work/states.txt" "$work/run.log" |
  sort -rn | head -25 | awk '{printf "GAP %-28s %6d\n", $2, $1}'
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/run.log" || ! grep -q "^ACCOUNT window" "$work/run.log"; then
  echo "FAIL  workload run or cycle account"
  exit 1
fi
exit 0
