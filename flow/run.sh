#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
run=${RUN:-base}
out=$root/build/flow/$run
mkdir -p "$out"

export NUM_CORES=8
export FLOW_RUN_DIR=$out

orfs=(make -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk"
  WORK_HOME="$out" RESULTS_DIR="$out" LOG_DIR="$out/logs"
  REPORTS_DIR="$out/reports" OBJECTS_DIR="$out/objects" NUM_CORES=$NUM_CORES
  "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*")

stages=(floorplan macros pins pdn taps scan_swap global_place scan_stitch detail_place)

flow_settings() {
  "${orfs[@]}" -s print-LIB_FILES print-DONT_USE_CELLS print-PLATFORM_DIR print-TAP_CELL_NAME \
    | sed -n 's/^\([A-Z_]*\): \(.*\)$/export \1="\2"/p' > "$out/settings.sh"
}

run_stage() {
  local stage=$1
  if [[ $stage == synth ]]; then
    "${orfs[@]}" synth 2>&1 | tee "$out/synth.log"
    flow_settings
    return
  fi
  [[ -f $out/settings.sh ]] || flow_settings
  source "$out/settings.sh"
  openroad -exit -no_init -threads $NUM_CORES -log "$out/$stage.log" "$root/flow/$stage.tcl"
}

case ${1:?usage: flow/run.sh synth|STAGE|place|check [DB]|picture DB PNG [CONGESTION]} in
  place)
    for stage in "${stages[@]}"; do run_stage "$stage"; done ;;
  check)
    export CHECK_DB=${2:-3_3_placed.odb}
    run_stage check_floorplan ;;
  picture)
    export PICTURE_DB=$2 PICTURE_BOXES=$out/picture.txt
    run_stage picture
    klayout -zz -r "$root/flow/picture.py" -rd boxes="$PICTURE_BOXES" \
      -rd congestion="${4:-}" -rd png="$(realpath -m "$3")" ;;
  *)
    run_stage "$1" ;;
esac
