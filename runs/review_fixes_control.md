# Review findings DR-30, DR-32, DR-41 and DR-51, and the SPI port in reset

Each fix below began with a unit test that failed on the RTL before it.

**Shadow restore (DR-51).** The three sequencer copies of each SRAM controller
checked the register shadow from one `crc`, `crc_match` and `restore_bad`
register, so one upset there during a restore failed it in every copy. Each
copy now holds its own compare and bad-word flag, enabled by its own state, and
a check that fails without an uncorrectable word reads the shadow and takes the
CRC once more. While testing this we found that a record bit upset after the
CRC has taken it still passed, and the register file restored the wrong
setting. The record now goes out with a parity bit, and the register file
takes a copy only with even parity, else the other SRAM's copy.

**SPI transfer in a control reset.** A transfer whose `spi_cs_n` fell in the
reset was taken up at the release with whatever clock edges were left, so a
write could take effect and a cut one set `ERROR` bit 1. The chip select is
now sampled through the reset, and the port waits for `spi_cs_n` high before
it takes a transfer.

**Recording walk cut by a reset (DR-41).** The error log's walk and its
recording flags were reset with the log, so a reset within about 30 cycles of
a clear left lanes holding the interval already sent. A clear taken before the
reset now gets its whole recording walk, and the walk after it takes bases.

**False read token (DR-30).** Each read token of the array's read chain
carries a check bit, and a cell ignores a token whose check fails.

**Restore counts and PLL lock order (DR-32).** After configuration the SRAM
domain leaves reset only once the control domain has, so the restore's reads
reach a running error log.

## Results

| Test | Before the fix | After |
|---|---|---|
| `sram_upset_restore_crc` (CRC register upset) | fail on 503e60a, `restore_ok` 0 in the upset twin | pass |
| `sram_upset_restore_check` (compare register) | fail on 503e60a | pass, and with all three copies upset it passes through the second check |
| the second check removed (planted), all three compare copies upset | | fail |
| `sram_upset_restore_late` (record bit after the CRC) | fail on 503e60a and 143d3a4, record restored wrong | pass on 38f47eb, parity odd |
| `spi_regs_restore`, SRAM 0's record upset after its check | fail on 143d3a4, M 544 restored | pass, SRAM 1's record taken |
| `control_reset_writes` | fail on 503e60a, a write whose `spi_cs_n` fell 260 ns before the release took effect | pass, writes from 740 ns after the reset write take effect |
| `error_log_counts`, reset at each cycle 0 to 40 after a clear | fail on 503e60a at 23 of 41 offsets | pass, 360 checks |
| `array_block_token` (one bit of an idle stage) | fail on 503e60a, 6 corrected and 2 uncorrectable false flags, 3 words spoiled | pass |
| `sram_reset_order` (control PLL 2 us after the SRAM PLL) | fail on 38f47eb, SRAM released 2 us before control | pass, 30 ns after |

The synthesized image after each commit, from the netlists that `make
check-tmr` read (each passed, with 231 triplicated registers after the SPI
port's chip select samples were added):

| Commit | Change | LUT4 | TRELLIS_FF |
|---|---|---|---|
| 503e60a | before | 59,846 | 58,914 |
| 143d3a4 | shadow check per copy | 60,008 | 58,930 |
| 6845edd | SPI port in reset | 59,942 | 58,933 |
| c26ca5b | recording walk | 59,960 | 58,934 |
| dfb7cb9 | read token check | 59,991 | 59,225 |
| 38f47eb | record parity | 60,097 | 59,227 |
| 9c9355c | SRAM release after control | 60,189 | 59,230 |

The read token check costs 291 flip-flops, the review's estimate. The LUT4
counts also follow the mapper's choices: from 143d3a4 to 6845edd logic was
added and the count fell by 66, so they do not give the cost of each change.

`make ci` on 9c9355c ended with `ci: 15 passed, 0 failed` in 22 minutes: 58 of
58 unit tests, `check-tmr` with 232 triplicated registers and no module
listed, the planted bugs caught, the four-state run and the first packets of
`top_smoke`. The packed image is 73,880 logic cells (88%) and 59,230
flip-flops, against 73,539 and 58,914 on 19b21f9.

`make top-regs` on 9c9355c passes all five runs (152 checks in the main run, 7
in each restore run, 5 in the early run with one case not reachable, as
before). Three of its notes changed with the SPI rule:

| Note | b379642 | 9c9355c |
|---|---|---|
| First write taking effect after a control reset write | 560 ns | 740 ns |
| A read of `ID` starting 300 ns after the reset write | 0x1610D3D4 | 0xFFFFFFFF, the released line |
| `ERROR` bit 1 after a write that started in the reset of configuration | 1 | 0 |

## Not run

Only the CI subset of `top_smoke` ran at the top level. `top_reload_defaults`
now reads SRAM 0's CRC-inverted shadow twice, which delays that controller's
`restore_done` by about 1.1 us and adds no count, and it has not been run. The
committed fault plans name bits of `u_port` and of the SRAM controller's
`u_state` by position, and both widths changed.
