#!/usr/bin/env python3
"""Rates of a full-length run from the rate monitor's lines: array products, SRAM accesses, readout time."""
import argparse
import dataclasses
import pathlib
import re
import sys

CHANNELS = 64
DISTINCT = 528
COMPUTED = 544
CELLS = 96
SLOTS = 6
CORE_HZ = 90.0e6
SRAM_HZ = 120.0e6
BLOCK_US = 81.92
SPECTRA_PER_BLOCK = 16
SHORT_BLOCKS = 16

DISTINCT_TARGET = 6.6e9
SRAM_BUDGET = 168.0e6

RATE = re.compile(r"RATE (\w+) at ([0-9.]+) us dump (\d+) vectors (\d+) active (\d+) blocks (\d+) (\d+) "
                  r"block_vectors (\d+) (\d+) sram0 (\d+) (\d+) (\d+) sram1 (\d+) (\d+) (\d+)$")
STATUS = re.compile(r"READOUT status of dump (\d+) pass (\d+) at ([0-9.]+) us$")
FIRST = re.compile(r"READOUT first packet of dump (\d+) at ([0-9.]+) us$")


@dataclasses.dataclass
class Totals:
    why: str
    us: float
    dump: int
    vectors: int
    active: int
    blocks: int
    window_blocks: int
    block_min: int
    block_max: int
    sram: tuple
    sram_block_max: tuple
    sram_reads: tuple


