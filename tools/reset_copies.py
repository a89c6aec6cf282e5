#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_copies.py  Check that every reset synchronizer survives synthesis
# -----------------------------------------------------------------------------
"""Check the synthesized netlist for one register per reset synchronizer.

The per-unit resets of a domain are copies of one synchronizer with the same
input, and synthesis merges identical registers unless they are kept. The
instances are read from the top level, and the output of each must be driven
by a register of its own. Any shared driver, missing net or missing driver
fails the check.
"""

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*reset_sync\s*(?:#\s*\(.*?\))?\s*(u_\w+)\s*\((.*)$")
OUTPUT = re.compile(r"\.rst\s*\(\s*(\w+)\s*(?:\[(\d+)\])?\s*\)")


def instances(top_file):
    found = []
    with open(top_file) as handle:
        for number, line in enumerate(handle, 1):
            match = INSTANCE.match(line)
            if not match:
                if re.match(r"^\s*reset_sync\b", line):
                    raise SystemExit(f"reset_copies: FAIL: unparsed instance at {top_file}:{number}")
                continue
            output = OUTPUT.search(match.group(2))
            if not output:
                raise SystemExit(f"reset_copies: FAIL: no .rst connection at {top_file}:{number}")
            index = int(output.group(2)) if output.group(2) is not None else 0
            found.append((match.group(1), output.group(1), index))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="yosys JSON netlist")
    parser.add_argument("--top", default="rtl/top.v")
    args = parser.parse_args()

    wanted = instances(args.top)
    if len(wanted) < 2:
        print(f"reset_copies: FAIL: {len(wanted)} reset_sync instances found in {args.top}")
        return 1

    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"reset_copies: FAIL: {len(tops)} top modules in {args.netlist}")
        return 1
    top = tops[0]

    drivers = {}
    for name, cell in top["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        for bit in cell["connections"].get("Q", []):
            drivers[bit] = name

    errors = []
    owner = {}
    for instance, net, index in wanted:
        if net not in top["netnames"]:
            errors.append(f"{instance}: net {net} not in the netlist")
            continue
        bits = top["netnames"][net]["bits"]
        if index >= len(bits):
            errors.append(f"{instance}: net {net} has no bit {index}")
            continue
        bit = bits[index]
        if bit not in drivers:
            errors.append(f"{instance}: {net}[{index}] is not driven by a register")
            continue
        driver = drivers[bit]
        if driver in owner:
            errors.append(f"{instance}: {net}[{index}] shares its register {driver} with {owner[driver]}")
            continue
        owner[driver] = instance

    for error in errors:
        print(f"reset_copies: FAIL: {error}")
    if errors:
        return 1
    print(f"reset_copies: PASS: {len(wanted)} reset synchronizers, each with its own register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
