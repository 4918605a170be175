# Lane clocks: shared frame path and frame store

The routed image of c15eda9 reaches 92.6 to 99 MHz on the right lane clock
and 106 to 114 MHz on the left, against 150. We grouped the lane clocks'
endpoints above the period by register and traced the worst path of each
seed. Almost every group is in the shared frame path or the frame store, and
in each the long wires of the full die sit on a path that starts from logic
rather than from a flip-flop. The mends below register those starts. None of
them changes an output of `lane_frame`, `lane_store` or `lane_core` in any
clock.

## Causes and mends

**Verdict into the put registers** (`put_data`, `put_index`, and `put_valid`
and `put_commit`, which the flattened netlist most likely names after the
store's `arriving` and `sealing`: 1,017 endpoints at 10.3 ns on the right, seed 3).
The registered residue compare went through the verdict's AND, a 5 ns wire
and two more LUTs into the clock enables of the 276 put flip-flops of four
lanes. The verdict is now decided in the clock of the compare and registered
(`pass`), and so is one put enable per lane (`put_load`), which is also the
next `put_valid`. The enables and the word multiplexer start from flip-flops.

**Reject counts** (`crc_gray`, `number_gray`, `crc_ring`, `number_ring`: 126
endpoints at 9.0 ns on the left, 119 on the right). `verdict_enable` went
through a LUT and a 3.8 ns wire into the 16-bit carry chain of the CRC count
and on into the Gray register. Each count's event is now registered at the
check stage (`crc_event`, `number_event`), so the carry chain starts from a
flip-flop. The counts move in the same clock as before.

**Frame stage** (`place_ring`, `field_ring`, `in_frame`, `payload_done`,
`checking`: 34 and 324 endpoints at 10.8 and 10.3 ns on seed 2). The decoder's
`k` and error flags went through a 4.6 ns wire and a chain of eight LUTs
(the start condition, the index compares, the increments and the gap count's
priority) into the lane's context. The index classes (first byte, spectrum,
status, payload, end of a payload word, last byte), the index and gap steps
and the start condition without the symbol (not in a frame, idle before,
locked and not settling) are now registered a clock ahead, from the ring's
element before the last, which holds the same lane's context a clock
earlier. The frame logic then only combines the symbol with flip-flops.

**Clamp count** (16 `field_ring` endpoints at 9.3 and 9.8 ns on seed 2, and
the worst path out of context once the stages above were registered, at
4.62 ns). The clamp flags of the symbol went into a 9-bit carry chain and its
saturation. The count plus one and plus two, saturated, are now taken a clock
ahead from the field ring's element before the last, and the symbol only
picks one of them.

**Staged word in the store** (`staged_data`, `staged_index`: 138 endpoints at
8.6 ns on the right). The voter of the put turn, whose three copies sit in
three regions, selected the 69 bits of the staged word. A single register
loaded from the vote a clock ahead now selects them. The write enable, the
commit and the write field stay on the voted turn, so an upset of the new
register only puts another lane's word into the slot of the lane in turn and
spoils that frame.

**Store error flags on `clk_core`** (`held_corrected`,
`held_uncorrectable`: 12.6 ns against 11.1 in the routed image, 9 and 10
logic levels out of context). The flags came from the decoder of the fetched
word. They depend on the syndrome alone, which is registered with the word as
`word_syndrome`, so a second `secded72_dec` given that syndrome with zero data
classifies it in the next cycle, where the held flags were.
`word_corrected` and `word_uncorrectable` keep their cycle.

**Relock count** (`relock_count`, 20 endpoints at 7.3 ns on the right). The
registered relock pulse now enables the count instead of being added to it.

Not mended: `staged` and `staged_commit` (4 endpoints at 8.4 ns), which stay
on the voted put turn because the commit advances triplicated state, the
stage lanes registered from the frame path's turn vote (`select_lane`,
`frame_lane`, `verdict_lane`, 8 endpoints at 7.1 to 7.9 ns), and the lane
control's state (6.7 ns).

