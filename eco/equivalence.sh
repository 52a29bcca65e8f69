#!/usr/bin/env bash
# usage: eco/equivalence.sh ECO.odb|ECO.v
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/flow/eco/equivalence
start=$SECONDS

fail() {
  echo "EQUIVALENCE FAIL: $*"
  echo "time: $((SECONDS - start)) s"
  exit 1
}

input=${1:-}
[[ -n $input ]] || fail "no database or netlist given"
[[ -f $input ]] || fail "$input not found"
input=$(realpath "$input")
rtl_patch=${ECO_RTL_PATCH:-$root/eco/rtl.patch}
[[ -f $rtl_patch ]] || fail "no RTL patch $rtl_patch"
for tool in openroad yosys-abc python3 patch make sha256sum; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
settings=$root/build/flow/eco/settings.sh
[[ -f $settings ]] || settings=$root/build/flow/base/settings.sh
[[ -f $settings ]] || fail "no flow settings in build/flow/eco or build/flow/base"
source "$settings"
mkdir -p "$work"

# patched RTL, synthesized as the base is
rm -rf "$work/src"
mkdir -p "$work/src/flow"
cp -r "$root/rtl" "$root/design.json" "$root/constraints" "$work/src/"
cp "$root/flow/config.mk" "$work/src/flow/"
patch -d "$work/src" -p1 --fuzz=0 --no-backup-if-mismatch < "$rtl_patch" >"$work/patch.log" 2>&1 \
  || fail "$rtl_patch does not apply, see $work/patch.log"
sources=$(cd "$work/src" && cat design.json flow/config.mk constraints/*.sdc rtl/*.sv | sha256sum | cut -d' ' -f1)
synth=$work/synth
if [[ ! -s $synth/1_2_yosys.v || $(cat "$synth/sources.sha256" 2>/dev/null) != "$sources" ]]; then
  rm -rf "$synth"
  mkdir -p "$synth"
  TMPDIR=${TMPDIR:-/tmp} make -C "$FLOW_HOME" DESIGN_CONFIG="$work/src/flow/config.mk" \
    WORK_HOME="$synth" RESULTS_DIR="$synth" LOG_DIR="$synth/logs" REPORTS_DIR="$synth/reports" \
    OBJECTS_DIR="$synth/objects" NUM_CORES="${FLOW_THREADS:-4}" \
    "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" synth >"$work/synth.log" 2>&1 \
    || fail "synthesis of the patched RTL failed, see $work/synth.log"
  [[ -s $synth/1_2_yosys.v ]] || fail "synthesis wrote no netlist"
  echo "$sources" > "$synth/sources.sha256"
fi

# netlist of the database
if [[ $input == *.odb ]]; then
  netlist=$work/layout.v
  rm -f "$netlist"
  cat > "$work/write_netlist.tcl" <<EOF
read_db $input
write_verilog $netlist
EOF
  openroad -exit -no_init -threads 1 -log "$work/write_netlist.log" "$work/write_netlist.tcl" >/dev/null 2>&1
  [[ -s $netlist ]] || fail "no netlist written from $input"
else
  netlist=$input
fi

# both as BLIF, registers cut and paired by name
libraries=()
for lib in $LIB_FILES; do
  [[ $lib == *fakeram* || $lib == *fakeregfile* ]] || libraries+=("$lib")
done
# The layout goes first, since the synthesis takes the tree stage's clock gate copies from it.
python3 "$root/eco/netlist_blif.py" "$netlist" "$work/layout.blif" "${libraries[@]}" \
  || fail "the layout netlist could not be converted"
python3 "$root/eco/netlist_blif.py" --copies "$work/layout.blif.copies" "$synth/1_2_yosys.v" "$work/synthesis.blif" "${libraries[@]}" \
  || fail "the synthesized netlist could not be converted"
for side in synthesis layout; do
  sed -n 's/^\.inputs //p' "$work/$side.blif" | tr ' ' '\n' | sort > "$work/$side.inputs"
  sed -n 's/^\.outputs //p' "$work/$side.blif" | tr ' ' '\n' | sort > "$work/$side.outputs"
done
python3 "$root/eco/pair_registers.py" "$work" || fail "registers could not be paired"
sort -o "$work/synthesis.inputs" "$work/synthesis.inputs"
sort -o "$work/synthesis.outputs" "$work/synthesis.outputs"
for kind in inputs outputs; do
  if ! cmp -s "$work/synthesis.$kind" "$work/layout.$kind"; then
    diff "$work/synthesis.$kind" "$work/layout.$kind" | head -20
    fail "the two netlists differ in their $kind (registers, clock gates, macro pins or ports)"
  fi
done

# Combinational check at the cut points, in functional mode.
timeout 7200 yosys-abc -c "cec -T 3600 $work/synthesis.blif $work/layout.blif" >"$work/cec.log" 2>&1
grep -q '^Networks are equivalent' "$work/cec.log" || {
  grep -m1 -E 'NOT EQUIVALENT|failed|UNDECIDED|Error' "$work/cec.log" | cut -c1-300
  grep -m3 '^Output ' "$work/cec.log" | cut -c1-300
  fail "ABC's cec did not prove the netlists equal, see $work/cec.log"
}
grep -m1 '^Networks are equivalent' "$work/cec.log"
echo "$(wc -l < "$work/layout.outputs") outputs compared: ports, register next states, clock gate enables and macro inputs"
echo "$(wc -l < "$work/layout.blif.copies") clock gate copies of the tree stage, each proved against its original's enable"
echo "EQUIVALENCE PASS"
echo "time: $((SECONDS - start)) s"
