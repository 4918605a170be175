import numpy as np
import pytest

from xcorr_model import model, scenario

TEST_ONE_PASS = "reg 2 23\nreg 3 24\n"
QUIET = "".join(f"pattern {lane} {17 * (1 + lane % 7)} {16 * (lane % 7) + 1}\n" for lane in range(16))


def run(text, starts, plan_only=False):
    return model.Model(scenario.parse(text)).run(starts, plan_only=plan_only)


def test_m_latched_at_next_boundary_and_change_rule():
    # M = 30 written two blocks after the boundary at 768 applies from 1152, for exactly 30
    text = "start 0\n" + TEST_ONE_PASS + "dumps 4\nwrite 12320 3 30\n"
    dumps = run(text, 400, plan_only=True).dumps
    assert [(d.boundary, d.length) for d in dumps] == [(384, 24), (768, 24), (1152, 30), (1632, 30)]
    assert all(d.end - d.boundary == 16 * d.length for d in dumps)


def test_m_written_just_before_a_boundary():
    text = "start 0\n" + TEST_ONE_PASS + "dumps 3\nwrite 12271 3 30\n"
    dumps = run(text, 400, plan_only=True).dumps
    assert [(d.boundary, d.length) for d in dumps] == [(384, 24), (768, 30), (1248, 30)]


def test_specification_example_of_a_change_to_77():
    text = "start 0\nreg 3 7629\ndumps 3\nwrite 5857600 3 77\n"
    dumps = run(text, 244200, plan_only=True).dumps
    assert (dumps[1].boundary, dumps[1].length, dumps[1].end) == (366192, 77, 367424)
    assert (dumps[2].boundary, dumps[2].length) == (367424, 77)


@pytest.mark.parametrize("first, second", [(7629, 77), (77, 7629), (77, 78), (7629, 7628)])
def test_dumps_after_a_change_stay_within_100_ms_and_10_s(first, second):
    # the write lands in every phase of dump 1, from its first block to its last
    boundary = 244200 // (16 * first) * 16 * first + 16 * first
    for phase in (1, 2, 8 * first, 16 * first - 2, 16 * first - 1):
        text = f"start 0\nreg 3 {first}\ndumps 4\nwrite {16 * (boundary + phase)} 3 {second}\n"
        dumps = run(text, 244200, plan_only=True).dumps
        assert [d.length for d in dumps[1:]] == [first, second, second]
        for dump in dumps[1:]:
            milliseconds = (dump.end - dump.boundary) * model.BLOCK_NS / 1e6
            assert 100 <= milliseconds <= 10000


def test_dump_after_one_sent_twice_lasts_48():
    # two passes at M = 48, then one pass and M = 24: both passes of dump 1 need 48 of dump 2
    text = ("start 0\nreg 2 39\nreg 3 48\ndumps 4\n"
            "write 13000 2 23\nwrite 13100 3 24\n")
    dumps = run(text, 800, plan_only=True).dumps
    assert [(d.boundary, d.length, d.passes) for d in dumps] == [
        (768, 48, 2), (1536, 48, 1), (2304, 24, 1), (2688, 24, 1)]


def test_run_clear_stops_new_short_integrations():
    text = "start 0\n" + TEST_ONE_PASS + QUIET + "dumps 2\nwrite 14400 2 22\nwrite 15200 2 23\n"
    result = run(text, 400)
    dump = result.dumps[1]
    # short integrations starting in blocks 901 to 950 are not started
    for channel in range(64):
        s = channel % 16
        skipped = sum(1 for block in range(901, 951) if block % 16 == s)
        assert dump.summed[channel] == 24 - skipped
    status = [p for p in result.packets if p.dump == 1][-1]
    assert status.flags & 1


def test_lane_enable_applies_three_blocks_later():
    text = "start 0\n" + TEST_ONE_PASS + QUIET + "dumps 2\nwrite 14400 4 65534\n"
    result = run(text, 400)
    assert result.dumps[1].flagged[0] == 128 * 16 * (1152 - 903)
    assert result.dumps[0].flagged[0] == 0 and result.dumps[1].flagged[1] == 0


