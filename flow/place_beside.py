# -----------------------------------------------------------------------------
# place_beside.py  Reset copies and RAM landing flops moved beside their cells
# -----------------------------------------------------------------------------

# Run by nextpnr after placement (--pre-route), with ctx bound to the design.
# A local reset copy drives a handful of FIFO or framer cells, and the placer
# weighs it little: on one seed it left the receive FIFO's copy 34 rows from
# the FIFO. The last stage of each copy is a plain flop, legal in most
# slices, and is moved to the nearest legal flop site to the median of the
# cells it drives. A last stage that finds no site within REACH tiles is left
# at the nearest one found, and fails the placement check of the run
# (tools/reset_copies.py).
#
# The first stage stays where the placer put it. Its data input is the
# constant 0, and with it moved beside the receive MAC's last stage the
# router found no route for one arc of the constant net, so host_if failed
# to route on all three seeds. Left in place, all three routed.
#
# A copy whose output is the OR of its two flops drives its loads from the
# OR's LUT (the kept net local_stage.either), and the plain flop drives that
# LUT. The LUT is then placed as the last stage was, and the plain flop at
# the nearest legal flop site to the LUT.
#
# The landing flops of a paced FIFO read take a block RAM output, 4.1 ns
# after the clock at grade 8, and feed only the output register. Placed
# between the two they left too little of an eth_tx cycle for the route from
# the block, so each goes to the nearest legal flop site to its block.

import re

COPY    = re.compile(r"^(?P<copy>.+\.(?:local_wr_reset\.copy|local_rd_reset\.copy|local_rd_status\.copy|reset_copy))\..+$")
LANDING = re.compile(r"^.+\.landing_stage\.rd_landed\w*$")
REACH   = 6
SEARCH  = 30
MOVE    = 2
CROWD   = 2


def fail(message):
    raise SystemExit(f"place_beside: {message}")


def location(bel):
    place = ctx.getBelLocation(bel)
    return place.x, place.y


def output_users(cell):
    users = []
    for port_name, port in cell.ports:
        if port.net is None or port.type != PortType.PORT_OUT:
            continue
        for user in port.net.users:
            users.append(str(user.cell.name))
    return users


# ---- Copies --------------------------------------------------------------------

copies = {}
for name, cell in ctx.cells:
    match = COPY.match(name)
    if match and str(cell.type) == "TRELLIS_FF":
        copies.setdefault(match["copy"], []).append(name)

if not copies:
    fail("no local reset copy found")

flop_sites = {}
lut_sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_FF":
        flop_sites.setdefault(location(bel), []).append(bel)
    elif str(ctx.getBelType(bel)) == "TRELLIS_COMB":
        lut_sites.setdefault(location(bel), []).append(bel)

def apart(one, other):
    return abs(one[0] - other[0]) + abs(one[1] - other[1])


def by_distance(target, reach, sites=flop_sites):
    for site in sorted(sites, key=lambda site: (apart(site, target), site)):
        if apart(site, target) > reach:
            break
        yield site


# Nearest free site to the target where the cell is legal
def nearest(target, cell, reach=SEARCH):
    sites = lut_sites if str(cell.type) == "TRELLIS_COMB" else flop_sites
    for site in by_distance(target, reach, sites):
        for bel in sites[site]:
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, STRENGTH_LOCKED)
            if ctx.isBelLocationValid(bel, False):
                return bel
            ctx.unbindBel(bel)
    return None


