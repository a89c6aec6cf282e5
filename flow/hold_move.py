# -----------------------------------------------------------------------------
# hold_move.py  Registers moved to another slice for short hold arcs
# -----------------------------------------------------------------------------

# Run by post_route.py after the detours, in the same namespace as
# hold_repair.py, on the arcs that it left below its margin. The capture
# register of each arc, or failing that its launch register, is moved to a
# free flop site of another tile where it is legal, and its nets are routed
# again. Every arc left short so far had the sink's input multiplexer held by
# other nets, and only a sink in another tile gives the route a new way in.

sys.setrecursionlimit(20000)

MOVE_REACH  = 3
MOVE_ROUNDS = 3
MOVE_SITES  = 40
CONE_LIMIT  = 20000
DATA_PORTS  = ("M", "DI")
SETUP_PORTS = ("A", "B", "C", "D", "M", "DI", "CE", "LSR", "WAD", "WD", "WRE", "FCI")


def location(bel):
    place = ctx.getBelLocation(bel)
    return place.x, place.y, place.z


def apart(one, other):
    return abs(one[0] - other[0]) + abs(one[1] - other[1])


def port_net(cell, name):
    for port_name, port in cell.ports:
        if str(port_name) == name:
            return port.net
    return None


# ==== Largest cell delays ======================================================

largest_arcs = {}
for name, entries in database.items():
    for entry in entries:
        if entry["type"] != "IOPath" or not isinstance(entry["from_pin"], str):
            continue
        key = (name.split(":")[0], pnr_report.pin_family(entry["from_pin"]))
        late = max(entry["rising"][2], entry["falling"][2]) / 1000.0
        largest_arcs[key] = max(largest_arcs.get(key, late), late)

least_arcs = pnr_report.cell_delays(SPEED, None)


def comb_largest(family):
    found = [largest_arcs.get((kind, family)) for kind in ("SLOGICB", "SCCU2C", "SDPRAME")]
    found = [value for value in found if value is not None]
    if not found:
        fail(f"no largest LUT delay from pin {family}")
    return max(found)


ram_launch = max(largest_arcs.get(("DP16KD", "CLKA"), 0.0), largest_arcs.get(("DP16KD", "CLKB"), 0.0))
dpram_launch = largest_arcs.get(("SDPRAME", "WCK"))
if not ram_launch or dpram_launch is None:
    fail("no block or distributed RAM clock-to-output delay in the database")


# ==== Timing around one register ===============================================

# Indexes of the routed delays, made again after every routing pass
def index_tree():
    outputs = {}
    inputs = {}
    for name, entry in tree["data"].items():
        cell, _, _ = entry["driver"].rpartition(".")
        outputs.setdefault(cell, []).append(name)
        for sink in entry["sinks"]:
            sink_cell, _, port = sink.rpartition(".")
            inputs.setdefault(sink_cell, []).append((name, sink, port))
    return outputs, inputs


def clock_root(cell):
    clocks = tree["cells"].get(cell, {}).get("clocks", {})
    found = {roots.get(net) for net in clocks.values()}
    return found.pop() if len(found) == 1 else None


def network_for(root, driver, cell):
    entry = tree["nets"][root]
    if not entry.get("dedicated") or driver == cell:
        return 0.0
    kind = pnr_report.NETWORKS.get(entry["type"])
    if kind is None:
        fail(f"no clock network skew figure for a clock driven by {entry['type']}")
    return figures[kind].value


def period_of(cell):
    clocks = tree["cells"][cell]["clocks"]
    found = [periods.get(pnr_report.clock_name(net)) for net in clocks.values()]
    if None in found or not found:
        fail(f"no period for the clock of {cell}")
    return min(found)


def is_endpoint(cell, port):
    kind = tree["kinds"].get(cell)
    if kind == "TRELLIS_COMB":
        return pnr_report.pin_family(port) in ("WAD", "WD", "WRE")
    if kind == "MULT18X18D":
        return any(value != "NONE" for value in tree["registers"].get(cell, {}).values())
    return kind in ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC")


