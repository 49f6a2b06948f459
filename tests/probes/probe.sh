#!/usr/bin/env bash
# ============================================================================
# probe.sh : one own check on good, damaged and restored input
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

name=${1:?usage: tests/probes/probe.sh NAME}
threads=${THREADS:-4}
parasitics=${CHECK_PARASITICS:-signoff}
probes=tests/probes
logs=build/probes/$name
scratch=$(mktemp -d)

# ----------------------------------------------------------------------------
# Damage and restore
# ----------------------------------------------------------------------------

# The damaged file is put back with its date, and make is told with -o that
# it is old while damaged. Otherwise a damaged final.odb rebuilds the views
# and every stage of the tile above it.
target=""
backup=$scratch/good
trap '[ -n "$target" ] && [ -f "$backup" ] && cp -p "$backup" "$target"; rm -rf "$scratch"' EXIT

keep() {
    target=$1
    cp -p "$target" "$backup"
}

restore() {
    cp -p "$backup" "$target"
    rm -f "$backup"
}

run_make() {
    make THREADS="$threads" CHECK_PARASITICS="$parasitics" ${target:+-o "$target"} "$@"
}

check_netlist() {
    make -s --no-print-directory CHECK_PARASITICS="$parasitics" \
        --eval 'probe-netlist: ; @echo $(call check_netlist,'"$1"')' probe-netlist
}

stream() {
    local command
    command=$(make -s --no-print-directory --eval 'probe-stream: ; @echo $(STREAM)' probe-stream)
    $command "$@"
}

layout() {
    local command
    command=$(make -s --no-print-directory --eval 'probe-layout: ; @echo $(LAYOUT)' probe-layout THREADS="$threads")
    $command "$@"
}

# The ECO route's scripts on the trial's files (make eco-route-trial), with
# their reports in the scratch folder
trial=build/eco_trial
eco_layout() {
    (
        export LEVEL=kampar_mxu LEVEL_DIR=$scratch/level TECH_DIR=build/tech THREADS=$threads
        export BLOCK_LEFS=build/mxu_partition/views/mxu_partition.lef
        export BLOCK_LIBS=build/mxu_partition/views/mxu_partition_SS.lib
        export RCX_RULES=$(make -s --no-print-directory --eval 'probe-rcx: ; @echo $(RCX_RULES)' probe-rcx)
        layout "$@"
    )
}

# The reports of a level's stage checks are removed first, or make would
# keep those of the last good run.
level_checks() {
    rm -f build/$1/reports/check_floorplan.rpt build/$1/reports/checks_func.rpt build/$1/reports/checks_shift.rpt
    run_make -k $1-checks
}

# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------

case $name in
keep_out)
    keep build/kampar_mxu/3_1_gpl.odb
    check() { level_checks kampar_mxu; }
    damage() { PROBE_IN=$backup PROBE_OUT=$target layout $probes/macro_in_keep_out.tcl; }
    ;;
pin_edge)
    keep build/mxu_partition/3_1_gpl.odb
    check() { level_checks mxu_partition; }
    damage() { PROBE_IN=$backup PROBE_OUT=$target PROBE_PIN=${PROBE_PIN:-iss_valid} layout $probes/pin_on_west_edge.tcl; }
    ;;
long_chain)
    keep build/mxu_partition/3_1_gpl.odb
    check() { level_checks mxu_partition; }
    damage() { PROBE_IN=$backup PROBE_OUT=$target layout $probes/long_chain.tcl; }
    ;;
stage_margin)
    keep build/kampar_mxu/reports/3_2_place.rpt
    check() { run_make targets-check; }
    damage() {
        sed -i "s/^\(setup_wns_ps *\).*/\1${PROBE_SLACK:-95.0}/" $target
        grep '^setup_wns_ps' $target
    }
    ;;
slvt_share)
    keep build/mxu_partition/final.odb
    check() { run_make targets-check; }
    damage() {
        LEVEL=mxu_partition LEVEL_DIR=build/mxu_partition TECH_DIR=build/tech \
            PROBE_IN=$backup PROBE_OUT=$target layout $probes/slvt_share.tcl
    }
    ;;
