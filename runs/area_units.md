# Cells by unit before and after the per-copy next state

`make area` synthesizes the image keeping every module and rolls the cells up
by unit. It was run on 4382619, the RTL before this round, and on ccb7aa3,
after every triplicated block but the five listed by `make check-tmr` took a
next-state logic per copy, the slot records took their code and the units were
retimed. The packed figures come from nextpnr's packer on the flattened
synthesis (`make fit`, and the packing step of `make pnr` on 4382619). Constants
do not cross module boundaries in the area run, so the planes, whose check
matrix columns are modules with constant inputs, count about five times what
they cost in the image. LUT eq. counts a CCU2C and a DPR16X4 as two cells.

## Before, 4382619

| Unit | Estimate, LUTs | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT | LUT eq. |
|---|---|---|---|---|---|---|---|---|
| Lane receivers, 4 groups of 4 | 9,600 | 14,712 | 988 | 0 | 11,300 | 8 | 0 | 16,688 |
| Corner turn with timebase | 2,500 | 5,605 | 597 | 12 | 4,081 | 40 | 0 | 6,823 |
| Cross-multiply array | 26,000 | 13,395 | 2,058 | 768 | 29,442 | 0 | 96 | 19,047 |
| Planes with drain | 2,500 | 31,269 | 201 | 0 | 6,280 | 76 | 0 | 31,671 |
| Dump sequencer |  | 2,708 | 208 | 54 | 1,231 | 2 | 0 | 3,232 |
| SRAM controllers, 2 | 3,000 | 6,248 | 298 | 48 | 5,574 | 2 | 0 | 6,940 |
| Framer and link | 1,200 | 3,307 | 68 | 0 | 541 | 0 | 0 | 3,443 |
| Register port, clocks, settings | 4,500 | 2,891 | 153 | 0 | 1,828 | 0 | 0 | 3,197 |
| Error log and event counters | 1,200 | 3,179 | 583 | 0 | 5,160 | 0 | 0 | 4,345 |
| Whole image | 50,500 | 83,343 | 5,162 | 882 | 65,457 | 128 | 96 | 95,431 |

## After, ccb7aa3

| Unit | Estimate, LUTs | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT | LUT eq. |
|---|---|---|---|---|---|---|---|---|
| Lane receivers, 4 groups of 4 | 9,600 | 17,505 | 1,380 | 0 | 11,572 | 8 | 0 | 20,265 |
| Corner turn with timebase | 2,500 | 8,554 | 693 | 12 | 4,717 | 48 | 0 | 9,964 |
| Cross-multiply array | 26,000 | 13,393 | 2,058 | 768 | 29,442 | 0 | 96 | 19,045 |
| Planes with drain | 2,500 | 32,792 | 267 | 0 | 6,292 | 76 | 0 | 33,326 |
| Dump sequencer |  | 4,087 | 377 | 54 | 1,268 | 2 | 0 | 4,949 |
| SRAM controllers, 2 | 3,000 | 7,690 | 400 | 48 | 5,984 | 2 | 0 | 8,586 |
| Framer and link | 1,200 | 3,662 | 98 | 0 | 680 | 0 | 0 | 3,858 |
| Register port, clocks, settings | 4,500 | 3,674 | 247 | 0 | 1,876 | 0 | 0 | 4,168 |
| Error log and event counters | 1,200 | 3,184 | 583 | 0 | 5,160 | 0 | 0 | 4,350 |
| Whole image | 50,500 | 94,570 | 6,111 | 882 | 67,011 | 136 | 96 | 108,556 |

## After the density cuts, 532eb42

The lanes share one frame path per group (`runs/lane_share.md`), the array's
quarter nodes share operand and control registers (`runs/array_share.md`),
the error log keeps its lane counts in block RAM (`runs/error_log_ram.md`),
and the corner turn and SRAM controllers were cut and retimed
(`runs/corner_area_timing.md`, `runs/sram_area_timing.md`).

| Unit | Estimate, LUTs | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT | LUT eq. |
|---|---|---|---|---|---|---|---|---|
| Lane receivers, 4 groups of 4 | 9,600 | 14,093 | 856 | 0 | 11,216 | 8 | 0 | 15,805 |
| Corner turn with timebase | 2,500 | 8,108 | 596 | 12 | 4,693 | 48 | 0 | 9,324 |
| Cross-multiply array | 26,000 | 10,889 | 1,962 | 768 | 23,525 | 0 | 96 | 16,349 |
| Planes with drain | 2,500 | 32,583 | 266 | 0 | 6,292 | 76 | 0 | 33,115 |
| Dump sequencer |  | 4,097 | 387 | 54 | 1,271 | 2 | 0 | 4,979 |
| SRAM controllers, 2 | 3,000 | 7,595 | 400 | 48 | 5,768 | 2 | 0 | 8,491 |
| Framer and link | 1,200 | 3,295 | 98 | 0 | 680 | 0 | 0 | 3,491 |
| Register port, clocks, settings | 4,500 | 3,690 | 247 | 0 | 1,876 | 0 | 0 | 4,184 |
| Error log and event counters | 1,200 | 3,130 | 621 | 0 | 4,173 | 4 | 0 | 4,372 |
| Whole image | 50,500 | 87,509 | 5,441 | 882 | 59,514 | 140 | 96 | 100,155 |

## Packed image

| RTL | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| 4382619 | 68,413 of 83,640 (81.8%) | 64,424 (77.0%) | 128 | 96 |
| ccb7aa3 | 80,433 (96.2%) | 65,952 (78.9%) | 136 | 96 |
| 532eb42 | 73,441 (87.8%) | 58,846 (70.4%) | 140 | 96 |

The image grew by 12,020 logic cells. The sequencer (+1,717 LUT eq.), the
lanes (+3,577), the corner turn with its timebase (+3,141, of which the slot
records' decoders and block distance about 950), the SRAM controllers
(+1,646) and the planes' drain lanes take most of it. Most of the growth is
the second and third next-state logic of the blocks that used to share one,
and the rest is the retiming registers and the slot records.
The out-of-context records of the units give each step (`runs/ooc_ctrl.md`,
`runs/ooc_sequencer.md`, `runs/ooc_sram_issue.md`, `runs/corner_timebase.md`,
`runs/ooc_corner_slots.md`, `runs/lane_control_tmr.md`).

At 96% of the logic cells the image is far above the density at which
nextpnr legalised and routed it before (`runs/pnr_repair.md`,
`runs/pnr_routed.md`), so it has not been placed. The lanes (20,265 LUT eq.
against an estimate of 9,600), the error log and event counters (4,350
against 1,200) and the SRAM controllers (8,586 against 3,000) are the largest
excesses over the requirements' estimates, and the cuts that would bring the
image back near 70% are the ones still open: a decoder, frame parser, CRC
and clamp time-shared by the four lanes of a group, event and error counts
kept in block RAM under the (72,64) code, and the array's broadcast and
gather registers shared by neighbouring cells.

The density cuts took 6,959 logic cells and 7,106 flip-flops out of the packed
image (532eb42, from the CI run's `make fit` on a clean clone). The lanes
(-4,460 LUT eq.), the array (-5,917 flip-flops) and the error log's counts
(-987 flip-flops) gave most of it. The planes still count about five times
their cost in this run, as said above. The image is still above the 70% aim
of the logic cells, and the larger cuts still open are a held-count RAM for
the SRAM controllers' summed and dropped counts, which would remove the
framer's count selection (about 1,400 LUT4, `runs/error_log_ram.md`), and a
put stream from the shared frame path straight into the lane store (about
200 LUT4 a group, `runs/lane_share.md`).
