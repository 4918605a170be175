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

**The drain head's flags** (`head_uncorrectable`, `head_corrected`, 10.5 to
11.8 ns routed on every seed). The FIFO's word went through its syndrome and
the syndrome's weight, a count of ones mapped to a carry chain, in one cycle.
The syndrome is now held beside the head, twice as the uncorrectable flag
was, and the flags are taken from it as the head leaves. Each copy is a
register of its own generate block, because the whole image's synthesis
joined the two copies into one register while they were elements of one
array. We also tried the weight test as a table of the 256 syndromes, which
mapped to fewer LUTs, but Yosys read the table as a ROM, took the held
syndrome in as its registered address and put a flip-flop after the table
instead, whose input was the whole syndrome cone again (8.10 ns out of
context), so the test stays a count of ones.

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
writes the record again. This costs 48 flip-flops a controller in the
whole image, where 16 bits of the record are constant.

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
| `clk_sram` Fmax | 123.64 MHz | 136.87 MHz | 119.06 MHz | 129.23 MHz |
| Endpoints above 5.2 ns | 946 | 806 | 789 | 914 |
| `head_corrected`, `head_uncorrectable` | 6.55 (4) | - | 6.65 (2) | - |
| held syndrome (`g_flag[].head_syndrome`) | | 5.35 (5) | | - |
| `fixed_source` | 7.62 (4) | removed | 7.79 (4) | removed |
| `u_held.repair_counts` | 5.92 (26) | - | 5.89 (26) | - |
| `scrub_word` | 6.22 (31) | 6.79 (32) | 6.64 (32) | 6.86 (32) |
| `scrub_channel` | 6.86 (8) | 6.98 (8) | 6.57 (8) | 6.99 (8) |
| `crc_match` | 7.21 (3) | 6.72 (3) | 7.51 (3) | 7.34 (3) |
| `plan` | 6.96 (6) | 6.37 (6) | 7.17 (5) | 6.83 (6) |
| `u_copy_a.base` | 7.41 (64) | 6.84 (64) | 6.93 (64) | 7.20 (64) |
| `u_state` copies | 7.14 (139) | 7.00 (103) | 7.30 (109) | 7.04 (114) |
| channel table write | 8.09 (12) | 7.31 (12) | 8.40 (12) | 7.34 (12) |
| LUT4, CCU2C, FF (synthesis) | 4560, 110, 2562 | 4550, 110, 2628 | | |

Out of context the pins are not I/O cells and the reset and the register
file's record come from ports, so neither the pin path nor the shadow
crossing shows here. Their figures are the routed ones above, and the mends
rest on the removed logic between source and flip-flop.

## Routed runs of dba6e86

Four routed runs of dba6e86 (router1, seeds 1 to 4) finished as this record
was written. They reach `clk_sram` at 79.07, 89.00, 80.66 and 82.26 MHz, and
their worst `clk_sram` paths are the two that the first two mends remove:

    seed 1  12.65 ns  u_clocks.u_rst_sram chain -> vote -> u_sram_abort.u_meta.d_LUT4_Z -> sram0_oe_n (6.71 ns of wire)
    seed 2  11.24 ns  g_sram[1].u_sram.u_drain.fetched -> head_uncorrectable
    seed 3  12.40 ns  the same as seed 1
    seed 4  12.16 ns  the same as seed 1

Behind them the scrub walk is the largest group, `scrub_channel`,
`scrub_area` and `scrub_word` at 9.6 to 11.7 ns with 18 to 69 endpoints each
on every seed, then `fixed_source` at 9.1 to 10.0 ns and the sequencer's
copies at 9.2 to 9.9 ns.

## The scrub walk's step

The walk stepped in the last phase of the frame, enabled by the voted
decision (`act == D_SCRUB`, or no operation and a skip), so one LUT after the
vote drove the clock enable of all 33 flip-flops of `scrub_word`,
`scrub_count`, `scrub_channel` and `scrub_product`. The enable and the skip
are now registered in the last phase (`scrub_step`, `scrub_jump`, single
datapath flip-flops beside the walk), and the walk steps from them at the end
of phase 0. Nothing reads its position before phase 2 (`scrub_area` is
registered from it, the decision is prepared in phase 3 and issued in phase
5), so every operation and pin is as before. The scrub's order, coverage and
rate do not change, and neither do its reads of `RUN`, the drain and the
readout, which the skip and the decision take in the frame before the step.

