# Corner turn: cells and timing of the timebase and write groups

We looked again at where the corner turn's cells go and at its worst paths out
of context, on the RTL of db760e3 and after the four commits cc2464c to
fb4677f. Every change keeps the behaviour at the ports.

## Where the cells go

`make area TOP=corner_turn` keeps the modules apart. LUT eq. counts a CCU2C and a
DPR16X4 as two cells.

| Unit (db760e3) | LUT4 | CCU2C | FF | DP16KD | LUT eq. |
|---|---|---|---|---|---|
| Timebase, three copies | 3,301 | 327 | 1,035 | 0 | 3,955 |
| Read, four decoders and flagged counts | 1,156 | 96 | 1,216 | 0 | 1,348 |
| Write groups, each | 580 | 56 | 442 | 0 | 698 |
| Slot records, each | 395 | 1 | 108 | 4 | 397 |
| Whole corner turn | 8,467 | 692 | 4,717 | 48 | 9,875 |

In the timebase, 1,035 LUT4 are the voters of its 345 triplicated bits a copy
(lane synchronizers included), which a next state per copy needs. The rest is
the acquisition's next state, about 500 LUT4 a copy, and the block, tick and
read count. A write group spends 192 LUT4 on the select of its four lanes'
64-bit words and 72 on the (72,64) encoder, and the read's four decoders about
130 LUT4 each on the flips of the 16 bits they keep.

## What changed

* The lane flags (`lane_flagged` and the refusals of the current block) leave
  the triplicated state for one datapath register in the timebase. They only
  collect the write groups' refusals, which are datapath, and are rewritten
  every block, like the flagged counts of the read.
* The acquisition's look and load leave out the 16:1 voter select. A lane's
  look and a candidate's load both start with the count at zero, and a
  non-voter is left in that first cycle, so neither can fall on a non-voter.
  The voter bit of the lane looked at is kept beside the scan (`scan_voter`),
  selected a lane ahead.
* The walk's counts, the bad-block count and the lane state clear in every
  state but 1 and 2, instead of under the vote and free-start conditions, whose
  logic is deep. A free start tests the best count before its update and clears
  the acquisition count as a vote does. The bad-block count is 4 bits, since the
  value 16 was never read.
* The block steps through one adder with the wrap as its carry in, in place of
  an increment and a select.
* The write groups compare the header's high block bits with one shared
  register of the timebase's high bits plus one, in place of a 40-bit decrement
  in each group. The register lags a block change by a cycle. The borrow that
  uses it needs low bits above zero, which a step into new high bits never
  leaves, and no frame is accepted and no look is taken for 8 cycles after a
  load.
* The timebase gives the groups where the read stands (`start_open`,
  `start_step`, `release_all`, `release_open`, `release_step`), and each group
  compares its spectrum with `vidx` itself, in place of two bounds summed from
  the voted state.
* Each group registers its event match from stage C against the lane looked at,
  in place of one register of that lane in the corner turn.

A table of the read's corrections in a block RAM per decoder saved 433 LUT4 out
of context, and was dropped: the table would be a RAM without SEC-DED or scrub,
and an upset in its entry for syndrome zero would flip one bit of every word.

## Results

`make area TOP=corner_turn`:

| Unit | db760e3 LUT eq. | fb4677f LUT eq. | FF before | FF after |
|---|---|---|---|---|
| Timebase | 3,955 | 3,488 | 1,035 | 971 |
| Read | 1,348 | 1,320 | 1,216 | 1,216 |
| Write groups, four | 2,793 | 2,612 | 1,768 | 1,772 |
| Slot records, four | 1,588 | 1,632 | 432 | 432 |
| Whole corner turn | 9,875 | 9,284 | 4,717 | 4,693 |

The slot records did not change, and their 44 cells are the area run's own
variation.

`make ooc UNIT=corner_turn` and `UNIT=corner_timebase`, `clk` at 120 MHz, seeds
1 to 3 (TRELLIS_COMB and TRELLIS_FF after packing):

