# The full top level routed on seed 1

`make pnr` as committed in ad7e179, with the eight reset nets on global lines,
was run from an empty build folder on a checkout of df5c7a5 (RTL of 1a985a2)
with seeds 1, 2 and 3 side by side, three threads each. Seed 1 routed: router2
reached no overused wire at its 4,795th iteration after 12,137 s, router1's
legality check found nothing left to route, and nextpnr finished normally
after reporting every clock below its target. It wrote the report, the routed
netlist and the configuration, and `ecppack --compress` packed the
configuration into a bitstream of 1,770,991 bytes. `make pnr` then fails, as
it must, because `pnr_report` finds the clocks below target.

| Step | Seed 1 |
|---|---|
| Reference placement, refined wirelength | 516,142 |
| Repair | 14,240 flip-flops moved in 352 groups, 3,073 logic cells moved aside |
| Refined repaired placement, wirelength | 563,402 |
| router2 overused wires at iterations 100, 1,000, 3,000, 4,500 | 2,397, 715, 203, 56 |
| router2 | no overuse at iteration 4,795, 12,137 s |

router2 came down unevenly. It was near 500 between iterations 1,500 and
2,500, near 200 to 400 up to iteration 4,000, and then fell to none. Seeds 2
and 3 were still routing when this record was written and were stopped at
iterations 2,968 and 3,688, at 458 and 431 overused wires, after their best
of 245 (iteration 1,549) and 156 (iteration 3,281).
The runs of `runs/pnr_congestion.md`, which were stopped near iteration 200 to
1,000, therefore did not show the floor of this flow.

## Utilization

```
LUT           68413      83640   81.8%
FF            64424      83640   77.0%
EBR             128        208   61.5%
MULT             96        156   61.5%
I/O             143        365   39.2%
DCCA             16         56   28%
EHXPLLL           4          4  100%
```

## Clocks

| Clock | Target MHz | Estimate after placement | Routed Fmax | Margin |
|---|---|---|---|---|
| `clk_core` | 90 | 48.37 | 45.67 | -49.3% |
| `clk_ctrl` | 50 | 42.37 | 33.43 | -33.1% |
| `clk_sram` | 120 | 80.52 | 59.64 | -50.3% |
| `clk_lane_l` | 150 | 65.65 | 56.43 | -62.4% |
| `clk_lane_r` | 150 | 56.24 | 59.92 | -60.1% |

Every clock misses its target. The placement was made for wirelength alone
(`--no-tmdriv` in the reference, the refinement and the router), which the
routing demand forced, so no step traded wire for delay. Hold was not
examined.

## Worst paths

```
 29.91 ns, 22 logic levels, clk_ctrl -> clk_ctrl: u_framer.u_state.g_copy[2].u_cell.q_TRELLIS_FF_Q_42 -> u_framer.g_path[0].u_path.shared_held_TRELLIS_FF_Q_3
 29.04 ns, 20 logic levels, clk_core -> clk_ctrl: u_sequencer.u_state.g_copy[0].u_cell.q_TRELLIS_FF_Q_262 -> u_framer.g_path[0].u_path.shared_held_TRELLIS_FF_Q_3
 21.90 ns,  9 logic levels, clk_core -> clk_core: u_corner.u_timebase.u_acquire.g_copy[0].u_cell.q_TRELLIS_FF_Q_131 -> u_sequencer.u_state.g_copy[2].u_cell.q_TRELLIS_FF_Q_7
 18.50 ns, 12 logic levels, clk_sram -> clk_ctrl: g_sram[0].u_sram.summed_held[27]_TRELLIS_FF_Q -> u_framer.g_path[0].u_path.shared_held_TRELLIS_FF_Q_1
 17.72 ns,  4 logic levels, clk_lane_l -> clk_lane_l: g_lane[0].u_group.g_lane[0].u_core.u_control.u_state.g_copy[2].u_cell.q_TRELLIS_FF_Q_1 -> ...u_control.u_state.g_copy[0].u_cell.q_TRELLIS_FF_Q_3
 16.77 ns, 12 logic levels, clk_sram -> clk_sram: g_sram[1].u_sram.u_drain.fetched_TRELLIS_FF_Q_13 -> g_sram[1].u_sram.u_drain.g_decode.out_uncorrectable_TRELLIS_FF_Q
```

The control clock is limited by the framer's selection of the held counts
into its shared path (22 levels), the core clock by the timebase acquisition
feeding the sequencer, and the lane clocks by the lane control's vote and
shared next state (4 to 7 levels over long wires, since the lane logic spread
from its banks). Out of context the lane core reached 178.5 MHz
(`runs/ooc_units.md`), so most of the lane clocks' loss is placement.

## Clock crossings

`make crossings` on the routed design passed its self-test (four planted
faults caught) and then failed with 182 problems in 2,497 crossings:

```
unmapped: core -> control into u_regs.u_port.d_LUT4_Z_48_B_TRELLIS_FF_Q from u_timebase_snapshot.held_TRELLIS_FF_Q_32
over bound: g_sram[1].u_sram.hold_TRELLIS_FF_Q_71 11.78 ns against 8.33 ns (shadow record and write strobe)
over bound: u_framer.g_path[0].u_path.shared_held_TRELLIS_FF_Q_3 29.04 ns against 20.00 ns (dump record at each boundary (window starts, M, flags, flagged counts))
over bound: u_sequencer.counts_record 29.91 ns against 20.00 ns (dump record at each boundary (window starts, M, flags, flagged counts))
check_crossings: FAIL, 182 problems in 2497 crossings
```

| Problem | Count |
|---|---|
| Timebase snapshot into the SPI port (core to control), no row in the crossing list | 73 |
| SRAM shadow record and write strobe above 8.33 ns (8.35 to 11.78 ns) | 48 |
| Dump record at each boundary above 20 ns (21.06 to 29.91 ns) | 57 |
| Core-domain paths into the readout request hold registers, not of that row (core to control) | 4 |

The 73 unmapped crossings are the register port's read of the timebase
snapshot, which the specification's crossing table does not list, and four
paths from the core clock reach bits 14 and 15 of the SRAM readout's request
hold registers, which their row does not expect; neither was analysed
further. The two bounded rows are exceeded by the same long paths that set the clocks' Fmax.
Both must be fixed before a crossing can be called bounded.

## What follows

The design routes with the committed flow, so the next step is timing. The
placement can now afford timing-driven refinement and routing where the
routing demand leaves room, the framer's count selection and the lane
control's shared next state need pipelining, and the crossing table needs the
timebase snapshot's row.