flat_period)
    # The check names its constraint files in its recipe, so the damaged run
    # is that recipe with a copy of the files in their place.
    check() { run_make timing-flat; }
    damage() {
        cp -r flow/constraints "$scratch/constraints"
        sed -i "s/^set period .*/set period ${PROBE_PERIOD:-900}/" "$scratch/constraints/kampar_mxu.func.sdc"
        grep '^set period' "$scratch/constraints/kampar_mxu.func.sdc"
        run_make -n timing-flat | sed "s#FLAT_SDC=flow/constraints/#FLAT_SDC=$scratch/constraints/#" > "$scratch/timing_flat.sh"
        grep -c "FLAT_SDC=$scratch/" "$scratch/timing_flat.sh"
    }
    damaged_check() { sh "$scratch/timing_flat.sh"; }
    ;;
scan_cut)
    keep build/checks/mxu_partition/final/netlist.v
    check() { run_make scan-check; }
    damage() { python3 $probes/cut_scan_in.py $target; }
    ;;
reset_unknown)
    keep build/checks/kampar_mxu/final/netlist.v
    check() { run_make reset-check; }
    damage() { python3 $probes/reset_to_unknown.py $target; }
    ;;
revision_shared_tie|revision_second_load|revision_shared_net|revision_missing_cell)
    keep "$(check_netlist kampar_mxu)"
    check() { run_make revision-check; }
    damage() { python3 $probes/revision_damage.py "${name#revision_}" $target; }
    ;;
revision_wrong_bit)
    # The swap runs are those of the recipe, with copy 0 made on pair 1.
    check() { run_make revision-check; }
    damage() {
        run_make -n revision-check | sed "s#flow/checks/revision_swap.py#& --swap 1,1,2,3#" > "$scratch/revision.sh"
        grep -c -- "--swap 1,1,2,3" "$scratch/revision.sh"
    }
    damaged_check() { sh "$scratch/revision.sh"; }
    ;;
spare_moved)
    # The check runs on the partition's clock tree checkpoint as its stage
    # does, and the damaged run moves one spare flop two sites in memory.
    spare_check() {
        LEVEL=mxu_partition LEVEL_DIR=build/mxu_partition TECH_DIR=build/tech \
            PROBE_DB=build/mxu_partition/4_1_cts.odb PROBE_STAGE=4_1_cts layout $probes/spare_check.tcl
    }
    check() { spare_check; }
    damage() { echo "moving ${PROBE_SPARE:=spare_03_flop_0} two sites east"; }
    damaged_check() { PROBE_MOVE=$PROBE_SPARE spare_check; }
    ;;
spare_band)
    # The partition's floorplan is made in a scratch folder by the flow as it
    # is, and by a copy whose spare reach of 6 um gives far more clusters.
    floorplan() {
        mkdir -p "$scratch/$1/mxu_partition"
        cp build/mxu_partition/1_synth.v "$scratch/$1/mxu_partition/"
        LEVEL=mxu_partition LEVEL_DIR=$scratch/$1/mxu_partition TECH_DIR=build/tech \
            BLOCK_LEFS= BLOCK_LIBS= BLACK_BOXES= layout $2/scripts/floorplan_partition.tcl
    }
    check() { floorplan good flow; }
    damage() {
        cp -r flow "$scratch/flow"
        sed -i "s/^set spare_reach .*/set spare_reach        ${PROBE_REACH:-6.0}/" "$scratch/flow/settings/mxu_partition.tcl"
        grep '^set spare_reach' "$scratch/flow/settings/mxu_partition.tcl"
    }
    damaged_check() { floorplan bad "$scratch/flow"; }
    ;;
grade)
    keep designs/kampar_mxu.json
    check() { python3 tests/check_grade.py; }
    damage() {
        sed -i 's/"target_ns": [0-9.]*/"target_ns": '"${PROBE_PERIOD:-1.111}"'/' $target
        grep '"target_ns"' $target
    }
    ;;
