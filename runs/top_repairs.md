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

## Acceptance tests for a readout lost to a reacquisition and an early dump 0

Two more faults were found at the top level. When the running timebase
reacquires, the dump opened at the restart writes the buffer of the dump
before the one it ends at once, while that dump may still be read out. The
readout deadline of the specification and its rule for the dump after a
reacquisition rule that out. After a core reset in dump 0, a new dump 0
shorter than one short integration is reported landed before its last
channels have ended it. The tests below were written from the specification
and the interface document and run on the RTL of 01d89c2, which has both
faults. The mends are made apart from them.

`reacquire_readout` runs the default `CONTROL` with M = 77, lanes 0, 4 and 8
enabled and voting, and the start block 3692 four blocks before the boundary
at block 3696. The three lanes renumber by 3,015,776 spectra in the middle of
block 3700, so the timebase reacquires about 16 blocks later while dump 0 is
read out. Both passes of dump 0 must arrive whole and match the model,
`DUMP_NUMBER` must read 2 and `LANE_FLAGGED` 0 at 5.5 ms, and no controller
may report a dump landed before all its channels have ended it.
`reacquire_readout_late` renumbers in block 3701. The model does not follow
a reacquisition, but dump 0 ends before the renumbering and its number
rejects saturate at 255 either way, so its 130 packets are exact.

`core_reset_short_zero` runs M = 24 with one pass, lanes 0, 7 and 11
enabled, lane 7 33 us late and outside the group, and the start block 3836
four blocks before block 3840. A core reset comes in block 3839. Every lane
then renumbers by 5,792 spectra, so the new start block 4220 is four blocks
before block 4224, and `LANE_ENABLE` is written 0xFFFF in block 4222. The
model refuses an epoch that sends no dump, so the 65 packets of the new dump 0
are compared with `core_reset_short_zero_model`, the new epoch alone as a
start from configuration. The new landing check of the testbench
(`+check_landing`) follows the headers and sums entering each controller's
drain FIFO and fails a landing toggle that finds no buffer whose 32 channels
have all ended their dump.

The start spectra and the renumbering were set from short runs of 3.5 to
6.5 ms, since the design's start block lies 16 blocks after the first frame
here and 19 blocks after the block of a core reset. `run_top.py` fails a run
whose start block differs from the one its scenario is written for.

## Results on 01d89c2

| Test | Result | Simulated, wall |
|---|---|---|
| `reacquire_readout` | fails: dump 0's second packet has zeros for products 400 to 403 (antenna 8 with itself) and a complemented CRC, and the rest of dump 0 is lost | 60.18 ms in 75.1 min |
| `reacquire_readout_late` | fails the same way, at the same packet | 60.18 ms in 75.5 min |
| `core_reset_short_zero` | fails: both controllers land dump 0 early, and 4 of 65 packets differ | 32.98 ms in 46.2 min |

```
reacquire_readout:
  dump link at 3952.325 us: packet 2 fails its CRC
  LANE_FLAGGED 0000 TIMEBASE_LO 3075616 DUMP_NUMBER 2 at 5.526 ms
  testbench at 60179.325 us: errors on the dump link
  check: line 2: dump 0 pass 0 channel 1 of epoch 0 differs
  check:   4 of 544 sums differ
  check:   CRC complemented: received 0xb9e7b532, bytes give 0x46184acd
  check: line 3: dump 0 pass 0 channel 2 of epoch 0 differs
  check:   dump: expected 0, received 1
  check: 130 packets compared of 130 expected and 132 received, 129 differ
reacquire_readout: FAIL, testbench exit code 1; check.py exit code 1

core_reset_short_zero:
  testbench at 4777.828 us: sram0 reports a dump landed, but channels 15, 47 have not ended the dump in buffer 0 and buffer 1 holds no dump
  testbench at 4843.772 us: sram1 reports a dump landed, but channels 63 have not ended the dump in buffer 0 and buffer 1 holds no dump
  check: line 16: dump 0 pass 0 channel 15 of epoch 0 differs
  check:   summed: expected 2, received 1
  check: line 65: dump 0 pass 0 status of epoch 0 differs
  check:   summed channel 15: expected 2, received 1
  check: 65 packets compared of 65 expected and 65 received, 4 differ
core_reset_short_zero: FAIL, testbench exit code 1; check.py exit code 1
```

In both reacquisition runs dump 0 landed 2.8 us after its last channel
ended it, and the dump ended by the reacquisition (buffer 1) 3.7 to 3.8 us
after. The packets alone catch the early landing only through the held
counts: channels 15, 47 and 63 are copied with one short integration summed,
while their sums are read from the SRAM a few packets later, after the
second has landed, and match the model. Channel 31 had ended before SRAM 1
landed, so its packet matches. The landing check fails on the cause itself.

The new checks were each seen to fail once: `DUMP_NUMBER` expected as 1 gives
"DUMP_NUMBER reads 2, expected 1 after the reacquisition" at 5525.5 us, the
end value of `LANE_FLAGGED` changed to 0111 fails the run, a start block of
4221 asked of `core_reset_short_zero` fails it, and the landing check fails
on the fault above. `make top-self-pkg` passes with the three new scenario
files and the model file (43 scenarios), `make fault-build` builds the
harness with the new testbench, and `make model-test` passes its 185 tests
on the unchanged model.

The netlist testbench leaves the landing check out. Wall times are from a
machine shared with other simulations, at a load of about 15 on 15 cores.

## Results on the mended RTL

`make top-run-<test>` on the merged RTL, each test with the testbench and
model of the branch above:

| Test | RTL | Result | Simulated, wall |
|---|---|---|---|
| `reacquire_readout` | 87231a1 | passes, 130 of 130 packets equal, `DUMP_NUMBER` 2 and `LANE_FLAGGED` 0 at 5.526 ms | 59.30 ms in 81.3 min |
| `reacquire_readout_late` | 87231a1 | passes, 130 of 130 packets equal | 59.30 ms in 83.5 min |
| `core_reset_short_zero` | f36d6fa | passes, 65 of 65 packets equal | 33.01 ms in 46.4 min |
| `core_reset_short_zero` | 87231a1 | passes, 65 of 65 packets equal | 33.01 ms in 46.9 min |
| `top_smoke` | 87231a1 | passes, 260 of 260 packets equal | 125.33 ms in 172.0 min |

```
reacquire_readout:
  landing check: sram0 buffer 0 landed at 3058.572 us, 2.767 us after channel 47 ended it
  landing check: sram1 buffer 0 landed at 3075.628 us, 2.767 us after channel 63 ended it
  LANE_FLAGGED 0000 TIMEBASE_LO 3075616 DUMP_NUMBER 2 at 5.526 ms
  check: 130 packets compared of 130 expected and 130 received, 0 differ
core_reset_short_zero:
  landing check: sram0 buffer 0 landed at 4860.828 us, 2.767 us after channel 47 ended it
  landing check: sram1 buffer 0 landed at 4877.872 us, 2.767 us after channel 63 ended it
  check: 65 packets compared of 65 expected and 65 received, 0 differ
```

