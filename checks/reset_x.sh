#!/usr/bin/env bash
# usage: checks/reset_x.sh [SOURCE_ROOT]
# SOURCE_ROOT holds design.json and the files that it lists, the checkout by default.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
checks=$root/checks
start=$SECONDS

fail() {
  echo "RESET X FAIL: $*"
  echo "time: $((SECONDS - start)) s"
  exit 1
}

source_root=$(realpath "${1:-$root}")
[[ -f $source_root/design.json ]] || fail "no design.json in $source_root"
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

files=$(cd "$source_root" && python3 -c '
import json, os
for name in json.load(open("design.json"))["files"]:
    if not os.path.isfile(name):
        raise SystemExit("missing " + name)
    print(os.path.abspath(name))
') || fail "design.json lists a missing file"
models=("$source_root"/tb/models/*.sv)
[[ -f ${models[0]} ]] || fail "no macro models in $source_root/tb/models"

work=$root/build/chk/reset_x/${source_root//\//_}
rm -rf "$work"
mkdir -p "$work"

iverilog -g2012 -o "$work/sim.vvp" -s reset_x_tb -I"$checks" $files "${models[@]}" \
  "$checks/cell_models.sv" "$checks/reset_x_tb.sv" > "$work/build.log" 2>&1 \
  || fail "Icarus build failed, see $work/build.log"

# power-up in both orders, with the egress sinks ready and then stalled
failed=0
for run in "core 1" "fabric 0"; do
  read -r order tready <<< "$run"
  log=$work/$order.log
  vvp -n "$work/sim.vvp" +order="$order" +tready="$tready" > "$log" 2>&1
  status=$?
  grep -E '^(FAIL|RESET|unknown|ERROR)' "$log"
  if [[ $status != 0 ]] || grep -q '^ERROR' "$log" || [[ $(grep -v 'finish called' "$log" | tail -n 1) != "RESET X PASS"* ]]; then
    failed=1
  fi
done

(( failed == 0 )) || fail "a control output is unknown after a reset, or the run did not finish"
echo "RESET X PASS"
echo "time: $((SECONDS - start)) s"
