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
