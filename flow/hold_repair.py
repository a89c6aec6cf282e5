# -----------------------------------------------------------------------------
# hold_repair.py  Post-route detours for short hold paths
# -----------------------------------------------------------------------------

import heapq
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))

import device_figures
import pnr_report

SPEED       = os.environ.get("HOLD_REPAIR_SPEED")
FIGURES     = os.environ.get("HOLD_REPAIR_FIGURES")
ROUTED_LOG  = os.environ.get("HOLD_REPAIR_ROUTED_LOG")
MARGIN      = float(os.environ.get("HOLD_REPAIR_MARGIN", "0.05"))
STEPS       = os.environ.get("HOLD_REPAIR_STEPS", "detour,move").split(",")
SETUP_GUARD = 0.10
SEARCHES    = ((0.15, 400), (0.3, 4000), (1.0, 25000), (2.0, 50000))
BRANCH_DEPTH = 8
ENDPOINTS   = ("TRELLIS_FF", "DP16KD", "MULT18X18D", "IOLOGIC", "SIOLOGIC", "TRELLIS_RAMW")
CLOCK_PINS  = ("CLK", "ECLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3")


def fail(message):
    raise SystemExit(f"hold_repair: FAIL: {message}")


def ns(delay):
    return ctx.getDelayNS(delay)


# ==== Figures ==================================================================

if SPEED not in ("6", "7", "8"):
    fail(f"HOLD_REPAIR_SPEED must give the speed grade, found {SPEED!r}")
try:
    hold, lut_delay = pnr_report.hold_figures(SPEED, None)
    figures = device_figures.load(FIGURES, SPEED, sorted(set(pnr_report.NETWORKS.values())))
except (pnr_report.ParseError, device_figures.FigureError) as error:
    fail(error)

# Setup figures and the register clock-to-output from the same database
path = device_figures.trellis_file(f"ECP5/timing/speed_{SPEED}/cells.json")
if path is None:
    fail(f"no Trellis timing database for speed grade {SPEED}")
database = json.loads(path.read_text())

setup = {}
for cell_type, prefixes in pnr_report.HOLD_CELLS.items():
    pins = {}
    for name, entries in database.items():
        if name.startswith(prefixes):
            for entry in entries:
                if entry["type"] == "SetupHold":
                    pin = entry["pin"][-1] if isinstance(entry["pin"], list) else entry["pin"]
                    family = pnr_report.pin_family(pin)
                    pins[family] = max(pins.get(family, 0.0), entry["setup"][2] / 1000.0)
    setup[cell_type] = (pins, max(pins.values()) if pins else 0.0)

clock_to_q = [entry for entry in database["SLOGICB"]
              if entry["type"] == "IOPath" and entry["from_pin"] == "CLK" and entry["to_pin"] in ("Q0", "Q1")]
if not clock_to_q:
    fail("no register clock-to-output delay in the database")
clock_to_q_min = min(min(entry["rising"][0], entry["falling"][0]) for entry in clock_to_q) / 1000.0
clock_to_q_max = max(max(entry["rising"][2], entry["falling"][2]) for entry in clock_to_q) / 1000.0

# Input DDR outputs, launched by the I/O logic's own clock pin
clock_to_rxdata = [entry for name, entries in database.items() if name.startswith("IOLOGIC:")
                   for entry in entries
                   if entry["type"] == "IOPath" and entry["from_pin"] == "CLK" and entry["to_pin"].startswith("RXDATA")]
if not clock_to_rxdata:
    fail("no I/O logic clock-to-output delay in the database")
launch_delays = {
    "TRELLIS_FF": (clock_to_q_min, clock_to_q_max),
    "IOLOGIC": (min(min(entry["rising"][0], entry["falling"][0]) for entry in clock_to_rxdata) / 1000.0,
                max(max(entry["rising"][2], entry["falling"][2]) for entry in clock_to_rxdata) / 1000.0),
}
launch_delays["SIOLOGIC"] = launch_delays["IOLOGIC"]

# ==== Clock periods ============================================================

# A re-timed design has lost its clock constraints and shows nextpnr's default
# target, so the targets of the routed run are read from its log instead.
periods = {}
if ROUTED_LOG:
    try:
        routed_fmax, _ = pnr_report.read_timing(Path(ROUTED_LOG).read_text().splitlines())
    except (pnr_report.ParseError, OSError) as error:
        fail(f"routed log {ROUTED_LOG}: {error}")
    for clock, (_, target, _) in routed_fmax.items():
        if " -> " not in clock:
            periods[clock] = 1000.0 / target
