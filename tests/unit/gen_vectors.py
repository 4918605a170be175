#!/usr/bin/env python3
"""Expected values of the unit tests, from the reference model's helpers."""
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import numpy as np  # noqa: E402

from xcorr_model import code8b10b, crc, lane, packed, packets, secded, tiles  # noqa: E402

SAMPLE_WORDS = [0, (1 << 64) - 1, 0xAAAAAAAAAAAAAAAA, 0x5555555555555555, 0x0123456789ABCDEF]


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


# (72,64) code
def secded72(out):
    rng = random.Random(72)
    words = SAMPLE_WORDS + [rng.getrandbits(64) for _ in range(3)]
    encode_words = words + [rng.getrandbits(64) for _ in range(1016)] + [1 << bit for bit in range(64)]
    write_lines(out / "sweep.hex", [f"{secded.encode(word):018x}" for word in words])
    write_lines(out / "encode.hex", [f"{secded.encode(word):018x}" for word in encode_words])

    # every syndrome on every sweep word, with the outcome the model gives
    lines = []
    for word in words:
        codeword = secded.encode(word)
        for syndrome in range(256):
            received = codeword ^ syndrome << 64
            data, corrected, uncorrectable = secded.decode(received)
            lines.append(f"{received:018x}{data:016x}{int(corrected) << 1 | int(uncorrectable):02x}")
    write_lines(out / "syndrome.hex", lines)

    # the sweep's rule, as the model sees it
    for word in words[:2]:
        codeword = secded.encode(word)
        for i in range(72):
            assert secded.decode(codeword ^ 1 << i) == (word, True, False)
            for j in range(i + 1, 72):
                assert secded.decode(codeword ^ 1 << i ^ 1 << j)[1:] == (False, True)


# 8b/10b: operations of one line, {op, ...} in 32 bits
RESET, SYMBOL, IDLE, ERROR_SYMBOL = 0, 1, 2, 3


def rd_bit(rd):
    return 1 if rd > 0 else 0


def symbols_8b10b():
    return [(value, False) for value in range(256)] + [(value, True) for value in code8b10b.CONTROL_CODES]


def flipping_symbol(rd):
    """A data byte whose code changes the running disparity."""
    return next(value for value in range(256) if code8b10b.encode(value, False, rd)[1] != rd)


def code8b10b_vectors(out):
    rng = random.Random(810)

    # encoder: {op, k, data, code, rd before}
    lines = [f"{RESET:x}0000000"]
    rd = -1

    def send(value, control):
        nonlocal rd
        code, after = code8b10b.encode(value, control, rd)
        lines.append(f"{SYMBOL:x}{int(control):x}{value:02x}{code:03x}{rd_bit(rd):x}")
        rd = after

    for wanted in (-1, 1):
        for value, control in symbols_8b10b():
            if rd != wanted:
                send(flipping_symbol(rd), False)
            send(value, control)
            if rng.random() < 0.1:
                lines.append(f"{IDLE:x}{rng.getrandbits(1):x}{rng.getrandbits(8):02x}000{rd_bit(rd):x}")
    stream = symbols_8b10b()
    for _ in range(2000):
        send(*rng.choice(stream))
    write_lines(out / "encode.hex", lines + ["f0000000"])

    # decoder: {op, code, checks, data, k, code error, disparity error, rd after}. Checks are bit 0 data,
    # 1 flags, 2 running disparity after a valid code, 3 after an invalid one, and every check of an
    # ERROR_SYMBOL line belongs to the recovery test.
    lines = []

    def receive(code, rd, op=SYMBOL):
        value, control, after, error = code8b10b.decode(code, rd)
        checks = 0b0010 | (0b0101 if error is None else 0b1000)
        flags = int(control) << 3 | (error == "code") << 2 | (error == "disparity") << 1 | rd_bit(after)
        lines.append(f"{op:x}{code:03x}{checks:x}{value:02x}{flags:x}")
        return after

    # every 10-bit code after a reset, at both running disparities
    for wanted in (-1, 1):
        for code in range(1024):
            lines.append(f"{RESET:x}0000000")
            rd = -1
            if wanted > 0:
                rd = receive(code8b10b.encode(flipping_symbol(rd), False, rd)[0], rd)
            receive(code, rd)

    # a long valid stream with idles
    lines.append(f"{RESET:x}0000000")
    rd = -1
    for _ in range(2000):
        if rng.random() < 0.1:
            lines.append(f"{IDLE:x}{rng.getrandbits(10):03x}0000")
        rd = receive(code8b10b.encode(*rng.choice(stream), rd)[0], rd)

    # the same with single-bit errors, the decoder following the model after each
    for _ in range(2000):
        value, control = rng.choice(stream)
        code, _ = code8b10b.encode(value, control, rd)
        if rng.random() < 0.05:
            code ^= 1 << rng.randrange(10)
        rd = receive(code, rd, ERROR_SYMBOL)
    write_lines(out / "decode.hex", lines + ["f0000000"])


