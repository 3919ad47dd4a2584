#!/bin/bash
# ============================================================================
# eco_recover_test.sh  Flavour recovery refused without its reverts
# ============================================================================
#
#   tests/checks/eco_recover_test.sh ECO_RESULTS
#
# Runs the swap-only ECO on a copy of ECO_RESULTS/7_0_start.* twice: as the
# flow does, which must pass, and with the reverts left out, which must stop
# on the setup floor.

set -u
source_dir=$(cd "$1" && pwd)
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for file in 7_0_start.odb 7_0_start.sdc 7_0_start.spef; do
    if [ ! -f "$source_dir/$file" ]; then
        echo "eco_recover_test: FAIL $source_dir/$file is missing"
        exit 1
    fi
    ln -s "$source_dir/$file" "$work/$file"
done

# The ECO's margins as the Makefile sets them
setup_margin=$(sed -n 's/^ECO_SETUP_MARGIN *:= *\([0-9]*\).*/\1/p' "$root/Makefile")
hold_margin=$(sed -n 's/^ECO_HOLD_MARGIN *:= *\([0-9]*\).*/\1/p' "$root/Makefile")
if [ -z "$setup_margin" ] || [ -z "$hold_margin" ]; then
    echo "eco_recover_test: FAIL no ECO_SETUP_MARGIN or ECO_HOLD_MARGIN in the Makefile"
    exit 1
fi

run_eco() {
    make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" \
        DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" \
        RESULTS_DIR="$work" LOG_DIR="$work" REPORTS_DIR="$work" OBJECTS_DIR="$work/objects" \
        NUM_CORES=4 run RUN_SCRIPT="$root/flow/eco.tcl" RUN_LOG_NAME_STEM=eco_$1 \
        LCE_ECO_SETUP_MARGIN=$setup_margin LCE_ECO_HOLD_MARGIN=$hold_margin LCE_ECO_ROUTE=0 LCE_ECO_REROUTE=all \
        LCE_RECOVER_REVERT=$2 > "$work/eco_$1.out" 2>&1
}

failed=0
if run_eco flow 1 && grep -q "^recover: after recovery" "$work/eco_flow.out"; then
    echo "PASS  as in the flow: $(grep '^recover: after recovery' "$work/eco_flow.out")"
else
    echo "FAIL  as in the flow: $(grep -m1 'Error\|error' "$work/eco_flow.out")"
    failed=1
fi
if run_eco bare 0; then
    echo "FAIL  without reverts: the ECO passed"
    failed=1
elif grep -q "still under the floor" "$work/eco_bare.out"; then
    echo "PASS  without reverts: refused ($(grep -m1 'still under the floor' "$work/eco_bare.out"))"
else
    echo "FAIL  without reverts: stopped for another reason: $(grep -m1 'Error' "$work/eco_bare.out")"
    failed=1
fi
exit $failed
