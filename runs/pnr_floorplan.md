# The floorplan's rows for the multipliers and block RAMs

The specification's floorplan puts array row 0 in the multiplier sites of
tile row 10, row 1 in 34 and row 2 in 58, the corner turn's block RAMs in
tile row 46 and the plane's in rows 22 (plane rows 0 and 1) and 70 (row 2).
The flow did not ask the placer for any of it. On 1a985a2 with seed 1 the
reference placement had put 9 multipliers in tile row 10, 35 in 34 and 52,
all the sites, in 58, so two of the three array rows and their logic shared
one band of the device, and the plane's rows 0 and 1 in the corner turn's
row 46. The congestion maps (`runs/pnr_framer.md`) showed that band holding
most of the overuse once the framer's corner was relieved.

`scripts/floorplan.py`, a pre-place script of the reference placement, now
constrains each of these cells to its row of sites, and
`scripts/bind_placement.py` binds the multipliers and block RAMs fixed, so
that the annealer keeps them there. All runs use the synthesis of 1a985a2
(`make synth`), nextpnr-ecp5 0.11.1 with three threads, the committed router
settings, several runs side by side beside twelve simulations. The first two
columns were made by scripts outside the flow doing the same steps; the
committed flow's own run is at the end.

| Seed 1 | No floorplan | Multiplier rows | Multiplier and block RAM rows |
|---|---|---|---|
| Reference wirelength | 604,533 | 537,586 | 507,644 |
| Repair moves | 14,037 | 14,258 | 14,200 |
| Wirelength after the repair | 681,251 | 609,687 | 575,896 |
| Wirelength after refinement | 654,863 | 583,126 | 551,249 |

With the multipliers in their rows the reference is 11% shorter, and with
the block RAMs too 16%; 9cc2db3's reference on the same seed had 574,216
(`runs/pnr_resets.md`).

Overused wires, router2:

| Iteration | 4 | 8 | 10 | 18 | 30 | 45 | best |
|---|---|---|---|---|---|---|---|
| 9cc2db3, no floorplan | 29,526 | 19,758 | 17,553 | 13,439 | 11,442 | | 8,261 at 90 |
| 1a985a2, no floorplan | 31,286 | 22,021 | 19,871 | 15,618 | 14,004 | | stopped at 30 |
| 1a985a2, multiplier rows | 27,476 | 17,269 | 14,942 | 11,011 | 8,693 | 7,321 | |
| 1a985a2, multiplier and block RAM rows | 25,117 | 14,553 | 12,546 | 8,020 | 5,250 | 3,986 | 1,057 at 360 |

On seed 3 the reference with the multiplier rows is 523,193 long, against
597,935 for 9cc2db3's seed 3 without them, and router2 is at 8,093 overused
wires at its thirtieth iteration, where 9cc2db3's seed 3 was at 14,311 at
its fortieth.

With the multiplier rows the array's share of the overuse at iteration 18
fell from 13,665 to 6,753 wire uses. At iteration 50, 7,359 wires were still
overused, most of them in the middle of the device between tile rows 24 and
64, where the plane's reads (`read_word`, 560 uses), the array's operand and
accumulator nets and the corner turn's read meet.

## The whole floorplan rule, routed long

With the block RAMs in their rows too, router2 kept falling for longer:
2,558 overused wires at iteration 100, 1,521 at 200, then between about
1,400 and 1,800 to iteration 300, and 1,057 at iteration 360, its best,
before the run was stopped at 405. At iteration 360 a fifth of what was left
(452 of 2,114 wire uses) lay on the right edge between tile rows 56 and 79,
beside SRAM 1's pins, where the placer had put SRAM 1's controller and, next
to it, the framer; by net the SRAM controllers (482) and the array rows (388)
held the most. The specification puts the framer by its link pins on the left
edge, which would need region constraints for logic that nextpnr's static
placer does not legalise in useful time (`runs/pnr_resets.md`).

The same placement routed with the present weight growing by 0.05 an
iteration from 5 (history 0.5, estimate 1.0) came down faster, 1,313 at
iteration 100 and 1,062 at 149, its best, but then rose again (1,425 at 199)
as the weight grew, and was stopped. The committed flow keeps the
alternative weights.

`make pnr` of dc250e7 on seed 1 (the committed flow with `scripts/floorplan.py`)
made the same reference, the same repaired placement, byte for byte, and the
same first 22 router iterations as the run above, and was then stopped for
the longer one. Seeds 2 and 3 with the same flow:

| Seed | Reference wirelength | Repair moves | After refinement | Iteration 10 | 30 | 60 | 100 | 150 | Best so far |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 507,644 | 14,200 | 551,249 | 12,546 | 5,250 | 3,714 | 2,558 | 2,277 | 1,057 at 360 |
| 2 | 528,731 | 14,072 | 573,203 | 14,132 | 6,928 | 4,556 | 3,728 | 3,609 | 2,415 at 285 |
| 3 | 535,451 | 14,109 | 581,788 | 13,910 | 6,663 | 4,606 | 3,657 | 3,122 | 2,183 at 227 |

Seeds 2 and 3 use the alternative weights too and were still running, at
iterations 293 and 351 with about 2,500 overused wires, when this record
was written; neither had come below seed 1's figures at the same iteration.

`runs/pnr_placement.png` shows the repaired placement of seed 1 before the
annealer (lanes orange, corner turn light blue, array green, plane yellow,
sequencer pink, SRAM controllers dark blue, framer and link red, registers
and error log lilac): the array's three rows now lie in three bands across
the device, with the corner turn and the plane's block RAMs between them.
