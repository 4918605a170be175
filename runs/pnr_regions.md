# Placement regions for the triplicated copies

The specification places each copy of a triplicated block in a rectangle of
its own, the three rectangles of a block disjoint and at least four tiles
apart (triplication and regions). The first round (below, on 9cc2db3) built
them into the flow as a row of three rectangles per block, but they added 72%
to the wire, router2 did not converge, and they were off by default. They
also missed part of each copy. This round placed every per-copy instance,
tried a cheaper shape and turned the regions on in `make pnr`.

All figures of this round come from one synthesis of 19b21f9's RTL (main at
503e60a) and its seed 1 reference placement, nextpnr-ecp5 0.11.1, with runs
side by side beside other work. Each form was repaired by
`scripts/place_repair.py` and refined by nextpnr with the flow's own command
and `--no-route` (`--threads 2`). Two wirelengths are given: the
half-perimeter sum of the repaired placement from `scripts/placement_wire.py`,
which leaves out the clock network's nets, and nextpnr's own figure at the
end of its refinement. Each is compared as a ratio against the same
placement without regions.

## Every per-copy instance

The region scripts knew only `g_copy[i].u_cell` and `g_copy[i].u_chain`. In
the synthesized netlist every kept module instantiated exactly three times
under one generate block, indices 0 to 2, was listed. There are 837 such
instances in 13 forms:

| Form | Module | Instances | Cells in the packed netlist |
|---|---|---|---|
| `g_copy[i].u_cell` | `tmr_cell` | 690 | 7,713 flip-flops, 7,713 logic cells |
| `g_copy[i].u_chain` | `reset_sync_chain` | 21 | 420 flip-flops |
| `g_copy[i].u_next` | `lane_control_next` | 48 | 4,512 logic cells |
| `g_reset[i].u_lane_chain`, `u_sync_chain`, `u_core_chain` (lane stores) | `reset_sync_chain` | 36 | 72 flip-flops |
| `g_reset[i].u_wr_chain`, `u_rd_chain` (FIFOs) | `reset_sync_chain` | 12 | 24 flip-flops |
| `g_reset[i].u_ctrl_chain`, `u_sram_chain` (SRAM readout) | `reset_sync_chain` | 12 | 24 flip-flops |
| `g_head_reset[i].u_chain` (SRAM controllers) | `reset_sync_chain` | 6 | 12 flip-flops |
| `g_next[i].u_table_pick` | `sram_table_pick` | 6 | 108 logic cells |
| `g_table[i].u_table` | `sram_table` | 6 | 72 LUT RAM logic cells, 12 write ports |

Besides the lane control's next-state modules, the reset chains of the lane
stores, FIFOs and SRAM controllers, the table picks and the SRAM controller's
table copies in LUT RAM were not confined either. The copies now hold 20,682
cells of these instances, and 25,672 with the logic cells that share a slice
with a copy's flip-flop, in 39 blocks. The framer's two byte paths
(`g_path[i].u_path`) are a checked pair of the datapath, not a triplicated
copy, and stay out.

`scripts/check_regions.py` lists the forms, and with `--netlist` it fails a
kept instance in three copies of no listed form, a listed form with no
instance and a listed form with other than three copies. The flow runs it on
the synthesized netlist before the placement and again after it. Its
self-test catches 12 planted faults, among them a next-state cell outside its
rectangle, a reset chain flip-flop not listed, a kept per-copy instance of an
unknown form and a form gone from the netlist. With the `u_next` form taken
out of a copy of the script, the real netlist fails it:

```
check_regions: g_lane[0].u_group.g_lane[0].u_core.u_control.g_copy[i].u_next (lane_control_next) is kept in three copies, a form the regions do not know
...
check_regions: 16 instance form breaks
```

A copy's LUT RAM cannot move alone, since the repair keeps LUT RAM where the
reference put it. Its three slices (the RAM and its write port) change places
with three slices of plain logic inside the copy's rectangle, nearest its
middle, and the repair then starts again from the changed reference. Twelve
tiles moved so. The repair's self-test places a table copy's LUT RAM outside
and checks that it lands in its rectangle, and fails with the swap removed.

## Stripes instead of a row

