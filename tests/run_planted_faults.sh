#!/usr/bin/env bash
# =============================================================================
# run_planted_faults.sh : tile testbench against planted design faults
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/faults}
threads=3

mkdir -p "$build"
cd "$root" || exit 1

design_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/kampar_mxu.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/kampar_mxu.json"))["bench"]["files"]))')
models="model/macros/fakeram_256x64.sv model/macros/fakeregfile_128x64.sv model/macros/fakeregfile_64x64.sv tests/models/ICGx2_ASAP7_75t_L.sv"

passed=0
failed=0

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each fault brings back one case of the second plan review, or breaks the
# word layout that the interface fixes. The replaced text must occur exactly
# once, so that an edited design cannot leave a fault unplanted.
names=()
declare -A fault_file fault_old fault_new fault_run

fault() {
  names+=("$1")
  fault_file[$1]=$2
  fault_old[$1]=$3
  fault_new[$1]=$4
  fault_run[$1]=$5
}

fault rows_reset    rtl/mxu_decoder.sv \
  "rows_q     <= 8'd8;" \
  "rows_q     <= 8'd0;" \
  "+test=errors +seed=1"
fault pacing_jobs   rtl/mxu_issue.sv \
  "(gap_done && credits_q >= 7'(COLUMNS))" \
  "((gap_done || first_row) && credits_q >= 7'(COLUMNS))" \
  "+test=order +seed=1"
fault pacing_status rtl/mxu_issue.sv \
  "head_status && gap_done &&" \
  "head_status &&" \
  "+test=order +seed=1"
fault a_row_major   rtl/mxu_issue.sv \
  "a_address_q <= row_a_address + 8'd1;" \
  "a_address_q <= last_row ? head_a_base + pass_q + 8'd1 : row_a_address + head_last_pass + 8'd1;" \
  "+test=formats +seed=1"
fault a_halves      rtl/mxu_a_staging.sv \
  "upper_select_q ? load_data[127:64] : load_data[63:0]" \
  "upper_select_q ? load_data[63:0] : load_data[127:64]" \
  "+test=formats +seed=1"
fault b_halves      rtl/mxu_b_loader.sv \
  "upper_select_q ? load_data[127:64] : load_data[63:0]" \
  "upper_select_q ? load_data[63:0] : load_data[127:64]" \
  "+test=formats +seed=1"

# ----------------------------------------------------------------------------
# Build one copy of the design
# ----------------------------------------------------------------------------

build_copy() {
  local name=$1
  local copy=$build/$name

  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl model tb tests designs "$copy/"
  if [ "$name" != control ]; then
    python3 - "$copy" "$2" "$3" "$4" <<'PYTHON' || return 1
import sys
copy, path, old, new = sys.argv[1:]
text = open(f"{copy}/{path}").read()
count = text.count(old)
if count != 1:
    sys.exit(f"fault text occurs {count} times in {path}")
open(f"{copy}/{path}", "w").write(text.replace(old, new))
PYTHON
  fi

  (cd "$copy" && verilator --binary --timing --assert -j "$threads" \
     -MAKEFLAGS OPT_FAST=-O0 -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps --top-module kampar_mxu_tb \
     --Mdir obj -o bench $models $design_files $bench_files) >"$copy/build.log" 2>&1
}

# A run passes on BENCH PASS as its last line and a clean exit
run_copy() {
  local name=$1
  local plusargs=$2
  local log=$build/$name/run.log

  # shellcheck disable=SC2086
  (cd "$build/$name" && timeout 300 obj/bench $plusargs +period_ns=1.111) >"$log" 2>&1
  local status=$?
  # The simulator's closing report lines start with a dash
  if [ $status -eq 0 ] && grep -v '^- ' "$log" | tail -n 1 | grep -qx 'BENCH PASS' \
     && ! grep -q 'BENCH FAIL' "$log"; then
    return 0
  fi
  return 1
}

# ----------------------------------------------------------------------------
# Design as it stands, then each fault
# ----------------------------------------------------------------------------

runs=$(for name in "${names[@]}"; do echo "${fault_run[$name]}"; done | sort -u)

if build_copy control; then
  while read -r plusargs; do
    if run_copy control "$plusargs"; then
      echo "PASS control $plusargs passes"
      passed=$((passed + 1))
    else
      echo "FAIL control $plusargs does not pass (see $build/control/run.log)"
      failed=$((failed + 1))
    fi
    cp "$build/control/run.log" "$build/control/run.${plusargs//[^a-z0-9=]/_}.log"
  done <<< "$runs"
else
  echo "FAIL control build (see $build/control/build.log)"
  failed=$((failed + 1))
fi

for name in "${names[@]}"; do
  plusargs=${fault_run[$name]}
  if ! build_copy "$name" "${fault_file[$name]}" "${fault_old[$name]}" "${fault_new[$name]}"; then
    echo "FAIL $name: not planted or not built (see $build/$name/build.log)"
    failed=$((failed + 1))
  elif run_copy "$name" "$plusargs"; then
    echo "FAIL $name: $plusargs passes with the fault"
    failed=$((failed + 1))
  else
    echo "PASS $name: $plusargs fails ($(grep -m 1 -E 'ERROR|%Error|BENCH FAIL' "$build/$name/run.log" | cut -c 1-150))"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
