# Register map at the top level

`make top-regs` builds `tests/top/tb_regs.sv` around `xcorr_top` and runs it
five times. The main run starts from two uncorrectable shadow copies, so the
register file comes up at its reset values, and then writes and reads every
register of the interface document through the SPI port at 5 MHz. Four short
runs start from a shadow that passes: SRAM 0's copy, SRAM 1's copy when SRAM
0's CRC fails, SRAM 1's copy when SRAM 0 holds an M out of range, and a write
racing the restore. Expected values come from the register map and its rules in
the interface document and from the register shadow and reset sections of the
specification. Where the documents give no outcome the testbench prints a NOTE
with what the design did and judges nothing. Those are listed below as gaps in
the interface document.

The lanes come from `tests/cases/regs_lanes.txt`. We start them 688 spectra
before 2^32, with `TEST`, one pass and M = 32, so that the 32-bit carry of the
spectrum number falls on the boundary between dump 0 and dump 1 eight blocks
after the timebase starts. One run of reads then covers three meetings: a
`TIMEBASE_LO` and `_HI` pair across the carry, `DUMP_NUMBER` read while it steps
and a write of M in the last block of dump 0. Lane 2 sends 24 bad CRCs while we
read its count, lane 3 sends two wrong antenna numbers and lane 6 arrives 33 us
late, outside the window.

## Result

On the RTL of b379642, all five runs pass: 152 checks in the main run, 7 in
each restore run and 5 in the race run, with one case of the race run not
reached (below). The main run simulates 5.59 ms in 299 s on a loaded machine
(load about 26 on 15 cores). `make top-regs` took 4 min 51 s with the binary
built and 12 min 15 s with the build. That is over the four minutes a CI lane
may add, so the test runs in `make full` and not in CI.

| Register | Checked | Result |
|---|---|---|
| `ID` | Reset value. A write of zero leaves it | pass |
| `VERSION` | Reset value. A write of ones leaves it | pass |
| `CONTROL` | Reset 0x23. Each field alone (`RUN`, `LINK`, `TEST`, `PASSES` 1 and 2, `SCRUB_OFF`) and all together written and read. Two writes in consecutive accesses keep the second. Kept through control, SRAM and core resets. Restored from either shadow copy. Writes in transfers of 0, 1, 8, 39, 41 and 47 bits ignored | pass |
| `DUMP_LENGTH` | Reset 77. 77, 1000 and 7629 accepted and 0, 24, 48, 76, 7630 and 65535 rejected with `TEST` clear, each rejection keeping the value and setting `ERROR` bit 0. 48 accepted and 24 and 47 rejected with `TEST` and two passes. 24 accepted and 23 and 7630 rejected with `TEST` and one pass. Two consecutive writes keep the second. A write in the last block of dump 0 reads back at once while dump 0's first packet still reports M = 32. Restored from either copy, and SRAM 0's copy with M = 5 passed over for SRAM 1's | pass |
| `LANE_ENABLE` | Reset 0xFFFF. 0x0000, 0xA5A5, 0x5A5A, 0x0001, 0x8000 and ones. A write whose `spi_cs_n` falls before the PLLs lock is ignored and `spi_miso` stays released meanwhile | pass |
| `SOFT_RESET` | A write of zero resets nothing. Bit 2 relocks lanes 0 to 7 with one relock each and leaves 8 to 15 locked. Bits 3 and 5 at once relock lanes 8 to 15 and hold `dump_data` low for 700 ns. Bit 1 makes both SRAMs read the shadow again. Bit 0 shows in `STATUS` and the timebase acquires again. Bit 4, see below | pass |
| `SOFT_RESET` bit 4 | Writes whose `spi_cs_n` falls 300 to 540 ns after the reset write are ignored (300 and 400 ns must be), and every write from 560 ns to 900 ns, in 20 ns steps, takes effect. `spi_miso` released for the first 600 ns. `ERROR` and the settings kept | pass |
| `STATUS` | PLL bits, bit 7 with the defaults, bit 6 after a restore, acquiring then running on lanes, bit 8 with `status[2]` during the readout, bits 15:12 nonzero on the eighth edge of the read that follows a core reset and zero in the next read. A write leaves it | pass |
| `LANE_LOCKED` | 0xFFFF once running. Each lane reset leaves the other side locked and every lane locks again within 0.25 ms. A write leaves it | pass |
| `LANE_FLAGGED` | 0x0040 with lane 6 outside the window. A write leaves it | pass |
| `TIMEBASE_LO`, `_HI` | 25 pairs read across the 2^32 carry rise steadily and stay within six blocks behind the lanes. `_HI` read three blocks after the carry still gives the 0 latched by a `_LO` read of 0xFFFFFFF0. 1 after the carry | pass |
| `DUMP_NUMBER` | 0 once running. Reads across the boundary give 0 then 1 and nothing else. A write leaves it | pass |
| `ERROR` | 0x18 after two uncorrectable shadow copies (bit 1 aside, see below), 0 after a good restore. Bits 0 and 1 set by a rejected M and a 39-bit transfer. A write of zero clears nothing, ones in bit 0 or 1 clear that bit alone, ones everywhere set nothing. Bit 0 kept through control resets | pass |
| `LANE_COUNT[n]` | All zero before events (lane 6 number rejects only). One relock per lane after each side's reset. Lane 2 read 37 times while its 24 CRC rejects arrive never falls and ends at 24. Lane 3 counts two number rejects. A write leaves it | pass |
| unlisted | 0x06, 0x07, 0x0F, 0x20, 0x21, 0x3F, 0x40, 0x55, 0x7E and 0x7F read zero after a write of ones, and the settings are unchanged | pass |
| shadow | After consecutive writes both SRAMs hold the codewords of the specification for the settings read back | pass |
| `spi_miso` | Released within 80 ns of `spi_cs_n` rising, over all 518 transfers | pass |