The routed run of dba6e86, whose lane RTL is c15eda9's, came in while this
work was under way and shows the same groups: the right lane clock at 90.16
to 105.72 MHz and the left at 103.35 to 109.58, with `put_data` (1,024
endpoints at 11.09 ns on seed 3), `number_gray`, `field_ring`, `place_ring`,
`put_index` and `crc_gray` at 10 to 10.6 ns on the right, `crc_gray` (125 to
128 endpoints at 9.1 to 9.7 ns) first on the left, and `held_uncorrectable`
at 11.5 to 12.6 ns on `clk_core`. On seeds 1 and 4 the left side's next group
is the store's own triplicated put turn, write field and commit counts (54
endpoints at 8.4 to 9.0 ns). Each copy there reads the other two copies' state
and the single `staged_commit`, across the regions that keep the copies
apart, and nothing here mends it.

## Out of context

`make ooc UNIT=<unit> SEED=1` (lane clock asked at 200 MHz, core at 120), then
nextpnr on the same netlist with seeds 2 and 3 and `scripts/pnr_report.py` on
each report. "Before" is dba6e86.

| Unit | RTL | Seed 1 | Seed 2 | Seed 3 | LUT | FF |
|---|---|---|---|---|---|---|
| `lane_frame` (GROUP=1) | before | 204.71 | 209.86 | 201.05 | 642 | 1,328 |
| `lane_frame` (GROUP=1) | stages registered | 216.31 | 219.88 | 227.69 | 657 | 1,352 |
| `lane_frame` (GROUP=1) | and clamp sums ahead | 223.41 | 217.53 | 229.31 | 674 | 1,368 |
| `lane_store`, `clk_lane` | before | 200.76 | 215.05 | 204.88 | 1,156 | 489 |
| `lane_store`, `clk_lane` | after | 209.64 | 207.77 | 225.78 | 1,090 | 489 |
| `lane_store`, `clk_core` | before | 129.57 | 124.13 | 129.03 | | |
| `lane_store`, `clk_core` | after | 159.59 | 167.79 | 150.88 | | |
| `lane_core` | before | 222.17 | 225.53 | 217.30 | 428 | 164 |
| `lane_core` | after | 213.31 | 217.77 | 212.27 | 426 | 164 |

Figures in MHz. The worst arrival of the groups above, the most of the three
seeds, in ns:

| Group | Before | After |
|---|---|---|
| `put_data` | 3.86 | 2.76 |
| `put_index` | 3.80 | 2.33 |
| `crc_gray` | 4.97 | 3.81 |
| `number_gray` | 4.73 | 3.39 |
| `crc_ring` | 3.72 | 2.47 |
| `place_ring` | 4.66 | 4.49 |
| `field_ring` | 4.89 | 4.46 |
| `in_frame` | 4.39 | 4.36 |
| `staged_data` | 4.98 | 2.94 |
| `staged_index` | 4.76 | 2.65 |
| `held_uncorrectable`, then `word_uncorrectable` | 8.06 | 5.10 |
| `relock_count` (seed 1) | 3.00 | 2.57 |

The worst paths after the change:

```
lane_frame seed 1  4.48 ns,  5 logic levels: u_decode.alternate_plus_x -> disparity
lane_frame seed 2  4.60 ns,  5 logic levels: field_ring[0] -> put_load (residue compare)
lane_frame seed 3  4.36 ns,  4 logic levels: settling -> in_frame
lane_store seed 1  6.27 ns,  7 logic levels: u_read_turn -> issue (clk_core)
lane_store seed 1  4.77 ns,  5 logic levels: g_lane[0].u_commit -> u_write_field (clk_lane)
lane_core  seed 2  4.59 ns,  5 logic levels: u_control.u_state -> u_control.u_state
```

The lane core's own worst path is in the lane control, which the change does
not touch, and its three seeds move by placement alone. Out of context the
frame path met 200 MHz before the change too: its misses in the image come
from wires across a die at 87% of its logic cells, which these units alone do
not show. How far the mends move the routed lane clocks is not known until
the image is routed again.

