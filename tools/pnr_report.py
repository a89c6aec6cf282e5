#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pnr_report.py  Utilization, Fmax and hold of nextpnr runs
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

import device_figures

LOGIC_LINE = re.compile(r"^Info:\s+(Total LUT4s|logic LUTs|carry LUTs|RAM LUTs|RAMW LUTs|Total DFFs):"
                        r"\s+(\d+)/\s*(\d+)\s+(\d+)%$")
DEVICE_LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")
FMAX_LINE = re.compile(r"^(?:Info|ERROR): Max frequency for clock\s+'(.+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
RELATED_FMAX_LINE = re.compile(r"^(?:Info|ERROR): Max frequency for (posedge|negedge) (.+?)\s+-> (posedge|negedge) (.+?)\s*: "
                               r"(-?[0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
CLOCK_DELAY_LINE = re.compile(r"^Info: Clock to clock delay (posedge|negedge) (.+?)\s+-> (posedge|negedge) (.+?)\s*: "
                              r"(-?[0-9.]+) ns$")
DELAY_LINE = re.compile(r"^Info: Max delay (.+?)\s+-> (.+?)\s*: (-?[0-9.]+) ns$")
HOLD_COUNT_LINE = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_PATH_LINE = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for "
                            r"(?:clock '(.+)'|path '(.+)' -> '(.+)'):$")
PATH_STEP_LINE = re.compile(r"^Info:\s+(clk-to-clk|clk-skew|clk-to-q|source|logic|routing|setup|hold)"
                            r"\s+(-?[0-9.]+)\s+(-?[0-9.]+) (Source|Net) ")
PATH_OTHER_LINE = re.compile(r"^Info:\s+(type curr\s+total name|Sink \S+|Defined in:|\S+:\d+\.\d+-\d+\.\d+|"
                             r"-?[0-9.]+ ns logic, -?[0-9.]+ ns routing)$")
REPAIR_COUNT_LINE = re.compile(r"^hold_repair: speed grade (\d), margin ([0-9.]+) ns, least delays, (\d+) arcs checked, "
                               r"(\d+) below margin, (\d+) repaired, (\d+) missed$")
REPAIR_MISS_LINE = re.compile(r"^hold_repair: not repaired: (\S+ -> \S+) (\S+) hold ([-+][0-9.]+) ns: (.+)$")
MOVE_COUNT_LINE = re.compile(r"^hold_move: (\d+) arcs repaired by moving a register$")
MOVE_LINE = re.compile(r"^hold_move: (\S+ -> \S+) (\S+) hold ([-+][0-9.]+) -> ([-+][0-9.]+) ns, (capture|launch) "
                       r"(\S+) moved (X\d+/Y\d+) to (X\d+/Y\d+), setup through it ([-0-9.]+) -> ([-0-9.]+) ns$")
RXC_LINE = re.compile(r"^fix_rxc_route: (\d+) pips, ([0-9.]+) ns, path ([0-9a-f]+), \d+ wires searched$")
FATAL_WARNINGS = ("does not exist in design", "ignoring clock constraint", "unconstrained")

# Each endpoint takes the hold figure of its own pin in the Trellis database,
# with bus indices ignored. A pin the database does not name takes the largest
# figure of its cell type.
HOLD_CELLS = {
    "TRELLIS_FF":  ("SLOGICB", "SCCU2C"),
    "TRELLIS_COMB": ("SDPRAME",),
    "DP16KD":      ("DP16KD:",),
    "MULT18X18D":  ("MULT18X18D:",),
    "IOLOGIC":     ("IOLOGIC:",),
    "SIOLOGIC":    ("IOLOGIC:",),
}

# Clock network of a dedicated clock root, by the type of its driver
NETWORKS = {
    "DCCA":            "primary_clock_skew",
    "DCSC":            "primary_clock_skew",
    "CLKDIVF":         "primary_clock_skew",
    "EHXPLLL":         "primary_clock_skew",
    "ECLKSYNCB":       "edge_clock_skew",
    "TRELLIS_ECLKBUF": "edge_clock_skew",
    "ECLKBRIDGECS":    "edge_clock_skew",
}

SUMMARY_CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL", "DCCA"]


class ParseError(Exception):
    pass


def clock_name(name):
    name = name.replace("$glbnet$", "")
    return name.replace("$TRELLIS_IO_IN", "")


def block_after(lines, header, start=0):
    for index in range(start, len(lines)):
        if lines[index].strip() == header:
            return index + 1
    raise ParseError(f"section '{header}' not found")


# The hold repair routes again after its detours, so the timing that counts
# follows the last routing pass.
def last_routing(lines):
    for index in range(len(lines) - 1, -1, -1):
        if lines[index].strip() == "Info: Routing complete.":
            return index + 1
    raise ParseError("section 'Info: Routing complete.' not found")


def read_logic(lines):
    index = block_after(lines, "Info: Logic utilisation before packing:")
    logic = {}
    while index < len(lines) and not lines[index].startswith("Info: Packing"):
        line = lines[index].rstrip()
        if line and line != "Info:":
            match = LOGIC_LINE.match(line)
            if not match:
                raise ParseError(f"unparsed line in logic utilisation: {line!r}")
            logic[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        index += 1
    for key in ("Total LUT4s", "Total DFFs"):
        if key not in logic:
            raise ParseError(f"logic utilisation has no '{key}' line")
    return logic


def read_device(lines):
    index = block_after(lines, "Info: Device utilisation:")
    device = {}
    while index < len(lines) and lines[index].strip() not in ("", "Info:"):
        match = DEVICE_LINE.match(lines[index].strip().replace("\t", " "))
        if not match:
            raise ParseError(f"unparsed line in device utilisation: {lines[index]!r}")
        device[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        index += 1
    for key in SUMMARY_CELLS:
        if key not in device:
            raise ParseError(f"device utilisation has no {key} line")
    return device


def read_timing(lines):
    start = last_routing(lines)
    fmax = {}
    delays = {}
    index = start
    while index < len(lines):
        line = lines[index].rstrip()
        if line.startswith(("Info: Max frequency", "ERROR: Max frequency")):
            while index < len(lines) and lines[index].strip() not in ("", "Info:"):
                match = FMAX_LINE.match(lines[index].rstrip())
                related = RELATED_FMAX_LINE.match(lines[index].rstrip())
                if match:
                    fmax[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)),
                                                        match.group(3))
                elif related:
                    pair = f"{clock_name(related.group(2))} -> {clock_name(related.group(4))}"
                    fmax[pair] = (float(related.group(5)), float(related.group(7)), related.group(6))
                else:
                    raise ParseError(f"unparsed Fmax line: {lines[index]!r}")
                index += 1
            continue
        if line.startswith("Info: Clock to clock delay"):
            while index < len(lines) and lines[index].strip() not in ("", "Info:"):
                if not CLOCK_DELAY_LINE.match(lines[index].rstrip()):
                    raise ParseError(f"unparsed clock delay line: {lines[index]!r}")
                index += 1
            continue
        if line.startswith("Info: Max delay"):
            while index < len(lines) and lines[index].strip() not in ("", "Info:"):
                match = DELAY_LINE.match(lines[index].rstrip())
                if not match:
                    raise ParseError(f"unparsed crossing line: {lines[index]!r}")
                delays[(clock_name(match.group(1)), clock_name(match.group(2)))] = float(match.group(3))
                index += 1
            continue
        index += 1
    if not fmax:
        raise ParseError("no Fmax lines after routing")
    return fmax, delays


def read_builtin_hold(lines):
    start = last_routing(lines)
    if not any(line.startswith("Info: Critical path report for") for line in lines[start:]):
        raise ParseError("no critical path report after routing, so the built-in hold check did not run")
    found = []
    expected = 0
    index = start
    while index < len(lines):
        line = lines[index].rstrip()
        count = HOLD_COUNT_LINE.match(line)
        if count:
            expected = min(int(count.group(1)), 10)
            index += 1
            continue
        if "Hold/min" not in line:
            index += 1
            continue
        match = HOLD_PATH_LINE.match(line)
        if not match:
            raise ParseError(f"unparsed hold line: {line!r}")
        total = None
        index += 1
        while index < len(lines) and lines[index].strip() not in ("", "Info:"):
            step = PATH_STEP_LINE.match(lines[index].rstrip())
            if step:
                total = float(step.group(3))
            elif not PATH_OTHER_LINE.match(lines[index].rstrip()):
                raise ParseError(f"unparsed line in hold path: {lines[index]!r}")
            index += 1
        if total is None:
            raise ParseError(f"hold path without steps: {line!r}")
        launch = clock_name(match.group(1) or match.group(2))
        capture = clock_name(match.group(1) or match.group(3))
        found.append((launch, capture, total))
    if len(found) != expected:
        raise ParseError(f"hold violation count says {expected} paths shown, found {len(found)}")
    return found


def pin_family(name):
    return name.rstrip("0123456789")


def hold_figures(speed, database):
    path = device_figures.trellis_file(f"ECP5/timing/speed_{speed}/cells.json", database)
    if path is None:
        raise ParseError(f"no Trellis timing database for speed grade {speed}")
    cells = json.loads(path.read_text())
    hold = {}
    for cell_type, prefixes in HOLD_CELLS.items():
        pins = {}
        for name, entries in cells.items():
            if not name.startswith(prefixes):
                continue
            for entry in entries:
                if entry["type"] == "SetupHold":
                    pin = entry["pin"][-1] if isinstance(entry["pin"], list) else entry["pin"]
                    family = pin_family(pin)
                    pins[family] = max(pins.get(family, 0.0), entry["hold"][2] / 1000.0)
        if not pins:
            raise ParseError(f"no hold figure for {cell_type} in {path}")
        hold[cell_type] = (pins, max(pins.values()))
    lut = [entry for entry in cells["SLOGICB"] if entry["type"] == "IOPath" and entry["to_pin"] in ("F0", "F1")]
    if not lut:
        raise ParseError(f"no LUT delay in {path}")
    lut_delay = (min(min(entry["rising"][0], entry["falling"][0]) for entry in lut) / 1000.0,
                 max(max(entry["rising"][2], entry["falling"][2]) for entry in lut) / 1000.0)
    return hold, lut_delay


def sink_delay(nets, net, sink):
    if sink not in nets[net]["sinks"]:
        raise ParseError(f"clock tree has no delay to {sink}")
    delay = nets[net]["sinks"][sink]
    if delay is None:
        if nets[net]["driver"] is None:
            return (0.0, 0.0)
        raise ParseError(f"route of {net} to {sink} not traced")
    return (float(delay[0]), float(delay[1]))


def clock_arrivals(tree, lut_delay, upstream=None):
    nets = tree["nets"]
    upstream = {} if upstream is None else upstream

    # Earliest and latest arrival at a net's driver, and the net it comes from
    def source(name, trail=()):
        if name in upstream:
            return upstream[name]
        if name in trail:
            raise ParseError(f"clock loop through {name}")
        entry = nets[name]
        if entry["type"] != "TRELLIS_COMB":
            upstream[name] = (0.0, 0.0, name)
            return upstream[name]
        found = []
        for port, driver_net in entry["inputs"].items():
            early, late, root = source(driver_net, trail + (name,))
            delay = sink_delay(nets, driver_net, f"{entry['driver']}.{port}")
            found.append((early + delay[0] + lut_delay[0], late + delay[1] + lut_delay[1], root))
        if not found:
            raise ParseError(f"clock {name} is driven by logic without inputs")
        roots = {root for _, _, root in found}
        upstream[name] = (min(item[0] for item in found), max(item[1] for item in found),
                          roots.pop() if len(roots) == 1 else name)
        return upstream[name]

    # Clock pin arrivals per cell, and the earliest of each clock net
    pins = {}
    earliest = {}
    for cell, entry in tree["cells"].items():
        for port, net in entry["clocks"].items():
            early, late, root = source(net)
            delay = sink_delay(nets, net, f"{cell}.{port}")
            pins.setdefault((cell, net), []).append((early + delay[0], late + delay[1]))
            earliest[net] = min(earliest.get(net, early + delay[0]), early + delay[0])
    roots = {net: source(net)[2] for net in earliest}
    return pins, earliest, roots


# Two pins of one fabric clock net share the route up to the wire where their
# routes part, and all of the logic before the net. That part cannot be early
# for the launch and late for the capture at once, so its spread is given
# back to the check.
def shared_spread(tree, upstream, net, launch_cell, capture_cell):
    entry = tree["nets"].get(net)
    if entry is None or entry.get("dedicated") or entry["driver"] is None:
        return 0.0
    trails = entry.get("trails", {})
    launch = [trails[sink] for sink in trails if sink.rpartition(".")[0] == launch_cell]
    capture = [trails[sink] for sink in trails if sink.rpartition(".")[0] == capture_cell]
    if len(launch) != 1 or len(capture) != 1:
        return 0.0
    common = 0.0
    for first, second in zip(launch[0], capture[0]):
        if first[0] != second[0]:
            break
        common = float(first[2]) - float(first[1])
    early, late, _ = upstream[net]
    return common + late - early


# ==== Least data arrival ======================================================

# nextpnr's report gives the least arrival of each endpoint with the largest
# delay of every pip, which hides up to about 0.1 ns on a five-pip route. The
# least arrival is therefore found again here, per launching clock, from the
# least route delay of every data sink (routed_delays.py) and the least cell
# delays of the Trellis database. A cell arc is taken at the least figure of
# its pin families in the database, which can only understate the arrival.
DATA_INPUTS = {
    "TRELLIS_COMB": ("A", "B", "C", "D", "M", "FXA", "FXB", "FCI"),
    "TRELLIS_RAMW": ("A", "B", "C", "D"),
    "MULT18X18D":   ("A", "B", "SIGNEDA", "SIGNEDB", "SOURCEA", "SOURCEB"),
    "IOLOGIC":      ("PADDI",),
    "SIOLOGIC":     ("PADDI",),
}
DATA_CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "SCLK", "ECLK"}