`make ooc UNIT=sram_ctrl`, `clk_sram` asked at 160 MHz. The walk is the 35
flip-flops named after `scrub_word`, `scrub_count`, `scrub_channel`,
`scrub_product` and `scrub_area` (Yosys names some bits of one after a net of
another), with `scrub_step` and `scrub_jump` after the change. Arrival is
nextpnr's latest arrival at a flip-flop's inputs in ns.

| | a8dd162 seed 1 | after, seed 1 | a8dd162 seed 2 | after, seed 2 |
|---|---|---|---|---|
| `clk_sram` Fmax | 136.87 MHz | 136.20 MHz | 129.23 MHz | 138.50 MHz |
| Walk, latest arrival | 6.99 | 6.32 | 6.99 | 5.86 |
| Walk flip-flops above 5.2 ns | 33 | 24 | 33 | 20 |
| `scrub_step` | | 5.64 | | 5.57 |
| LUT4, CCU2C, FF (synthesis) | 4550, 110, 2628 | 4583, 110, 2630 | | |

The unit's worst path is still the channel table's write from the decision
(7.34 and 7.22 ns), so its Fmax moves only with the placement. We also tried
taking the skip and the jump's region from the registered `scrub_area`
instead of the word's compares. That left 7 and 4 of the walk's flip-flops
above 5.2 ns, but `scrub_step` came to 6.73 and 6.06 ns and synthesis gave 64
more LUTs than the form kept (4647 LUT4), so it was not kept. The routed
image has not been run with the change, where the enable's fanout across the
walk was the cause of its 9.6 to 11.7 ns.

`make fit` on the same machine gives 72,929 packed TRELLIS_COMB and 58,518
TRELLIS_FF on a8dd162 and 72,864 and 58,522 with the change, so the four
flip-flops are the only clear cost and the 65 fewer logic cells are the
mapping's noise, as the 33 more LUT4 out of context are. `make check-tmr`
(240 triplicated registers in 720 copies) and `make check-merges` pass.

On the change, `make sram-equiv` against a8dd162 passes on all 3 seeds (37,
454 and 535 scrubs), so the pins agree in every cycle. Of the 57 unit tests
that build the controller, every `sram_*` test among them, 51 pass and the 6
of `UNIT_KNOWN_FAIL` fail with the lines they give on a8dd162. `make lint`
and `make fourstate` pass.

## What is left

The worst paths out of context are now the triplicated
sequencer's own next state (`u_state`, `u_fixed`, `u_prepared`, `u_place`, `u_bits`, `u_take`) and the
channel table's write from the decision. The add copies' base
(`u_copy_a.base`) takes the decoder's last cycle, and a decoder in each copy
would cost about 150 LUTs. The CRC compare (`crc_match`) reads the CRC's next
value in the last cycle of the read, and comparing the register would take
one more cycle of the restore. These were not changed.

## Cell cost

`make fit` on dba6e86 and on 8749f7f, the last RTL commit of these mends, on the same machine.

| Figure | dba6e86 | After | Change |
|---|---|---|---|
| Packed TRELLIS_COMB | 73,051 (87.3%) | 73,089 (87.4%) | +38 |
| TRELLIS_FF | 58,244 | 58,358 | +114 |

In each controller the shadow record's half adds 48 flip-flops (16 of its
bits are constant in the whole image), the held syndrome's two copies 16
against the 3 flag flip-flops before, and `pin_reset` and `shadow_second`
one each, while the six `fixed_source` bits go, 57 in all.
`make check-tmr` passes with 240 triplicated registers in 720 copies, and
`make check-merges` finds no merged flip-flop. In the netlist each controller
keeps both syndrome copies (8 flip-flops each, with their clock enable), and
`oe_n`'s I/O register takes `pin_reset` directly.

## Tests

All on the final RTL unless noted.

| Run | Result |
|---|---|
| `make lint` | passes |
| The 57 unit tests of `mk/unit.mk` that build the SRAM controller or its reset (`sram_*`, `held_*`, `sequencer_sram_*`, `restore_start_random`) | 51 pass; the 6 that fail are those of `UNIT_KNOWN_FAIL` with the messages they give on dba6e86 |
| `make sram-equiv SRAM_EQUIV_REF=dba6e86` | fails on all 3 seeds, as the latency change makes it: `oe_n` falls one edge later after the first release and after each of seed 2's SRAM resets, and seed 2 shows one further difference, described below |
| The same with `oe_n`, the command's reset term and the record's encoder input of dba6e86 put back in a copy | passes on all 3 seeds |
| `make sram-pads` | passes, 130 pad paths within the budget, pad to capture 0.756 to 1.142 ns |
| `make fourstate` | passes |
| `make check-tmr`, `make check-merges`, `make fit` | pass, figures above |
| `make top-ci` | passes: the testbench's own checks and the first 2 packets of `top_smoke` equal to the model |

