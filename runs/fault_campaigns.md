# Fault campaigns: protected state and datapath

The campaigns run `fault_cycle` in the fault harness with many upsets in each
run. The scenario has two dumps of one pass at the shortest test length. Dump
0 is cut short by the start (1.57 to 4.85 ms) and dump 1 lasts M = 26 short
integrations, with M written to 26 during dump 0 and back to 24 during dump 1,
so both boundaries change M. Dump 0 is read out from 6.24 to 34.34 ms while
dump 1 integrates, and dump 1 from 40.32 to 68.42 ms. `tests/fault/plan.py`
draws the plans from the site table with seed 1 and they are committed as
`tests/cases/fault_*.plan`. Every run below is on the RTL of 19b21f9, the RTL
of main since the framer fix and the SRAM controller's per-copy table
registers.

Each run is compared packet by packet with the fault-free run of the same
harness (`make fault-clean`), status packets included, by
`tests/fault/compare.py`. A masked run sends every packet equal to the
fault-free one, at the same time to the picosecond, except for raised
corrected-word counts in channel trailers and status packets. The model check
of `run_top.py` runs on every run as well.

| Target | Runs |
|---|---|
| `make -j4 fault-plan-fault_protected_1 fault-plan-fault_protected_2 fault-plan-fault_protected_3 fault-clean` | protected campaign and the fault-free run |
| `make -j4 fault-plan-fault_datapath_1` ... `fault-plan-fault_datapath_12` | datapath campaign |
| `make fault-campaign-protected`, `make fault-campaign-datapath` | the same, then the tables of `campaign.py` and the comparison |

## Harness speed

The harness had been 4.6 times slower with its flip task than without it. A
profile of the first 20 ms of `fault_cycle` in the harness with the old task
(`perf record`, 49,623 samples) put 40.1% of the time in logic that Verilator
had scheduled in its active region (`act_sequent` functions holding the lane
control, the framer and other design registers) and as much again in the NBA
region. The task wrote each site with a blocking assignment from the plan's
`initial` process, outside the clocked logic, which we take to be why that
logic ran in the active region. We did not profile the new build, so the
table below, not a profile, shows the gain.

The harness now sends each register upset to an `always` block of its own,
which writes the bit with a nonblocking assignment as the design's own
`always_ff` does. RAMs keep the blocking write, since the SRAM models write
their arrays with blocking assignments, and so do the plane's four event
outputs, for which Verilator refuses a nonblocking write beside the blocking
one of the port. `sites.py --keep` builds a harness that reaches only the
sites of given plans.

First 3.0 ms of `fault_cycle` with the 145 upsets that `fault_protected_1`
applies by then, the four builds side by side:

| Build | Sites reached | Wall | Against the old task |
|---|---|---|---|
| Blocking write from the plan's process (before) | 3,655 | 295 s | 1.00 |
| Nonblocking write from its own process | 3,655 | 71 s | 4.15 times faster |
| The same, `--keep` with the sites of the three protected plans | 910 | 70 s | 4.21 |
| Harness without upsets | 0 | 72 s | 4.10 |

The nonblocking write costs nothing measurable, so `--keep` gains nothing and
the campaigns use one harness with every site. A full protected run of 68.39
ms took 40.1 to 40.9 minutes four side by side (1.67 to 1.71 ms a minute on a
machine with a load average of 19 to 26), against 0.52 to 0.56 ms a minute
for the earlier runs.

A clock edge of the site's own domain in the same simulation step can
overwrite an upset. The harness reads the bit back one picosecond later and,
if the upset was lost, applies it again 1 ns on and prints `LOST`. Plan times
are whole nanoseconds and the 50 and 150 MHz edges fall on them, so 40, 52 and
54 upsets of the three protected runs needed the second try. The blocking
write had the same race, and the earlier runs lost such upsets without a
trace.

## How upsets share a run

Run n of the protected campaign has copy n − 1 of every triplicated register
and reset chain, every bit of it, and its own draw of RAM words. A copy is
written every cycle from its own vote, so a flipped copy agrees with the
other two again at the next edge of its clock, and a reset chain copy once
its ones have shifted through, at most 128 cycles. The harness checks this
5 us after every upset and prints `HELD` if the copy still differs from its
vote or the chain is not all ones. Upsets of one register copy are at least
20 us apart and any two upsets at least 1 us apart, so a repaired copy never
meets a second upset of its register.

Each register copy's bits are spread evenly over 1.0 to 66.4 ms, which puts
them at every phase of the dump cycle (integration, drains, readout and its
scrub). On top of that, 24 upsets of distinct registers are packed one a
microsecond around each moment that `plan.py` takes from the model: the first
block and boundary of dump 0, both writes of M, the boundary between the dumps,
both readout starts, the end of the readout of dump 0 and the end of dump 1.

A RAM word is repaired by its own traffic or by the scrubber, so each word is
hit at most once in a run, and in the SRAMs at most one of the two 36-bit
words of a codeword. The words are drawn at random, with two of the four
register shadow words at the top of each SRAM forced in.

## Protected campaign

Three runs applied 10,836 upsets and every packet came out as in the
fault-free run, apart from corrected counts. Every triplicated register copy
and every reset chain copy was hit in every bit, and every class of RAM word
was hit. There was no escape.

| Run | Upsets applied | Applied again after a lost first try | Copies held 5 us later | Packets | Outcome | Wall |
|---|---|---|---|---|---|---|
| `fault_protected_1`, copy 0 | 3,612 of 3,612 | 40 | 1, explained below | 130 of 130, 114 equal, 16 with corrected counts only | masked | 40.1 min |
| `fault_protected_2`, copy 1 | 3,611 of 3,611 | 52 | 0 | 130 of 130, 121 equal, 9 with corrected counts only | masked | 40.6 min |
| `fault_protected_3`, copy 2 | 3,613 of 3,613 | 54 | 0 | 130 of 130, 116 equal, 14 with corrected counts only | masked | 40.9 min |

```
fault_protected_1: 130 packets in the fault-free run: 114 equal, 16 with only corrected counts raised (14 in channel trailers, 520 in status packets), 0 differ, 0 missing, 0 extra, 0 with a bad CRC; packet times within 0.000 us
fault_protected_1: masked
```

Sites and bits over the three runs (`campaign.py`). RAM bits are one bit in
each word hit.

| Class | Site kind | Sites hit | Bits hit | Bits in all |
|---|---|---|---|---|
| triplicated | reset synchronizer chain copy | 87 of 87 | 552 | 552 |
| triplicated | register copy, FIFO pointers and synchronizers included | 690 of 690 | 7,713 | 7,713 |
| RAM | lane FIFO | 4 of 4 | 191 | 147,456 |
| RAM | corner-turn slot table | 8 of 8 | 96 | 9,216 |
| RAM | corner-turn bank | 4 of 4 | 192 | 589,824 |
| RAM | cell sum store | 96 of 96 | 575 | 46,080 |
| RAM | short-integration plane | 9 of 9 | 432 | 1,327,104 |
| RAM | clock-crossing FIFO | 2 of 2 | 24 | 2,304 |
| RAM | channel table | 6 of 6 | 54 | 768 |
| RAM | SRAM controller count RAM | 2 of 2 | 48 | 9,216 |
| RAM | external SRAM 0 | 1 of 1 | 479 | 2,506,896 |
| RAM | external SRAM 1 | 1 of 1 | 477 | 2,506,896 |