def cell_delays(speed, database):
    path = device_figures.trellis_file(f"ECP5/timing/speed_{speed}/cells.json", database)
    if path is None:
        raise ParseError(f"no Trellis timing database for speed grade {speed}")
    cells = json.loads(path.read_text())
    arcs = {}
    for name, entries in cells.items():
        for entry in entries:
            if entry["type"] != "IOPath" or not isinstance(entry["from_pin"], str):
                continue
            kind = name.split(":")[0]
            key = (kind, pin_family(entry["from_pin"]), pin_family(entry["to_pin"]))
            least = min(entry["rising"][0], entry["falling"][0]) / 1000.0
            arcs[key] = min(arcs.get(key, least), least)
    for key in (("SLOGICB", "CLK", "Q"), ("SLOGICB", "A", "F"), ("SCCU2C", "FCI", "FCO"), ("SDPRAME", "WCK", "F"),
                ("DP16KD", "CLKA", "DOA"), ("DP16KD", "CLKB", "DOB"), ("MULT18X18D", "A", "P"),
                ("IOLOGIC", "CLK", "RXDATA")):
        if key not in arcs:
            raise ParseError(f"no {key[1]} to {key[2]} delay of {key[0]} in {path}")
    return arcs


def comb_delay(arcs, kind, source, target):
    if kind == "TRELLIS_COMB":
        found = [value for (cell, start, end), value in arcs.items()
                 if cell in ("SLOGICB", "SCCU2C", "SDPRAME") and start == source and end == target]
        if found:
            return min(found)
        return min(value for (cell, start, _), value in arcs.items()
                   if cell in ("SLOGICB", "SCCU2C", "SDPRAME") and start not in ("CLK", "WCK"))
    if kind == "MULT18X18D":
        return min(value for (cell, start, _), value in arcs.items() if cell == "MULT18X18D" and start != "CLK")
    return 0.0