def setup_figure(cell, port):
    kind = tree["kinds"][cell]
    if kind not in setup:
        fail(f"no setup figure for {kind} ({cell})")
    pins, largest = setup[kind]
    return pins.get(pnr_report.pin_family(port), largest)


# Endpoints reached from a register's output at the largest delays, each with
# the delay from the output pin. None when the cone is larger than the limit
# or passes a cell that the estimate does not model.
def fan_out(cell, outputs):
    found = []
    best = {}
    pending = [(name, 0.0) for name in outputs.get(cell, [])]
    visits = 0
    while pending:
        name, delay = pending.pop()
        visits += 1
        if visits > CONE_LIMIT:
            return None
        for sink, (_, late) in tree["data"][name]["sinks"].items():
            sink_cell, _, port = sink.rpartition(".")
            kind = tree["kinds"].get(sink_cell)
            arrival = delay + late
            if is_endpoint(sink_cell, port):
                found.append((name, sink, arrival))
            elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                step = 0.0 if kind == "TRELLIS_RAMW" else comb_largest(pnr_report.pin_family(port))
                for following in outputs.get(sink_cell, []):
                    if best.get(following, -1.0) < arrival + step:
                        best[following] = arrival + step
                        pending.append((following, arrival + step))
            elif kind == "MULT18X18D":
                return None
    return found


# Latest arrival at the driver of a net after a launch on the given clock root
def arrival_of(name, root, inputs, memo, budget):
    if name in memo:
        return memo[name]
    budget[0] -= 1
    if budget[0] < 0:
        return None
    cell, _, port = tree["data"][name]["driver"].rpartition(".")
    kind = tree["kinds"].get(cell)
    result = float("-inf")
    if kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC", "DP16KD") or (
            kind == "MULT18X18D" and is_endpoint(cell, "A0")):
        if clock_root(cell) == root:
            launch = {"TRELLIS_FF": clock_to_q_max, "DP16KD": ram_launch, "MULT18X18D": 0.0}.get(
                kind, launch_delays.get(kind, (0.0, 0.0))[1])
            result = launch
    elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        if kind == "TRELLIS_COMB" and clock_root(cell) == root:
            result = dpram_launch
        for input_name, sink, input_port in inputs.get(cell, []):
            family = pnr_report.pin_family(input_port)
            if family not in SETUP_PORTS or input_name == name:
                continue
            upstream = arrival_of(input_name, root, inputs, memo, budget)
            if upstream is None:
                return None
            step = 0.0 if kind == "TRELLIS_RAMW" else comb_largest(family)
            result = max(result, upstream + tree["data"][input_name]["sinks"][sink][1] + step)
    elif kind == "MULT18X18D":
        return None
    memo[name] = result
    return result


# Least setup slack of every path into or out of a register, at the largest
# delays and with the clock network charged as the detour repair does
def setup_through(cell):
    outputs, inputs = index_tree()
    root = clock_root(cell)
    if root is None:
        return None
    worst = float("inf")
    memo = {}
    budget = [CONE_LIMIT]
    for name, sink, port in inputs.get(cell, []):
        if pnr_report.pin_family(port) not in SETUP_PORTS:
            continue
        arrival = arrival_of(name, root, inputs, memo, budget)
        if arrival is None:
            return None
        if arrival == float("-inf"):
            continue
        driver = tree["data"][name]["driver"].rpartition(".")[0]
        late = tree["data"][name]["sinks"][sink][1]
        worst = min(worst, period_of(cell) - arrival - late - setup_figure(cell, port)
                    - network_for(root, driver, cell))
    reached = fan_out(cell, outputs)
    if reached is None:
        return None
    for name, sink, delay in reached:
        sink_cell, _, port = sink.rpartition(".")
        if clock_root(sink_cell) != root:
            continue
        worst = min(worst, period_of(sink_cell) - clock_to_q_max - delay - setup_figure(sink_cell, port)
                    - network_for(root, cell, sink_cell))
    return worst


