# Complete dumps of five top-level scenarios

Five scenarios of the top-level testbench were run to completion with
`tests/top/run_top.py` (the command of `make top-run-<test>`) on an export of
commit b98bd8d, which has the lane frame stores, the framer and error log cuts
and the first corner-turn cut. Later commits changed the corner turn's timebase
arithmetic, the plane, the SRAM controllers, the settings crossings and the
sharing of next-state logic between copies; these runs do not cover those
changes. The testbench was built with Verilator 5.046 and each scenario ran on
one core, beside other work on the machine.

| Scenario | Covers | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|---|
| `top_header_corrupt` | DR-12 | 65.77 ms | 103 min | 130 of 130 match | pass |
| `top_lane_lost` | lost lane that relocks | 65.77 ms | 102 min | 130 of 130 match | pass |
| `top_skew_900` | DR-1 | 65.78 ms | 106 min | 128 of 130 match | fail |
| `top_lane_drift` | DR-11 | 65.77 ms | 156 min | 130 of 130 match | pass |
| `top_smoke` | two complete dumps, two passes | 125.4 ms planned | stopped after 208 of 260 packets | not compared | not finished |

`top_header_corrupt` corrupts the antenna number and spectrum-number bits of
six frames, and every packet of both dumps matches the model, so no corrupted
header disturbed a valid slot. `top_lane_lost` silences lane 9 for 800 spectra,
and its flagged counts and the dumps match. `top_lane_drift` wanders the phase
of lanes 0, 5, 10 and 15 by up to 10 ns over 1 to 2.5 ms, through several
DELAYF recentres, and no frame is lost: every packet matches.

`top_smoke` needs about 125 simulated milliseconds for its two dumps of two
passes and was stopped with the session's other runs before it finished, so
its complete dumps are still unchecked.

`top_skew_900` skews lanes 0 to 7 by +900 core cycles, lanes 8 to 14 by -900
and lane 15 by -1080, beyond the window. All 128 channel packets match the
model, with their flags, so the skewed lanes lose no frame and lane 15 is
flagged. The status packets of both dumps differ in one field:

```
check: line 65: dump 0 pass 0 status of epoch 0 differs
check:   lane events antenna 15: expected (0, 255, 0), received (0, 13, 0)
check: line 130: dump 1 pass 0 status of epoch 0 differs
check:   lane events antenna 15: expected (0, 255, 0), received (0, 0, 0)
```

Lane 15's refused frames are counted in the 8-bit field of number and window
rejects. The model saturates that field at 255, while the error log wraps it
(then a known issue): the 6,144 frames of dump 1 (24 short integrations of 256
spectra), all refused, wrap to 0, as received. The test stays failing
until the count saturates, and DR-1 stays open with it.

## After the saturating lane events (fe3ca1f)

Commit fe3ca1f makes the error log's lane walk run without pause and add each
lane's steps into saturating interval totals. The same scenarios were run on
an export of it with `make top-run-<test>`, four at a time on one core each.

| Scenario | Covers | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|---|
| `top_skew_900` | DR-1 | 65.78 ms | 108 min | 130 of 130 match | pass |
| `top_header_corrupt` | DR-12 | 65.77 ms | 107 min | 130 of 130 match | pass |
| `top_lane_drift` | DR-11 | 65.77 ms | 155 min | 130 of 130 match | pass |

`top_skew_900` now matches both status packets too: lane 15's refused frames
saturate at 255 as in the model.

## The latest RTL (8cf97fc)

