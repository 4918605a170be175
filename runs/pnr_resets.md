# Set/reset nets and the repair's moves

An ECP5 logic tile holds flip-flops of one clock and one set/reset net, in
nextpnr's rules, so every flip-flop with a reset that the reference placement
(`runs/pnr_route.md`) puts in a tile of other flip-flops must be moved. On the
synthesis of 6a84e9b the repair moved 14,517 flip-flops on seed 1 and 14,408
on seed 2. This round measured where those moves come from, with three
changes, each synthesized and placed by `make pnr` on an export of the working
tree (seeds 1 to 3, nextpnr-ecp5 0.11.1, three threads each, several runs
side by side).

A count of the packed netlist of 6a84e9b by set/reset net (the script is not
part of the flow) shows where the moved flip-flops sat:

| Set/reset net | Flip-flops | Moved (seed 1) |
|---|---|---|
| none | 45,506 | 2,187 |
| core, voted (array and others) | 4,156 | 820 |
| corner-turn phase state, copies 0, 1, 2 | 856, 854, 854 | 788, 730, 695 |
| lane control state, left and right, six copies | 312 each | 125 to 290 each |
| lane datapath, left and right | 544 each | 238, 190 |
| SRAM controller flags, three copies | 218 each | 168 to 193 each |
| plane word registers, 18 synchronous clears | 72 each | 71 or 72 each |
| register port state, three copies | 104 each | 79 to 99 each |

## Synchronous resets in logic

A synthesis that maps no synchronous reset onto the flip-flops
(`dfflegalize` without the `$_SDFF` cells, in place of `synth_ecp5`'s own
flip-flop mapping) was packed only:

| Synthesis | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|
| committed flow | 67,819 (81%) | 64,631 |
| no synchronous resets on flip-flops | 73,595 (87%) | 64,631 |

5,776 more logic cells put the design back above the density at which
nextpnr did not legalise it (`runs/synth_fit.md`), so it was not placed.

## Copies of triplicated state on the voted reset

Each copy of a triplicated register takes its own synchronizer chain's reset,
so a domain has three reset nets for its copies besides the voted one. Giving
every copy the voted reset instead merged them:

| Run | Repair moves | Overused wires, router2 |
|---|---|---|
| committed, seed 1 | 14,517 | 20,202 at iteration 10, 10,825 at 155 |
| committed, seed 2, best run | 14,408 | 16,588 at 15, 9,131 at 118 |
| copies on the vote, seed 1 | 9,959 | not routed |
| copies on the vote, seed 2 | 9,819 | 17,727 at 8, 9,541 at 28, 7,063 at 78, 6,119 at 105, stopped |

The per-copy nets therefore cost about 4,600 moves and a third of the
overuse. The change was reviewed as a change of architecture and rejected,
so it did not land. Its voter would be a single LUT whose glitch, or an upset
of its configuration, resets all three copies of every register of the
domain at once, the failing case of DR-18 again. Its gain also comes from
placing the three copies in one tile, which the separate regions of the
specification forbid. With the regions, copy i of a block lies in its own
rectangle, where only chain i's net is needed, so the same gain is expected
from the regions instead, which are still to be built (known issue 7).

## Array control without reset

The array's 4,156 reset flip-flops on the voted core net are the cells' slot
phase, operand selects, tags and read chain and the tree nodes' leads. These
only delay the row's lead and read tokens, so they now have no reset and the
core reset is held 128 cycles, enough to flush them (specification, resets;
DR-29 to DR-31 came from its review).

The first synthesis of this change mapped three tag bits of every cell, the
slot number and the active bit computed from the phase, onto one-flop
synchronous sets, because without the asynchronous reset Yosys may merge a
multiplexer into the flip-flop. That gave 640 set/reset nets instead of 351,
and the repair moved as many flip-flops as before (14,416 and 14,464). The slot
and active bits are now written as ORs of the phase bits, and a cell
synthesized alone keeps only its intended ring clear (24 flip-flops).