The further difference on seed 2 comes from the testbench, which asserts the
SRAM reset with a nonblocking write on a `clk_sram` edge. The old command took
the voted reset as a term and did not issue the read whose even half was due
on that very edge, while the new command issues it and its odd half follows on
the next edge. The pins then differ only in `dq_o` while the bus is released.
In the device the reset is asserted after an edge, since `u_sram_hold` is a
register on `clk_sram`, and both forms issue that pair.

Not run: the whole image's place and route (`make pnr`), the crossing check
(`make crossings`) and `make sram-pads-routed` on it, the full top-level runs
(`make top-full`, `make top-repair`) and the fault campaigns, including
`fault_bisect_16` on its new site. The pin path, the shadow crossing and the
drain head's flags therefore have no routed figure yet.

## Routed paths of d1c704e after the pin reset

With `pin_reset` gone, the late `clk_sram` endpoints of d1c704e's routed runs
(seeds 2 and 3) fall into the groups below. The report times flip-flop, RAM
and I/O register inputs only, so we walked each group's worst endpoint back
through the placed netlist, LUT by LUT, taking at each cell the input with
the latest arrival and noting the distance of each hop in tiles. The arrivals
in the table are the report's, in ns, with the number of endpoints above
8.33 ns in brackets.

| Group | Seed 2 | Seed 3 | Path | Mend |
|---|---|---|---|---|
| SRAM 0 address pads (`sram0_a`, I/O registers) | 10.46 (11) | 10.06 (15) | `write_go`, four LUTs of the command select 3 to 21 tiles apart, then 107 tiles to the pads at the top left | none, see below |
| `u_state` copies | 9.31 (22) | 9.40 (26) | the readout's `request` register, 13 to 24 tiles to the table's address selects (two LUTs), LUT RAM, table pick, kept marks, count of the marks into `marks` | marks counted from `word_q` |
| `read_half` | 9.34 (33) | 7.51 | `count_ram` output, 57 tiles to the decoder, two LUTs | `count_word` stage |
| `u_fixed` copies | 9.38 (6) | 9.18 (7) | the state's shadow, busy and count fields through eight to ten LUTs of the fixed rules | none (see `si_all`) |
| `u_place` copies | 8.43 (1) | 8.47 (1) | `si_taken == LAST_SUM` of `place_of` (9.23 ns on seed 4) | `si_all` |
| `word_q`, `u_bits` copies | 8.95 (12), 8.59 (8) | 9.30 (6), 8.81 (10) | the same request, address and LUT RAM path as `u_state` | none |
| `write_go`, `restore_bad`, `resp_uncorrectable` | 9.44, 9.34, 9.54 | 9.08, 8.92, 8.81 | `sum_a`, five levels of the 64-bit compare, 18 to 20 tiles, one to three LUTs | none |
| `crc_match` | 9.16 (3) | 8.98 (2) | `crc_go`, 21 to 27 tiles, `crc_next`, the 32-bit compare | none |
| `u_copy_a.base` | 9.08 (37) | 8.52 (11) | `read_half`, syndrome, column compare, correction | none |
| scrub walk (`scrub_word`, `_channel`, `_area`) | 8.44 (33) | 8.95 (33) | reset input: the voted reset's inverter, shared with the framer's abort synchronizer, 65 to 70 tiles | none |
| `u_drain.u_present`, `u_drain.fetched` | 9.16 (2), 8.31 | 8.45 (3), 8.15 | the take vote, 20 to 27 tiles to the FIFO's read logic, 32 tiles to the word's enable | none |
| `head` | 8.78 (17) | 8.14 | the FIFO's word through the syndrome and correction | none |
| drain FIFO uncorrectable counter (`backlog`) | 8.05 | 8.65 (8) | `drain_uncorrectable` of controller 0, 57 to 74 tiles, the backlog's count and adder | input register |

The digest of flip-flop endpoints leaves out the pads, the channel table's
LUT RAM writes (9.9 and 9.6 ns, from the decision) and the held-count
store's address (8.9 and 9.0 ns), which are as late.