channel_loose)
    # The grid check of the narrow channels on the tile's power grid stage,
    # and on a copy in memory with an M5 stub and an M8 piece added there
    channel_check() {
        LEVEL=kampar_mxu LEVEL_DIR=build/kampar_mxu TECH_DIR=build/tech \
            BLOCK_LEFS=build/mxu_partition/views/mxu_partition.lef BLOCK_LIBS=build/mxu_partition/views/mxu_partition_SS.lib \
            BLACK_BOXES=mxu_partition PROBE_DB=build/kampar_mxu/2_2_pdn.odb PROBE_REPORT=$logs/channels_$1.rpt \
            PROBE_LOOSE=$2 layout $probes/channel_loose.tcl
    }
    check() { channel_check good 0; }
    damage() { echo "adding an M5 stub and an M8 piece to VDD in the first narrow channel"; }
    damaged_check() { channel_check bad 1; }
    ;;
grid_drop_thin)
    # The tile's static drop on its power grid stage, with the memories'
    # M4-M5 vias thinned to one in PROBE_KEEP
    keep build/kampar_mxu/2_2_pdn.odb
    check() { run_make kampar_mxu-grid-drop; }
    damage() {
        LEVEL=kampar_mxu LEVEL_DIR=build/kampar_mxu TECH_DIR=build/tech \
            BLOCK_LEFS=build/mxu_partition/views/mxu_partition.lef BLOCK_LIBS=build/mxu_partition/views/mxu_partition_SS.lib \
            BLACK_BOXES=mxu_partition PROBE_IN=$backup PROBE_OUT=$target layout $probes/thin_memory_vias.tcl
    }
    ;;
partition_compare)
    # The partition's DEF with one component moved a site against release 1.5's
    keep build/mxu_partition/final.def
    check() { run_make partition-compare; }
    damage() { python3 $probes/move_def_component.py $target; }
    ;;
tile_compare)
    # The tile's DEF with one component moved a site against release 1.5's
    keep build/kampar_mxu/final.def
    check() { run_make tile-compare; }
    damage() { python3 $probes/move_def_component.py $target; }
    ;;
tile_compare_gds)
    # The tile's GDS with one cell of the merged partition moved a site
    keep build/kampar_mxu/final.gds
    check() { run_make tile-compare; }
    damage() { stream $probes/edit_gds.py move "$backup" "$target" --top mxu_partition; }
    ;;
base_equiv_gate)
    # One AND gate of the tile's synthesized netlist made an OR
    keep build/kampar_mxu/1_synth.v
    check() { run_make base-equiv; }
    damage() { python3 $probes/swap_netlist_gate.py $target; }
    ;;
eco_wired)
    keep $trial/eco.def
    check() { ECO_DEF=$target ECO_NETS=$trial/eco.nets ECO_ROUTED_DEF=$scratch/routed.def eco_layout flow/scripts/eco_route.tcl; }
    damage() { cp build/kampar_mxu/final.def $target; }
    ;;
eco_splice)
    keep $trial/routed.def
    check() {
        python3 flow/scripts/def_splice.py --eco $trial/eco.def --routed $target --nets $trial/eco.nets \
            --out $scratch/spliced.def
    }
    damage() { python3 $probes/drop_def_net.py $target "$(head -n 1 $trial/eco.nets)"; }
    ;;
eco_open)
    keep $trial/spliced.def
    check() {
        READBACK_DEF=$target READBACK_REPORT=$scratch/readback.rpt READBACK_SPEF=$scratch/readback.spef \
            ECO_NETS=$trial/eco.nets eco_layout tests/eco_route_readback.tcl
    }
    damage() { python3 $probes/cut_vias.py $target "$(head -n 1 $trial/eco.nets)"; }
    ;;
