# Core clock paths of the whole image

The routed reports of c15eda9 (router1, seeds 1 to 4, known issue 1) put
`clk_core` at 61.45 to 69.32 MHz against 90. We grouped the endpoints of the
core clock whose latest arrival lies above the 11.11 ns period by register,
walked the logic cone of each group back through the placed netlist to the
flip-flops that feed it, and mended the groups of the plane, the drain, the
sequencer's outputs and the error counts. The endpoint arrivals below exclude
setup and clock skew, so they are approximate. The whole image was not placed
and routed again, so the effect on the routed clock is argued from those
reports and from the out-of-context runs, not measured.

## Paths and mends

**Decoder flags into the error counts** (`u_plane_corrected.count`,
`u_plane_uncorrectable.count`, their backlogs, `u_corner_*.count`; 13.4 to
15.2 ns for the plane counts, 11.0 to 12.8 ns for the corner counts). The
thirteen flags of the array rows, the sequencer's count memory, the plane rows
and the drain reach the plane's event counters from rows 0 to 2 of the die in
one cycle, through the counter's popcount and 17-bit carry chain:

    clk-to-q  0.40 u_array.g_row[2].u_row.u_decode_odd.corrected...Q
    routing   5.23 u_plane.count_corrected_LUT4_D_1_Z_LUT4_Z_D_LUT4_Z_1.B
    ...
    routing   6.31 u_plane.count_corrected_LUT4_D_Z_CCU2C_A0$CCU2_COMB0.A
    ...       (carry chain)
    routing   0.12 u_plane_corrected.count_TRELLIS_FF_Q_11.DI      14.43 ns

The top level now registers the flags of the corner turn and of the plane's
memories twice before their counters, which lag by two cycles. A status
packet's counts cover an interval that a control-domain clear ends, so the lag
moves no count out of its interval in any way a reader can see.

**The sequencer's dumps in flight into the plane's finish stage**
(`u_plane.finish3_first`, `finish3_in_dump`, `finish3_last`, `finish3_dump`;
the core clock's critical path on seeds 1, 2 and 4, up to 16.27 ns). The
sequencer's voted state passes through the dump start and end arithmetic and
then the plane's compares with the finishing grid number, 20 logic levels in
all. The plane now registers the dumps in flight where they arrive, takes the
dump's low bits from its existing registered copy and registers the next grid
number, so the finish stage compares registers only. The lag of a cycle is
safe because the sequencer's outputs change only at the second edge after
`blk_start` and when the length is found, about 55 cycles later, while channel
`c` finishes `215 + 96 c` cycles after its block's `blk_start`. A probe in the
plane (not committed) saw exactly that in 11.6 simulated ms of
`reacquire_readout`, through the timebase start, the landing of dumps 0 and 1,
the reacquisition and the 98 block starts of the hold after it: sequencer
changes 1 and at most 44 cycles after a block start, finishes from 215 to
6263 cycles after it, and no finish in a cycle after a change.

**The epoch start into the marks** (`u_plane.finish2_fresh`, 79 to 82
endpoints, and `u_plane.headed`, 28 to 32, 11.2 to 11.5 ns). `epoch_begin`
is the sequencer's vote, a 16-bit compare with `blk_number` and `blk_start`,
and it reaches 192 mark flip-flops at the far side of the plane. It is now
registered in a `tmr_reg` of its own, since a false strobe would clear every
mark, and the marks react a cycle later. The headers' closing copy takes the
registered `dump_open_now` of the same cycle, so the pair stays as before.
The header marks also cleared on the sequencer's dump number itself; they now
clear a cycle after the plane's registered copy of it moves on (92ac505), on
the same argument as the finish stage. The drain losses into their counter
(`u_loss_count.count`, 11.04 ns on seed 4) are registered like the decoder
flags.

**The drain lane's state** (`u_plane.g_lane[].u_lane.u_state`, 89 to 124
endpoints, 12.3 to 12.8 ns). Out of context the plane ran at 105.88 MHz on
dba6e86, limited by a copy's push of a finish behind its queue:

    clk-to-q  0.40 g_lane[1].u_lane.u_state.g_copy[1].u_cell.q (done_chan)
    ...       (vote, channel compare, push, pop, 8 LUTs)
    routing   0.12 g_lane[1].u_lane.u_state.g_copy[2].u_cell.q (waiting[0])  9.44 ns

