# Units out of context on the latest RTL

The out-of-context figures of known issue 2 were taken before the larger
triplicated blocks shared their next-state logic (b2e4eba), so five units were
timed again on fdc0be7, whose RTL is that of 8cf97fc. Each run is `make ooc`
with seed 1, the clock asked a third above its own, beside the routing runs
of `runs/pnr_route.md` on the same machine:

    make ooc UNIT=corner_turn OOC_CLOCKS_corner_turn=clk:90
    make ooc UNIT=plane OOC_CLOCKS_plane=clk:90
    make ooc UNIT=dump_sequencer OOC_CLOCKS_dump_sequencer=clk:90
    make ooc UNIT=sram_ctrl
    make ooc UNIT=lane_core

The three clock lists on the command line are the ones the earlier records
used, since `mk/flow.mk` has none for those units.

| Unit | Clock, asked | Before | Now | TRELLIS_COMB | FF |
|---|---|---|---|---|---|
| `lane_core` | `clk_lane`, 200 MHz | 191 MHz (lane control) | 178.51 MHz | 702 | 520 |
| `corner_turn` | `clk`, 120 MHz | 103.7 MHz | 101.36 MHz | 6,625 | 4,069 |
| `plane` with drain | `clk`, 120 MHz | 96.7 to 102 MHz | 100.75 MHz | 5,066 | 6,050 |
| `dump_sequencer` | `clk`, 120 MHz | 92.5 MHz | 93.74 MHz | 3,473 | 1,231 |
| `sram_ctrl` | `clk_sram`, 160 MHz | 115.3 MHz | 111.68 MHz | 3,375 | 2,772 |

Every unit still misses the one-third margin, and the SRAM controller misses
its own 120 MHz clock. Its other clocks meet (`clk_core` 233.70 MHz against
120, `clk_ctrl` 217.34 MHz against 66.67). The worst path of each:

```
lane_core       5.60 ns,  6 logic levels: u_control.u_state.g_copy[1].u_cell.q -> u_control.u_state.g_copy[0].u_cell.q
corner_turn     9.87 ns,  8 logic levels: u_phase.g_copy[0].u_cell.q -> g_slots[2].u_slots.g_half[0].memory
plane           9.93 ns, 11 logic levels: g_lane[0].u_lane.out_turn -> uncorrectable
dump_sequencer 10.67 ns, 16 logic levels: u_state.g_copy[0].u_cell.q -> u_state.g_copy[1].u_cell.q
sram_ctrl       8.95 ns, 12 logic levels: u_readout.u_sram.g_copy[2].u_cell.q -> issue_reads
```

In the lane and the sequencer the worst path runs from one copy of the
triplicated state through the vote and the shared next-state logic into
another copy, so sharing that logic did not shorten it. The differences of a
few percent against the earlier figures are within the spread we saw between
placements of one unit, and the machine was loaded, so only the verdicts are
firm. The cell row and the plane's rows alone were not run again, and neither
were the framer and the error log.
