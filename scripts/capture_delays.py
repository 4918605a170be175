# nextpnr script (--run): the shortest route that nextpnr's delay model allows
# from each read pad to the M input of every flip-flop slot near it.
# place_repair.py chooses the capture flip-flops' slots from this table
# (runs/sram_pads.md). A routed path can be longer than the table's figure,
# never shorter, since the router uses the same pip delays and adds to them
# only for fanout.
import heapq
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
from place_repair import capture_pads, pad_tile  # noqa: E402

search = int(os.environ.get("CAPTURE_SEARCH", "6"))
limit = float(os.environ.get("CAPTURE_LIMIT", "1.6"))
wire_re = re.compile(r"^X(\d+)/Y(\d+)/")

with open(os.environ["PACKED"]) as f:
    design = json.load(f)
top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
cells = top["cells"]
pads = {}
for ff, pad in capture_pads(cells).items():
    attributes = cells[pad].get("attributes", {})
    site = attributes.get("NEXTPNR_BEL") or attributes.get("BEL")
    if pad_tile(site) is None:
        raise RuntimeError(f"capture_delays: pad {pad} of {ff} has no site")
    pads[pad] = site
if not pads:
    raise RuntimeError("capture_delays: no pad drives a single flip-flop")

# flip-flop slots by tile
slots = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        m = re.match(r"^X(\d+)/Y(\d+)/", str(bel))
        slots.setdefault((int(m.group(1)), int(m.group(2))), []).append(str(bel))

table = {}
for pad, site in sorted(pads.items()):
    px, py = pad_tile(site)
    box = search + 4

    # Dijkstra over pip delays, inside a box around the pad
    source = str(ctx.getBelPinWire(site, "O"))
    best = {source: 0.0}
    heap = [(0.0, source)]
    while heap:
        delay, wire = heapq.heappop(heap)
        if delay > best.get(wire, limit):
            continue
        for pip in ctx.getPipsDownhill(wire):
            after = str(ctx.getPipDstWire(pip))
            m = wire_re.match(after)
            if m is None or abs(int(m.group(1)) - px) > box or abs(int(m.group(2)) - py) > box:
                continue
            total = delay + ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
            if total < best.get(after, limit):
                best[after] = total
                heapq.heappush(heap, (total, after))

    reach = {}
    for (x, y), bels in slots.items():
        if max(abs(x - px), abs(y - py)) > search:
            continue
        for bel in bels:
            wire = str(ctx.getBelPinWire(bel, "M"))
            if wire in best:
                reach[bel] = round(best[wire], 4)
    table[pad] = {"site": site, "slots": dict(sorted(reach.items()))}

with open(os.environ["CAPTURE_DELAYS"], "w") as f:
    json.dump({"search": search, "limit": limit, "pads": table}, f, indent=0, sort_keys=True)
print(f"capture_delays: {len(table)} pads, {sum(len(t['slots']) for t in table.values())} slots "
      f"within {search} tiles and {limit} ns")
