# Held counts in block RAM

The packed image was at 87.9% of the logic cells and did not route. The
router's longest-lasting overuse sat beside SRAM 1's pins, where SRAM 1's
controller, its held summed and dropped counts and the framer's count
selection are placed, and the framer's `dropped` and `sram_summed` selection
nets led it (`runs/pnr_congestion.md`). Each controller held its 32 channels'
counts in 1,664 flip-flops, and the framer took all 64 channels of both
arrays and selected one through 32-way multiplexers.

We moved the held counts into a block RAM in each controller. A word is the
(72,64) codeword of the count word with the 38 data bits that are always zero
left out, so 34 bits. The controller writes it at each snapshot, a sweep in
the SRAM domain repairs and counts its errors as part of memory 3 or 4, and
the framer addresses both stores from its channel and decodes the word a
cycle later. The framer's count stage moved by one cycle and still ends
inside the start symbol. The repairs and the scrubber's refreshes wait while
the framer reads out, because block RAM gives no defined read data on one
port while the other writes the same word. The design is in the unit
document, sections Held counts and Framer.

The first version took the sweep's whole decode in one cycle, which became
the controller's longest path (8.76 ns, 9 levels, `u_held.sweep_word` to
`u_held.repair_counts`). The syndrome and the correction now take a cycle
each, and the longest path is back in the sequencer.

## Figures

`make fit` before on 503e60a (main) and after on 0907e69, whose RTL is the
final one. LUT4, CCU2C and DPR16X4 are Yosys's counts of the flattened
synthesis. The first version, 5a487c2, packed into 72,714 cells with 57,438
flip-flops, and the sweep split added 80 of each. The out-of-context runs are
`make ooc UNIT=framer` and `make ooc UNIT=sram_ctrl`, each clock asked a third
above its own frequency. The before runs ran side by side with the before fit,
the after runs later, on a shared machine.

| Figure | Before, 503e60a | After | Change |
|---|---|---|---|
| Packed TRELLIS_COMB | 73,539 (87.9%) | 72,794 (87.0%) | -745 |
| TRELLIS_FF | 58,914 | 57,518 | -1,396 |
| LUT4 | 59,846 | 59,091 | -755 |
| CCU2C | 3,270 | 3,273 | +3 |
| DPR16X4 | 882 | 882 | 0 |
| DP16KD | 140 | 144 | +4 |
| Framer out of context, LUT / FF | 3,452 / 669 | 2,089 / 669, 5a487c2 | -1,363 / 0 |
| Framer Fmax, `clk_ctrl` (target 66.67 MHz) | 103.31 MHz | 97.02 MHz, 5a487c2 | -6% |
| SRAM controller out of context, LUT / FF / EBR | 4,196 / 2,918 / 1 | 4,405 / 2,221 / 3, 0907e69 | +209 / -697 / +2 |
| SRAM controller Fmax, `clk_sram` (target 160 MHz), seed 1 | 134.50 MHz | 114.16 MHz, 5a487c2; 125.23 MHz, 0907e69 | -7%, 0907e69 |
| The same, seed 2 | 133.37 MHz | 114.26 MHz, 0907e69 | -14% |

The framer's selection and its wide ports are gone (-1,363 LUT), but each
controller gained about 210 LUT for the snapshot encoder, the sweep's check,
correction and repair encoder and the write multiplexers, and the framer keeps
a decoder, so the image lost 755 LUT4 and 745 packed cells rather than the
1,400 hoped for. The flip-flops fell by 1,396. A 34-bit word with a read port
in each domain takes two DP16KD in true dual-port mode, whose ports are at
most 18 bits wide, so the stores take four DP16KD where two were planned. The
image is still far above the 70% aim, and place and route, which would show
the effect on the congestion beside SRAM 1, was not run.

