Design review
=============

The design was reviewed against the requirements by working concrete cases
through it and recomputing its budgets. Each row below is a fault shown with its
failing case, the fix the specification now takes, and the test or run that
covers it. A change to the architecture is reviewed the same way and adds rows
here. The tests are described in the test plan. A test that has not been written
yet is marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 27 27

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Frames were accepted only for the block currently being received, a
       window exactly one block long. A lane lagging another by 20 ns finished
       its last spectrum of a block after the window had moved on, so one
       healthy frame in 16 was dropped and flagged every block.
     - A frame is accepted for either of the two writable blocks, with each
       spectrum slot released at its last read. Lanes may spread over 1858.6
       core cycles, 929 either way of a centred read.
     - ``top_skew_900``: lanes skewed by +900 and -900 core cycles with no
       frame flagged, and one lane beyond the window flagged while the others
       are untouched. Passing on fe3ca1f and on 8cf97fc, all 130 packets of
       two dumps matching the model, the refused lane's count saturating,
       and again on df5c7a5 (RTL of 1a985a2) (``runs/top_scenarios.md``).
       Covered. The unit test
       ``corner_turn_window`` at the window's edges is open.
   * - DR-2
     - serious
     - The read phase was set by the first lane to lock. Two lanes 900 cycles
       apart needed incompatible read offsets in the two lock orders, and a
       receiver that restarted its count and locked first pushed the other 15
       lanes outside the window, zeroing 135 of 136 baselines.
     - The timebase waits for the acquisition time, follows the largest group
       of agreeing locked lanes and centres the read on their spread. Lanes
       outside are flagged, and only a majority disagreeing for 16 blocks makes
       it reacquire.
     - ``top_lock_order`` (both lock orders, 900 cycles apart) and
       ``top_lane_restart`` (a restarted lane locking first),
       ``top_skew_outlier`` (one lane 3000 cycles late among fifteen), and the
       unit test ``timebase_vote``. ``top_skew_outlier`` passes on 8cf97fc's
       RTL and ``top_lane_restart`` on d902134 (``runs/top_scenarios.md``);
       ``top_lock_order`` has not been run and ``timebase_vote`` is not
       written. Open.
   * - DR-3
     - serious
     - Write or add was decided by the short integration's place in the dump.
       With M = 77, losing channel 37's first short integration during an SRAM
       reset made the second one add onto the final sums of the dump two
       before, which then went out as this dump. A core reset or a reload in
       mid-dump did the same.
     - A triplicated flag per channel and buffer, cleared at the buffer's dump
       start and at start-up and set when a whole short integration has
       landed. While it is clear, sums are written. Each dump reports the short
       integrations summed per channel.
     - ``top_reset_sram`` (SRAM reset over a channel's drain),
       ``top_reset_core`` and ``top_reload_middump``, each against the model,
       the unit test ``sram_ctrl_flags`` and the ``accumulate`` Murphi model.
       ``top_reset_core`` and ``top_reload_middump`` pass on d902134;
       ``top_reset_sram`` fails there (59 packets more than the model expects
       after the reset). Open.
   * - DR-4
     - serious
     - Registers returned to their reset values after a reload. With a long
       default M the first dump came about 10 s after a reload, far beyond two
       periods of a commanded M = 77, and with a short default a commanded 10 s
       configuration was lost until rewritten.
     - Every register write is also kept in a shadow in both SRAMs with a CRC,
       and the copy that passes is restored after configuration. Without one,
       the defaults (M = 77) are used and the first dump says so.
     - ``top_reload_shadow`` (cadence continues on the same grid),
       ``top_reload_defaults`` (both copies corrupted) and
       ``top_reload_latency`` (reload to first flagged dump at M = 77, and at M
       = 7629 in the full runs), and the unit test ``sram_ctrl_shadow``.
       ``top_reload_shadow`` passes on d902134 with all 195 packets;
       ``top_reload_defaults`` restores the defaults there but its status
       counts two uncorrectable SRAM 1 words the model does not. Open.
   * - DR-5
     - serious
     - A change of M could end a dump before the previous one was read out.
       Going from 7629 to 77 at a boundary, the next multiple of the new grid
       could be a few short integrations away, so dump ``d + 2`` wrote a buffer
       still being sent. A write of M just after a boundary also split a dump
       across channel windows.
     - M is latched at each boundary for all channel windows of the dump. A new
       M takes effect at the next boundary, and that dump lasts exactly the new
       M (DR-21).
     - ``top_m_change`` (M lowered and raised, full-size values in the full
       runs) and ``top_m_write_late`` (M written one block after a boundary),
       against the model, and the ``accumulate`` Murphi model. Both pass with
       195 of 195 packets on d2055dc (``runs/dump_length_change.md``).
   * - DR-6
     - serious
     - Between decode and encode an SRAM long-term sum had no protection. One
       upset in the add result was encoded with valid check bits and carried
       into every later short integration of the dump, with no error counted.
       The readout path to the CRC had the same exposure.
     - The add and encode stage is duplicated and the codewords are compared
       before the write, and a mismatch reissues the read-modify-write. The
       framer checks its byte path the same way up to the CRC.
     - ``fault_datapath`` with flips in these registers: damage at most one
       short integration and every retry counted. Unit test
       ``sram_ctrl_add_check`` and the ``sram_pipeline`` Murphi model. Open.
   * - DR-7
     - serious
     - The lane gearbox took the PLL's 150 MHz as its slow clock beside a 300
       MHz edge clock. The x2 gearing needs its slow clock from a CLKDIVF on the
       same edge clock, edge clocks exist per side, and lanes in three banks
       needed three edge-clock syncs. The untimed skew passed every check.
     - Left lanes all in bank 6 and right lanes all in bank 2, one ECLKSYNCB
       and one CLKDIVF per side, two lane clock domains with their own FIFOs,
       and a link PLL per side.
     - ``pnr``: the placed and routed top level with the real primitives,
       and ``check_crossings`` listing both lane domains. The crossing check is
       written and passes on the units placed out of context. The whole design
       was routed on df5c7a5 (RTL of 1a985a2, seed 1) with both lane domains,
       their ECLKSYNCB and CLKDIVF in place, and ``make crossings`` ran on it.
       It fails with 182 problems, 73 crossings without a row and 105 over
       their bounds, as every clock misses its target
       (``runs/pnr_routed.md``). Covered by the test, which fails.
   * - DR-8
     - minor
     - M = 7630 gives 10.0008 s, above the 10 s maximum.
     - M runs from 77 to 7629.
     - ``spi_regs_range`` (7629 accepted, 7630 rejected). Open.
   * - DR-9
     - minor
     - A register file in block RAM needed three blocks for three copies, above
       the control budget.
     - The register file is in flip-flops.
     - ``synth_resources``: no block RAM in the register file. Open.
   * - DR-10
     - minor
     - A lane FIFO in block RAM with the (72,64) code took two blocks a lane,
       32 in all.
     - One-frame FIFOs in LUT RAM with the code, since replaced by one frame
       store per group of four lanes, two block RAMs each and 8 in all, the
       requirements' estimate for the lanes (DR-23 to DR-27).
     - ``synth_resources``: two block RAMs in each lane store. Open.
   * - DR-11
     - minor
     - A recentre of the DELAYF (about 67 taps) and the change of sample
       selection, crossing through separate synchronizers one to three lane
       cycles apart, sampled 2 to 6 bits on the edge and lost a frame on a
       healthy lane.
     - Both change in one lane-clock cycle inside the gap between frames, and
       the lock control runs in the lane clock domain.
     - ``top_lane_drift``: the phase drifted through several recentres with no
       frame lost, passing on b98bd8d, fe3ca1f, 8cf97fc and df5c7a5 (RTL of
       1a985a2) with every packet of two dumps matching the model
       (``runs/top_scenarios.md``). Covered. The unit
       test ``lane_rx_recentre`` is open.
   * - DR-12
     - minor
     - A header with a flipped spectrum-number bit let the payload overwrite a
       valid slot before the CRC verdict.
     - The lane commits a frame to its FIFO only when the CRC passes.
     - ``top_header_corrupt``: corrupted header bits never disturb a valid
       slot. Passing on b98bd8d, fe3ca1f, 8cf97fc and df5c7a5 (RTL of
       1a985a2), all 130 packets of two dumps matching the model
       (``runs/top_scenarios.md``). Covered.
   * - DR-13
     - minor
     - Each corner-turn word is decoded four times a block, so corrected errors
       were counted four times. A dead lane's half was never rewritten and
       reported uncorrectable words every block.
     - A word is counted once, and slots without a valid bit are neither used
       nor counted.
     - ``corner_turn_counts``. Open.
   * - DR-14
     - minor
     - A scrubber starting on the readout buffer at the nominal boundary raced
       the last adds, which go on for 15 blocks plus the drain.
     - The scrubber starts after the last drain of the dump.
     - ``accumulate`` Murphi model and ``sram_ctrl_scrub_start``. Open.
   * - DR-15
     - minor
     - Lane alignment, register file and framer shared the control domain, so
       its reset alone unlocked every lane and restored the defaults.
     - The register file is reset only at configuration, the lane control runs
       in the lane clocks, and the specification states what the control reset
       does.
     - ``top_reset_control``. Open.
   * - DR-16
     - minor
     - The readout rate was given as an average over the dump. While it runs it
       is 2.5 M words a second.
     - The budget states the rate while the readout runs, which fits.
     - ``full_rate``: the full-length run shows no drain loss while the readout
       runs. Open.
   * - DR-17
     - serious
     - After a reload, eight left lanes restarted their count at zero while the
       eight right lanes kept running. No majority existed, so the timebase
       never started and no dump was ever sent. Two locked lanes that disagree,
       or no locked lane at all, stalled it the same way.
     - The timebase follows the largest group of agreeing locked lanes, a tie
       going to the group with the lowest-numbered antenna. If no lane locks in
       the acquisition time it free-runs from spectrum number 0. The dumps are
       flagged (bits 3 and 4).
     - ``top_timebase_split`` (8/8 split after a reload) and
       ``top_timebase_nolock``, and the unit test ``timebase_vote``.
       ``top_timebase_nolock`` passes on 8cf97fc's RTL and
       ``top_timebase_split`` on d902134; the unit test ``timebase_vote`` is
       not written.
       Open.
   * - DR-18
     - serious
     - One upset in a domain's shared reset synchronizer reset all three copies
       of its triplicated state at once. In the SRAM domain that cleared every
       first-write flag, so up to ten seconds of sums were overwritten.
     - Each copy has its own reset synchronizer (``reset_sync_tmr``), datapath
       logic uses the voted reset, and every reset flop is in the first fault
       campaign.
     - ``fault_protected`` (open until the campaign exists) and
       ``reset_sync_tmr_flip``, a directed test forcing one synchronizer flop.
       Open.
   * - DR-19
     - serious
     - An upset in a FIFO pointer misplaced every later word by the pointer
       error, for good, and the words still carried valid check bits.
     - Gray pointers and their synchronizers are triplicated state. The lane
       frame stores that replaced the lane FIFOs keep triplicated commit and
       read counts and read every frame from its slot's first word, and the
       drain's short integrations start with a header word.
     - ``async_fifo_pointer_flip``, a directed pointer flip on the FIFO,
       ``lane_store_upsets`` and ``fault_protected``. Open.
   * - DR-20
     - serious
     - One upset in the dump link after the CRC generator (8b/10b encoder,
       serializer or output register) lost a whole channel packet, a whole dump
       of that channel, far more than one short integration.
     - Each dump is read out and sent twice (``PASSES`` = 2 by default) and the
       receiver keeps the first good copy. The test minimum of M and the
       changed-M rule grow so that both passes end before the buffer is written
       again (64 short integrations after a change, and M = 77 leaves room).
     - ``top_link_upset``: one bit flipped on the line in pass 0, and every
       packet still received once intact. Passing on 8cf97fc's RTL, all 130
       packets of both passes matching the model and the flipped one taken
       from its other pass (``runs/top_scenarios.md``). Covered. The unit test
       ``framer_packets`` passes in CI.
   * - DR-21
     - minor
     - Boundaries stayed on multiples of ``M x 256`` spectra, so the dump that
       a change of M started ended at the first multiple at least 64 short
       integrations later. It lasted 64 to M + 63 short integrations, 83.9 ms
       to 10.08 s, outside the range of 100 ms to 10 s for that one dump.
     - A dump opened at a boundary lasts exactly its latched M, with a floor
       of 48 short integrations after a dump sent twice so that the readout
       fits. The grid returns at the next start. Dump 0 after a start still
       ends at the next grid multiple, and the dump after a reacquisition can
       reach M + 64 (README known issue 5).
     - ``sequencer_length_test`` and ``sequencer_length_flight`` (every phase
       of a dump, 100.93 ms to 9.9995 s at flight values), the model's
       ``test_dumps_after_a_change_stay_within_100_ms_and_10_s``, and
       ``top_m_change`` passing on d2055dc. Passing, except the two cases
       named.
   * - DR-22
     - serious
     - The first synthesis of the whole design needed 100,110 logic cells of
       the device's 83,640 (119%), twice the 50,500 LUTs estimated. After one
       round of cuts in every unit it still does not fit, so the design cannot
       be placed.
     - Shared FIFO decoders per group of lanes, the cells' shadow chain
       replaced by coded LUT RAM, the corner turn's valid bits and the
       drain's product walk moved to the datapath, and narrower sequencer
       arithmetic. Then one frame store per group of lanes, the framer's
       status bytes selected once, adders up to 8 bits in LUTs, slot records
       and drain FIFOs in block RAM, and next-state logic shared by the copies
       of the larger triplicated blocks (``runs/synth_fit.md``).
     - ``fit``, the packed design against the device. Passing on b2e4eba,
       67,570 logic cells (80%). The placement is not yet legalised
       (``runs/pnr_first.md``).
   * - DR-23
     - serious
     - Review of the lane frame stores. Lane 1 lags lane 0 by 300 core cycles
       and is still writing its frame when an upset in the lane field of the
       store's write address sends lane 0's payload word 3 into lane 1's open
       slot. Lane 1 commits a frame with antenna 0's channels 8 to 11, and
       lane 0's frame keeps word 3 of a frame four spectra older, with valid
       check bits. Both are accepted, and for channel 8 at a block boundary
       they spoil two short integrations without a count. The corner turn's
       write groups had the same fault in the lane tag of each stage.
     - The lane of every store access (both turn counters, the write
       address's lane and slot, the lane travelling with a read) is
       triplicated and voted where it addresses the memory or a word
       register. The corner turn's lane turn is triplicated and each stage's
       lane follows from it.
     - ``lane_store_lane_upsets`` (passing: 1,400 upsets of one copy of the
       turns, the write address's lane and slot, the lane of each read and
       the rewind flags, every memory write checked against the puts) and
       ``lane_store_upsets`` for the counts and their synchronizers (passing).
       ``fault_protected`` is open.
   * - DR-24
     - minor
     - A lane-side reset after a frame's header and words 1 to 6 have been
       taken cleared the store's word registers, so words 7 to 16 never came.
       The corner turn had already set the slot's valid bit, and channels 24
       to 63 were read from words two blocks old without a flag. The lane
       FIFOs had the same fault.
     - A reset of the lane side alone lets the core side read the rest of a
       frame it has begun, which is whole in the block RAM.
     - ``lane_store_resets`` (passing: 12 frames read on through a lane
       reset), ``top_reset_lane_left`` and ``top_reset_lane_right``, which
       pass with all 195 packets on 91c0b08 since the first lock after a lane
       reset counts one relock as the specification and the model say, and
       ``lane_control_lock``.
   * - DR-25
     - minor
     - The store's latency was bounded only above (16 core cycles), while a
       real store takes about 4 to 11. A trial timebase measured at 16 and
       its own next header at 4 differs by 12 cycles, more than the vote's
       jitter allowance of 10, and leaves its own group.
     - The latencies of any two frames differ by at most 8 core cycles.
     - ``lane_store_traffic`` measures the latency of every header, 7 to 10
       core cycles. Passing.
   * - DR-26
     - minor
     - With the read count advancing when word 16 is taken, an upset that
       cleared the valid bit of a lane's word 16 ended no frame, so the lane
       delivered nothing until a reset.
     - The read count advances, and the place returns to 0, when word 16 is
       read from the memory, taken or not.
     - ``lane_store_word_upset`` clears the valid bit of a waiting word 16 100
       times, and every lane's next frames still come. Passing.
   * - DR-27
     - minor
     - After a core reset the receivers, not reset, went on with the frame in
       progress and committed it with the words written before the reset
       lost, from a slot whose older words could be uncorrectable.
     - After the store leaves reset, a lane's words are ignored until its next
       payload word 1.
     - ``lane_store_resets``, in which no frame cut by a reset is delivered.
       Passing.
   * - DR-28
     - minor
     - Found while fixing DR-23, in the corner turn's write groups. An upset
       in a lane's held slot number during a frame sends its later words into
       the slot of another spectrum of the same antenna, which may hold a
       frame already accepted. One upset can then spoil two frames of one
       antenna, in two short integrations.
     - The held slot number carries a parity bit, checked at every word and
       carried into the bank address. A bad slot number stops the frame, which
       then reads as missing and flagged, and a bank write whose address fails
       is dropped.
     - ``corner_write_slot_upset`` flips each slot bit before the decision,
       after the first word and after the eighth, and no write reaches another
       slot. Passing, and failing with the parity check removed.
   * - DR-29
     - serious
     - Found in the review of the reset-free array cells, though older than
       them. An upset slot-phase bit of a cell, or a tree node's lead, late in a
       channel's last vector ran on into the next vector, of another channel.
       Two phase bits were then set at once, their operands and slot numbers
       were ORed, and the sums of two channels, two short integrations, were
       spoiled. A sweep over 571 cycles found 14 such cases for the phase and
       25 for each of two lead stages.
     - Every lead restarts the cell's phase. Vectors are at least 6 cycles
       apart, so no real phase is cut short.
     - ``array_cell_phase_upset`` flips each phase bit at every cycle across
       the boundary of two channels, and no trial spoils both. Passing. The
       node leads are left to ``fault_datapath``, which is open.
   * - DR-30
     - minor
     - An upset that turns an idle stage of a row's read chain into a read
       token makes it read beside the real tokens, so the row's decoders see
       two codewords ORed. That channel's sums of the row are spoiled, and the
       dump counts about fifty false memory-error events (19 to 27 corrected
       and 21 to 29 uncorrectable in simulation).
     - A check bit on every read token (291 flip-flops), and a cell ignores a
       token whose check fails.
     - ``array_block_token``, failing on 503e60a.
   * - DR-31
     - minor
     - With the core reset released 128 cycles after its cause, ``STATUS``
       showed the core out of reset about 1.4 us before it was, so a read
       soon after a soft reset or a relock saw a core still in reset as
       running.
     - The core's voted reset is synchronized into the control domain, and
       ``STATUS`` shows the core reset until it has ended. The crossing is in
       the specification's table.
     - Covered by ``core_status_reset``: every control cycle of a soft reset
       at each of five clock phases, repeated requests and core PLL lock
       losses, ``STATUS`` shows the core in reset while its voted reset is
       asserted and clears within two control edges of the release. The test
       failed on a copy of the RTL without the fix (841 failures in 1,505
       checks).
   * - DR-32
     - minor
     - Found while settling the count of the register shadow's restore. At
       configuration the restore's reads of a corrupted shadow reach the error
       log about 0.3 us after the SRAM reset ends. If the control PLL locks
       more than about 0.25 us after the SRAM PLL, the log is still in reset,
       takes the two uncorrectable SRAM 1 words into its bases, and dump 0
       reports none.
     - After configuration the SRAM reset is held until the control domain has
       left reset once.
     - ``sram_reset_order``, failing on the commit before the fix;
       ``top_reload_defaults`` has not run on it.
   * - DR-33
     - serious
     - The lane control, the timebase, the sequencer, the drain lanes, the
       SRAM controllers' sequencers, the framer and the SPI port computed
       their next state once from copy 0's vote, and the array rows and lane
       stores fed all copies from a single vote or a voted reset. One
       transient in that logic, or an upset of its configuration, reached all
       three copies.
     - Every copy computes its next state from its own vote and takes its own
       reset. Where one block reads another across a synchronizer, copy i
       reads copy i of the synchronizer, and the register file's copy i reads
       only control reset chain i.
     - ``check-tmr`` walks every copy's fan-in and fails a shared cell that
       reads the state, another copy's vote, a single vote of the block or a
       voted reset. Passing on 5af57d9 with no module listed; its blind spots
       are DR-35 and logic fed only by LUT RAM.
   * - DR-34
     - minor
     - The valid bits and clamp counts of the corner turn's slots sat in block
       RAM without a code, so a single-bit error spoiled a frame of one
       antenna, against the rule for every RAM.
     - Slot records in a (14,9) code, corrected on every read and rewritten by
       their release within two blocks, five after a start. A double error
       reads as a missing frame.
     - ``secded14_exhaustive`` and ``corner_slots_records``. Passing.
   * - DR-35
     - minor
     - The triplication check stops at any flip-flop, so an untriplicated
       register that feeds all three copies (the lane store's
       ``staged_commit``, the array row's ``start_q``) passes. One upset there
       moves all copies together, for instance a missed commit of one frame.
     - None yet. The upset is datapath and falls under the bound of one short
       integration, which the datapath campaign must show.
     - ``fault_datapath``. Open.
   * - DR-36
     - minor
     - Found in the review of the slot records. An upset of a lane's held slot
       number after the frame's first payload word stops its later writes,
       but the slot's valid bit was set at the first word, so the frame's
       words 1 to 16 read as that slot's words of two blocks earlier, without
       a flag.
     - The unit document states it. It spoils one spectrum of one antenna in
       one short integration, within the requirements' bound. Clearing the
       record when a taken frame fails its check would close it.
     - ``corner_write_slot_upset`` expects one write and one set for the upset
       after the first word. Passing.
   * - DR-37
     - minor
     - Found in the review of the clock-crossing FIFO. The unit document gave
       ``wr_ready`` on the third ``wr_clk`` edge after a read, counting the
       first edge as the synchronizer's first stage. A first edge that falls
       while the read pointer changes keeps the old pointer, so ``wr_ready``
       rises on the fourth, and ``rd_valid`` likewise an edge later than
       stated.
     - The unit document gives the bounds an edge later and says that a
       simulation without delays shows the earlier edge.
     - Open. A testbench with a transport delay on the pointer crossings
       would show it, and zero-delay Verilator cannot.
   * - DR-38
     - serious
     - Found in the review of the density cuts. A cut short integration leaves
       its channel's flag clear. One upset of the SRAM controller's single
       ``table_place`` register as a neighbour in the same table word lands
       (or of ``word_q`` as the word is written back) sets that flag in all
       three table copies, so the channel's next short integration adds onto
       the cut sums and the buffer's old contents. All 544 sums differ and the
       summed and dropped counts do not show it.
     - What the decision writes into the table and the read-back word are
       held per copy, and each copy writes its own table.
     - ``sram_upset_place`` and ``sram_upset_word``, two controllers side by
       side with one upset in one. Passing since 19b21f9, and failing with
       the same upset put into all three copies (``runs/sram_upset_fix.md``).
   * - DR-39
     - serious
     - One upset of the single ``ended_mark`` as a channel's first short
       integration lands marks it ended in all three copies. Its last short
       integration is not counted and the controller never lands the dump.
     - As DR-38.
     - ``sram_upset_ended``. Passing since 19b21f9.
   * - DR-40
     - minor
     - One upset of the single ``compare_match`` after a written adding
       operation makes all three sequencer copies retry it, so one sum is
       added twice with no flag.
     - One ``compare_match`` per sequencer copy.
     - ``sram_upset_match``. Passing since 19b21f9.
   * - DR-41
     - minor
     - A control reset within about 30 cycles of the status packet's interval
       clear cuts the error log's recording walk, so some lanes report the
       interval already sent. A reset in the first 10 cycles repeats the old
       interval for every lane. This was already so on db760e3.
     - A clear taken before a control reset still gets its whole recording
       walk, which runs on in the reset.
     - ``error_log_counts`` with a reset at each cycle 0 to 40 after a clear,
       23 of 41 failing on 503e60a.
   * - DR-42
     - minor
     - The lanes of a group share one frame path (decoder, CRC, clamp and
       verdict) with per-lane context in rings that turn every lane clock.
       Worked cases: four lanes ending symbols in one clock wait 0 to 3 clocks,
       and a lane's next symbol comes at least 4 clocks later, so none is
       overwritten; the settle masks cover the symbols in flight for the
       shortest and longest wait. A restart of the turn under the count rings,
       which are never reset, would hand each lane another lane's counts, and
       an upset of a stage's one-hot lane register puts or commits one word
       into another lane's slot.
     - The turn is a triplicated count that is never reset. The stage-lane
       upset spoils at most one frame, which is datapath within the bound of
       one short integration.
     - ``lane_frame_timing`` (all four lanes in one clock, nine planted bugs
       caught), ``lane_control_lock``, ``lane_control_upsets``, and the lane
       scenarios at the top level. The stage-lane upset is left to
       ``fault_datapath``.
   * - DR-43
     - minor
     - The array's quarter nodes register operands and slot control once for
       up to four cells. One upset of a shared phase, enable or operand
       register spoils up to four cells' sums of the channel being
       accumulated, and one wrong write or slot number one store entry.
     - None needed. The next channel's first spectrum clears every slot, the
       next write of a bank rewrites every entry, and every lead restarts the
       phase, so the damage stays within one short integration and nothing
       stalls. All 65,536 operand pairs of the 8-bit Im subtraction were
       worked in review.
     - ``array_block``, ``array_cell_products`` (with random idle gaps, which
       first showed that an early ring enable went unseen), ``top_smoke``.
       The upset bound is left to ``fault_datapath``.
   * - DR-44
     - minor
     - The error log keeps lane counts in block RAM. A sweep's write-back of a
       held word could land after a recording write of the same lane and
       restore the stale count. The framer takes the lane word three cycles
       after its address with no spare cycle.
     - A recording write cancels the sweep reads in flight. The framer's
       timing is stated in the unit document. Worst steps per 16-cycle visit
       are 12, 60 and 48, below the 256 of the narrowest field.
     - ``error_log_ram_errors`` (all sources at once, single and double bit
       errors, two planted bugs caught), ``error_log_counts``,
       ``framer_packets`` (fails with one more cycle of latency). Passing.
   * - DR-45
     - minor
     - A correction table for the corner turn's read decoders in one block
       RAM would save 433 LUT4, but an upset of its entry for syndrome 0 would
       flip one bit of every word until the next reload.
     - Not taken. The corner turn's lane flags and refusals, rewritten every
       block and fed only by datapath, became one datapath register, and the
       four write groups share one block-distance register that lags a block
       change by one cycle, which no slot check can see.
     - ``tb_timebase_compare`` in exact mode against db760e3 (2 x 20.4 M
       cycles), a formal equivalence of ``corner_write`` against db760e3 (638
       of 638 cells), ``top_skew_900``.
   * - DR-46
     - serious
     - A link reset left the SRAM readout crossings holding a response of the
       previous dump, so the next read came back stale and the framer
       abandoned that dump, and the framer's reset landed-dump synchronizers
       re-sent an abandoned dump after an odd number of dumps. A control reset
       set the framer's SRAM abort flag and cut the dump being sent. A short
       integration that never started did not close its dump, so a dump over
       a clear of ``RUN`` never landed.
     - The abort flag's synchronizer and both readouts' crossings follow the
       link reset, the landed-dump synchronizers keep their state through it,
       and a drain lane's lone header also closes a dump.
     - ``sram_readout_resets``, ``framer_link_reset``,
       ``drain_lane_idle_headers``, ``control_reset_writes``,
       ``top_reset_link`` and ``top_reset_sram`` (``runs/reset_scenarios.md``).
   * - DR-47
     - minor
     - A planted fault that drops ``--speed 8`` from the nextpnr options
       passed every CI check, because neither pack nor fit read the speed
       grade.
     - The fit check compares nextpnr's options with the part.
     - Row 8 of the planted-bug table, caught by ``fit``. Passing.
   * - DR-48
     - minor
     - The register test written from the interface document found outcomes
       the document does not give: reserved bits of ``CONTROL``,
       ``LANE_ENABLE`` and ``ERROR``, ``PASSES`` of 0 or 3, ``DUMP_LENGTH`` with
       bits 31:16 set, writes to read-only or unlisted addresses, reads of
       ``SOFT_RESET``, ``STATUS`` bits 15:12, a transfer that starts in a
       reset, the release of ``spi_miso``, when ``STATUS`` shows the timebase
       running, ``DUMP_NUMBER`` while the timebase acquires, and whether
       ``LANE_COUNT`` saturates (it wraps at 256).
     - None yet. The design's behaviour in each case is recorded beside the
       test and must go into the interface document.
     - ``top_registers`` (``make top-regs``) records each as a note.
       Open.
   * - DR-49
     - serious
     - Found by the protected fault campaign. An upset in the last stage of one
       copy of the link reset chain drops that copy's reset for one cycle. The
       framer cleared its untriplicated sum register and blocked its load
       while any copy was in reset but still took the response, so the sum was
       lost and the readout stalled for good. ``spi_miso``'s enable had the
       same any-copy test.
     - The sum register, its load and ``spi_miso``'s enable follow the vote of
       the reset copies (89f655e).
     - ``fault_bisect_1`` (the upset alone) stalled after 8 of 10 packets on
       6971bb1 and ``fault_bisect_2`` (the other 1,021 upsets) was masked
       (``runs/fault_campaigns.md``). On the fix's tree (89f655e)
       ``fault_bisect_1`` is masked with 10 of 10 packets.
   * - DR-50
     - serious
     - Found while fixing DR-38. The SRAM controller's single ``phase_at``
       register, taken from the voted phase, drove the write enable of all
       three table copies and the phase-5 change select, so one upset in
       phase 5 as a neighbour's first short integration lands dropped the
       decision's table write in every copy (1,088 SRAM words differ).
     - Each copy takes its write enable and phase-5 select from its own
       phase.
     - A scratch twin-controller run: 1,088 words differ on 431c42d and none
       on the fix. No committed test yet.
   * - DR-51
     - minor
     - Found while fixing DR-38. All three sequencer copies of the SRAM
       controller read the single ``crc_match``, ``restore_bad`` and ``crc``
       registers when they check the register shadow, so one upset there
       during a restore flips ``restore_ok`` and ``shadow_valid`` in every copy.
       An upset of ``phase_at`` in the datapath may shift ``op_old`` before a
       write, which was not worked through.
     - Each sequencer copy holds its own CRC compare and bad-word flag. A
       check that fails without an uncorrectable word reads the shadow and
       takes the CRC again, and the restored record carries a parity bit that
       the register file checks. One upset of ``flag_uncorrectable`` during a
       shadow read still fails the restore.
     - ``sram_upset_restore_crc``, ``_record``, ``_late``, ``_check``,
       ``_wrong``, ``_lost``, each failing on 503e60a or on the first fix.
   * - DR-52
     - minor
     - Icarus Verilog 13 rejected the RTL (unpacked-array parameters, named
       patterns, fields of array elements, slices on ports), so no four-state
       run could be made.
     - The forms were rewritten without a change of function. Yosys proved
       11 modules equal to their old form; ``lane_frame`` and ``array_quad``
       stay partly unproven and were reviewed, and four larger modules did not
       finish. The image gained 8 LUT4 and 5 CCU2C.
     - ``fourstate`` (no unknown control output in 50 us after the last
       reset, a planted reset loss caught), CI (``runs/fourstate.md``).
   * - DR-53
     - minor
     - A held-count word found bad by the framer during a readout is counted
       only when the sweep writes it back. A refresh that rewrites it first
       leaves it never counted.
     - Proposed: drop the refresh writes to the store, since the sweep covers
       every word.
     - ``held_review_refresh_count``, failing, listed.
   * - DR-54
     - minor
     - The crossing table and the crossing check have no row for the framer's
       ``sending`` into the sweep's hold-off or for the held-count store, and
       keep two stale rules. ``dump_sending`` is a LUT over three voter
       outputs that can glitch.
     - Rows and rules for the store (FIFO data, 20 ns) and for the readout
       level into the hold-off (Level, 8.33 ns), and the stale rules removed.
       The controllers take the level from ``record_reading``, the register
       that also feeds the sequencer, with no added logic (c4af99b).
       Synthesis gave 131 more logic cells and no more flip-flops. The
       hold-off now starts a control cycle later, which leaves 6.7 ns before
       the framer's first used read.
     - ``held_review_crossings`` and ``held_review_lag``, passing on 5a8b4e6.
       ``make crossings`` finds no problem in the 2,928 crossings of the
       routed seed 1 of cb598d5, which predates the register
       (``runs/crossings_router1.md``).
   * - DR-55
     - minor
     - The fault campaign classes the held-count store as a datapath register,
       so the protected campaign never flips its bits.
     - Proposed: add it to the RAM classes.
     - ``held_review_fault_sites``, failing, listed.
   * - DR-56
     - minor
     - The specification's scrub table has no row for the held-count store,
       whose worst interval is the readout, 56.2 ms.
     - The row is added.
     - ``held_review_scrub_table``, passing on 5a8b4e6.
   * - DR-57
     - serious
     - One upset of the framer's ``summed_count`` in an empty channel's header
       lets a stray read out whose answer stays in ``next_valid``. The readout
       stops after 30 of 130 packets until a link reset. Already so on 503e60a.
     - Fixed. Each state copy takes the empty flag, which alone lets requests
       out, once a packet in the last cycle of the start symbol. An upset of
       the count stage can then only make a whole packet read or skip its
       sums, with its requests and answers in balance. The lost and partial
       flags reach no request and are still loaded every cycle. With the
       valid flag triplicated (DR-58), no stray answer is left to clear at
       the start symbol or to drop.
     - Passing on c368a9c. ``framer_summed_header`` (the upset in the
       header): 195 packets exact, no request let out; stopped after 10 of
       130 packets on cb598d5. ``framer_summed_upset`` (the upset where the flag is
       taken): the channel's 544 sums read, 195 packets, only the hit one
       differs; no request on cb598d5.
   * - DR-58
     - serious
     - One upset clearing the framer's ``next_valid`` while a sum waits loses
       the sum, and the readout stops after 20 packets.
     - Fixed. ``next_valid`` is a field of the triplicated state, set and
       cleared by each copy from its own vote, so it also covers an upset
       that sets the flag. The controller's response flag reaches the
       copies through a kept voter (a3ddd7e). With DR-57's fix it adds 12
       LUT4 and 2 flip-flops to the framer synthesized alone, where a
       time-out on each sum would need a triplicated counter and a way to
       end the packet.
     - Passing on c368a9c. ``framer_valid_upset``, now clearing copy 0 of
       the flag: 195 packets, only the hit one differs. With the copies
       reading one register (the old single flag), it stops after 20 of 130
       packets.
   * - DR-59
     - serious
     - One upset of the framer's ``next_stale``, of the single
       ``u_sram_abort`` synchronizer, or of an SRAM controller's
       ``resp_stale`` register or the stale bit of its operation record
       abandons the rest of the dump being read out, against the
       one-short-integration bound.
     - Fixed. Each byte path holds the stale flag of the next sum and the
       dump is abandoned only when both do. A sum answered stale is dropped
       and asked for once more, and only a second stale answer abandons the
       dump, from retry state held in every framer state copy. Each copy
       decides on its own bit of ``sram_abort``, which is synchronized from the voted SRAM reset once
       per copy. The lane lock reaches the timebase only through its per-copy
       synchronizer.
     - ``fault_stale_upset``, ``fault_stale_sram``, ``fault_abort_meta`` and
       ``fault_abort_sync`` in ``make top-repair``, each losing the dump
       before the repair and masked on b464348 (``runs/fault_campaigns.md``);
       ``fault_bisect_5`` and ``fault_bisect_6`` name the new sites and were
       not run again.
   * - DR-60
     - medium
     - Synthesis merged equal registers of different rows, groups and SRAM
       controllers (31 on 503e60a), so one row's register was wired across the
       die to the others.
     - The flip-flops of those units are kept, and ``check_merges`` fails the
       synthesis lane on a merged register.
     - ``check-merges`` in CI, seen to fail on a planted merge
       (``runs/pnr_merges.md``).
   * - DR-61
     - medium
     - The netlist simulation took the Yosys DP16KD black box as a RAM reading
       zero, so the timebase free-ran. With a model, the netlist of
       ``drain_lane`` still reports channel 0 lost at its first deadline,
       which the RTL does not.
     - A DP16KD model for the netlist run; the drain lane's cause is open.
     - ``netlist-models``, ``netlist-rams`` in CI; ``netlist-smoke`` failing.
   * - DR-62
     - serious
     - Only the ``u_cell`` and ``u_chain`` copies were confined to regions.
       The lane control's ``u_next`` modules, the reset chains, the table
       picks and the tables' LUT RAM were placed anywhere.
     - Every per-copy instance form is listed and checked against the
       netlist, and a copy's LUT RAM moves into its rectangle.
     - ``check_regions --netlist`` in ``make pnr`` and its self-test.
   * - DR-63
     - minor
     - The row form of the regions put every voter net across two rectangles
       and two gaps (77% more refined wire), and its sizing no longer fits.
     - Stripes with ranked copies, voters with their copy's flip-flop, fill
       0.9 with enlarging, still four tiles apart. Routing is open.
     - ``check_regions``, ``runs/pnr_regions.md``.
   * - DR-64
     - serious
     - A timebase reacquisition opened the next dump at once, and that dump
       wrote the buffer of the dump before the one it ended while the framer
       still read it out, so the rest of that readout was answered stale and
       lost.
     - The next dump is numbered at the reacquisition but held back until no
       readout runs and, after a reacquisition in blocks ``B + 15`` to ``B +
       18``, until block ``B + 18`` has passed. The dump that ended is closed
       and recorded once the framer has taken the dump before (DR-66 to
       DR-68).
     - ``reacquire_readout`` and ``reacquire_readout_late`` in ``make
       top-repair``, failing before and passing on 87231a1 and on e4b4282,
       where the scrubber counts only channels whose flag is set (on
       e0079a2 both failed on dump 0's status packets, whose SRAM error
       counts took the scrub of never-written words of buffer 1);
       ``sequencer_restart_hold`` in CI.
   * - DR-65
     - serious
     - After a core reset in dump 0 the ended marks of the abandoned dump 0
       stayed counted, because a controller took the start of dump 0 from a
       change of dump number, so a new dump 0 shorter than one short
       integration landed before its last channels ended it.
     - Each controller keeps a triplicated start flag that only the core
       reset sets, through per-copy reset chains, and the first header after
       it starts dump 0. While the flag is set, buffer 0's count is held at
       zero and its ended marks are cleared, so the walk after an SRAM reset
       in dump 0 counts only the new dump 0's marks.
     - ``core_reset_short_zero`` in ``make top-repair``, failing before;
       ``sram_reset_landing_core_zero``, ``_core_zero_sram`` and
       ``_core_zero_late`` in CI, the last failing on cb598d5.
   * - DR-66
     - medium
     - Review of DR-64: a reacquisition in block ``B + 1`` of dump ``d + 1``
       holds nothing, and the closing headers of ``d + 1`` take buffer
       ``(d + 1) & 1`` out of the ready state at once, while dump ``d - 1``
       may still be read out from it. The readout window shrinks from
       ``16 L - 2`` to ``16 L - 16`` blocks, 7.3% above the readout at the
       test limit M = 24 with one pass against the tenth the limits keep.
     - Fixed as proposed. The closing never comes while the framer reads a
       dump of the ended dump's buffer, and the next dump is held while the
       framer reads any dump, so after a restart in blocks ``B + 1`` to ``B +
       14`` both wait for the readout of dump ``d - 1``, which keeps its
       ``16 L - 2`` blocks.
     - ``sequencer_restart_hold`` (restarts in ``B + 1`` and ``B + 14``
       during the readout of ``d - 1``) and ``sequencer_sram_closing`` in CI,
       the latter failing before.
   * - DR-67
     - serious
     - Review of DR-64: an SRAM reset in block ``B + 15`` that removes a
       channel's end of dump ``d`` from the drain FIFO, followed by a
       reacquisition in blocks ``B + 15`` to ``B + 31``, loses dump ``d``,
       because the channel's end would only be noted at its header of
       ``d + 1``, which the restart discards, and the hold ends after block
       ``B + 18``.
     - Fixed in the sequencer and the drain, with the SRAM controller's rule
       for an opening header. A restart in blocks ``B + 15`` to ``B + 31``
       that does not close dump ``d + 1`` at once sends an opening walk of
       lost headers without ``last_of_dump``, with ``first_of_dump`` for each
       channel without a header in ``d + 1``, which ends dump ``d`` for a
       channel whose end is missing. The closing headers cannot do it themselves,
       because they wait until the framer has taken dump ``d``. After a
       restart in ``B + 19`` to ``B + 31`` the next dump waits one block, so
       that the framer takes dump ``d`` before it.
     - ``sequencer_restart_hold`` (opening walks and the one-block hold),
       ``sram_reset_landing_reopen`` (the controller's end of ``d`` at an
       opening walk header) and ``sequencer_sram_reset_end`` in CI, the
       latter failing before.
   * - DR-68
     - serious
     - Review of DR-64: a core reset during the hold loses dump ``d + 1``,
       which the reacquisition ended and the drain had finished, because
       only the held dump's opening closes it. The reset table abandons only
       the dump integrating and an undrained dump before it.
     - Fixed in the hold, keeping the reset table. Dump ``d + 1`` is closed
       as soon as the framer has taken dump ``d`` (at the reacquisition when
       it is being read), lands while ``d`` is read out, and waits in the
       framer. Each SRAM controller holds the counts of each buffer's landed
       dump, and the sequencer's record of the ended dump is reset only by
       configuration, so ``d + 1`` is sent after the core reset with its own
       counts and header until its buffer is written again. Until its
       closing, a dump ended by a reacquisition counts as not yet drained.
       That lasts at most four blocks after a reacquisition in ``B + 15`` to
       ``B + 18``, one block after one in ``B + 19`` to ``B + 31``, and while
       dump ``d - 1`` is still read out after one in ``B + 1`` to ``B + 14``.
     - ``sequencer_restart_hold`` (a core reset during the hold) and
       ``sequencer_sram_core_reset`` in CI, the latter failing before;
       ``reacquire_hold_core_reset`` in ``make top-repair``, failing before
       and passing on e4b4282.
   * - DR-69
     - medium
     - Review of DR-64: during a hold the buffer of the held dump is not
       ready, so the scrubber jumps over it for up to about 59 ms against
       the 1.31 ms interval the specification gives the integrating buffer.
     - Fixed with DR-68. The ended dump lands at its closing, at most four
       blocks after the reacquisition, and the scrubber walks its buffer as
       a readout buffer from then on. During the hold both buffers can be
       ready, but the drain is idle, so the walk takes both within the 1.80
       ms of a stopped correlator, inside the 2.94 ms of the specification's
       scrub table. Before the closing of a restart in ``B + 1`` to ``B +
       14`` that buffer still holds the ready dump ``d - 1``. Such a dump can
       be the first use of its buffer with some channels never written, so
       the walk counts errors only in channels whose flag is set.
     - ``sequencer_restart_hold`` bounds the closing and
       ``sequencer_sram_hold_scrub`` the walk of the ended dump's buffer at
       2.94 ms, in CI, the latter failing before; ``reacquire_readout`` and
       ``_late`` in ``make top-repair`` for the count, passing on e4b4282.
   * - DR-70
     - serious
     - Review of DR-65: after a start, a dump 0 that never lands (a
       reacquisition in blocks ``B(1) + 1`` to ``B(1) + 14`` discards the
       last short integrations of its late channels) leaves ``old_marks``
       set, and dump 2's headers clear the old marks without lowering the
       count, so buffer 0 reaches 32 ends early in dump 2 and lands while
       most of its channels still add.
     - Fixed. Buffer 0's marks are cleared while the start flag is set and
       ``old_marks`` is gone, so a dump 0 that never lands keeps its marks
       counted, and dump 2's opening headers take them back as for any
       abandoned dump. Neither proposal was taken: a flag per channel costs
       32 triplicated bits, and ending ``old_marks`` at dump 2 would leave
       the walk after an SRAM reset counting the old marks.
     - ``sram_reset_landing_zero_unlanded`` in CI, failing on cb598d5 (dump 2
       landed at its 16th end).;
       ``sram_reset_landing_reacquire_zero``, written from the documents
       apart from the fix, passing (failed on cb598d5).
   * - DR-71
     - serious
     - Review of DR-65: a core reset between the two controllers' landings of
       a dump leaves the last channel's short integration in progress in the
       controller that has not landed, and the new epoch's first header cuts
       it and ends the channel there, so that controller lands the old dump
       or counts a phantom end in the new dump 0. The landing counts of the
       two controllers then differ.
     - Fixed. The start flag drops the short integration in progress
       without ending its channel, so no header of the new epoch cuts it and
       the abandoned dump, whose record the core reset cleared, never lands
       and is never read out. The phantom end does not occur in the RTL,
       because the cut came a frame before the header that starts dump 0,
       and the start cleared the count after it. The controller that had
       landed keeps its landing, as it already did when the reset fell
       before the last channel's header reached the other, and the framer's
       readout of the first dump after a start takes every landing counted
       before it, which pairs the counts again.
     - ``sram_reset_landing_core_busy`` in CI, failing on cb598d5 (the
       abandoned dump 1 landed at the new epoch's first header);
       ``framer_landing_unpaired`` in CI, failing on cb598d5's framer (a
       later dump sent with only one controller landed). ``sram_core_landing_split``, ``_split_odd`` and ``_split_queued``,
       written from the documents apart from the fix, fail on this RTL and are
       listed: they require the two controllers to report the same number of
       landed dumps after the reset, which the fix leaves one apart until the
       framer pairs them at its next readout. Whether the controllers' counts
       or only what the framer sends must agree is open.
   * - DR-72
     - minor
     - Review of DR-64 and DR-65, gaps in the documents: whether block
       ``B + 18`` of the hold counts block starts or block numbers (the RTL
       counts block starts since the boundary); what a second reacquisition
       during a hold does; the order of the start flag's synchronizer
       against the emptying of the drain FIFO after a core reset; a loss
       report of a discarded short integration of dump ``d`` that lands in
       the set of ``d + 2``; and the most short integrations a channel can
       take after a reacquisition, which the review counts as M + 65 where
       the specification and the unit document give other figures.
     - Each rule is now stated once. The hold counts block starts since the
       boundary, and a second reacquisition during a hold is one more block
       start of it (specification, timebase). A core reset empties the drain
       FIFO and the head register and sets the start flag at once, all
       asynchronously (unit document, landed dumps). A loss of the dump two
       before the one integrating is taken without a count (unit document,
       counts), a change to the sequencer. A channel takes at most ``M +
       65`` short integrations, the first partial, in a dump that lasts at
       most ``16 M + 1023`` blocks from its start block (specification, word
       widths).
     - ``sequencer_restart_hold`` (a late loss) in CI; the rest is
       documentation.
   * - DR-73
     - serious
     - Found with DR-65: when a core reset cuts a short integration in
       progress and the new epoch's first header for that channel and buffer
       is a lost header, the controller takes it as the abort of the old
       short integration, so the new dump 0 misses that channel's end and
       never lands. It needs ``RUN`` cleared about the reset or a missed
       drain deadline.
     - Fixed with DR-71. The start flag drops the short integration in
       progress, so the lost header is taken as the first header of dump 0
       and ends its channel there.
     - ``sram_reset_landing_core_lost_first`` in CI, failing on cb598d5
       (dump 0 never landed).;
       ``sram_reset_landing_core_cut_lost``, written from the documents apart
       from the fix, passing (failed on cb598d5).
   * - DR-74
     - serious
     - Found by the datapath campaign on 87231a1 (run 3): one upset of an SRAM
       controller's single ``drain_uncorrectable`` register lost five short
       integrations of one channel, flagged and counted, against the bound
       of one short integration for an upset in the datapath. The false flag
       spoiled the short integration being drained, which was partly added,
       so by the rule of write or add the controller cleared the channel's
       flag and summed count and dropped its four earlier short integrations
       of the dump with it.
     - The drain head's uncorrectable flag is held twice at both of its
       stages, and the controller spoils a short integration and counts the
       word only when both copies are set. A word that is really
       uncorrectable sets both. The packed image grows by four flip-flops
       and 42 logic cells. The head's header bit, channel, product and valid
       flag are still single and do the same (``sram_upset_drain_head``),
       open.
     - ``sram_upset_drain_flag`` (failed on 87231a1, passes),
       ``sram_upset_drain_double``, ``fault_bisect_9`` and
       ``fault_bisect_16`` masked with 82 of 82 packets equal, and
       ``fault_datapath_3`` with dump 1's channel 16 whole
       (``runs/fault_campaigns.md``). The head's fields:
       ``sram_upset_drain_head``, a listed miss.
   * - DR-75
     - medium
     - Review of the framer's record read from the sequencer's record store:
       a dump that lands after a core reset and before the next dump has
       ended is sent with the sequencer's cleared record (dump 0xFFFFFFFF,
       every other field zero), but its set of the store still holds the
       record of an older dump, which the headers would then carry.
     - The framer keeps the record's valid flag with the rest of the record
       it takes at the start, and its count stage loads zeros in the header
       of a readout whose record was not valid. The dump number is stored
       inverted, so that zeros are the cleared record. With the record reset
       only by configuration (DR-68), a core reset leaves it valid, and the
       close of a dump ended by a reacquisition writes its record words.
     - ``framer_record_invalid``, passing on 5f73f22, and with the zeros
       left out every header carries dump 1's record. The record of a
       readout across a core reset is covered by
       ``framer_record_core_reset``.
   * - DR-76
     - medium
     - Review of the framer's record read from the sequencer's record store:
       the dump number, spectra, length and flags of a header now pass one
       register of the count stage (``record_word``), which feeds both byte
       paths alike. One upset of it in the fourth cycle of a header byte
       sends that byte wrong in both paths, so the paths agree and the
       packet's CRC checks. With bit 0 flipped at byte 5 of channel 3's
       header, the packet goes out as dump 1 instead of dump 0 and the
       receiver has no means to discard it. When the record was part of the
       triplicated state, the same upset was masked.
     - Byte path B keeps the header byte that it registered in the third
       cycle of the position, and so do the status bytes of the flagged and
       summed fields, while path A takes the byte in the fourth. The count
       stage is reloaded in every cycle and reaches a byte either directly
       or two cycles later through the partial flag, so one upset of it
       reaches one path only and the compare complements the packet's CRC.
       It needs no flip-flop, where registering the store's codeword would
       have taken 8 and a decoder moved into the framer. Out of context the
       framer grows by 22 LUT4 with the subtraction of DR-77, which replaces
       its 48-bit add, and reaches 95.06 MHz against 66.67 (88.12 MHz on
       dba6e86). The lost, memory and lane fields
       of the status packet are taken by both paths in the fourth cycle,
       and the empty and lost flags once a packet in the start symbol, so an
       upset there can still change a packet under a good CRC (interface
       document, dump link).
     - ``framer_record_stage_upset``, failing on c15eda9 and dba6e86 with
       channel 3's packet carrying dump 1 under a good CRC, passing on
       c3dbf7c with that packet's CRC failing and the other 129 packets
       exact. ``framer_record_path_upset`` flips the same bit in path A's
       own register instead and still passes.
   * - DR-77
     - serious
     - Review of the framer's record read from the sequencer's record store:
       the record's words reach the store through the count engine's single
       registers, and are encoded after them. One upset of ``modified`` in
       the cycle that writes word 24 in the clear walk, or of ``decoded_q``
       in any later scrub of that word before the readout, stores a wrong
       record with good check bits in both copies. With bit 0 flipped, all
       130 headers of dump 0 carry dump 1, every CRC checks and no record
       word is counted. Each record word passes these registers in every
       scrub, about every 380 core cycles. When the framer held the record
       in its triplicated state, the same upsets were masked.
     - Every clear, and every scrub of words 24 to 26 of the record's own
       set while the record is valid and no clear walk is pending, writes the
       word from the voted record. In stage 5 the word goes into the data
       register and, through the encoder of each 32-bit half, into two 8-bit
       check registers, and stage 6 writes the data with the sum of the two
       halves. One upset of any of them is one bit of the codeword, which the
       read corrects. Word 25 holds the start block and the offset in blocks,
       and the framer subtracts them, so that no carry chain lies in front of
       the encoder, and the word is chosen by the low address bits alone, so
       that no address decode does. Out of context the sequencer reaches
       130.99, 126.77 and 128.27 MHz on seeds 1 to 3 against 120 (120.57,
       124.67 and 116.85 MHz on dba6e86) with 79 logic cells and 15
       flip-flops more, and the framer's subtraction replaces its 48-bit
       add. The words of the
       other set are not read again before they are next written. A scrub in
       flight when the record moves keeps the stored word, since the framer
       may still read that set, so at most one scrub a move still passes the
       single registers.
     - ``framer_record_clear_upset`` and ``framer_record_scrub_upset``,
       failing on c15eda9 and dba6e86 with all 130 headers wrong and no
       memory 2 event, passing on c3dbf7c. ``framer_record_check_upset``
       flips a check bit of the same write and passes, and
       ``framer_record_boundary`` reads out a dump opened at a boundary
       through the new word 25.
   * - DR-78
     - serious
     - A timebase reacquisition in blocks ``B + 1`` to ``B + 14`` after the
       boundary ``B`` that opened dump ``d + 1`` cuts the last short
       integration of dump ``d`` in every channel with ``s`` above its offset
       from ``B``. Those channels never end ``d``, so it never lands and none
       of its packets is sent, although it was complete up to its boundary.
       The next dump opened at once and its first short integrations wrote
       the buffer of ``d``, and the readout sent ``d + 1``, which holds
       nothing.
     - The hold of DR-64 covers blocks ``B + 1`` to ``B + 18``. The restart's
       opening walk ends ``d`` in the channels whose last short integration
       it cut, through the SRAM controller's rule for an opening header, so
       ``d`` lands with the short integrations completed before the
       reacquisition, flagged 0 and 2, and is read out first. ``d + 1`` is
       closed once the framer has taken ``d``, and ``d + 2`` opens after
       the readout of ``d``. While the framer reads a dump of the buffer of
       ``d + 1``, the walk waits for the first block start after that
       readout, and the hold then lasts two more block starts.
     - ``sequencer_restart_hold`` (restarts in ``B + 1`` to ``B + 14``, and
       in ``B + 1`` and ``B + 14`` while dump ``d - 1`` is still read),
       ``sequencer_restart_landing`` and ``sequencer_sram_closing`` in CI,
       each failing on f2ec5ef's sequencer; ``reacquire_before_landing``
       and ``reacquire_before_landing_late`` in ``make top-repair``, failing
       on f2ec5ef.
