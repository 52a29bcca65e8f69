#!/usr/bin/env bash
# usage: checks/scan_shift.sh DATABASE.odb|NETLIST.v
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
checks=$root/checks
start=$SECONDS

fail() {
  echo "SCAN SHIFT FAIL: $*"
  echo "time: $((SECONDS - start)) s"
  exit 1
}

input=${1:-}
[[ -n $input ]] || fail "no database or netlist given"
[[ -f $input ]] || fail "$input not found"
input=$(realpath "$input")
for tool in openroad verilator make awk sha256sum; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# the flow writes its settings beside each database
if [[ -f $(dirname "$input")/settings.sh ]]; then
  source "$(dirname "$input")/settings.sh"
fi
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
kit=$PLATFORM_DIR/verilog/stdcell
[[ -d $kit ]] || fail "no ASAP7 cell models under $PLATFORM_DIR"

name=$(basename "$input")
work=$root/build/chk/scan_shift/${name%.*}
mkdir -p "$work"
rm -f "$work"/{chains.log,chains.txt,netlist.v,masters.txt,cells.sv,shift.log}

# chains by structure
structure=0
CHECK_INPUT=$input CHECK_OUT=$work openroad -exit -no_init -threads 4 -log "$work/chains.log" \
  "$checks/scan_chains.tcl" >/dev/null 2>&1 || structure=1
grep -E '^(chain|every|FAIL|structure)' "$work/chains.log"
grep -q '^structure: ' "$work/chains.log" || fail "structural trace did not finish, see $work/chains.log"
[[ $(wc -l < "$work/chains.txt") == 16 ]] || fail "structural trace gave no table of 16 chains"

if [[ $input == *.odb ]]; then
  netlist=$work/netlist.v
else
  netlist=$input
fi
[[ -s $netlist ]] || fail "no netlist"

# Cell models: the project's own for cells built on UDP tables, the kit's
# for the rest. The kit has RVT models only, so each is renamed to the flavor
# that the netlist uses, since the function is the same.
grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL) ' "$netlist" | sort -u > "$work/masters.txt"
awk -v list="$work/masters.txt" '
  BEGIN {
    while ((getline line < list) > 0) {
      gsub(/ /, "", line)
      base = line
      sub(/_ASAP7_75t_(R|L|SL)$/, "_ASAP7_75t_R", base)
      wanted[line] = base
    }
  }
  /^module / {
    name = $2
    sub(/[(;].*/, "", name)
    if (!(name in text)) { keep = name; text[name] = "" } else { keep = "" }
  }
  keep != "" { text[keep] = text[keep] $0 "\n" }
  /^endmodule/ { keep = "" }
  END {
    for (cell in wanted) {
      base = wanted[cell]
      if (!(base in text)) { print "no model for " cell > "/dev/stderr"; missing = 1; continue }
      body = text[base]
      sub(base, cell, body)
      printf "%s", body
    }
    exit missing
  }' "$checks/cell_models.sv" "$kit"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_TT_*.v "$kit/empty.v" \
  > "$work/cells.sv" || fail "cell models missing"
echo "models for $(wc -l < "$work/masters.txt") cells"

# simulator, rebuilt only when a source changed, since a build takes minutes
sources=$(cat "$work/cells.sv" "$root"/tb/models/*.sv "$netlist" "$checks"/ports.svh "$checks/scan_shift_tb.sv" | sha256sum)
if [[ -x $work/obj_dir/Vscan_shift_tb && $(cat "$work/obj_dir/sources.sha256" 2>/dev/null) == "$sources" ]]; then
  echo "simulator up to date"
else
  rm -rf "$work/obj_dir"
  (
    cd "$work"
    verilator --binary --timing --timescale 1ns/1ps -O2 -j 4 --top-module scan_shift_tb \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --x-assign unique --x-initial unique \
      -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
      -I"$checks" "$work/cells.sv" "$root"/tb/models/*.sv "$netlist" "$checks/scan_shift_tb.sv" \
      > verilator.log 2>&1
  ) || fail "Verilator build failed, see $work/verilator.log"
  echo "$sources" > "$work/obj_dir/sources.sha256"
  echo "simulator built at $((SECONDS - start)) s"
fi

plusargs=()
while read -r index length inverted; do
  plusargs+=("+length$index=$length" "+inverted$index=$inverted")
done < "$work/chains.txt"
"$work/obj_dir/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" > "$work/shift.log" 2>&1
simulation=$?
grep -E '^(FAIL|SCAN|both|core_clk|hclk)' "$work/shift.log"

missed=()
[[ $structure == 0 ]] || missed+=("chain structure")
[[ $simulation == 0 && $(grep -v '^- ' "$work/shift.log" | tail -n 1) == "SCAN SHIFT PASS" ]] || missed+=("shift simulation")
(( ${#missed[@]} == 0 )) || fail "$(IFS=,; echo "${missed[*]}" | sed 's/,/ and /'), see $work"
echo "SCAN SHIFT PASS"
echo "time: $((SECONDS - start)) s"
