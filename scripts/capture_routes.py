# nextpnr pre-route script: binds the route of every net from a pad's input
# to its one capture flip-flop along the shortest free path in nextpnr's delay
# model, before the router starts. router1 otherwise took detours of up to
# 0.84 ns on the right edge, which the SRAM budget's pad to capture range
# cannot absorb (runs/sram_pads.md). router1 may still rip such a net up when
# it needs one of its wires, and then routes it again as it likes.
import heapq
import re

limit = 2.0
wire_re = re.compile(r"^X(\d+)/Y(\d+)/")

captures = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO" or "O" not in cell.ports or cell.ports["O"].net is None:
        continue
    net = cell.ports["O"].net
    if len(net.users) == 1 and net.users[0].cell.type == "TRELLIS_FF":
        captures.append((net, cell, net.users[0]))

delays = []
for net, pad, user in sorted(captures, key=lambda c: c[0].name):
    if not pad.bel or not user.cell.bel:
        raise RuntimeError(f"capture_routes: {pad.name} or {user.cell.name} is not placed")
    if len(net.wires) > 0:
        raise RuntimeError(f"capture_routes: net {net.name} is routed already")
    source = str(ctx.getBelPinWire(pad.bel, "O"))
    sink = str(ctx.getBelPinWire(user.cell.bel, user.port))
    m = wire_re.match(source)
    px, py = int(m.group(1)), int(m.group(2))
    m = wire_re.match(sink)
    box = (min(px, int(m.group(1))) - 6, min(py, int(m.group(2))) - 6,
           max(px, int(m.group(1))) + 6, max(py, int(m.group(2))) + 6)

    # Dijkstra over free wires and pips, inside a box around both ends
    best = {source: (0.0, None)}
    heap = [(0.0, source)]
    while heap:
        delay, wire = heapq.heappop(heap)
        if wire == sink:
            break
        if delay > best[wire][0]:
            continue
        for pip in ctx.getPipsDownhill(wire):
            after = str(ctx.getPipDstWire(pip))
            m = wire_re.match(after)
            if m is None or not (box[0] <= int(m.group(1)) <= box[2] and box[1] <= int(m.group(2)) <= box[3]):
                continue
            if not ctx.checkPipAvail(pip) or not ctx.checkWireAvail(after):
                continue
            total = delay + ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
            if total < limit and total < best.get(after, (limit, None))[0]:
                best[after] = (total, pip)
                heapq.heappush(heap, (total, after))
    if sink not in best:
        raise RuntimeError(f"capture_routes: no free route from {pad.name} to {user.cell.name} within {limit} ns")

    pips = []
    wire = sink
    while wire != source:
        pip = best[wire][1]
        pips.append(pip)
        wire = str(ctx.getPipSrcWire(pip))
    ctx.bindWire(source, net, STRENGTH_LOCKED)
    for pip in reversed(pips):
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
    delays.append(best[sink][0])

if delays:
    print(f"capture_routes: {len(delays)} capture nets routed, {min(delays):.3f} to {max(delays):.3f} ns "
          f"before fanout")
else:
    print("capture_routes: 0 capture nets routed")
