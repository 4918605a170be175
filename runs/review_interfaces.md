# Review of the lane hand-over and the framer's record read

Two interface changes reached main without a design review: the lane stores
hand their words to the corner turn in the corner turn's own turn, as
corrected codewords, and the framer reads the dump record from the
sequencer's record store at each header instead of holding it in its
triplicated state. We worked concrete cases through the documents and then
the RTL of c15eda9 (`lane_store`, `lane_group`, `corner_write`,
`corner_turn`, `dump_sequencer`, `framer`). Two faults were found, both in
the record read, and each has a failing unit test (DR-76, DR-77).

## Lane words in the corner turn's turn

We found no fault. The cases worked through, from the unit documents and the
RTL:

* The turn lock after a core reset, with the three reset copies released on
  the same edge and with one copy a cycle early or late. Each copy of the
  corner turn's phase and of the store's read turn computes from its own
  vote, so both follow the majority's release, and the store's chains add
  exactly two cycles to each copy. The read turn stays the corner turn's
  less two in every order.
* A reset of one copy only (an upset in one chain of the core or lane reset,
  in `reset_sync_tmr` or in the store's own chains). The copy is reset or
  held and repaired from the other two, and the read count's copy that
  rewinds on its own `sync_side_n` is repaired once that releases.
* A lane reset in mid-traffic, including its first cycle: a begun frame is
  read to its end, new frames wait on `sync_run` in the issue and on
  `rewinding` in `prepared`, and the read count returns to 0 once idle. The
  lane cannot write the slot being read again before the read ends, since
  it must relock first.
* A core reset in mid-traffic and its first cycle: the store's valid
  pipeline and the write groups' valid stages reset together, and the lane
  side's puts wait for the next payload word 1.
* Single upsets of the store's datapath: `issued`, `stored_valid`,
  `fetched_valid`, `word_valid`, `prepared`, `place`, `word_first`, the
  data, check bits and syndrome. A spurious or lost valid bit hands a word
  of the same lane (its next word, or the header of the slot being written,
  which the window refuses) or drops one, and spoils at most one frame,
  flagged or not. None holds a lane number, so none can shift lanes against
  turns, and the next header restarts the frame. A syndrome or check bit
  upset leaves one wrong bit in the bank word.
* The check-bit correction against the (72,64) code: a weight-one syndrome
  is always a check bit, and a double error is stored as zeros.

Skew at the window's edges and lane loss and relock were not worked by hand.
`make corner-equiv` shows the corner turn's outputs equal to cb598d5's in
every cycle of `top_lane_lost` and `top_skew_900` (area record, "Lane words
in the corner turn's turn"), and we rely on that.

## Framer record read from the sequencer's record store

The cases worked through: the timing of the clear walk's record words after
an opening, the set written at each kind of opening (boundary, restart,
restart after a hold, start after a reset), a core reset during a readout
and the new dump 0's writes into the set being read, a link reset during a
readout, the readout level and set crossing on separate synchronizers, the
quiet parts and the scrubs into the framer's copy, the count stage's cycle
by cycle address and register timing for every header byte, the partial and
lost flags, the record that is not valid (DR-75), back-to-back dumps with
the length floor after a dump sent twice, and single upsets of the record's
path.

Every header byte carrying the dump number, spectra, length and flags now
comes from `record_word`, one register of the count stage that both byte
paths share. One upset there sends a wrong byte in both paths, so the CRC
checks (DR-76). The record's words also reach the store through the engine's
single registers, `modified` in the clear walk and `fetched`, `decoded_q` and
`modified` in every scrub, and are encoded after them (`modified` in the clear walk and `decoded_q` in a scrub simulated, the others worked by hand). One upset there stores
a wrong record with good check bits, and every header of that dump carries
it (DR-77). Both cases were masked while the record sat in the framer's
triplicated state. The same engine registers carry the flagged and lost
counts, and that exposure predates the change. It was not judged here.

| Test (`tb_framer_record`) | Upset | Result on c15eda9 |
|---|---|---|
| `framer_record_stage_upset` | `record_word` bit 0, byte 5 of channel 3's header | fails, channel 3's packet carries dump 1 and its CRC checks, 129 packets exact |
| `framer_record_path_upset` | the same bit in byte path 0's `shared_held` | passes, the hit packet's CRC fails |
| `framer_record_clear_upset` | `modified` bit 0 as the clear walk writes word 24 of set 0 | fails, 130 of 130 headers carry dump 1, no memory 2 event |
| `framer_record_scrub_upset` | `decoded_q` bit 0 in the first scrub of that word after dump 0 ends | fails, 130 of 130 headers carry dump 1, no memory 2 event |

The CRC check in the testbench is the receiver's: the new tests find the
129 unhit packets' CRCs good, and `framer_record_path_upset` shows it
failing on the one packet whose paths differed. `framer_record_upset_use`,
`framer_record_core_reset` and `framer_record_invalid` still pass with the
testbench's changes, and `framer_record_upset` still fails as listed.

## The fixes, tried in copies

Neither fix is in the RTL. Each was tried in a copy built in place of its
file (`UNIT_PLANT_FROM`, `UNIT_PLANT_TO`), to show that the proposal closes
its case.

* DR-76: the framer's copy encodes the port's word again, registers the
  72-bit codeword as `record_word` and decodes it behind the register. The
  real fix would take the stored codeword from the port and move the
  sequencer's decoder here instead, 8 flip-flops more. With the copy,
  `framer_record_stage_upset` passes (no packet with a wrong header) and
  `framer_record_invalid` still passes.
* DR-77, two copies of the sequencer. The first feeds the encoder from the
  voted record word in the write cycle for every clear and for the scrubs
  of words 24 to 26 of the record's own set while `record_valid` is set.
  The second encodes the voted record word in stage 5 into a 72-bit
  codeword register and writes that in stage 6 for the same operations, so
  that an upset of the register leaves one wrong bit. With either,
  `framer_record_clear_upset` and `framer_record_scrub_upset` pass, and
  `framer_record_core_reset`, `_invalid` and `_upset_use` still pass.

Neither copy meets the out-of-context target (`make ooc
UNIT=dump_sequencer`, seed 1). Both worst paths start at the state's vote
and run through the carry chain of `record_dump` (the number less one or
two) and the record word's select into the encoder:

| `dump_sequencer` | LUT4 | CCU2C | TRELLIS_FF | `clk` (target 120) | Worst path |
|---|---|---|---|---|---|
| c15eda9 | 4,305 | 348 | 1,304 | 123.75 MHz | `u_state` copy to copy, 10 levels, 8.08 ns |
| select in the write cycle | 4,355 | 346 | 1,304 | 85.25 MHz | to `counts_engine`, 13 levels, 11.73 ns |
| codeword register in stage 5 | 4,460 | 346 | 1,365 | 101.04 MHz | to `record_code_q`, 29 levels, 9.90 ns |

The DR-77 fix therefore stays open. It needs the number, and likely the
boundary spectrum, kept ready in the state or formed by the framer, so that
no subtraction lies in front of the encoder.

## Not looked at

We did not run `make unit` as a whole, the top-level scenarios, the fault
campaigns or a synthesis of the image, and the fixes were measured only as
above. The hold and landing cases after a reacquisition (DR-64 to DR-73)
were left to those rows. The README still said under known issue 23 that the
framer's held record is triplicated, and now says where the record is read.
