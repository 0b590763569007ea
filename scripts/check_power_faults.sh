#!/usr/bin/env bash
# negative tests of the UPF check and the power-off simulation: each planted fault must fail its check
# usage: scripts/check_power_faults.sh [upf] [power-off]
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/work/power_faults
top=${FAULT_TOP:-build/babax_hn/6_final.odb}
upf=power/babax_hn.upf
parts=("$@")
[ ${#parts[@]} -gt 0 ] || parts=(upf power-off)
mkdir -p "$work"
failed=0
passed=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the check passed on a bad input"
    failed=$((failed + 1))
  elif ! grep -Eq "$pattern" "$work/$name.log"; then
    echo "FAIL $name: the check failed without saying '$pattern' (log $work/$name.log)"
    failed=$((failed + 1))
  else
    echo "PASS $name"
    passed=$((passed + 1))
  fi
}

check_upf() {
  openroad -python -no_splash -exit scripts/check_upf.py "$1" "$2"
}

plant() {
  openroad -python -no_splash -exit scripts/plant_fault.py "$1" "$top" "$work/$1.odb" > "$work/plant_$1.log" 2>&1 \
    || { cat "$work/plant_$1.log"; exit 1; }
}

# a copy of the UPF with one edit, which must change it
edit_upf() {
  local name=$1 expression=$2
  sed -E "$expression" "$upf" > "$work/$name.upf"
  if cmp -s "$upf" "$work/$name.upf"; then
    echo "FAIL $name: the edit '$expression' changed nothing"
    failed=$((failed + 1))
    return 1
  fi
}

for part in "${parts[@]}"; do
  case $part in
    upf)
      test -f "$top" || { echo "no final top layout: $top"; exit 1; }
      check_upf "$upf" "$top" > "$work/good.log" 2>&1 || { echo "FAIL the UPF check fails on the good input (log $work/good.log)"; exit 1; }

      plant missing_clamp
      expect_failure missing_clamp "not a clamp|is enabled from|not clamped" check_upf "$upf" "$work/missing_clamp.odb"

      plant switched_member
      expect_failure switched_member_layout "on VDD_SW, its supply set has VDD" check_upf "$upf" "$work/switched_member.odb"
      rm -f "$work"/*.odb

      edit_upf wrong_member 's/g_bank\[7\]\.u_bank\}/g_bank[3].u_bank}/' \
        && expect_failure wrong_member "g_bank\[3\]\.u_bank \(hn_bank\) of PD_SW" check_upf "$work/wrong_member.upf" "$top"

      edit_upf renamed_supply 's/VDD_SW/VDD_GATED/g' \
        && expect_failure renamed_supply "supply nets: UPF" check_upf "$work/renamed_supply.upf" "$top"

      edit_upf clamp_value 's/g_bank\\\[\$bank\\\]\.u_bank\/idle\]/]/' \
        && expect_failure clamp_value "idle: drives .*not a clamp to 0" check_upf "$work/clamp_value.upf" "$top"

      edit_upf isolation_signal 's/-isolation_signal g_bank\\\[\$bank\\\]/-isolation_signal g_bank\\[[expr {$bank ^ 1}]\\]/' \
        && expect_failure isolation_signal "is enabled from" check_upf "$work/isolation_signal.upf" "$top"

      edit_upf isolation_sense 's/-isolation_sense high/-isolation_sense low/' \
        && expect_failure isolation_sense "would clamp while" check_upf "$work/isolation_sense.upf" "$top"
      ;;
    power-off)
      # a clamp AND of a switched bank replaced by a buffer: rsp_valid reaches the ports, evt_valid
      # only the epoch counters. The two runs go side by side.
      for fault in rsp_valid evt_valid; do
        bash scripts/xcheck_power.sh --netlist build/babax_hn/6_final.v --bank-netlist build/hn_bank/6_final.v \
          --fault "$fault" > "$work/power_$fault.run" 2>&1 &
      done
      wait
      expect_failure power_rsp_valid "crsp_[ns]5_valid is unknown|crsp_n5_valid or crsp_s5_valid is unknown" \
        bash -c "cat $work/power_rsp_valid.run; grep -q '^XPOWER PASS$' $work/power_rsp_valid.run"
      expect_failure power_evt_valid "top flop u_epoch.* became unknown" \
        bash -c "cat $work/power_evt_valid.run; grep -q '^XPOWER PASS$' $work/power_evt_valid.run"
      ;;
    *)
      echo "usage: scripts/check_power_faults.sh [upf] [power-off]"
      exit 2
      ;;
  esac
done

echo "power faults: $passed passed, $failed failed"
test "$failed" -eq 0
