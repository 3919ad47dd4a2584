#!/usr/bin/env bash
# ============================================================================
# power_breakdown_test.sh  Power breakdown on good and broken sign-off output
# ============================================================================
#
#   tests/checks/power_breakdown_test.sh SIGNOFF_FOLDER DATABASE
#
# Each broken case is a copy of the sign-off folder, made of links to the
# real files except the one that is broken. The good run takes about a
# minute, most of it in the clock-pin session.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
script=$root/scripts/power_breakdown.py
passed=0
failed=0

if [ $# -ne 2 ] || [ ! -d "$1" ] || [ ! -f "$2" ]; then
    echo "usage: tests/checks/power_breakdown_test.sh SIGNOFF_FOLDER DATABASE"
    exit 2
fi
signoff=$(realpath "$1")
database=$(realpath "$2")
scratch=$(mktemp -d "${TMPDIR:-/tmp}/power_breakdown_test.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# A copy of the sign-off folder whose power and activity files can be replaced
make_copy() {
    local copy=$scratch/$1
    mkdir -p "$copy/power" "$copy/activity"
    ln -s "$signoff/report.json" "$copy/report.json"
    ln -s "$signoff/parasitics" "$copy/parasitics"
    for file in "$signoff"/power/*; do
        ln -s "$file" "$copy/power/"
    done
    ln -s "$signoff/activity/activity.tcl" "$copy/activity/activity.tcl"
    echo "$copy"
}

run_script() {
    local case=$1
    shift
    openroad -python -no_splash "$script" --out "$scratch/$case.rst" \
        --work "$scratch/$case.work" "$@" > "$scratch/$case.out" 2>&1
}

verdict() {
    if [ "$2" = ok ]; then
        echo "PASS  $1"
        passed=$((passed + 1))
    else
        echo "FAIL  $1"
        sed 's/^/      /' "$3" | grep -v 'WARNING ORD-0039' | tail -6
        failed=$((failed + 1))
    fi
}

# The case must end with status 1 and one FAIL line that matches the reason
expect_refusal() {
    local case=$1 reason=$2 title=$3
    shift 3
    run_script "$case" "$@"
    local status=$?
    local lines
    lines=$(grep -c '^power_breakdown: FAIL' "$scratch/$case.out")
    if [ $status = 1 ] && [ "$lines" = 1 ] && grep -q "^power_breakdown: FAIL .*$reason" "$scratch/$case.out" \
        && [ ! -e "$scratch/$case.rst" ]; then
        verdict "$title: refused ($(grep '^power_breakdown: FAIL' "$scratch/$case.out" | sed "s|$scratch/||g"))" ok
    else
        verdict "$title: not refused as expected (status $status)" bad "$scratch/$case.out"
    fi
}

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------

copy=$(make_copy missing)
rm "$copy/activity/activity.tcl"
expect_refusal missing "missing input .*activity.tcl" "missing activity file" \
    --signoff "$copy" --odb "$database"

copy=$(make_copy truncated)
rm "$copy/power/instances.tsv"
head -n 60000 "$signoff/power/instances.tsv" > "$copy/power/instances.tsv"
expect_refusal truncated "the database has .*, which instances.tsv lacks" "truncated instances.tsv" \
    --signoff "$copy" --odb "$database"

copy=$(make_copy extra)
rm "$copy/power/instances.tsv"
cp "$signoff/power/instances.tsv" "$copy/power/instances.tsv"
printf 'ghost_cell\tBUFx2_ASAP7_75t_R\t0\t0\t0\t0\n' >> "$copy/power/instances.tsv"
expect_refusal extra "instances.tsv names ghost_cell, which the database lacks" \
    "instance missing from the database" --signoff "$copy" --odb "$database"

copy=$(make_copy column)
rm "$copy/power/instances.tsv"
cut -f 1-4,6- "$signoff/power/instances.tsv" > "$copy/power/instances.tsv"
expect_refusal column "lacks column leakage_w" "instances.tsv without leakage_w" \
    --signoff "$copy" --odb "$database"

copy=$(make_copy activity)
rm "$copy/activity/activity.tcl"
sed '1000s/{/(/' "$signoff/activity/activity.tcl" > "$copy/activity/activity.tcl"
expect_refusal activity "line 1000 is not an activity line" "corrupted activity line" \
    --signoff "$copy" --odb "$database"

copy=$(make_copy total)
rm "$copy/report.json"
python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] += 1.0
json.dump(report, open(sys.argv[2], "w"), indent=1)
' "$signoff/report.json" "$copy/report.json"
expect_refusal total "groups sum to .*limit 0.1 %" "power_mw off by 1 mW" \
    --signoff "$copy" --odb "$database"

# The clock-pin session itself, on a SPEF that does not parse
copy=$(make_copy spef)
rm "$copy/parasitics"
mkdir "$copy/parasitics"
printf '*SPEF "ieee 1481-1999"\n*DIVIDER /\n*D_NET broken\n' > "$copy/parasitics/TT.spef"
expect_refusal spef "clock-pin session failed" "unreadable SPEF" \
    --signoff "$copy" --odb "$database"

# ----------------------------------------------------------------------------
# Good run, with its own clock-pin session
# ----------------------------------------------------------------------------

run_script good --signoff "$signoff" --odb "$database"
status=$?
sections=0
if [ -f "$scratch/good.rst" ]; then
    sections=$(grep -c -E '^[1-6]\. ' "$scratch/good.rst")
fi
if [ $status = 0 ] && [ "$sections" = 6 ] && ! grep -q FAIL "$scratch/good.out"; then
    verdict "release inputs: report written ($(grep '^power_breakdown:' "$scratch/good.out" \
        | sed 's/^power_breakdown: //; s/, report [^ ]* (/, /; s/)$//'))" ok
else
    verdict "release inputs: no report (status $status, $sections sections)" bad "$scratch/good.out"
fi

# A clock-pin table that no longer matches sign-off's flop power
table=$scratch/good.work/clock_pins.tsv
if [ -f "$table" ]; then
    awk -F '\t' -v OFS='\t' 'NR == 2 { $2 = $2 * 2 } { print }' "$table" > "$scratch/stale.tsv"
    expect_refusal stale "internal .* W, sign-off .* W" "clock-pin table from another run" \
        --signoff "$signoff" --odb "$database" --clock-pins "$scratch/stale.tsv"
else
    verdict "clock-pin table from another run: no table from the good run" bad "$scratch/good.out"
fi

echo "$passed passed, $failed failed"
[ $failed = 0 ]