def least_arrivals(tree, arcs, pins):
    if "data" not in tree or "kinds" not in tree:
        raise ParseError("routed delays have no data nets (written by an older tools/routed_delays.py)")
    data = tree["data"]
    kinds = tree["kinds"]
    clocks = tree["cells"]
    registers = tree.get("registers", {})
    inputs = {}
    for name, entry in data.items():
        for sink in entry["sinks"]:
            cell, _, port = sink.rpartition(".")
            inputs.setdefault(cell, []).append((name, sink, port))

    def cell_clocks(cell, pins):
        entry = clocks.get(cell, {}).get("clocks", {})
        return {entry[pin] for pin in pins if pin in entry}

    def sink_least(name, sink):
        delay = data[name]["sinks"][sink]
        if delay is None:
            raise ParseError(f"route of {name} to {sink} not traced")
        return float(delay[0])

    arrival = {}
    state = {}

    # Least arrival at each net's driver, per launching clock
    def net_arrival(name):
        if state.get(name) == "done":
            return arrival[name]
        if state.get(name) == "open":
            raise ParseError(f"combinational loop through net {name} in the least arrival")
        state[name] = "open"
        cell, _, port = data[name]["driver"].rpartition(".")
        kind = kinds.get(cell)
        if kind is None:
            raise ParseError(f"no cell type for {cell}")
        family = pin_family(port)
        found = {}

        # Each launch counts from the earliest edge at the cell's own clock pin
        def launch(clock_pins, delay):
            for clock in cell_clocks(cell, clock_pins):
                edge = min(early for early, _ in pins[(cell, clock)]) + delay
                found[clock] = min(found.get(clock, edge), edge)

        if kind == "TRELLIS_FF":
            launch(("CLK",), arcs[("SLOGICB", "CLK", "Q")])
        elif kind == "DP16KD":
            # A wide read port drives DOA and DOB from one clock, so both clocks launch both
            launch(("CLKA", "CLKB"), min(arcs[("DP16KD", "CLKA", "DOA")], arcs[("DP16KD", "CLKB", "DOB")]))
        elif kind in ("IOLOGIC", "SIOLOGIC") and family != "INDD":
            launch(("CLK", "SCLK", "ECLK"), arcs[("IOLOGIC", "CLK", "RXDATA")] if family == "RXDATA" else 0.0)
        elif kind == "MULT18X18D" and any(value != "NONE" for value in registers.get(cell, {}).values()):
            launch(("CLK0", "CLK1", "CLK2", "CLK3"), 0.0)
        elif kind in DATA_INPUTS:
            if kind == "TRELLIS_COMB":
                launch(("WCK",), arcs[("SDPRAME", "WCK", "F")])
            for input_net, sink, input_port in inputs.get(cell, []):
                source = pin_family(input_port)
                if source not in DATA_INPUTS[kind] or input_net == name:
                    continue
                delay = sink_least(input_net, sink) + comb_delay(arcs, kind, source, family)
                for clock, time in net_arrival(input_net).items():
                    found[clock] = min(found.get(clock, time + delay), time + delay)
        arrival[name] = found
        state[name] = "done"
        return found

    def endpoint(name, sink, clock):
        if name not in data or sink not in data[name]["sinks"]:
            raise ParseError(f"routed delays have no data sink {sink} on {name}")
        launched = net_arrival(name)
        if clock not in launched:
            return None
        return launched[clock] + sink_least(name, sink)

    return endpoint


