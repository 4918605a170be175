# Units out of context

## Corner turn, plane with drain and the clock-crossing FIFO

Known issue 2 lists three units of the core side below their clock plus a
third. We timed each on 503e60a and again after the changes below, seeds 1 to
3 side by side, with the clock lists of `mk/flow.mk` (`clk:90` asked at 120
MHz):

    make BUILD=<build> ooc UNIT=corner_turn SEED=<n> OOC_DIR=<dir>
    make BUILD=<build> ooc UNIT=plane SEED=<n> OOC_DIR=<dir>
    make BUILD=<build> ooc UNIT=async_fifo SEED=<n> OOC_DIR=<dir>

The machine ran other jobs throughout (load average 16 to 19 on 15 cores), so
the figures of one unit are compared within one set of runs.

| Unit | Commit | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| `corner_turn` | 503e60a | 118.98 MHz | 126.12 | 117.67 | 8,938 | 4,657 |
| `corner_turn` | 35d735f | 126.36 MHz | 119.26 | 122.44 | 9,371 | 4,826 |
| `plane` with drain | 503e60a | 113.74 MHz | 108.77 | 114.78 | 6,350 | 6,062 |
| `plane` with drain | 35d735f | 114.78 MHz | 114.89 | 111.26 | 6,456 | 6,084 |
| `async_fifo`, framed, depth 32, `wr_clk` at 200 | 503e60a | 174.79 MHz | 170.27 | 173.37 | 1,193 | 439 |
| `async_fifo`, framed, depth 32, `rd_clk` at 120 | 503e60a | 126.04 MHz | 118.67 | 121.88 | | |
| `async_fifo` as the drain FIFO, `wr_clk` at 120 | 503e60a | 215.70 MHz | 202.43 | 211.19 | 551 | 306 |
| `async_fifo` as the drain FIFO, `rd_clk` at 160 | 503e60a | 228.94 MHz | 219.73 | 220.70 | | |

### Clock-crossing FIFO

The FIFO's clock list still described the lanes' framed FIFO of 32 words on
the 150 MHz lane clock, which the frame store replaced (`runs/lane_store.md`).
Its one instance today is the SRAM controller's drain FIFO: depth 16,
unframed, without its decoder, written on the core clock and read on the SRAM
clock. With that list (e0bf775) both sides meet with more than a third to
spare, and the FIFO's RTL did not change. The framed form on the lane clock
still misses 200 MHz on its write side, through the pointer seen by the reader
and the room test of `u_over`, but no instance uses it:

```
5.72 ns, 6 logic levels: g_framed.u_commit.g_copy[0].u_cell.q -> u_pub_gray.g_copy[1].u_cell.q
5.87 ns, 7 logic levels: u_wr_bin.g_copy[0].u_cell.q -> u_over.g_copy[0].u_cell.q
4.64 ns, 5 logic levels: u_wr_bin.g_copy[2].u_cell.q -> u_full.g_copy[1].u_cell.q   (the drain FIFO)
```

### Corner turn

On 503e60a the three seeds stopped at three different paths: the acquisition
count through the look test back into the count (seed 1), the count through
the slew decision into the operand of the count's adder (seed 2), and the
voted timebase block into a write group's near test, behind the copy's voter
and the output voter (seed 3):

```
8.40 ns, 8 logic levels: u_timebase.u_acquire.g_copy[0].u_cell.q -> u_timebase.u_acquire.g_copy[2].u_cell.q
7.93 ns, 15 logic levels: u_timebase.u_acquire.g_copy[0].u_cell.q -> u_timebase.u_acquire.g_copy[2].u_cell.q
8.50 ns, 9 logic levels: u_timebase.u_timebase.g_copy[1].u_cell.q -> g_group[1].u_write.c_near
```

The changes (e42cc13) keep every output cycle-exact:

* The acquisition count carries three registered flags for its tests (a load
  may take a header, a look may take one, the timeout). They are read only in
  the states that load, scan and measure, which start with the count at zero
  and step it by one, so each flag follows a step and a clear.
* The count's step is two adders, up and down, and the slew only selects.
* The candidate's voter bit is kept beside it, as the scanned lane's already
  was, so a skip does not wait for the 16:1 voter select.
* The timebase and the run flag (`accepting`) go out from registers loaded with
  the vote of the copies' next states. The run flag's next value comes from
  the few ways into and out of states 1 and 2, not from the next state.
* Each half of the slot records registers its own syndrome, since the block
  RAM's output arrives 4.26 ns after the clock. The other half reads as zeros,
  so the two parts are added behind the register.

Two other forms were tried and dropped. A first one that also registered the
lane looked at from the copies' next states put the whole next-state logic in
front of one more voter (99.58, 98.17 and 103.97 MHz), and registering the lead
did the same on seed 1 (119.22 MHz, through `lead_next_voted`).

The corner turn now meets 120 MHz on seeds 1 and 3 and misses it by 0.6% on
seed 2. The paths that limited 503e60a are gone from the top of every seed.
The worst path of all three seeds now ends at the timebase's registered wrap
step, through the slew decision, the wrap prediction and the vote in front of
the register that we added:

```
8.39 ns, 9 logic levels: u_timebase.u_acquire.g_copy[1].u_cell.q -> time_now.wrap_step (named lane_flagged_TRELLIS_FF_Q_2_DI)
```

That register only feeds the lane flags, which are datapath, so taking the
wrap step from the vote of the copies as before would remove the path. We did
not make that change, because the top-level run below had started on this
RTL.

### Plane with drain

On all three seeds of 503e60a the worst path ran from one lane's state through
its copy voter, its output voter and the read request into the other lane's
grant, and through that into every copy of the other lane:

