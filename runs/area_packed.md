# Cells of the packed image by unit and instance

The image packs to 76,197 logic cells (91.1% of TRELLIS_COMB) and 59,417
flip-flops, and router2 does not route it (`runs/pnr_repairs.md`). 1a985a2,
which routed, packed to 68,413 logic cells (81.8%). To see where the cells go
we attributed every cell of the packed netlist to the module instance in its
name with `scripts/area_packed.py` (`make area-packed`). The script reads the
instance listing that synthesis writes after elaboration, takes the longest
prefix of a cell's name that is an instance, and fails on a name it cannot
place there. Carry feed cells that nextpnr names itself are traced through
their nets to the chain they belong to. Its self-test plants seven faulty
netlists and is caught on each, and on the real netlist a listing with one
instance removed fails it (`cell u_plane.g_lane[1].u_lane.walk_j_TRELLIS_FF_Q_LSR_LUT4_Z:
instance u_lane is not in the elaboration`).

The run read the packed netlist and the instance listing of the synthesis of
9d27bea's RTL, which 0f2d9b9 has unchanged (synthesis input hash
19d4b0204558a318). Every cell was attributed:

```
area_packed: 137037 cells attributed, 1820 of them through their nets (0 to the instance of most of their neighbours); 76197 TRELLIS_COMB, 59417 TRELLIS_FF
```

A logic cell is counted by the packer's mode: a plain LUT4, half of a CCU2C
(carry), a LUT of a DPR16X4 (DPRAM) or the cell a DPR16X4 takes for its write
port (RAMW slot). COMB is their sum, the figure that is at 91.1%.

## By unit

The unit rows follow the requirements' table of estimated units. The sequencer
belongs to the planes' row there, and is listed apart. The control row holds
the register port, the clocks and resets, the settings and status
synchronizers and the top level's own cells. The error log row holds every
event counter.

| Unit | Estimate, LUTs | LUT | carry | DPRAM + RAMW slot | COMB | COMB against estimate | FF | DP16KD (estimate) | MULT |
|---|---|---|---|---|---|---|---|---|---|
| Lane receivers, 16 | 9,600 | 14,616 | 328 | 0 | 14,944 | +5,344 | 11,204 | 8 (8) | 0 |
| Corner turn | 2,500 | 8,250 | 1,212 | 72 | 9,534 | +7,034 | 5,248 | 48 (44) | 0 |
| Cross-multiply cells, 96 | 26,000 | 10,394 | 3,464 | 4,608 | 18,466 | -7,534 | 23,735 | 0 (0) | 96 |
| Planes and drain | 2,500 | 6,485 | 598 | 0 | 7,083 | | 6,271 | 76 (68) | 0 |
| Dump sequencer | | 3,558 | 608 | 324 | 4,490 | +9,073 with the planes | 1,282 | 2 | 0 |
| SRAM controllers, 2 | 3,000 | 8,874 | 664 | 288 | 9,826 | +6,826 | 4,518 | 6 (4) | 0 |
| Framer and link | 1,200 | 3,184 | 382 | 0 | 3,566 | +2,366 | 1,135 | 0 (4) | 0 |
| Control, register port, clocks | 4,500 | 3,324 | 224 | 0 | 3,548 | -952 | 1,869 | 0 (2) | 0 |
| Error log and event counters | 1,200 | 3,752 | 988 | 0 | 4,740 | +3,540 | 4,155 | 4 (0) | 0 |
| Whole image | 50,500 | 62,437 | 8,468 | 5,292 | 76,197 | +25,697 | 59,417 | 144 (130) | 96 |

Only the array and the control are below their estimates. The planes with the
sequencer, the corner turn, the SRAM controllers and the lanes are each 5,000
to 9,000 cells over.

## Large sub-blocks

Two instance levels down, instances that differ only in their indices rolled
up (n is their number):