# nextpnr's own hold check leaves clock routing out and adds the delay of a
# clock made in logic with the wrong sign, so a late capture clock passes and
# a late launch clock fails. Hold is therefore taken here from the least data
# arrival of the report at the least pip delays and the traced clock routes.
# Pairs of clocks with different roots are crossings and are bounded by
# cdc_delays.py instead.
#
# The tools give no delay inside the global and edge clock networks, so the
# skew figure of the root's network is charged to every check on it. Only an
# input driven by its own cell (the pad path of an IDDR) is exempt, because
# launch and capture share one clock pin there.
def read_hold(report, tree, hold, lut_delay, figures, arcs=None):
    upstream = {}
    pins, earliest, roots = clock_arrivals(tree, lut_delay, upstream)
    least_arrival = least_arrivals(tree, arcs, pins) if arcs else None
    unlaunched = []
    cells = tree["cells"]
    worst = {}
    fallback = set()
    for net in report["detailed_net_timings"]:
        if net["event"] == "<async>":
            continue
        launch_edge, _, launch = net["event"].partition(" ")
        for endpoint in net["endpoints"]:
            if endpoint["event"] == "<async>":
                continue
            capture_edge, _, capture = endpoint["event"].partition(" ")
            if launch not in roots or capture not in roots:
                raise ParseError(f"clock {launch} or {capture} missing from the clock tree")
            if roots[launch] != roots[capture]:
                continue
            if launch_edge != capture_edge or launch_edge != "posedge":
                raise ParseError(f"hold between {net['event']} and {endpoint['event']} is not handled")
            cell = endpoint["cell"]
            if cell not in cells or (cell, capture) not in pins:
                raise ParseError(f"endpoint {cell} has no clock pin on {capture}")
            cell_type = cells[cell]["type"]
            if cell_type not in hold:
                raise ParseError(f"no hold figure for cell type {cell_type} ({cell})")
            pin_holds, largest = hold[cell_type]
            family = pin_family(endpoint["port"])
            if family not in pin_holds:
                fallback.add(f"{cell_type}.{family}")
            pin_hold = pin_holds.get(family, largest)

            root = tree["nets"][roots[capture]]
            network = 0.0
            if root.get("dedicated") and net["driver"] != cell:
                kind = NETWORKS.get(root["type"])
                if kind is None:
                    raise ParseError(f"no clock network skew figure for a clock driven by {root['type']}")
                network = figures[kind].value

            # The pad path of an I/O cell, timed as launched by its own clock,
            # keeps the report's figure (see the exemption from network skew)
            data = float(endpoint["delay"][0])
            if least_arrival and net["driver"] != cell:
                data = least_arrival(net["net"], f"{cell}.{endpoint['port']}", launch)
                if data is None:
                    unlaunched.append(f"{net['driver']} -> {cell}.{endpoint['port']}")
                    continue
            capture_late = max(late for _, late in pins[(cell, capture)])
            launch_edge_time = 0.0 if least_arrival and net["driver"] != cell else earliest[launch]
            if least_arrival and launch == capture and net["driver"] != cell:
                launch_edge_time += shared_spread(tree, upstream, launch, net["driver"], cell)
            slack = data + launch_edge_time - capture_late - pin_hold - network
            key = (clock_name(launch), clock_name(capture))
            count, failing, best = worst.get(key, (0, [], None))
            path = f"{net['driver']} -> {cell}.{endpoint['port']}"
            if best is None or slack < best[0]:
                best = (slack, path, data, capture_late - launch_edge_time, network)
            if slack < 0:
                failing = failing + [(slack, path)]
            worst[key] = (count + 1, failing, best)
    if unlaunched:
        raise ParseError(f"{len(unlaunched)} endpoints not reached from their launching clock at the least "
                         f"delays, first {unlaunched[0]}")
    if not worst:
        raise ParseError("no register-to-register path for the hold check")
    dedicated = sorted(clock_name(name) for name, entry in tree["nets"].items() if entry.get("dedicated"))
    return worst, dedicated, sorted(fallback)


