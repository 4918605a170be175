# Repairs of faults found at the top level, and their acceptance tests

Fourteen faults were found by driving `xcorr_top` from its ports against the
requirements and the documents: lost frames and dumps (a frame decided in the
first cycle of its block, a core reset during a readout, a link reset between
the two controllers' landings, a dump ended by a reacquisition, an SRAM reset
after a boundary), and timing, count and pin faults (lane enables acting on
frames as they arrive, no scrub of the buffers while `RUN` is clear, the
timebase snapshot after resets, SRAM pins changing off the SRAM clock, pin
registers outside the I/O cells, no K28.5 between packets, two relocks after
one outage, a restore that could end at the first control clock, and a
dump-record upset counted every cycle). Each was repaired at its cause, and
each has a test written from the documents that failed on 644cfc8, the RTL
before the repairs, and is run on the repaired RTL of 9d27bea.

## Tests before and after

| Fault | Test | 644cfc8 | 9d27bea |
|---|---|---|---|
| 1, frame decided in the first cycle of its block | `top_window_late` | 400 of 544 sums differ in all 64 channel packets, frames counted as number rejects | pass, every packet (41.7 ms simulated in 79 min) |
| 2, core reset during a readout | `readout_core_reset` | `status[2]` falls 200 us after the reset, no packet whole | pass |
| 3, link reset between the two landings | `framer_landing_split` (unit) | the split dump never sent, 8 failures over 6 orders | pass, 1,170 packets |
| 4, dump ended by a reacquisition | `timebase_reacquire_dump` | no packet by 8.5 ms | pass, 65 packets with flags 0x05 (31.4 ms in 37 min) |
| 5, SRAM reset after a boundary | `sram_landing_reset_pause`, `_cut` (unit) | dump 0 never lands | pass |
| 6, `LANE_ENABLE` acting on arriving frames | `top_enable_blocks` | 65 of 65 packets differ | pass, 65 of 65 |
| 7, no scrub of the buffers with `RUN` clear | `sram_landing_scrub` (unit) | only the shadow read | pass, both buffers and the shadow within 1.80 ms |
| 8, snapshot registers after resets | `top_repair_timebase_control`, `_core` | the block's own number after a control reset, zeros after a core reset | pass |
| 9, SRAM pins off the SRAM clock | `top_repair_sram_pins` | pins change 2.5 ns after and 0.83 ns before the clock edge, writes take the undriven bus | pass |
| 10, pin registers outside the I/O cells | `make sram-pads` | 128 of 130 pad paths outside the budget | pass, 130 of 130, capture 0.78 to 1.23 ns |
| 11, no K28.5 between packets | `framer_packet_idle` (unit), `top_dump_idle` | 258 of 259 and 64 of 65 gaps without K28.5 | pass |
| 12, two relocks after one outage | `lane_outage_relock` (unit) | lanes 7, 9 and 10 lose a frame and count two relocks | pass |
| 13, restore ending at the first control clock | `restore_start_random` (unit) | four of eight register files take the defaults | pass |
| 14, dump-record upset counted every cycle | `top_record_upset` | 120 corrected words | fails, 3 against the test's 2 |

`top_enable_blocks` first wrote its enables from block 3806, which the model
test of the scenario files refuses for a start block eight later. Its writes
were moved to blocks 3810 and 3828 and both runs made again: 65 of 65 packets
differ on 644cfc8 (41 min) and none on 9d27bea (44 min).

Wall times are from a machine running three place-and-route runs and up to
eleven simulations side by side.

## Smoke and reset scenarios on the repaired RTL

The smoke test and the reset scenarios ran again on 9d27bea's RTL with the new SRAM pin
monitors, snapshot checks and reads, the reset scenarios each 97.23 ms simulated in
110 to 113 minutes.