Verilator has two states, so a released `spi_miso` and one driven high both read
as one. The checks of a released pin catch only a pin driven low.

## The check fails

`make top-regs-plant` runs the SRAM 0 restore with `+plant_register`, which
expects `VERSION` 0x00010001, and must fail:

    CHECK VERSION        FAIL planted: read 0x00010000, expected 0x00010001 under 0xffffffff at 0.060 ms
    RESULT mode restore0 checks 8 failed 1 notes 0 not reached 0

A one-line change in a scratch copy of the RTL, the `TEST` limit with two
passes set to that of one pass in `spi_regs`, was also run through the whole
test, on the first version of the testbench with one more check:

    CHECK DUMP_LENGTH    FAIL 47 rejected with TEST and two passes: read 0x0000002f, expected 0x00000030 under 0xffffffff at 0.734 ms
    CHECK ERROR          FAIL bit 0 set by the rejected 47: read 0x00000000, expected 0x00000001 under 0x00000001 at 0.742 ms
    CHECK DUMP_LENGTH    FAIL 24 rejected with TEST and two passes: read 0x00000018, expected 0x00000030 under 0xffffffff at 0.767 ms
    CHECK ERROR          FAIL bit 0 set by the rejected 24: read 0x00000000, expected 0x00000001 under 0x00000001 at 0.776 ms
    RESULT mode main checks 153 failed 4 notes 19 not reached 0

and `make top-regs` stopped with an error. The restore runs passed, as they
should, since the change does not touch the restore.

During the bring-up three of our own expectations were wrong and were fixed
in the testbench, not in the design: restore records with `PASSES` 0 and 3,
which the design refuses (below), a lane reset scheduled over lane 2's bad
CRCs, which lost one of them while the lane relocked, and a timeline that
assumed the timebase starts 1.31 ms after the PLLs lock (below).

## Gaps in the interface document

The design's behaviour in these cases is recorded, not checked, because the
interface document gives no outcome.

