#!/usr/bin/env bash
# Runs the sign-off command on both configurations and the project's own
# scripts on the final layout, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."

run=build/hosta_sst
out=build/signoff
passed=0
failed=0
failures=()
mkdir -p $out

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED"
  fi
  grep -E '^(SIGNOFF|SCAN|XPROP|CLOCKS|CHECK|FAIL|ERROR|OPEN)' $out/$name.log | tail -40
}

openroad_check() {
  local script=$1
  shift
  env "$@" KIT_DIR=build/ihp RUN_DIR=$run openroad -no_init -exit "$script"
}

# SIGN-OFF COMMAND
step signoff_ihp signoff run signoff/hosta_sst.toml -j 12 --record --out $out/hosta_sst
# The sky130 build is a synthesized reference, so only its bench, on the RTL
# and on the synthesized netlist, is run.
step signoff_sky130 signoff run signoff/hosta_sst_sky130.toml --only lock,design,bench,gatesim --out $out/hosta_sst_sky130

# OWN SCRIPTS ON THE FINAL LAYOUT
step scan tests/scan/run.sh $run/final/hosta_sst.v $out/scan
step scan_bad tests/cases/break_scan_chain.sh $run/final/hosta_sst.v $out/scan_bad
step xprop tests/xprop/run.sh $run/final/hosta_sst.v $out/xprop
step clocks openroad_check scripts/check_clocks.tcl CHECK_DB=$run/final/hosta_sst.odb CHECK_SPEF=$run/final/hosta_sst_slow.spef \
  CLOCK_REPORT=$out/clocks.rpt
step floorplan openroad_check scripts/check_floorplan.tcl CHECK_DB=$run/final/hosta_sst.odb CHECK_STAGE=final

# TIMING VIEWS AGAINST THE BLOCK
step models bash scripts/compare_timing_model.sh $run build/ihp $run/final/compare

# BAD INPUTS
# Each own check must reject a broken copy of the final layout.
expect_fail() {
  local name=$1
  shift
  if "$@" > $out/$name.log 2>&1; then
    echo "$name: the check passed a bad input"
    return 1
  fi
  grep -E '^(CLOCKS|CHECK) FAIL' $out/$name.log | head -3
}
openroad_check tests/cases/late_macro_clock.tcl CHECK_DB=$run/final/hosta_sst.odb BAD_DB=$out/late_macro_clock.odb \
  > $out/late_macro_clock_db.log 2>&1
step clocks_bad expect_fail clocks_bad_run openroad_check scripts/check_clocks.tcl CHECK_DB=$out/late_macro_clock.odb \
  CLOCK_REPORT=$out/clocks_bad.rpt
openroad_check tests/cases/narrow_die.tcl CHECK_DB=$run/final/hosta_sst.odb BAD_DB=$out/narrow_die.odb \
  > $out/narrow_die_db.log 2>&1
step xprop_bad tests/cases/reset_tied_high.sh $run/final/hosta_sst.v $out/xprop_bad
step floorplan_bad expect_fail floorplan_bad_run openroad_check scripts/check_floorplan.tcl CHECK_DB=$out/narrow_die.odb \
  CHECK_STAGE=final

if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
