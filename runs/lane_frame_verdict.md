# Lane frame verdict a lane clock later

With the lane control's copies separate, the lane core missed 200 MHz out of
context by 1 to 4.5% on the frame verdict. In one lane clock the 32-bit CRC
residue compare, the verdict and the clock enable of the 64 put flip-flops
followed each other. We now register the compare, so the verdict comes two
lane clocks after the last byte instead of one. That alone moved the worst
path on seed 1 to the decoder's error flags, through the data-symbol and
payload-word decode, into the same clock enable (5.16 ns). Each payload word
therefore waits a lane clock in the assembly register, which grows from 56 to
64 bits, and is put from there, so the enable of the put flip-flops comes from
flip-flops only. The relock pulse is registered before its count as well,
which keeps the control's vote off the count's carry chain.

The store's commit protocol needs nothing new. The header is still put last
with `put_commit`, now three lane clocks after byte 139, and the last payload
word about 21 lane clocks before it. A new frame can start in the deciding
lane clock at the earliest, because it needs a K28.5 before its K27.7, and
the header fields that its start clears are taken in that same lane clock.

## Timing and area out of context

Each run is `make ooc UNIT=lane_core SEED=1` (clock asked at 200 MHz, a third
above 150), then nextpnr again on the same netlist with seeds 2 and 3 and
`scripts/pnr_report.py` on each report. The runs before the change are from
89e8dfc in this run, and they repeat the figures of the lane control record.

| RTL | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 89e8dfc | 195.81 MHz | 197.75 MHz | 190.99 MHz | 904 | 520 |
| compare registered, relock registered | 193.76 MHz | not run | not run | 905 | 523 |
| and payload put from the assembly | 208.12 MHz | 202.02 MHz | 208.72 MHz | 914 | 537 |

The worst paths:

```
89e8dfc, seed 1  5.11 ns, 5 logic levels: u_frame.crc -> u_frame.put_data (clock enable)
89e8dfc, seed 2  5.06 ns, 5 logic levels: u_frame.crc -> u_frame.put_data
89e8dfc, seed 3  5.24 ns, 5 logic levels: u_frame.crc -> u_frame.put_data
compare only     5.16 ns, 5 logic levels: u_frame.u_decode.code_error -> u_frame.put_data (clock enable)
after, seed 1    4.81 ns, 5 logic levels: u_frame.u_decode.disparity_error -> u_frame.in_frame
after, seed 2    4.95 ns, 5 logic levels: u_frame.antenna_ok (clock enable) -> gap count in u_frame
after, seed 3    4.79 ns, 5 logic levels: u_frame.u_decode.code_error -> u_frame.in_frame
```

Every seed now meets 200 MHz, seed 2 by 1%. The change costs 10 logic cells
and 17 flip-flops per lane, about 160 and 270 for the sixteen lanes. The
whole design was not synthesized, placed or routed with it.

## Tests

`make lint`, `make unit` (34 of 34, with every `lane_store_*` and
`lane_control_*` test), `make top-self-lane` and `make top-ci` pass on this
change. `make top-ci` ends with `ci: 1 passed, 0 failed`, its first packets of
`top_smoke` in 342 s. The lane loopback gives the same line for every lane as
on 89e8dfc, for example:

```
lane 5: locked at 4.7 us, frames 1000 to 1299, 300 received, 0 lost, 0 faults
lane 9: locked at 4.7 us, frames 1000 to 1299, 150 received, 0 lost, 0 faults
```

The lane loopback with a soft reset of each side (`tb_lane_reset`, run as in
the lane control record) passes. Every lane relocks once, counts one relock
with the registered pulse and loses no frame.

A testbench of the frame unit alone (`tests/unit/tb_lane_frame.sv`) sends eight
frames with the shortest gap, one K28.5, between them: good ones, a bad CRC,
a wrong antenna number and one on a disabled lane, the last at four lane
clocks a symbol. It checks every put's word and index, the commit and the
rejects, and the timing of the table in the unit document. It is built and
run by hand, not by a make target:

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -CFLAGS -O1 --top-module tb_lane_frame -o sim \
      rtl/xcorr_pkg.sv rtl/lane/code8b10b_pkg.sv rtl/lane/crc32_d8.sv rtl/lane/dec8b10b.sv \
      rtl/lane/lane_frame.sv tests/unit/tb_lane_frame.sv

| RTL | Result |
|---|---|
| this change | `PASS lane_frame_timing, 143 checks` |
| 89e8dfc | fails with 135 errors, `word 1 1 lane clocks after byte 15, expected 2`, `header 2 lane clocks after byte 139, expected 3` |
| verdict planted to ignore the CRC | fails, `frame 1: committed 1` |

The top-level scenarios outside CI were not run on this change. The lanes'
extra lane clock moves every arrival by the same 0.6 core cycles, which the
timebase's centring takes up.
