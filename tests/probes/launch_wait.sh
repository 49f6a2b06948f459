#!/usr/bin/env bash
# ============================================================================
# launch_wait.sh : LAUNCH-behind-CONFIG test on faulty decoders
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

build=build/probes/launch_wait
threads=3
test_name="a LAUNCH right behind a CONFIG checks the value just written"
mkdir -p "$build"

# Decoder faults as sed edits of a copy
declare -A faults=(
  [no_wait]='s/|| (is_launch \&\& config_written_q)//'
  [wait_after_drop]='s/config_written_q <= config_accept;/config_written_q <= header_fire \&\& is_config;/'
)

status=0

for name in reference no_wait wait_after_drop; do
  decoder=$build/${name}_decoder.sv
  cp rtl/mxu_decoder.sv "$decoder"
  if [ "$name" != reference ]; then
    sed -i "${faults[$name]}" "$decoder"
    if cmp -s rtl/mxu_decoder.sv "$decoder"; then
      echo "probe $name: the edit matched nothing in rtl/mxu_decoder.sv"
      status=1
      continue
    fi
  fi

  # --------------------------------------------------------------------------
  # Build
  # --------------------------------------------------------------------------

  if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-WIDTH \
      --top-module top_control_tb -Mdir "$build/obj_$name" \
      rtl/mxu_pkg.sv model/macros/fakeram_256x64.sv tests/models/ICGx2_ASAP7_75t_L.sv \
      rtl/mxu_clock_gate.sv rtl/mxu_sram_256x64.sv rtl/mxu_ingress.sv "$decoder" \
      rtl/mxu_a_staging.sv rtl/mxu_b_loader.sv rtl/mxu_issue.sv tests/top_control_tb.sv \
      >"$build/${name}_build.log" 2>&1; then
    echo "probe $name: build FAIL (see $build/${name}_build.log)"
    status=1
    continue
  fi

  # --------------------------------------------------------------------------
  # Run
  # --------------------------------------------------------------------------

  log=$build/$name.log
  timeout 300 "$build/obj_$name/Vtop_control_tb" +seed=1 >"$log" 2>&1
  if grep -qF "PASS $test_name" "$log"; then
    result=pass
  elif grep -qF "FAIL $test_name" "$log"; then
    result=FAIL
  else
    result=missing
  fi
  echo "$name: $result"
  if [ "$name" = reference ] && [ "$result" != pass ]; then
    status=1
  elif [ "$name" != reference ]; then
    grep -F "[$test_name]" "$log" | head -n 2 | sed 's/^/    /'
    [ "$result" != FAIL ] && status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "probe launch_wait: the decoder passes, both faulty decoders fail the test"
else
  echo "probe launch_wait: FAIL"
fi
exit $status
