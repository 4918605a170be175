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

Figures below name their commit. The latest RTL is that of 19b21f9. Since
5af57d9 the lanes of a group share one frame path, the array's quarter nodes
share operand and control registers, the error log keeps its lane counts in
block RAM, the corner turn, sequencer and SRAM controllers were cut and
retimed, every dump opened at a boundary lasts exactly its M, the link and
control resets were fixed, and the RTL takes forms Icarus can read. The long
top-level simulations ran on 532eb42, which has all of that but the Icarus
forms (known issue 8), the framer's and SPI port's voted reset (89f655e,
known issue 6) and the SRAM controller's per-copy table registers (DR-38 to
DR-40). Rows that name an earlier commit have not been run again. The CI run
is recorded at the end of this section.

| Target | State | Figure and record |
|---|---|---|
| Interfaces, formats and register map fixed | met | `doc/interface.rst`, `doc/units.rst`; gaps found by the register test (known issue 17) |
| Bit-exact reference model and its tests | met | `make model-test`, 168 tests pass on 532eb42, the dump lengths after a change of M included |
| Murphi models of the accumulate protocol | met | 19.2 M and 0.22 M states, no error, 15 of 15 planted bugs caught (`runs/murphi.md`) |
| Full-size RTL of every unit in the real top level | met | lint clean on 19b21f9 (`make lint`) |
| Unit tests written from the documents | met | 50 of 50 pass on 19b21f9 (`make unit`), with new tests of the shared frame path, the sequencer's dump lengths, the resets, the error log's RAMs and two SRAM controllers side by side under one upset |
| Top-level testbench bit-exact against the model in CI | partly | the first two packets of dump 0 match the model in CI on 19b21f9; complete dumps run outside CI (known issue 3): on 532eb42, the RTL of the density cuts, `top_smoke` passes with all 260 packets, `top_skew_900` (DR-1), `top_header_corrupt` (DR-12), `top_lane_drift` (DR-11) and `top_lane_lost` with all 130, `top_reset_control` with all 195, and `top_reset_link` and `top_reset_sram` with every packet of their cut dumps; on 19b21f9 the first 126 packets of `top_smoke` match the model where the run was stopped; `top_m_change` and `top_m_write_late` pass with 195 on d2055dc (`runs/top_scenarios.md`) |
| Register map through the SPI port at the top level | partly | `make top-regs` passes 152 checks and 26 restore checks on b379642's RTL, and records 11 cases the interface document leaves open (`runs/top_registers.md`, known issue 17) |
| Dump length 100 ms to 10 s | partly | every dump opened at a boundary lasts its M (100.93 ms to 10.0 s at flight values, `runs/dump_length_change.md`); dump 0 after a start and the dump after a reacquisition do not (known issue 5) |
| Reset of each domain alone | partly | `top_reset_control` (195 of 195 packets), `top_reset_link` (143) and `top_reset_sram` (144) pass on 532eb42 (`runs/top_scenarios.md`, `runs/reset_scenarios.md`), the lane resets on 91c0b08 and `top_reset_core` on 9cc2db3; control-reset writes and the first-cycle accesses after link and SRAM resets are unit tests (known issue 14) |
| Whole design synthesizes and packs for the device | met | `make synth`, `make pack` on 19b21f9 |
| Design fits the device | met | TRELLIS_COMB 73,539 of 83,640 (87.9%), TRELLIS_FF 58,914 (70.4%), DP16KD 140 of 208, MULT18X18D 96, TRELLIS_IO 143 of 365, on 19b21f9; 80,400 and 65,952 on 5af57d9 before the cuts (`runs/area_units.md`) |
| Each copy of triplicated state computes its own next state (DR-33) | met by the check | `make check-tmr` passes with no module listed on 19b21f9, with the blind spots of known issue 4 |
| Placement of the full top level | met on 532eb42 | legal placement in three steps, seed 1 (`runs/pnr_cuts.md`); 5af57d9 at 96% did not legalise (`runs/pnr_dense.md`) |
| Routing of the full top level | met on 1a985a2 only | seed 1 of 4382619 (RTL of 1a985a2) routed after 5,750 router2 iterations in 4.4 hours (`runs/pnr_timing_driven.md`); seed 1 of 532eb42 placed and was stopped in router2 at iteration 121 with 6,308 overused wires (`runs/pnr_cuts.md`) |
| Every clock at its target after routing | not met | best on seed 1 of 4382619 (RTL of 1a985a2): `clk_core` 57.61 MHz against 90, `clk_ctrl` 39.93 against 50, `clk_sram` 73.00 against 120, `clk_lane_l` 85.93 and `clk_lane_r` 82.97 against 150 (`runs/pnr_timing_driven.md`); 532eb42's estimates after placement are 67.82, 46.31, 92.90, 74.18 and 67.75 (`runs/pnr_cuts.md`, known issue 1) |
| Clock crossings bounded in the routed delays (DR-7) | not met | `make crossings` on the routed seed 1 of df5c7a5: 182 problems in 2,497 crossings (`runs/pnr_routed.md`, known issue 16) |
| Bitstream packs | met on df5c7a5 | `ecppack --compress` on the routed seed 1's configuration, 1,770,991 bytes; `make bit` stops on the timing failure before it (`runs/pnr_routed.md`) |
| Triplicated copies in three separate placement regions | not met | built and checked (`make pnr PNR_REGIONS=1`), off by default (`runs/pnr_regions.md`, known issue 7) |
| Units out of context a third above their clocks | partly | met on seeds 1 to 3: lane core 224.4, 217.3, 225.1 and shared frame path 202.1, 213.8, 206.2 MHz against 200 (`runs/lane_share.md`), sequencer 136.6, 137.0, 145.2 against 120 (`runs/dump_length_change.md`), cell row 149.4, 149.8, 149.8 against 120 (`runs/array_share.md`); on seed 1 error log 80.6 and framer 105.9 against 66.7 (`runs/error_log_ram.md`), SPI port 125.1 (`runs/ooc_ctrl.md`); not met: corner turn 118.8, 119.2, 118.2 and its timebase 119.1 on seed 2 against 120 (`runs/corner_area_timing.md`), SRAM controller 124.6, 125.7, 131.9 against 160 (`runs/sram_upset_fix.md`), plane with drain 110.2 against 120, FIFO write side 174.8 against 200 (known issue 2) |
| Planted bugs caught in CI | met | 12 rows drawn, 9 live, all 9 caught, one in the constraints and one in the flow settings (`make plant`, `make plant-netlist`, `runs/planted_bugs.md`) |
| Four-state run after reset | met | `make fourstate` in CI: no X or Z on any control output in 50 us after the last reset, on 19b21f9, with a planted reset loss caught (`runs/fourstate.md`) |
| Smoke test on the synthesized netlist | not met | fails on 532eb42's netlist (`runs/netlist_smoke.md`, known issue 18) |
| Fault campaigns | partly | one escape found and fixed, runs incomplete (`runs/fault_campaigns.md`, known issue 6) |
| Line coverage of 90% and the stated rates in full-length runs | not met | not run |

