Test plan
=========

Every check the design owes is listed here with what it shows, the review
finding it covers and its status. ``make ci`` runs the checks marked CI and aims
at twenty minutes. ``make full`` runs the full-size checks a release needs from a
clean checkout, and ``make model`` runs the Murphi models. A check that cannot
run (missing tool or file, crash, time-out) fails.

The status is one of:

========= ===================================================================
Status    Meaning
========= ===================================================================
open      not written yet
written   committed but not yet run on the committed design
passing   passes on the design as committed
failing   fails, and stands in the known issues with its reason
withdrawn never written, because the unit it was to test was replaced; the
          row says what took its place
========= ===================================================================

Top-level tests
---------------

The top-level testbench in ``tests/top/`` drives the real ports: serial lane
waveforms with drifting phase, two pipelined SRAM models with board delays, an
SPI master and a dump-link receiver that compares every packet with the
reference model. Each test is a scenario of that testbench with its own lane
events, register writes and resets. Unless stated otherwise it runs with
``TEST`` set and short dumps, and every dump must match the model, flags and
counts included. The scenario files are committed in ``tests/cases/`` under the
test names. A test stays open until the testbench runs its scenario.

.. list-table::
   :header-rows: 1
   :widths: 22 46 12 8 12

   * - Test
     - Shows
     - Covers
     - Run
     - Status
   * - ``top_smoke``
     - Clean lanes, two passes: every packet matches the model.
     -
     - CI (first packets), full
     - 260 of 260 packets passing on 5ecb7c6, on dba6e86 (d4d96de's RTL) and on 9d27bea's
       RTL; first two packets of dump 0 passing in CI (``runs/top_smoke.md``);
       two complete dumps passing with 260 of 260 packets on 532eb42, the RTL
       of the density cuts, and the first 126 packets on 19b21f9 before the
       run was stopped (``runs/top_scenarios.md``)
   * - ``top_plane_lag``
     - In every scenario, at every finish in the plane, the plane's
       registered copies of the sequencer's outputs equal the sequencer's
       own, so the lag of a cycle that the finish stage takes never meets a
       change.
     -
     - CI (with ``top_smoke``), full
     - passing in the first two packets of ``top_smoke`` on 12b83bf, and
       failing at 2,905.606 us with ``+plant_plane_lag``, which flips the
       open flag across the first finish (``runs/timing_core.md``)
   * - ``top_smoke_netlist``
     - The first packets of ``top_smoke`` on the synthesized netlist with the
       Yosys ECP5 cell models (``make netlist-smoke``).
     -
     - full
     - failing on 532eb42's netlist: the timebase free-runs from 1.503 ms
       where the RTL runs on the lanes from 2.814 ms, and no packet arrives
       in 13.9 ms; not analysed (``runs/netlist_smoke.md``)
   * - ``top_x_check``
     - Short four-state run of the whole top level in Icarus (``make
       fourstate``): reference clock, idle lanes, one SPI read; no X or Z on
       any control output in the 50 us after the last reset ends.
     - DR-52
     - CI
     - passing on 19b21f9, with a planted reset loss caught
       (``make fourstate-plant``, ``runs/fourstate.md``)
   * - ``top_skew_900``
     - Lanes skewed by +900 and -900 core cycles, no frame flagged. One lane
       beyond the window is flagged and the others are untouched.
     - DR-1
     - CI
     - passing with 130 of 130 packets on 532eb42, the RTL of the density
       cuts (``runs/top_scenarios.md``), run outside CI
   * - ``top_lock_order``
     - Two lanes 900 cycles apart locking in either order give the same dumps.
     - DR-2
     - CI
     - open
   * - ``top_lane_restart``
     - A lane with a restarted count locks first and is flagged, the other 15
       carry the timebase.
     - DR-2
     - CI
     - passing on d902134 (RTL of 9cc2db3) (``runs/top_scenarios.md``), run outside CI
   * - ``top_skew_outlier``
     - Fifteen lanes arrive together and one 3000 cycles later: the fifteen
       carry the timebase and only the late lane is flagged.
     - DR-2
     - CI
     - passing on 8cf97fc's RTL (``runs/top_scenarios.md``), run outside CI
   * - ``top_timebase_split``
     - After a reload, eight left lanes restart at zero and eight right lanes
       run on. The group with antenna 0 is followed and the dumps carry flag
       bit 4.
     - DR-17
     - CI
     - passing on d902134 (RTL of 9cc2db3) (``runs/top_scenarios.md``), run outside CI
   * - ``top_timebase_nolock``
     - No lane locks in the acquisition time: the timebase free-runs from
       spectrum 0 with flag bit 3, and reacquires once lanes lock.
     - DR-17
     - CI
     - passing on 8cf97fc's RTL (``runs/top_scenarios.md``), run outside CI
   * - ``top_lane_drift``
     - The lane phase drifts through several recentres of the DELAYF and no
       frame is lost.
     - DR-11
     - CI
     - passing with 130 of 130 packets on 532eb42, the RTL of the density
       cuts (``runs/top_scenarios.md``), run outside CI
   * - ``top_header_corrupt``
     - Corrupted header bits (spectrum and antenna number) never disturb a
       valid slot, and the frames are counted as CRC rejects.
     - DR-12
     - CI
     - passing with 130 of 130 packets on 532eb42, the RTL of the density
       cuts (``runs/top_scenarios.md``), run outside CI
   * - ``top_lane_lost``
     - A lane goes silent and comes back: its missing samples are flagged, it
       relocks, and the other baselines and the cadence are unchanged.
     -
     - CI
     - passing with 130 of 130 packets on 532eb42, the RTL of the density
       cuts (``runs/top_scenarios.md``), run outside CI
   * - ``top_lane_errors``
     - Frames with bad CRC, wrong antenna number, status bit 0 and -8 samples
       are counted and flagged as the interface document gives.
     -
     - CI
     - passing on 8cf97fc's RTL (``runs/top_scenarios.md``), run outside CI
   * - ``top_link_upset``
     - One bit flipped on the dump line in pass 0: every packet is still
       received once intact.
     - DR-20
     - CI
     - passing on 8cf97fc's RTL (``runs/top_scenarios.md``), run outside CI
   * - ``top_m_change``
     - M raised from 24 to 32 in dump 0 and lowered back in dump 1: each dump
       lasts its latched M. The full runs use 7629 to 77 and 77 to 7629.
     - DR-5, DR-21
     - full
     - passing on d2055dc with 195 of 195 packets (``runs/dump_length_change.md``);
       the full-size values are covered only by the unit and model tests
   * - ``top_m_write_late``
     - M written one block after a boundary applies to every channel window
       from the next boundary.
     - DR-5
     - full
     - passing on d2055dc with 195 of 195 packets (``runs/dump_length_change.md``)
   * - ``top_reload_shadow``
     - Reload with a valid shadow: the registers are restored and the cadence
       continues on the same grid.
     - DR-4
     - CI
     - passing on d902134 (RTL of 9cc2db3) (``runs/top_scenarios.md``), run outside CI
   * - ``top_reload_defaults``
     - Reload with both shadow copies corrupted: defaults, ``STATUS`` bit 7,
       ``ERROR`` bit 4 and flag bit 1.
     - DR-4
     - CI
     - passing with 260 of 260 packets with the model of 4dc54f1 on 4382619's
       RTL, since the model counts the restore's two uncorrectable SRAM 1
       reads (``runs/top_scenarios.md``); not run on the RTL of the density
       cuts
   * - ``top_reload_latency``
     - Time from the end of configuration to the first flagged status packet,
       at M = 77 (CI) and M = 7629 (full), within two dump periods less the
       60 ms assumed for configuration.
     - DR-4
     - CI, full
     - open
   * - ``top_reload_middump``
     - A reload in mid-dump leaves no stale sums in any later dump.
     - DR-3
     - CI
     - passing on d902134 (RTL of 9cc2db3) (``runs/top_scenarios.md``), run outside CI
   * - ``top_reset_lane_left``
     - Left-lane reset in mid-traffic, and a frame starting in the first lane
       cycle after it.
     - resets
     - CI
     - passing on 91c0b08 with 195 of 195 packets, since the first lock after
       a lane reset counts one relock (``runs/top_scenarios.md``); not run on
       the RTL of the density cuts
   * - ``top_reset_lane_right``
     - The same for the right lanes.
     - resets
     - CI
     - passing on 91c0b08 with 195 of 195 packets (``runs/top_scenarios.md``);
       not run on the RTL of the density cuts
   * - ``top_reset_core``
     - Core reset in mid-traffic, and a lane store word in the first core cycle
       after it.
     - DR-3, resets
     - CI
     - passing on d902134 (RTL of 9cc2db3) (``runs/top_scenarios.md``), run outside CI
   * - ``top_reset_sram``
     - SRAM reset over a channel's drain and over a readout, and a drain word
       and readout request in the first SRAM cycle after it.
     - DR-3, resets
     - CI
     - passing on 532eb42 with every packet, 144 compared; the scenario clears
       ``RUN`` over the reset, so no drain meets it, and the first-cycle
       accesses are covered by ``sram_readout_resets`` only
       (``runs/reset_scenarios.md``), run outside CI
   * - ``top_reset_control``
     - Control reset in mid-traffic keeps settings and lane lock, and an SPI
       write starting in the first control cycle after it takes effect.
     - DR-15, resets
     - CI
     - passing on 532eb42 with 195 of 195 packets, after the framer's abort
       flag and the readouts took the link reset and the probe waited for the
       scenario's own reset (``runs/reset_scenarios.md``), run outside CI
   * - ``top_reset_link``
     - Dump-link reset in the middle of a packet, and a dump ready in the first
       cycle after it is sent in full.
     - resets
     - CI
     - passing on 532eb42 with every packet, dump 1 cut after 13 of 65 packets
       by the reset and 143 compared (``runs/reset_scenarios.md``), run
       outside CI
   * - ``top_registers``
     - Every register of the interface document written and read through the
       SPI port at the top level (``make top-regs``): reset values, every
       writable bit, range rules, ``ERROR`` write-one-to-clear, read-only and
       unlisted addresses, transfers of 0 to 47 bits, the shadow layout and
       restores from either SRAM, soft resets by their effect at the pins,
       writes around the end of a control reset, ``TIMEBASE`` and
       ``DUMP_NUMBER`` read across a carry and a step, ``LANE_COUNT`` read while
       it counts, and ``spi_miso`` released after every transfer. Where the
       document gives no outcome the test records the design's as a note.
     - DR-48
     - full
     - passing on b379642's RTL, 152 checks and 26 of the restore runs, with a
       planted ``VERSION`` and a planted ``TEST`` limit caught
       (``runs/top_registers.md``); a write before the restore ends cannot be
       reached through the port
   * - ``full_rate``
     - Full-length Verilator run at M = 77 with two passes shows the stated
       rates, with no drain loss while the readout runs.
     - DR-16
     - full
     - open
   * - ``coverage``
     - The top-level tests cover at least 90% of the RTL lines.
     -
     - full
     - open
   * - ``top_window_late``
     - Lanes 0 to 7 at -837 and 8 to 15 at +837 core cycles, the late lanes
       wandering up to 18 cycles at 30 to 40 ppm, so that the frame of
       spectrum 16b + 15 of a late lane is decided in every cycle around the
       start of block b's read, its first cycle included. Every such frame is
       used, and every packet matches the model.
     - acceptance window
     - full (``make top-repair``)
     - passing on 9d27bea, every packet (41.7 ms in 79 min); failed on
       644cfc8, 400 of 544 sums differ in all 64 channel packets
       (``runs/top_repairs.md``)
   * - ``top_enable_blocks``
     - Lanes 0 and 4 enabled at the vote, ``LANE_ENABLE`` written 0xFFFF in
       block 3810 and 0x0F1F in block 3828. Each write acts on the frames of
       block b + 3 on, in whole blocks, and every packet matches the model.
     - lane enable
     - full (``make top-repair``)
     - passing on 9d27bea, 65 of 65 packets; failed on 644cfc8, 65 of 65
       differ
   * - ``top_repair_sram_pins``
     - SRAM resets while the drains run: no SRAM output changes within
       3.17 ns of the SRAM clock edge, and every write command has ``dq``
       driven at its data edge (testbench checks, the model refuses the case).
     - resets, SRAM budget
     - full (``make top-repair``)
     - passing on 9d27bea; failed on 644cfc8, pins changed 2.5 ns after
       and 0.83 ns before the clock edge and writes took the undriven bus
   * - ``top_repair_timebase_control``
     - Control resets in blocks of either toggle parity: ``TIMEBASE_LO``,
       ``_HI`` and ``DUMP_NUMBER`` read zero until the next block, which
       brings its own number.
     - resets, register map
     - full (``make top-repair``)
     - passing on 9d27bea; failed on 644cfc8, the block's own number read
       in the block of the reset
   * - ``top_repair_timebase_core``
     - Core resets of either parity: the snapshot registers keep the block of
       the reset until the timebase restarts with dump 0.
     - resets, register map
     - full (``make top-repair``)
     - passing on 9d27bea; failed on 644cfc8, zeros read after the reset
   * - ``readout_core_reset``
     - A core reset in dump 0's first packet. For 1.3 ms after it every packet
       arrives whole and ``status[2]`` stays high, and the first 3 packets
       match the model's packets for the scenario without the reset.
     - resets
     - full (``make top-repair``)
     - passing on 9d27bea; failed on 644cfc8, ``status[2]`` fell 200 us
       after the reset and no packet came whole
   * - ``timebase_reacquire_dump``
     - Lanes 0 and 4 of three voting lanes renumbered by 8 blocks in block
       S + 2. The timebase reacquires, dump 0's first packet arrives by 8.5 ms,
       and all 65 packets come in order with flags 0x05 (sums not checked).
     - timebase
     - full (``make top-repair``)
     - passing on 9d27bea, 65 packets with flags 0x05; failed on 644cfc8,
       no packet by 8.5 ms
   * - ``reacquire_readout``
     - Default ``CONTROL`` and M = 77, lanes 0, 4 and 8 enabled and voting,
       the start block four blocks before B(1). The three lanes renumber by
       3,015,776 spectra in the middle of block B(1) + 4, and the timebase
       reacquires during dump 0's readout. Both passes of dump 0 arrive whole
       and match the model, no controller reports a dump landed before all its
       channels have ended it, and at 5.5 ms ``DUMP_NUMBER`` reads 2 and
       ``LANE_FLAGGED`` 0.
     - timebase, readout deadline
     - full (``make top-repair``)
     - passing on e4b4282, 130 of 130 packets (59.30 ms in 75 minutes), and on
       87231a1; failed on 01d89c2: dump 0's second packet read zeros for
       antenna 8 with itself and had a complemented CRC (3952 us), and the
       rest of dump 0 was lost; failed on e0079a2, 128 of 130 packets equal,
       both status packets of dump 0 counting SRAM errors (memories 3 and 4:
       3024 corrected, 65,535 uncorrectable) from the scrub of the
       never-written words of buffer 1, which the partial dump 1 made ready
       during that readout
   * - ``reacquire_readout_late``
     - The same with the renumbering in block B(1) + 5.
     - timebase, readout deadline
     - full (``make top-repair``)
     - passing on e4b4282, 130 of 130 packets (59.30 ms in 72 minutes), and
       on 87231a1; failed on 01d89c2 as ``reacquire_readout``; failed on
       e0079a2 as ``reacquire_readout`` (3348 corrected)
   * - ``core_reset_short_zero``
     - M = 24 with one pass, lanes 0, 7 and 11 enabled, lane 7 33 us late and
       outside the group, the start block four blocks before B(1). A core
       reset comes in block B(1) - 1, all lanes then renumber so that the new
       start block is four before a boundary too, and ``LANE_ENABLE`` is
       written 0xFFFF. Each
       controller reports the new dump 0 landed only after every channel has
       ended it, channels 15, 31, 47 and 63 last, and its 65 packets match the
       model's for the new epoch alone (``core_reset_short_zero_model``).
     - resets, dumps and readout
     - full (``make top-repair``)
     - passing on 87231a1, 65 of 65 packets; failed on 01d89c2: both
       controllers reported dump 0 landed before channels 15 and 47 (SRAM 0)
       and 63 (SRAM 1) had ended it, and those packets and the status packet
       gave one short integration summed where the model has two
   * - ``reacquire_hold_core_reset``
     - As ``reacquire_readout`` with the three lanes renumbered 40 blocks back,
       so the timebase reacquires in block B(1) + 20 during dump 0's readout
       and holds dump 2 back. A core reset follows in block B(1) + 64, during
       the hold. Dump 1, which the reacquisition ended and the drain had
       finished, must arrive with all 65 packets of its first pass whole, in
       order and flagged 0x05 (sums not checked), within 50 ms.
     - DR-68
     - full (``make top-repair``)
     - passing on e4b4282, the 65 packets of dump 1's first pass whole and
       flagged 0x05 after dump 0's readout ends at its 13th packet (36.91 ms
       in 44 minutes); failed on cb598d5: no packet of dump 1 by 50 ms; dump
       0's readout ends with a complemented CRC at 8.77 ms, when the new
       epoch writes its buffer
   * - ``reacquire_before_landing``
     - Default ``CONTROL`` and M = 77, lanes 0, 4 and 8 enabled and voting,
       the start block 24 blocks before B(1). The three lanes renumber by
       11,607,312 spectra in the middle of block B(1) - 13, so block B(1) + 3
       is the sixteenth without a frame and the timebase reacquires in it,
       before reading it, while the channels with s above 3 are still in
       their last short integration of dump 0. Dump 0 must land with the short
       integrations completed before the reacquisition and be sent first,
       both passes matching the model with ``--reacquired 3``, which flags
       it 0x05 and leaves out the short integrations the reacquisition cut,
       then channel 0
       of dump 1 with flags 0x05, length 1 and nothing summed. No header may
       open a dump in a buffer whose dump has not landed or not been read out
       (``+check_overwrite``), and every landing must find all 32 channels
       ended.
     - timebase, readout deadline
     - full (``make top-repair``)
     - passing on 028d72c, 130 of 130 packets of dump 0 and dump 1 after
       it; failing on f2ec5ef: dump 0 never lands, dump 2 opens buffer 0
       over it at 3970.683 us, and dump 1 is sent first
       (``runs/top_repairs.md``)
   * - ``reacquire_before_landing_late``
     - The same with the renumbering by 8,727,386 spectra in the middle of
       block B(1) - 5, so the timebase reacquires in block B(1) + 11 and only
       the channels with s of 12 to 15 lose their last short integration of
       dump 0 (``--reacquired 11``).
     - timebase, readout deadline
     - full (``make top-repair``)
     - passing on 028d72c, 130 of 130 packets of dump 0 and dump 1 after
       it; failing on f2ec5ef the same way, dump 2 opening buffer 0 at
       4570.572 us
   * - ``top_dump_idle``
     - One shortest dump. Every packet follows a K28.5 and matches the model.
     - dump link
     - full (``make top-repair``)
     - passing on 9d27bea; failed on 644cfc8, 64 of 65 packets without a
       K28.5 before them
   * - ``top_record_upset``
     - One bit of the dump record flipped while idle and once during the
       readout. At most 2 corrected words in memory 2, and everything else
       matches the model.
     - memories
     - full (``make top-repair``)
     - failing on 9d27bea, 3 corrected words against the test's 2, since
       the upset word is counted at each packet that reads it during the
       readout (known issue 23); 120 on 644cfc8

