#!/usr/bin/env python3
"""Pin and bank plan of the correlator image, from the Trellis I/O database."""

import argparse
import copy
import json
import subprocess
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DEFAULT_DB = Path("/usr/local/share/trellis/database/ECP5") / DEVICE / "iodb.json"

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "3.3", 4: "3.3", 6: "2.5", 7: "2.5"}
CONFIG_BANK = 8

# true LVDS drivers sit on the A/B pairs of the left and right banks only
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}

CONFIG_FUNCTIONS = ("CSN", "CS1N", "CSSPIN", "DOUT", "CSON", "WRITEN", "HOLDN", "BUSY", "CEN",
                    "MOSI", "MISO", "SN", "DI", "D0", "D1", "D2", "D3", "D4", "D5", "D6", "D7")

CLOCKS = [
    ("clk_eclk_l", 300.0), ("clk_eclk_r", 300.0),
    ("clk_lane_l", 150.0), ("clk_lane_r", 150.0),
    ("clk_core", 90.0),
    ("clk_sram", 120.0), ("clk_cap0", 120.0), ("clk_cap1", 120.0),
    ("clk_ctrl", 50.0), ("clk_fwd", 50.0),
]


class PlanError(Exception):
    pass


class Ball:
    def __init__(self, name, row, col, pio, meta):
        self.name = name
        self.row = row
        self.col = col
        self.pio = pio
        self.bank = meta["bank"]
        self.function = meta.get("function", "")
        self.dqs = meta.get("dqs", "")

    @property
    def site(self):
        return f"R{self.row}C{self.col}{self.pio}"

    @property
    def is_config(self):
        parts = self.function.replace("/", " ").split()
        return self.bank == CONFIG_BANK or any(p in CONFIG_FUNCTIONS for p in parts)

    @property
    def is_pll_input(self):
        return "GPLL" in self.function and self.function.endswith("T_IN")

    @property
    def is_clock_input(self):
        return self.function.startswith("PCLKT")

    @property
    def edge_order(self):
        # top and bottom run along the columns, left and right along the rows
        return (self.col, self.row, self.pio) if self.row == 0 or self.bank in (4, 8) else (self.row, self.col, self.pio)


