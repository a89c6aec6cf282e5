# -----------------------------------------------------------------------------
# floorplan.py  Placement regions of the link receivers and profile store
# -----------------------------------------------------------------------------

# Run by nextpnr before placement (--pre-place), with ctx bound to the design.
# Each link core and its FIFO block RAMs are held in a region beside the
# link's bank. Left free, the placer split the right core between its pins and
# the middle of the die, and its paths became mostly routing.
#
# Each quad of 16 profile store blocks is held in a half of one block RAM row
# with its read tree and broadcast copies. Left free, the placer scattered
# the blocks of a quad over three rows, and the store's nets took a quarter
# of the design's wire length.

import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tools"))

import device_figures

LPF     = "constraints/shamisen_ta.lpf"
PACKAGE = "CABGA554"

# Instance, port prefix, bank, first and last column of the region
LINKS = [
    ("u_link_l", "link_l_", 6, 1, 40),
    ("u_link_r", "link_r_", 3, 86, 125),
]
ROW_MARGIN = 3

FABRIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
FILL_LIMIT   = 0.5


def fail(message):
    raise SystemExit(f"floorplan: {message}")


# ---- Pins and banks ------------------------------------------------------------

def find_iodb():
    path = device_figures.trellis_file("ECP5/LFE5U-85F/iodb.json")
    if path is None:
        fail("no Trellis database with ECP5/LFE5U-85F/iodb.json (set TRELLIS_DB)")
    return path


with open(find_iodb()) as handle:
    iodb = json.load(handle)
package = iodb["packages"][PACKAGE]
bank_of = {(pio["col"], pio["row"], pio["pio"]): pio["bank"] for pio in iodb["pio_metadata"]}

