# Smoke test on the synthesized netlist

`make netlist-smoke` writes the synthesized netlist as Verilog with Yosys,
compiles it in Verilator with the Yosys ECP5 cell models (`cells_sim.v`), the
project's models of the PLL and I/O primitives (`sim/ecp5`) and a tristate
buffer model (`sim/netlist/tbuf.v`) around the top-level testbench, and runs
the first two packets of `top_smoke`. At the default `-Os` the C++ of the
gate-level model had compiled 24 of 262 files after 40 minutes on a loaded
machine, so the netlist model is compiled at `-O1`, which took 13 minutes on
six jobs.

## Run on 532eb42's netlist

The netlist came from the synthesis of the clean-clone CI run of 532eb42
(58,846 TRELLIS_FF, 59,744 LUT4, 3,270 CCU2C, 882
TRELLIS_DPR16X4, 140 DP16KD, 96 MULT18X18D). The run simulated at about 0.35
ms a minute and failed:

```
timebase started at 1.503 ms, STATUS 0x00000067
TIMEOUT after 13.9 ms with 0 of 2 dumps
dump link: 0 packets (0 good, 0 failing their CRC), 0 dumps, ...
```

The RTL of the same commit, in CI's `top-first-top_smoke`:

```
timebase started at 2.814 ms, STATUS 0x00000057
dump link: 2 packets (2 good, 0 failing their CRC), 1 dumps, ...
```

So in the netlist the timebase reports itself free-running (`STATUS` bits 5:4
= 2) from 1.503 ms, where the RTL acquires the lanes and runs on them (1) from
2.814 ms, and no packet leaves the link in 13.9 ms. A run of 5af57d9's
netlist printed the same timebase line before it was stopped. The cause has
not been analysed. The candidates we see are the lane capture in the netlist
(the DELAYF and IDDRX2F models on the edge clock, whose cell timing differs
from the RTL's inferred registers), flip-flops without a reset, which the
netlist starts at their GSR value where the RTL run randomises them, and the
cell models of the LUT RAM and block RAM. The test stays in `make full` as a
failing check (README known issues).
