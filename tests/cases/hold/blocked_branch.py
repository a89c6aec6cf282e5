# -----------------------------------------------------------------------------
# blocked_branch.py  Post-route repair with a blocked branch point
# -----------------------------------------------------------------------------

# The same steps as flow/post_route.py, with every free wire that leaves the
# branch point of one shared arc, or its own part of the route, bound to
# another net during the repair. That arc can then be detoured only from an
# earlier point of the shared route, as beside a busy block RAM input.

import os
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[3]
tools = root / "tools"
flow = root / "flow"
sys.path.insert(0, str(tools))
blocker = ctx.nets[os.environ.get("BLOCKED_BRANCH_BLOCKER", "d[1]")]

exec(compile((tools / "routed_delays.py").read_text(), str(tools / "routed_delays.py"), "exec"))


def branch_route(net, user):
    pips = {}
    for wire, binding in net.wires:
        if binding.pip is not None:
            pips[str(wire)] = binding.pip
    source = str(ctx.getBelPinWire(net.driver.cell.bel, net.driver.port))
    wire = ctx.getBelPinWire(user.cell.bel, user.port)
    path = []
    while str(wire) != source:
        path.append(pips[str(wire)])
        wire = ctx.getPipSrcWire(pips[str(wire)])
    path.reverse()
    return path


# Arc whose sink branches off latest on the shared route
chosen = None
net = ctx.nets["launch"]
paths = {}
for user in net.users:
    paths[f"{user.cell.name}.{user.port}"] = branch_route(net, user)
for name, path in sorted(paths.items()):
    others = set()
    for other, other_path in paths.items():
        if other != name:
            others.update(str(ctx.getPipDstWire(pip)) for pip in other_path)
    own = [pip for pip in path if str(ctx.getPipDstWire(pip)) not in others]
    if len(own) < len(path) and (chosen is None or len(path) - len(own) > chosen[2]):
        chosen = (name, own, len(path) - len(own))
if chosen is None:
    raise SystemExit("blocked_branch: FAIL: no sink of launch shares a wire with another")

name, own, shared_count = chosen


def block_exits(wire, keep):
    for exit_pip in ctx.getPipsDownhill(wire):
        after = ctx.getPipDstWire(exit_pip)
        if str(after) not in keep and ctx.checkWireAvail(after):
            ctx.bindWire(after, blocker, STRENGTH_STRONG)
            blocked.append(after)


# The wires that feed the sink's input multiplexer stay free but lead only
# into it, so a detour can still enter the sink from further away
sink_driver = ctx.getPipSrcWire(own[-1])
entries = {str(ctx.getPipSrcWire(pip)) for pip in ctx.getPipsUphill(sink_driver)}
keep = {str(ctx.getPipDstWire(pip)) for pip in own} | entries
blocked = []
for pip in own:
    block_exits(ctx.getPipSrcWire(pip), keep)
for pip in ctx.getPipsUphill(sink_driver):
    entry = ctx.getPipSrcWire(pip)
    if ctx.checkWireAvail(entry):
        block_exits(entry, {str(sink_driver)} | keep)
print(f"blocked_branch: {name} branches {len(own)} pips from its sink, {len(blocked)} wires blocked")

exec(compile((flow / "hold_repair.py").read_text(), str(flow / "hold_repair.py"), "exec"))

for wire in blocked:
    ctx.unbindWire(wire)

if repaired:
    ctx.route()
    exec(compile((tools / "routed_delays.py").read_text(), str(tools / "routed_delays.py"), "exec"))
