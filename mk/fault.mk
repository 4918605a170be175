# Fault harness: the design with its lanes fed behind the capture, on Verilator with threads
FAULT_DIR ?= $(BUILD)/fault
FAULT_THREADS ?= 1
FAULT_BUILD_JOBS ?= 2
FAULT_OPT_FAST ?=
FAULT_VERILATOR := verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs $(FAULT_BUILD_JOBS) \
  --threads $(FAULT_THREADS) -O3 +define+XCORR_FAULT_HARNESS $(if $(FAULT_OPT_FAST),-MAKEFLAGS OPT_FAST=$(FAULT_OPT_FAST))
FAULT_PKG := rtl/xcorr_pkg.sv rtl/generated/tile_pkg.sv \
  $(filter-out rtl/generated/tile_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
FAULT_RTL := $(FAULT_PKG) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/*/*.sv))) $(sort $(wildcard sim/ecp5/*.sv))
FAULT_TB := tests/top/tb_pkg.sv tests/top/tb_scenario.sv tests/top/lane_tx.sv tests/top/spi_master.sv \
  tests/top/sram_zbt.sv tests/top/sram_pins.sv tests/top/dump_rx.sv tests/top/tb_top.sv tests/fault/lane_sampler.sv tests/fault/tb_fault.sv
FAULT_TEST ?= fault_short

.PHONY: fault-build fault-sites fault-demo fault-demo-tmr fault-demo-ram fault-demo-datapath fault-plans \
  fault-clean fault-campaign-protected fault-campaign-datapath

# harness without upsets
$(FAULT_DIR)/sim/tb_fault: $(FAULT_RTL) $(FAULT_TB)
	mkdir -p $(FAULT_DIR)
	$(FAULT_VERILATOR) --top-module tb_fault -Mdir $(FAULT_DIR)/sim -o tb_fault $^ > $(FAULT_DIR)/build.log 2>&1 \
	  || { grep -A3 %Error $(FAULT_DIR)/build.log | head -20; exit 1; }

fault-build: $(FAULT_DIR)/sim/tb_fault

fault-run-%: $(FAULT_DIR)/sim/tb_fault
	$(PYTHON) tests/top/run_top.py $* --sim $< --out $(FAULT_DIR)/run/$* --wall-limit $(TOP_WALL_LIMIT)

# site table and the flip task from the elaborated design
$(FAULT_DIR)/tree/Vxcorr_top.tree.json: $(FAULT_RTL) tests/top/tb_pkg.sv tests/top/tb_scenario.sv \
    tests/fault/lane_sampler.sv
	mkdir -p $(FAULT_DIR)/tree
	verilator --json-only --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style +define+XCORR_FAULT_HARNESS \
	  --top-module xcorr_top -Mdir $(FAULT_DIR)/tree $^ > $(FAULT_DIR)/tree.log 2>&1 \
	  || { grep -A3 %Error $(FAULT_DIR)/tree.log | head -20; exit 1; }

$(FAULT_DIR)/sites.txt $(FAULT_DIR)/fault_sites.svh &: $(FAULT_DIR)/tree/Vxcorr_top.tree.json tests/fault/sites.py
	$(PYTHON) tests/fault/sites.py $< --task $(FAULT_DIR)/fault_sites.svh --list $(FAULT_DIR)/sites.txt

fault-sites: $(FAULT_DIR)/sites.txt
	$(PYTHON) tests/fault/sites.py $(FAULT_DIR)/tree/Vxcorr_top.tree.json

# harness with the flip task
$(FAULT_DIR)/inject/tb_fault: $(FAULT_RTL) $(FAULT_TB) $(FAULT_DIR)/fault_sites.svh
	$(FAULT_VERILATOR) +define+FAULT_SITES -I$(FAULT_DIR) --top-module tb_fault -Mdir $(FAULT_DIR)/inject -o tb_fault \
	  $(FAULT_RTL) $(FAULT_TB) > $(FAULT_DIR)/inject.log 2>&1 || { grep -A3 %Error $(FAULT_DIR)/inject.log | head -20; exit 1; }

FAULT_RUN = $(PYTHON) tests/fault/run_fault.py $(FAULT_TEST) --sim $(FAULT_DIR)/inject/tb_fault \
  --sites $(FAULT_DIR)/sites.txt --wall-limit $(TOP_WALL_LIMIT)

# One upset of each kind during the integration of the first dump: a copy of
# the timebase and an SRAM word must leave the dump unchanged, and a cell
# accumulator bit must show.
fault-demo-tmr: $(FAULT_DIR)/inject/tb_fault
	$(FAULT_RUN) --out $(FAULT_DIR)/demo/tmr --us 4000.5 --bit 0 \
	  --site "u_tb.u_dut.u_corner.u_timebase.u_timebase.g_copy[1].u_cell.q"

fault-demo-ram: $(FAULT_DIR)/inject/tb_fault
	$(FAULT_RUN) --out $(FAULT_DIR)/demo/ram --us 4000.5 --word 100 --bit 7 --site u_tb.u_sram0.memory

fault-demo-datapath: $(FAULT_DIR)/inject/tb_fault
	$(FAULT_RUN) --out $(FAULT_DIR)/demo/datapath --us 4000.5 --word 0 --bit 10 --expect escape \
	  --site "u_tb.u_dut.u_array.g_row[0].u_row.g_cell[0].u_cell.ring_re"

fault-demo: fault-demo-tmr fault-demo-ram fault-demo-datapath

# Campaigns: the committed plans of tests/fault/plan.py, one run each, at most
# four side by side with make -j4. A protected run must leave every packet as
# the fault-free run sends it but for corrected counts. A datapath run is
# judged by its record.
FAULT_PROTECTED := $(patsubst tests/cases/%.plan,%,$(sort $(wildcard tests/cases/fault_protected_*.plan)))
FAULT_DATAPATH := $(patsubst tests/cases/%.plan,%,$(sort $(wildcard tests/cases/fault_datapath_*.plan)))
FAULT_CLEAN := $(FAULT_DIR)/campaign/clean

fault-plans: $(FAULT_DIR)/sites.txt
	$(PYTHON) tests/fault/plan.py $< --out tests/cases

# plans name their scenario, fault_short where they do not
fault_scenario = $(or $(shell sed -n 's/^# scenario //p' tests/cases/$(1).plan),$(FAULT_TEST))

fault-plan-%: $(FAULT_DIR)/inject/tb_fault
	$(PYTHON) tests/fault/run_fault.py $(call fault_scenario,$*) --sim $< --sites $(FAULT_DIR)/sites.txt \
	  --wall-limit $(TOP_WALL_LIMIT) --out $(FAULT_DIR)/campaign/$* --plan tests/cases/$*.plan \
	  --expect $(if $(filter fault_datapath_%,$*),any,masked)

# the fault-free run that every campaign run is compared with, packet by packet
$(FAULT_CLEAN)/received.txt: $(FAULT_DIR)/inject/tb_fault
	$(PYTHON) tests/top/run_top.py fault_cycle --sim $< --out $(FAULT_CLEAN) --wall-limit $(TOP_WALL_LIMIT)

fault-clean: $(FAULT_CLEAN)/received.txt

fault-campaign-protected: $(FAULT_CLEAN)/received.txt $(addprefix fault-plan-,$(FAULT_PROTECTED))
	$(PYTHON) tests/fault/campaign.py $(FAULT_DIR)/sites.txt $(FAULT_DIR)/campaign $(FAULT_PROTECTED)
	$(PYTHON) tests/fault/compare.py $(FAULT_CLEAN) $(addprefix $(FAULT_DIR)/campaign/,$(FAULT_PROTECTED))

fault-campaign-datapath: $(FAULT_CLEAN)/received.txt $(addprefix fault-plan-,$(FAULT_DATAPATH))
	$(PYTHON) tests/fault/campaign.py $(FAULT_DIR)/sites.txt $(FAULT_DIR)/campaign $(FAULT_DATAPATH)
	-$(PYTHON) tests/fault/compare.py $(FAULT_CLEAN) $(addprefix $(FAULT_DIR)/campaign/,$(FAULT_DATAPATH))
