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

## Seeds 1 to 4, routed

Seeds 2, 3 and 4 then ran the flow with router1 as committed in 804396d
(`make pnr PNR_REGIONS=0 SEED=n`, the same netlist), side by side beside
simulations. All four routed, and every run wrote its report, routed netlist
and, where asked, its configuration before nextpnr stopped on the clocks below
target. `scripts/pnr_report.py` on each:

| Seed | `clk_core` (90) | `clk_sram` (120) | `clk_ctrl` (50) | `clk_lane_l` (150) | `clk_lane_r` (150) | Hold violations | router1 |
|---|---|---|---|---|---|---|---|
| 1 | 65.71 | 79.11 | 57.04 | 87.71 | 102.21 | 0 | 3,076 s |
| 2 | 75.41 | 78.30 | 57.98 | 89.35 | 92.28 | 0 | 2,363 s |
| 3 | 70.95 | 81.53 | 60.03 | 93.80 | 100.61 | 0 | 2,549 s |
| 4 | 64.70 | 78.15 | 57.00 | 88.68 | 106.55 | 0 | 2,448 s |

`clk_ctrl` meets its target on every seed, and no other clock does on any.
The best `clk_core`, 75.41 MHz on seed 2, is 16% short. Every clock is above
the best routed figures so far (1a985a2: 57.61, 73.00, 39.93, 85.93 and
82.97 MHz, `runs/pnr_timing_driven.md`).

The worst paths are the same on every seed:

```
seed 2  13.26 ns, 19 logic levels, clk_core: u_sequencer.u_state.g_copy[0].u_cell.q_TRELLIS_FF_Q_253 -> u_plane.finish3_first_TRELLIS_FF_Q
seed 2  12.77 ns,  5 logic levels, clk_sram: u_clocks.u_rst_sram.g_copy[0].u_chain.rst_n_TRELLIS_FF_Q -> sram0_a[1]$tr_io$IOL
seed 2  11.19 ns, 18 logic levels, clk_lane_l: g_lane[0].u_group.u_frame.crc_ok_TRELLIS_FF_Q -> g_lane[0].u_group.u_frame.crc_gray_TRELLIS_FF_Q_12
seed 1   9.78 ns,  4 logic levels, clk_lane_r: g_lane[2].u_group.u_store.u_put_turn.g_copy[2].u_cell.q_TRELLIS_FF_Q_1 -> g_lane[2].u_group.u_store.staged_data_TRELLIS_FF_Q_6
```

The core's worst path runs from a sequencer copy through its voter and two
chained compares of the dump number into the plane's dump end, 19 levels,
named after framer and plane nets by synthesis. The SRAM clock's is the voted
SRAM reset, used as a synchronous condition of the command, through the
address select to the address pads' I/O registers: 11.2 ns of its 12.6 ns is
wire, since SRAM 0's controller sits about 80 tiles from its pads. The left
lanes' is the frame path's CRC check into its Gray count, and the right lanes'
the store's put turn into the staged word. Each is a depth or placement fix of
its own, and the next paths behind them were not listed, so how far one round
of such fixes would go is not known.

`ecppack --compress` packed the configurations of seeds 2, 3 and 4 into
bitstreams of 1,806,779, 1,811,859 and 1,811,258 bytes. Seed 1's run was not
given `--textcfg`.

The crossing check of 804396d finds 63 problems in 2,930 crossings on each
seed and none over its bound: 57 snapshot registers of the timebase that
synthesis named after a net of the clock unit, so that no rule matches their
name, and the held-count stores, which the table lacked (DR-54). With the rows
and rules of 6cae74d it passes on all four (`check_crossings: PASS, 2928
crossings in 30 rows`), the closest 7.89, 8.22, 8.23 and 7.96 ns against
8.33 ns (`runs/crossings_router1.md`). 6cae74d also takes the SRAM
controllers' readout level from a register, which these routings predate.

