# Review of the density cuts (db760e3 to 532eb42)

The change shares the lane frame path, the array's operand and gather
registers, moves the error log's counts into block RAM, and retimes the corner
turn, the SRAM controller, the dump sequencer and three resets. We worked a
concrete case through each part and recomputed the budget it rests on. Four
faults were shown, three of them in the SRAM controller's new single registers,
and one older fault came up on the way.

## Findings

| Finding | Severity | Failing case | Fix proposed | Covered by |
|---|---|---|---|---|
| R-1 | serious | A short integration of channel 10 is cut, so its flag stays clear and its next one must write. As channel 11 of the same table word lands, one upset of `table_place` in phase 5 also sets channel 10's flag. Channel 10's next short integration then adds onto the cut sums and the old contents of its buffer. All 544 sums of the channel (1,088 SRAM words) differ from an undisturbed twin, while the summed and dropped counts are equal, so the dump reports one short integration over wrong sums. One upset of `word_q`, a register older than the change, while the word is written back does the same. | Hold what the decision writes (`table_place`, `landed_flag`, `ended_mark`, `header_clear`, `header_mark`) and the read-back word (`word_q`) once per copy, each copy writing its own table from its own registers. About 24 flip-flops per controller, with the phase-4 timing kept. | `sram_upset_place` and `sram_upset_word`, failing on 532eb42, listed as known failures. |
| R-2 | serious | As channel 11's first short integration lands, one upset of `ended_mark` in phase 5 marks the channel ended in all three copies of its table word. Its last short integration then finds the mark set and is not counted, the buffer's count stops at 31, and the controller never lands the dump. The twin lands it, and the 32 snapshot counts differ. The dump is lost, and the framer, which pairs the two controllers' landings, is left one landing ahead on the other controller. What the framer then sends was not run. | The same per-copy registers as R-1 (`ended_mark` is one of them). | `sram_upset_ended`, failing on 532eb42, listed as a known failure. |
| R-3 | minor | One upset of `compare_match` in phase 2 of an adding operation whose compare passed. The word has already been written, and all three sequencer copies read the register, so they retry. The retry reads the new sum and adds the addend again, and the SRAM word pair at 0x000c6 ends with a valid codeword one addend off, with no flag. The damage is one sum of one short integration, but the register is the SRAM controller's sequencing state, which the requirements say must mask one upset. | Three copies of `compare_match`, one per sequencer copy, each copy's `in.match` and `retry_due` from its own. Two flip-flops per controller. | `sram_upset_match`, failing on 532eb42, listed as a known failure. |
| R-4 | minor | `make unit` on 532eb42 fails: `tb_framer_reset` still connects the framer's removed `lane_events` port, so `framer_link_reset` does not build. The test that covers the framer's link reset has not run since the error log's RAM merge. | Connect `lane_read`, `lane_address` and `lane_word` in the testbench. With that change alone it passes with 196 packets. | `framer_link_reset`, failing to build on 532eb42. |
| R-5 | minor, older than the change | A control reset 20 cycles after the status packet's interval clear stops the recording walk after lane 5. Lanes 0 to 5 report the new interval and lanes 6 to 15 the interval before, which was already sent, while the memory counts are the new interval's. A reset in the first 10 cycles repeats the old interval for every lane. The register walk of db760e3 behaved the same. | Keep `clear_pending`, `recording` and the walk out of the log's reset, as the held counts already are, or flag the lane field of a status packet whose walk a reset cut. | A scratch testbench of the error log, not committed. Open. |

## Cases worked without a fault

**Lanes.** A lane's symbol ends come at least four lane clocks apart. A comma
adopted in state t sets the slot to bit 4 or 5, so the next end is at t + 4,
and the steady spacing is five. A window waits at most three clocks for its
turn, and the turn is read in the same clock as a fresh strobe writes its
register, so four ready lanes never overwrite one another. Taking the window
in clock c for lane turn(c), the frame, check and verdict stages fall on
c + 3, c + 4 and c + 5 with `frame_lane`, `select_lane` and `verdict_lane`
all naming turn(c), and the place, field, count and disparity rings all
return the lane's context after four clocks. The frame stage lands 4 to 7
clocks after the window, as stated. After an adopt in state t, the symbols
still in flight ended in the last 6 + w clocks (w the wait, at most 3), which
holds at most two ends at the steady spacing of five, so `SETTLE_ALIGN`
covers them. For a recentre in state r with the next comma adopted by r + 14,
the arrivals from r + 1 to r + 13 take the four masks of `SETTLE_RECENTRE` and
the adopt masks the next two, for both w = 0 and w = 3. Only three adopts four
clocks apart while hunting could leave a third misaligned symbol unmasked,
which ends a check and delays the lock, not a fault. A lane's CRC count steps
at most once per four lane clocks, so its Gray copy changes one bit at a
time.

