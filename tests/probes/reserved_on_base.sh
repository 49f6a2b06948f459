#!/usr/bin/env bash
# ============================================================================
# reserved_on_base.sh : reserved test on release 1.5 and 1.4 decoders
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

logs=build/probes/reserved_on_base
threads=${THREADS:-4}
mkdir -p "$logs"

make -s build/checks/cells.v THREADS="$threads" || exit 1

# ----------------------------------------------------------------------------
# Release 1.4 copies of the RTL
# ----------------------------------------------------------------------------

# The rtl/ hunks of ECO 2's patch, taken back on copies of rtl/: the whole
# change gives release 1.4's base (revision 0), the decoder's hunk alone
# gives its decoder beside the package of revision 1.
awk '/^diff --git /{keep = ($3 ~ /^a\/rtl\//)} keep' eco/eco2.patch > "$logs/rtl.patch"
awk '/^diff --git /{keep = ($3 == "a/rtl/mxu_decoder.sv")} keep' eco/eco2.patch > "$logs/decoder.patch"

copy_reversed() {
  local name=$1
  local patch=$2
  rm -rf "${logs:?}/$name" && mkdir -p "$logs/$name"
  cp -r rtl "$logs/$name/"
  if ! patch --quiet --batch --no-backup-if-mismatch -R -p1 -d "$logs/$name" < "$patch"; then
    echo "$name: $patch does not come off rtl/"
    exit 1
  fi
  echo "$name: $(diff -rq rtl "$logs/$name/rtl" | wc -l) files differ from rtl/"
}

copy_reversed base "$logs/rtl.patch"
copy_reversed decoder "$logs/decoder.patch"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

rtl_files() {
  python3 -c 'import json, sys
print(" ".join(sys.argv[1] + f for f in json.load(open("designs/kampar_mxu.json"))["files"]))' "$1"
}

bench="model/mxu_ref_pkg.sv tb/mxu_tb_model_pkg.sv tb/mxu_tb_host.sv tb/kampar_mxu_tb.sv"
models="build/checks/cells.v $(ls model/macros/*.sv | tr '\n' ' ')"
simulate=$(make -s --no-print-directory --eval 'probe-simulation: ; @echo $(call simulation,kampar_mxu_tb)' \
           probe-simulation THREADS="$threads")

run() {
  local log=$1
  shift
  $simulate $models "$@" $bench +seed=1 +period_ns=1.000 >"$log" 2>&1
}

# ----------------------------------------------------------------------------
# Release 1.5 passes
# ----------------------------------------------------------------------------

status=0
run "$logs/main.log" $(rtl_files "") +test=reserved
if [[ $(grep '^BENCH' "$logs/main.log" | tail -n 1) == "BENCH PASS" ]]; then
  echo "revision 1, rtl/: BENCH PASS, $(grep -c 'reserved: phase .* passed' "$logs/main.log") phases passed"
else
  echo "revision 1, rtl/: no BENCH PASS, see $logs/main.log"
  status=1
fi

# ----------------------------------------------------------------------------
# Release 1.4, phase by phase
# ----------------------------------------------------------------------------

phases=(revision legal illegal register bits next_cycle cut_load status unnamed)

# Each phase on a copy: fail or pass, as it must
judge() {
  local copy=$1
  local phase=$2
  local must=$3
  local log=$logs/${copy}_$phase.log
  local outcome=pass

  run "$log" $(rtl_files "$logs/$copy/") +test=reserved +phase=$phase
  if grep -q "reserved: phase $phase FAILED" "$log" || ! grep -q '^BENCH PASS' "$log"; then
    outcome=fail
  fi
  if [[ $outcome == fail && $must == fail ]]; then
    echo "$copy, phase $phase: FAILED as it must, first: $(grep -m 1 ' ERROR ' "$log" | sed 's/.* ERROR //')"
  elif [[ $outcome == pass && $must == pass ]]; then
    echo "$copy, phase $phase: passed as it must"
  else
    echo "$copy, phase $phase: ${outcome}ed where it must $must, see $log"
    status=1
  fi
}

# The base fails in every phase, at the latest on the revision in its
# status beats
for phase in "${phases[@]}"; do
  judge base "$phase" fail
done

if ! grep -q 'status code 0, expected 13' "$logs/base_status.log"; then
  echo "base, phase status: no STATUS read code 0 where 13 was due"
  status=1
fi

# With revision 1 in its beats, release 1.4's decoder fails exactly the
# phases in which a CONFIG with legal fields sets a reserved bit
for phase in "${phases[@]}"; do
  case $phase in
    legal|bits|next_cycle|cut_load|status) judge decoder "$phase" fail ;;
    *)                                     judge decoder "$phase" pass ;;
  esac
done

exit $status
