# Frame store upsets of the access lanes and of a waiting word 16

Two findings of the design review on the frame store had no test. For DR-23,
`lane_store_upsets` flipped the commit and read counts and their synchronizers,
but not the registers that say which lane a memory access belongs to. For
DR-26, nothing cleared the valid bit of a word register holding word 16.

## Tests added

`tb_lane_store` has two more tests, both in `make unit`.

`lane_store_lane_upsets` flips one bit of one copy of `u_put_turn`,
`u_write_field`, `u_read_turn`, `u_issued_lane`, `u_fetched_lane`,
`u_decoded_lane` or a lane's `u_rewind`, 1,400 times at random points during
traffic. Half the upsets wait for a cycle in which the register is used (a write
staged, a read issued, a word in the fetch or decode stage), and each register
must be hit at least 60 times so. The flipped copy must equal the other two
after the next edge of its clock. After the 1,400 upsets the test resets the
lane domain 24 times while frames are read and flips one copy of a rewind flag
that is set. The rewind flags are clear in the first part, because only a lane
reset sets them.

`lane_store_word_upset` waits until a lane's word register holds word 16 with
`word_ready` low, clears `word_valid` between two core edges, and does so 100
times with a fifth of the takes skipped. The contract moves the read count at
the memory read of word 16, so the frame ends after word 15 and the lane's next
word must be its next frame's header with `word_first`. After each upset every
lane must deliver two more whole frames.

Both use a new check that watches the memory after every lane clock edge. Each
word that changes must be the code of a word its lane put at that address no
more than four lane clocks before. A word sent into another lane's slot is then
caught even where that slot is overwritten before it is read. The check runs in
the traffic, upset and overrun tests as well, but not in the memory and reset
tests, whose planted bit errors and reset edges it cannot predict.

## Results

`make -j2 UNIT_DIR=build/lanetest2/unit unit-lane_store_<test>` in the working
tree, and plain `make unit-lane_store_<test>` in a clean checkout of 73ff895
with the same outcome.

| Test | Result | Figures |
|---|---|---|
| `lane_store_traffic` | passing | 845 frames, 16,018 writes watched, header latency 7 to 10 |
| `lane_store_memory` | passing | unchanged |
| `lane_store_resets` | passing | unchanged |
| `lane_store_upsets` | passing | 300 upsets, 6,699 writes watched |
| `lane_store_overrun` | passing | 24 overruns, 7,377 writes watched |
| `lane_store_lane_upsets` | passing | 1,400 upsets, 114 to 194 in use per register, 22 of a set rewind flag |
| `lane_store_word_upset` | passing | 100 words 16 cleared, 1,206 frames delivered |

```
PASS lane_store_lane_upsets: 304 303 308 294 frames delivered, 1211 committed, 380 aborted, ...
  u_write_field: 186 upsets, 126 while in use
  u_decoded_lane: 206 upsets, 143 while in use
  u_rewind while set: 22 upsets in 24 lane resets
PASS lane_store_word_upset: 297 307 301 301 frames delivered, 1306 committed, 335 aborted, ...
```

All seven also pass with `+seed=1` to `+seed=4` on the same build.

## Planted bugs

Each bug was planted in a copy of `lane_store.sv` outside the checkout and built
with `UNIT_PLANT_FROM` and `UNIT_PLANT_TO`. All seven frame store tests ran on
each copy.

| Bug in the copy | Failing tests | First failure of the new test |
|---|---|---|
| Write address lane and slot taken from copy 0 of `u_write_field` | lane_upsets, resets | `lane 0 slot 3 word 0 written with ..., the word put for lane 0 slot 2 word 0` |
| Put turn taken from copy 0 of `u_put_turn` | lane_upsets, resets | `lane 2 word 7 of frame 2 not at address 263 within four lane clocks` |
| Read address lane taken from copy 0 of `u_read_turn` | lane_upsets, resets | `lane 2 frame 2 word 8: 64db66bbece5b80e, expected 8df7277165b36df6` |
| All copies of `u_fetched_lane` loaded from copy 0 of `u_issued_lane` | lane_upsets, resets | `lane 2: word 47ccb0a4fd3d7158 moved or withdrew while it waited` |
| All copies of `u_decoded_lane` loaded from copy 0 of `u_fetched_lane` | lane_upsets, resets | `lane 3 frame 22 word 1: d1dc4b4ddf70b435, expected bacddfee2167c54b` |
| Word register picked by copy 0 of `u_decoded_lane` | lane_upsets, resets | `lane 2: header b613000000000045 with no frame expected` |
| Read count rewind of every copy taken from copy 0 of `u_rewind` | lane_upsets, resets | `lane 1: header ba91000000000001 with no frame expected` |
| Each copy of `u_read_turn` counting on from its own value | lane_upsets | `u_read_turn copy 2 bit 1 not repaired: 00 against 02 02` |
| Read count moved at the take of word 16, the next frame waiting for it | word_upset, lane_upsets, resets | `lane 3 header of frame 7 not offered within 16 core cycles of its write`, then `lane 3: 0 of 2 frames delivered, traffic stopped` |

Every copy-0 bug also fails `lane_store_resets`, whose resets of copy 0 alone
act as an upset of all of copy 0 at once. The last bug fails
`lane_store_lane_upsets` only in its lane reset part. Words sent into another
lane's slot were seen with other seeds of the first bug (`+seed=2`: `lane 0
slot 1 word 8 written with ..., the word put for lane 2 slot 1 word 8`).

## Not run

The upsets are single bits in one copy at a time. No test clears the valid bit
of a word other than word 16 or sets a clear one, and the rewind flags were
flipped while set only after lane resets of all copies. The planted bugs ran on
the default seed only, apart from the first. `fault_protected` and the
top-level tests were not run.
