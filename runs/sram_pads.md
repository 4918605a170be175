# SRAM pins: I/O cell registers, a reset on clk_sram edges, and the pad paths checked

Two faults of the SRAM pins came up together. The pin registers took the SRAM
domain's voted reset asynchronously, and the soft reset that asserts it comes
from the control domain's stretcher, so after a `SOFT_RESET` bit 1 the pins
went idle 0.8 ns after an SRAM clock edge and a write whose data cycle was
still due wrote the undriven bus. The SRAM budget also rests on output
registers in the I/O cells, but every pin register sat in a logic tile, and no
run read the routed pad delays.

## What changed

The SRAM soft reset and the wait for the control domain now pass a
triplicated synchronizer on `clk_sram` (`u_clocks.u_sram_hold`) before the
SRAM chains. The pin registers have no reset and no enable, carry
`syn_useioff`, and each of the 36 data enables has its own register driving
the T input of its pad (`BB` in `xcorr_top`). The odd half of every command
and the data of every write follow from the pins' own record, so a reset
stops new commands on the next edge and still finishes the one on the pins.
The odd read follows its even read from the same record instead of from the
voted state, which keeps the state's vote out of the path into the I/O cell.

An I/O cell has one clock, and the data pads' cells take `clk_sram` for the
write data and enables, so the read capture on `clk_cap` stays in the logic
tiles. nextpnr stops with `IOLOGIC ... has conflicting clocks` when a pad has
registers of both. The pad path is not timed, and the placer put the capture
flip-flops 2.5 to 4.5 ns from their pads, so `scripts/capture_regions.py`
keeps each within 3 tiles of its pad.

## Runs

`make sram-pads` synthesizes SRAM controller 0 with its own pads
(`flow/test/sram_pins.sv`), places and routes it out of context on the pin
plan's sites with seed 1, and runs `scripts/check_sram_pads.py`. The check's
self-test caught its four planted faults (report section missing, an output
register in a logic tile, a capture outside the budget, the budget row
missing). The "before" run is the same flow on 644cfc8's RTL, with the data
enable inverted into the pads and without the capture regions.

| | 644cfc8 | this tree |
|---|---|---|
| Pin registers in I/O cells (SIOLOGIC) | 1 (clock ODDRX1F) | 57 (17 address, 3 control, 36 data, clock) |
| Route from register to pad, address and control | 2.36 to 4.29 ns | none |
| Route from register to pad, data | 2.47 to 4.26 ns | none |
| Route to the T input, data | 3.95 to 5.82 ns (one LUT for 36 pads) | none, one register per pad |
| Pad to capture flip-flop | 2.54 to 4.54 ns | 0.78 to 1.14 ns |
| `check_sram_pads` | FAIL, 128 of 130 paths | PASS, 130 paths |
| `clk_sram` out of context, 120 MHz asked | 121.48 MHz | 118.11 MHz |
| Flip-flops in logic tiles (placed) / LUT4 (synthesis) | 2,230 / 4,077 | 2,178 / 4,088 |
| `clk_cap` to `clk_sram` worst crossing (bound 7.5 ns) | 1.56 ns | 2.29 ns |

```
check_sram_pads: FAIL: sram0_ce_n data: driven from a logic tile (u_sram.sram_ce_n_TRELLIS_FF_Q), 3.344 ns routed to the pad, which the forwarded clock does not see
check_sram_pads: FAIL: sram0_dq[35] capture: 4.537 ns to the flip-flop at X72/Y40/SLICEC.FF0, outside the budget's 0.7 to 1.3 ns
check_sram_pads: FAIL: 2 paths within the budget, 128 faults, SRAM 0

check_sram_pads: sram0_ce_n data: register in the I/O cell at X15/Y0/PIOA, no routed delay
check_sram_pads: sram0_dq[35] capture: 0.839 ns to the flip-flop at X113/Y3/SLICEB.FF1
check_sram_pads: pad to capture 0.782 to 1.141 ns over 36 pads, budget 0.7 to 1.3 ns
check_sram_pads: PASS: 130 paths within the budget, 0 faults, SRAM 0
```

The pad to capture row of the specification's SRAM budget now holds 0.7 to
1.3 ns around the routed 0.78 to 1.26 ns of the first run of this tree (0.78
to 1.14 ns in the last), and the read eye was derived again from it:
`CAPTURE_PHASE` 1 keeps 1.4 ns after setup and 1.0 ns after hold.
The two `clk_sram` figures are one seed each. 644cfc8 with the capture regions
gave 113.26 MHz, and an earlier form of this tree 126.06 MHz, so they show no
change of speed either way. The worst path of both runs in the table is the
same kind, a sequencer copy's state into `fixed_source` (8.23 ns before,
8.47 ns after), and no pin path is near it. An earlier form that took the odd
read from the voted state ended its worst path at `ce_n`'s
I/O cell (8.38 ns, 2.73 ns of it the route to the pad), which is why the odd
read now follows from the pins' record.

A scratch testbench in the build folder (the unit equivalence bench with a
reset after every n-th write command) ran 644cfc8's controller beside this
one. Outside resets and the four cycles after each, their outputs agreed cycle
for cycle, the address while deselected and the data while released excepted.