The compare of a finish's channel with the channel done is now taken a cycle
ahead from the plane's stage 2 channel into a state bit of each copy
(`done_next`), the lanes' arrival flag is registered from stage 6 of the read
path, whether the last read in flight arrives is kept as a state bit taken a
cycle ahead from that stage (`arrived`, in place of the one-in-flight flag),
and each plane row registers its busy flags from its stage 0. All four are
exact retimings.

**The drain's output flags into the counts** (`u_plane.head_data_...`, the
plane's `uncorrectable[5:4]` flip-flops placed by the counters, 11.4 to 13.3
ns, 15 levels). The shared output decoder's syndrome reached the flags through
the decoder and the lane's output load. The flags are now decoded again a
cycle later from the registered syndrome.

## Main's routed run

The routed run of dba6e86 (main's RTL before these mends, seeds 1 to 4)
gives `clk_core` 68.96, 62.18, 73.66 and 71.75 MHz and the
same groups: `finish3_first` at 13.16 to 16.08 ns (the worst endpoint on seeds
2 and 4), the plane counts at up to 14.50 ns, the drain's output count flags
at 11.29 to 13.76 ns (two of them named after the array's decoder flags by the
packer, whose cone is the plane's held syndrome), a lane's state at 11.73 to
12.32 ns, the corner counts at up to 12.57 ns and the timebase's acquisition
at 11.32 to 11.98 ns. It adds one group on seed 2, `u_plane.finish1_grid`
(16 endpoints, 11.32 ns), the first finish stage's grid number from the rows'
end channels, 67 tiles away, in 18 levels. Each row now sends its end event a
cycle early, from stage 8, and the plane registers it again where it arrives,
which is exact (f7b9f3d); the rows' unused stage 9 registers went with it.

## Out of context

`make ooc UNIT=plane` (the plane with its drain, `clk:90` asked at 120 MHz),
each seed in a build folder of its own, on a machine running other jobs:

| RTL | Seed 1 | Seed 2 | Seed 3 | LUT | FF |
|---|---|---|---|---|---|
| dba6e86 (main) | 105.88 MHz | 107.54 | 105.26 | 7,000 | 6,289 |
| 8ce9ec7, channel compare a cycle ahead | 122.35 MHz | 119.95 | 126.73 | | |
| 54cc438, arrival flag a cycle ahead | 124.16 MHz | 122.71 | 126.92 | 7,047 | 6,402 |
| 92ac505, header marks on the registered dump number | 121.02 MHz | 116.89 | 123.08 | | |
| f7b9f3d, rows' end events registered at the plane | 125.31 MHz | 130.26 | 121.33 | 7,064 | 6,419 |

On dba6e86 every seed was limited by a lane's push behind its queue (9.3 to
9.5 ns, 10 levels). On 8ce9ec7 seed 2 missed by 0.05 MHz through a lane's pop
of a finished short integration, whose test waited for the arrival select
(8.34 ns, 8 levels):

    clk-to-q  0.40 g_lane[0].u_lane.u_state.g_copy[1].u_cell.q (one_inflight)
    ...       (vote, all arrived, pop, queue shift)
    routing   0.12 g_lane[0].u_lane.u_state.g_copy[1].u_cell.q (waiting[2])  8.34 ns

On 54cc438 the worst paths are a lane's queue update and its product walk,
7.88 to 8.15 ns in 6 to 8 levels. 92ac505 adds two flip-flops and changes one
compare of the header marks, and the placement moves with it: seed 2 now
misses through a drain FIFO's block RAM output (4.26 ns clock to output, no
output register) into the held outer syndrome, three LUTs where two would do
for the 16 inputs of a row, and seeds 1 and 3 are limited by a lane's queue
update (8.26 ns) and meet:

    clk-to-q  4.26 g_lane[1].fifo.0.1.DOB0
    routing   1.94 g_lane[1].fetched[54] (69,46) -> (44,47)
    ...       (outer check, 3 LUTs)
    routing   0.12 held_outer[1]_TRELLIS_FF_Q_4.DI                 8.56 ns

