# -----------------------------------------------------------------------------
# restore_routed.py  Placement and routes of a routed run, for re-timing
# -----------------------------------------------------------------------------

# Run by nextpnr before routing (--pre-route) on the synthesized netlist,
# packed again and not placed. Every cell is bound where the routed run
# (ROUTED_JSON) placed it and every net takes its routed wires and pips, so
# the timing is that of the routed design. Nets driven by a DCCA are left to
# the global router, which does not recognise loaded global routes.
#
# The routed JSON is not loaded with --no-pack because nextpnr keeps the carry
# position of each split CCU2 half in the packer's relative placement, which
# the JSON does not hold. Loaded that way, every half is timed as the first
# of its slice and each two-bit carry step is charged twice.

import json
import os

STRENGTHS = {}
for strength in (STRENGTH_NONE, STRENGTH_WEAK, STRENGTH_STRONG, STRENGTH_FIXED, STRENGTH_LOCKED, STRENGTH_USER):
    STRENGTHS[int(strength)] = strength


def fail(message):
    raise SystemExit(f"restore_routed: FAIL: {message}")


def number(value):
    text = str(value)
    return int(text, 2) if set(text) <= {"0", "1"} and len(text) > 1 else int(text)


source = os.environ.get("ROUTED_JSON")
if not source:
    fail("set ROUTED_JSON to the routed run's --write JSON")
try:
    with open(source) as stream:
        routed = json.load(stream)["modules"]["top"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read {source}: {error}")

# ---- Cells ---------------------------------------------------------------------

packed = {}
for name, cell in ctx.cells:
    packed[name] = cell
missing = sorted(set(routed["cells"]) - set(packed))
extra = sorted(set(packed) - set(routed["cells"]))
if missing or extra:
    fail(f"netlist differs from the routed run: {len(missing)} cells missing ({' '.join(missing[:3])}), "
         f"{len(extra)} new ({' '.join(extra[:3])})")

moved = 0
for name, entry in routed["cells"].items():
    cell = packed[name]
    if cell.type != entry["type"]:
        fail(f"{name} is {cell.type} here and {entry['type']} in the routed run")
    bel = entry["attributes"].get("NEXTPNR_BEL")
    if bel is None:
        fail(f"{name} is not placed in the routed run")
    strength = STRENGTHS[number(entry["attributes"].get("BEL_STRENGTH", int(STRENGTH_USER)))]
    if cell.bel == bel:
        continue
    if cell.bel:
        ctx.unbindBel(cell.bel)
    ctx.bindBel(bel, cell, strength)
    moved += 1

# ---- Routes --------------------------------------------------------------------

routes = 0
pips = 0
for name, entry in routed["netnames"].items():
    routing = entry.get("attributes", {}).get("ROUTING", "").strip()
    if not routing:
        continue
    if name not in ctx.nets:
        fail(f"routed net {name} is not in the netlist")
    net = ctx.nets[name]
    if net.driver.cell is not None and net.driver.cell.type == "DCCA":
        continue
    fields = routing.split(";")
    if len(fields) % 3:
        fail(f"routing of {name} is not a list of wire, pip and strength")
    # The packer routes the edge clocks itself, so their pips are bound already
    for index in range(0, len(fields), 3):
        wire, pip, strength = fields[index:index + 3]
        if pip:
            if not ctx.checkPipAvail(pip):
                holder = ctx.getBoundPipNet(pip)
                if holder is None or holder.name != name:
                    fail(f"pip {pip} of {name} is taken by {holder.name if holder else 'another pip'}")
                continue
            ctx.bindPip(pip, net, STRENGTHS[int(strength)])
            pips += 1
        else:
            if not ctx.checkWireAvail(wire):
                holder = ctx.getBoundWireNet(wire)
                if holder is None or holder.name != name:
                    fail(f"wire {wire} of {name} is taken by {holder.name if holder else 'another net'}")
                continue
            ctx.bindWire(wire, net, STRENGTHS[int(strength)])
    routes += 1

print(f"restore_routed: {len(packed)} cells, {moved} bound, {routes} nets, {pips} pips from {source}")
