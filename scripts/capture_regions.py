# nextpnr pre-place script: every flip-flop that a pad's input drives directly
# is kept within CAPTURE_REACH tiles of its pad. The path from the pad is not
# timed, so the placer would otherwise put a read capture flip-flop beside its
# readers, 2.5 to 3 ns of route away (runs/sram_pads.md).
import os
import re

reach = int(os.environ.get("CAPTURE_REACH", "3"))

pads = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_IO" and "O" in cell.ports and cell.ports["O"].net is not None:
        # the packer gives a placed pad its site as an attribute
        site = cell.bel or (cell.attrs["BEL"] if "BEL" in cell.attrs else None)
        if not site:
            raise RuntimeError(f"capture_regions: pad {name} has no site")
        match = re.match(r"X(\d+)/Y(\d+)/", str(site))
        if match is None:
            raise RuntimeError(f"capture_regions: site {site} of pad {name} not understood")
        pads[cell.ports["O"].net.name] = (name, int(match.group(1)), int(match.group(2)))

regions = set()
constrained = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    nets = [cell.ports[port].net for port in ("DI", "M") if port in cell.ports]
    pad = next((pads[net.name] for net in nets if net is not None and net.name in pads), None)
    if pad is None:
        continue
    region = f"capture_{pad[0]}"
    if region not in regions:
        x, y = pad[1], pad[2]
        ctx.createRectangularRegion(region, max(x - reach, 0), max(y - reach, 0), x + reach, y + reach)
        regions.add(region)
    ctx.constrainCellToRegion(name, region)
    constrained += 1

print(f"capture_regions: {constrained} capture flip-flops kept beside their pads")
