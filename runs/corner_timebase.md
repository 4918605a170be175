# Corner timebase with a next state per copy

The timebase held its acquisition, timebase and lane state in three copies but
worked out one next state from copy 0's vote and gave it to all three, against
the requirements' rule that each copy computes its own next state from its own
vote. In the routed design the acquisition also fed the sequencer directly,
one of the worst `clk_core` paths (21.90 ns, 9 levels, `runs/pnr_routed.md`).

We gave each copy its own next-state logic, lane synchronizer copy and block
increment. To keep the copies small, the check of the running timebase no
longer counts all 16 lanes twice every cycle. It walks the lanes one a cycle in
the last 20 cycles of each block and keeps two 5-bit counts. The acquisition
shifts each group's members into its mask in lane order, with the lowest member
and a flag saying whether it differs from the best group, in place of the
16-wide tie compare. `timebase_state` and `timebase_flags` now come from a
triplicated register (`u_report`), a cycle behind the state, so the sequencer
sees a voter and no acquisition logic.

## Area and timing out of context

`make ooc UNIT=corner_timebase` with `OOC_CLOCKS_corner_timebase := clk:90`
(target 120 MHz, seed 1). The rows between the first and the last were timed
from scratch copies of the RTL and are not committed.

| Timebase | TRELLIS_COMB | LUT4 | TRELLIS_FF | Fmax | Worst path |
|---|---|---|---|---|---|
| Shared next state (1a251fc) | 1,989 | 1,949 | 963 | 113.21 MHz | acquisition copy to acquisition copy, 11 levels |
| The same logic once per copy | 3,721 | 3,605 | 963 | 104.04 MHz | acquisition to lane state, 10 levels |
| Final, but with the two 16-lane popcounts | 4,086 | 3,970 | 1,035 | 78.27 MHz | |
| Final, but with the old tie masks | 3,894 | 3,804 | 1,035 | 112.17 MHz | |
| Final (per copy, lane walk, shifted masks, registered report) | 3,891 | 3,801 | 1,035 | 113.21 MHz | acquisition copy to acquisition copy, 9 levels |

```
clk                             113.21   120.00    -5.7%  FAILED
  8.83 ns,  9 logic levels, posedge clk -> posedge clk: u_acquire.g_copy[1].u_cell.q_TRELLIS_FF_Q_127 -> u_acquire.g_copy[0].u_cell.q_TRELLIS_FF_Q_27
```

The whole design (`make fit check-tmr` on the RTL of 73cb857) packs to
TRELLIS_COMB 70,328 of 83,640 (84%) and TRELLIS_FF 64,496 (77%), against 68,413
and 64,424 on 1a985a2, and `check_tmr.py` finds 203 triplicated registers with
all 609 copies present.

A next state per copy costs about 1,900 cells, nearly twice the timebase. The
lane walk saves about 195 cells against the popcounts and keeps the clock
where the shared logic had it. The shifted masks save nothing measurable (3
cells), because the compare they replace was small. The rest of each copy is
arithmetic that every cycle needs (the tick and its wrap, the 44-bit block
increment, the acquisition count, the lowest and highest offsets) and the
voters of its 345 bits a copy (321 before). The unit still misses the target a third above 90 MHz,
as it did before. The flip-flops grew by 72: the two counts and the walk flag,
the lowest members, the differs flag and the report, less the popcount result.
`check_tmr.py` on the unit's netlist finds 6 triplicated registers and 18
copies, all present.

## Behaviour

The walk changes one rule. A lane now counts as outside a block when no frame
of it came inside the window between the start of the block and its turn in
the walk, so a frame in the last 20 cycles of a block goes uncounted. A lane
inside the window has about 16 frames a block, so this only matters for a lane
at the edge of the window. A block in which the timebase started to run too
late for the whole walk counts as good. The report a cycle late cannot meet a
`blk_start`, which comes at least 8 cycles after the state changes.

`tests/unit/tb_timebase_compare.sv` runs the shared-logic timebase of 1a251fc
and the new one side by side with `ACQUIRE = 2` on random looks, members,
offsets, loads, refused frames and lock changes, in phases of good lanes, of
most lanes silent, of two groups of eight and of seven to nine lanes inside.
It compares every output in every cycle, the report a cycle late, and flips a
bit in one copy of the new timebase every 30,000 to 90,000 cycles. Lane events
are kept out of the last 26 cycles of each block, where the two differ by
design. It fails on a difference and on a run with fewer than 5 acquisitions,
5 reacquisitions, 2 ties or 10 flips. The old module is taken from git:

```
git show 1a251fc:rtl/corner/corner_timebase.sv | sed 's/^module corner_timebase$/module corner_timebase_old/' > old.sv
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_timebase_compare -o sim \
  rtl/xcorr_pkg.sv rtl/generated/tile_pkg.sv rtl/corner/corner_pkg.sv rtl/common/tmr.sv rtl/common/sync_bits.sv \
  old.sv rtl/corner/corner_timebase.sv tests/unit/tb_timebase_compare.sv
sim +cycles=20000000 +verilator+seed+1
```

Six seeds of 20.4 M cycles each passed with no difference, with 30 to 56
acquisitions, 29 to 55 reacquisitions, 11 to 18 tie starts, 0 or 1 free-running
start and 332 to 350 flips each. Three planted bugs were caught: a tie that
needs a strictly lower lowest member (difference at cycle 536,894 of seed 1),
a tie without the differs flag (cycle 5,443,868) and a walk that stops after 15
lanes (cycle 11,723,440 of seed 1, once the phases with seven to nine lanes
inside were added; before them it passed).

On the RTL of 73cb857, `make top-ci` passed (`top_smoke`'s first two packets,
start block 3815 as before the change). With `TOP_CI_PACKETS=65`,
`make top-first-top_skew_outlier` (lane 6 3000 cycles late, 15 lanes against
one) compared all 65 packets of dump 0 with the model and none differed, with
start block 3814 and `LANE_FLAGGED` 0040 (34.31 ms simulated in 37 minutes).
`make top-first-top_timebase_nolock` (no lane locks, free-running) passed its
first two packets with start block 0. On the final RTL of 4020d18, which
changes only the FIFO's full flag, `make top-ci` passed again with start block
3815.

No complete scenario was run: `top_timebase_split`, whose tie after a reload
is what the tie logic serves, needs 129 simulated milliseconds, about four
hours, and `top_smoke` about three and a half. The routed design was not made
again, so the sequencer's path from the registered report is not timed in it.
