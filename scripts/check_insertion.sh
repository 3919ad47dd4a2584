#!/usr/bin/env bash
# ============================================================================
# check_insertion.sh  Clock insertion delay at the slow and fast corners
# ============================================================================
#
#   scripts/check_insertion.sh DATABASE [SPEF]
# Logs go to build/checks/insertion/CORNER.log.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
logs=$root/build/checks/insertion

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: scripts/check_insertion.sh DATABASE [SPEF]"
    exit 2
fi
database=$(realpath -m "$1")
spef=${2:+$(realpath -m "$2")}

if [ ! -f "$database" ]; then
    echo "check_insertion: FAIL $database does not exist"
    exit 1
fi
if [ -n "$spef" ] && [ ! -f "$spef" ]; then
    echo "check_insertion: FAIL $spef does not exist"
    exit 1
fi
mkdir -p "$logs"

failed=0
for corner in slow fast; do
    log=$logs/$corner.log
    LCE_ROOT=$root LCE_DB=$database LCE_SPEF=$spef LCE_CORNER=$corner \
        PLATFORM_DIR=$flow_home/platforms/asap7 \
        timeout 1800 openroad -no_init -no_splash -threads 4 -exit \
        "$root/scripts/check_insertion.tcl" > "$log" 2>&1
    status=$?

    grep -E '^(parasitics|insertion_|port_)' "$log"

    # A corner passes only on its own pass line and a clean exit
    verdict=$(grep '^check_insertion: ' "$log" | tail -1)
    if [ $status -eq 0 ] && [[ $verdict == "check_insertion: PASS $corner "* ]]; then
        echo "$verdict"
    elif [[ $verdict == "check_insertion: FAIL "* ]]; then
        echo "$verdict"
        failed=1
    else
        echo "check_insertion: FAIL $corner ended without a verdict (exit $status), see $log"
        failed=1
    fi
done

exit $failed