| Unit | RTL | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| Corner turn | db760e3 | 112.71 MHz | 110.38 | 108.44 | 9,425 | 4,681 |
| Corner turn | fb4677f | 118.79 | 119.23 | 118.20 | 8,959 | 4,657 |
| Timebase | db760e3 | 113.21 | 109.78 | 113.40 | 3,891 | 1,035 |
| Timebase | fb4677f | 123.03 | 119.12 | 121.55 | 3,362 | 971 |

The corner turn's figure of 99.8 MHz in the README is of 031e1af. On db760e3 the
worst paths ran from the scan through the voter select into the lowest and
highest offsets, from the count through a timeout and a free start into the
lane state, from the walk's counts into the acquisition count, and from the
best count through its update into a free start. After the changes the worst
paths of the corner turn are

```
8.42 ns, 9 levels: acquisition state -> sel_lane vote -> g_group[1].u_write.selected
8.39 ns, 7 levels: lane synchronizer -> live lanes -> acquisition state
8.46 ns, 8 levels: acquisition state -> accepting -> g_group[3].u_write.c_writable
```

so the corner turn still misses 120 MHz, by 0.6 to 1.5%. The timebase alone
meets it on seeds 1 and 3 and misses it by 0.7% on seed 2, from the count
through the look into the count (8.40 ns, 7 levels).

## Checks

* `tb_timebase_compare` with `EXACT` runs the timebase of db760e3 and the new
  one side by side and compares every output in every cycle, the group bounds
  rebuilt from the new outputs, with upsets in one copy of the new one. After
  each change, seeds 1 and 2 of 20.4 M cycles passed with no difference (35
  and 66 runs, 37 and 66 reacquisitions, 8 and 13 tie starts, about 330
  upsets). With the lane flags leaving out the last cycle's refusal it failed
  at cycle 428,227.

      git show db760e3:rtl/corner/corner_timebase.sv | sed 's/^module corner_timebase$/module corner_timebase_old/' > old.sv
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+EXACT --top-module tb_timebase_compare -o sim \
        rtl/xcorr_pkg.sv rtl/generated/tile_pkg.sv rtl/corner/corner_pkg.sv rtl/common/tmr.sv rtl/common/sync_bits.sv \
        old.sv rtl/corner/corner_timebase.sv tests/unit/tb_timebase_compare.sv
      sim +cycles=20000000 +verilator+seed+1

* Yosys proves the write group of fb4677f equivalent to that of db760e3
  (`equiv_make`, `equiv_simple -seq 2`, `equiv_induct`, 638 of 638 cells), with
  the shared sum made from `blk`, the old bounds made from the new inputs, the
  old group's lane register in front of it and both turns from one counter.
  With the sum off by one, and with `>` for `>=` in the started test, one cell
  is left unproven and the proof fails.
* `make lint` is clean, and `corner_write_slot_upset` and
  `corner_slots_records` pass.

`make ci` on fb4677f ended with `ci: 11 passed, 0 failed` in 38 minutes on a
loaded machine: 38 of 38 unit tests, lint, the model tests, `check-tmr` with no
module listed (221 triplicated registers in 663 copies, 70 blocks walked, none
sharing) and the first two packets of `top_smoke` against the model. The image
packs to TRELLIS_COMB 80,130 and TRELLIS_FF 65,928 with 136 DP16KD, against
80,400 and 65,952 on 5af57d9. The image gains 270 cells where the corner turn
alone gains 466. We have not looked into the difference.

```
check_tmr: 221 triplicated registers, 663 copies, 7674 flip-flops, all present
  check: 2 packets compared of 2 expected and 2 received, 0 differ
ci: 11 passed, 0 failed
```

`make top-run-top_skew_900` passed on fb4677f, every packet against the model,
65.78 simulated ms in 74 minutes:

```
  check: start blocks taken from the design: 3814
  check: 130 packets compared of 130 expected and 130 received, 0 differ
top_skew_900: PASS
```

An earlier run of the same scenario on ffb6afe (the first three changes) was
stopped by its own time limit of 100 minutes on the loaded machine. Its 103
packets, checked again with `run_top.py --recheck`, matched the model with the
same start block, and the check failed for the 27 not received.

Not run: the whole design's place and route, the fault campaigns and other
top-level scenarios. The shared sum's lag of a cycle after a block change is
covered by the reasoning above and by the top-level scenarios, not by a
unit test.
