#!/usr/bin/env bash
# one run of the top-level testbench that is not among the sign-off's twelve, built with Verilator
# from the files that designs/babax_hn.json names; passes when the run ends BENCH PASS
# usage: scripts/bench_run.sh TEST
set -uo pipefail
cd "$(dirname "$0")/.."

test=${1:-}
if [ -z "$test" ]; then
  echo "usage: scripts/bench_run.sh TEST"
  echo "BENCH RUN FAIL"
  exit 1
fi

work=build/work/bench_run
mkdir -p "$work"

files=$(python3 -c '
import glob, json
design = json.load(open("designs/babax_hn.json"))
names = []
for pattern in design["files"] + design["bench"]["files"]:
    names += sorted(glob.glob(pattern))
names += ["tb/fakeram_256x64.sv", "tb/AND2x2_ASAP7_75t_R.sv", "tb/BUFx2_ASAP7_75t_R.sv", "tb/DFFASRHQNx1_ASAP7_75t_R.sv", "tb/ICGx1_ASAP7_75t_R.sv", "tb/OR2x2_ASAP7_75t_R.sv"]
print(" ".join(dict.fromkeys(names)))
') || { echo "BENCH RUN FAIL: designs/babax_hn.json not read"; exit 1; }

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD --top-module babax_hn_tb -j 2 --Mdir "$work/obj" -o bench \
    $files > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "BENCH RUN FAIL: the bench did not build"
  exit 1
fi

"$work/obj/bench" "+test=$test" +period_ns=1.111 > "$work/$test.log" 2>&1
grep -E "^ERROR|^BENCH|%Error" "$work/$test.log" | head -30
if grep -qx "BENCH PASS" "$work/$test.log" && ! grep -qE "^BENCH FAIL|%Error" "$work/$test.log"; then
  echo "BENCH RUN PASS $test"
  exit 0
fi
echo "BENCH RUN FAIL $test, log $work/$test.log"
exit 1
