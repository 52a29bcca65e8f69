#!/usr/bin/env bash
# usage: tests/cases/checks/unreset_flop.sh OUT_FOLDER
# Writes a copy of the sources in which the AHB slave's ready flop keeps no
# reset value, so ahb_hreadyout stays unknown from power-up. checks/reset_x.sh
# must fail on it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$1
rm -rf "$out"
mkdir -p "$out/tb"
cp -r "$root/design.json" "$root/rtl" "$out/"
cp -r "$root/tb/models" "$out/tb/"

sed -i '/if (hrst) begin/,/end else begin/{/bus_ready <= 1.b1;/d}' "$out/rtl/bap_ahb.sv"
diff "$root/rtl/bap_ahb.sv" "$out/rtl/bap_ahb.sv" || true