The status packets count the corrections by memory. Each run hit about 857
RAM words, and its two status packets together count 520 to 531 corrected
words, none uncorrectable. A word that nothing reads before it is written
again is never counted, and an SRAM word read by the readout and again by the
scrubber is counted twice, so the counts follow the traffic rather than the
upsets:

| Run | Lane FIFOs | Corner turn | Plane, sums, counts | SRAM 0 | SRAM 1 | Drain and readout FIFOs | Channel trailers |
|---|---|---|---|---|---|---|---|
| `fault_protected_1` | 4 | 37 | 151 | 166 | 156 | 6 | 14 |
| `fault_protected_2` | 6 | 38 | 161 | 159 | 149 | 3 | 7 |
| `fault_protected_3` | 4 | 32 | 169 | 164 | 158 | 4 | 12 |

### The copy held in the first run

One copy was not back at its vote 5 us after its upset: copy 0 of the lane
control state of lane 10 (`g_lane[2]...g_lane[2].u_core.u_control.u_state`,
bit 30) upset at 3,206.961 us and judged at 3,211.961 us. In the same
nanosecond the plan's second try at the last stage of copy 0 of the right
lane domain's reset chain (`u_clocks.u_rst_lane_r`, first try lost at
3,211.960 us) dropped that copy's reset, which clears copy 0 of every right
lane register at once. The check read the copy while it was in reset, not
while it held the upset, and the same copy was judged repaired 5 us after its
next upset at 4,305.567 us. The check's time and the retry are both on the
nanosecond grid, which is what let them meet. `fault_bisect_3` and
`fault_bisect_4` below confirm it.

## Datapath campaign

Twelve runs put 108 upsets into the untriplicated registers of eight units.
No upset stalled or misaligned the array, and every packet of the following
dump came at its fault-free time to the picosecond. Damage to sums stayed in
one channel packet of the dump being integrated. Two registers break the
bound, since one upset of either abandons the rest of the dump being read
out: the framer's stale-answer flag (twice) and the SRAM abort synchronizer.

Each run has four upsets while dump 0 integrates (1.67 to 4.75 ms), one in
each of four units whose damage lands in different sums, three in the readout
of dump 0 (6.74 to 33.34 ms), while dump 1 integrates, and two in the readout
of dump 1 (40.82 to 67.42 ms). The units rotate from run to run. A register is
drawn uniformly from its unit's registers (every variable assigned in an
`always_ff` outside the triplication construct and the RAMs, 72,625 bits in
2,745 sites), then a bit of it, so small control registers are drawn as often
as wide accumulators. Dump 1 integrates after the first four upsets and must
come out whole, which shows that none of them left the array misaligned or the
lanes out of step. Every run went to the end of the scenario (68.39 ms, 40.7
to 41.9 minutes four side by side).

Upsets whose damage showed, against the fault-free run:

| Run | Unit | Register, bit | Time (us) | Damage |
|---|---|---|---|---|
| 1 | lane | `g_lane[0].u_group.u_frame.number_ring[1]`, bit 1 | 4,215.191 | antenna 1's number rejects 0 to 2 in dump 0's status packet |
| 1 | framer | `u_framer.crc`, bit 19 | 17,782.611 | channel 26 of dump 0 sent with a wrong CRC, not counted |
| 2 | array | `g_row[0]...g_cell[27].u_cell.ring_im[5]`, bit 3 | 4,051.153 | channel 8 of dump 0, one sum (antennas 2, 7) off by 8 |
| 2 | error log | `g_reject_count[0].u_reject.count`, bit 3 | 10,228.393 | antenna 0's number rejects 0 to 8 in dump 0's status packet |
| 3 | array | `u_array.u_broadcast.form[33]`, bit 0 | 4,303.708 | channel 15 of dump 0, two sums (antennas 0, 0) off by up to 6 |
| 3 | framer | `u_framer.g_path[0].u_path.uncorrectable`, bit 6 | 55,660.123 | channel 35 of dump 1 sent with a complemented CRC, counted |
| 4 | framer | `u_framer.next_stale` | 18,051.450 | channel 27 of dump 0 sent with a complemented CRC, channels 28 to 63 and the status packet of dump 0 never sent |
| 5 | error log | `u_error_log.uncorrectable_base[1]`, bit 11 | 19,802.878 | the corner turn's uncorrectable count 0 to 65,535 in dump 0's status packet |
| 5 | framer | `u_framer.crc`, bit 1 | 24,610.522 | channel 42 of dump 0 sent with a wrong CRC, not counted |
| 6 | array | `g_row[0]...g_quad[2].u_quad.row_q`, bit 5 | 3,653.808 | channel 20 of dump 0, two sums (antennas 0, 12 and 0, 14) off by up to 14 |
| 7 | framer | `u_framer.mismatch_seen` | 30,530.364 | channel 55 of dump 0 sent with a complemented CRC, not counted |
| 7 | error log | `u_error_log.relock_sync[5]`, bit 6 | 41,061.644 | antenna 5's relocks 0 to 255 in dump 1's status packet |
| 8 | SRAM | `u_sram_abort.meta` | 8,910.862 | channel 6 of dump 0 sent with a complemented CRC, channels 7 to 63 and the status packet of dump 0 never sent |
| 8 | error log | `g_reject_count[12].u_reject.count`, bit 1 | 31,109.345 | antenna 12's number rejects 0 to 2, in dump 1's status packet since dump 0's was not sent |
| 9 | framer | `u_framer.g_path[1].u_path.uncorrectable`, bit 1 | 24,738.073 | channel 42 of dump 0 sent with a complemented CRC, counted |
| 11 | lane | `g_lane[2].u_group.g_lane[3].u_core.relock_event` | 2,448.127 | one relock of antenna 11 counted that did not happen, in dump 1's status packet |
| 11 | framer | `u_framer.next_stale` | 22,026.478 | channel 36 of dump 0 sent with a complemented CRC, channels 37 to 63 and the status packet of dump 0 never sent |
| 12 | array | `g_row[1]...g_cell[18].u_cell.cross_q`, bit 1 | 3,595.860 | channel 42 of dump 0, one sum (antennas 4, 8) off by 2 |
| 12 | framer | `u_framer.g_path[1].u_path.next` | 9,286.271 | channel 7 of dump 0 sent with a complemented CRC, counted |

Run 10 was masked. Three more runs raised one corrected count each (memory 2
in run 9, memory 5 in run 12, one in dump 1 of run 5), where the upset was in a
word that carries its own check bits. Run 4's status packet of dump 1 also has
memory 6's corrected field, which the interface document defines as zero, at 1
and antenna 5's CRC rejects at 1. Its error log upsets (`count_ram` at
29,959.448 us, `uncorrectable_sync` at 57,228.557 us) are the likely cause,
but we did not bisect it. The other 84 upsets showed nothing.

```
fault_datapath_4: 130 packets in the fault-free run: 91 equal, 0 with only corrected counts raised (0 in channel trailers, 0 in status packets), 1 differ, 38 missing, 0 extra, 1 with a bad CRC; packet times within 0.000 us
fault_datapath_4:   packet 65 (dump 1 pass 0 channel 0) and later: arrived -37 places on
```

Worst damage by unit over the twelve runs:

