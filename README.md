# magdeburg-xcorr

The correlator image of a sixteen-antenna, dual-polarization interferometer
payload on an LFE5U-85F-8BG554. Sixteen LVDS lanes bring 64 channels of 4+4-bit
complex samples each. The image forms all 136 baselines with four polarization
products in 96 multiplier cells at 90 MHz, integrates them in block RAM and in
two external SRAMs, and sends each dump twice over one LVDS pair. Control state
is triplicated and every memory carries a (72,64) SEC-DED code.

| Document | Content |
|---|---|
| `doc/specification.rst` | The design, its sizes and margins, clocks, resets, crossings, pins |
| `doc/interface.rst` | Ports and pins, lane frame, dump packets, SPI port, register map |
| `doc/units.rst` | The interfaces and rules of each unit |
| `doc/protocol_models.rst` | Murphi models of the accumulate protocol and the rules they set |
| `doc/model.rst` | The bit-exact reference model and the scenario format |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `doc/test_plan.rst` | Every check and its status |
| `runs/` | Records of the runs that decided something |

## Build and test

The test command, which CI runs through `.ci/run` after installing what it uses:

    make ci

It runs lint, the model tests, the unit tests, the pin plan check, synthesis of
the whole design, packing for the device with the fit check, the triplication
netlist check, the planted bugs of `tests/cases/planted_bugs.tsv` (each
caught by its check in a copy of the checkout) and the top-level testbench's
CI subset, in lanes side by side, and ends with one `N passed, N failed` line.

Runs outside CI:

    make full           # every top-level test with complete dumps, place and route
    make model          # Murphi models (needs the Debian package rumur)
    make model-plants   # the Murphi models with each planted bug
    make pnr            # place and route on the committed seed, with its report and picture (routing gives up after 6 h)
    make pnr PNR_REGIONS=1  # the same with each triplicated copy in its own rectangle, checked after placement
    make crossings      # every clock crossing of the routed design against its bound
    make ooc UNIT=name  # one unit out of context, a third above its clock
    make area           # logic cells of every unit, from a synthesis keeping the modules
    make top-regs       # every register written and read through the SPI port at the top level
    make netlist-smoke  # the first packets of top_smoke on the synthesized netlist
    make plant-all      # every planted bug of the table

`build/` holds every result. It may be a link to a folder elsewhere, and the
make files create it when it is missing. A netlist is remade when the content
of its inputs changes.

Tools: Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, Verilator 5.046,
Icarus Verilog 13, Python 3.11 with NumPy and pytest, and rumur for the models.

## Status

