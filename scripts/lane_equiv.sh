#!/bin/bash
# Prove lane_control equal at its ports to the one of a reference commit, by induction
# usage: scripts/lane_equiv.sh REVISION OUTPUT_DIRECTORY [RTL_FILE]
set -eo pipefail
revision=${1:?give a reference revision}
out=${2:?give an output directory}
rtl=${3:-rtl/lane/lane_control.sv}
mkdir -p "$out"
out=$(realpath "$out")
[ "$(basename "$rtl")" = lane_control.sv ] || { echo "lane_equiv: the RTL file must be named lane_control.sv"; exit 1; }
git show "$revision:rtl/lane/lane_control.sv" | sed -e 's/^module lane_control #(/module lane_control_ref #(/' \
  -e 's/^module lane_control_next #(/module lane_control_next_ref #(/' \
  -e 's/^    lane_control_next #(/    lane_control_next_ref #(/' > "$out/lane_control_ref.sv"
grep -q "^module lane_control_ref #(" "$out/lane_control_ref.sv"
grep -q "^module lane_control_next_ref #(" "$out/lane_control_ref.sv"
grep -q "^    lane_control_next_ref #(" "$out/lane_control_ref.sv"

# The kept modules are flattened for the solver. The asynchronous resets
# become synchronous ones with the same outputs, so a reset of any copy in any
# cycle is covered.
cat > "$out/lane_equiv.sby" <<SBY
[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang tmr.sv lane_control_ref.sv lane_control.sv lane_control_equiv.sv --top lane_control_equiv
setattr -mod -unset keep_hierarchy *
flatten
prep -top lane_control_equiv

[files]
$PWD/rtl/common/tmr.sv
$out/lane_control_ref.sv
$(realpath "$rtl")
$PWD/tests/formal/lane_control_equiv.sv
SBY

status=0
timeout 1200 sby -f "$out/lane_equiv.sby" > "$out/sby.log" 2>&1 || status=$?
grep -E "summary: |DONE|ERROR|Assert failed" "$out/sby.log" | sed "s/^SBY *[0-9:]* \\[[^]]*\\] //" || true
[ "$status" = 0 ] && grep -q "DONE (PASS" "$out/sby.log" || { echo "lane_equiv: not proved"; exit 1; }
echo "lane_equiv: lane_control proved equal at its ports to $revision's"