We left that path alone, because its logic did not change. On f7b9f3d, the
last commit, every seed meets, limited by a lane's queue update (7.98 ns) or
by the same block RAM path (7.68 and 8.24 ns), so the three figures of that
path between 92ac505 and f7b9f3d measure the placement's spread rather than a
change. The corner turn (124.77 MHz) and its
timebase (126.33 MHz) meet on seed 1 of dba6e86, and their RTL did not change.
The count stages and the plane's registered sequencer outputs are paths
between units, which no out-of-context run shows.

## Checks

| Check | Result |
|---|---|
| `tb_drain_compare`, dba6e86's drain lane beside the new one, about 3 M cycles, on a4137db and on 54cc438 | seeds 1 to 3 no difference (1,181 to 1,341 headers, 7,324 to 7,817 losses, 240 to 259 copy upsets, 10 to 13 resets) |
| the same with `done_next` planted against the old channel | difference at cycle 158,466 |
| the same with `arrived` planted from the present arrival | difference at cycle 1,822 |
| `plane_row` beside dba6e86's, 400,000 random cycles and a reset (testbench not committed) | no difference, 298,231 busy cycles |
| the same with the busy flag planted without the load test | 21,961 differences |
| the same on f7b9f3d, the new row's end event registered once more | no difference, 204 end events |
| the same with the end event planted from stage 7 | 408 differences |
| unit tests of the plane, sequencer, corner turn and array (17) on 8ce9ec7, `drain_lane_idle_headers` again on 54cc438 | all pass |
| `make lint` on the tree after each change, and on f7b9f3d | clean |
| `make top-ci` on 8ce9ec7 | passes, `top_smoke` 2 of 2 packets equal to the model in 532 s |
| `make top-ci` on 54cc438 | passes, `top_smoke` 2 of 2 packets in 441 s |
| `make top-ci` on 92ac505 | passes, `top_smoke` 2 of 2 packets in 482 s |
| `reacquire_readout`, first 4 packets, on 92ac505 | passes, 4 of 4 packets equal to the model, and both SRAMs land dumps 0 and 1 in the same microsecond as on dba6e86 with the probe |
| `make top-ci` on f7b9f3d | passes, `top_smoke` 2 of 2 packets in 481 s |
| `reacquire_readout`, first 4 packets, on f7b9f3d | passes, 4 of 4 packets, the same landings as on 92ac505 |
| `make fourstate` on 54cc438 | passes, no unknown control output from 3.09 to 53.09 us |
| `make fourstate` on 92ac505 and f7b9f3d | passes, as on 54cc438 |
| `make check-tmr` on 8ce9ec7, 92ac505 and f7b9f3d | passes, 241 triplicated registers in 723 copies (240 in 720 on main), 82 blocks walked, none sharing state |

## Cell cost

`make fit` on f7b9f3d packs the image into 72,996 TRELLIS_COMB and 58,492
TRELLIS_FF, against 73,051 and 58,244 in the CI run of main's RTL (7b51594):
248 flip-flops more and 55 logic cells fewer, which we did not trace further
(8ce9ec7 gave 72,964 and 58,473, 92ac505 72,991 and 58,477). By the RTL the
flip-flops added are the count stages (118), the plane's sequencer registers,
next grid number and previous dump bits (86), the rows' end events at the
plane (21), the triplicated epoch start (3), the registered syndrome and loads
for the output counts (10) and the lanes' and rows' flags (17), less the rows'
stage 9 registers. Out of context the plane grows from 7,000 LUTs and 6,289
flip-flops to 7,064 and 6,419.

## Not run or not checked