else:
    for entry in ctx.timing_result.clock_fmax:
        periods[pnr_report.clock_name(entry.first)] = 1000.0 / entry.second.constraint

# ==== Clock tree ===============================================================

# The tree is written by routed_delays.py before this script runs
try:
    tree = json.loads(Path(os.environ["ROUTED_DELAYS_OUT"]).read_text())
    clock_pins, earliest, roots = pnr_report.clock_arrivals(tree, lut_delay)
except (KeyError, OSError, ValueError, pnr_report.ParseError) as error:
    fail(f"no clock tree: {error}")


def trace(net, wire, pips, source):
    path = []
    while str(wire) != source:
        pip = pips.get(str(wire))
        if pip is None:
            return None
        path.append(pip)
        wire = ctx.getPipSrcWire(pip)
    path.reverse()
    return path


def route_of(net):
    pips = {}
    for wire, binding in net.wires:
        if binding.pip is not None:
            pips[str(wire)] = binding.pip
    return pips


# Hold takes the least delay of every pip and setup the largest, both from
# the speed grade's pip classes. nextpnr's own report sums the largest delays
# for both, which hides up to about 0.1 ns on a five-pip route.
def pip_delay(pip):
    delay = ctx.getPipDelay(pip)
    return ns(delay.minDelay()), ns(delay.maxDelay())


def path_delay(path):
    least = largest = 0.0
    for pip in path:
        low, high = pip_delay(pip)
        least += low
        largest += high
    return least, largest


# ==== Hold and setup of each arc ===============================================

untraced = []


# A distributed RAM takes its write address and data through the RAMW cell of
# its slice. nextpnr gives no arc of RAMW to the script, so an arc into RAMW
# is checked at every write input of the RAM cells that RAMW drives, each
# with its own hold figure and the route inside the slice, as the run summary
# takes them.
def captures(user):
    if user.cell.type != "TRELLIS_RAMW":
        return [(user.cell.name, user.cell.type, pnr_report.pin_family(user.port), (0.0, 0.0))]
    found = []
    for port_name, port in user.cell.ports:
        net = port.net
        if net is None or not str(port.type).endswith("PORT_OUT"):
            continue
        source = str(ctx.getBelPinWire(user.cell.bel, port_name))
        pips = route_of(net)
        for ram in net.users:
            if ram.cell.type != "TRELLIS_COMB" or ram.cell.name not in tree["cells"]:
                continue
            inside = trace(net, ctx.getBelPinWire(ram.cell.bel, ram.port), pips, source)
            if inside is None:
                untraced.append(f"{net.name} -> {ram.cell.name}.{ram.port}")
                continue
            found.append((ram.cell.name, "TRELLIS_COMB", pnr_report.pin_family(ram.port), path_delay(inside)))
    return found


# Only arcs driven straight from a slice register or an input DDR are
# checked. A path through logic carries at least a LUT delay more, and the
# run summary still checks it.
def arc_checks(net, user, route):
    checks = []
    for capture_name, capture_type, family, inside in captures(user):
        total = (route[0] + inside[0], route[1] + inside[1])
        checks += capture_checks(net, capture_name, capture_type, family, total)
    return checks


def capture_checks(net, capture_name, capture_type, family, route):
    route_least, route_largest = route
    driver = net.driver.cell
    launch = tree["cells"].get(driver.name, {}).get("clocks", {}).get("CLK")
    launch_least, launch_largest = launch_delays[driver.type]
    capture_cell = tree["cells"].get(capture_name)
    if launch is None or capture_cell is None or launch not in roots:
        return []
    pin_holds, largest_hold = hold[capture_type]
    pin_setups, largest_setup = setup[capture_type]
    checks = []
    for capture in sorted(set(capture_cell["clocks"].values())):
        if roots.get(capture) != roots[launch]:
            continue
        root = tree["nets"][roots[capture]]
        network = 0.0
        if root.get("dedicated") and driver.name != capture_name:
            kind = pnr_report.NETWORKS.get(root["type"])
            if kind is None:
                fail(f"no clock network skew figure for a clock driven by {root['type']}")
            network = figures[kind].value
        arrivals = clock_pins[(capture_name, capture)]
        capture_early = min(item[0] for item in arrivals)
        capture_late = max(item[1] for item in arrivals)
        launch_late = max(item[1] for item in clock_pins[(driver.name, launch)])
        clock = pnr_report.clock_name(capture)
        if clock not in periods:
            fail(f"no period for clock {clock}")
        launch_early = min(item[0] for item in clock_pins[(driver.name, launch)])
        hold_slack = (launch_least + route_least + launch_early - capture_late
                      - pin_holds.get(family, largest_hold) - network)
        setup_slack = (periods[clock] + capture_early - launch_late - launch_largest - route_largest
                       - pin_setups.get(family, largest_setup) - network)
        checks.append((hold_slack, setup_slack, clock))
    return checks