# Hold of every endpoint that a register launches or captures, at the least
# delays, as the run summary takes it
def hold_around(cell):
    outputs, inputs = index_tree()
    sinks = [(name, sink) for name, sink, port in inputs.get(cell, [])
             if pnr_report.pin_family(port) in SETUP_PORTS]
    reached = fan_out(cell, outputs)
    if reached is None:
        return None
    sinks += [(name, sink) for name, sink, _ in reached]
    upstream = {}
    pins, _, tree_roots = pnr_report.clock_arrivals(tree, lut_delay, upstream)
    arrival = pnr_report.least_arrivals(tree, least_arcs, pins)
    holds = {}
    for name, sink in sinks:
        sink_cell, _, port = sink.rpartition(".")
        entry = tree["cells"].get(sink_cell)
        if entry is None or entry["type"] not in hold or not is_endpoint(sink_cell, port):
            continue
        pin_holds, largest = hold[entry["type"]]
        pin_hold = pin_holds.get(pnr_report.pin_family(port), largest)
        driver = tree["data"][name]["driver"].rpartition(".")[0]
        for capture in sorted(set(entry["clocks"].values())):
            root = tree_roots[capture]
            late = max(item[1] for item in pins[(sink_cell, capture)])
            for launch in sorted(clock for clock, clock_root_name in tree_roots.items() if clock_root_name == root):
                data = arrival(name, sink, launch)
                if data is None:
                    continue
                slack = data - late - pin_hold - network_for(root, driver, sink_cell)
                holds[sink] = min(holds.get(sink, slack), slack)
    return holds


# A cone that the routed delays cannot follow refuses the move
def traced(judge, cell):
    try:
        return judge(cell)
    except (pnr_report.ParseError, KeyError, TypeError, RecursionError):
        return None


# ==== Sites ====================================================================

flop_tiles = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_FF":
        place = location(bel)
        flop_tiles.setdefault(place[:2], []).append(bel)


def controls(cell):
    return tuple(None if port_net(cell, name) is None else port_net(cell, name).name
                 for name in ("CLK", "LSR", "CE"))


# A flop shares its clock, LSR and clock enable with the flops of its tile
# half. nextpnr's own check decides, and the nets are compared as well, so
# that a site is never taken on the strength of an unconnected control.
def site_refusal(cell, bel):
    if not ctx.checkBelAvail(bel):
        return "site taken"
    place = location(bel)
    own = controls(cell)
    for other in flop_tiles[place[:2]]:
        occupant = ctx.getBoundBelCell(other)
        if occupant is None or location(other)[2] // 16 != place[2] // 16:
            continue
        if controls(occupant) != own:
            return f"{occupant.name} in the same tile half has other clock, LSR or clock enable"
    home = cell.bel
    strength = cell.belStrength
    if home is not None:
        ctx.unbindBel(home)
    ctx.bindBel(bel, cell, strength)
    valid = ctx.isBelLocationValid(bel, False)
    ctx.unbindBel(bel)
    if home is not None:
        ctx.bindBel(home, cell, strength)
    return None if valid else "not legal for nextpnr"


def neighbours(cell):
    found = []
    for port_name, port in cell.ports:
        net = port.net
        if net is None or str(port_name) == "CLK" or len(net.users) > 32:
            continue
        if net.driver.cell is not None and net.driver.cell.name != cell.name and net.driver.cell.bel is not None:
            found.append(location(net.driver.cell.bel))
        for user in net.users:
            if user.cell.name != cell.name and user.cell.bel is not None:
                found.append(location(user.cell.bel))
    return found


# Free legal sites in other tiles within MOVE_REACH, fewest added tiles to
# the register's other cells first. Each round asks for one more tile
# between the two registers of the arc than the last.
def sites(cell, other, spacing):
    here = location(cell.bel)
    others = neighbours(cell)
    base = sum(apart(here, place) for place in others)
    ranked = []
    for tile, bels in flop_tiles.items():
        distance = apart(here, tile)
        if distance == 0 or distance > MOVE_REACH or apart(tile, other) < spacing:
            continue
        added = sum(apart(tile, place) for place in others) - base
        for bel in bels:
            if ctx.checkBelAvail(bel):
                ranked.append((added, distance, str(bel), bel))
    ranked.sort(key=lambda item: item[:3])
    return [item[3] for item in ranked]


