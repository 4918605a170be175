# Where router2's overuse lies, and the framer's count selection

The committed target on 9cc2db3 levels off at about 8,300 overused wires
(`runs/pnr_resets.md`). This round asked where those wires are, with
router2's congestion maps (`--router2-heatmap`, one file per iteration, by
tile, by net and by wire type), and tried two remedies that the maps
pointed to. All runs use nextpnr-ecp5 0.11.1 with three threads, several side
by side on one machine beside twelve simulations; the commits name the RTL.

## Present-congestion weight

The alternative weights of the committed flow keep router2's present
congestion weight at 5 for every iteration (`router2/currCongWeightMult` 0),
so only the history term grows. Two runs on the committed placement of
9cc2db3 (seed 1, the same refinement) let the present weight grow instead,
with the alternative history and estimate weights:

| Present weight | Iteration 10 | Best | Then |
|---|---|---|---|
| 5, constant (committed) | 17,553 | 8,261 at 90 | about 8,300 to 8,800 to iteration 162 |
| 5, growing by 0.5 an iteration | 12,996 | 9,262 at 21 | rising, 29,089 at 51, stopped |
| 5, growing by 2 an iteration | 9,569 | 9,436 at 12 | rising, 43,478 at 27, stopped |

A growing weight clears most of the overuse sooner, but once the weight is
high the nets detour (the wires in use rose from 1.45 to 1.59 million) and
the overuse climbs, as the default weights did in `runs/pnr_route.md`. The
committed weights stay.

## The congestion map

At the best iteration of the run growing by 0.5 (iteration 21), 42% of the
overuse lay in the top right corner of the device (x 96 and above, y 12 to
47), between the pins of SRAM 0 along the top edge and those of SRAM 1 along
the right edge. By net, the largest shares were the array rows (4,031 wire
uses), the two SRAM controllers (3,708), the plane rows (1,451) and the
framer's count selection: `channel_hot` (939), `dropped` (850) and
`sram_summed` (700). The framer picked the summed and dropped counts of its
channel out of all 64 in one AND-OR selection over both controllers' held
counts, so the placer drew both controllers' 1,664 count flip-flops and the
selection into the corner between their pins. By wire type the overuse was
spread over the general routing: length-2 wires (V02 1,907, H02 1,566),
tile-local wires (1,803), length-6 (H06 1,094, V06 715) and the short ones.
The length-2 wires were 73% used over the whole device.

## The count selection split by controller (1a985a2)

Channel bit 4 names the controller, so the framer now selects within each
controller's 32 counts by the other channel bits and picks the controller
last. Yosys proves the new framer equivalent to the old (`equiv_make`,
`equiv_simple`, 3,453 of 3,453 cells; the same proof fails with the
controllers swapped), `framer_packets` passes, and the design has 178 more
LUT4 (53,810). Synthesized and placed by `make pnr` on seed 1, with the
congestion maps from a second routing of the same placement:

| | 9cc2db3 | 1a985a2 |
|---|---|---|
| Reference wirelength | 574,216 | 604,533 |
| Repair moves | 14,173 | 14,037 |
| Wirelength after refinement | 623,677 | 654,863 |
| Overuse at iteration 4 | 29,526 | 31,286 |
| of it in the top right corner | 17.4% | 7.4% |
| Overuse at iteration 19 | 13,192 | 15,765 |

The corner's share fell from 17.4% to 7.4% at the fourth iteration and to
5.8% at the ninth, and the framer's nets left the list of the most
congested. The total did not fall: this reference placement is 5% longer
than 9cc2db3's, as seeds differ by that much (`runs/pnr_resets.md`), and the
array now holds most of the overuse (24,237 of 63,076 wire uses at iteration
4, against 18,240 of 59,559).