| Unit | Upsets | Worst damage | Within one short integration | Stall or misalignment | Cadence |
|---|---|---|---|---|---|
| Lane receiver | 9 | a reject or relock count wrong in one status packet | yes, no sum changed | no | kept |
| Corner turn | 10 | none seen | yes | no | kept |
| Cross-multiply cells | 10 | two sums of one channel off by up to 14 | yes | no | kept |
| Planes, drain and sequencer | 10 | one corrected count raised | yes | no | kept |
| SRAM controllers | 18 | rest of the dump in readout not sent (58 of 65 packets) | **no** | no | kept |
| Framer and link | 17 | rest of the dump in readout not sent (37 and 28 packets) | **no** | no | kept |
| Control and register port | 17 | none seen | yes | no | kept |
| Error log and counters | 17 | one count of one status packet wrong, up to 65,535 | yes, no sum changed | no | kept |

### Two registers that abandon a dump

The framer abandons the dump it is sending after the packet in progress when
the SRAM controllers are reset (`sram_abort`) or when a taken sum is marked
stale (`taken && next_stale` in `framer`). Both conditions rest on single
registers. `next_stale` is loaded with each response's stale flag and is not
triplicated, so an upset while a sum is held makes the next taken sum look
stale. `sram_abort` comes from `sync_bits u_sram_abort` in `xcorr_top`, one
two-stage synchronizer of the voted SRAM reset into the control clock, so an
upset of either stage is a one-cycle abort. The packet in progress goes out
with a complemented CRC and the rest of the dump's channels and its status
packet are never sent. With two passes the second pass is abandoned too. The
next dump was whole and on time in all three runs, so the cadence is kept,
but the damage is a whole dump's remaining channels rather than one short
integration. Holding `next_stale` with the sum in the byte paths' own copies
and synchronizing the SRAM reset per copy with a vote, as `sync_bits_tmr`
does, would close both. We did not change the RTL.

Two smaller weaknesses showed. An upset of the framer's CRC register sends
one packet with a wrong CRC that no count records, and so does an upset of
`mismatch_seen`, which poisons the packet without the compare count that a
real mismatch raises. With two passes the receiver keeps the other copy. The
error log's count registers are single, so one upset can put any value, up to
a saturated 65,535, into one field of one status packet.

Each abandonment was reproduced by a plan of its own with the one upset:

| Run | Upset | Simulated | Packets judged | Outcome |
|---|---|---|---|---|
| `fault_bisect_5` | `u_framer.next_stale` at 18,051.450 us | 19.0 ms | 29 | channel 27 with a complemented CRC, channel 28 not sent, as in run 4 |
| `fault_bisect_6` | `u_sram_abort.meta` at 8,910.862 us | 11.0 ms | 9 | channel 6 with a complemented CRC, channels 7 and 8 not sent, as in run 8 |

The held copy of `fault_protected_1` was bisected the same way, on 3.3 ms of
`fault_cycle`. The lane control copy upset alone (`fault_bisect_4`) was
`REPAIRED` at 3,211.961 us. With the right lane reset chain copy added
(`fault_bisect_3`) it was `HELD` at the same instant and the chain copy was
`REPAIRED` 5 us later, so the check met the reset pulse and not a copy holding
its upset. These four runs end on their simulated limit, so `run_fault.py`
reports them as failing, and they are judged by `compare.py --until-us` and
the repair lines.

## Checks seen to fail

`compare.py` was run on copies of the fault-free run's dump 0 with a planted
change. One sum of channel 3 changed by 2^26, with its CRC made good, gave
`1 of 544 sums differ, largest by 67108864, baselines 0-2` and `DIFFERS`. The
corrected count of the same packet's trailer raised by one was judged
`masked`. Packet 3 deleted gave `missing` and the shift of every later packet,
once. Its first version counted the shifted packets as 61 with corrected counts
only, which the fix of this check removed. An upset that does not change its
bit twice stops the harness. `LOST` was seen 146 times across the protected
runs, and each upset then landed on the second try.

## Not covered

RAM words are a sample, one bit each, over the three runs from three words in
four of the corner-turn slot tables and clock-crossing FIFOs to one in 43 of
the corner-turn banks and planes and one in 146 of the SRAM words the model
holds. Upsets in the last 2 ms
of dump 1's readout were not drawn, and upsets into the plane, the cell stores
and the SRAMs after dump 1 ended (38.93 ms) land in dump 2, which the runs do
not read out, so they were judged only by the repair check and by dump 1's
readout. `fault_cycle` has one pass, so the second pass of a two-pass dump and
its scrub were not exercised. The device models (the multipliers' pipeline
registers, the output DDR) and the harness's lane sampler are not in the site
table. Upsets of combinational logic, clocks and the configuration memory are
outside these campaigns.

The datapath campaign is 108 upsets against 72,625 register bits, and 84 of
them showed nothing. Many of the registers drawn hold nothing live at the
instant they are hit, so "none seen" is weak evidence for a unit. Upsets in
dump 1's readout land while dump 2 integrates, which no run reads out. The
`make fault-campaign-protected` and `fault-campaign-datapath` targets were not
run end to end. Their steps (`fault-plan-...`, `fault-clean`, `campaign.py`,
`compare.py`) were run one by one. The harness binary the runs used was built
by the command of the harness rule, outside make, and copied into place.

## Protected campaign on the repaired RTL

