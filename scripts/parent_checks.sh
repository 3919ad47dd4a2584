#!/usr/bin/env bash
# ============================================================================
# parent_checks.sh  Route, supply, timing and picture of the trial parent
# ============================================================================
#
#   LCE_PARENT_WORK=DIR LCE_PARENT_LEF=LEF LCE_PARENT_MODELS='NAME=LIB ...' \
#       scripts/parent_checks.sh
# make parent-checks sets the variables. Results go to DIR/report.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7

for name in LCE_PARENT_WORK LCE_PARENT_LEF LCE_PARENT_MODELS; do
    if [ -z "${!name:-}" ]; then
        echo "parent_checks: FAIL $name is not set"
        exit 2
    fi
done
work=$LCE_PARENT_WORK
results=$work/results
out=$work/report

declare -A model
for item in $LCE_PARENT_MODELS; do
    model[${item%%=*}]=${item#*=}
done
for name in FUNC_SS_EARLY FUNC_SS_LATE FUNC_FF_EARLY FUNC_FF_LATE \
            SHIFT_SS_EARLY SHIFT_SS_LATE SHIFT_FF_EARLY SHIFT_FF_LATE; do
    if [ -z "${model[$name]:-}" ] || [ ! -f "${model[$name]}" ]; then
        echo "parent_checks: FAIL model $name '${model[$name]:-}' does not exist"
        exit 1
    fi
done
for file in 6_final.odb 6_final.def 6_final.spef; do
    if [ ! -f "$results/$file" ]; then
        echo "parent_checks: FAIL $results/$file does not exist"
        exit 1
    fi
done
rm -rf "$out"
mkdir -p "$out/timing"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

LCE_ROOT=$root PLATFORM_DIR=$platform LCE_PARENT_DB=$results/6_final.odb \
    timeout 600 openroad -no_init -no_splash -threads 4 -exit \
    "$root/scripts/parent_power.tcl" > "$out/power.log" 2>&1
grep '^parent_power: ' "$out/power.log"

# ----------------------------------------------------------------------------
# Timing, one session a mode and corner
# ----------------------------------------------------------------------------

for mode in func shift; do
    for corner in slow fast; do
        case $corner in
            slow) process=SS ;;
            fast) process=FF ;;
        esac
        prefix=${mode^^}_$process
        LCE_ROOT=$root PLATFORM_DIR=$platform \
            LCE_PARENT_DB=$results/6_final.odb LCE_PARENT_SPEF=$results/6_final.spef \
            LCE_PARENT_MODE=$mode LCE_PARENT_CORNER=$corner \
            LCE_PARENT_EARLY=${model[${prefix}_EARLY]} LCE_PARENT_LATE=${model[${prefix}_LATE]} \
            timeout 900 openroad -no_init -no_splash -threads 4 -exit \
            "$root/scripts/parent_timing.tcl" > "$out/timing/${mode}_$corner.log" 2>&1
        echo "parent_checks: timing $mode $corner, exit $?"
    done
done

# ----------------------------------------------------------------------------
# Picture and summary
# ----------------------------------------------------------------------------

failed=0
lefs=("$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
      "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" "$LCE_PARENT_LEF")
python3 "$root/scripts/parent_picture.py" --def "$results/6_final.def" --lef "${lefs[@]}" \
    --title "lce_parent after detailed route, make parent, block LEF ${LCE_PARENT_LEF#"$root"/}" \
    --out "$out/parent_routed.png" || failed=1

commit=$(git -C "$root" rev-parse --short HEAD 2>/dev/null || echo "no commit")
if ! git -C "$root" diff --quiet HEAD -- 2>/dev/null; then
    commit="$commit with local changes"
fi
models=()
for name in "${!model[@]}"; do
    models+=(--model "$name=${model[$name]}")
done
python3 "$root/scripts/parent_report.py" \
    --route-log "$work/logs/5_2_route.log" --drc-report "$work/reports/5_route_drc.rpt" \
    --power-log "$out/power.log" --timing-dir "$out/timing" --logs "$work/logs" \
    --lef "$LCE_PARENT_LEF" "${models[@]}" --run "make parent in ${work#"$root"/}, checkout $commit" \
    --out "$out/parent_report.txt" || failed=1

exit $failed
