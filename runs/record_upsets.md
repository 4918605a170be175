# Upsets of the framer's record read (DR-76, DR-77)

Since the framer reads the dump record from the sequencer's record store, two
single registers could send a wrong record under a good CRC. In the framer,
every header byte of the record passed `record_word`, one register of the
count stage, which both byte paths take in the same cycle, so an upset there
made the paths agree on a wrong byte (DR-76). In the sequencer, the record's
words reached the store through the count engine's `modified` in the clear
walk and through `fetched`, `decoded_q` and `modified` in every scrub, and
were encoded after them, so an upset there stored a wrong record with good
check bits (DR-77).

## Fix

For DR-76 byte path B now keeps the header byte it registered in the third
cycle of the position, while path A takes the byte in the fourth. The count
stage is reloaded in every cycle, so one upset reaches one path only and the
compare complements the packet's CRC. The status packet's flagged and summed
bytes are taken the same way. Its lost and lane fields are ready only in the
fourth cycle and the memory field may count in between, so both paths still
take those bytes there. No flip-flop is added.

For DR-77 every clear, and every scrub of words 24 to 26 of the record's own
set while the record is valid and no clear walk is pending, writes the word
from the voted record. The data goes into `modified` and the check bits of
each 32-bit half into `check_low` and `check_high` in stage 5, and stage 6
writes the data with the sum of the halves, so an upset of any of them is
one bit of the codeword. Two earlier forms had failed the sequencer's
out-of-context target because a 40-bit subtraction, the record's boundary,
lay between the vote and the encoder. Word 25 now holds the start block and
the offset in blocks instead, and the framer subtracts them. The boundary
lies on the grid of 256 spectra, so the framer's 48-bit add of the channel's
part became a concatenation.

## Runs

`make ooc UNIT=dump_sequencer` on seeds 1 to 3 and `make ooc UNIT=framer` on
seed 1, on dba6e86 (before) and on c3dbf7c (after):

| Unit | Seed | Fmax before | after | Target |
|---|---|---|---|---|
| `dump_sequencer` | 1 | 120.57 MHz | 130.99 MHz | 120 |
| `dump_sequencer` | 2 | 124.67 MHz | 126.77 MHz | 120 |
| `dump_sequencer` | 3 | 116.85 MHz | 128.27 MHz | 120 |
| `framer` | 1 | 88.12 MHz | 95.06 MHz | 66.67 |

| Unit | LUT4 before | after | CCU2C before | after | TRELLIS_COMB before | after | TRELLIS_FF before | after |
|---|---|---|---|---|---|---|---|---|
| `dump_sequencer` | 4,620 | 4,699 | 378 | 378 | 5,946 | 6,025 | 1,421 | 1,436 |
| `framer` | 2,001 | 2,023 | 92 | 90 | 2,247 | 2,265 | 699 | 699 |

```
before, seed 1  8.29 ns,  6 logic levels: u_reading_set.u_sync.g_copy[0].u_cell.q -> counts_record.0.59$DPRAM_COMB3
before, seed 3  8.56 ns,  7 logic levels: u_state.g_copy[1].u_cell.q_TRELLIS_FF_Q_132 -> counts_record.0.20$DPRAM_COMB3
after, seed 1   7.63 ns, 11 logic levels: u_state.g_copy[1].u_cell.q_TRELLIS_FF_Q_107 -> u_state.g_copy[2].u_cell.q_TRELLIS_FF_Q_71
after, seed 3   7.80 ns, 13 logic levels: u_state.g_copy[0].u_cell.q_TRELLIS_FF_Q_105 -> u_state.g_copy[2].u_cell.q_TRELLIS_FF_Q_71
```

The sequencer's worst path after the mend is the state's own next-state path
on every seed, and no path of the record words is among them.

`make fit` of the whole image, and `make check-tmr` on c3dbf7c's synthesis:

| Image | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|
| dba6e86 | 73,051 | 58,244 |
| 6feccc4 (second form below) | 72,967 | 58,259 |
| c3dbf7c | 73,065 | 58,259 |

