# Synthesis keeping every module, for the cell count of each unit. Constants
# do not cross module boundaries here, so a unit with constant inputs (the
# plane's check-matrix columns) counts more than it costs in the flattened image.
set out $::env(AREA_DIR)
set sources $::env(SOURCES)
set primitives [list [exec yosys-config --datdir]/ecp5/cells_bb.v flow/io_cells.v]

yosys read_slang --keep-hierarchy {*}$primitives {*}$sources --top $::env(TOP)
yosys synth_ecp5 -nowidelut -noflatten -top $::env(TOP)
yosys tee -q -o $out/stat.txt stat -top $::env(TOP)
