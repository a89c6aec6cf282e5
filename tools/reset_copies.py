#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_copies.py  Check the reset synchronizer copies and their placement
# -----------------------------------------------------------------------------
"""Check the reset synchronizer copies in a netlist or a routed design.

With --netlist the synthesized netlist must hold one register per reset
synchronizer. The per-unit resets of a domain are copies of one synchronizer
with the same input, and synthesis merges identical registers unless they are
kept. The instances are read from the top level, and the output of each must
be driven by a register of its own. Any shared driver, missing net or missing
driver fails the check.

The netlist check also reads the LSR of every flop from the files given
with --plain-lsr and --direct-reset. A --plain-lsr flop takes at its LSR only
a reset (a reset synchronizer register or a top-level rst input) or a
constant, so any clear mapped to LSR fails. The output of a local copy, the
OR of its two flops, counts as a reset, and so does any LUT fed only by
resets and constants. A --direct-reset flop may take a
clear from logic at its LSR, but a reset must not reach it through that
logic, because such a path starts at a reset register that serves many cells.

With --routed the last stage of every local reset copy of a FIFO side or of
the report framer must lie within --limit tiles (row plus column distance) of
the median of the cells that it drives. Where the copy's output is the OR of
its two flops (the net local_stage.either), the OR's LUT is the last stage
and the loads are those of that net. The distances of the first stage and of
the plain flop from the last are listed. A copy out of place is a miss
(exit status 2). A copy without a placed cell or load, a copy of other than
two flops, or a design without copies cannot be judged (exit status 1).
"""

import argparse
import json
import re
import sys

COPY     = re.compile(r"^(?P<copy>.+\.(?:local_wr_reset\.copy|local_rd_reset\.copy|local_rd_status\.copy|reset_copy))\..+$")
BEL      = re.compile(r"^X(\d+)/Y(\d+)/")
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


# ---- LSR of the named units ---------------------------------------------------

def source_file(cell):
    source = cell.get("attributes", {}).get("src", "").split("|")[0]
    return source.rsplit(":", 1)[0].rsplit("/", 1)[-1]


def check_lsr(top, plain_files, direct_files):
    plain = {name.rsplit("/", 1)[-1] for name in plain_files}
    direct = {name.rsplit("/", 1)[-1] for name in direct_files}

    drivers = {}
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = name

    resets = set()
    for name, port in top.get("ports", {}).items():
        if port["direction"] == "input" and name.startswith("rst"):
            resets.update(port["bits"])
    for name, cell in top["cells"].items():
        if cell["type"] == "TRELLIS_FF" and source_file(cell) == "reset_sync.v":
            resets.update(cell["connections"].get("Q", []))

    # A local copy's output is the OR of its two flops. Synthesis may repeat
    # the OR in a load's LUT, so a LUT fed by resets and constants only is a
    # reset as well.
    for name, net in top["netnames"].items():
        if name.endswith(".local_stage.either"):
            resets.update(net["bits"])
    grown = True
    while grown:
        grown = False
        for name, cell in top["cells"].items():
            if cell["type"] != "LUT4":
                continue
            output = cell["connections"]["Z"][0]
            inputs = [bit for port in "ABCD" for bit in cell["connections"].get(port, [])
                      if not isinstance(bit, str)]
            if output not in resets and inputs and all(bit in resets for bit in inputs):
                resets.add(output)
                grown = True

    # Reset reached through combinational cells, stopping at every flop
    def reaches_reset(bit):
        seen, pending = set(), [bit]
        while pending:
            bit = pending.pop()
            if bit in resets:
                return True
            if isinstance(bit, str) or bit in seen or bit not in drivers:
                continue
            seen.add(bit)
            cell = top["cells"][drivers[bit]]
            if cell["type"] in ("TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4"):
                continue
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "input":
                    pending.extend(bits)
        return False

    errors, checked = [], 0
    for name, cell in sorted(top["cells"].items()):
        if cell["type"] != "TRELLIS_FF":
            continue
        unit = source_file(cell)
        if unit not in plain and unit not in direct:
            continue
        checked += 1
        lsr = cell["connections"].get("LSR", ["0"])[0]
        if isinstance(lsr, str) or lsr in resets:
            continue
        if unit in plain:
            errors.append(f"{name} ({unit}): LSR from logic, not a reset")
        elif reaches_reset(lsr):
            errors.append(f"{name} ({unit}): reset reaches LSR through logic")

    for unit in sorted(plain | direct):
        if not any(cell["type"] == "TRELLIS_FF" and source_file(cell) == unit
                   for cell in top["cells"].values()):
            errors.append(f"no flop from {unit} in the netlist")
    return checked, errors


def check_netlist(netlist, top_file, plain_files=(), direct_files=()):
    wanted = instances(top_file)
    if len(wanted) < 2:
        print(f"reset_copies: FAIL: {len(wanted)} reset_sync instances found in {top_file}")
        return 1

    with open(netlist) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"reset_copies: FAIL: {len(tops)} top modules in {netlist}")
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

    checked, lsr_errors = check_lsr(top, plain_files, direct_files)
    errors += lsr_errors

    for error in errors:
        print(f"reset_copies: FAIL: {error}")
    if errors:
        return 1
    print(f"reset_copies: PASS: {len(wanted)} reset synchronizers, each with its own register")
    if plain_files or direct_files:
        print(f"reset_copies: PASS: {checked} flops of {', '.join(list(plain_files) + list(direct_files))} "
              f"free of reset logic at LSR")
    return 0


