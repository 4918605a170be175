#!/usr/bin/env python3
"""Run one top-level scenario in the testbench and check every received packet with the model."""
import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
from xcorr_model import model, packets  # noqa: E402
from xcorr_model.scenario import ScenarioError, load  # noqa: E402

# blocks from the first frame, or from a reset or reload, to the first block read
ACQUISITION = 18
BLOCK_MS = 0.08192
ORIGIN_MS = 0.1
MARGIN = 1.25
SLACK_MS = 5.0
# tests whose dump link may carry damaged or cut packets, which the checker then judges
COVERAGE = "+verilator+coverage+file+"
COVERAGE_GRACE_S = 300
RESUME_ARGS = ("+resume_ps=", "+after_line=", "+good=", "+control=", "+dump_length=", "+lane_enable=",
               "+dumps_before=")
# plusargs a test needs beyond its scenario
EXTRA = {"top_link_upset": ["+upset_packet=3", "+upset_byte=300"],
         "top_dump_idle": ["+check_idle=1"],
         "top_record_upset": ["+record_upset0_us=3000", "+record_upset0_half=1", "+record_upset1_us=10000",
                              "+record_upset1_half=0"],
         "readout_core_reset": ["+carry_window_us=1300"],
         "timebase_reacquire_dump": ["+first_packet_ms=8.5", "+reacquired_flagged=256"],
         "reacquire_readout": ["+first_packet_ms=6.5", "+reacquired_flagged=0", "+reacquired_dump=2",
                               "+check_landing=1"],
         "reacquire_readout_late": ["+first_packet_ms=6.5", "+reacquired_flagged=0", "+reacquired_dump=2",
                                    "+check_landing=1"],
         "core_reset_short_zero": ["+check_landing=1"],
         "reacquire_hold_core_reset": ["+first_packet_ms=6.5", "+reacquired_flagged=0", "+reacquired_dump=2",
                                       "+check_landing=1"],
         "reacquire_before_landing": ["+check_landing=1", "+check_overwrite=1"],
         "reacquire_before_landing_late": ["+check_landing=1", "+check_overwrite=1"]}
# tests whose packets the model gives from another scenario, and how many of them are compared
MODEL_SCENARIO = {"readout_core_reset": ("readout_core_reset_model", 3),
                  "core_reset_short_zero": ("core_reset_short_zero_model", 65)}
# LANE_FLAGGED at the end of tests whose timebase reacquires, which the model does not follow
FLAGGED_REACQUIRED = {"reacquire_readout": 0x0000, "reacquire_readout_late": 0x0000,
                      "reacquire_hold_core_reset": 0x0000, "reacquire_before_landing": 0x0000,
                      "reacquire_before_landing_late": 0x0000}
# tests the model does not cover: simulated limit in ms and passes of the last dump, judged by the
# testbench and by a check of the received packets below
BENCH_ONLY = {"timebase_reacquire_dump": (45.0, 1)}
# Tests the model does not cover whose case is a dump that a reacquisition ended and a later reset
# must not lose: the simulated limit in ms, and the number and flags of the dump whose first pass
# must arrive whole
ENDED_SENT = {"reacquire_hold_core_reset": (50.0, 1, 0x05)}
# Tests whose reacquisition comes in block B(1) + N, the first block the old timebase does not read,
# before dump 0 has landed: the simulated limit in ms and N. Both passes of dump 0 must come first and
# match the model's, without the short integrations that the reacquisition cut, and then channel 0 of
# dump 1, which the reacquisition ended, empty.
BEFORE_LANDED = {"reacquire_before_landing": (75.0, 3), "reacquire_before_landing_late": (75.0, 11)}
BEFORE_LANDED_PACKETS = 2 * 65
# corrected words that a test's upsets may count, per memory
CORRECTED_LIMIT = {"top_record_upset": {2: 2}}
# Tests the model does not cover, judged by the testbench's own checks alone: the
# simulated milliseconds they need and the microseconds the testbench runs on
# after the last scenario line
TESTBENCH_ONLY = {"top_repair_sram_pins": (6.5, 200), "top_repair_timebase_control": (7.5, 100),
                  "top_repair_timebase_core": (13.0, 100)}
# Start blocks of the tests whose faults need dump 0 to have a given length. Another start block
# would still be checked against the model but would no longer drive the case.
WRITTEN_FOR = {"reacquire_readout": [3692], "reacquire_readout_late": [3692], "core_reset_short_zero": [4220],
               "reacquire_hold_core_reset": [3692], "reacquire_before_landing": [3672],
               "reacquire_before_landing_late": [3672]}
