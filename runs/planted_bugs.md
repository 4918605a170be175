# Planted bugs in CI

`scripts/plant_bugs.py` draws lines with seed 1 and gives each a fault from a
fixed list of operators. RTL lines come from every module that a unit
testbench reaches, and the check is every test of the smallest such
testbench. Constraint lines come from `constraints/xcorr.lpf` and are checked
by `make pinplan-check`. Flow settings are limited to the nextpnr options in
`mk/flow.mk`, checked by `make fit` on the netlist of the checkout, because
every other setting needs a new synthesis (about ten minutes) or routing to
show its fault. `make plant` runs the rows without a netlist in a lane of its
own, and `make plant-netlist` runs the others at the end of the synthesis lane.

| Pool | Lines | Operators |
|---|---|---|
| RTL | 1,149 (1,151 in draw 1, when lines were mapped by file) | swap `==` and `!=`, invert an `if`, swap `&&` and `\|\|`, off by one on a constant, swap two operands, drop a reset term |
| Constraints | 297 | lower a clock by a tenth, move a pin to the next site in the file, change the I/O standard |
| Flow settings | 1 | drop an option, off by one on a constant |

Each row runs in a copy of the checkout under `build/plant`, and its check
first runs on an unchanged copy, which must pass. A row counts as caught only
when its testbench reports a failure (`FAIL`, `%Fatal` or `%Error`), when the
pin plan differs at the planted line, or when nextpnr stops with an error after
loading the device. A testbench that does not build, or nextpnr refusing its
options, marks the row as one that does not build.

## Rows

The table was committed before each row ran (258a1b7 and earlier).

| Row | Draw | Line | Fault | Check | Outcome |
|---|---|---|---|---|---|
| 1 | 1 | `sync_bits.sv:4` | default `W` 1 to 2 | unit `clocks_resets` | equivalent, every instance sets `W` |
| 2 | 1 | `error_log.sv:27` | `events != '0` to `==` | unit `event_counter` | caught, `event_counter_gray` |
| 3 | 1 | `corner_write.sv:317` | `if (payload)` inverted | unit `corner_write` | caught, `corner_write_slot_upset` |
| 4 | 1 | `xcorr.lpf:224` | `sram1_dq[11]` to LVCMOS25 | `pinplan-check` | caught |
| 5 | 1 | `flow.mk:10` | `--threads 3` to 4 | `fit` | equivalent, see below |
| 6 | 2 | `error_log.sv:27` | `backlog != '0` to `==` | unit `event_counter` | caught, `event_counter_gray` |
| 7 | 3 | `flow.mk:10` | `--speed 8` to 9 | `fit` | does not build, nextpnr rejects the speed grade |
| 8 | 4 | `flow.mk:10` | `--speed 8` dropped | `fit` | missed, then caught after the fix below |
| 9 | 5 | `async_fifo.sv:191` | `&&` to `\|\|` in `wr_fill` | unit `fifo_framed` | caught, three tests |
| 10 | 5 | `corner_slots.sv:105` | `4'b1111` to `4'b1110` | unit `corner_slots` | caught, `corner_slots_records` |
| 11 | 5 | `spi_regs.sv:59` | `ADDR_DUMP_LENGTH` 3 to 4 | unit `spi_regs` | caught, three of four tests |
| 12 | 5 | `xcorr.lpf:70` | `status[2]` to LVCMOS25 | `pinplan-check` | caught |

Row 2 was first checked by the error log's testbench, which passed with the
fault, since `error_log.sv` also holds `event_counter` and the script then
mapped a file to the testbench of any module in it. The script now maps each
line to the testbench of its own module, and the row was given the event
counter's test, which catches it. Row 1 ran once under the old mapping and
passed. Its line lies in `sync_bits`, which no unit testbench reaches, and the
fault is equivalent anyway.

For row 5 we routed `spi_regs` out of context on seed 1 with the static placer
and router2, once with three threads and once with four. All 3,593 cells took
the same sites and all 4,636 nets the same wires. Packing uses one thread.

Row 8 is a real miss. Without `--speed 8` nextpnr packs for its default speed
grade, and neither the pack nor the fit check read the grade, so only the
timing of a routed run would have shown it. The fit check now compares the
nextpnr options with the part (`--85k`, `--package CABGA554`, `--speed 8`)
and fails when one is missing. `make plant-netlist` on a097b71 with the fix
then caught row 8 in 14 s ("fit: the nextpnr options do not name the device,
missing --speed 8"), and the row left `PLANT_KNOWN_MISSED`.

## The stage failing

| Case | Output | Exit |
|---|---|---|
| row 3 pointed at unit `crc32` (`PLANT_OVERRIDE="3=unit:crc32"`) | `plant row 3: ... unit:crc32: MISSED` | 2 |
| row 2 under the error log's testbench (first run) | `MISSED` | 2 |
| line 317 of `corner_write.sv` changed | `plant row 3: the line is gone ...` | 2 |
| `verilator` replaced by a stub that fails | `NOT JUDGED, its check fails on the unchanged copy` for rows 2, 3, 6 | 2 |
| `SYNTH_DIR` from another checkout | `the copy would need a new synthesis` | 2 |
| row 7 | `DOES NOT BUILD, mark the row no-build and draw another` | 2 |

The netlist case first ran for 15 minutes, because make passes its
command-line variables on through the environment and the copy synthesized
into the given folder. The script now removes them before it calls make.

## Time

`make ci` of 258a1b7 from an empty build folder passed with `ci: 13 passed,
0 failed` in 1,573 s, on a machine at a load of 32 to 36 on 15 cores. Every
lane ran slower than in the last recorded CI run, so we compare within this
run. The plant lane took 125 s for eight rows and their six baselines, three
jobs at a time, beside a synthesis of 1,475 s, and `plant-netlist` added 14 s
to the end of the synthesis lane.

| Target | Seconds |
|---|---|
| `synth` | 1,475 |
| `pack`, `fit`, `check-tmr` | 16, 14, 52 |
| `plant-netlist` | 14 |
| `plant` | 125 |
| `lint` | 199 |
| `model-test` | 164 |
| `top-ci-self`, `top-first-top_smoke` | 1,051, 398 |
| `unit` | 644 |

The longest lane is the top-level one (1,449 s), so the stage did not lengthen
the run. Alone, `make plant-all` takes about 110 s.

## Rows gone with the event counter (6332049)

A CI run of 4a4cf11 failed at `plant`: rows 2 and 6 mutate the event
counter's step line, which 1f9ace7 replaced when the counter began to
register the number of its events. `plant_bugs.py mark` marks both gone and
`plant_bugs.py draw --rtl 2` appends rows 13 (`lane_control.sv`, the error
count's reset value) and 14 (`lane_frame.sv`, the clamp compare). `make
plant` then caught all eight live rows of its group in 196 s, row 13 by
`lane_control_lock` and row 14 by `lane_frame_timing`.
