# Smoke test on the synthesized netlist

`make netlist-smoke` writes the synthesized netlist as Verilog with Yosys,
compiles it in Verilator with the Yosys ECP5 cell models, the project's models
of the PLL, I/O and multiplier primitives (`sim/ecp5`) and the netlist-only
models in `sim/netlist` around the top-level testbench, and runs the first two
packets of `top_smoke`. The C++ of the gate-level model is compiled at `-O1`
(13.5 minutes on three jobs), and the run simulates about 0.33 ms a minute.

## First run, on 532eb42's netlist

The netlist came from the synthesis of the clean-clone CI run of 532eb42
(58,846 TRELLIS_FF, 59,744 LUT4, 3,270 CCU2C, 882 TRELLIS_DPR16X4, 140 DP16KD,
96 MULT18X18D). The timebase reported itself free-running (`STATUS` bits 5:4
= 2) from 1.503 ms, where the RTL acquires the lanes and runs on them from
2.814 ms, and no packet left the link in 13.9 ms:

```
timebase started at 1.503 ms, STATUS 0x00000067
TIMEOUT after 13.9 ms with 0 of 2 dumps
```

## Cause

The Yosys ECP5 library declares `DP16KD` as a black box, with ports and
parameters but no behaviour. Verilator compiles such a module without
complaint, so every one of the 140 block RAMs of the netlist read zero. We
found it by synthesizing each lane group alone with the flow's settings and
running the four netlists in the lane loopback testbench (`tb_lane`) in
place of the RTL. Every lane locked as in the RTL, but every word that left
the lane stores was zero:

```
lane 12 at 104.872 us: header tag is not 101
lane 12 at 104.872 us: antenna 0 in the header
lane 0: locked at 4.7 us, frames -1 to -1, 0 received, 0 lost, 599 faults
```

With headers of zeros the corner turn never sees a lane's header, so each
candidate of the timebase's acquisition times out and the timebase runs free
(state 2) after the 16 blocks of its wait. The corner banks, plane and count
memories read zero as well.

## Fix

`sim/netlist/DP16KD.sv` models the block RAM in the forms that the Yosys
mapping gives in this design: both ports 9 bits wide with read-before-write
(the corner banks and plane rows, 104 blocks), and a 36-bit write on port A
with a 36-bit read on port B, with an asynchronous or synchronous read reset
(the lane stores, slot tables, plane FIFOs, count memories and error log, 36
blocks). Any other form stops the simulation. The netlist build drops the
black boxes from the Yosys library and takes the model in their place.

Two checks keep this from coming back. `make netlist-models` reads the
netlist and fails unless every cell type has a model that is not a black box.
With the stock library it fails:

```
DP16KD                 140  FAIL: black box in /usr/local/share/yosys/ecp5/cells_sim.v
netlist models: 1 cell types without a model
```

`make netlist-rams` synthesizes a corner bank, a two-clock store with a read
enable and a table with 18-bit lane writes and a synchronous read clear, the
three forms of the design, and compares the netlist with the RTL on 200,000
cycles of random traffic. Both run in CI after the synthesis.

| `netlist-rams` words differing | Bank | Store | Table |
|---|---|---|---|
| Model | 0 of 199,598 | 0 of 270,269 | 0 of 199,999 |
| Yosys black box | 199,138 | 268,951 | 174,756 |
| Model, upper word written with the lower byte enables | 0 | 0 | 151,221 |

A planted swap of the two byte enables of one 18-bit word was not seen,
because every write in the design enables both bytes of a word together.
`make netlist-lanes` runs the four lane groups' netlists in `tb_lane`: every
lane receives 298 to 302 frames with none lost, the same counts as the RTL.
Six lanes lock 0.1 us later than in the RTL, which the test does not judge.

## Run after the fix

`make netlist-smoke` on the netlist of 503e60a, the RTL of this branch
(58,914 TRELLIS_FF, 59,846 LUT4, 3,270 CCU2C, 882 TRELLIS_DPR16X4, 140 DP16KD,
96 MULT18X18D), took 13.5 minutes to compile and 21.7 minutes to simulate
7.1 ms. The timebase now starts as in the RTL and both packets arrive, but
the first channel packet carries one flag too many:

