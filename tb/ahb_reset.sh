#!/usr/bin/env bash
# usage: tb/ahb_reset.sh
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
start=$SECONDS

fail() {
  echo "AHB RESET FAIL: $*"
  echo "time: $((SECONDS - start)) s"
  exit 1
}

for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in rtl/bap_ahb.sv tb/tb_bap_ahb.sv; do
  [[ -f $root/$file ]] || fail "missing $file"
done

work=$root/build/chk/ahb_reset
rm -rf "$work"
mkdir -p "$work"

# the testbench brings its own bap_sync, which delays each synchronizer's input
iverilog -g2012 -o "$work/sim.vvp" -s tb_bap_ahb "$root/tb/tb_bap_ahb.sv" "$root/rtl/bap_ahb.sv" \
  > "$work/build.log" 2>&1 || fail "Icarus build failed, see $work/build.log"

timeout 600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E '^(FAIL|ERROR)' "$work/sim.log" | head -20
result=$(grep -E '^AHB RESET (PASS|FAIL)' "$work/sim.log" | tail -n 1)
[[ $status == 0 && $result == "AHB RESET PASS"* ]] || fail "${result:-no result, exit $status}, see $work/sim.log"
echo "$result"
echo "time: $((SECONDS - start)) s"
