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

## Made

Together the cuts below and the repairs of DR-64 and DR-65 took the packed
image from 76,465 logic cells and 59,827 flip-flops on 01d89c2 to 74,396
(88.9%) and 59,539 on 29ae28c, whose RTL is that of 87231a1 (`make fit` in
CI), and the lane words handed over in the corner turn's turn took it to
73,121 (87.4%) and 58,493 on 2ca8f48. Single syntheses of the same RTL differ
by up to about 200 cells, so the figure of each cut is its own run's.

### Error log, lane counts selected before conversion

The error log converted the synchronized Gray counts of all 16 lanes to binary
and added each lane's two number counts, and the walk and the register port
then each selected one lane of the results. Now the log hands the port the
synchronized Gray words (`lane_count_gray`, 40 bits a lane), and the walk and
the port each select one lane's word and convert it with `lane_count_value`
of the package. Both take the same synchronizer outputs in the same cycle as
before, so `LANE_COUNT` and the status packet's lane events keep their values
and their timing (f27ea02).

`make fit` on the base and on the change, each synthesized from an export of
its commit:

| Image | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|
| 01d89c2, before | 76,465 (91.4%) | 59,827 |
| f27ea02, lane counts in Gray code | 76,109 (91.0%) | 59,827 |
| Change | -356 | 0 |

The base packs to 76,465 rather than the 76,601 of b464348. The one commit
between them that changes the RTL, f0b454c, rewrote the SRAM controller in
forms Icarus elaborates.

The gain is half the 725 proposed. `make area-packed` on both images shows
where it went:

| Instance | COMB before | COMB after | FF before | FF after |
|---|---|---|---|---|
| `u_error_log` | 3,392 | 2,314 | 3,125 | 3,085 |
| `u_regs` and its copies | 2,304 | 2,263 | 663 | 663 |
| Top level's own cells | 173 | 771 | 55 | 96 |
| Sum of the three | 5,869 | 5,348 | 3,843 | 3,844 |
| Rest of the image | 70,596 | 70,761 | 55,984 | 55,983 |

In the base, 516 cells of `u_error_log` fed nothing but the port's
`read_word`. They were the port's select of the binary counts, named after the
log's nets, so the proposal's figure for the log counted a select that the
port still needs. After the change the port's select of the Gray words lands
at the top level (724 cells named after `dump_sending` feed `read_word`,
against 126 before), and the 40 flip-flops that leave the log are its lane
synchronizers, now named after the top-level net they drive. The three
instances together lose 521 cells. The rest of the image came out 165 cells
larger, from a different mapping of units the change does not touch (the
SRAM controllers +127, the lane control +93). Out of context the log went
from 2,966 to 2,365 logic cells and the port from 3,119 to 3,121. The
proposal's 2,236 for the log alone was not reproduced.

The walk's select of 40 bits from 16 lanes is 615 of the log's cells, and the
port's as much. Neither can be shared without moving the walk's visits or the
port's read by a cycle.

`make check-tmr` counts 249 triplicated registers, 747 copies and 8,634
flip-flops before and after, none shared. The register port's next-state
cells went from 1,402 to 1,412 with the remapping.

Out of context, seed 1, `clk_ctrl` asked 66.67 MHz:

| Unit | Commit | Fmax MHz | Levels | Worst path | LUT | FF |
|---|---|---|---|---|---|---|
| `error_log` | 01d89c2 | 86.03 | 17 | `uncorrectable_sync` to `event_uncorrectable` | 2,966 | 3,119 |
| `error_log` | f27ea02 | 75.92 | 19 | `uncorrectable_sync` to `event_uncorrectable` | 2,365 | 3,119 |
| `spi_regs` | 01d89c2 | 119.92 | 9 | `u_port` copy 0 to `read_word` | 3,119 | 663 |
| `spi_regs` | f27ea02 | 87.09 | 14 | `u_port` copy 2 to `read_word` | 3,121 | 663 |

Both meet the target. The log's worst path is in the memory counts, which did
not change, so its lower figure is placement. The port's read word now takes
the Gray conversion and the number sum of `LANE_COUNT` behind its select, and
its margin over the target fell from 80% to 31%.

The memory counts were read for a further cut and none was found that keeps
every count exact. Each of the 16 counts needs its own base, a 17-bit
subtraction whose top bit feeds the sticky saturation flag, and its held
count in the same cycle as the others at the clear. The Gray conversion of
each source and the sums of memories 2, 5 and 6 are one LUT a bit or a carry
chain already. The held counts' saturation goes into the flip-flops' set
input and costs no logic cell. A narrower compare for the uncorrectable event
would miss a change of the low 8 bits that the unit interfaces document
defines.

