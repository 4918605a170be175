# Dump sequencer and drain lanes with a next state per copy

The dump sequencer reached 93.7 MHz out of context against 120 asked, and its
worst path ran from one copy of `u_state` through copy 0's vote and the
shared next-state logic into another copy. Both the sequencer and the drain
lanes computed their next state once, from copy 0's vote, against the rule
that no voter or next-state logic is shared between copies. We now give each copy its own next state from its
own vote, and we took the levels out of the sequencer's decisions:

- A block start is decided in the cycle of `blk_start` (restart, boundary and
  the block's timebase flags into registers of the state) and applied at the
  next edge, while `blk_number` still shows the block. The last block of a
  dump is known a cycle ahead.
- The next dividend bit, the spare of each step and the verdict on it are
  registers, so the division and the steps no longer chain a bit selection or
  a subtraction into a compare. The steps take two cycles each after one of
  preparing, still far ahead of any boundary.
- The engine's choice reads a registered busy flag, and the count decode is
  split: syndrome in stage 3, correction in stage 4, add in stage 5, encode on
  the way into both memories in stage 6.

In the drain lanes each copy prepares its next state for a granted and a
refused read and the grant selects, whether no read or one read is in flight
is kept as two flags, and a new entry goes behind the queue before the pop
shifts it. The plane keeps the syndrome in the lane's held register, so the
shared output decoder only turns it into the bits to flip.

Each run is `make ooc UNIT=<unit> SEED=<seed>` with the clock lists now in
`mk/flow.mk` (`clk:90`, asked 120 MHz), on 4382619 and on 50ad059, on a
loaded machine:

| Unit | Seed | Fmax before | Levels | Fmax after | Levels |
|---|---|---|---|---|---|
| `dump_sequencer` | 1 | 93.74 MHz | 16 | 126.55 MHz | 9 |
| `dump_sequencer` | 2 | 90.60 MHz | 17 | 128.68 MHz | 10 |
| `dump_sequencer` | 3 | 95.17 MHz | 24 | 129.07 MHz | 9 |
| `plane` with drain | 1 | 100.75 MHz | 11 | 110.18 MHz | 8 |
| `plane` with drain | 2 | 104.01 MHz | 13 | 111.91 MHz | 8 |
| `plane` with drain | 3 | 101.08 MHz | 10 | 112.20 MHz | 6 |

| Unit | TRELLIS_COMB before | after | TRELLIS_FF before | after |
|---|---|---|---|---|
| `dump_sequencer` | 3,473 | 5,103 | 1,231 | 1,268 |
| `plane` with drain | 5,066 | 6,391 | 6,050 | 6,062 |

The separate next state of each copy costs most of the sequencer's growth.
With only that change on 4382619 the sequencer has 4,868 TRELLIS_COMB and
reaches 95.86 MHz (12 levels) on seed 1, so the three cones add 1,395 cells
and the timing work 235 more.

The sequencer now meets its one-third margin on all three seeds. The plane
does not. Its worst paths after the change are

```
seed 1  9.08 ns, 8 levels: g_lane[0].u_lane.u_state.g_copy[0].u_cell.q -> g_lane[0].u_lane.walk_i
seed 3  8.91 ns, 6 levels: g_lane[1].fifo.0.1 -> held_syndrome[1]
```

The first runs from a lane's state through its output vote, the read request,
the arbitration against `busy_next` and the grant into the product walk, with
about 80% of the delay in routing. The second starts at the FIFO's block RAM,
whose read has no output register (4.10 ns from the clock). We also tried a
registered `reading` flag in the lane state in place of the phase and room
compare of the request: 116.18, 106.12 and 113.07 MHz on seeds 1 to 3, within
the spread, so it was not kept.

A cone walk of this branch (the `make check-tmr` rule of the whole image now
applies the same test) followed the fan-in of each copy's `d` in a
synthesized netlist and fails when it reads another copy's vote or when the
cones share a cell that reads a vote. On the out-of-context netlists of
4382619 it fails (sequencer copies 1 and 2 read copy 0's vote, 593 shared
cells), and on 50ad059 it passes for the sequencer (18 shared cells, none
reads a vote) and both drain lanes, in the units and in the whole design.
Its self-test plants the shared next state and is caught.

The whole design (`make synth`, `make pack`) grows by 2,932 logic cells, 4.3%,
and still fits. `make check-tmr` passes on 50ad059 (202 triplicated
registers, 606 copies).

| Whole design | 4382619 | 50ad059 |
|---|---|---|
| LUT4 after synthesis | 53,810 | 56,300 |
| CCU2C after synthesis | 3,577 | 3,752 |
| TRELLIS_COMB packed | 68,413 (81%) | 71,345 (85%) |
| TRELLIS_FF packed | 64,424 | 64,473 |
| DP16KD | 128 | 128 |

The sequencer has no unit test in `make unit`, so we compared it with the
sequencer of 4382619 in one Verilator testbench
(`tests/unit/run_sequencer_shift.sh BUILD_DIR +seed=N [+quiet]`, outside
`make`). Both take the same random blocks, jumps, timebase stops, settings,
flagged counts and loss reports for 6 million cycles. Every output of ours
must equal the other's a cycle later, except the start and end of the dump
integrating in the first 64 cycles after a block start, `epoch_begin` must be
equal in the same cycle, and every count word of the ended dump must be equal
before each block start:

| Seed | Dumps opened | Epochs | Blocks | Losses | Count words | Errors |
|---|---|---|---|---|---|---|
| 1 | 46 | 44 | 11,985 | 5,481 | 280,728 | 0 |
| 2 | 51 | 52 | 12,007 | 5,489 | 283,416 | 0 |
| 3, `+quiet` | 10 | 1 | 12,005 | 5,507 | 281,208 | 0 |
| 4, `+quiet` | 13 | 2 | 12,014 | 5,522 | 281,424 | 0 |
| 5, `+quiet` | 11 | 2 | 11,986 | 5,493 | 280,752 | 0 |

With `+plant` the outputs are compared without the cycle of shift, and the
run fails (seed 1 with 90 errors, seed 5 `+quiet` with 14). The stimulus keeps
settings and the timebase still in the two cycles after a block start, where
the two sequencers may differ by design, and keeps block starts 400 to 600
cycles apart rather than 7,373.

`make lint` is clean and `make top-ci` passes (the first two packets of
`top_smoke` match the model). The complete `top_smoke` (`make
top-run-top_smoke`) simulates at 0.95 ms a minute here and needs about 125
ms, so it was stopped after 88 minutes. The 181 packets received by then, of
260, were compared with the model by `check.py --packets 181`: all of dump 0
and the first of dump 1 match, 0 differ. No other top-level scenario was
run, and place and route of the whole design was not run. The drain lanes
and the plane's output decoder have no unit test, and were checked only by
these top-level runs.
