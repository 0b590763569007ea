#!/usr/bin/env bash
# flat timing in every mode and corner and the clock tree, one sta session each
set -uo pipefail

usage() {
  cat <<'EOF'
usage: scripts/flat_timing.sh [options], from the project's root
  --top-netlist FILE    default build/signoff/babax_hn/layout/final.v
  --bank-netlist FILE   default build/signoff/hn_bank/layout/final.v
  --top-spef FILE       CORNER in the name stands for SS or FF;
                        default build/signoff/babax_hn/parasitics/CORNER.spef
  --bank-spef FILE      default build/signoff/hn_bank/parasitics/CORNER.spef
  --no-spef             time without parasitics
  --clocks MODE         propagated (default) or ideal; ideal leaves the clock tree unmeasured
  --modes LIST          default "func fold shift"
  --corners LIST        default "SS FF"
  --min-slack PS        least setup and hold slack that passes, default 0
  --max-insertion PS    default 595
  --max-skew PS         default 100
  --top-block FILE      block-level result of the top: the sign-off report.json, or a flow
                        stage report (func at SS only); default build/signoff/babax_hn/report.json
  --bank-block FILE     the same for the bank; default build/signoff/hn_bank/report.json
  --out DIR             default build/babax_hn/reports
  --jobs N              sessions at a time, one thread each, default 4
EOF
}

top_netlist=build/signoff/babax_hn/layout/final.v
bank_netlist=build/signoff/hn_bank/layout/final.v
top_spef=build/signoff/babax_hn/parasitics/CORNER.spef
bank_spef=build/signoff/hn_bank/parasitics/CORNER.spef
clocks=propagated
modes="func fold shift"
corners="SS FF"
min_slack=0
max_insertion=595
max_skew=100
top_block=build/signoff/babax_hn/report.json
bank_block=build/signoff/hn_bank/report.json
out=build/babax_hn/reports
jobs=4

while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist) top_netlist=$2; shift 2 ;;
    --bank-netlist) bank_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --bank-spef) bank_spef=$2; shift 2 ;;
    --no-spef) top_spef=none; bank_spef=none; shift ;;
    --clocks) clocks=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --min-slack) min_slack=$2; shift 2 ;;
    --max-insertion) max_insertion=$2; shift 2 ;;
    --max-skew) max_skew=$2; shift 2 ;;
    --top-block) top_block=$2; shift 2 ;;
    --bank-block) bank_block=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; echo "flat_timing: FAIL (unknown option $1)" >&2; exit 2 ;;
  esac
done

[ -f scripts/flat_timing.tcl ] || { echo "flat_timing: FAIL (run it from the project's root)"; exit 1; }
for tool in sta python3 /usr/bin/time; do
  command -v $tool > /dev/null || { echo "flat_timing: FAIL ($tool is not installed)"; exit 1; }
done
for file in "$top_netlist" "$bank_netlist"; do
  [ -r "$file" ] || { echo "flat_timing: FAIL (cannot read $file)"; exit 1; }
done
for corner in $corners; do
  for file in "${top_spef//CORNER/$corner}" "${bank_spef//CORNER/$corner}"; do
    [ "$file" = none ] || [ -r "$file" ] || { echo "flat_timing: FAIL (cannot read $file)"; exit 1; }
  done
done

sessions=$out/flat_timing
rm -rf "$sessions"
mkdir -p "$sessions"

# one session: NAME SCRIPT MODE CORNER
session() {
  local name=$1 script=$2 mode=$3 corner=$4
  local folder=$sessions/$name
  mkdir -p "$folder"
  local start=$SECONDS
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CLOCKS=$clocks FLAT_MIN_SLACK_PS=$min_slack \
    FLAT_TOP_NETLIST=$top_netlist FLAT_BANK_NETLIST=$bank_netlist \
    FLAT_TOP_SPEF=${top_spef//CORNER/$corner} FLAT_BANK_SPEF=${bank_spef//CORNER/$corner} \
    FLAT_OUT=$folder CLOCK_MAX_INSERTION_PS=$max_insertion CLOCK_MAX_SKEW_PS=$max_skew \
    /usr/bin/time -f "%e %M" -o "$folder/usage" \
    sta -no_init -no_splash -threads 1 -exit "$script" > "$folder/sta.log" 2>&1
  echo $? > "$folder/status"
  echo "$name finished in $((SECONDS - start)) s with status $(cat "$folder/status")"
}

names=()
for mode in $modes; do
  for corner in $corners; do
    names+=("$mode $corner")
  done
done
if [ "$clocks" = propagated ]; then
  names+=("clock_tree")
fi

running=0
for item in "${names[@]}"; do
  if [ "$item" = clock_tree ]; then
    session clock_tree scripts/clock_tree.tcl func SS &
  else
    set -- $item
    session "${1}_$2" scripts/flat_timing.tcl "$1" "$2" &
  fi
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

python3 - "$sessions" "$out" "$top_block" "$bank_block" "$clocks" "${names[@]}" <<'EOF'
import json
import os
import re
import sys

sessions, out, top_block, bank_block, clocks, *names = sys.argv[1:]
failed = []
summary = []
full = []


def read(path):
    with open(path) as handle:
        return handle.read()


def block_figures(path):
    """Worst setup and hold slack in ps by (mode, corner), from a sign-off report or a flow stage report."""
    if not os.path.isfile(path):
        return None
    if path.endswith(".json"):
        report = json.loads(read(path))
        found = {}
        figures = dict(report.get("figures", {}))
        for check in report.get("checks", {}).values():
            figures.update(check.get("figures", {}))
        for name, value in figures.items():
            match = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|FF|TT)_ns", name)
            if match:
                value = value["value"] if isinstance(value, dict) else value
                found[(match[2], match[3], match[1])] = 1000.0 * float(value)
        return found
    rows = dict(line.split(None, 1) for line in read(path).splitlines() if len(line.split()) == 2)
    if "wns_ps" not in rows or "hold_ps" not in rows:
        raise SystemExit(f"flat_timing: FAIL ({path} gives no wns_ps and hold_ps)")
    return {("func", "SS", "setup"): float(rows["wns_ps"]), ("func", "SS", "hold"): float(rows["hold_ps"])}


