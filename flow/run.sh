#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
run=${RUN:-base}
out=$root/build/flow/$run
mkdir -p "$out"

# the thread count is pinned, since runs repeat exactly only at a fixed count
export NUM_CORES=${FLOW_THREADS:-8}
export FLOW_RUN_DIR=$out

dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
orfs=(make -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk"
  WORK_HOME="$out" RESULTS_DIR="$out" LOG_DIR="$out/logs"
  REPORTS_DIR="$out/reports" OBJECTS_DIR="$out/objects" NUM_CORES=$NUM_CORES
  "DONT_USE_CELLS=$dont_use")

stages=(synth floorplan macros pins pdn taps scan_swap global_place scan_stitch resize repair_timing
  cts global_route repair_route detail_route route_repair repaired_route final)
declare -A database=(
  [synth]=1_synth.odb [floorplan]=2_1_floorplan.odb [macros]=2_2_macros.odb
  [pins]=2_3_pins.odb [pdn]=2_4_pdn.odb [taps]=2_5_taps.odb [scan_swap]=2_6_scan.odb
  [global_place]=3_1_global_place.odb [scan_stitch]=3_2_scan_stitch.odb
  [resize]=3_3_resized.odb [repair_timing]=3_3_placed.odb [cts]=4_cts.odb
  [global_route]=5_1_grt.odb [repair_route]=5_1_repaired.odb [detail_route]=5_2_route.odb [route_repair]=5_3_repaired_guided.odb
  [repaired_route]=5_3_repaired.odb [final]=6_final.odb)

# Setup repair bounds its own work, and the timeouts stop any stage that
# hangs, so that a landing always ends.
declare -A timeout=([cts]=90m [global_route]=90m [repair_route]=120m [detail_route]=300m [route_repair]=120m [repaired_route]=240m [final]=60m)

# A stage is redone only when the content of its inputs changes, because a
# fresh checkout gives every file a new date. Synthesis hashes the RTL and
# design.json, and every later stage the hash of the stage before, so an RTL
# change still reaches them all. Each stage adds the flow settings, the SDC
# and its own scripts.
stage_hash() {
  local stage=$1 previous=$2
  cd "$root"
  {
    sha256sum flow/config.mk constraints/func.sdc
    echo "DONT_USE_CELLS=$dont_use"
    if [[ $stage == synth ]]; then
      sha256sum design.json $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    else
      sha256sum flow/open.tcl "flow/$stage.tcl"
      # and the project's scripts that the stage sources
      local helper
      for helper in $(sed -n 's/^ *source .*\] \([a-z_]*\.tcl\)\]$/\1/p' "flow/$stage.tcl"); do
        [[ $helper == open.tcl ]] || sha256sum "flow/$helper"
      done
      if [[ -f $out/${database[$previous]}.sha256 ]]; then
        cat "$out/${database[$previous]}.sha256"
      else
        # a netlist brought in from another run counts by its content
        sha256sum < "$out/${database[$previous]}"
      fi
    fi
  } | sha256sum | cut -d' ' -f1
}

flow_settings() {
  "${orfs[@]}" -s print-LIB_FILES print-DONT_USE_CELLS print-PLATFORM_DIR print-TAP_CELL_NAME \
    | sed -n 's/^\([A-Z_]*\): \(.*\)$/export \1="\2"/p' > "$out/settings.sh"
}

run_stage() {
  local stage=$1 previous=$2 hash record
  hash=$(stage_hash "$stage" "$previous")
  record=$out/${database[$stage]}.sha256
  if [[ -f $out/${database[$stage]} && -f $record && $(< "$record") == "$hash" ]]; then
    echo "$stage: up to date"
    return
  fi
  rm -f "$record"
  echo "$stage: running"
  if [[ $stage == synth ]]; then
    "${orfs[@]}" synth 2>&1 | tee "$out/synth.log"
    flow_settings
  else
    [[ -f $out/settings.sh ]] || flow_settings
    source "$out/settings.sh"
    # Detailed routing is the one stage that spreads over many threads, so it
    # gets 12 of the machine's 15 cores, as do the repair on the routed
    # database and its route; the count is pinned like the rest.
    local threads=$NUM_CORES
    [[ $stage == detail_route || $stage == route_repair || $stage == repaired_route ]] && threads=${ROUTE_THREADS:-12}
    FLOW_THREADS=$threads timeout "${timeout[$stage]:-45m}" openroad -exit -no_init -threads $threads -log "$out/$stage.log" "$root/flow/$stage.tcl"
    if [[ $stage == final ]]; then
      # The fakeregfile has no layout, so its cell stays empty in the GDS.
      "${orfs[@]}" do-gds GDS_ALLOW_EMPTY='fake.*' 2>&1 | tee "$out/gds.log"
      [[ -s $out/6_final.gds ]]
    fi
  fi
  echo "$hash" > "$record"
}

