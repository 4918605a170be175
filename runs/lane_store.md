# Lane frame store in place of the lane FIFOs

## Cause

The whole image packed to 105,868 TRELLIS_COMB against the device's 83,640.
The sixteen lane receivers were the largest part. Each `lane_core` carried its
own `async_fifo` of 32 codewords in LUT RAM, with triplicated Gray pointers,
their synchronizers and an encoder, which was about half of the lane. A group
of four lanes came to 7,283 LUT equivalents in today's flow.

## Change

Each group of four lanes now shares one `lane_store`, as the unit document
specifies under *Frame store*. The memory is 512 codewords of 72 bits, which
synth_ecp5 infers as two DP16KD in 512 x 36 mode. The lanes are taken in turn,
one a lane clock, through one encoder into a write stage, and the core side
reads them in turn through one decoder into a word register per lane. The lane
no longer buffers anything: `lane_frame` puts each payload word with its index
as it completes and the header, with `put_commit`, after an accepting verdict.
The FIFO, the slot holder, the abort and the room check left the lane, and
`lane_rx` went with them.

The contract was revised while the store was built. The store follows the
revised text: the turn counters, the write address's lane and slot and the lane
of each read are triplicated, a lane is read only when its word register is
free or being taken, and a lane reset alone lets the core side finish the frame
it has begun before the read count returns to 0. These triplicated registers
and the per-lane rewind flag that the lane reset needs cost about 180 LUTs.

Two readings were taken where the text leaves room. A put is in the memory by
the fourth lane clock edge after the one that samples `put_valid`. Writing it
in the clock of its turn instead, encoder included, reached only 141.8 MHz.
A frame once begun is read to its end even when eight commits behind it bring
the counts level, as the testbench's overrun test expects.

## Cells of `lane_group #(.GROUP(0))`

`make synth TOP=lane_group SYNTH_PARAMS="GROUP=0"`. The baseline is commit
84a521b, the first with today's synthesis script, whose lane RTL is still that
of 5d49a79. LUT equivalents count LUT4, two per CCU2C and four per
TRELLIS_DPR16X4.

| Build | LUT4 | CCU2C | TRELLIS_DPR16X4 | DP16KD | TRELLIS_FF | LUT equivalents |
|---|---|---|---|---|---|---|
| Before, 5d49a79, script of 5d49a79 | 6,084 | 504 | 144 | 0 | 3,838 | 7,668 |
| Before, 84a521b | 6,531 | 88 | 144 | 0 | 3,838 | 7,283 |
| After, 80cfeae | 4,414 | 90 | 0 | 2 | 2,825 | 4,594 |

The group loses 2,689 LUT equivalents (37%), about 10,800 over the image. The
aim of about 4,500 is missed by 94. Alone, `lane_core` synthesizes to 846 LUT
equivalents and `lane_store` to 1,217, of which the decoder takes 223, the
encoder 72, the triplicated cells and their voters 321 and the multiplexer of
the four lanes' put words about 193.

## Timing out of context

`make ooc`, each clock a third above its own frequency, in a clean checkout of
80cfeae with nextpnr on two threads.

| Unit | Seed | `clk_lane` (200 MHz asked) | `clk_core` (120 MHz asked) |
|---|---|---|---|
| `lane_store` | 1 | 208.3 MHz | 126.7 MHz |
| `lane_store` | 2 | 207.4 MHz | 128.0 MHz |
| `lane_store` | 3 | 201.6 MHz | 129.7 MHz |
| `lane_core` | 1 | 191.1 MHz | - |

```
lane_store seed 1: 7.90 ns, 10 logic levels, clk_core: fetched -> decoded_corrected
                   4.80 ns,  4 logic levels, clk_lane: u_put_turn -> staged_data
                   1.80 ns, clk_lane -> clk_core: u_commit -> u_commit_sync.u_meta
lane_core seed 1:  5.23 ns,  6 logic levels, clk_lane: u_control.u_state -> u_control.u_state
```

The store's core side is limited by the shared decoder, as the FIFO's was. Its
lane side was first limited by the voted turn, which fed the write data, the
stage's valid and the commit at once. Each of those now has its own voter, and
the counts are compared a cycle before the lane's turn. `lane_core` misses
200 MHz by 4.5 per cent in its lane control, unchanged by this work.

## Runs

* `make lint`: clean.
* `make top-self-lane`: PASS. Every lane receives the same frames as before
  the change (150 to 302 each, none lost).
* `tb_lane_store`: `make unit-lane_store_traffic` and the memory, resets,
  upsets and overrun tests pass in a clean checkout of 6a963db, and the same
  five pass on seeds 1 to 4 built by hand. Header latency is 7 to 10 core
  cycles.
* `make check-tmr` on the group: 30 triplicated registers, 90 copies, all
  present.
* `make top-first-top_smoke` in a clean checkout of 80cfeae: PASS, the first
  two packets of dump 0 equal the model's, 7.10 ms simulated in 9.0 minutes,
  `LANE_FLAGGED 0000`.

## Not run

The whole image was not synthesized or packed again, so the new total of
TRELLIS_COMB is an estimate from the group. `lane_group` was not placed, so the
path from the lanes' put registers into the store's write stage is checked only
in the full placement. The Icarus four-state run was not repeated.
