# nextpnr pre-pack script for a unit placed out of context with pads of its
# own: every TRELLIS_IO takes the site and I/O settings that the LPF (PADS_LPF)
# gives the port on its pad net, and each clock of PADS_CLOCKS ("name:MHz ...")
# its target. nextpnr reads no LPF out of context without asking for every port.
import os
import re

lpf = os.environ["PADS_LPF"]
sites = {}
settings = {}
with open(lpf) as handle:
    for line in handle:
        match = re.match(r'\s*LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
        if match:
            sites[match.group(1)] = match.group(2)
            continue
        match = re.match(r'\s*IOBUF PORT "([^"]+)" (.*);', line)
        if match:
            settings[match.group(1)] = dict(item.split("=", 1) for item in match.group(2).split())

for clock in os.environ.get("PADS_CLOCKS", "").split():
    name, frequency = clock.split(":")
    ctx.addClock(name, float(frequency))

placed = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    net = cell.ports["B"].net if "B" in cell.ports else None
    if net is None or net.name not in sites or net.name not in settings:
        raise RuntimeError(f"pads_ooc: pad {name} is on no port of {lpf}")
    cell.setAttr("LOC", sites[net.name])
    for key, value in settings[net.name].items():
        cell.setAttr(key, value)
    placed += 1

print(f"pads_ooc: {placed} pads placed from {lpf}")