clock_reroute)
    # The damaged parasitics are those of the trial with the decoder's clock
    # leaf routed anew beside the listed nets.
    keep $trial/spliced.spef
    check() {
        ARRIVAL_BEFORE="build/kampar_mxu/final.def $trial/base.spef" ARRIVAL_AFTER="$trial/spliced.def $target" \
            ARRIVAL_REPORT=$logs/clock_arrivals.rpt eco_layout flow/checks/clock_arrivals.tcl
    }
    damage() {
        PROBE_IN=$trial/eco.def PROBE_OUT=$scratch/eco.def PROBE_NETS_IN=$trial/eco.nets PROBE_NETS_OUT=$scratch/eco.nets \
            eco_layout $probes/clock_leaf_listed.tcl &&
        ECO_DEF=$scratch/eco.def ECO_NETS=$scratch/eco.nets ECO_ROUTED_DEF=$scratch/routed.def \
            eco_layout flow/scripts/eco_route.tcl &&
        python3 flow/scripts/def_splice.py --eco $scratch/eco.def --routed $scratch/routed.def --nets $scratch/eco.nets \
            --out $scratch/spliced.def &&
        READBACK_DEF=$scratch/spliced.def READBACK_REPORT=$scratch/readback.rpt READBACK_SPEF=$target \
            ECO_NETS=$scratch/eco.nets eco_layout tests/eco_route_readback.tcl
    }
    ;;
clock_resize)
    # The trial's spliced DEF with the decoder's leaf clock buffer sized
    # down, as an ECO that touched the tree would leave it
    keep $trial/spliced.def
    check() {
        ARRIVAL_BEFORE="build/kampar_mxu/final.def $trial/base.spef" ARRIVAL_AFTER="$target $trial/spliced.spef" \
            ARRIVAL_REPORT=$logs/clock_arrivals.rpt eco_layout flow/checks/clock_arrivals.tcl
    }
    damage() { python3 $probes/resize_clock_buffer.py $target 'u_decoder.launch_code_q'; }
    ;;
base_xor_move|base_xor_swap|base_xor_double)
    # The ECO under test is the base with one M3 wire and one V2 via added,
    # which must pass. The damage then moves one LVT cell by a site, swaps
    # it for its SLVT twin, whose only change is on the threshold layers, or
    # places it a second time on itself, which no merged XOR shows.
    base=${XOR_BASE:-build/kampar_mxu/final.gds}
    eco=$scratch/eco.gds
    stream $probes/edit_gds.py metal "$base" "$eco" || exit 1
    keep "$eco"
    check() { run_make base-layers-xor XOR_BASE="$base" XOR_ECO="$eco"; }
    damage() { stream $probes/edit_gds.py "${name#base_xor_}" "$backup" "$target"; }
    ;;
*)
    echo "probe: no probe $name" >&2
    exit 2
    ;;
esac

# ----------------------------------------------------------------------------
# Good, damaged, good again
# ----------------------------------------------------------------------------

declare -F damaged_check > /dev/null || damaged_check() { check; }
mkdir -p "$logs"

check > "$logs/good.log" 2>&1
good=$?
tail -n 3 "$logs/good.log"

damage > "$logs/damage.log" 2>&1 || { cat "$logs/damage.log"; echo "probe $name: damage failed"; exit 1; }
grep -v '^\[INFO\|^read\|^Notice\|^generated-by' "$logs/damage.log"
damaged_check > "$logs/bad.log" 2>&1
bad=$?
grep -E 'FAIL|^Error|^ERROR|^(def|gds) (statement|element): |^instance: |^suspect: |^def_splice: |^chain .*(no data|first mismatch|polarity)|^(in|after) reset|^edges|^[0-9]+ of [0-9]+ layers differ' "$logs/bad.log" \
    | grep -v '^make' | head -n 12

[ -n "$target" ] && restore
check > "$logs/restored.log" 2>&1
again=$?
tail -n 3 "$logs/restored.log"

verdict() { [ "$1" -eq 0 ] && echo pass || echo FAIL; }
echo "probe $name: good $(verdict $good), damaged $(verdict $bad), restored $(verdict $again)"
[ $good -eq 0 ] && [ $bad -ne 0 ] && [ $again -eq 0 ]
