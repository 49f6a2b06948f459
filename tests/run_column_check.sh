#!/usr/bin/env bash
# =============================================================================
# run_column_check.sh : column unit testbench against the reference model
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/column/bench}
threads=4

mkdir -p "$build"
cd "$root" || exit 1

sources=(
  rtl/mxu_pkg.sv
  model/mxu_ref_pkg.sv
  tests/models/ICGx2_ASAP7_75t_L.sv
  rtl/mxu_clock_gate.sv
  rtl/mxu_operand_decoder.sv
  rtl/mxu_carry_save_adder.sv
  rtl/mxu_lane_multiplier.sv
  rtl/mxu_exponent_maximum.sv
  rtl/mxu_aligner.sv
  rtl/mxu_carry_save_tree.sv
  rtl/mxu_leading_zeros.sv
  rtl/mxu_accumulator_adder.sv
  rtl/mxu_rounder.sv
  rtl/mxu_column.sv
  tests/column_tb.sv
)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

if ! verilator --binary --timing --assert -j "$threads" \
    -Wall -Wno-UNUSEDPARAM --timescale 1ns/1ps \
    --top-module column_tb --Mdir "$build/obj" -o column_sim \
    "${sources[@]}" >"$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

passed=0
failed=0

# A wrong expected value must make the bench fail
log="$build/corrupt.log"
timeout 600 "$build/obj/column_sim" +seed=1 +rows=2000 +corrupt_expected >"$log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$log"; then
  echo "bench fails on a wrong expected value, as it must"
  passed=$((passed + 1))
else
  echo "bench did not fail on a wrong expected value (exit $status, see $log)"
  failed=$((failed + 1))
fi

for seed in 1 2 3; do
  log="$build/seed_$seed.log"
  timeout 600 "$build/obj/column_sim" +seed=$seed +rows=100000 >"$log" 2>&1
  status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "seed $seed: no summary (exit $status, see $log)"
    failed=$((failed + 1))
    continue
  fi
  echo "seed $seed: $summary"
  grep '^FAIL' "$log" | head -n 10
  run_passed=${summary%% passed*}
  run_failed=${summary#*, }
  run_failed=${run_failed%% failed*}
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
  if [ $status -ne 0 ] && [ "$run_failed" -eq 0 ]; then
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