The routed pad check (`scripts/check_sram_pads.py`) fails on every seed, with
194, 200, 192 and 196 of the 260 pad paths within the SRAM budget. Each miss
is a read-data capture flip-flop of SRAM 0 or 1 placed up to 5.2 ns from its
pad, since the whole image places them freely (README known issue 23).

## c15eda9, routed on seeds 1 to 4

c15eda9 adds to cb598d5 the two area cuts of `runs/area_packed.md` (the lane
words handed to the corner turn in its own turn, the framer's record read
from the sequencer's record store), the mends of DR-57, DR-58 and DR-74, the
crossing rows of DR-54 and the registered readout level. It packs to 72,395
logic cells (86.6%) and 58,073 flip-flops. `make pnr PNR_REGIONS=0 SEED=n`
as committed in c15eda9 (router1, the capture flip-flops still placed freely)
ran seeds 1 to 4 side by side beside simulations, and all four routed.

```
place_repair: 131608 cells placed, the triplicated copies in no region
flip-flops 58073, fed by carry chains and kept 4192, in their tile's group and kept 38367, moved 14967 in 314 groups, tiles used 8983 of 10453, logic cells moved aside 5289
```

| Seed | `clk_core` (90) | `clk_sram` (120) | `clk_ctrl` (50) | `clk_lane_l` (150) | `clk_lane_r` (150) | Hold violations | router1 |
|---|---|---|---|---|---|---|---|
| 1 | 61.45 | 84.95 | 54.03 | 113.97 | 98.99 | 0 | 2,217 s |
| 2 | 65.45 | 76.99 | 54.00 | 111.96 | 92.58 | 0 | 2,014 s |
| 3 | 69.32 | 83.72 | 54.99 | 111.22 | 97.13 | 0 | 2,081 s |
| 4 | 65.73 | 85.10 | 53.97 | 106.13 | 97.46 | 0 | 2,146 s |

router1 took a sixth less time than on cb598d5. The left lanes gained about a
fifth, since the lane store's word registers and the write groups' select
are gone, and the other clocks moved within the spread between seeds.
`clk_core`'s worst path is still the sequencer's dump number into the plane's
dump end (20 levels, 14.4 to 16.3 ns) on seeds 1, 2 and 4, and on seed 3 an
array row's corrected flag into the plane's error count. `clk_sram`'s is the
SRAM reset into the address and output-enable pads on seeds 2 to 4, and on
seed 1 the drain FIFO's fetched word into the head's uncorrectable flag (13
levels, 11.77 ns), which DR-74's second copy now takes from the syndrome.
`clk_lane_r`'s is the frame path's decoder into its place ring.

The crossing check passes on seeds 3 and 4 (2,532 crossings, closest 8.19 and
8.31 ns against 8.33 ns) and fails on seeds 1 and 2 on one crossing each,
a hold register of SRAM 1's shadow record at 8.58 and 8.54 ns against its
8.33 ns bound (`over bound: g_sram[1].u_sram.hold_TRELLIS_FF_Q_64 8.58 ns
against 8.33 ns (shadow record and write strobe)`). That row's bound is one
SRAM period and its routed delays come within a few percent of it on every
seed, so it needs the record's registers held nearer the controller or a
wider handshake. The pad check fails with 60 to 63 of 260 pad paths outside
the budget, as the capture flip-flops were placed freely in these runs; the
flow of 29b9517 places them beside their pads (`runs/sram_pads.md`).
`ecppack --compress` packs all four configurations (1,782,130, 1,781,705,
1,783,431 and 1,781,682 bytes).


## dba6e86, routed on seeds 1 to 4

dba6e86 carries d4d96de's RTL, the mends of DR-66 to DR-73 that c15eda9
lacks, and the flow of 29b9517, which places each SRAM read capture
flip-flop within three tiles of its pad and binds it fixed. It packs to
73,051 logic cells (87.3%) and 58,244 flip-flops. `make pnr PNR_REGIONS=0
SEED=n` ran seeds 1 to 4 side by side beside five top-level simulations and
five unit-level jobs, and all four routed.

```
flip-flops 58244, fed by carry chains and kept 4192, in their tile's group and kept 38834, moved 14743 in 315 groups, tiles used 8994 of 10454, logic cells moved aside 5287
place_repair: 72 capture flip-flops within 3 tiles of their pads
```

| Seed | `clk_core` (90) | `clk_sram` (120) | `clk_ctrl` (50) | `clk_lane_l` (150) | `clk_lane_r` (150) | Hold violations | router1 |
|---|---|---|---|---|---|---|---|
| 1 | 68.96 | 79.07 | 54.68 | 107.16 | 105.72 | 0 | 1,877 s |
| 2 | 62.18 | 89.00 | 51.82 | 109.58 | 91.43 | 0 | 1,898 s |
| 3 | 73.66 | 80.66 | 55.21 | 103.72 | 90.16 | 0 | 2,010 s |
| 4 | 71.75 | 82.26 | 55.68 | 103.35 | 98.10 | 0 | 2,010 s |

The clocks stay within the spread of c15eda9's seeds. The crossing check
passes on seeds 1 and 2 (2,544 crossings, closest 8.01 ns against 8.33 ns
and 19.30 against 20.00) and fails on seeds 3 and 4 on SRAM 1's shadow
record again (`over bound: g_sram[1].u_sram.hold_TRELLIS_FF_Q_68 8.70 ns
against 8.33 ns (shadow record and write strobe)`, 8.61 and 8.70 ns on seed
3, 8.77 ns on seed 4). The pad check fails with 18, 17, 12 and 14 of 260
paths outside the budget. All but two are SRAM 1 captures on the right edge
that arrive in 0.40 to 0.70 ns, under the budget's 0.7 ns, and the other two
are one SRAM 0 capture each on seeds 1 and 4 at 1.33 and 1.34 ns, over its
1.3 ns. `ecppack --compress` packs all four configurations.

## d1c704e, the timing mends, routed on seeds 1 to 4

d1c704e adds to dba6e86 the mends of `runs/timing_core.md`,
`runs/timing_sram.md` and `runs/timing_lane.md`, the record path's mends of
DR-76 and DR-77 (`runs/record_upsets.md`) and the capture placement by the
table of shortest pad routes (`runs/sram_pads.md`). It packs to 73,049 logic
cells (87.3%) and 58,785 flip-flops. `make pnr PNR_REGIONS=0 SEED=n` ran
seeds 1 to 4 side by side beside simulations and fault runs.

```
flip-flops 58785, fed by carry chains and kept 4263, in their tile's group and kept 39167, moved 14855 in 320 groups, tiles used 9095 of 10455, logic cells moved aside 5435
captures: shortest routes from the pads 0.722 to 0.846 ns, window 0.72 to 0.9 ns
$glbnet$clk_core                 90.76    90.00    +0.8%  met
```

| Seed | `clk_core` (90) | `clk_sram` (120) | `clk_ctrl` (50) | `clk_lane_l` (150) | `clk_lane_r` (150) | Hold violations | router1 |
|---|---|---|---|---|---|---|---|
| 1 | not finished | | | | | | stopped at 26 overused wires |
| 2 | 89.09 | 84.59 | 56.42 | 109.84 | 107.09 | 0 | 3,366 s |
| 3 | 90.76 | 84.90 | 53.78 | 113.68 | 107.64 | 0 | 1,958 s |
| 4 | 88.33 | 84.63 | 53.46 | 116.14 | 116.36 | 0 | 2,268 s |

Seed 1 was lost when the machine's disk filled and its processes were
stopped, after 2,981 s of routing with 26 overused wires left.

`clk_core` meets its target on seed 3, for the first time in any routed run,
and misses it by 1.0% on seed 2 and 1.9% on seed 4, where the worst path is a drain lane's state
(13 levels, 11.32 ns). On seed 3 the worst is the corner turn's
uncorrectable count behind its backlog (21 levels, 11.02 ns) and only 11
endpoints lie within 3% of the period, against 299 on c15eda9's seed 3.
`clk_sram`'s worst path on both seeds is the voted SRAM reset through an
inverter into the set input of the output-enable register beside the pads
(11.78 and 11.82 ns, 6.18 ns of it the inverter's route), the next the
controller's own triplicated state and fixed word at 9.4 to 10.1 ns. The
left lane clock's worst is a lane store's reset chain into the commit counts'
reset and the frame path's CRC count into its Gray code (8.6 to 8.8 ns), the
right lane clock's the store's put turn through its vote into the staged
word and the decoder into the place ring (8.6 to 9.3 ns).

The crossing check passes on seeds 2 to 4 (2,528 crossings, closest 17.68,
18.60 and 18.71 ns against 20.00 ns): the SRAM shadow record's row, which
failed on two of four seeds of c15eda9 and dba6e86, now starts from a
register in the SRAM domain. The pad check passes on seed 2 (260 of 260
paths, captures 0.736 to 1.253 ns) and fails on one path of seeds 3 and 4:
every SRAM 1 capture is within the budget, but one SRAM 0 capture on the top
edge arrives in 1.621 and 1.906 ns against 1.3, where router1 took a detour
from a slot whose shortest route is 0.72 to 0.90 ns. `ecppack --compress`
packs all three.

## f2ec5ef, the output-enable register cleared, routed on seeds 2 to 4

f2ec5ef differs from d1c704e only in the SRAM controllers' output-enable
register, which the voted reset clears instead of setting. It packs to
72,997 logic cells and 58,785 flip-flops. `make pnr PNR_REGIONS=0 SEED=n`
ran seeds 1 to 4 side by side, and seed 1 stopped in the placement repair:

```
place_repair: no slot with a shortest route of 0.72 to 0.9 ns from pad g_dq[2].u_pad0 for g_sram[0].u_sram.captured_TRELLIS_FF_Q_1
```

Every slot of that window near SRAM 0's `dq[2]` was taken by other captures,
carry chains or triplicated copies. d9ce74a lets such a capture take the
least slot up to 1.10 ns, which still leaves 0.2 ns of the budget's 1.3 ns
for a detour. On seed 1's netlist and reference the repair then places all
72 captures, two of them from the wider window (0.908 and 0.956 ns). Seed 1
was not routed again.

| Seed | `clk_core` (90) | `clk_sram` (120) | `clk_ctrl` (50) | `clk_lane_l` (150) | `clk_lane_r` (150) | Hold violations | router1 |
|---|---|---|---|---|---|---|---|
| 2 | 75.52 | 84.35 | 52.76 | 116.55 | 116.96 | 0 | 2,861 s |
| 3 | 86.33 | 82.58 | 52.08 | 105.25 | 109.12 | 0 | 3,253 s |
| 4 | 87.73 | 82.67 | 54.69 | 117.56 | 110.27 | 0 | 3,167 s |

Clearing the register did not help `clk_sram`. Its worst path is still the
voted reset into the register (11.57, 11.82 and 11.81 ns), because that
reset is a global line for none of its loads: the inverted vote is one LUT
beside the framer's abort synchronizer, 6.2 ns of wire from SRAM 0's pads.
e35cdc9 takes the reset into `oe_n` as data through two flip-flops instead.
Behind it lie the head's reset chain, whose join of the SRAM and core resets
is one gate for both controllers (9.86 and 10.75 ns), the add copies' base,
the fixed rules and the CRC compare (9.2 to 10.0 ns). `clk_core` lost 1 to
14 MHz against d1c704e with the same core RTL, which shows how much the
placement decides. The plane's uncorrectable count, whose counter was placed
beside the error log and its backlog beside the plane as the corner's had
been, is the worst path on seeds 2 and 3 (13.24 and 11.58 ns, 16 and 17
endpoints); 1f9ace7 gives the plane's counts the corner's Gray register and
registers every counter's number of events. The crossing and pad checks and
`ecppack` were not run on these seeds.

## 028d72c, the second round of timing mends and DR-78, routed on seeds 1 to 4

028d72c adds to f2ec5ef the mend of DR-78 (d7375b4), the second round of
timing mends of the core, SRAM and lane clocks (`runs/timing_core.md`,
`runs/timing_sram.md`, `runs/timing_lane.md`), the plane counts' Gray
registers, `oe_n` taking the voted reset as data, and the wider capture
window where the first has no free slot (d9ce74a). It packs to 73,104 logic
cells (87.4%) and 58,989 flip-flops. `make pnr PNR_REGIONS=0 SEED=n` ran
seeds 1 to 4 side by side beside simulations, the protected fault campaign
and two CI runs. Every capture found a slot in the first window.

```
flip-flops 58989, fed by carry chains and kept 4271, in their tile's group and kept 39454, moved 14793 in 327 groups, tiles used 9109 of 10455, logic cells moved aside 5503
captures: shortest routes from the pads 0.722 to 0.846 ns, window 0.72 to 0.9 ns
$glbnet$clk_core                 93.37    90.00    +3.7%  met
$glbnet$clk_lane_l              146.67   150.01    -2.2%  FAILED
check_sram_pads: PASS: 260 paths within the budget, 0 faults, SRAM 0, 1
```

| Seed | `clk_core` (90) | `clk_sram` (120) | `clk_ctrl` (50) | `clk_lane_l` (150) | `clk_lane_r` (150) | Hold violations | router1 | Crossings | Pad paths |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 89.98 | 100.57 | 52.99 | 128.35 | 110.27 | 0 | 3,081 s | pass, 18.87 ns | 259 of 260 |
| 2 | 94.06 | 109.21 | 52.13 | 149.08 | 112.23 | 0 | 3,305 s | pass, 19.18 ns | 258 of 260 |
| 3 | 93.37 | 102.42 | 54.13 | 146.67 | 115.66 | 0 | 2,966 s | pass, 18.47 ns | 260 of 260 |
| 4 | 86.78 | 109.24 | 50.56 | 142.47 | 118.44 | 0 | 3,244 s | pass, 19.78 ns | 255 of 260 |

The crossing check passes on all four seeds (2,552 crossings in 30 rows,
closest figure against 20.00 ns in the table). `ecppack --compress` packs
all four (1,795,189 to 1,799,528 bytes). Seed 3 is the signed-off image:
`clk_core` and `clk_ctrl` meet their targets, every crossing and pad path is
within its bound, and `clk_sram` and both lane clocks miss.

Against d1c704e, `clk_sram` rose from 84.6 to 84.9 MHz to 100.6 to 109.2,
with no path from the voted reset into the pads left. Its worst paths are
now the CRC compare (`crc_match`, 9.15 to 9.67 ns), the count RAM's write
(`count_write`, up to 9.94 ns) and the decoder into the add copies' base
(47 endpoints at 8.70 ns on seed 2). `clk_lane_l` rose from 109.8 to 116.1
MHz to 128.4 to 149.1 and misses by 0.6% on seed 2, where only the lane
enable's held copies lie above the period. `clk_lane_r` rose less, to 110.3
to 118.4: on seeds 2 to 4 its worst group is each lane control's
triplicated state (619 to 743 endpoints at 8.16 to 8.62 ns), whose copies
take their reset through an inverter LUT that the mapping shares between
the lanes of a group, as the lane store's did before its hold chains, and on
seed 1 the store's `arriving` (8.78 ns). `clk_core` meets on seeds 2 and 3
and misses by 0.02 MHz on seed 1 and 3.6% on seed 4, where the plane's
uncorrectable flag, the corner's count and the sequencer's state lie at
11.2 to 11.5 ns.

The pad check fails on seeds 1, 2 and 4 with one, two and five SRAM 0
captures at 1.309 to 1.476 ns against 1.3, all on the top edge, where router1
took detours from slots whose shortest route is 0.72 to 0.90 ns.

![placement of 028d72c, routed seed 3](pnr_router1_placement.png)
