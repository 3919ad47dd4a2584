#!/usr/bin/env bash
# ============================================================================
# parent_checks_test.sh  Trial parent checks on good and broken inputs
# ============================================================================
#
#   LCE_PARENT_WORK=DIR LCE_PARENT_LEF=LEF LCE_PARENT_MODELS='NAME=LIB ...' \
#       scripts/parent_checks_test.sh
# Needs a finished make parent in DIR, whose report folder gives the good
# inputs. Each broken copy must make its check fail. Scratch files go to
# DIR/report_test.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
passed=0
failed=0

for name in LCE_PARENT_WORK LCE_PARENT_LEF LCE_PARENT_MODELS; do
    if [ -z "${!name:-}" ]; then
        echo "parent_checks_test: $name is not set"
        exit 2
    fi
done
work=$LCE_PARENT_WORK
good=$work/report
for file in "$good/power.log" "$good/timing/func_slow.log" "$work/results/6_final.odb" \
            "$work/results/6_final.def" "$work/logs/5_2_route.log"; do
    if [ ! -f "$file" ]; then
        echo "parent_checks_test: $file does not exist; run make parent first"
        exit 2
    fi
done
scratch=$work/report_test
rm -rf "$scratch"
mkdir -p "$scratch"

models=()
declare -A model
for item in $LCE_PARENT_MODELS; do
    models+=(--model "$item")
    model[${item%%=*}]=${item#*=}
done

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

# Summary on a copy of the good inputs, with one file swapped in
report() {
    local case=$1 route_log=$2 drc=$3 power=$4 timing=$5
    python3 "$root/scripts/parent_report.py" --route-log "$route_log" --drc-report "$drc" \
        --power-log "$power" --timing-dir "$timing" --logs "$work/logs" \
        --lef "$LCE_PARENT_LEF" "${models[@]}" --run test --out "$scratch/$case.txt" > "$scratch/$case.out" 2>&1
}

expect_fail() {
    local label=$1 case=$2 pattern=$3 status=$4
    if [ "$status" != 0 ] && grep -q -- "$pattern" "$scratch/$case.out"; then
        verdict "$label: refused" ok
    else
        verdict "$label: not refused (exit $status)" bad "$scratch/$case.out"
    fi
}

route_log=$work/logs/5_2_route.log
drc=$work/reports/5_route_drc.rpt

# ----------------------------------------------------------------------------
# Good inputs
# ----------------------------------------------------------------------------

report good "$route_log" "$drc" "$good/power.log" "$good/timing"
status=$?
if [ $status = 0 ] && grep -q '^parent_report: PASS' "$scratch/good.out"; then
    verdict "finished build: passes" ok
else
    verdict "finished build: does not pass (exit $status)" bad "$scratch/good.out"
fi

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

report route_missing "$scratch/absent.log" "$drc" "$good/power.log" "$good/timing"
expect_fail "missing route log" route_missing "absent.log does not exist" $?

sed 's/Number of violations = 0\./Number of violations = 3./' "$route_log" > "$scratch/route_bad.log"
report route_bad "$scratch/route_bad.log" "$drc" "$good/power.log" "$good/timing"
expect_fail "route log ending with 3 violations" route_bad "detailed route ended with 3 violations" $?

grep -v 'DRT-0199' "$route_log" > "$scratch/route_cut.log"
report route_cut "$scratch/route_cut.log" "$drc" "$good/power.log" "$good/timing"
expect_fail "route log without a count" route_cut "no violation count" $?

printf 'violation type: Short\n\tsrcs: net:a net:b\n' > "$scratch/drc_bad.rpt"
report drc_bad "$route_log" "$scratch/drc_bad.rpt" "$good/power.log" "$good/timing"
expect_fail "DRC report with an entry" drc_bad "1 in the report" $?

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# The M9 straps across the block are removed, so the block's supply pins
# are reached by nothing
cat > "$scratch/cut_db.tcl" <<EOF
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_db $work/results/6_final.odb
set block [ord::get_db_block]
set box [[\$block findInst u_lce] getBBox]
set removed 0
foreach swire [[\$block findNet VDD] getSWires] {
    foreach shape [\$swire getWires] {
        if {![\$shape isVia] && [[\$shape getTechLayer] getName] eq "M9"
                && [\$shape yMin] >= [\$box yMin] - 2000 && [\$shape yMax] <= [\$box yMax] + 2000} {
            odb::dbSBox_destroy \$shape
            incr removed
        }
    }
}
puts "removed \$removed"
write_db $scratch/cut.odb
EOF
openroad -no_init -no_splash -exit "$scratch/cut_db.tcl" > "$scratch/cut_db.out" 2>&1
if ! grep -q '^removed [1-9]' "$scratch/cut_db.out"; then
    verdict "broken database for the supply check: not written" bad "$scratch/cut_db.out"
else
    LCE_ROOT=$root PLATFORM_DIR=$platform LCE_PARENT_DB=$scratch/cut.odb \
        openroad -no_init -no_splash -exit "$root/scripts/parent_power.tcl" > "$scratch/power_cut.log" 2>&1
    status=$?
    if [ $status != 0 ] && grep -q '^parent_power: FAIL VDD' "$scratch/power_cut.log" \
            && grep -q 'Unconnected instance u_lce/VDD' "$scratch/power_cut.log"; then
        verdict "VDD straps cut at the block: refused" ok
    else
        verdict "VDD straps cut at the block: not refused (exit $status)" bad "$scratch/power_cut.log"
    fi
    report power_cut "$route_log" "$drc" "$scratch/power_cut.log" "$good/timing"
    expect_fail "summary of the cut supply" power_cut "supply VDD not connected" $?
fi

LCE_ROOT=$root PLATFORM_DIR=$platform LCE_PARENT_DB=$scratch/absent.odb \
    openroad -no_init -no_splash -exit "$root/scripts/parent_power.tcl" > "$scratch/power_missing.out" 2>&1
expect_fail "missing database for the supply check" power_missing "absent.odb does not exist" $?

grep -v 'VSS' "$good/power.log" > "$scratch/power_short.log"
report power_short "$route_log" "$drc" "$scratch/power_short.log" "$good/timing"
expect_fail "supply log without VSS" power_short "no verdict for VSS" $?

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

copy_timing() {
    rm -rf "$scratch/$1"
    cp -r "$good/timing" "$scratch/$1"
}

copy_timing timing_cut
grep -v 'parent_timing: done' "$good/timing/func_fast.log" > "$scratch/timing_cut/func_fast.log"
report timing_cut "$route_log" "$drc" "$good/power.log" "$scratch/timing_cut"
expect_fail "timing session without its end" timing_cut "session did not finish" $?

copy_timing timing_group
grep -v 'parent_timing: slack func slow setup x2 outputs' "$good/timing/func_slow.log" \
    > "$scratch/timing_group/func_slow.log"
report timing_group "$route_log" "$drc" "$good/power.log" "$scratch/timing_group"
expect_fail "timing session without a group" timing_group "no x2 outputs line" $?

copy_timing timing_garbled
sed 's/^\(parent_timing: slack func slow setup in inputs\) [-0-9.]*/\1 fast/' "$good/timing/func_slow.log" \
    > "$scratch/timing_garbled/func_slow.log"
report timing_garbled "$route_log" "$drc" "$good/power.log" "$scratch/timing_garbled"
expect_fail "unparsed timing line" timing_garbled "unparsed line" $?

copy_timing timing_none
sed 's/^\(parent_timing: slack func fast hold cfg outputs\) [-0-9.]* [0-9]*/\1 none 0/' \
    "$good/timing/func_fast.log" > "$scratch/timing_none/func_fast.log"
report timing_none "$route_log" "$drc" "$good/power.log" "$scratch/timing_none"
expect_fail "functional group without a timed path" timing_none "cfg outputs has no timed path" $?

copy_timing timing_negative
sed 's/^\(parent_timing: slack func fast hold out outputs\) [-0-9.]*/\1 -4.2/' \
    "$good/timing/func_fast.log" > "$scratch/timing_negative/func_fast.log"
report timing_negative "$route_log" "$drc" "$good/power.log" "$scratch/timing_negative"
expect_fail "negative hold slack" timing_negative "func hold out outputs slack -4.2 ps" $?

LCE_ROOT=$root PLATFORM_DIR=$platform LCE_PARENT_DB=$work/results/6_final.odb \
    LCE_PARENT_SPEF=$scratch/absent.spef LCE_PARENT_MODE=func LCE_PARENT_CORNER=slow \
    LCE_PARENT_EARLY=${model[FUNC_SS_EARLY]} LCE_PARENT_LATE=${model[FUNC_SS_LATE]} \
    openroad -no_init -no_splash -exit "$root/scripts/parent_timing.tcl" > "$scratch/timing_spef.out" 2>&1
expect_fail "timing session without its SPEF" timing_spef "absent.spef does not exist" $?

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

awk '/^COMPONENTS/,/^END COMPONENTS/ { next } { print }' "$work/results/6_final.def" > "$scratch/no_components.def"
python3 "$root/scripts/parent_picture.py" --def "$scratch/no_components.def" --lef "$LCE_PARENT_LEF" \
    --out "$scratch/picture.png" > "$scratch/picture.out" 2>&1
expect_fail "DEF without components" picture "no COMPONENTS section" $?

echo "parent_checks_test: $passed passed, $failed failed"
[ $failed = 0 ]