# ==== Detour search ============================================================

def search(start, goal, downhill, limit, cap, banned=frozenset(), lent=frozenset()):
    goal_name = str(goal)
    best = {str(start): 0.0}
    previous = {}
    taken = set(banned)
    frontier = [(0.0, str(start), start)]
    explored = 0
    while frontier and explored < cap:
        delay, name, wire = heapq.heappop(frontier)
        if delay > best[name]:
            continue
        explored += 1
        pips = ctx.getPipsDownhill(wire) if downhill else ctx.getPipsUphill(wire)
        for pip in pips:
            after = ctx.getPipDstWire(pip) if downhill else ctx.getPipSrcWire(pip)
            after_name = str(after)

            # Cheap tests first, because most wires are reached many times
            if after_name == goal_name or after_name in taken or best.get(after_name, limit) <= delay:
                continue
            if after_name not in lent and not ctx.checkWireAvail(after):
                taken.add(after_name)
                continue
            if not ctx.checkPipAvail(pip):
                continue
            total = delay + ns(ctx.getPipDelay(pip).minDelay())
            if total <= limit and total < best.get(after_name, float("inf")):
                best[after_name] = total
                previous[after_name] = (pip, name, after)
                heapq.heappush(frontier, (total, after_name, after))
    return best, previous


def unwind(previous, name, start):
    pips = []
    while name != start:
        pip, name, _ = previous[name]
        pips.append(pip)
    return pips


def repeats(path, branch):
    wires = [str(ctx.getPipDstWire(pip)) for pip in path]
    return len(set(wires)) != len(wires) or str(branch) in wires


# Shortest paths from the branch wire and into the sink wire meet at one
# free wire, and the first meeting whose least delay covers the need and
# whose largest delay stays within the allowance wins. Most deficits are a
# few tens of ps, so every branch point is tried with a small search before
# any wide one.
#
# Where the sink has a single free way in, both searches pass through it and
# every far meeting repeats a wire. The forward search is then run again
# with the wires of the backward half barred, for the first few meetings.
def meet(branch, sink, need, allowance, span, cap, lent=frozenset()):
    forward, forward_previous = search(branch, sink, True, need + span, cap, lent=lent)
    backward, backward_previous = search(sink, branch, False, need + span, cap, lent=lent)

    meetings = sorted((forward[name] + backward[name], name) for name in forward
                      if name in backward and name != str(branch) and forward[name] + backward[name] >= need)
    retries = 3
    for total, middle in meetings:
        tail = unwind(backward_previous, middle, str(sink))
        path = list(reversed(unwind(forward_previous, middle, str(branch)))) + tail
        if repeats(path, branch):
            if retries == 0:
                continue
            retries -= 1
            barred = {str(ctx.getPipDstWire(pip)) for pip in tail}
            again, again_previous = search(branch, sink, True, need + span, cap, barred, lent)
            if middle not in again or again[middle] + backward[middle] < need:
                continue
            path = list(reversed(unwind(again_previous, middle, str(branch)))) + tail
            if repeats(path, branch):
                continue
        least, largest = path_delay(path)
        if least >= need and largest <= allowance:
            return path
    return None


# ==== Repair ===================================================================

candidates = []
checked = 0
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or (driver.type, net.driver.port) != ("TRELLIS_FF", "Q") and not (
            driver.type in ("IOLOGIC", "SIOLOGIC") and str(net.driver.port).startswith("RXDATA")):
        continue
    pips = route_of(net)
    source = str(ctx.getBelPinWire(driver.bel, net.driver.port))
    for user in net.users:
        if user.cell.type not in ENDPOINTS or user.port in CLOCK_PINS:
            continue
        path = trace(net, ctx.getBelPinWire(user.cell.bel, user.port), pips, source)
        if path is None:
            untraced.append(f"{name} -> {user.cell.name}.{user.port}")
            continue
        checks = arc_checks(net, user, path_delay(path))
        if not checks:
            continue
        checked += 1
        hold_slack = min(check[0] for check in checks)
        if hold_slack < MARGIN:
            candidates.append((hold_slack, name, user.cell.name, user.port, net, user))

