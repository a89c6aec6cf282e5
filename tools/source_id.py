#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# source_id.py  Identification registers read from the configuration
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

CELL = re.compile(r"(?:^|\.)g_identity\[(\d+)\]\.lut$")
BEL = re.compile(r"^X(\d+)/Y(\d+)/(SLICE[A-D])\.K([01])$")


def identity_bels(routed, top):
    cells = json.loads(Path(routed).read_text())["modules"][top]["cells"]
    bels = {}
    for name, cell in cells.items():
        match = CELL.search(name)
        if match:
            bels[int(match.group(1))] = cell["attributes"]["NEXTPNR_BEL"]
    if sorted(bels) != list(range(33)):
        raise ValueError(f"identification bits {sorted(bels)} in the routed design, expected 0 to 32")
    return bels


def lut_words(config):
    words = {}
    tile = None
    for line in Path(config).read_text().splitlines():
        if line.startswith(".tile "):
            tile = line.split()[1].split(":")[0]
        elif line.startswith("word: ") and tile is not None:
            _, name, bits = line.split()
            if name.endswith(".INIT") and name.startswith("SLICE"):
                words[(tile, name)] = bits
        elif line.startswith("."):
            tile = None
    return words


def read_identity(bels, words):
    value = 0
    for index, bel in bels.items():
        match = BEL.match(bel)
        if not match:
            raise ValueError(f"bit {index} is placed at {bel}, not in a logic slice")
        x, y, slice_name, lut = match.groups()
        key = (f"R{y}C{x}", f"{slice_name}.K{lut}.INIT")
        if key not in words:
            raise ValueError(f"bit {index}: no {key[1]} in tile {key[0]} of the configuration")
        bits = words[key]
        if bits not in ("0" * 16, "1" * 16):
            raise ValueError(f"bit {index}: {key[0]} {key[1]} is {bits}, not a constant")
        value |= (bits[0] == "1") << index
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="nextpnr --write JSON of the run")
    parser.add_argument("--config", required=True, help="nextpnr --textcfg of the same run")
    parser.add_argument("--top", default="top")
    parser.add_argument("--expect-commit", help="eight hex digits")
    parser.add_argument("--expect-dirty", choices=("0", "1"))
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        value = read_identity(identity_bels(args.routed, args.top), lut_words(args.config))
    except (OSError, ValueError, KeyError) as error:
        print(f"source_id: FAIL: {error}")
        return 1

    commit = value & 0xFFFFFFFF
    dirty = value >> 32
    lines = [f"SOURCE_COMMIT  0x{commit >> 16:04X}_{commit & 0xFFFF:04X}",
             f"RELEASE bit 16 {dirty}"]
    result = "PASS"
    if args.expect_commit is not None and int(args.expect_commit, 16) != commit:
        result = f"FAIL: SOURCE_COMMIT expected {args.expect_commit.lower()}"
    if args.expect_dirty is not None and int(args.expect_dirty) != dirty:
        result = f"FAIL: dirty bit expected {args.expect_dirty}"
    lines.append(f"source_id: {result}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