# Arcs that the repair left short are listed as its misses. The repair runs in
# every place and route and re-timing, so its count line must be there.
def read_repair(lines):
    counts = [REPAIR_COUNT_LINE.match(line.rstrip()) for line in lines if line.startswith("hold_repair: speed grade")]
    if len(counts) != 1 or counts[0] is None:
        raise ParseError(f"expected one hold repair count line, found {len(counts)}")
    misses = []
    for line in lines:
        if line.startswith("hold_repair: not repaired:"):
            match = REPAIR_MISS_LINE.match(line.rstrip())
            if not match:
                raise ParseError(f"unparsed hold repair line: {line!r}")
            misses.append((match.group(1), clock_name(match.group(2)), float(match.group(3)), match.group(4)))
    count = counts[0]
    if int(count.group(6)) != len(misses):
        raise ParseError(f"hold repair counts {count.group(6)} misses, {len(misses)} listed")

    # Moves are counted when the move step ran, and each must be listed
    moves = []
    move_counts = [MOVE_COUNT_LINE.match(line.rstrip()) for line in lines
                   if line.startswith("hold_move: ") and "arcs repaired by moving" in line]
    for line in lines:
        if line.startswith("hold_move: ") and "arcs repaired by moving" not in line:
            match = MOVE_LINE.match(line.rstrip())
            if not match:
                raise ParseError(f"unparsed hold move line: {line!r}")
            moves.append(match.groups())
    if len(move_counts) > 1 or None in move_counts:
        raise ParseError(f"expected at most one hold move count line, found {len(move_counts)}")
    if move_counts and int(move_counts[0].group(1)) != len(moves):
        raise ParseError(f"hold move counts {move_counts[0].group(1)} moves, {len(moves)} listed")
    return count, misses, moves


