# -----------------------------------------------------------------------------
# fix_rxc_route.py  Pre-route lock of the RGMII RXC clock path
# -----------------------------------------------------------------------------

# Run by nextpnr before routing (--pre-route), with ctx bound to the design.
# RXC has no clock-capable pin in bank 4, so its delay cell, packed into the
# pad's input logic, reaches the DCCA through general routing. The buffer is
# put on the bottom DCC next to the bank and the path is found by a search that
# depends only on the device, then locked, so every seed gets the same clock
# insertion delay.

import hashlib
import heapq

BUFFER_CELL = "u_rxc_buffer"
BUFFER_BEL  = "X67/Y95/BDCC0"
PAD_CELL    = "rgmii_rxc$tr_io"
DELAY_TAPS  = 127
SEARCH_CAP  = 400000


def fail(message):
    raise SystemExit(f"fix_rxc_route: {message}")


# ---- Buffer placement ----------------------------------------------------------

if BUFFER_CELL not in ctx.cells:
    fail(f"cell {BUFFER_CELL} not found")
buffer = ctx.cells[BUFFER_CELL]
if buffer.type != "DCCA":
    fail(f"{BUFFER_CELL} is a {buffer.type}, not a DCCA")

target = None
for bel in ctx.getBels():
    if str(bel) == BUFFER_BEL:
        target = bel
        break
if target is None:
    fail(f"bel {BUFFER_BEL} not in the device")

if str(buffer.bel) != BUFFER_BEL:
    if not ctx.checkBelAvail(target):
        fail(f"bel {BUFFER_BEL} is taken by {ctx.getBoundBelCell(target).name}")
    ctx.unbindBel(buffer.bel)
    ctx.bindBel(target, buffer, STRENGTH_LOCKED)
    print(f"fix_rxc_route: moved {BUFFER_CELL} to {BUFFER_BEL}")

# ---- Delay cell and path search ------------------------------------------------

net = buffer.ports["CLKI"].net
if net is None or net.driver.cell is None:
    fail(f"{BUFFER_CELL}.CLKI is not driven")
delay = net.driver.cell
settings = {}
for key, value in delay.params:
    settings[key] = str(value)
if delay.type not in ("IOLOGIC", "SIOLOGIC") or "DELAY.DEL_VALUE" not in settings:
    fail(f"{BUFFER_CELL}.CLKI is driven by {delay.type} {delay.name}, not by the RXC delay cell")
if int(settings["DELAY.DEL_VALUE"], 2) != DELAY_TAPS:
    fail(f"RXC delay cell {delay.name} loads tap {int(settings['DELAY.DEL_VALUE'], 2)}, expected {DELAY_TAPS}")
pad = delay.ports["PADDI"].net
if pad is None or pad.driver.cell is None or pad.driver.cell.name != PAD_CELL:
    fail(f"RXC delay cell {delay.name} is not fed by {PAD_CELL}")
users = []
for user in net.users:
    users.append(user)
if len(users) != 1:
    fail(f"{net.name} must drive only {BUFFER_CELL}")

source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
sink = ctx.getBelPinWire(target, "CLKI")

# Ties are broken on the wire name, so the result does not depend on the seed
best = {str(source): 0.0}
previous = {}
frontier = [(0.0, str(source), source)]
explored = 0
found = False
while frontier:
    delay, name, wire = heapq.heappop(frontier)
    if delay > best.get(name, float("inf")):
        continue
    if name == str(sink):
        found = True
        break
    explored += 1
    if explored > SEARCH_CAP:
        fail(f"no path within {SEARCH_CAP} wires")
    for pip in ctx.getPipsDownhill(wire):
        if not ctx.checkPipAvail(pip):
            continue
        after = ctx.getPipDstWire(pip)
        after_name = str(after)
        if not ctx.checkWireAvail(after):
            continue
        total = delay + ctx.getPipDelay(pip).maxDelay()
        if total < best.get(after_name, float("inf")):
            best[after_name] = total
            previous[after_name] = (pip, name)
            heapq.heappush(frontier, (total, after_name, after))
if not found:
    fail("pad and buffer are not connected")

path = []
name = str(sink)
while name != str(source):
    pip, name = previous[name]
    path.append(pip)
path.reverse()

# ---- Lock ----------------------------------------------------------------------

ctx.bindWire(source, net, STRENGTH_LOCKED)
for pip in path:
    ctx.bindPip(pip, net, STRENGTH_LOCKED)

digest = hashlib.sha1(" ".join(str(pip) for pip in path).encode()).hexdigest()[:12]
print(f"fix_rxc_route: {len(path)} pips, {best[str(sink)] / 1000.0:.3f} ns, path {digest}, {explored} wires searched")
for pip in path:
    print(f"fix_rxc_route:   {pip}")