# ==== Moving and undoing =======================================================

def bindings(net):
    found = []
    for wire, binding in net.wires:
        found.append((wire, binding.pip, binding.strength))
    return found


# The old route goes back whole or not at all, because a wire taken by
# another net meanwhile would leave a tree that the router cannot read. A net
# left without it is routed again with the rest.
def rebind(net, saved):
    for wire, pip, _ in saved:
        if not ctx.checkWireAvail(wire) or pip is not None and not ctx.checkPipAvail(pip):
            return False
    for wire, pip, strength in saved:
        if pip is None:
            ctx.bindWire(wire, net, strength)
        else:
            ctx.bindPip(pip, net, strength)
    return True


def route():
    if not ctx.route():
        fail("routing after a register move failed")


# Unbinds the wires that lead to one input pin alone, from the pin back to
# the first wire that another pin of the net also uses
def cut_branch(net, cell, port):
    pin = ctx.getBelPinWire(cell.bel, port)
    kept = set()
    for user in net.users:
        if user.cell.bel is not None and not (user.cell.name == cell.name and str(user.port) == port):
            kept.add(str(ctx.getBelPinWire(user.cell.bel, user.port)))
    pips = {}
    children = {}
    for wire, binding in net.wires:
        if binding.pip is not None:
            pips[str(wire)] = (wire, binding.pip, binding.strength)
            parent = str(ctx.getPipSrcWire(binding.pip))
            children[parent] = children.get(parent, 0) + 1
    removed = []
    name = str(pin)
    while name in pips and name not in kept and children.get(name, 0) == 0:
        wire, pip, strength = pips[name]
        removed.append((wire, pip, strength))
        ctx.unbindWire(wire)
        name = str(ctx.getPipSrcWire(pip))
        children[name] -= 1
    return removed


def detach(cell):
    saved = []
    for port_name, port in cell.ports:
        net = port.net
        if net is None:
            continue
        if port.type == PortType.PORT_OUT:
            saved.append((net, "all", bindings(net)))
            for wire, _, _ in bindings(net):
                if ctx.getBoundWireNet(wire) is not None:
                    ctx.unbindWire(wire)
        else:
            saved.append((net, str(port_name), cut_branch(net, cell, str(port_name))))
    return saved


# nextpnr's router rips up other nets when the moved register's arcs meet
# congestion, and routes ripped that way lose their hold detours. Each arc of
# a moved register is therefore routed here over free wires alone, from the
# sink back to the nearest wire of its own net, at the largest pip delays.
# The clock pin is left to the global router.
def route_arc(net, sink, cap=60000):
    own = set()
    for wire, binding in net.wires:
        own.add(str(wire))
    if str(sink) in own:
        return True
    best = {str(sink): 0.0}
    previous = {}
    frontier = [(0.0, str(sink), sink)]
    explored = 0
    while frontier and explored < cap:
        delay, name, wire = heapq.heappop(frontier)
        if delay > best[name]:
            continue
        explored += 1
        for pip in ctx.getPipsUphill(wire):
            if not ctx.checkPipAvail(pip):
                continue
            before = ctx.getPipSrcWire(pip)
            before_name = str(before)
            if before_name in own:
                path = [pip]
                while name != str(sink):
                    step, name = previous[name]
                    path.append(step)
                for step in path:
                    ctx.bindPip(step, net, STRENGTH_STRONG)
                return True
            if not ctx.checkWireAvail(before):
                continue
            total = delay + ns(ctx.getPipDelay(pip).maxDelay())
            if total < best.get(before_name, float("inf")):
                best[before_name] = total
                previous[before_name] = (pip, name)
                heapq.heappush(frontier, (total, before_name, before))
    return False


def route_moved(cell):
    for port_name, port in cell.ports:
        net = port.net
        if net is None or str(port_name) == "CLK":
            continue
        if port.type == PortType.PORT_OUT:
            source = ctx.getBelPinWire(cell.bel, str(port_name))
            if ctx.getBoundWireNet(source) is None:
                if not ctx.checkWireAvail(source):
                    return False
                ctx.bindWire(source, net, STRENGTH_STRONG)
            for user in net.users:
                if user.cell.bel is not None and not route_arc(net, ctx.getBelPinWire(user.cell.bel, user.port)):
                    return False
        elif net.driver.cell is not None and not route_arc(net, ctx.getBelPinWire(cell.bel, str(port_name))):
            return False
    return True


