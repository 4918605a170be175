# Fault campaigns: protected state and datapath

The campaigns run `fault_short` in the fault harness with many upsets in each
run. `tests/fault/plan.py` draws the plans from the site table with seed 1 and
they are committed as `tests/cases/fault_*.plan`. `make -j3
fault-campaign-protected` and `make -j3 fault-campaign-datapath` run them and
print the tables below with `tests/fault/campaign.py`. Every run below is on
the RTL of main at 6971bb1.

## How upsets share a run

A triplicated copy is written every cycle from its own vote, so a copy that an
upset flips agrees with the other two again at the next edge of its clock,
whether or not the register has an enable. A reset chain copy is repaired when
its ones have shifted through, at most 128 cycles. The harness checks this for
every upset: 5 us later the copy must agree with its vote (`q` equal to `v`),
or the chain must be all ones again, and it prints `HELD` otherwise. Upsets of
one register, any copy and any bit, are at least 20 us apart and any two
upsets at least 1 us apart, so a repaired copy never meets a second upset of
its register. Copies 0 and 1 share the first run and copy 2 has the second.

A RAM word is repaired by its own traffic or by the scrubber, up to 18.57 ms
for an idle SRAM word, which is longer than the run. We therefore hit each RAM
word at most once in a run, and in the SRAMs at most one of the two 36-bit
words of a codeword. The words are drawn at random, with two of the four
register shadow words at the top of each SRAM forced in.

## Protected campaign

Both runs stopped sending packets in the readout, each right after an upset
of the link domain's reset chain, so each was stopped once the stall
was certain and judged on the packets it had sent. Every packet received
matches the model, with the corrected words counted in three channel trailers
of the first run and one of the second (`check.py --allow-corrected --packets`).
No copy was still holding its upset 5 us after it.

| Run | Upsets applied | Copies held | Packets received | Outcome |
|---|---|---|---|---|
| `fault_protected_1`, copies 0 and 1 | 3,852 of 6,405, to 20.3 ms | 0 | 17 of 65, none after 13.64 ms | escape, readout stalled |
| `fault_protected_2`, copy 2 | 1,607 of 3,630, to 15.1 ms | 0 | 8 of 65, none after 9.69 ms | escape, readout stalled |

The sites and bits below count the upsets that the runs applied before they
were stopped. RAM bits are one bit in each word hit.

| Class | Site kind | Sites hit | Bits hit | Bits planned | Bits in all |
|---|---|---|---|---|---|
| triplicated | reset synchronizer chain copy | 83 of 87 | 304 | 552 | 552 |
| triplicated | register copy | 595 of 663 | 4,246 | 7,770 | 7,770 |
| RAM | lane FIFO | 4 of 4 | 75 | 128 | 147,456 |
| RAM | corner-turn slot table | 8 of 8 | 37 | 64 | 9,216 |
| RAM | corner-turn bank | 4 of 4 | 64 | 128 | 589,824 |
| RAM | cell sum store | 88 of 96 | 188 | 384 | 46,080 |
| RAM | short-integration plane | 9 of 9 | 151 | 288 | 1,327,104 |
| RAM | clock-crossing FIFO | 2 of 2 | 7 | 16 | 2,304 |
| RAM | channel table | 6 of 6 | 22 | 36 | 768 |
| RAM | SRAM controller count RAM | 2 of 2 | 16 | 32 | 9,216 |
| RAM | external SRAM 0 | 1 of 1 | 165 | 317 | 2,506,896 |
| RAM | external SRAM 1 | 1 of 1 | 184 | 319 | 2,506,896 |

### Escape: a link reset chain copy stalls the readout

The link domain's reset synchronizer has three two-stage chains. An upset of
the last stage of one chain (`u_clocks.u_rst_link`, copy 0 at 14,065.274 us in
the first run, copy 2 at 9,885.098 us in the second) drops that copy's reset
for one cycle. The framer's sum register is untriplicated and is cleared, and
its load blocked, while any copy is in reset (`rst_n != 3'b111` in `framer`).
The response handshake itself is not gated, so the read response of that cycle
is taken from the SRAM controller and lost, or a sum already held is dropped.
The voted framer state has already counted the sum as delivered, so it waits
for a sum that never comes and no further packet is sent. No packet followed
in the 6.2 ms that the first run went on after its stall, so the dump cadence
is lost, and no run went on long enough to show what restarts the readout.

Both upsets fell inside a packet, and the packet they fell in was never
completed. The same chain's upsets before the readout began (5,940 us) did
nothing. Two shorter runs of the second run's plan, both stopped after 10
packets, settle the cause:

| Run | Upsets | Packets | Outcome |
|---|---|---|---|
| `fault_bisect_1`, the link chain copy 2 upset alone at 9,885.098 us | 1 | 8 of 10, then 8,690 fill symbols to the 11.0 ms limit | escape, readout stalled |
| `fault_bisect_2`, every other upset of `fault_protected_2` to 10.14 ms | 1,021 | 10 of 10 | masked, one corrected word counted in a trailer |

```
fault_bisect_1
  TIMEOUT after 11.0 ms with 1 of 1 dumps
  dump link: 8 packets (8 good, 0 failing their CRC), 1 dumps, 0 cut short, 0 code and 0 disparity errors, 0 stray symbols, 8690 fill symbols, 0 realignments
  check: missing: 10 packets asked for, 8 received
```

The fix we propose is to clear `next_valid` and block `load` with the voted
link reset, as the datapath elsewhere does, or to gate `resp_ready` the same
way so that no response is taken while it cannot be stored. The SPI port's
`spi_miso_oe` uses the same all-copies test (`rst_n == 3'b111`), so one copy's
reset pulse there releases MISO for one cycle of a read. We found that one by
reading the RTL, and no run hit it.

## Datapath campaign

RESULTS_DATAPATH

## Speed

RESULTS_SPEED

## Not covered

Neither protected run reached the end of its plan. The dumps judged the
upsets of copies 0 and 1 on channels 0 to 16 only and those of copy 2 on
channels 0 to 7, and the status packet, which carries the corrected counts per
memory, was never received. The upsets after the stalls were applied and their
repair checked, but no dump judged them. Upsets at and after 20.3 ms in the
first run and 15.1 ms in the second were not applied. The plans stay as they
are, and a rerun after the framer fix would judge them in full.

RAM words are a sample with one bit each, from one word in 27 of the lane
FIFOs to one in 400 of the SRAMs (table above). The device models (the multipliers'
pipeline registers, the output DDR) and the harness's lane sampler are not in
the site table. Upsets of combinational logic, clocks and the configuration
memory are outside these campaigns. `fault_short` has one dump, so the
boundary between two judged dumps and the scrubber's walk of an idle SRAM are
not exercised.
