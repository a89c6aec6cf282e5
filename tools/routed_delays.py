# -----------------------------------------------------------------------------
# routed_delays.py  Routed clock and I/O delays, written after routing
# -----------------------------------------------------------------------------

# nextpnr leaves clock routing out of its own timing, so the pips of each
# fabric route are summed here. The spine pips of global and edge clock nets
# are not bound to the net and cannot be traced, so those nets keep nextpnr's
# own delay (zero) and are marked dedicated.

import json
import os

DEDICATED = {"DCCA", "DCSC", "TRELLIS_ECLKBUF", "ECLKSYNCB", "CLKDIVF", "EHXPLLL", "ECLKBRIDGECS"}
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "SCLK", "ECLK"}

nets = {}
cells = {}
pads = {}
data = {}
kinds = {}


def route_delay(net, user, pips, trail=None):
    source = str(ctx.getBelPinWire(net.driver.cell.bel, net.driver.port))
    wire = ctx.getBelPinWire(user.cell.bel, user.port)
    steps = []
    while str(wire) != source:
        pip = pips.get(str(wire))
        if pip is None:
            return None
        delay = ctx.getPipDelay(pip)
        steps.append((str(wire), ctx.getDelayNS(delay.minDelay()), ctx.getDelayNS(delay.maxDelay())))
        wire = ctx.getPipSrcWire(pip)
    early = late = 0.0
    for name, low, high in reversed(steps):
        early += low
        late += high
        if trail is not None:
            trail.append([name, round(early, 4), round(late, 4)])
    return [early, late]


def visit(net, through_logic):
    if net.name in nets:
        return
    driver = net.driver.cell
    entry = {
        "driver": driver.name if driver else None,
        "type": driver.type if driver else None,
        "port": net.driver.port if driver else None,
        "dedicated": bool(driver and driver.type in DEDICATED),
        "inputs": {},
        "sinks": {},
    }
    nets[net.name] = entry
    pips = {}
    for wire, binding in net.wires:
        if binding.pip is not None:
            pips[str(wire)] = binding.pip
    for user in net.users:
        if entry["dedicated"]:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            entry["sinks"][f"{user.cell.name}.{user.port}"] = [delay, delay]
        elif driver:
            # The wires of a fabric clock route, for the part that two pins share
            trail = [] if user.port in CLOCK_PINS else None
            entry["sinks"][f"{user.cell.name}.{user.port}"] = route_delay(net, user, pips, trail)
            if trail is not None:
                entry.setdefault("trails", {})[f"{user.cell.name}.{user.port}"] = trail
        else:
            entry["sinks"][f"{user.cell.name}.{user.port}"] = None

    # Clock made in fabric logic
    if through_logic and driver and driver.type == "TRELLIS_COMB":
        for name, port in driver.ports:
            if str(port.type).endswith("PORT_IN") and port.net is not None:
                entry["inputs"][name] = port.net.name
                visit(port.net, True)


# ---- Clock nets ----------------------------------------------------------------

for name, net in ctx.nets:
    clocked = []
    for user in net.users:
        if user.port in CLOCK_PINS:
            clocked.append(user)
    if not clocked:
        continue
    visit(net, True)
    for user in clocked:
        cells.setdefault(user.cell.name, {"type": user.cell.type, "clocks": {}})
        cells[user.cell.name]["clocks"][user.port] = name

# ---- I/O pads ------------------------------------------------------------------

for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    entry = {"bel": str(cell.bel), "links": {}, "logic": {}}
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None:
            continue
        visit(net, False)
        for sink in nets[net.name]["sinks"]:
            entry["links"][f"{net.driver.cell.name}.{net.driver.port} -> {sink}"] = nets[net.name]["sinks"][sink]
            logic = net.driver.cell if net.driver.cell.name != name else ctx.cells[sink.rsplit(".", 1)[0]]
            if logic.type in ("IOLOGIC", "SIOLOGIC"):
                settings = {}
                for key, value in logic.params:
                    settings[key] = str(value)
                entry["logic"][logic.name] = settings

                # A delay cell in the pad's input logic that drives a clock buffer
                for out_name, out_port in logic.ports:
                    out = out_port.net
                    if out is None or out.driver.cell is None or out.driver.cell.name != logic.name:
                        continue
                    buffers = 0
                    for user in out.users:
                        buffers += user.cell.type == "DCCA"
                    if not buffers:
                        continue
                    visit(out, False)
                    for out_sink, delay in nets[out.name]["sinks"].items():
                        entry.setdefault("clock_out", {})[f"{logic.name}.{out_name} -> {out_sink}"] = delay
    pads[name] = entry

# ---- Data nets -----------------------------------------------------------------

# Least and largest route delay of every data sink, for the hold check at the
# least delays. Each wire's delay from the driver is found once per net.
def wire_delays(net, pips, source):
    delays = {source: (0.0, 0.0)}

    def reach(wire):
        name = str(wire)
        if name in delays:
            return delays[name]
        trail = []
        while name not in delays:
            pip = pips.get(name)
            if pip is None:
                return None
            trail.append((name, pip))
            wire = ctx.getPipSrcWire(pip)
            name = str(wire)
        early, late = delays[name]
        for name, pip in reversed(trail):
            delay = ctx.getPipDelay(pip)
            early += ctx.getDelayNS(delay.minDelay())
            late += ctx.getDelayNS(delay.maxDelay())
            delays[name] = (early, late)
        return delays[name]

    return reach


for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or driver.bel is None or (name in nets and nets[name]["dedicated"]):
        continue
    pips = {}
    for wire, binding in net.wires:
        if binding.pip is not None:
            pips[str(wire)] = binding.pip
    reach = wire_delays(net, pips, str(ctx.getBelPinWire(driver.bel, net.driver.port)))
    sinks = {}
    for user in net.users:
        if user.port in CLOCK_PINS or user.cell.bel is None:
            continue
        found = reach(ctx.getBelPinWire(user.cell.bel, user.port))
        sinks[f"{user.cell.name}.{user.port}"] = None if found is None else [round(found[0], 4), round(found[1], 4)]
        kinds.setdefault(user.cell.name, user.cell.type)
    if sinks:
        data[name] = {"driver": f"{driver.name}.{net.driver.port}", "sinks": sinks}
        kinds.setdefault(driver.name, driver.type)

# Registers of the multipliers, which decide which inputs reach P in one cycle
registers = {}
for name, cell in ctx.cells:
    if cell.type in ("MULT18X18D", "ALU54B"):
        settings = {}
        for key, value in cell.params:
            if key.startswith("REG_"):
                settings[key] = str(value)
        registers[name] = settings

with open(os.environ["ROUTED_DELAYS_OUT"], "w") as out:
    json.dump({"nets": nets, "cells": cells, "pads": pads, "data": data, "kinds": kinds, "registers": registers},
              out, indent=0, sort_keys=True)
print(f"routed_delays: {len(nets)} nets, {len(cells)} clocked cells, {len(pads)} pads, {len(data)} data nets")
