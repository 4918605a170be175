# Dump length across changes of M

The dump after a change of M lasted 64 to M + 63 short integrations, 83.9 ms
to 10.08 s, because every boundary had to fall on a multiple of `M x 256`
spectra. A change therefore ended its first dump at the first multiple of the
new grid at least 64 short integrations on. Going from 7629 to 77 gave 136
short integrations, and a change that landed just past a multiple of the new
grid gave 64 (83.9 ms). The same rule made the two scenarios for it long:
`top_m_change` needed 440 simulated milliseconds (five dumps at M = 48 and 56,
two passes, with dumps of 80 and 104 after the changes) and
`top_m_write_late` 192, about 13 and 6 hours at this machine's speed, so
neither had been run to its end.

## Rule and fix

A new M is still latched at the next boundary for every channel window of the
dump, and the dump in progress keeps its own. The dump opened at that boundary
now lasts exactly the new M, so every dump opened at a boundary lasts 77 to
7629 short integrations, 100.93 ms to 9.9995 s. The grid then steps on from
that boundary rather than from spectrum zero. The only reason for the minimum
of 64 was the readout of the dump before, and the limits of M already cover
it, except where two passes at M = 48 are followed by one pass at M = 24. For
that case a dump that follows a dump sent twice lasts at least 48 short
integrations, which never acts on M of 77 or more.

In the sequencer a boundary no longer starts the division. The length is
taken in the cycle after the opening from the latched M, the dump before it
and its passes. The division and the minimum of 64 remain for a start, where
dump 0 still ends on the grid (see what is still open). The model takes the
same rule in its dump plan.

## Unit test

`sequencer_length_test` and `sequencer_length_flight` (`make unit`) drive the
sequencer with a block every 64 cycles and write M in a block of the next
dump. A reference in the testbench predicts every boundary, the record's
length and the grid ends given to the plane, and every dump opened at a
boundary with M from 77 to 7629 must last 100 ms to 10 s and every dump at
least the readout of the one before it.

| Run | Writes of M | Phases | Dumps checked |
|---|---|---|---|
| test | 24, 30 and 48 with one and two passes | every block of dumps of 24 and of 30, every cycle of their first and last blocks, every eighth block of dumps of 48, 40 starts and 40 jumps | 1413 |
| flight | 77, 78 and 7629 | first and last 24 blocks of dumps of 77 and 78, every 37th between, every third cycle of the first and last blocks, six phases of 77 to 7629 and back | 109 |

```
test: 1370 writes of M, 1413 whole dumps checked, 81 starts of which 40 with a dump open
test: 0 dumps of M from 77 to 7629 outside 100 ms to 10 s, 0 too short for the readout before
flight: 107 writes of M, 109 whole dumps checked, 2 starts of which 0 with a dump open
flight: 0 dumps of M from 77 to 7629 outside 100 ms to 10 s, 0 too short for the readout before
flight: dumps opened at a boundary last 100.93 to 9999.48 ms, a first dump from its start block at least 71.11 ms
PASS sequencer_length_flight
```

Both were seen to fail. With the sequencer of db760e3 in place of the new one
(`UNIT_PLANT_FROM`, `UNIT_PLANT_TO`):

```
flight: 9 dumps of M from 77 to 7629 outside 100 ms to 10 s, 0 too short for the readout before
flight: dumps opened at a boundary last 83.89 to 9999.48 ms, a first dump from its start block at least 71.11 ms
FAIL sequencer_length_flight: 223483 errors
test: dumps opened at a boundary last 31.46 to 110.10 ms, a first dump from its start block at least 1.56 ms
FAIL sequencer_length_test: 3655 errors
```

With the floor of 48 taken out of the new sequencer:

```
test: 0 dumps of M from 77 to 7629 outside 100 ms to 10 s, 46 too short for the readout before
FAIL sequencer_length_test: 17803 errors
```

## Out of context

`make ooc UNIT=dump_sequencer SEED=n`, `clk` asked at 120 MHz, on db760e3 and
on the new sequencer:

| Seed | Fmax before | Levels | Fmax after | Levels |
|---|---|---|---|---|
| 1 | 128.24 MHz | 10 | 136.63 MHz | 8 |
| 2 | 128.47 MHz | 8 | 136.97 MHz | 8 |
| 3 | 127.63 MHz | 10 | 145.22 MHz | 8 |

The sequencer grows from 5,097 to 5,154 TRELLIS_COMB and from 1,268 to 1,271
TRELLIS_FF, the length choice and its flag in each copy. The worst paths stay
inside the state's next-state logic.

## Top-level scenarios

Both scenarios were cut to three dumps at test values with one pass, so that
they finish in about two hours: `top_m_change` raises M from 24 to 32 in dump 0
and lowers it back in dump 1, and `top_m_write_late` writes 30 in the block
after the boundary at spectrum 61,440. Under the old rule their dumps after a
change would have lasted 80 and 66 short integrations. Each ran with `make
top-run-<test>` on the testbench built from d2055dc (the later commits change
only a comment of the RTL), side by side, beside other work on the machine:

| Scenario | Simulated | Wall time | Dump lengths received | Packets | Result |
|---|---|---|---|---|---|
| `top_m_change` | 107.71 ms | 130.4 min | 24, 32, 24 | 195 of 195 match | pass |
| `top_m_write_late` | 105.09 ms | 128.5 min | 24, 24, 30 | 195 of 195 match | pass |

```
top_m_change: 107.71 ms simulated in 130.4 min, 0.83 ms a minute
  check: 195 packets compared of 195 expected and 195 received, 0 differ
top_m_write_late: 105.09 ms simulated in 128.5 min, 0.82 ms a minute
  check: 195 packets compared of 195 expected and 195 received, 0 differ
```

The full-size changes, 7629 to 77 and back, are covered only by the unit test
and the model tests; a top-level run of them would last hours of simulated
time.

## What is still open

Dump 0 after a start (configuration, core reset or reload) still ends at the
next multiple of `M x 256` spectra, so it lasts from one block to M short
integrations and is flagged partial. The unit test saw 1.56 ms at M = 24 and
71.11 ms at M = 77. A first dump of about M from the start block would keep it
within 100 ms and 10 s if it ended at the first short-integration start at
least `16 M - 9` blocks after the start block. We tried that rule in the model
first. It delays the first packet of every scenario by up to one dump period,
so `top_smoke`'s first packets in CI would need 63 simulated milliseconds
rather than 6, and the model could no longer plan `top_reload_middump` (its
reload comes before dump 0 is sent), `top_reset_control` and
`top_timebase_split` (lane counts of a status packet fall near an event). The
dump after a timebase reacquisition still runs to the first multiple at least
64 short integrations on, up to M + 64, which is 10.08 s at M = 7629.

`tests/unit/run_sequencer_shift.sh`, which compares the sequencer with the one
of 4382619 a cycle later and is not part of `make unit`, now fails on seed 1
and with `+quiet` alike, from the first boundary after a change of M (cycle
334,712), because that sequencer has the old rule. Its comparison of the count
engine and the record still holds wherever M stays put, but the script has not
been cut down to that.
