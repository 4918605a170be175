# Lane control with a next-state logic per copy

The lane control used to compute its next state once, from copy 0's vote, and
load it into all three copies. That left a transient in the shared logic
unmasked, and it also set the lane's worst path: copy 1, the voter of copy 0,
the shared next-state logic, then copy 0, six LUTs deep. We now give every
copy its own next-state logic, fed by its own vote, in a module of its own
(`g_copy[i].u_next`) that carries `keep_hierarchy`, so synthesis cannot merge
the copies. The same change adds the flag that remembers the first lock since
the configuration (`u_locked_once`). It is a triplicated register whose copies
have no reset, so the first lock after a lane reset counts one relock, as the
specification's reset table and the model's decisions require.

With the control out of the way, the tracker's path showed next. It ran from
a state copy through two votes (the copy's voter and the output vote of
`loadn`) into the early-late sum, which restarts on every step and reload. The
sum now restarts from the flip-flops that drive the DELAYF, a lane clock
later, and holds its step request in that clock.

## Timing and area out of context

Each run is `make ooc UNIT=...` with seed 1, the clock asked a third above
its own, and nextpnr again on the same netlist with seeds 2 and 3. The lane
control alone uses the clock list `OOC_CLOCKS_lane_control := clk:150`; the
run before the change used the same list on the command line.

| Unit and RTL | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| `lane_core`, shared next state (4382619) | 178.51 MHz | 176.24 MHz | 168.41 MHz | 702 | 520 |
| `lane_core`, per-copy next state only | 201.61 MHz | not run | not run | 903 | 520 |
| `lane_core`, per-copy next state and tracker restart | 195.81 MHz | 197.75 MHz | 190.99 MHz | 904 | 520 |
| `lane_control`, shared next state (4382619) | 213.36 MHz | not run | not run | 222 | 117 |
| `lane_control`, per-copy next state | 232.99 MHz | not run | not run | 412 | 117 |

The target for `clk_lane` is 200 MHz. The worst paths:

```
before, seed 1  5.60 ns, 6 logic levels: u_control.u_state.g_copy[1].u_cell.q -> u_control.u_state.g_copy[0].u_cell.q
before, seed 2  5.67 ns, 6 logic levels: u_control.u_state.g_copy[0].u_cell.q -> u_control.u_state.g_copy[1].u_cell.q
before, seed 3  5.94 ns, 6 logic levels: u_control.u_state.g_copy[0].u_cell.q -> u_control.u_state.g_copy[0].u_cell.q
per-copy only   4.96 ns, 5 logic levels: u_control.u_state.g_copy[2].u_cell.q -> loadn vote -> votes
after, seed 1   5.11 ns, 5 logic levels: u_frame.crc -> u_frame.put_data (clock enable)
after, seed 2   5.06 ns, 5 logic levels: u_frame.crc -> u_frame.put_data
after, seed 3   5.24 ns, 5 logic levels: u_frame.crc -> u_frame.put_data
```

No path through the lane control is the worst on any seed after the change.
The lane still misses 200 MHz by 1 to 4.5%, now on the frame verdict, where
the 32-bit CRC residue compare, the verdict and the clock enable of the put
word follow each other in one lane clock. A trial that registered the compare
and gave the verdict a lane clock later reached 220.26 MHz on seed 1, its worst
path then the vote of `relocked` into the relock count (4.54 ns). That trial
changes the frame unit's documented verdict time and is not part of this
change.

The per-copy run and the final run differ by the tracker change and by
placement, and one seed's difference of a few percent is within the spread
between seeds, so only the change of the worst path is firm.

The per-copy logic costs 190 logic cells per lane (222 to 412 for the control
alone), about 3,000 for the sixteen lanes. Sharing the logic had saved 651
LUT4 per group of four lanes, so the cost is about what was saved then.

The whole design, by `make check-tmr` and `make fit` on this branch, against
the figures of 1a985a2, whose RTL the branch started from:

| | 1a985a2 | this change |
|---|---|---|
| LUT4 after synthesis | 53,810 | 57,060 |
| TRELLIS_COMB packed | 68,413 (81%) | 71,649 (85%) |
| TRELLIS_FF packed | 64,424 (77%) | 64,424 (77%) |
| `check_tmr` | | 218 triplicated registers, 654 copies, 7,515 flip-flops, all present |

The design still fits. It was not placed or routed, and routing demand is
what stops the full design today, so the added 3,236 logic cells may make
that worse.

## Separation of the copies

A script walked the synthesized `lane_core` netlist back from each copy's `d`
input and listed the logic cells that reach more than one copy. Before the
change all 82 next-state cells fed all three copies. After it no cell in the
flattened logic feeds a copy, and each of the three kept modules (94 logic
cells each) feeds only its own copy:

```
before: u_control.u_state: logic cells by number of copies they feed: {3: 82}  SHARED
after:  kept module u_control.g_copy[0].u_next (94 logic cells) feeds copies [0]
        kept module u_control.g_copy[1].u_next (94 logic cells) feeds copies [1]
        kept module u_control.g_copy[2].u_next (94 logic cells) feeds copies [2]  SEPARATE
```

The same walk over the whole design's netlist finds the sixteen lane controls
separate, 95 logic cells in each copy's module. The script is not part of the
repository, and the netlist check of the whole design counts register copies
only.

## Relock after a lane reset

`tests/top/tb_lane_reset.sv` runs the lane loopback with a soft reset of each
side while that side's lanes are down (`tests/cases/lane_reset.txt`, left
reset at spectrum 1110 and right at 1130, 320 spectra):

    verilator --binary --timing ... --top-module tb_lane_reset <lane RTL> tests/top/tb_pkg.sv \
      tests/top/tb_scenario.sv tests/top/lane_tx.sv tests/top/lane_check.sv tests/top/tb_lane.sv \
      tests/top/tb_lane_reset.sv
    tb_lane_reset +scenario=tests/cases/lane_reset.txt +spectra=320 +reset_left=1110 +reset_right=1130

| RTL | Result |
|---|---|
| 4382619 | fails, all 16 lanes: `relock count 0, 1 relocks and 1 losses seen, 1 down intervals` |
| this change | passes, every lane relocks once, counts one relock and loses no frame |

The first version of the testbench released its force on the soft reset port,
which Verilator left at the forced value, so the side stayed in reset and no
lane came back. The testbench now forces the port to zero after the pulse.
The run is not in a make target.
