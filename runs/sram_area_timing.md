# SRAM controller: area and timing out of context

The two SRAM controllers took 8,633 LUT equivalents and 5,984 flip-flops in
`make area` on main (db760e3, RTL of 5af57d9), against the requirements'
estimate of 3,000 LUTs, and one controller reached 123 to 125 MHz out of
context against the 160 MHz asked of `clk_sram`. We synthesized `sram_ctrl`
alone, counted its cells by the names of their nets, cut what the function
does not need and then worked down the worst paths of `make ooc
UNIT=sram_ctrl`. Every access and every output stays cycle-exact to main.

## Where the cells go

In one controller the add copies took 83 LUTs each, 64 of them a select of the
decoded base in front of the adder. The CRC of the register shadow took a
96-bit shift register with about 160 LUTs of load and shift selects. The retry
kept a third 55-bit copy of the operation record, and the count RAM's write
data a 36-bit register. The rest is function: the three next-state logics of
the sequencer (about 900 LUTs), the two (72,64) decoders (about 450 for the
SRAM path and 175 for the drain head), the encoder and its input select, and
the held summed and dropped counts (832 flip-flops, 32 channels of 13 bits
each), which the framer reads as 64 parallel words.

## What changed

Area (62de4dd):

* The add copies (`sram_copy`) clear their base with the flip-flops' own reset
  when the operation writes instead of adding (`decode_add`, the mode of the
  operation about to become `op_old`), so each adder takes the base without a
  select. The zeroed summed field of a spoiled count uses the reset as well.
* A retry is always taken in the frame of its compare, and `op_old` holds the
  compared operation until the end of that frame. The retry reissues `op_old`
  itself, and `retry_op` is gone.
* The CRC record goes through a 16-bit window that shifts a bit a cycle and
  takes the next 16 bits every 16 cycles by a count of its own.
* The count RAM takes its write data straight from `hold`, which is steady
  from phase 2 to the next phase 1.

Timing (5e75dd4, d07d1a6):

* Each copy decides the first six rules in phase 2 into `u_fixed`. The state
  they read settles by then, with two exceptions seen ahead: a failed compare
  (`retry_due`) and the shadow CRC count ending at 94 or 95.
* The sequencer takes the compare a cycle later from `compare_match`, so the
  retry and the spoiled flags are set at the end of phase 2.
* The CRC check compares the next CRC into a register (`crc_match`).
* The header's word no longer waits for the head's compares, each channel's
  snapshot enable is decoded in phase 0 (`snap_target`), and what a decision
  writes into its table word is taken in phase 4.
* The drain head and readout takes are held per copy beside the decision
  (`u_take`), the datapath keeps its own plan of the decision from the voted
  state (`plan`, `plan_fixed`) instead of voting `u_prepared`, it selects the
  operation's word for both outcomes of the readout handshake, and the fixed
  decision's word source is one-hot from phase 2 (`fixed_source`).

## Results

`make ooc UNIT=sram_ctrl SEED=n` (`clk_sram` and `clk_cap` 160 MHz asked,
`clk_core` 120, `clk_ctrl` 66.67), on a loaded machine:

| RTL | Seed | `clk_sram` MHz | `clk_core` | `clk_ctrl` | LUTs | FF | Worst path of `clk_sram` |
|---|---|---|---|---|---|---|---|
| main | 1 | 123.76 | 158.00 | 248.20 | 4,354 | 2,992 | state copy through its vote and the fixed rules to `fixed_word`, 10 levels, 8.08 ns |
| main | 2 | 123.02 | 181.75 | 237.87 | 4,354 | 2,992 | `crc` through the CRC compare into the state, 7 levels, 8.13 ns |
| main | 3 | 125.19 | 193.24 | 260.55 | 4,354 | 2,992 | state copy into `u_prepared`, 9 levels, 7.99 ns |
| area cuts (62de4dd) | 1 | 119.05 | 163.51 | 242.01 | 4,156 | 2,828 | state copy to `fixed_word`, 10 levels, 8.40 ns |
| 5e75dd4 | 1 | 134.03 | 175.07 | 241.72 | 4,260 | 2,861 | decision copy through `act` to the FIFO's output register, 6 levels, 7.46 ns |
| 5e75dd4 | 2 | 126.28 | 171.00 | 227.95 | 4,260 | 2,861 | `u_prepared` vote to `issue_word`, 9 levels, 7.92 ns |
| 5e75dd4 | 3 | 132.42 | 165.26 | 230.73 | 4,260 | 2,861 | `u_fixed` vote to `fixed_word`, 8 levels, 7.55 ns |
| d07d1a6 | 1 | 131.80 | 178.54 | 236.63 | 4,225 | 2,884 | odd half through the syndrome and correction into the add copy's base, 8 levels, 7.59 ns |
| d07d1a6 | 2 | 137.04 | 181.65 | 225.43 | 4,225 | 2,884 | decision copy to the table's write data, 8 levels, 7.30 ns |
| d07d1a6 | 3 | 128.68 | 191.50 | 232.29 | 4,225 | 2,884 | decision copy to the table's write data, 8 levels, 7.77 ns |