The whole image was not placed and routed, so the routed gain is not known,
and the paths behind the mended ones were not listed. The fault campaigns and
the top-level scenarios beyond the first packets of `top_smoke` and
`reacquire_readout` did not run, and no scenario asserts the spacing of
sequencer changes and finishes that the registered outputs rely on. The plane
itself has no unit test, so its changes were checked only at the top level,
and the new single registers have not been in a datapath campaign. `make corner-equiv`
did not run, because the corner turn's RTL did not change. The timebase's
acquisition state (`u_corner.u_timebase.u_acquire`, 10.8 to 12.0 ns routed)
meets out of context and was not mended. The lane stores' held flags
(`g_lane[].u_group.u_store.held_*`, up to 12.6 ns) and the settings' held
copies belong to other units and were left alone.

## The lag check

The top-level testbench now checks at every finish in the plane that the
registered copies of the sequencer's outputs equal the sequencer's own, so
every scenario asserts the one-cycle lag that the finish stage relies on. On
12b83bf the first two packets of `top_smoke` pass with no report from it, and
with `+plant_plane_lag`, which flips the sequencer's open flag across the
first finish, the run fails as it should:

```
testbench at 2905.606 us: the sequencer's outputs changed within a cycle of a finish in the plane
top_smoke: FAIL, testbench exit code 1
```

## Second round: the paths left on d1c704e

The routed run of d1c704e (`runs/pnr_router1.md`) puts `clk_core` at 89.09,
90.76 and 88.33 MHz on seeds 2 to 4. We listed every core-clock endpoint whose
latest arrival lies above 10.5 ns on those seeds and grouped them by register
as before. Figures in parentheses are a group's worst endpoint where it stays
below 10.5 ns.

| Register group | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|
| drain lane state, `u_plane.g_lane[].u_lane.u_state` | 11.23 ns, 11 endpoints | 10.80 ns, 8 | 11.32 ns, 8 |
| `u_corner_uncorrectable.count` | 10.87 ns, 13 | 11.02 ns, 16 | (10.39 ns) |
| `u_corner_corrected.count` | (9.88 ns) | (10.20 ns) | 10.52 ns, 1 |
| timebase acquisition, `u_corner.u_timebase.u_acquire` | (10.09 ns) | 10.80 ns, 2 | 10.70 ns, 2 |
| array row flags, `u_array.g_row[].u_row.uncorrectable` | 10.76 ns, 1 | (9.69 ns) | (9.61 ns) |

In the drain lanes the endpoints are the loss report (`loss_chan`,
`loss_parity`, `loss_high`) and every entry of the queue. In the acquisition
they are the count's registered tests (`expired`, `aged`), with the count
itself, the lane walk's counts and the state at 9.6 to 10.3 ns behind them.

**The mapper's depth.** The drain lanes, the acquisition and the array flags
share a cause that no out-of-context run shows. Synthesis flattens the image
into one top module, apart from the kept triplication cells and a few other
kept modules, and ABC maps each module in one run. It maps for the best delay
of the module as a whole and then trades depth for area on every shorter
path. It knows no clocks, so a core-clock path can grow to the depth of the
slowest logic anywhere in the image. The top module's run in the log of
main's synthesis ends at 18 LUT levels (24 counting carry cells), against 7
(15) for the plane synthesized alone:

    ABC: Mapping (K=4)  :  lut =  45227  edge =  146316  lev =   18 (0.70)  levB =   24
    ABC: Mapping (K=4)  :  lut =   5643  edge =   18144  lev =    7 (0.88)  levB =   15

We counted the LUT levels into each state bit in the netlists, flip-flop to
flip-flop, with the vote and with a carry chain taken as about one level:

| Logic | d1c704e, image | unit alone | 5c86f67, image |
|---|---|---|---|
| drain lane, loss report | 13 | 8 | 8 |
| drain lane, queue entries | 12 | 8 | 8 |
| drain lane, phase, `reading`, `arrived` | 10 | 8 | 8 to 9 |
| acquisition, `expired`, `aged`, `state` | 12 to 13 | 8 | 8 |
| array row flags | 11 to 12 | | 10 to 12 |