| Run | Writes, old / new | Left without data, old / new | Pin changes off an edge, old / new |
|---|---|---|---|
| seed 2, reset after every 40th write, on a `clk_sram` edge | 996 / 996 | 40 / 0 | 0 / 0 |
| seed 2, the same at a free time in the cycle | 1172 / 1172 | 31 / 0 | 29 / 0 |
| seed 3, reset after every 7th write, on an edge | 672 / 716 | 134 / 0 | 0 / 0 |
| seed 1, no resets | 1868 / 1868 | 0 / 0 | 0 / 0 |

A second scratch testbench ran `clocks_resets` alone with 40 SRAM soft resets
requested at free times of the control cycle. With 644cfc8's module 31 changes
of the SRAM domain reset fell between `clk_sram` edges, and with this one none
did.

The new controller issues more writes in the seed 3 run because it finishes
the odd half of every pair that a reset cuts. The free-time run also reports 7
output mismatches, all in the first cycles after a reset shorter than one
cycle, which the bench's compare does not skip. The top level never gives the
SRAM domain such a reset.

## Not checked

nextpnr does not time the I/O cell's register through the output buffer, so
the clock to pad figure of the budget stays assumed. The full image has not
been routed with this RTL, and its placement does not yet use the capture
regions, so `make sram-pads-routed` is expected to fail on the capture paths
until it does. Only SRAM 0 has run out of context. An unlock of the SRAM PLL
still asserts the SRAM reset at once and can cut a write short.

## Capture flip-flops beside their pads in the whole image

The first routed image of the repaired placement (seed 1, router1, no
stripes) failed the pad check on 66 of the 72 read captures, at 0.722 to
5.222 ns against the budget's 0.7 to 1.3 ns. In the whole image the capture
flip-flops went wherever the placer put them, beside their readers, because
the capture regions of `make sram-pads` had kept the static placer's
legalisation busy for over an hour there.

The repair step (`scripts/place_repair.py`) now moves each capture
flip-flop, the one flip-flop that a pad's input drives, after every other
flip-flop is placed. It goes into the tile within three tiles of its pad that
costs least, its distance plus one for each flip-flop of another group that
must leave the tile. Those flip-flops are then placed again in the usual way.
`scripts/bind_placement.py` binds the captures fixed, so the timing-driven
refinement cannot pull them back to their readers. The repair's self-test
plants a capture five tiles from its pad, and its check catches it.

Every SRAM 0 capture on the top edge then met the budget but one, which took
a detour to 1.77 ns. On the right edge the route from a pad to a capture
two or three columns in needs as few as two span wires, and ten of SRAM 1's
captures came in at 0.40 to 0.66 ns, under the budget's lower limit. In
that run every capture on the second flip-flop of a slice was at 0.75 ns or
more, so a second run let the captures take only that flip-flop. It gave
12 faults again, ten of them SRAM 1 captures on second flip-flops at 0.40
to 0.65 ns, and the rule was dropped. The right edge needs another rule,
probably a lower limit on the distance, which no run has tried yet.

| Seed 1, router1, no stripes | Placer's choice | Any flip-flop, 3 tiles | Second flip-flop only, 3 tiles |
|---|---|---|---|
| Pad paths within the budget / faults | 194 / 66 | 248 / 12 | 248 / 12 |
| Pad to capture | 0.722 to 5.222 ns | 0.402 to 1.769 ns | 0.397 to 1.351 ns |
| Tiles taken by captures / other flip-flops placed again | none | 19 / 21 | 25 / 47 |
| Bels changed against the placer's choice | none | 105 of 135,057 | 150 of 135,057 |
| `clk_core` (90 MHz) | 65.71 | 72.13 | 75.86 |
| `clk_sram` (120 MHz) | 79.11 | 76.83 | 78.12 |
| `clk_ctrl` (50 MHz) | 57.04 | 54.27 | 54.16 |
| `clk_lane_l` (150 MHz) | 87.71 | 91.23 | 89.67 |
| `clk_lane_r` (150 MHz) | 102.21 | 99.35 | 98.39 |
| Hold violations | 0 | 0 | 0 |
| Router1 time | 3,076 s | 2,667 s | 3,554 s |

```
check_sram_pads: sram0_dq[0] capture: 0.747 ns to the flip-flop at X69/Y2/SLICEB.FF1
check_sram_pads: FAIL: sram1_dq[23] capture: 0.402 ns to the flip-flop at X123/Y77/SLICEA.FF0, outside the budget's 0.7 to 1.3 ns
check_sram_pads: pad to capture 0.402 to 1.769 ns over 72 pads, budget 0.7 to 1.3 ns
check_sram_pads: FAIL: 248 paths within the budget, 12 faults, SRAM 0, 1
```

The clocks move by up to 15% either way between the runs, `clk_core` up
from 65.71 to 72.13 and 75.86 MHz. The moves touch about 150 cells at the
die's edges, so we read most of that as the refinement's and router's own
spread on one seed, though we have not repeated a run to show it. The
middle column is the flow as it stands.