# A deficit of a few tens of ps is usually met by one free wire put between
# two wires of the own route, which costs far less than a search. The bump
# of least delay that covers the need and keeps the allowance wins.
def bump(path, first, target, limit):
    own = path[first:]
    wires = [str(ctx.getPipSrcWire(own[0]))] + [str(ctx.getPipDstWire(pip)) for pip in own]
    position = {wire: index for index, wire in enumerate(wires)}
    base_least, base_largest = path_delay(path)
    best = None
    for start in range(len(own)):
        for out_pip in ctx.getPipsDownhill(ctx.getPipSrcWire(own[start])):
            middle = ctx.getPipDstWire(out_pip)
            if str(middle) in position or not ctx.checkPipAvail(out_pip) or not ctx.checkWireAvail(middle):
                continue
            out_least, out_largest = pip_delay(out_pip)
            for back_pip in ctx.getPipsDownhill(middle):
                end = position.get(str(ctx.getPipDstWire(back_pip)))
                if end is None or end <= start or not ctx.checkPipAvail(back_pip):
                    continue
                removed_least, removed_largest = path_delay(own[start:end])
                back_least, back_largest = pip_delay(back_pip)
                least = base_least - removed_least + out_least + back_least
                largest = base_largest - removed_largest + out_largest + back_largest
                if least >= target and largest <= limit and (best is None or least < best[0]):
                    best = (least, own[:start] + [out_pip, back_pip] + own[end:])
    return None if best is None else best[1]


# Branch points for a detour, from the last wire shared with another sink
# back toward the driver. A branch next to a block RAM or I/O input often
# has no free way out, so earlier points of the shared route are tried
# next. The shared wires stay bound, because other sinks still use them.
def branch_points(path, own_count):
    first = len(path) - own_count
    return list(range(first, max(-1, first - BRANCH_DEPTH), -1))


# ==== Moving a neighbour =======================================================

# A register that feeds the next one in its own slice often finds every
# other wire into the sink's input multiplexer, and out of its own output,
# held by other nets. A wire within two pips of the sink or the branch may
# then be taken from a neighbour whose part of the route beyond that wire
# reaches only register inputs checked here. Those inputs are routed again
# from the wire before it, at no less hold than the margin (or than they had)
# and within their setup allowance, or the whole move is undone.
MOVABLE = (int(STRENGTH_NONE), int(STRENGTH_WEAK), int(STRENGTH_STRONG))


# The wire map of a net cannot be iterated inside a comprehension
def bindings_of(net):
    found = {}
    for wire, binding in net.wires:
        found[str(wire)] = binding
    return found


def subtree(net, wire):
    pips = route_of(net)
    children = {}
    for child, pip in pips.items():
        children.setdefault(str(ctx.getPipSrcWire(pip)), []).append(child)
    found = [str(wire)]
    for name in found:
        found += children.get(name, [])
    return found, pips


def arc_state(net, user):
    source = str(ctx.getBelPinWire(net.driver.cell.bel, net.driver.port))
    path = trace(net, ctx.getBelPinWire(user.cell.bel, user.port), route_of(net), source)
    if path is None:
        return None
    route = path_delay(path)
    checks = arc_checks(net, user, route)
    if not checks:
        return None
    return path, route, min(check[0] for check in checks), min(check[1] for check in checks)


def movable(wire, own):
    other = ctx.getBoundWireNet(wire)
    if other is None or other.name == own.name or other.driver.cell is None:
        return None
    driver = other.driver
    if (driver.cell.type, driver.port) != ("TRELLIS_FF", "Q") and not (
            driver.cell.type in ("IOLOGIC", "SIOLOGIC") and str(driver.port).startswith("RXDATA")):
        return None
    binding = bindings_of(other).get(str(wire))
    if binding is None or binding.pip is None or int(binding.strength) not in MOVABLE:
        return None
    wires, _ = subtree(other, wire)
    inside = set(wires)
    users = []
    for user in other.users:
        if user.cell.bel is None or str(ctx.getBelPinWire(user.cell.bel, user.port)) not in inside:
            continue
        if user.cell.type not in ENDPOINTS or user.port in CLOCK_PINS:
            return None
        state = arc_state(other, user)
        if state is None or state[3] <= SETUP_GUARD:
            return None
        users.append((user, state))
    return (other, users) if users else None


