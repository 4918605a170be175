#!/usr/bin/env python3
"""Compare the packets of a run with upsets, one by one, with those of the fault-free run of the same scenario."""
import argparse
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
from xcorr_model import packets, tiles  # noqa: E402

# a packet may arrive this much earlier or later before the cadence counts as changed
SLIP_US = 1.0


def read(run):
    """Packets of a run folder as (key, packet or None, raw bytes), and their arrival times in microseconds."""
    received = []
    path = pathlib.Path(run) / "received.txt"
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        data = packets.from_hex(line)
        try:
            packet = packets.parse(data) if packets.crc_ok(data) else None
        except ValueError:
            packet = None
        key = (packet.dump, packet.pass_number, packet.type, packet.channel) if packet else None
        received.append((key, packet, data))
    log = (pathlib.Path(run) / "sim.log").read_text(errors="replace")
    times = [float(value) for value in re.findall(r"^PACKET [1-9]\d* at ([0-9.]+) us", log, re.M)]
    return received, times


def without_corrected(packet):
    """The packet with its corrected-word counts cleared, which a masked RAM upset may raise."""
    if packet.type == packets.CHANNEL:
        packet.trailer = (0, packet.trailer[1])
    else:
        packet.memory = tuple((0, uncorrectable) for _, uncorrectable in packet.memory)
    return packet.body()


def describe(clean, upset):
    if clean.type != packets.CHANNEL or upset.type != packets.CHANNEL or clean.body()[:20] != upset.body()[:20]:
        changes = []
        for name in packets.HEADER_FIELDS + ("flagged", "summed_counts", "lost", "memory", "lane_events", "trailer"):
            want, have = getattr(clean, name), getattr(upset, name)
            if isinstance(want, tuple):
                changes += [f"{name}[{index}] {a} to {b}" for index, (a, b) in enumerate(zip(want, have)) if a != b]
            elif want != have:
                changes.append(f"{name} {want} to {have}")
        return f"{len(changes)} fields differ: " + "; ".join(changes[:6]) + (" ..." if len(changes) > 6 else "")
    difference = upset.sums - clean.sums
    products = sorted(set(np.nonzero(difference)[0].tolist()))
    text = f"{len(products)} of {packets.PRODUCTS} sums differ, largest by {int(np.abs(difference).max())}"
    if products:
        pairs = sorted({tiles.TERMS[k][:2] for k in products})
        shown = ", ".join(f"{i}-{j}" for i, j in pairs[:8])
        text += f", baselines {shown}{' ...' if len(pairs) > 8 else ''} ({len(pairs)})"
    if clean.trailer[1] != upset.trailer[1]:
        text += f", uncorrectable {clean.trailer[1]} to {upset.trailer[1]}"
    return text


def compare(clean_run, upset_run, until_us=None):
    """(lines of findings, counts by outcome)."""
    clean, clean_times = read(clean_run)
    upset, upset_times = read(upset_run)
    if until_us is not None:
        # a run cut short is judged on what the fault-free run sent by then
        clean = [packet for packet, at_us in zip(clean, clean_times) if at_us <= until_us]
        clean_times = clean_times[:len(clean)]
        upset = [packet for packet, at_us in zip(upset, upset_times) if at_us <= until_us]
        upset_times = upset_times[:len(upset)]
    lines = []
    counts = {"equal": 0, "corrected only": 0, "differ": 0, "bad CRC": 0, "missing": 0, "extra": 0}
    corrected = [0, 0]
    by_key = {key: (number, packet) for number, (key, packet, _) in enumerate(upset) if key}
    seen = set()
    shift = 0
    for number, (key, packet, data) in enumerate(clean):
        if packet is None:
            lines.append(f"packet {number}: the fault-free run has a bad packet here")
            counts["differ"] += 1
            continue
        found = by_key.get(key)
        if found is None:
            lines.append(f"packet {number} ({packet.name()}): missing")
            counts["missing"] += 1
            continue
        seen.add(key)
        other = found[1]
        if upset[found[0]][2] == data:
            counts["equal"] += 1
        elif without_corrected(packets.parse(data)) == without_corrected(packets.parse(upset[found[0]][2])):
            counts["corrected only"] += 1
            if other.type == packets.CHANNEL:
                corrected[0] += other.trailer[0] - packet.trailer[0]
            else:
                corrected[1] += sum(c for c, _ in other.memory) - sum(c for c, _ in packet.memory)
        else:
            counts["differ"] += 1
            lines.append(f"packet {number} ({packet.name()}): {describe(packet, other)}")
        if found[0] - number != shift:
            shift = found[0] - number
            lines.append(f"packet {number} ({packet.name()}) and later: arrived {shift:+d} places on")
    for number, (key, packet, data) in enumerate(upset):
        if key is None:
            counts["bad CRC"] += 1
            lines.append(f"packet {number} of the upset run: bad CRC or form")
        elif key not in seen:
            counts["extra"] += 1
            lines.append(f"packet {number} ({packet.name()}): not in the fault-free run")
    # arrival times of the packets both runs sent, by packet
    if len(clean_times) != len(clean) or len(upset_times) != len(upset):
        lines.append(f"{len(upset_times)} packet times for {len(upset)} packets, {len(clean_times)} for "
                     f"{len(clean)} in the fault-free run")
    when = {key: at_us for (key, _, _), at_us in zip(upset, upset_times) if key}
    slips = [(number, abs(when[key] - at_us)) for number, ((key, _, _), at_us) in enumerate(zip(clean, clean_times))
             if key in when]
    slip = max((value for _, value in slips), default=0.0)
    if slip > SLIP_US:
        first = next(number for number, value in slips if value > SLIP_US)
        lines.append(f"cadence: packet {first} and later moved, by up to {slip:.3f} us")
    summary = (f"{len(clean)} packets in the fault-free run: {counts['equal']} equal, {counts['corrected only']} "
               f"with only corrected counts raised ({corrected[0]} in channel trailers, {corrected[1]} in status "
               f"packets), {counts['differ']} differ, {counts['missing']} missing, {counts['extra']} extra, "
               f"{counts['bad CRC']} with a bad CRC; packet times within {slip:.3f} us")
    return lines, counts, summary, slip


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("clean", help="folder of the fault-free run")
    parser.add_argument("runs", nargs="+", help="folders of runs with upsets")
    parser.add_argument("--show", type=int, default=20, help="findings printed per run")
    parser.add_argument("--until-us", type=float, help="judge only the packets the fault-free run sent by this time")
    args = parser.parse_args(argv)

    failed = False
    for run in args.runs:
        name = pathlib.Path(run).name
        try:
            lines, counts, summary, slip = compare(args.clean, run, args.until_us)
        except (OSError, ValueError) as error:
            print(f"{name}: FAIL, cannot compare: {error}")
            failed = True
            continue
        masked = not lines and counts["differ"] == counts["missing"] == counts["extra"] == counts["bad CRC"] == 0
        print(f"{name}: {summary}")
        for line in lines[:args.show]:
            print(f"{name}:   {line}")
        if len(lines) > args.show:
            print(f"{name}:   and {len(lines) - args.show} more")
        print(f"{name}: {'masked' if masked else 'DIFFERS'}")
        failed |= not masked
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