def move(cell, bel):
    old = cell.bel
    strength = cell.belStrength
    saved = detach(cell)
    ctx.unbindBel(old)
    ctx.bindBel(bel, cell, strength)
    return {"cell": cell, "old": old, "new": bel, "strength": strength, "saved": saved}


# Wires whose pip starts at a wire the net no longer holds are unbound, so
# that the router finds a whole tree. The spine wires of a global clock are
# never bound, so its nets are left to the global router as they are.
def prune(net):
    if net.driver.cell is not None and net.driver.cell.type in ("DCCA", "DCSC"):
        return
    while True:
        held = set()
        for wire, binding in net.wires:
            held.add(str(wire))
        loose = []
        for wire, binding in net.wires:
            if binding.pip is not None and str(ctx.getPipSrcWire(binding.pip)) not in held:
                loose.append(wire)
        if not loose:
            return
        for wire in loose:
            ctx.unbindWire(wire)


def undo(change):
    cell = change["cell"]
    for net, port, _ in change["saved"]:
        if port == "all":
            for wire, _, _ in bindings(net):
                if ctx.getBoundWireNet(wire) is not None:
                    ctx.unbindWire(wire)
        else:
            cut_branch(net, cell, port)
    ctx.unbindBel(cell.bel)
    ctx.bindBel(change["old"], cell, change["strength"])
    for net, _, saved in change["saved"]:
        rebind(net, saved)
        prune(net)


def refresh():
    global tree, clock_pins, earliest, roots
    exec(compile((tools / "routed_delays.py").read_text(), str(tools / "routed_delays.py"), "exec"), globals())
    tree = json.loads(Path(os.environ["ROUTED_DELAYS_OUT"]).read_text())
    clock_pins, earliest, roots = pnr_report.clock_arrivals(tree, lut_delay)


def fmax_now():
    found = {}
    for entry in ctx.timing_result.clock_fmax:
        found[pnr_report.clock_name(entry.first)] = entry.second.achieved
    return found


def arc_hold(net_name, cell_name, port):
    net = ctx.nets[net_name]
    for user in net.users:
        if user.cell.name == cell_name and str(user.port) == port:
            state = arc_state(net, user)
            return None if state is None else (state[2], state[3])
    return None


# ==== Move repair ==============================================================

def movable(cell):
    if cell is None or cell.type != "TRELLIS_FF" or cell.bel is None:
        return "not a slice flop"
    if int(cell.belStrength) > int(STRENGTH_STRONG):
        return "placed by the floorplan or a reset copy"
    clock = port_net(cell, "CLK")
    if clock is None or not tree["nets"].get(clock.name, {}).get("dedicated"):
        return "not on a global clock"
    data = port_net(cell, "DI")
    if data is not None and data.driver.cell is not None and data.driver.cell.bel is not None \
            and location(data.driver.cell.bel)[:2] == location(cell.bel)[:2]:
        return "fed by a LUT of its own slice"
    return None