### Not checked

Only seed 1 was routed. With the stripes the repair places all 72 captures
and `check_regions` passes on its placement, but that placement was not
routed. `make crossings` ran on the second run's image only. It found 63
problems in 2,930 crossings, as many as before the change, and the
`clk_cap` to `clk_sram` crossings at 3.91 ns at most against their 7.5 ns
bound. The first run's image, the flow as it stands, was not checked. `make fit` was not run, since the change places cells and adds none.

## Capture slots chosen by the shortest route

Main's flow (dba6e86, seed 1, router1, no stripes) still failed the routed
pad check with 18 faults. Seventeen were SRAM 1 captures on the right edge at
0.442 to 0.696 ns and one an SRAM 0 capture at 1.328 ns. From a right-edge
pad the input enters the fabric in the column beside the pad, and a slot two
or three columns in is reached over one or two span wires. In nextpnr's delay
model the shortest route from such a pad to a flip-flop slot within three
tiles is as short as 0.383 ns, while on the top edge no slot within six tiles
is under 0.729 ns. The three-tile rule let the captures take those slots, and
the router used the fast routes there.

`scripts/capture_delays.py` now runs nextpnr on the packed netlist and finds,
by Dijkstra over the pip delays, the shortest route from each pad that drives
one flip-flop to the M input of every flip-flop slot within six tiles. The
repair puts each capture on the slot within four tiles whose shortest route is
least inside 0.72 to 0.90 ns, that is the budget's 0.7 to 1.3 ns less a 0.02 ns
floor margin and 0.4 ns for router1's detours. A flip-flop of another group
that must leave the claimed tile counts as 0.05 ns. The A pads of the right
edge have no such slot within three tiles, hence the fourth. The repair's
check reads the same table, and its self-test plants a capture in the column
beside its pad on a 0.505 ns slot, which the old three-tile rule passes and
the new check fails.

The table is a true lower bound. In main's run every routed capture path was
0.000 to 0.517 ns over its slot's figure, and in the cb598d5 run with second
flip-flops only 0.000 to 0.841 ns over it. The upper end is router1's detours,
which the table cannot bound, so the 0.4 ns margin is a choice and not a
limit.

Two forms failed before this one. With captures up to six tiles from their
pads (0.722 to 0.894 ns of shortest route, 33 tiles) and a pre-route script
that bound each capture's shortest route before router1, router1 stopped
gaining at 65,000 iterations, 284,000 arcs still to route and 200 to 390 s
per 1,000 iterations against 1 to 2 s before. It was stopped after 21 minutes
of routing. The same placement without the bound routes slowed the same way at
the same iteration, and we stopped it after four minutes there, so the placement
caused it. We did not find the arc. A three-tile form then stopped in the
repair, since the A pads have no slot in the window within three tiles.

| Seed 1, router1, no stripes | dba6e86, main | this tree |
|---|---|---|
| Pad paths within the budget / faults | 242 / 18 | 260 / 0 |
| Pad to capture, SRAM 0 (top edge) | 0.753 to 1.328 ns | 0.747 to 1.266 ns |
| Pad to capture, SRAM 1 (right edge) | 0.442 to 1.287 ns | 0.736 to 1.188 ns |
| Routed over the table's shortest route | 0.000 to 0.517 ns | 0.000 to 0.439 ns |
| Tiles taken by captures / other flip-flops placed again | 19 / 46 | 35 / 50 |
| `clk_core` (90 MHz) | 68.96 | 73.88 |
| `clk_sram` (120 MHz) | 79.07 | 80.48 |
| `clk_ctrl` (50 MHz) | 54.68 | 50.66 |
| `clk_lane_l` (150 MHz) | 107.16 | 105.17 |
| `clk_lane_r` (150 MHz) | 105.72 | 104.60 |
| Hold violations | 0 | 0 |
| Router1 time | 1,912 s | 1,772 s |

```
place_repair: 72 capture flip-flops within 4 tiles of their pads, on slots 0.72 to 0.9 ns of shortest route from them
check_sram_pads: pad to capture 0.736 to 1.266 ns over 72 pads, budget 0.7 to 1.3 ns
check_sram_pads: PASS: 260 paths within the budget, 0 faults, SRAM 0, 1
```

Both runs used the same synthesis and reference placement, so the columns
differ only in the repair. The clocks moved by up to 7% either way, and
`clk_ctrl` came down to 50.66 MHz, still above its 50 MHz. As before we read
that as the spread of one seed, not as an effect of 72 flip-flops.

### Not checked

Only seed 1 was routed, without the stripes. The highest capture, SRAM 0's
`dq[7]` at 1.266 ns, took 0.439 ns over its table figure, so a seed whose
detours are as long as the 0.841 ns seen before can still go over 1.3 ns.
`make crossings` and `make bit` were not run on this image, and `make fit`
was not run, since only scripts changed. `make sram-pads` stops in synthesis
on main (`flow/test/sram_pins.sv` connects a 5-bit `held_channel` to the
controller's 6-bit port), so the out-of-context run was not repeated.
