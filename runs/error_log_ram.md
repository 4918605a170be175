# Error log counts in block RAM

The error log kept every lane's base, interval total and held count in
flip-flops (1,536 of them) and walked the lanes through three 16-way
selections of 32 bits, and the framer picked a lane's held count through one
more. The unit with its event counters was 4,355 LUT equivalents and 5,160
flip-flops on 5af57d9 against the requirements' estimate of 1,200 LUTs.

## Changes

The lane walk now reads each lane's base and interval total from a block RAM
under the (72,64) code, registers the word, decodes it, adds the step and
writes both back four cycles after the read (cdb4722, e5048b5). The recording
walk writes the totals to a second block RAM, which the framer reads by lane
number while it sends the lane field and a sweep scrubs at other times. The
log counts the corrected and uncorrectable words of both RAMs as memory 6.
The memory counts, the Gray counts and their synchronizers stay in
flip-flops (units document, error log). The framer takes the lane word from
the log's register in the fourth cycle of a position, which drops its 16-way
lane selection.

## Area

`make area` on db760e3 (RTL of 5af57d9) and on e5048b5, rolled up like
`runs/area_units.md`. LUT eq. counts a CCU2C as two cells.

| Unit | RTL | LUT4 | CCU2C | FF | DP16KD | LUT eq. |
|---|---|---|---|---|---|---|
| Error log and event counters | 5af57d9 | 3,189 | 583 | 5,160 | 0 | 4,355 |
| Error log and event counters | e5048b5 | 3,126 | 623 | 4,173 | 4 | 4,372 |
| Framer and link | 5af57d9 | 3,663 | 98 | 680 | 0 | 3,859 |
| Framer and link | e5048b5 | 3,274 | 98 | 680 | 0 | 3,470 |

`make fit` on the flattened image:

| RTL | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|
| 5af57d9 | 80,400 (96.1%) | 65,952 | 136 |
| e5048b5 | 79,898 (95.5%) | 64,966 | 140 |

The image loses 502 logic cells and 986 flip-flops for four block RAMs, and
the kept-module synthesis 395 LUT equivalents (108,397 to 108,002). The error
log with its event counters stays at about 4,370 LUT equivalents, because the
two decoders and encoders and the walk's wider adders cost what the
selections of base and total did, and its flip-flops fall by a fifth. The
gain in logic is the framer's lane selection, 389 LUT equivalents. The unit is
still far above the requirements' estimate of 1,200 LUTs.

## Out of context

`make ooc UNIT=error_log` and `make ooc UNIT=framer`, seed 1, `clk_ctrl`
asked 66.67 MHz, nextpnr with one thread, on a machine loaded by other runs.

| Unit | RTL | Fmax MHz | Worst path | LUT | FF | EBR |
|---|---|---|---|---|---|---|
| `error_log` | 5af57d9 | 67.57 | `crc_sync` to `lane_events`, 29 levels | 3,083 | 4,138 | 0 |
| `error_log` | cdb4722 | 68.18 | `count_ram` to `base_uncorrectable`, 15 levels | 2,985 | 2,963 | 4 |
| `error_log` | e5048b5 | 80.64 | `corrected_sync` to `mem_corrected`, 32 levels | 2,973 | 3,118 | 4 |
| `framer` | 5af57d9 | 104.98 | `u_state` copy 0 to `event_word`, 9 levels | 3,828 | 669 | 0 |
| `framer` | e5048b5 | 105.90 | `u_state` copy 0 to `shared_held`, 32 levels | 3,426 | 669 | 0 |

On cdb4722 the decode sat right behind the block RAM's output and left 2%
margin, so e5048b5 registers the read word first. The log's worst path is
now the memory counts' sum and saturation, which did not change.

## Tests

`error_log_ram_errors` steps every memory source and every lane counter in
every cycle for up to 3,000 cycles, and flips one and two bits of count and
held words through the hierarchy. It caught a planted decode bypass
(`lane_base` from the raw word) in 1 of 13 checks:

    FAIL 43531 ns: a bit of a count word: lane 5 held 0382ffff, expected 0384ffff

and a planted missing repair of the held words in 5 of 13:

    FAIL 49471 ns: held word of lane 11 not repaired by the sweep: 0c00000000012cfdff
    FAIL 53851 ns: interval after the held word's repair: memory 6 corrected 200, expected 201

`error_log_counts` reads the held lane counts through the new port and waits
24 cycles longer after each clear before it compares them, and
`framer_packets` models the port's three-cycle answer. Both pass with their
checks unchanged.

`make top-run-top_smoke` on e5048b5 passed: 125.32 ms simulated in 139.6
minutes beside the other runs, two dumps of two passes, and all 260 packets
match the model.

      RESULT dumps 2 packets 260 faults 0
      check: 260 packets compared of 260 expected and 260 received, 0 differ

The scenario has clean lanes, so its lane counts are zeros and the held RAM's
data are shown only by the unit tests. e5048b5 differs from a123f7b, the
branch's last RTL, only in comments.

`framer_packets` fails when its model of the log's read port answers a cycle
later (3 of 195 packets, the first lane byte of each status packet), so the
framer's lane word has no spare cycle: a further register in the log's read
path needs the framer to address it a cycle earlier.

`make ci` passed on a123f7b (11 passed, 0 failed), with its lanes run two
at a time beside the scenario. Its first run failed `top-ci-self` when the
C++ build of the top-level testbench was terminated (exit value 15) on the
loaded machine; the second run, which built it again, passed.

## Not done

The summed and dropped counts that the framer selects from the SRAM
controllers' held registers are the larger part of its area: with that
selection removed the framer synthesizes to 1,808 LUT4 instead of 3,204.
They are held in the SRAM controller, so moving them to a block RAM that the
framer reads in channel order is a change of that unit. The memory counts
could also be walked, from a copy of their Gray counts taken at the clear,
which would remove their 20 Gray conversions and per-memory subtractors.
The fault harness has no class for the log's two RAMs.
