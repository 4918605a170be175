#!/usr/bin/env bash
# Sequencer against the one of 4382619, a cycle later: run_sequencer_shift.sh BUILD_DIR [plusargs]
set -euo pipefail
out=$1
shift
mkdir -p "$out"
git show 4382619:rtl/plane/dump_sequencer.sv | sed 's/^module dump_sequencer$/module dump_sequencer_old/' > "$out/dump_sequencer_old.sv"
grep -q "^module dump_sequencer_old$" "$out/dump_sequencer_old.sv"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_sequencer_shift -Mdir "$out/obj" \
  -o tb_sequencer_shift rtl/xcorr_pkg.sv rtl/common/secded72.sv rtl/common/tmr.sv rtl/plane/dump_sequencer.sv \
  "$out/dump_sequencer_old.sv" tests/unit/tb_sequencer_shift.sv > "$out/build.log" 2>&1 \
  || { grep -A3 %Error "$out/build.log" | head -20; exit 1; }
"$out/obj/tb_sequencer_shift" "$@" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
