# nextpnr pre-pack script: the largest asynchronous set/reset nets of the
# flip-flops are driven through a DCCA each, so that nextpnr promotes them to
# the global lines that the clocks leave free and routes them there. Each of
# these nets reaches several hundred slices across the device, and in the
# general routing they cost the router most where it is already congested
# (runs/pnr_congestion.md). Every nextpnr run of the flow must run this script
# first, so that the packer names the cells of every run alike.
import collections

# the sixteen global lines less the eight clocks (clk_core, clk_ctrl,
# clk_sram, clk_cap0, clk_cap1, clk_lane_l, clk_lane_r and clk_fwd)
RESET_GLOBALS = 8

reset_users = collections.defaultdict(list)
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    reset = cell.ports["LSR"].net if "LSR" in cell.ports else None
    if reset is None or "SRMODE" not in cell.params or str(cell.params["SRMODE"]).strip() != "ASYNC":
        continue
    reset_users[reset.name].append(name)

largest = sorted(reset_users.items(), key=lambda item: (-len(item[1]), item[0]))[:RESET_GLOBALS]
if len(largest) < RESET_GLOBALS:
    raise RuntimeError(f"reset_globals: {len(largest)} asynchronous reset nets, {RESET_GLOBALS} expected")
for index, (net, users) in enumerate(largest):
    buffer = f"reset_global_{index}"
    driven = f"reset_global_{index}_net"
    cell = ctx.createCell(buffer, "DCCA")
    cell.addInput("CLKI")
    cell.addInput("CE")
    cell.addOutput("CLKO")
    ctx.createNet(driven)
    for user in users:
        ctx.disconnectPort(user, "LSR")
        ctx.connectPort(driven, user, "LSR")
    ctx.connectPort(net, buffer, "CLKI")
    ctx.connectPort(driven, buffer, "CLKO")
print(f"reset_globals: {len(largest)} reset nets on global lines, "
      f"{sum(len(users) for _, users in largest)} of {sum(len(u) for u in reset_users.values())} "
      f"flip-flops with an asynchronous reset")