f36d6fa has the SRAM controller's start flag and the first form of the
reacquisition hold. 87231a1 adds the closing of the ended dump at the held
dump's opening, and `core_reset_short_zero` passes on both. The model does not
follow a reacquisition, so the dumps after one were not compared.

## Reacquisition during the readout of the dump before

A timebase reacquisition with a dump open ended dump d + 1 and opened dump
d + 2 at once. Dump d + 2 takes the buffer of dump d, and its first short
integrations drained one to two blocks later, so the SRAM controllers took
that buffer back at its opening header and answered the rest of dump d's
readout stale. A reacquisition in blocks B + 15 to B + 18 after the boundary,
before the framer had taken dump d, also replaced the record with dump
d + 1's and cleared dump d's counts. Only the spacing of boundaries kept
dump d + 2 off a buffer being read.

The sequencer now ends dump d + 1 at the reacquisition and gives dump d + 2
its number, but opens it, as after a start, only at the first block start
where the framer reads no dump of its parity and, after a dump opened at a
boundary, block B + 18 has passed (97e6cb9). The first form still closed
dump d + 1 at the reacquisition, so it landed during dump d's readout and
replaced the held counts in both controllers. The closing walk and the
record now wait for the opening as well (b255a37). The image grew by 5
TRELLIS_COMB and 12 TRELLIS_FF.

| Check | Before | After (b255a37) |
|---|---|---|
| `sequencer_restart_hold` (unit, 28 restarts) | 01d89c2's sequencer, with a closing output at its old time: 47 errors, e.g. `dump 2 opens while the framer reads a dump of its parity`, `the framer takes dump 1, expected 0` | pass |
| Lanes 0, 4 and 8 renumber in block B(1) + 4, so the timebase reacquires in block B(1) + 20 during dump 0's readout (M = 77, two passes), `tb_top` run directly and dump 0 checked by `check.py` | 97e6cb9, the scenario with start 58544: 130 packets of dump 0, 128 differ from the model, from channel 2 on with dump 1's summed counts | start 58816: 130 of 130 packets compared, 0 differ (59.30 ms simulated in 77 min) |
| The same with the renumbering in block B(1) + 5 | not run | 130 of 130 compared, 0 differ (59.30 ms in 75 min) |
| `timebase_reacquire_dump` | pass on b464348 | pass, 65 packets with flags 0x05 (31.44 ms in 40.7 min) |
| `top_smoke`, first two packets | pass | pass, 2 of 2 compared (7.10 ms in 7.5 min) |
| `make fit` | 01d89c2: about 76,601 COMB, 59,827 FF | 76,606 COMB (91%), 59,839 FF (71%), every resource fits |
| `make check-tmr` | | 249 registers, 747 copies, 8,646 flip-flops, no block shares state |

`make lint`, `make fourstate`, `make model-test` (185 passed),
`sequencer_length_test`, `sequencer_length_flight`, `framer_record_upset_use`
and `drain_lane_idle_headers` pass on b255a37. `framer_record_upset` fails as
listed (known issue 20).

Not run: the acceptance runs of the reacquisition with the testbench's
landing and `DUMP_NUMBER` checks, the dumps after dump 0 in the runs above
(the model does not follow a reacquisition), a reacquisition in the landing
blocks or in a dump opened after a hold at the top level, the full-size
scenarios, the netlist smoke run, the fault campaigns and place and route.
The base figure of `make fit` was not measured again on 01d89c2.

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

## Acceptance tests for DR-70, DR-71 and DR-73

DR-70 and DR-71, from the review of the dump 0 start (DR-65), and DR-73,
found with its repair, are about what the SRAM controllers count after a
start. Each shows at the controller, so each got a
unit test written from the specification's reset table and dumps and
readout, the interface document's meetings of an SRAM reset with a landing,
and the landing rules of the unit document. They ran on 325ae06, whose RTL is
87231a1's. No top-level scenario was written.

`sram_reset_landing_reacquire_zero` (DR-70) drives controller 0 through a
dump 0 that a reacquisition in block B(1) + 6 leaves without the ends of
channels with s above 6, the closing headers of dump 1, and a dump 2 of two
short integrations per channel. Dump 2 must land at its 32nd end and read back
both short integrations. `sram_reset_landing_core_cut_lost` (DR-73) cuts u = 8
in dump 2 with a core reset and sends its lost header as the first header of
the new dump 0. Dump 0 must land at its 32nd end with u = 8 empty.
`sram_core_landing_split` (DR-71) runs both controllers and puts the core
reset after SRAM 0 has landed dump 2 and while SRAM 1 is halfway through its
last channel, u = 31. `_split_odd` does the same in dump 1, and
`_split_queued` with SRAM 1 a channel behind, in u = 15. The new dump 0 must
land in each controller at its 32nd end with its own sums and counts, and both
must report the same number of landed dumps, as the framer's pairing of the
two landing counts needs.

