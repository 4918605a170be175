# Place and route after the area cuts

The cuts of `runs/area_packed.md` and the repairs DR-64 and DR-65 took the
packed image from 76,465 logic cells (91.4%, 01d89c2) to 74,503 (89.1%) and
59,536 flip-flops on f36d6fa. That RTL has the first form of the
reacquisition hold (97e6cb9). The closing of the ended dump at the held
dump's opening (b255a37) came after the runs had started, so the latest RTL
(87231a1, 74,396 logic cells in CI) was not placed. The runs used the
committed flow without the copies' stripes (`make pnr PNR_REGIONS=0`), seeds
1 to 4 side by side, each in its own folder, beside six to eight simulations on a
machine of 15 cores.

## Placement

The reference placements took about 25 minutes and the repair placed every
cell. Estimates after the timing-driven refinement:

| Seed | `clk_core` (90) | `clk_sram` (120) | `clk_ctrl` (50) | `clk_lane_l` (150) | `clk_lane_r` (150) |
|---|---|---|---|---|---|
| 1 | 52.85 | 54.34 | 49.07 | 69.37 | 69.25 |
| 2 | 52.85 | 56.44 | 52.08 | 59.46 | 74.99 |
| 3 | 46.86 | 54.34 | 49.35 | 57.05 | 68.37 |
| 4 | 50.69 | 53.67 | 52.09 | 65.42 | 72.63 |

These are in the range of 9d27bea's (48.26 to 54.82 MHz for `clk_core`,
`runs/pnr_repairs.md`), far below every target but `clk_ctrl`.

```
place_repair: 135161 cells placed, the triplicated copies in no region
flip-flops 59536, fed by carry chains and kept 4265, in their tile's group and kept 39890, moved 14816 in 310 groups, tiles used 9079 of 10455, logic cells moved aside 5564
```

![logic placement of seed 3 before routing](pnr_area_cuts_placement.png)

## Routing

router2 started on all four at about 03:28 and was stopped at 05:36, after
about 2 hours 8 minutes. Overused wires at the iterations named:

| Seed | 10 | 25 | 50 | 75 | 100 | When stopped | Least |
|---|---|---|---|---|---|---|---|
| 1 | 22,807 | 15,104 | 11,793 | 10,576 |  | 10,527 at 77 | 10,410 at 76 |
| 2 | 24,126 | 16,374 | 14,759 |  |  | 14,489 at 68 | 13,653 at 60 |
| 3 | 21,501 | 13,173 | 10,426 | 8,934 | 8,861 | 9,064 at 118 | 8,674 at 115 |
| 4 | 22,917 | 15,085 | 12,059 | 10,874 | 10,912 | 10,160 at 110 | 10,160 at 110 |

9d27bea's seed 1 at 91.1% stood at 23,065, 15,366 and 12,787 at iterations
10, 25 and 50. Two points fewer of fill moved the curves by a few percent,
and the best seed levels off near 8,700, where 1a985a2 at 81.8% was at 2,397
by iteration 100 and then routed. None of these runs routed, so there is no
routed timing, hold figure, crossing run, routed pad check or bitstream of
the repaired RTL.

## What follows

The cuts found so far that keep every behaviour exact are worth about 2,000
cells more (`runs/area_packed.md`), which would leave the image near 87%.
The fill at which this flow routed (81.8%, about 68,400 cells) is about
6,000 cells below the latest image and 4,000 below that, and the placement estimates are below the targets by 40% to 60%, so
routing alone would not close the image either. Both need a structural change
of the larger units rather than further trimming.
