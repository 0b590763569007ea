#!/usr/bin/env bash
# scan shift simulation of a stitched gate netlist in Verilator, against its scan chain report
set -euo pipefail

usage() {
  echo "usage: scripts/scan_shift.sh LEVEL NETLIST CHAIN_REPORT [--bank-netlist FILE --bank-report FILE] [--work DIR] [--seed N]" >&2
  exit 2
}

[ $# -ge 3 ] || usage
level=$1
netlist=$2
report=$3
shift 3
work=build/$level/scan_shift
seed=1
bank_netlist=
bank_report=
while [ $# -gt 0 ]; do
  case $1 in
    --bank-netlist) bank_netlist=${2:?}; shift 2 ;;
    --bank-report) bank_report=${2:?}; shift 2 ;;
    --work) work=${2:?}; shift 2 ;;
    --seed) seed=${2:?}; shift 2 ;;
    *) usage ;;
  esac
done

python=${PYTHON_EXE:-python3}
for tool in yosys verilator "$python" timeout; do
  command -v "$tool" > /dev/null || { echo "scan_shift: $tool not found"; exit 1; }
done
for file in "$netlist" "$report" tb/ICGx1_ASAP7_75t_R.sv tb/fakeram_256x64.sv; do
  [ -f "$file" ] || { echo "scan_shift: $file not found"; exit 1; }
done

# the top takes the hardened bank when there is one, else the bank RTL, whose chains are not stitched
# netlists reach Verilator through the generator, which renames what Verilator refuses
bank_files=()
case $level in
  hn_bank) ;;
  babax_hn)
    if [ -z "$bank_netlist" ] && [ -f build/hn_bank/4_1_stitch.v ] && [ -f build/hn_bank/reports/scan_chains.rpt ]; then
      bank_netlist=build/hn_bank/4_1_stitch.v
      bank_report=build/hn_bank/reports/scan_chains.rpt
    fi
    if [ -n "$bank_netlist" ]; then
      [ -f "$bank_netlist" ] && [ -f "$bank_report" ] || { echo "scan_shift: $bank_netlist or $bank_report not found"; exit 1; }
      echo "bank: hardened netlist $bank_netlist"
    else
      bank_files=(rtl/hn_pkg.sv rtl/hn_sync.sv rtl/hn_clock_gate.sv rtl/hn_sram.sv rtl/hn_bank*.sv)
      echo "bank: RTL, so its chains 0 to 31 are not stitched and only chains 32 to 40 are checked"
    fi
    ;;
  *) usage ;;
esac

case $work in
  build/*) ;;
  *) echo "scan_shift: the work folder must be under build/"; exit 1 ;;
esac
rm -rf "$work"
mkdir -p "$work"

# cell models with their functions from the kit's slow-corner Liberty; clock gates are modelled apart
libs=()
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_$group")
  done
done
yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $work/cells.v" > /dev/null

generate=("$python" scripts/scan_shift.py --level "$level" --netlist "$netlist" --report "$report"
  --models "$work/cells.v" --clock-gate tb/ICGx1_ASAP7_75t_R.sv --out "$work" --seed "$seed")
if [ -n "$bank_netlist" ]; then
  generate+=(--bank-netlist "$bank_netlist" --bank-report "$bank_report")
fi
"${generate[@]}"

# two-state simulation: flops and memories start random, so an unknown shows as a wrong bit;
# the RTL's assertions describe operation, which random scan states do not follow
start=$(date +%s)
verilator --binary --timing -j 4 --top-module hn_scan_tb --x-initial unique --x-assign unique --no-assert \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --Mdir "$work/obj" -o hn_scan_sim \
  "$work/cells.v" tb/ICGx1_ASAP7_75t_R.sv tb/fakeram_256x64.sv "${bank_files[@]}" \
  -f "$work/generated.f" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "scan_shift: Verilator build failed, log in $work/build.log"; exit 1; }
echo "build: $(( $(date +%s) - start )) s"

start=$(date +%s)
timeout 3600 "$work/obj/hn_scan_sim" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$work/sim.log" 2>&1 \
  || { tail -30 "$work/sim.log"; echo "scan_shift: simulation failed or timed out, log in $work/sim.log"; exit 1; }
grep -v "^- " "$work/sim.log"
echo "simulation: $(( $(date +%s) - start )) s"
grep -q "^SCAN SHIFT PASS$" "$work/sim.log"