## Cells

Out of context each group's frame path gains 32 LUTs and 40 flip-flops, its
store loses 66 LUTs, and each lane core loses 2 LUTs. `make fit` on the whole
design agrees:

| RTL | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|
| dba6e86 | 73,051 (87.3%) | 58,244 (69.6%) |
| stages registered (f349a35) | 72,743 (87.0%) | 58,340 (69.8%) |
| and clamp sums ahead (d35103d) | 72,772 (87.0%) | 58,404 (69.8%) |

The 279 logic cells saved come mostly from the store's error flags (66 LUTs
a group out of context), which are now a function of eight registered bits
instead of a reduction over the decoder's 64 bit flips. The 160 flip-flops
added are the frame path's registers taken a clock ahead and at the check
stage.

## Equivalence and tests

Old and new `lane_frame` ran side by side under Icarus on random lines of four
lanes: good frames, frames with a wrong CRC or antenna number, frames cut by
a K28.5, frames of mostly -8 parts that take the clamp count to its
saturation by ones and twos, single-bit code errors, disparity slips, runs of
250 K28.5 that saturate the gap count, and random lock, settle and enable
changes and side resets. Every output was compared every clock for 300,000
lane clocks with GROUP 0 and with GROUP 1, with no difference (GROUP 1: 498
commits, 225 CRC and 40 number count moves). The comparison fails on copies
with the gap step not saturating, the last-byte class a byte early and the
sum with two saturating only from 255. Old and new `lane_store` ran the same
way on random puts with single and double memory upsets and lane, core and
single-copy resets, 200,000 core cycles with no difference (55 corrected and
20 uncorrectable words). It fails on a copy whose data select lags the turn
by a lane clock and on one that reports corrected words as uncorrectable.
These two testbenches are not in the repository.

`make corner-equiv` compares the lane groups and corner turn with cb598d5's
and now takes `lane_frame` and `lane_core` among the reference's renamed
files, since both differ from cb598d5. Both cases give the figures of the
earlier run, with 0 differing cycles (838,291 and 424,651 core cycles, 390
frames rejected, 49 store errors planted, 37 corrected and 12 uncorrectable
store pulses).

On the final RTL (d35103d) `make lint`, the unit tests `lane_frame_timing`,
`lane_control_lock`, `lane_control_upsets`, `lane_outage_relock`, the seven
`lane_store_*`, `code8b10b_tables`, `code8b10b_recovery` and `crc32_check`,
`make fourstate`, `make check-tmr` (240 registers in 720 copies) and
`make check-merges` pass. `make top-ci` passes, and its lane loopback gives
the same 16 lines as on dba6e86. `make lane-equiv` does not apply, since
`lane_control` is unchanged. The image was not placed or routed with these
changes, and the whole unit test list and the full-length scenarios were not
run.

# Second round: the routed reports of d1c704e

d1c704e carries the mends above and routes the lane clocks at 107.09 to
116.36 MHz on seeds 2 to 4 (`runs/pnr_router1.md`). We grouped each seed's
lane-clock endpoints above the period by register and read the worst path of
each group in the routed `report.json`. The groups come from four causes,
three in the frame store and one in the frame path's counts, and in each the
path runs through a LUT that the placer left halfway along a wire across the
die. The mends are in 0929300, bc8dcad and 957cfb1, and the store's reset
took its final form in 2b69c71 and 1cbc0a9.

## Causes and mends

**Store reset into the copies' set/reset pins** (`u_commit`, `u_put_turn`
and `u_write_field` copies, 216 flip-flops in all, 8.1 to 9.05 ns on every
seed and both clocks, the worst path of `clk_lane_r` on seed 2 and of
`clk_lane_l` on seed 3). `tmr_reg` inverts each copy's reset outside the kept
cell, and synthesis merges the inverters of the store's lane-side copies into
one LUT per copy. The placer put that LUT between the chain, which also feeds
the voter of the single registers' reset, and copies placed across the die:

```
  0.40  g_lane[3].u_group.u_store.g_reset[2].u_lane_chain.rst_n  [100, 87]
  4.70  +4.30 route -> u_put_turn.g_copy[2].u_cell_rst_LUT4_Z     [5, 83]
  4.88  +0.18 logic
  9.05  +4.17 route -> g_lane[1].u_commit.g_copy[2] ... .LSR      [3, 5]
  9.34  +0.29 setup
```

Each copy's registers now take their reset from a second two-stage chain of
the same request (`lane_reset_hold`, instance `u_hold_chain`), whose stages
are set in reset, so its output drives the pins directly. The first chain
still gives the single registers their voted reset. Both chains leave reset
at the same edge, so the store's outputs are those of f2ec5ef in every cycle.
The instance name ends in `_chain` because the crossing check maps a
register's set input from another domain to the reset row only under such a
name.

The first form of this mend (0929300) registered the chain's output once
more instead, so the whole lane side left reset a lane clock later, and
`lane_store_resets` needed its first accepted put moved a clock later.
`make corner-equiv` on 957cfb1 then failed on `top_lane_lost`: from 1,727 us
on, the corner turn's block start came 4 core cycles after the reference's
(445,411 of 838,291 core cycles differ), because the put turn's phase had
moved, so headers committed in another core turn. That form also named the register
outside any `_chain` instance (found by matching the name against the crossing
check's rules, not by a routed run). 2b69c71 replaced it, and `make
check-merges` on 2b69c71 found 12 of its stage flip-flops merged between the
two groups of a side, whose requests are the same nets, so 1cbc0a9 keeps
them.

**Put turn vote into `staged`** (4 to 8 endpoints at 8.5 to 9.3 ns on every
seed, the worst path of `clk_lane_r` on seed 3, and the `arriving` LUT inputs
at 7.2 to 7.7 ns). The vote of the turn's three copies went over a 3.7 ns wire
into the multiplexers of the lanes' wanting flags and on into `staged`:

```
  0.40  g_lane[2].u_group.u_store.u_put_turn.g_copy[1].u_cell.q     [16, 2]
  3.65  ... u_put_turn_vote.y_LUT4_Z_1                              [44, 4]
  7.34  +3.69 route -> g_lane[3].arriving_LUT4_D_Z_LUT4_Z           [76, 49]
  9.29  ... staged_TRELLIS_FF_Q_DI_LUT4_D_Z_TRELLIS_FF_DI.DI        [69, 43]
```

`staged`, `staged_commit` and each lane's wait now follow `data_select`, the
lane number that the word multiplexer already took from the vote a clock
ahead and that equals the voted turn in every clock. The write address and
the commit's lane and slot stay on the voted field. An upset of
`data_select` now also drops or repeats one word and spoils a frame of each
lane involved, where before it only put another lane's word.

**Reject counts into the Gray registers** (`crc_gray`, 75 to 94 endpoints at
8.6 to 9.1 ns, the worst path of `clk_lane_l` on seeds 2 and 4, and the count
rings' carry inputs at 7.1 to 8.0 ns). The registers read by the error log sit
near it, and the placer pulled the 16-bit carry chain of the count after them,
away from the ring that feeds it:

```
  0.40  g_lane[0].u_group.u_frame.crc_count_CCU2C_S1_A0 (flip-flop) [7, 68]
  4.89  +4.50 route -> crc_count_CCU2C_S1 carry chain               [78, 91]
  5.91  chain out
  7.20  ... crc_count_LUT4_D_Z_LUT4_Z_13 (Gray XOR)                 [85, 93]
  9.10  +1.90 route -> crc_gray_TRELLIS_FF_Q_2.M                    [64, 84]
```

The Gray codes are now taken from the ring's first element a lane clock
later, with the decode stage's lane register, which names the lane whose
count the ring took a clock earlier. The carry chain ends in the ring, and
only the XOR lies on the wire. The counts move 4 lane clocks after the
frame's last byte instead of 3 (the unit description's table,
`lane_frame_timing` and the test plan follow).

**Turn vote into the put enables** (`put_load`, 4 to 16 endpoints at 7.3 to
8.15 ns on both clocks). `put_load` decoded the turn's vote beside the
residue compare. It now takes the lane from `select_lane`, which holds the
same lane in every clock, so the compare is the only deep input.

Not mended:

* The frame stage (`field_ring`, 61 to 168 endpoints at 7.4 to 9.0 ns, and
  `place_ring`, 6 to 26 at 7.0 to 8.6 ns on the right). The decoder's flags
  and symbol fan out to the 154 field bits and the frame state, and the
  routed path goes through four LUTs and two wires of 2.3 and 2.5 ns. We
  tried registering the three classes the parser needs (a data symbol, a
  K28.5 and a K27.7 without error) in the decoder's second stage. Out of
  context the frame path fell from 214.68 / 223.61 to 203.79 / 192.20 MHz
  on seeds 1 and 2 (the worst path then started at the new class register),
  so it was dropped and is not committed. That change would also have to
  enter `make corner-equiv`'s list of changed files.
* The stage lanes of the frame path registered from the turn's vote
  (`select_lane` and the registers named after `locked_q`, 13 endpoints at
  7.5 ns on seed 3 of the right clock), `data_select` itself (1 or 2
  endpoints at 7.2 to 7.8 ns), which now also decides `staged`, and the frame
  outputs' `symbol_comma` (16 at 7.3 ns). Each starts at a voter of copies
  kept apart or at the decoder's outputs.
* `u_enable_r.u_held` (48 endpoints at 7.66 ns on seed 2 only, below the
  period on seeds 3 and 4). The 16-bit agreement compare of the settings
  synchronizer feeds the 48 copy flip-flops. Splitting the synchronizer by
  group would rename `u_enable_l` and `u_enable_r`, which the crossing check
  and the fault plans name.
* The single registers' reset, the vote of the first chains into `staged`,
  `data_select` and the lanes' waits (5.8 to 7.8 ns on the set/reset pins of
  `staged`), stays as it was.

## Out of context, second round

`make ooc UNIT=<unit> SEED=<n> OOC_NEXTPNR_EXTRA=--detailed-timing-report`,
"before" on f2ec5ef (whose lane RTL is d1c704e's), in MHz with the logic
cells of the unit:

| Unit | RTL | Seed 1 | Seed 2 | LUT | FF |
|---|---|---|---|---|---|
| `lane_frame` (GROUP=1) | f2ec5ef | 223.41 | 217.53 | 674 | 1,368 |
| `lane_frame` (GROUP=1) | 957cfb1 (final) | 217.49 | 218.20 | 672 | 1,368 |
| `lane_store`, `clk_lane` | f2ec5ef | 209.64 | 207.77 | 1,090 | 489 |
| `lane_store`, `clk_lane` | 957cfb1 | 221.48 | 224.11 | 1,082 | 492 |
| `lane_store`, `clk_lane` | 1cbc0a9 (final) | 231.54 | 216.92 | 1,091 | 495 |
| `lane_store`, `clk_core` | f2ec5ef | 159.59 | 167.79 | | |
| `lane_store`, `clk_core` | 957cfb1 | 152.14 | 151.47 | | |
| `lane_store`, `clk_core` | 1cbc0a9 (final) | 144.43 | 148.92 | | |
| `lane_core` | f2ec5ef and final | 213.31 | 217.77 | 426 | 164 |

The store's core side is unchanged and moves by placement and mapping
alone, within its target of 120 MHz (its worst path is the read turn into the
issue, 6.72 to 6.92 ns on 1cbc0a9). The store's worst lane-clock path on
1cbc0a9 is a commit count into the write field (4.32 and 4.61 ns). The frame
path's worst path is in the frame stage on both seeds, before and after, and
the mends do not touch it. The latest arrival
of each mended group, in ns without setup, seed 1 / seed 2:

| Group | f2ec5ef | 957cfb1 | 1cbc0a9 |
|---|---|---|---|
| `crc_gray` | 3.81 / 3.63 | 2.17 / 2.19 | as 957cfb1 |
| `number_gray` | 3.22 / 3.39 | 1.85 / 1.86 | as 957cfb1 |
| `put_load` | 4.31 / 4.60 | 4.03 / 4.28 | as 957cfb1 |
| `staged` | 4.49 / 4.81 | 3.72 / 4.09 | 2.68 / 3.07 |
| `u_commit` copies, reset pin | 2.11 / 2.33 | 1.33 / 1.56 | 1.77 / 1.58 |
| `u_put_turn` copies, reset pin | 1.96 / 2.29 | 1.42 / 1.16 | 1.39 / 1.58 |
| `u_write_field` copies, reset pin | 1.91 / 2.29 | 1.42 / 1.56 | 1.77 / 1.41 |

Out of context the units are small and the wires short, so these figures
show the logic taken off each path, not the routed image's gain, which is
known only once the image is routed again.

## Cells, second round

`make fit` gives, for the packed netlist:

| RTL | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|
| f2ec5ef | 72,997 (87.3%) | 58,785 (70.3%) |
| 957cfb1 | 72,914 (87.2%) | 58,797 (70.3%) |
| 1cbc0a9 | 72,904 (87.2%) | 58,809 (70.3%) |

`make check-tmr` counts 241 triplicated registers in 723 copies on each, as
before, with no block sharing state between copies, and `make check-merges`
passes on 957cfb1 and 1cbc0a9. Against f2ec5ef the final RTL has 93 logic
cells fewer and 24 flip-flops more: each store gains the six stages of its
hold chains and loses the inverters and the put turn's second voter, and the
frame path's put enables lose their decode of the vote. The mapper moves the
count by up to about 140 cells between netlists with the same logic (2b69c71,
whose chains were merged, gave 73,054).

## Equivalence and tests, second round

Old and new `lane_frame` ran side by side under Verilator on random lines of
four lanes: good frames, frames with a wrong CRC or antenna number, frames
cut by a K28.5, single code errors and disparity slips, frames of mostly -8
parts, runs of up to 250 K28.5, random lock, settle and enable changes and
side resets. Every output was compared every clock, the Gray counts against
the old ones a clock later, for 3,000,000 lane clocks with GROUP 0 and with
GROUP 1, with no difference (GROUP 1: 8,823 commits, 2,569 CRC and 1,045
number count moves). The comparison fails on copies that take the Gray code
with the verdict lane, from the ring's second element, or take the put
enable's lane from the decode stage.

Old and new `lane_store` ran the same way, every core cycle, on random puts
with memory upsets, single-copy resets of both domains and full lane resets,
for 200,000 core cycles with no difference (4,488 headers, 108 corrected and
172 uncorrectable words). The comparison fails on a copy whose waits follow
the lane after the one in turn and on one whose hold chain has three stages.
Neither testbench is in the repository.

On 1cbc0a9, or on 2b69c71 where only the synthesis attribute differs,
`make lint`, `make fourstate`, `make top-self-lane` (the same 16 lines as
f2ec5ef), `make corner-equiv` (`top_lane_lost` on 2b69c71, 838,291 core
cycles, and `top_skew_900` on 1cbc0a9, 424,651 core cycles with 390 frames
rejected, 49 store errors planted, 37 corrected and 12 uncorrectable pulses,
each with 0 differing cycles) and the unit tests `lane_store_*` (seven),
`lane_outage_relock`, `lane_frame_timing`, `lane_control_lock` and
`lane_control_upsets` pass. On 957cfb1
the 35 unit tests of the lane, frame store, framer, decoder and CRC builds
passed, apart from `framer_record_upset`, which fails as listed with the
same message as on main (0 corrected record words counted for 1 upset). Not
run: the image's place and route, `make crossings` on a routed image, the
full-length scenarios and the fault campaigns. The new hold chains are not
among the protected campaign's reset-chain sites, and the region placement
does not place them with their copies, because the region forms of
`scripts/check_regions.py` do not name them.
