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
    grep -E '^FAIL  [a-z0-9]+ (inputs|outputs) in (func|shift) mode at (slow|fast), (setup|hold): flat' "$1" \
        | cut -d: -f1 | sort
}

# Difference, model minus flat, of one pair of the given run
given_difference() {
    awk -v mode="$1" -v corner="$2" -v interface="$3" -v ports="$4" -v check="$5" \
        '$1 == mode && $2 == corner && $3 == interface && $4 == ports && $5 == check && NF >= 9 { print $8 }' \
        "$scratch/given.log"
}

# Liberty check on one mode and corner, with the given run's flat timing
run_liberty() {
    local name=$1 folder=$2 mode=$3 corner=$4
    run_check "$name" "$folder" --parts liberty --modes "$mode" --corners "$corner" \
        --reuse-flat "$scratch/given.work"
}

# ----------------------------------------------------------------------------
# Given views
# ----------------------------------------------------------------------------

run_check given "$views"
status=$?
log=$scratch/given.log
if [ $status = 0 ] && grep -q '^check_views: PASS lef and liberty in func and shift at slow and fast' "$log" \
    && grep -q '^ok    80 slack pairs compared' "$log" && grep -q '^ok    LEF pin edges as planned' "$log"; then
    verdict "given views: pass, 80 slack pairs within the bound" ok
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

garbled=$(grep -nm1 'RECT  [0-9.]* ' "$views/lce.lef" | cut -d: -f1)
sed '0,/RECT  [0-9.]* /s//RECT  7z.5 /' "$views/lce.lef" | broken_views garbled_lef lce.lef
expect_fail "LEF with a garbled coordinate" "LEF: .* line $garbled: 'RECT' in pin cfg_ack not parsed" \
    "$scratch/garbled_lef" --parts lef

awk '/^  OBS$/ { obs = 1 } obs && $1 == "RECT" && !done++ { $2 = "0z" } { print }' "$views/lce.lef" \
    | broken_views garbled_obs lce.lef
expect_fail "LEF with a garbled obstruction" "LEF: .* line [0-9]+: 'RECT' in the obstructions not parsed" \
    "$scratch/garbled_obs" --parts lef

