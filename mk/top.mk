# Top-level testbench: scenario runs of xcorr_top checked against the model, and the testbench's own checks
TOP_DIR ?= $(BUILD)/top
TOP_JOBS ?= 6
TOP_VERILATOR := verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 4
TOP_PKG := rtl/xcorr_pkg.sv rtl/generated/tile_pkg.sv \
  $(filter-out rtl/generated/tile_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
TOP_RTL := $(TOP_PKG) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/*/*.sv))) $(sort $(wildcard sim/ecp5/*.sv))
TOP_TB := tests/top/tb_pkg.sv tests/top/tb_scenario.sv tests/top/lane_tx.sv tests/top/spi_master.sv \
  tests/top/sram_zbt.sv tests/top/sram_pins.sv tests/top/dump_rx.sv
LANE_RTL := $(TOP_PKG) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv rtl/common/*.sv))) \
  rtl/platform/clocks_resets.sv $(sort $(wildcard sim/ecp5/*.sv))

# CI runs what fits its time: the testbench's own checks and the first packets of the smoke
# test, since the design simulates at about a millisecond a minute. The release runs all.
TOP_SELF := top-self-pkg top-self-lane top-self-loop
TOP_CI_TESTS := top_smoke
TOP_CI_PACKETS ?= 2
TOP_FULL_TESTS := top_smoke top_link_upset top_skew_900 top_lane_drift top_header_corrupt top_lane_lost top_lane_errors \
  top_lane_restart top_skew_outlier top_m_write_late top_reset_control top_reset_core top_reset_lane_left \
  top_reset_lane_right top_reset_link top_reset_sram top_m_change top_timebase_nolock top_timebase_split \
  top_reload_shadow top_reload_defaults top_reload_middump
TOP_WALL_LIMIT ?= 0
# Acceptance tests of repairs, each failing on the RTL that has the fault
TOP_REPAIR_TESTS := top_repair_sram_pins top_repair_timebase_control top_repair_timebase_core top_window_late \
  top_enable_blocks top_dump_idle top_record_upset readout_core_reset timebase_reacquire_dump reacquire_readout \
  reacquire_readout_late core_reset_short_zero reacquire_hold_core_reset reacquire_before_landing \
  reacquire_before_landing_late
TOP_REPAIR_JOBS ?= 3
# and upset plans in the fault harness, each run as fault-plan-<plan>
TOP_REPAIR_PLANS := fault_stale_upset fault_stale_sram fault_abort_meta fault_abort_sync

.PHONY: top-ci top-ci-self top-full top-repair top-self top-coverage top-coverage-report unit-coverage full-rate $(TOP_SELF)

# testbench arithmetic against the model
$(TOP_DIR)/pkg/tb_pkg_test: tests/top/tb_pkg.sv tests/top/tb_scenario.sv tests/top/tb_pkg_test.sv
	mkdir -p $(TOP_DIR)
	$(TOP_VERILATOR) --top-module tb_pkg_test -Mdir $(TOP_DIR)/pkg -o tb_pkg_test $^ > $(TOP_DIR)/pkg.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/pkg.log; exit 1; }

top-self-pkg: $(TOP_DIR)/pkg/tb_pkg_test
	$(PYTHON) tests/top/test_tb_pkg.py $< $(sort $(wildcard tests/cases/*.txt))

# lane transmitters into the real lane receivers
$(TOP_DIR)/lane/tb_lane: $(LANE_RTL) tests/top/tb_pkg.sv tests/top/tb_scenario.sv tests/top/lane_tx.sv \
    tests/top/lane_check.sv tests/top/tb_lane.sv
	mkdir -p $(TOP_DIR)
	$(TOP_VERILATOR) --top-module tb_lane -Mdir $(TOP_DIR)/lane -o tb_lane $^ > $(TOP_DIR)/lane.log 2>&1 \
	  || { grep -A3 %Error $(TOP_DIR)/lane.log | head -20; exit 1; }

# scenario, first spectrum (0 for the scenario's), spectra, lanes driven
TOP_LANE_CASES := lane_loop:0:300:FFFF

top-self-lane: $(TOP_DIR)/lane/tb_lane
	for item in $(TOP_LANE_CASES); do \
	  IFS=: read -r name from count lanes <<< "$$item"; \
	  echo "lane loopback $$name"; \
	  plusargs="+scenario=tests/cases/$$name.txt +spectra=$$count +lanes=$$lanes"; \
	  [ "$$from" = 0 ] || plusargs="$$plusargs +from=$$from"; \
	  timeout 1800 $< $$plusargs > $(TOP_DIR)/lane_$$name.log 2>&1 || { tail -30 $(TOP_DIR)/lane_$$name.log; exit 1; }; \
	  grep -E "^lane [0-9]+:|PASS" $(TOP_DIR)/lane_$$name.log; \
	done

# SRAM, SPI and dump link models on their own
$(TOP_DIR)/loop/tb_loop: $(TOP_TB) tests/top/tb_loop.sv
	mkdir -p $(TOP_DIR)
	$(TOP_VERILATOR) --top-module tb_loop -Mdir $(TOP_DIR)/loop -o tb_loop $^ > $(TOP_DIR)/loop.log 2>&1 \
	  || { grep -A3 %Error $(TOP_DIR)/loop.log | head -20; exit 1; }

top-self-loop: $(TOP_DIR)/loop/tb_loop
	$(PYTHON) tests/top/test_loop.py $< $(TOP_DIR)/loop_run

top-self: $(TOP_SELF)

# the testbench around the design
$(TOP_DIR)/one/tb_top: $(TOP_RTL) $(TOP_TB) tests/top/tb_top.sv
	mkdir -p $(TOP_DIR)
	$(TOP_VERILATOR) --top-module tb_top -Mdir $(TOP_DIR)/one -o tb_top $^ > $(TOP_DIR)/one.log 2>&1 \
	  || { grep -A3 %Error $(TOP_DIR)/one.log | head -20; exit 1; }

# The wrapper stops a run at its wall-clock limit and writes the coverage
# file on every exit, $fatal included.
$(TOP_DIR)/coverage/tb_top: $(TOP_RTL) $(TOP_TB) tests/top/tb_top.sv tests/top/tb_cover.sv tests/top/cover_exit.cpp
	mkdir -p $(TOP_DIR)
	$(TOP_VERILATOR) --coverage-line --top-module tb_cover -Mdir $(TOP_DIR)/coverage -o tb_top $^ \
	  > $(TOP_DIR)/coverage.log 2>&1 || { grep -A3 %Error $(TOP_DIR)/coverage.log | head -20; exit 1; }

top-first-%: $(TOP_DIR)/one/tb_top
	$(PYTHON) tests/top/run_top.py $* --sim $< --out $(TOP_DIR)/first/$* --packets $(TOP_CI_PACKETS) \
	  --wall-limit $(TOP_WALL_LIMIT)

top-run-%: $(TOP_DIR)/one/tb_top
	$(PYTHON) tests/top/run_top.py $* --sim $< --out $(TOP_DIR)/run/$* --wall-limit $(TOP_WALL_LIMIT)

top-ci:
	$(MAKE) --no-print-directory -j 3 top-self $(TOP_DIR)/one/tb_top
	scripts/run_checks.sh $(addprefix top-first-,$(TOP_CI_TESTS))

top-full: top-self $(TOP_DIR)/one/tb_top
	$(MAKE) --no-print-directory -k -j $(TOP_JOBS) $(addprefix top-run-,$(TOP_FULL_TESTS))

top-repair: $(TOP_DIR)/one/tb_top $(FAULT_DIR)/inject/tb_fault
	$(MAKE) --no-print-directory -k -j $(TOP_REPAIR_JOBS) $(addprefix top-run-,$(TOP_REPAIR_TESTS)) \
	  $(addprefix fault-plan-,$(TOP_REPAIR_PLANS))

# Line coverage of the RTL over every test, merged. A test cut at
# TOP_WALL_LIMIT still counts the lines it reached, and a test without a
# coverage file fails the target after the report.
TOP_COVER_JOBS ?= 3

top-coverage: $(TOP_DIR)/coverage/tb_top
	rm -rf $(TOP_DIR)/coverage_run
	-$(MAKE) --no-print-directory -k -j $(TOP_COVER_JOBS) \
	  $(addprefix top-cover-,$(TOP_FULL_TESTS))
	$(MAKE) --no-print-directory top-coverage-report

top-coverage-report:
	status=0; each=""; \
	for test in $(TOP_FULL_TESTS); do \
	  run=$(TOP_DIR)/coverage_run/$$test; \
	  if [ -s $$run/coverage.dat ]; then \
	    verilator_coverage --write-info $$run/coverage.info $$run/coverage.dat*; \
	    each="$$each $$test=$$run/coverage.info"; \
	  else echo "no coverage file from $$test"; status=1; fi; \
	done; \
	verilator_coverage --write-info $(TOP_DIR)/coverage.info $(TOP_DIR)/coverage_run/*/coverage.dat*; \
	$(PYTHON) tests/top/coverage_report.py $(TOP_DIR)/coverage.info --uncovered $(TOP_DIR)/uncovered.txt \
	  $(if $(wildcard $(UNIT_COVER_DIR).info),--unit-info $(UNIT_COVER_DIR).info) --each $$each || status=1; \
	exit $$status

# The unit tests with line coverage, to tell the lines that only they reach
UNIT_COVER_DIR ?= $(BUILD)/unit_coverage

unit-coverage:
	-$(MAKE) --no-print-directory UNIT_DIR=$(UNIT_COVER_DIR) UNIT_VERILATOR="$(UNIT_VERILATOR) --coverage-line" unit
	verilator_coverage --write-info $(UNIT_COVER_DIR).info $(UNIT_COVER_DIR)/*/coverage.dat
	$(PYTHON) tests/top/coverage_report.py $(UNIT_COVER_DIR).info --target 0

top-cover-%: $(TOP_DIR)/coverage/tb_top
	mkdir -p $(TOP_DIR)/coverage_run/$*
	$(PYTHON) tests/top/run_top.py $* --sim $< --out $(TOP_DIR)/coverage_run/$* --wall-limit $(TOP_WALL_LIMIT) \
	  +verilator+coverage+file+$(TOP_DIR)/coverage_run/$*/coverage.dat

# Rates at the flight settings over full-length dumps, counted around the
# fault harness since it runs faster than the testbench
RATE_TEST ?= rate_shortest

$(TOP_DIR)/rate/tb_rate: $(FAULT_RTL) $(FAULT_TB) tests/top/tb_rate.sv
	mkdir -p $(TOP_DIR)
	$(FAULT_VERILATOR) --top-module tb_rate -Mdir $(TOP_DIR)/rate -o tb_rate $^ > $(TOP_DIR)/rate.log 2>&1 \
	  || { grep -A3 %Error $(TOP_DIR)/rate.log | head -20; exit 1; }

full-rate: $(TOP_DIR)/rate/tb_rate
	run=0; $(PYTHON) tests/top/run_top.py $(RATE_TEST) --sim $< --out $(TOP_DIR)/rate_run/$(RATE_TEST) \
	  --wall-limit $(TOP_WALL_LIMIT) || run=$$?; \
	$(PYTHON) tests/top/rate_report.py $(TOP_DIR)/rate_run/$(RATE_TEST)/sim.log && exit $$run

# the testbench's own checks, then the first packets of each CI test
top-ci-self:
	$(MAKE) --no-print-directory -j 3 top-self $(TOP_DIR)/one/tb_top

CI_TARGETS += $(subst $(space),$(comma),$(strip top-ci-self $(addprefix top-first-,$(TOP_CI_TESTS))))
FULL_TARGETS += top-full top-repair full-rate