# A plain flop is legal only in a tile half whose flops share its clock and
# have no LSR, and in dense logic every such site near the loads can be
# taken: on seed 2 of 3e9be28 the nearest lay 7 tiles from the median of the
# event FIFO's loads. Within REACH, the nearest free site is then cleared of
# the flops of its tile that do not fit beside the copy, at most CROWD of
# them, and each goes to the nearest free legal site within MOVE tiles of its
# own. Reset copies, landing flops, cells fixed by the user and flops fed by
# logic in their own tile are never moved aside, and a site that cannot be
# cleared is left as it was. On seed 1 at grade 7 one flop was moved aside
# and the router then found no route into the data input of a flop of the
# receive capture. The move is not shown to be the cause, but a flop taken
# from the LUT of its own slice needs a route that it did not have before.
def fed_in_tile(cell):
    for port_name, port in cell.ports:
        if str(port_name) != "DI" or port.net is None or port.net.driver.cell is None:
            continue
        driver = port.net.driver.cell
        return driver.bel is not None and location(driver.bel) == location(cell.bel)
    return False


def make_room(target, cell):
    for site in by_distance(target, REACH):
        tile = flop_sites[site]
        for bel in tile:
            if not ctx.checkBelAvail(bel):
                continue

            held = {}
            for other in tile:
                occupant = ctx.getBoundBelCell(other)
                if occupant is None or int(occupant.belStrength) > int(STRENGTH_LOCKED):
                    continue
                name = str(occupant.name)
                if not COPY.match(name) and not LANDING.match(name) and not fed_in_tile(occupant):
                    held[other] = (occupant, occupant.belStrength)
                    ctx.unbindBel(other)
            ctx.bindBel(bel, cell, STRENGTH_LOCKED)

            # Flops that fit beside the copy go back to their own sites
            evicted = []
            if ctx.isBelLocationValid(bel, False):
                for other, (occupant, strength) in held.items():
                    ctx.bindBel(other, occupant, strength)
                    if not ctx.isBelLocationValid(other, False):
                        ctx.unbindBel(other)
                        evicted.append((other, occupant, strength))
            else:
                evicted = None

            moves = []
            if evicted is not None and len(evicted) <= CROWD:
                for other, occupant, strength in evicted:
                    home = nearest(location(other), occupant, MOVE)
                    if home is None:
                        break
                    moves.append(home)
                if len(moves) == len(evicted):
                    return bel, len(moves)

            # Undo, then try the next site
            for home in moves:
                ctx.unbindBel(home)
            ctx.unbindBel(bel)
            for other, (occupant, strength) in held.items():
                if ctx.checkBelAvail(other):
                    ctx.bindBel(other, occupant, strength)
    return None, 0


# ---- Moves ---------------------------------------------------------------------

def output_nets(cell):
    nets = []
    for port_name, port in cell.ports:
        if port.net is not None and port.type == PortType.PORT_OUT:
            nets.append(port.net)
    return nets


def input_drivers(cell):
    drivers = set()
    for port_name, port in cell.ports:
        if port.net is not None and port.type == PortType.PORT_IN and port.net.driver.cell is not None:
            drivers.add(str(port.net.driver.cell.name))
    return drivers


# The OR's net keeps its name through synthesis, but nextpnr may name it by
# another alias, so the LUT is also found as the one fed by both flops. Of
# several such LUTs the one with the most loads is the OR.
def either_of(copy, flops):
    name = f"{copy}.local_stage.either"
    if name in ctx.nets:
        net = ctx.nets[name]
        gate = net.driver.cell
        if gate is None or str(gate.type) != "TRELLIS_COMB":
            fail(f"{name} is not driven by a LUT")
        return net, gate
    found = []
    for flop in flops:
        for net in output_nets(ctx.cells[flop]):
            for user in net.users:
                gate = user.cell
                if str(gate.type) == "TRELLIS_COMB" and set(flops) <= input_drivers(gate):
                    for out in output_nets(gate):
                        found.append((len(out.users), str(gate.name), out, gate))
    if not found:
        return None
    found.sort(key=lambda item: (-item[0], item[1]))
    return found[0][2], found[0][3]


