# Framer and error log area

Both units were synthesized alone with the project flow (`make synth TOP=framer`
and `TOP=error_log`, `synth_ecp5 -nowidelut`), before the change on commit
5d49a79 and after it on c8fac05 and ab825a8. LUT equivalents count a CCU2C as
two LUTs.

## Cause

The framer came to about 11,200 LUT equivalents against 1,200 in the estimate.
Its byte path exists twice and is kept apart through synthesis, so that the
second copy can check the first up to the CRC, and each copy held the whole
header and status multiplexer with it: the status fields were found from a
13-bit byte position by divisions and remainders, the start spectrum was a
48-bit adder per copy, and `summed`, `dropped`, `mem_*` and `lane_events` were
each selected twice. The framer's own logic selected `summed` and `dropped`
once more for its flags.

The error log came to about 3,600 LUT equivalents and 4,400 flip-flops. Every
one of its 20 sources crossed as a 24-bit Gray count into meta, sync and base
registers, the uncorrectable ones with a fourth, and each had its own 24-bit
subtractor. Every lane had three bases and four subtractors.

## Change in the framer

Header and status bytes hold no sum, and a multiplexer holds no state, so they
are now selected once from the voted state and fed to both copies. Each copy
registers the shared byte for itself, so an upset in that register still shows
as a mismatch. The sums, their error flags and the trailer counts stay in the
copies. The trailer counts left the triplicated state for the copies: they
steer nothing, and in the copies every trailer byte is compared, while before
they were counted from one shared flag register.

In the status body the position is the field, the item (antenna, channel or
memory, held in the channel counter) and the byte of the item, so each status
byte is a bit selection of the voted state and nothing is divided. The counts
of the current channel or item go through one AND-OR select over a kept
decoder, which maps to about a fifth fewer LUTs than the binary tree, and only
bits 12:0 are selected because the SRAM controllers hold the upper three at
zero. The trailer counts are 10 bits (544 words at most) and the prefetch is
tracked as a 4-bit count of outstanding requests in place of a 10-bit taken
count.

The first version met 59.4 MHz out of context. Its worst path ran from the
voted channel through the count select, `zero_body`, the response handshake and
the byte compare into the next state. The empty, lost and partial flags of the
current channel are now registered in the triplicated state a cycle behind the
channel, and requests wait out the start symbol while they settle. The bytes
sent are unchanged. Only the first request of a packet moves by up to five
cycles, so an idle symbol inside a packet can fall elsewhere when the readout
stalls.

## Change in the error log

Sources count in 17 bits. An interval's change per memory grows by a few
events a cycle at most, so it sets bit 16 long before 17 bits wrap, and that
bit sets a sticky flag that saturates the held count at 65,535. This holds for
any number of events, where the 24-bit counts wrapped after 16.7 million in one
interval. The base is kept per memory instead of per source, the saturation
uses the flip-flops' set input, and the change detection for `ERROR` bit 3
compares the low 8 bits of each memory's total. The lane counts are taken by a
walk over the 16 lanes after each clear, one lane a cycle with one shared
subtractor, against a ring of bases that turns once per walk.

Two behaviours changed towards the specification and the reference model.
While the log is in reset its bases follow the counts, so counting restarts at
the release ("The error counts restart at zero"). Before, the first interval
after a control reset counted from each source's own reset, and an
uncorrectable error that had ever occurred set `ERROR` bit 3 again. The held
counts have no reset and survive a control reset, so pass 1 repeats pass 0 as
the model's status packets do. Before, pass 1 sent zeros after a control reset
between the passes. The top level declares the source Gray counts with 17 bits.

## Results

| Unit | LUT4 | CCU2C | LUT eq. | FF | Out of context (66.67 MHz asked) |
|---|---|---|---|---|---|
| Framer before | 10,633 | 295 | 11,223 | 568 | 42.32 MHz, failed |
| Framer after | 3,240 | 95 | 3,430 | 530 | 73.66 MHz, met |
| Error log before | 2,590 | 512 | 3,614 | 4,394 | 71.12 MHz, met |
| Error log after | 1,490 | 260 | 2,010 | 3,643 | 76.41 MHz, met |

```
clk_ctrl                         73.66    66.67   +10.5%  met
 13.58 ns, 15 logic levels, posedge clk_ctrl -> posedge clk_ctrl: u_state.g_copy[0].u_cell.q_TRELLIS_FF_Q_28 -> g_path[0].u_path.shared_held_TRELLIS_FF_Q_4
clk_ctrl                         76.41    66.67   +14.6%  met
 13.09 ns, 30 logic levels, posedge clk_ctrl -> posedge clk_ctrl: crc_sync_TRELLIS_FF_Q_164 -> lane_events_TRELLIS_FF_Q_480
```

The framer stays above its aim of about 3,000. Of its 3,430, the count select
takes about 1,200 and the memory and lane fields of the status packet about
500. Both are bound by their inputs, 1,664 and 768 bits, of which a LUT4 in an
AND-OR tree takes two. The triplicated state (62 bits, three copies with their
voters and next-state logic) takes about 800 and the two byte paths about 250.
Further cuts need narrower ports: the counts served through the SRAM
controllers' readout port instead of 64 parallel registers, or the held lane
counts as a ring that the framer turns. Both change the framer's ports and its
unit testbench.

## Checks

* `make lint` is clean.
* `make unit-framer_packets` passes (195 packets match the model). It covers
  every header, body, trailer and status field, except that `dropped` is zero
  throughout, so the dropped part of the status packet's lost field and of flag
  bit 5 is not exercised. It has no stale answer, SRAM reset or link reset.
* A differential testbench outside the repository ran the new framer against
  the framer of 5d49a79 on 14 random dumps (1,057 packets, 16 status packets)
  with dropped counts, empty channels, stale answers, an SRAM reset in mid-dump,
  a link reset in mid-packet and `LINK` clear. Every output was identical cycle
  by cycle, except in the dump with random readout stalls, where the packets
  were compared with their idle symbols dropped and matched. With the dropped
  count left out of the lost field, or stale answers ignored, it failed.
* A testbench for the error log, also outside the repository, checks the
  memory counts against its own, saturation past 65,535 and past 2^17, the lane
  events, `LANE_COUNT`, every event pulse at its cycle and a control reset in
  mid-interval. It passes, and fails with the sticky flag removed, with the
  walk subtracting the wrong base, without the bases following in reset, and
  with a 1-bit change detection. The error log of 5d49a79 passes it except for
  the reset behaviour described above. The test plan's `error_log_counts`
  stays open.
* `make top-first-top_smoke` on commit 27f5bdb, which holds both units, passes
  (the first two packets of dump 0 bit-exact against the model, 18.2 minutes):

```
  dump link: 2 packets (2 good, 0 failing their CRC), 1 dumps, 0 cut short, 0 code and 0 disparity errors, 0 stray symbols, 0 fill symbols, 0 realignments
  check: 2 packets compared of 2 expected and 2 received, 0 differ
top_smoke: PASS
```

Not run: synthesis and packing of the whole design, and the top-level tests
that reach a status packet or a control reset (`top_reset_control` among them,
outside CI).