def test_reload_keeps_grid_or_restores_defaults():
    text = "start 0\n" + TEST_ONE_PASS + "dumps 3\nreload 18400 1\n"
    dumps = run(text, [400, 1170], plan_only=True).dumps
    assert [(d.epoch, d.number, d.boundary, d.length, d.flags) for d in dumps] == [
        (0, 0, 384, 24, 0), (1, 0, 1152, 24, 0), (1, 1, 1536, 24, 0)]
    dumps = run(text.replace("18400 1", "18400 0"), [400, 1170], plan_only=True).dumps
    assert [(d.epoch, d.number, d.boundary, d.length, d.passes, d.flags) for d in dumps] == [
        (0, 0, 384, 24, 1, 0), (1, 0, 0, 77, 2, 2), (1, 1, 1232, 77, 2, 0)]


def test_core_reset_restarts_numbering_and_abandons_the_integrating_dump():
    text = "start 0\n" + TEST_ONE_PASS + "dumps 3\nwrite 18400 5 1\n"
    dumps = run(text, [400, 1170], plan_only=True).dumps
    assert [(d.epoch, d.number, d.boundary) for d in dumps] == [(0, 0, 384), (1, 0, 1152), (1, 1, 1536)]
    with pytest.raises(scenario.ScenarioError, match="first write of its buffer"):
        run("start 0\n" + TEST_ONE_PASS + "dumps 3\nwrite 12800 5 1\n", [400, 830], plan_only=True)


def test_resets_refused_where_timing_decides():
    base = "start 0\n" + TEST_ONE_PASS + "dumps 2\n"
    with pytest.raises(scenario.ScenarioError, match="short integrations drain"):
        run(base + "write 14000 5 2\n", 400, plan_only=True)
    with pytest.raises(scenario.ScenarioError, match="down around it"):
        run(base + "write 14000 5 4\n", 400, plan_only=True)
    run(base + "write 14000 5 4\n" + "".join(f"event {lane} 13900 down 14600\n" for lane in range(8)),
        400, plan_only=True)


def test_sram_reset_with_run_clear():
    text = ("start 0\n" + TEST_ONE_PASS + QUIET + "dumps 2\n"
            "write 13000 2 22\nwrite 14000 5 2\nwrite 14100 2 23\n")
    result = run(text, 400)
    dump = result.dumps[1]
    for channel in range(64):
        s = channel % 16
        # everything drained before the reset is wiped, short integrations from block 882 on count
        assert dump.summed[channel] == sum(1 for block in range(882, 1152 + s) if block % 16 == s)


def test_link_reset_marks_the_readout_as_cut():
    text = "start 0\n" + TEST_ONE_PASS + "dumps 2\nwrite 14000 5 32\n"
    dumps = run(text, 400, plan_only=True).dumps
    assert dumps[0].cuttable == "link" and not dumps[1].cuttable


