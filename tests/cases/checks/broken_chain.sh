#!/usr/bin/env bash
# usage: tests/cases/checks/broken_chain.sh NETLIST.v OUT_FOLDER
# Writes two broken copies of a netlist that checks/scan_shift.sh must fail:
# chain_open.v, where the scan input of the 1000th scan flop is tied low, and
# gate_test_low.v, where the test enable of the first clock gate is tied low,
# so that its registers shift only while their functional enable happens to
# be high. The second keeps the chains' structure whole.
set -euo pipefail

netlist=$1
out=$2
mkdir -p "$out"

awk '/\.SI\(/ && ++count == 1000 { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") } { print }' \
  "$netlist" > "$out/chain_open.v"
awk '/^ ICG/ { gate = 1 } gate && /\.SE\(/ && !done { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1 } { print }' \
  "$netlist" > "$out/gate_test_low.v"

diff "$netlist" "$out/chain_open.v" || true
diff "$netlist" "$out/gate_test_low.v" || true
