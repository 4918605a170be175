# One frame path per lane group

The sixteen lanes took 20,265 LUT equivalents in `make area` of ccb7aa3
(`runs/area_units.md`) against the requirements' estimate of 9,600, and the
lane RTL of 5af57d9 is the same. We first synthesized one group alone with the
modules kept (`make area TOP=lane_group`) to see where its cells go:

| Instance of `lane_group`, before | LUT4 | CCU2C | FF | Cells |
|---|---|---|---|---|
| Frame store | 1,215 | 4 | 745 | 1,223 |
| Lane core, each of four | 783 | 85 | 537 | 953 |
| of which lane control (three copies) | 375 | 36 | 117 | 447 |
| of which frame path (decoder, CRC, parser, puts) | 328 | 30 | 303 | 388 |
| Whole group | 4,350 | 344 | 2,893 | 5,038 |

Cells counts a CCU2C twice. The frame path of each lane was 40% of the lane,
and it is busy one lane clock in five, since a symbol takes five lane clocks
on the line and at least four after a realignment. The lane control is
triplicated control state and stays per lane.

## Change

The four lanes of a group now share one `lane_frame`: one decoder, one CRC
step, one clamp and one verdict, taking the lanes in turn a lane clock each
from a triplicated turn count. A lane's symbol window waits in its own
register for the lane's turn. Everything the path keeps of a lane between
symbols sits in rings of four registers that turn every clock, so no
multiplexer picks a lane's context, and the CRC and antenna-number counts
went into such rings too, counted once per group. The unit document's
*Shared frame path* section gives the stages, the latency and the worst
cases. Two timing fixes followed the first out-of-context run, which reached
149.9 MHz on its gap flag: the gap goes to the lane from the check stage a
clock later (the lane core's own gap register is gone, so the control sees it
at the same time as before), and the lane's lock and settle flags are taken
a clock ahead. A third fix, after 184.7 MHz on the put enables, prepares the
verdict in the check stage and takes the decoder's OR of its two error flags
from a register, so each put enable comes from two flip-flops.

Where the time-shared path differs from the per-lane one:

* The frame stage of a symbol comes 4 to 7 lane clocks after its window is
  offered, against 3, so the symbol events reach the lane control 1 to 4 lane
  clocks later. Lanes of one group with the same line now lock up to three
  lane clocks apart.
* Payload words are put 3 lane clocks after their last byte's frame stage
  instead of 2, so that a payload put and a header put of two lanes never
  fall in one clock.
* A loss of lock aborts a frame at the lane's next frame stage, 1 to 4 lane
  clocks after `locked` falls.
* The turn is never reset, because the count rings are not.

## Figures

`make area TOP=lane_group`, then the whole image packed with `make fit`:

| Group, modules kept | LUT4 | CCU2C | FF | Cells |
|---|---|---|---|---|
| Before (5af57d9) | 4,350 | 344 | 2,893 | 5,038 |
| First shared path (b53257b) | 3,551 | 252 | 2,805 | 4,055 |
| With counts shared and timing fixes (63d817b) | 3,486 | 214 | 2,804 | 3,914 |
| Change | -864 | -130 | -89 | -1,124 (-22%) |

| Packed image | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| 5af57d9, as in the status table | 80,400 of 83,640 (96.1%) | 65,952 (78.9%) | 136 | 96 |
| 63d817b | 76,072 (91.0%) | 65,588 (78.4%) | 136 | 96 |

The packed image loses 4,328 logic cells. In `make area` of the whole image
(LUT eq. counts a CCU2C as two cells, as in `runs/area_units.md`) the lanes
now take 15,842 LUT equivalents against 20,265 on ccb7aa3, whose lane RTL is
that of 5af57d9:

| Lane receivers, 4 groups of 4 | Estimate, LUTs | LUT4 | CCU2C | FF | DP16KD | LUT eq. |
|---|---|---|---|---|---|---|
| ccb7aa3 (`runs/area_units.md`) | 9,600 | 17,505 | 1,380 | 11,572 | 8 | 20,265 |
| 63d817b | 9,600 | 14,122 | 860 | 11,216 | 8 | 15,842 |

