# Fault campaigns: protected state and datapath

The campaigns run `fault_short` in the fault harness with many upsets in each
run. `tests/fault/plan.py` draws the plans from the site table with seed 1 and
they are committed as `tests/cases/fault_*.plan`. `make -j3
fault-campaign-protected` and `make -j3 fault-campaign-datapath` run them and
print the tables below with `tests/fault/campaign.py`. Every run below is on
the RTL of main at 6971bb1.

## How upsets share a run

A triplicated copy is written every cycle from its own vote, so a copy that an
upset flips should agree with the other two again at the next edge of its
clock, with or without an enable. A reset chain copy is repaired when its ones
have shifted through, at most 128 cycles. The harness checks this for every
upset. 5 us later the copy must agree with its vote (`q` equal to `v`), or the
chain must be all ones again, and it prints `HELD` otherwise. No copy was
held in the 5,459 upsets applied. Upsets of
one register, any copy and any bit, are at least 20 us apart and any two
upsets at least 1 us apart, so a repaired copy never meets a second upset of
its register. Copies 0 and 1 share the first run and copy 2 has the second.

A RAM word is repaired by its own traffic or by the scrubber, up to 18.57 ms
for an idle SRAM word, which is longer than the run. We therefore hit each RAM
word at most once in a run, and in the SRAMs at most one of the two 36-bit
words of a codeword. The words are drawn at random, with two of the four
register shadow words at the top of each SRAM forced in.

## Protected campaign

Two runs with 5,459 upsets applied found one escape. An upset of one copy of
the link domain's reset synchronizer stalls the readout, through a framer
register that is cleared while any copy is in reset.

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

Three runs, all finished, with 18 upsets. One cell accumulator upset moved
one sum by its bit's weight, two framer upsets each cost one packet of one
pass through a deliberately wrong CRC, and nothing stalled or lost its
cadence.

Each datapath run has one upset in each of four units while the dump
integrates (3.2 to 4.5 ms, with the readout from 6.19 ms) and one in each of
two units in the readout (8.0 to 8.5 ms and 11.0 to 11.5 ms). Each upset is
drawn uniformly over the bits of its unit's untriplicated registers, which
the site table finds as every variable assigned in an `always_ff` outside the
triplication construct and the RAMs. The units of the integration have
different footprints (a lane in every baseline of its antenna, a cell in one
baseline, a plane row in its own baselines, an SRAM controller in whole
channels), and the readout upsets fall in different packets. Each run stops
after 20 packets (channels 0 to 19) to fit the machine.

| Run | Unit | Register, bit | Time (us) | Damage in packets 0 to 19 |
|---|---|---|---|---|
| 1 | lane | `g_lane[0]...g_lane[2].u_core.u_frame.u_decode.data`, bit 2 | 3,263.072 | none |
| 1 | array | `g_row[2].g_cell[30].middle_borrow_q` | 3,505.464 | none |
| 1 | plane | `u_sequencer.counts_record[30]`, bit 43 | 3,806.816 | none |
| 1 | SRAM | `g_sram[1].read_half` | 4,475.228 | none |
| 1 | framer | `u_framer.g_path[1].next`, bit 62 | 8,114.526 | channel 4 sent with a wrong CRC |
| 1 | control | `u_timebase_snapshot.held`, bit 55 | 11,320.720 | none |
| 2 | corner | `g_group[0].u_write.event_block`, bit 14 | 3,231.214 | none |
| 2 | array | `g_row[0].g_half[0].g_quad[1].u_node.form[9]`, bit 8 | 3,579.918 | none |
| 2 | plane | `g_row[2].g_group[0].read_word`, bit 20 | 3,826.177 | none |
| 2 | SRAM | `g_sram[0].dropped_held[10]`, bit 2 | 4,478.639 | none |
| 2 | error log | `u_error_log.relock_sync[9]` | 8,174.244 | none |
| 2 | SRAM | `g_sram[1].crc_shift`, bit 70 | 11,353.206 | none |
| 3 | lane | `g_lane[1].u_store.place[1]`, bit 4 | 3,258.200 | none |
| 3 | corner | `u_read.g_decoder[2].fetched`, bit 36 | 3,552.144 | none |
| 3 | array | `g_row[1].g_cell[13].ring_re`, bit 4 | 3,894.244 | channel 15, one sum off by 16 |
| 3 | plane | `u_sequencer.counts_engine[18]`, bit 50 | 4,466.387 | none |
| 3 | control | `u_lane_flagged.meta`, bit 15 | 8,472.007 | none |
| 3 | framer | `u_framer.g_path[1].current`, bit 61 | 11,032.021 | channel 11 sent with a wrong CRC |