The packed design is 73,539 logic cells on 19b21f9 against the requirements'
estimate of 50,500 LUTs. The estimate is not a target; `runs/area_units.md` gives the cells of
every unit beside its estimate before and after the cuts.

A CI run of 19b21f9 from a clean clone, with an empty HOME, took 16 minutes
(933 s) on a loaded machine and ended with `ci: 15 passed, 0 failed` and no
listed known failure: 50 of 50 unit tests, 168 model tests, `check-tmr` with
no module listed (230 triplicated registers in 690 copies, 74 blocks walked),
the nine live planted bugs caught and the four-state run passing. Rows above
that name no commit are from this run.

## Known issues

1. **No clock meets its target in a routed image, and the image is still
   denser than nextpnr routes quickly.** The density cuts took the packed
   image from 80,400 logic cells (96.1%) and 65,952 flip-flops (78.9%) on
   5af57d9 to 73,441 (87.8%) and 58,846 (70.4%) on 532eb42, and 73,539 and
   58,914 on 19b21f9 (`runs/area_units.md`). At 96% the first placement step
   did not finish its legalisation in 91 minutes (`runs/pnr_dense.md`). At
   88% it legalised, and seed 1 of 532eb42 placed with estimates of 67.82 MHz
   for `clk_core`, 46.31 for `clk_ctrl`, 92.90 for `clk_sram`, and 74.18 and
   67.75 for the lane clocks (`runs/pnr_cuts.md`). Its router2 still had
   6,308 overused wires at iteration 121 when it was stopped, against 3,426
   at iteration 100 for 1a985a2's RTL, and the cause of the worse congestion
   has not been found. The best routed figures are still those of 1a985a2's
   RTL, timing-driven on seed 1: `clk_core` 57.61 MHz against 90, `clk_ctrl` 39.93
   against 50, `clk_sram` 73.00 against 120, and 85.93 and 82.97 for the lane
   clocks against 150 (`runs/pnr_timing_driven.md`). Hold has not been
   examined, no other seed has routed, and `make bit` stops on the timing
   failure. The cuts still open are a held-count RAM for the SRAM
   controllers' summed and dropped counts, which would remove most of the
   framer's count selection (about 1,400 LUT4), and the shared frame path's
   put stream fed straight into the lane store (about 200 LUT4 a group).