**Marks of the walk.** The walk after a reset counted each word's ended
marks into the state (`marks`) in the cycle of the table read, so the count
of ones sat behind the LUT RAM, whose address select is shared with the
readout's request. Each copy now counts the marks from its registered word
(`word_q`), which holds exactly the kept marks of that read in the next cycle,
when `marks_due` adds them. The state loses its three `marks` bits.

**The count RAM's read.** The block RAM was placed 57 tiles from the decoder
on seed 2. Its reads are now addressed a cycle earlier, in phases 0 and 1, and
each half waits in `count_word` before `read_half` takes it in phase 3 or 4
as before. The writes stay in phases 4 and 5, so no write falls between the
old and the new read cycle and every read returns the same word.

**The last sum of a short integration.** The fixed rules' `complete` and the
table place both compared `si_taken` with `LAST_SUM`. The state now keeps
the result beside the count (`si_all`), set by the sum that reaches
`LAST_SUM` and cleared by the header that clears the count, which are the
only writes of `si_taken`. This removes the place's late paths out of
context. The fixed rules' copies stay within the placement's spread (6.70
to 7.09 ns on seed 1, 6.88 to 6.65 on seed 2), and their worst path now
starts at the shadow's CRC count (`count == 94 || count == 95`).

**The drain FIFO's uncorrectable count.** The flags of both controllers are
registered beside the counter, which now counts them a cycle later.

## Forms tried and not kept

A table address that took the readout's request through one select and the
walk's place through two made the request path shorter, but out of context
it made the place path into `u_bits` longer (6.91 to 7.37 ns on seed 1), so
it was withdrawn. The request path stays the cause of `word_q` and
`u_bits`.

For the pads we took the write command's halves from flip-flops of their own
(`write_even_due` set in phase 1 from the compare, `write_odd_due` from the
even half). The command select then read flip-flops only, but synthesis still
built it four LUTs deep from `read_odd_due`, so it gained nothing and was
withdrawn. A select only one LUT deep needs one-hot selects for the four
command kinds. Set a cycle ahead, they put the compare and the issue word's
cones in front of a further LUT, which are the late paths above, and without
the phase as a term they let one upset issue a write in any cycle instead of
one. The cause stays: SRAM 0's controller is placed 80 columns from its
pads. A register stage beside the pads would delay every command by a cycle
and move the read capture with it.

Taking the write decision's terms other than the compare in phase 0 would
have put the compare one LUT from `write_go`, but a single upset of the
registered term could then write while no operation is in flight, which the
voted kind rules out, so it was not kept.

## Out of context

`make ooc UNIT=sram_ctrl`, `clk_sram` asked at 160 MHz, with
`--detailed-timing-report`, before on f2ec5ef (main) and after on the final
RTL. Arrival is nextpnr's latest arrival at a group's flip-flop or RAM inputs
in ns, with the number above 5.2 ns in brackets.

| | f2ec5ef seed 1 | after, seed 1 | f2ec5ef seed 2 | after, seed 2 |
|---|---|---|---|---|
| `clk_sram` Fmax | 123.24 MHz | 129.27 MHz | 132.42 MHz | 132.35 MHz |
| Endpoints above 5.2 ns | 831 | 831 | 757 | 681 |
| `u_state` copies | 6.90 (113) | 6.90 (93) | 7.14 (126) | 6.54 (99) |
| `u_fixed` copies | 6.70 (15) | 7.09 (14) | 6.88 (13) | 6.65 (13) |
| `u_place` copies | 6.65 (17) | 5.09 (0) | 6.71 (18) | 5.24 (1) |
| `read_half` | 6.49 (36) | 2.99 (0) | 6.41 (34) | 3.54 (0) |
| `count_word` | | 5.50 (21) | | 5.66 (15) |
| `word_q` | 6.45 (19) | 6.24 (20) | 6.56 (14) | 6.35 (19) |
| `u_bits` copies | 6.91 (6) | 7.07 (6) | 6.63 (6) | 6.87 (6) |
| channel table writes | 8.11 (24) | 7.74 (21) | 7.55 (22) | 7.56 (22) |
| LUT4, CCU2C, FF (synthesis) | 3566, 46, 1593 | 3663, 46, 1629 | | |

The unit's worst path on both seeds is still the channel table's write from
the decision (7.74 and 7.56 ns), so its Fmax moves only with the placement.
Out of context `request` is a register of the unit beside the tables, so the
request path does not show, and neither do the pads, which are not I/O cells
there. The count RAM's stage shows as `read_half` falling to 3 ns while
`count_word` takes the RAM's output at 5.5 ns with no LUT between. The LUT4
count moves by about 100 between forms that differ by a few LUTs (3543 to
3669 over the forms tried), so the synthesis figure does not measure the
cost. The seed 1 runs of the forms tried reached 129.85 to 135.76 MHz.