# CRC-32
def crc32_vectors(out):
    rng = random.Random(32)

    # single steps of the register: {register, byte, next}
    lines = []
    states = [0, 0xFFFFFFFF] + [1 << bit for bit in range(32)] + [rng.getrandbits(32) for _ in range(30)]
    for state in states:
        for byte in range(256):
            following = (state >> 8) ^ crc.TABLE[(state ^ byte) & 0xFF]
            lines.append(f"{state:08x}{byte:02x}{following:08x}")
    write_lines(out / "steps.hex", lines)

    # strings: one byte a line (1), then the CRC as sent (2), and an end line (f)
    strings = [b"123456789", b"", bytes([0]), bytes([0xFF] * 4)]
    strings += [rng.randbytes(rng.randrange(1, 300)) for _ in range(40)]
    for lane_number, spectrum in ((0, 0), (5, 1000), (15, 0x123456789ABC)):
        header = bytes([lane_number]) + spectrum.to_bytes(6, "big") + bytes([0])
        strings.append(header + lane.payload(1, lane_number, [spectrum])[0].tobytes())
    assert crc.crc32(b"123456789") == 0xCBF43926
    lines = []
    for string in strings:
        lines += [f"1{byte:015x}" for byte in string]
        lines.append(f"2{crc.crc32(string):015x}")
    write_lines(out / "strings.hex", lines + ["f" + "0" * 15])


# cross-multiply cell: x * conj(y) through the packed multiplier, index 256 x + y, {re, im} in 12 bits each
def array_cell(out):
    lines = []
    for x in range(256):
        for y in range(256):
            real, imaginary = packed.packed_product(x, y)
            lines.append(f"{real & 0xFFF:03x}{imaginary & 0xFFF:03x}")
    write_lines(out / "products.hex", lines)


# whole array: channels of 16 vectors and the three rows' words of each
ARRAY_CHANNELS = 8


def clamped_byte(rng):
    return rng.randrange(-7, 8) & 15 | (rng.randrange(-7, 8) & 15) << 4


def array_block(out):
    rng = random.Random(96)
    channels = []
    for index in range(ARRAY_CHANNELS):
        if index == 2:
            samples = [[0x99] * 32 for _ in range(16)]
        elif index == 3:
            samples = [[rng.choice((0x99, 0x77, 0x97, 0x79)) for _ in range(32)] for _ in range(16)]
        else:
            samples = [[clamped_byte(rng) for _ in range(32)] for _ in range(16)]
        channels.append(samples)

    vector_lines, word_lines = [], []
    for samples in channels:
        for spectrum in samples:
            vector_lines.append("".join(f"{byte:02x}" for byte in reversed(spectrum)))
        sums = []
        for i, j, p, q in tiles.TERMS:
            real = imaginary = 0
            for spectrum in samples:
                product = packed.direct_product(spectrum[2 * i + p], spectrum[2 * j + q])
                real += product[0]
                imaginary += product[1]
            sums.append((real, imaginary))
        packed.check_width([value for pair in sums for value in pair], packed.CELL_BITS, "block sum")
        for row in range(3):
            for word in range(96):
                fields = []
                for slot in (2 * word, 2 * word + 1):
                    cell, m = 32 * row + slot // 6, slot % 6
                    product = tiles.PRODUCT[cell, m]
                    fields += sums[product] if product >= 0 else (0, 0)
                word_lines.append("".join(f"{value & 0xFFF:03x}" for value in fields))
    write_lines(out / "vectors.hex", vector_lines)
    write_lines(out / "words.hex", word_lines)


# framer: three synthetic dump records, the second sent with LINK clear, SRAM contents and the
# packets the model builds from them