def parse(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ValueError(f"{path}: no such file")
    totals, status, first = [], {}, {}
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("RATE"):
            match = RATE.match(line)
            if not match:
                raise ValueError(f"cannot read {line!r}")
            values = match.groups()
            numbers = [int(value) for value in values[2:]]
            totals.append(Totals(values[0], float(values[1]), numbers[0], numbers[1], numbers[2], numbers[3],
                                 numbers[4], numbers[5], numbers[6],
                                 (numbers[7] + numbers[8], numbers[10] + numbers[11]), (numbers[9], numbers[12]),
                                 (numbers[7], numbers[10])))
        elif line.startswith("READOUT status"):
            match = STATUS.match(line)
            if not match:
                raise ValueError(f"cannot read {line!r}")
            status[(int(match.group(1)), int(match.group(2)))] = float(match.group(3))
        elif line.startswith("READOUT first"):
            match = FIRST.match(line)
            if not match:
                raise ValueError(f"cannot read {line!r}")
            first[int(match.group(1))] = float(match.group(2))
    if not totals:
        raise ValueError(f"{path}: no RATE lines")
    return totals, status, first


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="sim.log of the rate run")
    parser.add_argument("--passes", type=int, default=2)
    parser.add_argument("--length", type=int, default=77, help="M of the run's dumps")
    args = parser.parse_args(argv)

    try:
        totals, status, first = parse(args.log)
    except ValueError as error:
        print(f"FAIL, {error}")
        return 1

    # The sequencer numbers the dump it fills, so a change of the number opens a dump.
    opened = {}
    for item in totals:
        if item.why == "boundary" and item.dump not in opened and item.us > 0:
            opened[item.dump] = item
    last = totals[-1]
    dump_us = args.length * SHORT_BLOCKS * BLOCK_US
    print(f"simulated to {last.us / 1000:.3f} ms, dumps opened: "
          + ", ".join(f"{dump} at {item.us / 1000:.3f} ms" for dump, item in sorted(opened.items())))

    faults = []

    # the first dump that runs from boundary to boundary
    full = next((dump for dump in sorted(opened) if dump + 1 in opened and dump > 0), None)
    start = opened.get(1)
    if start is None:
        print("FAIL, the run did not reach the end of dump 0")
        return 1
    end = opened[full + 1] if full is not None else last
    whole = full is not None
    seconds = (end.us - start.us) / 1.0e6
    vectors = end.vectors - start.vectors
    active = end.active - start.active
    words = [end.sram[s] - start.sram[s] for s in range(2)]
    inside = [item for item in totals if start.us < item.us <= end.us and item.window_blocks > 0]
    block_min = min(item.block_min for item in inside) if inside else 0
    block_max = max(item.block_max for item in inside) if inside else 0
    sram_peak = [max(item.sram_block_max[s] for item in inside) if inside else 0 for s in range(2)]
    span = f"dump 1 from {start.us / 1000:.3f} to {end.us / 1000:.3f} ms"
    if not whole:
        span += f", cut at the end of the run ({seconds * 1000:.2f} of {dump_us / 1000:.2f} ms)"

    distinct = vectors * DISTINCT / seconds
    print()
    print(f"Rates over {span}:")
    print(f"{'Figure':44s} {'Measured':>14s} {'Stated':>14s}")
    print(f"{'vectors (channel-spectra) per block':44s} {f'{block_min} to {block_max}':>14s} "
          f"{CHANNELS * SPECTRA_PER_BLOCK:>14d}")
    print(f"{'distinct products a second':44s} {distinct / 1e9:12.4f} G {DISTINCT_TARGET / 1e9:12.1f} G")
    print(f"{'products computed a second':44s} {vectors * COMPUTED / seconds / 1e9:12.4f} G {6.8:12.1f} G")
    print(f"{'multiplier cycles active (array time)':44s} {100.0 * active / seconds / (CELLS * CORE_HZ):12.1f} % "
          f"{100.0 * CHANNELS * SPECTRA_PER_BLOCK * SLOTS / (BLOCK_US * 1e-6 * CORE_HZ):12.1f} %")
    for s in range(2):
        print(f"{f'SRAM {s} words a second':44s} {words[s] / seconds / 1e6:12.2f} M {SRAM_BUDGET / 2e6:12.1f} M")
        print(f"{f'SRAM {s} words in the busiest block':44s} {sram_peak[s]:14d} {BLOCK_US * SRAM_HZ / 1e6:14.1f}")
    both = sum(words) / seconds
    print(f"{'SRAM words a second, both':44s} {both / 1e6:12.2f} M {SRAM_BUDGET / 1e6:12.1f} M")

    # reads and writes, with and without a readout running
    readout_end = status.get((0, args.passes - 1))
    quiet = next((item for item in totals if readout_end is not None and item.us > readout_end), None)
    windows = [("while dump 0 reads out", start, next((item for item in reversed(totals)
                                                       if readout_end is not None and item.us <= readout_end), end))]
    if quiet is not None and quiet.us < end.us:
        windows.append(("after the readout of dump 0", quiet, end))
    print()
    print(f"{'SRAM words (M/s)':36s} {'From (ms)':>9s} {'To (ms)':>8s} {'Reads 0':>8s} {'Writes 0':>8s} "
          f"{'Reads 1':>8s} {'Writes 1':>8s} {'Both':>8s}")
    for name, first_item, last_item in windows:
        length = (last_item.us - first_item.us) / 1.0e6
        if length <= 0:
            continue
        reads = [(last_item.sram_reads[s] - first_item.sram_reads[s]) / length / 1e6 for s in range(2)]
        writes = [(last_item.sram[s] - last_item.sram_reads[s] - first_item.sram[s] + first_item.sram_reads[s])
                  / length / 1e6 for s in range(2)]
        print(f"{name:36s} {first_item.us / 1000:9.3f} {last_item.us / 1000:8.3f} {reads[0]:8.2f} {writes[0]:8.2f} "
              f"{reads[1]:8.2f} {writes[1]:8.2f} {sum(reads) + sum(writes):8.2f}")

    if vectors == 0 or block_min != CHANNELS * SPECTRA_PER_BLOCK or block_max != CHANNELS * SPECTRA_PER_BLOCK:
        faults.append(f"vectors per block {block_min} to {block_max}, not {CHANNELS * SPECTRA_PER_BLOCK}")
    if round(distinct / 1e8) < round(DISTINCT_TARGET / 1e8):
        faults.append(f"distinct products {distinct / 1e9:.4f} G/s, below 6.6")
    if both > SRAM_BUDGET:
        faults.append(f"SRAM words {both / 1e6:.2f} M/s, above 168")
    if not whole:
        faults.append("no full dump ran from boundary to boundary")

    # readout of dump k, every pass, against the end of dump k + 1
    print()
    print(f"{'Dump':6s} {'Ends (ms)':>10s} {'First packet in':>15s} {'Readout ends':>13s} {'Next dump ends':>15s} "
          f"{'Margin (ms)':>12s}")
    judged_full = False
    for dump in range(max(opened)):
        if dump + 1 not in opened:
            continue
        ends = opened[dump + 1].us
        readout_end = status.get((dump, args.passes - 1))
        next_end = opened.get(dump + 2)
        if readout_end is None:
            shown = "not reached"
            margin = ""
        elif next_end is not None:
            shown = f"{next_end.us / 1000:.3f}"
            margin = f"{(next_end.us - readout_end) / 1000:.3f}"
        else:
            # the next dump was still open when the readout ended
            computed = ends + dump_us
            shown = f"{computed / 1000:.3f} (computed)"
            margin = f"{(computed - readout_end) / 1000:.3f}"
        print(f"{dump:<6d} {ends / 1000:10.3f} "
              f"{(first[dump] / 1000 if dump in first else float('nan')):15.3f} "
              f"{(readout_end / 1000 if readout_end is not None else float('nan')):13.3f} {shown:>15s} {margin:>12s}")
        if readout_end is not None:
            if next_end is not None and readout_end > next_end.us:
                faults.append(f"the readout of dump {dump} ends after dump {dump + 1}")
            if dump >= 1:
                judged_full = True
    if not judged_full:
        faults.append("the readout of a full dump did not end in the run")

    if faults:
        print("FAIL, " + "; ".join(faults))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
