# Synthesis, packing, place and route, the triplication check and out-of-context timing
TOP ?= xcorr_top
SOURCES ?= $(sort $(shell find rtl -name '*.sv'))
SYNTH_PARAMS ?=
LPF ?= constraints/xcorr.lpf
SYNTH_DIR ?= $(BUILD)/synth
PACK_DIR ?= $(BUILD)/pack
PNR_DIR ?= $(BUILD)/pnr
SEED ?= $(shell cat flow/seed)
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --threads 3

.PHONY: synth pack fit pnr bit check-tmr check-merges ooc area area-packed crossings flow-self-test

# Synthesis of the whole design, or of TOP from SOURCES. The netlist is remade
# when the content of its inputs changes, not their dates, so a build folder
# kept from an earlier checkout is reused.
SYNTH_JSON = $(SYNTH_DIR)/xcorr.json
SYNTH_HASH = $(shell cat $(SOURCES) flow/synth.tcl flow/io_cells.v | { cat; echo "$(TOP) $(SYNTH_PARAMS)"; } | sha256sum | cut -c1-16)
SYNTH_STAMP = $(SYNTH_DIR)/inputs-$(SYNTH_HASH)

$(SYNTH_DIR)/inputs-%:
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/inputs-*
	touch $@

$(SYNTH_DIR)/xcorr.json: $(SYNTH_STAMP)
	TOP=$(TOP) SOURCES="$(SOURCES)" SYNTH_DIR=$(SYNTH_DIR) SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	  yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl

synth: $(SYNTH_JSON)
	awk '/=== design hierarchy ===/ { total = 1 } total && /^ +[0-9]+ +[A-Z]/' $(SYNTH_DIR)/utilization.txt

# A clock constraint that names no net is only a warning in nextpnr, so the
# log is searched for it.
pack: $(SYNTH_JSON)
	mkdir -p $(PACK_DIR)
	$(NEXTPNR) --json $(SYNTH_DIR)/xcorr.json --lpf $(LPF) --pack-only --log $(PACK_DIR)/pack.log \
	  > /dev/null 2>&1 || { tail -20 $(PACK_DIR)/pack.log; exit 1; }
	! grep -E "does not exist in design|unmatched constraint" $(PACK_DIR)/pack.log
	grep -E "EHXPLLL|ECLKSYNCB|CLKDIVF|TRELLIS_IO|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D" $(PACK_DIR)/pack.log

# the packed design against the device's resources, and the part nextpnr was given
fit: pack
	$(PYTHON) scripts/check_fit.py $(PACK_DIR)/pack.log --nextpnr "$(NEXTPNR)"

# Every copy of a triplicated register must compute its next state from its
# own vote. The modules listed here still share next-state logic or a voter
# between their copies (README known issues): they are reported and do not
# fail the check, but a listed module that no longer shares fails it, so that
# the list is kept true.
TMR_SHARED_KNOWN ?=

check-tmr: $(SYNTH_JSON)
	$(PYTHON) scripts/check_tmr.py --self-test --summary --known-shared "$(TMR_SHARED_KNOWN)" \
	  --elab $(SYNTH_DIR)/tmr_elab.txt $(SYNTH_DIR)/xcorr.json | tee $(SYNTH_DIR)/tmr.txt

# no register of a row, group or controller shared with another (flow/synth.tcl)
check-merges: $(SYNTH_JSON)
	$(PYTHON) scripts/check_merges.py --self-test $(SYNTH_JSON) | tee $(SYNTH_DIR)/merges.txt

