# Shared operand and gather registers in the array

The packed image of 5af57d9 used 65,952 flip-flops (78.9%) and 80,400 logic
cells (96.1%), and placement wants the flip-flops near 65%. The array alone
synthesized to 28,912 flip-flops, of which 13,824 are the accumulator rings.
Most of the rest held copies of data that neighbouring cells could share:
every quarter row kept all the forms of its four cells for the whole vector,
each cell had its own slot phase, select and slot tags, the gather tree had a
register level at every quarter, and rows 1 and 2 had as many riser stages as
row 0, which lies three times as far from the corner turn.

We made four changes, each a commit with the array tests passing:

1. A quarter node (`array_quad`) keeps one slot phase for its four cells and
   registers, a cycle ahead of each multiply, the slot's column form for each
   cell and its row form for each group of cells that read the same row
   signals (34 row registers for 96 cells). The slot's control is registered
   once per pair of cells. The number of stages to each multiplier is
   unchanged.
2. Each half of a row ORs its eight even and eight odd cells into its gather
   registers in two LUT levels, and the reads start one cycle later, so word 0
   still leaves 17 + RISE cycles after the last vector.
3. Rows 1 and 2 take `RISE - 1` risers. They are 12 tile rows from the corner
   turn, and the tree needs a stage at most every 12 rows. Their reads start at
   the same taps, so the rows stay in step.
4. The Im subtraction is 8 bits (H - L lies within -121 and 120), and the row
   head's swap phase and channel labels lost their reset.

## The array alone

`make synth TOP=xcorr_array` on each commit (Yosys 0.69, the committed flow).

| Commit | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---|---|---|
| db760e3 (main) | 10,505 | 1,830 | 768 | 28,912 |
| 0064f2f quarter nodes | 8,744 | 1,830 | 768 | 25,551 |
| 5d9f231 half gather | 8,854 | 1,830 | 768 | 24,111 |
| c81f8b9 risers of rows 1 and 2 | 8,830 | 1,830 | 768 | 23,457 |
| 6325c7c 8-bit Im subtraction, resets | 10,166 | 1,350 | 768 | 23,361 |

The last step moves the Im subtractor from five CCU2C to 14 LUT4 a cell,
because the flow maps adders of up to 8 bits to LUTs. Packed out of context it
is neutral: the middle row took 5,945 logic cells on c81f8b9 and 5,942 on
6325c7c (seed 1), with 32 flip-flops fewer.

## The packed image

`make fit`, the flattened synthesis packed by nextpnr-ecp5 0.11.1. The figures
before are those of main (db760e3, the RTL of 5af57d9), whose synthesis and
packing log carry the same input hash as this branch before the change.

| RTL | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | TRELLIS_COMB |
|---|---|---|---|---|---|
| db760e3 | 64,757 | 3,985 | 882 | 65,952 (78.9%) | 80,400 (96.1%) |
| 6325c7c | 64,538 | 3,503 | 882 | 60,401 (72.2%) | 78,833 (94.3%) |
| Change | -219 | -482 | 0 | -5,551 | -1,567 |

```
fit: TRELLIS_COMB 78833/83640 (94%)
fit: TRELLIS_FF 60401/83640 (72%)
fit: every resource fits the device
```

## One row out of context

`make ooc UNIT=array_row` (the middle row, clock asked at 120 MHz) on seeds 1
to 3, main and the change run in the same hour on a loaded machine.

| Seed | Before, MHz | After, MHz | Worst path after |
|---|---|---|---|
| 1 | 163.53 | 149.39 | `head_odd_q` to `uncorrectable`, 6.69 ns |
| 2 | 155.55 | 149.81 | `head_even_q` to `uncorrectable`, 6.68 ns |
| 3 | 143.62 | 149.77 | `head_even_q` to `uncorrectable`, 6.68 ns |

The row fell from 9,393 to 7,420 flip-flops and from 6,508 to 5,942 placed
logic cells. Every seed meets the target, and the worst path after the change
is the row head's decoder, which the change did not touch and which was
already the worst path of seeds 2 and 3 before it.

## Operand timing

Cycle 0 is the one in which `vec_valid` marks a vector, `m` the slot.

| Step | Before, every row | After, row 0 | After, rows 1 and 2 |
|---|---|---|---|
| Root input register, lead | 1 | 1 | 1 |
| Root forms, held | 2 | 2 | 2 |
| Risers, held | 3 and 4 | 3 and 4 | 3 |
| Half forms, held | 5 | 5 | 4 |
| Quarter forms, held 6 cycles | 6 | none | none |
| Quarter operands of slot `m` | none | `6 + m` | `5 + m` |
| Multiplier operand registers | `7 + m` | `7 + m` | `6 + m` |
| Product register | `8 + m` | `8 + m` | `7 + m` |
| Re and Im fields | `9 + m` | `9 + m` | `8 + m` |

Before, each cell picked its operands from the quarter's held forms with its
own select, so a quarter form drove the pick LUTs of up to four cells. After,
a half form drives the picks of at most four operand registers in at most
three quarters of its half, a row register drives the multiplier inputs of one
to four cells of its quarter (17 of the 34 serve four) and a column register
those of one cell. Each pair's accumulator enable reaches the 288 ring
flip-flops of two cells, against 144 of one before. The floorplan binds each
multiplier to its row of sites but not to a column, so the distance between
the four cells of a quarter is set by the placer, and the image has not been
placed with this change.

## Tests

All four array tests pass on every commit, `array_block` with word 0 at the
same latency as before. The cell testbench now drives two quarter nodes and
reads cells 11 and 12. It had sent every vector exactly 6 cycles after the
previous one, so a planted enable one cycle early passed it. It now leaves 1
to 7 idle cycles after one vector in four. Each plant below was built into a
copy of the RTL with `UNIT_PLANT_FROM` and `UNIT_PLANT_TO`.

| Plant | Test | Failures |
|---|---|---|
| Every cell of a quarter in row group 0 | `array_cell_products` | 119,807 |
| Im subtraction on 7 bits | `array_cell_products` | 3,395 |
| Reads start at `RISE + 6` with the half gather | `array_block` | 2,042 |
| Last pair of each half left out of the gather | `array_block` | 274 |
| Accumulator enable one cycle early | `array_cell_products` | none before the idle cycles, 15,562 after |

`make lint` is clean and `make check-tmr` passes with no module listed (70
blocks walked, the three array rows among them). `make ci` on 7be77c3 ended
with `ci: 11 passed, 0 failed` and all 38 unit tests in 15.5 minutes, in the
build folder of the runs above, so its synthesis was reused rather than made
again. `make top-run-top_smoke` on 6325c7c, the RTL of this change, passed
with every packet:

```
  RESULT dumps 2 packets 260 faults 0
top_smoke: 125.32 ms simulated in 140.6 min, 0.89 ms a minute
  check: 260 packets compared of 260 expected and 260 received, 0 differ
top_smoke: PASS
```

Neither the image's placement nor the datapath fault campaign has been run
with the change, and no other top-level scenario.
