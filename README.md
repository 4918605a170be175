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
    make pnr            # place and route on the committed seed with router1, with its report and picture (gives up after 6 h)
    make pnr PNR_REGIONS=0  # without the copies' stripes, check_regions not run
    make crossings      # every clock crossing of the routed design against its bound
    make ooc UNIT=name  # one unit out of context, a third above its clock
    make area           # logic cells of every unit, from a synthesis keeping the modules
    make area-packed    # cells of the packed image by module instance
    make array-equiv ARRAY_EQUIV_REF=<commit>  # the array cell proved equal to that of another commit
    make lane-equiv     # the lane control proved equal at its ports to its form before the narrower fields
    make sram-equiv SRAM_EQUIV_REF=<commit>  # the SRAM controller run beside that of another commit, outputs compared each cycle
    make corner-equiv   # the lane groups and corner turn run beside their form before the hand-over in turn, outputs compared each cycle
    make top-regs       # every register written and read through the SPI port at the top level
    make netlist-smoke  # the first packets of top_smoke on the synthesized netlist
    make plant-all      # every planted bug of the table

`build/` holds every result. It may be a link to a folder elsewhere, and the
make files create it when it is missing. A netlist is remade when the content
of its inputs changes.

Tools: Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, Verilator 5.046,
Icarus Verilog 13, Python 3.11 with NumPy and pytest, and rumur for the models.

## Status

Figures below name their commit. The latest RTL is that of 028d72c, and the
routed image is of it, seed 3 signed off (`runs/pnr_router1.md`). Since
d1c704e it mends a dump lost to a timebase reacquisition in blocks B + 1 to
B + 14 (DR-78, d7375b4), takes a second round of timing mends on the core,
SRAM and lane clocks (`runs/timing_core.md`, `runs/timing_sram.md`,
`runs/timing_lane.md`), and lets a capture take a slot up to 1.10 ns where
the window of 0.72 to 0.90 ns has none free (`runs/pnr_router1.md`). The
image routes with router1 on seeds 1 to 4, with no hold violation, and the
crossing check passes on all four. `clk_core` meets its target on seeds 2
and 3, `clk_ctrl` on all four, and `clk_sram` (100.57 to 109.24 MHz
against 120) and the lane clocks (up to 149.08 and 118.44 MHz against 150)
miss theirs (known issue 1). The long top-level scenarios ran on 5ecb7c6,
which has the mend of DR-78 but not the second round of timing mends, whose
changes of output timing are listed in `runs/top_scenarios.md`. Rows that
name an earlier commit have not been run again. The CI run is recorded at
the end of this section.

