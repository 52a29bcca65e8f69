#!/bin/bash
# usage: formal/run.sh [store|next|cover|spent|spent_cover|park_over|flush_park|park_cover|flush_started|flush_cover ...]
# default: the first eight; park_over and flush_park are bounded checks of 40 cycles, not proofs
# flush_started is a k-induction whose step has not finished in 1,700 s, so it runs by name only
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal}
limit=${FORMAL_TIME_LIMIT:-1800}

if ! command -v sby > /dev/null; then
  echo "sby not found" >&2
  exit 2
fi

if [ $# -eq 0 ]; then
  set -- store next cover spent spent_cover park_over flush_park park_cover
fi
mkdir -p "$build"

# sby reads the listed files relative to the working folder
cd "$here"

failed=0
for task in "$@"; do
  case $task in
    spent|spent_cover) config=sched.sby ;;
    park_over|flush_park|park_cover|flush_started|flush_cover) config=park.sby ;;
    *) config=ingress.sby ;;
  esac

  log=$build/$task.log
  start=$(date +%s)
  timeout "$limit" sby -f -d "$build/$task" "$config" "$task" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  if [ $status -eq 124 ]; then
    echo "$task: FAIL (not finished in ${limit} s, see $log)"
    failed=1
  elif grep -q 'DONE (PASS' "$log"; then
    echo "$task: pass (${seconds} s)"
  else
    reason=$(grep -E 'failed assertion|DONE' "$log" | head -1 | sed 's/.*summary: *//; s/.*\] *//')
    echo "$task: FAIL (${reason:-exit $status}, ${seconds} s, see $log)"
    failed=1
  fi
done

exit $failed
