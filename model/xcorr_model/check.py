#!/usr/bin/env python3
"""Compare the dump-link packets a testbench received with the model's."""
import argparse
import pathlib
import sys

if __package__ in (None, ""):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
    __package__ = "xcorr_model"

from xcorr_model import crc, packets, tiles  # noqa: E402
from xcorr_model.model import BLOCK_SPECTRA, Model  # noqa: E402
from xcorr_model.scenario import ScenarioError, load  # noqa: E402

OK, MISMATCH, UNUSABLE = 0, 1, 2


def read_received(path):
    """(list of (line number, bytes or None), list of parse errors)."""
    received, errors = [], []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            errors.append(f"line {number}: empty line")
            continue
        try:
            received.append((number, packets.from_hex(line)))
        except ValueError as error:
            errors.append(f"line {number}: not hex bytes ({error})")
            received.append((number, None))
    return received, errors


def start_blocks(received):
    """Start block of every epoch, from its first channel packet."""
    blocks = []
    for number, data in received:
        if data is None or len(data) != packets.CHANNEL_BYTES or data[0] != packets.CHANNEL:
            continue
        packet = packets.parse(data)
        if packet.dump == 0 and packet.pass_number == 0 and packet.channel == 0:
            if packet.start % BLOCK_SPECTRA:
                raise ScenarioError(f"line {number}: start spectrum {packet.start} is not on a block")
            blocks.append(packet.start // BLOCK_SPECTRA)
    return blocks


def differences(expected, data, limit=6):
    """Field-by-field differences between an expected packet and received bytes."""
    try:
        got = packets.parse(data)
    except ValueError as error:
        return [f"unparsable packet: {error}"]
    lines = []
    for field in packets.HEADER_FIELDS:
        want, have = getattr(expected, field), getattr(got, field)
        if want != have:
            lines.append(f"{field}: expected {want}, received {have}")
    if expected.type == got.type == packets.CHANNEL:
        wrong = [k for k in range(packets.PRODUCTS) if tuple(expected.sums[k]) != tuple(got.sums[k])]
        if wrong:
            lines.append(f"{len(wrong)} of {packets.PRODUCTS} sums differ")
        for k in wrong[:limit]:
            i, j, p, q = tiles.TERMS[k]
            lines.append(
                f"  product {k} (antennas {i},{j} pol {'XY'[p]}{'XY'[q]}): expected {tuple(int(v) for v in expected.sums[k])}, "
                f"received {tuple(int(v) for v in got.sums[k])}")
        if tuple(expected.trailer) != tuple(got.trailer):
            lines.append(f"trailer: expected {expected.trailer}, received {got.trailer}")
    elif expected.type == got.type == packets.STATUS:
        for field, name in (("flagged", "flagged antenna"), ("summed_counts", "summed channel"),
                            ("lost", "lost channel"), ("memory", "memory"), ("lane_events", "lane events antenna")):
            want, have = getattr(expected, field), getattr(got, field)
            wrong = [index for index in range(len(want)) if want[index] != have[index]]
            for index in wrong[:limit]:
                lines.append(f"{name} {index}: expected {want[index]}, received {have[index]}")
            if len(wrong) > limit:
                lines.append(f"  and {len(wrong) - limit} more {field} fields")
    computed = crc.crc32(data[:-4])
    if got.crc != computed:
        state = "complemented" if got.crc == computed ^ 0xFFFFFFFF else "wrong"
        lines.append(f"CRC {state}: received 0x{got.crc:08x}, bytes give 0x{computed:08x}")
    elif not lines:
        lines.append("CRC differs")
    return lines


def cut_by_reset(expected_bytes, data):
    """The expected packet cut off by an SRAM reset: its header whole, every later byte the expected one or
    zero, since the framer sends zeros once the reset has cut the readout, and its CRC complemented."""
    if len(data) != len(expected_bytes) or data[:packets.HEADER_BYTES] != expected_bytes[:packets.HEADER_BYTES]:
        return False
    if any(have not in (0, want) for have, want in zip(data[packets.HEADER_BYTES:-4],
                                                       expected_bytes[packets.HEADER_BYTES:-4])):
        return False
    return int.from_bytes(data[-4:], "little") == crc.crc32(data[:-4]) ^ 0xFFFFFFFF


class Comparison:
    def __init__(self, show, allow_corrected, allow_link_errors=False):
        self.show = show
        self.allow_corrected = allow_corrected
        self.allow_link_errors = allow_link_errors
        self.intact = set()
        self.damaged = []
        self.mismatches = 0
        self.compared = 0
        self.corrected = [0] * packets.MEMORIES
        self.trailer_corrected = 0

    def expected_bytes(self, packet, data):
        if not self.allow_corrected or data is None:
            return packet.to_bytes()
        try:
            got = packets.parse(data)
        except ValueError:
            return packet.to_bytes()
        if packet.type == got.type == packets.CHANNEL:
            packet.trailer = (got.trailer[0], packet.trailer[1])
            self.trailer_corrected += got.trailer[0]
        elif packet.type == got.type == packets.STATUS:
            packet.memory = tuple((got.memory[m][0], packet.memory[m][1]) for m in range(packets.MEMORIES))
            if got.pass_number == 0:
                self.corrected = [total + got.memory[m][0] for m, total in enumerate(self.corrected)]
        return packet.to_bytes()

    def same(self, packet, number, data):
        self.compared += 1
        want = self.expected_bytes(packet, data)
        key = (packet.epoch, packet.dump, packet.channel)
        if data == want:
            self.intact.add(key + (packet.pass_number,))
            return True
        if self.allow_link_errors and data is not None and len(data) > 4 and not packets.crc_ok(data):
            self.damaged.append((number, packet))
            return False
        self.mismatches += 1
        if self.mismatches <= self.show:
            print(f"line {number}: {packet.name()} of epoch {packet.epoch} differs")
            for line in differences(packet, data) if data is not None else ["unparsable line"]:
                print(f"  {line}")
        return False


def compare(result, received, show=4, allow_corrected=False, allow_link_errors=False):
    """Walk the expected dumps along the received packets. Returns the number of faults."""
    comparison = Comparison(show, allow_corrected, allow_link_errors)
    position = 0
    faults = 0
    for dump, group in result.groups():
        if dump.cuttable:
            taken = 0
            while taken < len(group) and position < len(received):
                number, data = received[position]
                want = group[taken].to_bytes()
                if data == want:
                    comparison.compared += 1
                elif data is not None and dump.cuttable == "sram" and cut_by_reset(want, data):
                    comparison.compared += 1
                    position += 1
                    print(f"dump {dump.number} of epoch {dump.epoch}: packet {taken + 1} of {len(group)} cut off "
                          f"by the sram reset")
                    taken = len(group)
                    break
                else:
                    break
                position += 1
                taken += 1
            if taken < len(group):
                print(f"dump {dump.number} of epoch {dump.epoch}: cut after {taken} of {len(group)} packets "
                      f"by the {dump.cuttable} reset")
            continue
        for packet in group:
            if position >= len(received):
                missing = sum(len(g) for _, g in result.groups()) - comparison.compared
                print(f"missing: {packet.name()} of epoch {packet.epoch} and the rest, "
                      f"at least {missing} packets not received")
                return faults + comparison.mismatches + 1, comparison
            number, data = received[position]
            comparison.same(packet, number, data)
            position += 1
    if position < len(received):
        extra = len(received) - position
        print(f"extra: {extra} packets received after the last expected one, from line {received[position][0]}")
        faults += 1
    for number, packet in comparison.damaged:
        other = [(packet.epoch, packet.dump, packet.channel, p) in comparison.intact for p in (0, 1)]
        if any(other):
            print(f"line {number}: {packet.name()} failed its CRC, its other pass arrived intact")
        else:
            print(f"line {number}: {packet.name()} failed its CRC and no pass of it arrived intact")
            faults += 1
    return faults + comparison.mismatches, comparison


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("scenario")
    parser.add_argument("received")
    parser.add_argument("--show", type=int, default=4, help="mismatching packets to print in detail")
    parser.add_argument("--allow-corrected", action="store_true",
                        help="accept any corrected counts and report them (fault campaigns)")
    parser.add_argument("--allow-link-errors", action="store_true",
                        help="accept a packet that fails its CRC when another pass of it arrives intact")
    parser.add_argument("--packets", type=int, default=0,
                        help="compare only the first N packets, for runs stopped early")
    parser.add_argument("--reacquired", type=int,
                        help="the timebase reacquired in block B(1) + N: short integrations that end later "
                             "are left out of the dumps before it")
    args = parser.parse_args(argv)

    try:
        scenario = load(args.scenario)
        received, errors = read_received(args.received)
        for error in errors:
            print(error)
        blocks = start_blocks(received)
        if not blocks:
            print("no first channel packet (dump 0, pass 0, channel 0) received, so no start block")
            return MISMATCH
        result = Model(scenario, args.reacquired).run(blocks)
        if args.packets:
            if len(received) < args.packets:
                print(f"missing: {args.packets} packets asked for, {len(received)} received")
                return MISMATCH
            received = received[:args.packets]
            result.packets = result.packets[:args.packets]
    except (ScenarioError, OverflowError, OSError) as error:
        print(f"cannot check: {error}")
        return UNUSABLE

    print(f"start blocks taken from the design: {', '.join(str(block) for block in blocks)}")
    faults, comparison = compare(result, received, args.show, args.allow_corrected, args.allow_link_errors)
    faults += len(errors)
    if args.allow_corrected:
        print(f"corrected words per memory: {comparison.corrected}, in channel trailers: {comparison.trailer_corrected}")
    expected = len(result.packets)
    print(f"{comparison.compared} packets compared of {expected} expected and {len(received)} received, "
          f"{comparison.mismatches} differ")
    if faults:
        print("FAIL")
        return MISMATCH
    print("PASS")
    return OK


if __name__ == "__main__":
    sys.exit(main())
