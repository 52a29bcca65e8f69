#!/usr/bin/env bash
# usage: checks/layout_targets.sh DATABASE.odb [--slvt-limit PERCENT]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
start=$SECONDS

fail() {
  echo "LAYOUT TARGETS FAIL: $*"
  echo "time: $((SECONDS - start)) s"
  exit 1
}

database=${1:-}
[[ -n $database ]] || fail "no database given"
[[ -f $database ]] || fail "$database not found"
slvt_limit=25
if [[ ${2:-} == --slvt-limit ]]; then
  slvt_limit=${3:?--slvt-limit needs a percentage}
fi
# a limit may be tightened for a test, never relaxed
python3 -c "import sys; sys.exit(not 0 <= float('$slvt_limit') <= 25)" 2>/dev/null \
  || fail "SLVT limit '$slvt_limit' is not a percentage of at most 25"
command -v openroad >/dev/null || fail "openroad not found"

work=$root/build/chk/layout_targets
mkdir -p "$work"
log=$work/$(basename "${database%.*}").log
CHECK_DB=$(realpath "$database") SLVT_LIMIT=$slvt_limit \
  openroad -exit -no_init -threads 4 -log "$log" "$root/checks/layout_targets.tcl" >/dev/null 2>&1
status=$?
grep -E '^(figure|utilization|standard|SLVT|  of|core|LAYOUT)' "$log"

verdict=$(grep -E '^LAYOUT TARGETS (PASS|FAIL)' "$log" | tail -n 1)
rows=$(grep -cE '^(utilization|SLVT|standard cells placed)' "$log")
[[ $rows == 4 ]] || fail "the table was not written, see $log"
[[ $status == 0 && $verdict == "LAYOUT TARGETS PASS" ]] || fail "a target is missed"
echo "time: $((SECONDS - start)) s"
