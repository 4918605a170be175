# SRAM clock: the voted reset off the pins, and shorter controller paths

The routed reports of c15eda9 (router1, seeds 1 to 4) miss `clk_sram` at 77
to 85 MHz against 120. We grouped the SRAM domain's late endpoints by register
and mended the causes that an RTL change can reach without moving the
command's latency. None of the changes below has been placed and routed in
the whole image yet, so the routed figures are all from c15eda9.

## Causes and mends

**The voted reset into the pins.** On seeds 2 to 4 the critical path of
`clk_sram` runs from a chain of `u_clocks.u_rst_sram` through its voter into
the command or into `oe_n`, and then into the I/O registers of SRAM 0:

    seed 3  11.95 ns: rst_n chain 0.40, routing 1.59, vote 0.18, routing 2.70,
            u_sram_abort.u_meta.d_LUT4_Z 0.18, routing 6.80, sram0_oe_n TXDATA0 0.10

The command took the voted reset as a term, and `oe_n` took it inverted as
data. Synthesis shared that inversion with the framer's `sram_abort` input,
so the one LUT sat between the framer and the voter and drove the pad 6.8 ns
away. The voter itself serves both controllers and the framer, so no place
suits all of its loads.

We removed the reset from the command, because the frame's phase copy
(`phase_at`) and `write_go` are cleared by the same voted reset and already
stop every new command. `oe_n` now follows `pin_reset`, a flip-flop with a
constant input that the voted reset sets with the frame and that is cleared
on the first edge after the reset ends. The voted reset thus reaches the pins
only through reset inputs, as it reaches the rest of the controller, and the
data path into the I/O cells starts at flip-flops that the placer can put
beside the pads. The pins still change only on `clk_sram` edges, a reset still
starts no new command and finishes the pair on the pins with its data, and
`oe_n` still rises on the first edge of the reset. It falls one edge later
than before after the reset ends, at least four cycles before the first
command can start. The interface and unit documents say so.

We weighed two other forms. A registered copy of the voted reset would have
moved the rise of `oe_n` as well as its fall one edge later and would have left
the command's reset term in place behind it. A stage of registers beside the
pads would have delayed every command and write by a cycle and moved the read
capture, `CAPTURE_PHASE` and the SRAM budget with it. Neither gains timing
over `pin_reset`.

**The drain head's flags** (`head_uncorrectable`, `head_corrected`, 10.6 to
11.8 ns routed on every seed). The FIFO's word went through its syndrome and
the syndrome's weight, a count of ones mapped to a carry chain, in one cycle.
The syndrome is now held beside the head, twice as the uncorrectable flag
was, and the flags are taken from it as the head leaves. The weight test is a
table of the 256 syndromes, which synthesis maps as one function of eight
inputs and which also serves the main decoder's flags.

**The fixed decision's word** (`fixed_source`, 9.8 to 10.7 ns routed). The
datapath ran `fixed_of` a second time on the voted state in phase 2 only to
learn the word's source. The word is now selected in phase 3 from the voted
`u_fixed` register, which the sequencer copies load in phase 2, and only the
shadow's half is still taken from the state in phase 2.

**The held-count sweep** (`u_held.repair_counts`, 8.6 to 9.8 ns routed). The
uncorrectable flag of the sweep's decoder chose between the corrected count
and the full dropped count ahead of the repair register, so all 26 bits waited
for the weight. The choice now follows the register, in front of the repair
encoder.

**The shadow record's crossing** (DR-7, DR-54, 8.58 ns against the 8.33 ns
bound on seed 1). The register file's vote crossed into the SRAM domain and
went on through the encoder's input select and the (72,64) encoder into
`hold`, seven LUTs in all. The record's half is now registered in phase 0,
where the encoder's select is registered, so the crossing ends one LUT behind
the vote. The encoder reads the register in phase 1 as it read the record
before. A register write that meets the sample has its own strobe, which
writes the record again. This costs 64 flip-flops a controller out of
context.

**The scrub walk** (`scrub_word`, up to 53 endpoints at 8.6 to 9.2 ns
routed) was left as it was. Taking the walk's compares into flip-flops during
the frame made its out-of-context paths longer (`scrub_word` 7.03 ns against
5.91 without them, seed 1), because its limit is the clock enable decoded from
the voted decision at the end of the frame, so that change was withdrawn.

## Out of context

`make ooc UNIT=sram_ctrl`, seeds 1 and 2, `clk_sram` asked at 160 MHz, with
`--detailed-timing-report`. The before runs are dba6e86 (main). Arrival is
nextpnr's latest arrival at the group's flip-flops in ns, with the number of
endpoints above 5.2 ns in brackets, and a dash where none is above 5.2 ns.

| | dba6e86 seed 1 | after, seed 1 | dba6e86 seed 2 | after, seed 2 |
|---|---|---|---|---|
| `clk_sram` Fmax | 123.64 MHz | 131.79 MHz | 119.06 MHz | 131.18 MHz |
| Endpoints above 5.2 ns | 946 | 885 | 789 | 868 |
| `head_corrected`, `head_uncorrectable` | 6.55 (4) | - | 6.65 (2) | - |
| `fixed_source` | 7.62 (4) | removed | 7.79 (4) | removed |
| `u_held.repair_counts` | 5.92 (26) | - | 5.89 (26) | - |
| `scrub_word` | 6.22 (31) | 5.91 (28) | 6.64 (32) | 6.73 (32) |
| `scrub_channel` | 6.86 (8) | 7.30 (8) | 6.57 (8) | 7.18 (8) |
| `crc_match` | 7.21 (3) | 7.35 (3) | 7.51 (3) | 7.16 (3) |
| `plan` | 6.96 (6) | 6.83 (6) | 7.17 (5) | 6.25 (7) |
| `u_copy_a.base` | 7.41 (64) | 6.73 (64) | 6.93 (64) | 6.73 (64) |
| `u_state` copies | 7.14 (139) | 7.59 (127) | 7.30 (109) | 7.32 (126) |
| channel table write | 8.09 (12) | 7.32 (12) | 8.40 (12) | 7.55 (12) |
| LUT4, CCU2C, FF (synthesis) | 4560, 110, 2562 | 4569, 110, 2629 | | |

Out of context the flip-flops are not kept apart as they are in the whole
image, so synthesis joins the two copies of the held syndrome (8 flip-flops),
as it joined the two uncorrectable flags before.

Out of context the pins are not I/O cells and the reset and the register
file's record come from ports, so neither the pin path nor the shadow
crossing shows here. Their figures are the routed ones above, and the mends
rest on the removed logic between source and flip-flop.

## What is left

The worst paths out of context are now the triplicated sequencer's own next
state (`u_state`, `u_fixed`, `u_prepared`, `u_place`, `u_bits`, `u_take`), the
channel table's write from the decision, and the scrub walk's enable, which
decodes the voted decision at the end of the frame. The add copies' base
(`u_copy_a.base`) takes the decoder's last cycle, and a decoder in each copy
would cost about 150 LUTs. The CRC compare (`crc_match`) reads the CRC's next
value in the last cycle of the read, and comparing the register would take
one more cycle of the restore. These were not changed.

## Cell cost

FILL

## Tests

FILL
