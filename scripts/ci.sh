#!/usr/bin/env bash
# the continuous-integration gate: function checks of both levels beside the bank's flow through placement
set -uo pipefail

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), log $logs/$name.log"
    tail -25 "$logs/$name.log"
    failed=$((failed + 1))
    names+=("$name")
  fi
}

# function checks run in the background, since the flow needs few of their cores
function_checks() {
  for level in babax_hn hn_bank; do
    signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants --out "build/ci/$level.function" \
      > "$logs/signoff_$level.log" 2>&1
    echo $? > "$logs/function_$level.status"
  done
}
rm -f "$logs"/function_*.status
function_checks &
background=$!

step reference_model python3 model/hn_ref.py --selftest
step exceptions_selftest python3 scripts/exceptions.py --selftest
step route_spacing openroad -no_init -no_splash -exit scripts/check_route_spacing.tcl
step reset_xcheck bash scripts/xcheck_reset.sh
step bank_place make ci-place LEVEL=hn_bank NUM_THREADS=8
step bank_macros_supply openroad -python scripts/check_macros_supply.py build/hn_bank/3_4_scan.odb
step layout_check_faults make check-faults LEVEL=hn_bank
step exceptions_faults make exceptions-faults LEVEL=hn_bank
step bank_early signoff run signoff/hn_bank.toml --early build/hn_bank/3_4_scan.odb --out build/ci/hn_bank.early
step top_synthesis make synth LEVEL=babax_hn NUM_THREADS=8
step top_early signoff run signoff/babax_hn.toml --early build/babax_hn/1_synth.v --out build/ci/babax_hn.early

wait "$background"
for level in babax_hn hn_bank; do
  step "function_$level" bash -c "cat $logs/signoff_$level.log; test \"\$(cat $logs/function_$level.status 2>/dev/null)\" = 0"
done

if [ "$failed" -ne 0 ]; then
  echo "failed: ${names[*]}"
fi
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
