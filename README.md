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
netlist check and the top-level testbench's CI subset, in lanes side by side,
and ends with one `N passed, N failed` line.

Runs outside CI:

    make full           # every top-level test with complete dumps, place and route
    make model          # Murphi models (needs the Debian package rumur)
    make model-plants   # the Murphi models with each planted bug
    make pnr            # place and route on the committed seed, with its report and picture (routing gives up after 6 h)
    make pnr PNR_REGIONS=1  # the same with each triplicated copy in its own rectangle, checked after placement
    make crossings      # every clock crossing of the routed design against its bound
    make ooc UNIT=name  # one unit out of context, a third above its clock
    make area           # logic cells of every unit, from a synthesis keeping the modules

`build/` holds every result. It may be a link to a folder elsewhere, and the
make files create it when it is missing. A netlist is remade when the content
of its inputs changes.

Tools: Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, Verilator 5.046,
Icarus Verilog 13, Python 3.11 with NumPy and pytest, and rumur for the models.

## Status

Figures below name their commit. The latest RTL is that of 1a985a2, whose
framer selects each SRAM controller's counts apart; that framer is proven
equivalent to the one before by Yosys (`runs/pnr_framer.md`), so the
simulations of 9cc2db3 and d902134 hold for it. Rows that name an earlier
commit have not been run again. The CI run is recorded at the end of this
section. Synthesis, placement and timing figures name their run records.