Two steps in between were worse and were changed before their commit: taking
the choice of the word for all four outcomes of the handshake and the head's
valid in phase 3 put the whole preparation and the request's table lookup in
one cycle (116.50 and 122.35 MHz), and the datapath plan with the readout's
vote in front of the word select reached 130.40.

`clk_sram` gains 6.5%, 11.4% and 2.8% on seeds 1 to 3 and stays 14 to 20%
short of 160 MHz, above its own 120 MHz on every seed. In nextpnr's slack
histogram of seed 1, main has about 720 endpoints between -1.02 and -0.22 ns,
and d07d1a6 between 64 and 95 below -0.56 ns and at most 288 more between
-0.56 and +0.23 ns. The worst ones are of four kinds: the table's write data from the decision's vote, the
SRAM word's decode in phase 5, the readout handshake into the word select, and
the per-copy preparation. The decode cannot move earlier, because the odd half
arrives in phase 4 and the add must start in phase 0.

`make area` (a synthesis of the whole image keeping every module, LUT eq.
counting a CCU2C and a DPR16X4 as two cells):

| RTL | Controller 0 | Controller 1 | Both, LUT eq. | FF |
|---|---|---|---|---|
| main (db760e3) | 4,332 | 4,301 | 8,633 | 5,984 |
| d07d1a6 | 4,238 | 4,243 | 8,481 | 5,768 |

The whole image goes from 108,397 to 108,220 LUT eq. in the same count. The
area cuts alone took 198 LUTs and 164 flip-flops from one controller out of
context, and the timing steps gave 69 LUTs and 56 flip-flops back. Against the
estimate of 3,000 the two controllers remain 2.8 times over. What is left is
function the requirements ask for: three next-state logics, two add copies,
two decoders, the recomputed syndrome, the held counts and the triplicated
table, so a further cut needs the held counts moved behind a read port of the
framer.

## Checks

`make sram-equiv SRAM_EQUIV_REF=db760e3` (`scripts/sram_equiv.sh`) simulates
main's controller and the new one side by side and compares every output each cycle. Its first run now also
upsets add copy B (`+upsets`), the same in both controllers, so that compares
fail and retries run: 160 upsets, 17 compare mismatches and 11 retries in
713,462 cycles. The three runs pass on every commit of this branch. With the
retry's word taken from `op_new`, with the add copies' clear taken from
`op_old.add`, with the CRC window starting at its second group, and with the
retry look-ahead of `u_fixed` removed (four planted bugs), the script fails,
first at cycles 29,396, 73, 73 and 29,390 respectively. It also caught an
error of its own making on the way: taking `init` in phase 3 instead of phase 4
for the word select failed at cycle 64.

On 64b08a5 (the RTL of d07d1a6) `make ci` passed with its checks in one lane
(`CI_TARGETS` given as one comma list, to keep to three processes):
`ci: 11 passed, 0 failed`, the 38 unit tests among them. `make check-tmr`
walked 70 blocks with no module listed, each controller now with eight
triplicated registers. The packed image has 80,264 TRELLIS_COMB and 65,768
TRELLIS_FF, against 80,400 and 65,952 on 5af57d9.

`make top-run-top_smoke` was started on 5e75dd4, whose controller differs from
d07d1a6 in the takes, the datapath plan and the fixed word's source. It ran
at about 1.3 packets a minute beside the other runs. It passed with all 260 packets matching the model
(`top_smoke: PASS`). Before it ended, the first 182 packets were checked with
the model's checker alone, and with one payload digit changed in packet 101
that check fails.

## Not run or not met

* 160 MHz is not met on any seed (README known issue 2).
* The controller inside the placed image.
* `top_smoke` on d07d1a6 itself, and every other top-level scenario.
* The summed and dropped counts stay in 832 flip-flops, because the framer
  reads them as parallel ports. Moving them into the count RAM needs a read
  port towards the framer.
