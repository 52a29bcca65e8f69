#!/bin/bash
# usage: model/murphi/run.sh [model.m ...]   (default: every model in model/murphi)
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/murphi}
limit=${MODEL_TIME_LIMIT:-300}
threads=4

if ! command -v rumur > /dev/null; then
  echo "rumur not found (Debian package rumur)" >&2
  exit 2
fi
if ! command -v cc > /dev/null; then
  echo "no C compiler" >&2
  exit 2
fi

if [ $# -eq 0 ]; then
  set -- "$here"/*.m
fi
mkdir -p "$build"

failed=0
for model in "$@"; do
  name=$(basename "$model" .m)
  log=$build/$name.log

  if ! rumur --threads $threads --pack-state off --max-errors 1 \
      --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1; then
    echo "$name: FAIL (rumur, see $build/$name.rumur.log)"
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" > "$build/$name.cc.log" 2>&1; then
    echo "$name: FAIL (cc, see $build/$name.cc.log)"
    failed=1
    continue
  fi

  # the verifier has no time limit of its own, so a run that does not finish is stopped here
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states,' "$log" | tail -1 | tr -d ,)

  if [ $status -eq 124 ]; then
    echo "$name: FAIL (not finished in ${limit} s, see $log)"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
    reason=$(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//')
    [ -n "$reason" ] || reason=$(grep -E 'not hit|failed' "$log" | head -1 | sed 's/^[[:space:]]*//')
    echo "$name: FAIL (${reason:-exit $status}, ${seconds} s, see $log)"
    failed=1
  else
    echo "$name: pass (${states:-? states}, ${seconds} s)"
  fi
done

exit $failed
