# Per-copy next state in the array rows and the lane stores

The triplication check (`make check-tmr`) failed every array row and every lane
store. In each row the bank bit and the word counter took the voted core reset
for all three copies, so one upset in one reset synchronizer could reset all
three. In each lane store the commit counts advanced on the single vote of the
write field that addresses the memory.

A synthesis of main at 27fe896, whose rows and stores are those this change
starts from, shows both faults:

```
xcorr_top.g_lane[0].u_group.u_store                          lane_store          18     54    245      0     48     22  FAIL
check_tmr:   48 copy inputs read a single vote of the block or a voted reset (first: g_lane[0].u_commit copy 0 next state reads u_write_field_vote)
xcorr_top.u_array.g_row[0].u_row                             array_row            2      6     44      0      6      0  FAIL
check_tmr:   6 copy inputs read a single vote of the block or a voted reset (first: u_bank copy 0 reset reads xcorr_top.u_clocks.u_rst_core.u_vote)
```

We gave the row the core reset copies (`rst_n[2:0]`) next to the voted one
(`rst_n_voted`) and let each commit count copy read its own vote of the field.
A synthesis with only these two changes showed that the lane stores still
failed on their read counts, whose next state read the single votes of the
read turn and the synchronized commit count and the voted core and crossing
resets:

```
xcorr_top.g_lane[0].u_group.u_store                          lane_store          18     54    254      0     36     18  FAIL
check_tmr:   36 copy inputs read a single vote of the block or a voted reset (first: g_lane[0].u_read copy 0 next state reads u_core_run)
xcorr_top.u_array.g_row[0].u_row                             array_row            2      6     46      0      0      0  pass
```

Each read count copy now also takes its own votes of the turn and the commit
count and its own resets. After that every row and store passes:

```
xcorr_top.g_lane[0].u_group.u_store                          lane_store          18     54    281      0      0      0  pass
xcorr_top.u_array.g_row[0].u_row                             array_row            2      6     46      0      0      0  pass
check_tmr: 70 blocks walked in 6 s, 26 share state between copies, modules: corner_timebase drain_lane dump_sequencer framer lane_control spi_regs sram_ctrl sram_readout
array_row is listed as sharing next-state logic but no block of it does
lane_store is listed as sharing next-state logic but no block of it does
```

The last two lines fail the check as the known list stands, and the check
passes with `array_row` and `lane_store` taken off that list.

The whole design of 27fe896 is not comparable in size, because it holds
other changes. Between the two syntheses of this change:

| Synthesis | LUT4 | TRELLIS_FF |
|---|---|---|
| Row resets and commit counts per copy | 54,007 | 64,424 |
| and read counts per copy | 54,126 | 64,424 |

Out of context (`make ooc UNIT=array_row`, clock asked at 120 MHz) the row
keeps its timing. Both runs were made one after the other on the same machine.

| Row | Fmax | LUT | FF |
|---|---|---|---|
| Before | 155.38 MHz | 6,517 | 9,393 |
| After | 163.53 MHz | 6,508 | 9,393 |

The unit tests of the array and the lane store pass. The design was neither
packed nor placed after these changes.