The framer's longest path now runs from the state through the controller
select and the count decoder into `summed_count` (10.31 ns, 12 levels, against
9.68 ns, 11 levels, into the CRC before), still 45% above its target. In the
image the store's output adds the wire from the controller to the framer,
inside a 20 ns cycle. Both `clk_sram` figures fail the out-of-context target
of 160 MHz, as before. With the sweep split, the worst path is
`u_state` to `fixed_source` in the sequencer on both seeds (7.99 ns and
8.75 ns, 10 levels), logic that this change did not touch, where main's worst
paths had 9 levels (`u_state` to `u_prepared`, 7.44 ns, and `u_take` to
`u_drain.u_present`, 7.50 ns). The seed-2 figure is below the 120 MHz that the
controller runs at, so the controller is slower out of context after the
change, and we have not found why. Two trials on seed 1 in scratch copies of
0907e69, not committed, narrow it down. With the store's hold-off on the
pipeline's event pulse tied low, the controller reached 127.58 MHz with the
same 10-level path, so that input is not the cause. With the store removed
and its outputs tied to zero, it reached 138.81 MHz, its worst path back in
the datapath (`read_half` to `u_copy_a.base`, 8 levels). So the store's
presence costs the sequencer's fixed-decision path a level, through mapping
or placement, although no store signal lies on that path. The before and
after runs of each seed ran side by side.

## Tests

| Test | What it checks | Planted bug and how it failed |
|---|---|---|
| `held_counts_readout` | every channel's counts read back one `clk_ctrl` cycle after the address, not before, and a new snapshot replaces them | address bit 0 dropped: 24 errors, channel 1 read channel 0's counts |
| `held_counts_single` | a one-bit error in each of the 34 bits of seven words is read corrected, repaired and counted once as corrected | corrected words not repaired: 714 errors, "channel 0 bit 0 not repaired" |
| `held_counts_double` | a two-bit error reads uncorrectable, is written back as an empty channel with 8191 dropped and counted once as uncorrectable | write-back without the empty-channel word: 144 errors |
| `held_counts_held` | no repair or count while the framer reads out or the controller counts, then exactly one | repair ignoring the readout: 2 errors; repair ignoring the controller's count: 1 error |
| `held_counts_race` | a snapshot 0 to 69 cycles behind a one- or two-bit error is never replaced by the sweep's write-back | no cancel of the reads in flight: 8 errors, "snapshot 0 cycles behind was replaced" |
| `held_counts_reset` | no repair while the SRAM domain is in reset, one after it | sweep not stopped by the reset: 1 error |
| `held_counts_refresh` | a refresh waits while the framer reads out, a landing snapshot does not | refresh written during the readout: 1 error |
| `framer_count_flips` | 195 packets match the model with one bit wrong in every count word read | framer without correction: packets 0, 1, 2 and on differ in flags and summed count |
| `framer_count_double` | with two bits wrong in channel 3's word the framer holds summed 0 and dropped 8191 for that channel | framer without the empty-channel value: 65,934 errors, "channel 3 read as summed 1100 dropped 0" |

`framer_count_double` was first written with three bits wrong, which the
framer miscorrected into another count (summed 1100), as a (72,64) code
does. With two bits it passes.

`framer_packets`, `framer_link_reset` and the five `sram_upset` tests were
moved to the new ports and pass. The `sram_upset` tests now compare the two
controllers' stored words.

The SRAM controller was also run against the one of main in a copy of the
equivalence testbench (`make sram-equiv` compares two controllers with the
same ports, so it cannot take main's). Every output of the two was compared
each cycle as before, and the held word of a channel that changes with every
control cycle was decoded and compared with main's `summed` and `dropped` at
every control cycle in which they had been steady for eight SRAM cycles.

| Seed | Run | Outputs | Held count checks (non-zero) | Differ |
|---|---|---|---|---|
| 1 | 3 dumps, FIFO and add-copy upsets | equal | 283,397 (97,746) | 0 |
| 2 | 2 dumps, SRAM resets, shadow writes | equal | 200,047 (0) | 0 |
| 3 | 2 dumps, control resets | equal | 210,972 (47,139) | 0 |

Seed 2 lands no dump, so its counts stay zero and its checks only show the
store's zeros. The comparison gave the same figures on 5a487c2 and 0907e69.
With the snapshot's channel bit 0 forced to zero it reported held mismatches
from the first landed dump on.

The first two packets of `top_smoke` (the CI check) matched on 5a487c2 and
0907e69. The whole of `top_smoke` (`make top-run-top_smoke`) passed on
0907e69, whose RTL the later commits keep.

```
  RESULT dumps 2 packets 260 faults 0
top_smoke: 125.32 ms simulated in 126.5 min, 0.99 ms a minute
  check: 260 packets compared of 260 expected and 260 received, 0 differ
top_smoke: PASS
```

The other top-level scenarios, the fault campaigns, the netlist smoke run and
place and route were not run on this change.