Three upsets did visible damage. The cell accumulator upset of run 3 moved
one sum of channel 15 by exactly the flipped bit's weight, and nothing else:

```
  check: line 16: dump 0 pass 0 channel 15 of epoch 0 differs
  check:   1 of 544 sums differ
  check:     product 511 (antennas 12,13 pol YY): expected (1412, 649), received (1428, 649)
```

In both framer upsets the byte path that feeds the CRC (`g_path[1]`)
disagreed with the one that sends, so the framer complemented the CRC and the
packet (channel 4 in run 1, channel 11 in run 3) failed its check at the
receiver, as the design intends. `fault_short` sends one pass. With the default two
passes the receiver keeps the second copy and the dump is whole. No run
stalled, misaligned or lost its cadence, and all 20 packets came in their
slots (packet 20 at 14,952.825 us in every run).

Worst damage by unit, over the packets judged:

| Unit | Upsets | Worst damage | Within one short integration | Stall or misalignment | Cadence |
|---|---|---|---|---|---|
| Lane receiver | 2 | none seen | yes | no | held |
| Corner turn | 2 | none seen | yes | no | held |
| Cross-multiply cells | 3 | one sum of one channel off by 16 | yes, one block sum | no | held |
| Planes and drain | 3 | none seen | yes | no | held |
| SRAM controllers | 3 | none seen | yes | no | held |
| Framer and link | 2 | one packet of one pass with a wrong CRC, twice | yes, the second pass is whole | no | held |
| Control and register port | 2 | none seen | yes | no | held |
| Error log and counters | 1 | none seen | yes | no | held |

"None seen" is weak evidence. An upset during the integration may land in a
channel after 19, in the status packet or in the dump after, none of which
these runs judge, and many of the registers drawn hold nothing live at the
instant they are hit. The sample is 18 upsets against 76,616 register bits.

## Speed

The first 2.0 ms of `fault_short`, without upsets:

| Build | Wall | When |
|---|---|---|
| Injection harness, 4,419 sites, `OPT_FAST` of Verilator (`-Os`) | 212.7 s | side by side with the next row |
| Injection harness, 4,419 sites, `FAULT_OPT_FAST=-O2` | 205.5 s | side by side with the row above |
| Harness without the flip task, `-O2` | 39.1 s | alone, load average 24 |
| Injection harness, 4,419 sites, `-O2` | 181.0 s | right after the row above, load average 18 |

`-O2` gains 3%, which is within the machine's noise, so it stays an option and
the default is unchanged. The campaign runs used the `-O2` build. The flip task
costs far more. A harness that reaches every site runs 4.6 times slower than
one that reaches none, since Verilator cannot keep a variable that a task
writes by hierarchical name in its fast form. The datapath registers brought
the table from 1,110 sites to 4,419, and runs went from 1.32 ms a minute in the
harness record to 0.52 to 0.56 ms a minute here, though the RTL has also
changed since that record. `sites.py --keep PLAN`
now writes a flip task that reaches only the sites of the given plans, so each
campaign can be built with its own sites. That build was not made or timed
before these runs ended.

## Checks seen to fail

A plan word outside its site stops the harness at time zero (`site 4417 (ram
u_tb.u_sram0.memory) has 69636 words of 36 bits, not word 0 bit 100`). With
`--repair-us 0` the repair check reads each copy in the step of its upset, and
all three upsets of a short plan (a timebase copy and two bits of the core
reset chain) printed `HELD`, where at 5 us they print `REPAIRED`. Both
protected runs failed the count of applied upsets once they were stopped
(`3852 of 6405 planned upsets applied`). The planted accumulator upset of the
harness record remains the example of an escape the comparison catches.

The runs were started with `tests/fault/run_fault.py` directly, with the
arguments that the make targets give it and the `-O2` build. The make
targets themselves were not run end to end.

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

## The escape after its fix

The framer's sum register, its load and `spi_miso`'s enable now follow the
vote of the three reset copies (89f655e). `make fault-plan-fault_bisect_1` on
a checkout with that tree applied the same upset of the link reset chain's
copy 2 at 9,885.098 us and was masked:

```
upsets applied 1, copies repaired 1, copies still holding the upset 0
fault_short: 10.61 ms simulated in 22.2 min, 0.48 ms a minute
  check: 10 packets compared of 10 expected and 10 received, 0 differ
OUTCOME masked
```

The two protected runs have not been repeated with the fix, so the channels
after the stall and the status packets are still unjudged.