Seed 4's worst path has the vote and 11 LUTs, 8.59 ns of it routing:

    clk-to-q  0.40  0.40 u_plane.g_lane[1].u_lane.u_state.g_copy[0].u_cell.q_TRELLIS_FF_Q_71.Q
    routing   0.49  1.90 Net u_plane.g_lane[1].u_lane.v[303] (70,17) -> (70,17)
    ...       (count, pop, queue full, finish loss, loss select)
    routing   0.12 11.32 Net u_plane.g_lane[1].u_lane.d[246] -> ...g_copy[0].u_cell.q_TRELLIS_FF_Q_14.DI

The next state of a drain lane's three copies is now a module of its own
(`drain_lane_next`, one instance per lane) that keeps its hierarchy, and the
whole timebase is kept. ABC maps each of them in a run of its own, at its own
depth (7 LUT levels after the vote for the lane, 7 for the timebase). A
first form, one kept module per copy like the lane control's next state
(38051b2), mapped the same, but it is a per-copy instance form that the
placement regions do not know, and `scripts/check_regions.py --netlist`
failed on it:

    check_regions: u_plane.g_lane[0].u_lane.g_next[i].u_next (drain_lane_next) is kept in three copies, a form the regions do not know

One instance for the three copies is placed as the flattened logic was, as
logic of no copy. Keeping the whole drain lane instead cost 200 flip-flops in
the plane alone, because the plane could no longer see the constant bits of
the header word it encodes, so only the next state moved. The lane's types
and its decision went into a package in the same file (`drain_lane_pkg`).
The state, its layout and every register name are unchanged, so the fault
plans still apply. At the 0.9 ns a level of the routed paths, 8 or 9 levels
should arrive near 8 ns, inside the 9.44 ns that a 15% margin leaves, but the
image was not routed.

