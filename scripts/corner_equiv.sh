#!/bin/bash
# Run the lane groups and corner turn of a reference commit beside the current ones on a lane scenario,
# comparing the corner turn's outputs and the lane stores' error pulses in every core cycle
# usage: scripts/corner_equiv.sh REVISION OUTPUT_DIRECTORY SCENARIO SPECTRA [PLANT_EVERY_US [FIRST_SPECTRUM]]
set -eo pipefail
revision=${1:?give a reference revision}
out=${2:?give an output directory}
scenario=${3:?give a scenario file}
spectra=${4:?give the number of spectra}
plant=${5:-0}
from=${6:-0}
mkdir -p "$out/ref"
out=$(realpath "$out")

[ -f "$scenario" ] || { echo "corner_equiv: no scenario $scenario"; exit 1; }

# The reference's own forms of the changed files, under other names. Every other file they use must be
# the same in both, so that the run compares exactly the change.
changed="rtl/lane/lane_core.sv rtl/lane/lane_frame.sv rtl/lane/lane_store.sv rtl/lane/lane_group.sv
  rtl/corner/corner_turn.sv rtl/corner/corner_write.sv rtl/corner/corner_pkg.sv"
shared=$(ls rtl/lane/*.sv rtl/corner/*.sv rtl/common/*.sv rtl/xcorr_pkg.sv rtl/platform/clocks_resets.sv \
  | grep -v -x -F "$(echo $changed | tr ' ' '\n')")
git diff --quiet "$revision" -- $shared || { echo "corner_equiv: files other than the changed ones differ from $revision"; exit 1; }
for file in $changed; do
  git show "$revision:$file" | sed -E -e 's/\b(lane_core|lane_frame|lane_store|lane_group|corner_turn|corner_write|corner_pkg)\b/\1_ref/g' \
    > "$out/ref/$(basename "$file" .sv)_ref.sv"
done
grep -q "^module lane_store_ref" "$out/ref/lane_store_ref.sv"
grep -q "^  lane_store_ref u_store" "$out/ref/lane_group_ref.sv"
grep -q "^module corner_turn_ref" "$out/ref/corner_turn_ref.sv"
grep -q "corner_write_ref #(.GROUP(g)) u_write" "$out/ref/corner_turn_ref.sv"
grep -q "^package corner_pkg_ref;" "$out/ref/corner_pkg_ref.sv"

packages="rtl/xcorr_pkg.sv rtl/generated/tile_pkg.sv rtl/lane/code8b10b_pkg.sv rtl/array/array_pkg.sv rtl/corner/corner_pkg.sv
  $out/ref/corner_pkg_ref.sv"
sources="$(ls rtl/lane/*.sv rtl/corner/*.sv rtl/common/*.sv | grep -v _pkg.sv) rtl/platform/clocks_resets.sv
  $(ls sim/ecp5/*.sv) $out/ref/lane_core_ref.sv $out/ref/lane_frame_ref.sv $out/ref/lane_store_ref.sv
  $out/ref/lane_group_ref.sv $out/ref/corner_turn_ref.sv $out/ref/corner_write_ref.sv tests/top/tb_pkg.sv
  tests/top/tb_scenario.sv tests/top/lane_tx.sv tests/equiv/tb_corner_equiv.sv"
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
  --top-module tb_corner_equiv -Mdir "$out/obj" -o tb_corner_equiv $packages $sources > "$out/build.log" 2>&1 \
  || { grep -A3 %Error "$out/build.log" | head -20; exit 1; }

arguments=(+scenario="$scenario" +spectra="$spectra" +plant_every_us="$plant")
[ "$from" = 0 ] || arguments+=(+from="$from")
status=0
"$out/obj/tb_corner_equiv" "${arguments[@]}" > "$out/run.log" 2>&1 || status=$?
grep -v "^- " "$out/run.log" | tail -20
[ "$status" = 0 ] && grep -q "^corner_equiv: PASS" "$out/run.log" || { echo "corner_equiv: outputs differ from $revision's"; exit 1; }
echo "corner_equiv: outputs equal to $revision's in every core cycle"