def load_balls(db_path):
    if not db_path.is_file():
        raise PlanError(f"Trellis I/O database not found at {db_path}")
    with open(db_path) as f:
        db = json.load(f)
    if PACKAGE not in db.get("packages", {}):
        raise PlanError(f"package {PACKAGE} missing from {db_path}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    balls = {}
    for name, loc in db["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in meta:
            raise PlanError(f"ball {name} has no PIO metadata")
        balls[name] = Ball(name, loc["row"], loc["col"], loc["pio"], meta[key])
    return balls


class Plan:
    def __init__(self, balls):
        self.balls = balls
        self.by_site = {(b.row, b.col, b.pio): b for b in balls.values()}
        self.rows = []
        self.used = {}

    def bank_balls(self, bank):
        free = [b for b in self.balls.values()
                if b.bank == bank and b.name not in self.used and not b.is_config]
        return sorted(free, key=lambda b: b.edge_order)

    def true_pairs(self, bank):
        pairs = []
        for ball in self.bank_balls(bank):
            if ball.pio != "A":
                continue
            partner = self.by_site.get((ball.row, ball.col, "B"))
            if partner is not None and partner.name not in self.used:
                pairs.append((ball, partner))
        return pairs

    def take(self, port, direction, standard, ball, partner=None, attrs=""):
        for b in (ball, partner):
            if b is None:
                continue
            if b.name in self.used:
                raise PlanError(f"ball {b.name} given to {port} is already used by {self.used[b.name]}")
            if b.is_config:
                raise PlanError(f"ball {b.name} ({b.function}) is a configuration ball")
            self.used[b.name] = port
        vccio = BANK_VCCIO.get(ball.bank)
        if vccio is None:
            raise PlanError(f"{port} placed in bank {ball.bank}, which has no planned VCCIO")
        if standard == "LVCMOS33" and vccio != "3.3":
            raise PlanError(f"{port} is LVCMOS33 but bank {ball.bank} runs at {vccio} V")
        if standard == "LVDS" and direction == "out":
            if ball.bank not in LVDS_OUTPUT_BANKS or ball.pio != "A" or vccio != "2.5":
                raise PlanError(f"{port} needs a true LVDS driver, ball {ball.name} has none")
        site = ball.site + (f"/{partner.name}" if partner else "")
        self.rows.append(dict(port=port, dir=direction, std=standard, bank=ball.bank,
                              ball=ball.name, site=site, attrs=attrs))

    def take_bus(self, ports, direction, standard, banks, attrs=""):
        free = [b for bank in banks for b in self.bank_balls(bank)]
        if len(free) < len(ports):
            raise PlanError(f"banks {banks} have {len(free)} free balls, {len(ports)} needed for "
                            f"{ports[0]} to {ports[-1]}")
        for port, ball in zip(ports, free):
            self.take(port, direction, standard, ball, attrs=attrs)


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def build_plan(balls):
    plan = Plan(balls)

    # lanes and dump link on true pairs
    left = plan.true_pairs(6)
    right = plan.true_pairs(2)
    if len(left) < 10:
        raise PlanError(f"bank 6 has {len(left)} true pairs, 10 needed for lanes 0 to 7 and the dump link")
    if len(right) < 8:
        raise PlanError(f"bank 2 has {len(right)} true pairs, 8 needed for lanes 8 to 15")
    lane_attrs = "DIFFRESISTOR=100 PULLMODE=NONE"
    for lane in range(16):
        pair = left[lane] if lane < 8 else right[lane - 8]
        plan.take(f"lane_rx[{lane}]", "in", "LVDS", *pair, attrs=lane_attrs)
    plan.take("dump_data", "out", "LVDS", *left[8])
    plan.take("dump_clk", "out", "LVDS", *left[9])

    # reference on a PLL input of the top banks, its complement ball left free
    top = [b for bank in (0, 1) for b in plan.bank_balls(bank)]
    pll_inputs = [b for b in top if b.is_pll_input]
    if pll_inputs:
        ref = pll_inputs[0]
        plan.ref_note = (f"``ref_clk`` is on {ref.name}, the {ref.function} ball and the dedicated\n"
                         f"input of the upper-left PLL, which makes the left edge clock. The other\n"
                         f"PLLs take the reference through fabric routing into their reference\n"
                         f"multiplexers, which is harmless because every crossing between PLLs is\n"
                         f"treated as asynchronous.")
    else:
        clock_inputs = [b for b in top if b.is_clock_input]
        if not clock_inputs:
            raise PlanError("no PLL or clock input ball on banks 0 and 1")
        ref = clock_inputs[0]
        plan.ref_note = (f"No PLL input ball is bonded on banks 0 and 1, so ``ref_clk`` is on\n"
                         f"{ref.name} ({ref.function}), a primary clock input.")
    plan.take("ref_clk", "in", "LVCMOS33", ref, attrs="PULLMODE=NONE")
    complement = plan.by_site.get((ref.row, ref.col, "B"))
    if complement is not None and complement.name not in plan.used:
        plan.used[complement.name] = "(quiet ball beside ref_clk)"

    # control port and status next to the reference
    plan.take_bus(["spi_sclk"], "in", "LVCMOS33", [0], attrs="PULLMODE=DOWN")
    plan.take_bus(["spi_cs_n"], "in", "LVCMOS33", [0], attrs="PULLMODE=UP")
    plan.take_bus(["spi_mosi"], "in", "LVCMOS33", [0], attrs="PULLMODE=DOWN")
    plan.take_bus(["spi_miso"], "out", "LVCMOS33", [0], attrs="DRIVE=8 SLEWRATE=SLOW")
    plan.take_bus(bus("status", 4), "out", "LVCMOS33", [0], attrs="DRIVE=8 SLEWRATE=SLOW")

    # SRAM 0: address and control fill bank 0, data sits in bank 1
    sram_out = "DRIVE=8 SLEWRATE=FAST"
    sram_dq = "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE"
    controls = ["ce_n", "we_n", "oe_n", "adv_n"]
    plan.take_bus([f"sram0_{c}" for c in controls] + bus("sram0_a", 17), "out", "LVCMOS33", [0, 1],
                  attrs=sram_out)
    plan.take_bus(["sram0_clk"], "out", "LVCMOS33", [0, 1], attrs=sram_out)
    plan.take_bus(bus("sram0_dq", 36), "inout", "LVCMOS33", [1], attrs=sram_dq)

    # SRAM 1: clock, data, control and low address in bank 3, high address in bank 4
    plan.take_bus(["sram1_clk"], "out", "LVCMOS33", [3], attrs=sram_out)
    plan.take_bus(bus("sram1_dq", 36), "inout", "LVCMOS33", [3], attrs=sram_dq)
    plan.take_bus([f"sram1_{c}" for c in controls], "out", "LVCMOS33", [3], attrs=sram_out)
    plan.take_bus(bus("sram1_a", 17), "out", "LVCMOS33", [3, 4], attrs=sram_out)

    return plan


def bank_summary(balls, plan):
    summary = []
    for bank in sorted({b.bank for b in balls.values()}):
        bonded = [b for b in balls.values() if b.bank == bank]
        ports = [r for r in plan.rows if r["bank"] == bank]
        pins = sum(2 if r["std"] == "LVDS" else 1 for r in ports)
        summary.append((bank, BANK_VCCIO.get(bank, "config"), len(bonded), len(ports), pins))
    return summary


def write_lpf(plan, path):
    lines = [f"# Generated by scripts/pinplan.py from the Trellis database ({DEVICE}, {PACKAGE}), do not edit",
             "",
             "# clocks",
             'FREQUENCY PORT "ref_clk" 10.0 MHz;']
    for net, mhz in CLOCKS:
        lines.append(f'FREQUENCY NET "{net}" {mhz:.1f} MHz;')
    groups = [("lanes", "lane_rx"), ("reference", "ref_clk"), ("SPI register port", "spi_"),
              ("status", "status"), ("dump link", "dump_"), ("SRAM 0", "sram0_"), ("SRAM 1", "sram1_")]
    for title, prefix in groups:
        lines += ["", f"# {title}"]
        for r in plan.rows:
            if not r["port"].startswith(prefix):
                continue
            attrs = f" {r['attrs']}" if r["attrs"] else ""
            lines.append(f'LOCATE COMP "{r["port"]}" SITE "{r["ball"]}";')
            lines.append(f'IOBUF PORT "{r["port"]}" IO_TYPE={r["std"]}{attrs};')
    path.write_text("\n".join(lines) + "\n")


def rst_table(header, rows):
    widths = [max(len(str(x)) for x in col) for col in zip(header, *rows)]
    rule = " ".join("=" * w for w in widths)
    fmt = lambda row: " ".join(str(x).ljust(w) for x, w in zip(row, widths)).rstrip()
    return [rule, fmt(header), rule] + [fmt(r) for r in rows] + [rule]


def write_rst(plan, balls, path):
    top = sum(1 for b in balls.values() if b.bank in (0, 1))
    bottom = {bank: sum(1 for b in balls.values() if b.bank == bank) for bank in (4, 8)}
    right_lower = sum(1 for b in balls.values() if b.bank == 3)
    sram_pins = 1 + 17 + 36 + 4
    lines = [
        f".. Generated by scripts/pinplan.py from the Trellis database ({DEVICE}, {PACKAGE}), do not edit.",
        "",
        f".. SRAM 1 placement: the bottom edge bonds {bottom[4]} user balls in bank 4 and",
        f"   {bottom[8]} in bank 8, which is kept for configuration, so {bottom[4] + bottom[8]} in all",
        f"   against the {sram_pins} of one SRAM (clock, 17 address, 36 data, 4 controls).",
        f"   SRAM 1 therefore takes bank 3 ({right_lower} balls) and bank 4 ({bottom[4]}),",
        f"   {right_lower + bottom[4]} balls at the bottom-right corner, both at 3.3 V. The top",
        f"   banks 0 and 1 bond {top} balls and hold SRAM 0 with the SPI port, status and",
        "   reference.",
        "",
        "Each LVDS port uses an A/B true pair. The LPF names the positive ball only, and",
        "the negative ball is given after the site. Lane inputs have the on-chip 100 ohm",
        "termination (``DIFFRESISTOR=100``). The drive and slew settings of the SRAM",
        "outputs (8 mA, fast) are assumed until the board's signal-integrity figures exist.",
        "",
        plan.ref_note,
        "",
        "The dump link needs true LVDS drivers. The ECP5 and ECP5-5G sysI/O Usage Guide",
        "(section sysIO Buffer Overview) states that the true LVDS driver is connected only",
        "to the A/B pair, and the Trellis database offers the LVDS output type only on",
        "PIOA of the left and right PIC tiles (banks 2, 3, 6 and 7), never on the top or",
        "bottom, so both dump pairs are A/B pairs of bank 6.",
        "",
    ]
    header = ("Port", "Dir", "I/O standard", "Bank", "Ball", "PIO site/pair")
    rows = [(f"``{r['port']}``", r["dir"], r["std"], r["bank"], r["ball"], r["site"]) for r in plan.rows]
    lines += rst_table(header, rows)
    lines += ["", "The banks are used as follows. The ball next to ``ref_clk`` is left free.", ""]
    header = ("Bank", "VCCIO", "Bonded balls", "Ports", "Balls used")
    lines += rst_table(header, bank_summary(balls, plan))
    path.write_text("\n".join(lines) + "\n")


def check(plan, balls):
    names = [r["port"] for r in plan.rows]
    if len(names) != len(set(names)):
        raise PlanError("a port is placed twice")
    expected = (bus("lane_rx", 16) + ["ref_clk", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso",
                "dump_data", "dump_clk"] + bus("status", 4))
    for s in ("sram0", "sram1"):
        expected += [f"{s}_clk", f"{s}_ce_n", f"{s}_we_n", f"{s}_oe_n", f"{s}_adv_n"]
        expected += bus(f"{s}_a", 17) + bus(f"{s}_dq", 36)
    missing = set(expected) - set(names)
    extra = set(names) - set(expected)
    if missing or extra:
        raise PlanError(f"ports missing {sorted(missing)}, unexpected {sorted(extra)}")
    for r in plan.rows:
        if r["port"].startswith("lane_rx"):
            lane = int(r["port"][8:-1])
            if r["bank"] != (6 if lane < 8 else 2):
                raise PlanError(f"{r['port']} is in bank {r['bank']}")
        if r["port"].startswith("sram0") and r["bank"] not in (0, 1):
            raise PlanError(f"{r['port']} is in bank {r['bank']}")
        if r["port"].startswith("sram1") and r["bank"] not in (3, 4):
            raise PlanError(f"{r['port']} is in bank {r['bank']}")
    for bank, vccio, bonded, ports, pins in bank_summary(balls, plan):
        if pins > bonded:
            raise PlanError(f"bank {bank} uses {pins} balls of {bonded}")
        if bank == CONFIG_BANK and ports:
            raise PlanError("a port is placed in the configuration bank")


def short_bank_2(balls):
    """three of the bank 2 pairs lose their negative ball"""
    gone = [b.name for b in sorted(balls.values(), key=lambda b: b.edge_order) if b.bank == 2 and b.pio == "B"][:3]
    return {n: b for n, b in balls.items() if n not in gone}


def bank_1_to_config(balls):
    """twenty bank 1 balls become configuration balls"""
    moved = copy.deepcopy(balls)
    for ball in sorted(moved.values(), key=lambda b: b.edge_order):
        if ball.bank == 1 and sum(1 for b in moved.values() if b.bank == CONFIG_BANK) < 33:
            ball.bank = CONFIG_BANK
    return moved


def self_test(balls):
    for mutate in (short_bank_2, bank_1_to_config):
        try:
            bad = mutate(balls)
            check(build_plan(bad), bad)
        except PlanError as err:
            print(f"pinplan: {mutate.__name__} refused: {err}")
            continue
        raise PlanError(f"{mutate.__name__} gave a plan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", type=Path, default=DEFAULT_DB)
    parser.add_argument("--lpf", type=Path, default=Path("constraints/xcorr.lpf"))
    parser.add_argument("--rst", type=Path, default=Path("doc/interface_pins.rst"))
    parser.add_argument("--self-test", action="store_true",
                        help="also require refusal of a package with bank 2 short of pairs and of bank 1 short of balls, "
                             "and check the written files with check_pins.py")
    args = parser.parse_args()
    try:
        balls = load_balls(args.db)
        plan = build_plan(balls)
        check(plan, balls)
        if args.self_test:
            self_test(balls)
    except PlanError as err:
        sys.exit(f"pinplan: {err}")
    args.lpf.parent.mkdir(parents=True, exist_ok=True)
    write_lpf(plan, args.lpf)
    write_rst(plan, balls, args.rst)

    # the written files read back against the database and the documents
    if args.self_test:
        result = subprocess.run([sys.executable, str(Path(__file__).with_name("check_pins.py")), "--db", str(args.db),
                                 "--lpf", str(args.lpf), "--pins", str(args.rst)])
        if result.returncode != 0:
            sys.exit("pinplan: the written plan fails check_pins")
    print(f"pinplan: {len(plan.rows)} ports placed, {args.lpf} and {args.rst} written")


if __name__ == "__main__":
    main()
