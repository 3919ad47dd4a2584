#!/usr/bin/env bash
# ============================================================================
# reset4_test.sh  Reset check against RTL copies missing one reset
# ============================================================================
#
# Run from anywhere, optionally on another RTL folder:
#   tests/checks/reset4_test.sh [RTL]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_rtl=$(cd "${1:-$root/rtl}" && pwd)
scratch=$(mktemp -d /tmp/reset4_test.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

run_bench() {
    make --no-print-directory -C "$root/tests/reset4" RTL="$1" BUILD="$2" > "$2.log" 2>&1
}

# ----------------------------------------------------------------------------
# Unchanged RTL
# ----------------------------------------------------------------------------

if run_bench "$source_rtl" "$scratch/unchanged"; then
    echo "PASS  the RTL as it is passes"
    passed=$((passed + 1))
else
    echo "FAIL  the RTL as it is fails:"
    grep -E '^RESET4|error|assert|sorry: [^cC]' "$scratch/unchanged.log" | head -8
    failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Copies with one reset line removed
# ----------------------------------------------------------------------------

# Name, file and the exact line taken out
broken=(
    "stream_valid|lce_skid_buffer.sv|      out_valid   <= 1'b0;"
    "register_ack|lce_regport_front.sv|      acknowledged <= 1'b0;"
)

for entry in "${broken[@]}"; do
    IFS='|' read -r name file line <<< "$entry"
    copy=$scratch/$name
    cp -r "$source_rtl" "$copy"

    if [ "$(grep -cxF "$line" "$copy/$file")" != 1 ]; then
        echo "FAIL  $name: the line to remove is not in $file exactly once"
        failed=$((failed + 1))
        continue
    fi
    grep -vxF "$line" "$source_rtl/$file" > "$copy/$file"

    run_bench "$copy" "$scratch/$name.build"
    if grep -q '^RESET4 FAIL' "$scratch/$name.build.log"; then
        echo "PASS  $name: refused, $(grep '^reset4_unknown_samples' "$scratch/$name.build.log" | tr -s ' ')"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: not refused by the bench itself"
        grep -E '^RESET4|error|assert' "$scratch/$name.build.log" | head -4
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
