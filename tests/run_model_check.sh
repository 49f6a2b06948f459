#!/usr/bin/env bash
# =============================================================================
# run_model_check.sh : reference model against the numerics cases
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/model"
cases="${1:-$root/tests/cases/numerics.txt}"
mkdir -p "$build"

verilator --binary --timing -j 2 -Wall -Wno-UNUSEDPARAM \
  --Mdir "$build/obj" --top-module model_tb \
  "$root/rtl/mxu_pkg.sv" "$root/model/mxu_ref_pkg.sv" "$root/tests/model_tb.sv" \
  > "$build/compile.log" 2>&1 || { tail -n 30 "$build/compile.log"; exit 1; }

status=0
"$build/obj/Vmodel_tb" "+cases=$cases" > "$build/run.log" 2>&1 || status=$?
grep -v '^- ' "$build/run.log" || true

# The bench exits 0 only when every case passed; the summary must say so too
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 || true)
if [[ $status -ne 0 || ! $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
  echo "model check FAILED" >&2
  exit 1
fi