| Instance | n | LUT | carry | DPRAM + RAMW slot | COMB | FF |
|---|---|---|---|---|---|---|
| `u_array.g_row[*].u_row` | 3 | 10,006 | 3,464 | 4,608 | 18,078 | 22,874 |
| `g_lane[*].u_group.g_lane[*].u_core` | 16 | 7,540 | 160 | 0 | 7,700 | 3,025 |
| `g_lane[*].u_group.u_store` | 4 | 4,801 | 0 | 0 | 4,801 | 3,012 |
| `u_corner.u_timebase` | 1 | 3,293 | 470 | 0 | 3,763 | 1,203 |
| `g_sram[*].u_sram`, own cells | 2 | 3,499 | 196 | 0 | 3,695 | 1,694 |
| `u_sequencer.u_state` | 1 | 2,833 | 536 | 0 | 3,369 | 1,036 |
| `u_error_log` | 1 | 2,760 | 592 | 0 | 3,352 | 3,121 |
| `u_plane.g_lane[*].u_lane` | 2 | 3,019 | 144 | 0 | 3,163 | 835 |
| `u_corner.g_group[*].u_write` | 4 | 2,394 | 296 | 72 | 2,762 | 2,049 |
| `g_lane[*].u_group.u_frame` | 4 | 2,273 | 168 | 0 | 2,441 | 5,167 |
| `g_sram[*].u_sram.u_state` | 2 | 2,210 | 84 | 0 | 2,294 | 618 |
| `u_plane.g_row[*].u_row` | 3 | 1,650 | 240 | 0 | 1,890 | 4,118 |
| `u_plane`, own cells | 1 | 1,617 | 214 | 0 | 1,831 | 1,149 |
| `u_framer.u_state` | 1 | 1,504 | 176 | 0 | 1,680 | 600 |
| `u_corner.u_read` | 1 | 1,088 | 256 | 0 | 1,344 | 1,226 |

A lane costs 481 cells in its core (lock control, tracker and decoder) and
its group adds 300 for the shared store and 153 for the shared frame path, 934
a lane against the estimate's 600. An array cell costs 146 against 271 a cell
for the whole array in the estimate.

## Ten largest consumers, three levels down

Rolled up as above, so that a structure repeated n times counts once.

| Logic cells | n | COMB | a copy | FF |
|---|---|---|---|---|
| `u_array.g_row[*].u_row.g_cell[*].u_cell` | 96 | 14,015 | 146 | 16,776 |
| `g_lane[*].u_group.g_lane[*].u_core.u_control` | 16 | 6,828 | 427 | 1,959 |
| `g_sram[*].u_sram`, own cells | 2 | 3,695 | 1,848 | 1,694 |
| `u_error_log` | 1 | 3,352 | 3,352 | 3,121 |
| `u_corner.g_group[*].u_write` | 4 | 2,762 | 691 | 2,049 |
| `g_lane[*].u_group.u_store`, own cells | 4 | 2,757 | 689 | 2,145 |
| `u_plane.g_lane[*].u_lane.u_state` | 2 | 2,756 | 1,378 | 742 |
| `u_array.g_row[*].u_row.g_half[*].g_quad[*].u_quad` | 24 | 2,373 | 99 | 1,838 |
| `u_sequencer.u_state` | 1 | 2,334 | 2,334 | 1 |
| `u_corner.u_timebase.u_acquire` | 1 | 2,027 | 2,027 | 468 |

| Flip-flops | n | FF | COMB |
|---|---|---|---|
| `u_array.g_row[*].u_row.g_cell[*].u_cell` | 96 | 16,776 | 14,015 |
| `g_lane[*].u_group.u_frame`, own cells | 4 | 4,979 | 1,945 |
| `u_plane.g_row[*].u_row`, own cells | 3 | 3,603 | 1,259 |
| `u_error_log` | 1 | 3,121 | 3,352 |
| `g_lane[*].u_group.u_store`, own cells | 4 | 2,145 | 2,757 |
| `u_corner.g_group[*].u_write` | 4 | 2,049 | 2,762 |
| `g_lane[*].u_group.g_lane[*].u_core.u_control` | 16 | 1,959 | 6,828 |
| `u_array.g_row[*].u_row.g_half[*].g_quad[*].u_quad` | 24 | 1,838 | 2,373 |
| `u_array.g_row[*].u_row.g_half[*].u_node` | 6 | 1,707 | 0 |
| `g_sram[*].u_sram`, own cells | 2 | 1,694 | 3,695 |