## Cell cost

`make fit` on the final RTL, against the fit of f2ec5ef made for its routed
runs on the same machine.

| Figure | f2ec5ef | After | Change |
|---|---|---|---|
| Packed TRELLIS_COMB | 72,997 (87.3%) | 72,928 (87.2%) | -69 |
| TRELLIS_FF | 58,785 | 58,847 | +62 |

The flip-flops are exactly the mends': 36 for `count_word` in each
controller, 9 `marks` bits less and 3 `si_all` bits more in each, and the
counter's 2 input flip-flops. The fewer logic cells are the mapping's noise
as much as the removed compares. `make check-tmr` passes with 241
triplicated registers in 723 copies, and `make check-merges` finds only its
two known joins.

## Tests

| Run | Result |
|---|---|
| `make lint` | passes |
| The 57 unit tests of `mk/unit.mk` that build the SRAM controller (`sram_*`, `held_*`, `sequencer_sram_*`, `restore_start_random`) | 51 pass; the 6 of `UNIT_KNOWN_FAIL` among them fail with the lines they give on f2ec5ef |
| `make sram-equiv SRAM_EQUIV_REF=f2ec5ef` | passes on all 3 seeds (37, 454 and 535 scrubs), every output equal in every cycle |
| `make fit`, `make check-tmr`, `make check-merges` | pass, figures above |
| `make fourstate` | passes |
| `make top-run-top_repair_sram_pins` | passes by the testbench's own checks (6.00 ms simulated, no fault), which the model does not cover |

Not run: the whole image's place and route, so none of these mends has a
routed figure, and the routed gains rest on the removed logic and stage
between each group's source and flip-flop. `make crossings`,
`make sram-pads` and `make sram-pads-routed`, the other top-level scenarios
and the fault campaigns were not run either. The state of the controller
is now 101 bits against 103, so the fault plans, which flip `u_state` bits
by the positions drawn from d1c704e's sites, must be drawn again before the
next protected campaign.

## What is left

The pads of SRAM 0, the request path into the channel table (`word_q`,
`u_bits`), the 64-bit compare into the write decision and the readout
answer, the CRC compare, the decoder into the add copies' base, the fixed
rules' CRC count, the channel table's LUT RAM writes from the decision and
the held-count store's address are unchanged. So are three causes outside
this area's files: the voted reset's shared inverter into the scrub walk's
reset inputs, the take vote into the drain FIFO's read logic and the FIFO's
word into the head's syndrome.

Two of the routed runs of f2ec5ef (seeds 2 and 4) finished as this record
was written. They reach `clk_sram` at 84.35 and 82.67 MHz, and their worst
path is still the output-enable flip-flop's reset: `pin_run` is placed beside
SRAM 0's pads, and its reset input takes the voted reset through the
inverter that it shares with the framer's abort synchronizer, beside the
voter, 6.2 ns of wire away (11.57 and 11.81 ns). The reset is a global line
for none of its loads, so clearing the register instead of setting it did
not take the inverter out. The same inverter drives the scrub walk's reset
inputs above. Behind it the two runs show the add copies' base, SRAM 0's
address pads (9.59 ns on seed 2), the channel table's writes (11.34 ns on
seed 4) and the fixed rules (10.01 ns on seed 4).

## The output-enable register's reset as data (e35cdc9)

`oe_n` now follows the second of two flip-flops that take the voted reset as
data, with no set or reset input, so the route from the voter to SRAM 0's
pads is split over two cycles, and the first flip-flop resolves the reset's
asynchronous start. `oe_n` goes high on the third edge of a reset and low on
the third after it, one or two edges later than before, and still before the
first command. `make sram-equiv SRAM_EQUIV_REF=26bdff9` fails on all three
seeds with six `oe_n` mismatches at reset edges and no other term, and passes
on all three with `SRAM_EQUIV_ARGS=+oe_lag=1`, which lets `oe_n` follow the
reference by one edge. The head's reset chain, whose join of the SRAM and
core resets synthesis shares between the two controllers (9.86 and 10.75 ns
on f2ec5ef's seeds 2 and 3), is not mended: the join sits outside the kept
chain, and the ABC mapping merges equal gates of the two controllers however
they are marked.
