#!/usr/bin/env bash
# =============================================================================
# run_unit_checks.sh : partition, egress and output stage unit testbenches
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/partition}
threads=3

mkdir -p "$build"
cd "$root" || exit 1

common=(
  rtl/mxu_pkg.sv
  model/macros/fakeram_256x64.sv
  model/macros/fakeregfile_128x64.sv
  model/macros/fakeregfile_64x64.sv
  tests/models/ICGx2_ASAP7_75t_L.sv
  rtl/mxu_clock_gate.sv
  rtl/mxu_sram_256x64.sv
  rtl/mxu_regfile_128x64.sv
  rtl/mxu_regfile_64x64.sv
)

partition_sources=(
  model/mxu_ref_pkg.sv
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
  rtl/mxu_b_sequencer.sv
  rtl/mxu_accumulator_memory.sv
  rtl/mxu_partition.sv
  tests/partition_tb.sv
)

egress_sources=(
  rtl/mxu_result_collector.sv
  rtl/mxu_result_fifo.sv
  rtl/mxu_output_stage.sv
  rtl/mxu_egress.sv
  tests/egress_tb.sv
)

output_stage_sources=(
  rtl/mxu_output_stage.sv
  tests/output_stage_tb.sv
)

passed=0
failed=0

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

build_bench() {
  local name=$1
  shift
  local sources=("${common[@]}" "$@")

  for file in "${sources[@]}"; do
    if [ ! -f "$file" ]; then
      echo "FAIL build $name: missing $file"
      return 1
    fi
  done

  # The runs are short, so an unoptimised C++ build is the faster way through
  verilator --binary --timing --assert -j "$threads" \
    -MAKEFLAGS OPT_FAST=-O0 \
    -Wno-fatal -Wno-lint -Wno-style -Irtl \
    --timescale 1ns/1ps --top-module "${name}_tb" \
    --Mdir "$build/obj_$name" -o "${name}_sim" \
    "${sources[@]}" >"$build/${name}_build.log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    echo "FAIL build $name (see $build/${name}_build.log)"
    tail -20 "$build/${name}_build.log"
  fi
  return $status
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# expect is pass or fail; a bad input must make the bench fail
run_bench() {
  local name=$1
  local expect=$2
  shift 2
  local log="$build/${name}_${expect}_$(echo "$*" | tr -c 'a-z0-9=' '_').log"

  timeout 600 "$build/obj_$name/${name}_sim" "$@" >"$log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)

  if [ "$expect" = pass ] && [ $status -eq 0 ] && [ -n "$summary" ] && echo "$summary" | grep -q ' 0 failed'; then
    echo "PASS $name $* ($summary)"
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ $status -ne 0 ]; then
    echo "PASS $name $* fails as it must"
    passed=$((passed + 1))
  else
    echo "FAIL $name $* (exit $status, expected $expect; see $log)"
    grep -E 'ERROR|FAIL|Error' "$log" | head -10
    failed=$((failed + 1))
  fi
}

if build_bench egress "${egress_sources[@]}"; then
  run_bench egress pass +seed=1
  run_bench egress pass +seed=2
  run_bench egress fail +seed=1 +inject=data
  run_bench egress fail +seed=1 +inject=overflow
else
  failed=$((failed + 1))
fi

if build_bench output_stage "${output_stage_sources[@]}"; then
  run_bench output_stage pass +test=steady +seed=1
  run_bench output_stage pass +test=toggle +seed=1
  run_bench output_stage pass +test=toggle +seed=2
  run_bench output_stage pass +test=fetch +seed=1
  run_bench output_stage pass +test=reset +seed=1
else
  failed=$((failed + 1))
fi

if build_bench partition "${partition_sources[@]}"; then
  run_bench partition pass +seed=1
  run_bench partition pass +seed=2
  run_bench partition fail +seed=1 +inject=data
  run_bench partition fail +seed=1 +inject=bank
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