Taken one instance at a time, the largest are the error log (3,352), the
sequencer's state (2,334), the timebase's acquisition (2,027), the two SRAM
controllers (1,883 and 1,812), the plane (1,831) and the two drain lanes'
state (1,387 and 1,369).

Note that a logic cell carries the name of the net it drives. The next-state
logic of a triplicated register drives the register's `d` input, so it is
counted in the `tmr_reg` instance (`u_sequencer.u_state` has 2,334 logic cells
and one flip-flop, and they are the sequencer's next state of all three
copies), and each copy's voter is counted in its `g_copy[i].u_cell`. Where a
port's net takes its parent's name, the cells that drive it land one level up.
Unit totals only move by that at a unit's boundary, and the top level's own
208 logic cells are such cells.

## Proposed cuts, not made

These are proposals for the five largest consumers above. None is in the RTL.
Each estimate is the packed cells saved in the image. Where it says measured,
the unit was synthesized and packed alone (the flow's synthesis script, then
nextpnr's packer) with and without the change in a scratch copy outside the
repository. The others are read off the cell names of the table above.

| Block and change | Logic cells | Flip-flops | Basis |
|---|---|---|---|
| Array cell, one carry chain for Re and Im | -576 | 0 | measured, 168 to 162 a cell |
| Lane control, narrower slot, settle and error counts | -430 | -290 | measured, 412 to 385 a lane |
| SRAM controllers, one shadow CRC engine | about -240 | about -60 | cell names |
| SRAM controllers, drain head decoded by the pipeline's decoder | about -200 | 0 | cell names, low confidence |
| Error log, lane counts selected before conversion | -725 | 0 | measured, with the register port |
| Corner write, lane words in the corner's turn | about -770 | about -770 | corner write measured (692 to 499 a group), store estimated |
| Corner write, corrected codeword from the store | about -240 | +32 | cell names, with the change above |
| All | about -3,200 | about -1,100 | |

That would bring the image to about 73,000 logic cells (87%), still above the
81.8% of the RTL that routed. The rest would have to come from the
sequencer's state, which was not looked at, from the framer's record (see
Made, further cuts) or from the larger structural changes named below.

### Cross-multiply cell (`rtl/array/array_cell.sv`, 146 cells a copy)

A cell's logic is its shadow store in LUT RAM (48 cells), the (30,24) encoder
of the written sum (25), two 13-bit accumulator adders (14 each), the 8-bit
`H - L` subtraction (14), the read select of the store (about 18), the read
address (4) and 8 carry feed cells that nextpnr adds to its two carry chains.

Re and Im can share one 26-bit carry chain. Each adder now puts the borrow of
its lower field into a spare low bit. In a shared chain the spare bit stays at
the bottom for Im, and a guard bit between the fields takes the Re borrow on
both inputs, so its carry out is exactly that borrow whatever Im carries into
it. The chain takes 13 CCU2C instead of 14, and one pair of feed cells less.
Measured 6 cells a copy (576), and the arithmetic was checked equal on 200,000
random operands. The risk is small: `array_cell`'s unit tests and the array's
out-of-context timing (a 26-bit chain at 90 MHz) are touched, no protected
state is.

Nothing else in the cell can go. The encoder and the store are what the
requirements' SEC-DED on every RAM costs, the cells of a row write in the same
cycles so they cannot share an encoder, and a DP16KD a cell would need 96 block
RAMs with 64 free. Keeping the rings in LUT RAM would trade 144 flip-flops of
a cell for about 36 logic cells, the wrong way while logic cells are short.
The array is 7,500 cells below its estimate.

### Lane control (`rtl/lane/lane_control.sv`, 427 cells a lane)

The state is 38 bits in three copies, each copy with its own next state (about
94 cells) and its own voter (one cell a bit). The triplication and the
per-copy next state stay. Three fields are wider than their values need:

* `slot` is a one-hot bit count since the symbol end (10 bits) that turns by
  two a cycle, so a lane only ever uses the even or the odd positions. A
  5-bit one-hot phase and a parity bit hold the same, and `symbol_end` is then
  the phase's bit 0 split by the parity.
* `settle` is a 4-bit thermometer for 0, 2 or 4 symbols, 3 bits as a count.
* `errors` is a 3-bit thermometer for 0 to 3 errors, 2 bits as a count.

Measured 27 cells and 18 flip-flops a lane (slot alone 18 and 12), 430 cells
and 290 flip-flops in all. The thermometers were chosen to keep adders out of
the lock logic, and a 2- or 3-bit decrement is one LUT a bit, so the 150 MHz
lane clock is not at risk. The change touches the lane control's unit tests,
the lane simulation record, `make check-tmr`, and the fault plans, which are
made from the site table and would be made again for the narrower copies.

### SRAM controllers (`rtl/sram/sram_ctrl.sv`, 1,848 own cells each)

Of a controller's own cells, the decoders and encoders of the (72,64) code
take about 700 (the drain head's decoder 215, the pipeline's split decoder
and its syndrome check about 240, the encoder about 170, the count RAM's
decoders 72), the shadow record's CRC and restore about 330, and the
channel-table and decision logic most of the rest. The sequencer's per-copy
next state (838 a controller, counted in `u_state`) and voters (309) come on
top. No width in the sequencer state was found that exceeds
what the protocol needs.

* One shadow CRC engine. Each controller runs a serial CRC-32 of its record
  (window, group select, CRC register and compare, about 240 cells and 60
  flip-flops). Both controllers run on `clk_sram`, SRAM 1 writes its copy only
  after SRAM 0's is whole, and the restore has 10 ms for 96 bits. One engine
  beside the two controllers could serve both in turn, or the register port
  could compute the record's CRC once and check both records. About 240
  cells. The risk is high: it changes `sram_ctrl`'s ports, which the SRAM
  controller's owner alone may do, and the specification's section on the
  register shadow and reload, the restore tests and the reset scenarios.
* The drain head's decoder. The pipeline decodes its word in phases 4, 5 and
  0 only, and takes a drain head at most once a frame, so the head could be
  decoded by the same logic in phases 1 to 3. About 200 cells net of the
  input select, with low confidence. The risk is high: the decode in the
  read-modify-write loop is one of the closure's hard places, and the drain's
  head timing and the drain FIFO's upset tests are touched.

Moving the landed dumps' marks (`ended0`, `ended1`, `clear_index`, `marks`,
21 bits of each copy) into the triplicated channel table would save perhaps
150 cells a controller more, but changes the order of the protocol's table
accesses, so it would need the model checked again and a design review. It is
not counted above.

