#!/usr/bin/env bash
# Runs the landing checks in order and ends with one summary line.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED"
  fi
}

signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  grep -vE '^\s*pass ' "$log" | tail -40
  [ $status -eq 0 ] && ! grep -qE '^SIGNOFF (FAIL|ERROR)' "$log"
}

mkdir -p build/ci

# FUNCTION
step cases bash model/check_cases.sh
step bench signoff_step build/ci/bench.log signoff/hosta_sst.toml --only lock,design,bench,coverage,mutants --out build/ci/bench

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow
step early signoff_step build/ci/early.log signoff/hosta_sst.toml --early build/hosta_sst/4_1_global.odb

if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