| Test | Packets | Result |
|---|---|---|
| `top_reset_control` | 195 of 195 compared, 0 differ | pass |
| `top_reset_sram` | 144 of 195 received and compared, the cut dump's rest as the model allows | pass |
| `top_reset_link` | 143 of 195 received and compared, the cut dump's rest as the model allows | pass |
| `top_reset_core` | 195 of 195 compared, 0 differ (128.69 ms in 156 min) | pass |
| `top_smoke` | 260 of 260 compared, 0 differ (125.33 ms in 142 min) | pass |

## What was not run

`top_record_upset` still fails. The repair counts a record word in error once
for each packet whose read takes it, and the framer's copy of the set being
read out is not rewritten until the readout ends, so an upset during the
readout counts again at each later packet that reads its word. The run counted
3 for its two upsets; which packets took the word was not traced. The test
allows one count for each upset. Which of the two the specification's "a word once per use"
means is not settled, and the test stays in as a listed miss.

The sums of `timebase_reacquire_dump` are not checked, because the model does
not cover a reacquisition, and `readout_core_reset` compares only the first
three packets with the model. The rules of the three SRAM reset cases that the
repair does not close (README, known issue 23) have no test.

## Repairs finished on b464348

A second round mended what the first left open: SRAM resets that still lost
the ended dump or let the next dump in its buffer land early, the dump record
counted at every packet that used a word in error, and the single registers
of DR-59 that abandon a dump. The tests were written from the documents apart
from the repairs, and each failed before its repair. The unit tests run in
CI; the plans run in the fault harness under `make top-repair`.

| Repair | Test | Before | After |
|---|---|---|---|
| An opening header ends the channel's previous dump when the reset took the end out of the FIFO (d9638e2, 68bc3d9) | `sram_reset_landing_lost_header`, `_orphan_lost` | c6be764: dump 0 never landed, dump 2 landed at its 31st channel | pass |
| An interrupted landing copy starts again with zero counts (d9638e2) | `sram_reset_landing_copy` | c6be764: as above | pass |
| A later header takes back an old ended mark; dump 0's first header after another dump's counts as a start (b984f7c, 63354d6) | `sram_reset_landing_lost_opening`, `_short_zero` | 52740d4: landed at the 31st and the 16th end | pass |
| The set of the dump record being read is rewritten from the sequencer's copy in the framer's quiet parts (7e73f0e) | `framer_record_upset_use` | c6be764: 10 corrected events for one upset, 5 a pass | pass, one event |
| | `top_record_upset` | 9d27bea: 3 corrected words against 2 | pass on be5c2c1, no corrected word, since both upsets were rewritten before use |
| | `framer_record_upset` | c6be764: 10 events | fails, no event: the word is rewritten before its first use (listed, known issue 20) |
| Stale flag held in both byte paths (c89f333) | `fault_stale_upset` | c6be764: dump abandoned, 2 of 65 packets | masked on be5c2c1 and b464348, 65 of 65 |
| SRAM abort through a voted synchronizer per framer copy (7e73f0e) | `fault_abort_meta`, `fault_abort_sync` | c6be764: 7 and 32 of 65 packets | masked on b464348, 65 of 65; `fault_abort_meta` masked on be5c2c1 too |
| A sum answered stale is asked for again (f81604a to e56ac76) | `fault_stale_sram` | be5c2c1: 2 of 65 packets | masked on b464348, 65 of 65 |

The SRAM and framer acceptance runs of the first round that are still
`make top-repair`'s were run on be5c2c1, which has the record and stale-flag
repairs of the framer and the first SRAM landing repair: `top_repair_sram_pins`,
`top_repair_timebase_control`, `top_repair_timebase_core`, `top_dump_idle`,
`top_enable_blocks`, `top_record_upset` and `readout_core_reset` pass. The run
was stopped by mistake before `top_window_late`, `timebase_reacquire_dump` and
`fault_abort_sync` ended, and the first two were run again on b464348:
`timebase_reacquire_dump` passes (31.44 ms simulated in 36 minutes), and
`top_window_late` passes with every packet (41.70 ms simulated in 88
minutes).

