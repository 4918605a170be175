import pathlib

import pytest

from xcorr_model import crc, model, scenario, secded, shadow
from xcorr_model.registers import Registers

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
TEST_ONE_PASS = "reg 2 23\nreg 3 24\n"
RELOAD = "start 0\n" + TEST_ONE_PASS + "dumps 3\nreload 18400 {good}\n"
SRAM_1 = 4


def run(text, starts, plan_only=True):
    return model.Model(scenario.parse(text)).run(starts, plan_only=plan_only)


def uncorrectable(dump):
    return [words for _, words in dump.memory]


def test_record_layout():
    registers = Registers(control=0x17, dump_length=24, lane_enable=0x7FFF)
    low, high = shadow.record(registers)
    assert low == 24 << 32 | 0x17
    check = crc.crc32(bytes([0x17, 0, 0, 0, 24, 0, 0, 0, 0xFF, 0x7F, 0, 0]))
    assert high == check << 32 | 0x7FFF
    assert shadow.restore(shadow.copies(registers)) == shadow.Restore(registers, (0, 0), (0, 0))


def test_corrupted_copies_as_the_reload_spoils_them():
    registers = Registers(control=0x17, dump_length=24, lane_enable=0xFFFF)
    first, second = shadow.copies(registers, good=False)
    # SRAM 0 keeps clean codewords and fails only its CRC, SRAM 1 has a double error in each
    assert [secded.decode(word)[1:] for word in first] == [(False, False)] * 2
    assert [secded.decode(word)[1:] for word in second] == [(False, True)] * 2
    assert shadow.read(first) == (None, 0, 0)
    assert shadow.read(second) == (None, 0, 2)
    assert shadow.restore((first, second)) == shadow.Restore(None, (0, 0), (0, 2))
    # either copy alone restores
    good = shadow.copies(registers)[0]
    assert shadow.restore((first, good)).registers == registers
    assert shadow.restore((good, second)) == shadow.Restore(registers, (0, 0), (0, 2))


def test_restore_counts_two_uncorrectable_sram1_words_after_a_corrupted_reload():
    dumps = run(RELOAD.format(good=0), [400, 1170]).dumps
    assert [(d.epoch, d.number, d.flags) for d in dumps] == [(0, 0, 0), (1, 0, 2), (1, 1, 0)]
    assert uncorrectable(dumps[0]) == [0] * 8
    assert uncorrectable(dumps[1]) == [0, 0, 0, 0, 2, 0, 0, 0]
    assert [corrected for corrected, _ in dumps[1].memory] == [0] * 8
    # the next interval starts after the status packet of pass 0
    assert uncorrectable(dumps[2]) == [0] * 8


def test_good_reload_counts_nothing():
    dumps = run(RELOAD.format(good=1), [400, 1170]).dumps
    assert all(uncorrectable(dump) == [0] * 8 for dump in dumps)


def test_restore_words_in_both_status_packets():
    # RUN clear after the reload keeps the dump short to model, and the write rewrites the copies
    text = "start 0\n" + TEST_ONE_PASS + "dumps 2\nreload 12800 0\nwrite 13600 2 34\n"
    result = run(text, [400, 820], plan_only=False)
    status = [p for p in result.packets if p.type == 2 and p.epoch == 1]
    assert [p.pass_number for p in status] == [0, 1]
    assert all(p.memory[SRAM_1] == (0, 2) and p.memory[3] == (0, 0) for p in status)


def test_control_reset_before_the_status_packet_drops_the_restore_words():
    dumps = run(RELOAD.format(good=0) + "write 19200 5 16\n", [400, 1170]).dumps
    assert uncorrectable(dumps[1]) == [0] * 8


def test_sram_reset_reads_the_copies_again():
    # the CONTROL write that clears RUN rewrites both copies, so the reset finds them whole
    base = RELOAD.format(good=0) + "write 19200 2 34\n"
    dumps = run(base + "write 19600 5 2\n", [400, 1170]).dumps
    assert uncorrectable(dumps[1]) == [0, 0, 0, 0, 2, 0, 0, 0]
    assert uncorrectable(dumps[2]) == [0] * 8
    with pytest.raises(scenario.ScenarioError, match="meets the shadow write"):
        run(base + "write 19600 2 34\nwrite 19600 5 2\n", [400, 1170])


def test_sram_reset_before_a_rewrite_counts_the_corrupted_copy():
    stored = shadow.copies(Registers(), good=False)
    epoch = model.Epoch(1, 1170, Registers(), [], True)
    epoch.resets = [(1300, 1, 7)]
    events = []
    after = model.Model._shadow_reads(epoch, stored, events)
    assert after == stored
    assert events == [model.MemoryEvent(1, epoch.true_spectrum(1300), SRAM_1, 0, 2, False)]


def test_reload_case_expects_the_restore_words():
    parsed = scenario.load(CASES / "top_reload_defaults.txt")
    start = -(-parsed.start // 16) + 18
    dumps = run((CASES / "top_reload_defaults.txt").read_text(), [start, parsed.reloads[0].spectrum // 16 + 18]).dumps
    assert [(d.epoch, d.number) for d in dumps] == [(0, 0), (0, 1), (1, 0)]
    assert [uncorrectable(d)[SRAM_1] for d in dumps] == [0, 0, 2]
    assert all(uncorrectable(d)[3] == 0 for d in dumps)
