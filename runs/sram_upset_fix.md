# SRAM controller: per-copy table and compare registers

The review of the density cuts (findings R-1 to R-3) showed three single
registers in `sram_ctrl` whose upset reached all three copies of triplicated
state. What a decision writes into its table word (`table_place`,
`landed_flag`, `ended_mark`, `header_clear`, `header_mark`) and the voted word
read back (`word_q`) were held once and written into all three table copies,
so one upset set a cut channel's flag or an ended mark for good. The compare
result (`compare_match`) was read by all three sequencer copies, so one upset
made them retry a written operation and add one sum twice.

We now hold each of these once per sequencer copy, each from its own copy's
vote, and each copy writes its own table copy from its own registers with its
own decision. The datapath's choice of the retry's word takes the vote of the
three compare registers. Looking for the same pattern in the rest of the
controller turned up one more. The table's write enable and the select of the
decision's change in the sixth cycle came from `phase_at`, the datapath's
single copy of the phase. One
upset of `phase_at[0]` in the sixth cycle, as a neighbour's first short
integration lands, drops the flag write in all three copies, so the
neighbour's second short integration writes over the first. Each copy now
takes both from its own vote of the phase.

## Results

| Run | 431c42d | This change |
|---|---|---|
| `sram_upset_fixed` | pass, 0 words differ | pass, 0 words differ |
| `sram_upset_match` | fail, 2 words differ | pass, 0 words differ |
| `sram_upset_place` | fail, 1,088 words differ | pass, 0 words differ |
| `sram_upset_word` | fail, 1,088 words differ | pass, 0 words differ |
| `sram_upset_ended` | fail, dump lands in the twin only | pass, both land, 0 counts differ |
| `phase_at[0]` upset in the sixth cycle (scratch case) | fail, 1,088 words differ | pass, 0 words differ |
| Same four upsets put into all three copies (`+copies=3`) | | fail, 2, 1,088 and 1,088 words, 32 counts |
| `make sram-equiv SRAM_EQUIV_REF=431c42d` | | 3 of 3 seeds pass |
| The same with the write enable planted one phase late | | seeds 1 and 3 fail |

The side-by-side testbench had left the new `rst_link_n` port open, so the
readout crossings of both controllers sat in reset and no read was answered.
It now releases the link reset with the others and pulses it with the control
resets of seed 3. The three seeds answer 24,530, 16,430 and 16,919 reads.

`make ooc UNIT=sram_ctrl SEED=n` for both commits in one sitting
(`clk_sram` 160 MHz asked):

| Seed | 431c42d `clk_sram` MHz | This change | Ratio |
|---|---|---|---|
| 1 | 118.29 | 124.56 | 1.053 |
| 2 | 135.92 | 125.71 | 0.925 |
| 3 | 133.00 | 131.87 | 0.992 |
| 4 | 125.58 | 132.96 | 1.059 |
| 5 | 135.10 | 127.98 | 0.947 |
| 6 | 131.10 | 132.38 | 1.010 |
| Mean | 129.83 | 129.24 | 0.995 |

| Cells | 431c42d | This change |
|---|---|---|
| LUT | 4,234 | 4,219 |
| FF | 2,884 | 2,918 |

The 34 flip-flops are two more copies of the 16 table write bits and of
`compare_match`. The LUTs fall by 15, since each copy's table write now reads
its own decision instead of the vote of the three. The worst `clk_sram` path
of every seed is now the fixed decision's word source (`fixed_source`, 7.52
to 8.03 ns, 9 or 10 levels), which 431c42d also had as its worst on seeds 1
and 5. The decision's path into the table write data, worst on seeds 2 and 4
of 431c42d, no longer appears.

The whole image packs into 73,561 logic cells (87%) and 58,914 flip-flops
(70%) in `make fit`. `make unit` passes all 50 tests with no known failure
left, and `make lint` and `make check-tmr` pass, the latter with no shared
state and an empty list of known shared blocks. The lanes of `make ci` were
run in two batches (synthesis, fit, `check-tmr`, the netlist and early planted
bugs and the model tests, then the top-level lane with the first packets of
`top_smoke`), and all passed.

Note that `make check-tmr` follows the next state of each `tmr_reg` copy,
and neither the table's LUT RAM nor a plain flip-flop in front of it is such
a copy, so it cannot see single registers of this kind. They were found by the
twin-controller simulation.

## Not checked

The scratch `phase_at` case is not among the unit tests. We did not work
through what other upsets of `phase_at` do to the datapath, where it also
times the add copies' load and the operation records, so the statement that
such an upset changes at most one sum is not verified here.