def move_repair(pending):
    lines = []
    repaired_labels = set()
    tried = {}
    reasons = {}
    for round_number in range(MOVE_ROUNDS):
        before_fmax = fmax_now()
        changes = []
        taken = set()

        # A site left by a register of this round is kept for its undo
        vacated = set()
        for label, clock, slack in pending:
            if label in repaired_labels:
                continue
            net_name, _, sink = label.partition(" -> ")
            cell_name, _, port = sink.rpartition(".")
            net = ctx.nets[net_name]
            capture = ctx.cells[cell_name]
            launch = net.driver.cell
            choice = None
            for role, cell, other in (("capture", capture, launch), ("launch", launch, capture)):
                refusal = movable(cell)
                if refusal is not None:
                    reasons.setdefault(label, []).append(f"{role} {refusal}")
                    continue
                if cell.name in taken:
                    continue
                setup_before = traced(setup_through, cell.name)
                hold_before = traced(hold_around, cell.name)
                if setup_before is None or hold_before is None:
                    reasons.setdefault(label, []).append(f"{role} cone not traced within {CONE_LIMIT} nets")
                    continue
                far = location(other.bel) if other is not None and other.bel is not None else location(cell.bel)
                for bel in sites(cell, far, round_number + 1):
                    if str(bel) in tried.setdefault(cell.name, set()) or str(bel) in vacated:
                        continue
                    if site_refusal(cell, bel) is None:
                        choice = (role, cell, bel, setup_before, hold_before)
                        break
                if choice is not None:
                    break
                reasons.setdefault(label, []).append(f"{role} has no legal free site within {MOVE_REACH} tiles")
            if choice is None:
                continue
            role, cell, bel, setup_before, hold_before = choice
            tried[cell.name].add(str(bel))
            taken.add(cell.name)
            before = location(cell.bel)
            vacated.add(str(cell.bel))
            change = move(cell, bel)
            change.update(label=label, clock=clock, slack=slack, role=role, before=before,
                          setup_before=setup_before, hold_before=hold_before,
                          net=net_name, sink_cell=cell_name, port=port)
            changes.append(change)
        # Arcs that find no free path are undone before nextpnr routes
        routed = []
        for change in changes:
            if route_moved(change["cell"]):
                routed.append(change)
            else:
                reasons.setdefault(change["label"], []).append(
                    f"{change['role']} to {change['new']}: no free route for its nets, undone")
                undo(change)
        changes = routed
        if not changes:
            continue

        route()
        refresh()

        # Judged one by one, then every clock against its target
        kept = []
        undone = []
        for change in changes:
            cell = change["cell"]
            arc = arc_hold(change["net"], change["sink_cell"], change["port"])
            setup_after = traced(setup_through, cell.name)
            hold_after = traced(hold_around, cell.name)
            problem = None
            if arc is None:
                problem = "arc not traced after the move"
            elif arc[0] < MARGIN:
                problem = f"hold {arc[0]:+.3f} ns after the move"
            elif arc[1] <= 0:
                problem = f"arc setup {arc[1]:.3f} ns after the move"
            elif setup_after is None or hold_after is None:
                problem = "cone not traced after the move"
            elif setup_after < min(change["setup_before"], SETUP_GUARD):
                problem = f"setup through the register {change['setup_before']:.3f} -> {setup_after:.3f} ns"
            else:
                for sink, slack in hold_after.items():
                    if sink == f"{change['sink_cell']}.{change['port']}":
                        continue
                    if slack < min(change["hold_before"].get(sink, MARGIN), MARGIN):
                        problem = f"hold of {sink} {change['hold_before'].get(sink, float('nan')):+.3f} -> {slack:+.3f} ns"
                        break
            if problem is None:
                kept.append((change, arc, setup_after))
            else:
                undone.append((change, problem))

        after_fmax = fmax_now()
        slower = [clock for clock, achieved in after_fmax.items()
                  if clock in periods and achieved < 1000.0 / periods[clock] <= before_fmax.get(clock, 0.0)]
        if slower:
            undone += [(change, f"{', '.join(sorted(slower))} below target after the moves") for change, _, _ in kept]
            kept = []

        for change, problem in undone:
            reasons.setdefault(change["label"], []).append(
                f"{change['role']} to {change['new']}: {problem}, undone")
            undo(change)
        if undone:
            route()
            refresh()

        for change, arc, setup_after in kept:
            after = location(change["cell"].bel)
            repaired_labels.add(change["label"])
            lines.append(f"hold_move: {change['label']} {change['clock']} hold {change['slack']:+.3f} -> "
                         f"{arc[0]:+.3f} ns, {change['role']} {change['cell'].name} moved "
                         f"X{change['before'][0]}/Y{change['before'][1]} to X{after[0]}/Y{after[1]}, "
                         f"setup through it {change['setup_before']:.3f} -> {setup_after:.3f} ns")
    return repaired_labels, reasons, lines
