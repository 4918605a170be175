# Four-state run of the whole top level in Icarus Verilog
FOURSTATE_DIR ?= $(BUILD)/fourstate
FOURSTATE_RUN_NS ?= 50000
FOURSTATE_PKG := rtl/xcorr_pkg.sv rtl/generated/tile_pkg.sv \
  $(filter-out rtl/generated/tile_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
FOURSTATE_RTL := $(FOURSTATE_PKG) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/*/*.sv)))
# Icarus cannot compare string parameters of different lengths, so the
# multiplier model comes from its own copy with untyped parameters.
FOURSTATE_SIM := $(filter-out sim/ecp5/MULT18X18D.sv,$(sort $(wildcard sim/ecp5/*.sv))) sim/icarus/MULT18X18D.sv
FOURSTATE_TB := tests/fourstate/tb_fourstate.sv
# Icarus warns of every constant select in an always_comb, which only widens
# the process's sensitivity.
FOURSTATE_NOISE := sorry: constant selects in always_. processes

.PHONY: fourstate fourstate-plant

$(FOURSTATE_DIR)/tb_fourstate.vvp: $(FOURSTATE_RTL) $(FOURSTATE_SIM) $(FOURSTATE_TB)
	mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -s tb_fourstate -o $@ $^ > $(FOURSTATE_DIR)/build.log 2>&1 \
	  || { grep -v "$(FOURSTATE_NOISE)" $(FOURSTATE_DIR)/build.log | tail -20; exit 1; }
	! grep -v "$(FOURSTATE_NOISE)" $(FOURSTATE_DIR)/build.log | grep .

fourstate: $(FOURSTATE_DIR)/tb_fourstate.vvp
	vvp -n $< +run_ns=$(FOURSTATE_RUN_NS) > $(FOURSTATE_DIR)/run.log 2>&1 || true
	tail -30 $(FOURSTATE_DIR)/run.log
	grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/run.log

# The same run on a copy whose interrupt counter has lost its reset. It passes
# only when the run fails and names status[3].
FOURSTATE_PLANT_DIR := $(FOURSTATE_DIR)/plant
FOURSTATE_PLANT_LINE := if (!rst_ctrl_voted_n) irq_count <= '0;

fourstate-plant:
	rm -rf $(FOURSTATE_PLANT_DIR)
	mkdir -p $(FOURSTATE_PLANT_DIR)
	cp -r rtl sim tests $(FOURSTATE_PLANT_DIR)
	grep -qF "$(FOURSTATE_PLANT_LINE)" $(FOURSTATE_PLANT_DIR)/rtl/xcorr_top.sv
	sed -i "s/if (!rst_ctrl_voted_n) irq_count <= '0;/if (1'b0) irq_count <= '0;/" $(FOURSTATE_PLANT_DIR)/rtl/xcorr_top.sv
	! grep -qF "$(FOURSTATE_PLANT_LINE)" $(FOURSTATE_PLANT_DIR)/rtl/xcorr_top.sv
	cd $(FOURSTATE_PLANT_DIR) && iverilog -g2012 -s tb_fourstate -o tb_fourstate.vvp \
	  $(FOURSTATE_RTL) $(FOURSTATE_SIM) $(FOURSTATE_TB) > build.log 2>&1
	vvp -n $(FOURSTATE_PLANT_DIR)/tb_fourstate.vvp +run_ns=$(FOURSTATE_RUN_NS) > $(FOURSTATE_PLANT_DIR)/run.log 2>&1 || true
	tail -30 $(FOURSTATE_PLANT_DIR)/run.log
	grep -q "^FOURSTATE FAIL" $(FOURSTATE_PLANT_DIR)/run.log
	grep -q "^status\[3\] *[1-9]" $(FOURSTATE_PLANT_DIR)/run.log

# about 75 seconds each, so both run in CI as one lane
CI_TARGETS += fourstate,fourstate-plant