# ---- Placement of the local copies -----------------------------------------------

def place(cell):
    match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(match[1]), int(match[2])) if match else None


# The OR's net may be written under another alias, so its LUT is also found
# as the one fed by both flops, the one with the most loads of several
def gate_output(cells, flops, readers):
    outputs = [bit for flop in flops for bit in cells[flop]["connections"].get("Q", [])]
    found = []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_COMB":
            continue
        inputs = {bit for port, bits in cell["connections"].items()
                  if cell.get("port_directions", {}).get(port) == "input" for bit in bits}
        if not set(outputs) <= inputs:
            continue
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    found.append((len(readers.get(bit, ())), name, bit))
    if not found:
        return None
    return sorted(found, key=lambda item: (-item[0], item[1]))[0][2]


def check_routed(routed, limit):
    with open(routed) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        return 1, [f"reset_copies: FAIL: {len(tops)} top modules in {routed}"]
    cells = tops[0]["cells"]

    copies = {}
    for name, cell in cells.items():
        match = COPY.match(name)
        if match and cell["type"] == "TRELLIS_FF":
            copies.setdefault(match["copy"], []).append(name)
    if not copies:
        return 1, [f"reset_copies: FAIL: no local reset copy in {routed}"]

    readers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    readers.setdefault(bit, set()).add(name)

    writers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    writers[bit] = name
    netnames = tops[0].get("netnames", {})

    lines = [f"Local reset copies, placement (limit {limit} tiles)",
             f"  {'copy':64s} {'last':>9s} {'loads':>5s} {'median':>9s} {'distance':>8s} {'first':>5s} "
             f"{'plain':>5s}  result"]
    failed = far = 0
    for copy, flops in sorted(copies.items()):
        problem = None
        plain = None
        if len(flops) != 2:
            problem = f"{len(flops)} flops"
        loads = {}
        either = netnames.get(f"{copy}.local_stage.either")
        bit = either["bits"][0] if either is not None else gate_output(cells, flops, readers)
        if bit is not None:
            # The loads take the OR of the two flops, and its LUT is the last stage
            last = [writers[bit]] if bit in writers else []
            if last:
                loads[last[0]] = readers.get(bit, set())
            held = [flop for flop in flops if ".local_stage.held" in flop]
            if problem is None and len(held) != 1:
                problem = "no single plain flop"
            elif problem is None:
                plain = held[0]
                flops = [flop for flop in flops if flop != plain] + last
        else:
            for flop in flops:
                outside = set()
                for bit in cells[flop]["connections"].get("Q", []):
                    outside |= readers.get(bit, set()) - set(flops)
                loads[flop] = outside
            last = [flop for flop in flops if loads[flop]]
        if problem is None and len(last) != 1:
            problem = "no single last stage"
        if problem is None:
            last = last[0]
            first = [flop for flop in flops if flop != last][0]
            spots = [place(cells[load]) for load in sorted(loads[last])]
            if place(cells[last]) is None or place(cells[first]) is None or None in spots or not spots \
                    or plain is not None and place(cells[plain]) is None:
                problem = "unplaced cell or no load"
        if problem is not None:
            failed += 1
            lines.append(f"  {copy:64s} {problem}  FAIL")
            continue
        columns = sorted(spot[0] for spot in spots)
        rows = sorted(spot[1] for spot in spots)
        median = (columns[len(columns) // 2], rows[len(rows) // 2])
        here, there = place(cells[last]), place(cells[first])
        distance = abs(here[0] - median[0]) + abs(here[1] - median[1])
        apart = abs(here[0] - there[0]) + abs(here[1] - there[1])
        beside = "-"
        if plain is not None:
            beside = str(abs(here[0] - place(cells[plain])[0]) + abs(here[1] - place(cells[plain])[1]))
        verdict = "PASS" if distance <= limit else "FAIL"
        if verdict == "FAIL":
            failed += 1
            far += 1
        lines.append(f"  {copy:64s} {'X%d/Y%d' % here:>9s} {len(spots):5d} {'X%d/Y%d' % median:>9s} "
                     f"{distance:8d} {apart:5d} {beside:>5s}  {verdict}")
    if failed:
        lines.append(f"reset_copies: FAIL: {failed} of {len(copies)} local reset copies out of place")
        return 2 if failed == far else 1, lines
    lines.append(f"reset_copies: PASS: {len(copies)} local reset copies within {limit} tiles of their loads")
    return 0, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="yosys JSON netlist")
    source.add_argument("--routed", help="routed design written by nextpnr")
    parser.add_argument("--top", default="rtl/top.v")
    parser.add_argument("--plain-lsr", nargs="*", default=[],
                        help="source files whose flops take only a reset at LSR")
    parser.add_argument("--direct-reset", nargs="*", default=[],
                        help="source files whose flops take no reset through logic at LSR")
    parser.add_argument("--limit", type=int, default=6, help="largest distance in tiles")
    parser.add_argument("--out", help="file for the placement report")
    args = parser.parse_args()

    if args.netlist:
        return check_netlist(args.netlist, args.top, args.plain_lsr, args.direct_reset)

    status, lines = check_routed(args.routed, args.limit)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("# Generated by tools/reset_copies.py from the routed design\n\n" + text)
    return status


if __name__ == "__main__":
    sys.exit(main())