# Synthesis runs only when asked for. Later stages start from whatever
# netlist the run folder holds.
run_through() {
  local last=$1 previous=synth
  if [[ $last == synth ]]; then
    run_stage synth none
    return
  fi
  for stage in "${stages[@]:1}"; do
    run_stage "$stage" "$previous"
    [[ $stage == "$last" ]] && return
    previous=$stage
  done
  echo "unknown stage $last" >&2
  exit 1
}

case ${1:?usage: flow/run.sh synth|STAGE|place|route|check [DB]|views|clocks [DB]|banks [DB]|feed DB TOML|picture DB PNG [CONGESTION]|unit-picture DB PNG|unit-placement DB} in
  place)
    run_through repair_timing ;;
  route)
    run_through final ;;
  check)
    export CHECK_DB=${2:-3_3_placed.odb}
    [[ -f $out/settings.sh ]] || flow_settings
    source "$out/settings.sh"
    openroad -exit -no_init -threads $NUM_CORES -log "$out/check_floorplan.log" "$root/flow/check_floorplan.tcl" ;;
  views)
    [[ -f $out/settings.sh ]] || flow_settings
    source "$out/settings.sh"
    for corner in slow fast; do
      VIEW_CORNER=$corner openroad -exit -no_init -threads $NUM_CORES -log "$out/views_$corner.log" "$root/flow/views.tcl"
    done ;;
  clocks)
    # insertion, port registers and hold buffers in the channels, a corner a session
    export REPORT_DB=${2:-6_final.odb}
    [[ -f $out/settings.sh ]] || flow_settings
    source "$out/settings.sh"
    # The kit has one set of extraction rules, so the typical corner reads
    # the slow corner's parasitics.
    for corner in slow fast typical; do
      if [[ $REPORT_DB == 6_final.odb ]]; then
        export REPORT_SPEF=$out/6_final_${corner/typical/slow}.spef
      fi
      REPORT_CORNER=$corner openroad -exit -no_init -threads $NUM_CORES -log "$out/clock_report_$corner.log" "$root/flow/clock_report.tcl"
    done ;;
  feed)
    export FEED_DB=$2 FEED_TOML=$(realpath -m "$3")
    [[ -f $out/settings.sh ]] || flow_settings
    source "$out/settings.sh"
    openroad -exit -no_init -threads $NUM_CORES -log "$out/feed_points.log" "$root/flow/feed_points.tcl" ;;
  banks)
    # nets that cross each bank pair in the bank row, and M6 guides over it
    export REPORT_DB=${2:-5_1_grt.odb}
    [[ -f $out/settings.sh ]] || flow_settings
    source "$out/settings.sh"
    openroad -exit -no_init -threads $NUM_CORES -log "$out/bank_report.log" "$root/flow/bank_report.tcl" ;;
  picture)
    export PICTURE_DB=$2 PICTURE_BOXES=$out/picture.txt
    [[ -f $out/settings.sh ]] || flow_settings
    source "$out/settings.sh"
    openroad -exit -no_init -threads $NUM_CORES -log "$out/picture.log" "$root/flow/picture.tcl"
    klayout -zz -r "$root/flow/picture.py" -rd boxes="$PICTURE_BOXES" \
      -rd congestion="${4:-}" -rd png="$(realpath -m "$3")" ;;
  unit-picture)
    export PICTURE_DB=$2 PICTURE_BOXES=$out/units.txt
    [[ -f $out/settings.sh ]] || flow_settings
    source "$out/settings.sh"
    openroad -exit -no_init -threads $NUM_CORES -log "$out/unit_picture.log" "$root/flow/unit_picture.tcl"
    klayout -zz -r "$root/flow/unit_picture.py" -rd boxes="$PICTURE_BOXES" -rd png="$(realpath -m "$3")" ;;
  unit-placement)
    export UNIT_DB=$2
    [[ -f $out/settings.sh ]] || flow_settings
    source "$out/settings.sh"
    openroad -exit -no_init -threads $NUM_CORES -log "$out/unit_placement.log" "$root/flow/unit_placement.tcl" ;;
  *)
    run_through "$1" ;;
esac
