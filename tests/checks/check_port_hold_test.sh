#!/usr/bin/env bash
# ============================================================================
# check_port_hold_test.sh  Port-path hold check on a database under the margin
# ============================================================================
#
#   tests/checks/check_port_hold_test.sh DATABASE SPEF
# The database must miss the 10 ps margin in at least one group, as the
# final database of the earlier ECO run does at scan_in[5]. Logs go to
# build/checks/port_hold_test/CASE/MODE.log.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
checker=$root/scripts/check_port_hold.sh
work=$root/build/checks/port_hold_test
passed=0
failed=0

if [ $# -ne 2 ] || [ ! -f "$1" ] || [ ! -f "$2" ]; then
    echo "usage: tests/checks/check_port_hold_test.sh DATABASE SPEF"
    exit 2
fi
database=$(realpath "$1")
spef=$(realpath "$2")
mkdir -p "$work"
scratch=$(mktemp -d "$work/scratch.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

run_check() {
    local case=$1
    shift
    env LCE_PORT_HOLD_LOGS="$work/$case" "$@" > "$work/$case.out" 2>&1
}

verdict() {
    if [ "$2" = ok ]; then
        echo "PASS  $1"
        passed=$((passed + 1))
    else
        echo "FAIL  $1"
        sed 's/^/      /' "$3" | tail -6
        failed=$((failed + 1))
    fi
}

# Worst figure of a group in one mode, and its port
group_field() {
    awk -v mode="$2" -v group="$3" -v field="$4" \
        '$1 == "group" && $2 == mode && $3 == group { print $field }' "$1"
}

# ----------------------------------------------------------------------------
# Missing input
# ----------------------------------------------------------------------------

run_check missing "$checker" "$scratch/absent.odb" "$spef"
status=$?
if [ $status = 1 ] && grep -q '^check_port_hold: FAIL .*absent.odb does not exist' "$work/missing.out"; then
    verdict "missing database: refused" ok
else
    verdict "missing database: exit $status without the expected FAIL line" bad "$work/missing.out"
fi

# ----------------------------------------------------------------------------
# Default margin
# ----------------------------------------------------------------------------

run_check default "$checker" "$database" "$spef"
status=$?
out=$work/default.out
worst=$(awk '$1 == "group" && $2 != "mode" { print $6 }' "$out" | sort -g | head -1)
groups=$(awk '$1 == "group" && $2 != "mode"' "$out" | wc -l)
under=$(awk '$1 == "group" && $2 != "mode" && $6 < 10 { print $2 " " $3 }' "$out")
named=1
while read -r mode group; do
    [ -n "$mode" ] || continue
    grep -q "^check_port_hold: FAIL $mode .*\b$group [-0-9.]* ps at .*(limit 10 ps)" "$out" || named=0
done <<< "$under"
if [ $status = 1 ] && [ "$groups" = 10 ] && [ -n "$under" ] && [ $named = 1 ]; then
    verdict "default margin: refused at $(echo "$under" | tr '\n' ' ')(worst $worst ps)" ok
else
    verdict "default margin: exit $status, $groups group lines, no group named under 10 ps" bad "$out"
fi

# ----------------------------------------------------------------------------
# Margin at the database's own figure
# ----------------------------------------------------------------------------

# The limit is the worst group figure rounded down, so the same figures pass
limit=$(awk -v worst="${worst:-0}" 'BEGIN { value = int(worst); if (value > worst) value--; print value }')
run_check lowered env LCE_PORT_HOLD_LIMIT="$limit" "$checker" "$database" "$spef"
status=$?
out=$work/lowered.out
same=1
for mode in func shift; do
    for group in in x2 out cfg test; do
        before=$(group_field "$work/default.out" $mode $group 6)
        after=$(group_field "$out" $mode $group 6)
        [ -n "$before" ] && [ "$before" = "$after" ] || same=0
    done
done
if [ $status = 0 ] && [ "$(grep -c '^check_port_hold: PASS ' "$out")" = 2 ] && [ $same = 1 ]; then
    verdict "limit $limit ps: both modes pass with the same figures" ok
else
    verdict "limit $limit ps: exit $status, or the figures changed" bad "$out"
fi

# ----------------------------------------------------------------------------
# Broken constraints
# ----------------------------------------------------------------------------

# In func, the worst cfg port's minimum external delay is lowered from 0 so
# that its slack ends 20 ps under the limit. In shift, out_tvalid loses its
# hold check.
port=$(group_field "$work/default.out" func cfg 7)
slack=$(group_field "$work/default.out" func cfg 6)
lowering=$(awk -v slack="${slack:-0}" -v limit="$limit" \
    'BEGIN { value = slack - limit; step = int(value); if (step < value) step++; print step + 20 }')
expected=$(awk -v slack="${slack:-0}" -v lowering="$lowering" 'BEGIN { printf "%.2f", slack - lowering }')
case $port in
    cfg_ack|cfg_rdata*) command=set_output_delay ;;
    *)                  command=set_input_delay ;;
