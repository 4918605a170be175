# Corner turn: coded slot records and the slot check, out of context

The corner turn was timed alone on main (4382619) and on this work's RTL with
the clock list now in `mk/flow.mk`:

    make ooc UNIT=corner_turn

that is `clk` at 120 MHz, seed 1, Yosys 0.69 and nextpnr 0.11. The runs after
the first used `--threads 2`, since a simulation shared the machine. On
4382619 the result is the same with two and three threads.

## Before

    101.36 MHz, 9.87 ns, 8 logic levels:
      u_phase.g_copy[0].u_cell.q -> g_slots[2].u_slots.g_half[0].memory

The write group's lane turn, voted from the triplicated phase, picked the
lane's registered slot check in stage C, which gated the set, its byte
enables and the release arbitration straight into the slot memory's write
port.

## What changed

* The slot check (`c_writable`, `c_early`) is a register of stage C. Its
  inputs, the lane's block distance and spectrum, are taken with the lane's
  word a cycle earlier, so no lane select lies between the timebase's bounds
  and the register.
* The slot memory's write port takes address, enables, valid bits and count
  through a register, and the records are encoded behind it. The row is read
  a cycle after the issue, so sets and reads keep the order that the slot check
  gives them.
* The records carry the (14,9) code. The syndrome is registered behind the
  block RAM and the correction follows in the next cycle. The flagged-part
  sums take their addends from a register a cycle later, so `flag_valid`
  comes five cycles after the issue of vector 15 instead of two.
* The header's block distance is found from its low four bits and two 40-bit
  equalities instead of a 44-bit subtraction from the timebase's block. Yosys
  proves the new `corner_write` equivalent to the one before (`equiv_make`,
  `equiv_simple -seq 2`, `equiv_induct`, 854 of 854 cells); with the bound
  off by one the proof leaves one cell unproven and fails.
* The held slot number carries a parity bit (below).

## After

| RTL | Fmax at 120 MHz | Worst path | TRELLIS_COMB | FF | DP16KD |
|---|---|---|---|---|---|
| 4382619 | 101.36 MHz | phase vote to slot memory, 8 levels | 6,625 | 4,069 | 40 |
| 6e15c21 | 100.46 MHz | timebase acquisition, 15 levels | 7,354 | 4,609 | 48 |
| 031e1af | 99.75 MHz | timebase acquisition, 10 levels | 7,570 | 4,609 | 48 |

Synthesis gives 5541, 6264 and 6494 LUT4, 408, 409 and 402 CCU2C, and 12
TRELLIS_DPR16X4 in each. Of the 945 logic cells added, the block distance's
equalities take 216 and the 16 record decoders and 8 encoders most of the
other 729. The 540 flip-flops are mainly the syndromes and held records (224),
the flagged addends (128) and the write registers (128).

The unit's Fmax now ends inside `corner_timebase`, whose acquisition state
runs through its vote and shared next state into another copy. To see the
paths of the rest, a copy of the RTL (not committed) gave the timebase a clock
of its own, `clk_tb`, also at 120 MHz:

| RTL | `clk` to `clk` | `clk_tb` to `clk` | `clk_tb` to `clk_tb` |
|---|---|---|---|
| 6e15c21 | 8.06 ns, 6 levels, phase vote to `event_offset` | 9.70 ns, 33 levels, timebase block to `c_near` | 9.70 ns |
| 031e1af | 7.97 ns, 3 levels, slot block RAM to syndrome | 8.42 ns, 11 levels, timebase count to `c_writable` | 10.31 ns |

So the corner turn's own logic reaches 125.5 MHz. The paths from the
timebase reach 118.8 MHz, short of 120 by 1%, most of it in the timebase's
bound of started reads (`started_below`). The timebase itself reaches 97 MHz.
Both belong to `corner_timebase`.

## Slot records

Each record is a (14,9) codeword in 18 bits of a block RAM row, so a half of
a group's slots takes a block RAM pair: 16 block RAMs in place of 8. The
records are rewritten by the releases every two blocks while the read runs,
at most five blocks after the timebase starts, and every 16 cycles by the
sweep while it stops. A corrected or uncorrectable record is reported once a
block, with the vector of channel 1, into the corner turn's memory-error
counts, and a record beyond correction reads as a missing frame.

`corner_slots_records` plants every single and every double error into
records of both halves and checks the decoded valid bits, counts and flags,
sets, releases beside sets, a waiting release and the sweep (974 checks,
passes). It fails with the correction removed from the clamped count (48
failures) and with the double-error flag removed (1224 failures, the doubly
wrong records reading valid and unflagged). `make unit` runs 35 tests: 33
pass and the two listed FIFO capacity tests fail as before. The CI subset of
`top_smoke`, its first two packets through the real corner turn against the
model, passes on 031e1af (325 s). `secded14_exhaustive` checks the code for all 512 data words
with every single and double error (54,784 checks, passes).

## Held slot number (DR-28)

A lane's slot number is held for the frame's 17 words. The header's parity
of it is held beside it, checked in stage C with every word, and carried into
the registered bank address with the lane and word bits. A frame whose slot
number fails writes nothing more and takes no valid bit, and a bank write
whose address fails is dropped. `corner_write_slot_upset` flips each of the
five bits before the decision, after the first word and after the eighth, and
checks that no bank write or set reaches another slot: it passes, with 93 bank
writes and 13 sets. With the check removed it fails, every upset before the
decision setting the valid bit of another slot. An upset of the distance
register `frame_delta` can still let a frame into a slot whose read has not
ended, which is not covered.

## Not run

Other seeds, the whole design's synthesis and place and route, and the fault
campaigns. `make top-run-top_smoke` was started on 6e15c21's RTL, which is
031e1af's but for the proven-equivalent block distance, and stopped after 91
minutes, since the complete run takes about three hours (185 to 207 minutes
in earlier records). The 193 packets received by then, both passes of dump 0
and 63 of dump 1, were checked against the model with `run_top.py --recheck`:

    check: 193 packets compared of 260 expected and 193 received, 0 differ

The check fails for the 67 packets not received, so the complete test has
not passed on this RTL.