The repairs of 9d27bea added triplicated state (the framer's held dump record
and landing counts, the restore synchronizer copies, the latched lane enables,
the drain lanes' closing walk) and widened registers, so the plans were made
again from that RTL's site table (`make fault-plans`) and the three protected
runs repeated on the tree of 713d8f8, whose RTL is 9d27bea's.

| Class | Site kind | Sites planned | Sites hit | Bits planned | Bits hit |
|---|---|---|---|---|---|
| tmr | reset synchronizer chain copy | 87 of 87 | 87 | 552 | 552 |
| tmr | triplicated register copy | 735 of 735 | 735 | 8538 | 8538 |
| ram | every RAM class of the table above | 133 of 133 | 133 | 2568 | 2568 |

| Run | Upsets | Copies holding the upset | Outcome | Wall |
|---|---|---|---|---|
| `fault_protected_1` | 3887 | 0 | masked, corrected words counted | 31.0 min |
| `fault_protected_2` | 3888 | 0 | masked, corrected words counted | 31.2 min |
| `fault_protected_3` | 3888 | 0 | masked, corrected words counted | 30.8 min |

Every bit of all 735 triplicated register copies and 87 reset-chain copies
was hit once, and every packet equals the fault-free run's but for its
corrected counts. The held-count store is still not a RAM class of the table
(DR-55).

## Datapath campaign on the repaired RTL

The twelve datapath plans, made again with the protected ones, ran on the same
tree: 108 upsets, 9 a run, over 20 kinds of datapath register and memory, each
run of `fault_cycle` (two dumps, one pass) compared packet by packet with the
fault-free run.

| Runs | Packets that differ | Cause |
|---|---|---|
| 1 to 7, 10 to 12 | 1 to 5 of 130 each | single sums off by one bit's weight, status-packet counts of the upset memories, and packets the framer's byte path sent with a complemented CRC (0 to 2 a run, each a whole channel packet of one pass) |
| 8 | 65 of 130, all of dump 0 | one bit of lane 3's sample register (`u_core.sample`): up to 64 sums of every channel, the baselines of antenna 3, off by at most 98, which is one frame's samples in one short integration of each channel |
| 9 | 64 missing, 42 extra, time-out | the framer's `next_stale` abandoned dump 1 (DR-59, as before the repairs); the extra packets are dump 2 sent on time, and the time-out is the testbench waiting for a status packet of dump 1 that was never sent (section "Run 9 bisected") |

No run stalled the array or lost the dump cadence before the time-out of run 9.
The byte-path packets lost with a single pass are the reason the flight
setting sends two.

### Run 9 bisected

We split run 9's plan into its `next_stale` upset alone and its other eight
upsets, and ran both on the same tree to 99.86 ms, so that dump 2, which the
fault-free run never sends, is read out as well. The reference is a fault-free
run to the same point (`run_fault.py --packets 195 --timeout-ms 102`), whose
first 130 packets equal the campaign's fault-free run. Each plan is run 9's
lines for its upsets with `# packets 132` or `# packets 195` and a limit of 102
ms, and none of them is committed. The three runs took 54 minutes each, side
by side with the short runs below, at 1.83 ms a minute.

| Run | Upsets | Simulated | Packets against the fault-free run to dump 2 (195) | Outcome |
|---|---|---|---|---|
| `fault_datapath_9`, the campaign's | all 9 | 90.5 ms, time-out | 107 equal, 1 with a corrected count only, 1 with a bad CRC, 87 missing | dump 1 abandoned after channel 1 |
| `next_stale` alone | 40,953.339 us | 99.86 ms | 131 equal, 1 with a bad CRC, 64 missing | dump 1 abandoned after channel 1, dump 2 whole |
| the other eight | 2,094.123 to 63,845.096 us | 99.86 ms | 194 equal, 1 with a corrected count only | masked |
| `g_sram[1].u_sram.hold` alone | 3,394.612 us | 34.32 ms | 64 of dump 0's 65 equal, 1 with a corrected count only | masked, corrected words counted |

```
run9_stale: 195 packets in the fault-free run: 131 equal, 0 with only corrected counts raised (0 in channel trailers, 0 in status packets), 0 differ, 64 missing, 0 extra, 1 with a bad CRC; packet times within 0.000 us
run9_others: 195 packets in the fault-free run: 194 equal, 1 with only corrected counts raised (0 in channel trailers, 1 in status packets), 0 differ, 0 missing, 0 extra, 0 with a bad CRC; packet times within 0.000 us
```

All of run 9's damage comes from the one upset of `u_framer.next_stale`. At
40,953.339 us the framer held product 307 of dump 1's channel 1, so that sum
was taken as stale. The rest of the packet went out as zeros with a
complemented CRC (`dump link at 41144.025 us: packet 67 fails its CRC`), and
the framer went idle and dropped channels 2 to 63 and the status packet of
dump 1. The bad packet is byte for byte the campaign's. The framer took dump 2
when both controllers had landed it and sent it at the fault-free times, its
channel 0 at 72,163.025 us and its status packet at 99,820.225 us in both
runs. The 42 extra packets of run 9 are dump 2's channels 0 to 41, equal to
those of the fault-free run. The testbench stops at a status packet of the
last dump, and once dump 1's was lost the next one was dump 2's, after the
campaign's limit of 90.5 ms. The time-out is therefore the testbench waiting
and not a stall. The model check of `run_top.py` takes the received packets in
order, which is why it reported dump 2's channels as dump 1's with every sum
changed (dump 2 where 1 was expected, length 24 where 26 was).

The other eight upsets changed nothing but one corrected word of memory 4
(SRAM 1) in dump 0's status packet. The upset of SRAM 1's write register
`hold` alone gives the same count. Its bit 69 is a check bit, so the word was
written with one wrong check bit and corrected when read. That is within the
requirement.

The array was neither stalled nor misaligned, since dump 2 came whole and on
time. The loss is still far beyond one short integration, because channels 1
to 63 of dump 1 and its status packet lose every short integration of the
dump, and with two passes the second pass is never started. The cause is a
single register read by all three framer copies. `next_stale` is loaded in
`framer.sv` line 563 (`next_stale <= resp_stale[sram];`) and every copy sets
`aborting` from it in line 422 (`taken && next_stale`), so the vote cannot
mask it.

The stale flag reaches `next_stale` through two more single registers, and
each abandons a dump in the same way. We upset each alone while SRAM 0 served
channel 1 of dump 0 and ran to 7.2 or 8.0 ms.

| Register | RTL | Upset | First zeroed sum | Outcome |
|---|---|---|---|---|
| `g_sram[0].u_sram.u_readout.resp_stale` | `sram_readout.sv` line 143, held while the answer waits for the framer | 6,853.339 us | product 282 | channel 1 with a complemented CRC, the rest of dump 0 not sent |
| `g_sram[0].u_sram.op_new`, bit 4 (`stale`) | `sram_ctrl.sv` lines 1387 to 1388 and 1413 to 1416, `answer_stale = op_old.stale` in line 1719 | 6,694.018 us | product 83 | the same |

The record's bit matters only in a frame that holds a read, which is one
six-cycle frame in 16 while a controller serves the framer. A plan of 60 such
upsets 3.001 us apart from 6,640 us was abandoned at product 83, and of the
single upsets at 6,685.015, 6,688.016, 6,691.017 and 6,694.018 us only the
last one was. The `resp_stale` register is live whenever an answer waits for
the framer. We expect that to be most of a readout, since the framer takes one
sum every 800 ns and the controller answers sooner, but we did not measure
it.

### Proposed repair of the stale path

We propose to carry the stale flag in three copies from where the controller
decides it to the framer's state. The operation record's `stale` becomes three
bits, set from the voted state as now, and `answer_stale`, the readout's
`resp_stale` and the `resp_stale` port of `sram_ctrl` become three bits too.
In the framer the flag moves into `state_t`, copy `i` loads
`resp_stale[sram][i]` on `load`, and the abandon of line 422 reads the copy's
own flag, so one upset anywhere on the path is voted out. The data zeroing of
`sram_ctrl.sv` line 1716 may keep one copy, since a wrong zero spoils only one
sum. The repair listed for DR-59, the flag per byte-path copy, would close
`next_stale` alone, because both byte-path copies would still load the one
`resp_stale`. These runs changed no RTL; the repair made afterwards is in the
next section.

Not run: run 9's whole plan past 90.5 ms (dump 2's channels 42 to 63 and its
status packet with all nine upsets), the `op_old` bit on its own, the SRAM
abort synchronizer again, and two-pass dumps. The runs to dump 2 end on
`--packets` and the six stale-path runs on their simulated limit, so
`run_fault.py` reports them as failing or as an escape, since the model does
not cover dump 2 or a dump cut short. They are judged by `compare.py` against
the fault-free run, the stale-path runs with `--until-us 7100`, and by the
first zeroed product of the model check.

## The stale path and the protected campaign on b464348

The repair took another route than the proposal above, because the SRAM
controller's ports were being changed at the same time. The framer holds the
stale flag in both byte paths (c89f333), asks once more for a sum answered
stale and abandons the dump only when the second answer is stale too
(f81604a to e56ac76), and takes the SRAM abort through a voted synchronizer
per copy (7e73f0e). A real stale answer, whose buffer has been written again,
is stale on the retry as well, so only an upset is forgiven. Four plans of
`make top-repair` upset the registers of DR-59 in dump 0's readout of
`fault_cycle`:

| Plan | Upsets | Before | b464348 |
|---|---|---|---|
| `fault_stale_upset` | seven of one byte path's `next_stale` | c6be764: dump abandoned after 2 of 65 packets | masked, 65 of 65 |
| `fault_stale_sram` | four of SRAM 0's record stale bit, three of the readouts' `resp_stale` | be5c2c1: abandoned after 2 of 65 | masked, 65 of 65 |
| `fault_abort_meta` | first stage of one copy of `u_sram_abort` | c6be764: 7 of 65 | masked, 65 of 65 |
| `fault_abort_sync` | second stage of one copy | c6be764: 32 of 65 | masked, 65 of 65 |

Whether each of the record bit's upsets fell in a frame holding a read was not
traced on b464348, whose framer asks for fewer sums ahead (two instead of 12).

The state of the SRAM controller and the framer moved, so `tests/fault/plan.py`
made the plans again from b464348's site table (c20c05f): 11,763 protected
upsets in three runs, one copy each. The campaign ran on b464348 beside the
four plans, each run about 31 minutes:

| Run | Upsets | Copies still holding the upset 5 us later | Packets against the fault-free run |
|---|---|---|---|
| `fault_protected_1` | 3,920 | 1 | 124 equal, 6 with only corrected counts raised |
| `fault_protected_2` | 3,922 | 0 | 122 equal, 8 with only corrected counts raised |
| `fault_protected_3` | 3,921 | 0 | 124 equal, 6 with only corrected counts raised |

```
fault_protected_1: copy still holding its upset 5 us after it, at 40325.720 us: u_tb.u_dut.u_corner.u_timebase.u_acquire.g_copy[0].u_cell.q
fault_protected_1: 130 packets in the fault-free run: 124 equal, 6 with only corrected counts raised (4 in channel trailers, 513 in status packets), 0 differ, 0 missing, 0 extra, 0 with a bad CRC; packet times within 0.000 us
```

Every upset was masked and no packet differed but for corrected counts. One
copy of the corner timebase's acquisition state still held its upset 5 us
after it, so for that time a second upset of another copy could have outvoted
the good one. Why that copy was not rewritten from the vote within 5 us was
not analysed. The datapath campaign was not run on b464348.

## Plans made again and the protected campaign on 87231a1

Since b464348 the lane control copy has shrunk from 38 to 32 bits, the
sequencer holds the next dump after a reacquisition and closes the dump it
ended (`hold`, `close_due`, `held`, `close`), and each SRAM controller takes
the start of dump 0 from a triplicated flag (`u_start`) with a core reset
chain per copy (`g_reset[i].u_core_chain`). The old plans flipped bits 32 to
37 of the lane control copies, which the harness refuses, so `make
fault-plans` drew all fifteen plans again from the site table of 87231a1
(seed 1, 75361e7). The campaign then ran end to end with `make -j4
fault-campaign-protected` on that tree, whose RTL is 87231a1's.

| Site kind | b464348 copies | b464348 bits | 87231a1 copies | 87231a1 bits |
|---|---|---|---|---|
| triplicated register copy | 747 | 8,634 | 753 | 8,352 |
| reset synchronizer chain copy | 87 | 552 | 93 | 564 |
| RAM words hit, every class | 133 sites | 2,577 | 133 sites | 2,572 |
| Upsets in the three plans | | 11,763 | | 11,488 |

The lane control copies lost 288 bits over 16 lanes and three copies, the
sequencer's state gained 4 bits a copy, each SRAM controller gained the start
flag and gave up its `zero_last` bit in both the state and the kept landing,
and the six new chain copies have 2 stages each. Every bit of every register
and chain copy is planned once, the new ones included, and every RAM class of
the table is hit.

| Run | Upsets applied | Applied again after a lost first try | Copies still holding the upset 5 us later | Packets against the fault-free run | Outcome | Wall |
|---|---|---|---|---|---|---|
| `fault_protected_1`, copy 0 | 3,830 of 3,830 | 28 | 0 | 125 equal, 5 with only corrected counts raised | masked | 36.7 min |
| `fault_protected_2`, copy 1 | 3,830 of 3,830 | 19 | 0 | 119 equal, 11 with only corrected counts raised | masked | 35.8 min |
| `fault_protected_3`, copy 2 | 3,828 of 3,828 | 42 | 1, explained below | 118 equal, 12 with only corrected counts raised | masked | 36.1 min |

```
fault_protected_1: 130 packets in the fault-free run: 125 equal, 5 with only corrected counts raised (3 in channel trailers, 531 in status packets), 0 differ, 0 missing, 0 extra, 0 with a bad CRC; packet times within 0.000 us
fault_protected_2: 130 packets in the fault-free run: 119 equal, 11 with only corrected counts raised (9 in channel trailers, 524 in status packets), 0 differ, 0 missing, 0 extra, 0 with a bad CRC; packet times within 0.000 us
fault_protected_3: 130 packets in the fault-free run: 118 equal, 12 with only corrected counts raised (10 in channel trailers, 527 in status packets), 0 differ, 0 missing, 0 extra, 0 with a bad CRC; packet times within 0.000 us
```

All 11,488 upsets were masked. Every packet came at its fault-free time to the
picosecond and equal to the fault-free one but for corrected counts, and the
model check with corrected counts allowed passed on all three runs. The
fault-free run took 36.6 minutes and the whole target 37 minutes, five runs
side by side with the first datapath run (1.86 to 1.91 ms a minute).

| Run | Lane FIFOs | Corner turn | Plane, sums, counts | SRAM 0 | SRAM 1 | Drain and readout FIFOs | Channel trailers |
|---|---|---|---|---|---|---|---|
| `fault_protected_1` | 7 | 40 | 175 | 151 | 153 | 5 | 3 |
| `fault_protected_2` | 3 | 36 | 160 | 163 | 156 | 6 | 9 |
| `fault_protected_3` | 4 | 40 | 158 | 163 | 156 | 6 | 10 |

### The held acquisition copy

One copy was not back at its vote 5 us after its upset, copy 2 of the corner
timebase's acquisition state (`u_corner.u_timebase.u_acquire.g_copy[2]`, bit
89, upset at 40,312.720 us and judged at 40,317.720 us). Four upsets later in
the same packed group, at 40,316.720 us, the plan cleared stage 38 of copy 2
of the core reset chain (`u_clocks.u_rst_core`, 128 stages). The zero reaches
the last stage 89 core cycles later, at about 40,317.709 us, and holds that
copy's core reset for one cycle, which puts copy 2 of every core register at
its reset value just as the check reads it. This is the same meeting of a
check and a chain as in the first campaign, now with a 1 ns step rather than a
retry, and it explains the copy held on b464348 too, where stage 127 of copy 0
of the same chain was upset at the instant its acquisition copy was judged
(40,325.720 us).

Two plans to 40.4 ms confirm it. With the acquisition upset alone
(`fault_bisect_8`) the copy was `REPAIRED` at 40,317.720 us, and with the
chain upset added (`fault_bisect_7`) it was `HELD` at the same instant and the
chain copy was repaired 5 us after its own upset. Both sent dump 0's 65
packets equal to the fault-free run's. They end on their time limit before
dump 1 is read out, so `run_fault.py` reports them as failing, and they were
judged by `compare.py --until-us 40400`.