**Array.** All 65,536 operand pairs with both parts from -8 to 7 give the
expected Re and Im through the packed product, with the 8-bit H - L lying
within -120 and 120 (-98 and 97 for clamped samples). Counting the registers
of row 0, the last spectrum's slot 4 is written at the end of cycle RISE + 10
after the row input and read at RISE + 12, slot 5 is written at RISE + 11 and
read at RISE + 15, and rows 1 and 2 write a cycle earlier. The write bank
turns in cycle 3, before the first write of the last spectrum in cycle 7.

**Error log.** A lane read in cycle t is written at t + 4 and read again at
t + 16. In 16 control cycles (48 lane clocks) a CRC count moves at most 12, the
number field (number plus reject) at most 60 and the relock count at most 48,
all below 256. The held word reaches `lane_word` in the fourth cycle of a
status position, which is the cycle its byte is taken. The recording walk ends
at most 37 cycles after the clear, against more than 400 cycles before the
lane field. A recording write in cycle t cancels sweep reads from t - 3 to t,
and one read at t - 4 is repaired at t - 1, before the newer count. A walk
lane number upset backwards makes a second visit whose write supersedes the
first, so no event is counted twice.

**Corner turn.** `blk_high_next` is stale for one cycle after a block change.
A wrap from low bits 15 leaves them at 0, where no header can borrow, a wrap
below 15 keeps the high bits, a load happens only in acquisition states where
`accepting` is low and the look waits eight cycles, and the step to zero
leaves the low bits at 0. The lane flags are rewritten every block, so an
upset spoils the flags of one block. The write groups' new slot bounds
(`start_open`, `start_step`, `release_all`, `release_open`, `release_step`)
give the same writable slots as the old `started_below` and `released_below`
in every case of `accepting`, `wrap`, `vidx` and `sub`. A load or a scan now
skips a non-voter in its first cycle, where the count is zero and no look can
fall, and the test for a free start gives what `acq_next.best_count` gave.

**SRAM controller.** The compare is in phase 1, `compare_match` and the fixed
decision in phase 2 and the decision in phase 4, and `op_old` turns at the end
of phase 5, so a retry reissues the compared operation. A completion forced
into one copy of `u_fixed` in phase 3 is outvoted, with every SRAM word equal
to the twin's (`sram_upset_fixed`). Forced into all three copies it changes
888 words, so that test is seen to fail.

**Dump sequencer.** A dump sent twice reads out in 56.2 ms. The dump after it
lasts at least 48 short integrations of 1.3107 ms, 62.9 ms, and the readout
starts about one short integration after the dump ends, which leaves 5.4 ms.
A dump sent once (28.1 ms) followed by M = 24 (31.5 ms) leaves 2.1 ms. The
14-bit length holds 2 M + 64 = 15,322.

**Resets.** With its port fixed, `framer_link_reset` passes. The readout
crossings are held while the link or the SRAM domain is in reset, and during a
control reset the framer still reads the held lane counts, which have no
reset.

## Runs

| Run | Commit | Result |
|---|---|---|
| `make unit` | 532eb42 | 44 of 45 pass, `framer_link_reset` does not build |
| `sram_upset_fixed` | 532eb42 | pass, 0 words differ |
| `sram_upset_match` | 532eb42 | fail, 2 words differ |
| `sram_upset_place` | 532eb42 | fail, 1,088 words differ, counts equal |
| `sram_upset_word` | 532eb42 | fail, 1,088 words differ, counts equal |
| `sram_upset_ended` | 532eb42 | fail, the dump lands in the twin only |
| `make unit` with the five `sram_upset` tests | bd102be | 45 pass, 3 known failures, `framer_link_reset` does not build (before `sram_upset_ended` was added) |
| `sram_upset_fixed`, all three copies forced | 532eb42 | fail, 888 words differ |
| `framer_link_reset` with its ports fixed | 532eb42 | pass, 196 packets |

The twin testbench sends one dump of two short integrations per channel, with
channel 10's first cut after 200 products, slowly enough that neither drain
FIFO fills. A first version that let the FIFOs fill gave the twins different
words at the handshake, so its differences were the testbench's and are not
used here.

## Not reviewed

We did not recheck the timing and area figures, the physical claim that rows
1 and 2 lie 12 tile rows from the corner turn, the shadow CRC count look-ahead
of `u_fixed`, the lane store, the sequencer's division after a start, the
model's changes, or what the framer does after R-2. No top-level scenario was
run, and the lane scenarios have still not run on the final lane RTL.