### Error log (`rtl/ctrl/error_log.sv`, 3,352 cells)

1,627 cells are named after `walk_count`. Every lane's synchronized Gray
counts (40 bits) are converted to binary and the number and reject counts
added for all 16 lanes at once, and the walk then selects one lane a cycle.
The register port reads the same converted counts (`LANE_COUNT[a]`) through
its own select. If the error log handed the port the synchronized Gray words
instead, the walk and the port would each select one lane's 40 bits and
convert them once. Measured: the error log from 2,966 to 2,236 logic cells
and the register port from 3,119 to 3,124 out of context, 725 in all. The
flip-flops stay, since every synchronizer stays. The ports `lane_count` of
`error_log` and `spi_regs` change (40 Gray bits a lane instead of 32 binary),
with their rows in the unit interfaces document. The error log's and the
register port's unit tests and the readout of `LANE_COUNT` are touched.
Timing in the 50 MHz control domain is easy. No protection changes.

The rest of the log is the memory totals (per-memory sums of the sources'
converted counts, their bases and saturating differences) and about 2,000
flip-flops of two-stage synchronizers, which every crossing needs.

### Corner write (`rtl/corner/corner_write.sv`, 691 cells a group)

The lane store of a group decodes one lane's word a cycle and keeps it in a
word register per lane (4 x 64 flip-flops), and the corner's write group then
selects `word[phase]` into `b_word` (192 cells a group) and encodes it again
(69 cells) before the bank.

