# Full-length rates at the shortest flight dump

The release asks for full-length runs in Verilator that show three rates: the
distinct products at 6.6 G complex multiply-accumulates a second, the SRAM
accesses within their 168 M a second, and the readout of the shortest dump
ending within the next dump. We ran them once, at M = 77 (100.93 ms, the
flight minimum) with two passes, the default of `CONTROL`.

## Method

`make full-rate` builds `tb_rate`, which is the fault harness with counters
around it, and runs the scenario `rate_shortest` through `run_top.py`, so
every packet is also checked against the model. The counters live in the
testbench and read the design through hierarchical names:

| Counter | Where | What it counts |
|---|---|---|
| vectors | `vec_valid` at `clk_core` | channel-spectrum vectors entering the array, each giving 528 distinct products (544 computed) |
| active cycles | `active` of all 96 cells | multiplier cycles that add into a cell accumulator |
| vectors per block | between `blk_start` pulses | the smallest and largest count of any block |
| SRAM words | the SRAM models' read and write counts | every word on each port, burst words included |
| SRAM words per block | between `blk_start` pulses | the busiest block of each port |
| boundaries | changes of `dump_now` | the time each dump opens |
| readout | packets at the dump receiver | the end of the first packet and of each status packet |

The scenario starts the lanes so that dump 0 lasts two short integrations.
Dump 1 is then a full dump of 1232 blocks, and its readout runs while dump 2
fills. The end of dump 2 lies beyond the run, so `rate_report.py` computes it
as the boundary of dump 2 plus 100.93 ms. The run ends after the last status
packet of dump 1, and no boundary came before that, so the readout observed
ended inside dump 2.

We chose the fault harness because it feeds the lanes behind DELAYF and
IDDRX2F and so runs faster than the testbench. It ran 162.67 simulated
milliseconds in 88.0 minutes (1.85 ms a minute), beside the coverage runs
and the other work on the machine (load about 19 on 15 cores). At the
testbench's 0.5 to 1 ms a minute the same run would take 3 to 5.5 hours.

## Results

Rates over dump 1, from its boundary at 4.287 ms to that of dump 2 at
105.213 ms (100.926 ms):

| Figure | Measured | Stated |
|---|---|---|
| Vectors per block, every block of dump 1 | 1024 to 1024 | 64 x 16 = 1024 |
| Distinct products | 6.6000 G/s | 6.6 G/s |
| Products computed | 6.8000 G/s | 6.8 G/s |
| Multiplier cycles active | 83.3% | 6144 of 7372.8 cycles a block (83%) |
| SRAM 0 words | 65.63 M/s | 84 M/s (70% of 120 MHz) |
| SRAM 1 words | 65.63 M/s | 84 M/s |
| Both SRAMs | 131.26 M/s | 168 M/s |
| Busiest block, SRAM 0 and 1 | 5432 and 6030 words | 9830 cycles |

Every one of the 1,261,568 vectors of dump 1 kept the array busy for 576
multiplier cycles (96 cells of 6 slots, the 32 unused slots included). All
260 packets of both dumps match the model bit for bit, so the products
counted are also the right ones.

| Dump | Ends | First packet in | Readout ends | Next dump ends | Margin |
|---|---|---|---|---|---|
| 0 (two short integrations) | 4.287 ms | 5.972 ms | 61.712 ms | 105.213 ms | 43.50 ms |
| 1 (full, 100.93 ms) | 105.213 ms | 106.897 ms | 162.637 ms | 206.138 ms (computed) | 43.50 ms |

A readout of two passes takes 56.18 ms from its first symbol, against 56.19
ms in the specification, and starts 1.25 ms after the boundary, once the last
channels have landed. It ends 43.5 ms inside the next dump, close to the 44.6
ms that the readout deadline table of the specification gives for this case.

## SRAM words against the specification's budget

The access budget in the specification adds to 58.1 M/s a SRAM, of which the
scrubber takes 3.75 M/s. We measured 65.6 M/s. The drain writes exactly its
53.1 M/s (26.56 M/s of reads and 26.56 M/s of writes a port), and the rest
are reads:

| Window | Reads 0 | Writes 0 | Reads 1 | Writes 1 | Both |
|---|---|---|---|---|---|
| 4.287 to 61.0 ms, dump 0 reading out | 38.69 M/s | 26.56 M/s | 38.68 M/s | 26.55 M/s | 130.48 M/s |
| 62.0 to 105.213 ms, no readout | 39.56 M/s | 26.56 M/s | 39.56 M/s | 26.57 M/s | 132.25 M/s |

The total does not rise while a readout runs. The scrubber issues in every
frame that nothing else wants, as the unit document describes it, so it
takes 11 to 13 M/s a port and gives frames up to the readout. The SRAM
traffic therefore fills the frame schedule rather than following demand, and
stays at 78% of the 168 M/s. The access budget table of the specification
still lists the scrubber at one codeword per 64 cycles, which the design no
longer does.

## Limits

The harness replaces the capture primitives with a sampler that works out
what DELAYF and IDDRX2F would give, so the lane capture is not the one of
the testbench. The three rates measured here lie behind it. The lanes are
clean, with one seed and one start, so no retry, lost frame or drain loss
adds to the load. The distinct products are counted as vectors times 528,
not product by product, and the bit-exact packets stand for their content.
Dump 2 was not run to its end.

## Checks seen to fail

`rate_report.py` fails when a verdict cannot be reached. On the log of this
run cut at 39 ms it reported the rates over the part of dump 1 reached and
failed with "no full dump ran from boundary to boundary; the readout of a
full dump did not end in the run". With one block of dump 1 planted at 1023
vectors it failed with "vectors per block 1023 to 1024, not 1024".