Most of the added wire was the voter nets. A register's flip-flop reaches the
voters of all three copies, and with three near-square rectangles in a row
those sat two rectangles and two gaps apart. In the stripe form each copy's
rectangle is a band along the longer side of where the reference put the
block, as long as the middle four fifths of the block's cells reach (at most
half the device) and as wide as its copy needs, and the three bands lie side
by side four tiles apart. A copy's flip-flops are then ranked by where the
reference put them and their twins in the other copies and spread evenly
along the band in that order, so the three copies of a register get the same
place along their bands. A copy's logic cell aims where the flip-flops of
its copy that share a net with it aim, which puts each voter beside its own
copy's flip-flop, and takes the nearest slot there that is free or holds a
logic cell of no copy, which moves out. The gaps keep their logic of no copy.

The old sizing, each copy at half the free slots of its rectangle, found no
room any more for the larger blocks in either form (`no room for the three
rectangles of block u_corner.u_timebase`): the copies' need came to 36,824
slice halves against 69,670 free in the device. A copy now takes a set share
of its rectangle (`--fill`), and where it still finds no slot the block's
rectangles grow by a quarter and the repair starts again. At 0.9, 19 of the
39 blocks grew once or twice (24 restarts, 206 s for the repair).

| Form | Fill | Repaired, script | Ratio | Refined, nextpnr | Ratio | `clk_core` estimate |
|---|---|---|---|---|---|---|
| no regions | | 630,766 | 1.00 | 598,777 | 1.00 | 66.40 MHz |
| row (the first round's form) | 0.6 | 1,223,719 | 1.94 | not run | | |
| row | 0.75 | 1,196,890 | 1.90 | 1,070,633 | 1.79 | 46.22 MHz |
| row | 0.9 | 1,194,789 | 1.89 | 1,058,436 | 1.77 | |
| stripes, copies at their reference places | 0.75 | 1,138,126 | 1.80 | not run | | |
| stripes, copies at their reference places | 0.9 | 1,058,584 | 1.68 | not run | | |
| stripes, copies ranked along the band | 0.75 | 1,110,764 | 1.76 | 934,949 | 1.56 | 40.22 MHz |
| stripes, copies ranked along the band (the flow's form) | 0.9 | 1,020,723 | 1.62 | 878,366 | 1.47 | 57.42 MHz |
| stripes, copies ranked along the band | 1.0 | 1,157,667 | 1.84 | 954,142 | 1.59 | |
| stripes as long as nine tenths of the spread, ranked | 0.9 | 1,125,010 | 1.78 | 937,794 | 1.57 | |

Split by net, after refinement:

| Nets | No regions | Row, 0.9 | Stripes, 0.9 |
|---|---|---|---|
| between copies only (14,784) | 35,634 | 279,558 | 187,144 |
| copies and other logic (11,294) | 39,997 | 156,535 | 116,176 |
| no copy (120,961) | 522,300 | 621,461 | 574,143 |

At the same fill the stripes take the refined wire from 77% to 47% above no
regions. The voter
nets still cost the most: at 12.7 tiles a net they sit near the floor of the
form, twice a band's width plus two gaps. From 0.75 to 0.9 a denser fill
shortens every class, since the copies' own cells lie closer together. At
1.0 nearly every block grew again (41 restarts), and the logic cells pushed
out of the full stripes went further, so the wire rose. Longer and thinner
stripes, over nine tenths of the block's spread instead of four fifths, moved
the copies' logic away from the logic they serve and cost more than the
thinner bands saved on the voter nets.

On the seed 2 reference of the same synthesis the flow's form gave 1,137,143
against 642,788 for the repaired placement (1.77) and 958,677 against 608,435
after refinement (1.58), with every copy's cell in its rectangle. The figure
without regions on seed 2 is that of the flow's own run of 503e60a on that
reference, the same command with three threads, which on seed 1 gave the
same 598,777 as the run above with two.

nextpnr's estimates after placement, for all five clocks of the flow's form
against no regions: `clk_core` 57.42 against 66.40 MHz, `clk_ctrl` 36.63
against 39.61, `clk_sram` 63.33 against 97.87, `clk_lane_l` 58.50 against
61.08 and `clk_lane_r` 61.95 against 61.48. On seed 2 they were 51.45
against 60.31 for `clk_core` and 58.52 against 92.80 for `clk_sram`. The SRAM
clock loses most.

## On by default

`make pnr` now places with the stripes (`PNR_REGIONS ?= 1`, `REGION_FORM ?=
stripes`, `REGION_FILL ?= 0.9`), checks the forms on the synthesized netlist
before the repair, and fails the run when `check_regions` finds a cell
outside its rectangle after nextpnr. `PNR_REGIONS=0` places without them.
The flow's `pnr` target was run in this folder's build with
`ROUTE_OPTIONS="--router2-alt-weights --no-route"` and two threads:

```
check_regions self-test: passed, 12 planted faults caught
check_regions: 837 per-copy instances in 13 forms, each form known
place_repair: 133571 cells placed, 25672 of them in the 117 rectangles of 39 triplicated blocks (stripes form)
bind_placement: 25672 cells constrained to 117 regions
Info:   at iteration #69: temp = 0.000000, timing cost = 5016, wirelen = 878366
check_regions self-test: passed, 12 planted faults caught
check_regions: 837 per-copy instances in 13 forms, each form known
check_regions: 39 blocks, 117 rectangles, 25672 copy cells, each in its rectangle
pnr_report: FAIL
```

The placement was the same, byte for byte, as the measured one. The target
then failed, as it must without routing, on the report's missing fmax
section. With one `u_next` cell of that placed design moved two tiles out of
its rectangle, the check fails:

```
check_regions: cell g_lane[0].u_group.g_lane[0].u_core.u_control.g_copy[0].u_next.comma_newest_LUT4_A at X0/Y24 lies outside region g_lane[0].u_group/0
check_regions: 1 rule breaks
```

`runs/pnr_regions_placement.png` is that run's placed design drawn by
`scripts/placement_picture.py`, with the stripes outlined (copy 0 white,
copy 1 red, copy 2 black).

## Routing

The flow's placement was routed with the committed settings (router2,
alternative weights, margin 16, two threads) until a 95-minute time-out, and
the row at fill 0.9 until a 38-minute one. The run without regions is the
flow's own run of 503e60a on the same reference (three threads):

| Iteration | 1 | 2 | 5 | 10 | 15 | 20 |
|---|---|---|---|---|---|---|
| no regions | 69,343 | 52,065 | 31,197 | 20,924 | | 14,567 |
| stripes, 0.9 (the flow's form) | 98,847 | 90,645 | 79,875 | 74,270 | 72,031 | 71,827 |
| row, 0.9 | 133,170 | 140,065 | stopped | | | |

Overused wires per iteration. The row rises from its first iteration, as in
the first round. The stripes fall, but by iteration 15 they level out at
about 72,000 (71,643 at 16, 72,409 at 18), five times the figure without
regions. So the stripes route better than the row but do not converge, and
routing is the open part of the regions (README known issues 1 and 7).

## Not run

Routing did not finish, and the design does not route without the regions
either (README known issue 1). The 47% is a placement figure. The
flattened per-copy next-state logic of `g_copy` generate blocks without a
module of their own (the timebase, the sequencer, the framer, the SPI port)
has no instance to place and stays with the logic of no copy, apart from the
logic cell in a copy's slice. Only seed 1 was measured.

## The first round (9cc2db3)

### How the rectangles were made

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

### Three forms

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

### nextpnr keeps the copies in their rectangles only when they are fixed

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

### Routing

Routed with the committed settings (alternative weights, margin 16), the
placement with the regions began far above the one without:

| Placement | Iteration 1 | Iteration 2 | Iteration 3 |
|---|---|---|---|
| no regions (committed) | 63,057 | 44,570 | 34,754 |
| copies fixed in their rectangles (the flow's form) | 114,786 | 125,017 | stopped |
| first form, copies bound weakly (not all kept in) | 100,454 | 103,201 | 105,564, stopped |

Both rose from the first iteration, where without regions the overuse falls
by a quarter an iteration, so they were stopped. The flow therefore kept the
regions off by default (`PNR_REGIONS=0`) after that round.

### What would make them cheaper

The added wire was in the voter nets and the nets between the copies and the
logic they serve. Smaller blocks shorten both but cost tiles, since a tile
holds one copy's reset net: a rectangle per register did not fit. This
round's stripes are the answer taken so far.
