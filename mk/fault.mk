# Fault harness: the design with its lanes fed behind the capture, on Verilator with threads
FAULT_DIR ?= $(BUILD)/fault
FAULT_THREADS ?= 3
FAULT_VERILATOR := verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
  --threads $(FAULT_THREADS) -O3 +define+XCORR_FAULT_HARNESS
FAULT_PKG := rtl/xcorr_pkg.sv rtl/generated/tile_pkg.sv \
  $(filter-out rtl/generated/tile_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
FAULT_RTL := $(FAULT_PKG) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/*/*.sv))) $(sort $(wildcard sim/ecp5/*.sv))
FAULT_TB := tests/top/tb_pkg.sv tests/top/tb_scenario.sv tests/top/lane_tx.sv tests/top/spi_master.sv \
  tests/top/sram_zbt.sv tests/top/dump_rx.sv tests/top/tb_top.sv tests/fault/lane_sampler.sv tests/fault/tb_fault.sv

.PHONY: fault-build

# harness without upsets
$(FAULT_DIR)/sim/tb_fault: $(FAULT_RTL) $(FAULT_TB)
	mkdir -p $(FAULT_DIR)
	$(FAULT_VERILATOR) --top-module tb_fault -Mdir $(FAULT_DIR)/sim -o tb_fault $^ > $(FAULT_DIR)/build.log 2>&1 \
	  || { grep -A3 %Error $(FAULT_DIR)/build.log | head -20; exit 1; }

fault-build: $(FAULT_DIR)/sim/tb_fault

fault-run-%: $(FAULT_DIR)/sim/tb_fault
	$(PYTHON) tests/top/run_top.py $* --sim $< --out $(FAULT_DIR)/run/$* --wall-limit $(TOP_WALL_LIMIT)
