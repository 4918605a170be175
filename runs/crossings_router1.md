# Clock crossings of the routed seed 1 (router1)

The crossing check ran on the router1 image of cb598d5 (87231a1's RTL, seed 1,
`runs/pnr_router1.md`) from its report and routed netlist:

    scripts/check_crossings.py --self-test --complete report.json placed.json

It found 63 problems in 2,930 crossings and no crossing over its bound. Each
problem was a crossing that no rule maps.

* 57 value registers of the timebase snapshot (`u_timebase_snapshot`), which
  synthesis named after nets of the clock unit and of `dump_sending`
  (`u_clocks.core_held_LUT4_..._TRELLIS_FF_Q`). Their row was there, but the
  rule matched only a landing inside `u_timebase_snapshot`.
* 4 crossings of the held count stores (`g_sram[*].u_sram.u_held.store`),
  which the table did not list. Two of them, control to SRAM, came from the
  check itself. It took both clocks of a block RAM as write clocks, and port B
  of the store only reads (its `WEB` is left open and inverted, which is how
  nextpnr ties an input low).
* 2 crossings of the framer's readout level, one into each controller's
  `u_readout_sync`, which the table did not list either.

## Changes

The snapshot's value registers are now matched by their source
(`u_timebase_snapshot.held*`) and held to their row's bound of 20 ns. The
table has two new rows, the held count store (FIFO data, 20 ns) and the
readout level into its write hold-off (Level, 8.33 ns), and the `dump_ready`
row no longer claims the counts. The two rules for `summed_held` and
`dropped_held`, registers that left with the store, are gone. A block RAM port
is a write port unless its write enable is tied low. Where the netlist does
not say, both ports still count, so that a missed case gives a problem and
never hides one.

In that image the readout level leaves the framer's voted phase through a LUT,
which can glitch low when the end symbol of one packet is followed by the start
of the next. Since c4af99b the controllers take it from `record_reading`, the
register that already carried it to the sequencer. This adds no logic, but the
hold-off starts one control cycle later, so the margin before the framer's
first used read falls from 26.7 ns to 6.7 ns with the routing at its bound.
`held_review_lag`, with the register now in front of the synchronizer, saw the
last write 43.98 ns after the rise (24.47 ns without it) and none at or after
59 ns. The register is not in the routed image, so its crossing into the
controllers has not been measured.

`make fit` on c4af99b gives the same 59,539 flip-flops and 74,527 logic cells
against 74,396, with 125 more LUT4 and one more CCU2C in the synthesis. The
change moves two loads from the LUT of `sending` to the register and adds no
logic. By the cells' names the difference is spread over units that it does
not touch (204 LUT4 fewer in the plane, 71 more in the corner turn's
timebase). A control run of 804396d's RTL with `record_reading` only renamed
gave exactly 74,396 again, so names alone do not move the mapper, and we could
not tell whether the 131 cells come from the change's new structure or from
how the mapper reacts to any change of structure.

## Results

| | Before (804396d) | After (c87749e) |
|---|---|---|
| Crossings | 2,930 | 2,928 |
| Problems | 63 | 0 |
| Snapshot values unmapped | 57 | 0, up to 2.06 ns against 20 ns |
| Held count stores | 4 unmapped | 2, 15.27 ns against 20 ns |
| Readout level | 2 unmapped | 2, 4.71 and 5.00 ns against 8.33 ns |
| Rows with a crossing | | 30 |
| Closest to its bound | | 7.89 ns against 8.33 ns, a hold register of SRAM 1's shadow record |

```
check_crossings: PASS, 2928 crossings in 30 rows, closest 7.89 ns against 8.33 ns
```

The self-test caught its four planted faults. Without the new source rule
the check again reports the 57 snapshot registers, without the readout rule
or the store entry two crossings each and the row as missing, and with every
port taken as a write port the two control-to-SRAM store crossings come back
as crossings that their row does not allow.

## Tests

On 5a8b4e6 (the RTL of c4af99b), `make unit` passed 93 tests, among them
`held_review_crossings` and `held_review_scrub_table`, which have left the
list of known failures, and failed only the nine tests still listed. `make
lint`, `make fourstate` (17,503 output changes, no unknown) and `make
check-tmr` (251 triplicated registers in 753 copies, none sharing state)
passed.

## Not checked

No image with the registered readout level has been placed or routed, and
no top-level scenario has run with it. The block RAM data sheet's window for a
read beside a write of the same word was not looked up, so the 6.7 ns margin
is judged against the clock edges only. `record_reading` is a single
flip-flop, as it was for the sequencer, so one upset in it lifts the hold-off
for a control cycle during a readout. A write then meets a used read only if
the sweep holds a repair or the scrubber a refresh of that very word at that
moment, which we did not simulate.
