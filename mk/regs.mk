# Register map of the top level through the SPI port (tests/top/tb_regs.sv)
REGS_DIR ?= $(BUILD)/regs
REGS_MODES := main restore0 restore1 illegal early
REGS_ARGS := +scenario=tests/cases/regs_lanes.txt +sram_init=zero
REGS_SOURCES := rtl/xcorr_pkg.sv rtl/generated/tile_pkg.sv \
  $(filter-out rtl/generated/tile_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/*/*.sv))) $(sort $(wildcard sim/ecp5/*.sv)) \
  tests/top/tb_pkg.sv tests/top/tb_scenario.sv tests/top/lane_tx.sv tests/top/sram_zbt.sv tests/top/dump_rx.sv \
  tests/top/tb_regs.sv

.PHONY: top-regs top-regs-plant

$(REGS_DIR)/tb_regs: $(REGS_SOURCES)
	mkdir -p $(REGS_DIR)
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
	  --top-module tb_regs -Mdir $(REGS_DIR)/obj -o ../tb_regs $^ > $(REGS_DIR)/build.log 2>&1 \
	  || { grep -A3 %Error $(REGS_DIR)/build.log | head -20; exit 1; }

# The main run takes about 4.5 simulated ms, the restore runs beside it well under one.
top-regs: $(REGS_DIR)/tb_regs
	cd $(REGS_DIR) && rm -f *.log
	timeout 900 $< $(REGS_ARGS) +mode=main > $(REGS_DIR)/main.log 2>&1 & main=$$!; \
	status=0; \
	for mode in $(filter-out main,$(REGS_MODES)); do \
	  timeout 600 $< $(REGS_ARGS) +mode=$$mode > $(REGS_DIR)/$$mode.log 2>&1 || status=1; \
	done; \
	wait $$main || status=1; \
	for mode in $(REGS_MODES); do \
	  grep -E "^(CHECK .* FAIL|NOTE|SKIP|RESULT)|TIMEOUT|%Error|%Fatal" $(REGS_DIR)/$$mode.log \
	    | sed "s/^/$$mode: /" || true; \
	  grep -q "^RESULT mode $$mode .* failed 0 " $(REGS_DIR)/$$mode.log || { echo "$$mode: FAIL"; status=1; }; \
	done; \
	exit $$status

# A wrong expected VERSION must fail the check
top-regs-plant: $(REGS_DIR)/tb_regs
	if timeout 600 $< $(REGS_ARGS) +mode=restore0 +plant_register > $(REGS_DIR)/plant.log 2>&1; then \
	  echo "planted register value not caught"; exit 1; fi
	grep -E "CHECK VERSION +FAIL" $(REGS_DIR)/plant.log

FULL_TARGETS += top-regs