With the array's control registers reset-free, a lead restarting the slot
phase and the core reset state synchronized for `STATUS` (9cc2db3), the
packed design and its repair are:

| Run | TRELLIS_COMB | TRELLIS_FF | Reference wirelength | Repair moves |
|---|---|---|---|---|
| 6a84e9b, seed 1 | 67,819 (81%) | 64,631 | 604,287 | 14,517 |
| 6a84e9b, seed 2 | | | 586,171 | 14,408 |
| 9cc2db3, seed 1 | 68,221 (81%) | 64,424 | 574,230 | 14,173 |
| 9cc2db3, seed 3 | | | 597,935 | 14,259 |

The moves fell by only about 2%: the array's reset flip-flops had been moved
less than others (820 of 4,156), and most moves come from the copies' nets.
The restart of the slot phase costs about 480 logic cells. The middle row of
the array out of context (`make ooc UNIT=array_row`) reaches 155.4 MHz
against its 120 MHz target (153.4 MHz before).

Router2 with the committed settings (alternative weights, margin 16, no
timing weights), each run stopped when the round ended:

| Iteration | 10 | 20 | 40 | 60 | 80 | 100 | 140 | best |
|---|---|---|---|---|---|---|---|---|
| 6a84e9b, seed 1 (committed target before) | 20,202 | 15,433 | 13,393 | 12,489 | 11,799 | 11,559 | | 10,825 at 155 |
| 9cc2db3, seed 1 | 17,553 | 12,976 | 10,444 | 9,529 | 9,260 | 8,522 | 8,697 | 8,261 at 90 |
| 9cc2db3, seed 3 | 20,880 | 16,915 | 14,311 | 12,965 | | | | 12,419 at 70 |
| 9cc2db3 before the phase restart, seed 2 | 19,082 | 14,275 | 11,262 | 10,610 | 9,656 | 9,729 | 9,079 | 8,651 at 162 |

On the committed seed the overuse is about a quarter lower at every
iteration. With only 2% fewer moves, the likely cause is the array's reset
net, which no longer runs through the fabric. It still levels off above 8,000 after
about 90 iterations, so the design does not route. nextpnr's estimates after
placement on seed 1 are 51.95 MHz for `clk_core`, 60.01 and 58.50 MHz for
the lane clocks, 78.33 MHz for `clk_sram` and 41.17 MHz for `clk_ctrl`
(estimates, not routed figures). `runs/pnr_placement.png` showed the repaired
placement of 9cc2db3 on seed 1, before the annealer, in the colours of
`runs/pnr_route.md`; it now shows that of `runs/pnr_floorplan.md`.

## Regions on the reference placement

Since the copies' nets cost most, a first try placed the copies in regions
from the start. From the reference of 9cc2db3 on seed 1, a script (not part
of the flow) gave each of the 209 triplicated registers three rectangles in
a row, 4 tiles apart, each sized for its copy at six flip-flops a tile and
centred on where the reference had put the register, and the reference was
placed again with the copies' 7,935 flip-flops constrained to their
rectangle by nextpnr's `constrainCellToRegion`. The static placer's global
placement ran as before (overlap 10% of the logic cells), but its strict
legalisation of 97,766 cells, a few minutes without the regions, had not
finished after two hours and was stopped. Its legaliser searches at random
around each cell's unconstrained position and only accepts bels inside the
cell's region, so cells far from their rectangle take long to place.

## What follows

* The regions of the specification, which give each copy's net tiles of its
  own, are the largest remedy measured: the merged nets above took a third
  off the overuse. They need a placement that knows them from the start, so
  either the repair must place the copies into their rectangles or a placer
  that spreads region-constrained cells must make the reference.
* The other remedies of `runs/pnr_route.md` stand: fewer logic cells, a
  narrower multiplexer of the per-channel counts into the framer, and a
  floorplan that relieves the top right corner.