```
fault_bisect_7: 65 packets in the fault-free run: 65 equal, 0 with only corrected counts raised (0 in channel trailers, 0 in status packets), 0 differ, 0 missing, 0 extra, 0 with a bad CRC; packet times within 0.000 us
```

### Datapath runs on 87231a1

The first six of the twelve datapath plans ran by hand with the command of
the `fault-plan-%` rule, five at a time beside the protected campaign and the
bisections, each 36.0 to 37.1 minutes (1.85 to 1.90 ms a minute). Runs 7 to
12 were not started, since they could not have finished in the time set for
this record, and `make fault-campaign-datapath` was not run. No run stalled or
misaligned the array, every run went to the end of `fault_cycle` with 130 of
130 packets, and every packet came at its fault-free time to the picosecond.

| Run | Packets that differ from the fault-free run | Cause, as far as traced |
|---|---|---|
| 1 | 2: dump 1 channel 3 with a complemented CRC, one corrected count in dump 0's status | the framer's `mismatch_seen` at 41,587.660 us (DR-57, not counted); the count is likely the sequencer's `counts_engine` word, which carries its own check bits |
| 2 | 2: dump 0's status with the plane's uncorrectable count at 65,535, dump 1's with 255 relocks of antenna 3 | error log upsets (`uncorrectable_base` at 19,328.188 us, `visit_held` at 41,833.484 us), no sum changed |
| 3 | 6: one sum of dump 0's channel 42 off by 24, one short integration of dump 0's channel 44 lost, dump 0's channel 50 with a bad CRC, 5 of 26 short integrations of dump 1's channel 16 lost, both status packets | see below |
| 4 | 3: two sums of dump 0's channel 32 off by up to 19, a reject count in each status packet | a lane or corner upset in dump 0, not bisected, and the two reject counters; the `next_stale` upset at 50,143.545 us was masked |
| 5 | 65: every channel of dump 0, 62 to 64 sums a channel in the 16 baselines of antenna 15, off by up to 98 | one frame of antenna 15 in one short integration of each channel, as in run 8 on 9d27bea; lane group 3's `field_ring` at 4,547.679 us or corner group 3's `b_word` at 3,246.356 us, not bisected |
| 6 | 2: dump 1's channel 50 with a bad CRC, counted, and memory 6's uncorrectable count in dump 1's status | the framer byte path's `next_uncorrectable` at 62,248.802 us |

Run 3 breaks the bound. Dump 1's channel 16 came with 21 of its 26 short
integrations summed and 5 lost, flagged in its packet and counted in the
status packet, so one upset spoiled five short integrations. The upset of SRAM 1's drain flag
`g_sram[1].u_sram.drain_uncorrectable` at 11,458.944 us, in dump 0's readout
while dump 1 integrated, does this alone (`fault_bisect_9`, run to 47.9 ms and
judged by `compare.py --until-us 47900`): channel 16 of dump 1 summed 21 of 26
and the drain FIFO's uncorrectable count of dump 0's status packet rose by
one, with every other packet equal. The flag is a single register between the
drain FIFO's decoder and the controller, where it sets `discarding` and spoils
the short integration in progress. Why one false flag cost five short
integrations of that channel rather than one was not traced, and no repair
was made.

```
fault_bisect_9: 82 packets in the fault-free run: 80 equal, 0 with only corrected counts raised (0 in channel trailers, 0 in status packets), 2 differ, 0 missing, 0 extra, 0 with a bad CRC; packet times within 0.000 us
fault_bisect_9:   packet 81 (dump 1 pass 0 channel 16): 2 fields differ: flags 0 to 33; summed 26 to 21
```

The other damage of run 3 is within the bound. Dump 0's channel 44 lost one
short integration, flagged and counted. The first upset of
`g_sram[1].u_sram.drain_uncorrectable` at 2,014.298 us alone left the first 45
packets equal to the fault-free run (`fault_bisect_10`), so the loss is not
from it. The upset of the plane's drain read register
`g_row[0].u_row.g_group[1].drain_read_q` at 3,296.913 us alone gives exactly
that loss (`fault_bisect_11`, to 26.1 ms: 44 of 45 packets equal, channel 44
with summed 3 to 2). The framer byte path's `uncorrectable` upset at 28,359.490
us sent channel 50 with a bad CRC and counted it. The upset of `u_link.data_d0`
at 61,709.389 us made the testbench's receiver mark dump 1's channel 48
(packet 114) damaged by a code and a disparity error, yet the bytes it wrote
equal the fault-free packet. `compare.py` reads only those bytes, so it
counts that packet as equal, which is a gap in the comparison.

```
fault_datapath_3: 130 packets in the fault-free run: 124 equal, 0 with only corrected counts raised (0 in channel trailers, 0 in status packets), 5 differ, 1 missing, 0 extra, 1 with a bad CRC; packet times within 0.000 us
fault_datapath_3:   packet 81 (dump 1 pass 0 channel 16): 2 fields differ: flags 0 to 33; summed 26 to 21
fault_datapath_3:   packet 129 (dump 1 pass 0 status): 3 fields differ: flags 0 to 33; summed_counts[16] 26 to 21; lost[16] 0 to 5
```

Not run on 87231a1: datapath runs 7 to 12, the `make fault-campaign-datapath`
target end to end with its `campaign.py` tables, and the bisection of runs 1,
2, 4 and 5. The walls of all runs here were taken with five runs side by side
on a machine shared with placement and other simulations.

### Datapath runs 7 to 12 on 87231a1

Runs 7 to 12 ran with the command of the `fault-plan-%` rule, by hand, on a
harness built from 87231a1's RTL and four side by side: the fault-free run
with runs 7 to 9 (58.3 to 58.5 minutes each, 1.17 ms a minute at a load
average of 16 to 20), then runs 10 to 12 beside `fault_bisect_9` (39.0 to 39.3
minutes, 1.75 ms a minute). Each applied its nine upsets, none needed a second
try, and each went to the end of `fault_cycle` with 130 of 130 packets, every
one at its fault-free time to the picosecond. No upset stalled or misaligned
the array or moved the cadence, and dump 1, which integrates after the first
four upsets of each run, came out whole. No run broke the bound of one short
integration.

| Run | Packets that differ from the fault-free run | Cause, as far as traced |
|---|---|---|
| 7 | 2: one sum of dump 0's channel 53 off by 1 (antennas 5, 13), dump 1's channel 40 sent with a complemented CRC, counted in memory 6 | the array cell's `middle_borrow_q` at 3,443.313 us (`fault_bisect_12`); likely the framer byte path's `next_corrected` at 58,104.271 us, not bisected |
| 8 | 2: one sum of dump 0's channel 55 off by 128 (antennas 4, 5); dump 0's status with the plane's corrected count at 1 and antenna 10's CRC rejects at 65,504 | the cell's `ring_im[3]` bit 7 at 4,510.786 us, whose weight is 128 (`fault_bisect_15`); likely the plane row's `corrected` at 3,627.245 us and the error log's `lane_base` at 18,056.044 us, not bisected |
| 9 | 2: dump 0's channel 12 sent with a complemented CRC; dump 0's status with memory 6 at (1, 1) and one relock of antenna 11 | likely the framer byte path's `corrected` at 11,691.210 us and antenna 11's `relock_event` at 3,385.549 us, not bisected |
| 10 | 2: one sum of dump 0's channel 3 off by 8 (antennas 3, 10); dump 0's status with one uncorrectable word of SRAM 0 and one CRC reject of antenna 9 | likely the cell's `ring_im[3]` bit 3 at 2,898.911 us, whose weight is 8; SRAM 0's `uncorrectable` pulse at 4,212.381 us and antenna 9's `bits_q` at 2,043.533 us; not bisected |
| 11 | 1: dump 0's channel 11 failed its CRC at the receiver with one disparity error, and no count records it | the framer's `symbol_strobe` at 11,196.312 us (`fault_bisect_14`) |
| 12 | 3: one short integration of dump 0's channel 5 lost, flagged and counted; dump 0's channel 11 sent with a complemented CRC, counted; SRAM 0's corrected count at 65,535 in dump 0's status | the plane's uncorrectable mark of channel 5 (`bad_marks` bit 5) at 3,307.738 us (`fault_bisect_13`); likely the framer byte path's `next` at 11,349.487 us and the error log's `corrected_base` at 28,229.465 us, not bisected |

