#!/usr/bin/env bash
# four-state power-off simulation in Icarus of the top's gate netlist with the bank's gate netlist in
# every bank: banks 4 to 7 go unknown while their rail is off, and no unknown may pass the clamps
# usage: scripts/xcheck_power.sh [--netlist FILE] [--bank-netlist FILE] [--fault rsp_valid|evt_valid] [--work DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=""
bank_netlist=build/hn_bank/6_final.v
fault=""
work=""

finish() {
  echo "XPOWER $1"
  [ "$1" = PASS ]
  exit
}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist)
      netlist=${2:-}
      shift 2
      ;;
    --bank-netlist)
      bank_netlist=${2:-}
      shift 2
      ;;
    --fault)
      fault=${2:-}
      shift 2
      ;;
    --work)
      work=${2:-}
      shift 2
      ;;
    *)
      echo "usage: scripts/xcheck_power.sh [--netlist FILE] [--bank-netlist FILE] [--fault rsp_valid|evt_valid] [--work DIR]"
      finish FAIL
      ;;
  esac
done

# planted faults: one clamp AND gate of a switched bank replaced by a buffer. Bit 222 of the low
# clamp is rsp_valid, which reaches the ports; bit 12 is evt_valid, which only the epoch counters see.
case $fault in
  "") plant="" ;;
  rsp_valid) plant="g_bank[5].g_clamp.u_clamp_low.g_low.g_bit[222].u_and" ;;
  evt_valid) plant="g_bank[6].g_clamp.u_clamp_low.g_low.g_bit[12].u_and" ;;
  *)
    echo "unknown fault: $fault"
    finish FAIL
    ;;
esac

# a folder per fault, so that the runs can go side by side
work=${work:-build/work/xpower${fault:+_$fault}}

for tool in yosys iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    finish FAIL
  fi
done
mkdir -p "$work"
start=$SECONDS

# the final netlist, else one written from the latest database, else the synthesis netlist
if [ -z "$netlist" ]; then
  netlist=build/babax_hn/6_final.v
  if [ ! -f "$netlist" ]; then
    netlist=""
    for stage in 6_final 5_route 4_cts 3_place; do
      odb=build/babax_hn/$stage.odb
      [ -f "$odb" ] || continue
      netlist=$work/babax_hn_$stage.v
      if [ ! -f "$netlist" ] || [ "$odb" -nt "$netlist" ]; then
        command -v openroad > /dev/null || { echo "missing tool: openroad"; finish FAIL; }
        printf 'read_db %s\nwrite_verilog %s\n' "$odb" "$netlist" > "$work/write_netlist.tcl"
        if ! openroad -no_init -no_splash -threads 2 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
          cat "$work/write_netlist.log"
          rm -f "$netlist"
          finish FAIL
        fi
      fi
      break
    done
    [ -n "$netlist" ] || netlist=build/babax_hn/1_synth.v
  fi
fi
if [ ! -f "$netlist" ]; then
  echo "no netlist of babax_hn: $netlist"
  finish FAIL
fi
if [ ! -f "$bank_netlist" ] || ! grep -q "^module hn_bank " "$bank_netlist"; then
  echo "no netlist of hn_bank: $bank_netlist"
  finish FAIL
fi
echo "netlist: $netlist${plant:+, with $plant planted as a buffer}"
echo "bank netlist: $bank_netlist"

# cell models, and the top netlist bound to the bench's bank wrapper
own_cells="AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R ICGx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R"
python3 scripts/xcheck_cells.py "$work/cells.v" "$work/lib" --skip $own_cells --netlist "$netlist" "$bank_netlist" || finish FAIL

# data registers, each qualified by a valid register that stays checked: the L2 link's request and
# fill data, the port buffers' entries, which load the request input without a push while their
# gate is open, and the epoch counters' copy of each bank's event core and kind
python3 scripts/xcheck_netlist.py "$netlist" "$work/xpower_netlist.v" "$work/xpower_flops.v" \
  --wrapper hn_tb_xbank --switched 'g_bank[4].u_bank' 'g_bank[5].u_bank' 'g_bank[6].u_bank' 'g_bank[7].u_bank' \
  --bank-netlist "$bank_netlist" --bank-state "$work/xpower_bank_state.svh" \
  --models "$work/cells.v" tb/ICGx1_ASAP7_75t_R.sv tb/DFFASRHQNx1_ASAP7_75t_R.sv \
  --clamp-data rsp_data l2_req_data evt_core evt_kind \
  ${plant:+--plant "$plant"} \
  --data 'l2_?_req_data*' 'g_link*.u_link.*fill_data*' 'g_port*.u_buffer.head_data*' 'g_port*.u_buffer.tail_data*' \
    'u_epoch.core_q*' 'u_epoch.kind_q*' || finish FAIL

if ! iverilog -g2012 -I "$work" -o "$work/xpower.vvp" -s hn_tb_xpower -s hn_tb_xflops \
    tb/hn_tb_xpower.sv tb/hn_tb_rail.sv tb/fakeram_256x64.sv tb/AND2x2_ASAP7_75t_R.sv tb/OR2x2_ASAP7_75t_R.sv \
    tb/BUFx2_ASAP7_75t_R.sv tb/ICGx1_ASAP7_75t_R.sv tb/DFFASRHQNx1_ASAP7_75t_R.sv "$work/cells.v" "$bank_netlist" \
    "$work/xpower_netlist.v" "$work/xpower_flops.v" > "$work/xpower.compile.log" 2>&1; then
  cat "$work/xpower.compile.log"
  echo "compilation failed"
  finish FAIL
fi

log=$work/xpower.log
timeout 3600 vvp -n "$work/xpower.vvp" > "$log" 2>&1
status=$?
grep -vE "^(XPOWER|.*\\\$finish)" "$log" | head -60
verdicts=$(grep -c "^XPOWER " "$log")
echo "run: exit $status, $((SECONDS - start)) s, log $log"
if [ "$status" -eq 0 ] && [ "$verdicts" -eq 1 ] && grep -q "^XPOWER PASS$" "$log"; then
  finish PASS
fi
finish FAIL