# Place and route in three steps, because neither placer of nextpnr 0.11
# legalises this design (runs/pnr_first.md, runs/pnr_repair.md): nextpnr places
# the netlist with every flip-flop's set/reset input disconnected after reading
# it (scripts/strip_resets.py), which it legalises and packs as it packs the
# real netlist; scripts/place_repair.py places the flip-flops of the packed real
# netlist again around that placement, so that each tile keeps one clock and
# one set/reset net; and nextpnr reads that placement, places what is left and
# routes. The repair also puts each triplicated copy into a stripe of its own,
# nextpnr reads the stripes as region constraints, and scripts/check_regions.py
# fails the run when a copy's cell lies outside its stripe or the netlist holds
# a per-copy instance it does not know. The stripes add 47% to the wirelength
# after refinement on 19b21f9's seed 1, against 77% for the earlier row of
# rectangles (runs/pnr_regions.md). PNR_REGIONS=0 places the copies in no
# region and skips the check. nextpnr stops with an error when a clock misses
# its target, after
# writing the report and the placed netlist but before the configuration, so
# the summary and the picture are made either way and the target then fails.
# The reference is placed for wirelength alone, which on 8cf97fc's RTL gave
# 10 to 13% less wire than timing-driven placement (runs/pnr_route.md). The
# refinement of the repaired placement is timing-driven, which on 1a985a2's
# seed 1 raised every clock by a fifth to a half (runs/pnr_timing_driven.md).
# router1 routes the repaired image in about 70 minutes, where router2 levels
# out near 15,000 overused wires (runs/pnr_router1.md). ROUTER=router2 with
# ROUTE_OPTIONS=--router2-alt-weights gives the router of the earlier runs, and
# the settings below let its nets leave their bounding box by 16 tiles.
REFERENCE_OPTIONS ?= --no-tmdriv
ROUTE_SETTINGS ?= router2/bbMargin/x=16 router2/bbMargin/y=16
ROUTER ?= router1
ROUTE_OPTIONS ?=
# router2 has no iteration limit of its own
ROUTE_TIMEOUT ?= 6h

# The eight largest asynchronous reset nets go on the global lines that the
# clocks leave free (scripts/reset_globals.py). Every nextpnr run below takes
# the script first, so that the packer names their cells alike.
RESET_GLOBALS = --pre-pack scripts/reset_globals.py

PNR_REGIONS ?= 1
REGIONS_FILE = $(if $(filter 1,$(PNR_REGIONS)),$(PNR_DIR)/regions.json)
# shape of a block's three rectangles (stripes or row) and the share of a
# rectangle's free slots its copy takes (runs/pnr_regions.md)
REGION_FORM ?= stripes
REGION_FILL ?= 0.9
REGION_OPTIONS = $(if $(REGIONS_FILE),--form $(REGION_FORM) --fill $(REGION_FILL))

REFERENCE_HASH = $(shell echo "$(SEED) $(REFERENCE_OPTIONS)" | sha256sum | cut -c1-16)

$(PNR_DIR)/reference-options-%:
	mkdir -p $(PNR_DIR)
	rm -f $(PNR_DIR)/reference-options-*
	touch $@

# The multipliers and block RAMs of the array, the corner turn and the plane
# go into the rows of sites of the specification's floorplan
# (scripts/floorplan.py), which shortens the wire by a tenth and more
# (runs/pnr_floorplan.md); bind_placement.py keeps them there. The capture
# regions of make sram-pads are left out, because in the whole image they kept
# the static placer's strict legalisation busy for over an hour
# (runs/pnr_repairs.md). place_repair.py puts the SRAM read capture flip-flops
# beside their pads instead, on slots whose shortest route from the pad in
# nextpnr's delay model (scripts/capture_delays.py) lies in the SRAM budget,
# and bind_placement.py binds them there fixed.
$(PNR_DIR)/reference.json: $(SYNTH_JSON) $(LPF) scripts/reset_globals.py scripts/strip_resets.py scripts/floorplan.py \
    $(PNR_DIR)/reference-options-$(REFERENCE_HASH)
	mkdir -p $(PNR_DIR)
	rm -f $@
	$(NEXTPNR) --json $(SYNTH_JSON) --lpf $(LPF) $(RESET_GLOBALS) --pre-pack scripts/strip_resets.py --pre-place scripts/floorplan.py \
	  --placer static --seed $(SEED) $(REFERENCE_OPTIONS) --no-route --write $@.part --log $(PNR_DIR)/reference.log \
	  > $(PNR_DIR)/reference.out 2>&1 || { tail -20 $(PNR_DIR)/reference.out; exit 1; }
	grep "^strip_resets: set/reset inputs of [0-9]* flip-flops disconnected" $(PNR_DIR)/reference.out
	grep "^floorplan: [0-9]* DP16KD in tile row" $(PNR_DIR)/reference.out
	grep "^reset_globals: 8 reset nets on global lines" $(PNR_DIR)/reference.out
	mv $@.part $@