| Test | Finding | 325ae06 (87231a1's RTL) |
|---|---|---|
| `sram_reset_landing_reacquire_zero` | DR-70 | fails: dump 2 lands by its 19th end, 14 channels copied with one summed short integration |
| `sram_reset_landing_core_cut_lost` | DR-73 | fails: dump 0 never lands |
| `sram_core_landing_split` | DR-71 | passes: 3 and 3 landings before the new dump 0, 4 and 4 after |
| `sram_core_landing_split_odd` | DR-71 | passes: 2 and 2, then 3 and 3 |
| `sram_core_landing_split_queued` | DR-71 | fails: 4 and 3 landings |

```
sram_reset_landing_reacquire_zero:
  dump_ready_toggle at 1354.679 us, landing 1
  dump 1: 0 channels with sums, wrong sums 0, wrong zeros 0, wrong counts 0, stale 0
  dump_ready_toggle at 2760.392 us, landing 2
  FAIL at 3166.857 us: dump 2 landed by its 31st channel
  FAIL at 3166.857 us: dump 2 was reported landed by its end 19 of 32
  FAIL at 4174.380 us: dump 2 u 9: summed count 1 and dropped count 0, expected 2 and 0
  dump 2: 17408 sums read, wrong sums 0, wrong counts 14, stale 0
sram_reset_landing_core_cut_lost:
  core reset from 2300.790 us
  FAIL at 3403.668 us: 0 landings after the last end of dump 0, 1 expected
sram_core_landing_split_queued:
  sram0 dump_ready_toggle at 2679.685 us, landing 3
  core reset from 2679.698 us
  after 31 ends of the new dump 0: sram0 3 landings, sram1 2 (2 and 2 before dump 2)
  after 32 ends of the new dump 0: sram0 4 landings, sram1 3
  FAIL at 10617.980 us: the controllers report 4 and 3 landed dumps
```

DR-70 and DR-73 fail for the reasons their rows give. The 14 ends of the dump 0
that never landed keep counting for buffer 0, because `old_marks` lasts until
buffer 0 lands and the headers of dump 2 clear the marks without lowering the
count. The lost header of u = 8 is taken as the abort of the cut short
integration, so u = 8 never ends the new dump 0. Two control runs from a
scratch copy of the testbench pass on the same RTL: the DR-70 sequence without
the ends of dump 0, and the DR-73 sequence with the first header not lost.

DR-71 fails only when the second controller is a whole short integration
behind. In the row's own case the first header of the new epoch cuts u = 31
in SRAM 1 and ends it there, as a cut ends a channel in the unit document, so
SRAM 1 lands dump 2 at 2700.337 us, 20.6 us after the reset. Both controllers
then report the same landings, and the new dump 0 lands at its 32nd end in
both with the right counts, in either parity. No phantom end was seen. A
variant with the split in the configuration's dump 0, while `old_marks` is set,
was run once and gave the same and was not kept. When SRAM 1 is in u = 15 at
the reset, the header of u = 31 is lost with the FIFO, SRAM 1 never lands dump
2 and the counts stay one apart. In the top-level runs above, SRAM 1 landed
about 17 us after SRAM 0, less than the 27 us of one short integration at one
sum a frame, so that case needs SRAM 1 delayed further than those runs show.

The row's own case still leaves a question the tests do not settle. The reset
table abandons the dump before a core reset whose last channels had not been
drained, and the model sends no dump that was not ready at the reset. SRAM 1's
landing of dump 2 after the reset keeps the landing counts paired, but the
framer would then start a readout of that dump, whose record the core reset
has cleared. Which of the two the documents want is not written down. The
unit tests have no framer, and a top-level scenario would need the reset in the
17 us between the two landings, which the model refuses inside its guard band
of three blocks around a dump becoming ready.

The new checks of `tb_sram_core_landing` were each seen to fail once on a
scratch copy: the count of landings at the 32nd end when SRAM 1 is not sent
its last channel (`sram1: 0 landings at the 32nd end of the new dump 0,
expected one`), the held counts against an expected summed count of two (32
wrong counts in each controller), and the sums against another tag (17,408
wrong sums in each controller). The landing-count comparison fails on the
RTL in `_split_queued`.

`make unit` on 325ae06 passes 89 tests and fails the eleven of
`UNIT_KNOWN_FAIL`, in 19 minutes with two jobs beside other simulations.
Nothing else was run: no lint or four-state run (no RTL changed), no
top-level scenario and no synthesis.

## Acceptance tests of the reacquisition hold's review findings (DR-66 to DR-69)

The review of the reacquisition hold found four faults that lose a readout,
a dump or the scrub of a buffer. The tests below were written from the
specification (timebase, readout deadline, resets, memories and scrubbing),
the interface document's table of meetings, the unit document's sequencer,
SRAM controller and framer and the failing case of each review row, and run
on cb598d5, whose RTL is 87231a1's. The mends are made apart from them.

Each case shows between the sequencer and an SRAM controller, so the unit
tests run both together (`tb_sequencer_sram`), M = 24 with one pass, real
block lengths and dump 0 four blocks long. The testbench plays the drain: at
each block start the short integrations that end there are sent with the
dump, `first_of_dump` and `last_of_dump` the plane would give them, only the
first and last of each channel's dump, and at `dump_close` the closing walk
sends a lone header per channel. It plays the framer too: each landing starts
a readout that takes the sequencer's record, raises `record_reading` and
reads every held count and three sums of each channel of SRAM 0, paced to
the blocks the test gives it. The framer reads channels 48 to 63, which are
SRAM 1's, last in a pass, so in every slot of SRAM 1 the bench reads one sum
of the same dump from SRAM 0 as a probe that its buffer still answers.

| Test | Drives | Checks | cb598d5 |
|---|---|---|---|
| `sequencer_sram_hold` | restart in B(1) + 20 during dump 0's 100-block readout | dumps 0 and 1 (flags 0x05) read whole, every landing with 32 ended channels | pass (14 ms in 22 s) |
| `sequencer_sram_closing` (DR-66) | dump 0 read out until B(2) + 11, restart in B(2) + 1 | no `dump_close` while its buffer is read out, dump 0 whole, then dump 2 | fails |
| `sequencer_sram_reset_end` (DR-67) | SRAM reset in B(2) + 15 takes u = 15's last header of dump 1 out of the FIFO, restart in B(2) + 16 | dump 1 lands and is read with its own record, then dump 2 | fails |
| `sequencer_sram_core_reset` (DR-68) | as `_hold`, with a core reset in B(1) + 60 during the hold | dump 1 lands and is read with its own record and flags 0x05 | fails |
| `sequencer_sram_hold_scrub` (DR-69) | as `_hold` | every codeword of buffer 1 that dump 1 wrote read again within 2.94 ms | fails |

```
sequencer_sram_closing:
  dump 3 opens in block 43785, block 38785 of the first numbering
  dump 2 closed in block 43785
  FAIL at 31904.135 us, block 390: dump 2 is closed while the framer reads out dump 0 from its buffer
  dump 2 landed from buffer 0 in block 43785
  FAIL at 32047.800 us, block 391: readout of dump 0 answered stale twice at u 30 product 0 and abandoned
  FAIL at 36819.812 us, block 449: readout 0 of dump 0 did not end whole
sequencer_sram_reset_end:
  SRAM reset in block 38799
  dump 3 opens in block 43803, block 38803 of the first numbering
  dump 2 closed in block 43803
  dump 2 landed from buffer 0 in block 43803
  FAIL at 38458.388 us, block 469: 2 readouts, of dumps '{'h0, 'h2}, expected 3 of dumps '{'h0, 'h1, 'h2}
  FAIL at 38458.388 us, block 469: readout 1 is of dump 2, expected dump 1
sequencer_sram_core_reset:
  core reset in block 43460
  dump 0 opens in block 43480, block 38480 of the first numbering
  readout of dump 0 abandoned at u 5, its buffer written again
  FAIL at 16749.307 us, block 204: 1 readouts, of dumps '{'h0}, expected 2 of dumps '{'h0, 'h1}
sequencer_sram_hold_scrub:
  FAIL at 4682.011 us, block 57: 1088 codewords of buffer 1 written by dump 1 not scrubbed for 2.94 ms, the first u 0 product 0
```

Each fails for the reason of its row. The closing of dump 2 at the restart
takes buffer 0 from the readout of dump 0 with 10 of its 380 blocks to go.
Dump 1 of the SRAM reset case never lands, because u = 15's end is noted only
at a header of dump 2 that the restart discards. After the core reset nothing
closes dump 1, so it never lands. Buffer 1 is not read at all during the hold,
and the first codewords pass 2.94 ms 36 blocks after their write.

The DR-69 test takes the specification's 2.94 ms, the interval of a buffer
after the last drain of its dump, which is what the ended dump's buffer is
during the hold. The review row compares with the 1.31 ms of the integrating
buffer. No scrubber that walks the ready buffer as well can meet 1.31 ms,
since a walk of both buffers takes the 1.80 ms the specification gives while
stopped, so the row's figure was not taken as the bound.

`make unit` with the new tests passes 88 and fails the 12 listed, the four
above included (`UNIT_KNOWN_FAIL`). The new checks were seen to pass as well
as fail: `sequencer_sram_hold` passes the closing, readout, probe and landing
checks, and `sequencer_sram_hold_scrub` with `+readout0_blocks=6` (a hold of
two blocks) passes the scrub check over 150 blocks. A scratch copy of the
bench with planted expectations failed `sequencer_sram_hold` each time: one
channel's expected sums wrong (`dump 0 u 3 product 0 reads ffffcbe7ffffe78d,
expected ffffc07800000cd3`), one channel's expected count wrong, and the
landing check missing one channel's end (`the controller reports a dump
landed, but neither buffer has all 32 channels ended`). The five tests take
20 to 78 s each on a loaded machine.

### The core reset during the hold at the top level

DR-68 also has a top-level test, since it involves the sequencer's record
and the framer. `reacquire_hold_core_reset` is `reacquire_readout` with the
three lanes renumbered 40 blocks back instead of forward, so that the
testbench's poll of `TIMEBASE_LO` reaches the block of the reset only after
the reacquisition, and a core reset in true block B(1) + 64, during the hold.
The first pass of dump 1, which the reacquisition ended, must arrive whole,
in order and flagged 0x05 (`ENDED_SENT` in `run_top.py`, sums not checked).
The judge was run on hand-made packet files: it passes a whole pass after a
cut dump 0 and fails on a missing packet, on a channel flagged 0x01 and on a
file without dump 1.

On cb598d5 the test fails for the reason of the row, 50 ms simulated in 62
minutes:

```
reacquire_hold_core_reset:
  LANE_FLAGGED 0000 TIMEBASE_LO 59200 DUMP_NUMBER 2 at 5.526 ms
  write of 0x00000001 to 5 at 7.121 ms
  core reset: 45 reads of the snapshot registers during the acquisition, 0 wrong, 1 read again, next block 0x0000e9b0 dump 0
  dump link at 8773.625 us: packet 13 fails its CRC
  TIMEOUT after 50.0 ms with 1 of 2 dumps
  check: no packet of dump 1 pass 0 channel 0 among 13 packets
reacquire_hold_core_reset: FAIL, simulation timed out after 50.0 ms; 1 of 2 dumps arrived; no packet of dump 1 pass 0 channel 0 among 13 packets
```

The reacquisition has numbered dump 2 by 5.5 ms, the core reset comes in the
hold at 7.1 ms, and dump 0's readout ends at its 13th packet when the new
epoch first writes buffer 0, as the reset table allows. Dump 1 is never sent.

The first run on cb598d5, before the testbench change below, also failed the
testbench's snapshot check:

```
  testbench at 8650.710 us: 1530.0 us after a core reset TIMEBASE_LO 0x0000e880, _HI 0x00000000 and DUMP_NUMBER 0, expected the block of the reset, 0x0000e880, 0x00000000 and 2
  core reset: 61 reads of the snapshot registers during the acquisition, 1 wrong, next block 0x0000e9b0 dump 0
```

The next read gave the new epoch's block 0x0000e9b0 with dump 0, as it
should. `DUMP_NUMBER` is not latched with `TIMEBASE_LO`, and the first block
fell between the two reads, so the check saw a view the design never held.
The check now reads `DUMP_NUMBER` before the three registers too and reads
again when it changed (fb9ea42). A scratch build that expected dump 3 in
place of dump 2 failed the check as it should (`34.0 us after a core reset
... DUMP_NUMBER 2, expected ... 3`, 44 of 45 reads wrong, 1 read again).
`top_reset_core` and `top_repair_timebase_core` use the same check and were
not run again.

### Not run, and the limits of these tests

DR-66, DR-67 and DR-69 have no top-level test. DR-66 needs a readout that
runs past block B + 1, which at the test limits only idle symbols inside
packets cause, and the testbench cannot make the framer insert them. DR-67
needs an SRAM reset within about a microsecond of one header's drain, finer
than a `SOFT_RESET` write can be placed. The scrub interval of DR-69 is not
seen at the packets.

The unit bench models the drain rather than running the plane, so a mend that
changes the drain's words or the closing walk must be followed in the bench.
It serves SRAM 0 alone, and its probes stand in for the reads of SRAM 1. The
DR-67 test asks that dump 1 be read out with its own record, so a mend that
lands dump 1 only when the closing headers of dump 2 come, at the held dump's
opening, still fails it: the record is dump 2's by then, and dump 2's landing
follows within microseconds and replaces the held counts. The DR-68 tests ask
for dump 1 with its own record and flags 0x05 after the core reset, which
today clears the sequencer's record.

The testbench's wait for a scenario block sleeps by the block distance, so a
write keyed to a timebase that a reacquisition moves forward would come
thousands of blocks late. `reacquire_hold_core_reset` renumbers back for that
reason. The testbench's landing check follows words into the drain FIFO and
has no rule for an SRAM reset that empties it. `make top-repair`, the other
top-level scenarios and the fault harness were not run on these commits.

## Closing a dump ended by a reacquisition

The review of the reacquisition hold found that the dump a reacquisition
ends (d + 1) stayed unclosed for the whole hold, up to 56 ms, because the
drain closed it only when the held dump opened. A core reset in that time
lost it against the reset table (DR-68), its buffer was neither integrating
nor ready and so went unscrubbed (DR-69), and a channel whose end of dump d an
SRAM reset had taken could only give it back with a header of d + 1 that the
restart discarded (DR-67). The closing of an unheld restart in blocks B + 1
to B + 14 took the buffer of dump d - 1 while it could still be read out
(DR-66). The close had been put off because landing d + 1 during the readout
of d replaced the held counts in both controllers and the record the framer
takes.

The SRAM controllers now keep held counts for each buffer, addressed by the
framer with its record's buffer bit (666cd98), so a dump may land while the
other buffer's dump is read. The sequencer closes the ended dump at the first
block start at which the framer has taken the dump before, or that dump can no
longer land, and never while the framer reads a dump of the ended dump's
buffer. The next dump is held while the framer reads the dump before or, until
the close, a dump of the ended dump's buffer. The record of the ended dump is
a `tmr_reg` that only configuration resets, with its dump number. A restart in
B + 15 to B + 31 that does not close at once sends an opening walk of lost
headers with `first_of_dump` and without `last_of_dump`, which the controller
takes as opening headers that end dump d for a channel whose end is missing. A
loss of the dump two before the one integrating is taken without a count
(8da5113, c77308a, 93a7c37, e0079a2). Until its close, the ended dump is still
lost to a core reset, as a dump not yet drained: for at most four blocks after
a reacquisition in B + 15 to B + 18, one block after one in B + 19 to B + 31,
and, after one in B + 1 to B + 14, while dump d - 1 is still read out.

| Check | Before (cb598d5) | After |
|---|---|---|
| `sequencer_restart_hold` (unit, 34 restarts) | cb598d5's sequencer given the two new ports: 78 errors, e.g. `before k 1: at the restart dump 3 open 1, 1 closings`, `reset k 24: after the reset the record gives dump 4294967295`, `loss k 6: dump 2 counts 2 losses of dump 0`, `k 19: 0 opening walks at the restart` | pass on e0079a2; 32 errors with the next dump held through the readout of the closed dump, an intermediate form |
| `sram_reset_landing_reopen` (unit) | not run (the controller is unchanged); closing-form headers in place of the walk: `0 landings after the opening walk, dump 0 expected` | pass on e0079a2, dump 0 lands at the walk and dump 1 at the closing, 19 channels with sums each |
| `top-first-top_smoke` | pass | pass on e0079a2, 2 of 2 packets (7.10 ms in 7.0 min), and on 93a7c37 |
| `reacquire_readout` (`make top-repair`) | pass on 87231a1, 130 of 130 | fails on e0079a2: 128 of 130 equal, `line 65: dump 0 pass 0 status of epoch 0 differs`, `memory 3: expected (0, 0), received (3024, 65535)` (59.30 ms in 68.9 min) |
| `reacquire_readout_late` | pass on 87231a1, 130 of 130 | fails on e0079a2 the same way, `received (3348, 65535)` (59.30 ms in 67.5 min) |
| `make fit` | 74,396 COMB, 59,539 FF | 74,894 COMB (89%), 59,679 FF (71%), 144 DP16KD, every resource fits (e0079a2) |
| `make check-tmr` | | 252 registers, 756 copies, 8,478 flip-flops, no block shares state (e0079a2) |

The two acceptance runs of DR-64 now fail on dump 0's status packets. Dump 1
is the first use of buffer 1 and wrote 20 of its 64 channels before the
reacquisition. It now lands at once, so buffer 1 is ready and the scrubber
walks it during dump 0's readout, and its never-written words, pseudo-random
in the SRAM model, count as errors in SRAM memories 3 and 4, as the listed
scrub issue allows (README known issue 23). With the close at the held
opening the same counts fell into dump 1's status, which no test compares.
Counting a scrubbed word only when its channel's flag is set would end both
failures. It was not made, since it takes a table lookup for every scrub in
the controller's decision, and its runs would not have ended in time.

Out of context, with everything flattened, the sequencer grew by 48 LUT4 and
114 flip-flops (the record's dump number and the new flags), each drain lane
by about 40 LUT4 (the opening walk and the loss's dump bit), and each
controller's held-count store by 28 LUT4. In the image the record's voters
add about 130 more, because the triplication cells keep their hierarchy.

A scratch scenario, not committed, drove the case of DR-68 at the top level
on 93a7c37's RTL: `reacquire_readout` with lanes 0, 4 and 8 renumbered 40
blocks back, so that the timebase reacquires in block B(1) + 20 while dump 0
is read out with two passes, and a `SOFT_RESET` of the core in the
reacquired block 3720, during the hold. `tb_top` was run directly and its
received packets grouped by dump:

```
landing check: sram0 buffer 1 landed at 3719.628 us, 3.822 us after channel 47 ended it
write of 0x00000001 to 5 at 7.121 ms
pass 0 dump 0: 13 packets, channels 0..12, bad CRC 1, flags {1: 13}
pass 0 dump 1: 65 packets, channels 0..255, bad CRC 0, flags {5: 65}
dump link: 78 packets (77 good, 1 failing their CRC), 2 dumps, 0 cut short, ...
simulated 36.905 ms
RESULT dumps 2 packets 78 faults 1
```

Dump 1 lands at the reacquisition, and after the core reset the readout of
dump 0 goes on until the new dump 0 writes buffer 0, where its packet in
progress ends with a complemented CRC. The first pass of dump 1 then follows
whole, channels 0 to 63 in order and the status packet, each with dump number
1 and flags 0 and 2 (36.9 ms simulated in 42 min). The model does not follow a
reacquisition, so its sums were not compared. The testbench's one fault is a
line 1530 us after the core reset, `DUMP_NUMBER 0, expected the block of the
reset ... and 2`: the status snapshot of a block start that meets the core
reset takes the reset dump number. A run of the same case on cb598d5's RTL,
with the acceptance test that is being written apart from this repair, gave
the same line and sent no packet of dump 1 (`TIMEOUT after 50.0 ms with 1 of 2
dumps`, 13 packets).

`make lint`, `make fourstate` (17,503 output changes, no unknown control
output) and `make model-test` (185 passed) pass on e0079a2. `make unit` on
e0079a2 passes 88 tests and fails only its eight listed misses, in the ways
their known issues describe (`framer_valid_upset` stops after 20 packets,
`held_review_refresh_count` counts no refresh error, and so on). They were not
run again on cb598d5 for a line-by-line comparison.

Not run: the full-size scenarios, `top_smoke` beyond its first two packets,
the acceptance runs of `make top-repair`, the netlist smoke run, the fault
campaigns (the new record register and flags are in no plan, and the plans'
bits in the sequencer's `u_state` beyond the moved record fields now land on
other fields), place and route, and `make model`, since the controller's
protocol is unchanged. No top-level scenario drives the opening walk (DR-67),
the hold for the dump before the dump before (DR-66) or a late loss (DR-72),
and none measures the scrub walk during a hold (DR-69). The scratch run used
93a7c37's RTL, which sent the opening walk to the unheaded channels only; it
has no opening walk.

## Core reset and buffer 0's ended marks

Three review findings of the dump 0 start flag (DR-70, DR-71, DR-73) and the
listed miss `sram_reset_landing_core_zero_late` had two causes in the SRAM
controller. Buffer 0 kept the ended marks of the dump that the core reset
abandoned, and one flag, `old_marks`, kept the count from seeing them from the
start until buffer 0 landed. A dump 0 that never landed left the flag set, so
dump 2's opening headers cleared dump 0's counted marks without lowering the
count, and an SRAM reset in dump 0 cleared the flag and let the walk count the
old marks again. And the short integration in progress at the core reset
stayed open. The new epoch's first header cut it and ended its channel, which
landed the abandoned dump in a controller that had not yet landed it, or, as a
lost header of the same channel and buffer, was taken as its abort, so that
neither the start nor the channel's end of dump 0 was seen.

Now, while the start flag is set (from the core reset to the first header of
the new epoch), each copy drops the short integration in progress without
ending its channel, holds `ended0` at zero and clears the ended marks of every
buffer 0 word it writes back, and `old_marks` is gone (66afd81). The order of
table accesses is unchanged, so the protocol models were not run again.

| Test (unit, tb_sram_reset_landing) | cb598d5 | 66afd81 |
|---|---|---|
| `_core_zero_late` | `FAIL at 1495.390 us: dump 0 landed by its 31st channel` | pass |
| `_zero_unlanded` (DR-70) | dump 2 lands at 971.549 us, its 16th end; `FAIL at 1433.019 us: dump 2 landed by its 31st channel` | pass |
| `_core_busy` (DR-71) | the abandoned dump 1 lands at 1835.318 us, 4 us after the core reset; `FAIL at 2736.823 us: dump 0 or the abandoned dump 1 landed by its 31st channel` | pass |
| `_core_lost_first` (DR-73) | `FAIL at 1639.727 us: dump 0 did not land after its last channel` | pass |

The three new tests are reproducers written with the fix, not the findings'
acceptance tests, which are written apart from it. The runs on cb598d5 built
its controller into the same testbench through `UNIT_PLANT_FROM`.

The phantom end of DR-71 was not found: on cb598d5 the cut comes a frame
before the header that starts dump 0, and the start cleared the count after
it. What DR-71 leaves is the other controller's landing. When the reset falls
between the two controllers' landings of a dump, the one that landed keeps its
landing and the other never lands the dump, as already on cb598d5 when the
reset came before the last channel's header reached it. The framer's counts of
landed dumps then stay one apart, SRAM 0 ahead. That is left open in the
framer.

| `make fit` | cb598d5 | 66afd81 | e4ba012 (with the framer's pairing) |
|---|---|---|---|
| TRELLIS_COMB | 74,396 | 74,476 | 74,572 |
| TRELLIS_FF | 59,539 | 59,533 | 59,533 |

The same clearing taken into the register of the read word instead of the
write data packed to 74,523 TRELLIS_COMB and was dropped. The difference of a
few dozen cells between two forms of one function is of the order of the
synthesis' own variation on the flattened top, and the framer's pairing, about
a dozen LUTs as written, packed 96 cells larger. `make check-tmr` passes on
e4ba012 as on 66afd81.

On 66afd81 `make lint` is clean, and `make unit` passes 91 tests and fails
only its seven listed misses; the SRAM controller's builds were run again on
the final form after the trial above. `make fourstate` passes, `make
check-tmr` finds 251 triplicated registers in 753 copies (8,346 flip-flops,
six fewer without `old_marks`) and no block sharing state, and `make
sram-equiv SRAM_EQUIV_REF=cb598d5` passes its three seeds, which have no core
reset. `top-first-top_smoke` passes, its two packets equal to the model's
(7.10 ms in 7.0 min).

At the top level on 66afd81, `core_reset_short_zero` passes with 65 of 65
packets equal (33.01 ms in 40.5 min), both landings at the times of 87231a1,
and `readout_core_reset` passes, 3 of 3 packets compared (9.43 ms in 9.9 min).
`make model-test` passes its 185 tests on the unchanged model.

```
core_reset_short_zero:
  landing check: sram0 buffer 0 landed at 4860.828 us, 2.767 us after channel 47 ended it
  landing check: sram1 buffer 0 landed at 4877.872 us, 2.767 us after channel 63 ended it
  check: 65 packets compared of 65 expected and 65 received, 0 differ
```

### The framer's pairing of the landings

With the controller fixed, a core reset between the two controllers' landings
of a dump leaves SRAM 0's landing unmatched, since SRAM 1 no longer lands the
abandoned dump at the cut. On cb598d5 the same happened when the reset fell
before SRAM 1 had taken its last channel's header, and where SRAM 1 did land
the dump, the framer then read it out with the record the core reset had
cleared. The framer's two counts of landed dumps then stayed one apart, and a
later dump that SRAM 0 landed last would be started on SRAM 1's landing alone.
The readout of the first dump after a start (`record_from_start`) now takes
every landing counted before it (de2d5ee).

| Test (unit) | cb598d5's framer | de2d5ee |
|---|---|---|
| `framer_landing_unpaired` | `FAIL 56272171000: after the first dump, then SRAM 1 alone: the framer sends with only one controller landed` | pass, 195 packets |
| `framer_landing_split`, `framer_packet_idle`, `framer_packets`, `framer_count_flips`, `framer_count_double`, `framer_link_reset`, `framer_record_upset_use` | pass | pass |
| `framer_summed_upset`, `framer_valid_upset`, `framer_record_upset` | fail, listed | fail, listed |

The pairing fails again if SRAM 1 lands the new dump 0 before SRAM 0, which
needs a further SRAM reset to delay SRAM 0.

The acceptance tests of DR-70, DR-71 and DR-73 written apart from the fix
(325ae06) were run from scratch copies on 66afd81's controller.
`sram_reset_landing_reacquire_zero` and `sram_reset_landing_core_cut_lost`
pass. The three runs of `sram_core_landing` fail only their comparison of the
two controllers' landing counts, the new dump 0 landing in both at its 32nd
end with its sums and counts:

```
split:        FAIL at 10617.880 us: the controllers report 4 and 3 landed dumps
split_odd:    FAIL at 9735.860 us: the controllers report 3 and 2 landed dumps
split_queued: FAIL at 10617.880 us: the controllers report 4 and 3 landed dumps
```

That check asks the controllers for what the framer now provides. With SRAM
1 in its last channel at the reset, `_split` and `_split_odd` passed on
cb598d5 only because SRAM 1 landed the abandoned dump, which the framer then
read out with the cleared record.

On e4ba012, with the framer's pairing, `make lint` is clean, `make unit`
passes 92 tests and fails only its seven listed misses, `make fourstate`
passes and `top-first-top_smoke` passes, its two packets equal to the model's
(7.10 ms in 6.7 min). On 66afd81's RTL `top_repair_timebase_core` passes by
the testbench's checks (11.31 ms in 12.5 min), and `top_reset_core` passes
with 195 of 195 packets equal, start blocks 3815 and 4646 (128.69 ms in 152.3
min).

Not run: `make model`, since the order of table accesses did not change (and
rumur is not installed on this machine); place and route; the netlist smoke
run; the fault campaigns, whose plans were not drawn again, so their bits in
the controller's `u_state` above the removed `old_marks` land one field off;
the full `top_smoke`, the other full-length scenarios, the rest of `make
top-repair`, and any top-level run with the framer's pairing beyond the first
packets of `top_smoke`. No top-level scenario drives a core reset between the two
controllers' landings, which the model refuses as a reset within three blocks
of a dump becoming ready.

## Scrub counts of a partly written first dump, and the merges of main

On e0079a2 `reacquire_readout` and `reacquire_readout_late` matched the model
in 128 of 130 packets. Dump 1 is the first use of buffer 1 and had written 20
of its 64 channels when the reacquisition ended it. It now lands at once, so
the scrubber walked buffer 1 during dump 0's readout, and the words no short
integration had written, pseudo-random in the SRAM model as in a real SRAM
after power-up, were counted in dump 0's status packets (SRAM memories 3 and
4). The scrubber stopped counting in a buffer only until its first write since
configuration (`used`). The landing itself cannot be put off at no loss,
because it is what keeps the ended dump from a core reset during the hold
(DR-68) and its buffer scrubbed (DR-69).

The scrubber now counts an error only in a word whose channel's write/add flag
is set, so every counted word holds sums of its buffer's dump, and a channel
without the flag reads as zeros (8ddec80). The walk keeps its channel and
product beside `scrub_word`. The decision's port of the channel table is taken
in every frame, so the flag comes from a fourth copy of the table's flags, a
16 by 4 LUT RAM per controller that takes every write of copy 0, the table's
repair walk included. `used` is no longer read. It stays in the state so that
the fault plans' bits in `u_state` do not move.

Merging main brought the framer's read of the dump record from the
sequencer's record store (words 24 to 26 of each set, written by the clear
walk at an opening). Here the ended dump is closed, lands and can be read out
before the held dump opens, so its record words would still have been the
dump before the dump before. The close now writes the three record words when
no dump opens with it (`clear_only`, the state's first field so that no other
field moves, e4b4282). `framer_record_invalid` from main cleared the record
with a core reset, which since DR-68 keeps it, so that test now writes the
record's configuration value into the three copies (f4aa09c). The merges of
the corner and fixsram branches followed (c6055a5, 7ef968b).

| Check | Before | After |
|---|---|---|
| `reacquire_readout` | e0079a2: 128 of 130 equal, `memory 3: expected (0, 0), received (3024, 65535)` | pass on e4b4282, 130 of 130 (59.30 ms in 75.0 min) |
| `reacquire_readout_late` | e0079a2: 128 of 130 equal, `received (3348, 65535)` | pass on e4b4282, 130 of 130 (59.30 ms in 72.1 min) |
| `reacquire_hold_core_reset` (DR-68, from main) | cb598d5: `no packet of dump 1 pass 0 channel 0 among 13 packets` | pass on e4b4282: dump 0 cut at its 13th packet by the new epoch, then the 65 packets of dump 1's first pass with dump number 1 and flags 0x05 (36.91 ms in 44.2 min) |
| `sequencer_sram_closing`, `_reset_end`, `_core_reset`, `_hold_scrub` (from main) | fail on cb598d5 | pass on the merged RTL, with the bench given bit 5 of `held_channel`, `loss_high` and the opening walk (a6f1387) |
| `framer_record_invalid` (from main) | pass on 5f73f22 | fails on the merged RTL as written, `the record is not cleared in a core reset` and 130 headers of dump 1; passes with the record's configuration value written (f4aa09c) |
| `make fit` | 72,334 TRELLIS_COMB, 58,067 TRELLIS_FF on main (29b9517, the same RTL as 6e8843e) | 73,051 TRELLIS_COMB (87%), 58,244 TRELLIS_FF (69%), DP16KD 144, MULT18X18D 96 on 7ef968b |
| `make check-tmr` | | 240 triplicated registers, 720 copies, 7,980 flip-flops, no block shares state (7ef968b) |

In the status packets of dump 0 both runs now give zeros for every memory.
The walk still reaches buffer 1 during dump 0's readout and corrects what it
can there, but counts nothing in its 44 unwritten channels.

The branch costs 717 logic cells and 177 flip-flops against main's RTL in
the same hour, where e0079a2 had cost 498 and 140 against 87231a1. The
difference was not split between the scrub count rule, the record words at
the close and the merges' interplay with the moved record, since no fit of
the branch before the rule was run.

`make lint` is clean on 7ef968b, `make model-test` passes 185 tests and `make
fourstate` passes (17,503 output changes, no unknown control output) on
8864662, whose RTL is 7ef968b's. `make unit` on 8864662 passes 110 tests and fails only its ten listed misses
(`UNIT_KNOWN_FAIL`), with two jobs beside the top-level runs.
`top-first-top_smoke` passes on 9823d6c, its two packets equal to the model's
(7.10 ms in 7.0 min).

Not run: the three top-level runs on the RTL after the corner and fixsram
merges (they ran on e4b4282, which has neither; the corner change was shown
equal at the corner turn's outputs cycle for cycle, and fixsram changes the
controllers' core reset handling), the full `top_smoke`, the rest of `make
top-repair` and the other full-length scenarios, the fault campaigns, place
and route and `make model`. No unit test drives a partly written first dump
of a buffer with unwritten words in error, so the new count rule is seen only
at the top level, and no test upsets the fourth copy of the flags.

## Acceptance tests for a dump lost to an early reacquisition

A reacquisition in blocks B + 1 to B + 14 after a boundary B discards the last
short integration of the dump before in the channels with s above the
reacquisition's offset, so that dump never lands and is never sent. The
specification's rule for the dump in progress (it ends with the short
integrations completed before the reacquisition) and its readout deadline
call for the dump before to land with what it had completed and to be read
out whole before the next dump writes its buffer. The tests below were
written from the specification, the interface document and the unit
document, and run on the RTL of f2ec5ef. The mend is made apart from them.

`reacquire_before_landing` runs the default `CONTROL` with M = 77, lanes 0,
4 and 8 enabled and voting, and the start block 3672, 24 blocks before the
boundary at block 3696. The three lanes renumber by 11,607,312 spectra in the
middle of block 3683 (B(1) - 13). Block 3699 (B(1) + 3) is then the sixteenth
block without a frame, and the timebase stops before reading it. The new
timebase log of the testbench shows this (`timebase state 0 at 3713.772 us,
the last block read 3698`), and the channels with s up to 3 have ended dump 0
on f2ec5ef. So the test takes the reacquisition in block B(1) + 3 in the
specification's numbering, where block B + k is the first block the old
timebase does not read, one earlier than the lane block in which it comes.
`reacquire_before_landing_late` renumbers by 8,727,386 spectra in the middle
of block 3691 (B(1) - 5), and the timebase stops before block 3707 (B(1) + 11).

Both must receive dump 0 first, both passes, and its 130 packets must match
the model's with `check.py --reacquired N` (N = 3 and 11), which leaves out
the short integrations that would end after block B(1) + N. The packet after
them must be channel 0 of dump 1 in pass 0 with flags 0x05, length 1, its
window from B(1), nothing summed and zero sums. All three enabled lanes are
misnumbered from the renumbering on, so the cut short integrations hold only
zeros and dump 0's sums are those of the model either way. What tells a
correct dump 0 from one with the cut short integrations is the summed count,
one lower in the cut channels than the model without `--reacquired`. The
judge was run on packet files made from the model: it passes the expected
file and fails one with the uncut counts (90 and 26 packets differ), one cut
a block later (10 differ), one missing a packet, one whose dump 1 is flagged
0x01, one without dump 1 and one with dump 1 first.

The testbench check `+check_overwrite` follows the drain FIFO words as the
landing check does. A header with `first_of_dump` of a later dump must find
its channel's dump in that buffer landed, and a landed dump is guarded until
the status packet of its last pass arrives. The run ends 2 ms after the first
fault. The landing tracker now also takes the controller's rule that an
opening header of a later dump ends the other buffer's dump for a channel
whose end never came, so that a mend landing dump 0 through an opening walk is
not reported as an early landing. Closing headers and headers of dump 0 are
left out, as the unit document states.

On f2ec5ef both fail for that fault, 5.97 and 6.57 ms simulated in 7.7 and
8.5 minutes on the final testbench (faee799):

```
reacquire_before_landing:
  timebase state 0 at 3713.772 us, the last block read 3698
  landing check: sram0 buffer 1 landed at 3966.428 us, 4.322 us after channel 47 ended it
  testbench at 3970.683 us: sram0 channel 8 opens dump 2 in buffer 0 over dump 0, which has not landed (channels 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47 have not ended the dump in buffer 0)
  overwrite check: 64 headers opened a dump over one not landed or not read out
  check: no first channel packet (dump 0, pass 0, channel 0) received, so no start block
  check: 4 packets arrived, none after the 130 of dump 0
reacquire_before_landing: FAIL, testbench exit code 1; start blocks [], the scenario is written for [3672]; 1 of 2 dumps arrived; check.py exit code 1; 4 packets arrived, none after the 130 of dump 0
reacquire_before_landing_late:
  timebase state 0 at 4369.128 us, the last block read 3706
  testbench at 4570.572 us: sram0 channel 4 opens dump 2 in buffer 0 over dump 0, which has not landed (channels 12, 13, 14, 15, 44, 45, 46, 47 have not ended the dump in buffer 0)
  landing check: sram0 buffer 1 landed at 4570.572 us, 4.311 us after channel 47 ended it
reacquire_before_landing_late: FAIL, testbench exit code 1; start blocks [], the scenario is written for [3672]; 1 of 2 dumps arrived; check.py exit code 1; 4 packets arrived, none after the 130 of dump 0
```

The four packets received in each are channels 0 to 3 of dump 1, flags 0x05,
length 1 and nothing summed. Dump 0 never lands, dump 1 is read out first, and
dump 2 opens at once and writes buffer 0.

`sequencer_restart_landing` is the sequencer alone. It restarts in each of
blocks B + 1 to B + 14, and the framer takes the dump before one block later
and reads it for 60 blocks, or three blocks later for 686 after restarts in
B + 3 and B + 11. The next dump must stay closed through that readout and open
at the first block start after it. Restarts in B + 15 and B + 16 are judged
the same way and pass on f2ec5ef, since the sequencer already holds there. On
f2ec5ef the test fails with 112 errors, seven in each of the 16 early
restarts:

```
block 55512: landing k 1: dump 2 opens at the restart, before dump 0 has landed
block 55512: landing k 1: at the restart the record gives dump 1, and 1 closings
block 55513: landing k 1: the framer takes dump 1, expected 0
block 55597: landing k 1: dump 2 opened at block 55512, expected 55574
FAIL sequencer_restart_landing: 112 errors
```

The overwrite check was also run on f2ec5ef in scenarios that must pass it,
on the testbench of d5a72ee, whose check differs from faee799's only in not
comparing dump numbers and in the landing rule above. `top_lane_drift` with
`+check_landing +check_overwrite` (M = 24, one pass) reported nothing through
dump 0's readout, which ended at 34,284.225 us, and past dump 2's first
headers in buffer 0 at 37,631 us and the landing of dump 1 at 37,645.872 us.
With `+plant_unread` the same run fails there:

```
top_lane_drift (+plant_unread):
  overwrite check: dump 0 read out at 34284.225 us
  testbench at 37631.261 us: sram0 channel 0 opens a dump in buffer 0 over the dump that landed at 6171.528 us and whose readout has not ended
  check: 69 packets compared of 130 expected and 69 received, 0 differ
top_lane_drift: FAIL, testbench exit code 1; check.py exit code 1
```

`reacquire_readout` with `+check_overwrite` reported nothing up to about 22
ms, past the reacquisition in block B(1) + 20 and the closing and landing of
dump 1 at 3,719.628 us, and was then stopped to free its slot. It would have
ended about 2 us after dump 0's last packet, before dump 2's first drain, so
it cannot reach the readout end of the check in any case.

| Test | f2ec5ef |
|---|---|
| `reacquire_before_landing` | fails: dump 2 opens buffer 0 at 3970.683 us over dump 0, which never lands; dump 1 is sent first |
| `reacquire_before_landing_late` | fails the same way at 4570.572 us |
| `sequencer_restart_landing` (unit) | fails, 112 errors |
| `sequencer_restart_hold` (unit) | passes |
| `make top-self-pkg` | passes, 46 scenarios |
| `make model-test` | passes, 185 tests |
| `top_lane_drift` with `+check_overwrite` | no overwrite fault to 37.65 ms; the full run had not ended when this was written |
| `top_lane_drift` with `+plant_unread` | fails at 37,631.261 us, as it must |

`sequencer_restart_hold` still expects the next dump to open at once after a
restart in B + 1 to B + 14 without a readout of the dump before, and
`trial_loss` in it an unheld restart in B + 6. Those cases state the rule
being replaced and will need changing with the mend. No test drives an early
reacquisition with `LINK` clear, where the framer never takes the dump
before. The tests were not run on a mended RTL.

### On the mend (028d72c)

d7375b4 holds the next dump after a reacquisition in blocks B + 1 to B + 18
and sends the opening walk, which ends dump 0 in the channels whose last
short integration the reacquisition cut. The dump before is flagged 0 and 2
by the specification now, and the model flags it so with `--reacquired`
below 15. On 028d72c, the routed RTL:

| Test | Result |
|---|---|
| `reacquire_before_landing` | passes: both controllers land dump 0 at 3966.428 us and dump 1 at 4048.328 us, each 4.322 us after its last channel ended it, 130 of 130 packets of dump 0 match the model with `--reacquired 3`, then dump 1's first packet; 60.63 ms in 98.8 min |
| `reacquire_before_landing_late` | passes: 130 of 130 packets of dump 0 match the model with `--reacquired 11`, then dump 1's first packet; 61.24 ms in 99.9 min |
| `sequencer_restart_landing` (unit) | passes, and leaves `UNIT_KNOWN_FAIL` |
| `sequencer_restart_hold` (unit) | passes with the cases of the old rule changed to the new one (d7375b4) |

The `top_lane_drift` run with `+check_overwrite` on f2ec5ef ended with 130
of 130 packets matching and no overwrite fault (65.78 ms in 156.3 min), so the
new check raised no false alarm there.