Unit tests
----------

Each unit is tested alone against the unit and interface documents. The
testbenches in ``tests/unit/`` run in Verilator under ``make unit`` (part of
``make ci``), and their expected values come from the reference model's helpers
through ``tests/unit/gen_vectors.py``. The statuses below are those of a run
from a clean checkout of commit 99523f2, which took 2.3 minutes on three cores.
The frame store rows are from a clean checkout of commit 73ff895.

.. list-table::
   :header-rows: 1
   :widths: 22 46 12 8 12

   * - Test
     - Shows
     - Covers
     - Run
     - Status
   * - ``secded72_exhaustive``
     - Every single-bit error of the (72,64) code is corrected and every
       double-bit error is flagged.
     -
     - CI
     - passing
   * - ``code8b10b_tables``
     - The 8b/10b encoder and decoder give the codes of the standard for all
       256 data bytes and the 12 control codes at both running disparities,
       track the disparity over a long stream, and flag every other 10-bit
       code as a code or disparity error.
     -
     - CI
     - passing
   * - ``code8b10b_recovery``
     - After an invalid code the decoder's running disparity is the one the
       standard's sub-block rule gives, so a stream with bit errors is flagged
       as the model flags it.
     -
     - CI
     - passing
   * - ``crc32_check``
     - The byte-wide CRC-32 step gives the model's CRC for random strings and
       0xCBF43926 for ``123456789``.
     -
     - CI
     - passing
   * - ``tmr_upset``
     - An upset of any bit, or of the whole word, in one copy is outvoted at
       once in every copy's vote and in ``tmr_vote``, and repaired on the next
       edge, whether the register counts or holds.
     -
     - CI
     - passing
   * - ``reset_sync_tmr_flip``
     - Every flop of every chain forced low for a cycle resets only its own
       copy of a triplicated counter, which is repaired on the second edge
       after its chain recovers, and ``rst_n_voted`` and the count do not
       move. One chain forced high in a reset releases only its copy. The
       domain starts in reset after configuration and is released on the
       ``STAGES``-th edge (2 and 3) after ``arst_n`` rises.
     - DR-18
     - CI
     - passing
   * - ``core_status_reset``
     - ``STATUS`` shows the core in reset, every control cycle, until the
       core's voted reset is released, after a soft reset at each clock
       phase, repeated requests in the release and core PLL lock losses, and
       clears within two control edges of the release (60 ns on the device,
       from the crossing table's level row).
     - DR-31
     - CI
     - passing
   * - ``lane_control_lock``
     - One lane group with the real delay and gearbox models and K28.5 idles:
       first lock within 0.25 ms and no relock, three wrong-disparity commas
       keep the lock and four lose it, a dead line and its return count one
       relock, a lane reset in mid-traffic counts one relock for every lane
       that had locked, a lane that never locked counts none, and a reset of
       one copy disturbs nothing.
     - DR-24
     - CI
     - passing since the lane control's configuration-only lock flag (cb71ab7),
       failing before it with 7 relocks missed
   * - ``lane_control_upsets``
     - The same steps with 1,400 random bit flips in the copies of lane 0's
       state, compared every cycle with lane 2, which sees the same line.
     - DR-24
     - CI
     - passing
   * - ``lane_frame_timing``
     - The shared frame path of a group with all four lanes offering windows
       in the same lane clock: every put and index, payload and header puts
       three lane clocks and the count change four after the byte's frame
       stage, bad CRC, wrong number, disabled lanes with bad frames, a frame
       cut by a comma, each symbol's frame stage 4 to 7 clocks after its
       window.
     - DR-42
     - CI
     - passing, with nine planted bugs of the shared path caught
       (``runs/lane_share.md``)
   * - ``secded14_exhaustive``
     - Every single-bit error of the (14,9) code of the corner turn's slot
       records is corrected and every double-bit error flagged, for all 512
       data words.
     -
     - CI
     - passing
   * - ``corner_slots_records``
     - The slot records with planted single and double errors in both
       halves, sets, releases, a waiting release and the sweep: single errors
       corrected and counted once, double errors read as a missing frame.
     -
     - CI
     - passing, failing with the correction or the double-error flag removed
   * - ``corner_write_slot_upset``
     - Each bit of a lane's held slot number flipped before the decision,
       after the first word and after the eighth never reaches another slot.
       Every bank write carries the corrected codeword of its word, which
       comes with a corrected data bit, a check bit in error or neither, and
       a word flagged uncorrectable is written as zeros.
     - DR-28
     - CI
     - passing, failing with the parity check removed, with the check bits
       written as stored or with the inverted payload condition of planted
       row 3
   * - ``async_fifo_traffic``
     - A framed FIFO of 32 words at five clock ratios: random frames in order
       with commits and aborts (the abort winning), rd_valid by the fifth
       rd_clk edge, single and double errors in the stored words pulsed once
       per word however long it waits, a reset of either side in mid-traffic
       emptying both with wr_ready high on the third wr_clk edge, and a reset
       of one copy disturbing nothing.
     -
     - CI
     - passing
   * - ``async_fifo_plain``
     - The same for an unframed FIFO of 16 words.
     -
     - CI
     - passing
   * - ``async_fifo_capacity``
     - With the reader stopped, an unframed FIFO of 16 words takes exactly 16
       words, and a read frees space in wr_ready within four wr_clk edges.
     -
     - CI
     - passing since 1a251fc, where the words in the output registers keep
       their slots until they are taken
   * - ``async_fifo_frame_capacity``
     - A frame of 32 words fills a framed FIFO of 32 words, and after its
       commit wr_ready stays low while the reader is stopped.
     -
     - CI
     - passing since 1a251fc
   * - ``async_fifo_pointer_flip``
     - One bit flipped in one copy of any triplicated register of the FIFO
       (pointers, Gray copies, both synchronizer stages, full and present
       flags, commit) during traffic is voted away and repaired on the next
       edge, and no word is lost, repeated or misplaced.
     - DR-19
     - CI
     - passing
   * - ``lane_fifo_realign``
     - Withdrawn before it was written: the lane FIFOs and their realignment
       on a tagged header were replaced by the frame stores, which read every
       frame from its slot's first word. The store tests below take its place.
     - DR-19
     - CI
     - withdrawn
   * - ``lane_store_traffic``
     - Four lanes at 150 MHz into one frame store read at 90 MHz, each word
       taken as the lane of the corner turn's turn: every committed frame
       arrives once, whole and in order, header first with ``word_first``, no
       uncommitted word appears, and each header is handed over within 18 core
       cycles, the latencies differing by at most 8. Every word written into the memory is one that its lane put at
       that address within four lane clocks, and this is also checked in the
       upset and overrun tests.
     - DR-25
     - CI
     - passing
   * - ``lane_store_memory``
     - Single stored-bit errors are corrected with one ``word_corrected``
       pulse each, double errors give ``word_uncorrectable``, and every other
       word gives its whole codeword, with the check bit that the syndrome
       names flipped.
     -
     - CI
     - passing, failing with the syndrome held at zero
   * - ``lane_store_resets``
     - A reset of either domain alone in mid-traffic, and of one copy only: no
       partial frame is delivered, a lane reset lets a begun frame finish,
       frames begun across a reset are never committed, and traffic resumes
       with an access in the first cycles after the reset ends.
     - DR-24, DR-27
     - CI
     - passing
   * - ``lane_store_upsets``
     - One copy of a commit count, a synchronizer stage or a read count
       flipped during traffic is repaired at the next edge with no frame
       lost, repeated or misplaced.
     - DR-19, DR-23 (counts)
     - CI
     - passing
   * - ``lane_store_lane_upsets``
     - One copy of a turn counter, of the write address's lane and slot or of
       a lane's rewind flag flipped at a random time during traffic is repaired
       at the next edge, no word lands in another lane's frame or slot, and
       no frame is lost, repeated or misplaced. Half the upsets wait for a
       cycle in which the register is used, and each register is hit at least
       60 times so. Rewind flags are also flipped while set, after lane
       resets in mid-frame.
     - DR-23
     - CI
     - passing
   * - ``lane_store_overrun``
     - The reads are stalled by forcing the store's free condition low, since
       the corner turn takes every word. With four or more frames waiting
       behind a frame in progress, or waiting with none begun, only the newest
       frame follows, whole, and a frame in progress whose slot was reused is
       not checked.
     -
     - CI
     - passing
   * - ``lane_store_word_upset``
     - The valid bit of the store's output is cleared while it hands over a
       lane's word 16. That frame ends after word 15, the lane's next word is
       the header of its next frame, and every lane goes on delivering whole
       frames.
     - DR-26
     - CI
     - passing
   * - ``event_counter_gray``
     - An event counter with sixteen inputs counts every event once and its
       Gray count changes by one bit at a time.
     -
     - CI
     - passing
   * - ``settings_sync_torn``
     - A value changing during sampling is never used torn.
     -
     - CI
     - open
   * - ``lane_rx_lock``
     - A clean lane locks within 0.25 ms, frames are decoded and checked, and
       -8 parts are clamped and counted.
     -
     - CI
     - open
   * - ``lane_rx_recentre``
     - The DELAYF reload and the sample swap take effect in one lane-clock
       cycle inside the gap.
     - DR-11
     - CI
     - open
   * - ``corner_turn_window``
     - Frames at the edges of the acceptance window (``x = -6839`` and ``x =
       -8697.6``) are accepted, one cycle beyond is refused.
     - DR-1
     - CI
     - open
   * - ``corner_turn_counts``
     - A corrected word is counted once per write, and slots without a valid
       bit are neither used nor counted.
     - DR-13
     - CI
     - open
   * - ``timebase_vote``
     - Grouping of lane offsets, the tie rule, free-running and reacquisition.
     - DR-2, DR-17
     - CI
     - open
   * - ``array_cell_products``
     - The cell gives the model's packed product for every pair of sample
       bytes in every slot, loads on the first spectrum, reaches +/-1568 at
       +/-7 and wraps only with -8, and unused slots stay zero.
     -
     - CI
     - passing
   * - ``array_cell_flush``
     - From a random power-up state, with ``lead`` low and no reads, the
       cell's outputs are quiet after ``FLUSH_CYCLES`` and stay quiet for
       1,024 more cycles while ``first``, ``last`` and the forms change.
     -
     - CI
     - passing
   * - ``array_cell_phase_upset``
     - One phase bit of a cell is inverted for one cycle, each of the six at
       every cycle from 12 before to 11 after the first slot of the second of
       two channels sent back to back. In none of the 144 trials are both
       channels' sums wrong, and a clean third channel comes out right.
     - DR-29
     - CI
     - passing
   * - ``array_block``
     - The three rows give the model's ``x conj(y)`` sums through the tile
       table for eight channels (random, and at +/-7), word 0 on the
       outputs 19 cycles after the last vector, 96 words in step on all
       rows, with vectors 6 to 8 cycles apart and none taken in reset. The
       flops start at random values and the reset lasts ``FLUSH_CYCLES``.
     -
     - CI
     - passing
   * - ``plane_drain``
     - Staggered eviction, first writes, the drain headers and a drain loss
       when the crossing FIFO stays full.
     -
     - CI
     - open
   * - ``sram_ctrl_flags``
     - Write or add by the flags, the summed and lost counts, and the spoil
       rule for a short integration that does not land whole.
     - DR-3
     - CI
     - open
   * - ``sram_ctrl_add_check``
     - A forced mismatch in the duplicated add path reissues the
       read-modify-write and is counted.
     - DR-6
     - CI
     - open
   * - ``sram_ctrl_shadow``
     - Shadow writes in both SRAMs, SRAM 1 after SRAM 0, and the restore with
       one, both or no copy passing.
     - DR-4
     - CI
     - open
   * - ``sram_ctrl_scrub_start``
     - The scrubber starts on a readout buffer only after the last drain of its
       dump, and leaves the integrating buffer when ``RUN`` is set.
     - DR-14
     - CI
     - open
   * - ``framer_packets``
     - For three synthetic dump records, whose boundaries lie on the grid
       of 256 spectra as the sequencer's do, and SRAM contents with
       corrected and uncorrectable words, the packets match the model's
       packet builder
       byte for byte: headers, window starts, flags, sums in product order,
       trailers, the status packet and the CRC, in both passes, with SRAM
       stalls, zeros for an empty channel and nothing sent with ``LINK``
       clear. A byte of the sent copy forced in one packet gives that
       packet's CRC complemented, and ``interval_clear`` pulses once a dump.
     - DR-20
     - CI
     - passing
   * - ``spi_regs_access``
     - The register map read and written at 5 MHz and 684 kHz: ID, VERSION,
       the status inputs, ``TIMEBASE_LO`` latching ``_HI``, a read giving the
       value at the eighth rising edge, settings and one shadow write per
       accepted write, unlisted addresses, RW1C error bits, one
       ``SOFT_RESET`` pulse per write, ``spi_miso`` undriven 80 ns after
       ``spi_cs_n`` rises and throughout a control reset, which ignores a
       write and keeps the registers, and a write from the first cycle
       after it.
     -
     - CI
     - passing
   * - ``spi_regs_length``
     - Transfers of 39, 41, 8, 1, 47 and 0 bits are ignored and set
       ``ERROR`` bit 1.
     -
     - CI
     - passing
   * - ``spi_regs_range``
     - M from 77 to 7629 is accepted and 7630 rejected, and the ``TEST``
       limits of 24 and 48.
     - DR-8
     - CI
     - passing
   * - ``spi_regs_restore``
     - After configuration the register file takes SRAM 0's record when it
       passes, even when SRAM 1 answers first, SRAM 1's when SRAM 0 fails or
       holds an illegal M, and the defaults with ``STATUS`` bit 7 and
       ``ERROR`` bit 4 when neither passes or nothing comes before the
       time-out. A write before the restore ends wins.
     - DR-4
     - CI
     - passing
   * - ``error_log_counts``
     - Memory counts of several sources at 90 MHz and lane counts from two
       150 MHz sides are held at each clear, saturate at 65535, 255 and 255
       (up to 262,156 events of a memory, 196,608 CRC rejects and 10,000
       number rejects of a lane in an interval, some ending on the count
       they started from), and add up to every event when traffic runs
       through the clears. A lane side and the core are reset in mid
       interval and over a clear, and their counts hold, so every event is
       still counted once. A count that falls through an upset is read as a
       burst of events. Also clears 1 to 47 cycles apart, a control reset
       that keeps the held counts and restarts counting at its release, a
       clear in the first cycle after it, ``LANE_COUNT`` and the two event
       pulses.
     -
     - CI
     - passing
   * - ``error_log_ram_errors``
     - The error log's count and held RAMs: every source stepping at once,
       single and double bit errors in count and held words, corrected and
       uncorrectable words counted as memory 6.
     - DR-44
     - CI
     - passing, two planted bugs caught (``runs/error_log_ram.md``)
   * - ``sequencer_length_test``, ``sequencer_length_flight``
     - M written in every block of dumps of 24 and 30 and in every cycle of
       their first and last blocks, restarts and block-number jumps; at the
       flight values every dump opened at a boundary lasts 100 ms to 10 s and
       every dump is long enough for the readout before it.
     - DR-21
     - CI
     - passing, failing on db760e3's sequencer (a dump of 83.89 ms)
   * - ``sequencer_restart_hold``
     - Sequencer alone, M = 77, the framer's readout level and set driven. A
       restart in blocks B + 1 to B + 300 after boundary B, with the readout of
       the dump before running, starting later in blocks B + 15 to B + 17, or
       never starting. No dump may open while the framer reads a dump of its
       parity, the framer must take the dump before and then the dump that
       ended, which it starts at once, and the next dump must open at the
       first block start after the readout of the dump before, after block B
       + 18 without one, one block late after a restart in B + 19 to B + 31,
       or at once otherwise. The ended dump must be closed once, never while a
       dump of its parity is read, at the restart when the framer already
       reads the dump before and at the latest as the next dump opens, with
       the record then its own, and a restart in B + 1 to B + 31 that does
       not close at once must send one opening walk. A restart in B + 1 to B
       + 14 must leave the record of the dump before with flags 0 and 2
       (DR-78). A restart in B + 1 and B + 14 while dump d - 1 is still read
       must hold the opening walk, the closing and the next dump until that
       readout ends, then send the walk at the next block start, close at
       the block start after the framer has taken the dump before, and open
       the next dump after its readout (DR-66, DR-78). A core reset during
       the hold, after the close, must leave the record of the ended dump
       (DR-68). A late loss of the dump two before after an unheld restart
       in B + 40 must not count in the next dump (DR-72).
     - timebase, DR-64, DR-66 to DR-68, DR-72, DR-78
     - CI
     - passing on d7375b4; fails on f2ec5ef's sequencer (78 errors, for
       example ``k 4: dump 2 opens at the restart, during or before the
       readout of dump 0``, ``k 4: 0 opening walks at the restart`` and ``k 4:
       the restart leaves the record of dump 1 with flags 05, expected dump 0
       with flags 0 and 2``); passed on e0079a2 as then written; failed on 01d89c2's sequencer, given a closing
       output at its old time (47 errors, for example ``dump 2 opens while
       the framer reads a dump of its parity`` and ``the framer takes dump 1,
       expected 0``); fails on cb598d5's sequencer, given the two new ports
       (78 errors, for example ``before k 1: at the restart dump 3 open 1, 1
       closings``, ``reset k 24: after the reset the record gives dump
       4294967295`` and ``loss k 6: dump 2 counts 2 losses of dump 0``), and
       with the next dump held through the readout of the closed dump (32
       errors)
   * - ``sequencer_restart_landing``
     - Sequencer alone, M = 77, the framer's readout level and set driven. A
       restart in each of blocks B + 1 to B + 14 after boundary B, before the
       dump before has landed in the channels with s above the restart's
       offset. The framer takes the dump before one block after the restart
       and reads it for 60 blocks, and after restarts in B + 3 and B + 11 it
       takes it three blocks after and reads it for 686 blocks (two passes).
       The next dump must stay closed from the restart to the end of that
       readout and open at the first block start after it, with the record
       giving the dump before until the framer takes it. The ended dump must
       be closed once, after the framer has taken the dump before and by the
       opening, and the framer must then take it, flagged 0 and 2. Restarts
       in B + 15 and B + 16 are judged the same way.
     - timebase
     - CI
     - failing on f2ec5ef (``UNIT_KNOWN_FAIL``), 112 errors, for example
       ``dump 2 opens at the restart, before dump 0 has landed``; the
       restarts in B + 15 and B + 16 pass
   * - ``sequencer_sram_hold``
     - The sequencer and SRAM controller 0 together, M = 24 with one pass,
       the drain and the framer played by the testbench. The drain sends each
       channel's first and last short integration of a dump and its closing
       headers at ``dump_close``. The framer starts a readout at each landing,
       takes the record and reads every held count, three sums of each
       channel of SRAM 0 and one probe sum in each slot of SRAM 1. A restart
       in block B(1) + 20 during dump 0's readout: dump 0 and then dump 1,
       flagged 0x05, are read whole, and every landing finds all 32 channels
       of a buffer ended.
     - timebase
     - CI
     - passing on 8864662, a6f1387 and cb598d5 (87231a1's RTL)
   * - ``sequencer_sram_closing``
     - As above, with dump 0 read out until block B(2) + 11, inside its
       window of 16 L - 2 blocks, and a restart in block B(2) + 1. No
       ``dump_close`` may come while the framer reads its buffer, and dump
       0's readout must end whole. Dump 1, whose last short integration the
       restart cut in the channels above u = 0, must land and be read out
       with flags 0 and 2, then dump 2 (the testbench's landing count takes
       an opening header as the end of the other buffer's dump, as the
       controller does).
     - DR-66, DR-78
     - CI
     - passing on d7375b4, dump 1 read out after dump 0 and before dump 2;
       fails on f2ec5ef's sequencer with ``2 readouts, of dumps '{'h0,
       'h2}, expected 3 of dumps '{'h0, 'h1, 'h2}``; passed on 8864662 and
       a6f1387 as then written, dump 2 closed in the block after dump 0's
       readout; failed on cb598d5, dump 2 closed in block B(2) + 1 while
       dump 0 was read out, and the next read of dump 0 answered stale twice
   * - ``sequencer_sram_reset_end``
     - An SRAM reset in block B(2) + 15 takes the header of the last short
       integration of dump 1 of u = 15 out of the drain FIFO, and a restart
       follows in block B(2) + 16. Dump 1 must land and be read out with its
       own record, then dump 2.
     - DR-67
     - CI
     - passing on 8864662 and a6f1387, dump 1 landing at the opening walk of dump 2
       and read out before it; failed on cb598d5, dump 1 never landed and
       the readouts were of dumps 0 and 2
   * - ``sequencer_sram_core_reset``
     - As ``sequencer_sram_hold`` with a core reset in block B(1) + 60,
       during the hold. Dump 0's readout may end when the new dump 0 writes
       its buffer, and dump 1, which the restart ended and the drain had
       finished, must land and be read out with its own record.
     - DR-68
     - CI
     - passing on 8864662 and a6f1387, dump 1 read out with flags 0x05 after the core
       reset; failed on cb598d5, dump 1 never landed
   * - ``sequencer_sram_hold_scrub``
     - As ``sequencer_sram_hold``. Every codeword of buffer 1 that dump 1
       wrote must be read again within 2.94 ms of its write and of its last
       read, the specification's interval for a buffer after the last drain
       of its dump, through the hold and after it.
     - DR-69
     - CI
     - passing on 8864662 and a6f1387; failed on cb598d5, buffer 1 not read during the
       hold, and passed there with a hold of two blocks
   * - ``sram_readout_resets``
     - 67 link and 67 SRAM resets in readout traffic: no transfer offered or
       taken while the crossing is in reset.
     - DR-46
     - CI
     - passing
   * - ``framer_link_reset``
     - Link resets between and inside dumps: no readout starts with no dump
       landed, and no abandoned dump is sent again.
     - DR-46
     - CI
     - passing
   * - ``drain_lane_idle_headers``
     - A short integration that never started sends its lone header when it
       closes a dump as well as when it opens one.
     - DR-46
     - CI
     - passing
   * - ``control_reset_writes``
     - 51 SPI writes around a control reset: a write during the reset is
       ignored, one from 480 ns after the reset write takes effect, and two
       ``SOFT_RESET`` writes 300 ns apart give one reset.
     - DR-15
     - CI
     - passing
   * - ``sram_upset_fixed``, ``sram_upset_match``, ``sram_upset_place``,
       ``sram_upset_word``, ``sram_upset_ended``
     - Two SRAM controllers side by side on the same drain words, one upset in
       one of them: every SRAM word, count and landing must match the other.
     - DR-38, DR-39, DR-40
     - CI
     - passing since 19b21f9; ``_match``, ``_place``, ``_word`` and ``_ended``
       failed on 431c42d and fail again with ``+copies=3``
       (``runs/sram_upset_fix.md``)
   * - ``sram_upset_drain_flag``, ``sram_upset_drain_head``,
       ``sram_upset_drain_double``
     - The same pair of controllers. The drain head's uncorrectable flag is
       set for one cycle in a channel's second short integration while no
       word is uncorrectable, or a product bit of the head is flipped as it
       waits. The channel may lose that short integration and no other,
       every short integration stays counted as summed or dropped, and no
       other channel, word or landing may change. A double error in one drain
       word of the same short integration must still spoil the channel's
       dump and be counted once.
     - DR-74
     - CI
     - ``_drain_flag`` passes since the flag is held twice and failed on
       87231a1 (one upset cost both short integrations); ``_drain_head``
       fails the same way, a listed miss; ``_drain_double`` passes
   * - ``sram_landing_reset_pause``, ``sram_landing_reset_cut``
     - Controller alone: an SRAM reset after dump 0's boundary, in a drain
       pause or cutting a channel. Dump 0 must land, with zero counts and zero
       sums for the wiped channels and fresh sums for the rest.
     - resets, write or add
     - CI
     - passing on 9d27bea; failed on 644cfc8 (dump 0 never lands)
   * - ``sram_landing_scrub``
     - Controller alone with ``run`` clear and no drain: every word of both
       buffers and the shadow is read within the 1.80 ms of the scrubbing
       table.
     - memories and scrubbing
     - CI
     - passing on 9d27bea; failed on 644cfc8 (only the shadow is read)
   * - ``restore_start_random``
     - Eight register files, each with both controllers, started from random
       state, all take SRAM 0's shadow record.
     - shadow restore, triplication
     - CI
     - passing on 9d27bea; failed on 644cfc8 (four groups end the restore at
       once and take the defaults)
   * - ``lane_outage_relock``
     - Sixteen lanes at +24 ppm, each line held high for 160.5 to 165.5 us
       from the end of a frame and then clean again, returning at points ten
       symbols apart. Every lane counts exactly one relock and loses no frame
       sent after it relocked.
     - lane receiver
     - CI
     - passing on 9d27bea; failed on 644cfc8 (lanes 7, 9 and 10 lose a frame
       and count two relocks)
   * - ``framer_landing_split``
     - The two controllers' landings straddle a link reset, in 6 orders and
       gaps. The dump is sent whole, and the counts stay in step afterwards.
     - resets
     - CI
     - passing on 9d27bea; failed on 644cfc8 (the split dump is never sent)
   * - ``framer_landing_unpaired``
     - SRAM 0 lands a dump alone, as before a core reset between the two
       landings. Both then land the first dump after the start, which is sent,
       and of two later dumps, each must be sent only once both controllers
       have landed it, SRAM 1 landing first in the second.
     - resets
     - CI
     - passing; failed on cb598d5's framer (``after the first dump, then SRAM
       1 alone: the framer sends with only one controller landed``)
   * - ``framer_packet_idle``
     - Two dumps of two passes, back to back. All 259 gaps between packets
       carry a K28.5.
     - dump link
     - CI
     - passing on 9d27bea; failed on 644cfc8 (258 gaps without K28.5)
   * - ``sram_reset_landing_lost_header``
     - Controller alone, three dumps of one short integration per channel. An
       SRAM reset in dump 0 takes a header with ``lost`` and no sums out of
       the drain FIFO. Dump 0 must be reported landed by the 31st channel of
       dump 1, with zero counts and zero sums for the channels landed before
       the reset. Dumps 1 and 2 must land at their 32nd channel and not
       before, every channel with its sums.
     - resets, counts and landed dumps
     - CI
     - passing on b464348; failed on c6be764: dump 0 is never reported
       landed, and dump 2 lands at its 31st channel
   * - ``sram_reset_landing_copy``
     - The same dumps, with the SRAM reset in the 32-frame copy of dump 0's
       landed counts, once the held word of channel 12 shows its count. Dump 0
       must still be reported landed, every channel reading zero, and dumps 1
       and 2 must land whole.
     - resets, counts and landed dumps
     - CI
     - passing on b464348; failed on c6be764: dump 0 is never reported
       landed, and dump 2 lands at its 31st channel
   * - ``sram_reset_landing_orphan``
     - The same dumps. The reset takes the header of channel 6 of dump 0 out
       of the FIFO while the sums of channel 21 are still in it, so channel 6
       ends dump 0 only with its next header. Dump 0 must be reported landed
       and dumps 1 and 2 must land whole.
     - resets, counts and landed dumps
     - CI
     - passing on b464348; passed on c6be764 as well, where dump 0 lands at
       channel 6's header in dump 1, and failed on 52740d4 (dump 0 not
       landed by the 31st channel of dump 1)
   * - ``sram_reset_landing_orphan_lost``
     - As ``_orphan``, but the reset takes out the lost header of channel 6
       and the header of channel 22 behind it. Channel 22 then ends dump 0
       only with its next header, and channel 6 leaves no trace in the
       controller. Dump 0 must be reported landed, and dump 2, in the same
       buffer, must not land before its 32nd channel.
     - resets, counts and landed dumps
     - CI
     - passing on b464348; failed on c6be764: dump 0 is never reported
       landed, and dump 2 lands at its 31st channel
   * - ``sram_reset_landing_reopen``
     - As ``_orphan``, then a restart in dump 1 before channel 6 has a short
       integration in it. Every channel sends the opening walk's lost header
       without ``last_of_dump``, with ``first_of_dump`` where it has no short
       integration in dump 1, and channel 6 sends nothing else. Dump 0 must
       land at it with the channels that kept their sums, and the closing
       walk must then land dump 1 with the channels that had a short
       integration in it.
     - DR-67
     - CI
     - passing on e0079a2; with closing-form headers in place of the opening
       walk dump 0 never lands (``0 landings after the opening walk``)
   * - ``sram_reset_landing_lost_opening``
     - Controller alone. A start abandons dump 1 with 31 channels ended,
       all but u = 15. The next dump 1 has three short integrations per
       channel, and an SRAM reset takes the opening header of u = 31, the
       last channel of the order, out of the FIFO. Dump 1 must not land by
       its 31st end, must land after the end of u = 31, and every sum and
       held count must read back as the two short integrations after the
       reset.
     - resets, counts and landed dumps
     - CI
     - passing on b464348; failed on 52740d4
       (``FAIL at 5363.942 us: dump 1 landed by its 31st channel``, landing
       at the end of u = 15)
   * - ``sram_reset_landing_short_zero``
     - Controller alone. A core reset abandons dump 2 with the channels of
       s = 0 to 7 ended, and the dump 0 after it has one short integration
       per channel, s = 8 to 15 ending first. Dump 0 must not land by its
       31st end, must land after the 32nd, and all 17,408 sums must read
       back with a summed count of one per channel.
     - resets, counts and landed dumps
     - CI
     - passing; failed on 52740d4
       (``FAIL at 3190.259 us: dump 0 landed by its 31st channel``, landing
       at its 16th end, and every read then answered stale)
   * - ``sram_reset_landing_core_zero``
     - Controller alone. A core reset falls in the dump 0 that configuration
       started, with only headers of dump 0 before it: the channels of
       s = 0 to 7 have ended it and the reset cuts channel 8 in its last
       short integration. The next dump 0 has one short integration per
       channel, the 15 channels without a mark ending first. Dump 0 must not
       land by its 31st end, must land after the 32nd, and every channel
       must read its sums and a summed count of one.
     - resets, counts and landed dumps
     - CI
     - passing; failed on 01d89c2
       (``FAIL at 1442.320 us: dump 0 landed by its 31st channel``, landing
       at 953.3 us at its 15th end, and the reads then answered stale)
   * - ``sram_reset_landing_core_zero_sram``
     - As ``_core_zero``, with an SRAM reset between the core reset and the
       first header of the new dump 0.
     - resets, counts and landed dumps
     - CI
     - passing; failed on 01d89c2
       (``FAIL at 1446.220 us: dump 0 landed by its 31st channel``)
   * - ``sram_reset_landing_core_zero_late``
     - As ``_core_zero``, with an SRAM reset after the fourth channel of the
       new dump 0 has landed. Dump 0 must still land only after its 32nd end,
       the four channels reading zeros with a summed count of zero.
     - resets, counts and landed dumps
     - CI
     - passing; failed on cb598d5
       (``FAIL at 1495.390 us: dump 0 landed by its 31st channel``), since
       the walk after the reset counted the 17 old marks again
   * - ``sram_reset_landing_reacquire_zero``
     - Controller alone, after configuration. Dump 0 holds two short
       integrations in the channels of s = 0 to 6 and only its first in the
       others, as a reacquisition in block B(1) + 6 leaves it, so it must not
       land. The restart closes dump 1 with a header with ``first_of_dump``,
       ``last_of_dump`` and ``lost`` in every channel, and dump 1 must land
       with every channel read as zeros. Dump 2 then has two short
       integrations per channel in buffer 0. It must not land by its 31st end,
       must land after the 32nd, and every sum and held count must read back
       as its two short integrations.
     - DR-70
     - CI
     - failing on 87231a1, listed in ``UNIT_KNOWN_FAIL`` (known issue 23):
       ``FAIL at 3166.857 us: dump 2 was reported landed by its end 19 of
       32``, since the 14 ends of dump 0 still count for buffer 0, and 14
       channels then hold a summed count of one
   * - ``sram_reset_landing_core_cut_lost``
     - Controller alone. Dumps 0 and 1 land, and a core reset cuts the short
       integration of u = 8 in dump 2, buffer 0. The first header after it is
       the lost header of u = 8 in the new dump 0 (``first_of_dump``,
       ``last_of_dump`` and ``lost``), and the other 31 channels have one
       short integration each. Dump 0 must not land by its 31st end, must land
       after the 32nd, and must read zeros and a summed count of zero in u = 8
       and its sums in every other channel.
     - DR-73
     - CI
     - failing on 87231a1, listed in ``UNIT_KNOWN_FAIL`` (known issue 23):
       ``FAIL at 3403.668 us: 0 landings after the last end of dump 0, 1
       expected``, since the lost header is taken as the abort of the cut
       short integration and u = 8 never ends dump 0. With that header not
       lost, the same run passes.
   * - ``sram_core_landing_split``
     - Both controllers, one short integration per channel and dump. SRAM 0
       lands dump 2, and a core reset falls while SRAM 1 has taken the header
       and half the sums of its last channel, u = 31. The new dump 0 has one
       short integration per channel in both. It must land in each controller
       at its 32nd end and not before, with a summed count of one and the
       sums of the new dump in every channel, and the two controllers must
       report the same number of landed dumps.
     - DR-71
     - CI
     - passing on 87231a1: SRAM 1 lands dump 2 when the first header of the
       new epoch cuts u = 31, so each controller reports three landings
       before the new dump 0 and four after it
   * - ``sram_core_landing_split_odd``
     - As ``_split`` with the reset in dump 1, whose buffer the new dump 0
       does not share.
     - DR-71
     - CI
     - passing on 87231a1, two and three landings in each controller
   * - ``sram_core_landing_split_queued``
     - As ``_split``, with SRAM 1 one channel behind: the reset falls in the
       short integration of u = 15, and the header of u = 31 never reaches
       the controller.
     - DR-71
     - CI
     - failing on 87231a1, listed in ``UNIT_KNOWN_FAIL`` (known issue 23):
       ``FAIL at 10617.980 us: the controllers report 4 and 3 landed dumps``,
       since SRAM 1 never lands dump 2 while SRAM 0 did before the reset
   * - ``sram_reset_landing_zero_unlanded``
     - Controller alone. After configuration the channels of s = 0 to 7 end
       dump 0 and the others never send their short integration of it, as
       after a reacquisition in the first blocks of dump 1. Closing headers
       (first, last and lost) end dump 1, which lands. Dump 2 has one short
       integration per channel and must not land by its 31st end, must land
       after the 32nd, and every sum must read back.
     - resets, counts and landed dumps
     - CI
     - passing; failed on cb598d5
       (``FAIL at 1433.019 us: dump 2 landed by its 31st channel``, landing
       at its 16th end)
   * - ``sram_reset_landing_core_busy``
     - Controller alone. Dump 1 has ended in every channel but u = 31, whose
       last short integration is half drained when a core reset empties the
       FIFO. Nothing may land before the new dump 0's 32nd end, and dump 0
       must then land once with every sum.
     - resets, counts and landed dumps
     - CI
     - passing; failed on cb598d5 (the abandoned dump 1 landed at 1835.318
       us at the new epoch's first header, and
       ``FAIL at 2736.823 us: dump 0 or the abandoned dump 1 landed by its
       31st channel``)
   * - ``sram_reset_landing_core_lost_first``
     - Controller alone. A core reset falls in channel 8's short integration
       of dump 0, and the new epoch's first header is a lost one of channel
       8 with first and last of dump set. The new dump 0 must land after its
       32nd end with channel 8 read as zeros.
     - resets, counts and landed dumps
     - CI
     - passing; failed on cb598d5
       (``FAIL at 1639.727 us: dump 0 did not land after its last channel``,
       the lost header taken as the abort of the old short integration)
   * - ``framer_record_upset``
     - Framer and dump sequencer joined by the record port and store, a dump
       of empty channels sent in two passes. One bit of the lost-count word
       of channels 8 to 11 in the set being read is flipped in channel 0's
       packet of pass 0. The framer must give exactly one memory 2 corrected
       event over both passes, none in pass 1, and the word must be clean
       after the readout. Every header must carry the record that the
       sequencer gave when the readout started.
     - memories, scrubbing
     - CI
     - failing on b464348, listed in ``UNIT_KNOWN_FAIL`` (known issue 20):
       no event, since the framer's copy of the word is rewritten from the
       sequencer's copy in the same quiet part, before its first use; 10
       corrected events, 5 in each pass, on c6be764
   * - ``framer_record_upset_use``
     - The same run, with the bit flipped in the first cycle in which the
       framer addresses the word outside its quiet parts, before it takes
       the word. Exactly one memory 2 corrected event over both passes, none
       in pass 1, and the word clean after the readout.
     - memories, scrubbing
     - CI
     - passing on b464348; failed on c6be764 (10 corrected events, 5 in each
       pass)
   * - ``framer_record_core_reset``
     - The same pair without an upset. A core reset in the tenth packet of
       the readout, then blocks until the new dump 0 has ended, so that its
       record is written into the set being read. Every header of both
       passes must carry the number, start spectrum, length and flags that
       the sequencer gave when the readout started, and no record word is
       counted.
     - resets, dump record
     - CI
     - passing on 5f73f22; fails from channel 10 with the record's words
       written into the set being read
   * - ``framer_record_invalid``
     - The same pair. Dumps 0 and 1 end, so both sets of the store hold a
       dump's record, and the sequencer's record copies are then written
       with their configuration value when a dump lands, so the record is not
       valid. A core reset keeps the record. The readout sends one pass
       whose headers carry dump 0xFFFFFFFF and zero spectrum, length and
       flags, as the cleared record gives.
     - resets, dump record
     - CI
     - passing on 8864662 with the configuration value written, and on
       5f73f22 with a core reset; there it failed with the header's zeros
       left out (dump 1's record in every header), which was not tried again
   * - ``framer_record_stage_upset``
     - The same pair. Bit 0 of the framer's registered record word is
       flipped in the fourth cycle of byte 5 of channel 3's header in pass 0,
       the cycle in which both byte paths take the byte. Each packet's CRC is
       checked as the receiver checks it, and a packet whose header differs
       from the record must have a CRC that fails.
     - upsets, dump record
     - CI
     - passing on c3dbf7c, the hit packet carrying dump 1 with a CRC that
       fails; failed on c15eda9 and dba6e86 (DR-76), channel 3's packet
       carrying dump 1 with a CRC that checks
   * - ``framer_record_path_upset``
     - As ``_stage_upset``, with the same bit flipped a cycle later in the
       first byte path's own register, which the paths' compare must catch.
     - upsets, dump record
     - CI
     - passing on c15eda9, the hit packet's CRC failing
   * - ``framer_record_flagged_upset``
     - As ``_stage_upset``, with the bit flipped in the fourth cycle of byte
       3 of the status packet's flagged field in pass 0, bit 0 of antenna 0's
       flagged parts. Exactly one packet, that status packet, must have a
       CRC that fails.
     - upsets, dump record
     - CI
     - passing on c3dbf7c; with byte path B taking the byte in the
       fourth cycle like path A, it fails with every CRC good, and so does
       ``_stage_upset``
   * - ``framer_record_clear_upset``
     - The same pair. Bit 0 of the sequencer's word on its way into the
       store is flipped in the cycle that writes word 24 of set 0 in the
       clear walk, when dump 0 becomes the record. Every header of both
       passes must carry the sequencer's record.
     - upsets, dump record
     - CI
     - passing on c3dbf7c; failed on c15eda9 and dba6e86 (DR-77), all 130
       headers carrying dump 1 and no record word counted
   * - ``framer_record_check_upset``
     - As ``_clear_upset``, with bit 0 of the low half's check register
       flipped instead, so the word is stored with one wrong check bit,
       which the scrubs repair before the readout.
     - upsets, dump record
     - CI
     - passing on c3dbf7c
   * - ``framer_record_scrub_upset``
     - As ``_clear_upset``, with bit 0 of the corrected word flipped in the
       first scrub of word 24 of set 0 after dump 0 has ended.
     - upsets, dump record
     - CI
     - passing on c3dbf7c; failed on c15eda9 and dba6e86 (DR-77), all 130
       headers carrying dump 1 and no record word counted
   * - ``framer_record_boundary``
     - The same pair without an upset. Dumps 0 and 1 end and dump 1, which
       opened at a boundary, is read out, so the headers take the boundary
       from word 25 and add the channel's part of the spectrum. Every
       header of both passes must carry the sequencer's record.
     - dump record
     - CI
     - passing on c3dbf7c

Model tests
-----------

The NumPy reference model in ``model/`` has its own tests in ``tests/model/``
(``make model-test``, in CI). They check the packed multiply over all byte
pairs, the word widths at their extremes, the CRC check value 0xCBF43926, the
8b/10b tables, the (72,64) code against the unit document, that the tile table
carries every one of the 544 products exactly once, the lane frames, the dump
rules, a dump worked out by hand, the scenario files and the packet checker.
They also build the register shadow's record as the specification lays it
out, spoil it as a reload with both copies corrupted does, and count the
restore's uncorrectable reads, and the dump lengths after a change of M. They
are passing, 168 tests on 532eb42.

Fault campaigns
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 46 12 8 12

   * - Campaign
     - Shows
     - Covers
     - Run
     - Status
   * - ``fault_protected``
     - Single bit flips in every triplicated register copy, every reset
       synchronizer flop, every FIFO pointer and synchronizer, and the words
       and check bits of every memory. Every dump matches the fault-free run
       except the corrected counts, which show each correction. Any escape is
       listed with its cause.
     - DR-18, DR-19, DR-49
     - full
     - failing, incomplete: two runs on 6971bb1 applied 5,459 upsets (595 of
       663 register copies, 83 of 87 reset-chain copies, every RAM class) with
       no copy left unrepaired, but stalled after 17 and 8 of 65 packets on
       the escape of DR-49; ``fault_bisect_1`` is masked on its fix (89f655e,
       10 of 10 packets); the campaign has not been run again
       (``runs/fault_campaigns.md``)
   * - ``fault_datapath``
     - Single bit flips in the untriplicated datapath, the duplicated add and
       byte paths included. The damage stays within one short integration,
       the array never stalls or misaligns, and every retry is counted.
     - DR-6
     - full
     - partial: twelve runs of nine upsets on 87231a1, no stall,
       misalignment or lost cadence; in run 3 one upset of the drain head's
       uncorrectable flag lost five short integrations of one channel
       (DR-74, masked since); the others within one short integration, a
       packet or a status field, where a packet is a channel's whole dump
       with one pass (``runs/fault_campaigns.md``)
   * - ``fault_stale_upset``
     - ``fault_cycle`` in the fault harness to the end of dump 0's readout,
       with seven upsets of one byte path's register that holds a held sum's
       stale flag, each in a different packet. All 65 packets of dump 0 must arrive and
       match the model (``make fault-plan-fault_stale_upset``).
     - DR-59
     - full (``make top-repair``)
     - passing on b464348, 65 of 65 packets, masked; failed on c6be764
       (DR-59): the upset at 7,000.310 us abandons the dump, 2 of 65 packets
       arrive, one with a complemented CRC
   * - ``fault_abort_meta``, ``fault_abort_sync``
     - The same run with one upset of the first or the second stage of the
       SRAM abort synchronizer into the control domain. All 65 packets of
       dump 0 must arrive and match the model.
     - DR-59
     - full (``make top-repair``)
     - passing on b464348, 65 of 65 packets each, masked; failed on c6be764
       (DR-59): the first stage's upset at 8,910.862 us lets 7 of 65 packets
       arrive, the second stage's at 20,000.333 us 32, the last of each with
       a complemented CRC
   * - ``fault_stale_sram``
     - The same run with upsets of the SRAM side's single registers that carry
       a sum's stale flag: four of the operation record's stale bit in
       consecutive frames and three of the readout's held answer, in SRAM 0
       and SRAM 1. All 65 packets of dump 0 must arrive and match the model.
     - DR-59
     - full (``make top-repair``)
     - passing on b464348, 65 of 65 packets, masked; failed on be5c2c1,
       which holds the stale flag in both byte paths but takes the SRAM
       side's flag as it comes: 2 of 65 packets, the dump abandoned. Whether
       each upset of the record's bit fell in a frame holding a read was not
       traced on b464348

Synthesis and place and route
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 46 12 8 12

   * - Check
     - Shows
     - Covers
     - Run
     - Status
   * - ``lint``
     - Verilator lint of the whole design, no warnings waived without a
       reason.
     -
     - CI
     - passing
   * - ``synth``
     - Yosys ``synth_ecp5`` of the whole design, with its utilization.
     -
     - CI
     - passing (``runs/synth_full.md``)
   * - ``pack``
     - The netlist packs for the device and every clock constraint of the LPF
       names a net of the design.
     -
     - CI
     - passing
   * - ``fit``
     - The packed design needs no more of any resource than the device has.
     - DR-22
     - CI
     - passing, 67,570 logic cells of 83,640 on b2e4eba
       (``runs/synth_fit.md``)
   * - ``synth_resources``
     - Resources per unit against the requirements' estimates, no block RAM
       in the register file and two in each lane store.
     - DR-9, DR-10
     - CI
     - open
   * - ``check-tmr``
     - The netlist holds three kept copies of every triplicated register, and
       the fan-in of every copy's ``d`` and reset reads no other copy's state
       or vote, no single vote of its own block and no voted reset, and shares
       no cell that reads the state with another copy. Its self-test plants
       a shared next-state cell, another copy's voter and a single vote, and
       each is caught. Modules still sharing are listed in ``mk/flow.mk``,
       and a listed module that no longer shares fails the check.
     -
     - CI
     - passing with no module listed on 5af57d9 (221 triplicated registers in 663 copies, 70 blocks walked, none sharing). On 27c2266
       it failed 8 of 70 blocks in five modules, which were listed, and it
       fails when a module that no longer shares is listed
   * - ``pnr``
     - nextpnr places and routes the top level with the real lane primitives
       on the committed seed and meets every clock, hold included, with no
       allow-fail or allow-unconstrained option.
     - DR-7
     - full
     - failing: on df5c7a5 (RTL of 1a985a2) seed 1 is placed legally and
       routed, with the eight largest reset nets on global lines, but every
       clock misses its target, ``clk_core`` at 45.7 MHz against 90
       (``runs/pnr_routed.md``); with timing-driven refinement and routing,
       the flow since 764adcc, seed 1 of the same RTL routes at 57.6 MHz
       (``runs/pnr_timing_driven.md``); the RTL of 5af57d9 has not been placed
   * - ``pnr_seeds``
     - The same on three further seeds, all four reported, at least one of
       them meeting every clock besides the committed seed.
     -
     - full
     - failing: seeds 2 and 3 were stopped with 458 and 431 wires overused
       at iterations 2,968 and 3,688, not routed (``runs/pnr_routed.md``)
   * - ``check_regions``
     - Every triplicated cell lies in its copy's rectangle after placement,
       and the three rectangles of each block are disjoint and at least four
       tiles apart. Its self-test catches six planted faults.
     -
     - full, with ``PNR_REGIONS=1``
     - written, and passing on 9cc2db3's seed 1 with the regions
       (``runs/pnr_regions.md``); not run in the default ``make pnr``, which
       places without the regions (README, known issue 7)
   * - ``flow-self-test``
     - The repair's self-test (a tile of two reset nets split, the copies of
       a register moved into their own rectangles, each result checked) and
       ``check_regions``' planted faults.
     -
     - CI
     - written
   * - ``check_crossings``
     - Every crossing of the specification's list is found in the routed
       design, both lane domains included, and meets its delay bound. A
       crossing not in the list fails. ``make crossings`` reads nextpnr's
       detailed timing report and the routed netlist, after the check has
       caught the faults it plants in a copy of the report. A unit placed out
       of context is checked alone with ``--scope``.
     - DR-7
     - full
     - failing on the routed seed 1 of df5c7a5: 182 problems in 2,497
       crossings, 73 reads of the timebase snapshot with no row in the list,
       105 crossings over their bounds and 4 paths its row does not expect
       (``runs/pnr_routed.md``)
   * - ``pinplan-check``
     - The committed pin table and LPF are what the generator gives from the
       Trellis database, so every port has its pin and I/O standard.
     -
     - CI
     - passing
   * - ``bit``
     - The routed design packs into a bitstream.
     -
     - full
     - passing on df5c7a5's routed seed 1, whose clocks miss their targets
       (``runs/pnr_routed.md``); ``make bit`` stops before it, because
       ``make pnr`` fails on the timing
   * - ``mutation``
     - At least three bugs planted in copies of the design, one of them in
       the constraints or flow settings, are each caught by the checks. A
       seeded script draws the lines and picks each fault from a fixed list of
       operators into ``tests/cases/planted_bugs.tsv``, committed before its
       rows run (``make plant``, ``make plant-netlist``).
     - DR-47
     - CI
     - passing: 12 rows drawn, 9 live, all 9 caught (row 8 since the fit
       check reads the part), 2 equivalent or not building
       (``runs/planted_bugs.md``)

Murphi models
-------------

The ordering rules between plane updates, drain, first writes, SRAM
read-modify-writes, readout and scrubbing are model-checked in ``models/murphi/``
before the drain and SRAM controller RTL is written. Each counterexample a model
finds becomes a test.

.. list-table::
   :header-rows: 1
   :widths: 22 46 12 8 12

   * - Model
     - Shows
     - Covers
     - Run
     - Status
   * - ``accumulate``
     - Messages between plane, drain, crossing FIFO, one SRAM controller,
       scrubber and framer at the smallest size where requests collide:
       ownership, data, order and deadlock, with SRAM resets and changes of M.
     - DR-3, DR-5, DR-14
     - model
     - open
   * - ``sram_pipeline``
     - The controller's read-modify-write pipeline cycle by cycle, with its
       tables and only the stalls and bypasses the specification states.
     - DR-6
     - model
     - open

Checks added with the held-count store, the review fixes and the release runs
-----------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
     - Findings
     - Run
     - Status
   * - ``held_counts_*`` (seven)
     - The held-count store's readout by channel, single and double errors,
       the sweep's hold-off, races with snapshots, reset and refresh.
     - 
     - unit
     - pass on 0907e69
   * - ``framer_count_flips``, ``framer_count_double``
     - The framer's decode of bad count words.
     - 
     - unit
     - pass on 0907e69
   * - ``held_review_*``, ``held_landing_order``
     - The review of the held-count store.
     - DR-53 to DR-56
     - unit
     - five pass on 5a8b4e6; two fail and are listed in ``UNIT_KNOWN_FAIL``
   * - ``framer_summed_header``, ``framer_summed_upset``,
       ``framer_valid_upset``
     - One upset of the framer's summed count in an empty channel, in its
       header and in the cycle where the empty flag is taken, and of one copy
       of the next sum's valid flag while a sum waits. All 195 packets
       arrive and only the hit one may differ (none for the header upset).
     - DR-57, DR-58
     - unit
     - pass on c368a9c; the first stopped after 10 of 130 packets and the
       second let no request out on cb598d5, and the third stops after 20
       with the flag held in one register
   * - ``sram_upset_restore_*``, ``array_block_token``, ``sram_reset_order``,
       ``control_reset_writes``, ``error_log_counts``
     - The per-copy restore check, the read-token check bit, the SRAM reset
       order, transfers begun in a control reset, the recording walk through
       a reset.
     - DR-51, DR-30, DR-32, DR-48, DR-41
     - unit
     - pass on 9c9355c
   * - ``tb_timebase_compare``, ``tb_drain_compare``
     - The retimed timebase and drain lane against 503e60a's, with upsets.
     - 
     - unit
     - pass on 35d735f, planted bugs caught
   * - ``check-merges``
     - No register of a row, group or SRAM controller feeds another instance
       that lacks its own.
     - DR-60
     - CI
     - new, planted merge caught
   * - ``netlist-models``, ``netlist-rams``, ``netlist-lanes``
     - Every netlist cell has a model; the three block RAM forms against
       their RTL; the four lane-group netlists in the loopback testbench.
     - DR-61
     - CI, release
     - pass
   * - ``netlist-smoke``
     - The first packets of ``top_smoke`` on the synthesized netlist.
     - DR-61
     - release
     - fails, one packet with a false loss flag
   * - ``fault_protected_*``, ``fault_datapath_*``
     - Upsets over every triplicated and reset-chain bit and every RAM class,
       and into the datapath, compared packet by packet.
     - DR-59
     - release
     - protected pass on 87231a1; datapath within the bound on 87231a1 but
       for DR-74, mended since (``fault_bisect_9``)
   * - ``full-rate``
     - Distinct products, SRAM words a second and readout times at M = 77.
     - 
     - release
     - pass on 19b21f9's RTL
   * - ``top-coverage``
     - Line coverage of the 22 scenarios, cut at a wall limit.
     - 
     - release
     - 90.0%, a lower bound
   * - ``corner-equiv``
     - The lane groups and corner turn beside their form before the words
       were handed over in the corner turn's turn (cb598d5), fed the same
       lanes of ``top_lane_lost`` and of ``top_skew_900`` with planted store
       errors, give the same corner turn outputs and store error pulses in
       every core cycle.
     -
     - outside CI
     - pass on 01113da, failing with the hand-over constant one cycle off