2. **Units short of the one-third margin out of context**, which the full
   device takes back: the corner turn 118.8, 119.2 and 118.2 MHz against 120
   on seeds 1 to 3, limited by the timebase's acquisition state into the write
   groups' event match and the lane synchronizer into the acquisition state
   (`runs/corner_area_timing.md`), the timebase alone 119.1 MHz on seed 2,
   the SRAM controller 131.8, 137.0 and 128.7 MHz against 160, limited by the
   table's write data from the decision vote and the phase-5 decode
   (`runs/sram_area_timing.md`), the plane with its drain 110.2 MHz against
   120 (`runs/ooc_sequencer.md`), and the clock-crossing FIFO's write side
   174.8 MHz against 200. These were timed on the units' own commits.
3. **Top-level simulation is slow**, about 0.5 to 1 simulated millisecond a
   minute, so a scenario takes 1.5 to 4 hours. CI runs the testbench's own
   checks and the first packets of `top_smoke`; complete dumps run in `make
   full`. On 532eb42, the RTL of the density cuts, `top_smoke`, the four lane
   scenarios and the three reset scenarios that failed before pass with
   every packet. 19b21f9 adds the Icarus forms, the voted reset of the framer
   and SPI port and the SRAM controller's per-copy table registers; on it
   the CI subset passes and the first 126 packets of `top_smoke` matched the
   model when the run was stopped. `top_m_change`
   and `top_m_write_late` pass on d2055dc. `top_reset_core`, the lane resets,
   the reloads, the timebase scenarios, `top_lane_errors`, `top_lane_restart`,
   `top_skew_outlier` and `top_link_upset` have not run on the RTL of the
   cuts; they last passed on commits from 8cf97fc to 91c0b08
   (`runs/top_scenarios.md`).
4. **The triplication check has blind spots.** `make check-tmr` walks the
   fan-in of every copy, but it stops at any flip-flop, so an untriplicated
   register that feeds all three copies (the lane store's `staged_commit`,
   the array row's `start_q`, the drain's `request_fresh`) passes it (DR-35),
   and it takes logic fed only by LUT RAM as datapath. The review of the
   density cuts found three such registers in the SRAM controller (DR-38 to
   DR-40) by a twin-controller test, not by the check. They, and a fourth
   found while fixing them (DR-50), are held per copy since 19b21f9, and the
   shadow-restore CRC registers read by all copies are still single (DR-51).
5. **Two dumps can still fall outside 100 ms to 10 s.** A dump opened at a
   boundary, the first after a change of M included, lasts exactly its M
   (`runs/dump_length_change.md`). Dump 0 after a start (configuration, core
   reset or reload) still ends at the next multiple of M x 256 spectra, so it
   lasts one block to M short integrations and is flagged partial, and the
   dump after a timebase reacquisition can reach M + 64 short integrations
   (10.08 s at M = 7629). A fix for dump 0 is worked out in the run record
   but would delay every scenario's first packet by up to a dump period.
6. **The fault campaigns are partial.** The protected campaign applied 5,459
   upsets to 595 of 663 triplicated register copies (4,246 bits), 83 of 87
   reset-chain copies and every RAM class on 6971bb1, and no copy held its
   upset 5 us later, but both runs stalled after 17 and 8 of 65 packets, so
   the later channels and the status packet were not judged. The stall was
   the one escape found: an upset in one copy of the link reset chain made
   the framer drop a taken response (`runs/fault_campaigns.md`). The framer's
   sum register and `spi_miso`'s enable now follow the vote of the reset
   copies (89f655e), and on that commit's tree the upset that stalled the
   readout is masked (`fault_bisect_1`, 10 of 10 packets). The protected runs
   have not been repeated after the fix. The datapath campaign put 18 upsets into eight units, with
   damage bounded where it was seen (one sum off by the flipped bit's weight,
   two packets sent with a deliberately wrong CRC), over 20 packets a run:
   weak evidence for 76,616 datapath bits. The upset task makes the harness
   4.6 times slower.