Figures below name their commit. The latest RTL is that of 5af57d9. In it every
triplicated block computes the next state of each copy from that copy's own
vote and reset, the corner turn's slot records carry a (14,9) SEC-DED code,
the first lock after a lane reset counts one relock, the clock-crossing FIFO
holds exactly its depth, and the lane, framer, SPI port, sequencer, SRAM
controller and corner turn were retimed out of context. 5af57d9 differs from
ccb7aa3, on which the longer simulations ran, only in the reads across copies
at the boundaries of the SRAM controllers, their readouts, the framer, the
drain lanes (with the sequencer's `loss_taken`) and the register file, which
`make check-tmr` now passes. Placement and routing
figures are of the RTL of 1a985a2 and have not been made again, because the
image has grown from 81.8% to 96.2% of the logic cells (`runs/area_units.md`,
known issue 1). Rows that name an earlier commit have not been run again. The
CI run is recorded at the end of this section.

| Target | State | Figure and record |
|---|---|---|
| Interfaces, formats and register map fixed | met | `doc/interface.rst`, `doc/units.rst` |
| Bit-exact reference model and its tests | met | `make model-test`, 162 tests pass on 0688e49, the register shadow's restore reads included |
| Murphi models of the accumulate protocol | met | 19.2 M and 0.22 M states, no error, 15 of 15 planted bugs caught (`runs/murphi.md`) |
| Full-size RTL of every unit in the real top level | met | lint clean on 5af57d9 (`make lint`) |
| Unit tests written from the documents | met | 38 of 38 pass on ccb7aa3 and on 5af57d9 (`make unit`), with the lane control, lane frame, slot-record and (14,9) code tests new and the two FIFO capacity tests passing |
| Top-level testbench bit-exact against the model in CI | partly | the first two packets of dump 0 match the model in CI on 0688e49 (RTL of ccb7aa3); complete dumps run outside CI: on ccb7aa3's RTL `top_smoke` passes with all 260 packets and `top_skew_900` (DR-1), `top_header_corrupt` (DR-12), `top_lane_drift` (DR-11) and `top_lane_lost` with all 130; on 5af57d9, the latest RTL, `top_skew_900`, `top_header_corrupt` and `top_lane_lost` pass with all 130 and `top_smoke` has not run to its end (`runs/top_scenarios.md`, known issues 3 and 14) |
| Whole design synthesizes and packs for the device | met | `make synth`, `make pack` on 5af57d9 |
| Design fits the device | met | TRELLIS_COMB 80,400 of 83,640 (96.1%), TRELLIS_FF 65,952 (78.9%), DP16KD 136 of 208, MULT18X18D 96, TRELLIS_IO 143 of 365, on 5af57d9; 80,433 on ccb7aa3 (`runs/area_units.md`) |
| Each copy of triplicated state computes its own next state (DR-33) | met by the check | `make check-tmr` walks every copy's fan-in and passes with no module listed on 5af57d9 (221 triplicated registers in 663 copies, 70 blocks walked, none sharing), with the blind spots of known issue 4 |
| Placement of the full top level | met on 1a985a2 | legal placement in three steps, `make pnr`, seeds 1 to 3 (`runs/pnr_repair.md`, `runs/pnr_floorplan.md`); ccb7aa3 not placed |
| Routing of the full top level | met on seed 1 of 1a985a2 | seed 1 of df5c7a5 (RTL of 1a985a2) routes after 4,795 router2 iterations in 3.4 hours for wirelength alone (`runs/pnr_routed.md`), and seed 1 of 4382619 (the same RTL) after 5,750 in 4.4 hours with timing-driven refinement and routing, the committed flow since 764adcc (`runs/pnr_timing_driven.md`); seeds 2 and 3 did not route; ccb7aa3 not placed |
| Every clock at its target after routing | not met | best on seed 1 of 4382619 (RTL of 1a985a2), timing-driven: `clk_core` 57.61 MHz against 90, `clk_ctrl` 39.93 against 50, `clk_sram` 73.00 against 120, `clk_lane_l` 85.93 and `clk_lane_r` 82.97 against 150 (`runs/pnr_timing_driven.md`, known issue 1) |
| Clock crossings bounded in the routed delays (DR-7) | not met | `make crossings` on the routed seed 1 of df5c7a5: 182 problems in 2,497 crossings (`runs/pnr_routed.md`, known issue 16) |
| Bitstream packs | met on df5c7a5 | `ecppack --compress` on the routed seed 1's configuration, 1,770,991 bytes; `make bit` stops on the timing failure before it (`runs/pnr_routed.md`) |
| Triplicated copies in three separate placement regions | not met | built and checked (`make pnr PNR_REGIONS=1`), off by default (`runs/pnr_regions.md`, known issue 7) |
| Units out of context a third above their clocks | partly | met: lane core 208.1, 202.0 and 208.7 MHz against 200 on seeds 1 to 3 (`runs/lane_frame_verdict.md`), sequencer 126.6 against 120 (`runs/ooc_sequencer.md`), framer 104.7 and SPI port 125.1 against 66.7 (`runs/ooc_ctrl.md`), cell row 163.5 against 120 (`runs/tmr_array_store.md`), the plane's three read-modify-write rows 174.0 against 120 when recorded in cfb02c4 (`runs/ooc_plane.md`); not met: plane with drain 110.2, corner turn 99.8 and timebase 113.2 against 120, SRAM controller 126.3 against 160 (known issue 2) |

The packed design is 80,433 logic cells on ccb7aa3 against the requirements'
estimate of 50,500 LUTs. The estimate is not a target; `runs/area_units.md`
gives the cells of every unit beside its estimate, and `runs/synth_fit.md` the
earlier cuts from 105,868 cells.

A CI run of commit b107ad1 (RTL of 5af57d9) from a clean clone, with an empty
HOME, took 12 minutes (726 s) and ended with `ci: 11 passed, 0 failed` and no
listed known failure; its synthesis lane took 634 s, `check-tmr` passed with
no module listed, and all 38 unit tests passed. The run of 0688e49 (RTL of
ccb7aa3) before it took 836 s. Rows above that name no commit are from these
runs.

## Known issues

1. **The image has not been placed since its copies took their own
   next-state logic, and the last routed design misses every clock target.**
   With a next-state logic per copy the packed image is 80,433 logic cells of
   83,640 (96.2%) on ccb7aa3, against 68,413 (81.8%) before
   (`runs/area_units.md`). nextpnr 0.11's placers did not legalise the image
   at 81% without the three-step flow of `make pnr` (`runs/pnr_repair.md`),
   and at 96% it has not been tried. The cuts that would bring it near 70% are
   open: a decoder, frame parser, CRC and clamp time-shared by the four lanes
   of a group (the lanes are 20,265 LUT equivalents against an estimate of
   9,600), the event and error counts in block RAM under the (72,64) code, and
   the array's broadcast and gather registers shared by neighbouring cells.
   On 1a985a2's RTL, seed 1 routed with refinement and routing for
   wirelength alone after 4,795 router2 iterations (3.4 hours), at 45.67 MHz
   for `clk_core` (90 asked) (`runs/pnr_routed.md`), and with both
   timing-driven, the committed flow since 764adcc, after 5,750 iterations
   (4.4 hours), at 57.61 MHz for `clk_core`, 39.93 for `clk_ctrl` (50), 73.00
   for `clk_sram` (120), and 85.93 and 82.97 for the lane clocks (150)
   (`runs/pnr_timing_driven.md`). Hold was not examined and no other seed
   routed. The worst paths of those runs, the
   framer's count selection, the timebase into the sequencer and the lane
   control's shared next state, have been retimed out of context since, but
   not in a routed image. No bitstream is made by `make bit`, which stops on
   the timing failure.
2. **Units short of the one-third margin out of context**, which the full
   device takes back: the plane with its drain 110.2 MHz against 120 (the
   drain's grant loop through the lane's output vote, and the FIFO block RAM
   read into the syndrome, `runs/ooc_sequencer.md`), the corner turn 99.8 MHz
   against 120, limited inside its timebase, whose acquisition reaches 97 to
   113 MHz and whose start flag reaches the write groups at 118.8 MHz
   (`runs/ooc_corner_slots.md`, `runs/corner_timebase.md`), and the SRAM
   controller 126.3 and 130.6 MHz on seeds 1 and 2 against 160, limited by the
   preparation of its decision (`runs/ooc_sram_issue.md`). The clock-crossing
   FIFO's write side reaches 174.8 MHz against 200 in its framed logic. These
   were timed on the units' own commits before they were merged.
3. **Top-level simulation is slow**, about 0.5 to 1 simulated millisecond a
   minute, so a scenario takes 1.5 to 4 hours. CI runs the testbench's own
   checks and the first packets of `top_smoke`. Complete dumps run in `make full`.
   On ccb7aa3's RTL `top_smoke` and the four lane scenarios pass with every
   packet. On 5af57d9 `top_skew_900`, `top_header_corrupt` and `top_lane_lost`
   pass, and the other scenarios have not been run on it. On the lane control of ccb7aa3 (checkout 91c0b08) `top_reset_lane_left` and
   `top_reset_lane_right` pass with every packet, and with the model of
   4dc54f1 on 4382619's RTL `top_reload_defaults` passes. On 9cc2db3's RTL
   `top_smoke`, `top_reset_core`, `top_reload_shadow` (DR-4),
   `top_timebase_split`, `top_reload_middump` (DR-3) and `top_lane_restart`
   (DR-2) pass, on 1a985a2's `top_skew_900` (DR-1), `top_header_corrupt`
   (DR-12), `top_lane_drift` (DR-11) and `top_lane_lost`, and on 8cf97fc's
   `top_lane_errors`, `top_link_upset` (DR-20), `top_skew_outlier` and
   `top_timebase_nolock` (`runs/top_scenarios.md`). `top_m_write_late` and
   `top_m_change` (440 simulated ms, about 13 hours) have not been run to
   completion since the testbench fix.
4. **The triplication check has blind spots.** `make check-tmr` walks the
   fan-in of every copy and passes on 5af57d9, but it stops at any flip-flop,
   so an untriplicated register that feeds all three copies (the lane store's
   `staged_commit`, the array row's `start_q`, the drain's `request_fresh`)
   passes it (DR-35), and it takes logic fed only by LUT RAM as datapath, so a
   voter shared by the copies over memory reads is not caught. The SRAM
   sequencer's table vote sits in a kept module per copy for that reason. An
   upset of such a register is datapath and falls under the datapath
   campaign, which has not been run.
5. **The dump after a change of M lasts 64 to M + 63 short integrations**
   (83.9 ms to 10.08 s), outside the 100 ms to 10 s range, because boundaries
   stay on multiples of M x 256 spectra (DR-21 in the review table).
6. **Fault campaigns have not been run.** The harness of `tests/fault`
   drives the design behind the lane capture and flips a bit of any of 606
   triplicated register copies, 81 reset-chain copies and nine classes of RAM
   words, and its demonstration runs masked a timebase copy upset and counted
   one corrected SRAM word with every packet unchanged, and reported a planted
   accumulator upset (`runs/fault_harness.md`). It runs only about 1.5 times
   as fast as the real-port testbench, so `fault_protected` and
   `fault_datapath` are open, and with them the upsets of the tree nodes'
   leads (DR-29), the read chain (DR-30) and the registers added for timing
   (known issue 12). `framer_packets` never has a nonzero dropped count.
7. **Triplicated copies are not in separate placement regions by default.**
   `make pnr PNR_REGIONS=1` places each copy of the triplicated blocks in a
   rectangle of its own and checks it with `check_regions`, which passed on
   9cc2db3's seed 1, but the regions added 72% to the wire and router2 did
   not converge (`runs/pnr_regions.md`). The region scripts also know only
   the `g_copy[i].u_cell` and `u_chain` instances, so the lane control's
   per-copy next-state modules (`g_copy[i].u_next`) are not confined.
8. **Icarus cannot elaborate the design**: the unpacked-array parameters of
   `tile_pkg` and `xcorr_pkg` are not supported by Icarus 13, so the four-state
   check after reset has been run only on units with local copies.
9. **Assumed figures**: the DELAYF tap step (25 ps), the PLL phase convention
   of the forwarded and capture clocks, and the SRAM and board delays are
   assumed until hardware or data sheets confirm them.
10. **CI takes 12 to 23 minutes**, about the 20-minute aim and above it on a
    loaded machine: 12 minutes on b107ad1, 14 on 0688e49, 15 on d2b8257, 17 on 72affa0,
    19 on f6cfd7a and 23 on fdc0be7, which ran beside more place-and-route
    and simulation runs. Its lanes of checks run side by side, and the
    synthesis lane is the longest.
11. **The timebase's lane check ignores frames in the last 20 cycles of a
    block**, because it walks the lanes one a cycle there, and a block in
    which the timebase started too late for the whole walk counts as good
    (`runs/corner_timebase.md`). The sequencer's registered conditions assume
    block starts more than about 55 core cycles apart, which the review worked
    through for every way the timebase starts but which no test asserts.
12. **Registers added for timing are unprotected datapath.** The framer's
    count stage, the SPI port's read word, the SRAM controller's phase copy and
    candidate words, and the plane's held syndrome are single registers. An
    upset spoils one status byte in both byte paths alike, one register read,
    one SRAM operation or one word of one short integration, which the
    datapath campaign has still to show.
13. **The restore's uncorrectable counts depend on PLL lock order** (DR-32).
    If the control PLL locks more than about 0.25 us after the SRAM PLL, the
    restore's reads of a corrupted shadow reach the error log while it is in
    reset and are not counted. The testbench's PLL models lock together.
14. **Three reset scenarios fail.** On d902134 (RTL of 9cc2db3)
    `top_reset_control`, `top_reset_link` and `top_reset_sram` differ from
    the model where the reset meets the dump being read out (a dump number
    one ahead, a channel with zeroed sums and a complemented CRC, 59 packets
    more than expected). They have not been analysed further or run again.
    The lane resets pass since the first lock after a lane reset counts one
    relock, and `top_reload_defaults` since the model counts the restore's two
    uncorrectable SRAM 1 words, but on 91c0b08 and 4dc54f1, not yet on
    ccb7aa3's RTL (`runs/top_scenarios.md`).
15. **A read-chain upset adds false memory-error counts** (DR-30). A single
    upset that creates a read token in a row of the array spoils that
    channel's sums of the row, as any datapath upset may, and adds about
    fifty corrected and uncorrectable events to the dump's counts. A parity
    bit on the tokens would close it.
16. **The clock-crossing check fails on the last routed design** (DR-7). `make
    crossings` on the routed seed 1 of df5c7a5 finds 182 problems in 2,497
    crossings: 73 reads of the timebase snapshot by the register port, which
    the specification's crossing table does not list, 48 SRAM shadow records
    and write strobes above their 8.33 ns bound (up to 11.78 ns), 57
    dump-record crossings above their 20 ns bound (up to 29.91 ns) and 4
    core-domain paths into the SRAM readout's request hold registers that
    their row does not expect (`runs/pnr_routed.md`).
