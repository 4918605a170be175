# The smoke test's first packets on the synthesized netlist, with the ECP5 cell models of Yosys
NETLIST_DIR ?= $(BUILD)/netlist
YOSYS_ECP5 := $(shell yosys-config --datdir 2>/dev/null)/ecp5
NETLIST_PACKETS ?= 2

.PHONY: netlist-smoke netlist-models netlist-rams netlist-lanes

# Yosys gives DP16KD only as a black box, which Verilator would take as a RAM
# that reads zero, so its own model comes from sim/netlist and the black boxes
# are dropped from the Yosys library.
NETLIST_MODELS := $(NETLIST_DIR)/cells_sim.v $(sort $(wildcard sim/ecp5/*.sv)) \
  $(sort $(wildcard sim/netlist/*.v sim/netlist/*.sv))

$(NETLIST_DIR)/cells_sim.v:
	test -f $(YOSYS_ECP5)/cells_sim.v || { echo "netlist: no ECP5 cell models in $(YOSYS_ECP5)"; exit 1; }
	mkdir -p $(NETLIST_DIR)
	sed '/^(\* blackbox \*)$$/,/^endmodule/d' $(YOSYS_ECP5)/cells_sim.v > $@

# every cell of the netlist has a model that is not a black box
netlist-models: $(SYNTH_JSON) $(NETLIST_MODELS)
	$(PYTHON) scripts/netlist_models.py $(SYNTH_JSON) -I $(YOSYS_ECP5) $(NETLIST_MODELS)

# The design's block RAM forms synthesized alone, the netlist against the RTL
NETLIST_RAMS := $(NETLIST_DIR)/rams
NETLIST_RAM_RTL := rtl/corner/corner_bank.sv tests/netlist/ram_forms.sv

$(NETLIST_RAMS)/netlist.v: $(NETLIST_RAM_RTL) flow/synth.tcl scripts/netlist_prefix.py $(NETLIST_MODELS)
	mkdir -p $(NETLIST_RAMS)
	TOP=ram_forms SOURCES="$(NETLIST_RAM_RTL)" SYNTH_DIR=$(NETLIST_RAMS) SYNTH_PARAMS="" \
	  yosys -q -l $(NETLIST_RAMS)/synth.log -c flow/synth.tcl
	$(PYTHON) scripts/netlist_models.py $(NETLIST_RAMS)/xcorr.json -I $(YOSYS_ECP5) $(NETLIST_MODELS)
	$(PYTHON) scripts/netlist_prefix.py $(NETLIST_RAMS)/xcorr.json $(NETLIST_RAMS)/prefixed.json
	yosys -q -p "read_json $(NETLIST_RAMS)/prefixed.json; write_verilog -noattr $@.part"
	mv $@.part $@

$(NETLIST_RAMS)/obj/tb_ram_forms: $(NETLIST_RAMS)/netlist.v $(NETLIST_RAM_RTL) tests/netlist/tb_ram_forms.sv
	$(TOP_VERILATOR) -I$(YOSYS_ECP5) --top-module tb_ram_forms -Mdir $(NETLIST_RAMS)/obj -o tb_ram_forms \
	  $(NETLIST_RAM_RTL) tests/netlist/tb_ram_forms.sv $(NETLIST_RAMS)/netlist.v $(NETLIST_MODELS) \
	  > $(NETLIST_RAMS)/compile.log 2>&1 || { grep -A3 %Error $(NETLIST_RAMS)/compile.log | head -20; exit 1; }

netlist-rams: $(NETLIST_RAMS)/obj/tb_ram_forms
	timeout 600 $< > $(NETLIST_RAMS)/run.log 2>&1 || { tail -20 $(NETLIST_RAMS)/run.log; exit 1; }
	grep -E "compared|PASS" $(NETLIST_RAMS)/run.log

$(NETLIST_DIR)/netlist.v: $(SYNTH_JSON)
	mkdir -p $(NETLIST_DIR)
	yosys -q -p "read_json $(SYNTH_JSON); write_verilog -noattr $@.part"
	mv $@.part $@

# The C++ of the gate-level model is compiled at -O1, which took 13 minutes
# on six jobs, where the default -Os had done 24 of 262 files after 40 minutes.
NETLIST_OPT := -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

$(NETLIST_DIR)/obj/tb_top: $(NETLIST_DIR)/netlist.v $(NETLIST_MODELS) $(TOP_TB) tests/top/tb_top.sv | netlist-models
	$(TOP_VERILATOR) $(NETLIST_OPT) +define+XCORR_NETLIST -I$(YOSYS_ECP5) --top-module tb_top -Mdir $(NETLIST_DIR)/obj -o tb_top $(TOP_TB) tests/top/tb_top.sv \
	  $(NETLIST_DIR)/netlist.v $(NETLIST_MODELS) \
	  > $(NETLIST_DIR)/compile.log 2>&1 || { grep -A3 %Error $(NETLIST_DIR)/compile.log | head -20; exit 1; }

netlist-smoke: $(NETLIST_DIR)/obj/tb_top
	$(PYTHON) tests/top/run_top.py top_smoke --sim $< --out $(NETLIST_DIR)/top_smoke --packets $(NETLIST_PACKETS) \
	  --wall-limit $(TOP_WALL_LIMIT)

# The four lane groups synthesized alone, their modules renamed so that they
# simulate beside the RTL of the platform, in the lane loopback testbench.
NETLIST_LANES := $(NETLIST_DIR)/lanes
NETLIST_GROUPS := 0 1 2 3

$(NETLIST_LANES)/group%.v: $(SOURCES) flow/synth.tcl scripts/netlist_prefix.py $(NETLIST_MODELS)
	mkdir -p $(NETLIST_LANES)/synth$*
	TOP=lane_group SOURCES="$(SOURCES)" SYNTH_DIR=$(NETLIST_LANES)/synth$* SYNTH_PARAMS="GROUP=$*" \
	  yosys -q -l $(NETLIST_LANES)/synth$*/synth.log -c flow/synth.tcl
	$(PYTHON) scripts/netlist_models.py $(NETLIST_LANES)/synth$*/xcorr.json -I $(YOSYS_ECP5) $(NETLIST_MODELS)
	$(PYTHON) scripts/netlist_prefix.py $(NETLIST_LANES)/synth$*/xcorr.json $(NETLIST_LANES)/group$*.json --prefix group$*_
	yosys -q -p "read_json $(NETLIST_LANES)/group$*.json; write_verilog -noattr $@.part"
	mv $@.part $@

# top.mk comes later, so its file lists are taken when the recipe runs
NETLIST_LANE_RTL = $(filter-out rtl/lane/lane_group.sv,$(LANE_RTL))

$(NETLIST_LANES)/obj/tb_lane: $(foreach g,$(NETLIST_GROUPS),$(NETLIST_LANES)/group$(g).v) $(NETLIST_MODELS) \
    $(NETLIST_LANE_RTL) tests/top/tb_pkg.sv tests/top/tb_scenario.sv tests/top/lane_tx.sv tests/top/lane_check.sv \
    tests/top/tb_lane.sv tests/top/lane_group_netlist.sv
	$(TOP_VERILATOR) $(NETLIST_OPT) -I$(YOSYS_ECP5) --top-module tb_lane -Mdir $(NETLIST_LANES)/obj -o tb_lane \
	  $(NETLIST_LANE_RTL) tests/top/tb_pkg.sv tests/top/tb_scenario.sv tests/top/lane_tx.sv tests/top/lane_check.sv \
	  tests/top/tb_lane.sv tests/top/lane_group_netlist.sv $(foreach g,$(NETLIST_GROUPS),$(NETLIST_LANES)/group$(g).v) \
	  $(NETLIST_MODELS) > $(NETLIST_LANES)/compile.log 2>&1 \
	  || { grep -A3 %Error $(NETLIST_LANES)/compile.log | head -20; exit 1; }

netlist-lanes: $(NETLIST_LANES)/obj/tb_lane
	timeout 1800 $< +scenario=tests/cases/lane_loop.txt +spectra=300 +lanes=FFFF > $(NETLIST_LANES)/lane_loop.log 2>&1 \
	  || { tail -30 $(NETLIST_LANES)/lane_loop.log; exit 1; }
	grep -E "^lane [0-9]+:|PASS" $(NETLIST_LANES)/lane_loop.log

# The model checks run in CI right after the synthesis, in the same lane.
ifeq ($(findstring $(comma)synth$(comma),$(CI_TARGETS)),)
$(error netlist.mk: no CI lane runs synth followed by another step)
endif
CI_TARGETS := $(subst $(comma)synth$(comma),$(comma)synth$(comma)netlist-models$(comma)netlist-rams$(comma),$(CI_TARGETS))
FULL_TARGETS += netlist-lanes netlist-smoke
