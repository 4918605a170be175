# Timing-driven refinement and routing on seed 1

The committed flow placed and routed for wirelength alone, because routing
demand, not timing, stopped the design (`runs/pnr_route.md`), and seed 1 then
routed with every clock a third to two thirds short (`runs/pnr_routed.md`).
This run asks whether nextpnr's timing-driven refinement and router2 still
route the same repaired placement, and what they gain. It is `make pnr` of
4382619 (RTL of 1a985a2, the RTL of the routed run) from an empty build
folder with one setting changed, `ROUTE_OPTIONS="--router2-alt-weights"`, so
the reference placement stays wirelength-only and the refinement of the
repaired placement and the router are timing-driven. It ran beside eleven
simulation and synthesis jobs on the same machine.

| Step | Wirelength-driven (`runs/pnr_routed.md`) | Timing-driven |
|---|---|---|
| Repair | 14,240 flip-flops moved in 352 groups | the same |
| Refined repaired placement, wirelength | 563,402 | 555,593 |
| router2 overused wires at iterations 100, 1,000, 3,000, 4,500 | 2,397, 715, 203, 56 | 3,426, 971, 952, 213 |
| router2 | no overuse at iteration 4,795, 12,137 s | no overuse at iteration 5,750, 15,681 s |

router1's legality check passed and nextpnr finished after reporting every
clock below its target.

| Clock | Target MHz | Wirelength-driven Fmax | Timing-driven estimate after placement | Timing-driven Fmax |
|---|---|---|---|---|
| `clk_core` | 90 | 45.67 | 50.97 | 57.61 |
| `clk_ctrl` | 50 | 33.43 | 45.71 | 39.93 |
| `clk_sram` | 120 | 59.64 | 91.48 | 73.00 |
| `clk_lane_l` | 150 | 56.43 | 80.73 | 85.93 |
| `clk_lane_r` | 150 | 59.92 | 56.24 | 82.97 |

Every clock gains, by 19% (`clk_ctrl`) to 52% (`clk_lane_l`), for 29% more
router time, so the committed flow now refines and routes timing-driven. No
clock meets its target. The worst paths are those the RTL has since changed:

```
 25.05 ns, 21 logic levels, clk_ctrl -> clk_ctrl: u_framer.u_state.g_copy[1].u_cell.q -> u_framer.g_path[0].u_path.shared_held
 22.22 ns, 20 logic levels, clk_core -> clk_ctrl: u_sequencer.u_state.g_copy[0].u_cell.q -> u_framer.g_path[0].u_path.shared_held
 17.36 ns, 13 logic levels, clk_core -> clk_core: u_corner.u_timebase.u_acquire.g_copy[0].u_cell.q -> u_corner.u_timebase.u_lanes.g_copy[1].u_cell.q
 13.70 ns, 10 logic levels, clk_sram -> clk_sram: g_sram[0].u_sram.u_copy_a.sum -> g_sram[0].u_sram.u_state.g_copy[1].u_cell.q
 12.05 ns,  7 logic levels, clk_lane_r -> clk_lane_r: g_lane[3]...u_control.u_state.g_copy[1].u_cell.q -> ...u_control.u_state.g_copy[0].u_cell.q
```

The framer's count selection, the timebase, the SRAM controller's decision
and the lane control's shared next state were retimed out of context on the
later RTL (`runs/ooc_ctrl.md`, `runs/corner_timebase.md`,
`runs/ooc_sram_issue.md`, `runs/lane_control_tmr.md`), which now holds 96% of
the logic cells and has not been placed. Hold was not examined, `make
crossings` was not run on this routing, and no other seed was run.