$(PNR_DIR)/packed.json: $(SYNTH_JSON) $(LPF) scripts/reset_globals.py
	mkdir -p $(PNR_DIR)
	$(NEXTPNR) --json $(SYNTH_JSON) --lpf $(LPF) $(RESET_GLOBALS) --pack-only --write $@.part --log $(PNR_DIR)/packed.log \
	  > $(PNR_DIR)/packed.out 2>&1 || { tail -20 $(PNR_DIR)/packed.log; exit 1; }
	grep "^reset_globals: 8 reset nets on global lines" $(PNR_DIR)/packed.out
	mv $@.part $@

$(PNR_DIR)/capture_delays.json: $(PNR_DIR)/packed.json scripts/capture_delays.py scripts/place_repair.py
	PACKED=$(PNR_DIR)/packed.json CAPTURE_DELAYS=$@.part $(NEXTPNR) --run scripts/capture_delays.py \
	  > $(PNR_DIR)/capture_delays.out 2>&1 || { tail -20 $(PNR_DIR)/capture_delays.out; exit 1; }
	grep "^capture_delays: [0-9]* pads" $(PNR_DIR)/capture_delays.out
	mv $@.part $@

$(PNR_DIR)/placement.json: $(PNR_DIR)/packed.json $(PNR_DIR)/reference.json scripts/place_repair.py \
    scripts/check_regions.py scripts/check_sram_pads.py doc/specification.rst $(PNR_DIR)/capture_delays.json \
    $(PNR_DIR)/regions-$(PNR_REGIONS)-$(REGION_FORM)-$(REGION_FILL)
	$(PYTHON) scripts/place_repair.py --self-test
	$(if $(REGIONS_FILE),$(PYTHON) scripts/check_regions.py --self-test --netlist $(SYNTH_JSON))
	rm -f $(PNR_DIR)/regions.json
	$(PYTHON) scripts/place_repair.py $(PNR_DIR)/packed.json $(PNR_DIR)/reference.json $@.part \
	  $(REGIONS_FILE) $(REGION_OPTIONS) --capture-delays $(PNR_DIR)/capture_delays.json | tee $(PNR_DIR)/repair.txt
	$(PYTHON) scripts/placement_picture.py $@.part $(PNR_DIR)/placement_logic.png $(if $(REGIONS_FILE),--regions $(REGIONS_FILE))
	mv $@.part $@

# the placement is made again when the regions are switched or reshaped
$(PNR_DIR)/regions-%:
	mkdir -p $(PNR_DIR)
	rm -f $(PNR_DIR)/regions-*
	touch $@

# the checks of the placement scripts, each seen to fail on planted faults
flow-self-test:
	$(PYTHON) scripts/place_repair.py --self-test
	$(PYTHON) scripts/check_regions.py --self-test
	$(PYTHON) scripts/pnr_report.py --self-test
	$(PYTHON) scripts/area_packed.py --self-test

pnr: $(PNR_DIR)/placement.json
	rm -f $(PNR_DIR)/report.json $(PNR_DIR)/placed.json $(PNR_DIR)/xcorr.config
	$(PYTHON) scripts/netlist_settings.py $(SYNTH_JSON) $(PNR_DIR)/route.json $(ROUTE_SETTINGS)
	status=0; PLACEMENT=$(PNR_DIR)/placement.json REGIONS=$(REGIONS_FILE) timeout $(ROUTE_TIMEOUT) $(NEXTPNR) --json $(PNR_DIR)/route.json --lpf $(LPF) \
	  $(RESET_GLOBALS) --pre-place scripts/bind_placement.py --placer static --seed $(SEED) --router $(ROUTER) $(ROUTE_OPTIONS) \
	  --report $(PNR_DIR)/report.json --detailed-timing-report --textcfg $(PNR_DIR)/xcorr.config \
	  --write $(PNR_DIR)/placed.json --log $(PNR_DIR)/pnr.log > $(PNR_DIR)/pnr.out 2>&1 || status=$$?; \
	grep "^bind_placement: [0-9]* cells bound" $(PNR_DIR)/pnr.out || { tail -20 $(PNR_DIR)/pnr.out; exit 1; }; \
	grep "^bind_placement: [0-9]* capture flip-flops bound fixed" $(PNR_DIR)/pnr.out || status=1; \
	grep "^reset_globals: 8 reset nets on global lines" $(PNR_DIR)/pnr.out || status=1; \
	test -f $(PNR_DIR)/report.json || { tail -20 $(PNR_DIR)/pnr.log; exit 1; }; \
	if [ -n "$(REGIONS_FILE)" ]; then \
	  grep "^bind_placement: [0-9]* cells constrained to [0-9]* regions" $(PNR_DIR)/pnr.out || status=1; \
	  $(PYTHON) scripts/check_regions.py --self-test --netlist $(SYNTH_JSON) $(REGIONS_FILE) $(PNR_DIR)/placed.json \
	    | tee $(PNR_DIR)/regions.txt || status=1; \
	else \
	  echo "check_regions: not run, the copies were placed in no region (PNR_REGIONS=0)" | tee $(PNR_DIR)/regions.txt; \
	fi; \
	$(PYTHON) scripts/placement_picture.py $(PNR_DIR)/placed.json $(PNR_DIR)/placement.png \
	  $(if $(REGIONS_FILE),--regions $(REGIONS_FILE)) || status=1; \
	$(PYTHON) scripts/pnr_report.py --self-test $(PNR_DIR)/report.json $(PNR_DIR)/pnr.log > $(PNR_DIR)/summary.txt 2>&1 \
	  || status=1; cat $(PNR_DIR)/summary.txt; exit $$status

