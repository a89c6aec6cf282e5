# -----------------------------------------------------------------------------
# rxc_delay_route.py  Route from the RXC delay cell to its buffer
# -----------------------------------------------------------------------------

# Run by nextpnr after routing (--post-route) on the delay cell probe design.
# Writes the delay cell's site and tap, the buffer's site and the summed pip
# delays of the route between them to RXC_DELAY_ROUTE_OUT.

import json
import os

BUFFER_CELL = "u_rxc_buffer"

if BUFFER_CELL not in ctx.cells:
    raise SystemExit(f"rxc_delay_route: cell {BUFFER_CELL} not found")
buffer = ctx.cells[BUFFER_CELL]
net = buffer.ports["CLKI"].net
if net is None or net.driver.cell is None:
    raise SystemExit(f"rxc_delay_route: {BUFFER_CELL}.CLKI is not driven")
driver = net.driver.cell
settings = {}
for key, value in driver.params:
    settings[key] = str(value)
if driver.type not in ("IOLOGIC", "SIOLOGIC") or "DELAY.DEL_VALUE" not in settings:
    raise SystemExit(f"rxc_delay_route: {BUFFER_CELL}.CLKI is driven by {driver.type} {driver.name}, "
                     "not by a delay cell in the pad's input logic")

# Pips from the buffer input back to the delay cell output
pips = {}
for wire, binding in net.wires:
    if binding.pip is not None:
        pips[str(wire)] = binding.pip
source = str(ctx.getBelPinWire(driver.bel, net.driver.port))
wire = ctx.getBelPinWire(buffer.bel, "CLKI")
early = late = 0.0
count = 0
route = None
while True:
    if str(wire) == source:
        route = [early, late, count]
        break
    pip = pips.get(str(wire))
    if pip is None:
        break
    delay = ctx.getPipDelay(pip)
    early += ctx.getDelayNS(delay.minDelay())
    late += ctx.getDelayNS(delay.maxDelay())
    count += 1
    wire = ctx.getPipSrcWire(pip)

pad = driver.ports["PADDI"].net
pad_bel = str(pad.driver.cell.bel) if pad is not None and pad.driver.cell is not None else None

record = {"cell": driver.name, "bel": str(driver.bel), "pad_bel": pad_bel, "port": net.driver.port,
          "del_value": settings["DELAY.DEL_VALUE"], "buffer_bel": str(buffer.bel), "route": route}
with open(os.environ["RXC_DELAY_ROUTE_OUT"], "w") as out:
    json.dump(record, out, indent=1)
print(f"rxc_delay_route: {driver.name} at {driver.bel}, {count} pips, route {route}")
