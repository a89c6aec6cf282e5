#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# decode_depth.py  LUT levels into every Gray decode stage
# -----------------------------------------------------------------------------
"""Check the LUT depth in front of each Gray decode stage of a netlist.

Every register of a gray_sync decode stage (cells named <instance>.decode[k].)
is traced back through LUT4 cells to registers, ports and memories. Carry
cells are passed through without a level. The check fails when any stage has
more levels than the limit, and when no stage is found at all.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

STAGE = re.compile(r"^(?P<instance>.+)\.decode\[(?P<stage>\d+)\]\.")
LOGIC = {"LUT4": 1, "CCU2C": 0}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="yosys JSON netlist")
    parser.add_argument("--limit", type=int, default=3, help="most LUT levels allowed")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"decode_depth: FAIL: {len(tops)} top modules in {args.netlist}")
        return 1
    cells = tops[0]["cells"]

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver[bit] = name

    levels = {}

    def depth(name):
        if name in levels:
            return levels[name]
        cell = cells[name]
        if cell["type"] not in LOGIC:
            return 0
        levels[name] = 0
        deepest = 0
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "input":
                continue
            for bit in bits:
                if bit in driver:
                    deepest = max(deepest, depth(driver[bit]))
        levels[name] = deepest + LOGIC[cell["type"]]
        return levels[name]

    worst = defaultdict(int)
    for name, cell in cells.items():
        match = STAGE.match(name)
        if not match or cell["type"] != "TRELLIS_FF":
            continue
        key = (match["instance"], int(match["stage"]))
        worst[key] = max([worst[key]] + [depth(driver[bit]) for port in ("DI", "M")
                                         for bit in cell["connections"].get(port, []) if bit in driver])

    if not worst:
        print(f"decode_depth: FAIL: no Gray decode stage found in {args.netlist}")
        return 1

    failed = 0
    for (instance, stage), count in sorted(worst.items()):
        verdict = "FAIL" if count > args.limit else "ok"
        if count > args.limit:
            failed += 1
        print(f"  {instance:60s} stage {stage}  {count} levels  {verdict}")
    instances = len({instance for instance, _ in worst})
    if failed:
        print(f"decode_depth: FAIL: {failed} stages above {args.limit} LUT levels")
        return 1
    print(f"decode_depth: PASS: {len(worst)} stages of {instances} decodes, "
          f"at most {max(worst.values())} LUT levels (limit {args.limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
