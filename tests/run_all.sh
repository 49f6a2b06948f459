#!/usr/bin/env bash
# =============================================================================
# run_all.sh : every check that continuous integration runs
# =============================================================================

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# One step: a name and a command; the log stays in build/ci
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAILED in $((SECONDS - started)) s; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    | /'
  fi
}

# Sign-off verdicts other than PASS, OPEN or PARTIAL fail the step
signoff_step() {
  local log=$1
  shift
  signoff run "$@" | tee "$log.out"
  tail -n 1 "$log.out" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Unit benches
step grade_check      python3 tests/check_grade.py
step model_check      tests/run_model_check.sh
step column_check     tests/run_column_check.sh
step unit_checks      tests/run_unit_checks.sh
step top_checks       tests/run_top_checks.sh

# Function at both levels, with mutants, and the tile's planted faults
step signoff_partition_function signoff_step build/ci/partition_function signoff/mxu_partition.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff/mxu_partition.function
step signoff_tile_function      signoff_step build/ci/tile_function signoff/kampar_mxu.toml --only lock,design,bench,coverage,mutants,faults --out build/ci/signoff/kampar_mxu.function

# Partition through global placement, floorplan check and equivalence
step partition_flow   make ci-flow

# Early sign-off: the placed partition, and the tile's synthesized netlist on
# the views of the routed partition at every corner
step partition_early  signoff_step build/ci/partition_early signoff/mxu_partition.toml --early build/mxu_partition/3_1_gpl.def --out build/ci/signoff/mxu_partition.early
step tile_synthesis   make kampar_mxu-synth mxu_partition-views
step tile_early       signoff_step build/ci/tile_early signoff/kampar_mxu.toml --early build/kampar_mxu/1_synth.v --out build/ci/signoff/kampar_mxu.early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