esac
cp "$root/constraints/lce_func.sdc" "$scratch/func.sdc"
echo "$command {*}\$cfg_outside -min -$lowering [get_ports {$port}]" >> "$scratch/func.sdc"
cp "$root/constraints/lce_shift.sdc" "$scratch/shift.sdc"
echo "set_false_path -hold -to [get_ports out_tvalid]" >> "$scratch/shift.sdc"

run_check broken env LCE_PORT_HOLD_LIMIT="$limit" LCE_FUNC_SDC="$scratch/func.sdc" \
    LCE_SHIFT_SDC="$scratch/shift.sdc" "$checker" "$database" "$spef"
status=$?
out=$work/broken.out
reported=$(grep '^check_port_hold: FAIL func ' "$out" | grep -F " ps at $port " \
    | sed -n 's/.*[ ]cfg \([-0-9.]*\) ps at .*/\1/p')
if [ $status = 1 ] && [ -n "$reported" ] \
    && awk -v reported="$reported" -v expected="$expected" \
        'BEGIN { exit !(reported - expected < 0.015 && expected - reported < 0.015) }'; then
    verdict "func, $port lowered by $lowering ps: refused at $reported ps" ok
else
    verdict "func, $port lowered by $lowering ps: no FAIL line at $expected ps" bad "$out"
fi
if [ $status = 1 ] && grep -q '^untimed shift out_tvalid ' "$out" \
    && grep -q '^check_port_hold: FAIL shift 1 ports without a timed hold path, for example out_tvalid' "$out"; then
    verdict "shift, out_tvalid without hold check: refused" ok
else
    verdict "shift, out_tvalid without hold check: no FAIL line for the untimed port" bad "$out"
fi

# ----------------------------------------------------------------------------
# Broken parasitics
# ----------------------------------------------------------------------------

# The net between scan_in[5] and its port buffer is dropped from the SPEF
index=$(grep -m1 -E '^\*[0-9]+ scan_in\\?\[5\\?\]$' "$spef" | cut -d' ' -f1)
awk -v net="$index" '$1 == "*D_NET" && $2 == net { skip = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
    "$spef" > "$scratch/cut.spef"
run_check cut env LCE_PORT_HOLD_LIMIT="$limit" "$checker" "$database" "$scratch/cut.spef"
status=$?
out=$work/cut.out
if [ -n "$index" ] && [ $status = 1 ] \
    && [ "$(grep -c '^check_port_hold: FAIL .* the SPEF leaves .*scan_in.5.* unannotated' "$out")" = 2 ]; then
    verdict "SPEF without the scan_in[5] net: refused in both modes" ok
else
    verdict "SPEF without the scan_in[5] net: exit $status without the expected FAIL lines" bad "$out"
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
