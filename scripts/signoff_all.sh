#!/usr/bin/env bash
# every level from its sources to GDS, the sign-off command on each, then the project's own checks
# each sign-off run writes its figures to runs/signoff.csv (--record), to be committed with its results
set -uo pipefail

out=build/signoff
mkdir -p "$out"
summary=$out/own_checks.txt
: > "$summary"
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    echo "FAIL $name ($((SECONDS - start)) s), log $out/$name.log" | tee -a "$summary"
    tail -15 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# a step in the background; join waits for all of them and counts their failures
pids=()
background() {
  ( failed=0; step "$@"; exit "$failed" ) &
  pids+=($!)
}
join() {
  local pid
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=$((failed + 1))
  done
  pids=()
}

# layouts: the bank first, whose views the top reads; the bank's sign-off and its own checks run
# beside the top's layout, and the top's sign-off, which reads the bank's verdict, waits for them
step bank_gds make gds LEVEL=hn_bank
background signoff_hn_bank signoff run --record signoff/hn_bank.toml
background scan_shift_hn_bank make scan-shift LEVEL=hn_bank
background xcheck_reset bash scripts/xcheck_reset.sh
background exceptions_hn_bank make exceptions LEVEL=hn_bank
step bank_views make top_views LEVEL=babax_hn
step top_gds make gds LEVEL=babax_hn
join

# the top's sign-off, and beside it the checks that read only the top's layout
background signoff_babax_hn signoff run --record signoff/babax_hn.toml
background scan_shift_babax_hn make scan-shift LEVEL=babax_hn
background xcheck_power bash scripts/xcheck_power.sh --netlist build/babax_hn/6_final.v --bank-netlist build/hn_bank/6_final.v
background upf openroad -python -no_splash -exit scripts/check_upf.py power/babax_hn.upf build/babax_hn/6_final.odb
background exceptions_babax_hn make exceptions LEVEL=babax_hn
background layout_targets openroad -python scripts/layout_targets.py --bank build/hn_bank/6_final.odb --top build/babax_hn/6_final.odb
join
grep -h "^SIGNOFF" "$out/signoff_hn_bank.log" "$out/signoff_babax_hn.log" | tee -a "$summary"

# the checks that read both levels' sign-off folders
step flat_timing bash scripts/flat_timing.sh
step bank_clock_pins env FLAT_TOP_NETLIST=build/signoff/babax_hn/layout/final.v \
  FLAT_BANK_NETLIST=build/signoff/hn_bank/layout/final.v FLAT_TOP_SPEF=build/signoff/babax_hn/parasitics/SS.spef \
  FLAT_BANK_SPEF=build/signoff/hn_bank/parasitics/SS.spef FLAT_OUT=build/babax_hn/reports \
  sta -no_init -no_splash -exit scripts/bank_clock_pins.tcl
step ir_regions openroad -python scripts/ir_regions.py build/babax_hn/6_final.odb build/signoff/babax_hn --limit 1.8

# testbench runs outside the sign-off's twelve, and its runs against planted RTL faults
step fill_tail_stream bash scripts/bench_run.sh fill_tail_stream
step bench_mutants bash scripts/bench_mutants.sh

echo "own checks: $failed failed" | tee -a "$summary"
test "$failed" -eq 0
