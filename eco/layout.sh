#!/usr/bin/env bash
# usage: eco/layout.sh [BASE.odb]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
base=$(realpath -m "${1:-$root/build/flow/base/5_3_repaired.odb}")
out=$root/build/flow/eco
threads=${FLOW_THREADS:-4}
[[ -f $base ]] || { echo "no base database $base" >&2; exit 1; }
[[ -f $(dirname "$base")/settings.sh ]] || { echo "no flow settings beside $base" >&2; exit 1; }
mkdir -p "$out"
cp "$(dirname "$base")/settings.sh" "$out/settings.sh"
source "$out/settings.sh"
export FLOW_RUN_DIR=$out FLOW_THREADS=$threads ECO_BASE_DB=$base
export ECO_DETAILED_ROUTE=${ECO_DETAILED_ROUTE:-1}

# cells added or moved against the base, at most 150 by the specification
count_changes() {
  COUNT_BASE=$base COUNT_ECO=$1 openroad -exit -no_init -threads 1 -log "$out/count_changes.log" \
    "$root/eco/count_changes.tcl" >/dev/null 2>&1 || true
  grep -E '^(cells|PASS|FAIL)' "$out/count_changes.log" || true
  grep -q '^PASS' "$out/count_changes.log"
}

# patch, placement, scan, clock and route of the changed nets
rm -f "$out/5_1_eco_grt.odb" "$out/5_2_route.odb" "$out"/6_final*
openroad -exit -no_init -threads "$threads" -log "$out/eco_layout.log" "$root/eco/layout.tcl"

if [[ $ECO_DETAILED_ROUTE != 1 ]]; then
  count_changes "$out/5_1_eco_grt.odb"
  echo "ECO layout stopped after the incremental global route, as asked: no final database"
  exit 0
fi
[[ -s $out/5_2_route.odb ]]

# fill, extraction, netlist and GDS, as in the base's final stage
FINAL_DB=5_2_route.odb openroad -exit -no_init -threads "$threads" -log "$out/final.log" "$root/flow/final.tcl"
# The fakeregfile has no layout, so its cell stays empty in the GDS.
make -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$out" RESULTS_DIR="$out" LOG_DIR="$out/logs" REPORTS_DIR="$out/reports" \
  OBJECTS_DIR="$out/objects" NUM_CORES="$threads" \
  "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  do-gds GDS_ALLOW_EMPTY='fake.*' 2>&1 | tee "$out/gds.log"
[[ -s $out/6_final.gds ]]

count_changes "$out/6_final.odb"