Run on f27ea02 with a4e75fe's documents: `make lint`; the unit tests that
build the error log or the register port (`error_log_counts`,
`error_log_ram_errors`, `event_counter_gray`, `spi_regs_access`,
`spi_regs_length`, `spi_regs_range`, `spi_regs_restore`,
`control_reset_writes`, `restore_start_random`), all passing; a planted fault
in the conversion (bit 15 of the CRC count taken from bit 16) failing
`error_log_counts` (2,167 failures) and `spi_regs_access` (`LANE_COUNT[0]`
`b0324ab5`, expected `b032b54a`); `make fourstate`, passing;
`make top-first-top_smoke`, 2 packets of 2 compared and equal; `make unit`,
84 passing and the 7 listed known failures failing; `make top-regs`, 152
checks and 26 restore checks with none failed, and lane 6's number rejects
reading 0x45 after 334 spectra as in the register map record. No longer
top-level scenario, placement or routing was run on the change.

### Array cell, one carry chain for Re and Im

A cell's logic is its shadow store in LUT RAM (48 cells), the (30,24) encoder
of the written sum (25), the accumulator adders, the 8-bit `H - L`
subtraction (14), the read select of the store (about 18) and the read
address (4). Re and Im had a 13-bit adder each, with the borrow of the lower
field in a spare low bit, and nextpnr added 4 carry feed cells to each chain.
They now share one 26-bit chain `{re, guard, im, spare}`. The guard bit takes
the Re borrow on both inputs, so its carry out is exactly that borrow whatever
Im carries into it. The chain takes 13 CCU2C instead of 14 and one set of feed
cells.

`make array-equiv ARRAY_EQUIV_REF=01d89c2` proves the new cell equal to the
old one in Yosys, register by register, for cells 11 and 12 (974 of 974
equivalences each). Copies with the guard bit at 1 on the sum side, or at 0
on the operand side, leave 18 unproven and fail. The array's unit tests
(`array_cell_products`, `array_cell_flush`, `array_cell_phase_upset`,
`array_block`, `array_block_token`) pass.

`make fit` and `make area-packed` on 01d89c2 and on the change, in the same
hour:

| Packed | 01d89c2 | One carry chain | Change |
|---|---|---|---|
| Image, TRELLIS_COMB | 76,465 (91.4%) | 75,976 (90.8%) | -489 |
| Image, TRELLIS_FF | 59,827 | 59,827 | 0 |
| CCU2C after synthesis | 3,338 | 3,239 | -99 |
| LUT4 after synthesis | 62,662 | 62,755 | +93 |
| Cells `g_cell[*].u_cell`, COMB | 13,917 | 13,332 | -585 |
| of which carry | 3,456 | 2,880 | -576 |
| Cross-multiply cells unit, COMB | 18,364 | 17,797 | -567 |

A cell went from 145 to 139 logic cells, the 6 a cell that the cell alone
had given (168 to 162). The image
gained 78 of them back outside the array: synthesized alone the cell keeps its
82 LUT4, so the LUT4 that the image adds come from the mapping of other
units, which moved by up to 70 cells (the corner turn +70, the SRAM
controllers +56, the framer -19). The flip-flops of each unit moved by up to
10 and their total not at all. The 01d89c2 figure is below the 76,601 recorded
for b464348, whose logic f0b454c rewrote in forms Icarus elaborates.

Out of context (`make ooc UNIT=array_row`, the middle row, clock asked at
120 MHz, seed 1) both rows meet the target, and the worst path of both is a
cell's read register into the gather tree, not the adder:

| Row | COMB | FF | Fmax |
|---|---|---|---|
| 01d89c2 | 5,998 | 7,517 | 142.41 MHz |
| One carry chain | 5,748 | 7,517 | 139.14 MHz |

```
01d89c2  7.02 ns, 7 logic levels: g_cell[29].u_cell.read_q[0]_TRELLIS_FF_Q_8 -> g_gather[1].half_even_q_TRELLIS_FF_Q_8
after    7.19 ns, 7 logic levels: g_cell[29].u_cell.read_q[0]_TRELLIS_FF_Q_7 -> g_gather[1].half_even_q_TRELLIS_FF_Q_24
```

