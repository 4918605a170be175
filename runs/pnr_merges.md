# Merged registers, the reference placement and congestion

Seed 1 of 532eb42 placed but did not route (`runs/pnr_cuts.md`), and nothing
said why the lanes, whose core runs at 224 MHz alone, came out near 60 MHz in
the full device. This round read the placement of `make pnr` on 503e60a (RTL
19b21f9) and ran three variants of the flow, each seed 1, three to four
nextpnr runs side by side beside eight other jobs. router2 wrote its
congestion maps (`--router2-heatmap`) and the estimates are nextpnr's own.

## What the placement showed

A script listed each net's driver-to-sink distance in the repaired placement.
Two causes stood out.

* Synthesis had merged equal registers of different instances. Yosys keeps
  one of two flip-flops with the same inputs, so the plane's metadata
  (`meta`, `block0`, `chan0`), the array rows' `start_q` and `label_hold_q`,
  the write groups' `c_wrap` and `c_accepting`, and registers of the two SRAM
  controllers were each driven from one instance to the others. One plane
  row's `meta` drove the block RAMs of all three rows, 118 tiles away, and
  SRAM 0's registers reached SRAM 1 at the other corner. `scripts/check_merges.py`
  finds 31 such registers in the netlist of 503e60a.
* The reference placement, made for wirelength alone with the resets
  stripped, drew flip-flops to the far end of their crossings. Group 0's CRC
  event counts sat beside the error log at (109, 88), 130 tiles from the frame
  path at the left edge, and the lane-domain path into them set the lanes'
  estimate.

router2's map agreed with the placement's wire density: the overuse that
stays lies in the block RAM rows of the corner turn (tile row 46) and the
plane (row 22) and on the right side between SRAM 1 and the right lanes. By
net, the array rows' accumulator rings and the plane's read words lead.

## Runs

| Run | Synthesis | Reference | LUT4 / FF | `clk_core` | `clk_lane_l` | `clk_lane_r` | `clk_sram` | `clk_ctrl` |
|---|---|---|---|---|---|---|---|---|
| baseline | as committed | wirelength | 59,846 / 58,914 | 66.40 | 61.08 | 61.48 | 97.87 | 39.61 |
| T | as committed | timing-driven | the same | 60.89 | 97.75 | 76.12 | 49.80 | 50.21 |
| K | registers kept apart | wirelength | 60,037 / 59,429 | 60.34 | 52.65 | 57.50 | 88.81 | 40.31 |
| KT | registers kept apart | timing-driven | 60,037 / 59,429 | 60.07 | 98.75 | 83.97 | 59.32 | 49.28 |

Figures are MHz after the refinement, except run K, which is the reference
placement's estimate (the run was stopped before its refinement ended).

router2's overused wires:

| Iteration | 10 | 30 | 60 | 100 | 150 | last |
|---|---|---|---|---|---|---|
| baseline | 20,924 | 12,358 | | | | 11,234 at 36 (stopped) |
| T | 22,947 | 13,300 | 10,762 | 10,031 | 9,182 | 8,818 at 212 |
| KT | 21,620 | 12,798 | 10,037 | 8,911 | 7,972 | 7,839 at 190 |

The timing-driven reference brings the lanes from about 61 to 98 and 84 MHz
and the control clock to its 50 MHz, and costs the SRAM clock half its
estimate, which keeping the registers apart wins partly back. Keeping them
apart also lowers the congestion at every iteration compared. No run
converged before it was stopped at the session's end, so there is still no
routed figure.

A fourth run put the lane groups and SRAM controllers' logic into rectangles
by their pins in the reference placement (`AREAS` in a trial copy of
`scripts/floorplan.py`). The static placer's strict legalisation of 97,583
cells was still running after about 90 minutes and was stopped, so the
rectangles are not in the flow.

## What changed

`flow/synth.tcl` now marks the flip-flops of the plane rows, drain lanes,
array rows, quarter nodes, broadcast, write groups, corner read and slot
records and of everything in the SRAM controllers `keep`, so synthesis holds
each instance's register. The synthesis lane runs `make check-merges`, which
fails when a named register of one row, group or controller feeds another
instance that lacks its own (seen to fail on a planted merge, and on the
netlist of 503e60a). A flip-flop whose output net has no name of its own is
not judged. On the merged tree of this landing it names two known cases and
passes: the timebase's `wrap`, which the corner turn sends to every write
group by design, and the broadcast's per-row `lead` bits, which synthesis
still joins into one flip-flop although the broadcast's flip-flops are kept.
The packed image is 73,345 logic cells (87.7%) and 58,542 flip-flops, from
the CI run of the merged tree.

The reference placement stays wirelength-driven in the committed flow until a
timing-driven run has routed, because its SRAM estimate fell to 50 to 59 MHz.
