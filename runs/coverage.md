# Line coverage of the top-level scenarios

The release asks that the testbench covers 90% of the RTL's lines. We ran the
22 scenarios of `TOP_FULL_TESTS` once each with Verilator 5.046 line coverage
on the RTL of main (503e60a), merged the runs, and got 2866 of 3183 lines (90.0%) of the lines.
Every run was cut at a wall-clock limit after its first 9 to 15 simulated
milliseconds, against the 62 to 160 ms that the scenarios need, so the
figure is a lower bound for the full scenarios. No line was excluded.

## How the runs were made

`make top-coverage` builds the testbench with `--coverage-line` and runs
`top-cover-<test>` for every scenario, each through `run_top.py` with
`TOP_WALL_LIMIT`. Before this change a cut run wrote no coverage file at
all, because the simulator writes it only at the end of `main()`, and a
`$fatal` (a failing check, the testbench's own time-out) or a killed process
never gets there. The coverage build now has a wrapper, `tb_cover`, that
registers a coverage write on exit and ends the run with `$finish` when the
wall-clock limit is reached. A run cut after 45 s of `top_smoke` and a run
stopped by the testbench's `$fatal` both left their files.

The full scenarios take 1.5 to 4 hours each without coverage, more than a
working day for all 22 at three at a time, so we cut each at a limit that let
all of them finish in the session. The first 12 ran with 15 minutes, two at a
time beside the rate run of `runs/rates.md`. That run finished early, and the
last 10 got 20 minutes, two and then three at a time. The machine carried
other work throughout (load about 19 on 15 cores), and the coverage build ran
0.63 to 0.82 simulated milliseconds a minute.

| Scenario | Limit (min) | Simulated (ms) | Planned (ms) | Packets received |
|---|---|---|---|---|
| `top_smoke` | 15.0 | 11.50 | 125.4 | 12 |
| `top_link_upset` | 15.0 | 10.70 | 62.4 | 10 |
| `top_skew_900` | 20.0 | 14.10 | 65.8 | 18 |
| `top_lane_drift` | 20.0 | 11.00 | 65.8 | 10 |
| `top_header_corrupt` | 20.0 | 17.00 | 65.8 | 24 |
| `top_lane_lost` | 20.0 | 14.80 | 65.8 | 19 |
| `top_lane_errors` | 15.0 | 10.00 | 65.8 | 8 |
| `top_lane_restart` | 15.0 | 9.40 | 65.8 | 7 |
| `top_skew_outlier` | 20.0 | 15.50 | 65.8 | 21 |
| `top_m_write_late` | 20.0 | 15.50 | 105.1 | 21 |
| `top_reset_control` | 20.0 | 14.30 | 97.3 | 18 |
| `top_reset_core` | 15.0 | 12.30 | 128.7 | 13 |
| `top_reset_lane_left` | 20.0 | 14.50 | 97.3 | 18 |
| `top_reset_lane_right` | 20.0 | 16.40 | 97.3 | 23 |
| `top_reset_link` | 15.0 | 10.60 | 97.3 | 10 |
| `top_reset_sram` | 15.0 | 10.90 | 97.3 | 10 |
| `top_m_change` | 15.0 | 9.70 | 107.7 | 8 |
| `top_timebase_nolock` | 15.0 | 12.20 | 94.0 | 0 |
| `top_timebase_split` | 15.0 | 9.50 | 129.1 | 7 |
| `top_reload_shadow` | 15.0 | 11.50 | 128.7 | 12 |
| `top_reload_defaults` | 20.0 | 15.00 | 151.6 | 20 |
| `top_reload_middump` | 15.0 | 10.90 | 160.2 | 10 |

Every scenario ran its start-up, the lane alignment, the timebase
acquisition, dump 0 and the first 7 to 24 channel packets. None reached
its first status packet, a second pass, a reset, a reload or a change of M
after 10 ms, so all runs fail their own check as cut runs.

## Result

`make top-coverage-report` (with `make unit-coverage` run before it):

| Unit | Lines | Covered | % |
|---|---|---|---|
| array | 162 | 162 | 100.0 |
| common | 183 | 181 | 98.9 |
| corner | 474 | 435 | 91.8 |
| ctrl | 571 | 494 | 86.5 |
| lane | 447 | 400 | 89.5 |
| plane | 616 | 542 | 88.0 |
| platform | 19 | 19 | 100.0 |
| sram | 695 | 618 | 88.9 |
| top (`xcorr_top`) | 16 | 15 | 93.8 |
| RTL | 3183 | 2866 | 90.0 |

The uncovered lines are listed by unit, file and line, with their source, in
`runs/coverage_uncovered.txt`, which `coverage_report.py` writes.

Verilator counts lines in procedural code only, so continuous assignments do
not enter the figure either way. Two of its habits lower the figure without
any line being unreached. A function that only computes a `localparam` or a
generate condition counts its lines but never runs in simulation
(133 lines, such as the check matrix columns of `corner_read` and the
decoder table of `dec8b10b`). And the arms of some functions read zero even
though they run: all of `issued()` and `word_from()` in `sram_ctrl` read zero
although every drain write passes through them, and a test module whose
function returns by a `case` from a continuous assignment and from a clocked
block reads zero on every arm too. We did not exclude either kind, since the
requirement counts the RTL's lines, but they set a ceiling of about 95% (3019 of 3183)
for this tool on this RTL.

## Uncovered lines

We classified each uncovered line from the code. The second count comes from
the unit tests' own coverage, `make unit-coverage`, in which all 50 unit
tests passed.

| Class | Lines | Reached by unit tests | Where |
|---|---|---|---|
| Later than the limit | 73 | 49 | status packets and second passes in the framer, the interrupt after a status packet, the error log's interval ends, the `SOFT_RESET` write and the shadow restore from the second copy or the defaults in `spi_regs`, cut and aborted short integrations and buffer 1 becoming ready in `sram_ctrl`, the framer's abort, the timebase's tie and reacquisition |
| Fault paths | 61 | 5 | SRAM compare retries, uncorrectable drain words, drain losses (`drain_lane`, the loss counts of `dump_sequencer`, `sram_copy`), a corrected bit in `corner_read` |
| Reached by no scenario | 12 | 10 | SPI transfers of a wrong length, refused writes, writes of `ERROR` and of unused addresses, a write during the restore, reads of `DUMP_NUMBER`, `LINK` cleared |
| Default arms of full `case` statements | 4 | 0 | `secded30`, `secded72`, `corner_timebase`, `framer` |
| Functions run only at elaboration | 133 | 0 | check matrix columns, the 8b/10b table, reset and initial states of `spi_regs`, `lane_control`, `lane_frame`, `drain_lane`, `dump_sequencer`, `sram_ctrl`, the drain's table check |
| Run but not counted | 31 | 0 | `issued()`, `word_of()` and `word_from()` in `sram_ctrl` |
| Not classified | 3 | 2 | the length steps of `dump_sequencer` after a start (lines 291 to 294) |
| Total | 317 | 66 | |

## What would add most

Every scenario covered the same 2837 lines in its first 10 ms, but for
these:

| Scenario | Covered | Lines no other run covers |
|---|---|---|
| `top_lane_drift` | 2842 | 5, DELAYF recentres |
| `top_skew_900` | 2841 | 4, blocks with most lanes outside the window, a symbol error while checking |
| `top_lane_lost` | 2840 | 3, symbol errors of a locked lane |
| `top_timebase_nolock` | 2623 | 16, the free-running timebase |
| the other 18 | 2837 | 0 |

The three lane scenarios also read `TIMEBASE_LO` once the lanes come back,
which the others never did in their time. These 13 lines come from runs of
the second batch, with 20 minutes, and lift the figure from 89.7%, where the
first 12 runs left it, to 90.0%. The limit therefore decides the result. 2866 lines are one more than 90% of 3183 needs, so the
target is met with a margin of a single line.

Of the lines reached later, the status packets, the second pass and the
interrupt (about 40 lines) need only a run past the first status packet, about
35 ms into `top_smoke` or `top_link_upset`. The reset scenarios
(`top_reset_sram`, `top_reset_link`, `top_reset_control`, writes at 43 to 80
ms) add the soft reset, the framer's abort and the cut short integrations,
and the reloads (`top_reload_defaults`, `top_reload_shadow`, at 42 to 68 ms)
add the restore from the second copy and the defaults. `top_timebase_split`
adds the tie. The register test `make top-regs`, which is not a scenario,
would add most of the SPI lines that no scenario reaches, and the fault
campaigns the fault paths.

## Checks seen to fail

`coverage_report.py` fails on a coverage file that is missing, empty or
holds a line it cannot read, and on a file with no RTL lines:

```
FAIL, .../none.info: no such file
FAIL, .../empty.info: empty
FAIL, .../bad.info line 5: cannot read 'DA:35;62852': invalid literal for int() with base 10: '35;62852'
```

A file whose counts were all set to zero gave 0.0% and FAIL. The report exits
with 1 below the 90% target, and `top-coverage-report` also fails when a
scenario left no coverage file.

## Not run

The scenarios were not run to their ends with coverage. The register test
(`make top-regs`), the lane testbenches and the fault harness were not built
with coverage and do not count here. No toggle or branch coverage was taken.