| Case | What the design does |
|---|---|
| A write of ones to the undocumented bits of `CONTROL`, `LANE_ENABLE` and `ERROR` | Read back as zero, the fields taken |
| `PASSES` 0 or 3 written to `CONTROL` | The whole write is refused and the register keeps its value. In the first version of the run `ERROR` bit 0 was set after a write with `PASSES` 3 |
| `DUMP_LENGTH` written with any of bits 31:16 set (100 with bit 16) | Refused |
| A write to a read-only register (`ID`, `VERSION`) or an unlisted address | Ignored, `ERROR` bit 0 stays clear |
| A read of the write-only `SOFT_RESET` | Zero |
| Bits 31:6 of `SOFT_RESET` | Not written, outcome unknown |
| The number that `STATUS` bits 15:12 give for each domain, and for two at once | 1 for the core reset (bit 0) |
| A transfer whose `spi_cs_n` falls in a reset and that goes on after the release | At configuration the write is ignored but sets `ERROR` bit 1. After a control reset a write whose `spi_cs_n` falls 560 ns after the reset write takes effect although the reset lasts 640 ns, so the port judges a transfer by its clock edges, and the ignored ones set `ERROR` bit 1. A read starting 300 ns after the reset write returns 0x1610D3D4, neither the register nor a released pin |
| How soon `spi_miso` is released after `spi_cs_n` rises | The document says "only while `spi_cs_n` is low", which an oversampling port cannot meet. We allow 80 ns |
| When `STATUS` bits 5:4 leave 0 | 2.72 ms after the PLLs lock, while the specification gives an acquisition time of 1.31 ms from the core reset's release |
| `DUMP_NUMBER` before the first dump and while the timebase acquires after a core reset | 0 before the first dump, and 1 (the old number) after a core reset in dump 1 |
| Whether `LANE_COUNT` saturates | The number rejects of lane 6 read 0x26 about 46 spectra after the timebase started and 0x45 after 334, with the left lanes' reset costing a few frames in between, which fits a count of every refused frame taken modulo 256, so the field wraps where the status packet's saturates |
| Which other registers a write before the restore's end leaves as restored | Not reachable, see below |

The interface document now gives each of these outcomes as the design
behaves, worked out from the RTL where the test saw only one case: the bits
each register leaves undefined, the refused writes and their `ERROR` bit 0
(a `CONTROL` write is also refused when the present M is out of range for it),
the numbering of `STATUS` bits 15:12 (lowest domain first), when `spi_miso` is
driven, the wrap of every `LANE_COUNT` field, `DUMP_NUMBER` and the timebase
registers during a reacquisition, and a write that cancels the restore. The
2.72 ms is the acquisition time of 16 blocks plus the vote, which tries each of
the n voting lanes in turn and takes up to (n + 1)^2 spectra, 1.48 ms for
sixteen lanes, plus the centring. Two outcomes stay open as faults rather than
gaps: a transfer whose `spi_cs_n` falls in a control reset and is taken after
it, against the rule that no port accepts a transfer while its logic is in
reset, and a write before the restore's end that discards the other two
restored registers and rewrites both shadow copies with reset values.

## Not covered here

* A write before the restore ends. The controllers read the shadow 0.08 us
  after the PLLs lock and a transfer at 5 MHz takes 8 us, so the port cannot
  get a write in first. The race run reports it as not reached and checks only
  that a write just after the restore keeps its value. The unit test
  `spi_regs_restore` covers the race.
* Which boundary takes a write of M in the block of a boundary, and that the
  last of two writes before a boundary is used. Both need the header of dump 1,
  40 ms later. The test shows the register reads the new M at once and dump 0
  keeps its own. `top_m_write_late` and `top_m_change` cover the rest.
* `ERROR` bit 2 (drain loss), which needs a drain to miss its deadline.
* The meetings of the interface document that involve no register (scrub and
  read-modify-write, readout and the next dump, drain and plane, resets during
  a readout) belong to the scenario tests.
