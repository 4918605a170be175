#!/usr/bin/env python3
"""Check the LPF, the interface pin table and the specification's bank table against the Trellis database,
and the LPF's clocks against the specification's clock and reset plan and the PLL settings of the RTL."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

PACKAGE = "CABGA554"
DEFAULT_DB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
CONFIG_BANK = 8

STANDARD_VCCIO = {"LVDS": "2.5", "LVCMOS33": "3.3"}

# true LVDS drivers sit on PIOA of the left and right banks only
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}

# port groups of the interface document and their pin counts
GROUPS = {"lane_rx": 16, "ref_clk": 1, "spi_": 4, "dump_data": 1, "dump_clk": 1,
          "sram0_": 58, "sram1_": 58, "status": 4}


class PinError(Exception):
    pass


def load_package(db_path):
    if not db_path.is_file():
        raise PinError(f"Trellis I/O database not found at {db_path}")
    db = json.loads(db_path.read_text())
    if PACKAGE not in db.get("packages", {}):
        raise PinError(f"package {PACKAGE} missing from {db_path}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    balls = {}
    for name, loc in db["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in meta:
            raise PinError(f"ball {name} has no PIO metadata")
        balls[name] = dict(key=key, bank=meta[key]["bank"], function=meta[key].get("function", ""))
    return balls


def parse_lpf(path):
    ports = {}
    frequencies = {}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+[0-9]+)";', line)
        if match:
            port = ports.setdefault(match[1], {})
            if "ball" in port:
                raise PinError(f"{path}:{number}: {match[1]} located twice")
            port["ball"] = match[2]
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)((?: \w+=\w+)*);', line)
        if match:
            port = ports.setdefault(match[1], {})
            port["std"] = match[2]
            port["attrs"] = dict(a.split("=") for a in match[3].split())
            continue
        match = re.fullmatch(r'FREQUENCY (?:PORT|NET) "([^"]+)" ([0-9.]+) MHz;', line)
        if match:
            frequencies[match[1]] = float(match[2])
            continue
        raise PinError(f"{path}:{number}: unparsed line: {line}")
    for name, port in ports.items():
        if "ball" not in port or "std" not in port:
            raise PinError(f"{path}: {name} lacks a LOCATE or an IOBUF line")
    if not ports:
        raise PinError(f"{path}: no port located")
    return ports, frequencies


def rst_rows(lines, first_header):
    """rows of the simple table whose header line starts with first_header, cells split at the rules"""
    for index, line in enumerate(lines):
        if line.split()[:1] == [first_header] and index > 0 and lines[index - 1].startswith("="):
            rule = lines[index - 1]
            spans = [(m.start(), m.end()) for m in re.finditer(r"=+", rule)]
            rows = []
            for body in lines[index + 2:]:
                if body.startswith("="):
                    return rows
                cells = [body[a:b if k < len(spans) - 1 else None].strip()
                         for k, (a, b) in enumerate(spans)]
                if cells[0]:
                    rows.append(cells)
                elif rows:
                    rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
            raise PinError(f"table headed {first_header} has no closing rule")
    raise PinError(f"no table headed {first_header}")


def check_lpf(ports, balls):
    used = {}
    for name, port in ports.items():
        ball = balls.get(port["ball"])
        if ball is None:
            raise PinError(f"{name}: ball {port['ball']} is not a user ball of {PACKAGE}")
        if ball["bank"] == CONFIG_BANK:
            raise PinError(f"{name}: ball {port['ball']} is in the configuration bank")
        taken = [port["ball"]]
        if port["std"] == "LVDS":
            row, col, pio = ball["key"]
            if pio != "A":
                raise PinError(f"{name}: LVDS on ball {port['ball']}, PIO{pio}, not the true side of a pair")
            partner = [b for b, m in balls.items() if m["key"] == (row, col, "B")]
            if not partner:
                raise PinError(f"{name}: ball {port['ball']} has no bonded complement")
            port["partner"] = partner[0]
            taken.append(partner[0])
        for b in taken:
            if b in used:
                raise PinError(f"ball {b} is used by {used[b]} and {name}")
            used[b] = name
    return used


def check_pin_table(ports, balls, lines):
    rows = rst_rows(lines, "Port")
    seen = set()
    for port, direction, std, bank, ball, site in rows:
        name = port.strip("`")
        if name not in ports:
            raise PinError(f"pin table lists {name}, which the LPF does not place")
        lpf = ports[name]
        meta = balls.get(ball)
        if ball != lpf["ball"]:
            raise PinError(f"{name}: pin table ball {ball}, LPF ball {lpf['ball']}")
        if std != lpf["std"]:
            raise PinError(f"{name}: pin table standard {std}, LPF {lpf['std']}")
        if int(bank) != meta["bank"]:
            raise PinError(f"{name}: pin table bank {bank}, database bank {meta['bank']} for {ball}")
        row, col, pio = meta["key"]
        expected = f"R{row}C{col}{pio}" + (f"/{lpf['partner']}" if "partner" in lpf else "")
        if site != expected:
            raise PinError(f"{name}: pin table site {site}, database {expected}")
        if std == "LVDS" and direction == "out" and meta["bank"] not in LVDS_OUTPUT_BANKS:
            raise PinError(f"{name}: LVDS output in bank {meta['bank']}, which has no true LVDS driver")
        lpf["dir"] = direction
        seen.add(name)
    missing = sorted(set(ports) - seen)
    if missing:
        raise PinError(f"pin table lacks {missing}")


def bank_use(ports, balls):
    vccio = {}
    count = collections.Counter()
    for name, port in ports.items():
        bank = balls[port["ball"]]["bank"]
        need = STANDARD_VCCIO.get(port["std"])
        if need is None:
            raise PinError(f"{name}: I/O standard {port['std']} has no known VCCIO")
        if vccio.setdefault(bank, need) != need:
            raise PinError(f"bank {bank} needs VCCIO {vccio[bank]} and {need} ({name})")
        count[bank] += 2 if "partner" in port else 1
    return vccio, count


def check_bank_table(ports, balls, lines, vccio, count):
    bonded = collections.Counter(m["bank"] for m in balls.values())
    rows = rst_rows(lines, "Bank")
    listed = set()
    for bank, volts, bonded_text, port_count, used in rows:
        bank = int(bank)
        listed.add(bank)
        if int(bonded_text) != bonded[bank]:
            raise PinError(f"pin document bank {bank}: {bonded_text} bonded balls, database {bonded[bank]}")
        if int(used) != count[bank]:
            raise PinError(f"pin document bank {bank}: {used} balls used, LPF {count[bank]}")
        ports_here = sum(1 for p in ports.values() if balls[p["ball"]]["bank"] == bank)
        if int(port_count) != ports_here:
            raise PinError(f"pin document bank {bank}: {port_count} ports, LPF {ports_here}")
        if bank in vccio and volts != vccio[bank]:
            raise PinError(f"pin document bank {bank}: VCCIO {volts}, its ports need {vccio[bank]}")
    if listed != set(bonded):
        raise PinError(f"pin document lists banks {sorted(listed)}, database has {sorted(bonded)}")


def check_specification(ports, balls, text, vccio, count):
    section = re.search(r"\nPins and banks\n-+\n(.*?)\n\S[^\n]*\n-+\n", text, re.S)
    if not section:
        raise PinError("specification has no section Pins and banks")
    body = section[1]
    bonded = collections.Counter(m["bank"] for m in balls.values())
    total = re.search(r"bonds (\d+) user I/O", body)
    if not total or int(total[1]) != len(balls):
        raise PinError(f"specification gives {total and total[1]} user I/O, database {len(balls)}")
    pairs = re.findall(r"(\d+) with (\d+)", " ".join(body.split()))
    if len(pairs) != len(bonded):
        raise PinError(f"specification gives the balls of {len(pairs)} banks, database has {len(bonded)}")
    for bank, number in pairs:
        if int(number) != bonded[int(bank)]:
            raise PinError(f"specification bank {bank}: {number} balls, database {bonded[int(bank)]}")
    rows = rst_rows(body.splitlines(), "Bank")
    for bank_text, volts, use, pins in rows:
        leading = re.match(r"\d+(?:, \d+)*", bank_text)
        if not leading or any(int(b) not in bonded for b in leading[0].split(", ")):
            raise PinError(f"specification bank row {bank_text!r} names no bonded bank")
        banks = [int(b) for b in leading[0].split(", ")]
        for bank in banks:
            if bank in vccio and not volts.startswith(vccio[bank]):
                raise PinError(f"specification bank {bank}: VCCIO {volts}, its ports need {vccio[bank]} V")
        if int(pins) != sum(count[b] for b in banks):
            raise PinError(f"specification banks {banks}: {pins} pins, LPF {sum(count[b] for b in banks)}")
        ball = re.search(r"reference on ball (\w+)", use)
        if ball and ports["ref_clk"]["ball"] != ball[1]:
            raise PinError(f"specification puts the reference on {ball[1]}, LPF on {ports['ref_clk']['ball']}")
    used = re.search(r"That uses (\d+) of the (\d+) balls", " ".join(body.split()))
    if not used or int(used[1]) != sum(count.values()) or int(used[2]) != len(balls):
        raise PinError(f"specification's ball total {used and used.group(0)!r}, LPF uses {sum(count.values())}")


def check_groups(ports, lines):
    rows = rst_rows(lines, "Group")
    for group, number, _ in rows:
        prefix = group.strip("`").split("[")[0].rstrip("*")
        placed = sum(1 for p in ports if p.startswith(prefix))
        if prefix not in GROUPS:
            raise PinError(f"interface group {group} is unknown")
        if int(number) != placed or placed != GROUPS[prefix]:
            raise PinError(f"interface group {group}: {number} listed, {placed} placed")


def check_reference(ports, balls, frequencies):
    ball = balls[ports["ref_clk"]["ball"]]
    if "GPLL" not in ball["function"] or not ball["function"].endswith("T_IN"):
        raise PinError(f"ref_clk on {ports['ref_clk']['ball']} ({ball['function']}), not a PLL input")
    if frequencies.get("ref_clk") != 10.0:
        raise PinError("the LPF does not give ref_clk 10 MHz")


def rtl_clocks(path, reference_mhz):
    """output frequency of every PLL, edge clock buffer and clock divider of the clock module"""
    text = path.read_text()
    constants = {m[1]: int(m[2]) for m in re.finditer(r"localparam int (\w+) = (\d+);", text)}

    def value(expression):
        expression = re.sub(r"\w+", lambda m: str(constants.get(m[0], m[0])), expression)
        if not re.fullmatch(r"[\d\s+*/-]+", expression):
            raise PinError(f"{path}: cannot evaluate {expression}")
        return eval(expression)

    nets = {}
    for block in re.finditer(r"EHXPLLL #\((.*?)\) (\w+) \((.*?)\);", text, re.S):
        params = {m[1]: m[2] for m in re.finditer(r"\.(\w+)\(([^()]*)\)", block[1])}
        ports = {m[1]: m[2] for m in re.finditer(r"\.(\w+)\(([^()]*)\)", block[3])}
        if params.get("FEEDBK_PATH") != '"CLKOP"':
            raise PinError(f"{path}: {block[2]} does not feed back from CLKOP")
        vco = reference_mhz / value(params["CLKI_DIV"]) * value(params["CLKFB_DIV"]) * value(params["CLKOP_DIV"])
        for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            if params.get(f"{output}_ENABLE", '"ENABLED"' if output == "CLKOP" else None) == '"ENABLED"':
                nets[ports[output]] = vco / value(params[f"{output}_DIV"])
    if not nets:
        raise PinError(f"{path}: no EHXPLLL found")
    for buffer in re.finditer(r"ECLKSYNCB \w+ \(\.ECLKI\((\w+)\),.*?\.ECLKO\((\w+)\)\);", text):
        nets[buffer[2]] = nets[buffer[1]]
    for divider in re.finditer(r'CLKDIVF #\(\.DIV\("([\d.]+)"\)\) \w+ \(\.CLKI\((\w+)\),.*?\.CDIVX\((\w+)\)\);', text):
        nets[divider[3]] = nets[divider[2]] / float(divider[1])
    return nets


def check_clocks(frequencies, text, rtl):
    """every clock of the LPF in the specification's clock and reset plan and the clock module, at one frequency"""
    section = re.search(r"\nClock and reset plan\n-+\n(.*?)\n\S[^\n]*\n-+\n", text, re.S)
    if not section:
        raise PinError("specification has no section Clock and reset plan")
    planned = {}
    for row in rst_rows(section[1].splitlines(), "Clock"):
        planned[row[0].strip("`")] = float(row[2])
    lpf_clocks = {name: mhz for name, mhz in frequencies.items() if name != "ref_clk"}
    if set(planned) != set(lpf_clocks):
        raise PinError(f"clock plan lists {sorted(planned)}, LPF constrains {sorted(lpf_clocks)}")
    for name, mhz in lpf_clocks.items():
        if planned[name] != mhz:
            raise PinError(f"{name}: clock plan {planned[name]} MHz, LPF {mhz} MHz")
        if name not in rtl:
            raise PinError(f"{name} is made by no PLL, edge clock buffer or divider of the clock module")
        if abs(rtl[name] - mhz) > 1e-6:
            raise PinError(f"{name}: the clock module makes {rtl[name]:g} MHz, LPF {mhz} MHz")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", type=Path, default=DEFAULT_DB)
    parser.add_argument("--lpf", type=Path, default=Path("constraints/xcorr.lpf"))
    parser.add_argument("--pins", type=Path, default=Path("doc/interface_pins.rst"))
    parser.add_argument("--interface", type=Path, default=Path("doc/interface.rst"))
    parser.add_argument("--spec", type=Path, default=Path("doc/specification.rst"))
    parser.add_argument("--clocks", type=Path, default=Path("rtl/platform/clocks_resets.sv"))
    args = parser.parse_args()
    try:
        for path in (args.lpf, args.pins, args.interface, args.spec, args.clocks):
            if not path.is_file():
                raise PinError(f"{path} not found")
        balls = load_package(args.db)
        ports, frequencies = parse_lpf(args.lpf)
        check_lpf(ports, balls)
        check_reference(ports, balls, frequencies)
        pin_lines = args.pins.read_text().splitlines()
        check_pin_table(ports, balls, pin_lines)
        vccio, count = bank_use(ports, balls)
        check_bank_table(ports, balls, pin_lines, vccio, count)
        check_groups(ports, args.interface.read_text().splitlines())
        check_specification(ports, balls, args.spec.read_text(), vccio, count)
        check_clocks(frequencies, args.spec.read_text(), rtl_clocks(args.clocks, frequencies.get("ref_clk", 0.0)))
    except (PinError, ValueError, KeyError) as err:
        sys.exit(f"check_pins: FAIL {err}")
    print(f"check_pins: {len(ports)} ports on {sum(count.values())} balls in banks "
          f"{', '.join(f'{b} ({n})' for b, n in sorted(count.items()))} agree with the database, "
          f"{len(frequencies) - 1} clocks with the clock and reset plan and the clock module")


if __name__ == "__main__":
    main()
