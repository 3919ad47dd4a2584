#!/usr/bin/env bash
# ============================================================================
# check_port_hold.sh  Port-path hold margin at FF in both modes
# ============================================================================
#
#   scripts/check_port_hold.sh DATABASE SPEF [SIGNOFF_RUN]
# Logs go to build/checks/port_hold/MODE.log. Given the folder of a sign-off
# run, each mode is timed with the constraints that sign-off resolved at FF
# (timing/MODE/FF/effective.sdc, in ns), whose port budgets count from the
# same reference registers as sign-off's; at_mean_arrival in a session of
# its own chose registers up to 5 ps apart from them. For the tests of this check,
# LCE_FUNC_SDC and LCE_SHIFT_SDC replace the SDC of a mode,
# LCE_PORT_HOLD_LIMIT the 10 ps margin and LCE_PORT_HOLD_LOGS the log folder.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
logs=${LCE_PORT_HOLD_LOGS:-$root/build/checks/port_hold}
limit=${LCE_PORT_HOLD_LIMIT:-10}

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: scripts/check_port_hold.sh DATABASE SPEF [SIGNOFF_RUN]"
    exit 2
fi
database=$(realpath -m "$1")
spef=$(realpath -m "$2")
signoff_run=${3:+$(realpath -m "$3")}

for input in "$database" "$spef"; do
    if [ ! -f "$input" ]; then
        echo "check_port_hold: FAIL $input does not exist"
        exit 1
    fi
done
mkdir -p "$logs"

failed=0
for mode in func shift; do
    case $mode in
        func)  sdc=${LCE_FUNC_SDC:-$root/constraints/lce_func.sdc} ;;
        shift) sdc=${LCE_SHIFT_SDC:-$root/constraints/lce_shift.sdc} ;;
    esac
    unit=ps
    if [ -n "$signoff_run" ]; then
        sdc=$signoff_run/timing/$mode/FF/effective.sdc
        unit=ns
    fi
    log=$logs/$mode.log
    LCE_DB=$database LCE_SPEF=$spef LCE_MODE=$mode LCE_SDC=$(realpath -m "$sdc") LCE_SDC_UNIT=$unit \
        LCE_PORT_HOLD_LIMIT=$limit PLATFORM_DIR=$flow_home/platforms/asap7 \
        timeout 1800 openroad -no_init -no_splash -threads 4 -exit \
        "$root/scripts/check_port_hold.tcl" > "$log" 2>&1
    status=$?

    grep -E '^(constraints|clock_gates_released|unannotated_without_load|group|held|untimed) ' "$log"

    # A mode passes only on its own pass line and a clean exit
    verdict=$(grep '^check_port_hold: ' "$log" | tail -1)
    if [ $status -eq 0 ] && [[ $verdict == "check_port_hold: PASS $mode "* ]]; then
        echo "$verdict"
    elif [[ $verdict == "check_port_hold: FAIL "* ]]; then
        echo "$verdict"
        failed=1
    else
        echo "check_port_hold: FAIL $mode ended without a verdict (exit $status), see $log"
        failed=1
    fi
done

exit $failed