```
fit: TRELLIS_COMB 73065/83640 (87%)
fit: TRELLIS_FF 58259/83640 (69%)
check_tmr: 240 triplicated registers, 720 copies, 7980 flip-flops, all present
check_tmr: 81 blocks walked in 10 s, 0 share state between copies, modules: none
```

The two check registers hold 16 bits, and the image gains 15 flip-flops. Out
of context the two units gain 97 logic cells, and the image 14, so much of
the difference is the synthesis's variation, as the second form's 84 fewer
cells show.

Three forms came before the one kept. The first registered the whole
codeword in stage 5 from the engine's one encoder, behind the choice between
the record word and the add. It reached 100.62 MHz on seed 1, the worst path
running from the state's vote through the choice, the adder's carry and five
levels of the encoder into the check register (12 levels, 9.94 ns). The
second encoded the record word alone in two halves registered apart
(6feccc4). It met seed 1 at 124.64 MHz but missed seeds 2 and 3 at 119.33
and 106.64 MHz, the worst path running from the state's vote through the
decode of the word address and the word's choice into `check_low` (9 levels,
9.38 ns on seed 3). A third chose a second copy of the record word by address
bits 2:1 for the encoder alone and reached 126.89 MHz on seed 1, but took 74
LUT4 more. The form kept chooses the one record word by address bits 2:1 for
both the data and the encoder, and a clear of a count word writes zeros in
the add's place, for 15 LUT4 more than the second form.

The unit tests of the framer and the sequencer (`tb_framer*`,
`tb_sequencer*`), before and after:

| Test | dba6e86 | c3dbf7c |
|---|---|---|
| `framer_record_stage_upset` | fails, channel 3's packet carries dump 1 and its CRC checks | passes, that packet's CRC fails, 129 packets exact |
| `framer_record_clear_upset` | fails, 130 of 130 headers carry dump 1 | passes |
| `framer_record_scrub_upset` | fails, 130 of 130 headers carry dump 1 | passes |
| `framer_record_check_upset` (new) | | passes |
| `framer_record_boundary` (new) | | passes |
| `framer_record_flagged_upset` (new) | | passes |
| 22 other `framer_*` and `sequencer_*` tests | not run here | pass |
| `framer_record_upset` (listed, known issue 20) | fails, no corrected word counted | fails the same way |

With path B's early byte taken out of a copy of the framer,
`framer_record_flagged_upset` and `framer_record_stage_upset` fail with every
CRC good. The first run of the changed framer failed `framer_packets`,
`_count_flips`, `framer_summed_upset`, `_summed_header` and
`framer_valid_upset` with 131 of 195 packets' start spectra wrong, because
their vectors put the boundary at any multiple of 16 spectra, which the
sequencer never gives. The vectors now put it on the grid of 256.

`make lint`, `make fourstate` and `make top-ci` pass on c3dbf7c, the last with
the first 2 packets of `top_smoke` equal to the model's. On 6feccc4's RTL,
whose framer and record words are the same, the first 66 packets of
`top_smoke` were compared (`make top-first-top_smoke TOP_CI_PACKETS=66`),
which takes in dump 0's status packet, the one packet of that dump whose
header takes the boundary from word 25:

```
top_smoke: 34.76 ms simulated in 44.4 min, 0.78 ms a minute
  check: 66 packets compared of 66 expected and 66 received, 0 differ
```

## Not checked

The mend leaves an upset of the count stage able to change a packet under a
good CRC through the status packet's memory, lost and lane fields, the empty
and lost flags taken once in the start symbol, and the status packet's
partial flag. The flagged and lost counts still pass the engine's single
registers, and so does a scrub of a record word in flight when the record
moves, at most one a move. The framer was run out of context on seed 1 only.
The full unit list, the top-level scenarios beyond the packets named above,
the fault campaigns, whose plans name neither the engine's single registers
nor the new check registers, and the place and route of the image were not run.
