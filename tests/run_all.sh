#!/usr/bin/env bash
# =============================================================================
# run_all.sh : every check that continuous integration runs
# =============================================================================

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result build/ci/*.lane
started_all=$SECONDS

# Each product takes a function lane, whose sign-off runs get FUNCTION_CORES,
# and a layout lane of LAYOUT_THREADS, which ends with the tile's planted
# faults on FAULT_CORES. On the machine's 15 cores that is 5 and 2, 7 a
# product, and the unit benches take a lane of their own beside them.
FUNCTION_CORES=${FUNCTION_CORES:-$((($(nproc) - 5) / 2))}
LAYOUT_THREADS=${LAYOUT_THREADS:-2}
FAULT_CORES=${FAULT_CORES:-3}

# One step: a name and a command. The log stays in build/ci, and the verdict
# and time go to NAME.result.
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "pass $((SECONDS - started))" >"build/ci/$name.result"
    echo "=== $name passed in $((SECONDS - started)) s"
  else
    echo "FAIL $((SECONDS - started))" >"build/ci/$name.result"
    echo "=== $name FAILED in $((SECONDS - started)) s; last lines of build/ci/$name.log:"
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

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

# Unit benches, shared by both products
units() {
  step grade_check  python3 tests/check_grade.py
  step model_check  tests/run_model_check.sh
  step column_check tests/run_column_check.sh
  step unit_checks  tests/run_unit_checks.sh
  step top_checks   tests/run_top_checks.sh
}

# Function sign-off of one product's partition and tile with mutants: label,
# tile, partition and the function checks
function_lane() {
  local label=$1 tile=$2 partition=$3 checks=$4
  step "${label}_partition_function" signoff_step "build/ci/${label}_partition_function" "signoff/$partition.toml" \
    -j "$FUNCTION_CORES" --only "$checks" --out "build/ci/signoff/$partition.function"
  step "${label}_tile_function" signoff_step "build/ci/${label}_tile_function" "signoff/$tile.toml" \
    -j "$FUNCTION_CORES" --only "$checks" --out "build/ci/signoff/$tile.function"
}

# One product's partition through global placement with its checks and
# equivalence proof, early sign-off of the placed partition and of the
# tile's synthesized netlist on the views of the routed partition, then the
# tile's planted faults, which the function lane would otherwise run last
layout_lane() {
  local label=$1 tile=$2 partition=$3
  export THREADS=$LAYOUT_THREADS
  step "${label}_partition_flow" make ci-flow TILE="$tile"
  step "${label}_partition_early" signoff_step "build/ci/${label}_partition_early" "signoff/$partition.toml" \
    -j "$THREADS" --early "build/$partition/3_1_gpl.def" --out "build/ci/signoff/$partition.early"
  step "${label}_tile_synthesis" make "$tile-synth" "$partition-views"
  step "${label}_tile_early" signoff_step "build/ci/${label}_tile_early" "signoff/$tile.toml" \
    -j "$THREADS" --early "build/$tile/1_synth.v" --out "build/ci/signoff/$tile.early"
  step "${label}_tile_faults" signoff_step "build/ci/${label}_tile_faults" "signoff/$tile.toml" \
    -j "$FAULT_CORES" --only faults --out "build/ci/signoff/$tile.faults"
}

# A lane runs in the background with its output in NAME.lane, and its wall
# time goes to NAME.result.
lane() {
  local name=$1
  shift
  (
    started=$SECONDS
    "$@"
    echo "lane $((SECONDS - started))" >"build/ci/$name.result"
  ) >"build/ci/$name.lane" 2>&1 &
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# The set-up is made once, before the lanes call make side by side.
step tech make tech

# Coverage binds from RTL freeze on, and both products are frozen.
lane base_function function_lane base kampar_mxu mxu_partition lock,design,bench,coverage,mutants
lane base_layout   layout_lane base kampar_mxu mxu_partition
lane units         units
lane r256_function function_lane r256 kampar_mxu_r256 mxu_partition_r256 lock,design,bench,coverage,mutants
lane r256_layout   layout_lane r256 kampar_mxu_r256 mxu_partition_r256
wait

for name in base_function base_layout r256_function r256_layout units; do
  echo
  echo "--- lane $name"
  cat "build/ci/$name.lane"
done

# -----------------------------------------------------------------------------
# Times
# -----------------------------------------------------------------------------

# Every step in the order of its lane. A step without a result did not run,
# and fails.
rows="tech"
for label in base r256; do
  rows="$rows ${label}_partition_function ${label}_tile_function lane:${label}_function"
  rows="$rows ${label}_partition_flow ${label}_partition_early ${label}_tile_synthesis ${label}_tile_early"
  rows="$rows ${label}_tile_faults lane:${label}_layout"
done
rows="$rows grade_check model_check column_check unit_checks top_checks lane:units"

echo
printf '%-28s %-6s %8s\n' step result seconds
passed=0
failed=0
failures=()
for row in $rows; do
  name=${row#lane:}
  verdict=FAIL
  seconds=-
  if [ -f "build/ci/$name.result" ]; then
    read -r verdict seconds <"build/ci/$name.result"
  fi
  if [ "$row" != "$name" ]; then
    printf '%-28s %-6s %8s\n' "lane $name" "" "$seconds"
    continue
  fi
  printf '%-28s %-6s %8s\n' "$name" "$verdict" "$seconds"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
printf '%-28s %-6s %8s\n' all "" "$((SECONDS - started_all))"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
