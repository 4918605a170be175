# Unit tests: Verilator testbenches, expected values from the model's helpers.
# A build is one verilated testbench with its vectors, and a test is one run of a build.
UNIT_DIR ?= $(BUILD)/unit
UNIT_JOBS ?= 3
UNIT_TIMEOUT ?= 240
UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --build-jobs 1 \
  -CFLAGS -O1 --x-assign unique --x-initial unique

# Planting a bug: UNIT_PLANT_FROM=rtl/x.sv UNIT_PLANT_TO=build/unit/plant/x.sv builds with the copy
UNIT_PLANT_FROM ?=
UNIT_PLANT_TO ?=

UNIT_PKG := rtl/xcorr_pkg.sv rtl/generated/tile_pkg.sv rtl/lane/code8b10b_pkg.sv rtl/array/array_pkg.sv \
  rtl/corner/corner_pkg.sv
UNIT_COMMON := $(UNIT_PKG) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard sim/ecp5/*.sv))

# builds: testbench, generator of its vectors, RTL and flags
UNIT_TB_secded72 := tb_secded72
UNIT_GEN_secded72 := secded72
UNIT_RTL_secded72 := $(UNIT_COMMON)

UNIT_TB_secded30 := tb_secded30
UNIT_RTL_secded30 := $(UNIT_COMMON)

UNIT_TB_secded14 := tb_secded14
UNIT_RTL_secded14 := $(UNIT_COMMON)

UNIT_TB_code8b10b := tb_code8b10b
UNIT_GEN_code8b10b := code8b10b
UNIT_RTL_code8b10b := $(UNIT_COMMON) rtl/lane/enc8b10b.sv rtl/lane/dec8b10b.sv

UNIT_TB_crc32 := tb_crc32
UNIT_GEN_crc32 := crc32
UNIT_RTL_crc32 := $(UNIT_COMMON) rtl/lane/crc32_d8.sv

UNIT_TB_array_cell := tb_array_cell
UNIT_GEN_array_cell := array_cell
UNIT_RTL_array_cell := $(UNIT_COMMON) $(sort $(wildcard rtl/array/*.sv))

# The whole array takes most of the build time in C++, and its run is short.
UNIT_TB_array_block := tb_array_block
UNIT_GEN_array_block := array_block
UNIT_RTL_array_block := $(UNIT_COMMON) $(sort $(wildcard rtl/array/*.sv))
UNIT_FLAGS_array_block := -CFLAGS -O0

UNIT_TB_fifo_framed := tb_async_fifo
UNIT_RTL_fifo_framed := $(UNIT_COMMON)
UNIT_FLAGS_fifo_framed := -GDEPTH=32 -GFRAMED=1 +define+FIFO_FRAMED

UNIT_TB_tmr := tb_tmr
UNIT_RTL_tmr := $(UNIT_COMMON)

UNIT_TB_spi_regs := tb_spi_regs
UNIT_RTL_spi_regs := $(UNIT_COMMON) rtl/lane/crc32_d8.sv rtl/ctrl/spi_regs.sv

UNIT_TB_framer := tb_framer
UNIT_GEN_framer := framer
UNIT_RTL_framer := $(UNIT_COMMON) $(sort $(wildcard rtl/lane/*.sv)) rtl/ctrl/framer.sv

UNIT_TB_fifo_plain := tb_async_fifo
UNIT_RTL_fifo_plain := $(UNIT_COMMON)
UNIT_FLAGS_fifo_plain := -GDEPTH=16 -GFRAMED=0

UNIT_TB_fifo_raw := tb_async_fifo
UNIT_RTL_fifo_raw := $(UNIT_COMMON)
UNIT_FLAGS_fifo_raw := -GDEPTH=32 -GFRAMED=1 -GDECODE=0 +define+FIFO_FRAMED

UNIT_TB_lane_store := tb_lane_store
UNIT_RTL_lane_store := $(UNIT_COMMON) rtl/lane/lane_store.sv

UNIT_TB_event_counter := tb_event_counter
UNIT_RTL_event_counter := $(UNIT_COMMON) rtl/ctrl/error_log.sv

# The testbench's loops stay rolled, which shortens the build by about 15 seconds.
UNIT_TB_error_log := tb_error_log
UNIT_RTL_error_log := $(UNIT_COMMON) rtl/ctrl/error_log.sv
UNIT_FLAGS_error_log := --unroll-count 1

# the error log's RAMs, with bits flipped through the hierarchy
UNIT_TB_error_log_ram := tb_error_log_ram
UNIT_RTL_error_log_ram := $(UNIT_COMMON) rtl/ctrl/error_log.sv

# one lane group and its twin, upsets in lane 0's control
UNIT_TB_lane_control := tb_lane_control
UNIT_RTL_lane_control := $(UNIT_COMMON) $(sort $(wildcard rtl/lane/*.sv))

UNIT_TB_lane_frame := tb_lane_frame
UNIT_RTL_lane_frame := $(UNIT_COMMON) $(sort $(wildcard rtl/lane/*.sv))

# the lane transmitters of the top-level testbench into four lane groups
UNIT_TB_lane_outage := tb_lane_outage
UNIT_RTL_lane_outage := $(UNIT_COMMON) $(sort $(wildcard rtl/lane/*.sv)) rtl/platform/clocks_resets.sv \
  tests/top/tb_pkg.sv tests/top/tb_scenario.sv tests/top/lane_tx.sv tests/top/lane_check.sv

UNIT_TB_clocks_resets := tb_clocks_resets
UNIT_RTL_clocks_resets := $(UNIT_COMMON) rtl/platform/clocks_resets.sv

UNIT_TB_corner_slots := tb_corner_slots
UNIT_RTL_corner_slots := $(UNIT_COMMON) rtl/corner/corner_slots.sv

UNIT_TB_corner_write := tb_corner_write
UNIT_RTL_corner_write := $(UNIT_COMMON) rtl/corner/corner_write.sv

UNIT_TB_dump_sequencer := tb_sequencer_length
UNIT_RTL_dump_sequencer := $(UNIT_COMMON) rtl/plane/dump_sequencer.sv

# a restart while the framer reads out, or may still take, the dump before the one it ends
UNIT_TB_sequencer_restart := tb_sequencer_restart
UNIT_RTL_sequencer_restart := $(UNIT_COMMON) rtl/plane/dump_sequencer.sv

UNIT_TB_control_reset := tb_control_reset
UNIT_RTL_control_reset := $(UNIT_COMMON) rtl/lane/crc32_d8.sv rtl/ctrl/spi_regs.sv rtl/platform/clocks_resets.sv

UNIT_TB_drain_lane := tb_drain_lane
UNIT_RTL_drain_lane := $(UNIT_COMMON) rtl/plane/drain_lane.sv

UNIT_TB_framer_reset := tb_framer_reset
UNIT_RTL_framer_reset := $(UNIT_COMMON) rtl/ctrl/framer.sv

UNIT_TB_sram_readout := tb_sram_readout
UNIT_RTL_sram_readout := $(UNIT_COMMON) rtl/sram/sram_readout.sv

UNIT_TB_held_counts := tb_held_counts
UNIT_RTL_held_counts := $(UNIT_COMMON) rtl/sram/sram_copy.sv rtl/sram/sram_readout.sv rtl/sram/sram_table.sv \
  rtl/sram/sram_ctrl.sv

# the held count store behind the controller's readout synchronizer
UNIT_TB_held_review := tb_held_review
UNIT_RTL_held_review := $(UNIT_COMMON) rtl/sram/sram_copy.sv rtl/sram/sram_readout.sv rtl/sram/sram_table.sv \
  rtl/sram/sram_ctrl.sv

UNIT_TB_held_landing := tb_held_landing
UNIT_RTL_held_landing := $(UNIT_COMMON) rtl/sram/sram_copy.sv rtl/sram/sram_readout.sv rtl/sram/sram_table.sv \
  rtl/sram/sram_ctrl.sv

UNIT_TB_framer_landing := tb_framer_landing
UNIT_RTL_framer_landing := $(UNIT_COMMON) rtl/ctrl/framer.sv

UNIT_TB_framer_upset := tb_framer_upset
UNIT_GEN_framer_upset := framer
UNIT_RTL_framer_upset := $(UNIT_COMMON) $(sort $(wildcard rtl/lane/*.sv)) rtl/ctrl/framer.sv

UNIT_TB_sram_upset := tb_sram_upset
UNIT_RTL_sram_upset := $(UNIT_COMMON) rtl/sram/sram_copy.sv rtl/sram/sram_readout.sv rtl/sram/sram_table.sv \
  rtl/sram/sram_ctrl.sv

UNIT_TB_sram_landing := tb_sram_landing
UNIT_RTL_sram_landing := $(UNIT_COMMON) rtl/sram/sram_copy.sv rtl/sram/sram_readout.sv rtl/sram/sram_table.sv \
  rtl/sram/sram_ctrl.sv

# the framer reading the sequencer's record port and store: one record word upset, a core reset in the readout, a
# record that is not valid
UNIT_TB_framer_record := tb_framer_record
UNIT_RTL_framer_record := $(UNIT_COMMON) rtl/ctrl/framer.sv rtl/plane/dump_sequencer.sv

# the ended dump across an SRAM reset, and the next dump in its buffer
UNIT_TB_sram_reset_landing := tb_sram_reset_landing
UNIT_RTL_sram_reset_landing := $(UNIT_COMMON) rtl/sram/sram_copy.sv rtl/sram/sram_readout.sv rtl/sram/sram_table.sv \
  rtl/sram/sram_ctrl.sv

# both controllers, a core reset between their landings of one dump
UNIT_TB_sram_core_landing := tb_sram_core_landing
UNIT_RTL_sram_core_landing := $(UNIT_COMMON) rtl/sram/sram_copy.sv rtl/sram/sram_readout.sv rtl/sram/sram_table.sv \
  rtl/sram/sram_ctrl.sv

# the sequencer and SRAM controller 0, the drain and the framer played by the testbench
UNIT_TB_sequencer_sram := tb_sequencer_sram
UNIT_RTL_sequencer_sram := $(UNIT_COMMON) rtl/plane/dump_sequencer.sv rtl/sram/sram_copy.sv rtl/sram/sram_readout.sv \
  rtl/sram/sram_table.sv rtl/sram/sram_ctrl.sv

UNIT_TB_restore_start := tb_restore_start
UNIT_RTL_restore_start := $(UNIT_COMMON) rtl/lane/crc32_d8.sv rtl/ctrl/spi_regs.sv rtl/sram/sram_copy.sv \
  rtl/sram/sram_readout.sv rtl/sram/sram_table.sv rtl/sram/sram_ctrl.sv

# tests: build, run arguments and a check of the run's output, the longest first
UNIT_TESTS := array_block array_block_token array_cell_products array_cell_flush array_cell_phase_upset secded72_exhaustive secded30_exhaustive code8b10b_tables code8b10b_recovery \
  crc32_check async_fifo_traffic async_fifo_plain async_fifo_raw async_fifo_capacity async_fifo_frame_capacity \
  async_fifo_pointer_flip tmr_upset reset_sync_tmr_flip spi_regs_access spi_regs_length spi_regs_range \
  spi_regs_restore framer_packets framer_count_flips framer_count_double lane_store_traffic lane_store_memory lane_store_resets lane_store_upsets \
  lane_store_overrun lane_store_lane_upsets lane_store_word_upset event_counter_gray error_log_counts error_log_ram_errors \
  core_status_reset sram_reset_order lane_control_lock lane_control_upsets lane_frame_timing secded14_exhaustive \
  corner_slots_records corner_write_slot_upset sequencer_length_test sequencer_length_flight sequencer_restart_hold sram_readout_resets \
  framer_link_reset drain_lane_idle_headers control_reset_writes sram_upset_fixed sram_upset_match sram_upset_place \
  sram_upset_word sram_upset_ended sram_upset_drain_flag sram_upset_drain_double sram_upset_drain_head \
  sram_upset_restore_crc sram_upset_restore_record sram_upset_restore_late \
  sram_upset_restore_check sram_upset_restore_wrong sram_upset_restore_lost held_counts_readout held_counts_single \
  held_counts_double held_counts_held held_counts_race held_counts_reset held_counts_refresh held_review_lag \
  held_review_refresh_count held_review_crossings held_review_fault_sites held_review_scrub_table held_landing_order \
  held_review_reset framer_summed_upset framer_summed_header framer_valid_upset sram_landing_scrub sram_landing_reset_pause \
  sram_landing_reset_cut sram_reset_landing_lost_header sram_reset_landing_copy sram_reset_landing_orphan \
  sram_reset_landing_orphan_lost sram_reset_landing_reopen sram_reset_landing_lost_opening sram_reset_landing_short_zero sram_reset_landing_core_zero \
  sram_reset_landing_core_zero_sram sram_reset_landing_core_zero_late sram_reset_landing_reacquire_zero \
  sram_reset_landing_core_cut_lost sram_core_landing_split sram_core_landing_split_odd sram_core_landing_split_queued \
  sram_reset_landing_zero_unlanded sram_reset_landing_core_busy sram_reset_landing_core_lost_first framer_record_upset \
  framer_record_upset_use framer_record_core_reset framer_record_invalid framer_record_stage_upset \
  framer_record_path_upset framer_record_flagged_upset framer_record_clear_upset framer_record_check_upset framer_record_scrub_upset \
  framer_record_boundary restore_start_random lane_outage_relock \
  framer_landing_split framer_landing_unpaired framer_packet_idle \
  sequencer_sram_hold sequencer_sram_closing sequencer_sram_reset_end sequencer_sram_core_reset \
  sequencer_sram_hold_scrub sequencer_restart_landing

UNIT_BUILD_lane_outage_relock := lane_outage
UNIT_ARGS_lane_outage_relock := +scenario=$(CURDIR)/tests/cases/lane_outage.txt +name=lane_outage_relock
UNIT_BUILD_event_counter_gray := event_counter
UNIT_BUILD_error_log_counts := error_log
UNIT_BUILD_error_log_ram_errors := error_log_ram
UNIT_BUILD_core_status_reset := clocks_resets
UNIT_ARGS_core_status_reset := +verilator+rand+reset+2
UNIT_BUILD_sram_reset_order := clocks_resets
UNIT_ARGS_sram_reset_order := +test=lock_order +verilator+rand+reset+2
UNIT_BUILD_secded72_exhaustive := secded72
UNIT_BUILD_secded30_exhaustive := secded30
UNIT_BUILD_secded14_exhaustive := secded14
UNIT_BUILD_corner_slots_records := corner_slots
UNIT_BUILD_corner_write_slot_upset := corner_write
UNIT_BUILD_sram_readout_resets := sram_readout
UNIT_BUILD_framer_link_reset := framer_reset
UNIT_BUILD_framer_landing_split := framer_landing
UNIT_ARGS_framer_landing_split := +test=split
UNIT_BUILD_framer_landing_unpaired := framer_landing
UNIT_ARGS_framer_landing_unpaired := +test=unpaired
UNIT_BUILD_framer_packet_idle := framer_landing
UNIT_ARGS_framer_packet_idle := +test=idle
UNIT_BUILD_drain_lane_idle_headers := drain_lane
UNIT_BUILD_control_reset_writes := control_reset
UNIT_BUILD_sram_upset_fixed := sram_upset
UNIT_ARGS_sram_upset_fixed := +test=fixed
UNIT_BUILD_sram_upset_match := sram_upset
UNIT_ARGS_sram_upset_match := +test=match
UNIT_BUILD_sram_upset_place := sram_upset
UNIT_ARGS_sram_upset_place := +test=place
UNIT_BUILD_sram_upset_word := sram_upset
UNIT_ARGS_sram_upset_word := +test=word
UNIT_BUILD_sram_upset_ended := sram_upset
UNIT_ARGS_sram_upset_ended := +test=ended
UNIT_BUILD_sram_upset_drain_flag := sram_upset
UNIT_ARGS_sram_upset_drain_flag := +test=drain_flag
UNIT_BUILD_sram_upset_drain_double := sram_upset
UNIT_ARGS_sram_upset_drain_double := +test=drain_double
UNIT_BUILD_sram_upset_drain_head := sram_upset
UNIT_ARGS_sram_upset_drain_head := +test=drain_head
UNIT_BUILD_sram_upset_restore_crc := sram_upset
UNIT_ARGS_sram_upset_restore_crc := +test=restore_crc
UNIT_BUILD_sram_upset_restore_record := sram_upset
UNIT_ARGS_sram_upset_restore_record := +test=restore_record
UNIT_BUILD_sram_upset_restore_late := sram_upset
UNIT_ARGS_sram_upset_restore_late := +test=restore_late
UNIT_BUILD_sram_upset_restore_check := sram_upset
UNIT_ARGS_sram_upset_restore_check := +test=restore_check
UNIT_BUILD_sram_upset_restore_wrong := sram_upset
UNIT_ARGS_sram_upset_restore_wrong := +test=restore_wrong
UNIT_BUILD_sram_upset_restore_lost := sram_upset
UNIT_ARGS_sram_upset_restore_lost := +test=restore_lost
UNIT_BUILD_code8b10b_tables := code8b10b
UNIT_BUILD_code8b10b_recovery := code8b10b
UNIT_ARGS_code8b10b_recovery := +recovery
UNIT_BUILD_crc32_check := crc32
UNIT_BUILD_array_cell_products := array_cell
UNIT_ARGS_array_cell_products := +verilator+rand+reset+2
# Flops start at zero unless the run asks for random values.
UNIT_BUILD_array_cell_flush := array_cell
UNIT_ARGS_array_cell_flush := +test=flush +verilator+rand+reset+2
UNIT_BUILD_array_cell_phase_upset := array_cell
UNIT_ARGS_array_cell_phase_upset := +test=phase_upset +verilator+rand+reset+2
UNIT_BUILD_array_block := array_block
UNIT_ARGS_array_block := +verilator+rand+reset+2
UNIT_BUILD_array_block_token := array_block
UNIT_ARGS_array_block_token := +test=token +verilator+rand+reset+2
UNIT_BUILD_async_fifo_traffic := fifo_framed
UNIT_ARGS_async_fifo_traffic := +test=traffic
UNIT_BUILD_async_fifo_plain := fifo_plain
UNIT_ARGS_async_fifo_plain := +test=traffic
UNIT_BUILD_async_fifo_raw := fifo_raw
UNIT_ARGS_async_fifo_raw := +test=traffic
UNIT_BUILD_async_fifo_capacity := fifo_plain
UNIT_ARGS_async_fifo_capacity := +test=capacity
UNIT_BUILD_async_fifo_frame_capacity := fifo_framed
UNIT_ARGS_async_fifo_frame_capacity := +test=capacity
UNIT_BUILD_async_fifo_pointer_flip := fifo_framed
UNIT_ARGS_async_fifo_pointer_flip := +test=flip
UNIT_BUILD_tmr_upset := tmr
UNIT_ARGS_tmr_upset := +test=upset
UNIT_BUILD_reset_sync_tmr_flip := tmr
UNIT_ARGS_reset_sync_tmr_flip := +test=reset
UNIT_BUILD_spi_regs_access := spi_regs
UNIT_ARGS_spi_regs_access := +test=access
UNIT_BUILD_spi_regs_length := spi_regs
UNIT_ARGS_spi_regs_length := +test=length
UNIT_BUILD_spi_regs_range := spi_regs
UNIT_ARGS_spi_regs_range := +test=range
UNIT_BUILD_spi_regs_restore := spi_regs
UNIT_ARGS_spi_regs_restore := +test=restore
UNIT_BUILD_lane_store_traffic := lane_store
UNIT_ARGS_lane_store_traffic := +test=traffic
UNIT_BUILD_lane_store_memory := lane_store
UNIT_ARGS_lane_store_memory := +test=memory
UNIT_BUILD_lane_store_resets := lane_store
UNIT_ARGS_lane_store_resets := +test=resets
UNIT_BUILD_lane_store_upsets := lane_store
UNIT_ARGS_lane_store_upsets := +test=upsets
UNIT_BUILD_lane_store_overrun := lane_store
UNIT_ARGS_lane_store_overrun := +test=overrun
UNIT_BUILD_lane_store_lane_upsets := lane_store
UNIT_ARGS_lane_store_lane_upsets := +test=lane_upsets
UNIT_BUILD_lane_store_word_upset := lane_store
UNIT_ARGS_lane_store_word_upset := +test=word_upset
UNIT_BUILD_lane_control_lock := lane_control
UNIT_ARGS_lane_control_lock := +test=lock
UNIT_BUILD_lane_control_upsets := lane_control
UNIT_ARGS_lane_control_upsets := +test=upsets
UNIT_BUILD_lane_frame_timing := lane_frame
UNIT_BUILD_framer_packets := framer
UNIT_CHECK_framer_packets := $(PYTHON) $(CURDIR)/tests/unit/check_framer.py ../build/framer/vectors/expected.txt \
  received.txt --damaged 5
UNIT_BUILD_framer_count_flips := framer
UNIT_ARGS_framer_count_flips := +count_flips
UNIT_CHECK_framer_count_flips := $(PYTHON) $(CURDIR)/tests/unit/check_framer.py ../build/framer/vectors/expected.txt \
  received.txt --damaged 5 --name framer_count_flips
UNIT_BUILD_framer_count_double := framer
UNIT_ARGS_framer_count_double := +count_double
UNIT_BUILD_sequencer_length_test := dump_sequencer
UNIT_ARGS_sequencer_length_test := +test=test
UNIT_BUILD_sequencer_length_flight := dump_sequencer
UNIT_ARGS_sequencer_length_flight := +test=flight
UNIT_BUILD_sequencer_restart_hold := sequencer_restart
UNIT_BUILD_sequencer_restart_landing := sequencer_restart
UNIT_ARGS_sequencer_restart_landing := +test=landing

UNIT_BUILD_held_counts_readout := held_counts
UNIT_ARGS_held_counts_readout := +test=readout
UNIT_BUILD_held_counts_single := held_counts
UNIT_ARGS_held_counts_single := +test=single
UNIT_BUILD_held_counts_double := held_counts
UNIT_ARGS_held_counts_double := +test=double
UNIT_BUILD_held_counts_held := held_counts
UNIT_ARGS_held_counts_held := +test=held
UNIT_BUILD_held_counts_race := held_counts
UNIT_ARGS_held_counts_race := +test=race
UNIT_BUILD_held_counts_reset := held_counts
UNIT_ARGS_held_counts_reset := +test=reset
UNIT_BUILD_held_counts_refresh := held_counts
UNIT_ARGS_held_counts_refresh := +test=refresh

UNIT_BUILD_held_review_lag := held_review
UNIT_ARGS_held_review_lag := +test=lag
UNIT_BUILD_held_review_refresh_count := held_review
UNIT_ARGS_held_review_refresh_count := +test=refresh_count
UNIT_BUILD_held_review_crossings := held_review
UNIT_ARGS_held_review_crossings := +test=static
UNIT_CHECK_held_review_crossings := $(PYTHON) $(CURDIR)/tests/unit/check_held_review.py crossings
UNIT_BUILD_held_review_fault_sites := held_review
UNIT_ARGS_held_review_fault_sites := +test=static
UNIT_CHECK_held_review_fault_sites := $(PYTHON) $(CURDIR)/tests/unit/check_held_review.py fault_sites
UNIT_BUILD_held_review_scrub_table := held_review
UNIT_ARGS_held_review_scrub_table := +test=static
UNIT_CHECK_held_review_scrub_table := $(PYTHON) $(CURDIR)/tests/unit/check_held_review.py scrub_table

UNIT_BUILD_held_landing_order := held_landing
UNIT_BUILD_held_review_reset := held_review
UNIT_ARGS_held_review_reset := +test=reset
UNIT_BUILD_framer_summed_upset := framer_upset
UNIT_ARGS_framer_summed_upset := +upset=summed
UNIT_CHECK_framer_summed_upset := $(PYTHON) $(CURDIR)/tests/unit/check_framer_upset.py \
  ../build/framer_upset/vectors/expected.txt received.txt --hit 9
UNIT_BUILD_framer_valid_upset := framer_upset
UNIT_ARGS_framer_valid_upset := +upset=valid
UNIT_CHECK_framer_valid_upset := $(PYTHON) $(CURDIR)/tests/unit/check_framer_upset.py \
  ../build/framer_upset/vectors/expected.txt received.txt --hit 20 --name framer_valid_upset
UNIT_BUILD_framer_summed_header := framer_upset
UNIT_ARGS_framer_summed_header := +upset=summed_header
UNIT_CHECK_framer_summed_header := $(PYTHON) $(CURDIR)/tests/unit/check_framer.py \
  ../build/framer_upset/vectors/expected.txt received.txt --name framer_summed_header

UNIT_BUILD_sram_landing_reset_pause := sram_landing
UNIT_ARGS_sram_landing_reset_pause := +test=reset_pause
UNIT_BUILD_sram_landing_reset_cut := sram_landing
UNIT_ARGS_sram_landing_reset_cut := +test=reset_cut
UNIT_BUILD_sram_landing_scrub := sram_landing
UNIT_ARGS_sram_landing_scrub := +test=scrub
UNIT_BUILD_sram_reset_landing_lost_header := sram_reset_landing
UNIT_ARGS_sram_reset_landing_lost_header := +test=lost_header
UNIT_BUILD_sram_reset_landing_copy := sram_reset_landing
UNIT_ARGS_sram_reset_landing_copy := +test=copy
UNIT_BUILD_sram_reset_landing_orphan := sram_reset_landing
UNIT_ARGS_sram_reset_landing_orphan := +test=orphan
UNIT_BUILD_sram_reset_landing_orphan_lost := sram_reset_landing
UNIT_ARGS_sram_reset_landing_orphan_lost := +test=orphan_lost
UNIT_BUILD_sram_reset_landing_reopen := sram_reset_landing
UNIT_ARGS_sram_reset_landing_reopen := +test=reopen
UNIT_BUILD_sram_reset_landing_lost_opening := sram_reset_landing
UNIT_ARGS_sram_reset_landing_lost_opening := +test=lost_opening
UNIT_BUILD_sram_reset_landing_short_zero := sram_reset_landing
UNIT_ARGS_sram_reset_landing_short_zero := +test=short_zero
UNIT_BUILD_sram_reset_landing_core_zero := sram_reset_landing
UNIT_ARGS_sram_reset_landing_core_zero := +test=core_zero
UNIT_BUILD_sram_reset_landing_core_zero_sram := sram_reset_landing
UNIT_ARGS_sram_reset_landing_core_zero_sram := +test=core_zero_sram
UNIT_BUILD_sram_reset_landing_core_zero_late := sram_reset_landing
UNIT_ARGS_sram_reset_landing_core_zero_late := +test=core_zero_late
UNIT_BUILD_sram_reset_landing_reacquire_zero := sram_reset_landing
UNIT_ARGS_sram_reset_landing_reacquire_zero := +test=reacquire_zero
UNIT_BUILD_sram_reset_landing_core_cut_lost := sram_reset_landing
UNIT_ARGS_sram_reset_landing_core_cut_lost := +test=core_cut_lost
UNIT_BUILD_sram_core_landing_split := sram_core_landing
UNIT_ARGS_sram_core_landing_split := +test=split
UNIT_BUILD_sram_core_landing_split_odd := sram_core_landing
UNIT_ARGS_sram_core_landing_split_odd := +test=split_odd
UNIT_BUILD_sram_core_landing_split_queued := sram_core_landing
UNIT_ARGS_sram_core_landing_split_queued := +test=split_queued
UNIT_BUILD_sram_reset_landing_zero_unlanded := sram_reset_landing
UNIT_ARGS_sram_reset_landing_zero_unlanded := +test=zero_unlanded
UNIT_BUILD_sram_reset_landing_core_busy := sram_reset_landing
UNIT_ARGS_sram_reset_landing_core_busy := +test=core_busy
UNIT_BUILD_sram_reset_landing_core_lost_first := sram_reset_landing
UNIT_ARGS_sram_reset_landing_core_lost_first := +test=core_lost_first
UNIT_BUILD_framer_record_upset := framer_record
UNIT_BUILD_framer_record_upset_use := framer_record
UNIT_ARGS_framer_record_upset_use := +upset_at_use
UNIT_BUILD_sequencer_sram_hold := sequencer_sram
UNIT_ARGS_sequencer_sram_hold := +test=hold
UNIT_BUILD_sequencer_sram_closing := sequencer_sram
UNIT_ARGS_sequencer_sram_closing := +test=closing
UNIT_BUILD_sequencer_sram_reset_end := sequencer_sram
UNIT_ARGS_sequencer_sram_reset_end := +test=reset_end
UNIT_BUILD_sequencer_sram_core_reset := sequencer_sram
UNIT_ARGS_sequencer_sram_core_reset := +test=core_reset
UNIT_BUILD_sequencer_sram_hold_scrub := sequencer_sram
UNIT_ARGS_sequencer_sram_hold_scrub := +test=hold_scrub
UNIT_BUILD_framer_record_core_reset := framer_record
UNIT_ARGS_framer_record_core_reset := +core_reset
UNIT_BUILD_framer_record_invalid := framer_record
UNIT_ARGS_framer_record_invalid := +invalid
UNIT_BUILD_framer_record_stage_upset := framer_record
UNIT_ARGS_framer_record_stage_upset := +stage_upset
UNIT_BUILD_framer_record_path_upset := framer_record
UNIT_ARGS_framer_record_path_upset := +path_upset
UNIT_BUILD_framer_record_flagged_upset := framer_record
UNIT_ARGS_framer_record_flagged_upset := +flagged_upset
UNIT_BUILD_framer_record_clear_upset := framer_record
UNIT_ARGS_framer_record_clear_upset := +clear_upset
UNIT_BUILD_framer_record_check_upset := framer_record
UNIT_ARGS_framer_record_check_upset := +check_upset
UNIT_BUILD_framer_record_scrub_upset := framer_record
UNIT_ARGS_framer_record_scrub_upset := +scrub_upset
UNIT_BUILD_framer_record_boundary := framer_record
UNIT_ARGS_framer_record_boundary := +boundary
UNIT_BUILD_restore_start_random := restore_start
UNIT_ARGS_restore_start_random := +verilator+rand+reset+2 +verilator+seed+9

UNIT_BUILDS := $(sort $(foreach test,$(UNIT_TESTS),$(UNIT_BUILD_$(test))))

.PHONY: unit unit-force
# Failing tests that are listed in the README's known issues. They still run
# and are reported, but only an unlisted failure fails the target, and a listed
# test that passes fails it too, so that the list is kept true.
UNIT_KNOWN_FAIL := held_review_refresh_count held_review_fault_sites framer_record_upset sram_upset_drain_head \
  sram_core_landing_split sram_core_landing_split_odd sram_core_landing_split_queued

unit:
	mkdir -p $(UNIT_DIR)
	$(MAKE) --no-print-directory -k -j$(UNIT_JOBS) $(addprefix unit-,$(UNIT_TESTS)) || true
	status=0; \
	for test in $(UNIT_TESTS); do \
	  known=0; for listed in $(UNIT_KNOWN_FAIL); do [ "$$test" = "$$listed" ] && known=1; done; \
	  if [ -f $(UNIT_DIR)/$$test/passed ]; then \
	    if [ $$known = 1 ]; then echo "unit $$test passed but is listed as a known failure"; status=1; \
	    else echo "unit $$test passed"; fi; \
	  elif [ $$known = 1 ]; then echo "unit $$test FAILED, a known issue"; \
	  else echo "unit $$test FAILED"; status=1; fi; \
	done; exit $$status

define UNIT_BUILD_RULE
$(UNIT_DIR)/build/$(1)/obj/sim: unit-force
	rm -rf $(UNIT_DIR)/build/$(1)
	mkdir -p $(UNIT_DIR)/build/$(1)/vectors
	$(if $(UNIT_GEN_$(1)),$(PYTHON) tests/unit/gen_vectors.py $(UNIT_GEN_$(1)) $(UNIT_DIR)/build/$(1)/vectors)
	$(UNIT_VERILATOR) --Mdir $(UNIT_DIR)/build/$(1)/obj --top-module $(UNIT_TB_$(1)) -o sim $(UNIT_FLAGS_$(1)) \
	  $(patsubst $(UNIT_PLANT_FROM),$(UNIT_PLANT_TO),$(UNIT_RTL_$(1))) tests/unit/$(UNIT_TB_$(1)).sv \
	  > $(UNIT_DIR)/build/$(1)/build.log 2>&1 || { tail -30 $(UNIT_DIR)/build/$(1)/build.log; exit 1; }
endef

define UNIT_TEST_RULE
.PHONY: unit-$(1)
unit-$(1): $(UNIT_DIR)/build/$(UNIT_BUILD_$(1))/obj/sim
	rm -rf $(UNIT_DIR)/$(1)
	mkdir -p $(UNIT_DIR)/$(1)
	cd $(UNIT_DIR)/$(1) && timeout $(UNIT_TIMEOUT) ../build/$(UNIT_BUILD_$(1))/obj/sim \
	  +vectors=../build/$(UNIT_BUILD_$(1))/vectors $(UNIT_ARGS_$(1)) > run.log 2>&1 \
	  || { tail -30 run.log; echo "unit-$(1): simulation failed"; exit 1; }
	$(if $(UNIT_CHECK_$(1)),cd $(UNIT_DIR)/$(1) && { $(UNIT_CHECK_$(1)) >> run.log 2>&1 || { tail -12 run.log; exit 1; }; })
	grep -q "^PASS $(1)" $(UNIT_DIR)/$(1)/run.log || { tail -30 $(UNIT_DIR)/$(1)/run.log; exit 1; }
	grep "^PASS $(1)" $(UNIT_DIR)/$(1)/run.log
	touch $(UNIT_DIR)/$(1)/passed
endef

unit-force:

$(foreach build,$(UNIT_BUILDS),$(eval $(call UNIT_BUILD_RULE,$(build))))
$(foreach test,$(UNIT_TESTS),$(eval $(call UNIT_TEST_RULE,$(test))))

CI_TARGETS += unit

# The SRAM controller against the one of another commit, every output each
# cycle, outside CI
SRAM_EQUIV_REF ?= main
.PHONY: sram-equiv
sram-equiv:
	scripts/sram_equiv.sh $(SRAM_EQUIV_REF) $(BUILD)/sram_equiv

# The cross-multiply cell proved equal, register by register, to the one of
# another commit, outside CI
ARRAY_EQUIV_REF ?= main
.PHONY: array-equiv
array-equiv:
	scripts/array_cell_equiv.sh $(ARRAY_EQUIV_REF) $(BUILD)/array_equiv

# The lane control against its form before the narrower slot and counts,
# proved equal at its ports by induction, outside CI
LANE_EQUIV_REF ?= 01d89c2
.PHONY: lane-equiv
lane-equiv:
	scripts/lane_equiv.sh $(LANE_EQUIV_REF) $(BUILD)/lane_equiv

# The lane groups and corner turn beside their form before the words were
# handed over in the corner turn's turn, on lane scenarios, compared at the
# corner turn's outputs in every core cycle, outside CI. Each case is a
# scenario, the first spectrum, the spectra and the microseconds between
# planted store errors (0 for none).
CORNER_EQUIV_REF ?= cb598d5
CORNER_EQUIV_CASES ?= top_lane_lost:61700:1800:0 top_skew_900:0:900:40
.PHONY: corner-equiv
corner-equiv:
	for item in $(CORNER_EQUIV_CASES); do \
	  IFS=: read -r name from count plant <<< "$$item"; \
	  echo "corner_equiv $$name"; \
	  scripts/corner_equiv.sh $(CORNER_EQUIV_REF) $(BUILD)/corner_equiv/$$name tests/cases/$$name.txt $$count \
	    $$plant $$from || exit 1; \
	done