for copy, flops in sorted(copies.items()):
    if len(flops) != 2:
        fail(f"{copy} has {len(flops)} flops, not 2")

    # The last stage drives cells outside the copy, the first stage only it
    either = either_of(copy, flops)
    plain = None
    if either is not None:
        net, gate = either
        plain = [name for name in flops if ".local_stage.held" in name]
        if len(plain) != 1:
            fail(f"{copy}: no single plain flop beside {net.name}")
        plain = plain[0]
        last = gate.name
        outside = {last: []}
        for user in net.users:
            outside[last].append(str(user.cell.name))
    else:
        outside = {name: [user for user in output_users(ctx.cells[name]) if user not in flops]
                   for name in flops}
        last = [name for name in flops if outside[name]]
        if len(last) != 1:
            fail(f"{copy}: cannot tell the last stage from the first")
        last = last[0]

    loads = [ctx.cells[user] for user in outside[last]]
    if any(load.bel is None for load in loads):
        fail(f"{copy}: a load is not placed")
    columns = sorted(location(load.bel)[0] for load in loads)
    rows = sorted(location(load.bel)[1] for load in loads)
    target = (columns[len(columns) // 2], rows[len(rows) // 2])
    before = location(ctx.cells[last].bel)
    old_bel = ctx.cells[last].bel
    ctx.unbindBel(old_bel)

    # Without a legal site in SEARCH the last stage goes back where it was
    last_bel = nearest(target, ctx.cells[last])
    moved = 0
    if last_bel is not None and apart(location(last_bel), target) > REACH and plain is None:
        ctx.unbindBel(last_bel)
        cleared, moved = make_room(target, ctx.cells[last])
        if cleared is None:
            ctx.bindBel(last_bel, ctx.cells[last], STRENGTH_LOCKED)
        else:
            last_bel = cleared
    if last_bel is None:
        last_bel = old_bel
        ctx.bindBel(last_bel, ctx.cells[last], STRENGTH_LOCKED)

    after = location(last_bel)
    distance = apart(after, target)
    note = "" if distance <= REACH else f", beyond {REACH} tiles"
    if moved:
        note += f", {moved} flops moved aside"

    # The plain flop goes beside the OR, which it alone drives
    if plain is not None:
        flop = ctx.cells[plain]
        home = flop.bel
        ctx.unbindBel(home)
        plain_bel = nearest(after, flop)
        if plain_bel is None:
            plain_bel = home
            ctx.bindBel(home, flop, STRENGTH_LOCKED)
        note += f", plain flop {apart(location(plain_bel), after)} tiles from the OR"
    print(f"place_beside: {copy} from X{before[0]}/Y{before[1]} to X{after[0]}/Y{after[1]}, "
          f"{distance} tiles from the median of {len(loads)} loads{note}")


# ---- Landing flops -------------------------------------------------------------

def ram_driver(cell):
    for port_name, port in cell.ports:
        if port.net is None or port.type != PortType.PORT_IN or port.net.driver.cell is None:
            continue
        if str(port.net.driver.cell.type) == "DP16KD":
            return port.net.driver.cell
    return None


landed = []
for name, cell in ctx.cells:
    if str(cell.type) == "TRELLIS_FF" and LANDING.match(name):
        landed.append(name)

moves = []
for name in sorted(landed):
    cell = ctx.cells[name]
    ram = ram_driver(cell)
    if ram is None or ram.bel is None:
        fail(f"{name} is not driven by a placed block RAM")
    target = location(ram.bel)
    before = location(cell.bel)
    old_bel = cell.bel
    ctx.unbindBel(old_bel)
    bel = nearest(target, cell)
    if bel is None:
        bel = old_bel
        ctx.bindBel(bel, cell, STRENGTH_LOCKED)
    after = location(bel)
    moves.append((abs(before[0] - target[0]) + abs(before[1] - target[1]),
                  abs(after[0] - target[0]) + abs(after[1] - target[1])))

if moves:
    print(f"place_beside: {len(moves)} landing flops, farthest from their block RAM "
          f"{max(before for before, _ in moves)} tiles before and {max(after for _, after in moves)} after")
