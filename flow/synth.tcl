# Synthesis for the LFE5U-85F. The triplication cells, voters and reset chains
# carry keep_hierarchy, so synth_ecp5 flattens everything else and leaves each
# copy as its own module, and nextpnr reads the hierarchy as it is.
set top $::env(TOP)
set out $::env(SYNTH_DIR)
set sources $::env(SOURCES)
set params {}
foreach p [split [string trim $::env(SYNTH_PARAMS)]] {
  if {$p ne ""} { lappend params -G $p }
}
set primitives [list [exec yosys-config --datdir]/ecp5/cells_bb.v flow/io_cells.v]

# elaboration
yosys read_slang --keep-hierarchy {*}$primitives {*}$sources --top $top {*}$params
yosys tee -q -o $out/tmr_elab.txt ls

# Equal registers of different rows, groups and controllers stay apart. Yosys
# would keep one of them and wire it from its own row to the others across the
# die, which cost the plane rows, array rows, write groups and both SRAM
# controllers their placement (runs/pnr_merges.md). scripts/check_merges.py
# reads the netlist for any that are still shared.
yosys setattr -set keep 1 plane_row*/t:\$*dff* drain_lane*/t:\$*dff* array_row*/t:\$*dff* array_quad*/t:\$*dff* \
  array_node*/t:\$*dff* array_broadcast*/t:\$*dff* corner_write*/t:\$*dff* corner_read*/t:\$*dff* corner_slots*/t:\$*dff* *xcorr_top.g_sram*/t:\$*dff*

# A register marked syn_useioff goes into the I/O cell of the one pad it
# drives or is driven by. Registers of equal input, such as the enables of one
# data bus, would otherwise be merged into one that no I/O cell can take.
yosys setattr -set keep 1 w:* a:syn_useioff %i %ci1 t:\$*dff* %i

# Mapping. Every carry chain costs nextpnr about four logic cells beyond its
# CCU2C pairs, so adders and comparisons of up to 8 bits are left to the LUT
# mapper instead (1,200 cells fewer over seven units synthesized alone), and so
# are comparisons with constants.
yosys synth_ecp5 -nowidelut -cmp2softlogic -top $top -run begin:map_gates
yosys techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=8 %i
yosys synth_ecp5 -nowidelut -cmp2softlogic -top $top -run map_gates:
yosys check -assert

# results
yosys write_json $out/xcorr.json
yosys tee -q -o $out/utilization.txt stat -top $top
