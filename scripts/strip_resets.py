# nextpnr pre-pack script for the reference placement: every flip-flop's
# set/reset input is disconnected, and nothing else in the netlist changes,
# so the packer names its cells as it does for the real netlist.
count = 0
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        try:
            port = cell.ports["LSR"]
        except (KeyError, IndexError):
            continue
        if port.net is not None:
            ctx.disconnectPort(name, "LSR")
            count += 1
if count == 0:
    raise RuntimeError("no flip-flop with a set/reset input")
print(f"strip_resets: set/reset inputs of {count} flip-flops disconnected")