blocks = {"top": block_figures(top_block), "bank": block_figures(bank_block)}
summary.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'TNS':>10} {'fails':>6} {'hold WNS':>10} {'TNS':>8} "
               f"{'fails':>6} {'top setup':>10} {'bank setup':>10} {'top hold':>9} {'bank hold':>9}  result")
for name in names:
    folder = os.path.join(sessions, name.replace(" ", "_"))
    status = read(os.path.join(folder, "status")).strip()
    seconds, kilobytes = read(os.path.join(folder, "usage")).split()[-2:] if os.path.isfile(os.path.join(folder, "usage")) else ("?", "0")
    log = read(os.path.join(folder, "sta.log"))
    verdict = re.findall(r"^(?:flat_timing \w+ \w+|clock_tree): (PASS|FAIL.*)$", log, re.M)
    usage = f"{float(seconds):.0f} s, {int(kilobytes) / 1e6:.1f} GB" if seconds != "?" else "no usage"
    if not verdict:
        tail = "\n".join(log.splitlines()[-5:])
        failed.append(f"{name} (no verdict, status {status})")
        summary.append(f"{name}: FAIL, the session ended without a verdict (status {status}, {usage})\n{tail}")
        continue
    if verdict[-1] != "PASS" or status != "0":
        failed.append(name)
    if name == "clock_tree":
        report = read(os.path.join(folder, "clock_tree.rpt"))
        full.append(report)
        for line in report.splitlines():
            if re.match(r"^(\w+: \d+ sinks|  insertion_|  skew_ps)", line):
                summary.append("clock tree " + line.strip())
        summary.append(f"clock tree: {verdict[-1]} ({usage})")
        continue
    mode, corner = name.split()
    report = read(os.path.join(folder, f"flat_timing_{mode}_{corner}.rpt"))
    full.append(report)
    figures = dict(re.findall(r"^(\w+_(?:wns_ps|tns_ps|failing_endpoints)) (\S+)$", report, re.M))
    cells = [figures.get(key, "-") for key in ("setup_wns_ps", "setup_tns_ps", "setup_failing_endpoints",
                                               "hold_wns_ps", "hold_tns_ps", "hold_failing_endpoints")]
    compared = []
    for side in ("setup", "hold"):
        for level in ("top", "bank"):
            found = blocks[level]
            value = found.get((mode, corner, side)) if found else None
            compared.append(f"{value:.1f}" if value is not None else "-")
    summary.append(f"{mode:6} {corner:6} {cells[0]:>10} {cells[1]:>10} {cells[2]:>6} {cells[3]:>10} {cells[4]:>8} "
                   f"{cells[5]:>6} {compared[0]:>10} {compared[1]:>10} {compared[2]:>9} {compared[3]:>9}  "
                   f"{'PASS' if verdict[-1] == 'PASS' else 'FAIL'} ({usage})")

summary.append("")
summary.append("Flat slacks in ps beside each level's own worst slack (block columns, '-' where not given).")
for level, path in (("top", top_block), ("bank", bank_block)):
    summary.append(f"{level} block-level result: {path}" + ("" if blocks[level] is not None else " (not found, not compared)"))
if clocks != "propagated":
    failed.append("clock tree (not measured with ideal clocks)")
    summary.append("clock tree: not measured, the clocks are ideal")
verdict = f"flat_timing: FAIL ({', '.join(failed)})" if failed else "flat_timing: PASS"
summary.append(verdict)
with open(os.path.join(out, "flat_timing.rpt"), "w") as handle:
    handle.write("\n\n".join(full) + "\n")
with open(os.path.join(out, "flat_timing.summary"), "w") as handle:
    handle.write("\n".join(summary) + "\n")
print("\n".join(summary))
sys.exit(1 if failed else 0)
EOF
