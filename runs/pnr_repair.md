# Placement of the whole design in three steps

## Why nextpnr's placers stalled

An ECP5 logic tile holds eight flip-flops that nextpnr 0.11 requires to share
one clock and one set/reset net (with its polarity and mode), and each slice's
two flip-flops one clock enable. Its legalisers place cells one at a time near
their global position, and a flip-flop whose set/reset net is rare needs a
tile free of other flip-flops; once most tiles hold some flip-flop they search
and rip up without end. The b2e4eba netlist had 955 clock and set/reset groups,
583 of them under eight flip-flops: every kept triplication cell inverted its
reset inside itself, so each copy had a set/reset net of its own.

The runs below, on the b2e4eba netlist (80% of the logic cells, 76% of the
flip-flops) and variants of it edited for the experiment, each with the static
placer and seed 1 beside other work, located the cause:

| Netlist | Placer | Result |
|---|---|---|
| b2e4eba as synthesized | static | strict legalisation from 7 minutes in, stopped after 2 h 14 min |
| b2e4eba as synthesized | sa | initial placement at 99,000 of 132,812 cells for 85 minutes, stopped |
| kept modules flattened and equal inverters merged, as the RTL fix below gives | static | strict legalisation for 70 minutes, stopped |
| the same | heap, 10,000 attempts a cell | gave up on an array cell's ring flip-flop (synchronous clear) at the first iteration |
| the same, every set/reset input removed | static | legalised in under 23 minutes |
| the same, only synchronous set/reset inputs removed | static | strict legalisation for 50 minutes, stopped |
| the same, every flip-flop without reset given its domain's largest asynchronous reset, synchronous ones removed | static | strict legalisation for 16 minutes, stopped |
| the same, one of the three array rows removed (69% logic cells, 65% flip-flops) | static | legalised |

So it is the rare set/reset nets at this density that stop the legaliser, not
one unplaceable cell. Removing the synchronous set/reset inputs alone does not
help, and mapping them to logic instead (a synthesis with `dffunmap -srst-only`)
costs 5,865 logic cells, 88% of the device, so that was not taken.

## Changes

* Kept triplication cells and reset chains take an active-high reset, so a
  reset net is inverted once outside them (90f4538), and the lanes use their
  side's voted reset (80c40de). On fe3ca1f this leaves 368 groups.
* `make pnr` places in three steps (8cf97fc, 69df7af):
  1. nextpnr places the real netlist with every flip-flop's set/reset input
     disconnected after reading it (`scripts/strip_resets.py`), which it
     legalises. Done in a pre-pack script, the packing is the real netlist's,
     cell for cell: on fe3ca1f all 133,741 packed cells had the same
     connections. Removing the inputs from the netlist file instead changed
     the names nextpnr gives its carry-chain cells, and a routing run on such
     a reference failed on a carry chain split across the device.
  2. `scripts/place_repair.py` keeps every logic cell, carry chain, LUT RAM,
     block RAM and multiplier where the reference put them and places the
     flip-flops again, each with the logic cell feeding it through DI, group by
     group from the smallest: a flip-flop joins a tile of its group within five
     tiles, else takes the nearest tile its group may use, and a logic cell in
     the way of a pair moves to the nearest free slot. It checks the tile and
     slice rules on its result, and its self-test shows the check failing on a
     tile with two reset nets.
  3. nextpnr reads the real netlist again, binds that placement before its
     placer runs (`scripts/bind_placement.py`) and routes with router2.
     Reloading a placed netlist with `--no-pack` instead stopped in nextpnr
     with `dict::at()` after placement, also for its own unrouted placement.

## The run on 80c40de

Commit 80c40de was synthesized and placed with `make pnr` on an export,
beside other runs (nextpnr-ecp5 0.11.1, three threads, seed 1; the steps of
the flow before 69df7af split them into stages were run by hand in the same
order, and the repaired placement was made with the place_repair.py of
eda4666).

