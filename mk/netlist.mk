# The smoke test's first packets on the synthesized netlist, with the ECP5 cell models of Yosys
NETLIST_DIR ?= $(BUILD)/netlist
YOSYS_ECP5 := $(shell yosys-config --datdir 2>/dev/null)/ecp5
NETLIST_PACKETS ?= 2

.PHONY: netlist-smoke

$(NETLIST_DIR)/netlist.v: $(SYNTH_JSON)
	mkdir -p $(NETLIST_DIR)
	yosys -q -p "read_json $(SYNTH_JSON); write_verilog -noattr $@.part"
	mv $@.part $@

# The C++ of the gate-level model is compiled at -O1, which took 13 minutes
# on six jobs, where the default -Os had done 24 of 262 files after 40 minutes.
NETLIST_OPT := -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

$(NETLIST_DIR)/obj/tb_top: $(NETLIST_DIR)/netlist.v $(TOP_TB) tests/top/tb_top.sv sim/netlist/tbuf.v
	test -f $(YOSYS_ECP5)/cells_sim.v || { echo "netlist: no ECP5 cell models in $(YOSYS_ECP5)"; exit 1; }
	$(TOP_VERILATOR) $(NETLIST_OPT) -I$(YOSYS_ECP5) --top-module tb_top -Mdir $(NETLIST_DIR)/obj -o tb_top $(TOP_TB) tests/top/tb_top.sv \
	  $(NETLIST_DIR)/netlist.v $(YOSYS_ECP5)/cells_sim.v $(sort $(wildcard sim/ecp5/*.sv)) sim/netlist/tbuf.v \
	  > $(NETLIST_DIR)/compile.log 2>&1 || { grep -A3 %Error $(NETLIST_DIR)/compile.log | head -20; exit 1; }

netlist-smoke: $(NETLIST_DIR)/obj/tb_top
	$(PYTHON) tests/top/run_top.py top_smoke --sim $< --out $(NETLIST_DIR)/top_smoke --packets $(NETLIST_PACKETS) \
	  --wall-limit $(TOP_WALL_LIMIT)

FULL_TARGETS += netlist-smoke
