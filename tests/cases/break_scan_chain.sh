#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 2 ] || [ -z "${PDK_ROOT:-}" ]; then
  echo "SCAN CASES FAIL: usage: tests/cases/break_scan_chain.sh NETLIST OUT_DIR, with PDK_ROOT set"
  exit 1
fi
netlist=$1
out=$2
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
mkdir -p "$out"

# Every broken copy must give SCAN FAIL for its own reason.
missed=()
while read -r defect reason; do
  if ! python3 tests/cases/break_scan_chain.py "$netlist" "$cells" "$defect" "$out/$defect.v"; then
    missed+=("$defect not built")
    continue
  fi
  tests/scan/run.sh "$out/$defect.v" "$out/$defect" > "$out/$defect.log" 2>&1
  status=$?
  verdict=$(tail -1 "$out/$defect.log")
  echo "$defect: exit $status, $verdict"
  if [ $status -eq 0 ] || ! grep -q "^SCAN FAIL: .*$reason" <<< "$verdict"; then
    missed+=("$defect")
  fi
done << 'CASES'
scan_data drives 0 scan paths
scan_enable wrong bits at scan_out
sync_end synchronizer first stage
CASES

if [ ${#missed[@]} -ne 0 ]; then
  echo "SCAN CASES FAIL: not rejected as expected: ${missed[*]}"
  exit 1
fi
echo "SCAN CASES PASS: every broken netlist rejected"
