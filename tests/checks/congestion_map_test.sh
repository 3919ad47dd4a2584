#!/usr/bin/env bash
# ============================================================================
# congestion_map_test.sh  Congestion map on small, broken and routed DEFs
# ============================================================================
#
# Run from anywhere, optionally with a routed DEF:
#   tests/checks/congestion_map_test.sh [DEF]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON_EXE:-python3}
scratch=$(mktemp -d /tmp/congestion_map_test.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

run_map() {
    "$python" "$root/scripts/congestion_map.py" "$@" > "$scratch/out.log" 2>&1
}

verdict() {
    if [ "$2" = ok ]; then
        echo "PASS  $1"
        passed=$((passed + 1))
    else
        echo "FAIL  $1"
        sed 's/^/      /' "$scratch/out.log" | tail -4
        failed=$((failed + 1))
    fi
}

expect_fail() {
    local name=$1 reason=$2
    shift 2
    run_map "$@"
    local status=$?
    if [ $status = 1 ] && grep -q "^congestion_map: FAIL .*$reason" "$scratch/out.log"; then
        verdict "$name: refused, $(grep '^congestion_map: FAIL' "$scratch/out.log" | cut -c1-90)" ok
    else
        verdict "$name: exit $status without the expected FAIL line" bad
    fi
}

# ----------------------------------------------------------------------------
# Small DEF
# ----------------------------------------------------------------------------

# A 10 um die cut into four 5 um tiles. M2 has five tracks in each tile
# row, so 25 um of M2 capacity a tile. Five full M2 wires fill the lower
# left tile, and 2.5 um more goes into the lower right one. The stripe
# in SPECIALNETS would fill the upper tiles if it were counted.
write_def() {
    {
        echo 'VERSION 5.8 ;'
        echo 'DESIGN small ;'
        echo 'UNITS DISTANCE MICRONS 1000 ;'
        echo 'DIEAREA ( 0 0 ) ( 10000 10000 ) ;'
        echo 'TRACKS Y 500 DO 10 STEP 1000 LAYER M2 ;'
        echo 'TRACKS X 50 DO 100 STEP 100 LAYER M2 ;'
        for layer in M3 M4 M5 M6 M7; do
            echo "TRACKS X 50 DO 100 STEP 100 LAYER $layer ;"
            echo "TRACKS Y 50 DO 100 STEP 100 LAYER $layer ;"
        done
        echo 'SPECIALNETS 1 ;'
        echo '    - VDD ( * VDD ) + USE POWER'
        echo '      + ROUTED M2 500 + SHAPE STRIPE ( 0 7500 ) ( 10000 7500 ) ;'
        echo 'END SPECIALNETS'
        cat
        echo 'END DESIGN'
    } > "$1"
}

routed_nets() {
    echo 'NETS 2 ;'
    echo '    - a ( u1 Y ) ( u2 A ) + USE SIGNAL'
    echo '      + ROUTED M2 ( 0 500 ) ( 5000 * )'
    echo '      NEW M2 ( 0 1500 ) ( 5000 * 0 )'
    echo '      NEW M2 TAPER ( 0 2500 ) ( 5000 * )'
    echo '      NEW M2 ( 0 3500 18 ) ( 5000 * 18 )'
    echo '      NEW M2 ( 0 4500 ) ( 5000 * )'
    echo '      NEW M3 ( 5000 500 ) ( * 600 )'
    echo '      NEW M2 ( 5000 500 ) VIA23'
    echo '      NEW M1 ( 0 500 ) VIA12'
    echo '      NEW M2 ( 0 500 ) RECT ( -23 -9 0 9 )  ;'
    echo '    - b ( u3 Y ) ( u4 A ) + USE SIGNAL'
    echo '      + ROUTED M2 ( 5000 500 ) ( 7500 * ) ;'
    echo 'END NETS'
}

small=$scratch/small.def
routed_nets | write_def "$small"
run_map "$small" --out "$scratch/small.png"
status=$?
if [ $status = 0 ] \
    && grep -Eq '^congestion_M2 +mean +27\.5 % +p99 +100\.0 % +max +100\.0 % +over_80 +1 tiles' "$scratch/out.log" \
    && grep -q '^congestion_worst_layer M2 ' "$scratch/out.log" \
    && [ -s "$scratch/small.png" ]; then
    verdict "small DEF: $(grep '^congestion_M2' "$scratch/out.log" | tr -s ' ' | cut -c1-70)" ok
else
    verdict "small DEF: exit $status or wrong M2 usage" bad
fi

# PNG width and height from the IHDR chunk
png_size() {
    od -An -tu1 -j16 -N8 "$1" 2>/dev/null \
        | awk '{ print $1 * 16777216 + $2 * 65536 + $3 * 256 + $4 "x" $5 * 16777216 + $6 * 65536 + $7 * 256 + $8 }'
}

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

# The 10 um die is drawn 760 px square inside the 800 px picture, so
# anything taller than 800 px carries the legend band below it.
run_map "$small" --tile 2.5 --out "$scratch/legend.png"
status=$?
size=$(png_size "$scratch/legend.png")
if [ $status = 0 ] \
    && grep -q '^congestion_legend .*M2 to M7 in each 2\.5 um tile, track usage in % 0 20 40 60 80$' "$scratch/out.log" \
    && [ "${size%x*}" = 800 ] && [ "${size#*x}" -gt 800 ]; then
    verdict "legend: $size px, $(grep '^congestion_legend' "$scratch/out.log" | tr -s ' ' | cut -d' ' -f2-)" ok
else
    verdict "legend: exit $status, picture ${size:-unreadable} px or wrong legend line" bad
fi

expect_fail "picture narrower than its legend" 'narrower than its legend' "$small" --width 300 --out "$scratch/narrow.png"

# ----------------------------------------------------------------------------
# Broken DEFs
# ----------------------------------------------------------------------------

echo 'END DESIGN' | write_def "$scratch/no_nets.def"
expect_fail "no NETS section" 'no NETS section' "$scratch/no_nets.def"

routed_nets | grep -v -e 'ROUTED' -e 'NEW' | write_def "$scratch/unrouted.def"
expect_fail "nets without wires" 'no routed wire segment' "$scratch/unrouted.def"

routed_nets | sed 's/( 0 1500 )/( 0 15OO )/' | write_def "$scratch/garbled.def"
expect_fail "garbled coordinate" 'line [0-9]* not parsed' "$scratch/garbled.def"

expect_fail "missing file" 'does not exist' "$scratch/absent.def"

# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------

if [ $# -ge 1 ]; then
    awk '/^END NETS/ { keep = 1 } !skip || keep { print } /^NETS / { skip = 1 }' "$1" > "$scratch/emptied.def"
    expect_fail "routed DEF with its nets removed" 'no routed wire segment' "$scratch/emptied.def"

    run_map "$1" --out "$scratch/routed.png"
    status=$?
    if [ $status = 0 ] && grep -q '^congestion_worst_layer ' "$scratch/out.log" && [ -s "$scratch/routed.png" ]; then
        verdict "routed DEF: $(grep '^congestion_worst_layer' "$scratch/out.log")" ok
    else
        verdict "routed DEF: exit $status, no worst layer or no picture" bad
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
