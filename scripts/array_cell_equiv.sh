#!/bin/bash
# Prove array_cell equal to the one of a reference commit, register by register, for the cells given
# usage: scripts/array_cell_equiv.sh REVISION OUTPUT_DIRECTORY [RTL_FILE]
set -eo pipefail
revision=${1:?give a reference revision}
out=${2:?give an output directory}
rtl=${3:-rtl/array/array_cell.sv}
cells=${ARRAY_EQUIV_CELLS:-11 12}
mkdir -p "$out"
git show "$revision:rtl/array/array_cell.sv" | sed 's/^module array_cell$/module array_cell_ref/' > "$out/array_cell_ref.sv"
grep -q "^module array_cell_ref" "$out/array_cell_ref.sv"
common="rtl/xcorr_pkg.sv rtl/generated/tile_pkg.sv rtl/array/array_pkg.sv rtl/common/secded30.sv"
common="$common rtl/array/array_mult.sv sim/ecp5/MULT18X18D.sv"

# The LUT RAM and the rings are mapped to registers, so that every register
# of one cell is matched by name with the same one of the other, and each is
# proved to take the same next state from equal states and inputs.
failed=0
for cell in $cells; do
  cat > "$out/cell_$cell.ys" <<SCRIPT
read_slang $common $rtl --top array_cell -G CELL=$cell
hierarchy -top array_cell
proc
flatten
memory_map
opt_clean
design -stash gate
read_slang $common $out/array_cell_ref.sv --top array_cell_ref -G CELL=$cell
hierarchy -top array_cell_ref
proc
flatten
memory_map
opt_clean
design -copy-from gate -as array_cell array_cell
equiv_make array_cell_ref array_cell equiv
hierarchy -top equiv
equiv_struct
equiv_simple -seq 2
equiv_induct
equiv_status -assert
SCRIPT
  if yosys -q -l "$out/cell_$cell.log" "$out/cell_$cell.ys" > /dev/null 2>&1 \
      && grep -q "Equivalence successfully proven" "$out/cell_$cell.log"; then
    echo "array_cell_equiv: cell $cell $(grep -o "[0-9]* are proven and 0 are unproven" "$out/cell_$cell.log")"
  else
    failed=$((failed + 1))
    echo "array_cell_equiv: cell $cell FAILED"
    grep -E "ERROR|unproven" "$out/cell_$cell.log" | head -5
  fi
done
[ "$failed" = 0 ]
