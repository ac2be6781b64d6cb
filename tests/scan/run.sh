#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

trace_reason() {
  grep -m1 '^TRACE FAIL' "$out/trace.log" | sed 's/^TRACE FAIL: //' | grep . || echo "tracer gave no reason"
}

[ $# -eq 2 ] || fail "usage: tests/scan/run.sh NETLIST OUT_DIR"
netlist=$1
out=$2
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "netlist $netlist not found"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
[ -f "$cells" ] || fail "cell models $cells not found"
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/chain_length.hex "$out"/chain_inverted.hex "$out"/macros.txt "$out"/*.log "$out"/*.vvp

# TRACE
timeout 300 python3 tests/scan/trace_chains.py "$netlist" "$cells" "$out" > "$out/trace.log" 2>&1
trace_status=$?
cat "$out/trace.log"
case $trace_status in
  0) grep -q "^TRACE PASS" "$out/trace.log" || fail "tracer gave no verdict" ;;
  3) ;;
  2) fail "$(trace_reason)" ;;
  124) fail "tracer timed out" ;;
  *) fail "tracer stopped with status $trace_status" ;;
esac

# CELL MODELS
python3 tests/xprop/prepare_cells.py "$cells" "$out/cells_plain.v" || fail "cell models not prepared"
python3 tests/scan/delay_flops.py "$out/cells_plain.v" "$out/cells.v" || fail "cell models not prepared"
macros=()
while read -r master; do
  [ -f "$kit/sg13g2_sram/verilog/$master.v" ] || fail "no model for $master"
  macros+=("$kit/sg13g2_sram/verilog/$master.v")
done < "$out/macros.txt"

# SHIFT
timeout 300 iverilog -g2012 -o "$out/scan.vvp" -s scan_tb tests/scan/scan_tb.sv "$netlist" "$out/cells.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "${macros[@]}" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "netlist did not compile"; }
timeout 600 vvp -n "$out/scan.vvp" +chains="$out" > "$out/shift.log" 2>&1
shift_status=$?
grep -E "^(scan_|SHIFT )" "$out/shift.log"
[ $shift_status -eq 0 ] || fail "simulation stopped with status $shift_status"
grep -q "^SHIFT PASS" "$out/shift.log" \
  || fail "$(grep -m1 '^SHIFT FAIL' "$out/shift.log" | sed 's/^SHIFT FAIL: //' | grep . || echo 'simulation gave no verdict')"

# VERDICT
[ $trace_status -eq 0 ] || fail "$(trace_reason)"
lengths=$(grep -o '^chain [^ ]* *-> [^ ]* *[0-9]*' "$out/trace.log" | awk '{print $NF}' | tr '\n' ' ')
echo "SCAN PASS: $(grep -c '^chain ' "$out/trace.log") chains traced and shifted, lengths ${lengths% }, no synchronizer first stage at a scan output"