def read_rxc(lines):
    found = []
    for line in lines:
        if line.startswith("fix_rxc_route: ") and " pips, " in line:
            match = RXC_LINE.match(line.rstrip())
            if not match:
                raise ParseError(f"unparsed RXC route line: {line!r}")
            found.append((int(match.group(1)), float(match.group(2)), match.group(3)))
    if len(found) != 1:
        raise ParseError(f"expected one RXC route line, found {len(found)}")
    return found[0]


ROUTER1_LINE = re.compile(r"Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|")
ROUTER2_LINE = re.compile(r"Info:\s+iter=(\d+)\s+wires=(\d+)\s+overused=(\d+)\s+overuse=(\d+)\s+archfail=(\S+)")


def unfinished(lines, time_limit):
    """Summary lines of a run that stopped before the end of routing."""
    out = [f"Run did not finish" + (f" within the {time_limit}-minute limit" if time_limit else "")]
    if not any(line.startswith("Info: Routing") for line in lines):
        out.append("  stopped before routing")
        return out
    router1 = [ROUTER1_LINE.match(line) for line in lines]
    router1 = [match for match in router1 if match]
    router2 = [ROUTER2_LINE.match(line) for line in lines]
    router2 = [match for match in router2 if match]
    if router1:
        last = router1[-1]
        low = min(int(match.group(6)) for match in router1)
        out.append(f"  router1 after {last.group(1)} iterations and {float(last.group(8)) / 60:.0f} min: "
                   f"{last.group(6)} arcs left (fewest {low}), {last.group(4)} of the last {int(last.group(4)) + int(last.group(5))} arcs routed with rip-up")
    elif router2:
        last = router2[-1]
        out.append(f"  router2 after {last.group(1)} iterations: {last.group(3)} wires overused, "
                   f"total overuse {last.group(4)}, {last.group(2)} wires")
    else:
        raise ParseError("routing started but no router progress line was parsed")
    return out


