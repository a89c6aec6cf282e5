#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# placement_png.py  Placement picture from a routed nextpnr design
# -----------------------------------------------------------------------------

import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

COLUMNS = 127
ROWS = 96
SCALE = 6

BACKGROUND = (24, 24, 28)
COLORS = {
    "logic":      (70, 160, 255),
    "memory":     (255, 170, 40),
    "multiplier": (230, 60, 60),
    "io":         (120, 220, 120),
    "clock":      (255, 255, 255),
}
KINDS = {
    "TRELLIS_COMB": "logic", "TRELLIS_FF": "logic", "TRELLIS_RAMW": "logic",
    "DP16KD": "memory",
    "MULT18X18D": "multiplier", "ALU54B": "multiplier",
    "TRELLIS_IO": "io", "IOLOGIC": "io", "SIOLOGIC": "io", "DELAYF": "io", "DELAYG": "io",
    "EHXPLLL": "clock", "DCCA": "clock", "CLKDIVF": "clock", "ECLKSYNCB": "clock",
    "TRELLIS_ECLKBUF": "clock", "DCSC": "clock",
}
SLICE_SITES = 16

# Unit colours for the floorplan view, matched on the instance path
UNIT_COLORS = [
    ("u_link_l",       (0, 200, 200)),
    ("u_link_r",       (0, 120, 160)),
    ("g_lane[0]",      (90, 140, 255)),
    ("g_lane[1]",      (140, 110, 255)),
    ("g_lane[2]",      (190, 90, 240)),
    ("g_lane[3]",      (240, 80, 200)),
    ("u_symbol_align", (250, 250, 120)),
    ("u_window_map",   (255, 170, 40)),
    ("u_profile_acc",  (255, 90, 40)),
    ("u_estimator",    (120, 230, 90)),
    ("u_ta_loop",      (40, 170, 80)),
    ("u_host_if",      (230, 230, 230)),
    ("u_timebase",     (160, 160, 160)),
]
OTHER_UNIT = (110, 90, 70)


def unit_of(name):
    for prefix, color in UNIT_COLORS:
        if name.startswith(prefix + "."):
            return prefix, color
    return "other", OTHER_UNIT


def write_png(path, pixels, width, height):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw.extend(pixels[row * width * 3:(row + 1) * width * 3])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--top", default="top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--by", choices=("type", "unit"), default="type")
    args = parser.parse_args()

    design = json.loads(Path(args.routed).read_text())
    if args.top not in design.get("modules", {}):
        print(f"placement_png: FAIL: module {args.top} not in {args.routed}")
        return 1
    cells = design["modules"][args.top]["cells"]

    # Count used sites per tile and kind
    tiles = {}
    unknown = set()
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            print(f"placement_png: FAIL: cell {name} has no placement")
            return 1
        match = re.match(r"^X(\d+)/Y(\d+)/", bel)
        if not match:
            print(f"placement_png: FAIL: bel {bel} of {name} not understood")
            return 1
        kind = KINDS.get(cell["type"])
        if kind is None:
            unknown.add(cell["type"])
            continue
        if args.by == "unit":
            kind = unit_of(name)[0]
        key = (int(match.group(1)), int(match.group(2)))
        tiles.setdefault(key, {}).setdefault(kind, 0)
        tiles[key][kind] += 1

    # Draw each tile, logic shaded by how full it is
    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = bytearray(bytes(BACKGROUND) * (width * height))
    for (column, row), counts in tiles.items():
        if column >= COLUMNS or row >= ROWS:
            print(f"placement_png: FAIL: tile X{column}/Y{row} outside the device grid")
            return 1
        if args.by == "unit":
            kind = max(counts, key=lambda item: counts[item])
            color = dict(UNIT_COLORS).get(kind, OTHER_UNIT)
        else:
            kind = max(counts, key=lambda item: (item != "logic", counts[item]))
            color = COLORS[kind]
        if kind == "logic":
            fill = min(1.0, counts[kind] / SLICE_SITES)
            color = tuple(int(BACKGROUND[i] + (color[i] - BACKGROUND[i]) * (0.25 + 0.75 * fill)) for i in range(3))
        for y in range(row * SCALE, row * SCALE + SCALE - 1):
            start = (y * width + column * SCALE) * 3
            pixels[start:start + (SCALE - 1) * 3] = bytes(color) * (SCALE - 1)
    write_png(args.out, pixels, width, height)

    total = {}
    for counts in tiles.values():
        for kind, count in counts.items():
            total[kind] = total.get(kind, 0) + count
    summary = ", ".join(f"{kind} {total[kind]}" for kind in sorted(total))
    print(f"placement_png: {len(tiles)} tiles used ({summary}), not drawn: {sorted(unknown)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