| Target | State | Figure and record |
|---|---|---|
| Interfaces, formats and register map fixed | met | `doc/interface.rst`, `doc/units.rst` |
| Bit-exact reference model and its tests | met | `make model-test`, 153 tests pass |
| Murphi models of the accumulate protocol | met | 19.2 M and 0.22 M states, no error, 15 of 15 planted bugs caught (`runs/murphi.md`) |
| Full-size RTL of every unit in the real top level | met | lint clean (`make lint`) |
| Unit tests written from the documents | partly | 30 of 32 pass on d2b8257, 2 listed below (`make unit`); `core_status_reset` (DR-31) is new |
| Top-level testbench bit-exact against the model in CI | partly | the first two packets of dump 0 match the model in CI (d2b8257); complete dumps run outside CI: on 9cc2db3's RTL `top_smoke`, `top_reset_core`, `top_reload_shadow` (DR-4), `top_timebase_split` (DR-17), `top_reload_middump` (DR-3) and `top_lane_restart` (DR-2) pass, five reset scenarios and `top_reload_defaults` fail; on df5c7a5 (RTL of 1a985a2) `top_skew_900` (DR-1), `top_header_corrupt` (DR-12), `top_lane_drift` (DR-11) and `top_lane_lost` pass again; on 8cf97fc's RTL `top_lane_errors`, `top_link_upset` (DR-20), `top_skew_outlier` and `top_timebase_nolock` pass (`runs/top_scenarios.md`, known issues 3 and 14) |
| Whole design synthesizes and packs for the device | met | `make synth` (about 22 minutes), `make pack` |
| Design fits the device | met | TRELLIS_COMB 68,413 of 83,640 (81%), TRELLIS_FF 64,424 (77%), DP16KD 128 of 208, MULT18X18D 96, TRELLIS_IO 143 of 365, on 1a985a2 (`runs/pnr_framer.md`) |
| Placement of the full top level | met | legal placement of every cell in three steps, `make pnr`, with the floorplan's multiplier and block RAM rows, on 1a985a2 with seeds 1 to 3 (`runs/pnr_repair.md`, `runs/pnr_floorplan.md`, `runs/pnr_placement.png`) |
| Routing of the full top level | met on seed 1 | with the eight largest reset nets on global lines (ad7e179), seed 1 of df5c7a5 (RTL of 1a985a2) routes after 4,795 router2 iterations in 3.4 hours; seeds 2 and 3 were stopped unrouted at 458 and 431 overused wires (`runs/pnr_routed.md`, `runs/pnr_congestion.md`) |
| Every clock at its target after routing | not met | `clk_core` 45.67 MHz against 90, `clk_ctrl` 33.43 against 50, `clk_sram` 59.64 against 120, `clk_lane_l` 56.43 and `clk_lane_r` 59.92 against 150, seed 1 of df5c7a5 (`runs/pnr_routed.md`, known issue 1) |
| Clock crossings bounded in the routed delays (DR-7) | not met | `make crossings` on the routed seed 1: 182 problems in 2,497 crossings (`runs/pnr_routed.md`, known issue 16) |
| Bitstream packs | met | `ecppack --compress` on the routed seed 1's configuration, 1,770,991 bytes; `make bit` stops on the timing failure before it (`runs/pnr_routed.md`) |
| Triplicated copies in three separate placement regions | not met | built and checked (`make pnr PNR_REGIONS=1`, `check_regions` passes on 9cc2db3's seed 1), off by default because they add 72% to the wire and router2 then starts near twice as high and rises (`runs/pnr_regions.md`, known issue 7) |
| Cell row out of context a third above 90 MHz | met | 155.4 MHz against 120 on 9cc2db3 (`runs/pnr_resets.md`) |
| Plane read-modify-write out of context a third above 90 MHz | met when recorded | 174.0 MHz for the three rows, recorded in cfb02c4 and not run again since; the whole plane with its drain reached 100.8 MHz on 8cf97fc's RTL (`runs/ooc_plane.md`, `runs/ooc_units.md`, known issue 2) |

The packed design is 68,413 logic cells on 1a985a2 against the requirements'
estimate of 50,500 LUTs. The estimate is not a target; the cuts that brought the design
from 105,868 cells are in `runs/synth_fit.md`.

A CI run of commit d2b8257 from a clean clone, with an empty HOME, took 15
minutes (924 s) and ended with `ci: 11 passed, 0 failed` and no listed known
failure; its synthesis lane took 852 s. In its unit lane 30 of 32 unit tests
pass and the two that fail are listed below. Rows above that name no commit
are from this run.

## Known issues

1. **The routed design misses every clock target.** nextpnr 0.11's placers do
   not legalise this design: a logic tile takes flip-flops of one clock and one
   set/reset net, and at 81% of the logic cells their legalisers stall. `make
   pnr` therefore places the design with its set/reset inputs disconnected and
   its multipliers and block RAMs in the floorplan's rows, places the
   flip-flops again by clock and set/reset net around that placement, lets
   nextpnr's annealer refine it and routes, with the eight largest
   asynchronous reset nets on global lines (`runs/pnr_repair.md`,
   `runs/pnr_floorplan.md`, `runs/pnr_congestion.md`). Seed 1 of df5c7a5
   (RTL of 1a985a2) routes after 4,795 router2 iterations (3.4 hours); seeds 2
   and 3 were stopped unrouted at 458 and 431 overused wires. Routing demand
   forced wirelength-only placement and routing, and the routed Fmax is
   45.67 MHz for `clk_core` (90 asked), 33.43 for `clk_ctrl` (50), 59.64 for
   `clk_sram` (120), and 56.43 and 59.92 for the lane clocks (150). The worst
   paths are the framer's selection of held counts (22 logic levels), the
   timebase acquisition into the sequencer, and the lane control's vote and
   shared next state over long wires (`runs/pnr_routed.md`). The remedies are
   pipelining of the framer's count selection and of the lane control's next
   state, timing-driven refinement where the routing leaves room, and fewer
   logic cells (the design is 35% above the requirements' estimate). The
   release's four seeds meeting timing are therefore open, and no bitstream
   is made by `make bit`, which stops on the timing failure.
2. **Units short of the one-third margin out of context**, which the full device
   takes back. Timed again on the latest RTL (`runs/ooc_units.md`): the lane
   core 178.5 MHz (200 asked for its 150 MHz clock), the corner turn
   101.4 MHz, the plane 100.8 MHz and the sequencer 93.7 MHz (120 asked for
   90). The SRAM controller reaches 111.7 MHz against its own 120 MHz clock,
   limited by its issue decision. In the lane and the sequencer the worst path
   runs from one copy of the triplicated state through the vote and the shared
   next-state logic into another copy.
3. **Top-level simulation is slow**, about 0.4 to 0.8 simulated milliseconds a
   minute. CI runs the testbench's own checks and the first packets of
   `top_smoke`. Complete dumps run in `make full`. On 9cc2db3's RTL, which
   1a985a2 keeps but for a proven-equivalent framer, `top_smoke` passes with
   all 260 packets of two dumps and two passes, and with the testbench of
   d902134 `top_reset_core`, `top_reload_shadow` (DR-4),
   `top_timebase_split`, `top_reload_middump` (DR-3) and `top_lane_restart`
   (DR-2) pass with every packet, while five reset scenarios and
   `top_reload_defaults` fail (known issue 14). `top_m_write_late` and
   `top_m_change` (440 simulated ms, about 13 hours) have not been run to
   completion since the testbench fix. On 8cf97fc's RTL, before the array
   lost its reset, `top_skew_900` (DR-1), `top_header_corrupt` (DR-12),
   `top_lane_drift` (DR-11), `top_lane_lost`, `top_lane_errors`,
   `top_link_upset` (DR-20), `top_skew_outlier` and `top_timebase_nolock`
   pass; they have not been run again on the later RTL
   (`runs/top_scenarios.md`).
4. **Unit tests `async_fifo_capacity` and `async_fifo_frame_capacity` fail.**
   The clock-crossing FIFO holds two words in its output registers beyond its
   documented depth D, and freed space reaches `wr_ready` one edge later than
   documented at 150/90 MHz. Either the FIFO or its description must change.
5. **The dump after a change of M lasts 64 to M + 63 short integrations**
   (83.9 ms to 10.08 s), outside the 100 ms to 10 s range, because boundaries
   stay on multiples of M x 256 spectra (DR-21 in the review table).
6. **Fault campaigns are not built.** The review table's `fault_protected` and
   `fault_datapath` entries, and the reset flops of DR-18 within them, are
   open, so the upsets of the tree nodes' leads (DR-29) and of the read
   chain (DR-30) are not swept in the whole array, and `framer_packets`
   never has a dropped count or a stale answer. Every open test is listed in `doc/test_plan.rst`.
7. **Triplicated copies are not in separate placement regions by default.**
   `make pnr PNR_REGIONS=1` places each copy of the 38 triplicated blocks in
   a rectangle of its own, three per block four tiles apart, binds the
   copies' cells fixed and checks them after placement with `check_regions`,
   which passes on 9cc2db3's seed 1. But the regions add 72% to the wire after
   refinement, mostly in the voters' nets between the rectangles, and router2
   then starts at 114,786 overused wires and rises, against 63,057 and
   falling without them (`runs/pnr_regions.md`). The flow places without
   them until the design routes with margin, so the requirements' three
   separate regions are not met, and `check_regions` does not run in the
   default `make pnr`, which says so.
8. **Icarus cannot elaborate the design**: the unpacked-array parameters of
   `tile_pkg` and `xcorr_pkg` are not supported by Icarus 13, so the four-state
   check after reset has been run only on units with local copies.
9. **Assumed figures**: the DELAYF tap step (25 ps), the PLL phase convention
   of the forwarded and capture clocks, and the SRAM and board delays are
   assumed until hardware or data sheets confirm them.
10. **CI takes 17 to 23 minutes**, about the 20-minute aim and above it on a
    loaded machine: 17 minutes on 72affa0, 18 on 6f9b5b1, 19 on f6cfd7a, 15 on d2b8257 and
    23 on fdc0be7, which ran beside more place-and-route and simulation runs.
    Its lanes of checks run side by side, and the synthesis lane is the
    longest (945 s, 1,024 s, 1,075 s and 1,252 s).
11. **The corner turn's slot records carry no SEC-DED code.** The valid bits
    and clamp counts of the corner-turn slots sit in eight block RAMs without a
    code, as the LUT RAM they replaced did, against the requirements' rule for
    every RAM. A wrong bit spoils one frame of one antenna and is rewritten
    within two blocks. An upset in a release waiting for its RAM port can spoil
    one spectrum of the four antennas of a write group.
12. **Shared next-state logic.** The larger triplicated blocks compute their
    next state once from a vote and give it to all three copies, because three
    copies did not fit (specification, triplication). A register upset is still
    masked, but a transient in that logic, or an upset of its configuration
    until the next reload, is not.
13. **One upset in a corner-turn write group's held slot number can spoil two
    frames of one antenna**, in two short integrations (DR-28).
14. **Five reset scenarios and `top_reload_defaults` fail on d902134** (RTL
    of 9cc2db3, and so of 1a985a2). `top_reset_lane_left` and `top_reset_lane_right` receive no
    relock for lanes that were silent across a lane reset, where the model
    expects one each: the specification's reset table and the model document
    count that relock, the unit document's lane control does not, and the RTL
    follows the unit document, so the documents must first agree.
    `top_reset_control`, `top_reset_link` and `top_reset_sram` differ from
    the model where the reset meets the dump being read out (a dump number one
    ahead, a channel with zeroed sums and a complemented CRC, 59 packets more
    than expected); they were not analysed further. `top_reload_defaults`
    matches every channel packet but counts two uncorrectable SRAM 1 words in
    the status after the reload, where the model counts none, probably the
    restore's reads of the corrupted shadow (`runs/top_scenarios.md`).
15. **A read-chain upset adds false memory-error counts** (DR-30). A single
    upset that creates a read token in a row of the array spoils that
    channel's sums of the row, as any datapath upset may, and adds about
    fifty corrected and uncorrectable events to the dump's counts. A parity
    bit on the tokens would close it.
16. **The clock-crossing check fails on the routed design** (DR-7). `make
    crossings` on the routed seed 1 finds 182 problems in 2,497 crossings: 73
    reads of the timebase snapshot by the register port, which the
    specification's crossing table does not list, 48 SRAM shadow records and
    write strobes above their 8.33 ns bound (up to 11.78 ns), 57 dump-record
    crossings above their 20 ns bound (up to 29.91 ns) and 4 core-domain
    paths into the SRAM readout's request hold registers that their row does
    not expect (`runs/pnr_routed.md`). The over-bound crossings share the long
    paths of known issue 1.