LINK_ERRORS = ("top_link_upset", "top_reset_link", "top_reset_sram", "top_reload_shadow", "top_reload_defaults",
               "top_reload_middump", "top_timebase_split", "readout_core_reset", "reacquire_hold_core_reset")


def nominal_starts(scenario):
    """Start block of each epoch as a healthy design would take it."""
    if any(write.address == 4 and write.value == 0 for write in scenario.registers):
        return [0]
    ends = [w.spectrum // 16 for w in scenario.writes if w.address == 5 and w.value & 1]
    ends += [reload.spectrum // 16 for reload in scenario.reloads]
    starts = []
    # the first epoch too may meet lanes that were renumbered before it votes
    for origin in [-(-scenario.start // 16)] + sorted(ends):
        block = origin + ACQUISITION
        renumbered = [e for e in scenario.events if e.kind == "renumber" and e.spectrum <= 16 * block]
        if len(renumbered) * 2 >= 16 and renumbered[0].lane == 0:
            block = (16 * block + renumbered[0].args[0] - renumbered[0].spectrum) // 16
        starts.append(block)
    return starts


def plan(scenario, packet_count=0):
    """(simulated milliseconds a run needs, passes of the last dump)."""
    result = model.Model(scenario).run(nominal_starts(scenario), plan_only=True)
    last = result.dumps[-1]
    if packet_count:
        # the first packets of dump 0
        dump = result.dumps[0]
        block = dump.readout_start
        extra_ms = packet_count * (packets.CHANNEL_BYTES + 3) * model.SYMBOL_NS / 1.0e6
    else:
        dump = last
        block = dump.readout_end
        extra_ms = 0.0
    epoch = result.epochs[dump.epoch]
    # spectra of the lanes and blocks of the timebase differ by the epoch's numbering
    end_spectrum = epoch.true_spectrum(block)
    if epoch.free_run:
        end_spectrum = scenario.start + 16 * (ACQUISITION + block)
    needed = ORIGIN_MS + (end_spectrum - scenario.start) / 16 * BLOCK_MS + extra_ms
    return needed, last.passes


def reacquired_dump(path, number=0, flags=0x05):
    """Faults of the first pass of a dump ended by a reacquisition: every packet whole, in order and flagged.

    Dump 0 is taken from the first line, any other dump from its first packet of channel 0 in pass 0."""
    faults = []
    lines = pathlib.Path(path).read_text().splitlines()
    first = 0
    if number != 0:
        first = None
        for index, line in enumerate(lines):
            try:
                data = packets.from_hex(line)
            except ValueError:
                continue
            if (len(data) >= packets.HEADER_BYTES + 4 and packets.crc_ok(data) and data[0] == packets.CHANNEL
                    and data[1] == 0 and int.from_bytes(data[2:6], "big") == number and data[6] == 0):
                first = index
                break
        if first is None:
            return [f"no packet of dump {number} pass 0 channel 0 among {len(lines)} packets"]
    wanted = [(packets.CHANNEL, channel) for channel in range(64)] + [(packets.STATUS, 0xFF)]
    for index, (kind, channel) in enumerate(wanted):
        if first + index >= len(lines):
            faults.append(f"{index} of {len(wanted)} packets of dump {number} arrived")
            break
        try:
            data = packets.from_hex(lines[first + index])
        except ValueError:
            faults.append(f"packet {first + index + 1} is not hex")
            continue
        if len(data) < packets.HEADER_BYTES + 4 or not packets.crc_ok(data):
            faults.append(f"packet {first + index + 1} fails its CRC")
            continue
        got = (data[0], data[1], int.from_bytes(data[2:6], "big"), data[6], data[7])
        if got != (kind, 0, number, channel, flags):
            faults.append(f"packet {first + index + 1} has type {got[0]}, pass {got[1]}, dump {got[2]}, channel "
                          f"{got[3]} and flags 0x{got[4]:02x}, expected type {kind}, pass 0, dump {number}, "
                          f"channel {channel}, flags 0x{flags:02x}")
    return faults


def ended_after(path, boundary_block):
    """Faults of the packet after dump 0's two passes: channel 0 of dump 1 in pass 0, flagged 0x05, one
    16-block period long, its window from B(1), nothing summed and zero sums."""
    lines = pathlib.Path(path).read_text().splitlines()
    if len(lines) <= BEFORE_LANDED_PACKETS:
        return [f"{len(lines)} packets arrived, none after the {BEFORE_LANDED_PACKETS} of dump 0"]
    try:
        data = packets.from_hex(lines[BEFORE_LANDED_PACKETS])
    except ValueError:
        return [f"packet {BEFORE_LANDED_PACKETS + 1} is not hex"]
    if len(data) < packets.HEADER_BYTES + 4 or not packets.crc_ok(data):
        return [f"packet {BEFORE_LANDED_PACKETS + 1} is cut or fails its CRC"]
    got = packets.parse(data)
    wanted = (packets.CHANNEL, 0, 1, 0, 0x05, 16 * boundary_block, 1, 0)
    have = (got.type, got.pass_number, got.dump, got.channel, got.flags, got.start, got.length, got.summed)
    faults = []
    if have != wanted:
        faults.append(f"packet {BEFORE_LANDED_PACKETS + 1} has type {have[0]}, pass {have[1]}, dump {have[2]}, "
                      f"channel {have[3]}, flags 0x{have[4]:02x}, start {have[5]}, length {have[6]} and "
                      f"{have[7]} summed, expected type 1, pass 0, dump 1, channel 0, flags 0x05, start "
                      f"{wanted[5]}, length 1 and 0 summed")
    if got.type == packets.CHANNEL and any(int(value) for value in got.sums.flatten()):
        faults.append(f"packet {BEFORE_LANDED_PACKETS + 1} has sums that are not zero")
    return faults


def corrected_faults(text, limits):
    """Corrected words beyond what a test's upsets may count."""
    found = re.search(r"corrected words per memory: \[([0-9, ]+)\], in channel trailers: (\d+)", text)
    if not found:
        return ["the checker gave no corrected counts"]
    counts = [int(value) for value in found.group(1).split(",")]
    faults = [f"memory {memory} counts {count} corrected words, at most {limits.get(memory, 0)} allowed"
              for memory, count in enumerate(counts) if count > limits.get(memory, 0)]
    if int(found.group(2)):
        faults.append(f"channel trailers count {found.group(2)} corrected words")
    return faults


def flagged_lanes(scenario, starts, spectrum):
    """Lanes the last epoch flags at a true spectrum: outside the window or misnumbered, or None."""
    result = model.Model(scenario).run(starts, plan_only=True)
    epoch = result.epochs[-1]
    if epoch.free_run:
        return None
    registers = epoch.at(1 << 60)
    mask = 0
    for lane in range(16):
        schedule = model.LaneSchedule(scenario, lane)
        if registers.lane_enable >> lane & 1 and (not epoch.in_window[lane] or schedule.offset(spectrum) != epoch.offset):
            mask |= 1 << lane
    return mask


def dumps_in(path):
    """Number of dumps in a received file: a dump starts with pass 0 channel 0 or a new number."""
    count = 0
    last = None
    for line in pathlib.Path(path).read_text().splitlines():
        try:
            data = packets.from_hex(line)
        except ValueError:
            continue
        if len(data) < packets.HEADER_BYTES + 4 or not packets.crc_ok(data):
            continue
        number = int.from_bytes(data[2:6], "big")
        if (data[0] == packets.CHANNEL and data[1] == 0 and data[6] == 0) or number != last:
            count += 1
        last = number
    return count


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("test", help="test name, the scenario tests/cases/<test>.txt")
    parser.add_argument("--sim", required=True, help="testbench binary")
    parser.add_argument("--out", required=True, help="directory for the log and the received packets")
    parser.add_argument("--scenario", help="scenario file in place of tests/cases/<test>.txt")
    parser.add_argument("--timeout-ms", type=float, help="simulated time limit in place of the planned one")
    parser.add_argument("--wall-limit", type=float, default=0, help="wall-clock limit in minutes, 0 for none")
    parser.add_argument("--packets", type=int, default=0, help="stop after the first N packets and check those")
    parser.add_argument("--plant", choices=("payload", "register"),
                        help="plant a bad input to see the check fail: a flipped payload byte in the received "
                             "file, or a wrong expected register value")
    parser.add_argument("--recheck", action="store_true",
                        help="check the packets of an earlier run again without simulating, for a planted byte")
    parser.add_argument("sim_args", nargs="*", help="further plusargs for the testbench")
    args = parser.parse_intermixed_args(argv)

    scenario_path = pathlib.Path(args.scenario or ROOT / "tests" / "cases" / f"{args.test}.txt")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    received = out / "received.txt"
    log = out / "sim.log"
    if args.recheck:
        planted = out / "planted.txt"
        planted.write_bytes(received.read_bytes())
        received = planted
    elif received.exists():
        received.unlink()

    alone = TESTBENCH_ONLY.get(args.test)
    model_path = scenario_path
    if args.test in MODEL_SCENARIO:
        name, count = MODEL_SCENARIO[args.test]
        model_path = ROOT / "tests" / "cases" / f"{name}.txt"
        args.packets = args.packets or count
    try:
        scenario = load(scenario_path)
        if alone:
            needed, passes = alone[0], 1
        elif args.test in BENCH_ONLY:
            needed, passes = BENCH_ONLY[args.test]
        elif args.test in ENDED_SENT:
            needed, passes = ENDED_SENT[args.test][0], 1
        elif args.test in BEFORE_LANDED:
            needed, passes = BEFORE_LANDED[args.test][0], 1
        else:
            needed, passes = plan(load(model_path), args.packets)
    except (ScenarioError, OSError) as error:
        print(f"{args.test}: FAIL, cannot plan the scenario: {error}")
        return 1
    bench = args.test in BENCH_ONLY or args.test in ENDED_SENT
    fixed = bench or args.test in BEFORE_LANDED
    timeout = args.timeout_ms or (needed if fixed else needed * MARGIN + SLACK_MS)
    stop_packets = args.packets or (BEFORE_LANDED_PACKETS + 1 if args.test in BEFORE_LANDED else 0)
    link_errors = args.test in LINK_ERRORS or alone is not None

    command = [args.sim, f"+scenario={scenario_path}", f"+received={received}", f"+timeout_ms={timeout:.1f}",
               f"+passes_last={passes}", f"+allow_link_errors={int(link_errors)}", f"+stop_packets={stop_packets}"]
    command += EXTRA.get(args.test, [])
    if alone:
        command.append(f"+actions_only_us={alone[1]}")
    if args.plant == "register":
        command.append("+plant_register=1")
    command += [arg if arg.startswith("+") else f"+{arg}" for arg in args.sim_args]
    # each run after a reload writes its own coverage file
    coverage = [arg for arg in command if arg.startswith(COVERAGE)]
    start = time.time()
    code = 0
    segment = 0
    text = ""
    while not args.recheck:
        print(f"{args.test}: {' '.join(command)}")
        print(f"{args.test}: about {needed:.1f} ms to simulate, limit {timeout:.1f} ms")
        segment_log = log if segment == 0 else out / f"sim_{segment}.log"
        limit = args.wall_limit * 60 - (time.time() - start) if args.wall_limit else None
        if limit is not None and limit <= 0:
            code = None
            break
        # a coverage run stops itself at the limit, so that it still writes its file
        stop = [f"+wall_limit_s={limit:.0f}"] if coverage and limit is not None else []
        with segment_log.open("w") as handle:
            try:
                run = subprocess.run(command + stop + [f"+segment={out}"], stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=limit + COVERAGE_GRACE_S if stop else limit)
                code = run.returncode
            except subprocess.TimeoutExpired:
                code = None
        text += segment_log.read_text(errors="replace")
        if "WALL LIMIT" in segment_log.read_text(errors="replace"):
            code = None
        reload = re.search(r"RELOAD at ([0-9.]+) ps line (\d+) shadow (\d+) control (\d+) dump_length (\d+) "
                           r"lane_enable (\d+)", segment_log.read_text(errors="replace"))
        if code != 0 or not reload:
            break
        # the next run starts after the reload with the SRAM contents the last one left
        segment += 1
        command = [arg for arg in command if not arg.startswith(RESUME_ARGS + (COVERAGE,))]
        command += [f"{arg}.{segment}" for arg in coverage]
        command += [f"+resume_ps={reload.group(1)}", f"+after_line={reload.group(2)}", f"+good={reload.group(3)}",
                    f"+control={reload.group(4)}", f"+dump_length={reload.group(5)}",
                    f"+lane_enable={reload.group(6)}", f"+dumps_before={dumps_in(received)}"]
    wall = time.time() - start
    simulated = re.findall(r"simulated ([0-9.]+) ms", text)
    faults = []
    if code is None:
        faults.append(f"wall-clock limit of {args.wall_limit} minutes reached")
    elif "TIMEOUT" in text:
        faults.append(f"simulation timed out after {timeout:.1f} ms")
    elif code != 0:
        faults.append(f"testbench exit code {code}")
    for line in text.splitlines():
        if line.startswith(("testbench at", "TIMEOUT", "WALL LIMIT", "RESULT", "dump link:", "spi:")) or " sram" in line[:20]:
            print(f"  {line}")
    if simulated:
        total = sum(float(value) for value in simulated)
        print(f"{args.test}: {total:.2f} ms simulated in {wall / 60:.1f} min, {total / (wall / 60):.2f} ms a minute")

    if alone:
        print(f"{args.test}: judged by the testbench's checks, the model does not cover it")
    elif received.exists():
        if args.plant == "payload":
            lines = received.read_text().splitlines()
            if lines:
                # byte 100 lies in the sums of a channel packet and in the body of a status packet
                data = bytearray(bytes.fromhex(lines[0]))
                data[100] ^= 0x01
                lines[0] = data.hex()
                received.write_text("\n".join(lines) + "\n")
        flagged = re.search(r"LANE_FLAGGED ([0-9a-f]+) at spectrum (\d+)", text)
        if flagged and args.test in FLAGGED_REACQUIRED:
            if int(flagged.group(1), 16) != FLAGGED_REACQUIRED[args.test]:
                faults.append(f"LANE_FLAGGED reads {flagged.group(1)} after the reacquisition, expected "
                              f"{FLAGGED_REACQUIRED[args.test]:04x}")
        elif flagged and model_path == scenario_path and not bench:
            from xcorr_model.check import read_received, start_blocks
            blocks = start_blocks(read_received(received)[0])
            try:
                wanted = flagged_lanes(scenario, blocks, int(flagged.group(2))) if blocks else None
            except ScenarioError:
                wanted = None
            if wanted is not None and wanted != int(flagged.group(1), 16):
                faults.append(f"LANE_FLAGGED reads {flagged.group(1)}, the model flags {wanted:04x}")
        if args.test in WRITTEN_FOR:
            from xcorr_model.check import read_received, start_blocks
            try:
                blocks = start_blocks(read_received(received)[0])
            except ScenarioError:
                blocks = None
            if blocks != WRITTEN_FOR[args.test]:
                faults.append(f"start blocks {blocks}, the scenario is written for {WRITTEN_FOR[args.test]}")
        arrived = dumps_in(received)
        if arrived < scenario.dumps and not args.packets:
            faults.append(f"{arrived} of {scenario.dumps} dumps arrived")
        if bench:
            if args.test in ENDED_SENT:
                found = reacquired_dump(received, *ENDED_SENT[args.test][1:])
            else:
                found = reacquired_dump(received)
            for fault in found:
                print(f"  check: {fault}")
            faults += found[:1]
        else:
            check = [sys.executable, str(ROOT / "model" / "xcorr_model" / "check.py"), str(model_path), str(received)]
            if link_errors:
                check.append("--allow-link-errors")
            if args.packets:
                check += ["--packets", str(args.packets)]
            elif args.test in BEFORE_LANDED:
                check += ["--packets", str(BEFORE_LANDED_PACKETS), "--reacquired", str(BEFORE_LANDED[args.test][1])]
            if args.test in CORRECTED_LIMIT:
                check.append("--allow-corrected")
            result = subprocess.run(check, capture_output=True, text=True)
            (out / "check.log").write_text(result.stdout + result.stderr)
            for line in (result.stdout + result.stderr).splitlines()[-12:]:
                print(f"  check: {line}")
            if result.returncode != 0:
                faults.append(f"check.py exit code {result.returncode}")
            if args.test in CORRECTED_LIMIT:
                faults += corrected_faults(result.stdout, CORRECTED_LIMIT[args.test])
            if args.test in BEFORE_LANDED:
                boundary = model.Model(load(model_path)).run(WRITTEN_FOR[args.test], plan_only=True).dumps[1].boundary
                found = ended_after(received, boundary)
                for fault in found:
                    print(f"  check: {fault}")
                faults += found
    else:
        faults.append("no received file")

    if faults:
        print(f"{args.test}: FAIL, " + "; ".join(faults))
        return 1
    print(f"{args.test}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