**The corner counts' placement.** The corner turn's event counters lie between
the corner's flags at the left edge of the die and the error log in the
control domain's region across it. The counter's 17 Gray bits cross to the
log, while its step into its count is a single net, and the placement put the
count beside the log and stretched the step across the die. Seed 3's worst
path:

    clk-to-q  0.40  0.40 Source u_corner_uncorrectable.g_backlog.backlog_TRELLIS_FF_Q_1.Q
    ...       (backlog test, 4 LUTs at (17,39))
    routing   6.81  9.82 Net ...backlog_TRELLIS_FF_Q_6_DI_..._D[2] (17,39) -> (119,93)
    ...       (the count's carry chain)                                   11.02 ns

All four core-clock counters show the split on every seed, the backlog by its
sources and the count at x 102 to 121, y 85 to 93. Both corner counts now take
one more register after the counter (`corner_corrected_late`,
`corner_uncorrectable_late`), so that the long wire can run from register to
register with no logic. The log sees the counts a cycle later, which moves no
count out of its interval, as for the stages in front of the counters. The
new registers launch the crossing, so the crossing check's rules name them
beside the counters. The plane's counters show the same split at up to 9.89
ns (seed 3), under the list's threshold, and were left alone. The backlog
itself still arrives at 8.95 to 9.40 ns, which the new register does not
change.

**Not mended.** The array row's decoder flags have the mapper's cause too,
the decode of a 30-bit codeword 11 to 12 levels deep, but the array is not
part of this work. Keeping its decoder or the row would be the same kind of
mend.

### Out of context

`make ooc`, each seed in a build folder of its own, before on f2ec5ef and after
on the branch (the corner turn contains the timebase):

| Unit | f2ec5ef seed 1 | seed 2 | branch seed 1 | seed 2 | LUT | FF |
|---|---|---|---|---|---|---|
| `plane` | 125.31 MHz | 130.26 | 120.93 | 122.99 | 6,536 to 6,595 | 6,419, unchanged |
| `corner_turn` | 124.77 MHz | 127.28 | 124.97 | 123.41 | 7,065 to 7,087 | 5,240, unchanged |

Every run meets its 120 MHz target. On the branch both plane seeds end on a
plane row's register into a lane's state through the grant, 9 levels (8.13
and 8.27 ns). Before, they ended on a lane's queue update and on the drain
FIFO's output (7.98 and 7.68 ns). The plane alone had mapped the lanes at 8
levels before too, so its figures move with the placement. With one kept
module per copy (38051b2) the plane gave 123.59 and 120.82 MHz with 6,545 LUTs.

### Cell cost

`make fit` packs 5c86f67 into 73,181 TRELLIS_COMB and 58,819 TRELLIS_FF,
against 72,997 and 58,785 for main (f2ec5ef): 184 logic cells and 34
flip-flops more. The flip-flops are the two Gray registers. The logic cells
are what the mapper no longer recovers from the kept modules: the top module
falls from 45,227 to 41,299 LUTs, while the two lanes' next states take 2,055
and the timebase 1,998. With one kept module per copy (38051b2, 68c7895) the
image packed into 73,250 logic cells.

### Checks

| Check | Result |
|---|---|
| `tb_drain_compare`, f2ec5ef's drain lane beside the new one, now on main's port list, with the closing walk driven and `loss_high` compared, seeds 1 to 3, on 38051b2 and 5c86f67 | no difference (3.0 to 3.3 M cycles, 1,396 to 1,704 headers, 7,360 to 8,271 losses, 248 to 264 copy upsets, 11 to 13 resets, 89 to 107 closing walks) |
| the same with the closing walk's first flag planted inverted | difference at cycle 84,602 |
| `make unit-drain_lane_idle_headers` on 38051b2 and 5c86f67 | passes |
| `make lint` on 68c7895 and 5c86f67 | clean |
| `make fourstate` on 5c86f67 (and on the per-copy form) | passes, no unknown control output from 3.09 to 53.09 us |
| `make check-tmr` on 5c86f67 (and on 68c7895) | passes, 241 triplicated registers in 723 copies, 82 blocks walked, none sharing state |
| `scripts/check_regions.py --netlist` on 5c86f67 | passes, 876 per-copy instances in 13 forms (on 68c7895 it failed, as above) |
| `make top-first-top_smoke` on 68c7895 | passes, 2 of 2 packets equal to the model in 7.10 simulated ms, start block 3815 as before, no report from the testbench's lag check |
| netlist depths of the image on 5c86f67 | as in the table above |

The synthesis behind `make fit`, `make check-tmr` and the depth table ran on
a copy of the tree of 5c86f67. `top_smoke` did not run again on 5c86f67,
whose change is only the grouping of the three copies' logic in one kept
module. `tb_drain_compare` was built by hand:

    git show f2ec5ef:rtl/plane/drain_lane.sv | sed 's/^module drain_lane$/module drain_lane_old/' > old.sv
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_drain_compare -o sim \
      rtl/xcorr_pkg.sv rtl/generated/tile_pkg.sv rtl/common/tmr.sv old.sv rtl/plane/drain_lane.sv \
      tests/unit/tb_drain_compare.sv
    obj_dir/sim +cycles=3000000 +verilator+seed+1

### Not run

The image was not placed and routed, so the routed arrivals of the mended
groups, the placement of the corner counters and the crossing check's new
rules on a routed netlist are argued, not measured. The timebase's behaviour
cannot change through an attribute, so `tb_timebase_compare` did not run. The
fault campaigns and the top-level scenarios beyond the first packets of
`top_smoke` did not run, and the two Gray registers have been in no datapath
campaign. `top_smoke` plants no upset, so no corner count was seen to change
through the new registers.

## The plane's counts (1f9ace7)

The routed run of f2ec5ef (`runs/pnr_router1.md`) shows the plane's
uncorrectable count as the corner's had been: the counter beside the error
log, its backlog beside the plane, 16 and 17 endpoints at 11.58 and 13.24 ns
on seeds 3 and 2, and its backlog at 11.08 ns. The plane's two counts take
the same Gray register after their counters as the corner's. Every event
counter of more than one input now registers the number of its events and
whether there were any before the backlog's adder, so the population count
of 13 or 16 flags is a cycle of its own. The counts lag one cycle more.
`event_counter_gray`, `error_log_counts` and `error_log_ram_errors` pass.
The crossing check names the new Gray registers. Not measured out of
context, since the counters sit in the top level.
