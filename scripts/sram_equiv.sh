#!/bin/bash
# Compare sram_ctrl with the one of a reference commit, cycle by cycle, over several seeds
# usage: scripts/sram_equiv.sh REVISION OUTPUT_DIRECTORY [RTL_FILE], with SRAM_EQUIV_ARGS added to every run
set -eo pipefail
revision=${1:?give a reference revision}
out=${2:?give an output directory}
rtl=${3:-rtl/sram/sram_ctrl.sv}
mkdir -p "$out"
git show "$revision:rtl/sram/sram_ctrl.sv" | sed -e 's/^module sram_ctrl$/module sram_ctrl_ref/' \
  -e 's/^  sram_copy u_copy/  sram_copy_ref u_copy/' > "$out/sram_ctrl_ref.sv"
git show "$revision:rtl/sram/sram_copy.sv" | sed 's/^module sram_copy (/module sram_copy_ref (/' > "$out/sram_copy_ref.sv"
grep -q "^module sram_ctrl_ref" "$out/sram_ctrl_ref.sv"
grep -c "^  sram_copy_ref u_copy" "$out/sram_ctrl_ref.sv" | grep -qx 2
grep -q "^module sram_copy_ref" "$out/sram_copy_ref.sv"
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 3 -O2 \
  --top-module tb_sram_equiv -Mdir "$out/obj" -o sim \
  rtl/xcorr_pkg.sv rtl/common/*.sv rtl/sram/sram_copy.sv rtl/sram/sram_readout.sv rtl/sram/sram_table.sv \
  "$rtl" "$out/sram_ctrl_ref.sv" "$out/sram_copy_ref.sv" sim/ecp5/ODDRX1F.sv tests/unit/tb_sram_equiv.sv > "$out/build.log" 2>&1 \
  || { grep -A3 %Error "$out/build.log" | head -20; exit 1; }

# seed and plusargs of each run: traffic with drain FIFO and add copy upsets, SRAM resets with shadow writes, control and link resets
runs=("1 +dumps=3 +flips +upsets" "2 +dumps=2 +sram_resets=150000 +shadow_rate=2000" "3 +dumps=2 +ctrl_resets=30000")
passed=0
failed=0
for run in "${runs[@]}"; do
  read -r seed args <<< "$run"
  # shellcheck disable=SC2086
  timeout 1200 "$out/obj/sim" +seed="$seed" $args ${SRAM_EQUIV_ARGS:-} > "$out/run_$seed.log" 2>&1 || true
  if grep -q "^PASS equiv" "$out/run_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -E "MISMATCH|FAIL" "$out/run_$seed.log" | head -3
  fi
  grep -E "^(decisions|cycles|restore|flips)" "$out/run_$seed.log" | sed "s/^/seed $seed: /"
done
echo "sram_equiv: $passed passed, $failed failed"
[ "$failed" = 0 ]