7. **Triplicated copies are not in separate placement regions by default.**
   `make pnr PNR_REGIONS=1` places each copy in a rectangle of its own and
   checks it with `check_regions`, which passed on 9cc2db3's seed 1, but the
   regions added 72% to the wire and router2 did not converge
   (`runs/pnr_regions.md`). The region scripts know only the
   `g_copy[i].u_cell` and `u_chain` instances, so the lane control's
   per-copy next-state modules (`g_copy[i].u_next`) are not confined.
8. **The form rewrite for Icarus is not fully proven equivalent.** The
   four-state run (`make fourstate`) needed array parameters, patterns and
   array-element fields rewritten in 21 RTL files (`runs/fourstate.md`).
   Yosys proved 11 modules equal to their old form; `lane_frame` (252 of
   1,466 cells) and `array_quad` (36 of 1,101) stay unproven and were
   reviewed only, and the sequencer, planes and corner turn did not finish.
   The image gained 8 LUT4 and 5 CCU2C. The long scenarios ran on 532eb42,
   the RTL before the rewrite.
9. **Assumed figures**: the DELAYF tap step (25 ps), the PLL phase convention
   of the forwarded and capture clocks, and the SRAM and board delays are
   assumed until hardware or data sheets confirm them.
10. **CI takes 12 to 25 minutes**, about the 20-minute aim and above it on a
    loaded machine: 16 minutes (933 s) on 19b21f9, 20 on 532eb42, where one
    unit testbench did not build after two merges (fixed in cdbc4f4), 12 on
    b107ad1, and up to 25 in branch runs beside a dozen other jobs. Its lanes
    of checks run side by side, and the synthesis lane is the longest.
11. **The timebase's lane check ignores frames in the last 20 cycles of a
    block**, because it walks the lanes one a cycle there, and a block in
    which the timebase started too late for the whole walk counts as good
    (`runs/corner_timebase.md`). The sequencer's registered conditions assume
    block starts more than about 55 core cycles apart, which the review worked
    through for every way the timebase starts but which no test asserts.
12. **Registers added for timing are unprotected datapath.** The framer's
    count stage, the SPI port's read word, the SRAM controller's phase copy and
    candidate words, the plane's held syndrome, the shared frame path's stage
    lane registers and the array's quarter-node registers are single. An upset
    spoils one status byte, one register read, one SRAM operation, one frame
    or up to four cells' sums of one short integration, which the datapath
    campaign has sampled only (known issue 6).
13. **The restore's uncorrectable counts depend on PLL lock order** (DR-32).
    If the control PLL locks more than about 0.25 us after the SRAM PLL, the
    restore's reads of a corrupted shadow reach the error log while it is in
    reset and are not counted. The testbench's PLL models lock together.
14. **Resets.** `top_reset_control`, `top_reset_link` and `top_reset_sram`
    pass with every packet on 532eb42 (`runs/reset_scenarios.md`), and the
    lane resets on 91c0b08, but `top_reset_core` and the lane resets have not
    run on the RTL of the cuts. A control reset within about 30 cycles of the
    status packet's interval clear cuts the error log's recording walk, so
    some lanes repeat the interval already sent (DR-41). `top_reset_sram`
    clears `RUN` over the reset, so no drain meets it; an SRAM reset during a
    drain and the first-cycle accesses after link and SRAM resets are covered
    only by unit tests. A link reset between the two controllers' landed-dump
    toggles of one dump is not tested.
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
    their row does not expect (`runs/pnr_routed.md`). It has not been run on
    a later routing.
17. **The interface document leaves outcomes open** (DR-48). The register
    test records the design's behaviour where the document gives none:
    reserved bits read as zero, `PASSES` of 0 or 3 and `DUMP_LENGTH` above
    16 bits refused, `LANE_COUNT` wrapping at 256 where the status packet's
    count saturates, a transfer whose `spi_cs_n` falls in a control reset
    taking effect from 480 ns after the reset write, and `STATUS` showing the
    timebase running 2.72 ms after lock against the specification's 1.31 ms
    acquisition (`runs/top_registers.md`). `make top-regs` runs in `make full`,
    not in CI (5 minutes and 7 to build).
18. **The smoke test fails on the synthesized netlist.** `make
    netlist-smoke` runs the first packets of `top_smoke` on the netlist with
    the Yosys ECP5 cell models. On 532eb42's netlist the timebase reports
    itself free-running from 1.503 ms, where the RTL runs on the lanes from
    2.814 ms, and no packet arrives in 13.9 ms. The cause has not been
    analysed (`runs/netlist_smoke.md`).
19. **Line coverage and the stated rates have not been measured.** `make
    top-coverage` exists, but the 22 top-level scenarios with coverage take
    longer than a working day, and the full-length rate runs (`full_rate`) are
    not written.
