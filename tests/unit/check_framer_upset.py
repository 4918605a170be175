#!/usr/bin/env python3
"""Compare the framer's packets with the model's after one upset of its summed count, which may spoil only the packet
of the channel it hit."""
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from check_framer import differences, packets  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("expected", type=pathlib.Path)
    parser.add_argument("received", type=pathlib.Path)
    parser.add_argument("--hit", type=int, required=True, help="index of the packet whose header took the upset")
    parser.add_argument("--name", default="framer_summed_upset")
    args = parser.parse_args()

    expected = [bytes.fromhex(line) for line in args.expected.read_text().split()]
    received = [packets.from_hex(line) for line in args.received.read_text().splitlines() if line.strip()]
    failures = []
    if len(received) != len(expected):
        failures.append(f"{len(received)} packets received, {len(expected)} expected")
    for index, (got, want) in enumerate(zip(received, expected)):
        if index != args.hit and got != want:
            failures.append(f"packet {index} ({packets.parse(want).name()}): " + "; ".join(differences(got, want)))
    for failure in failures[:8]:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {args.name}: {len(failures)} packets differ beyond the one hit")
        return 1
    print(f"PASS {args.name}: {len(received)} packets, none beyond the one hit differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