The whole image in that run is 91,040 LUT4, 5,591 CCU2C, 66,655 FF and
103,986 LUT equivalents. What is left of the lanes is mostly the lane control,
447 of the 507 cells of a lane core, and the frame store, 1,223 cells a
group. The lanes stay 6,242 LUT equivalents above the estimate.

Out of context (`make ooc UNIT=lane_frame` and `UNIT=lane_core`, seeds 1 to
3, each clock asked at 200 MHz):

| Unit | Seed 1 | Seed 2 | Seed 3 | LUT | FF |
|---|---|---|---|---|---|
| `lane_core` before, with its frame path (`runs/lane_frame_verdict.md`) | 208.12 | 202.02 | 208.72 | 914 | 537 |
| `lane_core` | 224.37 | 217.25 | 225.07 | 483 | 182 |
| `lane_frame`, four lanes | 202.06 | 213.77 | 206.19 | 631 | 1,329 |

```
lane_frame seed 1  4.95 ns, 16 logic levels: crc_ok -> crc_gray (count ring carry chain)
lane_frame seed 3  4.85 ns, 16 logic levels: verdict_enable -> crc_gray
lane_core seed 1   4.46 ns, 5 logic levels: u_control.u_state copy 2 -> copy 2
```

A group's comb cells out of context go from 3,656 (four lane cores) to 2,563.

## Tests

`make lint` is clean, `make unit` passes 38 of 38 and `make check-tmr` passes
with no module listed (74 blocks walked, the four frame paths' turns among
them). `make ci` from a fresh build folder on f19ac7c ended with `ci: 11
passed, 0 failed` in 24.8 minutes on the loaded machine, its synthesis lane
taking 1,398 s. Its lane loopback (`make top-self-lane`) gives the same frame
counts for every lane as 5af57d9 in this run, and lanes 2, 3, 6, 10 and 14
lock 0.1 us later (4.8 against 4.7 us, lane 3 4.6 against 4.5).

`tb_lane_frame` now drives all four lanes of a group, every window of the
four in the same lane clock, so each lane meets every wait for its turn. It
checks every put, the commits, the counts and their timing, and that a
symbol reaches the frame stage 4 to 7 lane clocks after its window. Bugs
planted in copies of `lane_frame.sv` and caught by it, the first four in
b53257b's and the rest in 63d817b's:

| Planted | Caught as |
|---|---|
| Verdict stage one lane off | words put late and into the wrong lane |
| Antenna number of the wrong lane | good frames refused, `number_reject` |
| Pending flag never cleared | symbols decoded twice, wrong latency |
| Payload bytes shifted in from the bottom | every payload word wrong |
| Count ring one register short | counts 7 lane clocks late and jumping |
| Number count not gated by the enable | a disabled lane's wrong number counted |
| CRC count not gated by the enable | a disabled lane's bad CRC counted |
| Enable left out of the verdict | a disabled lane's good frame committed |
| Aborted frames not counted | a frame cut by a comma not counted |

The lane control test used lane 2 as the cycle-by-cycle twin of lane 0.
Lane 2 now meets the shared path in another turn, and the first run of that
test on the change failed on it (`lane 0 (locked 0, relocks 0) differs from
its twin lane 2`). The twin is now lane 0 of a second group with the same
lines, and lane 2 must follow lane 0 within three lane clocks. A copy of
`tmr.sv` without the vote fails the twin check, and a five-clock delay of lane
2's lock in `lane_group.sv` fails the lag check.

## Top-level scenario

`make top-run-top_lane_drift` ran on b53257b, the first shared path, before
the timing fixes and the shared counts. It wanders the phase of lanes 0, 5,
10 and 15 through several DELAYF recentres, and it passes:

```
  RESULT dumps 2 packets 130 faults 0
top_lane_drift: 65.77 ms simulated in 107.3 min, 0.61 ms a minute
  check: 130 packets compared of 130 expected and 130 received, 0 differ
top_lane_drift: PASS
```

The same run on 63d817b was started, but its build was stopped before the
simulation, and a second one would not have ended in the time left. The lane
scenarios have therefore not run on the final RTL, whose symbol events reach
the control at the same times as b53257b's but whose gap, lock sampling, put
enables and counts differ by the clock of each fix above. The lane loopback
and the unit tests ran on it.
