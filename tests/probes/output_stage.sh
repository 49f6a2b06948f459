#!/usr/bin/env bash
# ============================================================================
# output_stage.sh : output stage bench on reference and faulty stages
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

build=build/probes/output_stage
threads=3
tests=(steady toggle fetch reset)
mkdir -p "$build"

# Stage model and the test that must fail on it
models=(
  tests/probes/output_stage_reference.sv:
  tests/faults/output_stage_two_registers.sv:steady
  tests/faults/output_stage_send_fetch.sv:toggle
  tests/faults/output_stage_ready_fetch.sv:fetch
  tests/faults/output_stage_reset_keeps.sv:reset
)

status=0

for entry in "${models[@]}"; do
  model=${entry%%:*}
  must_fail=${entry##*:}
  name=$(basename "$model" .sv)

  # ------------------------------------------------------------------------
  # Build
  # ------------------------------------------------------------------------

  if ! verilator --binary --timing --assert -j "$threads" \
      -MAKEFLAGS OPT_FAST=-O0 \
      -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module output_stage_tb \
      --Mdir "$build/obj_$name" -o output_stage_sim \
      "$model" tests/output_stage_tb.sv >"$build/${name}_build.log" 2>&1; then
    echo "probe $name: build FAIL (see $build/${name}_build.log)"
    status=1
    continue
  fi

  # ------------------------------------------------------------------------
  # Runs
  # ------------------------------------------------------------------------

  line="$name:"
  for test in "${tests[@]}"; do
    log=$build/${name}_$test.log
    timeout 300 "$build/obj_$name/output_stage_sim" +test="$test" +seed=1 >"$log" 2>&1
    result=$?
    if [ $result -eq 0 ]; then
      line+=" $test pass"
    else
      line+=" $test FAIL"
    fi
    if [ "$test" = "$must_fail" ]; then
      grep -E '^(ERROR|FAIL|steady)' "$log" | head -n 4 | sed 's/^/    /'
      [ $result -eq 0 ] && { line+=" (must fail)"; status=1; }
    elif [ -z "$must_fail" ] && [ $result -ne 0 ]; then
      grep -E '^(ERROR|FAIL)' "$log" | head -n 4 | sed 's/^/    /'
      status=1
    fi
  done
  echo "$line"
done

if [ $status -eq 0 ]; then
  echo "probe output_stage: reference passes, every faulty stage fails its test"
else
  echo "probe output_stage: FAIL"
fi
exit $status
