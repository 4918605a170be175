# Framer count stage and a next state per copy in the framer and SPI port

The routed seed 1 of df5c7a5 (`runs/pnr_routed.md`) reached 33.43 MHz on
`clk_ctrl`, limited by a 22-level path from the framer's voted state through
the count selection, the record port and the byte logic into the byte paths'
`shared_held`. The framer and the SPI port with its register file also
computed their next state once from copy 0's vote, which left one next-state
logic and one voter under all three copies.

## Changes

The framer now registers the selected summed and dropped counts, the record
word and the memory or lane event word in the first cycle of a position, and
the lost count in the second. A position lasts five cycles and its header or
status byte is registered in the fourth, so the byte logic and the channel
flags read registers only (23fdeee). Each copy of the framer's state then
computes its next state from its own vote, with its own take and wait for the
next sum, and the byte paths' mismatch reaches the poison flag through a
register a cycle later (0cd4c31). The SPI port and the register file compute
their next state per copy as well. The read word is selected once, in a
datapath register loaded a cycle before the eighth rising SCLK edge is seen,
because three copies of that selection cost 1,179 logic cells (5251d3f).

## Out of context

`make ooc UNIT=framer` and `make ooc UNIT=spi_regs` with seed 1, `clk_ctrl`
asked 66.67 MHz, on a machine shared with other runs. The clock list of
`spi_regs` is new in `mk/flow.mk`; the run on 4382619 gave it on the command
line (`OOC_CLOCKS_spi_regs=clk_ctrl:50`). Levels are those of nextpnr's worst
path.

| Unit | Commit | Fmax MHz | Levels | Worst path | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| `framer` | 4382619 | 80.63 | 12 | `u_state` copy 1 to `g_path[0].u_path.shared_held` | 3,405 | 530 |
| `framer` | 23fdeee | 108.39 | 12 | `u_state` copy 0 to copy 2 (shared next state) | 3,496 | 668 |
| `framer` | 0cd4c31 | 104.68 | 11 | `u_state` copy 1 to `crc` | 3,814 | 669 |
| `spi_regs` | 4382619 | 115.17 | 7 | `u_port` copy 0 to copy 0 | 1,968 | 612 |
| `spi_regs` | 0cd4c31 | 125.16 | 8 | `u_port` copy 2 to `u_file` copy 2 | 4,112 | 612 |
| `spi_regs` | 5251d3f | 125.13 | 8 | `u_port` copy 2 to `read_word` | 2,933 | 660 |

Out of context the count selection reads the SRAM controllers' counts and
the record port from the unit's inputs, so the 22 levels of the routed design
show only as 12 here. We therefore also counted the LUT levels of the
synthesized netlists, with a carry chain as one level. The deepest logic into
`shared_held` fell from 13 to 8 levels, the next state's from 13 to 9, and the
deepest of the framer is now 11 levels, from the state through the byte path's
output into `crc` and into the registered mismatch. In the whole design the
count selection ends at `summed_count` and `dropped_count` and the record port
at `record_word`, so the paths from `g_sram[*].u_sram.summed_held` and from
`u_sequencer` no longer reach the byte logic.

## Next-state cones

`scripts/check_cones.py` flattens a synthesized netlist and follows each
copy's next-state inputs back to flip-flops and ports. It fails when logic
that reads the block's triplicated state lies in the cones of two copies, or
when a copy reads another copy's voter or an output voter. Its self-test
rewires copies 1 and 2 of one flip-flop to copy 0's input and must see that
fail.

```
check_cones: framer (all): 186 copy flip-flops, next-state cells per copy 246, 248, 245, none shared that reads the state (25 shared datapath cells)
check_cones: spi_regs (all): 612 copy flip-flops, next-state cells per copy 706, 706, 705, none shared that reads the state (82 shared datapath cells)
check_cones: xcorr_top u_framer.: 186 copy flip-flops, next-state cells per copy 344, 344, 342, none shared that reads the state (122 shared datapath cells)
check_cones: xcorr_top u_regs.: 612 copy flip-flops, next-state cells per copy 670, 669, 670, none shared that reads the state (79 shared datapath cells)
```

On the netlists of 4382619 it fails as it should, with 2,000 shared cells in
the framer and 1,476 in `spi_regs` out of context, and 2,401 in `u_framer` and
1,547 in `u_regs` in the whole design. The shared datapath cells are the channel
flags' comparisons of the count stage and the SPI inputs' logic, which read
no state. The whole-design lines are from the synthesis of 5251d3f, where
`check_tmr` still finds 202 registers of three copies each. In the whole
design the voted outputs of other blocks count as inputs of the block checked.

## Packets unchanged

`framer_packets` passes on every commit. Its vectors hold every dropped count
at zero, so it would not see the lost count lose its dropped part: with the
dropped count left out of `lost_count`, it still passed. A side-by-side
Verilator simulation of the framer against the framer of 4382619 was therefore
run once outside the repository, both with the same inputs and answers, six
dumps of random counts (155 channels with dropped counts), one and two passes,
stale answers and an SRAM reset. Every output matched in every cycle:

```
PASS framer_compare: 10249001 cycles compared, 2048540 data symbols, 474 packets, 155 channels with dropped counts, 0 differences
```

With the dropped count left out of `lost_count` it reported differences from
cycle 1,403,426. Removing the registered mismatch from the poison flag fails
`framer_packets` (packet 5 keeps a good CRC), and taking the timebase's upper
half from bits 31:16 fails `spi_regs_access`. Taking the read address bit from
`mosi[1]` a cycle ahead still passed, since MOSI is stable across the rising
edge in mode 0, so that variant is equivalent at legal SPI timing.

## Whole design

`make synth` and `make pack`:

| RTL | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|
| 4382619 (RTL of 1a985a2) | 68,413 (81.8%) | 64,424 |
| 0cd4c31 | 70,885 (84.7%) | 64,563 |
| 5251d3f | 69,576 (83.2%) | 64,611 |

The design grows by 1,163 logic cells (1.7%), most of it the framer's and the
port's three next-state logics. The routing demand that limits this design
grows with it.

`make lint`, `make unit` (30 of 32, the two listed FIFO capacity tests fail as
before) and `make top-ci` (`top_smoke`, two packets) pass on 0cd4c31 and
5251d3f. `make top-ci` was run with Verilator's `--build-jobs 1` instead of 4.
Place and route was not run, so the routed `clk_ctrl` after these changes is
unknown, and the crossing check was not run again.
