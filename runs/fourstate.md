# Four-state run of the top level in Icarus Verilog

The release asks for a short four-state run showing no unknown control output
after reset. Icarus Verilog 13 could not elaborate the design of 532eb42: it
takes no array parameters (`SOURCE_MEMORY`, the tile tables, `CHECK_MASK`,
the check matrix columns), no named or `default` assignment patterns, no
field of an array element (`tag_q[1].active`), no variable index into a packed
array of structs, no enum from a conditional operator, no array slice on a
port, and no port expression of a genvar. It also gives a wrong
`$isunknown` for a 72-bit concatenation, which we avoided in the testbench.

## Changes

We rewrote those forms only, in 21 RTL files (506 lines added, 219 removed)
and the generated tile table. Tables became functions of constant cases,
`tile_pkg` among them through its generator, named patterns became functions
that build the value field by field, elements read by field got a net of
their own, array ports got per-element nets, and whole-array copies became
loops. The multiplier model compares string parameters of different lengths,
which crashes Icarus, so the run takes `sim/icarus/MULT18X18D.sv`, the same
model with untyped parameters. The two unit testbenches of the error log call
`source_memory()` in place of the old table.

## Neutrality

`make synth` of the whole design, before (532eb42) and after (17e11ec, which
differs from the final RTL in comments only):

| Cell | 532eb42 | 17e11ec |
|---|---|---|
| TRELLIS_FF | 58,846 | 58,846 |
| LUT4 | 59,744 | 59,752 |
| CCU2C | 3,270 | 3,275 |
| DP16KD | 140 | 140 |
| TRELLIS_DPR16X4 | 882 | 882 |
| MULT18X18D | 96 | 96 |
| EHXPLLL, ECLKSYNCB, CLKDIVF | 4, 2, 2 | 4, 2, 2 |
| DELAYF, IDDRX2F, ODDRX1F | 16, 16, 4 | 16, 16, 4 |

Flip-flops, memories, multipliers and primitives are unchanged, but LUT4
grows by 8 and CCU2C by 5, so the counts are not the same. The mapper sees a
different but equivalent structure (out of context, `drain_lane` goes from
1,341 to 1,348 LUT4 and `sram_ctrl` from 3,833 to 3,769). We therefore proved
the changed modules equal to their old RTL with Yosys, each synthesized
alone from `read_slang`, flattened, its memories mapped to flip-flops, then
`equiv_make`, `equiv_simple -seq 2`, `equiv_induct -seq 2` and
`equiv_status -assert`:

| Module | Cells compared | Result |
|---|---|---|
| `corner_timebase` | 12,140 | proven |
| `corner_read` | 2,932 | proven |
| `corner_slots` | 2,802 | proven |
| `error_log` (with the tables of `xcorr_pkg`) | 5,464 | proven |
| `drain_lane` (with the tile functions) | 3,755 | proven |
| `sram_ctrl` | 18,786 | proven, with its forwarded-clock ODDRX1F removed from both sides (the prover has no model of it) |
| `spi_regs` | 7,308 | proven |
| `framer` | 5,617 | proven |
| `lane_control` | 1,835 | proven |
| `dec8b10b` | 80 | proven |
| `plane_decode` | 14,795 | proven |
| `lane_frame` | 1,466 | 252 unproven, all on the ring read as `fields` and `number_count` |
| `array_quad` | 1,101 | 36 unproven, on `clear`, `active` and `write` |
| `dump_sequencer`, `plane_row`, `plane`, `corner_turn` | | not finished in 15 minutes |
| `array_row` (with `array_pkg` and the tile functions) | | stopped, the prover has no model of MULT18X18D |
| `error_log` with source 6 moved to the framer's memory (planted) | 5,464 | 68 unproven, caught |

In `lane_frame` the unproven cells sit behind the rings whose whole-array
assignments became per-element ones, so the two netlists name those registers
differently and induction cannot pair their states. In `array_quad` they sit
behind the pipeline registers now read through `tag_middle` and `tag_last`,
and we have not found why induction leaves them open. We read both rewrites
again and found them equal, but they are reviewed and not proven. The unproven and unfinished modules are covered by
their unit tests and the CI subset of the top-level testbench below, which
compare against the model.

`make ci` on 535d281 ended `ci: 14 passed, 1 failed` in 21.5 minutes on a
loaded machine. The failure is the unit test `framer_link_reset`, whose
testbench connects a `lane_events` port that the framer of 532eb42 no longer
has. It fails to build in exactly the same way on 532eb42, so it predates this
change. The other 44 unit tests, lint, synthesis, packing, the fit check,
`check-tmr`, the planted bugs, the top-level testbench's own checks and the
first two packets of `top_smoke` passed. Packing gives 73,463 TRELLIS_COMB.

## Run

`make fourstate` builds the testbench of `tests/fourstate/tb_fourstate.sv`
with the whole `xcorr_top` and the ECP5 models, and runs it for 50 us after
the last reset ends. The reference clock runs at 10 MHz, the lanes are held
low, the SPI port is idle except for one read of `ID`, and a weak driver holds
the SRAM data pins at zero, a valid codeword. The configuration state comes
from the `initial` values of the RTL, as the bitstream gives it, and every
domain reset then follows its PLL's lock as in the device. The testbench waits
for all six voted resets, both gearing resets and `reset_active` to clear,
then looks at every change of every output until the end of the window.

| Output | Unknowns after reset |
|---|---|
| `dump_data`, `dump_clk` | 0 |
| `status[3:0]` | 0 |
| `spi_miso` while selected | 0 |
| `sram0_clk`, `sram0_a`, `sram0_ce_n`, `sram0_we_n`, `sram0_oe_n`, `sram0_adv_n` | 0 |
| `sram1_clk`, `sram1_a`, `sram1_ce_n`, `sram1_we_n`, `sram1_oe_n`, `sram1_adv_n` | 0 |
| `sram0_dq`, `sram1_dq` (X only, Z is their idle state) | 0 |

    resets ended at 3.090 us, watching for 50000 ns
    ID read as 58434f52 at 13.530 us
    17503 output changes looked at from 3.090 to 53.090 us
    FOURSTATE PASS

The build takes a few seconds and the run about 70 s on a quiet machine
(about 1 us of simulated time a second), so `fourstate` and `fourstate-plant`
run in CI as one lane. In the CI run above they took 171 s and 178 s, well
inside the synthesis lane's 1,182 s.

## The check fails on a bad design

`make fourstate-plant` runs the same on a copy whose interrupt counter
(`irq_count` in `xcorr_top`) has lost its reset. `status[3]` then stays X from
the end of reset, 17,505 unknowns, and the run ends `FOURSTATE FAIL`, which
the target requires. An earlier version of the testbench, which checked both
data buses in one `$isunknown`, failed on the good design with 17,505
unknowns on the SRAM data pins while their value was 0. The concatenation was
the cause, and each bus is now checked on its own.

## Not checked

The lanes carry no frames, so the lane, corner turn, array and drain paths
stay idle and no dump is sent in the window. `status[2]` and `dump_data`
therefore show only their idle values. X that reach a control output later,
after traffic starts, are not covered, nor are soft resets from the register
port.
