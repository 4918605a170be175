# Routing the full top level

The repaired placement of `make pnr` is legal, but router2 did not finish on
it (`runs/pnr_repair.md`). This round looked for what limits the routing and
tried three changes to the flow, each on the same netlist, before any change
of the design. None of them routed the design. The best run came down to 9,131 wires
still overused after 118 iterations, against about 30,100 at best before.

All runs used the synthesis of 6a84e9b (RTL of 8cf97fc) by `make synth`, with
nextpnr-ecp5 0.11.1 on two threads each, several side by side on one machine.
The packed design is unchanged from the last record:

```
Info: 	          TRELLIS_FF:   64631/  83640    77%
Info: 	        TRELLIS_COMB:   67819/  83640    81%
Info: 	        TRELLIS_RAMW:     882/  10455     8%
Info: 	              DP16KD:     128/    208    61%
Info: 	          MULT18X18D:      96/    156    61%
Info: 	          TRELLIS_IO:     143/    365    39%
Info: 	             EHXPLLL:       4/      4   100%
```

## What limits the routing

We routed the reference placement of seed 2 itself, with a margin of 16
(see below) and every set/reset input disconnected as it was placed, so with
neither the repair's moves nor the reset nets. It did not converge either.
With the default weights it came down to 5,845 overused wires at the 23rd
iteration and then rose (7,557 at the 30th), and with the alternative
weights it was still at 9,101 after 47 iterations. At the 11th iteration
with the default weights the reference had 8,930, and the repaired placement
of the same seed had 15,160 routed without its reset nets and 19,785 with
them. So the overuse has three parts of similar size: the design's demand at
81% of the logic cells, the flip-flops the repair moves away from their
logic, and the 351 reset nets, which nextpnr routes in the fabric.

By wire type the overuse of the reference at the 35th iteration with the
alternative weights is mostly local and short wires:

| Wire type | Overused wires |
|---|---|
| tile-local (NONE) | 3,353 |
| V02 | 1,890 |
| H06 | 1,266 |
| H01 | 1,064 |
| H02 | 1,030 |
| H00, V01 | 696, 697 |

A fifth of it lies in the top right corner of the device (x 112 to 127,
y 0 to 23), between the pins of banks 1 and 2. The placer put parts of both
SRAM controllers there (840 and 813 cells), the framer (642), the sequencer
(586), a group of right-hand lanes (585) and the register file (187). The
rest is spread over the array, the plane and the corner turn in the middle
of the device. By the nets that hold them, at the 47th iteration of the
same run, the array has 29% of the overused wires, the SRAM controllers
13%, the framer 12%, the plane 12% and the sequencer 9%. The framer's share
sits on only 656 nets, most of them in the multiplexer that picks the
current channel's summed and dropped counts out of the 64 that the SRAM
controllers hold (`summed_here`, `channel_empty`), so that multiplexer is
the most crowded logic per net.

## Runs

The reference placements used `--placer static`. The wirelength is nextpnr's
own figure at the end of placement. "Default", "alt" and "margin" name
router2's default weights, `--router2-alt-weights` and its
`router2/bbMargin` setting (3 unless given), which the routing step reads from
the top module of a copy of the netlist made by `scripts/netlist_settings.py`.

| Reference | Wirelength | Repair moves |
|---|---|---|
| timing-driven, seed 1 (the flow before) | 667,652 | 15,192 flip-flops |
| `--no-tmdriv`, seed 1 | 604,287 | 14,517 |
| `--no-tmdriv`, seed 2 | 586,171 | 14,408 |
| `--no-tmdriv`, seed 3 | 581,320 | 14,484 |
| `--no-tmdriv`, seed 2, reset nets of 500 or more flip-flops kept | 668,938 | 11,661 |

| Placement routed | Router | Overused wires |
|---|---|---|
| timing-driven seed 1, repaired | alt, margin 8 | 35,313 at iteration 15, stopped |
| seed 3, repaired | default, margin 8 | 20,979 at 10, then rising (25,495 at 15) |
| seed 2, repaired | default, margin 16 | 19,785 at 11, then rising |
| seed 3, repaired | default, margin 16, `--no-tmdriv` | 22,718 at 9, then rising |
| seed 3, repaired | alt, margin 8 | 23,512 at 15, 17,825 at 40, 15,442 at 79, about 15,500 to 15,800 after |
| seed 2, repaired | alt, margin 16 | 19,080 at 29, stopped |
| seed 2, repaired, refined by the annealer | alt, margin 16, `--no-tmdriv` | 16,588 at 15, 14,506 at 20, 10,074 at 73, 9,131 at 118, 9,288 at 132, stopped |
| seed 2 with the large reset nets kept, repaired and refined | alt, margin 16, `--no-tmdriv` | 34,369 at 4, stopped |
| seed 3, repaired | router1 | 215,602 arcs still queued after 117 minutes of routing |

The three changes were these.

1. **Placement for wirelength.** The reference placed without timing weights
   has 10 to 13% less wire than the timing-driven one, and the repaired
   placement routes with about two thirds of its overuse (23,512 against
   35,313 at iteration 15).