def test_tie_follows_group_with_antenna_zero():
    renumber = "".join(f"event {lane} 100000 renumber 0\n" for lane in range(8, 16))
    text = "start 100000\n" + TEST_ONE_PASS + QUIET + "dumps 1\n" + renumber
    result = run(text, 100000 // 16 + 400)
    dump = result.dumps[0]
    assert dump.flags & model.FLAG_TIE and result.packets[0].flags & model.FLAG_TIE
    frames = 16 * (dump.end - result.epochs[0].start)
    assert list(dump.flagged[8:]) == [128 * frames] * 8 and not dump.flagged[:8].any()
    assert [events[1] for events in dump.lane_events] == [0] * 8 + [255] * 8

    # the renumbered group holds antenna 0 and wins, so the timebase counts from zero
    renumber = "".join(f"event {lane} 100000 renumber 0\n" for lane in range(8))
    text = "start 100000\n" + TEST_ONE_PASS + QUIET + "dumps 1\n" + renumber
    result = run(text, 400)
    assert result.epochs[0].offset == -100000
    dump = result.dumps[0]
    assert not dump.flagged[:8].any() and dump.flagged[8] > 0


def test_skewed_lanes_and_outlier():
    text = ("start 0\n" + TEST_ONE_PASS + QUIET + "dumps 1\n"
            "skew 1 10000\nskew 2 -10000\nskew 5 33333\n")
    result = run(text, 400)
    dump = result.dumps[0]
    assert result.epochs[0].in_window == [lane != 5 for lane in range(16)]
    assert not np.delete(dump.flagged, 5).any() and dump.flagged[5] > 0
    assert dump.lane_events[5][1] == 255
    packet = result.packets[0]
    autocorrelation_five = 4 * (16 * 5 - 5 * 4 // 2)
    assert not packet.sums[autocorrelation_five].any() and packet.sums[0].any()


def test_free_running_timebase():
    result = run("start 5000\n" + TEST_ONE_PASS + "reg 4 0\ndumps 1\n", 0)
    dump = result.dumps[0]
    assert dump.flags & model.FLAG_FREE_RUN and result.packets[-1].flags == model.FLAG_FREE_RUN | 1
    assert list(dump.flagged) == [128 * 16 * 384] * 16


def test_lane_event_counts():
    events = ("event 2 8000 crc\nevent 2 8001 header 40\nevent 3 8002 antenna 4\n"
              "event 4 8100 renumber 900000\nevent 4 8300 renumber 8300\nevent 6 7000 down 7200\n"
              "event 7 20000 crc\n")
    result = run("start 0\n" + TEST_ONE_PASS + QUIET + "dumps 2\n" + events, 400)
    first, second = result.dumps
    assert first.lane_events[2] == (2, 0, 0)
    assert first.lane_events[3] == (0, 1, 0)
    assert first.lane_events[4] == (0, 200, 0)
    assert first.lane_events[6] == (0, 0, 1)
    assert second.lane_events[7] == (1, 0, 0) and first.lane_events[7] == (0, 0, 0)
    assert first.flagged[6] == 128 * 200 and first.flagged[4] == 128 * 200


def test_event_at_a_status_packet_is_refused():
    snapshot = 16 * (785 + model.PASS_BLOCKS)
    with pytest.raises(scenario.ScenarioError, match="depend on timing"):
        run("start 0\n" + TEST_ONE_PASS + QUIET + f"dumps 2\nevent 7 {snapshot} crc\n", 400)


def test_control_reset_restarts_counts():
    events = "event 2 8000 crc\nevent 2 12000 crc\nwrite 11000 5 16\n"
    result = run("start 0\n" + TEST_ONE_PASS + QUIET + "dumps 1\n" + events, 400)
    assert result.dumps[0].lane_events[2] == (1, 0, 0)


def test_clamped_count_saturates_per_frame():
    # 256 parts of -8 in every frame of lane 3 count 255, and 64 in lane 4 count 64
    patterns = "".join(f"pattern {lane} 17 17\n" for lane in range(16) if lane not in (3, 4))
    text = "start 0\n" + TEST_ONE_PASS + patterns + "pattern 3 136 136\npattern 4 129 17\ndumps 1\n"
    result = run(text, 400)
    frames = 16 * (768 - 400)
    dump = result.dumps[0]
    assert dump.flagged[3] == 255 * frames and dump.flagged[4] == 64 * frames
    assert not np.delete(dump.flagged, [3, 4]).any()
    # every clamped part reads as -7, so the XX autocorrelation of lane 3 is 98 a spectrum
    assert dump.sums[0][4 * (16 * 3 - 3 * 2 // 2)][0] == 98 * frames


def test_link_time_carries_over_a_renumbered_start():
    # after the reload the left lanes count from zero and carry the timebase, so the
    # readout of the new dump 0 starts when it is ready in the new numbering
    renumber = "".join(f"event {lane} 18400 renumber 0\n" for lane in range(8))
    text = "start 0\n" + TEST_ONE_PASS + "dumps 3\nreload 18400 1\n" + renumber
    result = run(text, [100, 20], plan_only=True)
    assert result.epochs[1].offset == -18400
    dump = result.dumps[2]
    assert (dump.epoch, dump.number, dump.boundary) == (1, 0, 0)
    assert dump.readout_start == dump.ready == 384 + model.READY_DELAY
