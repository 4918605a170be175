#!/usr/bin/env python3
"""Compare the framer's packets with those the model builds, field by field."""
import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import numpy as np  # noqa: E402

from xcorr_model import packets  # noqa: E402

HEADER = packets.HEADER_FIELDS
STATUS_FIELDS = ("flagged", "summed_counts", "lost", "memory", "lane_events")


def differences(got, want):
    """Names of the fields that differ between two packets of the same size."""
    try:
        got_packet, want_packet = packets.parse(got), packets.parse(want)
    except ValueError as error:
        return [str(error)]
    found = [f"{name} {getattr(got_packet, name)} not {getattr(want_packet, name)}"
             for name in HEADER if getattr(got_packet, name) != getattr(want_packet, name)]
    if want_packet.type == packets.CHANNEL:
        wrong = np.argwhere(np.any(got_packet.sums != want_packet.sums, axis=1)).ravel()
        if wrong.size:
            first = int(wrong[0])
            found.append(f"{wrong.size} sums, first product {first}: {tuple(got_packet.sums[first])} "
                         f"not {tuple(want_packet.sums[first])}")
        if got_packet.trailer != want_packet.trailer:
            found.append(f"trailer {got_packet.trailer} not {want_packet.trailer}")
    else:
        for name in STATUS_FIELDS:
            got_field, want_field = getattr(got_packet, name), getattr(want_packet, name)
            if got_field != want_field:
                index = next(i for i, (a, b) in enumerate(zip(got_field, want_field)) if a != b)
                found.append(f"{name}[{index}] {got_field[index]} not {want_field[index]}")
    if not packets.crc_ok(got) and packets.crc_ok(want):
        found.append("CRC")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("expected", type=pathlib.Path)
    parser.add_argument("received", type=pathlib.Path)
    parser.add_argument("--name", default="framer_packets", help="test name in the verdict line")
    parser.add_argument("--damaged", type=int, action="append", default=[],
                        help="packet index whose sent byte path was forced for one byte")
    args = parser.parse_args()

    expected = [bytes.fromhex(line) for line in args.expected.read_text().split()]
    received = [packets.from_hex(line) for line in args.received.read_text().splitlines() if line.strip()]
    failures = 0
    if len(received) != len(expected):
        print(f"FAIL {len(received)} packets received, {len(expected)} expected")
        failures += 1
    for index, (got, want) in enumerate(zip(received, expected)):
        if index in args.damaged:
            # one byte slot of the sent copy differs, and the CRC of the other copy goes out complemented
            changed = sum(a != b for a, b in zip(got[:-4], want[:-4]))
            complemented = int.from_bytes(want[-4:], "little") ^ 0xFFFFFFFF
            if len(got) != len(want) or not 1 <= changed <= 2 or int.from_bytes(got[-4:], "little") != complemented:
                print(f"FAIL packet {index}: {changed} bytes changed by the forced byte path and CRC "
                      f"{got[-4:].hex()}, expected one or two bytes and the complemented CRC")
                failures += 1
            continue
        if got != want:
            failures += 1
            if failures <= 8:
                name = packets.parse(want).name()
                print(f"FAIL packet {index} ({name}): " + "; ".join(differences(got, want)))
    if failures:
        print(f"{args.name}: {failures} of {len(expected)} packets differ")
        return 1
    print(f"PASS {args.name}: {len(received)} packets match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