2. **A wider search box.** With the default weights router2 turns upward
   after about ten iterations whatever the margin, but the minimum falls from
   about 35,000 (margin 3, last record) to about 20,000 (margin 8 or 16).
   With the alternative weights it keeps falling slowly, by about 100 wires
   an iteration after the 40th.
3. **Annealing after the repair.** Bound weakly, the repaired cells may be
   moved again by nextpnr's refinement where the tile rules allow. This took
   the wirelength from 662,247 to 637,879 (the reference has 586,171), and
   at its 20th iteration router2 had 14,506 overused wires against 21,642 on
   the unrefined placement with the same settings. No unrefined run went
   below 15,442.

Keeping the largest reset nets in the reference, so that the repair has fewer
flip-flops to move, made the reference itself longer (668,938) and the run
worse, and the same with every net of 200 or more flip-flops kept was still in
strict legalisation after 25 minutes and was stopped. Router1 cleared about
5.4 arcs a second between its first report and its last (215,602 arcs still
queued after 7,040 s of routing), which would need about eleven more hours,
and it was stopped.

We also tried to carry the largest reset nets on the global network, with a
DCCA inserted after packing on each by a pre-place script, so that they would
cost no fabric wire. In a logic tile only globals 4 to 8, 14 and 15 reach the
set/reset multiplexers (`LSR0`, `LSR1` in the Trellis database), and
nextpnr 0.11 gave the reset nets globals 0 to 5 with six of them and
global 0 with one, so both runs stopped in the global router:

```
ERROR: Failed to route arc 0.0 of net 'reset_global_0', from X0/Y0/G_CLKO_TDCC2 to X91/Y84/LSR1_SLICE.
```

Inserting the DCCAs before packing instead renamed the packer's carry-chain
cells, so the repaired placement no longer matched and a carry chain was
split across the device.

A synthesis without `-nowidelut` gave 53,327 LUT4, 4,013 PFUMX and 266
L6MUX21 against 53,220 LUT4, so wide multiplexers do not save logic cells
here and that path was not placed.

## Change

`make pnr` now places the reference with `--no-tmdriv`, binds the repaired
placement weakly so the annealer refines it, and routes with router2's
alternative weights, a margin of 16 and no timing weights (`mk/flow.mk`,
`scripts/bind_placement.py`, `scripts/netlist_settings.py`). Router2 has no
iteration limit, so the routing step now fails after six hours
(`ROUTE_TIMEOUT`), showing the end of its log. A run with a 90 s limit was
seen to fail that way. The flow does not route the design either.

## The committed target

`make pnr` as committed in fdc0be7 was run on the same synthesis with seed 1
and three threads. Its reference placement is the seed 1 reference of the
table above, figure for figure, and its repair moved 14,517 flip-flops in
350 groups into 9,795 of the 10,455 tiles, with 3,133 logic cells set
aside. The annealer took the repaired placement from 677,831 to 648,292.
The timing nextpnr estimates after placement, before routing (not a routed
figure):

| Clock | Target | Estimate after placement |
|---|---|---|
| `clk_core` | 90 MHz | 52.13 MHz |
| `clk_lane_l` | 150 MHz | 59.36 MHz |
| `clk_lane_r` | 150 MHz | 50.77 MHz |
| `clk_sram` | 120 MHz | 78.91 MHz |
| `clk_ctrl` | 50 MHz | 32.63 MHz |

Router2 then ran for about two and three quarter hours, 156 iterations,
before the run was stopped, still falling slowly:

| Iteration | 10 | 20 | 40 | 60 | 80 | 100 | 155 |
|---|---|---|---|---|---|---|---|
| Overused wires | 20,202 | 15,433 | 13,393 | 12,489 | 11,799 | 11,559 | 10,825 |

It wrote no report, placed netlist or configuration, so `make crossings` and
`make bit` were not run. Its repaired placement was drawn by `scripts/placement_picture.py` (lanes
orange, corner turn light blue, array green, plane yellow, sequencer pink,
SRAM controllers dark blue, framer and link red, registers and error log
lilac). The array filled both sides of the device around the plane and the
corner turn, the lanes spread along the left and top edges, and the SRAM
controllers and registers sat on the right. `runs/pnr_placement.png` now
shows the placement of `runs/pnr_floorplan.md`, with the array's rows in the
floorplan's bands.

## What is left

No routed design exists, so timing after routing, the worst paths, the
crossing check of DR-7 and the bitstream are still open (known issue 1). The
runs above were stopped once they had shown their trend. What they point to:

* fewer logic cells, since even the reference without reset nets or repair
  moves does not route at 81% of the logic cells,
* fewer distinct set/reset nets, since the tile rules cost the repair's
  moves and the reset nets cost wire, or the largest on globals that reach
  the set/reset multiplexers, which nextpnr does not choose by itself,
* a narrower multiplexer of the per-channel counts into the framer, which
  carries more overuse per net than any other logic,
* a floorplan that keeps the SRAM controllers, the framer, the sequencer and
  the right-hand lanes from crowding the top right corner, or a pin plan that
  gives them more room.
