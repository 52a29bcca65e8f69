#!/usr/bin/env bash
# usage: tests/cases/compare/run.sh NETLIST OUT_FOLDER LEF...
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
netlist=$1
out=$2
shift 2
mkdir -p "$out"

# case, exit code expected of the comparison
passed=0
failed=0
for entry in renamed:0 inside:0 outside:1 leak:1 swapped:1 clock:1; do
  case=${entry%:*}
  expected_status=${entry#*:}
  if ! python3 "$root/tests/cases/compare/make_cases.py" "$case" "$netlist" "$out/$case.v" "$out/$case.expected"; then
    echo "$case: FAIL, the case could not be written"
    failed=$((failed + 1))
    continue
  fi
  python3 "$root/checks/compare_netlists.py" "$netlist" "$out/$case.v" --lef "$@" \
    --report "$out/$case.report" --list "$out/$case.list" > "$out/$case.log" 2>&1
  status=$?
  tail -n 1 "$out/$case.log"
  if [[ $status -ne $expected_status ]]; then
    echo "$case: FAIL, exit code $status, expected $expected_status"
    failed=$((failed + 1))
  elif ! diff "$out/$case.expected" "$out/$case.list" > "$out/$case.diff"; then
    echo "$case: FAIL, the changes listed differ from those planted ($out/$case.diff)"
    failed=$((failed + 1))
  else
    echo "$case: pass, exit code $status and $(wc -l < "$out/$case.list") changes as planted"
    passed=$((passed + 1))
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
