# Place and route of the repaired RTL

The repairs of 9d27bea (`runs/top_repairs.md`) grew the packed image to
76,197 logic cells (91.1%, from 73,345 on 8ff8e54) and 59,417 flip-flops,
most of it the framer's held dump record, the SRAM controllers' landing and
scrub changes and the drain lanes' closing walk. The SRAM pin registers now sit
in I/O cells (65 IOLOGIC, 67 SIOLOGIC). The runs below used the committed flow
(`make pnr`, seeds 1 to 4, stripes on) and seed 1 without the stripes
(`PNR_REGIONS=0`), on the synthesis of 9d27bea, side by side with up to a
dozen simulations.

## The capture regions stalled the reference placement

The first reference placements kept the 81 flip-flops that pads feed directly
(the 72 SRAM read captures among them) within three tiles of their pads, as
`make sram-pads` does. In the whole image the static placer's strict
legalisation of its 99,000 cells then ran for over an hour on all three runs
without ending, where the same command without the capture regions finished
the whole reference placement in 9 minutes. The capture regions were taken out
of the whole image's flow (57f7e97). The capture flip-flops of the whole image
are therefore placed where the reference puts them, and their pad paths are
checked only out of context (`make sram-pads`, `runs/sram_pads.md`).

## Legalising the copies' stripes

| Run | Placement | Estimated after placement (MHz): core, SRAM, control, lane L, lane R | Wire after placement | Router2 |
|---|---|---|---|---|
| seed 1, stripes | fails: no room for the three rectangles of `g_sram[1].u_sram` (about 86 tiles each) | | | |
| seed 2, stripes | legal, `check_regions` not reached | 38.85, 22.72, 38.52, 66.80, 62.30 | 1,209,214 | 135,534 overused at iteration 1 |
| seed 3, stripes | fails as seed 1 | | | |
| seed 4, stripes | legal | 43.44, 62.15, 43.28, 60.22, 59.08 | 1,028,661 | 119,603 overused at iteration 5 |
| seed 1, no stripes | legal | 54.82, 66.79, 52.81, 73.30, 67.77 | 640,926 | 10,789 overused at iteration 81 |

Targets are 90, 120, 50, 150 and 150 MHz. A first repair of seed 1 also
stopped on a block of two cells (`u_corner.u_phase`) whose rectangle, grown to
3.8 times its need, held no slice with a free logic cell for a flip-flop fed
through its data input. `place_repair` now grows a block up to 16 times its
need before it gives up (5cbe96c), which let that block through but not the
SRAM 1 controller, whose three stripes find no room beside the right edge at
this density. Seeds 2 and 4 needed their blocks grown up to 1.95 times.

The stripes double the wire of the unconstrained placement and take the SRAM
estimate of seed 2 to 22.72 MHz. Router2 starts seed 2 at 135,534 overused
wires, twice the level at which it stalled on 19b21f9 (`runs/pnr_regions.md`).
Without stripes it started at 19,164 and was at 10,789 after 81 iterations
in about 80 minutes of routing, still falling, when this record was written (10:02
on the day of the runs). At 10:46 it was at 10,088 after 110 iterations,
levelling off, and seeds 2 and 4 were at 151,607 (iteration 4) and 119,818
(iteration 7).

![placement of seed 2 with stripes](pnr_repairs_placement.png)

## What was not done

No run routed before the stop, so there is no routed timing, hold figure,
crossing run, routed pad check (`make sram-pads-routed`) or bitstream on the
repaired RTL. Timing closure stays known issue 1, and the stripes at 91% of
the logic cells are known issue 7.

## Four runs without the stripes

A second round placed and routed the same synthesis (9d27bea's RTL, unchanged
up to 0f2d9b9) without the stripes (`make pnr PNR_REGIONS=0`), four runs side
by side beside simulations and synthesis: seed 1 with the committed
timing-driven refinement and routing, seed 1 with `--no-tmdriv` added to
router2's options, seed 2 timing-driven and seed 3 with `--no-tmdriv`. Each
had a time-out of about five hours, and each was stopped after about three
hours of routing (seeds 1 and 2 at 14:14 on the day of the runs, the other
two at 14:58) to free the machine for the simulations of the latest RTL.

| Run | Estimated after placement (MHz): core, SRAM, control, lane L, lane R | router2 overused wires at iterations 10, 25, 50, 75, 100 | When stopped | Least |
|---|---|---|---|---|
| seed 1 | 54.82, 66.79, 52.81, 73.30, 67.77 | 23,065, 15,366, 12,787, 11,039, 10,213 | 10,372 at 142 | 9,661 at 122 |
| seed 1, `--no-tmdriv` | 49.29, 59.85, 46.25, 71.99, 65.14 | 19,234, 12,911, 10,408, 9,900, 9,715 | 8,640 at 164 | 8,428 at 162 |
| seed 2 | 53.91, 61.92, 49.23, 64.95, 72.33 | 22,842, 15,891, 12,323, 11,519, 10,849 | 10,422 at 148 | 10,187 at 117 |
| seed 3, `--no-tmdriv` | 48.26, 55.14, 50.45, 61.10, 67.26 | 19,756, 14,718, 11,724, 11,351, 10,234 | 9,835 at 134 | 9,781 at 132 |

Without timing weights router2 starts lower, and seed 1 was still falling by
10 to 20 wires an iteration when stopped, but every run stood between 8,400
and 11,000 overused wires after 100 to 160 iterations. At iteration 100
1a985a2's seed 1 was at 2,397 and 3,426 in its two flows and went on falling
to a full routing (`runs/pnr_timing_driven.md`).
None routed. The earlier rounds of `runs/pnr_route.md`,
`runs/pnr_congestion.md` and `runs/pnr_framer.md` had already tried the
default weights, a growing present-congestion weight, larger history weights
and router1 on this flow, each worse than the committed settings, so no other
router setting was run.

A fifth run of seed 1 wrote router2's congestion map for each iteration
(`--router2-heatmap`) and was stopped after 42 iterations.
`scripts/congestion_picture.py` on its last map:

```
congestion_picture: 25114 overused wire uses in 128 x 97 tiles, peak 22 in one tile, left half 8435, right half 16679
```

Two thirds of the overuse lies in the right half of the die, where both SRAM
controllers, the plane's drain and the lanes of the right harness sit, and
the rest is spread over the array. No net or unit dominates: the overused
wires of that iteration belong to 15,952 nets, the array's 6,930 uses, the
plane's 4,391, the corner turn's 3,315 and SRAM controller 0's 2,640 being
the largest shares. The demand is that of the whole image at 91% of its
logic cells, not of a hot spot a floorplan could move. `runs/area_packed.md`
counts where the cells go and proposes cuts of about 3,200 cells, which would
still leave the image above the 81.8% at which 1a985a2 routed.

Since no run routed, there is still no routed timing, crossing run, routed pad
check or bitstream of the repaired RTL. `scripts/pnr_report.py` now lists the
hold violations of nextpnr's analysis of a routed design and fails on any
(0f2d9b9), and reports hold as not analysed for a run that did not finish
routing. nextpnr prints the count only when it is not zero, so the check rests
on the log's routing-complete line as well.