```
8.79 ns, 10 logic levels: g_lane[0].u_lane.u_state.g_copy[2].u_cell.q -> g_lane[1].u_lane.u_state.g_copy[0].u_cell.q
```

The changes (542525d and 35d735f) keep every output cycle-exact:

* The request's test of the lane state (reading products with room in the
  FIFO) is a flag of the triplicated state that every copy sets with its next
  state (35d735f), so the vote gives it without a decode, and each copy takes
  its own flag in the grant it rebuilds.
* The held syndrome of each lane's output word is two parts of at most 16 bits
  in any row of the code, since the FIFO's block RAM output arrives 4.10 ns
  after the clock. The shared decoder adds them.
* The loss report is chosen from three flat conditions (a finish into a full
  queue, an uncorrectable word, a deadline) with the same precedence as
  before. The full queue is tested last in the logic, because the pop of the
  same cycle decides it.

A mask of the queue's places in use beside its count was also tried and
dropped, at 110.88 and 114.39 MHz on seeds 1 and 2.

The first form of the reading test (542525d) was a single register loaded from
the vote of the copies' next states, which took both voters off the path and
gave 114.73, 120.76 and 116.78 MHz. We replaced it before any top-level run,
because the copies did not read that register. An upset in it would grant a
read that the copies do not count, or count one that was never granted, and
the reads in flight would stay wrong until a reset, so the lane would send no
header again. A datapath upset must cost one short integration at most, so the
flag went into the triplicated state.

The plane with its drain still misses 120 MHz on all three seeds of
35d735f. The request into the other lane's grant left the top of seed 1 and 3.
The worst paths now run inside one lane, from its queue count or phase into
its loss report, and on seed 2 from a row's update into the grant:

```
8.71 ns, 10 logic levels: g_lane[1].u_lane.u_state.g_copy[2].u_cell.q -> g_lane[1].u_lane.u_state.g_copy[0].u_cell.q (loss_valid)
8.70 ns,  9 logic levels: g_row[0].u_row.meta[0] -> g_lane[1].u_lane.u_state.g_copy[1].u_cell.q (phase)
8.99 ns, 10 logic levels: g_lane[1].u_lane.u_state.g_copy[2].u_cell.q -> g_lane[1].u_lane.u_state.g_copy[1].u_cell.q (loss_chan)
```

A finish into a full queue is decided by the pop of the same cycle, and the
pop waits for the arrival of the last read. Taking the pop a cycle later, or
the loss report through a register of its own, would move a cycle of the
lane, which we left for a change with its own review. The spread between
placements of this unit is about 5%, so the mean of the three seeds (112.4 MHz
before, 113.6 after) is the fairer comparison, and it is within that spread.

### Checks

* `tests/unit/tb_timebase_compare.sv` now takes the port list of 503e60a's
  timebase. It runs that timebase and the new one side by side, compares every
  output in every cycle and upsets one copy of the new one now and then:

      git show 503e60a:rtl/corner/corner_timebase.sv | sed 's/^module corner_timebase$/module corner_timebase_old/' > old.sv
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+EXACT --top-module tb_timebase_compare -o sim \
        rtl/xcorr_pkg.sv rtl/generated/tile_pkg.sv rtl/corner/corner_pkg.sv rtl/common/tmr.sv rtl/common/sync_bits.sv \
        old.sv rtl/corner/corner_timebase.sv tests/unit/tb_timebase_compare.sv
      obj_dir/sim +cycles=20000000 +verilator+seed+1

  Seeds 1 and 2 passed with no difference (35 and 66 runs, 37 and 66
  reacquisitions, 8 and 13 tie starts, 332 and 330 upsets). With the run
  flag's next value planted without the test of a slew down, it fails at
  cycle 28,598 (`acc 0 1`).
* `tests/unit/tb_drain_compare.sv` does the same for the drain lane against
  503e60a's, with random finishes, deadlines, grants, uncorrectable words, a
  controller that takes words at 10, 50 or 90% of cycles, resets of both and
  upsets of one copy of the new lane (same commands with `drain_lane_old`,
  `rtl/plane/drain_lane.sv` and no `EXACT`). Three seeds of about 3 M cycles
  passed with no difference (1,066 to 1,308 headers, 406,036 to 507,372 sums,
  7,113 to 7,897 losses). A planted fault that leaves the room test out of the
  reading flag is caught at cycle 50,868. Before the controller's rate
  varied, the same kind of plant passed unseen, because the FIFO never filled.
* The two syndrome splits are exact because the codes are linear. They were
  checked by `corner_slots_records` (974 checks with planted bit errors) and
  by the top-level runs below, since the plane's output decoder has no unit
  test of its own.

On 35d735f `make unit` passed 50 of 50 tests, `make lint` was clean, `make
check-tmr` passed (230 triplicated registers in 690 copies, 7,731 flip-flops,
74 blocks walked, none sharing state) and `make ci` ended with `ci: 15
passed, 0 failed`, the whole image packing to 73,897 TRELLIS_COMB and 59,105
TRELLIS_FF. `make ci` ran beside the top-level run.

`make top-run-top_smoke` passed on 35d735f, every packet against the model,
with the same start block as the earlier runs of the scenario:

```
top_smoke: 125.32 ms simulated in 124.5 min, 1.01 ms a minute
  check: start blocks taken from the design: 3815
  check: 260 packets compared of 260 expected and 260 received, 0 differ
top_smoke: PASS
```

Not run: the whole design's place and route, the fault campaigns and the other
top-level scenarios. Hold was not examined out of context. The framed FIFO on
the lane clock was not changed.

## Earlier run on fdc0be7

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