| Target | State | Figure and record |
|---|---|---|
| Interfaces, formats and register map fixed | met | `doc/interface.rst`, `doc/units.rst`; gaps found by the register test (known issue 17) |
| Bit-exact reference model and its tests | met | `make model-test`, 185 tests pass on 7b51594 in CI, the dump lengths after a change of M included; the model refuses a reacquisition, so the dumps after one are not compared (known issue 23) |
| Murphi models of the accumulate protocol | met | 19.2 M and 0.22 M states, no error, 15 of 15 planted bugs caught (`runs/murphi.md`) |
| Full-size RTL of every unit in the real top level | met | lint clean on 19b21f9 (`make lint`) |
| Unit tests written from the documents | partly | 117 pass on 028d72c, the routed RTL, with the seven listed misses failing as listed, among them `sequencer_restart_landing`, written for DR-78 and failing on f2ec5ef, and `sequencer_restart_hold` and `sequencer_sram_closing` with DR-78's rule; 116 pass on 044cc42 (d1c704e's RTL) in CI with the seven listed misses failing as listed, `framer_record_stage_upset`, `_clear_upset` and `_scrub_upset` among the passing since the mends of DR-76 and DR-77, and `framer_record_flagged_upset`, `_boundary` and `_check_upset` new; 110 pass on 7b51594 in CI, the acceptance tests of the repairs and of DR-57, DR-58 and DR-66 to DR-74 included, and seven are kept as listed misses (`UNIT_KNOWN_FAIL`): two review tests of the held-count store and `framer_record_upset` (known issue 20), `sram_upset_drain_head` (known issue 6), and `sram_core_landing_split`, `_split_odd` and `_split_queued` (known issue 23); the three record-path upset tests of DR-76 and DR-77 failed on dba6e86 and pass on c3dbf7c, where the 29 framer and sequencer tests, three of them new, were run alone and all but the listed `framer_record_upset` pass |
| Top-level testbench bit-exact against the model in CI | partly | on 5ecb7c6 (the mend of DR-78 before the second round of timing mends) `top_smoke` passes with 260 of 260 packets, `top_reset_control` with 195 of 195, `top_reset_link` with 143 and `reacquire_readout` with 130 of 130; on 028d72c `reacquire_before_landing` and `_late` (DR-78, failing on f2ec5ef) pass with 130 of 130 packets of dump 0 and dump 1 after it, and `top_repair_sram_pins` and `reacquire_hold_core_reset` pass (`runs/top_scenarios.md`, `runs/top_repairs.md`); on dba6e86 (d4d96de's RTL) `top_smoke` passes with 260 of 260 packets, `top_lane_lost` and `reacquire_readout` with 130 of 130; on d1c704e `top_repair_sram_pins`, `readout_core_reset`, `core_reset_short_zero` (65 of 65) and `reacquire_hold_core_reset` pass, and the testbench checks at every finish that the plane's registered copies of the sequencer's outputs are current (`runs/top_scenarios.md`, `runs/timing_core.md`); `top_smoke` passes with 260 of 260 packets on 87231a1 (125.33 ms in 172 minutes); the repairs' acceptance tests (`make top-repair`): `reacquire_readout` and `reacquire_readout_late` pass with 130 of 130 packets on 87231a1 and on e4b4282 (on e0079a2 they matched in 128 of 130, dump 0's status packets counting the scrub of never-written words), `reacquire_hold_core_reset` (DR-68) on e4b4282, having failed on cb598d5, and `core_reset_short_zero` with 65 of 65 on 87231a1, each having failed on 01d89c2, and `top_reset_core` passes with 195 of 195 on the start-flag branch (569ec64); `top_repair_sram_pins`, `top_repair_timebase_control`, `top_repair_timebase_core`, `top_dump_idle`, `top_enable_blocks`, `top_record_upset` and `readout_core_reset` pass on be5c2c1 and the four DR-59 upset plans on b464348, and `timebase_reacquire_dump` on b464348, `top_window_late` on b464348, each having failed before its repair (`runs/top_repairs.md`); `top_smoke` passes with 260 of 260 packets on a386bfb (every repair of the round but the stale retry), and with 260 of 260 packets on 9d27bea's RTL; the first two packets of dump 0 match the model in CI on 19b21f9; complete dumps run outside CI (known issue 3): on 532eb42, the RTL of the density cuts, `top_smoke` passes with all 260 packets, `top_skew_900` (DR-1), `top_header_corrupt` (DR-12), `top_lane_drift` (DR-11) and `top_lane_lost` with all 130, `top_reset_control` with all 195, and `top_reset_link` and `top_reset_sram` with every packet of their cut dumps; `top_smoke` passes with all 260 packets on the held-count branch (0907e69) and on the retimed corner and plane (35d735f), each before the merge; `top_m_change` and `top_m_write_late` pass with 195 on d2055dc (`runs/top_scenarios.md`) |
| Register map through the SPI port at the top level | partly | `make top-regs` passes 152 checks and 26 restore checks on b379642's RTL, and records 11 cases the interface document leaves open (`runs/top_registers.md`, known issue 17) |
| Dump length 100 ms to 10 s | partly | every dump opened at a boundary lasts its M (100.93 ms to 10.0 s at flight values, `runs/dump_length_change.md`); dump 0 after a start and the dump after a reacquisition do not (known issue 5) |
| Reset of each domain alone | partly | `top_reset_core` with 195 of 195 packets and `top_reset_sram` with 144 on dba6e86; `top_reset_core` passes with 195 of 195 packets on 569ec64 (f0b454c's RTL with the dump 0 start flag), 128.69 ms in 168 minutes; on 9d27bea's RTL `top_reset_core` and `top_reset_control` (195 of 195 packets each), `top_reset_sram` (144) and `top_reset_link` (143) pass with the new pin, snapshot and idle checks; `top_reset_control` (195 of 195 packets), `top_reset_link` (143) and `top_reset_sram` (144) pass on 532eb42 (`runs/top_scenarios.md`, `runs/reset_scenarios.md`), the lane resets on 91c0b08 and `top_reset_core` on 9cc2db3; control-reset writes and the first-cycle accesses after link and SRAM resets are unit tests (known issue 14) |
| SRAMs on 3.3 V banks at the top and bottom | not met, the package prevents it | SRAM 0 is on the top banks 0 and 1; SRAM 1 takes all 48 balls of bank 3 on the right edge and 10 of the 14 of bank 4 at the bottom, so 48 of its 58 pins sit on the right side beside the right harness's bank 2 (`doc/interface_pins.rst`, known issue 22) |
| Whole design synthesizes and packs for the device | met | `make synth`, `make pack` on 19b21f9 |
| Design fits the device | met | TRELLIS_COMB 73,104 of 83,640 (87.4%), TRELLIS_FF 58,989 (70.5%), DP16KD 144 of 208, MULT18X18D 96, TRELLIS_IO 143 of 365 on 028d72c, the routed RTL (`make fit`); 73,049 (87.3%) and 58,785 (70.3%) on d1c704e; 72,904 (87.2%) and 58,809 (70.3%) with the second round of lane clock mends (1cbc0a9, `make fit`, `runs/timing_lane.md`); TRELLIS_COMB 72,772 of 83,640 (87.0%), TRELLIS_FF 58,404 (69.8%), DP16KD 144 of 208, MULT18X18D 96, TRELLIS_IO 143 of 365 with the lane clock mends (d35103d, `make fit`, `runs/timing_lane.md`); 73,051 (87.3%) and 58,244 (69.6%) on 7b51594 (d4d96de's RTL) in CI; 72,334 (86.5%) and 58,067 on 29b9517 in CI, before the mends of DR-66 to DR-69; 72,395 (86.6%) and 58,073 on c15eda9, the RTL routed in `runs/pnr_router1.md`; 73,121 (87.4%) and 58,493 on 2ca8f48 and 73,767 (88.2%) and 59,115 on 5f73f22, each cut alone (`runs/area_packed.md`); 74,396 (88.9%) and 59,539 (71.2%) on 29ae28c (87231a1's RTL) in CI and again on cb598d5 in the same hour as 2ca8f48; 74,503 and 59,536 on f36d6fa, the RTL placed in `runs/pnr_area_cuts.md`; 76,465 (91.4%) and 59,827 on 01d89c2 (f0b454c's RTL) in the same hour as the cuts; 76,601 (91.6%) and 59,827 on b464348 (`make fit`); 76,197 (91.1%) and 59,417, IOLOGIC 65 and SIOLOGIC 67 with the SRAM pin registers on 9d27bea (reference placement of `runs/pnr_repairs.md`, cells by unit in `runs/area_packed.md`); 73,345 (87.7%) and 58,542 on 8ff8e54; 73,539 (87.9%) and 58,914 on 19b21f9; 80,400 and 65,952 on 5af57d9 before the cuts (`runs/area_units.md`) |
| Each copy of triplicated state computes its own next state (DR-33) | met by the check | `make check-tmr` passes with no module listed on 028d72c (241 triplicated registers in 723 copies, 7,980 flip-flops) and on 044cc42 in CI (241 triplicated registers in 723 copies, 7,989 flip-flops), on 7b51594 (240 in 720, 7,980 flip-flops) and on 29b9517 (239 in 717), with the blind spots of known issue 4 |
| Placement of the full top level | met without the copies' stripes | 028d72c legal on seeds 1 to 4 without the stripes, 14,793 flip-flops moved by the repair on seed 3, every capture in the first window (`runs/pnr_router1.md`); d1c704e legal on seeds 1 to 4 without the stripes, 14,855 flip-flops moved by the repair on seed 3 (`runs/pnr_router1.md`); c15eda9 and cb598d5 legal on seeds 1 to 4 without the stripes, 14,967 and 15,164 flip-flops moved by the repair on seed 1 (`runs/pnr_router1.md`); with the stripes legal on seeds 2 and 4 of 9d27bea's RTL but not 1 and 3 (`runs/pnr_repairs.md`, known issue 7) |
| Routing of the full top level | met | router1 routes 028d72c (73,104 logic cells) on seeds 1 to 4 in 2,966 to 3,305 s; router1 routes d1c704e (73,049 logic cells) on seeds 2 to 4 in 33 to 56 minutes, seed 1 lost unfinished at 26 overused wires, and dba6e86 on seeds 1 to 4 in 31 to 34 minutes; router1 routes c15eda9 (72,395 logic cells) on seeds 1 to 4 in 34 to 37 minutes and cb598d5 (74,396) on seeds 1 to 4 in 39 to 51 minutes, without the stripes (`runs/pnr_router1.md`); router2 did not route any RTL since 9d27bea (`runs/pnr_area_cuts.md`, `runs/pnr_repairs.md`) |
| Every clock at its target after routing | not met, `clk_core` met on two seeds of four | 028d72c, seeds 1 to 4: `clk_core` 89.98, 94.06 (met), 93.37 (met) and 86.78 MHz against 90, `clk_sram` 100.57 to 109.24 against 120, `clk_ctrl` 50.56 to 54.13 against 50 (met), `clk_lane_l` 128.35 to 149.08 and `clk_lane_r` 110.27 to 118.44 against 150, no hold violation; f2ec5ef, seeds 2 to 4: `clk_core` 75.52 to 87.73, `clk_sram` 82.58 to 84.35; d1c704e, seeds 2 to 4: `clk_core` 89.09, 90.76 (met) and 88.33 MHz against 90, `clk_sram` 84.59 to 84.90 against 120, `clk_ctrl` 53.46 to 56.42 against 50 (met), `clk_lane_l` 109.84 to 116.14 and `clk_lane_r` 107.09 to 116.36 against 150; dba6e86, seeds 1 to 4: `clk_core` 62.18 to 73.66, `clk_sram` 79.07 to 89.00, lanes 90.16 to 109.58; c15eda9, seeds 1 to 4: `clk_core` 61.45 to 69.32 MHz against 90, `clk_sram` 76.99 to 85.10 against 120, `clk_ctrl` 53.97 to 54.99 against 50 (met), `clk_lane_l` 106.13 to 113.97 and `clk_lane_r` 92.58 to 98.99 against 150; cb598d5, seeds 1 to 4: `clk_core` 64.70 to 75.41, `clk_sram` 78.15 to 81.53, `clk_ctrl` 57.00 to 60.03 (met), lanes 87.71 to 106.55; no hold violation in nextpnr's analysis on any of the eight (`runs/pnr_router1.md`, known issue 1) |
| Clock crossings bounded in the routed delays (DR-7) | met on 028d72c | the crossing check passes on seeds 1 to 4 of 028d72c (2,552 crossings, closest 18.47 ns against 20.00 ns) and on seeds 2 to 4 of d1c704e (2,528 crossings, closest 17.68 ns against 20.00 ns); on dba6e86 it passed on seeds 1 and 2 and failed on 3 and 4 with the SRAM shadow record at up to 8.77 ns against 8.33; the crossing check passes on seeds 3 and 4 of c15eda9 (2,532 crossings) and on seeds 1 to 4 of cb598d5 (2,928 crossings, with the rows of 6cae74d), and fails on seeds 1 and 2 of c15eda9 with one SRAM shadow-record crossing at 8.58 and 8.54 ns against 8.33 ns (`runs/pnr_router1.md`, `runs/crossings_router1.md`, known issue 16) |
| Bitstream packs | met | `ecppack --compress` on the configurations of 028d72c's seeds 1 to 4 (1,795,189 to 1,799,528 bytes) and of d1c704e's seeds 2 to 4 (1,795,153 to 1,801,135 bytes) and dba6e86's seeds 1 to 4; `ecppack --compress` on the configurations of c15eda9's seeds 1 to 4 (1,781,682 to 1,783,431 bytes) and cb598d5's seeds 2 to 4 (`runs/pnr_router1.md`); `make bit` stops on the timing failure before it |
| Triplicated copies in three separate placement regions | partly | on 9d27bea's RTL the stripes legalise on seeds 2 and 4 only (`runs/pnr_repairs.md`); default in `make pnr`, `check_regions` passing on seeds 1 and 2 of 19b21f9's RTL (`runs/pnr_regions.md`, known issue 7) |
| Units out of context a third above their clocks | partly | on the second round of mends, seeds 1 and 2: plane with drain 120.9, 123.0 against 120, corner turn 125.0, 123.4 against 120, SRAM controller 129.3, 132.4 against 160 (not met) (`runs/timing_core.md`, `runs/timing_sram.md`); on the timing mends: plane with drain 125.3, 130.3, 121.3 MHz against 120, sequencer 131.0, 126.8, 128.3, shared frame path 223.4, 217.5, 229.3 against 200, frame store 209.6, 207.8, 225.8 (lane clock) and 159.6, 167.8, 150.9 (core clock), with the second round's lane mends on seeds 1 and 2 shared frame path 217.5, 218.2 and frame store 231.5, 216.9 (lane clock) and 144.4, 148.9 (core clock), SRAM controller 136.2 and 138.5 against 160 (not met) (`runs/timing_core.md`, `runs/record_upsets.md`, `runs/timing_lane.md`, `runs/timing_sram.md`); met on seeds 1 to 3: lane core 222.2, 225.5, 217.3 with the narrower lane control (`runs/area_packed.md`) and shared frame path 202.1, 213.8, 206.2 MHz against 200 (`runs/lane_share.md`), sequencer 136.6, 137.0, 145.2 against 120 (`runs/dump_length_change.md`), cell row 149.4, 149.8, 149.8 against 120 (`runs/array_share.md`), plane with drain 125.3, 130.3, 121.3 against 120 (`runs/timing_core.md`); on seed 1 error log 80.6 and framer 105.9 against 66.7 (`runs/error_log_ram.md`), SPI port 125.1 (`runs/ooc_ctrl.md`); drain FIFO 202 to 216 MHz write, 220 to 229 read (`runs/ooc_units.md`); not met: corner turn 126.4, 119.3, 122.4 against 120 on 35d735f, SRAM controller 125.2 and 114.3 against 160 with the held-count store (`runs/held_count_ram.md`) (known issue 2) |
| Planted bugs caught in CI | met | 14 rows drawn, 9 live, all 9 caught on 6332049 (`make plant`, and `make plant-netlist` in CI), two in the constraints and one in the flow settings; rows 2 and 6 left with their line of the event counter (`runs/planted_bugs.md`) |
| Four-state run after reset | met | `make fourstate`: no X or Z on any control output in 50 us after the last reset, on 028d72c and on 19b21f9 in CI, with a planted reset loss caught (`runs/fourstate.md`) |
| SRAM pad paths against the external timing budget | met on one seed of four | `make sram-pads-routed` on 028d72c: seed 3 260 of 260 pad paths within the budget (captures 0.722 to 1.286 ns), seeds 1, 2 and 4 with one, two and five SRAM 0 captures on router detours at 1.309 to 1.476 ns (known issue 16); on d1c704e: seed 2 260 of 260 pad paths within the budget (captures 0.736 to 1.253 ns), seeds 3 and 4 259 of 260, one SRAM 0 capture on a router detour at 1.621 and 1.906 ns (known issue 16); dba6e86 with 29b9517's three-tile rule: 12 to 18 faults on seeds 1 to 4; `make sram-pads-routed` on seed 1 of dba6e86's RTL with the captures on slots chosen by the shortest route (router1, no stripes): 260 of 260 pad paths within the budget, captures 0.736 to 1.266 ns; main's flow on the same netlist: 242 within, 17 SRAM 1 captures at 0.442 to 0.696 ns and one SRAM 0 capture at 1.328 ns; with 323fc82's flow 248 of 260, the 12 faults ten SRAM 1 captures at 0.402 to 0.659 ns and one capture of each SRAM at 1.494 and 1.769 ns; 194 within and 66 outside, every one a read capture at up to 5.222 ns, when the placer chose the captures' places (`runs/sram_pads.md`); `make sram-pads`: SRAM controller 0 routed alone on the pin plan's sites, 130 of 130 pad paths within the budget, capture 0.756 to 1.118 ns, on b464348; other seeds and the stripes not routed with the captures on such slots (known issue 23) |
| Smoke test on the synthesized netlist | not met | with a DP16KD model both packets arrive on 503e60a's netlist, one with a false loss flag from the drain lane's netlist (`runs/netlist_smoke.md`, known issue 18) |
| Fault campaigns | partly | protected on de22809's plans (028d72c's RTL): 11,110 upsets over every bit of all 723 triplicated register copies, 93 reset-chain copies and every RAM class, all masked; datapath runs 5 and 6 of the new plans without a stall, two and three packets differing, not bisected; runs 1 to 4 and 7 to 12 not run (`runs/fault_campaigns.md`); protected on d1c704e's plans (15d766b): 11,123 upsets over every bit of all 723 triplicated register copies, 93 reset-chain copies and every RAM class, all masked (`runs/fault_campaigns.md`); datapath runs 1 to 4 on them without a stall, one corner clamp upset changing one antenna's sums in every channel of one dump (not bisected); protected on 87231a1 with plans made again: 11,488 upsets over every bit of all 753 triplicated register copies and 93 reset-chain copies and every RAM class, all masked, every packet equal but for corrected counts; datapath on 87231a1: all 12 runs, no stall, misalignment or lost cadence; one upset in run 3 spoiled five short integrations of one channel (DR-74), masked since the drain head's uncorrectable flag is held twice (`fault_bisect_9`); the head's other fields are still single, and a packet lost to one framer register costs a channel's whole dump with one pass (`runs/fault_campaigns.md`, known issue 6); the RTL has changed since, and the plans were drawn again from d4d96de's sites (720 triplicated register copies, 93 reset-chain copies) but not run |
| Stated rates in a full-length run | met | `make full-rate` at M = 77 on 19b21f9's RTL: 6.6000 G products/s, 131.26 of 168 M SRAM words/s, each readout ending 43.5 ms before the next dump ends (`runs/rates.md`) |
| Line coverage of 90% | met as a lower bound | 2,866 of 3,183 lines (90.0%) on the 22 scenarios cut at 15 and 20 minutes, 19b21f9's RTL (`runs/coverage.md`, known issue 19) |

The packed design is 73,345 logic cells on 8ff8e54's RTL against the requirements'
estimate of 50,500 LUTs. The estimate is not a target; `runs/area_units.md` gives the cells of
every unit beside its estimate before and after the cuts.

A CI run of ff66087 (028d72c's RTL) from a clean clone, with an empty HOME,
took 26 minutes (1,565 s) beside place and route, fault runs and
simulations and ended with `ci: 18 passed, 0 failed`: 117 unit tests
passing and the seven tests of known issues 6, 20 and 23 failing as listed,
185 model tests, `check-tmr` with no module listed (241 triplicated
registers in 723 copies, 7,980 flip-flops), `check-merges`, `netlist-models`
and `netlist-rams`, the planted bugs caught, the four-state run and the first
packets of `top_smoke` passing, and the image packing to 73,104 logic cells
(87.4%) and 58,989 flip-flops. The CI run of 4a4cf11 before it failed at
`plant`, whose rows 2 and 6 named a line the event counter no longer has
(`runs/planted_bugs.md`). Later commits change documents only. A CI run of
044cc42 (d1c704e's RTL) passed 18 of 18 with 116 unit tests in 1,295 s.
A CI run of 7b51594 (d4d96de's RTL) ended the same with 110 unit tests
passing and ten listed, and 73,051 logic cells. Rows above that name no
commit are from that run.

## Known issues

1. **`clk_sram` and the lane clocks miss their targets in the routed image,
   and `clk_core` meets its target on two seeds of four.** 028d72c, with a
   second round of timing mends on every clock, routed on seeds 1 to 4 with
   router1 (73,104 logic cells, 87.4%, no hold violation): `clk_core` 94.06
   and 93.37 MHz against 90 on seeds 2 and 3, 89.98 and 86.78 on seeds 1 and
   4, `clk_sram` 100.57 to 109.24 against 120, `clk_ctrl` 50.56 to 54.13
   against 50, `clk_lane_l` 128.35 to 149.08 and `clk_lane_r` 110.27 to
   118.44 against 150 (`runs/pnr_router1.md`). d1c704e reached `clk_sram`
   84.59 to 84.90 and the lanes 107.09 to 116.36. `clk_sram`'s worst paths
   are now the CRC compare, the count RAM's write and the decoder into the
   add copies' base (8.7 to 9.9 ns), and behind them the head's reset chain,
   whose join of the SRAM and core resets the mapping shares between the two
   controllers. `clk_lane_r`'s worst group is each lane control's
   triplicated state (619 to 743 endpoints at 8.2 to 8.6 ns), whose copies
   take their reset through an inverter that the mapping shares between
   the lanes of a group, the cause the lane store's hold chains removed
   there; the frame stage behind the decoder (`field_ring`, up to 8.0 ns)
   is not mended either. Seven attempts have missed the clocks: the
   wirelength-driven flow (`runs/pnr_routed.md`), the timing-driven one
   (`runs/pnr_timing_driven.md`), the density cuts with registers kept
   apart (`runs/pnr_cuts.md`, `runs/pnr_merges.md`), the exact area cuts
   (`runs/pnr_area_cuts.md`), router1 on two area levels and two rounds of
   timing mends (`runs/pnr_router1.md`). `make pnr` and `make bit` stop on
   the timing failure, after nextpnr has written the configuration, and
   `ecppack --compress` packs it. Logic rectangles for the lane groups and
   SRAM controllers kept the static placer's legalisation busy for 90
   minutes and are not in the flow.
2. **Units short of the one-third margin out of context**, which the full
   device takes back: the corner turn 126.36, 119.26 and 122.44 MHz against
   120 on 35d735f, short on seed 2 through the timebase's registered
   wrap-step vote; the SRAM controller 129.27 and 132.35 MHz against 160
   on seeds 1 and 2 of the second round, limited by the channel table's
   write from the decision (`runs/timing_sram.md`). The
   drain FIFO meets both its clocks; the framed FIFO on the lane clock that
   missed before has no instance.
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
   (`runs/top_scenarios.md`). On the RTL of 2ca8f48, whose lane stores hand
   their words over in the corner turn's turn, `top_lane_lost` and
   `top_skew_900` pass with 130 of 130 packets and the first 2 packets of
   `top_smoke` match; no other scenario has run on it (`runs/area_packed.md`).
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
6. **Datapath upsets that still break the bound of one short integration.**
   On 87231a1, with plans made again, the protected campaign masked all 11,488
   upsets over every bit of all 753 triplicated register copies and 93
   reset-chain copies, the sequencer's hold and close state and the SRAM
   controllers' start flag and its chains included, and every RAM class.
   Every packet equals the fault-free run's but for corrected counts. The one
   copy judged still holding its upset was in reset from a chain upset at
   that instant (`fault_bisect_7`, `fault_bisect_8`). The twelve datapath runs
   found no stall, misalignment or lost cadence. In run 3 one upset of SRAM
   controller 1's single `drain_uncorrectable` register lost 5 of the 26 short
   integrations of dump 1's channel 16 (DR-74): the false flag spoiled the
   short integration being drained, and the rule of write or add dropped the
   channel's earlier ones in the dump with it. The flag is now held twice at
   both of its stages and acts only when both copies are set, and
   `fault_bisect_9` is masked. The drain head's header bit, channel, product
   and valid flag are still single and do the same, which
   `sram_upset_drain_head` shows (a listed miss in `UNIT_KNOWN_FAIL`). In
   runs 7, 9, 11 and 12 one upset in the framer lost one packet, counted in
   memory 6 except in run 11 (`symbol_strobe`, `fault_bisect_14`). With one pass
   such a packet is a channel's whole dump, so the bound holds only with two
   passes (`runs/fault_campaigns.md`). An upset of the framer's `crc` or
   `mismatch_seen` still sends a bad-CRC packet that no count records. The
   held-count store's words are not among the RAM
   classes (DR-55). `compare.py` reads only the bytes the receiver wrote, so
   it passes a packet that the receiver marked damaged by a code error.
   `fault_bisect_2`, kept from 6971bb1, still flips bits 32 to 37 of a lane
   control copy, which the fault harness refuses, and 9 of its
   lines name the lane stores' lane tags, which 2ca8f48 removed. These
   campaigns ran on 87231a1's RTL. The plans were drawn again from
   d1c704e's sites (15d766b: 723 triplicated register copies, the plane's
   triplicated epoch start and the drain lane's new state bit among them),
   and the protected campaign on them masked all 11,123 upsets over every bit
   of those copies, the 93 reset-chain copies and every RAM class
   (`runs/fault_campaigns.md`). Datapath runs 1 to 4 of the new plans found
   no stall or lost cadence; two framer upsets each lost one packet, counted
   in memory 6, a held-count store word read as 65,535 in one status count,
   and one upset of the corner write's clamp flag changed antenna 14's sums
   in every channel of one dump, not bisected. Runs 5 to 12 were not run,
   and the single registers added for timing (known issue 12) have been
   sampled only by these four.
7. **The copies' stripes cost wire and do not route.** `make pnr` places
   each copy of 39 blocks in a stripe of its own, four tiles from its
   neighbours (837 per-copy instances in 13 forms, `u_next` included), and
   fails on a cell outside. The stripes add 47% to the refined wire on seed 1
   (58% on seed 2), take the `clk_sram` estimate from 97.87 to 63.33 MHz, and
   router2 levels out near 72,000 overused wires (`runs/pnr_regions.md`).
   On the repaired RTL of 9d27bea, at 91% of the logic cells, the stripes of
   44 blocks do not even legalise on seeds 1 and 3, where the three
   rectangles of the SRAM 1 controller find no room, and on seeds 2 and 4
   they double the wire of the unconstrained placement and router2 starts at
   135,534 overused wires on seed 2 (`runs/pnr_repairs.md`).
   Next-state logic written inline in a `g_copy` block has no instance of its
   own and is not confined, and the form check runs in `make pnr`, not in CI.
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
    through for every way the timebase starts but which no test asserts. The
    plane takes the sequencer's outputs a cycle late and relies on them
    changing only in those first cycles of a block, while its first finish
    comes about 215 cycles after the block start. The top-level testbench
    checks this at every finish of every scenario, and only the first packets
    of `top_smoke` have run with the check.
12. **Registers added for timing are unprotected datapath.** The framer's count
    stage, the SPI port's read word, the SRAM controller's phase copy,
    candidate words, output-enable flip-flops (`pin_run`), shadow record
    half, scrub step (`scrub_step`, `scrub_jump`) and count RAM read stage
    (`count_word`), the plane's held
    syndrome, the shared frame path's stage lane registers, its frame-stage
    classes and steps, its registered verdict,
    count events and put enables, the frame store's lane number in turn (which
    selects the staged word and decides the staging and the lanes' waits) and
    the array's quarter-node registers are single. An upset spoils one byte of
    the status packet's memory, lost or lane fields or one packet's empty or
    lost flag (the count stage's other bytes reach the two byte paths in
    different cycles, so their packet is discarded), one register read, one
    SRAM operation, one frame or up to four cells' sums of one short
    integration, which the datapath campaign has sampled only (known issue 6).
    An upset of the shadow record's half spoils that SRAM's copy of the record,
    which the restore's CRC refuses. An upset of the scrub step moves the walk,
    as one of the walk's position does. An upset of the count RAM read
    stage is one error in the codeword read, which the decoder corrects. So
    are the register stages before the corner, plane, drain FIFO
    uncorrectable and loss counters and the counters' registered event
    numbers, the corner and plane counts' Gray registers after their
    counters, the plane's copies of
    the sequencer's dumps in flight and its next grid number, the registered
    syndrome behind the drain's output count, the rows' busy flags and the
    read path's arrival flags. An upset there miscounts one word, spoils a
    corner or plane count of up to two status intervals and can set the sticky
    uncorrectable error bit (as an upset of the counter's own Gray register
    can), misfiles one
    finishing short integration, or lets one drain read meet the update and
    take a wrong word. An upset of an arrival flag, like one of the read
    path's valid flags it is taken from, can also make a lane count an arrival
    that was never issued, so that its count of reads in flight never returns
    to zero and the lane sends no further header until a core reset. None of
    these registers has been in a campaign. The lane store's slot and place of
    a read on its way to the memory are single like the place itself, and an
    upset there spoils one frame of that lane. Between the store's decoder and
    the bank a word carries its check bits and syndrome since 2ca8f48, so an
    upset there leaves one wrong bit in the bank word, which its read corrects
    and counts.
13. **The restore's counts and the PLL lock order** (DR-32) are settled
    since the SRAM reset waits for the control domain's release
    (`sram_reset_order`); `top_reload_defaults` has not run on it.
14. **Resets.** `top_reset_control`, `top_reset_link` and `top_reset_sram`
    pass with every packet on 9d27bea's RTL (`runs/top_repairs.md`) and on
    532eb42 (`runs/reset_scenarios.md`), and `top_reset_core` with 195 of
    195 on 9d27bea. `top_reset_core` passes with 195 of 195 and
    `top_reset_sram` with 144 on dba6e86 (d4d96de's RTL); `top_reset_control`
    and `top_reset_link` have not run on b464348 or later, whose SRAM landing
    after a reset changed, and the lane resets have not run on the RTL of the
    cuts. A recording walk owed before a control reset
    now runs to its end through it (DR-41, `error_log_counts`). `top_reset_sram`
    clears `RUN` over the reset, so no drain meets it; an SRAM reset during a
    drain and the first-cycle accesses after link and SRAM resets are covered
    only by unit tests. A link reset between the two controllers' landings of
    one dump is tested at the framer's ports (`framer_landing_split`), not at
    the top level, where the reset cannot be placed that finely from SPI.
15. **A read-chain upset** (DR-30) no longer adds false counts, since each
    read token carries a check bit (`array_block_token`). An upset of a real
    token makes that pair read zero in the later cells of its row, one
    channel of one row, with no count.
16. **SRAM 0 captures over their 1.3 ns on three seeds of four.** The
    crossing check (DR-7, DR-54) passes on seeds 1 to 4 of 028d72c (2,552
    crossings, closest 18.47 ns against 20.00 ns) and on seeds 2 to 4 of
    d1c704e. The routed pad check passes on seed 3 of 028d72c with 260 of
    260 paths, but on seeds 1, 2 and 4 router1 took one, two and five SRAM
    0 read captures' routes on the top edge on detours to 1.309 to 1.476 ns
    against the budget's 1.3 ns, from slots whose shortest route is within
    0.72 to 0.90 ns (`runs/pnr_router1.md`). The table of shortest routes
    bounds the fast end, not the router's detours.
17. **Interface outcomes.** The outcomes the register test recorded are
    written into the interface document (DR-48), and a transfer whose
    `spi_cs_n` falls in a control reset is now ignored. A write before the
    shadow restore ends discards the other two restored registers and
    rewrites both shadow copies. `make top-regs` runs in `make full`, not in
    CI.
18. **The smoke test fails on the synthesized netlist.** The Yosys ECP5
    library declares DP16KD with no behaviour, so every block RAM read zero
    and the timebase free-ran; a model in `sim/netlist` fixes that and two CI
    checks hold it (`netlist-models`, `netlist-rams`). Both packets now
    arrive, but the netlist of `drain_lane` reports channel 0 lost at its
    first deadline (flags 33 against 1), which the RTL does not. The line
    behind it has not been found (`runs/netlist_smoke.md`).
19. **Line coverage is a lower bound.** 90.0% (2,866 of 3,183 lines) from
    the 22 scenarios cut at 15 and 20 minutes (`runs/coverage.md`), one line
    above the target; the full scenarios with coverage have not run.
20. **Review findings of the held-count store** (DR-53 to DR-56,
    `runs/review_held_counts.md`), each a failing unit test listed in
    `UNIT_KNOWN_FAIL`: a store word rewritten by a refresh before its sweep
    is never counted (DR-53); the fault campaign lacks the store (DR-55).
    The two framer upsets of that review that stopped the readout (DR-57,
    DR-58) are fixed, and their tests pass. Also listed is
    `framer_record_upset`, which expects one corrected count for an upset of
    the framer's copy of the dump record made in a quiet part; the sequencer
    rewrites that word from its own copy before the framer reads it, so
    nothing is counted. Counting it would need a read port on the framer's
    copy in the core domain, about 250 LUTs by estimate.
21. **Runs on the merged RTL.** On dba6e86 (d4d96de's RTL) `top_smoke`
    passes with 260 of 260 packets, `top_reset_core` with 195 of 195,
    `top_reset_sram` with 144, and `top_lane_lost` and `reacquire_readout`
    with 130 of 130 (`runs/top_scenarios.md`). On d1c704e, the routed RTL,
    only `top_repair_sram_pins`, `readout_core_reset`, `core_reset_short_zero`
    and `reacquire_hold_core_reset` and the CI subset have run: the complete
    `top_smoke`, `reacquire_readout` and `top_lane_lost` were started on it
    and lost unfinished when the disk filled. `top_reset_control` and
    `top_reset_link` last passed on 532eb42 and 9d27bea's RTL, and the lane
    and reload scenarios on 532eb42 and earlier. `check_merges` passes with
    three named exceptions: the timebase's `wrap`, which reaches every write
    group by design, the control domain's readout level, which crosses into
    both SRAM controllers by design, and the broadcast's per-row `lead` bits,
    which synthesis still joins into one flip-flop for the three array rows.
    The runs of `runs/pnr_merges.md` placed without the copies' stripes,
    which are now the default.
22. **SRAM 1 is not on the top and bottom banks.** The requirements place
    both SRAMs on 3.3 V banks at the top and bottom, and the package prevents
    it for SRAM 1. Its port needs 58 pins, and the bottom edge bonds only 27
    balls, of which the 13 of bank 8 are kept for configuration and 14 of bank
    4 are free. SRAM 0 takes the top banks 0 and 1. SRAM 1 takes all 48 balls
    of bank 3 on the right edge and 10 of the 14 of bank 4, so 48 of its 58
    pins sit on the right side, beside bank 2, which carries the right antenna
    harness. The board must route SRAM 1 to the lower right edge, and the right
    harness's connector and routing must leave bank 3's balls free for it. The
    pins stay where they are and the requirement is not eased.
23. **What the repairs of the top-level faults leave open.** Each repair has
    an acceptance test that failed before it (test plan), and these cases
    remain:
    - An SRAM reset after a boundary keeps the ended dump and lands it once,
      flagged partial, in every case the acceptance tests drive, and the next
      dump in that buffer waits for all 32 channels. A dump whose end the
      reset removed lands when that channel's header of the next dump arrives,
      up to 16 blocks late. A second SRAM reset in the one `clk_sram` cycle
      between a header that finds a channel's end missing and the mark it sets
      loses that end, and the dump never lands. Dump 65,536 and every 65,536th
      after it is taken for dump 0, so a reset while the dump before it lands
      can lose that dump. The channel table is written in the cycle a reset
      begins from state that the reset clears asynchronously, so such a reset
      can change an ended mark; how often is not known.
    - The scrubber counts an error only in a word whose channel's write/add
      flag is set, that is, a word holding sums of its buffer's dump. Words
      that no short integration has written since configuration, such as the
      channels that a partly written first dump of a buffer never reached,
      are scrubbed but counted in no status packet, and neither are the words
      of a spoiled channel or those of a buffer that an SRAM reset emptied.
      The flags come from a fourth, single copy of the table's flags, so one
      upset there can decide wrongly whether one error counts until the
      table's walk rewrites its word. `reacquire_readout` and
      `reacquire_readout_late`, which failed on e0079a2 with dump 0's status
      packets counting the never-written words of buffer 1, pass with 130 of
      130 packets on e4b4282.
    - The SRAM read capture registers cannot go into the I/O cells, because an
      ECP5 I/O cell has one clock and the data pads' output registers take
      `clk_sram` while the capture takes `clk_cap`. `make sram-pads` holds them
      within three tiles of their pads by placement regions, which stalled
      the reference placement of the whole image. There the placement repair
      puts each capture flip-flop within four tiles of its pad on the slot
      whose shortest route in nextpnr's delay model is least within 0.72 to
      0.90 ns, or up to 1.10 ns where that window has no free slot, and the
      final run binds it fixed. On seed 3 of 028d72c all 72 captures then
      arrive within the budget's 0.7 to 1.3 ns, and on seeds 1, 2 and 4 all
      but one to five, which router1 took on detours to 1.309 to 1.476 ns
      (known issue 16). The stripes
      have not been routed with this rule.
      nextpnr does not time an I/O-cell register through its output buffer,
      so the budget's clock-to-pad figure stays assumed. An SRAM PLL unlock
      still resets the SRAM domain at once and can cut a write short, and the
      pins' record of the command in flight is a single copy.
    - The framer reads the number, spectra, length and flags of the dump it
      sends from the sequencer's record store at each header (known issue
      24 for the upsets that path still lets through). A record word in
      error is counted once, at its first use, because the sequencer rewrites
      the set being read from its own copy in the framer's quiet parts. An
      upset of the framer's copy that such a rewrite reaches first is never
      counted (`framer_record_upset`, known issue 20), and after a core reset
      during the readout, or while drain losses keep the engine from scrubbing
      for a whole quiet part, a word in error counts at every use, up to five
      times a pass for a count word and 65 times for a record word.
    - The framer asks once more for a sum answered stale, with a prefetch of
      two sums. Each read of the SRAM controller is answered within about
      0.4 us, but a read slower than 37 control cycles would put one idle
      symbol into the packet for each retry, which the interface allows.
    - The per-channel marks that close a dump ended by a reacquisition are
      datapath, so one upset can make one channel of that dump read zeros or
      an older dump. After a reacquisition in the first 31 blocks after a
      boundary the next dump waits for the readout of the dump before, up to
      56 ms with two passes, and the blocks in between count in no dump.
      The wait relies on that readout starting by block B + 18 after its
      boundary, a block after the specification's bound.
      The dump that the reacquisition ended is closed once the framer has
      taken the dump before it. Until then, at most four blocks after a
      reacquisition in blocks B + 15 to B + 18, up to 18 blocks after one in
      B + 1 to B + 14, and while the dump before the dump before is still
      read out, a core reset abandons it as undrained. The sequencer's
      record is reset only by configuration, and a core reset whose start
      meets the clock
      edge of a record move could tear it. No top-level scenario has run a
      reacquisition with a later core reset, SRAM reset or second
      reacquisition on this RTL.
    - A review of the reacquisition hold (DR-64) and of the core reset's
      start of dump 0 (DR-65) by concrete cases found seven faults and gaps,
      and the repair of DR-65 found one more (DR-73). DR-70, DR-71 and
      DR-73 are mended (66afd81, de2d5ee), and `sram_reset_landing_core_zero_late`,
      `_reacquire_zero` and `_core_cut_lost` pass. DR-66 to DR-69 and DR-72
      are mended in the sequencer, the drain and the held counts and tested
      at the unit level (`sequencer_restart_hold`, `sram_reset_landing_reopen`,
      and the tests of DR-66 to DR-69 `sequencer_sram_closing`, `_reset_end`,
      `_core_reset` and `_hold_scrub`) and for DR-68 at the top level
      (`reacquire_hold_core_reset` of `make top-repair`). After a core reset
      between the two controllers' landings of a dump the controller that had
      landed keeps its landing and the framer pairs the counts again at the
      readout of the new dump 0, so `sram_core_landing_split`, `_split_odd` and
      `_split_queued`, which require the two controllers' counts to be equal
      after the reset, fail and are listed; which of the two the documents
      require is open. If SRAM 1 lands that dump 0 before SRAM 0, as only a
      further SRAM reset can make it, that readout starts early and is
      abandoned and the counts stay one apart (DR-71).
    - In the first cycle of a free-running timebase's block 0 a frame for
      block 0 is refused and one for block 2 is taken as writable, which only
      a lane that numbers its frames near block 0 can meet. A `LANE_ENABLE`
      write completed in the last 7 core cycles before a block's read starts
      may act one block later than the model's rule.
24. **What the framer's record read leaves open.** The review of the record
    read (`runs/review_interfaces.md`) found two upset escapes, both mended
    on c3dbf7c (`runs/record_upsets.md`). The framer's byte path B now takes
    header bytes a cycle before path A, so one upset of the count stage
    complements the packet's CRC (DR-76), and the sequencer writes the record
    words from the voted record with their check bits in registers of their
    own, so one upset on the way into the store is a corrected bit (DR-77).
    `framer_record_stage_upset`, `_clear_upset` and `_scrub_upset` pass and
    have left `UNIT_KNOWN_FAIL`. These cases remain:
    - An upset of the count stage can still change a packet under a good
      CRC in the status packet's memory, lost and lane fields, which both
      paths take in the same cycle, in a channel's empty and lost flags,
      taken once in the start symbol, and in the status packet's partial
      flag, which gathers one sample of each channel's.
    - The flagged and lost counts still pass the engine's single registers
      and are encoded after them, as before the record read. So does a scrub
      of a record word in flight when the record moves, at most one a move.
    - The framer now relies on the boundary lying on the grid of 256
      spectra, as the sequencer's always does, and its unit vectors were
      moved onto that grid.
    - Only the framer and sequencer unit tests, `make lint`, `make fourstate`,
      `make top-ci`, `make fit` and `make check-tmr` were run on the mend,
      and the first 66 packets of `top_smoke`, dump 0's status packet among
      them, on its second form (6feccc4), whose framer and record words are
      the same. The whole unit list, the rest of the top-level scenarios,
      the fault campaigns and place and route of the image were not.
    The lane hand-over in the corner turn's turn was worked through in the
    same review, skew at the window's edges and lane loss only through
    `make corner-equiv`, and no fault was shown.