`make lint`, `make fourstate` and `make top-first-top_smoke` (2 packets of 2
equal to the model's) pass on the change. `make unit` passes 84 of its 91
tests, and the other 7 are the listed known failures. `make check-tmr` passes and counts
249 triplicated registers, 747 copies and 8,634 flip-flops, as on 01d89c2,
since no protected state was touched. The image was not placed or routed
with the change.

Nothing else in the cell can go. The encoder and the store are what the
requirements' SEC-DED on every RAM costs, the cells of a row write in the same
cycles so they cannot share an encoder, and a DP16KD a cell would need 96 block
RAMs with 64 free. Keeping the rings in LUT RAM would trade 144 flip-flops of
a cell for about 36 logic cells, the wrong way while logic cells are short.

### Lane control, narrower slot, settle and error counts

The lane control's state was 38 bits a copy, and three of its fields were
wider than their values. The word slot, a one-hot bit count since the symbol
end that turns by two bits a lane clock, is now a one-hot phase of five steps
and a parity bit. The settle count (a 4-bit thermometer for 0 to 4 symbols)
is a flag and a 2-bit count of the symbols left after the next, so the flag
still goes to the datapath vote as it is. The error count (a 3-bit
thermometer for 0 to 3) is a 2-bit saturating count. A copy now holds 32 bits.
The three copies, each one's next state in its own kept `u_next` and its own
voter are unchanged, and the datapath vote still carries nine bits, with
`symbol_end` decoded from the voted phase bit and parity.

`make lane-equiv` (`scripts/lane_equiv.sh`) takes the lane control of 01d89c2
under another name and proves with SymbiYosys (smtbmc with yices) by
2-induction that both forms give the same outputs in every cycle from the
configuration on, for any inputs and any reset of any copy in any cycle. The
induction closes on two more assertions: each copy of the old form holds the
map of the same copy of the new one, and the copies of one form hold at most
two values, one of them the reset state. An upset of one copy is outside the
proof. The vote masks it and the next edge repairs it in either form, which
`lane_control_upsets` checks. The proof fails on each of three planted
changes (the alignment test of the wrong parity, a recentre that masks three
symbols instead of four, a loss of lock on the third error at the window's
end).

```
summary: engine_0 (smtbmc yices) returned pass for basecase
summary: engine_0 (smtbmc yices) returned pass for induction
summary: successful proof by k-induction.
lane_equiv: lane_control proved equal at its ports to 01d89c2's
```

A first attempt with abc pdr on the output assertions alone had not closed
after 30 minutes and was stopped.

| | 01d89c2 | narrower fields |
|---|---|---|
| Image, TRELLIS_COMB (`make fit`) | 76,465 (91.4%) | 75,780 (90.6%) |
| Image, TRELLIS_FF | 59,827 | 59,539 |
| `make check-tmr` | 249 registers, 747 copies, 8,634 flip-flops | 249 registers, 747 copies, 8,346 flip-flops |
| `lane_control` alone, COMB / FF | 412 / 117 | 357 / 99 |
| `lane_control` alone, seeds 1, 2, 3 (200 MHz asked) | 232.99, 230.68, 222.32 MHz | 201.53, 219.11, 214.04 MHz |
| `lane_core` alone, COMB / FF | 483 / 182 | 428 / 164 |
| `lane_core` alone, seeds 1, 2, 3 (200 MHz asked) | 209.73, 227.43, 232.94 MHz | 222.17, 225.53, 217.30 MHz |

The image loses 685 logic cells and 288 flip-flops, 43 and 18 a lane. The
unit alone loses 55 logic cells, against the 27 that the proposal had measured
for it. The lane control alone keeps the one-third margin on every seed but
by less, its worst path still 5 logic levels (a copy's settle flag through its voter and the lock decision to
the error window, 1.29 ns of logic and 3.67 ns of routing on seed 1). The lane
core, where the control sits with its neighbours, is within the spread of the
old figures.

Run on the change: `make lint`, `make unit` (84 of 91 tests pass, and the
seven of `UNIT_KNOWN_FAIL` fail as listed), the lane loopback
`make top-self-lane` (16 lanes, all locked within 4.8 us, no frame lost, lane
9 down as its scenario asks), `make fourstate`, `make top-first-top_smoke` (2
of 2 packets equal to the model), `make check-tmr` (no block shares state
between copies) and `make fit`. No complete top-level scenario was run.

The fault plans name each copy's state as one site,
`u_control.u_state.g_copy[c].u_cell.q`, whose name stays but whose width goes
from 38 to 32. The three protected plans
hold every bit of every copy, and 96 of their lines each flip bits 32 to 37
of a lane control copy, as do 27 lines of `fault_bisect_2`, which was cut from
the second of them. The fault harness stops on such a line. They have to be
made again with `make fault-plans`, which draws the datapath plans from the
same seeded sequence and so makes all twelve of them again too. The bit that
`fault_bisect_3` and `fault_bisect_4` flip (bit 30 of copy 0) was the error
window's top bit and is now the lock flag. No campaign was run.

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

### Framer record read from the sequencer's record store

The framer held the dump record (number, boundary and start spectra, length,
flags, `PASSES`, start flag) in its triplicated state from the start of a
readout, 138 bits after synthesis removed the constant ones, each with its
load select, three copy voters and the output vote. The sequencer now writes
the number, spectra, length and flags into words 24 to 26 of the dump's set of
its record store, in the first three operations of the clear walk at the
opening that makes the dump the record. The framer keeps the number's low two
bits, `PASSES`, the start flag and the record's valid flag, 6 bits, and reads
the rest at each header through its count stage, as it reads the counts.

We worked through the cases where the ports could differ before making it.

* Timing of the write. The record's words are in place within 28 core cycles
  of the opening. The earliest landing after an opening follows a restart,
  and its closing walk alone takes 96 core cycles (32 headers a lane at three
  cycles each) before the drain and both controllers. After a boundary the
  landing is 16 blocks later.
* Core reset during a readout. While the framer reads a set, the engine writes
  its clears, adds, losses and now the record's words into its own copy of
  that set only, and its scrubs rewrite the framer's copy only as long as the
  engine's copy is unchanged. So the readout keeps its record as it keeps its
  counts (`framer_record_core_reset`, and `readout_core_reset` at the top
  level).
* A dump that lands after a core reset, before the next dump has ended. The
  old framer took the sequencer's cleared record (dump 0xFFFFFFFF, zeros),
  while the store still held an older dump's words. The framer now holds the
  record's valid flag and loads zeros in the header instead, and the number is
  stored inverted so that zeros are that record (DR-75,
  `framer_record_invalid`).
* Upsets of a record word. They are corrected at the read and counted at the
  packet's last header byte that uses the word, and the word is rewritten in
  the quiet body that follows, as for the counts. What changes is the number
  of uses: 218 words a pass instead of 88, and a word that a core reset keeps
  from being rewritten counts up to 65 times a pass instead of five.
* The header now addresses the record's words, so the lost flag is taken once
  a packet in the start symbol like the empty flag, and the lost word's use is
  counted there rather than at header byte 7. The error log's counts are the
  same, but the pulse moves within the packet.

The scrub walk grows from 48 to 54 words (378 cycles at seven a word), and a
clear walk from 24 to 27 operations, which holds loss reports back 21 cycles
longer once a dump. The specification's crossing table is unchanged: its row
for the dump record already covers both the record port and the store's
read, and the record now crosses mostly through the store.

| Whole image, `make fit` | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|
| main, 87231a1's RTL (CI) | 74,396 (88.9%) | 59,539 |
| c368a9c, DR-57 and DR-58 repaired | 74,507 | 59,541 |
| c368a9c with the record from the store, scratch tree | 73,838 (88.3%) | 59,115 |
| 5f73f22, the same and the readout's kept response voter | 73,767 (88.2%) | 59,115 |

| Unit alone, `make synth TOP=...` | LUT4 | CCU2C | Flip-flops |
|---|---|---|---|
| `framer`, main | 3,002 | 92 | 1,123 |
| `framer`, c368a9c | 3,014 | 92 | 1,125 |
| `framer`, 5f73f22 | 1,989 | 92 | 699 |
| `dump_sequencer`, main | 4,114 | 346 | 1,304 |
| `dump_sequencer`, 5f73f22 | 4,305 | 348 | 1,304 |

The sequencer alone also went from 54 to 72 DPR16X4, the 54 words of its
record store taking four banks of 16 instead of three.

On 5f73f22 the image has 740 logic cells and 426 flip-flops fewer than on
c368a9c, the synthesis it was cut from, and 629 and 424 fewer than on main.
Of the flip-flops, 396 are the three copies of the 133 record bits that left
the framer's state less those of the new valid flag, and the other 30 were not
traced. At about seven logic cells a bit the record's selects and voters were
worth about 930, and the store and the reads take back the rest: six more
words of LUT RAM (18 more DPR16X4, TRELLIS_RAMW 882 to 900) and their read
select, the record's select into the sequencer's encoder, and the framer's
address select and header bytes from the registered word. Single syntheses
differ by up to about 200 cells, as the two runs of nearly the same RTL
above show.

Checks on 85a7709 (5f73f22's RTL): `make lint` is clean, `make unit` passes
with 92 tests passing and the 6 listed known failures failing as before,
`make fourstate` passes, and `make check-tmr` passes (251 triplicated
registers, 753 copies, 7,929 flip-flops, against 8,355 on a3ddd7e; the
framer's copies have 599 next-state cells, 1,063 before). The two new record
tests fail on planted faults: `framer_record_invalid` with the header's zeros
left out (dump 1's record in every header), and `framer_record_core_reset`
with the sequencer writing the record's words into the set being read (the
new dump 0's start spectrum from channel 10 on).
Four top-level runs pass on 5f73f22's RTL:

| Run | Packets compared, none differ | Simulated |
|---|---|---|
| `top-first-top_smoke` | 2 of 2 | 7.10 ms in 7.3 min |
| `top-run-readout_core_reset` | 3 of 3 | 9.43 ms in 9.6 min |
| `top-run-core_reset_short_zero` | 65 of 65 | 33.01 ms in 43.7 min |
| `top-run-reacquire_readout` (a restart and its hold) | 130 of 130 | 59.30 ms in 68.9 min |

Not run: the fault campaigns, whose site tables name the framer's state bits
and must be drawn again, placement and routing, and the other top-level
scenarios, among them `reacquire_readout_late` and `top_reset_core`. The sequencer's clear walk and record words were checked only
through the framer's tests and the top-level runs, and `tb_sequencer_length`
does not read the store.

### Lane words in the corner turn's turn, as codewords

The lane store decoded one lane's word a cycle into a word register per lane
(4 x 64 flip-flops a group), and the corner turn's write group selected
`word[phase]` into `b_word`, counted how long the word had waited for its
turn and encoded it again before the bank. Both turns count every cycle from
the core reset, and the store's read side leaves the reset through a
two-stage chain while the corner turn leaves it at once, so the store's turn
was always the corner turn's less two. Every word therefore reached its
register when the corner turn was two lanes further on, waited exactly two
cycles and was taken in the sixth cycle after its read. The register was
still full at the lane's next turn, so a lane was read at most every eight
cycles.

The store now makes every read decision as before. A lane's turn is free when
no read issued four cycles earlier, which is exactly when its word register
was empty. The memory is read three cycles after the issue, from the slot and
place kept in three registers, and the decoded word is handed over in the
sixth cycle, in the corner turn's cycle for the lane, so one output register
serves the four lanes. The write group takes it without a select, and the
fixed two cycles of waiting moved into the timebase constants
(`taken_fifths`, `load_fifths`). The lane of each read follows from the
triplicated turn, so the three triplicated lane tags of the read pipeline
went. The error pulses come one a group, in the cycle they came for the lane,
and the counters add the same number each cycle. The words could differ from
before only where a lane overwrites the slot being read in the three cycles
between the old and the new read, which needs four frames waiting behind the
frame being read. A lane commits a frame every 460.8 core cycles at most and
a frame is read in 136, so that does not happen in the image.

The store also hands over the check bits as stored and the syndrome, 16
flip-flops more a group, and the write group flips the check bit that a
single-bit syndrome names and writes that codeword, so its encoder went. The
store's decoder is unchanged, which keeps the correction of the check bits
off the decoder's path, where the trial below put it and missed the store's
target. One upset of the data, check bits or syndrome between the decoder and
the bank now leaves one wrong bit in the bank word, which its read corrects
and counts, where known issue 12 listed a wrong word with valid check bits.

`make fit` on an export of the base and on the change, synthesized in the same
hour:

| Image | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|
| cb598d5 (87231a1's RTL), before | 74,396 (88.9%) | 59,539 |
| 2ca8f48, words in the corner turn's turn | 73,121 (87.4%) | 58,493 |
| Change | -1,275 | -1,046 |

`make area-packed` on both:

| Instance | COMB before | COMB after | FF before | FF after |
|---|---|---|---|---|
| `g_lane[*].u_group.u_store` with its instances, 4 | 4,799 | 4,627 | 3,012 | 1,988 |
| `u_corner.g_group[*].u_write`, 4 | 2,730 | 1,631 | 2,047 | 2,048 |
| `u_lane_corrected`, `u_lane_uncorrectable` | 222 | 168 | 84 | 84 |
| Rest of the image | 66,645 | 66,695 | 54,396 | 54,373 |
| Whole image | 74,396 | 73,121 | 59,539 | 58,493 |

A write group lost 275 cells, more than the 193 measured for the select alone,
because the encoder, the wait counts and the wait's sum in the arrival went
with it. A store lost 43 cells and 256 flip-flops: the four word registers,
the three triplicated lane tags and the per-lane error flags went, and 21
flip-flops of slot and place and 16 of check bits and syndrome came. The
event counters of the store errors take four inputs instead of sixteen. The
rest of the image moved by 50 cells, within the spread of one synthesis.

Out of context, seed 1, both on the same machine in the same hour:

| Unit | Commit | `clk_core` (target 120) | `clk_lane` (target 200) | LUT | FF | Worst path |
|---|---|---|---|---|---|---|
| `lane_store` | cb598d5 | 130.79 MHz | 208.12 MHz | 1,178 | 745 | `fetched` to `decoded_uncorrectable`, 9 levels, 7.65 ns |
| `lane_store` | 2ca8f48 | 129.57 MHz | 200.76 MHz | 1,156 | 489 | `fetched` to `held_corrected`, 9 levels, 7.72 ns |
| `corner_turn` | cb598d5 | 125.11 MHz | | 9,578 | 5,262 | `u_timebase.u_acquire` copy to copy, 8 levels, 7.99 ns |
| `corner_turn` | 2ca8f48 | 124.77 MHz | | 8,351 | 5,240 | `u_timebase.u_acquire` copy to copy, 8 levels, 8.02 ns |

Both units meet their targets. The store's lane side did not change, and its
`clk_lane` margin fell from 4.1% to 0.4% on seed 1 by placement. Seeds 2 and
3 of the store, run the same way:

| `lane_store` | Seed | `clk_core` | `clk_lane` | Worst path |
|---|---|---|---|---|
| cb598d5 | 2 | 117.67 MHz, missed | 198.49 MHz, missed | `fetched` to `decoded_corrected`, 10 levels, 8.50 ns |
| cb598d5 | 3 | 122.38 MHz | 212.81 MHz | `fetched` to `decoded_corrected`, 10 levels, 8.17 ns |
| 2ca8f48 | 2 | 124.13 MHz | 215.05 MHz | `fetched` to `held_uncorrectable`, 10 levels, 8.06 ns |
| 2ca8f48 | 3 | 129.03 MHz | 204.88 MHz | `fetched` to `held_corrected`, 9 levels, 7.75 ns |

The change meets both targets on all three seeds, the base misses both on
seed 2. The decoder's path is the same logic in both, so the spread is
placement. `corner_turn` on seeds 2 and 3 gives 126.26 and 127.16 MHz on
cb598d5 and 127.28 and 122.13 MHz on 2ca8f48, all above 120. The slowest,
seed 3 of the change, ends in the read side's uncorrectable flag
(`u_read.pipe` to `u_read.word_uncorrectable`, 6 levels, 8.19 ns), which the
change does not touch.

`make corner-equiv` (`scripts/corner_equiv.sh`) runs the lane groups and
corner turn of cb598d5, renamed, beside the current ones in one testbench,
fed by the same 16 lane transmitters, and compares the corner turn's outputs
(vectors, block strobe and number, timebase state, flags and spectrum, lane
flags, refusals, flagged counts, bank error flags) and the number of store
error pulses in every core cycle. Every other file both sides use must equal
cb598d5's, or the script stops. Both cases pass:

```
corner_equiv top_lane_lost
simulated 9.316 ms, 838291 core cycles compared, 0 differing
  79630 vectors, 78 block starts, 587065 cycles with the timebase running, 0 frames rejected,
corner_equiv top_skew_900
simulated 4.720 ms, 424651 core cycles compared, 0 differing
  23719 vectors, 24 block starts, 184594 cycles with the timebase running, 390 frames rejected,
  49 store errors planted, 37 corrected and 12 uncorrectable store pulses, 0 bank corrections
```

The lane loss case runs from spectrum 61,700 to 63,500, through lane 9's
outage and the 300 spectra after it, and the skew case has lanes 900 cycles early and late and
lane 15 outside the window, with single and double errors planted in a
committed frame's slot in both stores alike. With the hand-over constant one
cycle off (`TAKEN_FIFTHS` 10) the skew case differs in 55,136 of 332,491
cycles from the timebase's first load on.

Run on 2ca8f48 and the commits after it, whose RTL differs only in a comment:
`make lint`; the lane store's seven tests, `lane_control_lock`,
`lane_control_upsets`, `lane_frame_timing`, `lane_outage_relock`,
`corner_slots_records` and `corner_write_slot_upset`, all passing; `make
unit`, 87 passing and the eight listed known failures failing; `make
fourstate`, passing; `make check-tmr`, passing with 239 triplicated registers,
717 copies and 8,280 flip-flops against 251, 753 and 8,352 on cb598d5, the
twelve gone being the stores' lane tags, none shared; `make
top-first-top_smoke`, 2 packets of 2 compared and equal. The store's test
now takes each word as the lane of the corner turn's turn, checks the whole
corrected codeword, stalls the reads for its overrun rounds by forcing the
store's free condition, since the corner turn no longer stalls, and clears the
output's valid bit at word 16. With the syndrome held at zero it fails on
every word with a check bit in error (first `lane 2 frame 286 word 4:
codeword 41b8899eeaa63ce91f, expected 01b8899eeaa63ce91f`). The write group's test hands over words with a corrected data bit or
a check bit in error and checks every bank codeword. It fails with the check
bits written as stored and with planted row 3 (the payload condition
inverted, whose line moved).

The two top-level scenarios, which compare every packet with the model, pass
on 2ca8f48's RTL (`top_lane_lost`) and on 5858a0f's (`top_skew_900`), which
differs from it in a comment:

```
top_lane_lost: 65.78 ms simulated in 78.6 min, 0.84 ms a minute
  check: 130 packets compared of 130 expected and 130 received, 0 differ
top_skew_900: 65.79 ms simulated in 79.2 min, 0.83 ms a minute
  check: 130 packets compared of 130 expected and 130 received, 0 differ
```

The fault plans name sites that went (the three lane tags in 24 lines of each
protected plan and 9 of `fault_bisect_2`, a store's `held_corrected` in
`fault_datapath_1`, the write group's `waited` in `fault_datapath_2`) and were
not made again, and no campaign was run. The lane loopback testbench takes
each group's word as the lane of a turn counted as the corner turn counts it,
and passes on the RTL (`make top-self-lane`) and on the four lane groups'
netlists (`make netlist-lanes`), with no frame lost and no fault on any lane
(lane 9 down for half the run, as its scenario asks). The netlist smoke test
was not run. The image was not placed or routed. The interface between the
lane groups and the corner turn changed without a design review. The store's
put side still selects one of four lanes' words into `staged_data` (about 192
cells a group), which the shared frame path could hand over in the store's put
turn instead. It was not looked at.

### Further cuts found, not made

| Block and change | Logic cells | Flip-flops | Basis |
|---|---|---|---|
| Framer start formed without an adder | about -50 | 0 | cell traces |
| Drain lane closing walk selected once in the plane | about -120 | +64 | cell traces |
| Drain lane queue and loss report without the lane bit of the channel | about -60 | -30 | cell traces |

* The sequencer drives `record_spectrum` as the dump's grid number followed by
  eight zero bits, so the framer could form a channel's start spectrum from
  the record's word by placing the channel's low four bits, with no 48-bit
  adder. The framer's unit test draws spectra that are only multiples of 16,
  so its vector generator would change with it.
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

## Tried, not made

### Corner write, corrected codeword from the store

The lane store decoded each word into a word register per lane as 64 bits of
data, and the corner's write group selected one lane's word and encoded it
again before the bank. In 171a9b2 the store's decoder (`secded72_dec_code`,
from `scripts/gen_secded.py`) gives the whole corrected codeword, the store's
decoded and word registers are 72 bits, and the write group writes the
codeword as it comes. A word flagged uncorrectable is still zeroed in
`c_code`, the header checks read the same data bits, and a corrected codeword
equals the encoding of its corrected data, so the banks hold the same words
and the frames, valid bits and error counts do not change.

The encode had not protected the word registers. The store's `decoded_data`,
its four `word` registers and the write group's `b_word` held bare data, and
an upset there was encoded into a wrong but valid codeword. With the change
every register from the store's decoder to the bank carries the codeword, so
such an upset is one wrong bit that the bank's read corrects and counts
(memory 1). The single registers that can still write a wrong valid word are
the uncorrectable flag on its way (`held_uncorrectable`,
`word_uncorrectable`), which zeroes a good word, as before.

`make fit` and `make area-packed` on the base, synthesized from an export of
efbb55b, and on 171a9b2:

| Image | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|
| efbb55b, before | 76,109 (91.0%) | 59,827 |
| 171a9b2, codeword from the store | 76,019 (90.9%) | 60,019 |
| Change | -90 | +192 |

| Instance | COMB before | COMB after | FF before | FF after |
|---|---|---|---|---|
| `u_corner.g_group[*].u_write`, 4 | 2,755 | 2,572 | 2,049 | 2,068 |
| `g_lane[*].u_group.u_store`, own cells, 4 | 2,735 | 2,820 | 2,129 | 2,319 |
| Rest of the image | 70,619 | 70,627 | 55,649 | 55,632 |

The write groups lose 46 cells each rather than the encoder's 69, since the
lane select now takes 72 bits. The stores gain 21 cells each for the check
bits' correction and about 48 flip-flops each for the wider decoded and word
registers. The proposal's 240 assumed one word register a group, where the
select is gone.

Out of context, seed 1, `clk_core` asked 120 MHz:

| Unit | Commit | `clk_core` | `clk_lane` (200) | Worst path |
|---|---|---|---|---|
| `lane_store` | efbb55b | 130.79 MHz | 208.12 | `fetched` to `decoded_uncorrectable`, 9 levels, 7.65 ns |
| `lane_store` | 171a9b2 | 106.07 MHz | 202.59 | `fetched` to `decoded_corrected`, 10 levels, 9.43 ns |
| `lane_store` | 4612c07 | 115.90 MHz | 209.64 | `fetched` to `decoded_uncorrectable`, 11 levels, 8.63 ns |
| `corner_turn` | 171a9b2 | 122.17 MHz | | `u_timebase.u_acquire` to itself, 8 levels, 8.19 ns |

171a9b2 took each check bit from the OR of the data flips, which put the
correction behind the decoder's flags. 4612c07 flips a check bit on its own
weight-one syndrome instead, and the store still misses its target by 3.4%.
The flags' logic is unchanged in the RTL, yet its path is now 10 or 11 levels
against 9, and we did not find out why synthesis maps it so. `corner_turn` meets its target. The image was
not synthesized again for 4612c07, whose eight compares a store add to the
figure above.

Run on 171a9b2 and, where said, 4612c07: `make lint` (both); the lane store's
seven unit tests, `corner_write_slot_upset` and `lane_outage_relock` (both,
all passing); `make fourstate` (171a9b2, passing); `make check-tmr` (171a9b2,
249 triplicated registers, 747 copies and 8,634 flip-flops as before, none
shared); `make top-first-top_smoke` (171a9b2, 2 packets of 2 compared and
equal). The lane store's test now checks the whole codeword of each word, and
fails (50 failures) with the received check bits passed on uncorrected. The
corner write test now checks each bank write's codeword and an uncorrectable
word written as zeros, and fails with the zeroing removed. The full `make
unit`, the fault campaigns and the longer top-level scenarios were not run.

The cut saves 90 cells, less than the 150 asked of a cut, and costs the
store's timing, so it is not counted as made. Keeping it would need the
syndrome registered for the correction a cycle later (8 flip-flops a group)
or the lanes' words in the corner's turn above, where the select goes. The
codeword now reaches the bank with the words in the corner turn's turn, the
check bits corrected in the write group from the syndrome (under "Made").

## Proposed cuts, not made

These are the proposals for the five largest consumers above that are not
made. None is in the RTL. Each estimate is
the packed cells saved in the image. Where it says measured, the unit was
synthesized and packed alone (the flow's synthesis script, then nextpnr's
packer) with and without the change in a scratch copy outside the
repository. The others are read off the cell names of the table above.

| Block and change | Logic cells | Flip-flops | Basis |
|---|---|---|---|
| SRAM controllers, one shadow CRC engine | about -240 | about -60 | cell names |
| SRAM controllers, drain head decoded by the pipeline's decoder | about -200 | 0 | cell names, low confidence |
| All | about -440 | about -60 | |

With the framer record's cut of the part above (about 800), that would take
about 1,240 more logic cells from the image, to about 86%, still above the
81.8% of the RTL that routed. The rest would have to come from larger
structural changes, such as the lane frame path held in block RAM.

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

## Not done

The proposals under "Proposed cuts, not made" and "Further cuts found, not
made" are not in the RTL, no test was run
on them, and the measured figures are out of context, where a module's ports
keep logic that flattening may share or remove (the error log packs to 2,966
alone and 3,352 in the image). The sequencer's state and the lanes' frame path
were not read. No placement or routing of the image was run.