with open(LPF) as handle:
    sites = dict(re.findall(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"', handle.read()))

# ---- Cell lists ----------------------------------------------------------------

# Cells made by the packer (carry chains, LUT RAM write ports) may not carry
# the instance name. Those are taken by the nets they drive or read, and a
# cell that touches both links is left free.
def net_names(cell):
    names = []
    for port_name, port in cell.ports:
        if port.net is not None:
            names.append(port.net.name)
    return names


# The core reset of each link is made at the top level, and its last stage
# drives the whole core, so it goes into the region with the core.
RESETS = {
    "u_link_l": ("u_rst_link_l_core", "rst_link_l_core"),
    "u_link_r": ("u_rst_link_r_core", "rst_link_r_core"),
}

members = {instance: [] for instance, _, _, _, _ in LINKS}
for name, cell in ctx.cells:
    if str(cell.type) not in FABRIC_TYPES or cell.bel is not None:
        continue
    owners = set()
    for instance, _, _, _, _ in LINKS:
        if name.startswith(instance + ".") or name.startswith(RESETS[instance]):
            owners.add(instance)
    if not owners and name.startswith("$"):
        for net in net_names(cell):
            for instance, _, _, _, _ in LINKS:
                if net.startswith(instance + "."):
                    owners.add(instance)
    if len(owners) == 1:
        members[owners.pop()].append((name, str(cell.type)))

# The read side of each FIFO runs on clk_proc and feeds the aligner in the
# middle of the die. Its registers, and logic that feeds only them, are left
# free, so the placer can put them between the block RAMs and the aligner.
def clock_net(cell):
    for port_name, port in cell.ports:
        if str(port_name) == "CLK" and port.net is not None:
            return str(port.net.name)
    return ""


def sink_cells(cell):
    sinks = set()
    for port_name, port in cell.ports:
        if port.net is None or port.type != PortType.PORT_OUT:
            continue
        for user in port.net.users:
            sinks.add(str(user.cell.name))
    return sinks


for instance in members:
    kept = {}
    for name, cell_type in members[instance]:
        if cell_type == "TRELLIS_FF" and "clk_proc" in clock_net(ctx.cells[name]):
            continue
        kept[name] = cell_type
    changed = True
    while changed:
        changed = False
        for name, cell_type in list(kept.items()):
            if cell_type != "TRELLIS_COMB":
                continue
            sinks = sink_cells(ctx.cells[name])
            if sinks and not sinks & kept.keys():
                del kept[name]
                changed = True
    left_free = len(members[instance]) - len(kept)
    members[instance] = sorted(kept.items())
    print(f"floorplan: {instance} leaves {left_free} proc-side cells free")

# ---- Regions -------------------------------------------------------------------

bels = []
for bel in ctx.getBels():
    bel_type = str(ctx.getBelType(bel))
    if bel_type in FABRIC_TYPES:
        location = ctx.getBelLocation(bel)
        bels.append((bel_type, location.x, location.y))

for instance, prefix, bank, first_column, last_column in LINKS:
    rows = []
    for port, site in sites.items():
        if not port.startswith(prefix):
            continue
        if site not in package:
            fail(f"{port} is on {site}, which {PACKAGE} does not have")
        pin = package[site]
        if bank_of[(pin["col"], pin["row"], pin["pio"])] != bank:
            fail(f"{port} is on {site}, not in bank {bank}")
        rows.append(pin["row"])
    if not rows:
        fail(f"no pins of {prefix}* in {LPF}")
    first_row = min(rows) - ROW_MARGIN
    last_row = max(rows) + ROW_MARGIN

    inside = {}
    for bel_type, x, y in bels:
        if first_column <= x <= last_column and first_row <= y <= last_row:
            inside[bel_type] = inside.get(bel_type, 0) + 1
    needed = {}
    for name, cell_type in members[instance]:
        needed[cell_type] = needed.get(cell_type, 0) + 1
    if not needed.get("DP16KD"):
        fail(f"no block RAM found in {instance}")
    for cell_type, count in sorted(needed.items()):
        if count > FILL_LIMIT * inside.get(cell_type, 0):
            fail(f"{instance} needs {count} {cell_type}, region has {inside.get(cell_type, 0)}")

    region = f"{instance}_region"
    ctx.createRectangularRegion(region, first_column, first_row, last_column, last_row)
    for name, cell_type in members[instance]:
        ctx.constrainCellToRegion(name, region)

    summary = ", ".join(f"{count} of {inside.get(cell_type, 0)} {cell_type}"
                        for cell_type, count in sorted(needed.items()))
    print(f"floorplan: {instance} in X{first_column}-{last_column} Y{first_row}-{last_row}, {summary}")


# ---- Profile store quads -------------------------------------------------------

# Quad, first and last column, first and last row. Each rectangle holds one
# half of the block RAM row at Y46 or Y70 and five logic rows either side.
# The row at Y22 is left to the lanes, whose tables and delay lines feed the
# multipliers at Y10 and Y34.
STORE = "u_profile_acc"
STORE_QUADS = [
    (0, 1, 62, 41, 51),
    (1, 63, 125, 41, 51),
    (2, 1, 62, 65, 75),
    (3, 63, 125, 65, 75),
]
STORE_FILL_LIMIT = 0.75

# Vectors of the store and the number of bits of each quad
QUAD_BITS = {
    "block_data": 576, "read_data": 576, "quad_or": 36, "tree_quad": 36,
    "write_data": 36, "write_user": 9, "read_user": 9,
    "write_enable": 16, "read_select": 16, "quad_select": 16, "quad_write_enable": 16,
}


def output_names(cell):
    names = []
    for port_name, port in cell.ports:
        if port.net is not None and port.type == PortType.PORT_OUT:
            names.append(port.net.name)
    return names


def quad_of_net(name):
    match = re.fullmatch(re.escape(STORE) + r"\.(\w+)\[(\d+)\]", name)
    if match and match[1] in QUAD_BITS:
        return int(match[2]) // QUAD_BITS[match[1]]
    return None


quad_of = {}
for name, cell in ctx.cells:
    if str(cell.type) not in FABRIC_TYPES or cell.bel is not None:
        continue
    if not name.startswith(STORE + "."):
        continue
    match = re.match(re.escape(STORE) + r"\.bank\[(\d+)\]\.", name)
    if match and str(cell.type) == "DP16KD":
        quad_of[name] = int(match[1]) // 16
        continue
    quads = {quad_of_net(net) for net in output_names(cell)} - {None}
    if len(quads) == 1:
        quad_of[name] = quads.pop()

# Logic between the named nets (the levels of each quad's OR tree and the
# load muxes of the copies) goes with the quad that takes all its outputs.
changed = True
while changed:
    changed = False
    for name, cell in ctx.cells:
        if name in quad_of or str(cell.type) != "TRELLIS_COMB" or not name.startswith(STORE + "."):
            continue
        if cell.bel is not None:
            continue
        sinks = sink_cells(cell)
        quads = {quad_of.get(sink) for sink in sinks}
        if sinks and len(quads) == 1 and None not in quads:
            quad_of[name] = quads.pop()
            changed = True

for quad, first_column, last_column, first_row, last_row in STORE_QUADS:
    cells = sorted(name for name, owner in quad_of.items() if owner == quad)
    needed = {}
    for name in cells:
        cell_type = str(ctx.cells[name].type)
        needed[cell_type] = needed.get(cell_type, 0) + 1
    if needed.get("DP16KD") != 16:
        fail(f"store quad {quad} has {needed.get('DP16KD', 0)} block RAMs, not 16")
    inside = {}
    for bel_type, x, y in bels:
        if first_column <= x <= last_column and first_row <= y <= last_row:
            inside[bel_type] = inside.get(bel_type, 0) + 1
    for cell_type, count in sorted(needed.items()):
        if count > STORE_FILL_LIMIT * inside.get(cell_type, 0):
            fail(f"store quad {quad} needs {count} {cell_type}, region has {inside.get(cell_type, 0)}")

    region = f"{STORE}_quad{quad}"
    ctx.createRectangularRegion(region, first_column, first_row, last_column, last_row)
    for name in cells:
        ctx.constrainCellToRegion(name, region)

    summary = ", ".join(f"{count} of {inside.get(cell_type, 0)} {cell_type}"
                        for cell_type, count in sorted(needed.items()))
    print(f"floorplan: {STORE} quad {quad} in X{first_column}-{last_column} "
          f"Y{first_row}-{last_row}, {summary}")

