# Placement and routing of the cut RTL, seed 1

We ran `make pnr` of 532eb42 (73,441 logic cells, 87.8%, and 58,846
flip-flops, 70.4%, after the density cuts of `runs/area_units.md`) on seed 1
from an empty build folder, beside eight top-level simulations and three
other builds. A first attempt stopped at the routing step on a bad
`ROUTE_TIMEOUT` value, and the second reused its placement.

| Step | 5af57d9, 96.1% (`runs/pnr_dense.md`) | 532eb42, 87.8% |
|---|---|---|
| Stripped reference placement | strict legalisation not finished after 91 min | legalised, about 18 min with refinement |
| Repair | not reached | 14,470 flip-flops moved in 294 groups, 9,002 of 10,454 tiles used |
| Timing-driven refinement | not reached | 704 s, wirelength 639,303 to 596,719 |

So at 88% the committed flow places the image again. The repaired placement
(`pnr_cuts_placement.png`, one square per tile coloured by the unit owning
most of its cells) shows the lanes in orange at the left and right edges,
the array in green across the middle rows, the corner turn in light blue,
the plane in yellow, the SRAM controllers in dark blue at the right, the
sequencer in pink, the framer in red, the registers and error log in violet,
and empty tiles in dark grey. nextpnr's estimates
after placement, against those of 1a985a2's timing-driven run
(`runs/pnr_timing_driven.md`):

| Clock | Target MHz | 1a985a2, after placement | 532eb42, after placement |
|---|---|---|---|
| `clk_core` | 90 | 50.97 | 67.82 |
| `clk_ctrl` | 50 | 45.71 | 46.31 |
| `clk_sram` | 120 | 91.48 | 92.90 |
| `clk_lane_l` | 150 | 80.73 | 74.18 |
| `clk_lane_r` | 150 | 56.24 | 67.75 |

The core clock's estimate rose by a third, which the retimed sequencer,
framer and timebase account for, but every clock is still short of its
target before routing, and routing has so far added to `clk_core` (57.61
routed against 50.97 estimated on 1a985a2).

router2's overused wires, against 1a985a2 with the same floorplan
(`runs/pnr_floorplan.md`):

| Iteration | 4 | 8 | 10 | 18 | 30 | 45 |
|---|---|---|---|---|---|---|
| 1a985a2, multiplier and block RAM rows | 25,117 | 14,553 | 12,546 | 8,020 | 5,250 | 3,986 |
| 532eb42 | 34,055 | 23,157 | 20,168 | 14,860 | 11,413 | 9,504 |

router2 ran from about 05:02 to 06:26 and reached iteration 121 with 6,308
overused wires (8,441 at iteration 60, 7,255 at 100), where 1a985a2's
timing-driven run had 3,426 at iteration 100 and converged at 5,750 after
4.4 hours. It was stopped there, with the other runs, before it
could converge.

The cut design routes worse than 1a985a2 in every early iteration although
it has 6% fewer logic cells. We have not found the cause. The array's quarter
nodes, whose shared registers each drive up to four cells of a row that the
floorplan does not hold together by column, and the shared frame path, which
gathers four lanes' windows into one place per group, are the changes of
wiring in this round. No routed figure, hold figure or crossing check exists
for this RTL.
