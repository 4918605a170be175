# The repaired image routed with router1

router2 has not routed the image since the repairs of 9d27bea. On the area
cuts (f36d6fa, 89.1% of the logic cells) four seeds levelled out between
8,674 and 13,653 overused wires (`runs/pnr_area_cuts.md`). A run of router1
on that flow had been stopped after 36 minutes with 85,000 of 323,624 arcs
routed (`runs/pnr_congestion.md`), so it was never seen to finish. This round
let it run.

The netlist is that of cb598d5 (87231a1's RTL), 74,396 logic cells (88.9%)
and 59,539 flip-flops. `make pnr PNR_REGIONS=0 SEED=1` made the reference
placement and the repair as committed. The repaired placement was then routed
twice from the same file, once by the flow as it was (router2, alternative
weights) and once by the same nextpnr command with `--router router1`, side by
side beside ten other jobs on 15 cores.

```
place_repair: 135057 cells placed, the triplicated copies in no region
flip-flops 59539, fed by carry chains and kept 4265, in their tile's group and kept 39565, moved 15164 in 312 groups, tiles used 9088 of 10455, logic cells moved aside 5875
```

| Router | Overused wires or arcs left | Result |
|---|---|---|
| router2 | 25,615, 18,146 and 15,337 overused wires at iterations 10, 25 and 50, 15,115 at 63 | stopped after about an hour |
| router1 | 336,059 arcs, 54,623 left after 38 minutes, 4,650 after 49 | routed, `Router1 time 3076.06s` |

router1 rips up arcs through the congested tiles in place, where router2
reroutes every net of an overused wire each iteration and here keeps
oscillating. The flow now routes with router1 (`ROUTER ?= router1` in
`mk/flow.mk`); `ROUTER=router2 ROUTE_OPTIONS=--router2-alt-weights` gives the
router of the earlier runs.

## Seed 1, routed

`scripts/pnr_report.py` on the routed run:

| Clock | Fmax, MHz | Target | Margin |
|---|---|---|---|
| `clk_core` | 65.71 | 90 | -27.0% |
| `clk_sram` | 79.11 | 120 | -34.1% |
| `clk_ctrl` | 57.04 | 50 | +14.1%, met |
| `clk_lane_l` | 87.71 | 150 | -41.5% |
| `clk_lane_r` | 102.21 | 150 | -31.9% |

```
0 violations in nextpnr's hold analysis of the routed design
 15.22 ns, 19 logic levels, posedge $glbnet$clk_core -> posedge $glbnet$clk_core: u_sequencer.u_state.g_copy[1].u_cell.q_TRELLIS_FF_Q_143 -> u_plane.finish3_first_TRELLIS_FF_Q
 12.64 ns,  5 logic levels, posedge $glbnet$clk_sram -> posedge $glbnet$clk_sram: u_clocks.u_rst_sram.g_copy[0].u_chain.rst_n_TRELLIS_FF_Q -> sram0_a[1]$tr_io$IOL
 11.40 ns, 13 logic levels, posedge $glbnet$clk_lane_l -> posedge $glbnet$clk_lane_l: g_lane[0].u_group.u_frame.checking_TRELLIS_FF_DI_Q_TRELLIS_FF_Q -> g_lane[0].u_group.u_frame.crc_gray_TRELLIS_FF_Q_19
  9.78 ns,  4 logic levels, posedge $glbnet$clk_lane_r -> posedge $glbnet$clk_lane_r: g_lane[2].u_group.u_store.u_put_turn.g_copy[2].u_cell.q_TRELLIS_FF_Q_1 -> g_lane[2].u_group.u_store.staged_data_TRELLIS_FF_Q_6
```

Every clock but `clk_ctrl` is above the best routed figures so far (1a985a2:
57.61, 73.00, 39.93, 85.93 and 82.97 MHz, `runs/pnr_timing_driven.md`) and
still far below its target. The core's worst path runs from a sequencer copy
through its voter, the framer's record compare and the plane's dump-end
carry chain, 19 levels. The SRAM clock's is the SRAM reset chain into the
address pads' I/O registers, the lanes' are the frame path's CRC check and the
store's put turn.

The crossing check (`scripts/check_crossings.py --complete`) finds 63
problems in 2,930 crossings and no crossing over its bound: 57 snapshot
registers of the timebase that synthesis named after a net of the clock unit,
so that no rule matches their name, and the held-count stores of both SRAM
controllers, which the table lacks (DR-54). The routed pad check
(`scripts/check_sram_pads.py`) finds 194 pad paths within the SRAM budget and
66 outside, every one a read-data capture flip-flop of SRAM 0 or 1 placed up
to 5.2 ns from its pad, since the whole image places them freely (README
known issue 23). The run was not given `--textcfg`, so it wrote no
configuration and no bitstream was packed from it.

![placement of the routed seed 1](pnr_router1_placement.png)