Commit 8cf97fc carries every RTL change of the placement work (event counts
that no reset restarts, the lanes' shared voted reset) and the framer's
interrupt after every status packet. Its RTL is that of the latest commit.

| Scenario | Covers | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|---|
| `top_skew_900` | DR-1 | 65.78 ms | 104 min | 130 of 130 match | pass |
| `top_header_corrupt` | DR-12 | 65.77 ms | 101 min | 130 of 130 match | pass |
| `top_lane_drift` | DR-11 | 65.77 ms | 147 min | 130 of 130 match | pass |
| `top_smoke` | two complete dumps, two passes | 125.32 ms | 205 min | 260 of 260 match, no testbench fault | pass |

Four more scenarios were run later on an export of e3f05c5, whose RTL is
also that of 8cf97fc, with `make top-run-<test>`, eight at a time on one core
each beside the routing runs:

| Scenario | Covers | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|---|
| `top_lane_lost` | lost lane that relocks | 65.77 ms | 108 min | 130 of 130 match | pass |
| `top_lane_errors` | bad CRC, wrong antenna, status bit, -8 parts, lost frame | 65.77 ms | 108 min | 130 of 130 match | pass |
| `top_link_upset` | DR-20, a bit flipped on the dump line in pass 0 | 62.40 ms | 102 min | 130 of 130 match | pass |
| `top_skew_outlier` | DR-2 and DR-1, lane 6 3000 core cycles late | 65.77 ms | 118 min | 130 of 130 match | pass |

In `top_link_upset` the link receiver counted one packet failing its CRC and
one disparity error, where the bit was flipped, and the checker reported:

```
line 4: dump 0 pass 0 channel 3 failed its CRC, its other pass arrived intact
130 packets compared of 130 expected and 130 received, 0 differ
```
 The other four of the eight, `top_timebase_nolock`,
`top_timebase_split`, `top_reset_core` and `top_reset_sram`, need 94 to
129 simulated milliseconds, about 150 to 210 minutes each, and were stopped
early so that the others would finish, so they have not been run.

## top_smoke on the reset-free array (9cc2db3)

`top_smoke` was run on an export of 9cc2db3, whose array control has no reset
and whose core reset is held 128 cycles, with the testbench of that commit:

| Scenario | Covers | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|---|
| `top_smoke` | two complete dumps, two passes | 125.32 ms | 185 min | 260 of 260 match, no testbench fault | pass |

No other scenario has been run to completion on this RTL.

## Scenarios with timed register writes (9b0daca)

Six more scenarios were run on an export of 9b0daca, whose RTL is that of
8cf97fc, six at a time beside the routing runs:

| Scenario | Covers | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|---|
| `top_timebase_nolock` | DR-17, no lane locks | 93.60 ms | 148 min | 130 of 130 match | pass |
| `top_reset_lane_left` | left-lane reset in mid-traffic | 126.6 ms, timed out | 194 min | 195 of 195 expected match, 59 more | fail |
| `top_reset_sram` | SRAM reset over a drain and a readout | 126.6 ms, timed out | 195 min | 130 of 195 expected compared, 65 differ, 124 more | fail |
| `top_reset_control` | control reset in mid-traffic | 126.6 ms, timed out | 197 min | 1 of 195 differs, 59 more | fail |

The three that failed have one symptom. None of their sim logs shows the
scenario's `write` to `SOFT_RESET`, so the reset was never requested, and the
testbench ran on until its time-out while the design went on dumping. The
model, which applies the reset, then differs where the reset would have
acted (dump 2 of `top_reset_sram`, one lane-event count of
`top_reset_control`), and `top_reset_lane_left`, whose lanes 0 to 7 are
silent at that time, differs nowhere. Every scenario with a timed action
waits in the testbench's `wait_block`, which polls `TIMEBASE_LO` until the
block of the action and sleeps for the blocks still to come. A short run with
a write soon after the start and a print in that wait showed the cause: its
first read came at 2.840 ms, 26 us after the timebase started and before the
register's first block snapshot, and read 0, so the testbench slept for 3,824
blocks (313 ms), past every time-out. The design was not at fault. The wait
now sleeps at most 64 blocks before it reads the register again, and the same
short run then issued its write at the right block. The failing scenarios
have not been run again. `top_timebase_split` and `top_reset_core` were
still running on the old testbench when the round ended and were stopped.

## top_smoke complete (fe3ca1f)

`top_smoke` ran to its end on fe3ca1f: 125.3 simulated milliseconds in 207
minutes, two dumps of two passes, and all 260 packets match the model. The
testbench still failed, with three faults of its own, all on the interrupt
pin: `status[3]` stayed low after the status packets of pass 1, where the
interface document asks for 1 ms after every status packet. The framer raised
it after pass 0 only; 0a57706 raises it after every status packet.

## Scenarios with timed actions, with the fixed testbench (d902134)

With the testbench's wait fixed (19d1b10), thirteen scenarios with timed
register writes were run on an export of d902134, whose RTL is 9cc2db3's, with
`make top-run-<test>`, twelve at a time on one core each beside the routing
runs. 1a985a2 changes only the framer's count selection, proven equivalent, so
the results hold for it. A reload scenario runs in two segments, before and
after the reload.

| Scenario | Covers | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|---|
| `top_reset_core` | core reset in mid-traffic | 128.7 ms | 241 min | 195 of 195 match | pass |
| `top_reload_shadow` | DR-4, reload with a valid register shadow | 68.0 + 60.6 ms | 123 + 112 min | 195 of 195 match | pass |
| `top_timebase_split` | timebase acquisition with split lanes | 68.0 + 61.0 ms | 123 + 113 min | 195 of 195 match | pass |
| `top_reload_middump` | DR-3, reload in mid-dump, no stale sums after it | 42.6 + 117.5 ms | 72 + 212 min | 195 of 195 match | pass |
| `top_lane_restart` | DR-2, a lane restarting its count at zero | 65.8 ms | 106 min | 130 of 130 match | pass |
| `top_reset_lane_left` | left-lane reset while lanes 0 to 7 are silent | 97.2 ms | 179 min | 195 of 195 compared, 1 differs | fail |
| `top_reset_lane_right` | the same on the right | 97.2 ms | 181 min | 195 of 195 compared, 1 differs | fail |
| `top_reset_control` | control reset in mid-traffic | 126.6 ms, timed out | 236 min | 195 of 195 compared, 42 differ from channel 23 of dump 2 on, 18 more received | fail |
| `top_reset_link` | link reset in mid-dump | 126.6 ms, timed out | 238 min | 138 of 195 compared, 59 differ from dump 2's first packet on, 57 missing | fail |
| `top_reset_sram` | SRAM reset over a drain and a readout | 126.6 ms, timed out | 236 min | 130 of 195 compared, 0 differ, 59 more received | fail |
| `top_reload_defaults` | DR-4, reload with both shadow copies corrupted | 68.0 + 83.5 ms | 124 + 145 min | 260 of 260 compared, 2 differ | fail |

The two lane resets fail on one field: the status packet of dump 1 expects
one relock for each of the eight silent lanes and receives none:

```
line 130: dump 1 pass 0 status of epoch 0 differs
  lane events antenna 0: expected (0, 0, 1), received (0, 0, 0)
```

The documents disagree here. The specification's reset table says a lane
reset makes lanes 0 to 7 "lose lock and relock, one relock each", and the
model document counts a relock for every lock after a lost lock except the
first after configuration; the unit document's lane control says "the first
lock after a reset of the lane domain is not a relock", which the RTL does.
The lanes here lost lock before the reset and locked only after it. One of
the documents, and then the RTL or the model, must change; the tests stay
failing until then.

The control, link and SRAM resets differ from the model where the reset acts
on the dump being read out, and were not analysed further in this round:

* `top_reset_control`: channel 23 of dump 2 arrives with 139 of its 544 sums
  zero and its CRC complemented (the framer's byte-path compare), and from
  channel 24 on the design sends dump 3 where the model expects dump 2; the
  testbench also reports that a register write 460 ns after the reset write
  was ignored after an earlier one took effect. The run timed out with four
  dumps of the three planned.
* `top_reset_link`: dump 1 is cut after 13 packets as expected, but the next
  packets are of dump 3, not 2, and one packet fails its CRC.
* `top_reset_sram`: every compared packet matches, but the design sends 59
  packets more than the model expects after the reset cut dump 1.

`top_reload_defaults` restores the defaults as the model does, and every
channel packet matches, but the status packets of both passes of the first
dump after the reload count two uncorrectable words for SRAM 1 where the
model counts none:

```
line 195: dump 0 pass 0 status of epoch 1 differs
  memory 4: expected (0, 0), received (0, 2)
```

The scenario corrupts both shadow copies, so the two words are probably the
restore's reads of SRAM 1's corrupted copy; whether a restore read counts as
a memory error is not written down in the documents, and this was not
analysed further.

`top_m_write_late` (192 simulated milliseconds) was still running when this
record was written, and `top_m_change`, which needs 440, about 13 hours at
this speed, was stopped with it.

## Lane scenarios on the latest RTL

`top_skew_900`, `top_header_corrupt`, `top_lane_drift` and `top_lane_lost`
had last passed on 8cf97fc's RTL, before the array lost its reset. They were
run again with `make top-run-<test>` on a checkout of df5c7a5, whose RTL is
1a985a2's, four at a time beside the routing runs of `runs/pnr_routed.md`.

| Scenario | Covers | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|---|
| `top_skew_900` | DR-1 | 65.78 ms | 77 min | 130 of 130 match | pass |
| `top_header_corrupt` | DR-12 | 65.77 ms | 75 min | 130 of 130 match | pass |
| `top_lane_drift` | DR-11 | 65.77 ms | 107 min | 130 of 130 match | pass |
| `top_lane_lost` | a lane lost in mid-dump that relocks | 65.77 ms | 75 min | 130 of 130 match | pass |

`top_m_write_late` did not finish, because the machine it ran on was
replaced during the run, and was not started again.

## The lane resets and the reload to defaults after their fixes

The documents now agree that the first lock after a lane reset counts one
relock, and the lane control keeps the flag "locked since configuration" in a
triplicated register that only configuration sets (cb71ab7). The model counts
the restore's reads of a corrupted register shadow, two uncorrectable words
of SRAM 1 when both copies are spoiled, as the RTL does (4dc54f1). Each
scenario ran with `make top-run-<test>` on a checkout of the commit named,
beside the unit runs of the same afternoon:

| Scenario | Checkout, RTL | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|---|
| `top_reset_lane_left` | 91c0b08, the lane control of ccb7aa3 | 97 ms | 100 min | 195 of 195 match | pass |
| `top_reset_lane_right` | 91c0b08 | 97 ms | 100 min | 195 of 195 match | pass |
| `top_reload_defaults` | 4dc54f1, RTL of 4382619 | 68.0 + 83.5 ms | 71 + 76 min | 260 of 260 match | pass |

91c0b08 has the lane control and lane receiver of ccb7aa3 but not the later
lane frame, SRAM, sequencer, framer or corner turn changes, and 4dc54f1 has
none of them, so these results hold for the lanes and the model and have to
be taken again on ccb7aa3's RTL. `top_reset_control`, `top_reset_link` and
`top_reset_sram` were not run again and still fail as recorded above.

## Lane scenarios and the smoke test on ccb7aa3

ccb7aa3 has every copy computing its own next state in all but five modules,
the slot records' code and the retimed units. Its four lane scenarios and
`top_smoke` ran with `make top-run-<test>` on a checkout of that commit, five
at a time:

| Scenario | Covers | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|---|
| `top_skew_900` | DR-1 | 65.78 ms | 60 min | 130 of 130 match | pass |
| `top_header_corrupt` | DR-12 | 65.77 ms | 59 min | 130 of 130 match | pass |
| `top_lane_drift` | DR-11 | 65.77 ms | 82 min | 130 of 130 match | pass |
| `top_lane_lost` | a lane lost in mid-dump that relocks | 65.77 ms | 60 min | 130 of 130 match | pass |
| `top_smoke` | two complete dumps, two passes | 125.32 ms | 114 min | 260 of 260 match | pass |

5af57d9, the latest RTL, changes only the reads across copies at the
boundaries of the SRAM controllers, their readouts, the framer, the drain
lanes and the register file. On it the CI subset passes (the first two
packets of `top_smoke`). `top_skew_900`, `top_header_corrupt` and `top_lane_lost`
ran to their end on a checkout of it, three at a time, and pass:

| Scenario | Covers | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|---|
| `top_skew_900` | DR-1 | 65.78 ms | 58 min | 130 of 130 match | pass |
| `top_header_corrupt` | DR-12 | 65.77 ms | 57 min | 130 of 130 match | pass |
| `top_lane_lost` | a lane lost in mid-dump that relocks | 65.77 ms | 57 min | 130 of 130 match | pass |

`top_smoke`, `top_lane_drift`, the reset and reload scenarios and the rest
have not been run on 5af57d9.

## The RTL of the density cuts, 532eb42

532eb42 has the shared frame path of the lanes, the array's quarter nodes,
the error log's count RAMs, the cut corner turn and SRAM controllers, the
dump length rule for a change of M and the reset fixes of
`runs/reset_scenarios.md`. Eight scenarios ran with `make top-run-<test>` on a
checkout of it, all at once beside other work:

| Scenario | Covers | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|---|
| `top_skew_900` | DR-1 | 65.78 ms | 76 min | 130 of 130 match | pass |
| `top_header_corrupt` | DR-12 | 65.77 ms | 74 min | 130 of 130 match | pass |
| `top_lane_drift` | DR-11 | 65.77 ms | 101 min | 130 of 130 match | pass |
| `top_lane_lost` | a lane lost in mid-dump that relocks | 65.77 ms | 74 min | 130 of 130 match | pass |
| `top_reset_control` | DR-15, resets | 97.23 ms | 106 min | 195 of 195 match | pass |
| `top_reset_link` | DR-46, resets | 97.23 ms | 110 min | 143 match, dump 1 cut after 13 of 65 by the reset | pass |
| `top_reset_sram` | DR-3, resets | 97.23 ms | 105 min | 144 match, the packet cut by the reset taken as zeros | pass |
| `top_smoke` | two complete dumps, two passes | 125.32 ms | 136 min | 260 of 260 match | pass |

The three reset scenarios that failed on d902134 pass here. 19b21f9, the
latest RTL, adds to 532eb42 the forms Icarus needs, the framer's and SPI
port's voted reset and the SRAM controller's per-copy table registers. On it
the CI subset passes, and `top_smoke` was started on it last and stopped after
127 packets, of which the first 126 (the last one
may have been incomplete) were checked against the model with
`model/xcorr_model/check.py --packets 126`: all match. The same check with
one hex digit of packet 50 changed fails on that packet's CRC.

## d4d96de's RTL (dba6e86) and the timing mends (d1c704e)

Five scenarios ran on a checkout of dba6e86, whose RTL is d4d96de's, side by
side with place and route and unit work, with `make top-run-<test>`:

| Scenario | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|
| `top_smoke` | 125.33 ms | 190 min | 260 of 260 match | pass |
| `top_reset_core` | 128.69 ms | 193 min | 195 of 195 match | pass |
| `top_reset_sram` | 97.23 ms | 152 min | 144 match, packet 14 of dump 1 cut by the reset | pass |
| `top_lane_lost` | 65.78 ms | 108 min | 130 of 130 match | pass |
| `reacquire_readout` | 59.30 ms | 99 min | 130 of 130 match | pass |

On d1c704e, which adds the timing mends of the core, SRAM and lane clocks and
the record path's mends, four acceptance tests of `make top-repair` ran:

| Scenario | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|
| `top_repair_sram_pins` | 6.00 ms | 6.5 min | none sent, judged by the testbench's pin checks | pass |
| `readout_core_reset` | 9.46 ms | 11.6 min | 7 received, the 3 the model covers match | pass |
| `core_reset_short_zero` | 33.01 ms | 46.8 min | 65 of 65 match | pass |
| `reacquire_hold_core_reset` | 36.91 ms | 48.0 min | 78 received, judged by the testbench's checks | pass |

## The early-reacquisition mend (5ecb7c6) and the second round of timing mends (028d72c)

Four long scenarios ran on a checkout of 5ecb7c6, whose RTL has the mend of
DR-78 (d7375b4) and the SRAM output-enable register of f2ec5ef but not the
second round of timing mends, side by side with place and route, unit
runs and CI:

| Scenario | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|
| `top_smoke` | 125.33 ms | 207 min | 260 of 260 match | pass |
| `top_reset_control` | 97.23 ms | 158 min | 195 of 195 match | pass |
| `top_reset_link` | 97.23 ms | 157 min | 143 match, dump 1 cut after 13 of 65 packets by the link reset | pass |
| `reacquire_readout` | 59.30 ms | 94 min | 130 of 130 match | pass |

The second round of timing mends after it changes no output of the units
it touches in any cycle but for the documented lags: the error counts one
cycle, the lane reject counts one lane clock and `oe_n` one or two edges at
a reset (`runs/timing_core.md`, `runs/timing_lane.md`,
`runs/timing_sram.md`). On 028d72c, the RTL that is routed, these ran:

| Scenario | Simulated | Wall time | Packets | Result |
|---|---|---|---|---|
| `top_repair_sram_pins` | 6.00 ms | 8.5 min | none sent, judged by the testbench's pin checks | pass |
| `reacquire_hold_core_reset` | 36.91 ms | 60.4 min | 78 received, judged by the testbench's checks | pass |
| `reacquire_before_landing` | 60.63 ms | 98.8 min | 130 of 130 of dump 0 match, then dump 1 | pass |
| `reacquire_before_landing_late` | 61.24 ms | 99.9 min | 130 of 130 of dump 0 match, then dump 1 | pass |

`top_lane_lost`, `top_reset_core`, `top_reset_sram` and the other full
scenarios were not run on either commit.
