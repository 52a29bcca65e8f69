#!/usr/bin/env bash
# usage: tb/listed_misses.sh [JOBS]
# A listed seed that now passes, or that gives no result, fails this script, so the list stays true.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
jobs=${1:-3}
list=$root/tests/cases/listed_misses.txt
[[ -f $list ]] || { echo "LISTED MISSES FAIL: no $list"; exit 1; }

status=0
while IFS= read -r line; do
  [[ -z $line || $line == \#* ]] && continue
  read -r test_name seed rest <<< "${line%%:*}"
  if [[ ! ${seed:-} =~ ^[0-9]+$ || -n ${rest:-} ]]; then
    echo "LISTED MISSES FAIL: unreadable line: $line"
    status=1
    continue
  fi
  "$root/tb/seed_sweep.sh" "$test_name" "$seed" "$seed" "$jobs" > /dev/null
  verdict=$(grep -sE "^seed $seed: BENCH" "$root/build/sweep/$test_name/sweep_${seed}_${seed}.txt")
  case $verdict in
    *"BENCH FAIL"*) echo "still fails: $test_name seed $seed: ${verdict#*BENCH FAIL }" ;;
    *"BENCH PASS"*) echo "now passes, remove it from the list: $test_name seed $seed"; status=1 ;;
    *) echo "no result: $test_name seed $seed"; status=1 ;;
  esac
done < "$list"
exit $status
