# What keeps the router from converging: the reset nets and the repair

With the floorplan rows, router2 came down to 1,057 overused wires on seed 1
of 1a985a2 at its 360th iteration and no further (`runs/pnr_floorplan.md`).
This round measured where the rest comes from. Every run below uses the
synthesis of 1a985a2, nextpnr-ecp5 0.11.1 with the committed router settings
(router2, alternative weights, bounding-box margin 16) and seed 1, and was run
by scripts outside the flow beside up to twelve other runs, except where a row
names `make pnr`. Overused wires are router2's `overused=` count at the
iteration named.

## The reference routes

The reference placement is of the netlist with every set/reset input
disconnected, before the repair moves 14,200 flip-flops to make each tile
hold one set/reset net. Routed as it stands, it reached 19 overused wires at
iteration 2,532 and none at iteration 4,890, when nextpnr finished normally.
This is not the design, which needs its resets, but it shows that the
placement of the floorplan can be routed once the set/reset nets and the
repair are out of the way.

To separate the two, the repaired placement was routed with all cells bound
fixed, so that nextpnr's annealer could not refine it, once with the real
netlist and once with the set/reset inputs disconnected.

| Iteration | 10 | 30 | 60 | 100 | 150 | 200 | best |
|---|---|---|---|---|---|---|---|
| Reference, no set/reset nets | 10,647 | 4,308 | 2,229 | 1,446 | 1,230 | 760 | 0 at 4,890 |
| Repaired, no set/reset nets, not refined | 12,918 | 5,551 | 3,317 | 2,542 | 2,040 | 1,536 | 670 at 774, stopped at 994 |
| Repaired, real netlist, not refined | 13,805 | 5,630 | 2,840 | 2,116 | 2,037 | 2,842 | 1,994 at 149, rising to 4,700 at 263 |
| Repaired and refined, real netlist (the flow before) | 12,546 | 5,250 | 3,714 | 2,558 | 2,277 | 1,521 | 1,057 at 360 |

Both cost routing. The repair's displacement alone takes the floor from none
to several hundred wires, and the set/reset nets turn a run that keeps falling
into one that stalls or rises. Without the annealer's refinement the real
netlist does better up to about iteration 150 and then diverges, so the
refinement stays.

## Reset nets on the global lines

The netlist has 351 set/reset nets, 121 asynchronous ones on 10,313
flip-flops and 230 synchronous ones on 6,086, reaching 8,409 slices. The
largest asynchronous nets span the device: each copy of the core reset
reaches about 435 slices in 123 tiles over a bounding box 180 tiles around.
The clocks use eight of the sixteen global lines, and nextpnr routes a net
driven by a DCCA on a global line to set/reset pins as well as clock pins (a
small test design routed so). `scripts/reset_globals.py` now puts a DCCA in
front of the eight largest asynchronous reset nets (4,878 flip-flops) in every
nextpnr run of the flow, so that the packer names the cells of the reference,
the packed netlist and the final run alike. Run first in the final run alone,
it changed the packer's names for carry chains, and routing stopped at once on
a carry net split across the device.

| Iteration | 10 | 20 | 30 | 50 | 70 | 100 |
|---|---|---|---|---|---|---|
| Flow before | 12,546 | 7,379 | 5,250 | 3,936 | 3,333 | 2,558 |
| Reset nets on global lines | 11,580 | 6,278 | 4,333 | 2,135 | 1,445 | 1,059 |

At iteration 108 it was at 995, below the best of the flow before.

## What did not help

* Empty rows of tiles in the hot areas. A script read router2's congestion
  map of iteration 100 and left every fourth tile row empty where the
  smoothed overuse was above two or three times the mean (456 or 229 logic
  tiles), by binding empty logic cells there before the reference placement.
  A region constraint on every logic cell instead kept the static placer's
  strict legalisation busy for more than 20 minutes and was stopped. The
  placer does not see the bound cells while it spreads, so its legalisation
  moved cells further: the refined wirelength rose from 551,249 to 644,042 and
  607,397, and router2 was worse at every iteration compared (7,216 and 5,490
  against 5,250 at iteration 30, 3,081 against 2,277 at iteration 150 for the
  smaller one).
* Synchronous resets in logic. Legalising the flip-flops without synchronous
  set/reset (`dfflegalize` without the `$_SDFF_` cells before `map_ffs`)
  removed the 230 synchronous nets and cut the repair from 14,200 moved
  flip-flops in 353 groups to 8,691 in 143, but cost 5,903 LUT4 (59,713
  against 53,810), and the refined wirelength rose to 583,709. router2 was at
  6,930 at iteration 30 and 3,059 at 150, worse than before.
* A larger history weight. With `router2/histCongWeight` 1.0 instead of the
  alternative weights' 0.5 router2 followed the same curve (5,669 and 3,800 at
  iterations 30 and 60), and with 2.0 it was worse (7,919 at 30).
* Annealing the repaired placement at a temperature. `--placer sa` does not
  move cells it has not placed itself, so the wirelength stayed at 575,896.
* router1 on the refined placement had routed 85,000 of 323,624 arcs after 36
  minutes and was stopped.

## Hot spots that stay

In every run the overuse that stays longest lies in two places: beside SRAM
1's pins on the right edge (tile columns 112 to 127, rows 48 to 88), where
SRAM 1's controller, its held counts and the framer's count selection sit,
and along the bottom edge (columns 64 to 96, rows 80 to 96), where the error
log and the framer sit. By net, the array rows, the framer's `dropped` and
`sram_summed` selection, `req_data` and the SRAM controllers' drain and count
RAM lead.