def neighbourhood(start, downhill, own):
    lent = {}
    free = 0
    ring = [start]
    for step in range(2):
        following = []
        for wire in ring:
            for pip in ctx.getPipsDownhill(wire) if downhill else ctx.getPipsUphill(wire):
                after = ctx.getPipDstWire(pip) if downhill else ctx.getPipSrcWire(pip)
                if str(after) in lent:
                    continue
                if ctx.checkWireAvail(after):
                    following.append(after)
                    continue
                found = movable(after, own)
                if found is not None:
                    lent[str(after)] = found
        free = len(following)
        ring = following
    return lent, free


# Frees each lent wire of the path, binds the path and routes the
# neighbour's inputs again. Returns the lines to print, or None after
# undoing every change.
def move_neighbours(path, net, lent):
    evicted = []
    for pip in path:
        wire = ctx.getPipDstWire(pip)
        if str(wire) not in lent or ctx.getBoundWireNet(wire) is None:
            continue
        other, users = lent[str(wire)]
        wires, pips = subtree(other, wire)
        bindings = bindings_of(other)
        saved = [(pips[name], bindings[name].strength) for name in wires if name in pips]
        parent = ctx.getPipSrcWire(pips[str(wire)])
        for name in reversed(wires):
            ctx.unbindWire(ctx.getPipDstWire(pips[name]))
        evicted.append((other, users, saved, parent, str(wire)))
    for pip in path:
        ctx.bindPip(pip, net, STRENGTH_STRONG)

    lines = []
    placed = []

    def undo():
        for pip in placed + path:
            ctx.unbindWire(ctx.getPipDstWire(pip))
        for other_net, _, other_saved, _, _ in evicted:
            for saved_pip, strength in other_saved:
                ctx.bindPip(saved_pip, other_net, strength)

    for other, users, saved, parent, wire in evicted:
        for user, (old_path, old_route, old_hold, old_setup) in users:
            index = next(index for index, pip in enumerate(old_path) if str(ctx.getPipSrcWire(pip)) == str(parent))
            kept_least, kept_largest = path_delay(old_path[:index])
            target_least = old_route[0] - max(0.0, old_hold - MARGIN)
            limit_largest = old_route[1] + old_setup - SETUP_GUARD
            sink = ctx.getBelPinWire(user.cell.bel, user.port)
            found = None
            for span, cap in SEARCHES:
                found = meet(parent, sink, target_least - kept_least, limit_largest - kept_largest, span, cap)
                if found is not None:
                    break
            if found is None:
                undo()
                return None
            for pip in found:
                ctx.bindPip(pip, other, STRENGTH_STRONG)
            placed += found

            # A new route that the timing view cannot follow is undone
            state = arc_state(other, user)
            if state is None:
                undo()
                return None
            lines.append(f"hold_repair: moved {other.name} -> {user.cell.name}.{user.port} off {wire}, "
                         f"hold {old_hold:+.3f} -> {state[2]:+.3f} ns, setup {old_setup:.3f} -> {state[3]:.3f} ns")
    return lines


# ==== Repair loop ==============================================================

