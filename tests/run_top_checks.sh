#!/usr/bin/env bash
# =============================================================================
# run_top_checks.sh : top control unit testbench
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/top}
threads=3
seeds=(1 2 3)

mkdir -p "$build"
cd "$root" || exit 1

sources=(
  rtl/mxu_pkg.sv
  model/macros/fakeram_256x64.sv
  tests/models/ICGx2_ASAP7_75t_L.sv
  rtl/mxu_clock_gate.sv
  rtl/mxu_sram_256x64.sv
  rtl/mxu_ingress.sv
  rtl/mxu_decoder.sv
  rtl/mxu_a_staging.sv
  rtl/mxu_b_loader.sv
  rtl/mxu_issue.sv
  tests/top_control_tb.sv
)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-WIDTH \
     --top-module top_control_tb -Mdir "$build/obj_unit" "${sources[@]}" \
     >"$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Run, one seed at a time
# ----------------------------------------------------------------------------

passed=0
failed=0

for seed in "${seeds[@]}"; do
  log=$build/seed_$seed.log
  # A run that hangs (a token or row that never comes) is stopped and fails
  timeout 300 "$build/obj_unit/Vtop_control_tb" +seed="$seed" >"$log" 2>&1
  status=$?
  if [[ $status -eq 124 ]]; then
    echo "seed $seed: time-out after 300 s"
  fi
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)

  # A run that stops without its summary counts as one failure
  if [[ -z $summary ]]; then
    tail -n 20 "$log"
    failed=$((failed + 1))
    continue
  fi

  grep -E '^(FAIL|  )' "$log"
  run_passed=${summary%% passed*}
  run_failed=${summary#*passed, }
  run_failed=${run_failed%% failed}
  if [[ $status -ne 0 && $run_failed -eq 0 ]]; then
    run_failed=1
  fi
  echo "seed $seed: $summary"
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
