#!/usr/bin/env bash
# Cells of one bank arbiter in each revision, mapped alone to the kit's RVT cells at SS.
set -euo pipefail

cd "$(dirname "$0")/.."
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
work=build/eco/size
mkdir -p "$work"

for group in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  zcat "$libs/asap7sc7p5t_$group.lib.gz" > "$work/$group.lib"
done
cp "$libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$work/SEQ_RVT_SS_nldm_220123.lib"
liberty=""
for lib in "$work"/*.lib; do
  liberty="$liberty -liberty $lib"
done

for tree in base src; do
  cat > "$work/$tree.ys" <<SCRIPT
read_slang build/eco/$tree/rtl/bap_pkg.sv build/eco/$tree/rtl/bap_bank_arb.sv --top bap_bank_arb
chformal -remove
synth -top bap_bank_arb -flatten
dfflibmap$liberty -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
abc$liberty -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -D 943
opt_clean
tee -o $work/$tree.stat stat$liberty
SCRIPT
  TMPDIR=${TMPDIR:-/tmp} yosys -q -s "$work/$tree.ys" >"$work/$tree.log" 2>&1
  cells=$(awk '/cells$/ {print $1; exit}' "$work/$tree.stat")
  echo "$tree: $cells cells"
done
