# Planted bugs: each live row of tests/cases/planted_bugs.tsv in a copy of the checkout, which its check must catch
PLANT_JOBS ?= 3

# Rows whose check misses them, listed in the README's known issues. They are
# reported and do not fail the stage, but a listed row that is caught fails it.
# Row 8, the speed grade dropped from the nextpnr options, was missed until the
# fit check compared the options with the part.
PLANT_KNOWN_MISSED :=

# ROW=CHECK pairs that point a row at another check, to see the stage fail
PLANT_OVERRIDE ?=

PLANT_RUN = $(PYTHON) scripts/plant_bugs.py run --build $(BUILD) --python $(PYTHON) --jobs $(PLANT_JOBS) \
  --known-missed $(PLANT_KNOWN_MISSED) $(if $(PLANT_OVERRIDE),--override $(PLANT_OVERRIDE))

.PHONY: plant plant-netlist plant-all

# rows whose check needs no netlist
plant:
	$(PLANT_RUN) --group early

# rows whose check reads the netlist of the checkout, after synthesis
plant-netlist:
	$(PLANT_RUN) --group netlist --netlist $(SYNTH_DIR)

plant-all:
	$(PLANT_RUN) --group all --netlist $(SYNTH_DIR)

# The netlist rows run at the end of the synthesis lane, which must end with check-tmr.
ifeq ($(filter %check-tmr,$(CI_TARGETS)),)
$(error plant.mk: no CI lane ends with check-tmr, so plant-netlist has no netlist to read)
endif
CI_TARGETS := $(patsubst %check-tmr,%check-tmr$(comma)plant-netlist,$(CI_TARGETS)) plant
