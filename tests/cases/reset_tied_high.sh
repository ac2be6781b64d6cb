#!/usr/bin/env bash
# Usage: tests/cases/reset_tied_high.sh NETLIST OUT_DIR
# A copy of the netlist whose flops lose their reset must fail the four-state run.
set -uo pipefail
netlist=$1
out=$2
mkdir -p "$out"
sed -E 's/\.RESET_B\([^)]*\)/.RESET_B(1'"'"'b1)/' "$netlist" > "$out/reset_tied_high.v"
grep -q "RESET_B(1'b1)" "$out/reset_tied_high.v" || { echo "no RESET_B pin found in $netlist"; exit 1; }
if tests/xprop/run.sh "$out/reset_tied_high.v" "$out/run" > "$out/xprop.log" 2>&1; then
  echo "XPROP CASE FAIL: a netlist without flop resets passed"
  exit 1
fi
grep -m1 "XPROP FAIL" "$out/xprop.log"
echo "XPROP CASE PASS: the netlist without flop resets was rejected"