The four plans and the protected campaign ran side by side on b464348 in the
fault harness at 2.3 ms a minute. `top_smoke` ran on a386bfb, which has every
repair of this round but the retry of a stale sum: it passes, 260 of 260
packets compared and none differs (125.33 ms simulated in 152 minutes).

f0b454c rewrites four statements of the SRAM controller in forms Icarus
elaborates, after the CI run of c20c05f failed `make fourstate` on them. The
logic is b464348's; lint, the SRAM landing tests and the four-state run with
its plant pass on it, and the runs above were not repeated.

## Core reset in a short dump 0

A core reset in the last block of a dump 0 four blocks long, with the lanes
renumbered so that the next dump 0 is four blocks long too, let each SRAM
controller report buffer 0 landed before channels 15, 31, 47 and 63 had ended
it. The controller took a start only at the first header of dump 0 after a
header of another dump. A core reset in dump 0, or after its boundary before
the first short integration of dump 1 drains, leaves only dump-0 headers
before the new epoch, so the start was not seen. The ended marks of the
abandoned dump 0 stayed counted, and the `old_marks` of the configuration's
start kept the new headers from taking them back.

Only a core reset or configuration opens a dump 0, so the controller now takes
the start from the core reset. Each copy synchronizes its core reset into
`start_due` (`u_start`, reset only by that chain), and the first header taken
after it starts buffer 0's count afresh. The flag outlives an SRAM reset, and
`zero_last` is gone from the state and the kept register (569ec64).

| Test | 01d89c2 | 569ec64 |
|---|---|---|
| `sram_reset_landing_core_zero` (unit) | `FAIL at 1442.320 us: dump 0 landed by its 31st channel`, the landing at 953.3 us, the 15th end | pass |
| `sram_reset_landing_core_zero_sram` (unit) | `FAIL at 1446.220 us: dump 0 landed by its 31st channel` | pass |
| `sram_reset_landing_core_zero_late` (unit) | `FAIL at 1495.390 us: dump 0 landed by its 31st channel` | fails the same, listed (known issue 23) |
| `core_reset_short_zero` (top level, not in this tree) | SRAM 0 landed at 4763.9 us before channel 15 ended | pass, 65 of 65 packets, 33.01 ms in 41.9 min |

The top-level run used the acceptance scenario and testbench checks that are
being written apart from this repair, copied into a scratch tree and not
committed here. Its landing check gave:

    landing check: sram0 buffer 0 landed at 4860.828 us, 2.767 us after channel 47 ended it
    landing check: sram1 buffer 0 landed at 4877.872 us, 2.767 us after channel 63 ended it

`sram_reset_landing_short_zero` now drives the core reset that precedes every
new dump 0; without it the test fails on 569ec64, as it should. On 569ec64
`make unit` passes 86 tests and fails only its eight listed misses, `make lint`
is clean, `make fourstate` passes, and `make sram-equiv` against 01d89c2
passes its three seeds, which have no core reset. `make check-tmr` passes with
251 triplicated registers in 753 copies. `top-first-top_smoke` passes, its two
packets equal to the model's (7.10 ms in 9.0 min), and `top_reset_core` passes
with 195 of 195 packets compared and none differing, start blocks 3815 and
4646 (128.69 ms simulated in 168.0 min).

| `make fit` | b464348 | 569ec64 |
|---|---|---|
| TRELLIS_COMB | 76,601 | 76,562 |
| TRELLIS_FF | 59,827 | 59,815 |

The earlier figures are the README's for b464348, whose logic 01d89c2 keeps
in other forms; 01d89c2 itself was not synthesized for this comparison.

An SRAM reset after the new dump 0's first header still lets a short dump 0
land early, because the walk counts the old marks again
(`sram_reset_landing_core_zero_late`). The fault plans were not drawn again,
so their bits in the controller's `u_state` and `u_kept` above the removed
field land one field off, and `u_start` and its chains are in no plan. No
placement or routing was run, and neither were `make top-repair`, the other
top-level scenarios nor the full `top_smoke`.