| Step | Result |
|---|---|
| synthesis | TRELLIS_COMB 67,763 (81%), TRELLIS_FF 64,631 (77%), TRELLIS_RAMW 882, DP16KD 128 of 208, MULT18X18D 96 of 156, TRELLIS_IO 143 of 365, EHXPLLL 4 of 4, DCCA 8 |
| reference placement, set/reset inputs disconnected | legalised: 97,979 cells in strict legalisation, then 20 minutes of annealing refinement; 31 minutes in all |
| repair | 64,631 flip-flops: 5,200 fed by carry chains stay, 43,869 stay in their tile's group, 15,205 move in 351 groups, 3,431 logic cells step aside; 9,972 of 10,455 tiles hold flip-flops; legal by the script's own check |
| bind and place | nextpnr binds all 133,500 cells and its placer has nothing left to do |
| routing, router2 | did not converge (below) |

The timing nextpnr estimates after placement, before routing (not a routed
figure):

| Clock | Target | Estimate after placement |
|---|---|---|
| `clk_core` | 90 MHz | 51.8 MHz |
| `clk_lane_l` | 150 MHz | 69.6 MHz |
| `clk_lane_r` | 150 MHz | 66.2 MHz |
| `clk_sram` | 120 MHz | 50.2 MHz |
| `clk_ctrl` | 50 MHz | 41.6 MHz |

Wires overused after each router2 iteration:

| Placement | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| first repair (every flip-flop placed again, 52,905 moved) | 123,612 | 84,907 | 65,043 | 54,983 | 50,069 | 48,106 | 47,872 | 49,261 | 51,904 | 55,733 | 60,480 |
| repair keeping each tile's largest group (15,205 moved) | 116,526 | 77,593 | 57,259 | 46,782 | 40,448 | 37,095 | 35,606 | 35,074 | 35,524 | 37,150 | 39,828 |
| the same with `--router2-alt-weights` | 74,796 | 62,220 | 54,828 | 48,489 | 45,959 | 42,501 | 41,104 | 39,260 | 37,872 | 37,204 | 36,117 |
| the reference placement of the netlist without set/reset nets | 106,345 | 67,315 | 46,768 | 35,685 | 29,409 | 25,695 | | 21,865 | 20,975 | 20,673 | 20,827 |

The runs with the default weights turned upward after their seventh to tenth
iteration and were stopped (the first repair at 79,928 after 14, the second
at 47,013 after 13). With the alternative weights the overuse fell to 32,482
by the 18th iteration and then wandered between about 30,100 and 32,400
(30,166 at the 35th, about two minutes an iteration) until the session's runs
ended. The reference placement routed
without any set/reset net, so with less to route than the real design, also
stopped falling at about 20,700 and rose to 22,212 by its 13th iteration. So
the routing demand of the design at 81% of the logic cells is what keeps
router2 from converging, and the repair's moves add to it. The timing after
routing, the worst paths, the routed crossing check (DR-7) and the bitstream
are therefore still open.

## Next

* Fewer logic cells: the design is 67,763 cells against the requirements'
  estimate of 50,500 LUTs, and the array, lanes and SRAM controllers hold most
  of them (`make area`).
* Floorplan regions for the units, the array beside the DSP columns and the
  lanes by their banks, so that the placer does not split the array in two.
* Carry the largest reset nets on the global network, which nextpnr did not
  promote (it promoted the eight clocks only).
* Router2 with the alternative weights for longer than this session allowed.


The repaired placement of 80c40de was drawn by
`scripts/placement_picture.py` from the placement file, one square per tile
in the colour of the unit with most cells there (lanes orange, corner turn
light blue, array green, plane yellow, sequencer pink, SRAM controllers dark
blue, framer and link red, registers and error log lilac). The array split
into two regions above and below the plane, and the lanes of each side spread
from their banks. After four iterations of router2 the overuse was spread over
the whole device, densest where the SRAM controllers and the framer meet
(columns 90 to 109, rows 24 to 35, about four times the average). That
picture has since been replaced in `runs/pnr_placement.png`, now by the
placement of `runs/pnr_floorplan.md`.

## The committed target on the latest RTL

`make pnr` as committed (69df7af, with the picture step of 8cefa36) was run on
an export of ab118e9, whose RTL is that of 8cf97fc, up to its placement stage
(`make build/pnr/placement.json`), with a fresh synthesis: the reference
placement legalised (98,031 cells in strict legalisation, 17 minutes of
refinement), `strip_resets.py` reported all 64,631 set/reset inputs
disconnected, and the repair moved 15,192 flip-flops in 352 groups into 9,913
of 10,454 tiles, legal by its own check. Its routing stage was not run.
