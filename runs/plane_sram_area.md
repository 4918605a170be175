# Plane, dump sequencer and SRAM controller area

The three units were synthesized alone with the project flow and packed out of
context, before the change on commit 84a521b and after it:

    make synth TOP=<unit> SYNTH_DIR=build/planearea/<unit>_<tag> [SYNTH_PARAMS=FORWARD_CLOCK=0]
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json <dir>/xcorr.json --out-of-context --pack-only

The figure is nextpnr's TRELLIS_COMB count, which takes a DPR16X4 as six
cells and a carry chain as its CCU2C halves and about four more. Timing is
`make ooc` with each clock a third above its frequency (`clk` of the plane and
the sequencer at 120 MHz asked, the SRAM controller's clock list of
`mk/flow.mk`), seed 1 unless given.

## Cause

The plane kept each drain lane's FIFO of 16 codewords in LUT RAM, 36
DPR16X4 or 216 cells, although its read is registered anyway. Every group of
every row had one read register shared by the update and the drain, so the
update selected one of three groups and the drain one of nine, 72 bits wide,
through LUT multiplexers of two to eight levels. Each drain lane computed its
FIFO pointers, reads in flight, room and product count three times, once per
copy of its state, and voted its whole queue although only the head is read
outside the copies. The header's dump number came from four 16-bit registers
of `dump_now - k` and a 4:1 select, the finishing grid number from two 20-bit
subtractions in a row, and each decoder found a correctable syndrome by an OR
of its 64 flips.

The SRAM controller likewise stepped and compared its counters (table walk,
clear and snapshot indices, sums taken, shadow count, ended counts) in each of
the three copies, and the dropped field of its add stage used two 32-bit
adders in each of the two kept copies.

## Change

The drain FIFOs are in block RAM (two DP16KD a lane), the fetch register being
the memory's own read register. A fetch never meets the write of its own word,
since the lane fetches only up to its previous write pointer. Each group's
read word now goes into two registers, one for the update and one for the
drain, each cleared in the cycles after which its own side did not read, so
both selects are ORs and the clears sit in the flip-flops' resets.

In each drain lane the sums of the product count, reads in flight, room and
FIFO pointers are taken once from the voted state and taken by each copy into
its own state. Every copy already sees the voted state, so an upset copy is
outvoted there as before. The queue behind its head left the output vote. A
header takes the high bits of the dump integrating, less one when its own low
bits are above those of the dump integrating, which needs one 14-bit
decrement. The two subtractions of the finishing grid number are one. The
plane's decoders take the correction flags from the syndrome alone (a column
of the check matrix or not).

In the SRAM controller the counters are stepped and compared once from the
voted state, and the dropped field adds the moved summed count or the
sign-extended addend through one adder, with the spoil increment as its
carry.

A first version also took the drain lane's decisions once from the voted
state. That saved 96 cells more, but put the vote on the lane's slowest path
(95.15 MHz, `u_vote` to `header_write` to the queue shift), so the decisions
are back in each copy.

## Results

| Unit | Before | After | LUT4 | CCU2C | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| `plane` | 7271 | 5980 | 6461 to 5548 | 228 to 169 | 36 to 0 | 72 to 76 |
| `dump_sequencer` | 4873 | 4873 | unchanged | | | |
| `sram_ctrl` (each of two) | 3919 | 3802 | 3527 to 3438 | 103 to 93 | 24 | 1 |
| Total, the controller twice | 19,982 | 18,457 | | | | |

The total falls by 1,525 cells, 1,291 in the plane and 117 in each
controller. The plane's flip-flops rise from 5,577 to 6,050 with the second
read registers. Steps of the plane: the FIFOs and the read registers 7271 to
6564, the shared sums and the smaller vote to 6235 (with shared decisions),
the header, grid and decoder changes to 5924, and the decisions back in the
copies 5980.

| Unit, clock | Before | After |
|---|---|---|
| `plane` `clk`, seed 1 | 98.13 MHz | 96.74 MHz |
| `plane` `clk`, seed 2 | 101.47 MHz | 102.04 MHz |
| `plane` `clk`, seed 3 | 94.38 MHz | 101.88 MHz |
| `sram_ctrl` `clk_sram` | 113.06 MHz | 115.27 MHz |
| `sram_ctrl` `clk_core` | 210.84 MHz | 214.36 MHz |
| `sram_ctrl` `clk_ctrl` | 225.07 MHz | 226.30 MHz |
| `dump_sequencer` `clk` | 92.49 MHz | unchanged |

The plane's worst path was the lane output decoder before (10.19 ns, `out_turn`
to `uncorrectable`) and is a drain lane copy's own next-state logic after
(10.34 ns, 13 levels, no shared signal on it). Seeds 1 to 3 put the two within
each other's spread. The SRAM controller's worst path is now the add copy into
the state (8.68 ns, `u_copy_a.sum` to `u_state`), and `clk_sram` still misses
the 160 MHz asked and stays a known issue.

## Sequencer, not landed

The sequencer's next state was tried with its sums taken once from a second
vote of the block count, M, the remainder and the multiple, and with the
restart and the engine choice shared as well. Every version was slower out of
context, since each shared signal adds a vote and a route between the copies
on the paths into the boundary and the division:

| Version | Cells | `clk` |
|---|---|---|
| restart, engine choice, dump increment and all sums shared | 4415 | 81.31 MHz |
| restart and engine choice back in the copies | 4506 | 84.80 MHz |
| boundary compare back in the copies | 4630 | 87.93 MHz |
| end of the steps back in the copies | 4666 | 90.46 MHz |
| only sums that feed values, never decisions | 4813 | 88.49 MHz |

The last one's worst path runs through a copy's own logic, so the loss may be
placement alone, but it was not checked on other seeds, and the sequencer is
unchanged.

## Checks

`make lint` passes, and the triplication check finds every copy in both unit
netlists. No unit test covers these units. `make top-first-top_smoke` passes,
the first two dump packets equal to the model's:

    check: 2 packets compared of 2 expected and 2 received, 0 differ
    top_smoke: PASS The Murphi models were not run, since no ordering rule changed.
The numbers above are from the project flow run on an export of the commit
with the changed files copied in, because lane RTL in the working tree was
being changed at the time.
