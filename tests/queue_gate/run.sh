#!/usr/bin/env bash
# Usage: tests/queue_gate/run.sh OUT_DIR [TASK...]
set -euo pipefail
out=$1
shift
tasks=${*:-head prove every_port enable_high}
here=$PWD/tests/queue_gate
mkdir -p "$out/src"

# MUTATED COPY OF THE QUEUE
depth=$(grep -oE 'UNION_QUEUE_DEPTH = [0-9]+' rtl/hosta_sst.sv | grep -oE '[0-9]+$')
cp rtl/sst_union_queue.sv rtl/ihp/sst_clock_gate.sv "$out/src/"
perl -pe 's/^module sst_union_queue\b/module sst_union_queue_mutant/; s/^(\s*)sst_clock_gate u_gate \(/$1sst_clock_gate_mutant #(.ENTRY(entry)) u_gate (/' \
  rtl/sst_union_queue.sv > "$out/src/sst_union_queue_mutant.sv"
if [ "$(grep -c 'sst_clock_gate_mutant #(.ENTRY(entry)) u_gate (' "$out/src/sst_union_queue_mutant.sv")" != 1 ]; then
  echo "QUEUE GATE FAIL: the entry clock gate of rtl/sst_union_queue.sv was not found"
  exit 1
fi

# CELL MODEL AGAINST THE KIT'S
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
python3 tests/xprop/prepare_cells.py "$kit/sg13g2_stdcell.v" "$out/cells.v"
sed -n '/^module sg13g2_slgcp_1/,/^endmodule/p' $here/gate_cells.sv | sed 's/sg13g2_slgcp_1/gate_function/' > "$out/gate_function.sv"
iverilog -g2012 -o "$out/cell.vvp" -s gate_cell_tb $here/gate_cell_tb.sv "$out/gate_function.sv" "$out/cells.v" "$kit/sg13g2_udp.v"
vvp -n "$out/cell.vvp" > "$out/cell.log"
grep "^CELL" "$out/cell.log"
grep -q "^CELL PASS" "$out/cell.log"

# CHECKS
# head and prove must hold. Each other task is a change that the ports
# show, and must fail.
src=$(cd "$out/src" && pwd)
status=0
for task in $tasks; do
  entry=6
  check=queue_gate_miter
  defines=""
  abc_run="fold; strash; &get; &scorr; &put; bmc3 -F 120 -T 1200"
  expect="asserted in frame"
  case $task in
    head)
      check=queue_head_check
      abc_run="fold; strash; &get; &scorr; &put; bmc3 -F 60 -T 1200"
      expect="No output asserted" ;;
    prove)
      defines="-D LEMMAS"
      abc_run="scorr -c; fold; strash; dprove"
      expect="Networks are equivalent" ;;
    every_port)
      entry=0
      defines="-D EVERY_PORT" ;;
    enable_high)
      entry=0
      defines="-D ENABLE_STUCK_HIGH" ;;
    *)
      echo "unknown task $task"
      exit 1 ;;
  esac

  work=$out/$task
  mkdir -p "$work"
  cat > "$work/slang.f" <<FILES
-G DEPTH=$depth
-D MUTATED_ENTRY=$entry
$defines
--top $check
$src/sst_union_queue.sv
$src/sst_union_queue_mutant.sv
$src/sst_clock_gate.sv
$here/gate_cells.sv
$here/$check.sv
FILES

  (cd "$work" && yosys -q -l model.log \
    -p "plugin -i slang; read_slang -f slang.f; read_verilog -formal -sv -D CHECK=$check $here/half_period.sv; script $here/model.ys" \
    > /dev/null 2>&1) || { echo "$task: model build failed, see $work/model.log"; status=1; continue; }
  (cd "$work" && timeout 3000 yosys-abc -c "read_aiger model.aig; print_stats; $abc_run" > abc.log 2>&1) || true

  result=$(grep -E "Networks are|asserted in frame|No output asserted|UNDECIDED|timeout|Reached" "$work/abc.log" | tail -1 || true)
  if grep -q "$expect" "$work/abc.log"; then
    echo "$task: as expected: $result"
  else
    echo "$task: NOT as expected: ${result:-no result}"
    status=1
  fi
done

if [ $status = 0 ]; then
  echo "QUEUE GATE PASS"
else
  echo "QUEUE GATE FAIL"
fi
exit $status