def framer_dumps(rng):
    dumps = []
    cases = ((7, 2, False, 0, True), (8, 2, False, 0, False), (0, 1, True, 0b00011, True))
    for index, (number, passes, from_start, flags, link) in enumerate(cases):
        length = 77 + index * 23
        boundary = 0x123456 * 77 * (index + 1)
        summed = [length + (from_start and channel % 16 > 5) for channel in range(64)]
        for channel in rng.sample(range(64), 6):
            summed[channel] = rng.randrange(length)
        summed[9 + index] = 0
        lost = [0] * 64
        for channel in rng.sample(range(64), 3):
            lost[channel] = rng.randrange(1, 4)
        dumps.append({
            "number": number, "passes": passes, "from_start": from_start, "flags": flags, "length": length,
            "link": link,
            "spectrum": 256 * boundary, "start_spectrum": 256 * boundary + 16 * 3,
            "summed": summed, "lost": lost,
            "flagged": [rng.choice((0, 128, 255, rng.getrandbits(32))) for _ in range(16)],
            "memory": [(rng.getrandbits(16), rng.getrandbits(16)) for _ in range(8)],
            "lane_events": [(rng.getrandbits(16), rng.getrandbits(8), rng.getrandbits(8)) for _ in range(16)],
        })
    return dumps


def framer_sram_index(sram, buffer, u, product):
    return ((sram * 2 + buffer) * 32 + u) * 544 + product


def framer(out):
    rng = random.Random(1588)
    dumps = framer_dumps(rng)

    # SRAM words {uncorrectable, corrected, im, re}, a few with errors
    words = []
    for _ in range(2 * 2 * 32 * 544):
        flags = rng.choice((0,) * 60 + (1, 2))
        words.append((flags, rng.getrandbits(32), rng.getrandbits(32)))
    write_lines(out / "sram.hex", [f"{flags:01x}{im:08x}{re:08x}" for flags, im, re in words])

    lines, expected = [], []
    for dump in dumps:
        values = [dump["number"], dump["spectrum"], dump["length"], dump["flags"], dump["passes"],
                  int(dump["from_start"]), dump["start_spectrum"]]
        flagged, lost = dump["flagged"], dump["lost"]
        values += [flagged[2 * w + 1] << 32 | flagged[2 * w] for w in range(8)]
        values += [sum(lost[4 * w + k] << 16 * k for k in range(4)) for w in range(16)]
        values += dump["summed"]
        values += [c for c, _ in dump["memory"]] + [u for _, u in dump["memory"]]
        values += [crc_count << 16 | number << 8 | relocks for crc_count, number, relocks in dump["lane_events"]]
        values.append(int(dump["link"]))
        lines += [f"{value:016x}" for value in values]
        if not dump["link"]:
            continue

        buffer = dump["number"] & 1
        partial = [summed != dump["length"] for summed in dump["summed"]]
        for pass_number in range(dump["passes"]):
            for channel in range(64):
                sram, u = channel >> 4 & 1, (channel & 15) | (channel >> 5) << 4
                sums = np.zeros((544, 2), dtype=np.int64)
                corrected = uncorrectable = 0
                if dump["summed"][channel]:
                    for product in range(544):
                        flags, im, re = words[framer_sram_index(sram, buffer, u, product)]
                        sums[product] = (packed.signed(re, 32), packed.signed(im, 32))
                        corrected += flags & 1
                        uncorrectable += flags >> 1
                start = dump["start_spectrum"] if dump["from_start"] else dump["spectrum"] + 16 * (channel % 16)
                flags = dump["flags"] | partial[channel] | (lost[channel] > 0) << 5
                packet = packets.Packet(
                    type=packets.CHANNEL, pass_number=pass_number, dump=dump["number"], channel=channel,
                    flags=flags, start=start, length=dump["length"], summed=dump["summed"][channel], sums=sums,
                    trailer=(corrected, uncorrectable))
                expected.append(packet.to_bytes().hex())
            flags = dump["flags"] | any(partial) | any(lost) << 5
            packet = packets.Packet(
                type=packets.STATUS, pass_number=pass_number, dump=dump["number"], channel=0xFF, flags=flags,
                start=dump["spectrum"], length=dump["length"], summed=0, flagged=tuple(flagged),
                summed_counts=tuple(dump["summed"]), lost=tuple(lost), memory=tuple(dump["memory"]),
                lane_events=tuple(dump["lane_events"]))
            expected.append(packet.to_bytes().hex())
    write_lines(out / "dumps.hex", lines)
    write_lines(out / "expected.txt", expected)


GENERATORS = {
    "secded72": secded72,
    "array_cell": array_cell,
    "framer": framer,
    "array_block": array_block,
    "code8b10b": code8b10b_vectors,
    "crc32": crc32_vectors,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("test", choices=sorted(GENERATORS))
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    GENERATORS[args.test](args.out)


if __name__ == "__main__":
    main()
