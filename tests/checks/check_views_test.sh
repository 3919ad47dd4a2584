#!/usr/bin/env bash
# ============================================================================
# check_views_test.sh  View check on given and broken views
# ============================================================================
#
# Run from anywhere on a views folder and the folder of its final database:
#   tests/checks/check_views_test.sh VIEWS RESULTS

set -u

if [ $# -ne 2 ]; then
    echo "usage: tests/checks/check_views_test.sh VIEWS RESULTS"
    exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
views=$(realpath -m "$1")
results=$(realpath -m "$2")
scratch=$(mktemp -d /tmp/check_views_test.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

run_check() {
    local name=$1 folder=$2
    shift 2
    python3 "$root/scripts/check_views.py" --views "$folder" \
        --db "$results/6_final.odb" --def "$results/6_final.def" \
        --spef "$results/6_final.spef" --netlist "$results/6_final.v" \
        --work "$scratch/$name.work" "$@" > "$scratch/$name.log" 2>&1
}

verdict() {
    if [ "$2" = ok ]; then
        echo "PASS  $1"
        passed=$((passed + 1))
    else
        echo "FAIL  $1"
        grep -E '^(FAIL|check_views)' "$3" | head -6 | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

# Copy of the views with one file replaced by the standard input
broken_views() {
    local name=$1 file=$2
    mkdir "$scratch/$name"
    ln -s "$views"/* "$scratch/$name/"
    rm "$scratch/$name/$file"
    cat > "$scratch/$name/$file"
}

expect_fail() {
    local name=$1 reason=$2
    shift 2
    run_check "$name" "$@"
    local status=$?
    local log=$scratch/$name.log
    if [ $status = 1 ] && grep -Eq "$reason" "$log" && grep -q '^check_views: FAIL' "$log"; then
        verdict "$name: refused, $(grep -Em1 "$reason" "$log" | cut -c1-100)" ok
    else
        verdict "$name: exit $status without the expected failure" bad "$log"
    fi
}

pair_failures() {
    grep -E '^FAIL  [a-z0-9]+ (inputs|outputs) at (slow|fast), (setup|hold): flat' "$1" | cut -d: -f1 | sort
}

# ----------------------------------------------------------------------------
# Given views
# ----------------------------------------------------------------------------

run_check given "$views"
status=$?
log=$scratch/given.log
explained=$(grep -cE '  explained by [a-z ]+$' "$log")
if [ $status = 0 ] && grep -q '^check_views: PASS lef and liberty at slow and fast' "$log" \
    && grep -q '^ok    40 slack pairs compared' "$log" && grep -q '^ok    LEF pin edges as planned' "$log"; then
    verdict "given views: pass, 40 slack pairs within 5 ps or explained ($explained explained)" ok
else
    verdict "given views: exit $status, $(pair_failures "$log" | wc -l) slack pairs refused" bad "$log"
fi
sed -n '/^Worst slack/,/^$/p' "$log"

# ----------------------------------------------------------------------------
# Broken abstracts
# ----------------------------------------------------------------------------

# cfg_ack sits on the north edge. Its copy touches the south edge instead.
awk '/^  PIN cfg_ack$/ { inside = 1 }
     inside && $1 == "RECT" { height = $5 - $3; $3 = 0; $5 = height }
     { print }
     /^  END cfg_ack$/ { inside = 0 }' "$views/lce.lef" | broken_views moved_pin lce.lef
expect_fail "LEF with cfg_ack on the south edge" 'LEF pin edges as in the DEF \(LEF/DEF\): 1, cfg_ack south/north' \
    "$scratch/moved_pin" --parts lef

awk '/^  PIN cfg_ack$/ { skip = 1 } !skip { print } /^  END cfg_ack$/ { skip = 0 }' "$views/lce.lef" \
    | broken_views missing_pin lce.lef
expect_fail "LEF without cfg_ack" 'LEF has each of the 375 DEF ports: 1, cfg_ack' "$scratch/missing_pin" --parts lef

awk '/^  PIN VDD$/ { inside = 1 } inside && /LAYER M9/ { sub("M9", "M8") } { print } /^  END VDD$/ { inside = 0 }' \
    "$views/lce.lef" | broken_views supply_layer lce.lef
expect_fail "LEF with VDD on M8" 'LEF pin VDD has [0-9]+ shapes on M8 \(plan M9\)' "$scratch/supply_layer" --parts lef

sed '0,/RECT  [0-9.]* /s//RECT  7z.5 /' "$views/lce.lef" | broken_views garbled_lef lce.lef
expect_fail "LEF with a garbled coordinate" "LEF: .* line 17: 'RECT' in pin cfg_ack not parsed" \
    "$scratch/garbled_lef" --parts lef

mkdir "$scratch/no_ff"
ln -s "$views"/* "$scratch/no_ff/"
rm "$scratch/no_ff/lce_ff.lib"
expect_fail "views without lce_ff.lib" 'lce_ff.lib does not exist' "$scratch/no_ff" --parts lef

# ----------------------------------------------------------------------------
# Fast model read as the slow one
# ----------------------------------------------------------------------------

broken_views ff_as_ss lce_ss.lib < "$views/lce_ff.lib"
expect_fail "lce_ff.lib as lce_ss.lib" 'lce_ss.lib holds library lce_ff \(expected lce_ss\)' \
    "$scratch/ff_as_ss" --parts liberty --corners slow

# A model cut short stops the parent session
head -n 2000 "$views/lce_ss.lib" | broken_views cut_model lce_ss.lib
expect_fail "lce_ss.lib cut short" '^FAIL  parent slow ended with exit' "$scratch/cut_model" --parts liberty --corners slow

# With the slow model's name and nominal values, only the timing can tell.
# The fast model's input pairs can fall inside the input allowances, so every
# output pair must be refused: setup beyond its bound and hold in the
# direction that no allowance covers.
sed -e 's/^library (lce_ff)/library (lce_ss)/' \
    -e 's/nom_temperature *: 0\.0;/nom_temperature : 100.0;/' \
    -e 's/nom_voltage *: 0\.77;/nom_voltage : 0.63;/' "$views/lce_ff.lib" | broken_views ff_renamed lce_ss.lib
run_check ff_renamed "$scratch/ff_renamed" --parts liberty --corners slow
status=$?
log=$scratch/ff_renamed.log
refused=$(pair_failures "$log" | wc -l)
outputs=$(pair_failures "$log" | grep -c ' outputs at slow, ')
pessimistic=$(grep -cE '^FAIL  [a-z0-9]+ outputs at slow, hold: .* model -[0-9.]+ ps' "$log")
headers=$(grep -c '^FAIL  lce_ss.lib' "$log")
if [ $status = 1 ] && [ "$outputs" = 10 ] && [ "$pessimistic" -gt 0 ] && [ "$headers" = 0 ]; then
    verdict "lce_ff.lib renamed to lce_ss: refused on $refused of 20 slack pairs, all 10 output pairs among them" ok
else
    verdict "lce_ff.lib renamed to lce_ss: exit $status, $outputs of 10 output pairs refused, $headers header failures" \
        bad "$log"
fi
grep -E '^FAIL  [a-z0-9]+ (inputs|outputs) at slow' "$log" | head -4 | cut -c1-130 | sed 's/^/      /'

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