* Lane words in the corner's turn. If the store read lane p so that its word
  arrives in the cycle the corner's phase takes lane p, one word register per
  group would do and the select would go. Measured on the corner write alone
  with the select removed: 692 to 499 logic cells a group, 772 in all, and
  three of the store's four word registers, 768 flip-flops. The store's read
  turn (triplicated in the store) and the corner's phase (triplicated in the
  corner) would have to be one count or locked together, and the
  `word`/`word_valid`/`word_ready` ports between the lane groups and the corner
  turn change. The risk is medium to high: the lane store and corner unit
  tests, the top-level scenarios with stalls and lane loss, the fault plans of
  both turns, and the rule that a lost lane never stalls the others.
* A corrected codeword from the store. The store's decoder already knows the
  syndrome, so it can hand over the corrected data with corrected check bits
  (8 more cells), and the corner's encoder goes. About 240 cells with the
  change above, plus 8 flip-flops a group for the wider word. It touches the
  corner's handling of an uncorrectable word (`c_code` is zeroed) and the
  corner bank's fault plan.

The lane store has the same structure on its put side (`staged_data`, a
4-to-1 select of the lanes' words, 192 cells a group), which the shared frame
path might feed in turn directly. It was not looked at further.

## Made

### Counters of the timebase, the drain lanes and the framer

We read the drain lanes' state, the timebase's acquisition, the framer and the
plane's own cells by synthesizing each unit alone and tracing every logic cell
to the bits of the triplicated registers, or the other registers, that it
feeds. Most of their logic is what each copy needs for its own next state. The
framer holds a 148-bit dump record, the timebase a 44-bit block count and the
offsets of its group, and each drain lane a queue of four entries. No field
was found wider than the values it holds.

Three counts chose in every copy between an increment, a second sum and a
hold, which cost up to five LUTs a bit in the timebase. The hold or the step
now goes into the adder's carry or operand, so that a bit is one LUT, or two
in the timebase:

| Change | Commit | Unit alone, logic cells | In the image (make area-packed) |
|---|---|---|---|
| Timebase acquisition count: the hold while waiting is the up adder's carry, and the centring's held count is zero | 8e0b2e1 | `corner_timebase` 3,911 to 3,767 | `u_acquire` 2,081 to 1,952 |
| Drain lane product count: the SUMS test is the adder's carry, so the late grant stays the last select | c994570 | `drain_lane` 1,649 to 1,619 | lanes' `u_state` 2,721 to 2,635 |
| Framer byte index and request count: the step is the adder's operand and a clear the only select | c270a2a | `framer` 3,297 to 3,248 | `u_framer.u_state` 1,175 to 1,104 |

Each module's next state and outputs are the same function of every state as
before. Yosys proved each module equal to its base 01d89c2, flattened, with
every port and register matched by name and no other name matched
(`equiv_make`, then `equiv_simple` without sequential depth and
`equiv_induct`), from a scratch script that is not in the repository. Planted
changes failed it: a held centring count of one (run with one cycle of depth),
and a product count that steps in every phase but IDLE (run without depth).
With three cycles of depth the second plant passed, because a copy's
`reading` flag implies the SUMS phase in every state that its next-state logic
can reach, so the three proofs were run without depth.

| Whole image, `make fit` | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|
| 01d89c2, our run | 76,465 (91.4%) | 59,827 |
| 8e0b2e1, the timebase count alone (`make area-packed`) | 76,480 | 59,827 |
| c270a2a, all three | 76,325 (91.3%) | 59,827 |

Another run of `make fit` on 01d89c2 packed to 76,601 logic cells. Ours, on
the same synthesis inputs (hash a6fab5f61e6baf5f), packed to 76,465, so one
synthesis differs from the next by more than these cuts. Between our base and 8e0b2e1, which changes only
the timebase, units that did not change moved by up to 170 cells either way
(`u_decode_even` of the array rows +168, `u_decode_odd` -166, the array cells
+133, the register file -95), and the image grew by 15 while the acquisition
lost 103. On c270a2a the three changed instances lost 286 cells, the plane's
own cells, which did not change, 197, and the rows' decoders gained 204. A cut
below about 200 cells shows in the unit's own figures, not in one run of the
whole image.

Checks on c270a2a: `make lint` passed. The eleven unit tests that build
`framer.sv` or `drain_lane.sv` passed except `framer_summed_upset`,
`framer_valid_upset` and `framer_record_upset`, which are listed known fails
and print the same FAIL lines on 01d89c2. `make check-tmr` passed with 249
triplicated registers, 747 copies and 8,634 flip-flops, as on 01d89c2, and
the next-state cells it counts fell from 2,163 to 2,068 in the timebase, from
1,081 to 1,043 in the framer and from 1,072 and 1,071 to 1,047 and 1,054 in
the drain lanes. `make fourstate` passed, and `make top-first-top_smoke`
passed (2 packets compared, none differ), on 8e0b2e1 and on c270a2a. Out of
context on seed 1:

| Unit | Target | 01d89c2 | Cut | Logic cells |
|---|---|---|---|---|
| `corner_timebase` | 120 MHz | 121.48 MHz | 126.33 MHz (8e0b2e1) | 3,911 to 3,767 |
| `framer` | 66.67 MHz | 89.29 MHz | 94.30 MHz (c270a2a) | 3,297 to 3,248 |
| `plane` with drain | 120 MHz | 108.78 MHz | 104.65 MHz (c270a2a) | 7,000 to 6,951 |
| `plane` with drain, seed 2 | 120 MHz | 109.69 MHz | 108.39 MHz (c270a2a) | |

The plane missed its target before, as `runs/ooc_units.md` records, and it is
3.8% and 1.2% slower on seeds 1 and 2 now. On both seeds and both commits the
worst path has ten levels from one lane copy's state into another copy's
(9.12 ns against 9.23 ns on seed 2), and the product count is not on it, so
we take the difference for placement. It is not settled. The drain lane's
change is a commit of its own (c994570) and can be taken back alone for 86
cells. The timebase and the framer were run on seed 1 only.

### Further cuts found, not made

| Block and change | Logic cells | Flip-flops | Basis |
|---|---|---|---|
| Framer record read from the sequencer's record store | about -800 | about -440 | cell traces, 148 bits at about seven cells |
| Framer spectrum held without its low eight bits, and the start formed without an adder | about -100 | -24 | cell traces |
| Drain lane closing walk selected once in the plane | about -120 | +64 | cell traces |
| Drain lane queue and loss report without the lane bit of the channel | about -60 | -30 | cell traces |

* A record bit of the framer costs its load select, three copy voters and the
  output vote, about seven logic cells, and three flip-flops. The sequencer
  keeps the record in triplicated state and its count words in a SEC-DED
  record store that the framer already reads. If the sequencer wrote the dump
  number, spectra, length and flags into that store when a dump lands, the
  framer would read them at each header byte as it reads the counts. That
  changes the sequencer, which is not ours to change now, the record port of
  the unit interfaces, and the framer's record tests.
* The sequencer drives `record_spectrum` as the dump's grid number followed by
  eight zero bits, so the framer could hold 40 bits and form a channel's start
  spectrum by placing the channel's low four bits, with no 48-bit adder. The
  framer's unit test draws spectra that are only multiples of 16, so its
  vector generator would change with it.
* Every copy of a drain lane selects `close_first[close_index]`, 32 to 1, about
  31 cells a copy and 190 in the image. A shift register in the plane stepped
  by the lane's voted push would give the copies one bit. It is not exact: a
  restart that begins an epoch while a closing walk of the dump before is
  still running reloads the marks, and the shifted bits would then no longer
  follow `close_index`.
* Bit 4 of every queued channel and of every reported loss is the lane's
  own, five state bits a lane.

The timebase has no cut over 100 left that we found. The rest of a copy is
arithmetic that it needs every cycle (the 44-bit block increment and its load,
89 cells, the tick, 35, the two offset compares, about 40 each, the count,
now about 55) and its masks and lane selects. The plane's own cells are the
nine-way OR of the rows' drain words (216, three LUTs a bit, the least for
nine inputs), the four 64-bit mark sets with their write decoders and three
64-to-1 reads (about 610), the output decoder (about 220) and the drain read's
decoder and encoder. We found no cut over 100 there that keeps the pipeline's
timing.

## Not done

The proposals above the Made part were not made in the RTL, no test was run
on them, and the measured figures are out of context, where a module's ports
keep logic that flattening may share or remove (the error log packs to 2,966
alone and 3,352 in the image). The sequencer's state and the lanes' frame path
were not read. No placement or routing of the image was run.
