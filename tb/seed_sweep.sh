#!/usr/bin/env bash
# usage: tb/seed_sweep.sh [--terms] TEST FIRST LAST [JOBS] [PLUSARG...]
# --terms builds tb/gap_terms.sv beside the bench.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
terms=0
if [[ ${1:-} == --terms ]]; then
  terms=1
  shift
fi
test_name=${1:?test name}
first=${2:?first seed}
last=${3:?last seed}
jobs=${4:-3}
shift $(( $# < 4 ? $# : 4 ))
extra=("$@")

fail() {
  echo "SWEEP FAIL: $*"
  exit 1
}

for tool in verilator python3 xargs; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

export TMPDIR=/tmp
work=$root/build/sweep
logs=$work/$test_name
(( terms )) && logs=$work/${test_name}_terms
summary=$logs/sweep_${first}_${last}.txt
mkdir -p "$logs"
rm -f "$summary"

# build once for every sweep of this checkout
files=$(cd "$root" && python3 -c '
import json, os
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(name):
        raise SystemExit("missing " + name)
    print(os.path.abspath(name))
') || fail "design.json lists a missing file"
# the probe is a second top-level module beside the bench
top=(--top-module tb_hornbill_bap)
probe=()
if (( terms )); then
  top=()
  probe=("$root/tb/gap_terms.sv")
fi
stamp=$(cat $files "$root"/tb/models/*.sv "$root/checks/cell_models.sv" "${probe[@]}" | sha256sum | cut -c1-12)
stamp=${stamp}_$terms
if [[ ! -x $work/obj_$stamp/bench ]]; then
  verilator --binary --timing --timescale 1ns/1ps -O2 -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    "${top[@]}" --Mdir "$work/obj_$stamp" -o bench \
    "$root/checks/cell_models.sv" "$root"/tb/models/*.sv $files "${probe[@]}" > "$work/build_$stamp.log" 2>&1 \
    || fail "Verilator build failed, see $work/build_$stamp.log"
fi
bench=$work/obj_$stamp/bench

run_one() {
  local seed=$1
  local log=$logs/seed_$seed.log
  (cd "$root" && timeout 600 "$bench" +test="$test_name" +seed="$seed" "${extra[@]}" > "$log" 2>&1)
  local status=$?
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  [[ -z $verdict ]] && verdict="BENCH FAIL no verdict, exit $status"
  echo "seed $seed: $verdict"
  grep -h -e 'gap bounds:' -e '^gap terms:' "$log" | sed "s/^/seed $seed: /"
}
export -f run_one
export root test_name logs bench
export extra_list="${extra[*]:-}"

seq "$first" "$last" | xargs -P "$jobs" -I{} bash -c 'extra=($extra_list); run_one {}' \
  | sort -t' ' -k2,2n > "$summary"

runs=$(grep -c 'BENCH' "$summary")
passed=$(grep -c 'BENCH PASS' "$summary")
echo "test $test_name, seeds $first to $last: $passed of $runs passed"
grep 'BENCH FAIL' "$summary"

# longest gaps and terms over the seeds
python3 - "$summary" <<'PYTHON' || fail "unreadable summary $summary"
import re, sys
fields = [
    ("longest inside after completion", r"inside after completion longest (\d+)"),
    ("longest inside", r"inside longest (\d+) cycles"),
    ("inside, end of the longest run after the last beat entered", r"ending (-?\d+) cycles after"),
    ("longest between", r"between longest (\d+)"),
]
best = {}
judged = [0, 0]
misses = 0
for line in open(sys.argv[1]):
    seed = line.split(":")[0]
    if "gap terms:" in line:
        for name, value in re.findall(r"([a-z][a-z ()]*?) (\d+)", line.split("gap terms:")[1]):
            name = "term: " + name.strip(" (")
            if name not in best or int(value) > best[name][0]:
                best[name] = (int(value), seed)
    if "gap bounds:" not in line:
        continue
    counts = re.search(r"(\d+) runs inside and (\d+) between", line)
    judged[0] += int(counts.group(1))
    judged[1] += int(counts.group(2))
    misses += int(re.search(r"(\d+) misses", line).group(1))
    for name, pattern in fields:
        value = int(re.search(pattern, line).group(1))
        if name not in best or value > best[name][0]:
            best[name] = (value, seed)
print(f"judged: {judged[0]} runs inside, {judged[1]} between packets; {misses} misses of the bounds")
for name, (value, seed) in best.items():
    print(f"{name}: {value} ({seed})")
PYTHON
(( runs == last - first + 1 )) || fail "$((last - first + 1 - runs)) seeds gave no result"
