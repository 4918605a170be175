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