```
fault_datapath_12: 130 packets in the fault-free run: 127 equal, 0 with only corrected counts raised (0 in channel trailers, 0 in status packets), 2 differ, 1 missing, 0 extra, 1 with a bad CRC; packet times within 0.000 us
fault_datapath_12:   packet 5 (dump 0 pass 0 channel 5): 2 fields differ: flags 1 to 33; summed 2 to 1
fault_datapath_12:   packet 64 (dump 0 pass 0 status): 5 fields differ: flags 1 to 33; summed_counts[5] 2 to 1; lost[5] 0 to 1; memory[3] (0, 0) to (65535, 0); memory[6] (0, 0) to (0, 1)
fault_bisect_13: 6 packets in the fault-free run: 5 equal, 0 with only corrected counts raised (0 in channel trailers, 0 in status packets), 1 differ, 0 missing, 0 extra, 0 with a bad CRC; packet times within 0.000 us
fault_bisect_13:   packet 5 (dump 0 pass 0 channel 5): 2 fields differ: flags 1 to 33; summed 2 to 1
fault_bisect_15: 56 packets in the fault-free run: 55 equal, 0 with only corrected counts raised (0 in channel trailers, 0 in status packets), 1 differ, 0 missing, 0 extra, 0 with a bad CRC; packet times within 0.000 us
fault_bisect_15:   packet 55 (dump 0 pass 0 channel 55): 1 of 544 sums differ, largest by 128, baselines 4-5 (1)
```

Three weaknesses showed. A single framer byte-path register (runs 7, 9
and 12) sends one packet with a complemented CRC. It is counted in memory 6,
but run 9 also raised memory 6's corrected field, which the interface
document defines as zero. The upset of `symbol_strobe` in run 11 lost one
packet that no count records, as `crc` and `mismatch_seen` do (DR-57), and
`fault_bisect_14` shows it alone with the receiver's disparity error. With
`PASSES` at 1, as in `fault_cycle`, such a packet takes all 26 short
integrations of its channel's dump with it, so these upsets keep the bound
only with two passes, where the receiver takes the other copy. The error log's
base registers again put a wrapped value (65,504 and 65,535) into one field of
one status packet. In run 9 the upset of SRAM 0's pad release register
`g_release[33].released` at 4,266.022 us made the testbench's pin check see
data pin 33 change 1,167 ps after an SRAM clock edge, once. The SRAM model saw
no contention and no word changed.

### DR-74: one flag, five short integrations

The drain FIFO of each SRAM controller has no decoder of its own. The
controller decodes the FIFO's word into the drain head and takes its
uncorrectable flag from the syndrome (`head_uncorrectable`). When the
sequencer takes the head, the flag goes through `drain_uncorrectable`, a
cycle later, to all three sequencer copies as `fifo_uncorrectable` and to the
drain FIFO's uncorrectable count. Each copy then sets `discarding` and, with a
short integration in progress, marks it spoiled and failed, so its remaining
sums are discarded until the next header. Part of it is already added into the
SRAM, so the channel's buffer holds it in some words and not in others. The
specification's rule of write or add therefore has its end clear the
channel's flag and move the summed count into the dropped count, one more for
the failed sum, and the next short integration is written afresh. Every short
integration of the channel's dump up to the upset is lost with it.

In `fault_bisect_9` the upset fell at 11,458.944 us. Dump 1 opened at 4.85 ms
with short integrations of 1.31 ms, so channel 16 (`s = 0`) finished its
fifth at about 11.40 ms, and SRAM controller 1 was taking its drain. The
controller dropped that short integration and the four before it and summed
the 21 after it. The plane's drain and its loss reports took no part: the
five are the controller's dropped count, which the framer adds to the plane's
losses in the channel's lost field.

The flag is now held twice at both stages, and the sequencer and the count
take the AND of the two `drain_uncorrectable` copies. A word that is really
uncorrectable sets both copies, so it still spoils the short integration and
is counted once (`sram_upset_drain_double`), while an upset of one copy at
either stage changes nothing. A missed real flag would need a double error in
a drain word and an upset of one copy within the same few cycles. Our first
form wrote both bits of `head_uncorrectable` from one block, and synthesis
merged them into one flip-flop (59,541 flip-flops in the packed image, two
more than main instead of four), so each copy now has blocks of its own.

| Check | 87231a1 | With the mend |
|---|---|---|
| `sram_upset_drain_flag`, the flag set for one cycle in channel 11's second short integration | FAIL: summed 0, dropped 2, against summed 2 | PASS: every SRAM word and count equal to the undisturbed twin |
| `sram_upset_drain_double`, a double error in one drain word | PASS: summed 0, dropped 2, counted once | PASS, the same |
| `fault_bisect_9`, to 47.9 ms | 80 of 82 packets equal, dump 1's channel 16 summed 21 of 26, lost 5 | 82 of 82 equal, masked |
| `fault_datapath_3`, whole | 6 packets differ, among them dump 1's channel 16 and status | 4 differ, dump 1's channel 16 and status equal |
| `make fit` | 74,396 TRELLIS_COMB, 59,539 TRELLIS_FF | 74,438 TRELLIS_COMB, 59,543 TRELLIS_FF |

```
fault_bisect_9: 82 packets in the fault-free run: 82 equal, 0 with only corrected counts raised (0 in channel trailers, 0 in status packets), 0 differ, 0 missing, 0 extra, 0 with a bad CRC; packet times within 0.000 us
fault_bisect_9: masked
```

The rest of the drain head is still single. In the unit testbench an upset
of its channel or product bits or of its valid flag, made as it waits in
channel 11's second short integration, left the channel summed 0 and dropped
2, since the controller then sees a wrong or missing sum word. Its header bit
set on a sum word left summed 0 and dropped 1, so one short integration was
counted neither way. `sram_upset_drain_head` keeps the product bit as a listed
miss. Holding those 18 bits three times would cost at least 36 flip-flops and
18 voters per controller, which we did not make.

The mend costs four flip-flops and 42 logic cells in the packed image. Out of
context, with the flow's mapping, one controller grew by 26 LUT4 and two
flip-flops, and the rest is the mapper's variation over the flattened image.
The form with a syndrome test per copy came to 74,442 cells, so the committed
form computes it once for both.