mkdir "$scratch/no_shift"
ln -s "$views"/* "$scratch/no_shift/"
rm "$scratch/no_shift/lce_shift.sdc"
expect_fail "views without lce_shift.sdc" 'lce_shift.sdc does not exist' "$scratch/no_shift" --parts lef

# An obstruction of exactly cfg_ack's shape on its own layer
awk '/^  PIN cfg_ack$/ { inside = 1 }
     inside && $1 == "LAYER" { layer = $2 }
     inside && $1 == "RECT" && box == "" { box = $0 }
     /^  END cfg_ack$/ { inside = 0 }
     { print }
     /^  OBS$/ { obs = 1 }
     obs && $1 == "LAYER" && $2 == layer { print box }' "$views/lce.lef" | broken_views covered_pin lce.lef
expect_fail "LEF with cfg_ack under an obstruction" 'LEF pins clear of obstructions on their own layers: 1, cfg_ack$' \
    "$scratch/covered_pin" --parts lef

# An M9 obstruction of exactly one VDD strap
awk '/^  PIN VDD$/ { inside = 1 }
     inside && $1 == "RECT" && box == "" { box = $0 }
     /^  END VDD$/ { inside = 0 }
     { print }
     /^  OBS$/ { obs = 1 }
     obs && $1 == "LAYER" && $2 == "M9" { print box }' "$views/lce.lef" | broken_views covered_supply lce.lef
expect_fail "LEF with a VDD strap under an M9 obstruction" 'LEF pins clear of obstructions on their own layers: 1, VDD$' \
    "$scratch/covered_supply" --parts lef

# Every layer obstructed over the whole outline, as write_abstract_lef
# -bloat_occupied_layers writes it
awk '/^  SIZE / { size = $2 " " $4 }
     /^  OBS$/ { obs = 1 }
     obs && $1 == "LAYER" { layer = $2 }
     obs && $1 == "RECT" { if (!done[layer]++) print "     RECT  0 0 " size " ;"; next }
     { print }' "$views/lce.lef" | broken_views bloated lce.lef
expect_fail "LEF obstructed over the whole outline" \
    'LEF pins clear of obstructions on their own layers: 375, VDD VSS cfg_ack' "$scratch/bloated" --parts lef

# M7 obstructed on both sides of a 2 um slot across the block
awk '/^  SIZE / { width = $2; height = $4 }
     /^  OBS$/ { obs = 1 }
     obs && $1 == "LAYER" { layer = $2 }
     obs && layer == "M7" && $1 == "RECT" {
         if (!done++) print "     RECT  0 0 100 " height " ;\n     RECT  102 0 " width " " height " ;"
         next
     }
     { print }' "$views/lce.lef" | broken_views slotted lce.lef
expect_fail "LEF with a slot in the M7 obstruction" 'LEF obstructs M1, .* supply columns: 1, M7@101\.000,' \
    "$scratch/slotted" --parts lef

# ----------------------------------------------------------------------------
# Fast model read as the slow one
# ----------------------------------------------------------------------------

broken_views ff_as_ss lce_func_ss_late.lib < "$views/lce_func_ff_late.lib"
expect_fail "lce_func_ff_late.lib as lce_func_ss_late.lib" \
    'lce_func_ss_late.lib holds library lce_func_ff_late \(expected lce_func_ss_late\)' \
    "$scratch/ff_as_ss" --parts liberty --modes func --corners slow --reuse-flat "$scratch/given.work"

# A model cut short stops the parent session
head -n 2000 "$views/lce_func_ss_late.lib" | broken_views cut_model lce_func_ss_late.lib
expect_fail "lce_func_ss_late.lib cut short" '^FAIL  parent func slow ended with exit' \
    "$scratch/cut_model" --parts liberty --modes func --corners slow --reuse-flat "$scratch/given.work"

# With the slow models' names and nominal values, only the timing can tell
mkdir "$scratch/ff_renamed"
ln -s "$views"/* "$scratch/ff_renamed/"
for side in early late; do
    rm "$scratch/ff_renamed/lce_func_ss_$side.lib"
    sed -e "s/^library (lce_func_ff_$side)/library (lce_func_ss_$side)/" \
        -e 's/nom_temperature : [0-9.]*;/nom_temperature : 100;/' \
        -e 's/nom_voltage : 0\.77;/nom_voltage : 0.63;/' \
        -e 's/voltage_map (VDD, 0\.77);/voltage_map (VDD, 0.63);/' \
        "$views/lce_func_ff_$side.lib" > "$scratch/ff_renamed/lce_func_ss_$side.lib"
done
run_liberty ff_renamed "$scratch/ff_renamed" func slow
status=$?
log=$scratch/ff_renamed.log
refused=$(pair_failures "$log" | wc -l)
headers=$(grep -c '^FAIL  lce_func_ss' "$log")
if [ $status = 1 ] && [ "$refused" -ge 10 ] && [ "$headers" = 0 ]; then
    verdict "fast models renamed to lce_func_ss: refused on $refused of 20 slack pairs" ok
else
    verdict "fast models renamed to lce_func_ss: exit $status, $refused slack pairs refused, $headers header failures" \
        bad "$log"
fi
grep -E '^FAIL  [a-z0-9]+ (inputs|outputs) in func mode at slow' "$log" | head -4 | cut -c1-130 | sed 's/^/      /'

# ----------------------------------------------------------------------------
# Models just outside the bound
# ----------------------------------------------------------------------------

# Adds a delta to every value of the tables of one kind of arc of one pin
shift_arc() {
    local source=$1 pin=$2 kind=$3 delta=$4
    python3 - "$source" "$pin" "$kind" "$delta" <<'SHIFT'
import re, sys
path, pin, kind, delta = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(path).read()
start = text.index(f'pin("{pin}") {{')
end = text.index("\n    }\n", start)
block = text[start:end]
changed = 0
def shift_timing(match):
    global changed
    if f"timing_type : {kind};" not in match.group(0):
        return match.group(0)
    changed += 1
    def shift_values(values):
        return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + delta:.4f}", values.group(0))
    return re.sub(r"values \([^;]*\);", shift_values, match.group(0))
block = re.sub(r"timing\(\) \{.*?\n      \}", shift_timing, block, flags=re.S)
if changed != 1:
    sys.exit(f"shift_arc: {changed} {kind} arcs on {pin}")
sys.stdout.write(text[:start] + block + text[end:])
SHIFT
}

# in_tready is the one output of the input stream. Its early delays are
# raised until the model reads hold 5 ps better than the flat block.
difference=$(given_difference func fast in output hold)
delta=$(python3 -c "print(5.0 - float('${difference:-nan}'))")
shift_arc "$views/lce_func_ff_early.lib" in_tready rising_edge "$delta" \
    | broken_views hold_optimistic lce_func_ff_early.lib
expect_fail "in_tready hold arc 5 ps optimistic (delays +$delta ps)" \
    '^FAIL  in outputs in func mode at fast, hold: flat .* model \+5\.0 ps' \
    "$scratch/hold_optimistic" --parts liberty --modes func --corners fast --reuse-flat "$scratch/given.work"

# out_tready is the one input of the output stream. Its setup constraint is
# raised until the model reads setup 15 ps worse than the flat block.
difference=$(given_difference func slow out input setup)
delta=$(python3 -c "print(15.0 + float('${difference:-nan}'))")
mkdir "$scratch/setup_pessimistic"
ln -s "$views"/* "$scratch/setup_pessimistic/"
for side in early late; do
    rm "$scratch/setup_pessimistic/lce_func_ss_$side.lib"
    shift_arc "$views/lce_func_ss_$side.lib" out_tready setup_rising "$delta" \
        > "$scratch/setup_pessimistic/lce_func_ss_$side.lib"
done
expect_fail "out_tready setup arc 15 ps pessimistic (constraint +$delta ps)" \
    '^FAIL  out inputs in func mode at slow, setup: flat .* model -15\.0 ps' \
    "$scratch/setup_pessimistic" --parts liberty --modes func --corners slow --reuse-flat "$scratch/given.work"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