repaired = 0
misses = []
for listed, name, cell_name, port, net, user in sorted(candidates, key=lambda item: item[:4]):
    pips = route_of(net)
    source = str(ctx.getBelPinWire(net.driver.cell.bel, net.driver.port))
    sink = ctx.getBelPinWire(user.cell.bel, user.port)
    path = trace(net, sink, pips, source)
    route = path_delay(path)
    checks = arc_checks(net, user, route)
    hold_slack = min(check[0] for check in checks)
    setup_slack = min(check[1] for check in checks)
    clock = checks[0][2]
    label = f"{name} -> {cell_name}.{port}"
    if "detour" not in STEPS:
        misses.append((label, clock, hold_slack, "no detour tried"))
        continue
    if setup_slack <= 0:
        misses.append((label, clock, hold_slack, f"setup slack {setup_slack:.3f} ns before repair"))
        continue

    # A neighbour moved for an earlier arc can have been this one
    if hold_slack >= MARGIN:
        print(f"hold_repair: {label} {clock} hold {listed:+.3f} -> {hold_slack:+.3f} ns, "
              f"setup {setup_slack:.3f} -> {setup_slack:.3f} ns, moved as a neighbour of an earlier arc")
        repaired += 1
        continue

    # Wires used by this sink alone, from the sink back to the branch
    shared = set()
    for other in net.users:
        if other.cell.name == cell_name and other.port == port:
            continue
        other_path = trace(net, ctx.getBelPinWire(other.cell.bel, other.port), pips, source) or []
        shared.update(str(ctx.getPipSrcWire(pip)) for pip in other_path)
        shared.update(str(ctx.getPipDstWire(pip)) for pip in other_path)
    own = 0
    for pip in reversed(path):
        if str(ctx.getPipDstWire(pip)) in shared:
            break
        own += 1
    if own == 0:
        misses.append((label, clock, hold_slack, "no wire of the route is used by this sink alone"))
        continue

    # Each branch point keeps the route up to it and must make up the rest
    target_least = route[0] + (MARGIN - hold_slack)
    limit_largest = route[1] + setup_slack - SETUP_GUARD
    if limit_largest - route[1] < target_least - route[0]:
        misses.append((label, clock, hold_slack,
                       f"no detour of at least {target_least - route[0]:.3f} ns more within "
                       f"{limit_largest - route[1]:.3f} ns, so none was searched"))
        continue
    for pip in path[len(path) - own:]:
        ctx.unbindWire(ctx.getPipDstWire(pip))
    found = bump(path, len(path) - own, target_least, limit_largest)
    method = "one wire added"
    points = branch_points(path, own)
    for span, cap in SEARCHES if found is None else []:
        for index in points:
            kept_least, kept_largest = path_delay(path[:index])
            branch = ctx.getPipSrcWire(path[index])
            found = meet(branch, sink, target_least - kept_least, limit_largest - kept_largest, span, cap)
            if found is not None:
                method = f"detour from {len(path) - index} pips before the sink"
                break
        if found is not None:
            break

    # Only then take a wire from a neighbour, at the sink or at a branch point
    moves = []
    if found is None:
        sink_lent, sink_free = neighbourhood(sink, False, net)
        branch_lent = {}
        for span, cap in SEARCHES:
            for index in points:
                kept_least, kept_largest = path_delay(path[:index])
                branch = ctx.getPipSrcWire(path[index])
                if index not in branch_lent:
                    branch_lent[index] = neighbourhood(branch, True, net)[0]
                lent = dict(sink_lent)
                lent.update(branch_lent[index])
                candidate = meet(branch, sink, target_least - kept_least, limit_largest - kept_largest,
                                 span, cap, frozenset(lent))
                if candidate is None:
                    continue
                moves = move_neighbours(candidate, net, lent)
                if moves is not None:
                    found = candidate
                    method = f"detour from {len(path) - index} pips before the sink, {len(moves)} neighbour inputs moved"
                    break
            if found is not None:
                break
        if found is None:
            for pip in path[len(path) - own:]:
                ctx.bindPip(pip, net, STRENGTH_STRONG)
            misses.append((label, clock, hold_slack,
                           f"no detour of at least {target_least - route[0]:.3f} ns more within "
                           f"{limit_largest - route[1]:.3f} ns from {len(points)} branch points, "
                           f"none with a neighbour moved, {sink_free} free and {len(sink_lent)} movable "
                           f"wires two pips before the sink"))
            continue
    else:
        for pip in found:
            ctx.bindPip(pip, net, STRENGTH_STRONG)
    for line in moves:
        print(line)

    new_path = trace(net, sink, route_of(net), source)
    new_route = path_delay(new_path)
    new_checks = arc_checks(net, user, new_route)
    new_hold = min(check[0] for check in new_checks)
    new_setup = min(check[1] for check in new_checks)
    print(f"hold_repair: {label} {clock} hold {hold_slack:+.3f} -> {new_hold:+.3f} ns, "
          f"setup {setup_slack:.3f} -> {new_setup:.3f} ns, route {route[0]:.3f} -> {new_route[0]:.3f} ns, "
          f"{len(path)} -> {len(new_path)} pips, {own} of them its own, {method}")
    if new_hold < MARGIN or new_setup <= 0:
        misses.append((label, clock, new_hold, f"detour left hold {new_hold:.3f} ns, setup {new_setup:.3f} ns"))
        continue
    repaired += 1

for label in untraced[:10]:
    print(f"hold_repair: route not traced: {label}")
if untraced:
    fail(f"{len(untraced)} register arcs without a traceable route")
