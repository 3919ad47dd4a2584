#!/usr/bin/env bash
# ============================================================================
# read_unit.sh  Flatten one unit as the mutant check reads it
# ============================================================================
#
# read_unit.sh TOP OUTPUT_DIR [--box MODULE]... RTL_FILE...
# A boxed module stays an instance, so the bench can supply its own model.

set -euo pipefail

top=$1
out=$2
shift 2

boxes=()
files=()
while (( $# )); do
  if [[ $1 == --box ]]; then
    boxes+=("$2")
    shift 2
  else
    files+=("$1")
    shift
  fi
done

mkdir -p "$out"
here=$(cd "$(dirname "$0")" && pwd)
include=$(dirname "${files[0]}")

# ----------------------------------------------------------------------------
# Empty modules for the boxes and macros
# ----------------------------------------------------------------------------

rm -f "$out/$top.v"
box_file=$out/$top.boxes.v
cp "$here/macros.v" "$box_file"
for name in "${boxes[@]}"; do
  sed -n "/^module $name\b/,/^endmodule/p" "$here/boxes.v" >> "$box_file"
done

# ----------------------------------------------------------------------------
# Read, elaborate and flatten
# ----------------------------------------------------------------------------

cat > "$out/$top.ys" <<SCRIPT
read_verilog -sv -lib $box_file
read_slang --top $top -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions --unroll-limit 100000 -I$include ${files[*]}
setattr -unset keep_hierarchy -unset keep
setattr -mod -unset keep_hierarchy -unset keep
proc
flatten
chformal -remove
delete t:\$print t:\$scopeinfo
tribuf
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean
pmuxtree
bwmuxmap
write_verilog -noattr $out/$top.v
SCRIPT

yosys -q -l "$out/$top.log" -s "$out/$top.ys" > /dev/null
test -s "$out/$top.v"
echo "wrote $out/$top.v"
