#!/usr/bin/env bash
# planted RTL faults against the top-level testbench: each run passes on the RTL as it stands and
# fails with its fault in a copy of the tree
# usage: scripts/bench_mutants.sh [CASES], one tab-separated fault a line
set -uo pipefail
cd "$(dirname "$0")/.."

cases=${1:-tests/cases/bench_mutants.txt}
if [ ! -s "$cases" ]; then
  echo "BENCH MUTANTS FAIL: no cases in $cases"
  exit 1
fi

root=build/work/bench_mutants
rm -rf "$root"
mkdir -p "$root"

copy_tree() {
  mkdir -p "$1"
  cp -r rtl tb designs tests scripts "$1"/
}

caught=0
failed=0
total=0
while IFS=$'\t' read -r name file line text faulty run; do
  case "$name" in ''|'#'*) continue ;; esac
  total=$((total + 1))

  # without the fault the run must pass
  if [ ! -d "$root/clean" ]; then
    copy_tree "$root/clean"
  fi
  if ! (cd "$root/clean" && bash scripts/bench_run.sh "$run") > "$root/${name}_clean.log" 2>&1; then
    echo "FAIL $name: run $run fails without the fault, log $root/${name}_clean.log"
    failed=$((failed + 1))
    continue
  fi

  copy_tree "$root/$name"
  if ! python3 - "$root/$name/$file" "$line" "$text" "$faulty" <<'PY'
import sys
path, line, text, faulty = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
if line < 1 or line > len(lines) or lines[line - 1].count(text) != 1:
    sys.exit(f"{path}:{line} does not hold '{text}' once")
lines[line - 1] = lines[line - 1].replace(text, faulty)
open(path, "w").write("\n".join(lines))
PY
  then
    echo "FAIL $name: fault not planted"
    failed=$((failed + 1))
    continue
  fi

  (cd "$root/$name" && bash scripts/bench_run.sh "$run") > "$root/$name.log" 2>&1
  if grep -q "the bench did not build" "$root/$name.log"; then
    echo "FAIL $name: the bench did not build with the fault, log $root/$name.log"
    failed=$((failed + 1))
  elif grep -q "^BENCH RUN PASS" "$root/$name.log"; then
    echo "SURVIVED $name: $file:$line, run $run passes with the fault"
    failed=$((failed + 1))
  elif grep -q "^BENCH RUN FAIL" "$root/$name.log"; then
    echo "CAUGHT $name: $file:$line, run $run fails: $(grep -m1 '^ERROR' "$root/$name.log")"
    caught=$((caught + 1))
  else
    echo "FAIL $name: no verdict in $root/$name.log"
    failed=$((failed + 1))
  fi
done < "$cases"

echo "$caught of $total caught"
if [ "$failed" -ne 0 ] || [ "$total" -eq 0 ]; then
  echo "BENCH MUTANTS FAIL"
  exit 1
fi
echo "BENCH MUTANTS PASS"
