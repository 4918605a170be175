import pytest

from xcorr_model import check, crc, model, packets, scenario

QUIET = "".join(f"pattern {lane} {17 * (1 + lane % 7)} {16 * (lane % 7) + 1}\n" for lane in range(16))
TEXT = "seed 2\nstart 0\nreg 2 23\nreg 3 24\ndumps 1\nevent 3 11500 crc\n" + QUIET
START = 700


@pytest.fixture(scope="module")
def expected_lines():
    return model.Model(scenario.parse(TEXT)).run(START).lines()


@pytest.fixture
def files(tmp_path):
    path = tmp_path / "case.txt"
    path.write_text(TEXT)

    def write(lines):
        received = tmp_path / "received.txt"
        received.write_text("".join(line + "\n" for line in lines))
        return [str(path), str(received)]

    return write


def test_matching_packets_pass(files, expected_lines, capsys):
    assert check.main(files(expected_lines)) == check.OK
    assert "PASS" in capsys.readouterr().out


def test_flipped_bit_fails_with_field_report(files, expected_lines, capsys):
    lines = list(expected_lines)
    data = bytearray(packets.from_hex(lines[10]))
    data[20 + 8 * 64 + 3] ^= 0x04
    lines[10] = data.hex()
    assert check.main(files(lines)) == check.MISMATCH
    out = capsys.readouterr().out
    assert "channel 10" in out and "product 64 (antennas 1,1 pol XX)" in out and "CRC wrong" in out


def test_status_field_report(files, expected_lines, capsys):
    lines = list(expected_lines)
    status = packets.parse(packets.from_hex(lines[64]))
    status.lane_events = ((0, 0, 0),) * 16
    lines[64] = status.to_bytes().hex()
    assert check.main(files(lines)) == check.MISMATCH
    assert "lane events antenna 3: expected (1, 0, 0), received (0, 0, 0)" in capsys.readouterr().out


def test_missing_packet_fails(files, expected_lines, capsys):
    assert check.main(files(expected_lines[:-1])) == check.MISMATCH
    assert "missing" in capsys.readouterr().out


def test_extra_packet_fails(files, expected_lines, capsys):
    assert check.main(files(expected_lines + [expected_lines[5]])) == check.MISMATCH
    assert "extra" in capsys.readouterr().out


def test_unparsable_line_fails(files, expected_lines, capsys):
    lines = list(expected_lines)
    lines[3] = "zz " + lines[3]
    assert check.main(files(lines)) == check.MISMATCH
    assert "line 4" in capsys.readouterr().out


def test_no_start_packet(files, expected_lines, capsys):
    assert check.main(files(expected_lines[1:])) == check.MISMATCH
    assert "no first channel packet" in capsys.readouterr().out


def test_start_block_before_the_first_frame_is_refused(tmp_path, expected_lines, capsys):
    path = tmp_path / "case.txt"
    path.write_text(TEXT.replace("start 0", "start 100000"))
    received = tmp_path / "received.txt"
    received.write_text("".join(line + "\n" for line in expected_lines))
    assert check.main([str(path), str(received)]) == check.UNUSABLE
    assert "cannot check" in capsys.readouterr().out


def test_cut_readout_accepts_a_prefix(tmp_path, capsys):
    text = TEXT.replace("dumps 1", "dumps 2") + "write 21000 5 32\n"
    result = model.Model(scenario.parse(text)).run(START)
    assert result.dumps[1].cuttable == "link"
    lines = result.lines()
    path = tmp_path / "case.txt"
    path.write_text(text)
    received = tmp_path / "received.txt"
    received.write_text("".join(line + "\n" for line in lines[:65 + 20]))
    assert check.main([str(path), str(received)]) == check.OK
    assert "cut after 20 of 65" in capsys.readouterr().out
    damaged = lines[:65 + 20]
    data = bytearray(packets.from_hex(damaged[70]))
    data[100] ^= 1
    damaged[70] = data.hex()
    received.write_text("".join(line + "\n" for line in damaged))
    assert check.main([str(path), str(received)]) == check.MISMATCH


def test_sram_reset_cuts_a_packet_to_zeros(tmp_path, capsys):
    # RUN clear around the reset, so that no short integration drains through it
    text = TEXT.replace("dumps 1", "dumps 2") + "write 20000 2 22\nwrite 21000 5 2\nwrite 21100 2 23\n"
    result = model.Model(scenario.parse(text)).run(START)
    assert result.dumps[1].cuttable == "sram"
    lines = result.lines()
    path = tmp_path / "case.txt"
    path.write_text(text)
    received = tmp_path / "received.txt"

    def cut(header=0, body=None):
        data = bytearray(packets.from_hex(lines[65 + 20]))
        data[1000:-4] = bytes(len(data) - 1004)
        data[header] ^= 0x01 if header else 0
        if body is not None:
            data[body] ^= 0x40
        value = crc.crc32(bytes(data[:-4])) ^ 0xFFFFFFFF
        data[-4:] = value.to_bytes(4, "little")
        return data.hex()

    received.write_text("".join(line + "\n" for line in lines[:65 + 20] + [cut()]))
    assert check.main([str(path), str(received)]) == check.OK
    assert "packet 21 of 65 cut off by the sram reset" in capsys.readouterr().out
    for damaged in (cut(header=7), cut(body=500), cut(body=2000)):
        received.write_text("".join(line + "\n" for line in lines[:65 + 20] + [damaged]))
        assert check.main([str(path), str(received)]) == check.MISMATCH


def test_link_error_needs_an_intact_other_pass(tmp_path, capsys):
    text = TEXT.replace("reg 2 23\nreg 3 24", "reg 2 39\nreg 3 48")
    lines = model.Model(scenario.parse(text)).run(START).lines()
    path = tmp_path / "case.txt"
    path.write_text(text)
    received = tmp_path / "received.txt"
    damaged = list(lines)
    data = bytearray(packets.from_hex(damaged[7]))
    data[300] ^= 0x10
    damaged[7] = data.hex()
    received.write_text("".join(line + "\n" for line in damaged))
    assert check.main([str(path), str(received)]) == check.MISMATCH
    assert check.main([str(path), str(received), "--allow-link-errors"]) == check.OK
    assert "other pass arrived intact" in capsys.readouterr().out
    both = bytearray(packets.from_hex(damaged[65 + 7]))
    both[300] ^= 0x10
    damaged[65 + 7] = both.hex()
    received.write_text("".join(line + "\n" for line in damaged))
    assert check.main([str(path), str(received), "--allow-link-errors"]) == check.MISMATCH


def test_first_packets_only(tmp_path):
    text = "seed 1\nstart 0\nreg 2 23\nreg 3 24\ndumps 1\n"
    scenario_path = tmp_path / "scenario.txt"
    scenario_path.write_text(text)
    lines = model.Model(scenario.parse(text)).run(400).lines()
    received = tmp_path / "received.txt"
    received.write_text("\n".join(lines[:3]) + "\n")
    assert check.main([str(scenario_path), str(received), "--packets", "3"]) == check.OK
    assert check.main([str(scenario_path), str(received), "--packets", "4"]) == check.MISMATCH
    assert check.main([str(scenario_path), str(received)]) == check.MISMATCH
    data = bytearray(bytes.fromhex(lines[2].replace(" ", "")))
    data[100] ^= 1
    received.write_text("\n".join(lines[:2] + [data.hex()]) + "\n")
    assert check.main([str(scenario_path), str(received), "--packets", "3"]) == check.MISMATCH
