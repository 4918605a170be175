# nextpnr pre-pack script for a unit out of context without pads: the
# registers marked syn_useioff have no I/O cell to go into there, and nextpnr
# stops on them, so they are packed as logic-tile flip-flops instead.
dropped = set()
for name, cell in ctx.cells:
    if "syn_useioff" in cell.attrs:
        cell.unsetAttr("syn_useioff")
        dropped.add(name)

print(f"no_io_cells: {len(dropped)} registers kept out of I/O cells")