# Every clock crossing of the routed design against the specification's table,
# after the check has caught the faults it plants in a copy of the report
crossings:
	$(PYTHON) scripts/check_crossings.py --self-test --complete $(PNR_DIR)/report.json $(PNR_DIR)/placed.json

# cells per unit, from a synthesis that keeps every module (about 20 minutes)
AREA_DIR ?= $(BUILD)/area
area:
	mkdir -p $(AREA_DIR)
	TOP=$(TOP) SOURCES="$(SOURCES)" AREA_DIR=$(AREA_DIR) yosys -q -l $(AREA_DIR)/area.log -c flow/area.tcl
	$(PYTHON) scripts/area_rollup.py $(AREA_DIR)/stat.txt $(TOP) --depth 1 | tee $(AREA_DIR)/units.txt

# cells of the packed image by unit and by instance three levels down,
# named by the elaboration's instance listing
area-packed: $(PNR_DIR)/packed.json
	$(PYTHON) scripts/area_packed.py --self-test $(PNR_DIR)/packed.json --instances $(SYNTH_DIR)/tmr_elab.txt \
	  --units --depth 3 --roll --sort comb | tee $(PNR_DIR)/area_packed.txt

bit: pnr
	ecppack --compress $(PNR_DIR)/xcorr.config $(PNR_DIR)/xcorr.bit

# Out-of-context timing of one unit. Each clock of the unit gets a target a
# third above its own frequency. The run may miss the target and still write
# its report, and pnr_report.py then fails it.
OOC_DIR = $(BUILD)/ooc/$(UNIT)
OOC_NEXTPNR_EXTRA ?=
# the SRAM controller's drain FIFO, the one instance since the lanes share a frame store
OOC_CLOCKS_async_fifo := wr_clk:90 rd_clk:120
OOC_PARAMS_async_fifo := DEPTH=16 FRAMED=0 DECODE=0
# the lane without its DELAYF and IDDRX2F, which need an I/O site
OOC_CLOCKS_lane_core := clk_lane:150
# the frame path that the four lanes of a group share
OOC_CLOCKS_lane_frame := clk:150
OOC_PARAMS_lane_frame := GROUP=1
# the lane control alone, whose ports are not timed
OOC_CLOCKS_lane_control := clk:150
OOC_CLOCKS_lane_store := clk_lane:150 clk_core:90
OOC_CLOCKS_sram_ctrl := clk_sram:120 clk_cap:120 clk_core:90 clk_ctrl:50
OOC_PARAMS_sram_ctrl := FORWARD_CLOCK=0
# one row of 32 cells with its risers, the middle row
OOC_CLOCKS_array_row := clk:90
OOC_PARAMS_array_row := ROW=1
OOC_CLOCKS_corner_turn := clk:90
# the dump sequencer alone, and the plane with its drain lanes
OOC_CLOCKS_dump_sequencer := clk:90
OOC_CLOCKS_plane := clk:90
OOC_CLOCKS_framer := clk_ctrl:50
OOC_CLOCKS_error_log := clk_ctrl:50
# SCLK is sampled by the control clock as data
OOC_CLOCKS_spi_regs := clk_ctrl:50
OOC_CLOCKS_corner_timebase := clk:90

