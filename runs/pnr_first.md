# First place-and-route attempts of the whole design

Once the design packed below the device's size, the whole top level was given
to nextpnr-ecp5 0.11 on the real LPF with the committed seed (1), as `make pnr`
runs it (`--placer static`, no allow-fail option), and beside it with the heap
placer. No placement was legalised, so there is no timing, no picture and no
crossing check of the whole design yet. The runs were made on exports of the
named commits under `/var/cache`, three threads each, beside other work on
the machine.

| Netlist | TRELLIS_COMB | Placer | What happened |
|---|---|---|---|
| 84a521b and lane stores in progress | 79,356 (94%) | heap | stopped after 2 minutes: `Unable to find legal placement for cell 'g_lane[2].u_group.g_lane[1].u_core.u_frame.crc_next_LUT4_Z_7' of type 'TRELLIS_COMB' after 10001 attempts` |
| 84a521b and lane stores in progress | 79,356 (94%) | static | `Strict legalising 103515 cells...` for 33 minutes, then stopped |
| 1d1d3d3 | 73,398 (87%) | static | `Strict legalising 100066 cells...` for 30 minutes, then stopped |
| 1d1d3d3 | 73,398 (87%) | heap, and heap with `--placer-heap-beta 0.95` | no placer iteration reported after 26 and 19 minutes, then stopped |
| 1d1d3d3 | 73,398 (87%) | sa | initial placement of 103,000 of 138,640 cells in 4 minutes, slowing, then stopped |
| b2e4eba | 67,570 (80%) | static | `Strict legalising 97368 cells...` for 55 minutes, then stopped |
| b2e4eba | 67,570 (80%) | heap | no placer iteration reported after 61 minutes, then stopped |
| b2e4eba | 67,570 (80%) | heap, 10,000 attempts a cell | stopped after 6 minutes: `Unable to find legal placement for cell 'u_error_log.uncorrectable_full[1]_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts` |

Each placer reaches its strict legalisation, which places cells one at a time
into legal slice positions, and does not come out of it. The units placed out
of context (lane store, lane core, corner turn, plane, sequencer, SRAM
controller, a row of the array) all legalise in minutes, and so did a small
stand-in top with the lanes' I/O primitives, so no single unit is known to be
unplaceable.

## What may limit it

An ECP5 slice holds two logic cells and two flip-flops, and both flip-flops must
share one clock, one set/reset and one clock enable. The b2e4eba netlist has
64,136 flip-flops (76%) in 1,128 such control sets, counting the kept copies
on the nets they sit on, 306 of them with a single flip-flop. Its flip-flops
alone need at least 32,284 of the 41,820 slices (77%), beside the 33,785
(81%) its logic cells need, and nextpnr pairs 21,447 of them with the logic
cell feeding them (23,839 in 1d1d3d3), so these must share that cell's slice.
Filling 80 to 87% of the logic cells with those pairs, while every slice's
two flip-flops agree, may be beyond the greedy legaliser, or one cell may have
no legal position at all, as the heap placer's message suggested for a lane's
CRC logic at 94%. With its attempts limited to 10,000 a cell (given as
`--placer-heap-cell-placement-timeout 214748`, which this build reports as a
limit of 10,000 attempts), the heap placer gave up at 80% on a different cell, a flip-flop of the error log with its own synchronous
set and a clock enable from a carry chain. A different cell each time points to
the density of slices with agreeing control sets rather than to one cell that
can never be placed, but this was not shown.

## Next

* Check the two cells the placers gave up on for a position no slice can
  give, and merge control sets in the RTL: enables and resets that registers
  do not need, and the 306 single flip-flops.
* A synthesis with `-nodffe`, which turns clock enables into logic and so
  merges control sets, needs 93,990 logic cells (112%) and does not fit, so
  control sets have to be merged in the RTL, where enables are not needed.
* Fewer flip-flops: the array holds 29,000 of them in its broadcast tree,
  accumulator rings and gather trees.

## Follow-up

The cause, the set/reset nets rather than a single cell, and the placement
flow that followed are in `runs/pnr_repair.md`.