```
timebase started at 2.814 ms, STATUS 0x00000057
dump link: 2 packets (2 good, 0 failing their CRC), 1 dumps, 0 cut short, ...
check: line 1: dump 0 pass 0 channel 0 of epoch 0 differs
check:   flags: expected 1, received 33
check: 2 packets compared of 2 expected and 2 received, 1 differ
```

| Figure | RTL of 503e60a | Netlist before (532eb42) | Netlist after (503e60a) |
|---|---|---|---|
| Timebase start | 2.814 ms | 1.503 ms | 2.814 ms |
| `STATUS` at the start | 0x57 | 0x67 | 0x57 |
| Packets in 13.9 ms | 2 of 2 | 0 | 2 of 2 |
| Packets equal to the model | 2 | none received | 1 |
| SRAM 0 and 1 reads | 69,232 and 69,088 | not reached | 69,232 and 69,088 |
| SRAM 0 and 1 writes | 111,512 and 110,984 | not reached | 111,512 and 110,984 |

Flag bit 5 says that short integrations of the channel were lost or dropped
in the dump. We ran the RTL and the netlist again with probes bound into the
testbench. Up to 7 ms the vectors out of the corner turn (51,341), the cycles
with a drain word offered (212,215 and 208,545), the summed counts and the
SRAM dropped counts (0) are the same in both. The netlist alone has drain
losses: drain lane 0 reports channel 0 lost at 2,895.9 us, 3,633.2 us,
4,943.9 us and 6,254.7 us, and the framer then reads a lost count of 4 where
the RTL reads 0. No uncorrectable plane word ends a short integration in
either run, so the loss comes from the deadline or a full queue of drain lane
0. The RTL passes with every register and memory starting at ones, and with
random starting values (seeds 1, 2 and 7), each time without a drain loss, so
the loss does not come from a starting value that the RTL leaves open. This
second mismatch is not yet fixed, and the smoke test on the netlist stays a
failing check.

We then bisected it in the RTL testbench, each time with one unit's netlist
(synthesized alone with the flow's settings, its modules renamed) in place of
its RTL and every other unit as RTL:

| Unit as netlist | Drain losses of channel 0 | Channel 0 flags |
|---|---|---|
| none (RTL) | none | 1 |
| `plane` with its rows, FIFOs and drain lanes | 2,895.939 us and every 16 blocks | 33 |
| the two `drain_lane` instances alone | 2,895.939 us and every 16 blocks | 33 |

The drain lane's netlist has no block or LUT RAM, only LUT4, flip-flops and
carry cells, so the mismatch lies in how `drain_lane.sv` simulates against
what Yosys builds from it, not in a cell model. To see it on equal inputs we
ran the RTL testbench with each drain lane's RTL driving the design and its
netlist beside it on the same inputs, comparing all 19 outputs at every
falling clock edge. They agree until 2,895.933 us, where the netlist of lane
0 raises `loss_valid` for channel 0 and the RTL does not:

```
drain 0 at 2895.933 us: ... header_write 0/0 sum_write 0/0 ... loss_valid 0/1 loss_chan 00/00
```

That is the first deadline of channel 0 after the timebase starts. The line
of `drain_lane.sv` behind it is not yet found. The next step is an
equivalence check of `drain_lane` against its netlist, or a comparison of its
three state copies in the two models up to that edge.

A probe on a named net of the flattened netlist can mislead: Yosys keeps the
name `record_address` but leaves its bits 4 and 3 undriven, since the read
multiplexer of the count record takes other nets, so the probe read 0 there
where the RTL has 8.

The CI lane with the two new checks (`flow-self-test`, `pinplan-check`,
`synth`, `netlist-models`, `netlist-rams`, `pack`, `fit`, `check-tmr`,
`plant-netlist`) passes, 9 of 9, with `netlist-models` taking 2 s and
`netlist-rams` 8 s.

## Not run

The whole `top_smoke` scenario and the other scenarios were not run on the
netlist. The netlist is simulated without delays, so it checks the mapping
and the cell models, not timing. The DP16KD model gives the old word when a
port reads a word that the other port writes at the same edge, as the RTL
does, which the hardware does not promise. The 18-bit forms, mixed widths,
output registers and chip selects are not modelled.