ooc:
	test -n "$(UNIT)" || { echo "ooc: give UNIT=<module>"; exit 1; }
	test -n "$(OOC_CLOCKS_$(UNIT))" || { echo "ooc: no clock list OOC_CLOCKS_$(UNIT) in mk/flow.mk"; exit 1; }
	mkdir -p $(OOC_DIR)
	for c in $(OOC_CLOCKS_$(UNIT)); do \
	  echo "ctx.addClock(\"$${c%%:*}\", $${c##*:} * 4 / 3)"; \
	done > $(OOC_DIR)/clocks.py
	$(MAKE) --no-print-directory synth TOP=$(UNIT) SYNTH_DIR=$(OOC_DIR) SYNTH_PARAMS="$(OOC_PARAMS_$(UNIT))"
	$(NEXTPNR) --json $(OOC_DIR)/xcorr.json --pre-pack $(OOC_DIR)/clocks.py --pre-pack scripts/no_io_cells.py \
	  --out-of-context --placer static \
	  --seed $(SEED) --timing-allow-fail --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log $(OOC_NEXTPNR_EXTRA) \
	  > /dev/null 2>&1 || { tail -20 $(OOC_DIR)/pnr.log; exit 1; }
	$(PYTHON) scripts/pnr_report.py $(OOC_DIR)/report.json $(OOC_DIR)/pnr.log | tee $(OOC_DIR)/summary.txt

# The SRAM pins' pad paths. SRAM controller 0 is placed and routed alone with
# its own pads on the sites of the pin plan (flow/test/sram_pins.sv), and every
# pin is then checked against the SRAM budget of the specification. The check
# reads only the pad paths, so a miss of the controller's own clock targets is
# left to make ooc and make pnr. sram-pads-routed checks the routed image.
PADS_DIR = $(BUILD)/sram_pads
PADS_CLOCKS := clk_sram:120 clk_cap:120 clk_core:90 clk_ctrl:50

.PHONY: sram-pads sram-pads-routed
sram-pads:
	mkdir -p $(PADS_DIR)
	$(MAKE) --no-print-directory synth TOP=sram_pins SOURCES="$(SOURCES) flow/test/sram_pins.sv" \
	  SYNTH_DIR=$(PADS_DIR)
	rm -f $(PADS_DIR)/report.json $(PADS_DIR)/placed.json
	PADS_LPF=$(LPF) PADS_CLOCKS="$(PADS_CLOCKS)" $(NEXTPNR) --json $(PADS_DIR)/xcorr.json --out-of-context \
	  --pre-pack scripts/pads_ooc.py --pre-place scripts/capture_regions.py --placer static --seed $(SEED) \
	  --timing-allow-fail --report $(PADS_DIR)/report.json --detailed-timing-report --write $(PADS_DIR)/placed.json \
	  --log $(PADS_DIR)/pnr.log > $(PADS_DIR)/pnr.out 2>&1 || { tail -20 $(PADS_DIR)/pnr.out; exit 1; }
	grep "^pads_ooc: 58 pads placed" $(PADS_DIR)/pnr.out
	grep "^capture_regions: 36 capture flip-flops" $(PADS_DIR)/pnr.out
	status=0; $(PYTHON) scripts/check_sram_pads.py --self-test --controllers 0 $(PADS_DIR)/report.json \
	  $(PADS_DIR)/placed.json > $(PADS_DIR)/pads.txt || status=1; grep -v " no routed delay$$" $(PADS_DIR)/pads.txt; \
	exit $$status

sram-pads-routed:
	status=0; $(PYTHON) scripts/check_sram_pads.py --self-test $(PNR_DIR)/report.json $(PNR_DIR)/placed.json \
	  > $(PNR_DIR)/pads.txt || status=1; grep -v " no routed delay$$" $(PNR_DIR)/pads.txt; exit $$status

# The committed pin plan must be what the generator gives today
.PHONY: pinplan-check
pinplan-check:
	mkdir -p $(BUILD)/pinplan
	$(PYTHON) scripts/pinplan.py --self-test --lpf $(BUILD)/pinplan/xcorr.lpf --rst $(BUILD)/pinplan/interface_pins.rst
	diff constraints/xcorr.lpf $(BUILD)/pinplan/xcorr.lpf
	diff doc/interface_pins.rst $(BUILD)/pinplan/interface_pins.rst

CI_TARGETS += flow-self-test,pinplan-check,synth,pack,fit,check-merges,check-tmr

FULL_TARGETS += pnr crossings sram-pads-routed bit
