#!/usr/bin/env bash
# ============================================================================
# reserved_on_base.sh : ECO 2 reserved test on base and revision 1 RTL
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

logs=build/probes/reserved_on_base
threads=${THREADS:-4}
eco=build/kampar_mxu_eco2/src
mkdir -p "$logs"

make -s kampar_mxu_eco2-src build/checks/cells.v || exit 1

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The design description names the patched copy. The base run takes the
# same list from rtl/ and keeps the patched bench.
rtl_files() {
  python3 -c 'import json, sys
print(" ".join(f.replace(sys.argv[1] + "/", sys.argv[2]) for f in json.load(open("designs/kampar_mxu_eco2.json"))["files"]))' "$eco" "$1"
}

bench="$eco/model/mxu_ref_pkg.sv $eco/tb/mxu_tb_model_pkg.sv $eco/tb/mxu_tb_host.sv $eco/tb/kampar_mxu_tb.sv"
models="build/checks/cells.v $(ls model/macros/*.sv | tr '\n' ' ')"
simulate=$(make -s --no-print-directory --eval 'probe-simulation: ; @echo $(call simulation,kampar_mxu_tb)' \
           probe-simulation THREADS="$threads")

run() {
  local log=$1
  shift
  $simulate $models "$@" +seed=1 +period_ns=1.000 >"$log" 2>&1
}

# ----------------------------------------------------------------------------
# Revision 1 passes
# ----------------------------------------------------------------------------

status=0
run "$logs/eco2.log" $(rtl_files "$eco/") $bench +test=reserved
if [[ $(grep '^BENCH' "$logs/eco2.log" | tail -n 1) == "BENCH PASS" ]]; then
  echo "revision 1: BENCH PASS"
else
  echo "revision 1: no BENCH PASS, see $logs/eco2.log"
  status=1
fi

# ----------------------------------------------------------------------------
# Base RTL fails, phase by phase
# ----------------------------------------------------------------------------

# Every phase fails on the revision field. These also fail because the base
# writes the register and runs the LAUNCH, or reads code 0 where 13 is due.
phases=(revision legal bits next_cycle cut_load status)

for phase in "${phases[@]}"; do
  log=$logs/base_$phase.log
  run "$log" $(rtl_files "") $bench +test=reserved +phase=$phase
  if grep -q "reserved: phase $phase FAILED" "$log" && grep -q '^BENCH FAIL' "$log"; then
    echo "base, phase $phase: FAILED as it must"
  else
    echo "base, phase $phase: did not fail, see $log"
    status=1
  fi
done

if ! grep -q 'status code 0, expected 13' "$logs/base_status.log"; then
  echo "base, phase status: no STATUS read code 0 where 13 was due"
  status=1
fi

exit $status
