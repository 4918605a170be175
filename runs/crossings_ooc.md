# Clock crossings of three units placed out of context

The crossing check (`scripts/check_crossings.py`) was developed on three units
that have more than one clock, each placed and routed out of context with the
project flow on seed 1 and with the detailed timing report added:

    make ooc UNIT=async_fifo OOC_DIR=build/crossings/fifo \
      OOC_NEXTPNR_EXTRA="--detailed-timing-report --write build/crossings/fifo/placed.json"
    make ooc UNIT=sram_ctrl OOC_DIR=build/crossings/sram \
      OOC_NEXTPNR_EXTRA="--detailed-timing-report --write build/crossings/sram/placed.json"
    make ooc UNIT=lane_store OOC_DIR=build/crossings/store OOC_CLOCKS_lane_store="clk_lane:150 clk_core:90" \
      OOC_NEXTPNR_EXTRA="--detailed-timing-report --write build/crossings/store/placed.json"

Each run stands for one instance of the top level, so the names of the mapping
apply and the clocks that are not named as in the top level are given:

    scripts/check_crossings.py --self-test R.json placed.json --scope 'g_sram[0].u_sram.u_drain' \
      --clock wr_clk=core --clock rd_clk=SRAM
    scripts/check_crossings.py --self-test R.json placed.json --scope 'g_sram[0].u_sram' --clock clk_cap=clk_cap0/1
    scripts/check_crossings.py --self-test R.json placed.json --scope 'g_lane[0].u_group.u_store' --clock 'clk_lane=lane L'

The FIFO ran with `DEPTH=32 FRAMED=1` as the flow sets it, where the drain
FIFO has 16 words and no frames, but its crossings are the same. `lane_store`
was taken from the working tree before its first commit, so its run shows
that the names of the unit document are found and no more.

## Results

Every run missed a clock target a third above its frequency (`wr_clk` 198.89
MHz for 200, `clk_sram` 111.05 for 160, `clk_lane` 141.82 for 200), which
does not touch the crossings. All three checks pass.

| Unit | Row of the crossing table | Crossings | Largest delay, ns | Bound, ns |
|---|---|---|---|---|
| `async_fifo` | 7 drain FIFO write pointers | 18 | 1.81 | 11.11 |
| | 8 drain FIFO storage (memory) | 1 | 5.95 | 8.33 |
| | 9 drain FIFO read pointers | 18 | 1.65 | 8.33 |
| `sram_ctrl` | 7 drain FIFO write pointers | 15 | 1.78 | 11.11 |
| | 8 drain FIFO storage (memory) | 1 | 4.64 | 8.33 |
| | 9 drain FIFO read pointers | 15 | 1.56 | 8.33 |
| | 10, 15, 19 request, response-taken and shadow toggles | 9 | 1.55 | 8.33 |
| | 11 readout request register | 17 | 1.15 | 8.33 |
| | 12, 13 answered and response toggles | 6 | 1.61 | 8.33 |
| | 20 restore done and pass | 2 | 2.02 | 20 |
| | 26 SRAM read data from `clk_cap` | 36 | 1.35 (bound of the pair) | 7.5 |
| `lane_store` | 1 frame store commit counts | 36 | 1.91 | 6.67 |
| | 2 frame store memory | 1 | 5.71 | 11.11 |

The capture registers are the one case where a pin has paths from two clocks
(`read_half` takes `captured` and the count RAM). nextpnr's report gives the
launch clock of the first path only, so the check finds the clocks in the
routed netlist and bounds the delay by nextpnr's worst `clk_cap` to
`clk_sram` path. On the 12,338 pins with a single launch clock in these runs
and the stand-in top below, the clocks found in the netlist agree with the
report on every pin.

## Stand-in top

The stand-in top of the flow (`flow/test/platform_top.sv`, with the real
`clocks_resets`) was placed and routed with `make pnr` into
`build/crossings/platform` to see the clock names and cells of a full-chip
run. The clocks are reported as `$glbnet$clk_core` and so on, and the check
maps them. The soft reset requests into the core, SRAM and lane reset chains
map to row 24. The stand-in's own FIFOs and status logic have no row, so the
check fails there as it should. The run also shows two crossings the real top
level has and the table does not list:

| Crossing | Example from the run |
|---|---|
| the other domain's reset into each side's `reset_sync_chain` of a FIFO | `u_clocks.u_rst_core` into `g_side[0].u_fifo.g_reset[0].u_wr_chain` |
| the gearbox reset of each side into the IDDRX2F, control to lane | `u_clocks.g_side[0].u_start.u_state` into `lane_rx[7]$tr_io$IOL` |

## Planted faults

Each run's `--self-test` removed the detailed timing section, removed the delay
of one entry, set one crossing 0.01 ns past its bound and took the rule of one
crossing out of the mapping, and each was caught. By hand, on the FIFO run:

| Input | Result |
|---|---|
| report cut after 150,000 bytes | FAIL, `Expecting ',' delimiter` |
| report without `detailed_net_timings` | FAIL, section missing |
| drain FIFO write pointer bound set to 1.50 ns in a copy of the specification | FAIL, 16 of 18 over their bound |
| no `--scope`, so the names are those of the unit | FAIL, 37 crossings unmapped |
| no `--clock` for `rd_clk` | FAIL, clock in no domain |
| `wr_clk` and `rd_clk` swapped | FAIL, crossings against the direction of their rows |

Not run: the top level, which does not fit the device yet. Rows 3 to 6, 14,
16 to 18 and 21 to 23, and the record buses of rows 19 and 20, have therefore
been matched only against names in the RTL. Rows 25, 27 and 28 never show as
crossings, because nextpnr times no path from a PLL lock output or an input pin
and the gearing is inside the IOLOGIC.
