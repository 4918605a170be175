# Placement regions for the triplicated copies

The specification places each copy of a triplicated block in a rectangle of
its own, the three rectangles of a block disjoint and at least four tiles
apart (triplication and regions). This round built them into the flow and
measured what they cost. All runs use the synthesis and the seed 1 reference
placement of 9cc2db3 (`runs/pnr_resets.md`), nextpnr-ecp5 0.11.1, several
runs side by side on one machine beside twelve simulations. The wirelength
is nextpnr's own figure, or, where marked, the same half-perimeter sum
computed from the placement file by a script that is not part of the flow
(it gives 639,641 for the committed placement against nextpnr's 648,869).

## How the rectangles are made

`scripts/place_repair.py`, given a regions file to write, finds the cells of
every copy: the flip-flops and logic cells of its `tmr_cell` and
`reset_sync_chain` instances, 7,935 flip-flops and 7,602 logic cells in all,
and the logic cells that feed a copy's flip-flop in its slice. A block is the
instance at the second level of the hierarchy above the copies, which gives
38 blocks. For each block, largest first, it sets three rectangles in a row
four tiles apart across the middle of where the reference placed the block's
copies, along the longer side of their spread, each sized for its copy and
clear of every rectangle already set. The copies' flip-flops are then placed
into their rectangles, their logic cells into free slots there or into the
slots of other logic cells, which move out.

Nineteen of copy 0's voters are paired by the packer with a flip-flop of
copy 2, where a register's three copies all load copy 0's vote. Such a pair
must share a slice, so the voter goes into copy 2's rectangle, and the
regions file names each pair; `scripts/check_regions.py` accepts a copy's
cell in another copy's rectangle only for a named pair in one slice.

## Three forms

| Form | Rectangles | Flip-flops moved | Wirelength of the repaired placement | Result |
|---|---|---|---|---|
| no regions (the committed flow) | none | 14,173 | 639,641 (script), 648,869 (nextpnr) | legal |
| a rectangle per register (209 blocks), only the copy's flip-flops in its tiles, sized at 85% | 627, 3,486 tiles | | | no tile left for the array's largest flip-flop group |
| a rectangle per block, only the copy's flip-flops in its tiles, sized at 85% of the free slots | 114, 2,979 tiles | 25,954 (14,079 by 10 tiles or more) | 1,414,526 (script), 1,423,981 (nextpnr) | legal |
| a rectangle per block, the copy claims the tiles it needs, sized at 50% | 114, 4,722 tiles | 16,658 (960 displaced by claims) | 1,127,532 (script) | legal |

In the second form every flip-flop of no copy had to leave the rectangles,
since a logic tile holds one set/reset net and each copy has its own. In the
third, which the flow keeps, a copy claims in its rectangle the tiles that
cost the fewest displaced flip-flops for their distance, and the others stay.
The same form sized at 85% and the second at 95% found no free slot for some
copy's logic cell.

Split by net, the third form against the committed placement (script
figures):

| Nets | Count | Without regions | With regions |
|---|---|---|---|
| between copies only (a flip-flop to the three voters) | 9,975 | 29,202 | 236,481 |
| copies and other logic | 8,583 | 33,256 | 224,528 |
| no copy | 134,968 | 577,018 | 666,358 |

Most of the added wire is the voters' nets, which now run from one
rectangle to all three, and the nets between the copies and the logic they
serve. That is the price of the rule, not of this planner: three rectangles
four tiles apart put every voter net across at least two gaps.

## nextpnr keeps the copies in their rectangles only when they are fixed

The repaired placement passes the check. After nextpnr's refinement
(`--no-route`, placed netlist written) it did not:

| Binding of the copies' cells | Cells outside their rectangle after refinement | Wirelength after refinement |
|---|---|---|
| weak, each constrained to its region | 4,903 of 18,455 | 872,717 |
| strong, each constrained to its region | 4,532 | 904,426 |
| fixed (`STRENGTH_FIXED`) | 0: `check_regions: 38 blocks, 114 rectangles, 18455 copy cells, each in its rectangle` | 1,072,197 |

nextpnr 0.11's annealer moves cells up to strong binding into free bels and
did not hold them to their regions here, so `scripts/bind_placement.py` now
binds the copies' cells fixed. Refined without regions the same placement
comes to 623,677, so the regions add 72% to the wirelength after refinement.

## Routing

Routed with the committed settings (alternative weights, margin 16), the
placement with the regions began far above the one without:

| Placement | Iteration 1 | Iteration 2 | Iteration 3 |
|---|---|---|---|
| no regions (committed) | 63,057 | 44,570 | 34,754 |
| copies fixed in their rectangles (the flow's form) | 114,786 | 125,017 | stopped |
| first form, copies bound weakly (not all kept in) | 100,454 | 103,201 | 105,564, stopped |

Both rose from the first iteration, where without regions the overuse falls
by a quarter an iteration, so they were stopped. The flow therefore keeps the
regions off by default (`PNR_REGIONS=0`) until the design routes without
them, and the specification's rule stays unmet (README, known issue 7).
`make pnr PNR_REGIONS=1` places with them and runs `check_regions` on the
placed design; without them the check is not run and the target says so.

## What would make them cheaper

The added wire is in the voter nets and the nets between the copies and the
logic they serve. Smaller blocks shorten both but cost tiles, since a tile
holds one copy's reset net: a rectangle per register did not fit. The
levers left are fewer triplicated bits and a design that routes with
margin to spare before the regions are added.