`fault_bisect_9` ran on the harness of the first form and on that of the
form with blocks per copy, masked both times. The committed form only puts
the syndrome test on one net, which changes no simulated behaviour, and its
unit tests were run again. `fault_datapath_3` ran again whole on the harness
with blocks per copy (41.6 minutes). Against its run on 87231a1, dump 1's
channel 16 and dump 1's status packet are now equal. The rest of its damage
is that of the other upsets, as before: one sum of dump 0's channel 42 off by
24, one short integration of channel 44 lost (`fault_bisect_11`) and channel
50 sent with a complemented CRC.

```
fault_datapath_3: 130 packets in the fault-free run: 126 equal, 0 with only corrected counts raised (0 in channel trailers, 0 in status packets), 3 differ, 1 missing, 0 extra, 1 with a bad CRC; packet times within 0.000 us
fault_datapath_3:   packet 44 (dump 0 pass 0 channel 44): 2 fields differ: flags 1 to 33; summed 3 to 2
```

`fault_bisect_16` upsets the second copy of the head's flag in SRAM
controller 1 at the instant of `fault_bisect_9`, on the harness with blocks
per copy, and is masked with 82 of 82 packets equal. Whether the head was
taken before it loaded its next word, so that the copy reached the drain
stage, was not checked.

Not run: `make fault-campaign-datapath` end to end with its `campaign.py`
tables, the bisection of the upsets marked "not bisected" above, the
datapath campaign's plans drawn again from the mended site table (the two
flags now have two bits each), and two-pass dumps.


## Protected campaign on the timing mends, d1c704e

The timing mends added registers to the plane (a triplicated epoch start among
them), the drain lanes, the SRAM controllers and the lane frame path, and the
record path's mend moved the sequencer's record words, so the plans were drawn
again with `make fault-plans` from d1c704e's site table (15d766b: 723
triplicated register copies, 93 reset-chain copies). `make
fault-campaign-protected` on 15d766b, whose RTL is d1c704e's, ran the
fault-free run and the three plans side by side beside place and route:

```
| fault_protected_1 | 3708 | 0 | masked, corrected words counted | 33.8 min |
| fault_protected_2 | 3707 | 0 | masked, corrected words counted | 36.0 min |
| fault_protected_3 | 3708 | 0 | masked, corrected words counted | 34.8 min |
fault_protected_2: 130 packets in the fault-free run: 119 equal, 11 with only corrected counts raised (9 in channel trailers, 515 in status packets), 0 differ, 0 missing, 0 extra, 0 with a bad CRC; packet times within 0.000 us
```

Every planned bit of every triplicated register copy (7,989) and reset-chain
copy (564) was hit, with every RAM class, and all 11,123 upsets were masked.
No copy still held its upset 5 us later. The held-count store's words are
still not among the RAM classes (DR-55).

Datapath runs 1 to 4 of the same plans ran afterwards, four side by side,
each 68.40 ms in 39 to 40 minutes, with `tests/fault/compare.py` against the
same fault-free run. None stalled or lost its cadence, and every packet
arrived at the fault-free run's time.

| Run | Packets equal | Differ | Missing (bad CRC) | Upsets behind the differences |
|---|---|---|---|---|
| 1 | 125 | 3 | 2 | framer byte path A's count flags at 9.33 and 63.80 ms (packets 7 and 118 sent with a bad CRC and counted in memory 6), a cell's `ring_im` (one sum of channel 34 by 16) |
| 2 | 128 | 1 | 0 | the corner read's flag count (`flagged[13]` up by 64) and a word of SRAM 0's held-count store (memory 6's count read as 65,535) in dump 0's status packet |
| 3 | 130 | 0 | 0 | none |
| 4 | 64 | 65 | 1 | the corner write's `frame_clamped` at 4.02 ms: the 64 sums of antenna 14's baselines in every channel of dump 0 |

```
fault_datapath_4: 130 packets in the fault-free run: 64 equal, 0 with only corrected counts raised (0 in channel trailers, 0 in status packets), 65 differ, 1 missing, 0 extra, 1 with a bad CRC; packet times within 0.000 us
```

Which upset of run 4 lost its one packet, and whether the clamp upset
spoiled more than the one frame it marks, was not bisected. The held-count
store's word in run 2 shows that store's words unprotected against an upset
in a status count (DR-55). Runs 5 to 12 were not run on these plans.

## Protected campaign on 028d72c

The second round of timing mends shrank the SRAM controller's state from 103
to 101 bits, so `make fault-plans` drew the plans again from 028d72c's site
table (de22809): 723 triplicated register copies (7,980 bits), 93 reset-chain
copies (564 bits) and every RAM class, as before. The lane store's new hold
chains (`u_hold_chain`) are not among the reset-chain sites, since the site
table knows a chain by its module. `make fault-campaign-protected` on de22809
(RTL of 028d72c) ran the fault-free `fault_cycle` and the three plans side by
side beside four routing runs, simulations and CI.

| Run | Upsets | Outcome | Packets equal | Only corrected counts raised | Wall |
|---|---|---|---|---|---|
| `fault_protected_1` | 3,705 | masked | 119 of 130 | 11 | 49.3 min |
| `fault_protected_2` | 3,703 | masked | 123 of 130 | 7 | 49.6 min |
| `fault_protected_3` | 3,702 | masked | 118 of 130 | 12 | 48.7 min |

All 11,110 upsets were masked: every bit of every planned site was hit, no
packet differed, went missing or failed its CRC, and the packet times equal
the fault-free run's.

Datapath runs 5 and 6 of the new plans ran side by side afterwards, nine
upsets each (42.7 and 41.8 minutes). Both sent all 130 packets on time with
good CRCs, with no stall or lost cadence. In run 5 one sum of channel 12 of
dump 0 and dump 0's status packet differ; in run 6 dump 0's status packet,
channel 20 of dump 1 and dump 1's status packet differ. Run 5's upsets
include the new Gray registers after the plane's and the corner's
uncorrectable counters (`plane_uncorrectable_late`,
`corner_uncorrectable_late`), whose effect on a status count is the one
known issue 12 gives. Which upset made each difference was not bisected.
Runs 1 to 4 and 7 to 12 of the new plans were not run.

## Earlier runs on 6971bb1

Two protected runs of `fault_short` on 6971bb1 applied 5,459 upsets and found
one escape. An upset of the last stage of one copy of the link domain's reset
chain dropped that copy's reset for one cycle. The framer's untriplicated sum
register was cleared and its load blocked while any copy was in reset, but the
response was still taken, so the sum was lost and the readout stalled for
good. Both runs stopped sending packets right after such an upset, after 17
and 8 of 65 packets. `fault_bisect_1`, that upset alone, stalled after 8 of
10 packets, and `fault_bisect_2`, every other upset of the second run to 10.14
ms, was masked. The framer's sum register, its load and `spi_miso`'s enable
now follow the vote of the reset copies (89f655e), and `fault_bisect_1` on
that tree sent 10 of 10 packets, masked. The protected runs above include the
same upset of every link chain copy and stage.

Three datapath runs of `fault_short` on 6971bb1 put 18 upsets into eight
units and judged 20 packets a run. A cell accumulator upset moved one sum of
channel 15 by exactly the flipped bit's weight (16), and two framer byte path
upsets each sent one packet with a deliberately complemented CRC. Nothing
stalled or lost its cadence.
