# Corner turn area

The corner turn packed to 10,156 logic cells out of context, four times the
requirements' estimate of 2,500 LUTs. Most of the excess sat in three places
outside the timebase. The 512 valid bits were single flip-flops, each behind a
LUT for its set and release, and the read took a column of 16 of them through
a 32:1 select of about 500 LUT4. The clamped counts sat in 76 LUT RAMs of 16 x 4
(6 cells each in the pack). And every lane of every write group picked its
slot check out of two 16-bit masks from the timebase with two 16:1 selects.

We moved the valid bit and the clamped count of each slot into one 9-bit byte
of a block RAM row (`corner_slots`), one block RAM per half of the slots and
write group, 8 in all. The row is read at the issue of each vector and held to
the next, which is where the valid column and the clamped counts were used
before. A set writes its own byte. A release clears the valid bits of its row
and waits when a set of another row of its half has the write port. While the
timebase does not run, a sweep clears one row of each half a cycle, 16 cycles
for all, and the timebase stops for at least 17. The masks became two 5-bit
bounds (spectra below the bound), so each lane compares its spectrum with them.
In the timebase the next block is now worked out once from the voted block, and
the acquisition count steps up or down through one adder per copy.

The first placement of the change reached only 88.5 MHz, because the slot
memory's write address waited for the frame decision, which itself waits for
the voted timebase state and the lane turn. A decision that may set now takes
the write port from a release even when it refuses, and the memory ignores
sets while the timebase does not run, so the set leaves out the timebase
state. A release then waits a cycle longer at most, which no read can see.

Both runs are `make synth TOP=corner_turn` with `flow/synth.tcl` and a pack
with `nextpnr-ecp5 --out-of-context --pack-only`, the first on commit 84a521b.

| Corner turn | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | TRELLIS_COMB |
|---|---|---|---|---|---|---|
| Before (84a521b) | 8,272 | 572 | 76 | 4,577 | 32 | 10,156 |
| Slot state in block RAM, spectrum bounds | 6,969 | 575 | 12 | 4,069 | 40 | 8,479 |
| Shared block step, one count adder, write port off the decision | 6,922 | 508 | 12 | 4,069 | 40 | 8,274 |
| Change | -1,350 | -64 | -64 | -508 | +8 | -1,882 |

Out of context with `make ooc UNIT=corner_turn OOC_CLOCKS_corner_turn=clk:90`
(target 120 MHz, seed 1), before and after:

| Corner turn | Fmax | Worst path |
|---|---|---|
| Before (84a521b) | 92.84 MHz | acquisition state to a lane's slot check, 12 levels |
| Slot state in block RAM (first placement) | 88.46 MHz | lane turn to the slot memory's write address, 11 levels |
| After | 103.73 MHz | acquisition state to a lane's slot check, 11 levels |

```
clk                             103.73   120.00   -13.6%  FAILED
  9.64 ns, 11 logic levels, posedge clk -> posedge clk: u_timebase.u_acquire.g_copy[0].u_cell.q_TRELLIS_FF_Q_3 -> g_group[1].u_write.frame_writable_TRELLIS_FF_Q
```

The unit still misses the target a third above 90 MHz, as it did before.

The behaviour at the ports was checked by a testbench (not committed) that
runs the corner turn of commit 84a521b and the changed one side by side on 16
lanes for 600,000 cycles and compares every output in every cycle. It covers
the acquisition, a reacquisition after twelve lanes move by 3300 cycles, lanes
that unlock or are disabled, dropped, cut and corrupt frames, uncorrectable
words, a reset of one copy and of all three, and 40,522 vectors. It found no
difference, for the first change and for the final one. With the release of one half removed it failed at cycle 125,645.
The deferred release never occurred in that run, so it is checked only by the
reasoning above, and the free-running timebase and the shortest stop were not
reached.

`make lint` is clean. `make top-first-top_smoke` passed on the first change
(slot state in block RAM and spectrum bounds) and again on the final one, each
run from an export of 84a521b with the changed corner files, since the lane RTL
in the working tree was being changed:

```
  check: 2 packets compared of 2 expected and 2 received, 0 differ
  check: PASS
top_smoke: PASS
```

The full set of top-level tests, the fault campaigns and the whole design's
synthesis and pack were not run.

The cut is 1,905 cells, short of the 2,000 aimed at. The remaining large parts
are the timebase's three copies (about 3,900 LUT equivalents before, of which
the voters of its 321 bits per copy are about 960), the four decoders of the
read and the write groups' input selects and encoders.