# The hold repair stops nextpnr only when it cannot check at all (a missing
# figure or an untraced route), before the timing report is written. The
# summary then gives the reason and the routed Fmax printed before the repair.
def hold_repair_stop(lines):
    if not any(line.startswith("hold_repair: FAIL:") for line in lines):
        return None
    out = ["Run stopped by the hold repair after routing"]
    out += ["  " + line[len("hold_repair: "):] for line in lines
            if line.startswith(("hold_repair: route not traced:", "hold_repair: FAIL:"))]
    start = last_routing(lines)
    fmax = [line for line in lines[start:] if "Max frequency for clock" in line]
    if fmax:
        out.append("  routed Fmax before the repair:")
        out += ["    " + re.sub(r"^(Info|ERROR): Max frequency for clock\s+", "", line) for line in fmax]
    return out


# A run without a timing report still gets its summary file, and fails
def stop_summary(summary, args, reason):
    if args.out:
        Path(args.out).write_text(f"# Generated by tools/pnr_report.py from {Path(args.log).name}\n\n"
                                  + "\n".join(summary) + "\n")
    print("\n".join(summary))
    raise ParseError(reason)


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=("pack", "route"), required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report")
    parser.add_argument("--out")
    parser.add_argument("--ooc", action="store_true")
    parser.add_argument("--expect-clock", action="append", default=[])
    parser.add_argument("--delays", help="output of tools/routed_delays.py for the hold check")
    parser.add_argument("--speed", help="speed grade, for the hold figures of the Trellis database")
    parser.add_argument("--trellis-db")
    parser.add_argument("--time-limit", type=int, help="minutes the run was given, for the summary")
    parser.add_argument("--figures", help="figure table, flow/device_figures.tsv by default")
    parser.add_argument("--routed-log", help="log of the run that placed and routed, when --log is a re-timing")
    parser.add_argument("--largest-delays", action="store_true",
                        help="hold from the largest pip delays, as nextpnr reports it, for comparison only")
    args = parser.parse_args()

    out = []
    try:
        lines = Path(args.log).read_text().splitlines()
        finished = any(line.strip() == "Info: Program finished normally." for line in lines)
        errors = [line for line in lines if line.startswith("ERROR:")]
        timing_errors = [line for line in errors
                         if FMAX_LINE.match(line) or RELATED_FMAX_LINE.match(line) or HOLD_PATH_LINE.match(line)]
        stopped = hold_repair_stop(lines)
        if stopped:
            stop_summary(stopped, args, "the hold repair stopped the run")
        if not finished and len(errors) != len(timing_errors):
            raise ParseError(f"nextpnr stopped: {[line for line in errors if line not in timing_errors]}")
        if not finished and not timing_errors:
            stop_summary(unfinished(lines, args.time_limit), args, "nextpnr did not finish")
        warnings = [line for line in lines if line.startswith("Warning:")]
        for line in warnings:
            if any(text in line for text in FATAL_WARNINGS):
                raise ParseError(f"constraint not applied: {line}")

        routed_lines = Path(args.routed_log).read_text().splitlines() if args.routed_log else lines
        logic = read_logic(routed_lines)
        device = read_device(routed_lines)
        out.append("Utilization")
        out.append(f"  {'LUT4':<12}{logic['Total LUT4s'][0]:>8} / {logic['Total LUT4s'][1]:<8}")
        out.append(f"  {'DFF':<12}{logic['Total DFFs'][0]:>8} / {logic['Total DFFs'][1]:<8}")
        for key in SUMMARY_CELLS:
            out.append(f"  {key:<12}{device[key][0]:>8} / {device[key][1]:<8}")

        status = 0
        if args.stage == "route":
            fmax, delays = read_timing(lines)

            # A re-timed design loses the clock constraints on its promoted
            # nets, so every target is taken from the routed run instead.
            if args.routed_log:
                routed_fmax, _ = read_timing(routed_lines)
                for clock in list(fmax):
                    if clock not in routed_fmax:
                        raise ParseError(f"clock {clock} of the re-timing is not in the routed run")
                    achieved, _, _ = fmax[clock]
                    target = routed_fmax[clock][1]
                    fmax[clock] = (achieved, target, "PASS" if achieved >= target else "FAIL")
            if args.report:
                report = json.loads(Path(args.report).read_text())
                for key in ("fmax", "utilization"):
                    if key not in report:
                        raise ParseError(f"report has no {key} section")
                reported = {clock_name(name) for name in report["fmax"]}
                if reported != {clock for clock in fmax if " -> " not in clock}:
                    raise ParseError(f"log and report list different clocks: {sorted(reported ^ set(fmax))}")
            for clock in args.expect_clock:
                if clock not in fmax:
                    raise ParseError(f"no Fmax for clock {clock}")
            builtin = read_builtin_hold(lines)
            if not args.report or not args.delays or not args.speed:
                raise ParseError("the hold check needs --report, --delays and --speed")
            hold, lut_delay = hold_figures(args.speed, args.trellis_db)
            figures = device_figures.load(args.figures, args.speed, sorted(set(NETWORKS.values())))
            report = json.loads(Path(args.report).read_text())
            if "detailed_net_timings" not in report:
                raise ParseError("report has no detailed_net_timings section (run with --detailed-timing-report)")
            basis = "largest" if args.largest_delays else "least"
            arcs = None if args.largest_delays else cell_delays(args.speed, args.trellis_db)
            worst, dedicated, fallback = read_hold(report, json.loads(Path(args.delays).read_text()), hold,
                                                   lut_delay, figures, arcs)
            for clock in fmax:
                if " -> " not in clock and (clock, clock) not in worst:
                    raise ParseError(f"no hold figure for clock {clock}")
            out.append("")
            out.append("Fmax (MHz)")
            out.append(f"  {'clock':<20}{'achieved':>10}{'target':>10}  result")
            for clock in sorted(fmax):
                achieved, target, result = fmax[clock]
                out.append(f"  {clock:<20}{achieved:>10.2f}{target:>10.2f}  {result}")
                if result != "PASS":
                    status = 2
            out.append("")
            out.append(f"Hold, worst routed slack at the {basis} delays (ns), speed grade {args.speed}")
            out.append(f"  {'launch':<20}{'capture':<20}{'endpoints':>10}{'failing':>8}{'data':>8}{'skew':>8}"
                       f"{'network':>8}{'slack':>8}  result")
            for (launch, capture), (count, failing, (slack, path, data, skew, network)) in sorted(worst.items()):
                result = "PASS" if slack >= 0 else "FAIL"
                out.append(f"  {launch:<20}{capture:<20}{count:>10}{len(failing):>8}{data:>8.2f}{skew:>8.2f}"
                           f"{network:>8.2f}{slack:>8.2f}  {result}")
                out.append(f"      {path}")
                for failing_slack, failing_path in sorted(failing)[1:10]:
                    out.append(f"      {failing_slack:.2f}  {failing_path}")
                if result != "PASS":
                    status = 2
            if dedicated:
                out.append("  clock network skew charged on " + ", ".join(dedicated))
            for kind in sorted(figures):
                out.append(f"  {kind} {figures[kind].value:.3f} ns, {figures[kind].label()}")
            if fallback:
                out.append("  largest hold figure of the cell type taken for " + ", ".join(fallback))
            out.append(f"  nextpnr hold check: {len(builtin)} violations shown")
            for launch, capture, total in builtin:
                out.append(f"    {launch} -> {capture}  {total:.2f}")
                status = 2
            # An out-of-context run has no repair step unless it was given one
            if not args.ooc or any(line.startswith("hold_repair: speed grade") for line in lines):
                count, misses, moves = read_repair(lines)
                out.append("")
                out.append("Hold repair")
                out.append(f"  {count.group(4)} arcs below the {float(count.group(2)):.3f} ns margin at the least delays, "
                           f"{count.group(5)} repaired, {count.group(6)} missed")
                out.append(f"  {len(moves)} of the repaired arcs by moving a register")
                for label, clock, before, after, role, cell, old, new, setup_before, setup_after in moves:
                    out.append(f"  moved   {clock_name(clock)}  {before} -> {after}  {label}: {role} {old} to {new}, "
                               f"setup through it {setup_before} -> {setup_after} ns")
                for label, clock, slack, reason in misses:
                    out.append(f"  missed  {clock}  {slack:+.3f}  {label}: {reason}")
            out.append("")
            out.append("Crossings, worst routed path (ns)")
            for (source, destination), delay in sorted(delays.items()):
                out.append(f"  {source:<28} -> {destination:<28}{delay:>8.2f}")
            if not args.ooc:
                pips, delay, digest = read_rxc(routed_lines)
                out.append("")
                out.append(f"RXC route: {pips} pips, {delay:.3f} ns, path {digest}")
        out.append("")
        out.append(f"Warnings: {len(warnings)}")
        for line in sorted(set(warnings)):
            out.append(f"  {line}")
    except (ParseError, device_figures.FigureError, OSError, ValueError, KeyError) as error:
        print(f"pnr_report: FAIL: {error}")
        return 1

    text = "\n".join(out) + "\n"
    if args.out:
        Path(args.out).write_text(f"# Generated by tools/pnr_report.py from {Path(args.log).name}\n\n" + text)
    print(text, end="")
    if status:
        print("pnr_report: FAIL: timing not met on at least one clock")
    return status


if __name__ == "__main__":
    sys.exit(main())
